Clock tree
==========

The first tree in the main flow was built on the placement of 3c614fd (WNS
+0.3 ps with ideal clocks), with the scan chains ordered by clock net. It
was a development build: its chains came from an intermediate version of the
stitching script, so `make` does not rebuild that database exactly.

.. code-block:: text

   scan chains: 197 clock nets, 196 clock-net changes along the chains, 46457 um between flops
   port registers moved: 160 late onto their leaf buffer's input, 577 early behind 55 buffers
   after the tree, WC setup WNS -197.4 TNS -58743, WC hold WNS -72.0 TNS -63968, BC setup WNS 186.6 TNS 0, BC hold WNS -86.6 TNS -91869
   after setup repair, WC setup WNS -0.2 TNS -0, WC hold WNS -72.0 TNS -63982, BC setup WNS 191.5 TNS 0, BC hold WNS -86.6 TNS -91877

Setup repair reached -47 ps within about 20 minutes and then worked through
the 1,121 failing endpoints for another 25 before it closed. The stage then
stopped at its last lines, before writing its database, with ``invalid
command name "nets,"``: the script had been edited while the stage ran, and
OpenROAD reads a script as it goes. Scripts are not edited while a stage that
reads them runs. Two causes lay
under the failing paths.

Clock gates clocked early. The tree builder balances a gate's registers with
the rest, so a gate sits ahead of its registers by its own delay and its
subtree, about 230 ps for the 75 flip-flops of a write-back entry. The
gating check then has that much less time than a register would.

.. code-block:: text

   writeback_buffer.pending_q[10]/CLK   clock network delay 479.2
   writeback_buffer.entry[7].gate.icg/CLK   clock network delay 251.8
   library setup time -57.8             slack -197.4 (VIOLATED)

Failing gate enables after the tree, from a tree-only trial:

=========================================  =========  ===========
Gate                                       Failing    Worst (ps)
=========================================  =========  ===========
``writeback_buffer.entry[*].gate``         12         -197.4
``index_banks.bank[*].data_gate``          7          -135.7
``allocator.fl_gate``                      1          -107.8
``color_banks.side_gate``                  1          -85.1
``intake.in_gate``                         1          -67.7
``index_tags.entry[*].tag_entry.gate``     2          -23.5
``color_banks.bank[*].data_gate``          1          -16.2
``color_banks.bank[*].word_gate``          1          -11.5
=========================================  =========  ===========

The two worst groups are gated by a slot or drain choice that comes late in
the cycle. Commit 4070049 clocks the twelve write-back entries through one
gate opened by any enqueue, with each entry holding its value unless written,
and loads the index-bank write data every cycle, since the macro uses it only
with its write enable. The other gates have short enables from flip-flops and
are left to repair.

Skew between ungated registers. The allocator loop lost about 90 ps to skew
between the write-back buffer's forward select and the FL register, both on
the free-running clock (launch 487.8 ps, capture 354.1 ps at SS with the
derates). Tree-only trials on the same stitched database compared the
clustering settings:

===========================================  ===========  ==========  =============  ==================
Clustering                                   Insertion    Spread      Setup after    Port registers
                                             at SS (ps)   at SS (ps)  the tree (ps)  about the mean (ps)
===========================================  ===========  ==========  =============  ==================
10 sinks within 20 um                        325 to 435   110.3       -196.1         -24.8 to +35.1
20 sinks within 40 um (before)               335 to 453   117.6       -197.4         -23.9 to +56.0
20 within 40, ``-balance_levels``            335 to 453   117.6       -197.4         -23.9 to +56.0
20 within 40, buffers every 60 um            312 to 432   120.1       -213.5         -62.5 to +53.1
30 sinks within 60 um                        335 to 656   321.0       -434.8         -27.0 to +208.1
===========================================  ===========  ==========  =============  ==================

The flow now clusters ten sinks within 20 um, and runs the port-register
step twice, measuring again after the first pass, because a register moved
onto its leaf buffer's input in the first pass could still sit late.

Frozen RTL (4070049)
--------------------

The tree of the frozen RTL, with clusters of ten within 20 um and two passes
of the port-register step, came out with a wider spread than the tree-only
trial that chose those settings, and its setup repair stopped at -63.6 ps:

