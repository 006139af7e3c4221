Moonfish-LSR specification
==========================

Moonfish-LSR is the late-stage reprojection layer writer of the headset display
path. For every 8-line display slice it warps two layers for each of the two
eyes by the layer's projective transform, resamples them with a bilinear filter
and writes the result to the display controller's slice buffer. Source texels
come over a 256-bit AXI4 read port, the filtered pixels leave over a 128-bit
AXI4 write port, the transforms arrive on a 32-bit valid/ready port from the
pose predictor, and all other setup comes over an 8-bit register ring.

The block is one flat hard macro in ASAP7 with ten SRAM macros. The core clock
is the panel pixel clock, 4,200 x 2,232 x 120 Hz = 1.1249 GHz, constrained at
888 ps. Port-level behaviour and the register map are in the interface
description (Moonfish-LSR interface); this document gives the function, the
number formats and the structure.

Sizes and budgets
-----------------

=====================================  ==========================================
quantity                               value
=====================================  ==========================================
eye width, slice height                1,920 pixels, 8 lines
passes per slice                       4 (eye 0 layer 0, eye 0 layer 1, eye 1
                                       layer 0, eye 1 layer 1)
work of a slice                        4 x 1,920 x 8 = 61,440 layer-pixels
lanes                                  2, one pixel each per cycle
filter time of a slice                 61,440 / 2 = 30,720 cycles
slice budget                           32,500 cycles from slice_start to the last
                                       write response
scan time of a slice                   8 x 4,200 = 33,600 cycles
margin for fill, latency and stalls    32,500 - 30,720 = 1,780 cycles (5.8%)
write traffic                          15,360 beats of 128 bits per slice (47% of
                                       the write port over 32,500 cycles)
read traffic at scale 1.1              about 14,800 beats of 256 bits per slice
                                       (46% of the read port)
read latency planned                   128 cycles (64 two-beat reads in flight)
slice_start to first filtered pixel    25 cycles (limit 26), texels resident
=====================================  ==========================================

Two lanes are used. With eight banks interleaved by texel-pair column modulo
four, a third lane eight texels from lane 0 meets lane 0 in a bank on most
cycles, and the two staging SRAMs accept only two pixels a cycle, so three
lanes cannot retire one pixel each per cycle without conflicts. The RTL keeps
``LANES`` as a parameter fixed at 2.

The read figure comes from the band height. A pass covers 8 output lines, which
at scale 1.1 and roll 10 degrees need about 13 source rows in each 8-texel
column group, and the pass crosses 1,920 x 1.1 / 8 = 264 groups, so 264 x 13 x 2
= 6,900 beats per eye and 13,700 to 14,800 beats per slice with the two-beat
bursts' overfetch. At 0.46 beats a cycle, 128 beats in flight cover a read
latency of 128 cycles without a stall.

The workload run serves every read after 128 cycles. Its four slices that mix
scales of 0.9 to 1.1 take 30,781 to 30,788 cycles, and three at the corner of
the set (every pass at scale 1.085 to 1.1 and roll 9.5 to 10 degrees), with the
next sets sent ahead, 30,777 to 30,793, with at most 16 fetch stalls a slice.
The two corner slices on kept sets take 31,166 and 31,190 cycles, because a
kept set is not prefetched and pass 0 is fetched after the latch (about 200
fetch stalls, first pixel at 255 cycles). The worst slice leaves 1,310 of the
1,780 cycles of margin.

Coordinate arithmetic
---------------------

Each layer L (L = 2 x eye + layer, 0 to 3) has nine 24-bit signed coefficients
a0 to a8. For the output pixel at column x (0 to 1,919) and slice-local line y
(0 to 7) the source position is

.. math::

   u = \frac{a_0 x + a_1 y + a_2}{a_6 x + a_7 y + a_8}, \qquad
   v = \frac{a_3 x + a_4 y + a_5}{a_6 x + a_7 y + a_8}

Transforms are given per slice in slice-local output coordinates, so line 0 of
every slice is y = 0.

==============  ===================  ===========  ==============================
coefficient     meaning              fraction     range
                                     bits
==============  ===================  ===========  ==============================
a0, a1, a3, a4  du/dx, du/dy,        16           -128 to +128
                dv/dx, dv/dy
a2, a5          u and v at (0, 0)    8            -32,768 to +32,768
a6, a7          dw/dx, dw/dy         24           -0.5 to +0.5
a8              w at (0, 0)          20           -8 to +8
==============  ===================  ===========  ==============================

The hardware works on three 32-bit two's complement terms, all sums taken
modulo 2^32:

- U = (a2 << 8) + a0 x + a1 y, with 16 fraction bits,
- V = (a5 << 8) + a3 x + a4 y, with 16 fraction bits,
- W = (a8 << 4) + a6 x + a7 y, with 24 fraction bits.

The coefficients of a projective layer must keep W between -128 and +128 (its
32-bit range) at every pixel of the pass.

The coordinate generators step these terms with additions only, which gives
exactly the values of the formulas. The constant parts (a2 << 8, a5 << 8,
a8 << 4) are held as 32-bit values in the active set, since a kept set is
advanced by adding 8 a1, 8 a4 and 8 a7 to them (see Transform sets).

Reciprocal
~~~~~~~~~~

A projective layer divides by W with one 18-bit reciprocal, from a seed table
and one Newton step, truncated. For W > 0 let p be the bit position of the
leading one of W (0 to 30).

1. Normalize: M = (W << 23) >> p, truncated, so that M is a 24-bit integer in
   [2^23, 2^24) and m = M / 2^23 lies in [1, 2).
2. Seed: i = M[22:15] and R0 = T[i], where
   T[i] = (2^21 + 513 + 2i) div (1026 + 4i), that is 2^20 / (513 + 2i) rounded
   half up. T[0] = 2,044 and T[255] = 1,025, so R0 is 11 bits and r0 = R0 / 2^11.
3. Newton step: E = (M x R0) >> 14, D = 2^21 - E, R = (R0 x D) >> 14.

R is an unsigned 18-bit value with r = R / 2^17 close to 1/m. Over every M its
relative error lies between -1.7e-5 and +1.0e-6.

Source address
~~~~~~~~~~~~~~

