Mutant survivors of the frozen RTL
==================================

The mutants check on the frozen RTL (rtl/ of commit 4070049) and the bench of
this change passes and leaves the same three survivors as the runs before it:

.. code-block:: text

   $ signoff run signoff/fpa.toml --only mutants -j 2 --out build/signoff/verif_mutants
   PASS  mutants      2 of 2 items passed, 577 s
           note: survivor 13 (all): rtl/fpa_index_banks.v:36: color_banks.service_write stuck at 1 in 'by_service ? service_write : by_drain', in the logic of index_banks.bank[6].write_next
           note: survivor 99 (control): rtl/fpa_config.v:50: configuration.packet_waiting stuck at 1 in 'packet_waiting & waited_q', in the logic of configuration.packet_ready
           note: survivor 107 (control): rtl/fpa_writeback_buffer.v:174: writeback_buffer.group_least[10] stuck at 0 in 'group_least[8*h+i] & group_least[8*h+4+j]', in the logic of writeback_buffer.half_least
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

By the arguments below none of the three changes what is seen at the ports,
so no bench that keeps to the ports can catch them. Mutant 13 changes the
contents of an index-map bank, which the new bank-write check sees. For 107
and 99 a proof was written (tests/equiv/), but neither finished, so both stay
unproved. The fault task of each proof, on a real difference, fails as it
should.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Outcome
   * - 107
     - room count, the term of two or more pending entries among 6 to 8 and
       all of 9 to 11 held at 0
     - equivalent by the argument below, unproved: the proof ran out of time
       undecided, its fault task fails
   * - 99
     - packet_ready taken from waited_q alone
     - equivalent by the argument below, unproved: the proof ran out of time
       undecided, its fault task fails
   * - 13
     - every service access of index-map bank 6 writes
     - killed by the bank-write check (``tb/checks.sh``), which the sign-off
       bench cannot carry, so it stays a survivor of the sign-off count

Room count (107)
----------------

The room count sums thermometer codes of four groups of three entries, and
the mutant drops one AND term of the second half: two or more of entries 6 to
8 together with all of entries 9 to 11. Entry 11 is taken only by an enqueue
that leaves all twelve entries pending. A quad leaves MA with at most four
entries pending, and the three quads ahead of it add at most six more. In
the next cycle MA either reserves no bank, so entries drain, or holds a quad
that waits for room and then idles a cycle, in which entries drain. At most
four entries are kept from draining by address, so at least one entry is
freed before the quad's own enqueue. At most eleven entries are ever taken,
the term is 0 in every reachable state, and the mutant leaves every register
as the design has it.

The proof (room_limit) runs the allocator and the write-back buffer with every
other input free, including the allocator's color check, and asserts that the
term is never 1 after the first reset. Its fault task asks the same of the
term with group_least[12] in place of group_least[15] (two of entries 6 to 8
pending, whatever 9 to 11 hold), which is reached. It also asserts that
pending entries hold distinct words, as a step. The fault task fails in 23
steps of the proof's half-cycle clock:

.. code-block:: text

   $ tests/equiv/run.sh fault room_limit
   SBY  7:23:42 [../../build/equiv/room_limit_fault] summary: engine_0 (abc pdr) returned FAIL
   SBY  7:23:42 [../../build/equiv/room_limit_fault] summary:   failed assertion fpa_room_top._witness_.check_flatten_writeback_buffer__1272 at room_limit.sv:28.29-28.44 step 23
   EQUIV FAIL: room_limit fault not proved (exit 2), see build/equiv/room_limit_fault.log

The mutant task did not finish. ``tests/equiv/run.sh mutant room_limit``
(abc pdr) was stopped after 15 minutes at frame 5. A k-induction of the same
task (smtbmc with yices, 24 steps) passed its base case, but its induction
step had no answer after 12 minutes and was stopped. Without the distinct-word
assertion the induction failed at once on a state in which all pending entries
held one word and none could drain.

Both mutant tasks were then run side by side with a two-hour limit
(``EQUIV_SECONDS=7200 tests/equiv/run.sh mutant room_limit``, and the same
for packet_ready, one core each, from the tree of f26886f). Both reached the
limit without a verdict, room_limit at frame 6 of abc pdr:

.. code-block:: text

   SBY 14:45:23 [../../build/equiv/room_limit_mutant] engine_0: 6 : 0 5 4 1033 1030 5493 68529 ~10971 ...
   EQUIV FAIL: room_limit mutant not proved (exit 124), see build/equiv/room_limit_mutant.log

The bench also gained a directed case at the room limit, "write-back buffer
at its room limit", in the pileup run. Thirteen quads in bank pair 3, each
changing its map so that both revisions enqueue the same rows, leave entries
0, 1, 2, 6 and 7 pending when the tenth quad reaches MA. That quad waits for
room and idles one cycle, so it and the three behind it give their beats 16
cycles after acceptance, and the case checks every beat's cycle. The idle
cycle after a wait for room is the allocator's, not a rule of the plan, so
the 16 cycles were read from the frozen RTL and then traced against the
buffer's entries cycle by cycle. A copy of the RTL with group_least[10] held
at 0 in all four terms of its row, so that the count reads one low whenever
exactly two of entries 6 to 8 are pending, lets the quad go a cycle early. The
drawn mutant holds it at 0 only in the term with group_least[15], which is
never reached, so the case does not kill mutant 107:

.. code-block:: text

   $ tb/checks.sh faults
   room_count +test=pileup: BENCH FAIL pileup: cycle 12797: bench: write-back
     buffer at its room limit: quad 645 accepted at cycle 11874 gave its beats in
     cycles 11889 to 11889, 16 cycles after acceptance expected

packet_ready (99)
-----------------

The configuration decoder takes a packet one cycle after it can go, and the
mutant keeps packet_ready up for one more cycle after packet_waiting falls.
That happens only in the cycle after a flush request starts the miss
sequencer, when packet_waiting falls because the sequencer is busy. The
sequencer reads the flush request only when idle, and the load takes
packet_ready only without flush_needed, so that cycle changes nothing. The
proof (packet_ready) runs the whole block with the banks' read data, the tag
compares, the victim's tag bits and the allocator's color check free, and
asserts in every cycle after the first reset that the mutant's packet_ready
equals the design's, or that the sequencer is busy and flush_needed is set.
Its fault task does the same for packet_ready taken from packet_waiting alone
(waited_q stuck at 1), which takes a packet a cycle early. It fails on a
configuration packet that reaches IN two cycles after reset:

.. code-block:: text

   $ tests/equiv/run.sh fault packet_ready
   SBY  7:19:43 [../../build/equiv/packet_ready_fault] summary: engine_0 (abc pdr) returned FAIL
   SBY  7:19:43 [../../build/equiv/packet_ready_fault] summary:   failed assertion fpa_proof_top._witness_.check_flatten_dut__16511 at packet_ready.sv:31.39-31.96 step 19
   EQUIV FAIL: packet_ready fault not proved (exit 2), see build/equiv/packet_ready_fault.log

An earlier form of the assertion, judged in reset cycles too, failed its fault
task inside a reset, where no difference can last. Cycles with reset are
therefore left out.

The mutant task did not finish. On the whole block with only the banks free,
abc pdr was stopped after 47 minutes at frame 11. With the tag compares, the
victim's tag bits and the color check also free,
``EQUIV_SECONDS=2400 tests/equiv/run.sh mutant packet_ready`` had no verdict
after 22 minutes (frame 13) and was stopped.
The two-hour run (see the room count above) also ended without a
verdict, at frame 13:

.. code-block:: text

   SBY 14:51:32 [../../build/equiv/packet_ready_mutant] engine_0: 13 : 0 93 91 95 16 28 37 68 106 124 133 9101 14304 28494 ~500 ...
   EQUIV FAIL: packet_ready mutant not proved (exit 124), see build/equiv/packet_ready_mutant.log

Eviction reads that write (13)
------------------------------

With service_write stuck at 1 in bank 6, the write-back of a dirty index-map
victim writes whatever the fill path holds into the victim's words of that
bank as it reads them. The read still returns the old word, and the fill that
follows writes all 32 words of the entry, or the flush clears its valid bit,
before any quad reads it again. The ports never show the stale words, and the
sign-off bench, which may not look inside the design, cannot see them. The
bank-write check fails on the first such write (see below). A proof would have
to follow the entry's words from the write-back to the fill, and none was
written.