.. code-block:: text

   port registers moved in pass 1: 191 late onto their leaf buffer's input, 525 early behind 62 buffers
   port registers moved in pass 2: 181 late onto their leaf buffer's input, 73 early behind 11 buffers
   after the tree, WC setup WNS -159.9 TNS -91978, WC hold WNS -127.1 TNS -66891, BC setup WNS 176.8 TNS 0, BC hold WNS -106.5 TNS -87661
   [WARNING RSZ-0062] Unable to repair all setup violations.
   after placement, WC setup WNS -63.6 TNS -16718, WC hold WNS 3.9 TNS 0, BC setup WNS 174.0 TNS 0, BC hold WNS -26.7 TNS -297
   hold buffers 9223, 672.4 um2, 5.31% of 12659.0 um2 of cells
   core_clk WC: 13774 registers, insertion 339.6 to 477.0 ps, mean 394.8, spread 137.4 ps; 2997 port registers -41.1 to +77.3 ps of the mean; 16 macros +11.9 to +78.8 ps of the mean

The worst setup path after the repair starts at an index-map bank's clock
pin, 503 ps into the tree at SS, and ends at the FL register, 349 ps in, so
155 ps of the miss is skew against the allocator loop. The worst hold path
at FF is a scan hop from an intake entry (gate branch, 220 ps) into the
index-bank write data, which is no longer gated and sits at 334 ps.

Tree-only trials on the stitched database of this run separated the two
changes:

================================================  ==========  =============  ===================  =================
Tree                                              Spread at   Setup after    Port registers       Macros about
                                                  SS (ps)     the tree (ps)  about the mean (ps)  the mean (ps)
================================================  ==========  =============  ===================  =================
One pass, banks on copies of leaf buffers         106.5       -127.0         -27.2 to +35.4       +13.9 to +53.0
One pass, banks on the leaf buffers' input nets   180.1       -150.0         -29.2 to +52.2       +6.4 to +89.6
Two passes (the run)                              137.4       -159.9         -41.1 to +77.3       +11.9 to +78.8
================================================  ==========  =============  ===================  =================

The second pass moves the same late registers up the tree again, and each
one it hangs on a trunk loads that trunk, so the spread grows. Hanging the
banks on trunk nets makes them later still for the same reason. The next
tree goes back to one pass, and the banks need taps of their own, clocked
ahead of the mean by the margin that their read path lacks, with their
input hold (50 ps in the macro's view) repaired on the register side.

The reset synchronizer's first stage also fails its length bound by 20 ps.
The bound counts from the input delay, and that delay is taken at the mean
arrival through ``at_mean_arrival``, which adds about 420 ps of clock latency
to a path that has no clock. The reset input needs a plain input delay on the
clock, without the reference pin.

Bank clocks a level up (development build after the freeze)
-----------------------------------------------------------

A second build of the frozen RTL took the changes above: one pass of the
port-register step, each bank's clock buffer fed from one level above its
leaf's trunk, the reset input delay taken at the clock source, and a round
of setup repair at global route ahead of the hold round. It ran beside the
frozen build on six threads and is recorded here through global route.

.. code-block:: text

   after setup repair, WC setup WNS -18.4 TNS -69, ...
   after placement, WC setup WNS -18.6 TNS -174, WC hold WNS 16.9 TNS 0, BC setup WNS 172.8 TNS 0, BC hold WNS 7.2 TNS 0
   hold buffers 6825, 497.5 um2, 3.98% of 12509.6 um2 of cells
   core_clk WC: 13774 registers, insertion 339.6 to 462.8 ps, mean 394.9, spread 123.2 ps; 2997 port registers -29.3 to +48.3 ps of the mean; 16 macros -19.4 to +19.2 ps of the mean
   after global route, WC setup WNS -69.4 TNS -12591, WC hold WNS -9.7 TNS -43, BC setup WNS 176.8 TNS 0, BC hold WNS -54.0 TNS -5557
   after setup repair, WC setup WNS -36.1 TNS -605, ...

===================================  ===============  ===============
After the tree and its repair        Frozen build     This build
===================================  ===============  ===============
Setup at SS (ps)                     -63.6            -18.6
Setup TNS (ns)                       -16.7            -0.17
Hold at FF (ps)                      -26.7            +7.2
Hold buffers (share of cell area)    5.31%            3.98%
Banks about the mean at SS (ps)      +11.9 to +78.8   -19.4 to +19.2
Port registers about the mean (ps)   -41.1 to +77.3   -29.3 to +48.3
===================================  ===============  ===============

The banks now sit about the mean, and the allocator loop lost its skew. A
few port registers are still late by up to 48 ps, on leaves that the single
pass moved and that stayed late.

Its global route also ended without overflow, and the round of setup repair
there halved the loss that the routed parasitics brought:

.. code-block:: text

   overflow: 0 at the end of the route, antenna violations: 0, hold buffers added: 2352
   after global route, WC setup WNS -36.6 TNS -849, WC hold WNS 31.0 TNS 0, BC setup WNS 176.8 TNS 0, BC hold WNS 9.9 TNS 0
   core_clk WC: ... spread 161.3 ps; 2997 port registers -35.4 to +70.7 ps of the mean; 16 macros -20.8 to +10.1 ps of the mean

=======================  ===============  ===============
After global route       Frozen build     This build
=======================  ===============  ===============
Setup at SS (ps)         -141.4           -36.6
Setup TNS (ns)           -90.8            -0.85
Hold at SS / FF (ps)     +25.4 / +8.5     +31.0 / +9.9
Hold buffers added       4,949            2,352
=======================  ===============  ===============

The clock spread still grows from the tree's estimate to the routed one (123
to 161 ps here, 137 to 179 ps in the frozen build), and the late port
registers with it, so the port-register step must leave more room or run
again after global route.

