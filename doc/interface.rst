Interface
=========

Aletheia-FPA takes 2x2 multisample quads on a valid/ready port, merges each
pixel's sample coverage into the fragment-pointer map of its tile, writes the
quad's color as a new fragment and sends every fragment of every covered pixel
to the blender. Both maps and colors are cached on chip. Misses and
write-backs go to the memory fabric over a credit-based link. This chapter
gives what is seen at the ports and in the configuration registers, fully
enough to build a checker from it.

One clock (``clk``) times every port. All ports are sampled and driven on the
rising edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - in
     - south
     - Core clock, 0.909 ns in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - south
     - Reset, active low, asynchronous at the pin and synchronized inside
   * - ``scan_en``
     - in
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - south
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - south
     - Scan chain outputs (0 in the RTL; chains are stitched in the layout)
   * - ``quad_valid``
     - in
     - west
     - A quad or configuration packet is offered
   * - ``quad_ready``
     - out
     - west
     - The block can take a transfer. No input reaches it in the same cycle
   * - ``quad_config``
     - in
     - west
     - 1: the transfer is a configuration packet
   * - ``quad_x[12:0]``
     - in
     - west
     - Quad column in quads (pixel column / 2)
   * - ``quad_y[12:0]``
     - in
     - west
     - Quad row in quads (pixel row / 2)
   * - ``quad_coverage[31:0]``
     - in
     - west
     - Sample coverage, 8 bits per pixel
   * - ``quad_color[127:0]``
     - in
     - west
     - RGBA8 color, 32 bits per pixel; configuration fields in a packet
   * - ``blend_valid[7:0]``
     - out
     - east
     - One beat on blender port *b* (one port for each color bank)
   * - ``blend_data[511:0]``
     - out
     - east
     - Port *b* data in bits 64b+63:64b
   * - ``blend_tag[239:0]``
     - out
     - east
     - Port *b* tag in bits 30b+29:30b
   * - ``fab_out_valid``
     - out
     - north
     - One beat to the fabric
   * - ``fab_out_data[255:0]``
     - out
     - north
     - Beat to the fabric
   * - ``fab_out_credit``
     - in
     - north
     - One fab_out credit returned in this cycle
   * - ``fab_in_valid``
     - in
     - north
     - One fill beat from the fabric
   * - ``fab_in_data[255:0]``
     - in
     - north
     - Fill beat
   * - ``fab_in_credit``
     - out
     - north
     - One fab_in credit returned in this cycle

A transfer on the quad port takes place at a rising edge with ``quad_valid``
and ``quad_ready`` both high. ``quad_valid`` may rise whether or not
``quad_ready`` is high, and the offered fields need not be held. The blender
ports have no ready and always take a beat.

Quads
-----

The four pixels of a quad are numbered 0 (top left), 1 (top right),
2 (bottom left) and 3 (bottom right). Pixel *p* has coverage bits
``quad_coverage[8p+7:8p]`` (sample *s* at bit 8p+s) and color
``quad_color[32p+31:32p]``. The quad covers pixel columns 2x and 2x+1 and
pixel rows 2y and 2y+1, where x and y are ``quad_x`` and ``quad_y``.

A quad's top row holds pixels 0 (even) and 1 (odd), its bottom row pixels 2
(even) and 3 (odd). Each row of a quad is one *pixel pair*.

Every accepted quad gets a 10-bit sequence number. The first quad after reset
has number 0 and each later quad the next number, modulo 1024.
Configuration packets take no number.

Surface layout
--------------

The surface is cut into 8x8-pixel tiles. A quad lies in tile
(tx, ty) = (``quad_x[12:2]``, ``quad_y[12:2]``). Inside its tile, the quad's
top row is tile row 2 x ``quad_y[1:0]`` and its bottom row the next one, and
both rows use pair ``quad_x[1:0]``. The word of a pair in a tile is

    w = 4 x row + pair   (row 0 to 7, pair 0 to 3)

Each tile occupies nine consecutive 256-byte blocks of memory, at block address

    A(T) = base + 9 x T,  with  T = ty x pitch + tx

in 28-bit block addresses (modulo 2\ :sup:`28`). Block A(T) is the tile's
index map. Block A(T) + 1 + p is its color plane *p*, for p = 0 to 7.
A quad with tx at or above pitch names the blocks of another tile. Quads of
two tiles with the same T must not both arrive between two flushes or resets,
and the outcome is undefined if they do.

Index map. Word w of the index-map block holds bytes 8w to 8w+7: bits 31:0 are
the even pixel's map and bits 63:32 the odd pixel's. In a pixel's 32 bits,
bits 4s+3:4s are the pointer of sample *s*. A pointer of 0 to 7 names the plane
that holds the sample's color. A pointer of 15 means that the sample holds the
clear color, and 8 to 14 are read as 15.

Color plane. Word w of a color block holds the colors of the same pixel pair
(bits 31:0 the even pixel, bits 63:32 the odd pixel) in that plane.

