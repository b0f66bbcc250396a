Ninth build: one make signoff from a clean checkout
===================================================

The frozen RTL (4070049) was built from a clean clone of 610b1ee into an
empty build folder with one command,
``SIGNOFF_ARGS=--record make signoff THREADS=12``, started at 20:49 on a
15-core machine. At 21:49, during global routing, the clone was
fast-forwarded to 288297e, which changes three files: flow/eco_vt.tcl (the
clock round over the whole clock path, run record "Useful skew along the
whole clock path"), tests/signoff.sh (the base's own checks beside its
sign-off) and signoff/pending (the fpa:slack and fpa:record rows removed).
The first is read when the threshold-voltage stage starts, after detailed
routing; the other two when the sign-off script starts. Every stage's
stamp hashes the content of its inputs, and no input of a stage before the
threshold-voltage stage differs between the two commits, so the build is
the one that a clean checkout of 288297e gives at 12 threads; the Makefile
and the .mk files are the same in both. Beside the build ran the
sign-off checks of the trial in that record and, for 70 minutes during
detailed routing, a three-thread trial of the ECO stage (run record
"Functional ECO: dropping unchanged index-map writes").

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - Synthesis (ORFS), from the command
     - 369
     - 0.6
   * - Floorplan, grid, scan swap
     - 18.0, 19.2, 17.3
     - 0.6
   * - Global placement, detailed placement
     - 627.2, 23.2
     - 1.6
   * - Scan stitching
     - 89.1
     - 1.1
   * - Clock tree with repair
     - 1,796.3
     - 2.2
   * - Global route with repair
     - 2,244.3
     - 3.8
   * - Detailed route
     - 6,209.9
     - 16.8
   * - Extraction, threshold-voltage stage
     - 78.6, 735.3
     - 0.8, 3.2
   * - Final stage (fill, DEF, netlist, GDS)
     - 45.2
     - 1.4
   * - From the command to the final database
     - 12,665 (3 h 31 min)
     -

Every stage to detailed routing repeated the sixth and eighth builds'
figures at the same thread count: setup -25.9 ps after the tree, -27.8 ps
and 1,058 hold buffers after global route, and 35,681 / 6,283 / 5,302 / 212
/ 32 / 0 router markers after iterations 0 to 5. The threshold-voltage
stage ended as in the trial on the eighth build's route: 1,277 cells to
SLVT, 7 clock buffers swapped of 19 tried, SLVT 15.5%, and

.. code-block:: text

   after the Vt swaps, WC setup WNS 5.6 TNS 0, WC hold WNS 10.6 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0

The sizing round is no longer on the way to the final database
(``ROUTED_REPAIR=vt``), which saves its 56 minutes against the eighth
build.

Sign-off of the base
--------------------

The sign-off script (``tests/signoff.sh``) ran ``signoff run
signoff/fpa.toml -j 6 --record`` on the final database, 2,747 s, while the
ECO stage and then the base's own checks and views ran beside it:

.. code-block:: text

   PASS  power        3 of 3 items passed, 889 s
   PASS  electrical   13 of 13 items passed, 1012 s
   PASS  slack        36 of 36 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 1448 s
   PASS  gatesim      24 of 24 items passed, 1752 s
   PASS  clocks       10 of 10 items passed, 2307 s
   PASS  drc          3 of 3 items passed, 2656 s
   PASS  mutants      2 of 2 items passed, 2737 s
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=37950 core_area_um2=37106 cell_area_um2=12656 wire_length_um=9.2741e+05 power_mw=117.79 period_ns=0.909 setup_slack_ns=0.005632 hold_slack_ns=0.002884 ...
   SIGNOFF PASS fpa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no locked limits
