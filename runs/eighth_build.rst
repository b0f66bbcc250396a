Eighth build: one make signoff from a clean checkout
====================================================

The frozen RTL (4070049) was built from a clean clone of f26886f into an
empty build folder with one command,
``SIGNOFF_ARGS=--record make signoff THREADS=12``, on a 15-core machine with
two one-core proofs beside it for the first two hours. The routed stages are
those of cf68c90: the threshold-voltage stage, then the sizing round with
incremental routing, which is now the final stage's input. The seventh build
(a clean clone of cf68c90) had repeated every figure of the sixth build up to
the clock tree when its machine was shut down during routing.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - Synthesis (ORFS)
     - 314
     - 0.6
   * - Floorplan, grid, scan swap
     - 18.3, 20.3, 19.3
     - 0.6
   * - Global placement, detailed placement
     - 640.7, 22.3
     - 1.6
   * - Scan stitching
     - 75.3
     - 1.1
   * - Clock tree with repair
     - 1,913.4
     - 2.2
   * - Global route with repair
     - 2,377.7
     - 3.8
   * - Detailed route
     - 7,116.6
     - 16.7
   * - Extraction, threshold-voltage stage
     - 75.3, 781.7
     - 0.8, 3.2
   * - Sizing round with incremental routing
     - 3,391.2
     - 20.8
   * - Final stage (fill, DEF, netlist, GDS)
     - about 35
     -
   * - From the command to the final database
     - 16,800 (4 h 40 min)
     -

Every stage to detailed routing repeated the sixth build's figures at the
same thread count: setup -25.9 ps after the tree, -27.8 ps and 1,058 hold
buffers after global route, and 35,681 / 6,283 / 5,302 / 212 / 32 / 0 router
markers after iterations 0 to 5. The threshold-voltage stage also ended as
before (-2.7 ps at SS in the flow, 1,277 cells to SLVT, three leaf buffers
swapped, SLVT 15.5%).

Sizing round
------------

.. code-block:: text

   after the threshold-voltage stage, WC setup WNS -2.7 TNS -3, WC hold WNS 10.6 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0
   [INFO RSZ-0051] Resized 8 instances: 4 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0043] Swapped pins on 17 instances.
   after sizing, WC setup WNS 5.7 TNS 0, WC hold WNS 10.6 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0
   8 cells added, resized or moved, 53 nets routed again; router violations: 0, antenna violations: 0

The router reran pin access on the whole block (6 min 50 s) and then worked
through every routing window in its first iteration although only 53 nets
had lost their wires (21 min 20 s, 286 markers), then converged in three
more iterations (286 / 5 / 2 / 0). The DRT-1231 stop of the earlier trial
did not occur. The round thus costs about as much as the tree stage, almost
all of it in the router's passes over windows with nothing to route.

Sign-off
--------

The sign-off script (``tests/signoff.sh``) ran ``signoff run
signoff/fpa.toml -j 6 --record`` on the final database, 3,406 s:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1098 s
           fail setup/func/SS: -0.0335 ns (at least 0), writeback_buffer.forward_slot0[3]$_DFF_P_/QN to allocator.fl_access[5]$_DFF_P_/D; 48 of 28905 endpoints miss, by 0.6472 ns in all
   PASS  drc          3 of 3 items passed, 3301 s
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fpa (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passes, among them hold (+2.9 ps at FF), clocks,
electrical, IR drop, DRC, LVS, equivalence and the gate-level runs; power is
117.8 mW on the workload. The flow's own timing on the final database, with
its own extraction of that database, reads the same -33.5 ps on the same
path, so the miss is not a correlation gap. It comes from the sizing round:

.. list-table::
   :header-rows: 1

   * - Database
     - Worst setup at SS (flow)
     - Path through net20333 to place20332
   * - Threshold-voltage stage (5_5_eco_vt), extracted after detailed routing
     - -2.7 ps
     - +3.9 ps, 73.1 ps from place20333 to place20332
   * - Sizing round's own estimate before writing 5_6_eco_size
     - +5.7 ps
     -
   * - Final database, extracted
     - -33.5 ps
     - -33.5 ps, 104.7 ps from place20333 to place20332

The round changed one load of net20333 (pin capacitance 11.1 to 12.0 fF on a 19-pin net whose far load lies
about 64 um from its driver), so the net lost its wires and was routed
again, with a topology 31.6 ps slower to place20332. The round judged its
changes with placement estimates on every net that it routed again, and
never timed the routed result. The sign-off record (``runs/signoff.csv``)
of this run stays in the clone, since it does not sign the design off.

Sizing round with long nets kept (trial)
----------------------------------------

The round was run again on the same threshold-voltage database, outside
make, with every cell on a net longer than 30 um (half perimeter of its
cells) kept as it is, and with its routed result written, extracted and
timed in the same session:

.. code-block:: text

   cells on nets longer than 30 um kept: 43191
   [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0043] Swapped pins on 20 instances.
   after sizing, WC setup WNS 5.7 TNS 0, ...
   6 cells added, resized or moved, 59 nets routed again; router violations: 0, antenna violations: 0
   after routing, extracted, WC setup WNS -3.4 TNS -3, WC hold WNS 10.6 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0

The long net's loss is gone (-33.5 to -3.4 ps), but the routed result is
still 0.7 ps worse than the threshold-voltage database it started from
(-2.7 ps): on the short nets too, the placement estimate is off by more than
the round gains. It took 3,295 s at 12 threads, most of it in the router's
passes over the whole block. The final stage therefore takes the
threshold-voltage database by default again (``ROUTED_REPAIR=vt``), and
the sizing round keeps the long-net rule (``LONG_NET_UM``, 30 um) and the
timing of its extracted result for the next attempt.

The final stage was then run on the threshold-voltage database outside
make, and ``signoff run signoff/fpa.toml --only slack -j 12`` on it:

.. code-block:: text

   fail setup/func/SS: -0.002724 ns (at least 0), writeback_buffer.forward_slot0[7]$_DFF_P_/QN to allocator.fl_access[5]$_DFF_P_/D; 1 of 28905 endpoints miss, by 0.002724 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.002724 hold_slack_ns=0.002884

Sign-off reads the flow's -2.7 ps at one endpoint and +2.9 ps of hold at
FF, which is the best result on this route.

Own checks and views
--------------------

.. code-block:: text

   === scan_shift: passed, 221 s
   === scan_shift_fault: passed, 110 s
   === clocks: passed, 361 s
   === views: passed, 949 s
   failed: eco_function signoff_fpa signoff_fpa_eco eco_four_state eco_scan_shift eco_cells eco_clocks eco_utilization eco_macros eco_macros_fault views_eco
   14 passed, 11 failed
   make signoff exit 2 after 22301 s

Every own check of the base passes with its fault (four-state reset, scan
shift through every chain, floorplan targets, cells, clocks at the port
registers, utilization), and the base's views were written. Every step of
the ECO failed, since there is no ECO database. The whole command took
6 h 12 min: 4 h 40 min to the final database, 57 min for the base's
sign-off (drc alone 55 min of it), and 35 min for the own checks and views,
run one after another.

The ECO stage
-------------

``make eco-function ECO_ROUTE=0``, run by the sign-off script beside the
base's sign-off, stopped after 25 s: the ECO's final stage set
``FINAL_INPUT`` as a target-specific variable, which make passes on to
prerequisites, so the base's final stage was run again with the ECO's input
and stopped on the missing database. The base's database was not
overwritten (its checksum is unchanged), but its stamp was, so the next
target that needs it runs the base's final stage once more. ed4056d passes
the input on the command line instead.
