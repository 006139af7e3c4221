Moonfish-LSR interface
======================

This is what the block shows at its ports and registers. The function behind
them is in the Moonfish-LSR specification. All ports except the ring and the
resets are synchronous to clk. Multi-byte register fields are little-endian.

Ports
-----

=================  ===  =====  ==========================================================
port               dir  width  description
=================  ===  =====  ==========================================================
clk                in   1      core clock, 888 ps
rst_n              in   1      core reset, active low, asynchronous assertion; ARESETn of
                               both AXI ports
rd_arid            out  4      0
rd_araddr          out  40     SRC_BASE + r x SRC_PITCH + 32g, a multiple of 64
rd_arlen           out  8      1 (two beats)
rd_arsize          out  3      5 (32 bytes)
rd_arburst         out  2      1 (INCR)
rd_arvalid         out  1
rd_arready         in   1
rd_rid             in   4      any value other than 0 sets READ_ERROR
rd_rdata           in   256    texel c = 8g + k in bits 32k + 31 to 32k
rd_rresp           in   2      OKAY or EXOKAY; SLVERR or DECERR sets READ_ERROR
rd_rlast           in   1      checked on the second beat; a mismatch sets READ_ERROR
rd_rvalid          in   1
rd_rready          out  1      high whenever the core is out of reset
wr_awid            out  4      0
wr_awaddr          out  40     see Write bursts
wr_awlen           out  8      7 (eight beats)
wr_awsize          out  3      4 (16 bytes)
wr_awburst         out  2      1 (INCR)
wr_awvalid         out  1
wr_awready         in   1
wr_wdata           out  128    pixels 4n to 4n + 3 of the block line, 4n in bits 31:0
wr_wstrb           out  16     all ones
wr_wlast           out  1      on beat 7
wr_wvalid          out  1
wr_wready          in   1
wr_bid             in   4      any value other than 0 sets WRITE_ERROR
wr_bresp           in   2      SLVERR or DECERR sets WRITE_ERROR
wr_bvalid          in   1
wr_bready          out  1      high whenever the core is out of reset
wr_slice_done      out  1      high for one cycle with the slice's last write response
tf_data            in   32     transform word
tf_valid           in   1
tf_ready           out  1
slice_start        in   1      starts a slice; sampled in every cycle, no handshake
slice_index        in   8      index of the slice, sampled with slice_start
ring_clk           in   1      ring clock, 10 ns, asynchronous to clk
ring_rst_n         in   1      ring reset, active low, asynchronous assertion
ring_in            in   8      ring byte from the previous node
ring_in_frame      in   1      high with the first byte of a frame
ring_out           out  8      ring byte to the next node
ring_out_frame     out  1      high with the first byte of a frame
scan_en            in   1      scan shift enable, 0 in functional mode
test_mode          in   1      1 during scan test, 0 in functional mode
scan_in            in   8      chains 0 to 6 on clk, chain 7 on ring_clk
scan_out           out  8      chains 0 to 6 on clk, chain 7 on ring_clk
=================  ===  =====  ==========================================================

AXI read port
-------------

Every read is a two-beat INCR burst of 32-byte beats on ID 0, and at most 64
reads are outstanding. Responses must come in order, as AXI requires for one ID.
The block accepts every R beat at once (rd_rready stays high), so the
interconnect never sees back-pressure on R. Read latency up to 128 cycles from
the AR handshake to the first R beat is hidden at the workload's demand. A
response error does not change the data path: the beat's data is used as
returned, and READ_ERROR is set in the status of the slice that runs when the
response arrives (a response between slices counts toward the next slice).

AXI write port
--------------

Each block line is one eight-beat INCR burst on ID 0. The write address is

    WR_BASE + (slice_index[0] x 32 + 8P + j) x WR_PITCH + 128b

for pass P (0 to 3), line j (0 to 7) and block b (0 to 59). The bursts of a
slice go pass by pass, blocks left to right, lines top to bottom. AW may lead
or follow the first W beat of its burst by any number of cycles, and W beats
follow AW order. Up to 16 bursts wait for their write responses. wr_bready is
always high out of reset. wr_slice_done is high in the cycle after the
handshake of the slice's last write response.

Transform port
--------------

A word transfers in a cycle in which tf_valid and tf_ready are both high.

=========  ===========================================================
bits       field
=========  ===========================================================
31:30      layer L: 0 eye 0 layer 0, 1 eye 0 layer 1, 2 eye 1 layer 0,
           3 eye 1 layer 1
29:26      coefficient index 0 to 8; a word with index 9 to 15 is
           ignored
25:24      reserved, ignored
23:0       coefficient, two's complement (formats in the specification)
=========  ===========================================================

