Run 10: the clock slew stage
============================

Run 10 takes run 09's detailed placement (commit 9edd0f8, RTL of 1e7f4fe)
through the flow of commit 2f7a725: the clock tree, post-tree repair and
shift-mode hold of run 09's flow (their scripts are unchanged since; the
shared procedures file gained procedures only), the new clock slew stage,
global routing with the delay cell ladder (commit 6d806e9) and the test
controls' case analysis lifted for slew repair (commit 825c479), and
detailed routing on 12 threads. Its final database, GDS, views and sign-off
run are without the ECO (``make ECO=0``).

A first start of the detailed router, from the flow of commit 47c2cba
(without the clock slew stage), was killed 75 minutes in when the machine
ran out of memory: the router held 36 GB, and a runaway text-processing
command in another shell took 9 GB. The router was started again from the
new flow's global routing.

Clock slew stage
----------------

Run 09's only clock-pin slew miss was one leaf whose buffer stands east of
texel bank 2 while three of its registers lie west of it. The leaf's
global-route guides lie on M1 to M4 and go about 30 um round the bank.
Although the routing setup gives clock nets M4 to M6, the global router
treats the leaf nets as signals: on run 10's global routing database, 95%
of the leaf nets' guide boxes lie on M1 to M3 (M2 30,400, M3 17,717, M4 to
M7 3,714), while the upper tree's lie mostly on M4 and M5 (8,210 of
15,880; the rest are the pin stacks on M1 to M3). The clock slew stage (``flow/clock_slew.tcl``) routes
the block globally, reads each clock pin's slew at SS on that estimate and
moves each register over 60 ps (SS reads 1.08 to 1.11 times TT on these
pins in run 09) to the nearest leaf of the same gate on its side of every
macro:

.. code-block:: text

   flow: clock_slew_misses 3
   flow: route_clock_move_0 ...g_filter[1].u_filter.texel[37]$_DFF_P_/CLK 112.6 ps,
         from clknet_leaf_2_...gated_clk to clknet_leaf_3_...gated_clk, 8.2 um from its buffer
   flow: route_clock_move_1 ...texel[38] 113.3 ps, to clknet_leaf_6_..., 2.6 um
   flow: route_clock_move_2 ...texel[21] 113.3 ps, to clknet_leaf_6_..., 4.5 um
   flow: clock_leaves_mended 1
   flow: clock_registers_moved 3

On the global router's estimate at TT (own clock report), with the same
placement and tree:

==================================  =================  =================
figure                              without the stage  with the stage
==================================  =================  =================
clock-pin slew, worst               104.9 ps           43.9 ps
worst register from the mean        78.9 ps            55.3 ps
insertion delay, min / max          276.9 / 402.3 ps   275.7 / 379.3 ps
setup after the routing stage       +1.5 ps            +0.8 ps
hold after the routing stage (FF)   +5.0 ps            +5.0 ps
==================================  =================  =================

The first version made the moves inside the routing stage, after its first
estimate. The parasitics estimator then counts each database edit as
pending, and the next repair stopped on EST-0104 (inconsistent parasitics
state); a stage of its own avoids that. In the ECO, the edits come before
the session's first estimate, and its repair ran without the error on run
09's routed database, where the same three registers moved.

Clock spread trial
------------------

The latest registers at TT on this estimate hang on split leaf buffers
whose inputs stay on the parent buffer's net: the lane-1 address load gate's
level-1 buffer stands at (81.6, 56.8) um and drives a split copy at (187.1,
83.3) um through 105 um of unbuffered wire, with 161.5 ps of slew at the
copy's input and 81 ps of wire delay; the queue's slot gate has the same
shape (82 um, 104.7 ps). A trial gave each split buffer more than 40 um
from its parent a repeater of the parent's cell halfway (67 repeaters),
from run 09's placement through the clock slew and routing stages. It made
things worse on the estimate at TT: the worst register 67.4 ps from the
mean (55.3 without), clock-pin slew 52.6 ps (43.9) and 4 pins still over
the stage's bound after routing (0), so it is not in the flow.

