Clock gates behind input ports
==============================

A clock gate's clock pin sits above its own branch of the tree, so it is
clocked earlier than the registers by that branch's insertion delay, while
the port budgets count from the mean arrival at the registers. An enable that
starts at an input port therefore has the budget left after the external
delay, less the gate's lead on the mean, less the gating setup of the ICG
cell (about 50 ps at SS). ``make port-gates`` (``flow/port_gates.tcl``)
lists every clock gate whose enable starts at a port of the quad, fabric or
blender interfaces, with its clock offset from the mean, the worst setup
path at SS and the worst hold path at FF. It reads a stage's database
(``GATES_ODB``) and its extracted parasitics (``GATES_SPEF``), or placement
estimates where that is empty.

Tree database
-------------

On the eighth build's tree database (``4_1_cts.odb``, flow of f26886f,
placement estimates), which equals the sixth and seventh builds' at that
stage:

.. code-block:: text

   clock gates whose enable starts at an input port: 10
   fabric_link.fill_gate.icg, clock at WC -154.8 ps of the mean, clock at BC -90.3 ps of the mean, setup at WC 7.5 ps from fab_in_valid, hold at BC 117.0 ps from fab_in_valid
   intake.in_gate.icg, clock at WC -88.2 ps of the mean, clock at BC -51.3 ps of the mean, setup at WC 10.2 ps from quad_valid, hold at BC 148.7 ps from quad_valid
   intake.slot[0].gate.icg, clock at WC -125.2 ps of the mean, ..., setup at WC 12.0 ps from quad_valid, hold at BC 145.5 ps from quad_valid
   intake.slot[4].gate.icg, clock at WC -124.7 ps of the mean, ..., setup at WC 9.9 ps from quad_valid, hold at BC 146.0 ps from quad_valid

The other five intake slot gates have +15.8 to +44.4 ps of setup and +137.7
to +148.8 ps of hold. Every gate meets setup and none needs hold delay.

The fill gate
-------------

The fill gate is clocked 154.8 ps before the mean at SS, because it hangs
on a trunk leaf (``clkbuf_leaf_4_clk``) above the fabric link's gated
branch. Its enable path is the port, one hold buffer, the port buffer and an
OR gate:

.. code-block:: text

    500.0  927.9 ^ input external delay
      8.6  936.6 ^ fab_in_valid (in)
     40.8  977.4 ^ hold24700/Y (BUFx2_ASAP7_75t_R)
     36.3 1013.7 ^ input257/Y (BUFx2_ASAP7_75t_L)
     30.4 1044.0 ^ _129030_/Y (OR2x2_ASAP7_75t_SL)
    -49.6 1053.2   library setup time
            7.5   slack (MET)

The hold buffer was added by the tree stage's hold repair on the port's net,
ahead of the port buffer, so both loads of the port see it. Only one of them
needs it: ``fabric_link.fill_valid`` has +11.7 ps of hold at FF with the
buffer (about 17 ps of the buffer's delay at FF), while the gate's enable has
+117.0 ps. The buffer costs the gate 40.8 ps of setup at SS. The fix at the
cause is hold delay on the register's branch alone (a buffer at
``fill_valid``'s D pin in place of the one on the port's net), which would
give the gate about +48 ps; it changes the tree stage, so it waits for the
next build. The gate's place on the tree was not changed.