Only samples below the sample count take part in anything that follows.
Coverage bits and pointers of samples at or above it are ignored, and such
pointers are never changed.

Allocation rule
---------------

Each row of a quad is processed against the row's current map, which is the
map as every earlier quad left it. A row with no covered sample below the
sample count does nothing and produces no beat.

For a row with coverage, a sample is *uncovered* if its coverage bit is 0 or
its pixel has no covered sample at all. The row's *used planes* are the
planes 0 to 7 that an uncovered sample of either pixel points to. The new
plane n is the lowest plane that is not used.

* If n exists, every covered sample's pointer becomes n and every other
  pointer keeps its value. The row writes word w of plane n as
  {color of the odd pixel, color of the even pixel}, both from the quad,
  whether or not both pixels are covered.
* If every plane is used (possible only at 8 samples), each covered pixel
  picks its own plane: the lowest plane that none of its own uncovered samples
  points to. Its covered samples point to that plane, and its half of word w
  of that plane is replaced by its quad color while the other half is kept.
  This is the read-modify-write path. The two pixels never pick the same plane
  in this case.

Accesses and beats
------------------

After the merge, a row accesses each plane that the new pointer of a sample of
a covered pixel names, once per plane. The access to a plane that the row
writes is a write, and every other access is a read. Each access produces
exactly one beat on the blender port of the color bank that it uses:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Contents
   * - data
     - The word of that plane after the access: the word written, or the word
       read
   * - tag[29:20]
     - The quad's sequence number
   * - tag[19]
     - Row: 0 top, 1 bottom
   * - tag[18:16]
     - Plane
   * - tag[15:8]
     - Odd pixel's mask: its samples below the count whose new pointer is this
       plane, if the pixel is covered, else 0
   * - tag[7:0]
     - Even pixel's mask, by the same rule

Samples that hold the clear color produce no beat. A fully covered quad whose
pixels are each a single fragment gives two beats, the two writes of plane n.

The beats of a quad may leave over several cycles and in any order among
themselves. Every beat of a quad leaves after every beat of each earlier quad.

Color banks
-----------

Word w of plane p of a cached color tile lies in color bank

    bank = {row[0], pair ^ (swizzle[1] ? row[2:1] : 0)} ^ g(p),
    g(p) = swizzle[0] ? {p[0], p[2:1]} : p

at bank address {entry[5:0], row[2:1]}, where entry is the tile's color tag
entry. For a fixed plane this is a one-to-one map of a tile's 32 words onto
the eight banks and four offsets. The two rows of a quad at one plane always
fall in different banks, and so do different planes of one row.

Index-map word w of a cached tile lies in index-map bank
{row[0], pair ^ row[2:1]} at bank address {entry[5:0], row[2:1]}. The two rows
of a quad lie in the two banks of one *bank pair*, pair ^ row[2:1], which is
``quad_x[1:0] ^ quad_y[1:0]``. The hash spreads both rows and columns of quads
over the four bank pairs.

Issue rule and throughput
-------------------------

The accesses of a quad are issued in the lane stage, at most ``LANES`` (6) in
a cycle and at most one in each color bank. They are taken in the order top
row plane 0 to 7, then bottom row plane 0 to 7. Each cycle takes, in that
order, every pending access whose bank is still free in that cycle, until
``LANES`` are taken. A quad with at most ``LANES`` accesses and no two in one
bank therefore issues in one cycle, and otherwise in more.

A row on the read-modify-write path first reads the word of each plane it will
modify, by the same issue rule and with no beat, and issues all of the quad's
accesses once that data has returned.

A quad that hits both caches and issues in one cycle gives its beats 11 cycles
after the cycle in which it was accepted, unless quads ahead of it delay it.
Each of the following delays it and every later quad by at most the cycles it costs,
until the block next holds no quad:

* an earlier quad that misses, takes more than one cycle in the lane stage, or
  takes the read-modify-write path;
* a configuration packet;
* index-map bank conflicts: quads that keep reading one index-map bank pair at
  different words, so that the write-backs waiting for that pair hold the
  allocator.

The orders that meet no index-map bank conflict are repeated quads on one
position, rows of quads in raster order (left to right, row after row) and
columns of quads (top to bottom, column after column, left to right), each
as a single pass over a region. A stream that passes over the same region
again is another order. A stream in one of
these orders that starts when the block holds no quad, in which every quad
hits both caches and issues in one cycle and no configuration packet comes,
is accepted at one quad per clock, and each quad gives its beats 11 cycles
after acceptance. Other orders, such as random order, can meet
index-map bank conflicts and run somewhat slower.

Configuration
-------------

