Floorplan
=========

Aletheia-FPA is one flat block with a die of 222.048 x 170.910 um and a core
of 219.888 x 168.750 um (1.303:1). Its sixteen ``fakeram_256x64`` macros
stand in two rows of eight along the north and south edges of the core, and
the logic fills the band between the rows, through which the data flows from
the quad port on the west edge to the blender ports on the east edge. The
outline was derived from the frozen RTL's synthesized area at 56%
utilization, as the plan shows under "RTL freeze", and the floorplan stage
now takes that core from the level's settings. It finds the macros and
ports by query, so it follows the netlist. Figures below are read from the
final database of the fifth build of the frozen RTL (flow of commit
7a19d7f) unless a run is named.

Macro rows
----------

Index-map banks take the west half of each row and color banks the east
half, in the order in which a quad uses them. The index maps are read in MS
and merged by the allocator, and the lanes and crossbar then feed the color
banks, next to the blender output registers on the east edge. Banks 0 to 3
of each kind are in the north row and banks 4 to 7 in the south row. The
index-map bank of a word is {row[0], pair ^ row[2:1]}, so the two rows of a
quad always read banks *b* and *b* + 4, which stand in the same slot, one in
each row, and their read data meet in the middle of the band.

The placer follows that order. On the final database the cells of each unit
centre as follows.

=======================  =====  ================
Unit                     Cells  Centre (um)
=======================  =====  ================
Intake                   1,822  19.8, 54.6
Write-back buffer        949    34.8, 99.5
Index-map bank logic     592    53.2, 93.3
Allocator                799    103.0, 81.8
Lane stage               3,064  122.1, 91.3
Fabric link              531    113.9, 148.5
Color bank logic         1,673  189.6, 106.8
Blender ports            896    208.4, 103.2
=======================  =====  ================

Each macro has its 139 signal pins on one 42 um edge, on M4. Macros stand
upright in facing pairs. The even slots are mirrored (MY) so that their pin
edge faces east, the odd slots are unmirrored (R0) with the pin edge facing
west, and each pair's pin edges face a 12 um channel. The odd slot of one
pair and the even slot of the next stand back to back.

====  ===========  ===========  ====================  ====================
Slot  West edge    Orientation  North row             South row
      (um)                      (y 127.728 to         (y 1.104 to
                                169.728 um)           43.104 um)
====  ===========  ===========  ====================  ====================
0     11.124       MY           index-map bank 0      index-map bank 4
1     39.852       R0           index-map bank 1      index-map bank 5
2     56.592       MY           index-map bank 2      index-map bank 6
3     85.320       R0           index-map bank 3      index-map bank 7
4     120.204      MY           color bank 0          color bank 4
5     148.932      R0           color bank 1          color bank 5
6     165.672      MY           color bank 2          color bank 6
7     194.400      R0           color bank 3          color bank 7
====  ===========  ===========  ====================  ====================

The row is 8 x 16.72 um of macros, four channels of 12.008 um and strips of
10.044 um (west) and 9.848 um (east) kept free of macros at the core's edges.
What the outline leaves over is an 18.164 um gap between the two kinds of
bank, at x = 102.040 to 120.204 um. The band between the rows is 84.6 um
tall. The macros are fixed from the floorplan on, so no later stage moves them.

Channels and blockages
----------------------

Each of the eight pin channels carries a soft blockage over its whole depth
(12 x 42 um), so that global placement keeps logic out and the channel's
tracks stay free for the macro pins. A soft blockage binds global placement
only, and the repair steps after it legalise buffers into the channels. On
the final database the channels hold 22 to 609 cells each, most of them hold
buffers. The channel between index-map banks 2 and 3 (north) holds 588 hold
buffers, in chains that end at 99 input pins of those two banks, whose
inputs need 50 ps of hold.

In front of each index-map channel mouth a partial blockage, 8 um wider than
the channel on either side and 16 um deep, limits placement density to 60%.
These four areas (28.1 x 16 um each) are the room kept for the functional
ECO, whose instances go in beside the index-map bank interface.

Pin access at the banks
-----------------------

