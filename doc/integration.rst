Moonfish-LSR integration notes
==============================

Moonfish-LSR is delivered as one flat hard macro of 219.942 x 146.610 um in
ASAP7, with its ten register-file SRAM macros inside. It runs its core on clk at
888 ps (1.125 GHz at SS, 0.63 V, 100 C) and its register ring on ring_clk at
10 ns, and it takes its supply on M9. What the ports do is in the Moonfish-LSR
interface, and the function behind them in the Moonfish-LSR specification.

These notes describe release 1.2. Its release build is run 22 (record "Run
22: release 1.2, make signoff from a clean checkout"): ``make signoff`` from
a clean checkout at commit 9072e13, SIGNOFF PASS, and ``signoff run
--release`` on the same build, SIGNOFF PASS. Its views were built by that
run and read back, and the figures below come from it. Release 1.0 (run 12)
has the same outline, pins, M7 bands and supply pins, so a floorplan built
on its LEF stays valid.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` and reads each one
back in the tool that will use it. A view whose read-back fails stops the
build, and ``make test-views`` shows every read-back failing once on a bad
input. The views are not committed, since the makefile rebuilds them from the
final database.

==========================  ====================  ==============================================
view                        read back in          result on run 22
==========================  ====================  ==============================================
``moonfish_lsr.gds``        sign-off's DRC, LVS   both pass
``moonfish_lsr.lef``        OpenROAD              size equal to the die, all 624 pins with the
                                                  layout's shapes, the 12 M7 bands open
``moonfish_lsr_func.sdc``   OpenSTA               no warning on the netlist, setup +7.7 ps and
                                                  hold +27.8 ps at SS (the final stage's figures)
``moonfish_lsr_shift.sdc``  OpenSTA               no warning, shift setup +4,877.5 ps at SS
``moonfish_lsr_ss.lib``     OpenSTA               1,760 figures within the limits (see Timing
                                                  models), worst 9.1 ps at rd_rready
``moonfish_lsr_ff.lib``     OpenSTA               1,760 figures within the limits, worst 9.5 ps
                                                  at rd_rready
``moonfish_lsr.v``          OpenSTA               linked and timed in the SDC and Liberty checks
``moonfish_lsr_ss.spef``,   OpenSTA               read with the netlist in the checks above
``moonfish_lsr_ff.spef``
==========================  ====================  ==============================================

The PDK has one OpenRCX rule set with a single corner, so the two SPEF files
hold the same extraction of the routed wires and only the cells differ between
SS and FF. The two Liberty models were written on these same wires.

Pins and layers
---------------

Signal pins sit on the die edge, each 0.024 um wide and 0.084 um deep, in
name order from the south on the west and east edges and from the west on the
north and south edges. The table comes from the LEF read-back.

==========================================  =====  =====  ====  ======================
ports                                       side   layer  pins  span along the edge
==========================================  =====  =====  ====  ======================
AXI read (rd_*)                             west   M4     324   y = 2.364 to 144.252
AXI write and wr_slice_done (wr_*)          east   M4     215   y = 2.508 to 144.108
transforms and slice start (tf_*, slice_*)  north  M5     43    x = 4.668 to 215.388
clk, rst_n                                  north  M5     2     x = 109.452, 110.460
register ring (ring_*)                      south  M5     20    x = 5.004 to 112.812
scan and test (scan_*, test_mode)           south  M5     18    x = 118.476 to 214.956
==========================================  =====  =====  ====  ======================

The host pins are split around clk and rst_n, which stand at the middle of the
north edge. Exact positions are in the LEF.

Twelve vertical M7 bands carry no block metal over the whole die height and are
kept free for the SoC's display and camera buses. Each band is 6.144 um wide
(96 tracks), so together they hold 1,152 of the 3,437 M7 tracks (33.5%).
Band n spans x = 6.064 + 18.304 n to 12.208 + 18.304 n um:

====  =================  ====  ==================
band  x (um)             band  x (um)
====  =================  ====  ==================
0     6.064 to 12.208    6     115.888 to 122.032
1     24.368 to 30.512   7     134.192 to 140.336
2     42.672 to 48.816   8     152.496 to 158.640
3     60.976 to 67.120   9     170.800 to 176.944
4     79.280 to 85.424   10    189.104 to 195.248
5     97.584 to 103.728  11    207.408 to 213.552
====  =================  ====  ==================

The LEF covers the core (x = 2.160 to 217.782 um, y = 2.160 to 144.450 um) with
obstructions on M1 to M6, and on M7 between the bands, so SoC routing may cross
the block only in the bands and on M8 and M9 between the block's straps. The
2.16 um strip between the core and the die edge keeps its exact shapes, which
leaves every pin reachable from outside.

The supply pins are on M9: 12 VDD and 12 VSS straps, each 1.6 um wide and
running from y = 2.151 to 144.459 um, every 18.304 um from x = 6.560 um (VDD)
and x = 3.360 um (VSS). The block spends 3% of the supply per rail on static IR
drop from these pins to its cells, so the SoC grid must bring the supply to the
M9 pins within the rest of the chip's budget. Run 22 measured 2.96% on VDD and
2.97% on VSS (estimate, since sign-off counts each register file at 8.2 mW from
its typical-only view).

Clocks and resets
-----------------

=========  =========  ==========  ======================================
clock      func (ps)  shift (ps)  uncertainty, setup / hold (ps)
=========  =========  ==========  ======================================
clk        888        10,000      27 / 8 in func, 300 / 8 in shift
ring_clk   10,000     10,000      300 / 8
=========  =========  ==========  ======================================

The two clocks are asynchronous to each other. The block crosses between them
internally through handshakes with two-flop synchronizers, so the SoC needs no
relation between them. At SS the registers' clock arrives 337 to 472 ps after
the clk pin (398 ps on average), and the port registers lie within 36.3 ps of
their own mean arrival of 372 ps.

ring_clk must run while slices run, and its period must not exceed 3.4 us.
Each slice's status snapshot crosses to the ring by a four-phase handshake,
which must be complete before the next slice ends and writes the snapshot
register again. Each phase takes at most four periods of the receiving clock:
up to two until the synchronizer's first stage takes the new level, one for
its second stage and one for the register that answers. A whole handshake
therefore takes at most 8 ring_clk periods and 8 clk cycles. Two slice ends
are at least 30,720 cycles apart (the filter time of a slice), which gives
a ring_clk period of at most (30,720 - 8) x 888 ps / 8 = 3.4 us. At 10 ns
the handshake takes under 90 ns.

rst_n resets the clk domain and ring_rst_n the ring domain. Each is asserted
asynchronously and released through a two-stage synchronizer of its own
domain. rst_n must be the ARESETn of the NoC read port and of the display
controller's write port, because the block abandons its AXI transactions when
rst_n falls. Either reset may be asserted at any time, alone or with the other:

==================  ==========================================================
reset alone         effect
==================  ==========================================================
rst_n low           Every valid and ready output falls at once, and reads and
                    writes in flight are abandoned. A cut slice gives no
                    wr_slice_done. The core's transform sets and status reset,
                    while the ring keeps its registers. The snapshot of a
                    slice whose wr_slice_done came less than one ring_clk
                    cycle and three clk cycles before may be lost.
rst_n released      slice_start and tf words are accepted from the fourth rising
                    edge of clk. The ring offers its committed setup again, so
                    the core runs on the last committed setup.
ring_rst_n low      ring_out and ring_out_frame go low and the ring registers
                    reset. The core keeps running on its current setup.
ring_rst_n          Ring frames are accepted from the fourth rising edge of
released            ring_clk. The core uses the reset setup from its next
                    slice start.
==================  ==========================================================

The block's SDC bounds each reset's path to one period of its domain (888 ps
and 10 ns) and gives it no hold relation. The Liberty models carry setup and
hold arcs on rst_n and ring_rst_n, which are the synchronizer flops' recovery
and removal against their clock. The synchronizer resolves a late
release, so the SoC may leave these arcs out as the block's SDC does.

Scan
----

=====  ========  ======  ==============================
chain  clock     flops   ports
=====  ========  ======  ==============================
0      clk       2,457   scan_in[0], scan_out[0]
1      clk       2,458   scan_in[1], scan_out[1]
2      clk       2,457   scan_in[2], scan_out[2]
3      clk       2,458   scan_in[3], scan_out[3]
4      clk       2,457   scan_in[4], scan_out[4]
5, 6   clk       2,458   scan_in[5:6], scan_out[5:6]
7      ring_clk  801     scan_in[7], scan_out[7]
=====  ========  ======  ==============================

The eight chains hold 18,004 scan flops, with the ports on the south edge. In
shift mode scan_en and test_mode are 1 and both clocks run at 10 ns. test_mode
opens every clock gate and takes the reset synchronizers' outputs from the reset
ports directly, so rst_n and ring_rst_n reset the block at once during test.
The four synchronizer flops have no scan twin and are not on a chain. In func
mode scan_en and test_mode must be held at 0. Run 22's scan shift simulation on
the final netlist passes through every chain.

Port budgets
------------

The block is timed with these budgets at its ports (constraints by mode, func
and shift). Each delay counts from the clock edge as it reaches the register
nearest the mean arrival of that clock, since the input and output delays carry
that register as their reference pin. A read input may thus arrive up to 445 ps
after the edge reaches the block's registers, which leaves the block
888 - 445 - 27 = 416 ps, and a read output leaves 445 ps outside the block.

=====================================  ========  ==========  ==========
ports                                  clock     func (ps)   shift (ps)
=====================================  ========  ==========  ==========
AXI read, inputs and outputs           clk       445         4,000
AXI write and wr_slice_done            clk       355         4,000
tf_data, tf_valid, slice_start,        clk       490         4,000
slice_index, tf_ready
ring_in, ring_in_frame, ring_out,      ring_clk  4,000       4,000
ring_out_frame
scan_en, test_mode, scan_in[6:0],      clk       490         4,000
scan_out[6:0]
scan_in[7], scan_out[7]                ring_clk  490         4,000
=====================================  ========  ==========  ==========

Every minimum delay is 0, so an input may change right at the clock edge at the
block's registers. Each input is driven by BUFx2_ASAP7_75t_R and each output
loaded with 5 fF. The timing derates are 5% early and late, and 10% on the
register files' arcs. The written SDC views carry these constraints with each
reference register named, for timing the block flat from its netlist and SPEF.

Timing models
-------------

The SS and FF models are OpenSTA timing models of the routed block, each
written in a session with only its corner loaded. They give each input a setup
and a hold time against the clk or ring_clk pin, each output a clock-to-output
table over its load, and each pin its capacitance. They are written in func
mode from the block's constraints without the inputs' driving cells, because
OpenSTA would count the clk port's driver (about 25 ps) into every arc.

The read-back times every port path of the model in OpenSTA and compares it
with the block's own timing of the same path on the netlist and parasitics, with
the same clocks and no derates on either side. Inputs must agree within 1 ps
and outputs within 10 ps.

======  =======  ===============  ================================
corner  figures  worst at inputs  worst at outputs
======  =======  ===============  ================================
SS      1,760    0.0 ps           9.1 ps (rd_rready), model early
FF      1,760    0.0 ps           9.5 ps (rd_rready), model early
======  =======  ===============  ================================

What the models give at the pins, in ps against the clock edge at the block's
clock pin, is below, with setup and clock-to-output at SS and hold at FF. The
earliest change of an output, at FF, comes from the block's own timing with
derates.

=============  ============  ==========  ================  ===============
ports          setup time    hold time   clock to output   earliest change
=============  ============  ==========  ================  ===============
AXI read       -138 to 17    79 to 135   466 to 678        248 to 405
AXI write      -31 to 80     62 to 141   465 to 673        234 to 333
host           -141 to -16   78 to 140   627 (tf_ready)    262
ring           135 to 465    -11 to 58   716 to 785        229 to 275
scan and test  -132 to 37    54 to 131   448 to 600        226 to 313
resets         -301 to -213  155 to 201  none              none
=============  ============  ==========  ================  ===============

Their limits:

- They carry no derates, since OpenSTA leaves derates out of the models it
  writes. The block's own derates take up to 43.8 ps of an input's setup slack
  and 34.3 ps of its hold slack at SS (24.7 and 18.0 ps at FF), and up to
  39.3 ps at an output (23.4 ps at FF). The SoC must keep that much margin on
  the block's ports, or time them flat from the netlist, SPEF and SDC views.
- They carry no clock uncertainty. The SoC applies its own.
- An output has one clock-to-output arc per edge, from its latest path. For
  hold at the receiving end, the earliest change in the table above applies.
- Each port's wire is folded into the pin's capacitance, which makes an output
  with a long port wire read early, by up to 9.5 ps at rd_rready.
- They are func mode only. scan_en and test_mode have no arcs, and shift-mode
  timing of the scan ports comes from the netlist, SPEF and shift SDC views.
- The assertion of rst_n and ring_rst_n, which reaches the valid and ready
  outputs through the synchronizers' asynchronous clear, has no arc.
- The register files have a typical-only view, derated by 10% at SS and FF
  inside the block. No port path starts or ends at a register file, so the
  port figures above do not rest on that view, while the block's power and IR
  drop do and are estimates.

Power
-----

On the workload at TT the block draws 119.2 mW in run 22, of which 81.3 mW is in
the ten register files and 1.32 mW is leakage (sign-off, estimate from the
register files' typical-only view).

Release 1.1
-----------

Release 1.1 adds SLICE_CRC at status addresses 8F to 92 (interface, Status
registers and Slice signature): the CRC-32 of a slice's write data beats as
zlib computes it, read with STATUS_SEQ before and after the four bytes. It
is planned as an ECO on release 1.0's final database, whose chains hold
2,443 or 2,444 clk flops, and its layout is deferred while release 1.2
replaces that database. The plan changes no port, pin, pin order, outline,
M7 band or supply pin. On release 1.0 the 64 new clk scan flops and 32 new
ring_clk flops join the chains, which become seven clk chains of 2,452 or
2,453 flops (chains 4 to 6 hold 2,453) and one ring_clk chain of 833. Release 1.1's
views come from ``make eco-views`` into ``build/eco/views/``, built and read
back by the same rules as release 1.0's. They have not been built yet: no
routed database of release 1.1 has passed sign-off's routing check (run
records 15 to 17), so the models' differences from release 1.0's are not
known.


Open items
----------

- The registers reach up to 73.7 ps from the mean clock arrival at SS (65.5
  ps at TT) in run 22, over the project's own budget of 44.4 ps (sign-off's
  port skew checks pass: 36.3 ps at the port registers).
- Power and IR drop rest on the register files' typical-only view.
