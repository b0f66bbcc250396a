Functional ECO: the change flag beside the plane
===============================================

This is the third attempt at the ECO revision's timing. The function is
release 1.0's (an unchanged row is not enqueued, and FL forwards only the
rows that it enqueues), so the eco/ patch of the RTL, the ECO's Murphi model
and the bench are unchanged. What changed is the form of the flag's logic,
its place, the buffers at its taps, its clock leaf and a round of Vt swaps
after routing, all in eco/ and the ECO's stages (9ace5e1). The plan's section
"Functional ECO" describes the result.

Form of the flag
----------------

Release 1.0's patch compared the old pointers with the plane bit by bit in
one module that ABC mapped as a whole, about 150 ps of cells after the plane.
Now a summary of the old pointers (for each pointer bit, whether a covered
sample holds a one and whether every sample does, and whether a covered
sample has no fragment) is formed without the plane, and only three
inverting levels follow it: OAI22 for each bit's compare, NOR3 for a pixel,
NAND3 for the row, placed by hand in ``eco/fpa_changed_patch.v``. Each plane
bit is read at its driver, ahead of the base's buffers and its last
inverter. The patch script maps the summary for each row, with each old
pointer bit in the polarity that the base gives at one gate.

.. code-block:: text

   row 0: 24 pointer inputs taken inverted, 79 patch cells
   row 1: 13 pointer inputs taken inverted, 68 patch cells
   patch: 2 registers and 289 gates to add (287 for their inputs), 12 base pins to drive anew

The plane's one-hot code, which would let the compare select one bit, is no
net of the base netlist. The drain-side form (a changed bit in each
write-back entry, the bank write dropped at the drain) was counted before any
RTL: the entry state and drain gate alone, synthesized with the project's
cell list, take 60 instances (12 flip-flops, 12 AO222, 12 inverters, 12 AND2
and 12 AO21), and the flag itself at least 244 (one gate for each of the 128
old pointer bits that synthesis folded into the merge, and about 116 for the
summaries and compares), so that form needs at least 306 instances against
the limit of 300 and was not taken.

Review and model
----------------

A review of the changed plan, from the requirements and the plan alone,
found two serious and five minor faults, all in the plan's text or the
stage's choices (Design review, the rows on the ECO's third form). The patch already compared each pixel with
its own plane and took the flag registers' leaf from FL's clock gate; the
plan now says so, and the rest went into the plan. The review checked the
flag's form exhaustively at one and two samples and on 400,000 random cases
at one to eight samples, which passed with the per-pixel plane and the
no-fragment term. ``make model`` on the unchanged models:

.. code-block:: text

   PASS index_map_base:     192285 states, 1355755 rules fired in 28s.
   PASS index_map_eco:      187212 states, 2600216 rules fired in 45s.
   PASS color_miss_replay:  179118 states, 1046595 rules fired in 14s.

Placement trials
----------------

Each idea was judged on the placed estimate before any routing. The trials
ran the ECO stage without routing on the eleventh build's global-route
database (setup WNS -31.1 ps there), with placement-estimated parasitics,
from copies of the stage script that differ as the table says. The figures
are the setup slack at SS of the paths into the flag register (D) and out of
it (Q), for row 0 and row 1. Release 1.0's form on the clock-tree database
gave -174.6 ps into row 0's flag.

.. list-table::
   :header-rows: 1

   * - Trial
     - Row 0, D / Q (ps)
     - Row 1, D / Q (ps)
   * - Summary and pick mapped apart, cells at their pins' mean, flag beside fl_planes
     - -130.7 / -2.3
     - -86.8 / +34.8
   * - The same, flag beside fl_covered
     - -153.1 / +62.7
     - -87.2 / +65.1
   * - Pick by hand (OAI22, NOR3, NAND3), flag at its pins' mean
     - -142.9 / +57.8
     - -80.6 / +65.2
   * - Flag by the gate that drives it
     - -94.9 / -15.2
     - -62.1 / +41.9
   * - Gates that read base nets pulled by their inputs alone
     - -93.3 / -15.5
     - -62.2 / +41.9
   * - Those gates on the base gate that they copy, flag as SDFHx4 on a plane register's leaf
     - -111.3 / +64.5
     - -70.3 / +88.0
   * - Latest FL leaf within 20 um, the seven longest taps buffered (9ace5e1)
     - -60.5 / +57.8
     - -64.1 / +80.8