A macro obstructs M1 to M4 over its body, and its pins are M4 stubs on the
channel wall. The router reaches them from the channel, where each wall
faces 139 pins, 278 in all, and the 12 um between the walls offers about 770
vertical tracks on M3, M5 and M7 (the plan derives this under "Floorplan").
Signals are routed on M2 to M7 and clock nets on M4 to M7. Over the macros
M5 to M7 stay open to signals apart from the macro grid's M5 straps (0.12 um
every 2.16 um), so wires that cross a row can pass over its banks on
those layers.

No run has reported a bank pin without an access point, or congestion inside a
channel. Detailed routing of the fourth and fifth builds ended with no
violation, and LVS passes on the fifth build. The hot spots lay in the logic
band instead (see below).

The bank clock pins are not on the macro tree of the clock-tree builder. Each
is hung on the register tree through a copy of a leaf buffer at the pin, fed
from one level above the nearest register leaf, as the plan describes under
"Clocks, reset, scan and gating".

Pins by edge
------------

Ports are constrained to their edge by name prefix and placed by the pin
placer with 2 um kept free at each corner. Horizontal layers carry the west
and east pins and vertical layers the north and south pins.

=====  =====================================  ====  ===================  ====================
Edge   Ports                                  Pins  Layers (pins)        Span along the edge
=====  =====================================  ====  ===================  ====================
West   ``quad_*``                             189   M4 (129), M6 (60)    y 2.1 to 99.2 um
East   ``blend_*``                            760   M4 (494), M6 (266)   y 42.8 to 161.8 um
North  ``fab_*``                              516   M5 (353), M7 (163)   x 67.2 to 153.4 um
South  ``clk``, ``rst_n``, ``scan_en``        3     M5                   x 2.0, 31.6, 104.9 um
South  ``scan_in[15:0]``, ``scan_out[15:0]``  32    M7                   x 2.5 to 216.6 um
=====  =====================================  ====  ===================  ====================

The supply pins are the M9 straps of the power grid, described in the
integration notes.

Power grid
----------

Followpin rails run on M1 and M2. M9 straps of 1.6 um at a pitch of 10.8 um
cover the core and reach the rails through via stacks two cuts wide, since
stacks as wide as the strap walled off a third of the vertical tracks on M3
to M7 under every strap. Over the
macros, M5 straps cross the macros' M4 supply pins and M8 straps join them to
M9. The via stacks from M5 to M8 are limited to two rows, because a full
stack made M6 pads taller than the 640 nm that M6 allows across its
direction.

Global routing holds back part of each layer's capacity:

=====  ==========
Layer  Held back
=====  ==========
M2     0.55
M3     0.45
M4     0.30
M5-M7  0.15
=====  ==========

Room for the ECO
----------------

``make utilization-final`` gives the use of the four partial blockages on
the final databases of the twelfth build's base and ECO, against the 60%
that the ECO needs them to stay below:

=======================================  =====  =====
Area (um)                                Base   ECO
=======================================  =====  =====
19.8, 111.7 to 47.9, 127.7 (north)       30.3%  30.3%
65.3, 111.7 to 93.3, 127.7 (north)       36.8%  38.3%
19.8, 43.1 to 47.9, 59.1 (south)         42.4%  42.4%
65.3, 43.1 to 93.3, 59.1 (south)         38.8%  38.8%
=======================================  =====  =====

