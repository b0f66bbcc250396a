Flow and sign-off timing side by side
=====================================

The threshold-voltage stage of 7a19d7f stopped at -2.0 ps of setup in the
flow's own timing while the sign-off run on the same database read -11.9 ps,
and the worst sign-off path (``fab_in_valid`` into the fabric fill clock
gate) was not failing in the flow at all. The failing endpoints were timed
again on the fifth build's final database (flow of 7a19d7f) in one OpenROAD
session with both corners loaded, as the routed rounds do, and compared with
the sign-off reports of the run "Sign-off run on the threshold-voltage
repair" (``timing/func/SS/setup.rpt``).

Comparison
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Flow session
     - Sign-off
   * - Parasitics
     - the flow's extraction (``6_final.spef``, OpenRCX with the platform's
       rules); the sign-off SPEF of the same run read instead gave the same
       slack to 0.1 ps on every failing endpoint
     - extracted again from the final database, one file per corner
   * - Derates
     - 5% early and late on cells and nets, 10% on the macros, from the
       shared clock constraints
     - the same lines, read from the same file
   * - Clock-gating check
     - ``ICGx1_ASAP7_75t_L/ENA``, library setup 49.7 ps
     - the same arc and the same 49.7 ps
   * - Hold buffers on ``fab_in_valid``
     - ``hold29645`` and ``hold24700`` (BUFx2, RVT), 33.9 and 39.9 ps
     - the same cells and delays
   * - Reference of the port budgets
     - ``index_tags.entry[24].tag_entry.tag[13]``, clock late at 365.6 ps
     - ``lane_stage.steer_record[310]``, clock late at 392.8 ps

Every item agrees but the last. The port delays count from the register
that is nearest the mean clock arrival when the constraints are read. The
flow's stages read the constraints right after the database, before any
parasitics, so the register was chosen on a timing without wires. With the
routed parasitics that register is 23.2 ps ahead of the mean at SS and 16.7
ps ahead at FF. Sign-off reads the SPEF first. The flow therefore timed every
input 23 ps early at SS, so its setup was 27 ps too optimistic on input
paths (fabric clock gate +15.2 ps against -11.9 ps, ``quad_valid`` to
``intake.head_fields_q[51]`` +24.6 ps against -2.5 ps), and 17 ps early at
FF, so its hold was pessimistic on inputs. The two hold buffers ahead of the
fabric clock gate were added by hold repair after the tree (``hold24700``)
and at global route (``hold29645``): the register behind them (``fabric_link.fill_valid``) keeps 14.0 ps of hold at
FF, and the gate itself has 112 ps. Outputs were off the other way round.
Register-to-register paths agreed to 0.1 ps (allocator loop -9.6 ps in both).

Fix
---

Global route and the routed rounds now read the constraints after their
parasitics (932298b). The routed rounds print the chosen register's offset
from the mean. On the same database the flow then reads:

.. code-block:: text

   port delays count from lane_stage.steer_record[75]$_DFF_P_/CLK: WC -0.1 ps, BC +0.1 ps from the mean
   corrected, WC setup WNS -11.6 TNS -31, WC hold WNS 13.7 TNS 0, BC setup WNS 162.6 TNS 0, BC hold WNS 0.3 TNS 0

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Flow before (ps)
     - Flow after (ps)
     - Sign-off (ps)
   * - ``fabric_link.fill_gate.icg/ENA``
     - +15.2
     - -11.8
     - -11.9
   * - ``allocator.fl_access[5]/D``
     - -9.6
     - -9.6
     - -9.6
   * - ``allocator.fl_map[60]/D``
     - -5.1
     - -5.1
     - -5.1
   * - ``intake.head_fields_q[51]/D``
     - +24.6
     - -2.4
     - -2.5
   * - Worst hold at FF
     - -4.9
     - +0.3
     - +0.3
   * - Setup TNS at SS
     - -17 ps
     - -31 ps
     - -32 ps

The clock tree stage estimates placement parasitics before it reads the
constraints after the tree, so its choice was left as it is; how far that
register lies from the mean once routed was not measured. The
remaining difference, up to 0.3 ps, is within the margin to which the
routed rounds now repair (``SETUP_TARGET``).

Clock spread
------------

Sign-off reads 131.9 ps of clock skew at SS on the same database. The
registers' clock arrivals (midway between early and late, SS, the flow's
extraction) fall into the groups below, by the clock gate above each
register or the ungated register tree (``clk_regs``).

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Mean at FF (ps)
   * - all
     - 13,774
     - 303.8
     - 362.7
     - 435.7
     - 227.1
   * - ``lane_stage`` gates
     - 2,926
     - 303.8
     - 345.2
     - 379.8
     - 217.2
   * - ungated tree ``clk_regs``
     - 1,732
     - 336.2
     - 393.7
     - 435.7
     - 253.9
   * - ``color_tags`` gates
     - 1,664
     - 322.4
     - 377.2
     - 424.8
     - 232.5
   * - ``intake`` gates
     - 1,635
     - 340.0
     - 354.9
     - 390.2
     - 223.1
   * - ``color_banks`` gates
     - 1,536
     - 336.8
     - 366.8
     - 409.6
     - 226.9
   * - ``index_tags`` gates
     - 1,472
     - 306.0
     - 374.4
     - 427.2
     - 230.3
   * - ``writeback_buffer`` gates
     - 900
     - 330.4
     - 341.5
     - 358.8
     - 215.8
   * - ``blend_ports`` gates
     - 752
     - 349.3
     - 359.4
     - 367.6
     - 222.2
   * - ``allocator`` gates
     - 598
     - 320.2
     - 339.9
     - 357.0
     - 211.8
   * - ``fabric_link`` gates
     - 512
     - 338.0
     - 356.7
     - 366.8
     - 225.0

The deliberate parts are the clock gates, whose branches start a gate's
delay later than the trunk beside them, the bank clock taps (the macros are
clocked one buffer ahead of their register leaf and are not in the table),
and the port-register moves, which hold every port register within 30 ps of
the mean. The part that is not deliberate is the delay chain that the tree
builder put at the root of the ungated tree (seven BUFx12f, about 130 ps at
SS), which places those registers 31 ps after the mean on average, while the
gated allocator and write-back registers sit 21 to 23 ps before it.

That offset costs setup on the allocator loop, whose failing paths run from
the ungated ``writeback_buffer.forward_slot0`` registers (clock at 470.7 ps,
late) to the gated ``allocator.fl_access`` and ``fl_map`` registers (313.8
ps). It was not taken out, because the loop runs back the other way as well.
Of the endpoints within 60 ps of failing at SS, 674 are ungated-to-gated
(worst -9.6 ps) and 75 are gated-to-ungated (worst +9.6 ps, from the
allocator's ``fl_*`` registers into the index-map bank data registers and
the write-back entries). Moving the ungated tree earlier by any amount trades
slack between the two directions, and the best it can reach is about zero on
both, which leaves no margin. The allocator loop is therefore closed with
faster cells on both halves (threshold-voltage swaps and sizing on the
routed database), and the spread stays as it is.
