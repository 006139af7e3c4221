Run 15: the slice signature ECO routed, repaired and signed off
===============================================================

Run 15 takes release 1.1's ECO from run 14's release 1.0 database (same
machine, same ``build/``, release 1.0's final database untouched) through
the netlist stage, routing, repair, the final database and sign-off. Run 14
had left three things open: the read-back copied the patched synthesis's
whole read multiplexer, the routing cleared 3,409 held nets, and nothing
after routing had run.

Netlist stage
-------------

Synthesis of the patched RTL rebuilds the ring node's read multiplexer
(1,161 cells), and copying its cone took out the release's 640, so the
ECO missed its cells-added goal and removed start cells. We now patch the
release's multiplexer in 43 kit cells (``eco/slice_crc_read.v``): at 8F to
92 the release reads 0, so each bit of out_q's next value is the release's
next value ORed with the addressed signature byte. The stage checks every
output of the patch against the patched synthesis on 65,536 random patterns
before it uses it. A patch that also reads byte 17 at 8F fails that check
(``make test-slice-crc``), and sign-off's equivalence check on the placed
ECO passed (216 s).

Run 14's routed ECO read the CRC paths 189 ps short at SS,
from a W data register's clock to output of 224 ps (22 fF and 350 ps of
slew, its own loads and up to five XOR gates) and seven RVT XOR levels of
80 to 165 ps each. Existing nets that gain more than one new load now get a
tap buffer that takes those loads (52 taps for 193 loads, most on W data
nets), and the CRC gates start at LVT. On the placed ECO with estimated
wires the worst CRC path then read +47 ps.

=====================================  ==============  ==============
figure                                 run 14          run 15
=====================================  ==============  ==============
cells added                            2,628           1,562
cells removed                          640             0
existing cells moved                   0               0
nets changed by the netlist stage      7,462           1,801
of them held nets cleared over pins    3,409           31
utilization                            60.3%           60.2%
sign-off's drop on the placed ECO      2.94%           2.94%
=====================================  ==============  ==============

The drop (``make eco-ir-placed``, 23 min) is an estimate without the new
wires.

Routing
-------

Run 14 cleared every held net that crossed a new pin on M1 or M2. The new
rule clears only nets with M1 or V1 within a spacing of a new pin, and nets
on M2 tracks where every track over a pin is taken (31 nets, 49 pins). The
first route with it stalled on shorts between new pins and held M2 wires:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2850.
   [INFO DRT-0199]   Number of violations = 518.
   ...
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 103.

   violation type: Short
       srcs: net:_010103_ net:slice_crc_net_066103
       bbox = (192.9190, 69.3000) - (192.9560, 69.3180) on Layer M2

Most of those pins had free tracks over them, so no rule of ours on the
held shapes predicts them. The router's own report does: the ECO is now
routed in rounds of ten passes of the release's ECO routing session, and
the held nets that a round's violations name lose their wires for the next
round.

=====  ==================  ==========================  ===============
round  nets routed         left after 10 passes        held nets cleared
=====  ==================  ==========================  ===============
1      1,801               103                         92
2      1,893               1 (net11048 on M2)          1
3      1,894               0                           none
=====  ==================  ==========================  ===============

Round 3 took 21 min on 8 threads, and the release's ECO check found the
97,264 untouched nets' wires unchanged. Rounds 1 and 2 here were sessions
of the earlier recipe, stopped by hand and read at the router's report after
its tenth pass, which is the point at which the committed recipe stops them.

Repair, final database and sign-off
-----------------------------------

``make eco-final`` then ran the release's stages on the routed ECO. The
Vt recovery (``flow/slice_crc_setup_vt.tcl``, the release's stage with its
cells looked up by their timing names, since the release's lookup stopped
on the ECO's first bracketed register name) took setup at SS from -24.6 to
+5.4 ps with four swaps. Hold stood at -50.8 ps, at new flops behind the
new leaf buffers. The release's timing ECO then found 30 clock pins over
the 60 ps slew bound (61 to 78 ps), all of them new flops on the six new
leaves of 16 flops, and moved 29 of them onto existing leaf nets:

.. code-block:: text

   flow: routed_hold_wns_ps -50.8
   flow: routed_clock_slew_misses 30
   flow: eco_clock_move_0 u_writer.crc_q\[26\]$_SDFFE_PP1P_/CLK 67.2 ps, from slice_crc_clock_net_0 to clknet_leaf_13_u_writer.g_stage\[0\].u_sram.clk, 9.2 um from its buffer
   flow: eco_clock_registers_moved 29
   flow: repaired_hold_wns_ps 4.8

That closes hold, but existing leaf nets gain pins, which the ECO must not
do (design review E4). The repair round's routing (48 nets, two rounds)
and the leakage stage followed, and sign-off on this final database gave:

=====================  ==========================================================
group                  run 15 (trial database)
=====================  ==========================================================
slack, corners         pass: setup +5.95 ps at SS, hold +5.19 ps at FF
clocks, power, ir      pass: 119.59 mW, 2.95% drop
equiv, frozen, goals   pass: 1,580 cells added, 1,931 nets rerouted, 0 moved
routing, lvs           fail: 92 shorts on M2, 46 of held nets to the
                       inside of new flops (their M2 obstruction) and 46
                       of held nets to new nets, and 44 shorts in the
                       traced GDS
electrical             fail: ring_in_frame meets the read-back patch's
                       NOR3 with no buffer
=====================  ==========================================================

The router takes held wires and the cells' own metal as fixed and checks
neither against the other, so held M2 wires over a new flop's internal M2
pass its check. The net-to-net shorts sit at new pins under held wires: the
first is a new net's V2 at u_writer.crc_q[24]'s D pin on held net _000222_'s
M2 wire, which the router had also reported clean. Three fixes went into the netlist stage for run 16: the
leaf clock buffers are placed after legalization for groups of up to
eight flops within 20 um, held nets within a spacing of a new cell's own
M1 or M2 lose their wires as well, and new loads of an input port go on
the output of the port's buffer. Release 1.1 was not taken from this
database.