The source position is a signed 12.6 value (12 integer bits with the sign, 6
fraction bits, -2,048 to 2,047 + 63/64), obtained by floor (arithmetic shift):

- projective layer: u6 = (U x R) >>> (p + 3) and v6 = (V x R) >>> (p + 3),
  with U and V signed 32-bit and R unsigned, so the product is exact before
  the shift,
- affine layer (control bit AFFINE set): u6 = U >>> 10 and v6 = V >>> 10, with
  the same latency. W is not used.

A value outside the 12.6 range is clamped, and the pixel is then marked
out of range, which makes all four of its texels outside the layer. For a
projective layer a pixel with W <= 0 is marked out of range too, which never
happens in a served pass whose coefficients keep W in range (see Pass service).

Bilinear filter
---------------

From u6 and v6 the filter takes x0 = u6 >>> 6, fx = u6[5:0], y0 = v6 >>> 6 and
fy = v6[5:0], and reads the texels t00 = (x0, y0), t10 = (x0 + 1, y0),
t01 = (x0, y0 + 1) and t11 = (x0 + 1, y0 + 1). A texel (c, r) lies inside
layer L when 0 <= c < WIDTH and 0 <= r < HEIGHT of that layer. A texel outside
the layer, or of an out-of-range pixel, reads as transparent black (0). Each of
the four 8-bit channels is filtered alike:

.. code-block:: text

   h0  = t00 * (64 - fx) + t10 * fx
   h1  = t01 * (64 - fx) + t11 * fx
   out = (h0 * (64 - fy) + h1 * fy + 2048) >> 12

The constant 2048 rounds half up. The result never exceeds 255. Texels are
RGBA8 words with R in bits 7:0 and A in bits 31:24, and pixels leave in the same
format. The filter does not care what the channels mean.

Every pixel of a pass that is not served (see Pass service) and of a layer
marked stale is written as 0.

Source layout
-------------

Texel (c, r) of layer L is the 32-bit word at byte address
SRC_BASE[L] + r x SRC_PITCH[L] + 4c. SRC_BASE is a multiple of 64 bytes, and
SRC_PITCH is a multiple of 64 bytes and at least 4 x WIDTH rounded up to 64,
so that a two-group burst never leaves the row's pitch and never crosses a
4 KB boundary. WIDTH and HEIGHT are at most 2,047.

Texel window and banks
----------------------

Eight two-port SRAMs of 128 words x 64 bits (texel banks) hold a window of
sixteen 8-texel column groups, each with up to 16 rows. A word holds two
texels (the even column in bits 31:0). The window is a ring of 16 slots. A
texel (c, r) of column group g = c >> 3 held in slot s is at

- bank = {r[0], c[2:1]} (row parity and texel-pair class),
- word address = {r[3:1], s[3:0]},
- half = c[0].

A 2x2 footprint therefore always uses both row parities and at most two
adjacent pair classes, so it never conflicts with itself. Banks B and B + 4
hold the two row parities of one pair class.

Slots are allocated in pairs, in ring order, to the column groups of the
passes in the order in which the passes meet them. A pass that is served
fetches the groups gbase to gend (see Pass geometry), gbase even and gend odd,
into the slots sbase, sbase + 1 and so on (modulo 16), so group g of the pass
is in slot (sbase + g - gbase) mod 16. The fetcher allocates the next pair as
soon as two slots are free, across pass boundaries, and continues from the
last pass of a slice into pass 0 of the next slice when that pass is known
(see Prefetch). Whether the fetcher reads a pair that already lies wholly below
gfree when it reaches it (see Freeing), or a pair of a pass whose last pixel
has been issued, is free, since such data is never used.

Fetch order and rows
~~~~~~~~~~~~~~~~~~~~

Each pair (g, g + 1) is filled with one two-beat INCR read of 64 bytes for every
row from the lower of the two groups' first rows to the higher of their last
rows, in ascending row order, at SRC_BASE + r x SRC_PITCH + 32g. Disjoint
ranges are read with the rows between them (ranges 1,700 to 1,706 and 1,711 to
1,717 read rows 1,700 to 1,717). Beat 0 belongs to group g and beat 1 to
group g + 1. A beat is written into the banks only if its row lies in its own
group's row range, so a row that only the other group needs never overwrites a
live row of this one. A group whose row range is empty needs no read. A slot
counts as filled when every read of its pair has completed.

Freeing
~~~~~~~

A group is freed when no later pixel of its pass can read it. At the first
pixel of each block b from block 1 on, the lanes take lane 0's position there
(x = 32b, line 0) and lane 1's position at the last pixel of the block before
(x = 32b - 1, line 7, taken by lane 1 in cycle 15 of that line) and compute

    gmin(b) = ((min(u6(32b, 0), u6(32b - 1, 7)) - 8) >>> 9) & ~1

The limit gfree starts at gbase for each pass and only grows: from the first
pixel of line 0 of block b on, gfree = max(gfree, gmin(b)), and every pair of
the current pass below gfree is freed. Block 0 frees nothing beyond gbase. The
u6 values are the lanes' own, clamped to 12.6. The last pixel of a pass frees
every remaining slot of the pass.

gmin(b) is the pair-aligned group of the leftmost column that block b or any
later block can read, with a margin of 8/64 texel. Along an output line u is a
ratio of two affine functions of x with W > 0, so it is monotonic, and in a
served pass it grows along every line (rule 3 of Pass service). Down a column
it is monotonic as well. Every pixel of block b and later therefore has u at least
min(u(32b, 0), u(32b - 1, 7)), up to the error of the reciprocal, which is
about 2/64 texel at u = 2,047 and lies within the margin. The groups below
gmin(b) are read only by block b - 1 and earlier, which have issued by the
time block b starts.

Freeing at line 0 gives the window its lead. A pair freed at the start of
block b is refilled for groups that block b + 2 first reads about 270 cycles
later. At scale 1.1 and roll 10 degrees the refill is about 13 two-beat reads,
whose last beat arrives 128 cycles of latency plus about 26 beats after the
first request, in time for the lanes.

Reads from the window
~~~~~~~~~~~~~~~~~~~~~

For a texel (c, r) inside the layer of a served pass, with g = c >> 3 and
gfree the freeing limit of the pixel's block (gbase in block 0):

