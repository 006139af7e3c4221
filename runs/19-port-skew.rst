Runs 19 to 21: the frozen outline and the port registers' clock
=================================================================

Run 18 took release 1.2's RTL through the release flow and failed sign-off
on the die area goal, the static drop at the staging SRAMs and the port
register skew. Run 19 kept the frozen outline (commit 975f9ed), which
settled the first two. Its port registers read later still, and runs 20
and 21 steer their clock leaves.

Run 19: the frozen outline
--------------------------

Run 19 is ``make -j2 gds views`` at commit 975f9ed, from run 18's
synthesis (the same RTL and settings), through detailed routing (70 min on
12 threads, peak 37.7 GB, 0 violations) and the later stages. Sign-off ran
at 975f9ed with ``--record -j 10``, and the own checks after it.

.. code-block:: text

   flow: die_um 219.942 x 146.610   flow: floorplan_utilization_pct 52.1
   5_1_global_route  flow: wns_ps -2.2  flow: hold_wns_ps 5.0
   5_5_eco           flow: routed_wns_ps -4.2  flow: routed_hold_wns_ps -2.8
                     flow: repaired_wns_ps 7.2 flow: repaired_hold_wns_ps 3.0
   final             flow: wns_ps 5.5  flow: hold_wns_ps 3.1  flow: utilization_pct 59.5

   PASS  ir      drop/VDD: 2.9629 % (at most 3), 20.7 mV at u_writer.g_stage[1].u_sram.u_macro (213.602, 88.32)
                 drop/VSS: 2.9696 % (at most 3), 20.8 mV at u_writer.g_stage[1].u_sram.u_macro (213.602, 88.32)
   FAIL  clocks  port_skew/func/SS/clk: 0.058792 ns (at most 0.0444), u_transform_regs.word_value_q[4]$_DFF_P_/CLK
                 at 0.4209, mean 0.3622; 12 of 550 port registers over
                 port_skew/func/TT/clk: 0.045731 ns (at most 0.0444), u_transform_regs.word_value_q[4]$_DFF_P_/CLK
                 at 0.3114, mean 0.2657; 4 of 550 port registers over
   PASS  goals   3 of 3 items passed
   SIGNOFF FAIL moonfish_lsr (not signed off): 27 passed; failed: clocks
   figures: die_area_um2=32246 cell_area_um2=15403 power_mw=120.28 setup_slack_ns=0.005666 hold_slack_ns=0.001423

The frozen outline gave release 1.0's die and grid again, and the drop went
back under the limit (2.97% against run 18's 3.18%; an estimate, since the
register files have typical views only). The die area goal passes.

The port registers failed by more than in run 18. The registers behind
tf_data stand along the north edge, 55 um above the branch of the register
tree that feeds them, and share long leaves of 16 registers each. Their
leaf stage took 55 ps on run 18's extracted wires, and the branch above it
(clkbuf_4_5_0_clk_regs, 13 loads) another 63. The global router's estimate
read these registers 27 ps earlier against the mean than the extracted
wires did (+30 to +37 ps in the clock slew stage, +55 to +64 ps before the
ECO), so no stage before routing saw the miss.

The own checks on run 19: the four-state reset check and scan shift through
all 8 chains pass. Vt mix SLVT 8.1%, LVT 25.1%, RVT 66.9% passes the
specification's limits, but the leakage stage took back its whole first
round (27,651 cells after six passes with misses), so far fewer cells moved
to RVT than in run 18 (94.7%). The log shows why the round was lost. Its
first pass found 262 slew or capacitance misses and took back the cells on
those nets. Its second found one output, rd_rready, at 8.69 ps against its
starting 8.75 ps with no swapped cell near its path, and the stage then
took back the path's whole fan-in cone. rd_rready leaves the core reset
synchronizer, so its slack follows the clock arrival at that register, and
the cone reached far beyond the path. Utilization 59.5% passes. The clock report
misses the own budget at 105.8 ps from the mean at SS (89.3 at TT, 80.5 at
FF).

Run 20: port registers mended on the router's estimate
------------------------------------------------------

