Functional ECO: a flag for each pixel
=====================================

This is the fourth attempt at the ECO revision's timing. The function is
release 1.0's: an unchanged row is not enqueued, and FL forwards only the
rows that it enqueues. What changed is the register set, the form of the
flag's logic, how the patch reads the plane and the loop's nets, and Vt
swaps of the loop gates that the patch loads (90eb138, 148716a, abdfe4a,
4e127c6).
The plan's section "Functional ECO" describes the result.

Form of the flag
----------------

Each pixel of the two FL rows has its own flag register, four in all
(``allocator.fl_changed[3:0]``), in the eco/ patch of the RTL as well. Each
stands in for its pixel's coverage register in the base gates that read the
OR of a row's two coverage registers (the FL forwarding match, the enqueue
and the dirty set), so the row's OR is the base's own gate after the
registers and leaves the flag's input path. After the plane only two levels
follow: an AOI22 for each plane bit, whose output is one where the bit
matches every covered sample, and a NAND3 for the pixel. The no-fragment
term joins bit 0's summary on both sides of the AOI22, so it needs no third
level. The summary takes the coverage in both polarities, which the base's
coverage registers give, so that a pointer bit taken inverted needs no
inverter.

.. code-block:: text

   map: 0 register inputs differ from the base with each new register at its OR
   row 0: 24 pointer inputs taken inverted, 79 patch cells
   row 1: 13 pointer inputs taken inverted, 72 patch cells
   check with seed 2: 0 register inputs differ between the patched base and the ECO netlist
   check with seed 3: 0 register inputs differ between the patched base and the ECO netlist
   patch: 4 registers and 295 gates to add (291 for their inputs), 12 base pins to drive anew

The bench passed 15 of 15 on the patched RTL, and the mutants on it left the
same three survivors as on the frozen RTL (13, 99 and 107), with
``signoff run signoff/fpa_eco.toml --only lock,design,bench,mutants``. The
Murphi models are unchanged, since the flag's function and its timing at
the bank are, and ``make model`` (Rumur from Debian's package) passed all
three with release 1.1's state counts:

.. code-block:: text

   PASS index_map_base:     192285 states, 1355755 rules fired in 18s.
   PASS index_map_eco:      187212 states, 2600216 rules fired in 21s.
   PASS color_miss_replay:  179118 states, 1046595 rules fired in 5s.

Review
------

A review of the changed plan, from the requirements and the plan alone,
found two serious and four minor faults (Design review, the rows on the ECO's
fourth form). The serious ones were in the plan's text and its budget: the
text formed the one-term of the summary from bits in which an uncovered
sample reads as one, which would set the flag for every pixel with an
uncovered sample, and the flag path had no budget line. The patch already
took the one-term under coverage, as the patch script's random simulation
of both netlists shows, and the text was corrected.
The review checked the flag's form exhaustively at one to three samples and
on 200,000 random cases at each size from one to eight.

Placement trials
----------------

Each idea was judged on the placed estimate before any routing. The trials
ran the ECO stage without routing (``ECO_ROUTE=0``) on the routed base of
the twelfth build, which repeats release 1.1's base (setup +5.6 ps at SS,
hold +2.9 ps at FF), from copies of the stage script that differ as the
table says. The figures are the setup slack at SS into each flag register
(D) and out of it (Q), for row 0's even and odd pixels and row 1's, and the
worst endpoint of the whole block after legalisation.

.. list-table::
   :header-rows: 1

   * - Trial
     - Row 0, D / Q (ps)
     - Row 1, D / Q (ps)
     - Worst endpoint (ps)
     - Instances
   * - Per-pixel flags; the plane's true polarity from the base's last
       inverter; five tap buffers by the base's slack through the driver
     - -53.5 / +31.5, -55.6 / +38.6
     - +6.2 / +68.3, -22.8 / +53.1
     - -55.6
     - 298
   * - The same with the five longest taps buffered
     - -49.6 / +31.5, -51.7 / +38.6
     - +6.2 / +68.3, +2.0 / +53.1
     - -51.7
     - 298
   * - The plane read at its root with a patch inverter; ten tapped drivers
       under 60 ps to SLVT; no room left for tap buffers
     - +3.8 / +31.5, -11.4 / +38.8
     - +8.0 / +65.8, +0.6 / +53.2
     - -24.9 (fl_map)
     - 299
   * - The same with tapped drivers under 150 ps (24 cells)
     - the same
     - the same
     - -24.9
     - 299
   * - The same with one tap buffer in the hold reserve
     - the same
     - +8.0 / +65.8, -24.2 / +53.2
     - -24.9
     - 300
   * - Taps behind the base's own buffers (118 of 433), 148716a
     - +33.9 / +31.5, +18.7 / +38.8
     - +8.0 / +65.8, +0.6 / +53.2
     - +0.6
     - 299