1. g < max(gbase, gfree), g > gend or g >= gfree + 16: the texel is a read
   miss.
2. Otherwise, if the slot of g does not yet hold group g of this pass, or is
   not yet filled, both lanes stall until it is.
3. Otherwise, if r lies outside the group's row range, the texel is a read
   miss; else the texel is read from the bank.

A read miss reads as 0 and sets the slice's READ_MISS status bit, so a numeric
slip never hangs the block. In a served pass of the workload set no read misses
occur. The fetcher never writes a word of a filled slot, so a fetch write and a
filter read never meet on one bank word.

Pass geometry
-------------

Before a pass runs, the footprint unit evaluates its transform at eight points,
x in {0, 64, 1856, 1919} and y in {0, 7}, with exactly the arithmetic of the
source address but without the 12.6 clamp. Each point gives u6 and v6 as signed
24-bit values (saturating, with a flag). The geometry of the pass is derived
from these points with a margin M = 8 (8/64 texel) at every edge, which covers
the difference between the corner arithmetic and any pixel's own reciprocal.

Pass service
~~~~~~~~~~~~

A pass is served when all of these hold:

1. Projective layers: W >= WMIN << 8 at the four corners (0, 0), (1919, 0),
   (0, 7) and (1919, 7). W is affine over the pass and never wraps (see
   Coordinate arithmetic), so it is then positive everywhere in it.
2. No point saturates. A point with W <= 0 counts as saturated.
3. u grows along both edge lines (u(1919, y) > u(0, y) for y = 0 and 7), and v
   grows down both side lines (v(x, 7) > v(x, 0) for x = 0 and 1919).
4. The slopes of the top and bottom edges are within -2 and +2, both included
   (see Rows).
5. The pairs needed by two consecutive blocks at either end of the pass fit in
   the ring: for the columns from floor(min(u(xa, 0), u(xa, 7)) - M) to
   floor(max(u(xb, 0), u(xb, 7)) + M) + 1, with (xa, xb) = (0, 64) and
   (1856, 1919), the groups of those columns rounded out to pairs number at
   most 16. These columns are not clamped to the layer. The lanes hold at most two blocks' groups at a time, and the
   widest blocks of a pass lie at one of its ends, because the magnitude of du/dx falls
   with w along a line.
6. The row ranges of groups gbase and gend (after clamping, see Group range)
   pass the row check below. A pass with an empty group range passes.
7. The layer is not stale.

A pass that fails one of the rules 1 to 6 is written as transparent black,
fetches nothing and sets its layer's bit in the LAYER_REJECT status. A stale
layer's pass is written and skipped alike but sets only LAYER_STALE. In the
workload set every pass is served.

Group range
~~~~~~~~~~~

gfirst = ((min(u6(0, 0), u6(0, 7)) - M) >>> 6) >>> 3 and
glast = (((max(u6(1919, 0), u6(1919, 7)) + M) >>> 6) + 1) >>> 3. gfirst is
raised to at least 0 and glast lowered to at most (WIDTH - 1) >> 3. Then gbase = gfirst & ~1 and gend = glast | 1. A pass
whose range is empty after clamping (WIDTH = 0 or the pass lies wholly beside
the layer) fetches nothing and reads only outside texels.

Rows
~~~~

The top edge of the band is the line through the images of (0, 0) and
(1919, 0), and the bottom edge the line through (0, 7) and (1919, 7). For
each edge with end images (uA, vA) and (uB, vB) the slope is

    s = sign(vB - vA) x ((abs(vB - vA) << 16) div (uB - uA))

with 16 fraction bits, truncated toward zero. A group g needs the columns 8g - 1
to 8g + 8, so at its two ends the edge is at

    A(g) = (vA << 16) + (64 (8g - 1) - uA) x s,    B(g) = A(g) + 576 s

in 22 fraction bits, exactly (the fetcher steps A by 512 s from group to
group). With Atop, Btop from the top edge and Abot, Bbot from the bottom edge,

- T = min(Atop, Btop) - (M << 16) and Bt = max(Abot, Bbot) + (M << 16),
- the row range is rlo = T >>> 22 to rhi = (Bt >>> 22) + 1,
- the row check passes when ((Bt - T) >>> 22) + 3 <= 16.

Because Bt - T is linear in g, a check that passes at the first and last groups
passes for every group, and then rhi - rlo + 1 <= 16. The fetched rows are
rlo to rhi clamped to 0 and HEIGHT - 1 (empty if nothing remains).

Transform sets
--------------

Words on the tf port carry a layer, a coefficient index and a value (Moonfish-LSR
interface). A word with an index above 8 is ignored altogether. Each layer has a pending set of nine coefficients with nine arrival
flags, and an active set that the lanes use. A word sets its coefficient and its
flag. When a word arrives for a layer whose nine flags are all set, the flags
are cleared first, so a partly replaced set counts as incomplete and a matrix
made of two poses is never latched.

At slice start, for each layer:

- all nine flags set: the active set is loaded from the pending set and the
  flags are cleared;
- otherwise, if the previous slice ran and slice_index is the previous index
  plus one (modulo 256): the layer keeps its set, advanced by eight lines
  (a2 << 8 += 8 a1, a5 << 8 += 8 a4, a8 << 4 += 8 a7, modulo 2^32), so that the
  same pose gives the next eight source lines, and LAYER_KEPT is set;
- otherwise the layer is stale: it is written as transparent black and
  LAYER_STALE is set. A stale layer stays stale, whatever the slice index,
  until a complete set is latched.

After a reset the active sets are zero and no previous slice exists, so a
layer needs a complete set before it is drawn.

Slice sequence
--------------

slice_start, when the block is idle, starts a slice: the transform sets are
latched, the setup image in the core becomes the active setup, and the four
passes run in order. A slice_start while a slice runs latches nothing, starts
nothing and sets OVERRUN in the status of the running slice. The slice ends with
the write response of its last burst. Then wr_slice_done is high for one cycle,
and the status and counters of the slice are offered to the ring.

Lane geometry and issue
~~~~~~~~~~~~~~~~~~~~~~~

