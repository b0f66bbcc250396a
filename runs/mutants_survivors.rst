Mutant survivors of the frozen RTL
==================================

The mutants check on the frozen RTL leaves the same three survivors as the
runs before. The bench and RTL are unchanged in the tree that holds the proofs
below, and its run gives:

.. code-block:: text

   $ signoff run signoff/fpa.toml --only mutants -j 2 --out build/signoff/mutants_after
   PASS  mutants      2 of 2 items passed, 398 s
           note: survivor 13 (all): rtl/fpa_index_banks.v:36: color_banks.service_write stuck at 1 in 'by_service ? service_write : by_drain', in the logic of index_banks.bank[6].write_next
           note: survivor 99 (control): rtl/fpa_config.v:50: configuration.packet_waiting stuck at 1 in 'packet_waiting & waited_q', in the logic of configuration.packet_ready
           note: survivor 107 (control): rtl/fpa_writeback_buffer.v:174: writeback_buffer.group_least[10] stuck at 0 in 'group_least[8*h+i] & group_least[8*h+4+j]', in the logic of writeback_buffer.half_least

Its items (report.json) read ``all: 96.667 % (at least 85), 29 of 30 caught
(0 others proved equivalent)`` and ``control: 90 % (at least 70), 18 of 20
caught (0 others proved equivalent)``.

The project's own proofs (tests/equiv/) show that mutants 107 and 99 change
no register of the design. Each argument is split at a module boundary. The
module that holds the mutant is proved under a few rules on its inputs, and
every rule is proved on the module that drives it, with that module's own
inputs free. Mutant 13 changes the contents of an index-map
bank, which the bank-write check sees and the sign-off bench may not look at.
The sign-off's own proof of each mutant stops after about a minute, so all
three still count as survivors there.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Outcome
   * - 107
     - room count, the term of two or more pending entries among 6 to 8 and
       all of 9 to 11 held at 0
     - equivalent, proved: room_buffer under the allocator's rules, which
       room_allocator proves
   * - 99
     - packet_ready taken from waited_q alone
     - equivalent, proved: packet_ready under the sequencer and drain rules,
       which packet_sequencer and packet_drain prove, and sequencer_pair for
       the flush request that the mutant raises while the sequencer is busy
   * - 13
     - every service access of index-map bank 6 writes
     - killed by the bank-write check (``tb/checks.sh``), which the sign-off
       bench cannot carry, so it stays a survivor of the sign-off count

Every proof but sequencer_pair is judged from the first reset on, in cycles
without reset, and holds for any state before that reset. sequencer_pair
starts its two sequencers in one state, which may be any. Each proof's time
limit is the ``timeout`` of its sby file (3,600 s), and ``tests/equiv/run.sh``
also stops it after ``EQUIV_SECONDS`` (3,600 s by default). A mutant task
passes only with sby's ``DONE (PASS``, and a fault task only when it fails
with a trace, so a proof that ends undecided, runs out of time or crashes
fails. A run cut short shows this:

.. code-block:: text

   $ EQUIV_SECONDS=5 tests/equiv/run.sh mutant room_buffer
   EQUIV FAIL: room_buffer mutant (exit 124), see build/equiv/room_buffer_mutant.log

Room count (107)
----------------

The room count sums thermometer codes of four groups of three entries. The
mutant drops the term of two or more of entries 6 to 8 together with all of
entries 9 to 11, so it differs from the design only while entry 11 is
pending. An enqueue takes the lowest free entries, so entry 11 is taken only
when at least ten entries are pending at the enqueue.

A quad leaves MA only with room, that is with at most four entries pending
(``P``). Each cycle adds at most two. In a cycle in which MA reserves no bank,
every bank that holds a pending entry not named by an MA or FL row drains
one, and at most four entries are named, because pending entries hold
distinct words. MA reserves banks in two cycles running only when it had
room in the first, because a quad that waits for room idles a cycle after.
So an entry drains before a quad that left MA with room can reach FL with
ten pending, every quad reaches FL with at most nine, and at most eleven
entries are ever taken.

The write-back buffer's proof (room_buffer) takes the buffer alone with every
input free except for these rules on its ports:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Statement
   * - Rows apart
     - when both rows are offered, their word addresses differ
   * - Banks kept
     - banks are reserved in two cycles running only if room was given in
       the first
   * - Fresh rows
     - rows offered in a cycle that does not follow a hold were given room
       three cycles earlier (a hold is a cycle in which rows are offered and
       not enqueued)

It asserts that the mutated term is 0, with these steps:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Pending entries
   * - room one cycle earlier
     - ``P <= 6``
   * - room two cycles earlier
     - ``P <= 7``, or ``P = 8`` with banks reserved and no room in the
       cycle before
   * - room three cycles earlier, or a hold in the cycle before
     - ``P <= 9``
   * - every cycle
     - entry 11 free, and pending entries hold distinct words

