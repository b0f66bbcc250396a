Compact derivative: floorplan trials
====================================

The derivative's outline is fixed by its die goal: 64% starting utilization
at 1.3:1 gives a core of 205.902 x 157.950 um and a die of 208.062 x 160.110
um (33,312.8 um2), from the patched RTL's synthesis (9,580.6 um2 of cells
without synthesis buffers). The trials varied what the outline leaves
free: the pin channels, the edge strips, the middle gap between the two bank
kinds, the density that the channels take, and global placement's target
density. Each ran in a clone of the working tree with its settings on the
make command line (``make LEVEL=compact FP_CHANNEL=... build/compact/...``),
from one synthesis of the patched RTL, at four to nine threads, on
2026-12-23. The released floorplan's figures come from the twelfth build's
base (12 threads) and are given for comparison.

Figures
-------

Free area is what global placement reports it can use (the core less
macros, their halos, taps and blockages, a half-density blockage counted at
half), and utilization is its movable cell area over that (GPL-0019). Placed
WNS is at SS after the placement stage's repair, on ideal clocks. After the
tree, the WNS and TNS are the clock tree stage's figures at SS at its end,
after its own setup and hold repair and legalisation, and the hold-buffer
area is what that stage's hold repair added. The global route columns give the first route of every net and the
slack at SS on its parasitics before the stage's repairs, then the end of
the stage.

.. list-table::
   :header-rows: 1
   :widths: 6 9 9 9 9 9 9 11 11 18

   * - Trial
     - Channel, strip, middle gap (um)
     - Channel density
     - Free area (um2), utilization
     - Placed WNS, TNS (ps)
     - After the tree, WNS, TNS (ps)
     - Hold buffers after the tree (um2)
     - First global route
     - WNS, TNS on its parasitics (ps)
     - End of the global route stage
   * - Released (v1.2)
     - 12, 10, 18.1
     - 0
     - 19,656, 60.2%
     - +0.1, 0
     - -25.9, -496
     - 535.5
     - no overflow, 39.3%
     - -78.2, -17,452
     - -27.8, -373
   * - A
     - 12, 10, 4.1
     - 0
     - 15,739, 75.4%
     - +0.1, 0
     - -53.1, -2,187
     - 475.9
     - no overflow, 46.3%
     - -170.3, -43,489
     - stopped in setup repair: GRT-0228, edge usage 65535 over a limit of 3300
   * - B
     - 8, 4, 32.1
     - 0
     - 17,071, 69.5%
     - +0.2, 0
     - -81.1, -1,497
     - 573.7
     - overflow, not removed after 40 extra iterations; stopped
     -
     -
   * - C
     - 6, 4, 40.1
     - 0
     - stopped at the power grid: PDN-0179, rails in a channel that no strap reaches
     -
     -
     -
     -
     -
     -
   * - D
     - 10, 6, 20.1
     - 0
     - 16,402, 72.3%
     - +0.8, 0
     - not run
     -
     -
     -
     -
   * - E
     - 12, 10, 4.1
     - 50%
     - 17,040, 69.6%
     - +0.1, 0
     - -30.5, -1,711
     - 392.1
     - no overflow, 46.0%
     - -83.7, -20,207
     - -33.3, -63 after setup repair; the incremental route after the hold
       round then ended in congestion (GRT-0116)
   * - F
     - 8, 4, 32.1
     - 50%
     - 17,699, 67.0%
     - +0.2, 0
     - -24.5, -66
     - 399.3
     - overflow, not removed after 25 extra iterations; stopped
     -
     -
   * - G
     - 8, 4, 32.1
     - 100%
     - 18,326, 64.7%
     - +0.1, 0
     - stopped with F, since its channels are F's
     -
     -
     -
     -
   * - H
     - 12, 10, 4.1
     - 100%
     - 18,341, 64.7%
     - +0.1, 0
     - -14.5, -23 after setup repair; 50 hold buffers found no legal site
       (DPL-0036) and the stage stopped
     - 6,260 hold buffers inserted
     -
     -
     -

Trials A to D used a global placement target of 0.68, E to H one of 0.64,
which the placer raised to the least it could reach (0.68 in F, 0.65 in G
and H). Every trial kept the quad and blender pins to the band and kept no
room for an ECO.

