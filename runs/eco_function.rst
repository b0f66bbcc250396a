Functional ECO: dropping unchanged index-map writes
===================================================

The change of the requirements' "Functional ECO" section (patch
``eco/drop_unchanged_write.patch``) was taken onto the fifth build's final
database (``build/fpa/6_final.odb``, flow of 7a19d7f) by ``flow/eco_function.tcl``.
The patch, its synthesis and the placement ran to completion there; detailed
routing did not until a name clash in the stage script was found (section
"Why the whole block was routed again"). The tenth build routes the change
with no marker and signs it off but for setup and slew (section "Tenth
build").

.. code-block:: text

   make -f Makefile -f flow/eco.mk eco-patch-fault
   make -f Makefile -f flow/eco.mk -o build/fpa/6_final.odb -o build/fpa/6_final.spef \
        -o build/fpa/scan_chains.txt -o build/fpa/1_synth.v eco-patch THREADS=4
   ECO_ROUTE=0 make -f Makefile -f flow/eco.mk (same -o options) build/eco/5_eco_function.odb THREADS=4

The ``-o`` options keep make from checking the base's stages, whose shared
scripts were being changed during the run. Every base stamp still matched
its inputs when the ECO started. The Makefile now includes ``flow/eco.mk``,
so the same targets run with a plain ``make``.

Finding the change
------------------

The patched RTL synthesizes to 76,268 cells against the base's 75,940. The
mapper builds the same logic from different gates in the two runs, so a
structural comparison of the netlists matched almost nothing: copying the
cones of the registers that differed would have added 38,255 gates. With
nets matched by value in a random simulation instead, 904 register inputs
differ (1,105 over three seeds, out of 1,591 in reach of the new flops), and
their cones, copied down to nets that the base has, still come to 555 gates.

The patch therefore works from what the RTL change is: fl_enqueue takes the
new fl_changed register where it took the OR of two fl_covered bits
(``eco/drop_unchanged_write.map``). The six base gates that read each
fl_covered pair only through its OR take the new register on those pins
instead (12 pins), so the write-back buffer, the tag dirty bits and the
forwarding select stay as they are. The flag itself is
``eco/fpa_changed_patch.v``, mapped on its own to 58 SLVT cells a row. It
takes each old pointer bit forced to one where its sample is not covered,
which the base already holds for the merge (a net of the fl_map cone, or one
of its gates with the coverage input turned over).

``eco/netlist_patch.py`` checks the map (the ECO netlist with each new
register set to its OR equals the base at every register input) and then the
patched base against the ECO netlist on two further seeds:

.. code-block:: text

   map: 0 register inputs differ from the base with each new register at its OR
   check with seed 2: 0 register inputs differ between the patched base and the ECO netlist
   check with seed 3: 0 register inputs differ between the patched base and the ECO netlist
   patch: 2 registers and 283 gates to add (281 for their inputs), 12 base pins to drive anew

No base cell went dead, so none was removed. The two flops are SDFHx1
like their neighbours, on the clock leaf, scan enable and scan chain (chain 7)
of fl_planes[0] and fl_planes[6]. The stage writes ``build/eco/scan_chains.txt``
with the placed database. That step was moved ahead of routing after the
runs recorded here, so the list has not been written yet.

Placement
---------

The 281 cells of the flag go to the rooms in front of the east index-map
channel mouths (212 north, 69 south); the flops and the two inverters behind
them stand beside fl_planes. Every base cell was locked during legalisation
(largest move 2.2 um, all of them new cells). In the first run the cells
were moved onto the nearest room edge, where they stood as one strip, and
incremental global routing did not finish in 40 minutes. Spread over an even
grid in each room, the same cells routed globally in a few minutes.

Detailed routing
----------------

``eco_route`` (``flow/eco_common.tcl``) then ran ``detailed_route`` on the
database, which routed every net again rather than the changed ones. Its
first iteration showed the full route's markers:

.. code-block:: text

   Completing 30% with 9210 violations.      (ECO, 4 threads)
   Completing 30% with 8881 violations.      (base detailed route, 14 threads)

The base's full route took 7,328 s at 14 threads, so the run was stopped at
40% of its first iteration. The stage now keeps ``build/eco/5_1_eco_placed.odb``
(with the chain list) before routing, and ``ECO_ROUTE=0`` ends it there.

Timing
------

The flow's timing with the base's extracted parasitics and placement
estimates on the changed nets, at SS (WC) and FF (BC):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Whole base
     - -11.6 ps
     - +13.7 ps
     - +162.6 ps
     - +0.3 ps
   * - New paths, flops in the room on fl_split's leaf
     - -213.7 ps
     - +71.0 ps
     - +137.7 ps
     - +30.2 ps
   * - New paths, flops beside fl_planes (kept)
     - -253.0 ps
     - +42.6 ps
     - +117.9 ps
     - +15.3 ps

Hold needs no buffer. Setup fails into the flag. The worst path starts at a
write-back buffer forward slot, whose leaf arrives at 467 ps, runs through the
forward select and the plane choice, which reach the flag at 1,226 ps, and ends
at fl_changed, whose leaf (like every FL register's) arrives at 315 ps:

.. code-block:: text

   writeback_buffer.forward_slot0[6]$_DFF_P_/CLK  466.6
   ... _092953_/Y (plane)                        1226.5
   eco_cell_91 .. eco_cell_146 (flag)             1372.4
   slack (VIOLATED)                               -190.5     (first run)

The plane already arrives after the FL registers' required time, so no
placement of the flag meets it. Beside fl_planes the paths out of the new
flops pass (+1.0 and +34.5 ps, against -109.8 ps from the room), and the paths
into them lost another 20 to 40 ps on the longer wire back from the room.

On the eighth build
-------------------

The stage ran again on the eighth build's final database (ed4056d, six
threads, the base's parasitics from its own extraction of that database):

.. code-block:: text

   patch: 283 gates and 2 registers added, 12 base pins rewired, 0 cells swept
   room at 65.3 111.7 um: 212 new cells
   room at 65.3 43.1 um: 69 new cells
   new paths, estimated after legalisation: WC setup -240.4, WC hold 44.7, BC setup 126.8, BC hold 16.4 ps

With routing left on, the router's first iteration again looked like a
whole-block route, and the run was stopped:

.. code-block:: text

   Completing 30% with 9180 violations.
   elapsed time = 00:09:48, memory = 14808.66 (MB).

The base's sizing round, which uses the same routing procedure, had 274
markers at the end of its first iteration after routing 53 nets again, so the
procedure itself keeps the other wires. Which nets the ECO takes the wires
off was not counted; that is the next step.

A probe on the placed ECO database (5_1_eco_placed.odb of that run) walked
every routed net's wire shapes over the 285 new cells: 1,383 nets of the
base cross them, with 518 second-metal shapes, 385 second-to-third vias and
the rest on higher layers, and no first-metal shape or first-to-second via
of another net. A trial of the stage (three threads, beside the ninth
build's detailed routing) took the wires off the 382 nets with a
second-metal shape or a second-to-third via over a new cell before the
round's own routing, on the reasoning that the rooms were empty while the
base was routed and the new cells reach their pins through that layer. The
first iteration read exactly as before:

.. code-block:: text

   nets with second-metal wires over the new cells, routed again: 382
   Completing 20% with 0 violations.
   Completing 30% with 9180 violations.
   Completing 40% with 9180 violations.

So those wires are not the cause, and the change was not kept; the trial
was stopped at 40% of the first iteration to give the cores back to the
build. The markers all appear between 20% and 30% of the first iteration.
The router takes its windows column by column across the block, and that
share of the width (44 to 67 um) holds both rooms, which start at 65.3 um,
in front of the index-map channel mouths where the macros' pin wires enter
their channels; the marker report is written only when the router ends, so
where the markers lie and what they are was not read. On the ninth build's
base the same stage's first iteration read 9,118 markers at 50%, 16,313 at
60% and 22,951 at 80% (run record "Ninth build: one make signoff from a
clean checkout"), so the markers are not confined to the rooms' band, and
the router is working on nets across the block.

Why the whole block was routed again
------------------------------------

The stage keeps a snapshot of the base, cell by cell with its master and
place, in the global ``eco_cells``, and ``eco_route`` takes the wires off
every net on a cell that differs from it. The patch file that the stage
sources set a global of the same name to its own cell list, so no base cell
was found in the snapshot, every cell counted as changed, and every net lost
its wires. A probe of the stage on the ninth build's base, which printed the
counts in ``eco_route`` and stopped before the router, read:

.. code-block:: text

   PROBE nets with wires before: 89645, reroute list 89932
   PROBE nets with wires after destroy: 0
   [INFO GRT-0009] rerouting 728 nets.

The global router found the other nets' guides and routed only the 728 that
had none; the detailed router then had nothing to keep. The earlier trial on
second-metal wires over the new cells could not change this, and the sizing
round routes incrementally because it sources no patch.

0aaa32d renames the patch's lists (``patch_cells``, ``patch_registers``,
``patch_rewires``), written by ``eco/netlist_patch.py``. The patch itself is
the same (283 gates, 2 registers, 12 pins). On the ninth build's base at 12
threads the router now works only on the changed nets in its first three
iterations, which skip every net that kept its wires:

.. list-table::
   :header-rows: 1

   * - First iteration
     - Before (all wires off)
     - After 0aaa32d
   * - Markers at 30%
     - 9,180
     - 1,345
   * - Markers at its end
     - not reached
     - 4,153 (Short 1,829, eolKeepOut 1,112, Metal Spacing 348)
   * - Wire length after it
     -
     - 943,736 um (base 927,406 um)

That trial was stopped after the first iteration to give the cores to the
tenth build, which runs the same stage at six threads.

Tenth build
-----------

``make signoff`` (``SIGNOFF_ARGS=--record``, ``THREADS=12``) ran at 0aaa32d
in a copy of the ninth build's folder, so every base stage was up to date by
its content stamps and the ECO's patch and stages ran again (run record
"Tenth build: the ECO routed and judged"). The ECO stage took 5,586 s at six
threads, 4,220 s of it in detailed routing, with 19.7 GB at its peak:

.. code-block:: text

   patch: 283 gates and 2 registers added, 12 base pins rewired, 0 cells swept
   cells: 285 added, 0 of 95109 base cells moved, 0 removed
   285 cells added, resized or moved, 728 nets routed again; router violations: 0, antenna violations: 0
   new paths, extracted: WC setup -280.6, WC hold 46.0, BC setup 120.0, BC hold 17.3 ps
   after the ECO, extracted, WC setup WNS -280.6 TNS -9495, WC hold WNS 10.5 TNS 0, BC setup WNS 120.0 TNS 0, BC hold WNS 2.7 TNS 0

The router's markers after its iterations were 4,153, 450, 319, 49 and 0.
From the fourth iteration it may take the wires off base nets beside a
marker, and the sign-off counts 1,405 nets rerouted against the 728 that
the stage took the wires off. The sign-off of the ECO, ``signoff run
signoff/fpa_eco.toml`` in that build:

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.28058 ns (at least 0), allocator.mr_coverage[31]$_DFF_P_/QN
                      to allocator.fl_changed[1]$_DFF_P_/D; 306 of 28909 endpoints miss, by 9.495 ns in all
   OPEN  electrical   fail slew/func/SS: 77 pins over; worst eco_cell_263/A1 0.4142 ns (at most 0.32)
   SIGNOFF FAIL fpa_eco (not signed off): 5 passed; ... open: slack, electrical

Every other check failed only on its pending row, which the run found with
nothing under it (``nothing fails under the pending row``): equivalence with
the patched RTL, the frozen table (clock tree with the two new sinks that
its except list allows), macros, DRC, LVS, grid, IR drop and the
cells_added_or_moved goal (285 of 300) passed. The rows were removed in
4619a92. The ECO's own checks all passed in the same run: scan shift through
the 16 chains (chain 7 holds 863 flip-flops, two of them new), cells (SLVT
15.7%), clocks (133.1 ps spread at SS, port registers -26.9 to +29.6 ps of
the mean), utilization (the north room 41.7% taken against 36.8% in the
base, the south room 40.5% against 38.8%), macros and the macro fault, and
the ECO's views.

The failing endpoints, read from the stage's database with its extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst setup at SS
   * - ``allocator.fl_changed[*]``
     - 2
     - -280.6 ps
   * - ``allocator.fl_map[*]``
     - 96
     - -89.6 ps
   * - ``allocator.fl_planes[*]``
     - 12
     - -71.4 ps
   * - ``allocator.fl_access[*]``
     - 16
     - -61.2 ps
   * - ``allocator.fl_write[*]``
     - 15
     - -54.4 ps
   * - ``index_banks.bank[*].data_q[*]``
     - 150
     - -35.2 ps
   * - ``index_banks.bank[*].address_q[*]``
     - 14
     - -26.9 ps
   * - ``allocator.fl_split[*]``
     - 1
     - -20.9 ps

All of these pass in the base (+5.6 ps). The worst path into the flag now
runs through a base gate of the loop that drives 16.3 fF with 94 ps of slew
(``_123248_``, AO21x2, seven loads) before the five patch cells, so the
taps that take the loop's nets out to the rooms slow the base's own paths
as well. The bank inputs are reached from ``fl_changed`` through the
write-back select (-35.2 ps). The 77 slow pins lie on the nets of six base
drivers whose own outputs exceed 320 ps (``_095591_/Y`` at 413 ps), all
tapped by the patch.

Power at TT on the workload, from the sign-off runs of the two revisions:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - ``power_mw``
     - 117.79
     - 115.96
   * - ``macro_power_mw``
     - 98.20
     - 98.17
   * - Index-map bank writes on the workload (``tb/checks.sh bank_writes``)
     - 8,260
     - 2,114

The macro figure barely moves although the writes fall by three quarters,
because the ``fakeram_256x64`` view gives no power that depends on writes
and the rest is the specification's 3 mW a macro. The 1.8 mW saved is in
the standard cells. Both power figures are estimates on the typical-only
SRAM model.

Why the flag misses
-------------------

The flag needs the new plane, and the plane is the end of the allocator
loop: it is found from the planes that the uncovered samples of the read or
forwarded map still hold, and the base captures it in fl_planes with no
margin. Any logic after it misses by its own delay plus the wire to the
flag's cells. The two ends of fl_changed cannot trade slack either. Its
output goes to fl_enqueue, and fl_enqueue selects the forwarding source of
the quad in MA (match_fl, then from_buffer), which is the start of the same
loop: with the flops beside fl_planes that path has +1.0 ps. A later clock
leaf for the flops would take from the output what it gives the input, and
the latest leaf in reach (the write-back buffer's forward slots, about
150 ps after FL's) would still leave the input about 100 ps short.

Closing it at 1.1 GHz needs the compare out of the loop's cycle, and that
takes more than the two flops of the change: the old pointers of both rows
registered for a compare in FL (128 flops, and the compare then lies on
FL's own path into the forwarding match), or a changed flag in each
write-back entry with the bank write dropped at the drain. Neither has been
timed. Each is an architecture change, which needs its own design review
and a run of the pipeline model before its RTL, so the ECO revision stays a
listed miss.

Open
----

- Setup into fl_changed (-280.6 ps) and the base endpoints that the taps
  slow down (section "Tenth build"). Two placements were run and a later
  clock leaf was estimated; none closes the flag, so it needs an
  architecture change with its own design review.
- Slew on the tapped nets (77 pins, 414 ps). Buffers at the six worst taps
  fit in the 15 instances left under the limit of 300 and would also take
  load off the loop's nets; they have not been tried.

The third attempt, which changes the flag's form, its place and its taps
and adds Vt swaps after routing, is in the run record "Functional ECO: the
change flag beside the plane". It closes the slew miss and leaves setup at
-46.9 ps.