The flag by its driver took 18 to 48 ps off its input and about as much
from its output, and the strong flop gave the output its margin back.
Buffers at the long taps took 50 ps off row 0's input, because the weak gates of the loop whose nets the patch reads
(``_091928_``, an AOI21x1, among them) otherwise drove the new wires
themselves.

The eleventh build
------------------

The ECO stage ran in ``make signoff`` (run record "Eleventh build: both revisions from an empty build
folder") on the
routed base, at six threads beside the base's sign-off.

.. code-block:: text

   cells: 298 added, 0 of 95109 base cells moved, 0 removed
   taps: 435 base nets read, longest new wire 64.6 um, 29 longer than 20 um, 7 buffered
   allocator.fl_changed\[0\]$_DFF_P_ on the leaf of allocator.fl_map\[48\]$_DFF_P_, clock 371.9 ps at SS (359.3 ps on its neighbour's)
   allocator.fl_changed\[1\]$_DFF_P_ on the leaf of allocator.fl_planes\[9\]$_DFF_P_, clock 359.3 ps at SS (358.8 ps on its neighbour's)
   new paths, estimated after legalisation: WC setup -37.1, WC hold 43.2, BC setup 213.4, BC hold 10.4 ps
   298 cells added, resized or moved, 741 nets routed again; router violations: 0, antenna violations: 0
   after the ECO, extracted, WC setup WNS -66.7 TNS -1330, WC hold WNS 10.6 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0
   after the ECO's Vt swaps, WC setup WNS -46.9 TNS -397, WC hold WNS 10.6 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0

Detailed routing ended its iterations with 2,371, 484, 416, 71, 8, 1, 1 and
0 markers, against 4,153 in release 1.0's first iteration. The swap stage
took 77 cells to SLVT on 24 paths and left no pin over the slew limit. The
stage took 2,581 s (19.5 GB) and the swaps 127 s.

The ECO's sign-off (``signoff run signoff/fpa_eco.toml``, 1,149 s) passed
every check but two. Electrical failed on its pending row alone, since no pin
broke a limit (the worst slew 316.5 ps, the worst load 13.45 fF on
``_091458_/Y``), and slack stayed open:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
   OPEN  slack        35 of 36 items passed
   setup/func/SS: -0.046876 ns (at least 0), writeback_buffer.forward_slot0[10]$_DFF_P_/QN to
     allocator.fl_changed[0]$_DFF_P_/D; 30 of 28909 endpoints miss, by 0.3966 ns in all

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst setup at SS (ps)
   * - ``allocator.fl_changed[*]``
     - 2
     - -46.9
   * - ``allocator.fl_map[*]``
     - 27
     - -22.0
   * - ``allocator.fl_access[*]``
     - 1
     - -3.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (tenth build)
     - Eleventh build
   * - Setup at SS
     - -280.6 ps, 306 endpoints, TNS -9.495 ns
     - -46.9 ps, 30 endpoints, TNS -0.397 ns
   * - Setup at TT, FF
     - +2.7, +120.0 ps
     - +117.3, +174.7 ps
   * - Hold at SS, TT, FF
     - +10.5, +5.4, +2.7 ps
     - +10.6, +5.5, +2.9 ps
   * - Pins over the slew limit at SS
     - 77, worst 414 ps
     - 0, worst 316.5 ps
   * - Instances added, moved, resized
     - 285, 0, 0
     - 298, 0, 77
   * - Nets rerouted (sign-off count)
     - 1,405
     - 1,498
   * - Power at TT on the workload
     - 115.96 mW
     - 115.90 mW
   * - Cells, cell area, wire length
     - 88,996, 12,686 um2, 943,439 um
     - 89,009, 12,689 um2, 931,307 um
   * - ECO stage
     - 5,586 s at six threads
     - 2,581 s at six threads, and 127 s of swaps

Power and IR drop rest on the typical-only SRAM model and are estimates.
``runs/route/eco_cells.png`` (its generator ``runs/route/eco_cells.tcl``)
shows the new cells of the ECO's final database over the allocator.

Why it still misses
-------------------

Row 0's worst path is the base's allocator loop up to the plane, which the
flag needs, and then the patch:

.. code-block:: text

   writeback_buffer.forward_slot0[10]$_DFF_P_/CLK                447.5
   _091458_/Y (AOI21x1, 13.4 fF, 145.9 ps slew)        61.6      739.5
   _092952_/Y (AOI22x1, the plane's driver)            34.1     1148.6
   eco_cell_68, 145, 149, 141 (INV, OAI22, NOR3, NAND3) 101.4    1250.0
   allocator.fl_changed[0]$_DFF_P_/D   required 1203.2, slack -46.9

The flag's three levels and its inverter take 101 ps after the plane's
driver, and the plane ends the allocator loop. No clock leaf of
FL's gate comes later than the 372 ps that row 0's register takes (FL's 210
registers sit on leaves from 351 to 372 ps), and a later leaf would cost the
flag's output path, which had +27.8 ps when placed. ``_091458_`` is one of
the loop's gates whose net the patch taps 35 um away; the seven buffers that
the limit allowed went to longer taps, so that gate drives 13.4 fF, and the
27 fl_map endpoints behind it fall to -22.0 ps from at least +5.6 ps in the
base.

Two more changes were judged on the placed estimate on the eleventh build's
final base database, outside the flow, and not kept: buffers chosen by the
slack through each tapped driver (13 of the 135 taps under 30 ps) with the
base's own last inverter for the plane's true polarity gave -49.7 ps and a
total of -83 ps, against -37.1 ps and -224 ps for the committed stage, so
the flag got worse while the base's endpoints got better. The same choice
with the plane's nets left out, since a buffer there delays the flag itself,
gave -33.4 ps and a total of -67 ps, better on both counts. That variant
was then routed in a copy of the eleventh build's folder, outside the
committed flow (the stage script with the slack-driven choice, the patch
script taking the base's own last inverter for the plane's true polarity,
12 threads): 298 instances, routing markers down to 0, -62.0 ps and a total
of -425 ps after extraction, and -39.7 ps and -68 ps after 124 Vt swaps.
Sign-off's slack, electrical and frozen checks on it
(``--only slack,electrical,goals,frozen``; goals could not be judged without
the bench and size checks):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 134 s
   PASS  electrical   13 of 13 items passed, 289 s
   OPEN  slack        35 of 36 items passed, 291 s
           fail setup/func/SS: -0.039686 ns (at least 0), writeback_buffer.forward_slot0[7]$_DFF_P_/QN to
             allocator.fl_changed[0]$_DFF_P_/D; 4 of 28909 endpoints miss, by 0.06832 ns in all

The four are the two flags (-39.7 and -17.9 ps) and two address inputs of
index-map bank 0 (-10.4 and -0.3 ps). The fl_map endpoints pass. It leaves
the flag short by the same margin and was not committed, since the released
ECO must come from the committed scripts. A flag register on
a later leaf outside FL's gate would need a load enable in the ECO's RTL
patch, hold buffers on the enable, and more output margin than row 0 has; it
was not tried.

Open
----

- Setup at SS into the flag and the fl_map endpoints behind the tapped loop
  gates (-46.9 ps, 30 endpoints). This is the third well-founded attempt, so
  the miss stays in signoff/pending with this figure and cause. The
  slack-driven tap choice above leaves -39.7 ps on four endpoints; what is
  left is the flag's own path after the plane.
- The stage would buffer a clock or scan-enable net of a new flop if it
  were among the longest taps, since it treats every input of a new cell as
  a tap. It did not happen here (the two such nets were 22.6 and 22.0 um,
  below the seven that were buffered), and the script is unchanged.