What the trials showed
----------------------

Density in the band sets the slack. With the channels empty (A), the band
held 75% of its area in cells, against 60% on the released layout, and the
route of every net, although it had no overflow, came 170 ps short at SS
with 43 ns of TNS where the released layout read -78 ps and 17 ns. Its
congestion map was dark over the whole band while the channels and the
4 um middle gap stayed green, as on the released map. The stage's setup
repair then stopped inside the router's incremental mode:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (44, 211) usage=65535 limit=3300

A usage of 65535 is an unsigned count gone below zero, so this is the
router's own fault under heavy rerouting, not a design limit. It did not
recur in trial E, whose band was less dense.

Narrow channels do not route. Both trials with 8 um channels (B empty, F at
half density) overflowed on the first route of every net and had not
removed it after 40 and 25 extra iterations, when they were stopped. F had
the best slack after the tree of any trial that kept its hold buffers legal
(-24.5 ps, 66 ps of TNS), so the channels' loss, not the timing, ruled it
out. A 6 um channel (C) stopped the power grid stage:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (23.8680, 1.0710) - (25.8120, 45.6390) on M2 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Logic in the channels helps until it crowds the pins. At half density (E)
the band fell to 70%, the slack after the tree to -30.5 ps, the route of
every net to -83.7 ps (close to the released -78.2 ps), and the route
stage's setup repair reached -33.3 ps with 63 ps of TNS. With the channels
open (H) the slack after the tree's setup repair was -14.5 ps, but the
placer had filled the channels up to the pins, and 50 of the 6,260 hold
buffers at the bank inputs found no legal site:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 50 instances:
   [ERROR DPL-0036] Detailed placement failed.

The route stage and its incremental routes
------------------------------------------

In E the route stage's hold round added 490 buffers, and the incremental
route that follows it stopped the stage in congestion (GRT-0116). The
congestion reports in E's folder list two or three gcell edges, each one
track over its capacity, for example:

.. code-block:: text

   violation type: Horizontal congestion
        comment: capacity:18 usage:19 overflow:1
        bbox = (140.2200, 94.0500) - (140.7900, 94.6200) on Layer -

A first change routed every net again after such a pass. That route
reached -199 ps at SS, since the rerouted band took detours, and the stage
then stopped with EST-0104 (inconsistent parasitics state) when it started
incremental routing again, so it was replaced. The stage now accepts an
incremental route that leaves at most 20 gcell edges over capacity, as
detailed routing absorbed the one such edge of the fifth build, and fails
beyond that. The global route stage's script thereby changed for the base
as well, where no incremental route has left an edge over capacity.

Trial E's route stage was run again with the accepting route (the script
of ff014df, 10 threads). Both incremental passes after the hold rounds ended
with edges over capacity, which the router now only warned of (GRT-0115),
and the stage ended at -32.3 ps and 63 ps of TNS at SS, against the
released -27.8 ps and 373 ps, with 1,121 hold buffers added (released
1,058). The stage's summary read no overflow, which was wrong: the router
had written the markers of each incremental pass to the report named in the
stage's first route, not to the one that the script passed with the pass,
and the script counted the file it had named. The last pass had left three
edges, each one track over capacity, at x = 62, 68 and 127 um in the band.
The script now counts the report that the router writes (flow/route_overflow.tcl),
deletes it before each pass, and stops on a report that it cannot read;
``tclsh tests/route/overflow_check.tcl`` runs the count on a router stand-in
with 0, 3, 20 and 21 markers and a report without one, and fails when the
limit is raised to 30.

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   after global route, WC setup WNS -32.3 TNS -63, WC hold WNS 26.3 TNS 0, BC setup WNS 153.0 TNS 0, BC hold WNS 8.6 TNS 0
   core_clk WC: 13778 registers, insertion 340.1 to 506.4 ps, mean 408.3, spread 166.3 ps; 2997 port registers -68.2 to +42.4 ps of the mean, -58.7 to +51.8 ps of their own mean; 16 macros -28.0 to +11.9 ps of the mean

