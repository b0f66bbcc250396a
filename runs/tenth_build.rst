Tenth build: the ECO routed and judged
======================================

The ninth build's folder was copied, and ``SIGNOFF_ARGS=--record make
signoff THREADS=12`` ran in a clean clone of 0aaa32d with the copy as its
build folder, from 03:15 to 06:00. Against 288297e, the ninth build's
commit, 0aaa32d changes no input of a base stage: every base stamp matched
its inputs' content, so no base stage ran again and the base's database,
parasitics and views are the ninth build's. The ECO's patch and every ECO
stage ran again, because ``eco/netlist_patch.py`` and
``flow/eco_function.tcl`` changed (run record "Functional ECO: dropping
unchanged index-map writes", section "Why the whole block was routed
again"). The generated ORFS variable files name their folder by absolute
path, so the copy's were rewritten to the new clone's path.

Steps
-----

``tests/signoff.sh`` ran the base's sign-off at six jobs beside the ECO
stage at six threads, then the own checks of both revisions:

.. code-block:: text

   === eco_function: passed, 5711 s
   === scan_shift: passed, 161 s
   === clocks: passed, 225 s
   === views: passed, 21 s
   === signoff_fpa: passed, 6486 s
   === signoff_fpa_eco: FAILED, 1995 s (log build/signoff_logs/signoff_fpa_eco.log)
   === eco_scan_shift: passed, 165 s
   === eco_clocks: passed, 333 s
   === eco_macros_fault: passed, 26 s
   === views_eco: passed, 762 s
   SIGNOFF PASS fpa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fpa_eco (not signed off): 5 passed; failed: gatesim, equiv, rtl, structure, crossings,
     frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks,
     sdc, constrained, exceptions, goals, record; open: slack, electrical; not applicable: lock, rebuilt,
     levels, faults
   24 passed, 1 failed

The base's figures repeat the ninth build's to the last digit (setup
+5.632 ps at SS, hold +2.884 ps at FF, 117.79 mW). Its sign-off took 6,486 s
here against 2,747 s in the ninth build, since it shared the machine with
the ECO's detailed routing. The clone has no lock to compare with, so lock
reads N/A, and record reads N/A because ``--record`` writes the figures
instead of comparing them.

The ECO's sign-off failed on two checks of the design and, in 23 more, only
on their pending rows, which 0aaa32d still held from the time when the ECO
had no database: every other item of those checks passed. The pending rows
went in 4619a92, which keeps the two real misses.

ECO
---

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision
   * - Cells added, moved, removed, resized
     - 285, 0, 0, 0 (cells_added_or_moved 285 of 300)
   * - Nets rerouted (sign-off count)
     - 1,405
   * - Router markers after each iteration
     - 4,153 / 450 / 319 / 49 / 0; sign-off DRC and LVS pass
   * - Setup at SS
     - -280.6 ps, 306 endpoints, TNS -9.495 ns
   * - Hold at FF
     - +2.7 ps
   * - Slew at SS
     - 77 pins over 320 ps, worst 414 ps
   * - Power at TT on the workload
     - 115.96 mW (macros 98.17 mW), an estimate on the typical-only SRAM model
   * - IR drop
     - VDD 1.84%
   * - Cells, cell area, wire length
     - 88,996 placed, 12,686 um2, 943,439 um

The causes of the two misses and the figures of the failing endpoints are in
the run record "Functional ECO: dropping unchanged index-map writes".
``runs/route/eco_room.png`` shows the 285 new cells (highlighted) in the two
east rooms and the two flip-flops beside ``fl_planes``, over 40 to 110 um
in x and 35 to 135 um in y of the ECO's final database.

Not done in this build: the ECO's change flag still needs an architecture
change, and the buffers on the tapped nets have not been tried.