The base's last inverter of a plane bit stands behind two repair buffers in
the routed base, so reading the true polarity there cost the flag 50 ps
against an inverter of the patch at the root:

.. code-block:: text

   _092966_/Y (NOR2x2, the plane's root)         27.6   1168.0
   place13718/Y (BUFx6f)                         29.7   1197.7
   rebuffer21382/Y (BUFx6f)                      20.5   1218.2
   _092967_/Y (INVx2, the base's last inverter)  14.0   1232.2
   eco_cell_142/Y (AOI22x1)                      13.1   1245.3
   eco_cell_145/Y (NAND3x1)                      16.2   1261.5   required 1207.9

Once the flag passed, the fl_map endpoints were left, behind loop gates such
as ``_091837_`` (AOI21x1), which drove a 53 um tap as well as its own loads
(134.7 ps of slew). Most such gates already feed a repair buffer (BUFx6f) of
the base, and moving the new loads to that buffer's output took them off the
loop's weak gates at no instance's cost. A buffer chosen by the base's
slack, by contrast, delays the flag's own input (-24.2 ps on row 1's odd
pixel). Row 1's odd pixel reads the bank 5 path (the macro's read data to
the plane's AO21x2), and its register in the neighbour's LVT had 27.4 ps of
setup, so the registers now take SDFHx4 in SLVT (22.2 ps) (abdfe4a).

The twelfth build
-----------------

The base was built from an empty folder with ``make build/fpa/6_final.odb
THREADS=12`` and ``make build/fpa/6_final.spef`` at 19689af (release 1.1),
and the trials ran on that database. ``SIGNOFF_ARGS=--record make signoff
THREADS=12`` then ran in the same folder, which rebuilt no base stage, since
no input of a base stage had changed. It was started at 90eb138 and
stopped during the ECO's synthesis when the last trial came in, started
again at 148716a, moved to abdfe4a before its ECO stage began, and started
a third time at 4e127c6 after that stage crashed on a master passed as an
object (``dbInst::create``, signal 11). The base's sign-off and own checks
in the first two were stopped with them.
signoff/pending lost its slack row at bd0a07c, before the ECO's sign-off
began, once the ECO stage had ended with every endpoint met. The ECO's
build, from the patched RTL's synthesis to its sign-off, ran whole within
that make.

.. code-block:: text

   patch: 295 gates and 4 registers added, 12 base pins rewired, 0 cells swept
   cells: 299 added, 0 of 95109 base cells moved, 0 removed
   taps: 433 base nets read, longest new wire 56.9 um, 0 buffered (0 under 30 ps, 0 long), 22 left
   tapped drivers to SLVT: 10 (base slack under 60 ps), 0 undone for hold
   allocator.fl_changed\[0\]$_DFF_P_ on the leaf of allocator.fl_split\[0\]$_DFF_P_, clock 370.0 ps at SS (359.3 ps on its neighbour's)
   allocator.fl_changed\[1\]$_DFF_P_ on the leaf of allocator.fl_map\[48\]$_DFF_P_, clock 371.9 ps at SS (370.1 ps on its neighbour's)
   allocator.fl_changed\[2\]$_DFF_P_ on the leaf of allocator.fl_covered\[0\]$_DFF_P_, clock 360.7 ps at SS (358.8 ps on its neighbour's)
   allocator.fl_changed\[3\]$_DFF_P_ on the leaf of allocator.fl_map\[119\]$_SDFF_PP0_, clock 359.6 ps at SS (359.3 ps on its neighbour's)
   new paths, estimated after legalisation: WC setup 5.1, WC hold 22.6, BC setup 231.0, BC hold 13.4 ps
   299 cells added, resized or moved, 749 nets routed again; router violations: 0, antenna violations: 0
   extracted allocator.fl_changed\[0\]$_DFF_P_: D 31.9, Q 30.4 ps at SS
   extracted allocator.fl_changed\[1\]$_DFF_P_: D 10.1, Q 19.6 ps at SS
   extracted allocator.fl_changed\[2\]$_DFF_P_: D 7.2, Q 70.6 ps at SS
   extracted allocator.fl_changed\[3\]$_DFF_P_: D -3.2, Q 57.5 ps at SS
   after the ECO, extracted, WC setup WNS -3.2 TNS -3, WC hold WNS 10.5 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0
   setup: 16 paths kept, 0 undone; hold guard at FF 2.0 ps
   cells to SLVT: 46
   after the ECO's Vt swaps, WC setup WNS 5.2 TNS 0, WC hold WNS 10.5 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0

With the SLVT registers the placed estimate was +38.8, +18.7, +12.8 and
+5.1 ps into the four flags and +3.2 ps for the whole block. Detailed
routing ended its iterations with 2,528, 351, 312, 24 and 0 markers. The
ECO stage took 2,715 s at six threads (19.8 GB), the swaps 106 s and the
final stage 30 s.

The sign-off in the same make (``signoff run signoff/fpa_eco.toml --record``,
986 s at 12 jobs) passed every check:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       10 of 10 items passed
           note: clock_tree: frozen.except allows 4 changes
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        3 of 3 items passed
   setup/func/SS: 0.005169 ns (at least 0), index_banks.bank[4].sram.macro/rd_out[35] to allocator.fl_map[82]$_DFF_P_/D
   hold/func/FF: 0.002858 ns (at least 0)
   cells_added_or_moved: 299 (at most 300)
   SIGNOFF PASS fpa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's sign-off in the same make gave ``SIGNOFF PASS fpa: 28 passed``
with release 1.1's figures, and the make ended with ``26 passed, 0
failed``: both sign-offs and every own check of both revisions with its
fault, the new tap guard among them (``make eco-taps-fault``):

.. code-block:: text

   guard stopped on the planted CLK tap: tap buffer planted_tap_CLK stands on the clock net clknet_leaf_14_allocator.fl_clk
   guard stopped on the planted SE tap: tap buffer planted_tap_SE drives allocator.fl_changed\[3\]$_DFF_P_/SE

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eleventh build)
     - Twelfth build
   * - Setup at SS
     - -46.9 ps, 30 endpoints, TNS -0.397 ns
     - +5.2 ps, no endpoint missed
   * - Setup at TT, FF
     - +117.3, +174.7 ps
     - +117.5, +176.2 ps
   * - Hold at SS, TT, FF
     - +10.6, +5.5, +2.9 ps
     - +10.5, +5.4, +2.9 ps
   * - Worst slew at SS
     - 316.5 ps, none over
     - 316.5 ps, none over
   * - Instances added, moved, resized
     - 298, 0, 77
     - 299, 0, 56
   * - Nets rerouted (sign-off count)
     - 1,498
     - 1,574
   * - Flag registers
     - 2, one for each row
     - 4, one for each pixel
   * - Power at TT on the workload
     - 115.90 mW
     - 115.91 mW
   * - Cells, cell area, wire length
     - 89,009, 12,689 um2, 931,307 um
     - 89,010, 12,689 um2, 930,537 um
   * - SLVT share
     - 15.8%
     - 15.8% (14,071 of 89,010)
   * - Scan chain 7
     - 863 flip-flops
     - 865 flip-flops

Power and IR drop rest on the typical-only SRAM model and are estimates.
``runs/route/eco_cells.png`` (its generator ``runs/route/eco_cells.tcl``)
shows the new cells of this build's ECO over the allocator.

Open
----

- The ECO's setup margin at SS is +5.2 ps, on an index-map bank 4 read into
  ``allocator.fl_map[82]``. The four flags had -3.2 to +31.9 ps after
  extraction, before the swaps.
- The instance limit is used to 299 of 300, so the stage has no room left
  for tap buffers; the rule stays in the script for a patch that leaves
  room.
- Mutant survivors 13, 99 and 107 stand on the patched RTL as on the frozen
  RTL.