The clock figures show the next fault. The insertion spread is 166 ps
against the released 138 ps, and the port registers lie -68.2 to +42.4 ps
from the mean at SS, against the released -30.2 to +38.1 ps, although the
tree stage moved 427 early port registers behind 54 buffers and 277 late
ones up a level. A port register 68 ps early is outside the 45.5 ps that
the port budgets allow. The worst setup path after the tree runs from a
write-back forwarding register on the ungated register tree, clocked at
463 ps at SS behind seven delay buffers that the tree builder put at its
root, into ``allocator.fl_changed[0]`` on the FL clock gate's branch,
clocked at 325 ps, so the path loses 138 ps to skew.

Trial E routed
--------------

Trial E was taken on from its route stage to the final database with the
flow's own stages (detailed routing at 14 threads, extraction, the
threshold-voltage stage, the final stage), in its own folder. Detailed
routing took 3,403 s and 16.6 GB and ended clean, and the threshold-voltage
stage took the slack at SS from -48.7 ps to -9.8 ps:

.. code-block:: text

   Completing 100% with 28022 violations.     (iteration 0; released 25,653)
   Completing 100% with 7094 violations.      (iteration 1; released 5,675)
   router violations: 0, antenna violations: 0
   after detailed route, WC setup WNS -48.7 TNS -2026, WC hold WNS 22.9 TNS 0, BC setup WNS 161.5 TNS 0, BC hold WNS -2.2 TNS -2
   setup: 299 paths kept, 0 undone, 1187 cells to SLVT; hold guard at FF -2.2 ps
   clock paths: 20 buffers swapped one Vt for useful skew, of 62 tried
   SLVT: 12830 of 87334 cells (14.7%)
   after the Vt swaps, WC setup WNS -9.8 TNS -15, WC hold WNS 3.5 TNS 0, BC setup WNS 161.5 TNS 0, BC hold WNS 0.9 TNS 0

After detailed routing the derivative read better than the released layout
at the same point (-48.7 ps and 2.0 ns of TNS, against -61.6 ps and 2.1 ns),
but the threshold-voltage stage, which took the released layout to +5.6 ps,
stopped at -9.8 ps with 15 ps of TNS. Fifteen of its twenty useful-skew swaps
slowed buffers of the write-back buffer's entry clock from LVT to RVT. The layout picture is
``runs/compact/final.png``, written by the final stage (flow/final.tcl).

Own checks and sign-off of trial E
----------------------------------

``THREADS=14 SIGNOFF_ARGS=--record tests/signoff_compact.sh`` ran in trial
E's folder on its final database. The own checks:

.. code-block:: text

   === four_state: passed            === four_state_fault: passed
   === scan_shift: passed            === scan_shift_fault: passed
   === targets: passed               === targets_fault: passed
   === cells: passed                 === cells_fault: passed
   === clocks: FAILED                === clocks_fault: passed
   === utilization: passed           === utilization_fault: passed
   === views: passed
   SCAN PASS: 16 chains, 13778 flops, 4096 bits checked
   cells 87334, SLVT 12830 (14.7%, limit 35%)
   hold buffers 6497, 473.6 um2 of 12568.9 um2 (3.77%, limit 10%)
   core 32522.2 um2, cells 12568.9 um2, macros 11235.8 um2, utilization 73.2%
   WC: 2997 port registers, -70.0 to +42.2 ps of the mean
   FAIL WC: 491 port registers more than 30.0 ps from the mean arrival

``signoff run signoff/fpa_compact.toml`` failed three groups and passed
the others that had finished (lock, size, placement, structure, grid,
coverage, design, crossings, macros, bench, lvs, parasitics, corners,
equiv, power, ir, routing, exceptions, constrained, sdc, gatesim, rtl,
drc):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 7 pins over; worst place20388/A 0.3264 ns (at most 0.32), place20387/A 0.325 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.009842 ns (at least 0), writeback_buffer.forward_slot0[8]$_DFF_P_/QN to allocator.fl_changed[0]$_DFF_P_/D; 2 of 28913 endpoints miss, by 0.01547 ns in all
   FAIL  clocks       6 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.070037 ns (at most 0.04545), fabric_link.fill_data[191]$_DFF_P_/CLK at 0.297, mean 0.367; 11 of 3020 port registers over
           fail slew/func/TT: 133.29 ps (at most 60), lane_stage.slot_entry[2].entry_q[187]$_DFF_P_/CLK; 27 of 13778 pins over

