Setup closure on the routed database
====================================

With the routed rounds reading their constraints after the parasitics (run
record "Flow and sign-off timing side by side"), the flow's timing on the
fifth build's route read the same eight failing endpoints as sign-off, to
0.3 ps. The threshold-voltage stage was then extended to repair to a margin
rather than to zero, and to use the clock leaves where the data path had no
faster cell left. The runs below were made on the fifth build's routed
database (frozen RTL 4070049, flow of 8562780 to detailed routing) with the
routed rounds of 19545c7, four threads, in a build folder of their own.

Threshold-voltage stage with margins
------------------------------------

``SETUP_TARGET`` is 5 ps at SS and ``HOLD_TARGET`` 2 ps at FF. The flow's
timing now agrees with sign-off to 0.3 ps on this database, so the setup
margin covers that difference with room for the extraction of a rebuild
(the stage runs again on every rebuild and repairs that build's own
misses). The hold margin is the same idea at FF, where the flow and sign-off
both read +0.3 ps before the stage.

.. code-block:: text

   after detailed route, WC setup WNS -40.6 TNS -1723, WC hold WNS 19.9 TNS 0, BC setup WNS 162.6 TNS 0, BC hold WNS 0.3 TNS 0
   after Vt round 10 (257 paths kept, 29 undone, 1081 cells swapped), WC setup WNS -2.0 TNS -2, ...
   after Vt round 11 (257 paths kept, 30 undone, 1081 cells swapped), WC setup WNS -2.0 TNS -2, ...
   after clock round 0 (2 leaf buffers swapped of 2 tried), WC setup WNS 5.4 TNS 0, WC hold WNS 13.3 TNS 0, BC setup WNS 174.3 TNS 0, BC hold WNS 0.4 TNS 0
   after hold round 1 (2 cells one Vt slower of 2 tried), WC setup WNS 5.4 TNS 0, ..., BC hold WNS 0.4 TNS 0
   slew: 12 pins over the limit at SS before, 0 after; 1 drivers to SLVT
   SLVT: 13635 of 89132 cells (15.3%)

The data-path rounds stop at -2.0 ps on ``allocator.fl_access[5]``, whose
path cells are all SLVT: the launching ``writeback_buffer.forward_slot0[4]``
is clocked at 467 ps behind the heavily loaded trunk buffer
``clkbuf_4_1_0_clk_regs`` (105 ps), and the capturing register at 314 ps.
The clock round takes the leaf buffer above the capturing register one Vt
slower, or the one above the launching register one Vt faster, and keeps a
swap only if the endpoint gains at least 0.5 ps, the worst and total setup
slack do not get worse and hold keeps its guard. Leaves that drive anything
other than scan flops, or a port register (3,021 registers on port paths),
are skipped. Two swaps took the worst setup slack to +5.4 ps with no
failing endpoint.

The hold round did not reach its target: it swapped two cells one Vt slower,
but the worst endpoints at FF (``allocator.after_map[82]`` and its
neighbours, +0.4 ps) have no cell on their fastest path that can go slower
without costing setup. Hold therefore stays at +0.3 to +0.4 ps, met with no
margin; raising it needs hold buffers, which need routing.

A first run of the clock round stopped on an endpoint at an output port,
whose pin name the round looked up as a register pin (Tcl error "wrong # args"
inside the timer's argument parsing). Port endpoints are now skipped and a
pin that is not found stops the stage.

Sizing round (not the default)
------------------------------

``flow/eco_size.tcl`` (``make eco-size``, ``ROUTED_REPAIR=size``) was tried
on the stage's output before the clock round existed: sizing and pin swaps
only, then hold repair to 2 ps, then incremental routing of the changed
nets.

.. code-block:: text

   [INFO RSZ-0051] Resized 4 instances: 3 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0043] Swapped pins on 12 instances.
   after sizing, WC setup WNS 5.2 TNS 0, ..., BC hold WNS 0.4 TNS 0
   [INFO RSZ-0032] Inserted 4 hold buffers.
   after hold repair, WC setup WNS 5.2 TNS 0, ..., BC hold WNS 2.0 TNS 0
   [ERROR DRT-1231] Pin lane_stage.slot_entry\[1\].entry_q\[283\]$_DFF_P_/SE does not have access point
   detailed routing of the changed nets stopped at lane_stage.slot_entry\[1\].entry_q\[283\]$_DFF_P_/SE; scan_enable_0_198 is routed again as well

Each router start took about 9 minutes of pin access on the whole block and
peaked at 18 to 20 GB. The retry was stopped after 35 minutes to keep memory
for the clean build's detailed routing; the register on the stuck pin lies
25 um from the nearest resized cell, and the cause was not found. The stage
stays available but is not the default.

Sign-off on the result
----------------------

The final stage (fill, DEF, netlist, GDS) ran on the stage's output, and
``signoff run signoff/fpa.toml -j 6`` ran on it from a clean clone of
a0eba02.

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 836 s
           fail pending/*: nothing fails under the pending row fpa:slack: remove the row
   PASS  clocks       10 of 10 items passed, 2415 s
   PASS  electrical   13 of 13 items passed, 828 s
   PASS  drc          3 of 3 items passed, 2941 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fpa (not signed off): 26 passed; failed: slack; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every timing item passed; the one failure is the pending row of slack, under
which nothing failed any more, and it was removed. The lock check is N/A in
a clone outside the project's folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (7a19d7f)
     - After (19545c7)
   * - Setup at SS, worst
     - -11.9 ps, 8 endpoints
     - +5.4 ps
   * - Setup at TT / FF
     - +100.6 / +163.2 ps
     - +121.4 / +174.2 ps
   * - Hold at SS / TT / FF
     - +13.7 / +6.8 / +0.3 ps
     - +13.3 / +5.4 / +0.4 ps
   * - Port skew, clock-pin slew at TT
     - 34.2 ps, 54.1 ps
     - 34.2 ps, 54.1 ps
   * - SLVT share
     - 14.9%
     - 15.3%
   * - Power, IR drop (VDD)
     - 117.9 mW, 1.52%
     - 117.9 mW, 1.52%

Not run on this result: the project's own checks (they ran on the clean
build, see "Sixth build from a clean checkout"), and a run with ``--record``.
