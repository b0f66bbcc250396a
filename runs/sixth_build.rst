Sixth build from a clean checkout
=================================

The frozen RTL (4070049) was built from a clean clone of 932298b into an
empty build folder with one command, ``make route THREADS=12``, while the
routed rounds were still being written. That commit has the constraints read
after the parasitics at global route; every stage before it is the same as
in the fifth build. The routed rounds, the final stage and the sign-off run
then came from a later commit of the same clone, whose changes touch only
the stages after detailed routing, so make kept every earlier database.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - Synthesis (ORFS, with the variables file)
     - about 240
     -
   * - Floorplan, grid, scan swap
     - 13.6, 11.9, 12.0
     - 0.5
   * - Global placement, detailed placement
     - 462.6, 14.2
     - 1.6
   * - Scan stitching
     - 52.8
     - 1.1
   * - Clock tree with repair
     - 2,098.2
     - 2.2
   * - Global route with repair
     - 2,163.6
     - 3.8
   * - Detailed route, 12 threads
     - 6,882.1
     - 16.8
   * - ``make route`` in all
     - 11,953.5
     -
   * - Extraction, threshold-voltage stage, final stage
     - 83.1, 622.0, 56.1
     - 0.8, 3.2, 1.4

The tree stage gave the same figures as the fifth build's (setup -25.9 ps,
TNS -0.50 ns, 7,346 hold buffers at 4.27% of the cell area, port registers
-30.4 to +31.8 ps of the mean at SS), so the stages before global route
repeat exactly at a fixed thread count.

Global route
------------

With the constraints read after the parasitics, the port paths are timed
against the register nearest the mean with the routed wires, so hold repair
no longer buffers the inputs for a miss that sign-off does not see, and the
input paths are repaired for setup against their real budget.

.. code-block:: text

   overflow: 0 at the end of the route, antenna violations: 0, hold buffers added: 1058
   after global route, WC setup WNS -27.8 TNS -373, WC hold WNS 27.1 TNS 0, BC setup WNS 171.5 TNS 0, BC hold WNS 10.0 TNS 0
   core_clk WC: 13774 registers, insertion 350.3 to 488.4 ps, mean 411.9, spread 138.1 ps; 2997 port registers -30.2 to +38.1 ps of the mean
   core_clk BC: 13774 registers, insertion 218.4 to 323.2 ps, mean 256.2, spread 104.8 ps; 2997 port registers -21.0 to +26.9 ps of the mean

.. list-table::
   :header-rows: 1

   * - Figure after global route
     - Fifth build (8562780)
     - Sixth build (932298b)
   * - Setup at SS, worst and total
     - -25.2 ps, -0.28 ns
     - -27.8 ps, -0.37 ns
   * - Hold at SS and FF (flow)
     - +27.6 ps, -1.2 ps
     - +27.1 ps, +10.0 ps
   * - Overflow
     - 0
     - 0

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35681.
   [INFO DRT-0199]   Number of violations = 6283.
   [INFO DRT-0199]   Number of violations = 5302.
   [INFO DRT-0199]   Number of violations = 212.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 0.

The router converged after iteration 5, two iterations earlier than on the
fifth build (35,358 / 6,020 / 4,750 / 236 / 26 / 4 / 1 / 0).

Routed rounds
-------------

The threshold-voltage stage (``make final THREADS=12`` at 3185ea5, then again
at e541355 with the clock round extended) started from a worse route than
the fifth build's and ended 2.7 ps short at SS:

.. code-block:: text

   port delays count from lane_stage.la_record[265]$_DFF_P_/CLK: WC -0.1 ps, BC +0.2 ps from the mean
   after detailed route, WC setup WNS -61.6 TNS -2117, WC hold WNS 19.1 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0
   after Vt round 9 (322 paths kept, 5 undone, 1277 cells swapped), WC setup WNS -11.4 TNS -13, ...
   after clock round 0 (3 leaf buffers swapped of 3 tried), WC setup WNS -2.7 TNS -3, WC hold WNS 10.6 TNS 0, BC setup WNS 174.4 TNS 0, BC hold WNS 2.9 TNS 0
   SLVT: 13715 of 88711 cells (15.5%)

Hold met its 2 ps margin at FF from the route on (+2.9 ps), since global
route no longer repaired the inputs against a register 17 ps from the mean.
The data-path rounds stopped at -11.4 ps and three leaf buffers took it to
-2.7 ps; each leaf was then at the end of its Vt range, and the buffer above
none of them qualified (each drives a leaf of something other than scan
flops, or of port registers). The rerun at e541355 made no further swap, so
its database is the same and the final stage was not redone.