tf_ready is low while the core is in reset and in the cycle after a cycle in
which slice_start was high, when the pending sets are copied. It is high in
every other cycle. A word that transfers in the same cycle as slice_start
counts toward the next slice.

Slice start
-----------

slice_start is sampled at every rising edge of clk and has no handshake. Every
rising edge that samples slice_start high counts as one slice_start. A
slice_start while a slice runs starts nothing and sets OVERRUN in the running
slice's status, so a slice_start held high for three edges from idle starts a
slice and adds 2 to OVERRUN_COUNT. slice_index travels with slice_start and
sets the write address and the kept-set rule.

Register ring
-------------

The ring is a daisy chain of nodes on ring_clk. ring_clk must run while slices
run, with a period of at most 3.4 us, so that each slice's status reaches the
ring before the next slice ends (Moonfish-LSR integration notes, Clocks and
resets). A frame is three bytes on consecutive cycles, with ring_in_frame high
on the first:

==========  ===============================================
byte        content
==========  ===============================================
0           bit 7 write (1) or read (0), bits 6:0 hop count
1           register address
2           write data, or read data on the way out
==========  ===============================================

Every byte leaves on ring_out one ring_clk cycle after it arrives, with
ring_out_frame delayed alike. The node decrements the hop count of byte 0
(modulo 128) as it passes. A frame whose hop count is 0 on arrival addresses
this node: a write stores byte 2 into the register, and a read replaces byte 2
with the register's value. Bytes outside a frame pass unchanged. A write to an
unused or read-only address is ignored, and a read of an unused address
returns 0. Frames may follow each other without a gap.

Setup registers
~~~~~~~~~~~~~~~

Writes go to the shadow image and reads return it. A write to COMMIT copies the
shadow image to the committed image and offers it to the core, which uses it
from the next slice start. Register addresses are in hexadecimal.

==========  ============  =====  =====  =================================================
address     name          bits   reset  description
==========  ============  =====  =====  =================================================
16L + 0..4  SRC_BASE[L]   40     0      source base of layer L, bits 5:0 read as 0
16L + 5..6  SRC_PITCH[L]  16     0      row pitch in bytes, bits 5:0 read as 0
16L + 7..8  WIDTH[L]      11     0      layer width in texels, 0 to 2,047
16L + 9..A  HEIGHT[L]     11     0      layer height in texels, 0 to 2,047
16L + B     CTRL[L]       1      0      bit 0 AFFINE: u = U, v = V, no division
40..44      WR_BASE       40     0      slice buffer base, bits 6:0 read as 0
45..46      WR_PITCH      16     0      slice buffer line pitch, bits 6:0 read as 0
47..48      WMIN          16     1000   least W at the corners of a served projective
                                        pass, 16 fraction bits (reset 1/16)
4F          COMMIT        1      0      write: commit and offer; read: bit 0 is 1 while
                                        an offer waits for the core
==========  ============  =====  =====  =================================================

Unused bits of a register read as 0 and ignore writes. After rst_n, COMMIT
bit 0 shows the ring's new offer of the committed setup within 8 ring_clk
cycles after the release and keeps it until the core has taken it.

Status registers
~~~~~~~~~~~~~~~~

The status registers are read-only. They hold the snapshot of the last finished
slice, which the core offers when the slice ends. A snapshot replaces all of
them at once, and STATUS_SEQ counts the snapshots. They read 0 after
ring_rst_n until the next slice ends, since the core offers a snapshot only at
the end of a slice.

==========  ===================  ====  ============================================
address     name                 bits  description
==========  ===================  ====  ============================================
80          SLICE_STATUS         5     bit 0 OVERRUN, bit 1 READ_MISS,
                                       bit 2 READ_ERROR, bit 3 WRITE_ERROR,
                                       bit 4 TF_TORN (at slice start a layer had
                                       some but not all of its nine words)
81          LAYER_STATUS         8     bits 3:0 LAYER_REJECT (pass not served),
                                       bits 7:4 LAYER_STALE
82          LAYER_KEPT           4     layer kept and advanced its set
83          SLICE_INDEX          8     slice_index of the reported slice
84..85      SLICE_CYCLES         16    edges from slice_start to the last write
                                       response, saturating
86          FIRST_PIXEL_CYCLES   8     edges from slice_start to lane 0's first
                                       filtered pixel, saturating
87..88      CONFLICT_STALLS      16    cycles a pixel pair was split by a bank
                                       conflict, saturating
89..8A      FETCH_STALLS         16    cycles both lanes waited for a group,
                                       saturating
8B..8C      WRITE_STALLS         16    cycles both lanes waited for staging,
                                       saturating
8D          OVERRUN_COUNT        8     edges that sampled slice_start high while
                                       the slice ran, saturating