A pass is processed in 60 blocks of 32 x 8 pixels, left to right. Each block is
traversed line by line, 16 cycles a line and 128 cycles a block. Both lanes work
on the same line: in cycle t (0 to 15) of a line, lane 0 takes pixel
32b + 8(t >> 2) + (t & 3) and lane 1 the pixel four to its right. At scale 0.9
to 1.1 and roll within 10 degrees the two positions are 3.5 to 4.4 texels apart,
so their footprints use disjoint pair classes and never meet in a bank. For a
projective layer the scale that counts is the local one at every pixel of the
pass, so a pose of nominal scale 1.1 with w falling to 0.97 across the pass
already leaves the workload set and can conflict.

A pixel pair is issued when all its texels can be read. If the two lanes need
different words of one bank, the pair is issued in two cycles, lane 0 first,
and the next pair is issued aligned again, so a conflict costs one cycle.
Texels outside the layer and texels of groups outside the window take no bank,
but a texel that misses by row takes its bank in the conflict check.

Writer
~~~~~~

The writer stages one block in two 64 x 64 SRAMs: pixels with x[2] = 0 (lane 0)
in one, x[2] = 1 (lane 1) in the other, two horizontally adjacent pixels a word.
As soon as a block line is complete it is sent as one eight-beat INCR burst of
128 bytes (beat n holds pixels 4n to 4n + 3, pixel 4n in bits 31:0) to

    WR_BASE + (slice_index[0] x 32 + 8P + j) x WR_PITCH + 128b

for pass P, line j and block b. The slice buffer therefore holds two slices of
32 lines, alternating with the slice index, and the display controller reads a
slice after its wr_slice_done. Within a slice the bursts go pass by pass,
blocks left to right, lines top to bottom. Raster order inside a slice would
need 61,440 bytes of staging per pass instead of 2 KB. WR_BASE and WR_PITCH
are multiples of 128 bytes, so no burst crosses 4 KB.

A block line's staging is reserved when the lanes issue its first pixel pair
and released when its burst has been read out. If line j of the previous block
is still reserved when the lanes reach line j, the lanes stall (write
back-pressure). The next block reaches line j about 110 cycles after line j was
sent.

Prefetch
~~~~~~~~

When the fetcher has issued every read of the last pass of a slice (or is idle)
and layer 0's pending set is complete, the footprint unit evaluates pass 0 of
the next slice from the pending set and the pending setup, and the fetcher
fills its first groups, as far as the ring allows. If layer 0's pending set or
the setup in the core changes afterwards, the prefetch is discarded. Every
COMMIT that reaches the core and every transform word for layer 0 counts as a
change, even one that leaves the values as they were. The fetcher first issues
the remaining reads of the pair that it has started, also when they wait for
read credits or a slice_start comes meanwhile, and their data is dropped as
well. Then the reads in flight are received and dropped, the slots are freed
and pass 0 is fetched again. A redo takes up to about 400 cycles (the reads in
flight, 16 slots of about 13 rows, and the latency of the first new read). For
the texels to be resident, the pose predictor must complete layer 0's set at
least 400 cycles before slice_start, and the previous slice must have ended at
least 400 cycles before slice_start, because its last pass holds the ring
until its last pixel. If layer 0's set is not complete at slice start, pass 0
is evaluated and fetched after the latch.

Pipeline to the first filtered pixel
------------------------------------