The ECO's instances are placed and routed on the routed base with macros,
pins, the clock tree and the power grid frozen. Release 1.0 put the change
flag's cells in the two east areas, 40 to 50 um from the allocator, and the
long wires to them slowed the allocator loop and broke the slew limit. Now
each new gate that reads a base gate's net stands on the base gate that it
copies or on the driver of its input, every other new cell at the mean of
its pins, and each is legalized into the nearest free site with every base
cell locked. The 299 instances stand in the allocator, between about 65 and
90 um in x (runs/route/eco_cells.png). No base cell moved, and 299 of the 300 instances allowed were used.
The areas stay as the base left them, except the north-east one that the
allocator reaches into.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Failure
     - Found in
     - Change
   * - A macro row with 14 um channels and 15 um strips needed 219.8 um in
       a core about 211 um wide
     - Design review
     - Channels of 12 um and strips of 10 um
   * - Chains of synthesis buffers on the wide selects across the band
       (-890 ps at placement), then the same chains rebuilt by slew repair
       (-2,272 ps)
     - "Placement timing"
     - Synthesis buffers removed at floorplan. One-hot selects and
       timing-driven placement then took the chains away
   * - Detailed routing of the third build did not converge (59,353,
       16,822 and 15,300 markers), with 3,211 Rect Only markers on the
       clock trunks' double-width rule
     - "Detailed routing of the frozen RTL"
     - Trunks at default width with double spacing (commit 164c26d)
   * - The other 12,000 or so markers lay on M2 and M3 in the band, worst at
       x = 140 to 200 um, y = 100 to 120 um, while M7 carried 5% of its
       capacity
     - "Detailed routing of the frozen RTL"
     - More of M2 and M3 held back in global routing (01cb8c2): M2 demand
       282k to 205k, M3 485k to 368k, M7 5% to 12%. The fourth build
       routed clean
   * - 29 M6.W.2 markers along y = 162.13 um at the macro grid's 2.16 um
       pitch
     - "Detailed routing with the trunk spacing rule and higher layer
       adjustments"
     - M5 to M8 via stacks limited to two rows (2f8f09b). The drc check of
       the fifth build passes
   * - A repair round's router stopped on a flop's SE pin without an access
       point (DRT-1231), away from the banks
     - "Detailed routing with the trunk spacing rule and higher layer
       adjustments"
     - Only the stuck pin's net is routed again, twice at most (659b83b).
       The threshold-voltage stage, which routes nothing, now repairs the
       route instead

On the fifth build, global routing ended without overflow. The last
incremental pass left one gcell edge at (180.7, 108.9) um with a usage of 19
on a capacity of 18, again on the color side of the band, and detailed
routing absorbed it ("Fifth build: split port registers, slew repair and a
second setup pass").

Compact derivative
------------------

The derivative (``fpa_compact``, settings in ``flow/levels/compact.mk``) has
a die of 208.062 x 160.110 um and a core of 205.902 x 157.950 um. The macros
keep the released arrangement and orientations, with channels and strips of
the released widths, so the slots' x positions up to bank 3 are the
released ones and the color banks stand 14 um further west. The north row
spans y 116.928 to 158.928 um and the south row y 1.104 to 43.104 um, which
leaves a band of 73.8 um between them.

====  ===========  ===========  ====================  ====================
Slot  West edge    Orientation  North row             South row
      (um)
====  ===========  ===========  ====================  ====================
0     11.124       MY           index-map bank 0      index-map bank 4
1     39.852       R0           index-map bank 1      index-map bank 5
2     56.592       MY           index-map bank 2      index-map bank 6
3     85.320       R0           index-map bank 3      index-map bank 7
4     106.218      MY           color bank 0          color bank 4
5     134.946      R0           color bank 1          color bank 5
6     151.686      MY           color bank 2          color bank 6
7     180.414      R0           color bank 3          color bank 7
====  ===========  ===========  ====================  ====================

The middle gap between the two kinds of bank is 4.18 um (x = 102.040 to
106.218 um). Each channel carries a partial blockage at 50% over its whole
depth instead of a full one, and no room is kept for an ECO.

Pin access. The released route left the channels its least used part of the
core (the congestion map of the twelfth build), which is what first
suggested narrower channels. Global routing ruled that out. Two trials with
8 um channels (B with the channels empty, F at half density) overflowed on
the route of every net and had not converged after 40 and 25 extra
iterations, while both 12 um trials that reached global routing (A and E)
routed every net without overflow, at 46% of the derated capacity against
the released 39%. A 6 um channel stopped the power grid stage (PDN-0179):
after the macro grid's 2 um halos, its 2 um of rails meet no M9 strap of
one supply. The trials' record has the figures.

Pins. Quad and blender pins keep to the band: the quad pins span y 43.1 to
93.8 um (164 on M4, 25 on M6) and the blender pins y 43.1 to 116.9 um (544
on M4, 216 on M6) on the placed database of trial E. The fabric pins span x
65.7 to 146.3 um on the north edge (315 on M5, 201 on M7).

Hot spots. After the global route stage's hold round, the incremental route
of trial E left three gcell edges one track over capacity, at x = 139 to 141
um, y = 94 um (color side of the band) and at x = 62 and 68 um, y = 80 to 90
um (index-map side), among color bank read data and the lane clock.