The run ended in ``SIGNOFF FAIL fpa_compact (not signed off): 25 passed;
failed: slack, clocks, electrical``, with setup at SS, TT and FF of -9.8,
+105.7 and +160.5 ps, hold of +3.5, +2.5 and +0.9 ps, static IR drop of
1.30% on VDD and 1.14% on VSS, 116.0 mW on the workload, a die of 33,313
um2 against its goal of 33,400 um2, DRC and LVS clean, and the mutants'
survivors 13, 99 and 107 as on the released revisions. The sign-off's setup
slack equals the flow's to the picosecond, on the same path. The views were
written and checked (``PASS fpa.gds: top cell fpa, 208.062 x 160.110 um``,
``PASS fpa.lef: 1502 pins for 1502 ports``), but they are a failing
trial's. Its figures were written to the trial folder's runs/signoff.csv by
``--record`` and are not committed, since the record holds signed-off runs. The faults that the next build must remove are these:

* Setup at SS on the loop from the write-back buffer's forwarding registers
  into the change flags, which the clock tree leaves about 140 ps behind.
* Eleven port registers beyond 45.5 ps of the mean at SS (the worst,
  ``fabric_link.fill_data[191]``, 70 ps early), and 491 beyond the plan's
  30 ps, where the released layout's port registers lay -30.4 to +31.8 ps
  from the mean after the tree.
* Clock-pin slew at TT of 133 ps on 27 pins of a lane slot's gated clock,
  and 8 clock leaf nets with one pin and no wire, which the views' SPEF
  left out (``clknet_leaf_19_clk_regs`` and seven more).
* Slew at FF of 0.326 ns on seven pins, 6 ps over the limit.
* The scan chains are 860 to 862 flip-flops long (one of 860, twelve of
  861, three of 862), so they differ by two where the plan asks for one.
  The scan shift simulation passes on all sixteen.

Clock tree trials on trial E's placement
----------------------------------------

The tree stage was run again on trial E's scan-stitched database
(``3_3_scan_stitch.odb``, the settings of ff014df otherwise) with the branch
step of ``flow/cts_branches.tcl`` in four versions, each at 8 threads in its
own folder, ``openroad -exit -no_init -threads 8 flow/cts.tcl`` with
``CTS_BRANCH_WINDOW=12``. Trial E's own tree ran at 4 threads. Port
registers beyond 30 ps were counted at SS on the stage's database with the
placement estimate (a helper of the session, not committed); WNS and TNS
are at SS at the end of the stage.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 12 12 14 10

   * - Tree
     - Branch means at SS after the step (ps)
     - Spread at SS (ps)
     - WNS, TNS (ps)
     - Hold buffers (um2)
     - Port registers from the mean at SS (ps)
     - Beyond 30 ps
   * - E, the tree builder's balance
     - -32.8 to +57.4
     - 157.5
     - -30.5, -1,711
     - 392.1
     - -64.9 to +39.2
     - 173
   * - cts1: every branch; late gates climb a level
     - -35.6 to +58.6
     - 154.7
     - -29.3, -1,971
     - 339.6
     - -45.9 to +28.1
     - 172
   * - cts2: every branch; early gates only
     - -12.3 to +45.7
     - 156.0
     - -29.3, -1,955
     - 368.0
     - -74.2 to +21.1
     - 54
   * - cts5: port branches only; gated port registers left to their branch
     - port branches within 12 but 4
     - 95.1
     - -29.3, -1,930
     - 398.1
     - -35.7 to +28.5
     - 65

