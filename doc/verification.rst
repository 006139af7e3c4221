Moonfish-LSR verification
=========================

The block is verified at its ports by one self-checking Verilator bench,
``moonfish_lsr_tb``. Each run executes the command file of one case against the
RTL and compares every write burst and every slice status with the reference
model's prediction, while the bench itself checks the port protocols in every
cycle. The runs are:

========================  ==========================================================
run (plusargs)            what it covers
========================  ==========================================================
``+case=workload``        four consecutive slices of the workload set with the
                          transforms sent well ahead (prefetch resident), then five
                          at the corner of the set on the largest layers, three
                          with the next sets sent during the slice before and two
                          on kept sets, read latency 128 without AXI stalls,
                          figures on every slice
``+case=conflicts``       strong perspective and scales and rolls outside the
                          workload set that split pixel pairs on bank conflicts
``+case=edges``           layers smaller than the pass, passes rejected by the ring
                          rule, by W and by a saturated point, corners beyond the
                          12.6 range, scale 1.7 at roll 10, a top edge just below
                          a source row
``+case=backpressure``    read latency 128 with random AR and R stalls and random
                          AW, W and B back-pressure, then SLVERR on some reads and
                          on every write response
``+case=reset_core``      rst_n in the middle of a slice with a setup half written,
                          slice_start in the first allowed cycle, stale layers after
                          the reset
``+case=reset_ring``      ring_rst_n during a slice and in the middle of a frame, a
                          slice on the reset setup, then a new setup, and
                          ring_rst_n held low across slices in two forms
``+case=ring``            every setup register and some unused addresses written and
                          read back, a commit during a slice, writes to status
                          registers ignored
``+case=tf_protocol``     two overruns, a rewritten coefficient, an ignored index,
                          flags cleared by a newer pose, a torn set, a word in the
                          slice_start cycle, a prefetch redone after a setup change,
                          a stale layer, and four prefetches of layer 0 in a row
                          during pass 3
``+case=homogeneous``     eight slices on sets kept from the first, with two pairs
                          of layers that share a source and carry one pose scaled
                          by a power of two: a view at w = 1 and at w = 1/1024
                          with WMIN lowered to admit it, and a floor at a grazing
                          angle at w and 8 w, whose W grows from 7.5 to 35 through
                          the kept advances
``+case=setup_race``      a COMMIT whose image reaches the core at the clk edge
                          that samples slice_start, accepted on either image as a
                          whole
========================  ==========================================================

Scaling all nine coefficients by 2^k leaves every source position unchanged to
the bit, because the reciprocal sees the same mantissa of W and the shift by
p + 3 absorbs the factor. The generator therefore requires the two passes of each
pair in ``homogeneous`` to give identical pixels, and the bench compares both
with the model as usual. At w = 1/1024 the products U x R and V x R are shifted
by only 16 bits, so their low bits decide the 1/64 step of some pixels. The
floor's passes are rejected by the ring rule in the first three slices, and in
the last slice its W of 35 sets bit 29 of the W term in a served pass.

In slice 102 of ``edges`` layer 1 is projective at w = 0.2 with u running
from 129,500 texels at x = 0, so u6 leaves its 24 bits before x = 1856, and
points 1856 and 1919 saturate on both lines. Every other service rule would
pass that pass: u grows along both lines, v grows down both sides, the edges
are level, the clamped end needs two pairs of the ring and the left end five,
and the group range lies wholly beside the layer, so the pass would be served
with nothing to fetch. The saturation rule alone rejects it, and the generator
requires both the rejection and that the same pass without the rule is served
and empty. The pixels are transparent black either way; LAYER_REJECT bit 1 of
the slice's status tells the two apart.

The corner slices of ``workload`` (indices 160 to 164) put every pass at a local
scale of 1.085 to 1.1 and a roll of 9.5 to 10 degrees, with u(0, 0) within 40
texels of column 0 and the projective layers leaning by at most 1% in w across
the line. The generator checks the scale and roll of the exact map at 15 points
of every pass. The layers are 2,047 texels square with pitches of 8,192 to 8,448
bytes. The sets of slices 161 and 162 are sent 200 cycles into the slice before,
and slices 163 and 164 run on kept sets.

The held resets of ``reset_ring`` check that the core keeps its setup while
ring_rst_n is low and takes the reset image from the first slice start after
the release. In the first form a setup is committed while idle, the ring is
held in reset, and slice 120 starts 1,000 cycles later on that setup, with the
release 15,000 cycles into it. Slice 121 then runs on the reset image. In the
second form a setup committed during slice 121 is followed by the hold, so slice
121 ends while ring_rst_n is low and leaves no snapshot. Slice 122 starts in the
hold on the committed setup and is read after the release, and slice 123 runs
on the reset image.

In slices 40 to 43 of ``tf_protocol`` the bench waits for the first burst of
pass 3 and then sends four complete sets of layer 0, 300 to 1,200 cycles
apart, so that each set drops the prefetch of the one before. Pass 3
fetches nothing (a stale layer 3) or little (a layer 3 of 40 texels at a pitch
of 256 bytes). The next slice must run on the last set. Two variants drop the
fourth prefetch in pass 3 as well, one with a further layer-0 word and one with
a COMMIT.

The bench cannot see the edge at which the setup crossing loads a committed
image, so ``setup_race`` sweeps slice_start over the clk edges after the ring
edge that takes the COMMIT frame's data byte, one offset a slice. The frame
starts at a ring edge in a fixed eighth of the clk period, phase 3 for offsets
23 to 28 and phase 7 for offsets 24 to 29. The image reaches the core at offset
25 at phase 3 and 26 at phase 7, so these offsets run twice, once in each
direction between the two images. One pair of images differs in layer 0's
source, pitch, size and AFFINE and in WR_BASE, and the other in WMIN alone
(1/16 and 1/8) with the projective layers at w = 0.1, which one image serves
and the other rejects. Pass 0 of every slice is prefetched on the earlier image while
the block is idle, so a slice on the committed image must evaluate and fetch
pass 0 again.