8E          STATUS_SEQ           8     snapshots since the ring's reset, modulo 256
8F..92      SLICE_CRC            32    CRC-32 of the slice's write data beats
                                       (release 1.1 only; release 1.0 reads 0)
==========  ===================  ====  ============================================

SLICE_CYCLES counts from the edge that samples slice_start high to the edge
that samples the last write response's handshake, so a slice whose last
response is handshaken in cycle t after the slice_start cycle reads t.
When pass 0 is not served, FIRST_PIXEL_CYCLES runs to lane 0's first pixel of
that pass, which needs no texel.

Slice signature
~~~~~~~~~~~~~~~

From release 1.1, SLICE_CRC lets a checker compare a whole slice with a known
image by reading four bytes over the ring, without reading the slice buffer
back. It is the CRC-32 of IEEE 802.3 as zlib computes it (reflected
polynomial 0xEDB88320, initial value 0xFFFFFFFF, result complemented) over
every W beat of the slice in the order of the beats' handshakes, each beat
taken as 16 bytes with wr_wdata[7:0] first. Since the beats go out pass by
pass, blocks left to right and lines top to bottom, a checker gets the same
value by running zlib's crc32 over the slice's bursts in that order. For
example, a slice whose 15,360 beats are all zero reads 0x644B46ED (and
0xCA23D77C if only its last beat's wr_wdata[0] were 1).

=================================  ==========================================
event                              SLICE_CRC
=================================  ==========================================
W handshake during a slice         the beat enters the CRC, whatever the
                                   burst's write response says later
last write response of a slice     the snapshot takes the CRC with the
                                   other status, and the CRC starts again
                                   from 0xFFFFFFFF for the next slice
slice_start while a slice runs     ignored, the running CRC goes on
rst_n low in mid-slice             no snapshot of the cut slice, the next
                                   slice starts from 0xFFFFFFFF
ring_rst_n low                     reads 0 until the next snapshot
ring write to 8F..92               ignored
=================================  ==========================================

Reading SLICE_CRC takes four frames. To detect a snapshot that lands between
them, read STATUS_SEQ before and after the four bytes and read again if it
changed, as for every multi-byte status register.

Resets and first accesses
-------------------------

================================================  =====================================
event                                             outcome
================================================  =====================================
rst_n low                                         all valid and ready outputs low at
                                                  once; reads and writes in flight are
                                                  abandoned; no wr_slice_done for a cut
                                                  slice; transform sets, flags and
                                                  status of the core reset; the
                                                  snapshot of a slice whose
                                                  wr_slice_done came less than one
                                                  ring_clk cycle and three clk cycles
                                                  before may be lost
rst_n high                                        tf_ready rises and slice_start is
                                                  accepted from the fourth rising edge
                                                  of clk after the release; the ring
                                                  offers its committed setup again
ring_rst_n low                                    ring_out and ring_out_frame low; ring
                                                  registers reset; the core keeps
                                                  running on its current setup; the
                                                  snapshot of a slice that ends while
                                                  ring_rst_n is low is dropped
ring_rst_n high                                   ring frames are accepted from the
                                                  fourth rising edge of ring_clk after
                                                  the release; the ring offers its
                                                  reset setup, which the core uses from
                                                  the next slice start
================================================  =====================================

Meeting requests
----------------

========================================================  ===========================
case                                                      outcome
========================================================  ===========================
tf word in the slice_start cycle                          counts for the next slice
tf word in the cycle after slice_start                    cannot happen, tf_ready is
                                                          low
tf word for a layer whose pending set is complete         that layer's flags clear,
                                                          then the word's flag sets
two tf words for one coefficient before slice start       the later one holds
slice_start while a slice runs                            ignored, OVERRUN and
                                                          OVERRUN_COUNT
slice_start at the edge of the last write response        starts the next slice
ring write during a slice                                 goes to the shadow image;
                                                          no effect until COMMIT and
                                                          the next slice start
COMMIT while an earlier offer waits                       the newer committed image is
                                                          offered once the earlier
                                                          handshake ends
COMMIT during a slice                                     the core copies it during the
                                                          slice and uses it from the
                                                          next slice start
COMMIT whose image reaches the core at the edge that      the slice runs wholly on the
samples slice_start                                       earlier image or wholly on
                                                          the new one (either is
                                                          allowed); on the new one,
                                                          pass 0 is evaluated and
                                                          fetched again
fetch write and filter read of one bank word              never happens: a slot is read
                                                          only once filled and written
                                                          only before
write staging: filter write and burst read of one word    never happens: a line is read
                                                          out before its reservation
                                                          is released
slice_start in the first cycle allowed after rst_n        starts the slice
ring frame in the first cycle allowed after ring_rst_n    handled normally
========================================================  ===========================