cts1's climbing moved 279 gate clock pins up a level, and the latest branch
mean went from +57.4 to +58.6 ps, so the climb was dropped. In cts2 the
tree stage's own port step then split seven late fill registers to their
trunk's depth, and they came out 74 ps early; cts5 leaves registers below
a gate to their branch. cts2 was taken to global route (6 threads): its
first route read -114.6 ps and 25.9 ns of TNS at SS, against trial E's
-83.7 ps and 20.2 ns, and repair stalled at -37.6 ps on
``allocator.fl_gate.icg/ENA``, an enable launched from a delayed branch.
The route was stopped, and the step now moves only branches that hold port
registers. A fourth version (cts4, every branch, late branches losing a
tree builder's delay buffer) was stopped after the tree, at -153.5 ps
before repair, when cts2's route had shown the cost of moving every
branch. cts5 ran the step as committed in f11cdcc, but for its log, which
then listed the earliest and latest of all branches rather than of those
with port registers.

.. code-block:: text

   registers on trunk nets: 9 behind 9 leaf buffers of their own
   clock branches: 178 branches, means -32.8 to +57.4 ps of the mean at SS before, 178 branches, means -31.1 to +52.6 ps of the mean at SS after; delayed 15, undelayed 0, bypassed 0, port branches outside 4; registers on trunk nets: 9 behind 9 leaf buffers
   port registers moved: 0 late to the depth of their trunk behind 0 copies of its driver, 0 early behind 0 buffers, 298 outside the window on gated leaves
   after placement, WC setup WNS -29.3 TNS -1930, WC hold WNS 26.6 TNS 0, BC setup WNS 160.4 TNS 0, BC hold WNS 9.7 TNS 0
   core_clk WC: 13778 registers, insertion 360.5 to 455.6 ps, mean 396.2, spread 95.1 ps; 2997 port registers -35.7 to +28.5 ps of the mean, -29.4 to +34.8 ps of their own mean; 16 macros -28.3 to -6.5 ps of the mean

The released level leaves ``CTS_BRANCH_WINDOW`` empty, and the step does not
run there. The tree stage's script changed for the base all the same (it
reads the level setting and passes gated registers by on a branch level), so
it was run again on v1.2's input: see the README.

Port registers in the routed tree
---------------------------------

The sizing round was first given the clock round's port fixes ahead of its
slew repair, in one session, and run on trial E's threshold-voltage
database (``flow/eco_size.tcl`` of f11cdcc, 6 threads). The port fixes
worked, but the slew repair that followed stopped the session after 56
minutes:

.. code-block:: text

   port registers (beyond 30 ps, worst ps, beyond 22 ps): 493 70.0 1364 before, 35 38.1 463 after; 103 fixes kept, 86 undone; latest bank +4.5 ps after the mean
     left fabric_link.fill_data[191]$_DFF_P_/CLK -38.1/-24.0, fix {delay eco_clock_73}, on eco_clock_73 driven by eco_clock_buffer_73/Y
     left intake.head_fields_q[30]$_DFF_P_/CLK +32.1/+25.1, fix {split clknet_4_1__leaf_clk_regs}, on clknet_4_1__leaf_clk_regs driven by clkbuf_4_1__f_clk_regs/Y
   [ERROR EST-0104] inconsistent parasitics state

The figures after the fixes are estimates on the moved nets. The port
fixes were then moved to the clock round's own stage on the
threshold-voltage database, which routes the moved nets, with the sizing
round reading that stage's extracted result in a session of its own
(08b9460). That chain was run on trial E's database as well (3 threads,
in its own folder). The clock round kept 104 fixes, routed 190 nets again
without a router violation and took 6,782 s and 24.4 GB. Once extracted,
its database had lost setup and hold everywhere:

.. code-block:: text

   port registers (beyond 30 ps, worst ps, beyond 22 ps): 493 70.0 1364 before, 34 33.0 463 after; 104 fixes kept, 166 undone; latest bank +4.5 ps after the mean
   82 cells added, resized or moved, 190 nets routed again; router violations: 0, antenna violations: 0
   on 5_3_eco_clock, WC setup WNS -144.0 TNS -82353, WC hold WNS -77.3 TNS -1293, BC setup WNS 157.5 TNS 0, BC hold WNS -113.4 TNS -7655
   after sizing, WC setup WNS -133.3 TNS -15569, WC hold WNS -77.2 TNS -1379, BC setup WNS 151.1 TNS 0, BC hold WNS -113.4 TNS -7717
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_116660_/Y'.

The clock round judges a fix by the port registers' offsets alone, and a
fix on a gate or a trunk moves every register below it, so the kept fixes
shifted whole branches against the data paths that leave and enter them.
The sizing round's hold repair then stopped on RSZ-3009. A routed port
round needs a setup and hold guard on each fix, which it does not have.

Clean run at 08b9460
--------------------