Every run also receives ``+period_ns=0.888``, the clk period. The ten runs
together simulate about 1.77 ms (see Run time).

Figures
~~~~~~~

A CHECK_FIGURES command marks the next slice that is waited for. For such a
slice the bench reads FIRST_PIXEL_CYCLES (N) over the ring and requires the first
wr_awvalid of the slice to be sampled exactly N + 17 edges after the edge that
sampled slice_start. A slice on kept sets has no prefetch of pass 0, so its
CHECK_FIGURES sets bit 0, which marks the slice for its slice time alone. Its
first pixel is then neither checked nor counted. After the last command the
bench prints the largest values of the marked slices, once each:

===============================  ===========================================  ===========================
line                             value                                        runs
===============================  ===========================================  ===========================
``FIGURE slice_cycles N``        the longest marked slice, in the bench's     workload
                                 own count
``FIGURE first_pixel_cycles N``  the largest FIRST_PIXEL_CYCLES read over     every run with a marked
                                 the ring                                     slice
===============================  ===========================================  ===========================

Only ``workload`` marks slices. For every slice waited for, the bench also
prints one line with its cycles, first-pixel count, first write request and
the three stall counters. A slice closed by WAIT_END gets a line with its
cycles alone, and a slice that may run on either setup a line naming the setup
that its bursts followed.

Bench structure
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

clk runs at the period given by ``+period_ns`` (0.888 ns when it is absent) and
ring_clk at 10 ns with its first edge at 3.217 ns, so that the two clocks never
share an edge. Both resets fall together at 0.2 ns. rst_n is released after 8 clk
cycles and ring_rst_n after 3 ring_clk cycles, each in the middle of a cycle of
its own clock. Commands start once both domains are out of reset.

The command thread changes the block's clk-domain inputs at falling clk edges and
reads the block's outputs there as well, so a rising edge never races a bench
assignment. The AXI slaves and the ring master are clocked processes that drive
with nonblocking assignments at the rising edge and check the values sampled at
that edge. Cycle counts are counts of rising edges.

AXI read slave
~~~~~~~~~~~~~~

Any address can be read. A beat at address A returns texel(A + 4k) in bits
32k + 31 to 32k for k = 0 to 7, with texel() the hash of the test texture. The
first beat of a read is offered no earlier than the latency of the current
READ_MODE after the AR handshake (2 to 128 cycles, 16 until the first
READ_MODE), and responses come in order on ID 0. In stall mode ARREADY and RVALID
are each withheld on a random quarter of the cycles. With the error option, both
beats of a read whose address has bits 6 and 12 set return SLVERR.

AXI write slave
~~~~~~~~~~~~~~~

AW and W are accepted independently, so either may lead. W bursts are paired
with addresses in AW order, and each burst is hashed while its beats arrive
(FNV-1a over its 32 pixels in address order). A pair is compared at once with the
next burst record of the expected list. Write responses follow in order on ID 0,
with SLVERR on every response of the slice that follows a WRITE_MODE with the
error option. In back-pressure mode AWREADY, WREADY and BVALID are each withheld
on a random quarter of the cycles.

Ring master
~~~~~~~~~~~

Frames are queued by the command thread and sent on consecutive ring_clk cycles
without gaps, three bytes each, with ring_in_frame on the first. Between frames
ring_in carries random bytes with ring_in_frame low. Every byte that the node
samples from the fourth edge after ring_rst_n rises is checked on ring_out one
cycle later: byte 0 with its hop count decremented, byte 2 of a read addressed
to the node captured as the read data, and every other byte unchanged. After each
status readout the master also sends a read and a write to another node (hop
count 1 to 127), which must pass unchanged apart from the hop count and leave
the registers untouched.

Case files
----------

The generator of the reference model (``tests/cases/generate.py``) writes three
files for each case into ``tests/cases/<case>/``, each beginning with a comment
line that names the generator. The bench reads them with ``$readmemh`` from the project
root and treats a missing or empty file as a failure.

- ``commands.hex`` holds one 64-bit command a line (opcode in bits 63:56).
- ``expect.hex`` holds one 128-bit record a line: type 01 is a burst (40-bit
  address in bits 119:80, hash in bits 63:0), type 02 ends a slice's bursts,
  type 03 opens a slice that a core reset will cut and type 04 opens a slice
  that may run on either of two setups.
- ``status.hex`` holds one 128-bit line for each WAIT_DONE: SLICE_STATUS,
  LAYER_STATUS, LAYER_KEPT, SLICE_INDEX and OVERRUN_COUNT in bytes 0 to 4, and in
  bits 127:120 the mask of the bytes to compare.

A type 04 record gives in bits 15:0 the length L of each of the two lists that
follow it, the earlier setup's L records and then the committed setup's, each
ending in its type 02 record. The slice's WAIT_DONE then has two status lines
in the same order, the first with bit 119 set.

The commands run strictly in order, each finishing before the next starts:

======  ==================  ======================================================
opcode  command             bench action
======  ==================  ======================================================
01      RING_WRITE          write frame to [15:8] with data [7:0], then a read of
                            the same address that must return the data as the
                            register keeps it (status and COMMIT excepted)
02      COMMIT              write COMMIT, then read it until bit 0 is 0
03      TF_WORD             hold tf_valid with the word [31:0] until it transfers
04      SLICE               wait until no slice runs, wait [39:16] cycles, then
                            pulse slice_start for one cycle with index [7:0]
05      WAIT_DONE           wait for wr_slice_done, read the status over the ring
                            and compare it with the next line of status.hex
06      IDLE                wait [31:0] cycles
07      SLICE_NOW           pulse slice_start with index [7:0] at once
08      READ_MODE           read latency [15:0], stalls [16], errors [17], seed
                            [31:24]
