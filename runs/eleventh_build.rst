Eleventh build: both revisions from an empty build folder
=========================================================

``SIGNOFF_ARGS=--record make signoff THREADS=12`` ran in a clean clone of
23d5ed9 (release 1.0) with an empty build folder, from 14:43 to 17:53 on a
15-core machine. While detailed routing of the base ran, the clone was
fast-forwarded to 9ace5e1, the third form of the ECO (run record
"Functional ECO: the change flag beside the plane"). That commit changes
only the plan, eco/, flow/eco.mk, flow/eco_function.tcl and the new
flow/eco_swap.tcl, none of them an input of a base stage, and the ECO's
stages start from a make that ``tests/signoff.sh`` calls after the base's
final stage, so they read 9ace5e1. The base and then the ECO were both built
in this folder, and the ECO's base is this run's.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - Synthesis (ORFS)
     - about 130
     - 0.7
   * - Floorplan, grid, scan swap
     - 6.2, 6.9, 6.5
     - 0.6
   * - Global placement, detailed placement
     - 221.4, 9.5
     - 1.6
   * - Scan stitching
     - 31.2
     - 1.1
   * - Clock tree with repair
     - 806.5
     - 2.2
   * - Global route with repair
     - 1,198.7
     - 3.8
   * - Detailed route
     - 2,731.5
     - 16.9
   * - Extraction, threshold-voltage stage, final stage
     - 61.3, 475.2, 33.5
     - 1.0, 3.2, 1.4
   * - From the command to the base's final database
     - 5,679 (1 h 35 min)
     -
   * - ECO: synthesis of the patched RTL and the patch
     - about 250
     -
   * - ECO stage (placement, routing, extraction), six threads
     - 2,581.5
     - 19.5
   * - ECO Vt swaps, final stage
     - 126.6, 31.7
     - 3.3, 1.4
   * - Base sign-off (six jobs, beside the ECO), ECO sign-off (12 jobs)
     - 3,857, 1,149
     -

This machine ran the same flow at the same thread count in half the ninth
build's time (3 h 31 min to the base's final database). The base repeats
release 1.0 to the last digit:

.. code-block:: text

   after the Vt swaps, WC setup WNS 5.6 TNS 0, WC hold WNS 10.6 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0
   SLVT: 13716 of 88711 cells (15.5%)

Steps
-----

.. code-block:: text

   === eco_function: passed, 2991 s
   === scan_shift: passed, 91 s
   === clocks: passed, 119 s
   === views: passed, 448 s
   === signoff_fpa: passed, 3857 s
   === signoff_fpa_eco: FAILED, 1149 s (log build/signoff_logs/signoff_fpa_eco.log)
   === eco_scan_shift: passed, 90 s
   === eco_clocks: passed, 181 s
   === views_eco: passed, 370 s
   SIGNOFF PASS fpa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fpa_eco (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
   failed: signoff_fpa_eco
   24 passed, 1 failed

24 of the 25 steps passed, among them every own check of both revisions and
its fault: the ECO's scan shift through 16 chains (chain 7 has 863 flops),
its cells (SLVT 15.8%, hold buffers 4.83% of cell area), its clocks (132.8
ps of spread at SS, port registers -27.1 to +29.0 ps of the mean), its
utilization rooms (38.2%, 42.4% and 38.8%) and its macros. The clone has no
lock to compare with, so lock reads N/A, and record reads N/A because
``--record`` writes the figures; runs/signoff.csv holds them. The base's
figures in it are release 1.0's; the ECO's are this run's.

The ECO's sign-off failed electrical only on its pending row, which still
named release 1.0's 77 slow pins while no pin broke a limit, and slack stayed
open at -46.9 ps (30 endpoints). Its pending rows were then brought up to
date (6d32590).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Eleventh build
   * - Base: setup at SS, hold at FF, power
     - +5.6 ps, +2.9 ps, 117.79 mW
     - +5.6 ps, +2.9 ps, 117.79 mW
   * - ECO: setup at SS
     - -280.6 ps, 306 endpoints, TNS -9.495 ns
     - -46.9 ps, 30 endpoints, TNS -0.397 ns
   * - ECO: pins over the slew limit
     - 77
     - 0
   * - ECO: instances added or moved
     - 285
     - 298

Power figures rest on the typical-only SRAM model and are estimates.