=====================================================  ======  =========
stage                                                  cycles  cycle end
=====================================================  ======  =========
slice_start input register                             1       1
transform sets latched                                 1       2
lane terms loaded from the active set                  1       3
W leading-one position                                 1       4
W shifted to the mantissa                              1       5
seed table                                             1       6
M x R0                                                 2       8
R0 x (2 - M x R0), truncated to 18 bits                2       10
U x R, V x R (R's Booth digits a cycle ahead)          3       13
scaled to 12.6 and clamped                             1       14
pixel queue (arrival register, head)                   2       16
window slot, bank and word address                     1       17
conflict and fill check to hold enables                1       18
SRAM address register at the macro pins                1       19
SRAM read and capture                                  1       20
crossbar select                                        1       21
horizontal interpolation                               2       23
vertical interpolation and rounding                    2       25
=====================================================  ======  =========

The first filtered pixel is the first valid output of lane 0's filter in the
slice. first_pixel_cycles counts the clock edges from the edge that samples
slice_start to the edge that registers that output, 25 when pass 0 is served
and its first groups are filled, against the limit of 26. The first write
request (wr_awvalid for block 0, line 0) follows 17 cycles later when that line
has no conflict or stall.

Clocks, resets and modes
------------------------

=========  ========  =============  =========  ==========================
clock      port      func           shift      uncertainty setup / hold
=========  ========  =============  =========  ==========================
clk        clk       888 ps         10 ns      3% of the period / 8 ps
ring_clk   ring_clk  10 ns, async   10 ns      3% of the period / 8 ps
=========  ========  =============  =========  ==========================

The modes are func and shift (scan_en = 1, test_mode = 1, shift at 100 MHz).
rst_n resets the clk domain and ring_rst_n the ring_clk domain. Each is asserted
asynchronously and released through a two-stage reset synchronizer of its own
domain built from DFFASRHQNx1, which has no scan twin, so those four flops stay
out of the scan chains. test_mode takes the synchronizer's output from the port
directly. All other flops are scan flops with synchronous reset, since no ASAP7
scan flop has an asynchronous reset. The core chains are clocked by clk and the
ring chain by ring_clk.

Clock gates (ICGx2 behind the lsr_clock_gate wrapper) stop each lane, the
footprint unit, the fetcher and the writer when idle. Their enable is the
unit's enable OR the unit's reset OR test_mode, so the synchronous resets act
behind them, and the synchronized reset lasts at least two cycles. More gates
of the same kind hold registers that load rarely: the transform sets, the setup
images, the pixel queue's entries and the filters' weights.

The synchronized core reset reaches the units through one register per unit,
so each unit leaves reset one cycle after the synchronizer, and no reset net
spans the die. The valid and ready outputs, tf_ready and wr_slice_done are
gated by the synchronizer's output itself, so they fall as soon as rst_n
does.

rst_n is the ARESETn of both AXI ports, as AXI requires, so no transaction
survives it. Every valid and ready output is forced low by the asynchronously
asserted reset. A slice cut by rst_n is not completed and gives no
wr_slice_done. The ring side keeps its registers through rst_n and offers its
committed setup again when the core leaves reset, so after rst_n alone the core
runs on the last committed setup. After ring_rst_n alone the ring registers
return to their reset values and are offered to the core, which uses them from
the next slice start. The transform sets, flags and status of the core are
reset by rst_n only.

Setup crossing
~~~~~~~~~~~~~~

Ring registers are written one byte a frame into a shadow image. A write to
COMMIT copies the shadow image into the committed image, which the ring side
offers to the core by a four-phase handshake (request and acknowledge levels,
each through a two-flop synchronizer). The core copies the image while the
request is high and acknowledges; the copy becomes the active setup at the next
slice start. Every offer, including the one after either reset, comes from the
committed image, so a setup that was half written when a reset came never takes
effect. Each reset reaches the other end through a synchronizer of that end's
domain. The status of each finished slice crosses the other way by the same
scheme.

Floorplan
---------

The core is a rectangle 1.5 times as wide as high, sized for 52% utilization of
standard cells and macros after synthesis (derived in Physical design). Data
flows from west to east:

================  =================================================================
region            contents
================  =================================================================
west strip        AXI read port, fetcher
west-centre       texel banks: four facing pairs (left bank MY, right bank R0, pins
                  into a shared channel of about 12 um with the bank registers),
                  in two columns of two pairs with the arbiter and crossbar in an
                  aisle of about 25 um
north-centre      transform registers, coordinate generators, footprint unit
centre            bilinear filters
east              writer, two staging SRAMs stacked at the east edge, R0, pins west
south             ring node, crossings, counters, scan ports
================  =================================================================

Each facing pair holds banks B and B + 4, the two row parities of one pair
class, which are never written in the same cycle and share one set of
write-data registers. Whole words are written, so wmask is tied high.

Signals use M2 to M7. One third of the M7 tracks is kept free of all block
metal for the SoC's display and camera buses, in vertical bands of 6 um in every
18 um across the whole width, with the M7 power straps between the bands so
that the M8 and M9 mesh lands near every cell and macro. M1 and M2 carry the
follow-pins, M5 and M6 straps (M5 over the SRAMs reaches their M4 pins), and the
block's supply pins are on M9. Static IR drop stays within 3% on each rail with
2 mW per SRAM.

Physical design
---------------

The core is sized from the synthesized netlist. In run 03 (commit c26b50d) the
standard cells took 13,238 um2 and the ten macros 2,715 um2, so at 52% the core
needs 30,680 um2. At 1.5:1 with a 2.16 um margin to the die edge for the pins,
that gives a die of 219.9 x 146.6 um and a core of 215.6 x 142.3 um. The plan's
estimate of 163 x 109 um assumed about 46,000 cells. The synthesized design has
about 94,000, of which 17,900 are flops, so the die is twice the plan's area.

The texel banks form two columns of two facing pairs in the west half, with
channels of about 12 um between the banks of a pair and an aisle of about 25 um
between the columns. The staging SRAMs stand at the east edge. A row beside
a macro that would be too short for a tap is blocked (this floorplan has none).

The M7 track pitch on this die gives 12 bands of 6.144 um (96 tracks) every
18.30 um, which keeps 1,152 of the 3,436 M7 tracks (33.5%) free of block metal.
Each pitch between bands carries one VDD and one VSS strap on M7, which take
the M8 and M9 mesh down to M6 and M5. The strips between the core's edges
and the outer bands get one pair each as well; without the east one, the
writer's staging SRAMs drew their supply over M5 and M6 from 10 um away. The block's supply pins are on M9.

Scan chains are stitched after global placement, by location within each
clock domain, before detailed placement and its setup repair: seven clk chains of 2,443 or 2,444 flops and one ring_clk chain of
801, with their ports on the south edge. The two stages of every handshake
synchronizer stay next to each other in their chain, so no chain ends on a
first stage. Once the clock tree is built, each chain keeps its flops but
visits them leaf by leaf, so that neighbours in a chain share a clock buffer
and need few hold buffers in shift mode.

The clock tree is built by OpenROAD with leaf clusters of at most 16 flops
within 30 um, with the clock wires estimated on M5. Global routing keeps the
tree's upper nets on M4 to M6 but routes the leaf nets, which reach the
registers' pins, as signal nets (in run 10, 95% of the leaf nets' guide
boxes lie on M1 to M3). The
SRAMs' clock pins are taken off the clock nets before the tree is built, so
that the builder does not give them a macro tree of their own, and each SRAM
then gets a buffer driven from the parent of the register leaf nearest its
pins. Leaves whose registers spread over more than 40 um are split into groups
of 25 um, each with its own copy of the leaf buffer.

The tree builder clusters registers without regard to the macros, so a leaf
can have its buffer on one side of a texel bank and some registers on the
other, and its wire then goes round the bank (run 09: 100.8 ps of clock-pin
slew at TT, against 60 ps). A clock slew stage after the tree and its
repairs routes the block globally, reads every register's clock-pin slew on
that estimate at SS, and moves each register over 60 ps (about 55 ps at TT)
to the nearest leaf buffer of the same gate on its side of every macro,
within 20 um and no farther than its own buffer, whose registers all read
under 50 ps and which then has at most 20; a register with no such leaf gets
a new leaf buffer beside it, driven from its old buffer's input. The ECO on
the routed layout does the same on the extracted wires.

Sign-off holds every register on a port path within 5% of the period
(44.4 ps) of their mean clock arrival. The tf_data registers stand along the
north edge, 55 um from the nearest branch of the register tree, and their
long leaves made them the latest port registers: 48.1 ps after the mean in
run 18 and 58.8 ps in run 19. The same two stages therefore mend the port
registers' arrival (``flow/port_clock.tcl``). A port register later than a
bound moves to the nearest on-time leaf of its tree within 20 um. Where
there is none, its leaf buffer is driven one level higher up if every
register of the leaf then lands near the mean, or else the late registers
get a leaf buffer of their own on the old leaf's input. An early port
register costs as much as a late one, because its input path then needs
hold delay that setup cannot spare, so a lift may land at most 10 ps
(clock slew stage) or 15 ps (ECO) before the mean. The bound is 20 ps on the
router's estimate and 30 ps on the extracted wires, since the estimate read
the north edge's registers about 27 ps early in run 19 and the ECO sees the
wires that sign-off reads. Note that the ECO times a lift on its own
estimate of the new leaf's wire, which can be wrong by tens of ps. In run 22
a lifted leaf of four tf_data registers read about 12.8 ps early on that
estimate and 36.3 ps early in sign-off, still within the 44.4 ps bound.