09      WRITE_MODE          back-pressure [0], errors on the next slice [1], seed
                            [31:24]
0A      CORE_RESET          wait [31:16] cycles, hold rst_n low for [15:0] cycles,
                            release it and stop three cycles later, so that a
                            following SLICE with no gap meets the fourth edge
0B      RING_RESET          drop ring_rst_n in the middle of a frame for [15:0]
                            ring cycles, then read COMMIT in the first allowed
                            ring cycle and until bit 0 is 0
0C      CHECK_FIGURES       mark the next slice waited for, for its slice time
                            alone when [0] is set
0D      TF_AT_START         present the word [31:0] in the slice_start cycle of the
                            next SLICE, where it must transfer
0E      RING_WRITE_NOCHECK  write frame as 01, without the read-back
0F      RING_READ           read [15:8] and require the value [7:0]
10      RING_HOLD           drop ring_rst_n in the middle of a frame and keep it
                            low
11      RING_RELEASE        release ring_rst_n, then read COMMIT as after
                            RING_RESET
12      WAIT_END            wait for wr_slice_done without reading the status
13      WAIT_BURSTS         wait until the running slice has written [15:0]
                            bursts
14      RACE_COMMIT         send a COMMIT frame that starts at a ring edge in the
                            eighth [18:16] of the clk period, pulse slice_start
                            with index [7:0] so that the [15:8]-th clk edge after
                            the ring edge that takes the data byte samples it,
                            then read COMMIT until bit 0 is 0
FF      END                 wait until no read, write or slice is open for 300
                            cycles, check that both lists are used up, print the
                            figures and BENCH PASS
======  ==================  ======================================================

A slice cut by CORE_RESET must be marked by a type 03 record. Its bursts before
the reset are compared by address only, as a prefix of its list, and the rest of
its records are skipped. A slice on either setup must not be cut.

Checks
------

Any failed check prints ``BENCH FAIL`` with the reason and ends the run.

=========================  ======================================================
area                       check
=========================  ======================================================
read requests              ID 0, ARLEN 1, ARSIZE 5, INCR, address a multiple of
                           64, no 4 KB crossing, at most 64 reads outstanding,
                           ARVALID and the AR payload held until ARREADY
write requests             ID 0, AWLEN 7, AWSIZE 4, INCR, address a multiple of
                           128, WSTRB all ones, WLAST on beat 7 only, AW and W
                           held until ready, at most 16 bursts waiting for
                           responses, no request outside a slice
write data                 address and hash of every burst against expect.hex, in
                           order, and the slice's list complete at wr_slice_done.
                           On a slice that may run on either setup, every burst
                           matches the same one of its two lists
slice end                  wr_slice_done in the cycle after a write response, only
                           while a slice runs, never for a slice cut by rst_n
status                     the compared bytes of status.hex (on either setup,
                           those of the list that the bursts followed),
                           SLICE_CYCLES against the bench's count, OVERRUN and
                           OVERRUN_COUNT against the ignored slice_start pulses
                           the bench saw, STATUS_SEQ one higher per finished
                           slice since the ring's reset, unused bits zero
stall counters             FIRST_PIXEL_CYCLES and the three stall counters no
                           larger than SLICE_CYCLES, CONFLICT_STALLS 0 in
                           ``workload``, WRITE_STALLS 0 without write
                           back-pressure
transform port             tf_ready low in the cycle after slice_start, high in
                           every other cycle from the fifth edge after rst_n
                           rises
resets                     every valid and ready output low while rst_n is low and
                           just after it falls, ring_out and ring_out_frame low
                           while ring_rst_n is low, rd_rready and wr_bready high
                           from the fifth edge after release, no X on the
                           control outputs
ring                       every byte back one ring_clk cycle later, hop count
                           decremented, frames for other nodes unchanged, setup
                           registers reading back what was written, unused
                           addresses reading 0, no frame sent while ring_rst_n
                           is held low
progress                   a watchdog on each command (200,000 cycles for
                           WAIT_DONE and WAIT_END) and 1,000,000 clk cycles for
                           the run
=========================  ======================================================

Four-state reset check
----------------------

Verilator has no X, so ``xcheck_tb`` checks in Icarus Verilog that rst_n and
ring_rst_n leave no X or Z on the control outputs (every valid and ready,
wr_slice_done and ring_out_frame). It applies both resets, holds every input idle
and samples the outputs at every edge from the fourth edge after each release,
for 400 clk cycles. It prints ``XCHECK PASS`` or ``XCHECK FAIL``.

Icarus does not read the RTL itself, since it rejects the concurrent assertions,
the packed-array parameters and some other constructs of the RTL. The check
therefore runs on a flat netlist that Yosys elaborates from the RTL with its
assertions dropped, with the kit's sequential cell models for the reset
synchronizer and clock gate cells:

.. code-block:: sh

   yosys -p "read_liberty -lib $SEQ_LIB; \
             read_slang --ignore-assertions -Irtl $RTL --top moonfish_lsr; \
             hierarchy -top moonfish_lsr; proc; flatten; bwmuxmap; opt_clean; \
             write_verilog -noattr $BUILD/lsr_elab.v"
   iverilog -g2012 -s xcheck_tb -o $BUILD/xcheck.vvp $BUILD/lsr_elab.v $SEQ_MODELS tb/xcheck_tb.sv
   vvp -n $BUILD/xcheck.vvp

Here ``$RTL`` is the RTL file list in dependency order, ``$SEQ_LIB`` the kit's
SEQ RVT TT Liberty file and ``$SEQ_MODELS`` its SEQ RVT TT Verilog models.
``make xcheck`` runs these steps (``scripts/xcheck.sh``) in about 12 s, and
``make test-xcheck`` runs the check again on a copy of the netlist in which
rd_arvalid is ORed with a register that no reset reaches, where it must fail.
CI runs both.

Scan shift simulation
---------------------