Index-map bank writes
---------------------

The bench now predicts every index-map bank write. For each row with
coverage the model queues the row's new map for its word, in the base
revision always and in the ECO revision only when the map changed. A fill
must write the 32 words of the block that the fabric returned, each once,
into one entry. Every other write must go to the bank and offset of its word
in the entry that the tile was filled into, with one of the maps queued for
that word. Older maps ahead of it are dropped, because the write-back buffer
merges a map into a pending entry of the same word. When a fill starts, and
at the end of a run, every finished quad's last map must be in the banks.

The writes are seen at the SRAM wrappers' inputs by a probe
(tb/fpa_index_write_probe.sv). The sign-off bench may not reach inside the
design, so design.json does not list the probe, and the check runs from
``tb/checks.sh bank_writes``, which builds the bench with it for the base RTL
and for the ECO RTL from eco/apply.sh and runs every run of the bench list in
its revision. Without the probe the bench says so and skips the check, and
``+bank_writes`` makes a missing probe fail the run. Both revisions pass every
run. The writes of each run, from ``tb/checks.sh bank_writes``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Base revision
     - ECO revision
   * - test=workload
     - 8,260
     - 2,114
   * - test=miss
     - 18,474
     - 18,409
   * - test=config
     - 6,421
     - 6,344
   * - test=starve
     - 6,012
     - 5,997
   * - test=reset
     - 12,598
     - 12,539
   * - test=read_modify_write
     - 1,388
     - 1,326
   * - test=pileup
     - 6,409
     - 5,286
   * - test=replay
     - 2,087
     - 2,072
   * - test=edge
     - 20,616
     - 6,921
   * - test=order
     - 13,004
     - 4,354
   * - test=mixed,seed=1
     - 6,099
     - 5,824
   * - test=vectors
     - 18,222
     - 16,266

In the workload run the ECO revision writes 1,026 maps where the base
revision writes 7,172 (of 7,910 rows enqueued), and both write 1,088 fill
words. Each run prints its count as ``FIGURE index_map_writes``.

Each fault fails as it should (``tb/checks.sh faults``, which also runs the
room-count fault below): an eviction read that writes, as mutant 13 does, the
base RTL judged as the ECO revision, one observed map write with its lowest bit
flipped (``+corrupt_index_write=1000``), and a build without the probe.

.. code-block:: text

   service_write +test=workload +bank_writes: BENCH FAIL workload: cycle 123:
     index-map bank 6 address 00 written with 228b868340c13cb9, which is no map
     that a row left for index map 0000aa7 word 6 (0 pending, the next none)
   base +test=workload +revision=eco +bank_writes: BENCH FAIL workload: cycle 3845:
     index-map bank 0 address 00 written with ffff0000ffff0000, which is no map
     that a row left for index map 9179e23 word 0 (0 pending, the next none)
   base +test=workload +bank_writes +corrupt_index_write=1000: BENCH FAIL workload:
     cycle 3765: index-map bank 0 address 73 written with ffff0000ffff0001, which
     is no map that a row left for index map 917a507 word 27 (1 pending, the next
     ffff0000ffff0000)
   no_probe +test=workload +bank_writes: BENCH FAIL workload: cycle 1: bench:
     +bank_writes needs the write probe in all eight index-map banks, 0 found
   CHECKS PASS (faults)

What the check leaves out
-------------------------

The ECO RTL judged as the base revision passes, because a base row whose map
did not change may be merged into the entry of the previous map, so a dropped
write looks like a merge. The base RTL judged as the ECO revision fails at its
first unchanged row. The entry that a fill takes is judged only for
consistency (one entry for the whole block, and every later write of the tile
to it), not against the victim rule. The check is not part of the sign-off
bench, so it counts neither for mutants nor for coverage.

The sign-off bench and the ECO revision's bench pass with the new case and
the model changes:

.. code-block:: text

   $ signoff run signoff/fpa.toml --only lock,design,bench -j 2 --out build/signoff/verif_bench
   PASS  design       14 of 14 items passed, 40 s
   PASS  bench        15 of 15 items passed, 94 s
   $ eco/apply.sh && signoff run signoff/fpa_eco.toml --only lock,design,bench -j 2 --out build/signoff/verif_bench_eco
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        15 of 15 items passed, 71 s
