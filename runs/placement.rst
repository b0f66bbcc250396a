Placement timing
================

The flow ends at detailed placement in this state of the project. Setup at the
slow corner has been far from met in every placement, and each run moved the
worst group.

First placement (commit 8c9ce0f). The worst paths all ran into the intake's
IN register and into the index-bank input flip-flops:

.. code-block:: text

   worst slack max -413.2
   tns max -616358.5
   intake.head_q[1] -> intake.in_y[6]        -413.23 (VIOLATED)
   configuration.active_samples[6] -> writeback_buffer.pending_q[11]  -392.90

The IN advance waited for the 64-entry index-tag compare, the FL color-miss
hold went through the write-back enqueue into the drain choice and the bank
inputs in one cycle. Commit a534127 registered the index hit into MA (a miss
now waits there), moved the fragment list to the end of MR so that the hold
comes from flip-flops, and let drains ignore the FL leave decision. On the
unplaced netlist those groups went from -266 ps to above +148 ps.

Synthesis buffer chains (a534127 and 96cf38d). The next placements were worse,
-890 ps and then -2,272 ps, and the paths were not logic:

.. code-block:: text

   intake.head_q[1]/QN  ...  fanout 10 BUFx2 x 15 in a chain ... lane_stage.la_record[83]  -889.74
   intake.head_q[0]/QN  load_slew7355 ... load_slew7158 (36 buffers) ...  intake.head_fields_q[128]  -2272.36

The intake's replay buffer was read through encoded 8:1 selects of 197-bit
entries. Each select bit reached over a thousand mux inputs spread over the
buffer's area. ABC drove them through chains of small buffers, and once those
were removed at floorplan, slew repair strung the same nets into chains of
up to a hundred buffers. Registering the head fields a cycle ahead (96cf38d)
moved the problem from the lanes to the intake. Commit be0db1a made the read
and head pointers one-hot, so that each select bit gates only its own entry.

One-hot pointers (7721716). The intake left the worst list:

.. code-block:: text

   worst slack max -967.4
   tns max -978888.4
   worst slack min 10.1
   lane_stage.la_select[7] -> lane_stage.lane_data[333]   -967.40 (VIOLATED)
   cells 74670, cell area 11514.4 um2, utilization 62.0%
   global route: total usage 21.55%, overflow 0

The lane stage now sets the clock. In one cycle it works out which pending
accesses issue (bank conflicts and a prefix count over up to 16 accesses),
assigns them to lanes and steers the data, tag and address of each access
into its lane, about 1.8 ns of logic and fanout. Commit 2cc2d5d splits it: the
issue decision is registered at the end of LA (which access goes to which
lane, one-hot, with a copy of the quad's record) and the steering follows in
a new stage LS, which uses the pipeline's spare cycle (latency 11 of the 11
allowed). On the unplaced netlist the worst path of the whole design is then
+34 ps (intake), the lane stage's issue loop +195 ps and the steering +319 ps.

.. list-table::
   :header-rows: 1

   * - Commit
     - WNS (ps)
     - TNS (ns)
     - Worst group
   * - 8c9ce0f
     - -413
     - -616
     - intake IN load, FL hold to bank inputs
   * - a534127
     - -890
     - -1,021
     - intake head select into the lanes (buffer chains)
   * - 96cf38d with buffers removed
     - -2,272
     - -1,130
     - intake head fields (repair chains)
   * - 7721716
     - -967
     - -979
     - lane stage issue and steering

Lane stage split (14d2cb7, the run of the CI script on a clean clone).

.. code-block:: text

   worst slack max -902.0
   tns max -773413.8
   worst slack min 11.2
   lane_stage.lane_valid[4] -> ... -> intake.head_fields_q[75]   -901.99 (VIOLATED)
   cells 75305, cell area 11670.0 um2, utilization 62.1%
   global route: total usage 21.64%, overflow 0

The lane stage left the worst list, and the worst path is again made of
buffer chains: the lane valid bit reaches its loads through 14 slew-repair
buffers in series (about 400 ps), and the retire decision through another
chain into the head-field select. Slew repair after placement strings every
high-fanout net this way. The next flow change is fanout trees for such nets
(gain-based buffering before the placement parasitics exist, or timing repair
at placement), and the RTL is then judged again at placement.

.. list-table::
   :header-rows: 1

   * - Commit
     - WNS (ps)
     - TNS (ns)
     - Worst group
   * - 7721716
     - -967
     - -979
     - lane stage issue and steering
   * - 14d2cb7
     - -902
     - -773
     - lane valid and retire fanout chains into the intake head fields

Not checked yet: hold at the fast corner, timing with a built clock tree in
the main flow, and the shift mode.

Timing-driven placement (3c614fd)
---------------------------------

The buffer chains came from the placement stage, not from the RTL. The
second global placement pass had no timing mode, and ``repair_design`` then
fixed the slew of every high-fanout net by buffering along its route. The
pass is now timing driven, so that the placer runs its own virtual repair
and weights the critical nets, and ``repair_timing -setup`` follows the
electrical repair with the ideal clock. On the netlist of 14d2cb7 alone
this took the placed WNS from -902 ps to +0.4 ps.

The same report showed the service requests of the miss sequencer and the
configuration decoder waiting on the idle terms of the lanes, the color banks
and the write-back buffer, which reached the intake head select in one
cycle. Those terms are now registered a cycle ahead. Only a push from FL can
refill the lanes or the buffer, so a cycle that ends idle without a push is
followed by an idle one, and the registered term is never early. Miss and
configuration service start one cycle later, and the bench still measures
4.00 pixels per clock and a latency of 11.

.. code-block:: text

   worst slack max -62.25                         (after repair_design)
   [INFO RSZ-0094] Found 193 endpoints with setup violations.
   final |  2 | 403 | 13 | 0 | 3 | +0.0% | 0.338 | ... | allocator.fl_map\[2\]$_DFF_P_/D
   cells 74825, cell area 11184.5 um2, macro area 11235.8 um2, core 36878.4 um2, utilization 60.8%
   setup at SS: WNS 0.3 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Commit
     - Placement
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Global placement time (4 threads)
   * - 14d2cb7
     - plain, slew repair
     - -902
     - -773
     - 75,305
     - about 4 min
   * - 14d2cb7
     - timing driven, setup repair
     - +0.4
     - 0
     - 75,656
     - 9.3 min
   * - 3c614fd
     - timing driven, setup repair
     - +0.3
     - 0
     - 74,825
     - 12.3 min

The worst placed paths are now the allocator's merged map (``fl_map``), the
index-bank address registers and the sequencer's tile multiply, all within
a few picoseconds of zero, so the clock tree will decide the next work.