Global and detailed routing
---------------------------

The routing stage starts from the clock slew stage's database. Its first
repair round ends at -38.6 ps of setup once the new cells are legalized and
their nets rerouted; the second round brings it back, and the delay cell
ladder mends run 09's port register:

.. code-block:: text

   flow: clock_slew_misses 0
   flow: repair_round_1 setup -38.6 ps, hold -4.1 ps
   flow: repair_round_2 setup 0.8 ps, hold -3.6 ps
   flow: route_hold_cell_0 HB4xp67_ASAP7_75t_R before u_slice_ctrl.index_q[4]$_DFF_P_/D, hold 11.8 ps, setup 164.8 ps
   flow: clock_slew_misses_left 0
   flow: wns_ps 0.8
   flow: hold_wns_ps 5.0

Overflow is zero. Fill and decap cells: 92,839 and 66,030. The router
reached zero violations in 2 hours 35 minutes on 12 threads (38.4 GB at its
peak):

========  ==========  ==========
pass      violations  minutes
========  ==========  ==========
1         19,512      35
2         2,906       53
3         1,840       38
4         40          23
5 to 7    1, 1, 0     6
========  ==========  ==========

Run 09's first pass left 31,551 violations; the other passes took about as
long.

Timing on the routed wires
--------------------------

The final stage's own timing on the extracted wires (both corners in one
session) gives +12.1 ps of setup and -5.9 ps of hold (TNS -10.0 ps), and
-1.5 ps at a register file's input. Before the sign-off run, each corner
and mode was timed again in a session of its own, as sign-off does
(own check, not sign-off):

==============  ===========  ===========  ============================  ================
mode / corner   setup WNS    hold WNS     hold endpoints (TNS)          clock-pin slew
==============  ===========  ===========  ============================  ================
func SS         +10.1 ps     -6.4 ps      1 (-6.4 ps)                   46.4 ps
func TT         +121.5 ps    -5.5 ps      1 (-5.5 ps)                   38.7 ps
func FF         +166.0 ps    -7.6 ps      8 (-11.7 ps)                  36.7 ps
shift SS        +5,070 ps    +0.5 ps      0                             46.4 ps
shift TT        +5,251 ps    -0.2 ps      1 (-0.2 ps)                   38.7 ps
shift FF        +5,353 ps    -2.6 ps      6 (-6.4 ps)                   36.7 ps
==============  ===========  ===========  ============================  ================

No pin is over the slew limit at any corner, with the test controls' case
analysis kept or lifted: the slew repair at global routing, which now lifts
it, mended run 09's two clock gate SE pins. The clock-pin slew is 38.7 ps
at TT (run 09: 100.8 ps).

The hold misses are one port register at every corner, and at FF six
register file write data pins of texel banks 3 and 7 (-1.5 ps and above,
against their 50 ps library hold time), a scan input and a transform
register within 0.3 ps. The port register is u_slice_ctrl.index_q[3] behind
slice_index[3]: its input delay counts from the register at the mean clock
arrival (202.6 ps at FF), and index_q[3] is clocked 28.6 ps after it (231.2
ps), which the port path's hold loses. It passed on the global router's
estimate, so the delay cell ladder, which mends the port registers that
miss there (index_q[4] in run 09), left it.

Sign-off
--------

``signoff run signoff/moonfish_lsr.toml --record -j 10`` on the final
database without the ECO (``make ECO=0``), with the pending list of commit
ea4f6f1, took 48 minutes:

.. code-block:: text

   OPEN  slack        36 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN moonfish_lsr (not signed off): 27 passed; open: slack; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passes (lock, design, placement, size, structure, bench,
grid, coverage, crossings, equiv, parasitics, corners, lvs, power, macros,
gatesim, routing, exceptions, constrained, sdc, drc, mutants, rtl, goals).
The slack group's six open items are hold in both modes at SS, TT and FF,
each on the pending list; sign-off gives shift mode the same hold figures
as func mode. Figures from the report:

======================================  ======================  ======================
figure                                  run 09                  run 10
======================================  ======================  ======================
setup slack, func SS / TT / FF          +11.2 / +130.9 /        +10.1 / +121.4 /
                                        +187.0 ps               +166.0 ps
hold slack, func SS / TT / FF           -4.5 / -4.1 / -8.4 ps   -6.4 / -5.5 / -7.6 ps
hold endpoints missed at FF             5 (-17.4 ps in all)     8 (-11.8 ps in all)
slew misses, SS / TT / FF               2 / 2 / 2 pins          none
clock-pin slew at TT                    100.8 ps (3 pins)       38.7 ps
port skew / clock latency (SS)          27 / 375 ps             34 / 375 ps
IR drop VDD / VSS                       2.95% / 2.95%           2.95% / 2.95%
power (workload, TT)                    120.2 mW                120.2 mW
signal wire / vias                      651,932 um / 1,074,563  652,367 um / 1,072,385
cells placed / utilization              95,410 / 58.9%          95,274 / 58.9%
======================================  ======================  ======================

Power and IR drop rest on the register files' typical-only views and are
estimates. The mutants group passes at 90% (control 95%) with the same
four survivors as in run 09: a slice_go term in lane 0's clock
enable, bank 7's read enable in the SRAM model, a window compare in lane
0's texel address unit and a term of the fetch unit's clock enable.

Own checks on the final database: scan shift through all 8 chains passes;
Vt mix SLVT 6.9%, LVT 25.7%, RVT 67.3% (pass); utilization 58.9%, cell
area 14.7% over the floorplan's (pass); floorplan check on the routed DEF
(pins, 12 M7 bands with 1,152 of 3,437 tracks, chains) passes; the reset
check passes. The clock report misses its own budget of 44.4 ps at every
corner:

======  ==================  ===================  ==================
corner  insertion (ps)      worst from the mean  clock-pin slew
======  ==================  ===================  ==================
SS      339.5 to 464.7      63.7 ps (run 09:     50.3 ps
                            85.3)
TT      245.9 to 346.2      54.2 ps (74.3)       38.7 ps
FF      193.3 to 279.6      49.0 ps (68.1)       36.7 ps
======  ==================  ===================  ==================

The earliest register is under the footprint gate
(u_fetch.u_footprint.m_point[3]) and the latest under the lane-1 address
load gate (u_lanes.g_address[1].u_address.fx[0]), as on the estimate above.

ECO on the routed layout
------------------------

After the sign-off run, the ECO stage was started on run 10's routed
database (commit ea4f6f1). On the extracted wires it found no clock-pin
slew over its bound and no slew or capacitance miss, and its repair took
hold from -5.9 to +3.1 ps with setup unchanged at +12.1 ps (both corners
in one session):

.. code-block:: text

   flow: routed_hold_wns_ps -5.9
   flow: routed_clock_slew_misses 0
   flow: repaired_wns_ps 12.1
   flow: repaired_hold_wns_ps 3.1
   flow: eco_cells_placed 29
   flow: eco_nets_rerouted 58

Its router then ran a whole first pass over the block (41 minutes on 12
threads) and stopped on a pin without an access point (DRT-1231) on a scan
enable pin of an untouched register beside the new cells; the stage
destroyed that net's wires and started the router again. The second round
was stopped 37 minutes in, still in its first pass (1,133
violations at 80%), because it could not have finished with the final
database and its checks in the time left; the ECO's routed result is not
known. Each round of this router costs a whole pass over the block, so the
ECO needs its pin access kept (no new cell where it blocks a neighbour's
pin) to finish in one.

What is left
------------

Hold: one port register at every corner and, at FF, six register file
inputs and two registers within 1.5 ps. The ECO stage, which repairs on
the extracted wires and now also moves registers whose clock-pin slew is
over the bound, has still not run to completion on a routed layout (its
router makes a whole pass over the block, and on run 10 a second one after
a pin lost its access point). The clock
spread stays over the project's own budget.