A transfer with ``quad_config`` = 1 is a configuration packet. Its fields are
in ``quad_color``; ``quad_x``, ``quad_y`` and ``quad_coverage`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 52

   * - Bits
     - Register
     - Reset value
     - Meaning
   * - 27:0
     - base
     - 0
     - Block address of tile 0's index map
   * - 43:32
     - pitch
     - 0
     - Surface width in tiles
   * - 49:48
     - samples
     - 0
     - Sample count: 0 for 1, 1 for 2, 2 for 4, 3 for 8
   * - 53:52
     - swizzle
     - 0
     - Color bank hash, as above
   * - 56
     - flush
     - (none)
     - Write back and invalidate both caches

Other bits are ignored. A packet waits until every earlier quad has given all
its beats and the block has written every pending index-map word into its
banks. If its flush bit is set, or if base, pitch, samples or swizzle differ
from the current values, the block then flushes: it writes back every valid,
dirty index-map tile in entry order 0 to 63, then every valid, dirty color
tile in entry order 0 to 63, and clears every valid bit. Dirty tiles are
written back with the old base and pitch. The new values take effect after
the flush, for every later quad.

Fabric link
-----------

Every block transfer is a header beat, followed for a write by eight data
beats. Beat k of a block carries bytes 32k to 32k+31, byte 32k+j in bits
8j+7:8j. An index-map or color block beat k therefore holds tile row k,
words 4k to 4k+3, word 4k+j in bits 64j+63:64j.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Meaning
   * - 27:0
     - Block address
   * - 28
     - 1: write, eight data beats follow; 0: read request
   * - 255:29
     - 0

A read request is answered by the fabric with the block's eight beats on
``fab_in``, in order. The block has at most one read outstanding.

Credits. After reset the block holds 4 ``fab_out`` credits, spends one for
each beat it sends (header or data) and sends only while it holds one. Each
cycle with ``fab_out_credit`` high returns one. The fabric holds 4 ``fab_in``
credits after reset and may send a fill beat only with one. The block raises
``fab_in_credit`` for one cycle for each fill beat it has consumed. Both sides
are reset together.

Caches and misses
-----------------

The index-map cache holds 64 tiles and the color cache 64 color planes, each
with a tag array of 64 entries in flip-flops (valid, dirty, tx, ty, and the
plane for color). A quad hits the index map when a valid entry has its
(tx, ty), and hits a plane when a valid color entry has its (tx, ty, p).
Every quad is looked up, also one with no covered sample, so such a quad on a
tile that is not cached takes an index-map miss.

Index-map miss. The quad waits until every earlier quad has
given all its beats and every pending index-map word has been written. The
block then services the miss.

Color miss. A quad whose accesses need a plane that misses is held at the end
of the allocator, with its merged maps. Every later quad that has entered the
pipeline is cancelled and will be processed again, in order, from the tag
stage, so that it sees the held quad's maps but none of its own. Earlier quads
finish. The block then services the miss, and repeats for each further plane
of the held quad that misses, in ascending plane order. The held quad then
continues.

Service of a miss. The victim is the lowest-numbered invalid entry, or
otherwise the entry at the array's round-robin pointer, which then advances.
A color victim is never an entry that holds a plane of the held quad's tile.
The pointer moves past such entries to the first that holds none, which is
the victim, and then stands at the entry after it. Reset sets both pointers
to 0, and a flush leaves them. If the victim is valid and dirty, the block writes its block back (header and eight
beats). It then sends a read request for the missing block, writes the eight
fill beats into the banks, and marks the entry valid and clean.

Dirty. An index-map entry becomes dirty when a row of a quad in that tile
writes its map. A color entry becomes dirty when a plane in it is written.

Ordering
--------

The block behaves as if each quad were processed alone in acceptance order,
against memory as written back plus the block's cached tiles. Where requests
meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Back-to-back quads on one pixel pair
     - The later quad merges against the earlier quad's new map, at one quad
       per clock
   * - An index-map read and a pending map write on one bank
     - The read goes first. The write stays pending, and a reader of that
       word takes the pending value
   * - Two accesses of one quad in one color bank
     - The later one, in issue order, goes in a later cycle
   * - A fill and quad traffic
     - No quad enters the banks while a miss is serviced, so fills never meet
       quad accesses
   * - Configuration or flush packet among quads
     - Quads before it use the old values and quads after it the new ones
   * - Reset in the middle of traffic
     - Everything in flight and every dirty cached tile is lost, and the
       caches start empty

Reset
-----

``rst_n`` is sampled at rising edges of ``clk`` by a two-flop synchronizer
and must be low at three or more of them in a row. A shorter pulse, or one
while ``clk`` is stopped, may leave the block unreset. The synchronized reset
is asserted from the second rising edge at which ``rst_n`` is low. While it is
asserted, ``quad_ready``, ``blend_valid``, ``fab_out_valid`` and
``fab_in_credit`` are low, from its first cycle on, and fill beats are not
taken. After reset every tag
entry is invalid, the credit counts are as above, the configuration registers
hold their reset values and the next quad gets sequence number 0.
``quad_ready`` rises within four cycles after ``rst_n`` rises, and a transfer
in the first cycle that it is high is taken normally.

Test
----

With ``scan_en`` at 0 the scan ports do nothing. With ``scan_en`` at 1 every
clock gate is open and the flip-flops form 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The chains are made in the layout, and their flip-flops have
inverting outputs, so each chain inverts once for each flip-flop it passes.