Repair before detailed routing works on the global router's estimate, which
misjudges two kinds of hold endpoints. We measured every endpoint within 60 ps
of a hold miss on run 10 twice, on a global route of the netlist that went
into detailed routing and on that netlist's extracted wires. Behind the input
ports, hold at FF came out up to 19.9 ps worse routed (11.3 ps at the median,
over 312 endpoints), and up to 15.9 ps worse at SS. The routed clock reaches
the port registers up to 18 ps later against the mean arrival that the port
delays count from. At the register files' inputs, 95% of the 716 pins moved by
10 ps or less, and the pins that missed routed had lost 6.5 ps against the
flow's own estimate. Other registers moved by 0.7 ps at the median. The
routing stage therefore repairs hold with 20 ps more hold uncertainty at the
clock pins of the registers that input ports reach and 10 ps more at the
register files' clock pins. The pin's figure replaces its clock's, so the
same stage keeps the clock's setup uncertainty there, and it drops both
before it reports its figures.

After detailed routing three stages work on the routed database, each timed
on extracted wires. The timing ECO repairs hold, slew and capacitance with
both corners loaded and routes only the nets it changed, with every other
net held as special wiring, and checks that no untouched wire moved. Its
repair can only estimate the nets it changes. The setup and hold recovery
then reads the ECO's own extraction: cells of setup paths under 5 ps at SS
go one Vt faster where no hold slack at FF falls below 3 ps, and cells of
hold paths under 3 ps at FF, the launching register included, go one Vt
slower where setup keeps its 5 ps. The leakage stage last moves every cell it
can to a higher Vt while every endpoint keeps 10 ps of setup at SS and 3 ps
of hold at FF and TT, or what it had if that was less, and keeps the clock
network's cells. ASAP7's Vt variants of a cell
share its footprint and pins (the leakage stage checks every pair in use),
so these two stages move no wire and the ECO's extraction still holds.

Size by unit
~~~~~~~~~~~~

The block is planned at 100,000 cells, the size set by sign-off's locked
limits, and sign-off lets synthesis hold up to 1.5 times that. The plan had
estimated about 46,000 cells for its floorplan (the requirements speak of about
50,000) as one figure for the whole block. Per-unit estimates were not made, so
the tables below have no plan column. At LANES = 2, the smallest lane count
that the bank map accepts, run 18's synthesis gives 93,920 standard cells with
13,281.4 um2 of cell area, twice the plan. In the same run's scan stage, 18,004
of the 18,008 flops become scan flops, and the other four are the reset
synchronizers' DFFASRHQNx1.

The tables were generated by scripts/unit_size.tcl from the synthesized
netlist of run 18, which synthesized the RTL at commit 56033bc (rtl/ has not
changed since). Areas are those of the slow corner liberty, and the totals
agree with the flow's synthesis report. In the flat netlist the flops, clock
gates and macros keep their instance paths, but the 75,833 cells that ABC maps
have generated names. We walk back from the registers and count each such cell
with the unit that takes most of its fan-out, so a unit's figure holds the
logic in front of its registers, including logic that reads the registers of
another unit. Of these cells, 1,102 drive more than one unit and go with the
majority. The 152 cells that drive only ports go with the unit behind all
their inputs, or else with the top level. The script stops with an error when
the netlist has no unit prefixes or when its sums differ from the synthesis
report.

.. Written by scripts/unit_size.tcl from 1_synth.odb

=================  ======================================================  ======  ======  ========  ======  ===========
unit               contents                                                cells   flops   area um2  share   SRAM macros
=================  ======================================================  ======  ======  ========  ======  ===========
u_lanes            pixel queue, address stages, banks, crossbars, filters  26,098  5,548   3,897.9   29.3%   8
u_fetch            tile fetcher and footprint unit                         22,388  4,028   3,051.5   23.0%
u_lane0            coordinate generator, lane 0                            14,150  1,778   1,887.1   14.2%
u_lane1            coordinate generator, lane 1                            13,887  1,742   1,878.1   14.1%
u_transform_regs   transform port and coefficient sets                     7,643   2,324   1,184.5   8.9%
u_writer           writer and staging                                      3,985   879     521.9     3.9%    2
u_ring_node        ring node, shadow and committed setup                   3,115   681     418.7     3.2%
u_perf             status flags and counters                               796     198     111.4     0.8%
u_slice_ctrl       slice sequencing and active setup                       775     358     141.1     1.1%
u_setup_cdc        setup crossing into the core                            728     340     132.5     1.0%
u_status_cdc       status crossing to the ring                             255     117     45.8      0.3%
u_core_reset_sync  core reset synchronizer                                 2       2       0.8       0.0%
u_ring_reset_sync  ring reset synchronizer                                 2       2       0.8       0.0%
(top level)        unit resets, tie cells, port gates                      96      11      9.4       0.1%
total                                                                      93,920  18,008  13,281.4  100.0%  10
=================  ======================================================  ======  ======  ========  ======  ===========

The two largest units split into these parts:

.. Written by scripts/unit_size.tcl from 1_synth.odb

=============================  ==============================  ======  =====  ========  =====  ===========
part                           contents                        cells   flops  area um2  share  SRAM macros
=============================  ==============================  ======  =====  ========  =====  ===========
u_lanes.g_lane[l].g_filter[g]  bilinear filters, two per lane  14,581  1,396  1,921.2   14.5%
u_lanes.u_queue                pixel queue                     5,443   2,561  1,066.8   8.0%
u_lanes.g_lane[l].u_crossbar   texel crossbars                 2,393   378    335.5     2.5%
u_lanes.u_texel_banks          bank registers                  1,583   841    285.7     2.2%   8
u_lanes.g_address[l]           address stages                  1,519   232    207.9     1.6%
u_lanes, other                 window view, limit, arbiter     579     140    80.8      0.6%
u_fetch.u_footprint            footprint unit                  13,849  2,228  1,894.7   14.3%
u_fetch, other                 fetcher                         8,539   1,800  1,156.8   8.7%
=============================  ==============================  ======  =====  ========  =====  ===========

