Reset outputs in the first cycle of reset
=========================================

``quad_ready``, ``blend_valid``, ``fab_out_valid`` and ``fab_in_credit``
were flip-flops cleared by the synchronized reset, so they fell only at the
first edge that sampled it, one cycle after it was asserted. In that cycle
the quad port could take a quad that the intake, in reset at the next edge,
then dropped, a beat could leave for the blender and a fabric credit could be
returned. Interface, section "Reset", asks for the four to be low while the
synchronized reset is asserted.

Fix
---

Each of the four is now its register ANDed with the inverse of the
synchronized reset (``fpa_intake``, ``fpa_blend_ports``,
``fpa_fabric_link``), so it is low from the reset's first cycle. The reset
still comes from the second stage of the two-flop synchronizer, so the
number of stages, the edge from which the reset is asserted and the release
timing are unchanged. Clearing the registers one edge earlier would have
meant taking the first synchronizer stage directly, which gives up its
protection against metastability. Synthesis maps each output to one NOR2 of
the register's inverted output and the reset net.

Test
----

The bench now checks the four outputs in every cycle of the synchronized
reset from its first, and fails a quad port transfer there. ``test=reset``
keeps a quad on offer into the first cycles of most resets (two idle ones,
one while hits stream, five on traffic triggers), and keeps the fill beat
sent as such a reset starts, so that the credit for it falls in the reset's
first cycle. A transfer taken before the reset is asserted counts as lost.
On the RTL before the fix (ba90aeb) the bench fails two of its runs:

.. code-block:: text

   fail run/test=reset: BENCH FAIL reset: cycle 9988: outputs active in cycle 1 of reset: quad_ready 0 blend_valid 00000000 fab_out_valid 0 fab_in_credit 1 (Reset)
   fail run/test=vectors: BENCH FAIL vectors: cycle 253: outputs active in cycle 1 of reset: quad_ready 1 blend_valid 00000000 fab_out_valid 0 fab_in_credit 0 (Reset)

With the fix (3d043b1) the bench passes 15 of 15, ``test=reset`` passes on
seeds 1 to 30, and ``tb/checks.sh faults`` and ``tb/checks.sh
bank_writes`` pass. With the gate taken off one output at a time, each of the
four was caught by ``test=reset`` on 20 of 20 seeds.

Not checked: fill beats are never offered during the synchronized reset, so
"fill beats are not taken" has no direct check, index-map bank writes are
still allowed up to five cycles into reset, and the quad port's transfer
check adds nothing beyond ``quad_ready`` being low. Random traffic seldom
finds the port ready when a trigger reset fires, so the in-traffic cases with
``quad_ready`` high come from the reset while hits stream.

Thirteenth build
----------------

``make build/fpa/6_final.odb THREADS=12`` ran from an empty build folder at
3d043b1, on a 15-core machine, from 21:19 to 01:16. The clock tree stage
took 4,346 s, global route 2,557 s and detailed routing 4,948 s, against
806.5 s, 1,198.7 s and 2,731.5 s in the eleventh build (run record
"Eleventh build: both revisions from an empty build folder").

.. code-block:: text

   after placement, WC setup WNS -9.5 TNS -78, WC hold WNS 15.5 TNS 0, BC setup WNS 172.3 TNS 0, BC hold WNS -0.2 TNS -0
   after global route, WC setup WNS -0.8 TNS -1, WC hold WNS 19.5 TNS 0, BC setup WNS 172.3 TNS 0, BC hold WNS 10.0 TNS 0
   overflow: 1 at the end of the route, antenna violations: 0, hold buffers added: 572
   after detailed route, WC setup WNS -40.4 TNS -1170, WC hold WNS 21.5 TNS 0, BC setup WNS 183.8 TNS 0, BC hold WNS 1.4 TNS 0
   slew: 68 pins over the limit at SS before, 63 after; 2 drivers to SLVT
   SLVT: 14608 of 85520 cells (17.1%)
   after the Vt swaps, WC setup WNS 5.4 TNS 0, WC hold WNS 20.5 TNS 0, BC setup WNS 187.0 TNS 0, BC hold WNS 2.1 TNS 0