``SIGNOFF_ARGS=--record make signoff-compact THREADS=14`` ran from an empty
build folder in a clone of 08b9460 (the branch step at 12 ps, the final
database from the sizing round after the routed port round). A first such
run at f11cdcc had been stopped in its global route stage when the sizing
round's EST-0104 showed. Synthesis, placement and the tree repeated trial E
and cts5 to the picosecond: the tree stage's figures equal cts5's above.
The global route stage then ended 53 ps behind trial E's:

.. code-block:: text

   after global route, WC setup WNS -139.1 TNS -27277, WC hold WNS -2.6 TNS -3, BC setup WNS 141.4 TNS 0, BC hold WNS -24.2 TNS -1543
   after global route, WC setup WNS -85.2 TNS -789, WC hold WNS 25.2 TNS 0, BC setup WNS 139.5 TNS 0, BC hold WNS 6.8 TNS 0
   overflow: 1 at the end of the route, antenna violations: 0, hold buffers added: 1305
   fabric_link.fill_data[149]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1231.50 1316.67  -85.17 (VIOLATED)
   allocator.fl_changed[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1220.32 1252.88  -32.56 (VIOLATED)

The worst paths now start at the fabric inputs. Their hold budget is 0 ps
after the reference register, and the step had moved the fill gate two
buffers later, so hold repair put six buffers between ``fab_in_data[149]``
and its register, which setup at SS then lacked. Detailed routing ended
clean after 3,256 s, and the threshold-voltage stage left -26.5 ps:

.. code-block:: text

   after detailed route, WC setup WNS -82.8 TNS -2439, WC hold WNS -1.9 TNS -2, BC setup WNS 164.4 TNS 0, BC hold WNS -31.3 TNS -31
   setup: 322 paths kept, 40 undone, 1266 cells to SLVT; hold guard at FF -31.3 ps
   after the Vt swaps, WC setup WNS -26.5 TNS -31, WC hold WNS 11.6 TNS 0, BC setup WNS 164.4 TNS 0, BC hold WNS -22.2 TNS -22

The run was stopped in the clock round 35 minutes in, once that round had
shown on trial E's database what it does to timing (above). No sign-off,
own check or view was run on it, and no figure of it was recorded. The
derivative's level went back to trial E's tree and final input (b9ef4f0),
which gave -9.8 ps at SS, the best routed figure so far.

Scan chain lengths
------------------

The stitch stage now passes one flop from chain to chain at their joins
when the synchronizer moves leave two chains more than one apart. Run on
trial E's placement (4 threads) it gave 14 chains of 861 and 2 of 862, and
``tests/scan/run.sh`` on that database ended in ``SCAN PASS: 16 chains,
13778 flops, 4096 bits checked``. On v1.2's base input (12 threads) it
wrote v1.2's database and chain list, since the base's chains (860 and
861) need no pass. No routed database of the derivative has the new chains
yet.

Settings taken
--------------

``flow/levels/compact.mk`` holds trial E's settings: channels and strips of
12 um and 10 um, the channels at half density, global placement at 0.64,
quad and blender pins in the band, no ECO room, the tree builder's own
balance and the final database from the threshold-voltage swaps. The
branch step and the routed port round stay in the flow as settings
(``CTS_BRANCH_WINDOW``, ``ROUTED_REPAIR`` = size), off on both levels.

Not run or not checked
----------------------

D (10 um channels) was placed only. The trials ran their placement, tree
and global route stages at the thread count of their make command (four to
ten), but the stages that set their own thread count (detailed routing,
extraction and the threshold-voltage stage) take it from the variables file
of the synthesis run, which ran at four. Trial E's detailed routing was
therefore stopped after pin access, 7 minutes in at four threads, and
started again at 14 with that file edited in the trial's folder. None of
the trials' figures will repeat exactly at the clean run's thread count. The review's finding on the
edge strips applies to B and F only, whose 4 um strips passed the power
grid and the placement check's ``check_power_grid``; the chosen floorplan
keeps 10 um strips.

The clock tree trials cts1, cts4 and cts5 were not routed in their own
folders; cts5's tree was routed only as the clean run's. The clean run
stopped before sign-off, so the derivative has no clean run, release run or
release 1.3. The port registers' positions after the routed port round are
estimates, and the round's result was judged only by the extracted timing
above.