Port registers on the routed database
=====================================

The own clock check on the third build's global-route database (commit
96f4214) fails as before: 142 port registers at SS and 173 at FF lie more
than 30 ps from the mean, the worst +70.7 ps (SS) and +76.9 ps (FF). They
fall in two groups: registers that the tree stage moved onto a trunk net and
that now load it (``clknet_4_0_0``, ``4_1_0`` and ``4_2_0``, 62 to 81 pins and
50 to 80 um of wire each), and the leaves below the intake entries' clock
gates, a level deeper than the ungated leaves.

The port-register round (flow/eco_ports.tcl, sourced by the first repair
round on the routed database) was tried on the stage databases of this
build, each trial in a session of its own. Its forms and what each did:

=============================================  ====================  =============================  ==========================
Form                                           Database, parasitics  Before (beyond 30 ps, worst)   After
=============================================  ====================  =============================  ==========================
One pass, each sink up to the level whose      tree, placement       137 beyond 22 ps, 48.3 ps      worst 61.8 ps: the moved
estimated arrival is nearest the mean                                                               sinks load the upper trunks
Greedy, one fix at a time, timed again,        global route, global  182, 78.0 ps                   14, 52.0 ps (one late leaf
gate fix only for gated registers              route                                                below a gate left)
Greedy, fixes on the register's own net        global route, global  182, 78.0 ps                   none beyond 22 ps, but a
first                                          route                                                bank at +45.8 ps
Same, with the bank guard and delays           tree, placement       52, 48.3 ps                    0, 29.7 ps; latest bank
recomputed after each fix                                                                           +26.4 ps (as at the start)
=============================================  ====================  =============================  ==========================

In the global-route trials the nets that a fix changed had no global route,
so their estimates are rougher than the rest. A trial of the last form
without the recomputation showed that est::estimate_parasitic_net alone
leaves the delays of an undone fix up to 7 ps away from the state before it
(52 beyond 30 ps, worst 48.3 ps, read 52 and 55.3 ps after one climb and its
undo, against 52 and 48.3 ps after a full estimate); with sta::delays_invalid
after each refresh the undo restores the figures exactly, and the last form
uses it.
A further trial ran the round's first part (flow/eco_clock.tcl without its
routing step, scratch copy, not committed) on the capped route of this
build, with parasitics extracted from it: 137 port registers beyond 30 ps
(worst 61.8 ps) before, none (worst 28.0 ps at SS, 20.5 ps at FF) after,
with 5 fixes kept and 22 undone, in about 40 minutes. The five kept fixes
left 7 registers beyond 30 ps with the latest bank at +27.7 ps; the undone
fixes then moved the figures on their own ("undone split
clknet_4_15_0_clk_regs: 1 30.9 70, back to 1 30.8 69"), to none beyond
30 ps with the latest bank at +32.2 ps at FF, past the guard's 29.0 ps. A
net that a fix touches is estimated again and keeps the estimate after the
undo, so on a routed database each trial replaces extracted parasitics with
estimated ones. The round's figures are therefore read again from the
extraction after its routing step. That route had router markers, so these
figures are an indication.