The allocator's proof (room_allocator) asserts the same rules, from one file
(room_rules.sv), on the allocator alone with the buffer's room, lookup and
forwarded maps free and the color check (``missing``) cut. Its fault task
drops the exception for room from the second rule, which the allocator breaks
with two quads in a row. As a check that the third rule is sharp, the same
proof with room two cycles earlier in place of three fails its base case at
step 9.

.. code-block:: text

   $ tests/equiv/run.sh mutant room_allocator
   SBY 16:06:48 [../../build/equiv/room_allocator_mutant] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1)
   SBY 16:06:48 [../../build/equiv/room_allocator_mutant] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY 16:06:48 [../../build/equiv/room_allocator_mutant] summary: engine_0 (smtbmc yices) returned pass for induction
   EQUIV PASS: room_allocator mutant proved
   $ tests/equiv/run.sh mutant room_buffer
   SBY 16:21:34 [../../build/equiv/room_buffer_mutant] summary: Elapsed clock time [H:MM:SS (secs)]: 0:17:27 (1047)
   SBY 16:21:34 [../../build/equiv/room_buffer_mutant] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY 16:21:34 [../../build/equiv/room_buffer_mutant] summary: engine_0 (smtbmc yices) returned pass for induction
   EQUIV PASS: room_buffer mutant proved
   $ tests/equiv/run.sh fault room_allocator room_buffer
   SBY 16:07:11 [../../build/equiv/room_allocator_fault] summary:   failed assertion fpa_allocator_top._witness_.check_flatten_allocator__4775 at room_rules.sv:54.7-54.26 step 5
   EQUIV PASS: room_allocator fault fails with a trace
   SBY 16:07:17 [../../build/equiv/room_buffer_fault] summary:   failed assertion fpa_buffer_top._witness_.check_flatten_writeback_buffer__1592 at room_buffer.sv:64.7-64.22 step 15
   EQUIV PASS: room_buffer fault fails with a trace

The buffer's fault task asks the same of the term with group_least[12] in
place of group_least[15] (two of entries 6 to 8 pending), which the rules
allow. The buffer's proof spends its time in the induction step: 17 min 27 s
in the run above and 21 min 2 s in the first run. A trial at
depth 6 had no verdict after 9 minutes, and abc pdr on the same harness had
none after 14 minutes (frame 13). Both trials were stopped.

The earlier proof of the allocator and the buffer together (abc pdr) was
undecided after two hours at frame 6, and a k-induction of it that asserted
only the term and distinct words had no answer in its induction step. It is
replaced by the two proofs above.

The pileup run's case "write-back buffer at its room limit" stays. Thirteen
quads in bank pair 3 leave entries 0, 1, 2, 6 and 7 pending when the tenth
quad reaches MA, so that quad waits for room and idles one cycle, and its
beats come 16 cycles after acceptance. A copy of the RTL with
group_least[10] held at 0 in all four terms of its row lets the quad go a
cycle early and fails the case (``tb/checks.sh faults``). The drawn mutant
holds it at 0 only in the term with group_least[15], which is never reached.

packet_ready (99)
-----------------

The configuration decoder takes a packet one cycle after it can go. The
mutant keeps packet_ready up for one more cycle after packet_waiting falls.
While a packet waits at IN, the allocator is idle and no quad can be taken,
so the intake's head stays on the packet, drained_q stays set and only a
flush request can start the sequencer. packet_waiting therefore falls after a
waited cycle only when that packet's flush request has made the sequencer
busy, and flush_needed is still set, because neither the head nor the
configuration registers have changed. Load takes packet_ready only without
flush_needed, and the sequencer reads the flush request only when idle, so
the mutant leaves every register as the design has it.

The decoder's proof (packet_ready) runs the intake, the decoder, the
allocator and the top level's own logic, with the outputs of the tag arrays,
index-map banks, lanes, color banks, write-back buffer and sequencer cut free,
and the allocator's color check cut. It assumes these rules (packet_rules.sv):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Statement
   * - Sequencer start
     - the sequencer leaves idle only in a cycle after an index, color or
       flush request
   * - Flush end
     - flush_done is asserted only during a flush that a flush request
       alone started, and the sequencer stays busy until it ends
   * - Drain
     - lanes idle, color banks not busy and the buffer empty stay so through
       a cycle without push or enqueue

It asserts in every cycle that the mutant's packet_ready equals the design's,
or that flush_needed is set and the sequencer is busy, and that the mutant's
load equals the design's. The steps are that the number of entries from the
intake's head to its read pointer equals the number of valid stages among IN
and the allocator's four, that no more than seven entries are held (six
while quad_ready is high), that the one-hot head pointer matches the binary
one, and that during a flush IN holds a configuration packet and the
allocator is idle.

The rules are proved by packet_sequencer, on the sequencer with every other
unit cut, and by packet_drain, on the lanes, crossbar, color banks and buffer
with every other unit cut. The last step is sequencer_pair, in which two
sequencers share every input except the flush request, which the second one
takes free while the first is busy. Every output and register stays the same
in both.

