Functional ECO: dropping unchanged index-map writes
===================================================

The change of the requirements' "Functional ECO" section (patch
``eco/drop_unchanged_write.patch``) was taken onto the fifth build's final
database (``build/fpa/6_final.odb``, flow of 7a19d7f) by ``flow/eco_function.tcl``.
The patch, its synthesis and the placement ran to completion; detailed
routing did not, so there is no ECO GDS and no sign-off run yet.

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

- Detailed routing of the changed nets: the shared round routes the whole
  block, hours at four threads. No ECO GDS, DEF or netlist was written.
- Sign-off (``signoff run signoff/fpa_eco.toml``) was not run, since it
  needs the routed database and GDS.
- Setup into fl_changed, about -250 ps at SS before routing. It needs a flag
  that does not wait for the plane (for example one flag per candidate plane,
  selected last), or a later clock for the two flops.
- ``make macros-eco`` and ``make scan-sim-eco`` need ``build/eco/6_final.odb``.
  The macro check passed on the placed database and failed on its copy with
  index-map bank 3 one row lower (``tests/macros``).
