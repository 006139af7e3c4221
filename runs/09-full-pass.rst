Run 09: edge straps, buffered test controls and two repair rounds
=================================================================

Run 09 is the second run of the whole back end from a fresh synthesis, on a
new machine with an empty build folder. It carries everything that run 08
judged at global routing: the M7 pair at each core edge (commit e38aa8d),
test_mode and scan_en buffered before the tree and slew repair with a 10%
margin at global routing (commit b45f632). Two changes came with it: the
chains are stitched right after global placement (commit 8d61067), and the
repair at global routing runs in two rounds (commit 9edd0f8). Detailed
routing ran on 12 threads.

The first start of run 09 (commit 8d61067) reached detailed routing with
one repair round at global routing. That round left hold at -4.2 ps (port
register u_slice_ctrl.index_q[4], RSZ-0064), but legalizing its 274 slew
buffers and rerouting their nets moved the estimate: setup -2.9 ps, hold
-29.1 ps at FF on a texel bank's data pin (TNS -74.3 ps). The router was
stopped a few minutes in and the stage was run again with a second round
(commit 9edd0f8), which leaves +1.5 ps of setup and the one port register at
-4.2 ps:

.. code-block:: text

   flow: repair_round_1 setup -2.9 ps, hold -29.1 ps
   flow: repair_round_2 setup 1.5 ps, hold -4.2 ps

==================================  =================  =================
figure                              run 07             run 09
==================================  =================  =================
cells after synthesis               93,843             93,843
WNS after detailed placement        +0.9 ps            +3.2 ps
clock buffers                       2,275              2,277
WNS / hold after post-tree repair   +1.1 / +0.7 ps     +1.9 / +3.4 ps
hold buffers after the tree         2,036              2,043
WNS / TNS after global routing      +0.3 / 0 ps        +1.5 / 0 ps
hold after global routing (FF)      -5.8 ps            -4.2 ps
slew buffers at global routing      none               274 on 140 nets
overflow                            0                  0
fill / decap cells                  92,387 / 66,314    93,010 / 65,967
==================================  =================  =================

The router reached zero violations in 2 hours 39 minutes (38.1 GB at its
peak), on the same course as run 07:

========  ==========  ==========
pass      violations  minutes
========  ==========  ==========
1         31,551      42
2         3,965       49
3         2,295       38
4         71          20
5, 6      6, 0        3
========  ==========  ==========

Signal wire is 651,931 um (run 07: 643,426), 2,356 um of it on M7.

Timing on the routed wires
--------------------------

The final stage's own timing on the extracted wires (both corners in one
session) gives +11.1 ps of setup and -8.4 ps of hold (TNS -17.6 ps). The
same endpoints read on the global router's estimate and on the extracted
wires show how far routing moves them:

==============================  =================  ===========================
endpoints                       setup (49 within   hold (18,209 within
                                60 ps)             30 ps)
==============================  =================  ===========================
routed minus estimate, median   +11.9 ps           -0.6 ps
5% / 95% of endpoints           -11.4 / +32.8 ps   -2.3 / +1.7 ps
worst                           -13.1 ps           -24.0 ps
==============================  =================  ===========================