The two coordinate generators together take 28,037 cells (28.3% of the cell
area). Each lane steps its U, V and W terms in three term steppers of 317 flops
each, because a pixel that starts a group, line, block or pass adds a prepared
increment to a prepared origin, which keeps every select out of the way of the
32-bit adders at 888 ps. Each lane also has two 32 x 17 multipliers for U x R
and V x R and a reciprocal of its own with the 256-entry seed table and two
products. Over both lanes the term steppers take 8,891 cells, the multipliers
7,863 and the reciprocals 5,885 (register groups below).

The four bilinear filters (one per lane and channel pair) take 14,581 cells.
Each picks its eight texel bytes from all sixteen bank halves by one-hot
selects and forms every weighted sum from seven shifted terms in carry-save
form. Each also keeps its own copies of the weights, which limits their fanout
to two channels. The footprint unit (13,849 cells) carries its own reciprocal,
a 32 x 18 multiplier used in two passes, a sequential divider and a 48-bit
accumulator, and picks its coefficients from five sets, the pending set of
layer 0 and the four active sets.

The register groups count the flops by register name. A group's cells are its
flops and the logic whose every load lies in the same group. Logic that feeds
several groups, ports or macros is counted once, in the last row.

.. Written by scripts/unit_size.tcl from 1_synth.odb

=========================================  ======  ======  ========
registers                                  flops   cells   area um2
=========================================  ======  ======  ========
pixel queue entries                        2,055   2,112   601.7
pixel queue arrival, head and layer sizes  506     2,928   422.2
texel bank read capture                    512     512     149.3
texel bank write and address registers     329     736     121.6
bilinear filters                           1,396   14,562  1,918.8
texel crossbars                            378     2,393   335.5
address stages and issue control           372     1,948   276.7
footprint unit                             2,228   13,767  1,890.0
fetcher R register and bank write data     529     891     178.1
window slot table                          494     1,768   272.3
fetcher, other                             777     5,459   681.5
lane 1 copies of lane 0 registers          455     2,415   312.2
term steppers                              1,518   8,891   1,201.6
U x R and V x R multipliers                596     7,863   1,140.4
lane reciprocals                           673     5,885   799.8
coordinate generators, other               278     1,878   249.5
active transform sets                      960     4,505   574.1
pending transform sets                     864     888     253.0
advanced sets, input register, flags       500     1,823   318.3
setup images                               1,304   3,543   577.6
writer                                     879     3,654   506.6
status snapshot, counters, crossing        315     1,039   156.3
other registers                            90      895     106.3
shared logic and clock gates               0       3,565   238.1
total                                      18,008  93,920  13,281.4
=========================================  ======  ======  ========

The largest single register is the pixel queue's store of 15 entries of 137
bits. Each pair is stored in the form the queue head needs (groups, slots,
inside flags and freeing values) rather than as its raw coordinates. Beside
the store, the queue holds lane 1's freeing value from the last pair of line 7
until the first pair of the next block, which frees the block's slots from
line 0. The transform unit holds 2,324 flops, which are four active sets of
240 bits, four pending sets of nine 24-bit coefficients and the advanced
constants of every layer. The 326 bits of setup are held four times, in the
ring's shadow and committed images, in the core's copy and in the active
setup. A fetched beat passes three 256-bit registers on its way to the banks
(the R register, the bank write data and the write registers at the macro
pins), and the banks' read data is captured beside them in 512 flops.

Lane 1 repeats registers of lane 0 that serve no function of their own. Both
generators take the same inputs, reset and clock enable, so lane 1's order
counters, credits and valid pipeline, and its term steppers' pass coefficients
and steps (next_start, next_x, next_y, step_x and step_y), always hold lane
0's values. A comparison added to a local copy of the bench found them equal
in every cycle of the workload, tf_protocol, reset_core and edges cases, and
the same comparison reports lane 1's origin registers, which do differ. It was
run on the RTL of commit 1e7f4fe and has not been repeated at commit 56033bc,
whose changes leave the coordinate generators' RTL as it was. Taking these
values from lane 0 would recover 455 flops and 2,415 cells, or 312.2 um2 (2.4%
of the cell area). The RTL is frozen, so this is area to recover after
release. Other copies in the block are there for timing or placement and are
not counted as recoverable, for example the unit reset registers, the port
copy of slice_end, the writer's eight copies of the W valid flag, the filters'
weights and the pixel queue's layer sizes.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1e7f4fe, with the die of 219.9 x 146.6 um
(32,246 um2) derived above. An RTL change after the freeze needs a reason from
a report, a review finding or a failing test.

Slice signature (release 1.1)
-----------------------------

Release 1.1 adds SLICE_CRC, a CRC-32 of every W beat of a slice, so that
silicon validation and an in-field self-test can check a whole slice
against a known image by reading four status bytes over the ring. Its rules
are in the interface description (Status registers, Slice signature). It is
made as a functional ECO on release 1.0's final database: release 1.0's RTL,
constraints and flow stay as they are and still build release 1.0, and the
change is a patch on a copy of the RTL, bench and model (``eco/``) and a
script on that database.

Function
~~~~~~~~