.. code-block:: text

   $ tests/equiv/run.sh mutant packet_sequencer packet_drain packet_ready sequencer_pair
   SBY 16:06:50 [../../build/equiv/packet_sequencer_mutant] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1)
   EQUIV PASS: packet_sequencer mutant proved
   SBY 16:07:03 [../../build/equiv/packet_drain_mutant] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:12 (12)
   EQUIV PASS: packet_drain mutant proved
   SBY 16:07:09 [../../build/equiv/packet_ready_mutant] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:05 (5)
   EQUIV PASS: packet_ready mutant proved
   SBY 16:07:09 [../../build/equiv/sequencer_pair_mutant] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0)
   EQUIV PASS: sequencer_pair mutant proved
   $ tests/equiv/run.sh fault packet_sequencer packet_drain packet_ready sequencer_pair
   SBY 16:07:19 [../../build/equiv/packet_sequencer_fault] summary:   failed assertion fpa_proof_top._witness_.check_flatten_dut__miss_sequencer__packet_sequencer_proof__rules__39 at packet_rules.sv:71.7-71.27 step 19
   EQUIV PASS: packet_sequencer fault fails with a trace
   SBY 16:07:28 [../../build/equiv/packet_drain_fault] summary:   failed assertion fpa_proof_top._witness_.check_flatten_dut__packet_rules__39 at packet_rules.sv:80.25-80.45 step 3
   EQUIV PASS: packet_drain fault fails with a trace
   SBY 16:07:39 [../../build/equiv/packet_ready_fault] summary:   failed assertion fpa_proof_top._witness_.check_flatten_dut__16570 at packet_ready.sv:41.7-41.64 step 19
   EQUIV PASS: packet_ready fault fails with a trace
   SBY 16:07:40 [../../build/equiv/sequencer_pair_fault] summary:   failed assertion fpa_sequencer_pair_top._witness_.check_504 at sequencer_pair_top.sv:225.7-225.43 step 1
   EQUIV PASS: sequencer_pair fault fails with a trace

The fault tasks are: packet_ready taken from packet_waiting alone, which
takes a packet a cycle early; a sequencer rule that counts only flush
requests; a drain rule that ignores push and enqueue; and a second
sequencer whose flush request is free in every cycle. Each fails on a trace.

Two earlier runs changed the proofs. With the units cut by
``blackbox`` after a flattening read, nothing was cut and the sequencer and
drain proofs ran on the whole block (they passed, in 47 s and 54 s), so the
proofs that cut whole units read the RTL with ``--keep-hierarchy``. The first
packet_ready induction failed on a state in which the proof's own reset flag
was set and the rules' was not, so the rules went unused; the proof now
takes the rules' flag.

The earlier whole-block proof (abc pdr) had no verdict after two hours at
frame 13 and is replaced by the four proofs above.

Eviction reads that write (13)
------------------------------

With service_write stuck at 1 in bank 6, the write-back of a dirty index-map
victim writes whatever the fill path holds into the victim's words of that
bank as it reads them. The read still returns the old word, and the fill that
follows writes all 32 words of the entry, or the flush clears its valid bit,
before any quad reads it again. The ports never show the stale words, so only
a check of the bank writes kills the mutant.

The sign-off bench cannot carry that check. Its writes are seen by a probe
bound into the SRAM wrapper, and the sign-off's design check fails any bench
file that binds into the design or names a signal below ``dut``. A trial with
the probe added to the bench's files in design.json gave:

.. code-block:: text

   $ signoff run signoff/fpa.toml --only design -j 1 --out build/signoff/probe_trial
   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/fpa_index_write_probe.sv:31 bind fpa_sram_256x64

A bind into the macro model (fakeram_256x64), which the gate-level runs also
have, is a bind all the same. The check therefore stays in
``tb/checks.sh``, and design.json is unchanged. The bench is therefore
unchanged, and its time was measured once:

.. code-block:: text

   $ signoff run signoff/fpa.toml --only lock,design,bench -j 2 --out build/signoff/bench_before
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 41 s

The twelve runs took 11.1 s of simulation together (``rtl_simulation_s``).

Both of the project's bank-write runs pass on this tree with two threads.
``THREADS=2 tb/checks.sh bank_writes`` ends in ``CHECKS PASS (bank_writes)``
with every count of the table below, and ``THREADS=2 tb/checks.sh faults``
ends in ``CHECKS PASS (faults)``, its eviction read that writes (mutant 13)
failing at cycle 123 as shown below.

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

What is still open
------------------

Mutant 13 stays a survivor of the sign-off count, since the only check that
kills it must look inside the design. Mutants 99 and 107 stay survivors of
the sign-off count as well, because the sign-off's own proof of a mutant is
limited to about a minute, and the proofs above are the project's. All three
pass the sign-off's bars. The proofs run by hand (``tests/equiv/run.sh`` and
``tests/equiv/run.sh fault``) and are not part of CI, because the buffer's
proof for 107 takes 17 to 21 minutes.