Two endpoints miss hold by more than 1.5 ps. u_slice_ctrl.index_q[4] (-3.4 ps on the estimate,
-8.4 ps routed) is the port register that repair could not mend, which the
delay cell ladder now mends at global routing (commit 6d806e9).
u_fetch.read_valid went from +15.1 to -7.4 ps, the one endpoint that
routing moved by more than 15 ps. Its path starts at rd_rvalid, whose input
delay counts from the register at the mean clock arrival, and routing moved
the mean and picked another reference register (a lane-0 filter register at
200.9 ps at FF, against read_valid's 248.4 ps).

Sign-off
--------

``signoff run signoff/moonfish_lsr.toml --record -j 10`` on the final
database without the ECO (``make ECO=0``), commit 9edd0f8, took 44 minutes:

.. code-block:: text

   FAIL  slack        36 of 43 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  ir           2 of 4 items passed
   OPEN  electrical   (every miss on the pending list)
   SIGNOFF FAIL moonfish_lsr (not signed off): 24 passed; failed: ir, slack,
   clocks; open: electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The ir group and one slack item failed only because their pending rows
from run 07 had nothing left to cover ("nothing fails under the pending
row ...: remove the row"); those rows are gone. Figures from the report:

======================================  ======================  ======================
figure                                  run 07                  run 09
======================================  ======================  ======================
setup slack, func SS / TT / FF          -15.9 / +113.1 /        +11.2 / +130.9 /
                                        +178.9 ps               +187.0 ps
hold slack, func SS / TT / FF           -8.4 / -6.8 / -14.7 ps  -4.5 / -4.1 / -8.4 ps
hold endpoints missed at FF             16                      5 (-17.4 ps in all)
slew misses, SS / TT / FF               180 / 87 / 82 pins      2 / 2 / 2 pins
clock-pin slew at TT                    58.3 ps                 100.8 ps (3 pins)
port skew / clock latency (SS)          40 / 373 ps             27 / 375 ps
IR drop VDD / VSS                       5.69% / 5.84%           2.95% / 2.95%
power (workload, TT)                    120.0 mW                120.2 mW
signal wire / vias                      643,426 um / 1,071,344  651,932 um / 1,074,563
cells placed / utilization              94,934 / 58.7%          95,410 / 58.9%
======================================  ======================  ======================

Setup is met at every corner. The hold misses are the port register
u_slice_ctrl.index_q[4] (all corners), u_fetch.read_valid behind rd_rvalid
at FF (-7.3 ps) and three endpoints within 1.5 ps. The two slew misses are
the SE pins of the lane-1 filter clock gates on test_mode (331 to 336 ps at
SS against 320), which the repair at global routing did not see because it
kept the test controls' case analysis (fixed in commit 825c479). The
writer's staging SRAMs still set the IR drop, now at 2.95% with the M7 pair
over the east core edge, where run 07 had 5.7%. Each SRAM counts its
Liberty's 6.2 mW plus the locked 2 mW, so the figure is an estimate on the
high side. The new failure is the clock-pin slew, below.

A second sign-off run of the lock, slack, clocks, ir and electrical groups
on the same database, with the updated pending list, gives what the whole
run would now give for them:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        36 of 42 items passed
   PASS  ir           2 of 2 items passed
   OPEN  clocks       14 of 16 items passed
   SIGNOFF PARTIAL moonfish_lsr (not signed off): 2 passed; open: slack,
   clocks, electrical


Own checks on the final database (``make ECO=0 own-checks``): the four-state
reset check, the scan shift through all 8 chains, the Vt mix (SLVT 6.9%,
LVT 25.7%, RVT 67.4%), utilization (58.9%) and the floorplan check on the
routed DEF pass. The clock report misses: registers up to 74.3 ps from the
mean at TT (85.3 SS, 68.1 FF) against 44.4 ps, and 100.8 ps of clock-pin
slew at TT.


Clock-pin slew
--------------

Sign-off's clocks check fails at three registers of the lane-1 filter-1
gate (texel[21], [37] and [38], 100.8 ps against 60 ps at TT). Their leaf
buffer stands at (82.0, 86.8) um, east of texel bank 2 (x = 71.9 to
80.2 um, y = 76.0 to 109.6 um), and 13 of its 16 registers lie within 8 um
of it. The other three lie 22 um to the west, on the far side of the bank,
and the router took their wire about 30 um north round the bank on M2 to
M4 (the bank blocks the lower layers). The same leaf gave these figures
on the global router's estimate already: the own clock report on run 09's
global routing database (TT) gives registers 276.9 to 402.3 ps (mean 323.3),
78.9 ps from the mean at the worst, and a clock-pin slew of 104.9 ps (run 07
on the same estimate: 66.8 and 62.4 ps). On placement parasitics the same
tree shows 35.7 ps of slew. The slew comes from one leaf of the lane-1
filter-1 gate: its buffer at (82.0, 86.8) um drives 13 registers within
8 um and three more (texel[21], [37], [38]) 22 um to the west. Those three
see 104 to 105 ps and arrive 32 ps after the rest, the other 13 see 27 to
34 ps. The leaf's spread (38 um with its buffer) is under the 40 um at which
the flow splits a leaf, and nothing in the flow looks at macros between a
leaf buffer and its registers.

Six changes to the tree were judged in scratch sessions, each from run
09's detailed placement with the clock report on a full global route (TT),
against the unchanged tree on the same route:

==========================================  =============  ==============
tree                                        worst from     clock-pin
                                            the mean (ps)  slew (ps)
==========================================  =============  ==============
as in the flow (259 leaf copies)            74.8           96.5
leaves split above 30 um (423 copies)       123.2          65.2
clusters within 20 um instead of 30         70.0           109.5
registers moved to the nearest leaf of      79.4           165.6
their gate (578 moved)
leaves split by the side of a macro that    153.6          49.3
their outline overlaps (331 copies)
registers whose box with their leaf buffer  67.2           110.7
overlaps a macro moved to the nearest leaf
of their gate that it does not (272 moved)
as above, only to a leaf buffer (not an     62.6           54.7
upper tree net), no farther than the old
one and within 20 um (175 moved)
==========================================  =============  ==============

Splitting more leaves fixes that leaf but adds load to the nets above them,
which the builder never balanced, and makes the lane-0 address registers
late. Smaller clusters give other registers of the same filter the same
fault. Moving registers to a nearer leaf lengthens the leaves they join. Splitting
by the macro's side cures the slew, but the new buffers hang on the parent
nets, which then have to reach round the banks themselves, and the lane-1
address registers arrive 474.6 ps at TT. Moving only the registers that
face a macro across their leaf buffer cures that leaf and brings the worst
register in to 67.2 ps from the mean, but a lane-0 address leaf then
reaches 110.7 ps: some registers had moved onto upper nets of the
address load gate's tree, which also drive registers, up to 34 um away.
Allowing only true leaves, no farther than the register's own leaf buffer
and within 20 um, moves 175 registers and gives 54.7 ps of clock-pin slew
and 62.6 ps from the mean, both better than the unchanged tree. That last
step went into the flow (commit 28702fc) and was run from run 09's
placement through the tree, repair, shift-mode hold and global routing of
the current flow. The own clock report on that global routing database
(TT) gives 91.6 ps of clock-pin slew at a lane-0 address register and a
lane-1 address register 98.8 ps from the mean, against 104.9 and 78.9 ps
on run 09's own global routing, so judging the tree alone on a full global
route was not enough. The step was taken out again (commit 657e733). The
tree stays as in run 09; the clock-pin slew and the spread have no fix in
the flow.

After run 09
------------

Three changes to global routing followed, none of them in a routed run
yet:

- Port registers that the repair leaves with a hold miss get a delay cell
  from a ladder of buffers and hold cells, the one that leaves the worse of
  hold and setup largest (commit 6d806e9). On run 09's global routing
  database it gave index_q[4] an HB4xp67 (+11.2 ps hold, +165.6 ps setup)
  and the block +5.0 ps of hold on the estimate.
- The ladder can hold paths from input ports to a margin (commit ac25513).
  At 25 ps, enough for read_valid's move, it gave 18 read data inputs an
  HB4xp67 on run 09's database and the incremental route that followed
  ended with congestion (GRT-0116), so the flow calls it with no margin.
  The same trial found that a path list cannot be read once the netlist
  has changed (OpenSTA aborted), which both hold procedures now avoid.
- Slew repair at global routing lifts the test controls' case analysis
  (commit 825c479), for the two clock gate SE pins.

The flow of commit fe377ba (these three changes, with the clock tree step
that was later taken out) ran from run 09's detailed placement to global
routing in a scratch build. The global routing stage ran through: round 1
left -12.6 ps of setup and -3.3 ps of hold, round 2 +2.0 and -3.3 ps, the
ladder gave index_q[4] an HB4xp67 (+12.1 ps hold, +164.3 ps setup), and the
stage ended at +2.0 ps of setup and +5.0 ps of hold with no overflow.

.. code-block:: text

   flow: repair_round_1 setup -12.6 ps, hold -3.3 ps
   flow: repair_round_2 setup 2.0 ps, hold -3.3 ps
   flow: route_hold_cell_0 HB4xp67_ASAP7_75t_R before u_slice_ctrl.index_q[4]$_DFF_P_/D, hold 12.1 ps, setup 164.3 ps
   flow: wns_ps 2.0
   flow: hold_wns_ps 5.0

The flow of commit 47c2cba, with the tree as in run 09, then ran the same
way. Both rounds gave run 09's figures, the slew repair found 141 nets
over the limit (run 09: 140; the extra one is the test_mode branch that
the lifted case analysis now shows), the ladder gave index_q[4] an
HB4xp67 (+11.2 ps hold), and the stage ended at +1.5 ps of setup and
+5.0 ps of hold on the estimate.

Not run: the ECO stage on run 09 (it takes a whole pass of the router,
about 45 minutes, and more passes to clean up, which this run left no
time for), and a second whole sign-off run.