Commit 5c47200 adds a port register step to the clock slew stage: each
port register more than 20 ps after the mean on the router's estimate
moves to an on-time leaf within 20 um, or its whole leaf is driven one
level higher up, or it gets a leaf of its own. Run 20 started from run 19's
shift hold database (stages up to 4_3 copied, the same commit's inputs).
The stage lifted the 16 registers of clknet_leaf_59_clk_regs by one level,
from +37.0 ps to -37 ps on its own estimate, and the global route stage
read -71.7 ps of setup from tf_data[29] to u_transform_regs.word_valid_q,
whose input path carried two hold cells. We took the lift for the cause and
stopped run 20 in detailed routing. That was wrong: run 21, which did not
lift that leaf, read the same path at -70.1 ps with the capture clock at
397.3 ps against a mean of 446.4, and run 18 had read it at -76.5 ps before
its ECO closed it. The register is simply clocked early, and its hold cells
then take the setup slack, which is why lifts are now held close to the
mean.

Run 21: the mend on the estimate and again on the extracted wires
-----------------------------------------------------------------

Commit 8749b42 moves the step to ``flow/port_clock.tcl`` and uses it twice:
in the clock slew stage with lifts that may land at most 10 ps before the
mean, and in the ECO on the extracted wires, for registers more than 30 ps
late, with lifts that may land at most 15 ps early. On run 19's routed
database the ECO's step lifted five leaves (70 registers, from +44 to
+64 ps to about -8 to +12 ps on its estimate), and its repair still closed
at +7.0 ps setup and +3.0 ps hold.

Run 21 started from run 19's shift hold database at 15:12. Its clock slew
stage moved 6 registers and gave 4 groups leaves of their own (latest
+37.0 to +23.1 ps); in its second round it gave two whole leaves a second
buffer and left the first two buffers driving nothing. Commit 1994af4
keeps such a leaf instead; run 21 carries the two unloaded buffers
(port_clock_leaf_1 and port_clock_leaf_2).

Run 21 went on through detailed routing (0 violations) and the later
stages. Its ECO read the port registers on the extracted wires with the
latest at +43.7 ps against their mean (u_transform_regs.word_value_q[4]
to [8], on the two second-round leaves), lifted those two leaves one level
to about -11 and -13 ps, and repaired to +13.3 ps setup and +3.1 ps hold
on its estimate (105 nets rerouted, 0 router violations, no untouched net
changed). Leakage recovery kept its first round this time (27,451 cells).

.. code-block:: text

   5_1_global_route  flow: wns_ps -70.1  flow: hold_wns_ps 5.0
   5_5_eco           flow: routed_wns_ps -33.7 flow: routed_hold_wns_ps -4.1
                     flow: routed_port_registers 536, mean arrival 395.3 ps, latest +43.7 ps, earliest -14.5 ps
                     flow: repaired_wns_ps 13.3 flow: repaired_hold_wns_ps 3.1
   final             flow: wns_ps 10.6  flow: hold_wns_ps 3.2  flow: utilization_pct 59.5

   PASS  clocks  port_skew/func/SS/clk: 0.030541 ns (at most 0.0444), u_transform_regs.word_value_q[3]$_DFF_P_/CLK
                 at 0.4031, mean 0.3725; 0 of 550 port registers over
   PASS  ir      drop/VDD: 2.9604 %, drop/VSS: 2.9666 % (at most 3) at u_writer.g_stage[1].u_sram.u_macro
   figures: die_area_um2=32246 cell_area_um2=15413 power_mw=119.20 setup_slack_ns=0.01064 hold_slack_ns=0.003225

=================================  ==============  ==============  ==============
figure                             run 18          run 19          run 21
=================================  ==============  ==============  ==============
port register skew at SS           48.1 ps         58.8 ps         30.5 ps
port register skew at TT, FF       under 44.4      45.7, under     22.9, 19.6 ps
setup WNS at SS                    +10.1 ps        +5.7 ps         +10.6 ps
hold WNS at FF                     +7.1 ps         +1.4 ps         +3.2 ps
static IR drop (estimate)          3.18%           2.97%           2.97%
die                                32,361 um2      32,246 um2      32,246 um2
Vt mix, RVT share                  94.7%           66.9%           94.9%
own clock spread at SS             95.2 ps         105.8 ps        77.5 ps
=================================  ==============  ==============  ==============

The first sign-off of run 21 (from commit 46884a3, whose pending list still
held the port skew row) failed on one item alone: nothing failed under
that row any more, and sign-off asks for its removal. The row was removed
and sign-off was run again from the same build: **SIGNOFF PASS**, 28
groups (not applicable: frozen, antenna, rebuilt, levels, faults, record),
with its 15 figures recorded in ``runs/signoff.csv``. The own checks on run 21: the four-state reset check, scan shift
through all 8 chains, Vt mix (SLVT 0.5%, LVT 4.6%, RVT 94.9%), utilization
(59.5%) and the floorplan check pass. The clock report misses the own
budget at 77.5 ps from the mean at SS (63.8 at TT, 62.1 at FF).

Run 21's database carries the two leaf buffers of its clock slew stage
that drive nothing (port_clock_leaf_1 and port_clock_leaf_2). Sign-off's
structure check passes with them. The flow at commit 1994af4 no longer
makes them, and no run has built that commit yet.