The writer keeps a 32-bit register crc_q on its gated clock. In a cycle
with a W handshake (the port register's valid copy and wr_wready) it takes
the CRC of its old value and the 128 bits of the W port register, which is
exactly what the port shows in that cycle. The step is linear over GF(2),
so every next bit is the XOR of a fixed set of the 160 inputs. The sets
hold 70 to 89 terms (2,550 in all), which synthesis builds as trees of at
most seven levels of two-input XOR. wr_wready only selects between the
stepped and the held value, since it arrives 355 ps after the clock.

The writer's clock gate is closed between slices, for over 1,300 cycles at
the panel cadence, so the register cannot be reloaded when the next slice
is latched. It is reloaded with 0xFFFFFFFF at the slice end edge instead,
the edge at which lsr_perf takes the snapshot, and by the core reset. That
edge is the one after the last write response's handshake, and the gate is
open there because busy_q still counts the response that was outstanding
one cycle before. Two assertions on the free-running clock hold both facts:
the gate is open at slice_end, and no W handshake meets it (AXI sends every
beat before its burst's response).

lsr_perf stores the complemented value in bits 143:112 of its snapshot,
which the status crossing (u_status_cdc, widened from 112 to 144 bits, same
handshake) takes to ring_clk. The ring node reads those bytes at 8F to 92,
one address above their place in the image because STATUS_SEQ keeps 8E.

Structure and size
~~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL with the release's settings gives 94,977 cells
and 13,440.4 um2 of cell area, against 93,843 and 13,256.9 um2 for release
1.0 (+1,134 cells, +183.5 um2). Synthesis rebuilds the whole netlist, so the
difference mixes the change with other choices of the mapper. The change
itself is what the ECO copies: the fan-in cones of the registers that are
new or whose next state changed.

=====================  =========================  ==========  =============
group                  registers                  clock       flops
=====================  =========================  ==========  =============
signature              u_writer.crc_q             writer's    32 new
                                                  gated clk
snapshot               u_perf.status[143:112]     clk         32 new
crossing               u_status_cdc.dst_data      ring_clk,   32 new
                       [143:112]                  its gate
read-back              u_ring_node.out_q          ring_clk    8 changed
=====================  =========================  ==========  =============

Every other register keeps its name and its next-state function, and no
clock gate is added or changed. The sign-off equivalence check compares the
final netlist register by register with the patched synthesis.

The ECO copies the cones of the first three groups (1,365 cells) but not
that of the read-back. Synthesis of the patched RTL builds the ring node's
read multiplexer anew (1,161 cells against the release's 640), and copying
it would have replaced the release's multiplexer whole. We patch the
release's multiplexer instead, in 43 kit cells (``eco/slice_crc_read.v``).
In release 1.0 the addresses 8F to 92 read 0, so each bit of out_q's next
value becomes the release's next value ORed with the addressed signature
byte, while a register read of one of those addresses is under way and
the ring is out of reset. The byte is selected by address bits 1:0 alone,
which differ across the four addresses. The netlist stage compares every
output of the patch with the patched synthesis's next-state function on
65,536 random patterns before it uses it, and sign-off's equivalence check
proves it.

An existing net that the patch gives more than one new load gets a buffer
of its own (a tap) that drives those loads, so that the net gains a single
load. On release 1.0's database there are 52 taps for 193 new loads, most
of them on the W data nets. The CRC network's gates start at LVT, since
the release's synthesis maps at RVT and relies on its later repair stages,
which the new cells skip. Leakage recovery returns those with slack.

=====================  ======================================================
cells added            1,577: 96 flops, 1,365 copied gates, 43 read-back
                       cells, 52 taps, 21 leaf clock buffers
cells removed, moved   none
nets changed           1,898 by the netlist stage, 2,002 after the first
                       routing round
utilization            59.4% before, 60.2% after
=====================  ======================================================

These are run 16's figures, before repair after routing.

Timing
~~~~~~

The data path leaves a W port register, runs through the XOR trees and the
hold multiplexer into crc_q, and must fit in the 888 ps period less 27 ps
of setup uncertainty. The plan's figure of about 350 ps took kit delays
with light loads, and the routed ECO on release 1.0's database showed the
real costs at SS. A W data register with its own loads and up to five new
XOR inputs drives about 22 fF with 350 ps of slew, for 224 ps of clock to
output, and each of the seven RVT XOR levels took 80 to 165 ps, so the
worst CRC path missed by 189 ps (run 14). Two changes bring it inside the
period. A tap buffer takes the new loads of every existing net that gains
more than one, so a W data net gains a single load, and the CRC gates
start at LVT, where an XOR level takes 40 to 100 ps. On the placed ECO
with estimated wires the worst CRC path then reads +47 ps (run 15), and
the routed ECO meets setup at SS with the rest of the block (its run
record gives the figure).

The enable path starts at wr_wready, whose input delay is 355 ps, and
passes an AND gate and the 32 multiplexers' selects, which leaves it over
450 ps.

The port registers see the change too. Each of the 128 W data nets and the
W valid copy gains one load, and wr_wready gains the enable's load, so
these nets are rerouted. The W data registers capture from wr_wready,
which is an input-port hold path at FF, the class that moved most from the
estimate to the routed wires in release 1.0 (up to 19.9 ps, Physical
design). Repair after routing may therefore work on every path whose slack
the ECO moved, same-footprint Vt swaps first.

Placement, drop and scan
~~~~~~~~~~~~~~~~~~~~~~~~

No existing cell moves. New cells take free sites near their sinks and
sources, fill is removed where they go, and every old cell stays locked
while they are legalized.

Only the changed nets are routed, every other wire held, by the release's
ECO routing session. A held wire must not cross a new cell's own M1 or M2
(flops have internal M2), because the router checks neither held wires
nor cell metal against the other, so held nets within a spacing of that
metal or of a new pin are routed again as well. The routing then runs in
rounds of ten passes, and the held nets that a round's violations name
(new pins under held M2 wires that the router cannot move) are routed
again in the next. A new load of an input port goes on the output of the
port's buffer, so that every port still meets a buffer first. The worst drop of release 1.0 is 2.96% of the
supply at the staging SRAMs on the east edge, 0.28 mV under the 3% limit,
fed by the last M7 pair. The CRC logic draws about 1 mW (1.4 mA), which
would add about 1 mV there, so it is kept west of the last M7 band, where
other straps feed it, and sign-off's drop is run on the placed ECO before
it is routed. The snapshot bits go beside lsr_perf and the crossing bits
beside u_status_cdc.

Every new flop gets a new leaf clock buffer driven from the input net of an
existing leaf buffer of its clock gate, so that no existing register's
clock wire changes. The buffers are placed once the flops stand, one for
each group of up to eight flops within 20 um (width plus height), which
keeps the clock pins under the 60 ps slew bound on the routed wires.
Leaves of 16 flops over 30 um, grouped before the flops were spread,
reached 78 ps, and the release's repair then moved the flops onto existing
leaves (run 15). The new flops join the chains of their clock. The 64
new clk flops take the clk chains from 17,103 to 17,167 flops, which the
chains share as 2,452 or 2,453 each after a rebalance at their seams (three
of 2,453 and four of 2,452), and the ring_clk chain grows from 801 to 833.
No chain ends on a synchronizer's first stage.