The first two lines are after the tree's repair (placement) and the global
route stage's first route. Router markers after iterations 0 to 5 were
34,292 / 5,717 / 5,044 / 200 / 11 / 0. The first line of the global route
stage was -63.7 ps, repaired to -0.8 ps.

Sign-off of the base
--------------------

``signoff run signoff/fpa.toml --record -j 7`` on the final database:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1074 s
           fail slew/func/SS: 63 pins over; worst _103719_/B 0.3526 ns (at most 0.32), _107054_/B 0.3526 ns (at most 0.32)
           fail slew/func/TT: 42 pins over; worst _103719_/B 0.3467 ns (at most 0.32), _107054_/B 0.3466 ns (at most 0.32)
           fail slew/func/FF: 59 pins over; worst _103719_/B 0.3575 ns (at most 0.32), _107054_/B 0.3574 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1079 s
   FAIL  clocks       8 of 10 items passed, 2545 s
           fail slew/func/TT: 106.11 ps (at most 60), lane_stage.slot_entry[0].entry_q[178]$_DFF_P_/CLK; 4 of 13774 pins over
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 38001 (at most 37951)
   SIGNOFF FAIL fpa (not signed off): 25 passed; failed: clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die came out at 221.994 x 171.180 um, one row taller than the frozen
outline, because the floorplan stage derived the core from the synthesized
area, and this netlist has 76,509 cells against the frozen RTL's 75,924.
From bc30dbd the released level gives the floorplan stage the frozen core
(``FP_CORE``), and that stage, run alone on this build's netlist, writes
222.048 x 170.910 um (37,950.2 um2, 56.1% starting utilization). The four
registers over the clock-pin slew limit hang on a trunk net of the lane
slot's gated clock, as one did on the compact derivative's trial E. Their
mend, a leaf buffer of their own, runs only inside the branch step, which
the released level leaves off.

The worst pins are loads of ``net16732``, a 91-pin net driven by the
placement buffer ``place16732`` (BUFx6f, SLVT), behind two more placement
buffers from the select logic of ``miss_sequencer.entry_q[1]``. Another is
``net17163`` (41 pins, BUFx5, SLVT) in the lane stage's steering. Their
drivers are SLVT already, so the threshold-voltage stage, which only swaps
drivers, mended 5 of the 68 pins. The global route stage repairs slew with a
10% margin on its estimated parasitics, and the routed wires of these nets
came out longer. Release 1.2's base had 12 such pins before the swaps and
none after, which its one driver swap mended.

The sizing round (``make eco-size``) was started on the routed database to
mend the slew. Its ``repair_design`` saw 8 slew misses on its own parasitics
against sign-off's 63 and added 10 buffers in 8 nets. Routed and extracted,
it kept the timing, and the flow's slew report on that extraction, the
report whose count had matched sign-off's 63 on the final database, read
3 pins over at SS and 2 at FF:

.. code-block:: text

   after routing, extracted, WC setup WNS 5.4 TNS 0, WC hold WNS 20.5 TNS 0, BC setup WNS 187.1 TNS 0, BC hold WNS 2.1 TNS 0
   _077661_/C                            320.00  324.46   -4.46 (VIOLATED)
   _077608_/C                            320.00  323.43   -3.43 (VIOLATED)
   _077597_/C                            320.00  320.55   -0.55 (VIOLATED)

The three are loads of ``net17163`` in the lane stage's steering. The
round's database was not signed off.

ECO stage on this base
----------------------

The patch script built the patch against this build's netlist (4 registers
and 285 gates, no register input differing from the ECO netlist in
simulation with seeds 2 and 3). The stage placed the new cells (new paths
estimated at -23.7 ps of setup at SS and -1.2 ps of hold at FF) and then
stopped at its first hold buffer on a new register's input:

.. code-block:: text

   new paths, estimated after placement: WC setup -23.7, WC hold 20.8, BC setup 270.4, BC hold -1.2 ps
   [ERROR EST-0104] inconsistent parasitics state

The buffer came from the resizer's ``insert_buffer``, which stops on
parasitics read from a SPEF. The twelfth build never needed such a buffer.
The stage now makes it in the database, as it makes the tap buffers
(aa810a3). That form was not run, because the base it would sit on fails
sign-off.
