Useful skew along the whole clock path
======================================

The threshold-voltage stage of the eighth build (clean clone of f26886f)
left one endpoint under zero at sign-off: setup -2.7 ps at SS on
``writeback_buffer.forward_slot0[7]`` to ``allocator.fl_access[5]``, a path
whose data cells are all SLVT already. This record gives its cause, the
probe that found the fix, the change to the stage (flow/eco_vt.tcl) and the
trial of the changed stage on the eighth build's routed database.

Cause
-----

From the sign-off report of that database (``signoff run --only slack``,
setup at SS, functional mode):

* The launching register's clock arrives at 467.9 ps. Its path runs
  through seven delay buffers (``delaybuf_57`` to ``delaybuf_63``, 18.7 ps
  each) and the register tree, where ``clkbuf_2_0_0_clk_regs`` drives 16
  loads (63.9 fF, 78.7 ps slew) and ``clkbuf_4_1_0_clk_regs`` then takes
  106.0 ps for its 15 loads (58.8 fF).
* The capturing register's clock arrives at 322.0 ps (1,231.0 ps less the
  909 ps period): straight down the plain tree to the free-list clock gate
  ``allocator.fl_gate.icg`` and its own small tree.
* The two arrivals are 146 ps apart, against the launching side. The data
  path is 728 ps of SLVT cells, 107 ps of it on the wire from the 32-load
  buffer ``place20304`` to ``_091724_``.

The stage's clock round could swap only the leaf buffer above either
register and the buffer one level above a leaf, and only where every load
below was a scan flop; it tried three leaves and kept them.

Probe
-----

A probe script on the eighth build's threshold-voltage database
(5_5_eco_vt.odb with the routed parasitics, the stage's own timing set-up)
swapped, one at a time and undone after, each clock buffer of that path's
launching clock one Vt faster and each of its capturing clock one Vt
slower, skipping buffers on both paths. Worst setup at SS and hold at FF
after each single swap, flow timing (before: -2.72 ps and +2.88 ps):

.. list-table::
   :header-rows: 1

   * - Buffer (loads)
     - Swap
     - Setup SS (ps)
     - Hold FF (ps)
   * - ``clkbuf_leaf_7_clk_regs`` (9)
     - L to SL
     - -0.55
     - +2.88
   * - ``clkbuf_4_1_0_clk_regs`` (16)
     - L to SL
     - +5.48
     - +2.88
   * - ``clkbuf_2_0_0_clk_regs`` (17)
     - L to SL
     - +4.94
     - +2.88
   * - ``clkbuf_1_1__f_allocator.fl_clk`` (11)
     - L to R
     - +5.03
     - +2.88
   * - ``delaybuf_44_core_clk`` (4)
     - L to R
     - +3.30
     - +2.88
   * - ``clkbuf_2_0_0_clk`` (4)
     - L to R
     - +4.06
     - -0.07
   * - ``clkbuf_0_clk`` (3)
     - L to R
     - +5.48
     - +2.88

The other thirteen swaps gained less than 3 ps; the seven delay buffers
gained 0.01 to 1.22 ps each. A single swap above the leaves closes the
path, and one of them (``clkbuf_2_0_0_clk``) breaks hold, which the
stage's hold guard refuses.

Change
------

The clock round of flow/eco_vt.tcl now takes every buffer on the failing
path's capturing clock (one Vt slower) and launching clock (one Vt faster)
that the other side does not share, from the registers up towards the root,
capture and launch by turns, and keeps the first swap that helps, under the
same tests as before: the endpoint gains at least 0.5 ps, worst and total
setup at SS do not get worse, and hold at FF keeps its 2 ps guard with no
more total negative slack. A buffer whose subtree (through buffers,
inverters and clock gates) clocks a port register keeps its master, as
before, since the port budgets hold those registers near the mean. Only
masters change, so placement, wires and the extracted parasitics stay as
they are.

Trial on the eighth build
-------------------------

The changed stage ran on the eighth build's 5_2_detail_route.odb and its
extracted parasitics (931 s, 3.1 GB, beside the ninth build's placement),
then the final stage (fill, DEF, netlist, GDS, 57 s). The rounds before the
clock round repeat the eighth build exactly (1,277 cells to SLVT, -11.4 ps);
the clock round kept 7 swaps of 19 tried in one round:

.. code-block:: text

   clock paths: 7 buffers swapped one Vt for useful skew, of 19 tried
     delaybuf_43_core_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
     clkbuf_1_1__f_allocator.fl_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
     clkbuf_leaf_15_allocator.fl_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
     clkbuf_leaf_16_allocator.fl_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
     clkbuf_leaf_11_allocator.fl_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
     clkbuf_leaf_12_allocator.fl_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
     clkbuf_4_1_0_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   SLVT: 13716 of 88711 cells (15.5%)
   after the Vt swaps, WC setup WNS 5.6 TNS 0, WC hold WNS 10.6 TNS 0,
     BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0

``signoff run signoff/fpa.toml --only slack,clocks,electrical`` on that
final database:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 690 s
   FAIL  slack        36 of 37 items passed, 692 s
           fail pending/*: nothing fails under the pending row fpa:slack: remove the row
   PASS  clocks       10 of 10 items passed, 2816 s
   figures: period_ns=0.909 setup_slack_ns=0.005632 hold_slack_ns=0.002884

Every timing item passes; the one failing item is the pending row that no
longer has a miss under it (288297e removes it). Figures of that run:
setup +5.6, +118.2 and +173.7 ps at SS, TT and FF; hold +10.6, +5.5 and
+2.9 ps; clock skew 132.8 ps, port skew 32.3 ps, clock-pin slew 56.7 ps
(limit 60 ps).

Margins aimed at: 5 ps of setup at SS and 2 ps of hold at FF
(``SETUP_TARGET``, ``HOLD_TARGET``). The flow's timing here equals
sign-off's to 0.1 ps, and a rebuild at the same thread count repeats every
stage exactly, so the margins cover only a change in the route; they were
met on the fifth build's route (+5.4 ps) and now on the eighth's (+5.6 ps).