``make scan-shift`` traces every chain of the final netlist from scan_in to
scan_out through its buffers and inverters, then shifts a random pattern of
twice the longest chain's length through all eight chains at once in Icarus,
with scan_en and test_mode high, and compares each scan_out bit with the bit
that entered the chain one chain length earlier. The combinational cells use
the kit's models, and the scan flops, reset-synchronizer flops and clock gates use
short models written by the script, whose outputs change 10 ps after the edge.
It fails when a chain forks, stops, ends on another port, leaves a scan flop
out, or when any bit comes out wrong. ``make test-scan-shift`` runs it on a copy
of the netlist with one scan flop's SE tied low, where it must fail. On the
stitched netlist of run 04 it took about eight minutes and passed.

Running the bench
-----------------

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 4 --top-module moonfish_lsr_tb -Irtl \
       $SEQ_MODELS $RTL tb/*.sv -o $BUILD/sim --Mdir $BUILD
   $BUILD/sim +case=workload +period_ns=0.888

The RTL instantiates two kit cells (ICGx2_ASAP7_75t_R and
DFFASRHQNx1_ASAP7_75t_R), so a local build adds the kit's SEQ RVT TT Verilog
models ahead of the RTL.

Results
-------

The figures below come from two sign-off runs of commit 34e8098 on a shared
machine, one of the groups lock, design and bench, and one of lock, design,
bench, coverage and mutants with ``-j 4``. Every group passed in both, and all
ten runs printed BENCH PASS. The per-slice figures are those of the first run.
Commit 1b81171 added slice 102 to ``edges`` and changed no other case. Its run
of lock, design, bench, coverage and mutants with ``-j 4`` passed every group,
all ten runs printed BENCH PASS, and the figures of ``workload`` came out as
below. Run time, coverage and mutants give that run's figures.

Workload at the planned read latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice budget of the specification plans for a read latency of 128 cycles,
so the workload run serves every read 128 cycles after its AR handshake. The
longest slice takes 31,190 cycles (bench_slice_cycles), which meets the budget
of 32,500 cycles with 1,310 to spare. No slice has a conflict or write stall.

=====  =================================  ======  ============  ===========
slice  sets                               cycles  fetch stalls  first pixel
=====  =================================  ======  ============  ===========
118    sent ahead                         30,781  0             25
119    sent ahead                         30,788  11            25
120    sent ahead                         30,788  11            25
121    sent ahead                         30,781  0             25
160    corner, sent ahead                 30,793  16            25
161    corner, sent during slice 160      30,777  0             25
162    corner, sent during slice 161      30,781  0             25
163    corner, kept                       31,166  196           255
164    corner, kept                       31,190  233           255
=====  =================================  ======  ============  ===========

A kept set has no prefetch of pass 0, so slices 163 and 164 fetch pass 0 after
the latch. Their first write requests come 427 and 451 cycles after
slice_start, and FIRST_PIXEL_CYCLES saturates at 255. Every slice whose sets
were sent ahead has its first filtered pixel 25 cycles after slice_start
(bench_first_pixel_cycles).

Setup race
~~~~~~~~~~

In ``setup_race`` the slices at offsets 23 and 24 of phase 3 and at 24 and 25
of phase 7 ran on the earlier image, and every later offset on the committed
one, both slices at the offset where the image arrives included. Every slice
matched one list in full.

Run time
~~~~~~~~

On commit 1b81171 the ten runs used 20.8 s of CPU time together
(rtl_simulation_s), under the 40 s that sign-off allows. The bench group took
61 s, coverage 58 s and mutants 943 s, beside a run of the patched bench's
groups with ``-j 4`` (Release 1.1, Coverage and mutants). On commit 34e8098,
before slice 102, the runs used 17.7 s and the bench group 16.5 s on an idle
machine.

============  =========  ========
run           simulated  CPU time
============  =========  ========
workload      265 us     2.5 s
conflicts     81 us      1.0 s
edges         95 us      1.8 s
backpressure  64 us      0.7 s
reset_core    69 us      0.7 s
reset_ring    213 us     2.1 s
ring          71 us      1.0 s
tf_protocol   261 us     2.6 s
homogeneous   231 us     3.3 s
setup_race    418 us     5.3 s
============  =========  ========

Coverage
~~~~~~~~

Commit 1b81171 reached the same lines and branches as commit 34e8098.

========  ===============  =====  ===
measure   reached          score  bar
========  ===============  =====  ===
lines     1,649 of 1,657   99.5%  90%
branches  677 of 685       98.8%  90%
========  ===============  =====  ===

Sign-off does not count 37 points in constant functions or in code that
constants switch off. The branches not reached are the default items of the
fetcher's and the footprint unit's state machines, the footprint unit's steep
slope flag, the saturation of SLICE_CYCLES, the pixel queue's reload of an
empty store with no arrival, the reset synchronizer's test_mode arm, and the
writer's AW skid register. The eight lines not reached lie in the same
places.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic, and a
mutant is caught when one of the ten runs fails or hangs. It replaces a mutant
that it proves equivalent. Commit 1b81171 gave the same scores and the same
four survivors as commit 34e8098.

========================  ==============  ========  ========  =====  ==========
draw                      caught          proved    survived  score  bar
                                          equal
========================  ==============  ========  ========  =====  ==========
all modules               27 of 30        2         3         90%    85%
control logic             19 of 20        1         1         95%    70%
========================  ==============  ========  ========  =====  ==========

=======  ==================================  ======================================
mutant   place                               change
=======  ==================================  ======================================
13       lane 0 clock enable                 slice_go stuck at 1, so lane 0's
         (lsr_coord_gen.sv, line 40)         clock never stops
20       bank 7 read enable                  the macro reads in every cycle
         (fakeregfile_128x64.sv, line 19)
31       lane 0 window check of column       ``block_limit & group <
         x0 + 1 (lsr_texel_address.sv,       block_low[0]`` stuck at 0, which
         line 63)                            drops the block-limit term of
                                             ``below``
107      fetcher clock enable                pending0_changed stuck at 1, so the
         (lsr_fetch.sv, line 109)            fetcher's clock never stops
=======  ==================================  ======================================

None of the four can be caught at the ports, because none changes a value that
reaches an output. We therefore added no test for them and left them in the
draw as survivors. The reasoning below was not backed by a simulation of the
mutants against the unmutated design on this RTL.

Mutants 13 and 107 keep a unit's clock running when the unit is idle. Every
register behind those clock gates either holds its value in its own logic (an
enable or a hold term), or loads from its inputs in every cycle that it is
clocked. With the clock always on, the second kind also loads in idle
cycles, but each such register is loaded again in the cycle before its value
is used, when the clock runs in the unmutated design too. Lane 0's
coordinates reach the pixel queue in every cycle, and the queue keeps them
only with out_valid. The fetcher's R-channel registers capture every beat that
arrives while reads are in flight, and an R beat that arrives with none in
flight is reported as READ_ERROR whatever was captured. The specification
asks the clock gates to stop these units when idle (Moonfish-LSR
specification, Clocks, resets and modes), but only power shows whether they
do, and the bench does not measure power.

Mutant 20 reads bank 7 in every cycle. A filter takes a captured bank word only
for a texel that its own issue read from that bank, three cycles after the
issue, and the capture register is overwritten in every cycle, so an extra
read never reaches a filter.

Mutant 31 drops the term that makes a texel of the first pair of a block, from
block 1 on, a read miss when its group lies below both freeing values of the
block (Moonfish-LSR specification, Freeing). ``block_low[0]`` is lane 1's
value at the last pixel of the block before, and ``block_low[1]`` is lane 0's
value at the pair's own pixel, 2 floor((u6 - 8) / 1024) for that pixel's u6. In lane 0 the group of column x0 is floor(u6 / 512), which is never
smaller, and the group of column x0 + 1 is the same or one more. The compare
with ``block_low[1]`` is therefore false for every input in lane 0, and the
dropped term was always 0. Lane 1 needs the term, but a served pass cannot set
it there either. Along a line du/dx has the sign of a term that does not depend
on x and is linear in y, so the service rule that u grows along lines 0 and 7
makes u grow along every line. Lane 1's pixel lies one column to the right of
lane 0's on line 0, and the margin of 8/64 texel exceeds the reciprocal's
error, so its group is not below lane 0's value either.

Faults outside the draw
~~~~~~~~~~~~~~~~~~~~~~~

One fault that the draw does not place went through every run until commit
1b81171: the footprint unit's saturation flag never set (the statement
``saturated <= 1'b1`` of lsr_footprint.sv, line 537, removed). A pass with a
saturated point is then judged on its clamped points, and a bench case showed
it only if some other rule did not reject the pass as well. Slice 102 of
``edges`` (described after the table of runs at the top) has such a pass. We
built the bench by the commands of Running the bench, once on the RTL and once
on a copy with the statement removed. On the RTL ``edges`` printed BENCH PASS
(sign-off's bench ran all ten runs on the RTL, see Results). On the copy we
ran all ten: the nine other runs printed BENCH PASS, and ``edges`` failed at
the status read of slice 102:

``BENCH FAIL status register 81 reads 00, expected 02 (status line 2, slice
index 102)``

The copy served the pass with nothing to fetch, so its pixels were the
transparent black of a rejected pass and only LAYER_REJECT differed. The
generator's two checks on slice 102 fail on bad poses, in scratch copies of
the generator that are not kept: with u starting at 120,000 texels no point
saturates and the pass is served, and at a horizontal stretch of 4.5 the
pass without the saturation rule would be rejected by the ring rule.

The saturation rule has two terms: a point whose u6 or v6 leaves 24 bits,
and a point with W <= 0 on a projective layer. Slice 102 shows the first.
The second is not shown on its own by any case: it decides a pass alone only
when W is exactly 0 at a corner with WMIN set to 0, since otherwise the W
check at the corners rejects the pass first.

Release 1.1
-----------

Release 1.1 adds SLICE_CRC, the CRC-32 of a slice's W beats, at status
addresses 8F to 92. Release 1.0's bench, model and cases stay in the repository
as they are. The bench change is ``eco/slice_crc_bench.patch``, which
``make eco-source`` applies together with the RTL patch to a copy in
``build/eco/src``. The patched bench keeps release 1.0's ten runs, adds the
run ``signature``, reads SLICE_CRC after every slice end and gives
``reset_ring`` a second ring reset, between two slices. Its sign-off
configuration takes the file lists and the eleven runs from
``eco/design.json``:

.. code-block:: sh

   make eco-source
   signoff run signoff/moonfish_lsr-slice_crc.toml --only lock,design,bench -j 4 --out build/signoff/eco_bench

Each run in ``eco/design.json`` carries ``+root=build/eco/src``. The bench then
reads its case files from ``<root>/tests/cases/<case>/`` instead of
``tests/cases/<case>/``, so it still runs from the project root but takes the
patched copy's cases. Without the plusarg the root is the project root, as in
release 1.0.

Expected values
~~~~~~~~~~~~~~~

The patched model computes the CRC of each finished slice with
``zlib.crc32`` over the slice's W bytes in handshake order. The bursts go pass
by pass, blocks left to right and lines top to bottom, pixel 4n of a burst
sits in bits 31:0 of beat n, and wr_wdata[7:0] is the first byte of a beat.
The model also has a one-step update of a 128-bit beat, with 160-input parity
rows built the same way as the writer's XOR network. Its tests compare that
update with zlib on random beats and registers, on each single data bit, on
sequences of 1 to 200 beats and on a whole slice of 15,360 beats.

The generator writes a fourth file, ``crc.hex``, next to the other three of
each case. It holds one line per finished slice, in the order in which the
slices end, with the slice index in bits 39:32 and the expected SLICE_CRC in
bits 31:0. Two kinds of slice differ from this:

- A slice cut by rst_n, or one that ends while ring_rst_n is held low, leaves
  no snapshot in the ring and has no line.
- A slice whose start meets a committed setup (``setup_race``) may run on
  either setup, so it has two lines. The earlier setup's line comes first and
  has bit 40 set, the committed setup's follows with bit 40 clear.

CI regenerates the patched copy's cases and requires them to equal the files
in the copy.

A slice whose beats are all zero gives 0x644B46ED. That is the second line of
``crc.hex`` in ``reset_core`` (slice 71, all layers stale) and the second and
last lines in ``reset_ring`` (slices 81 and 123, on the reset setup), which
makes them easy to check by hand.

SLICE_CRC readout
~~~~~~~~~~~~~~~~~

After a slice ends, the bench queues six read frames back to back: STATUS_SEQ
(8E), 8F, 90, 91, 92 and STATUS_SEQ again. It assembles SLICE_CRC with 8F as
bits 7:0 and then looks at the two STATUS_SEQ values. The expected count is
the number of slices finished since the last ring reset or release, modulo 256.

==============================  ==============================================
STATUS_SEQ before and after     bench action
==============================  ==============================================
different                       torn read, the six frames are sent again
both at the expected count      the value is compared with the next line of
                                ``crc.hex``
both one below it               the snapshot has not arrived yet, so the value
                                must equal the last SLICE_CRC read (0 after a
                                ring reset), and the frames are sent again
anything else                   failure
==============================  ==============================================

A run fails after more than 100 repeated readouts. When the value has
settled, the bench also requires the line's slice index to be that of the
finished slice, and prints a line such as::

   slice 3 (index 32): SLICE_CRC b6763876, 1 torn and 0 early reads repeated

For a pair of lines, the value must equal the line of a setup whose bursts the
slice wrote (see Slices on either setup). A slice that ended while ring_rst_n
was low is not read at all. The bench notes it with ``no SLICE_CRC, ended with
ring_rst_n low`` and takes no line for it.

The readout takes place at these points:

- WAIT_DONE, ahead of the status readout.
- SLICE and SLICE_NOW, right after the slice_start pulse, when the previous
  slice ended without a WAIT_DONE (back to back, or after WAIT_END). The
  readout then has a watchdog of 20,000 cycles and runs while the new slice
  writes.
- RING_RESET, RING_HOLD and RACE_COMMIT, before they touch the ring, for a
  finished slice not yet read.
- END, for a last slice not yet read. END then fails if ``crc.hex`` has lines
  left, and prints the number of slices read, of torn reads repeated and of
  slices without a snapshot.

A readout fails when more than one slice has finished since the previous one,
so no slice goes unread. Because ``crc.hex`` is read line by line, a missing or
short file fails at the first slice that has no line. The status readout's
probe of an unused address now reads 93 instead of 8F, and ``ring`` writes
and reads 93 where it used 8F.

Commands and write slave modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ==================  ======================================================
opcode  command             bench action
======  ==================  ======================================================
09      WRITE_MODE          back-pressure [0], errors on the next slice [1], long
                            WREADY stalls [2], DECERR in place of SLVERR [3], seed
                            [31:24]
15      TEXEL               wait until no read is outstanding, then XOR [55:40]
                            into bits 15:0 of the source texel at byte address
                            [39:0] (a mask of 0 restores the texture)
======  ==================  ======================================================

TEXEL takes opcode 15 because release 1.0's bench uses 10 to 14 for RING_HOLD,
RING_RELEASE, WAIT_END, WAIT_BURSTS and RACE_COMMIT.

Long stalls act on top of the back-pressure mode. A stall starts on about
one cycle in 64 and holds WREADY low for 1 to 64 cycles. The check that
WRITE_STALLS reads 0 without write back-pressure is skipped while long stalls
are on. With DECERR, the write responses of the slice that follows the
WRITE_MODE carry DECERR (3) instead of SLVERR (2). The generator accepts
DECERR only together with the error option.

TEXEL acts on the read slave. A read beat whose address matches bits 39:5 of
the texel address gets the mask in bits 15:0 of texel [4:2] of the beat, and
the model applies the same change in its texel lookup. The bench waits for
the outstanding reads to complete first, so that no read in flight sees part
of the change. Reads fetched ahead of a slice can still see the old texture,
so the generator requires the changed texel's 64-byte block to stay out of
pass 0's reads in all slices of the case.

The signature run
~~~~~~~~~~~~~~~~~

``signature`` runs four slices at a read latency of 64 on the workload setup.
Layer 1 is placed at scale 1 with its centre on whole texels, so each pixel of
pass 1 copies one texel.

=====  =====  ======================================================  ==========
slice  index  conditions                                              SLICE_CRC
=====  =====  ======================================================  ==========
1      30     fresh sets, no write stalls                             02FF9E4E
2      31     slice_start as soon as slice 1 ends (SLICE with no      581EB2D3
              gap), on kept sets, while slice 1's CRC is read
3      32     1,400 cycles after slice 2's status readout, random     B6763876
              AW, W and B back-pressure with long WREADY stalls,
              DECERR on every write response
4      30     slice 1 again on fresh sets after 3,000 idle cycles,    3473FBE2
              with texel 0x12_3523_FDC0 of layer 1 XORed with 0x8080
=====  =====  ======================================================  ==========

The gap before slice 3 is longer than the writer's idle time of over 1,300
cycles between slices at the panel cadence. The generator picks the texel so
that it changes one pixel of pass 1 and no other pixel, and it requires all
passes to be served, the kept sets to be 0, F, F and 0, slice 3 to report
WRITE_ERROR and the CRCs of slices 1 and 4 to differ.

Ring reset after a finished slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_ring`` resets the ring a second time once slice 81 (on the reset
setup) has ended and its SLICE_CRC and status have been read. At that point
the status copy in the ring domain holds slice 81's snapshot, with 51 in
SLICE_INDEX (83), 30,781 in SLICE_CYCLES (84 and 85) and 0x644B46ED in 8F to
92, and STATUS_SEQ reads 2. No slice runs and rst_n stays high. ring_rst_n is
held low for three ring cycles in the middle of a frame, and COMMIT is read in
the first allowed ring cycle after the release, as after every RING_RESET.
The bench then reads each status address from 80 to 92, STATUS_SEQ (8E)
included, and every one must return 0.

The ring reset also restores the reset setup, so the generator loads the next
setup in full before slice 82. Slice 82's readout then expects STATUS_SEQ 1
and 0 for a read made before its snapshot, and compares SLICE_CRC and the
status bytes as usual. The generator requires the model's snapshot of slice 81
to hold nonzero bytes in 83 and 8F to 92, so that the reads of 0 cannot pass
by chance.

Held ring reset
~~~~~~~~~~~~~~~

Release 1.0's ``reset_ring`` goes on to hold ring_rst_n low across slices, and
the patched run checks SLICE_CRC around both holds:

- Slice 120 starts in the first hold and ends after the release, so its
  snapshot arrives and is read at WAIT_DONE (0x80CE02F5).
- Slice 121 ends in the second hold (WAIT_END). It leaves no snapshot, so the
  bench does not read it and ``crc.hex`` has no line for it.
- Slice 122 starts in the same hold. After the release, while slice 122 still
  runs, the bench reads 8F to 92, which must all be 0 because the hold
  cleared slice 120's snapshot and slice 121 left none. Slice 122's readout
  then expects STATUS_SEQ 1 and 0xF6A56383.
- Slice 123 runs on the reset setup that the release offered and gives
  0x644B46ED.

Slices on either setup
~~~~~~~~~~~~~~~~~~~~~~

In ``setup_race`` a COMMIT reaches the core at the clk edge that samples
slice_start, so each of its 14 slices (indices 50 to 63) runs wholly on the
earlier setup or wholly on the committed one, and the bench accepts the bursts
of either. The generator writes both signatures of each slice, and the two
differ in all 14 pairs. The first seven pairs differ in layer 0's source, size
and AFFINE, and the last seven in WMIN alone, which rejects passes 0 and 2 on
one side. The bench compares SLICE_CRC with the line of the setup whose bursts
the slice wrote, so a slice that writes one setup's bursts and reports the
other's signature fails.

Required cases
~~~~~~~~~~~~~~

=================================  =============  ==============================================
case                               run            how
=================================  =============  ==============================================
several slices in a row with       signature      slices 1 and 2 back to back, then 1,400 and
idle cycles between them                          3,000 idle cycles before slices 3 and 4
                                   workload,      nine and eight slices in a row, each started
                                   homogeneous    after the previous status readout
rst_n alone in mid-slice, then     reset_core     rst_n low for 8 cycles in slice 70, which has
the next slice's CRC                              no line, then slice 71 in the first allowed
                                                  cycle must read 0x644B46ED and slice 72 its
                                                  own value
ring_rst_n alone in mid-slice      reset_ring     ring_rst_n low for 3 ring cycles in the middle
                                                  of a frame during slice 80, whose CRC is then
                                                  read and compared after its end
ring_rst_n held across slice       reset_ring     slice 120 started in the hold and read after
starts and ends                                   the release, slice 121 ended in the hold and
                                                  not read, 8F to 92 reading 0 after the next
                                                  release
slice start that meets a           setup_race     14 slices, each compared with the signature
committed setup                                   of the setup whose bursts it wrote
ignored slice_start                tf_protocol    two SLICE_NOW pulses (indices 99 and 98) about
                                                  20 and 40 cycles into slice 20, whose CRC must
                                                  match the model's, which ignores them
write back-pressure and write      backpressure   random AW, W and B back-pressure in both
error responses                                   slices, SLVERR on every response of slice 201
                                   signature      slice 3, long WREADY stalls and DECERR
8F to 92 after ring_rst_n          reset_ring     all four read 0 right after the ring reset
                                                  during slice 80, before any snapshot
status after a ring reset that     reset_ring     ring_rst_n between slices 81 and 82, then 80
follows a finished slice                          to 92 all read 0 where slice 81 left 51 in 83
                                                  and 644B46ED in 8F to 92, then slice 82 is
                                                  checked as usual
8F to 92 written over the ring     ring           A5 written before the first slice reads back
                                                  0, and 5A written after slice 90 reads back
                                                  slice 90's bytes (11, F4, 54, 33)
one changed pixel                  signature      slice 4 against slice 1
=================================  =============  ==============================================

Bench results
~~~~~~~~~~~~~

The figures in this and the next section come from commit be3cd6e, on a
shared machine whose load average was about 2 for the bench group and 4 to 8
for coverage and mutants. ``make eco-source`` applied both patches, and the
patched bench passed lock, design and bench with ``-j 4``, with BENCH PASS in
all eleven runs. The bench group took 25 s and the runs used 22.5 s of CPU
time together (rtl_simulation_s), under the 40 s that sign-off allows. The
figures are those of release 1.0's bench on the same commit: bench_slice_cycles
31,190 from ``workload`` and a first pixel at 25 cycles.

============  ===========  ==========  ===========  =========  ========
run           slices read  torn reads  early reads  simulated  CPU time
============  ===========  ==========  ===========  =========  ========
workload      9            9           0            268 us     3.1 s
conflicts     2            2           0            81 us      1.0 s
edges         2            2           0            67 us      0.8 s
backpressure  2            2           0            65 us      0.8 s
reset_core    2            2           0            70 us      0.8 s
reset_ring    6            6           0            216 us     2.5 s
ring          2            2           0            72 us      0.8 s
tf_protocol   9            9           0            264 us     3.2 s
homogeneous   8            8           0            234 us     2.8 s
setup_race    14           14          0            422 us     5.2 s
signature     4            4           0            133 us     1.6 s
============  ===========  ==========  ===========  =========  ========

Commit 1b81171 added slice 102 to ``edges``, and the patched bench on it
(``make eco-source``, then lock, design, bench, coverage and mutants with
``-j 4``) printed BENCH PASS in all eleven runs. ``edges`` read SLICE_CRC of
three slices, each with one torn read repeated and no early read, and
simulated 96 us in 1.1 s of CPU time. Every other run read the slices that
the table gives. The eleven runs used 26.1 s of CPU time together, and the
bench group took 45 s beside the release bench's run.

Release 1.0's bench group on commit be3cd6e took 23 s with 19.8 s of CPU
time for its ten runs, which simulate up to 4 us less each than the patched
ones. In ``reset_ring`` slice 121 is the one slice without a snapshot, as
expected. In ``setup_race`` slices 50, 51, 57 and 58 ran on the earlier setup
and the other ten on the committed one.

In ``signature``, slice 3 took 43,730 cycles with 12,500 write stall cycles
and status 08 (WRITE_ERROR), against 31,083 cycles and no write stalls for
slice 2. The patched model's tests pass (``python3 -m pytest -q -p
no:cacheprovider build/eco/src/model``, 27 passed in 2.6 s, of which 8 are on
the signature). The patched copy's cases equal what its generator writes
(``eco_cases_current`` in ``scripts/ci.sh``, 20.4 s for the eleven cases).

The readout fails on bad ``crc.hex`` lines. We ran the sign-off bench build on
three scratch copies of the patched cases, none of which is kept. In the first,
the last digit of slice 50's earlier-setup line in ``setup_race`` was changed,
and that slice ran on the earlier setup. In the second, slice 52's pair was
given the committed setup's value on the earlier line and another value on the
committed line, and that slice ran on the committed setup. In the third,
``reset_ring`` gained a line for slice 121.

======  ==========================================================================
copy    result
======  ==========================================================================
first   ``BENCH FAIL SLICE_CRC reads e535f29b, expected e535f29a (earlier setup)
        or 36a1dd40 (committed), whichever the bursts matched (slice 1, index 50)``
second  ``BENCH FAIL SLICE_CRC reads 5051d92d, expected 5051d92d (earlier setup)
        or 5051d92c (committed), whichever the bursts matched (slice 3, index 52)``
third   ``BENCH FAIL crc.hex line 4 is for slice index 121, slice index 122
        finished``
======  ==========================================================================

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

We ran the coverage and mutants groups on the patched RTL with the eleven runs
(``signoff run signoff/moonfish_lsr-slice_crc.toml --only
lock,design,bench,coverage,mutants -j 4``). All five groups passed. Coverage
took 79 s and mutants 957 s, and the bench group took 74 s in this run
under the heavier load.

========================  =========================  ========  ========  =====  =====
measure                   reached                    proved    survived  score  bar
                                                     equal
========================  =========================  ========  ========  =====  =====
lines                     1,657 of 1,665                                 99.5%  90%
branches                  682 of 690                                     98.8%  90%
mutants, all modules      27 of 30 caught            2         3         90%    85%
mutants, control logic    19 of 20 caught            1         1         95%    70%
========================  =========================  ========  ========  =====  =====

On commit 1b81171 the same run gave the same counts and the same four
survivors, with coverage taking 75 s and mutants 962 s.

The survivors are mutants 13, 20, 31 and 107, the same four as in release 1.0
(see Mutants above), and the draw places no mutant in crc_q. The lines and
branches not reached are all in release 1.0's logic (lsr_fetch,
lsr_footprint, lsr_perf, lsr_pixel_queue, lsr_reset_sync and lsr_writer's AW
path).

Open items
~~~~~~~~~~

Status copy at a ring reset release under the kit's cell models
   The interface states that the status registers read 0 after ring_rst_n
   until the next slice ends, and ``reset_ring`` checks this after a finished
   slice (see Ring reset after a finished slice). The sign-off bench build
   passes. A local Verilator build of the patched copy with the kit's cell
   models (as under Running the bench) fails ``reset_ring`` at commit be3cd6e
   with ``BENCH FAIL register 83 reads 51, expected 00`` at 62,148.217 ns,
   while the other ten runs pass in that build.

   This is a simulation ordering effect and not a design fault. The kit's
   DFFASRHQNx1 model is a UDP whose output changes in the active region at
   the clock edge, not through a nonblocking assignment, so a flop that the
   simulator evaluates later in the same time step sees the new value. At
   the ring_clk edge after ring_rst_n rises, Verilator evaluates the second
   stage of the ring reset synchronizer and u_status_cdc's copy register after
   the stage that feeds them. ring_reset is then released one edge early, and
   the copy register, whose gated clock rises in the same step, loads the old
   snapshot instead of clearing. Icarus on the Yosys netlist with the same
   cell models orders the step the other way and reads 00. The sign-off bench
   builds the kit cells from models whose flop state is a nonblocking
   assignment, which gives the hardware's order, so only that build decides.

   In silicon the path from u_ring_reset_sync/u_stage2 to the copy register
   is an ordinary hold check within ring_clk (the constraints relax hold only
   from the reset ports and between the two clocks), which static timing
   covers. We did not report that path's slack on a routed database. The
   only other register behind a clock gate on ring_reset, u_ring_node's
   committed_q, loads the shadow image at that edge, which the same reset has
   already set to the reset values, so nothing shows there.

Early readouts
   In all 60 readouts the first attempt was torn and the second settled.
   The snapshot reaches the ring domain while the first six frames are read,
   so the branch that compares a readout made before the snapshot arrives
   with the previous value has not run. The reads of 8F to 92 after the ring
   resets and the held release check the cleared value directly instead.

Not recorded here
   Gate-level runs of the patched RTL, and the hold slack above.