beside it; it passes in the release run. Figures from report.json: setup
+5.6, +118.2 and +173.7 ps at SS, TT and FF; hold +10.6, +5.5 and +2.9 ps;
the worst setup path at SS is now ``allocator.fl_index_entry[3]`` to
``writeback_buffer.entry[11].map_q[47]``, and the allocator loop's former
worst path passes. Port skew 32.3 ps at SS (limit 45.5 ps), clock-pin slew
56.7 ps at TT (limit 60 ps), clock skew 132.8 ps, IR drop 1.84% on VDD and
1.21% on VSS, power 117.8 mW on the workload at TT (macros 98.2 mW, clock
7.8 mW), 88,711 placed cells of which 68,223 are logic, 927,406 um of wire.

runs/signoff.csv holds the 33 figures of this run for the base (the rows
that ``signoff run --record`` wrote for ``fpa``); the ECO's rows of the same
file are left out, since the ECO is not signed off.

Own checks and views of the base
--------------------------------

.. code-block:: text

   === eco_function: FAILED, 759 s (log build/signoff_logs/eco_function.log)
   === four_state: passed, 0 s
   === four_state_fault: passed, 1 s
   === scan_shift: passed, 126 s
   === scan_shift_fault: passed, 113 s
   === targets: passed, 4 s
   === targets_fault: passed, 6 s
   === cells: passed, 18 s
   === cells_fault: passed, 36 s
   === clocks: passed, 199 s
   === clocks_fault: passed, 158 s
   === utilization: passed, 21 s
   === utilization_fault: passed, 14 s
   === views: passed, 726 s
   === signoff_fpa: passed, 2747 s

Every own check of the base passes, each with its fault, and the base's
views (GDS, abstract LEF, Liberty at SS and FF, netlists, SPEF per corner,
SDC per mode) were written in build/fpa/views/. The ECO stage ran with
``ECO_ROUTE=0`` and stops after placement, as listed in signoff/pending, so
its final stage found no database. All of this fitted beside the base's
sign-off: the sign-off script took 46 min to the base's verdict against 92
min in the eighth build, where the own checks and views followed the
sign-off.

Steps of the ECO, and the end of the command
--------------------------------------------

.. code-block:: text

   === signoff_fpa_eco: FAILED, 324 s (log build/signoff_logs/signoff_fpa_eco.log)
   === eco_patch_fault: passed, 0 s
   === eco_four_state: passed, 1 s

The ECO's sign-off (``SIGNOFF FAIL fpa_eco``) ran the checks that need only
its RTL and passed them all: design, bench, coverage, mutants and size fail
only on their pending rows, under which nothing failed any more, and those
rows are now removed. Its mutant run has the base's three survivors, 13,
99 and 107 (run record "Mutant survivors of the frozen RTL"; 13 is killed
by the project's bank-write check, which the sign-off's bench runs do not
include). Every check that needs the ECO's layout is
open for want of its database. The patched RTL copy now exists, so the
four-state check of the ECO passes.

The next step, the ECO's scan shift (``make scan-sim-eco``), needs the ECO's
final database, and its make target built the ECO stage again with routing
on, since only the eco_function step passes ``ECO_ROUTE=0``. The first
detailed-routing iteration read 9,118 markers at 50% after 9 min 44 s. The
sign-off script was stopped there, 26 min into that step, and make signoff
ended after 16,919 s (4 h 42 min) with the base signed off; the remaining
ECO steps (scan shift, cells, clocks, utilization, macros and its fault, the
ECO's views) did not run, and each needs the ECO's database, which no step
writes. tests/signoff.sh now fails those steps at once when the ECO's final
database is missing, instead of letting their make targets build it.

That ECO routing was left to run on its own for 20 more minutes, beside the
base's release run, to see its first iteration (12 threads):

.. code-block:: text

   Completing 50% with 9118 violations.
   Completing 60% with 16313 violations.
   Completing 80% with 22951 violations.
   elapsed time = 00:19:10, memory = 18100.40 (MB).

and was then stopped. The markers grow across the width of the block, not
only in the band of the rooms, which the trial on the eighth build's route
had suggested: the router is working on nets far from the change. Which
nets the stage takes the wires off, and whether the base's final database
(with its fill, which the ECO removes) differs from the routed database
that the sizing round starts from in a way that the router reads, was not
measured.
