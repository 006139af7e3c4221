Run 07: the whole flow with padded cells, split ties and the new synthesis
==========================================================================

Run 07 is the first run of the whole back end from a fresh synthesis: the
flow of commit 0c6e49c (synthesis without inferred memories, one site of
padding beside every cell, one tie cell per SRAM's wmask pins) through
detailed routing, with the final stage and ECO of commit e660af9. It ran in
an empty build folder, detailed routing on 12 threads.

==================================  ================  ==============
figure                              runs 04, 05       run 07
==================================  ================  ==============
cells after synthesis               93,756            93,843
utilization at floorplan            52.0%             52.1%
WNS after detailed placement        +8.5 ps           +0.9 ps
clock buffers                       2,207             2,275
WNS / hold after post-tree repair   -0.4 / +3.5 ps    +1.1 / +0.7 ps
hold buffers after the tree         not read          2,036
shift-mode hold                     +5.4 ps           +5.0 ps
WNS / TNS after global routing      -2.9 / -3.5 ps    +0.3 / 0 ps
hold after global routing (FF)      +2.2 ps           -5.8 ps
overflow                            0                 0
fill / decap cells                  59,784 / 64,621   92,387 / 66,314
router's first pass                 44 min            41 min
violations after the first pass     31,146            31,107
violations after the second pass    not reached       3,887
==================================  ================  ==============

Runs 04 and 05 share everything up to the tree; run 05's figures are those
from global routing on. The padding does not change the router's first pass, which leaves the same
count of violations, two thirds on M2. Its second pass (57 minutes, 37 GB at
its peak) brings them down to 3,887, where run 05 was still above 22,000 at
40% of that pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     97      0     30      0
   EOL                  0    220      0     46      0     43      0      1
   Metal Spacing       97     64      0    516      0     82      0     14
   Recheck              7    532      0    393      0     49      0      0
   Short                0    108      4     97      0     44      0      1
   eolKeepOut           0   1068      0    166      0    181      0      9

Sign-off's logic checks on the filled database (before detailed routing)
first stopped on the netlist that the layout gives: each SRAM's tie cell
carries its net's name, and Verilog keeps cells and nets in one namespace
(``Failed to detect width for identifier \wmask_tie_0``). With the cells
renamed, as the final stage now does, structure, equiv, crossings, gatesim
(18 of 18) and rtl (7 of 7) pass on that database, and size, placement,
macros and grid pass on it as it stands.

The router then went on to zero violations: about 1,100 were left halfway
through its fourth pass and 21 halfway through the next, and it reported
zero 3 hours and 2 minutes after it started. The stage then stopped on its
own script before the database was saved: a wire-length figure read
``dbWire getLength``, which returns a pointer in Tcl (``expected
floating-point number but got "_500cf47dda550000_p_uint64_t"``). Nothing of
the routing was kept. Commit 9796281 drops that figure (the router's log
gives the wire length), and the stage was started again on the same filled
database with the same 12 threads. It repeated the same passes and saved a
routed database with zero violations, 643,426 um of signal wire:

========  ==========  ==========
pass      violations  minutes
========  ==========  ==========
1         31,107      48
2         3,887       64
3         2,433       46
4         45          28
5         6           17
6, 7      6, 0        4
========  ==========  ==========

It took 3 hours 27 minutes (37 GB at its peak); scratch sessions beside it
slowed it against the first attempt's 3 hours 2 minutes.

The four pin channels between facing texel banks (12.0 x 33.6 um each) are
43 to 48% filled by cells after detailed placement and 45 to 52% after
global routing, with 8 to 87 hold buffers each (cell area inside each channel's outline,
summed in a scratch session; fill and decap left out).

Clock tree
----------

The clock report on the repaired tree (TT, placement parasitics) gives
264.5 to 353.4 ps at the 17,115 clk registers, a spread of 88.8 ps, and one
register 44.8 ps from the mean arrival, 0.4 ps above the project's budget of
44.4 ps. Grouped by the clock gate above them, the arrivals show where the
spread comes from:

========================================  ==============  =======  ==============  =======
registers below                           registers       depth    mean (ps)       latest
========================================  ==============  =======  ==============  =======
no gate                                   2,312           11       314.6           338.4
fetcher gate                              1,799           8 to 9   308.6           326.3
footprint gate                            2,228           8 to 9   303.3           332.6
lane gates (2)                            1,742 to 1,772  9        300.8 to 303.6  319.5
filter gates (4)                          349 each        9 to 10  298.6 to 319.0  345.7
pixel queue entry gates (15)              131 each        10, 11   297.6 to 328.0  332.3
address load gates (2)                    114 each        10       313.4, 331.2    353.4
pending coefficient gates                 24 each         11, 12   303.6 to 349.1  351.0
========================================  ==============  =======  ==============  =======

The large gated groups sit two or three levels above the free registers and
arrive early. The small groups behind the transform port's coefficient gates
and the address load gates sit at depth 11 or 12, three levels below the
large groups, and arrive late (one coefficient group at 343 to 351 ps).
Hanging the late small groups' gates one level up the tree (93 moves over
three rounds), tried on this database in a scratch session, brought the worst
deviation from 44.8 to 42.7 ps. The earliest register (below the footprint
gate, 264.5 ps) then sets it, and one of the rounds made the latest register
later, because the higher nets lie further from the gates. Two more trials
in scratch sessions, from the tree before repair:

- The tree builder's level balancing (``-balance_levels``) built the same
  tree, to the buffer count and the slack.
- The 41 gates with at most 40 registers were made to drive their registers
  directly, without the builder's subtree (330 buffers and dummy loads
  removed). With the gate kept at ICGx2 (RVT) those registers arrived up to
  389 ps; with ICGx4 (LVT) the latest coefficient register moved from 351.0
  to 334.9 ps, and the worst deviation stayed at 45 ps, set by the lane-1
  address load gate (114 registers, latest 353.4 ps) and the earliest
  footprint registers (264.5 ps).

So the small gates can be brought in by driving them directly from a
stronger gate, and the two remaining tails need their own fix: the address
load gates' subtrees (built one level deeper than the lane gates beside
them) and the early corner of the footprint gate's tree. None of this is in
the flow yet.

ECO on the routed database
--------------------------

The extracted routed database (``make build/flow/5_4_detail_route.spef``)
gives -15.7 ps of setup at one endpoint and -14.7 ps of hold at FF (TNS
-59.6 ps, 36 endpoints). The setup miss is a port path, slice_index[7] into
u_slice_ctrl.index_q[7]. The input delay counts from its reference
register's late arrival (400.3 ps at SS) and index_q[7] captures at its
early one (351.0 ps), so the 5% derate takes about 40 ps of the budget, and
the path carries a 213 ps hold buffer from the repair after the tree. Read
one corner a session, the index_q registers sit within 7 ps of the mean
arrival at both SS and FF, so the tree itself is not the cause there.

The ECO stage ran twice and was stopped both times:

- With the stage of commit a340afa, setup repair swapped one cell and met
  (+20.2 ps). Hold repair gave up (RSZ-0064) with index_q[4] at -46.9 ps,
  since the nets it edits lose their extracted parasitics. 69 nets were
  rerouted; the router stopped 21 minutes into its first pass on
  ``[ERROR DRT-1231] Pin u_lanes.u_queue.arrival_v6\[17\]$_DFF_P_/SE does
  not have access point``, a pin of a net the ECO had not touched. The
  stage's retry did not see the pin name, because the Tcl error carries only
  the message ID.
- With commit 47ed84e the stage gives each hold miss that repair leaves the
  delay cell that keeps the worse of its two slacks largest (index_q[3] and
  [4] got an HB4xp67: +6.9 and +7.3 ps hold on the stage's parasitics), and
  reads the router's own lines to retry past DRT-1231. It reached +20.2 ps
  setup and +3.0 ps hold. Rerouting also the nets of every cell within 1 um
  of a changed one (765 nets) did not avoid DRT-1231 on the same pin; the
  retry destroyed that net's wires and the router got past it, but its first
  pass left 4,259 violations after 39 minutes (38.9 GB). That would have
  taken well over an hour more, so the stage was stopped; the neighbours'
  rerouting is out of the stage again.

The whole sign-off run was then made on the routed database without the
ECO (``make ECO=0``, commit 0fa464a), so that the rest of the checks could
be read first. A third attempt followed with the stage of commit aa1c4be,
on 8 threads beside run 08: slew repair with the test controls lifted (29
nets, 33 buffers), 35 hold buffers and one delay cell (index_q[3]),
+20.2 ps setup and +3.0 ps hold on the stage's parasitics, 71 cells placed
and 135 nets rerouted. The router met DRT-1231 on the same pin 20 minutes
in, the retry went past it, and the first pass of the second round ended
with 1,839 violations after 59 minutes. It was stopped in its second pass
so that CI could be timed on an idle machine; the ECO's router, a full
first pass over the block each round, is now the slow part of closure.

Sign-off
--------

``signoff run signoff/moonfish_lsr.toml --record -j 10`` on the final
database of the routed layout (no ECO), commit ce3bd9a, took 46 minutes:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
   FAIL  slack        35 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      18 of 18 items passed
   FAIL  ir           0 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF FAIL moonfish_lsr (not signed off): 25 passed; failed: ir, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, placement, size, structure, design, grid, bench, crossings, coverage,
equiv, parasitics, corners, macros, exceptions, constrained, sdc, mutants
and goals pass as well. Figures from its report:

======================================  ==========================================
figure                                  run 07, routed, no ECO
======================================  ==========================================
setup slack, func SS / TT / FF          -15.9 / +113.1 / +178.9 ps
hold slack, func SS / TT / FF           -8.4 / -6.8 / -14.7 ps (shift the same)
setup slack, shift SS                   +5.07 ns
clock latency (mean, SS) / port skew    373 ps / 40 ps
clock-pin slew at TT                    58.3 ps
slew misses, SS / TT / FF               180 / 87 / 82 pins
IR drop VDD / VSS                       5.69% / 5.84% (39.8 / 40.9 mV)
power (workload, TT)                    120.0 mW, of which 81.2 mW in the SRAMs
signal wire / vias                      643,426 um / 1,071,344
router violations, DRC                  0, 0 (37,108 stock markers)
cells placed / logic cells              94,934 / 86,030
utilization                             58.7%
======================================  ==========================================

The three failing groups:

- Slack: the slice_index port paths at SS and TT (setup -15.9 ps, hold
  -8.4 and -6.8 ps), and at FF hold from the queue's out_select into the
  lane-1 address load gate's registers, which arrive about 60 ps after the
  queue's (16 endpoints, -58.9 ps in all).
- Electrical: 78 clock gate SE pins on test_mode at up to 1.68 ns of slew.
  Both modes hold test_mode constant, so no repair stage buffered its net.
  About 100 logic pins are just over the 320 ps limit on the extracted
  wires (up to 10%).
- IR drop: the worst nodes are the writer's two staging SRAMs on the east
  edge (5.7%); the texel SRAMs drop 1.7 to 2.1%, the standard cells at most
  2.7%. The last M7 band (207.4 to 213.5 um) lies over those SRAMs, and the
  band pattern puts no M7 or M9 strap east of it, so their supply comes over
  M5 and M6 from the straps near 201 um. Each SRAM counts its Liberty's
  6.2 mW plus the 2 mW of the limits file, since sign-off adds
  ``macro_mw`` to the Liberty figure, so the drop is an estimate on the high
  side (the specification counts 2 mW per SRAM).

All of these stand in ``signoff/pending``. The record check wrote the run's
figures to ``runs/signoff.csv`` and had nothing to compare yet.

Own checks
----------

``make own-checks ECO=0`` on the same layout: xcheck, the scan shift
simulation (all eight chains, 2,453 to 4,096 bits each out as shifted in),
the Vt mix (SLVT 6.9%, LVT 25.6%, RVT 67.4%), utilization (58.7%, cell
area up 14.3% from the floorplan) and the floorplan check on the routed
layout pass. Two own checks had never run on a routed layout and failed on
their own faults: the clock report's corner loop passed no Liberty files,
and the floorplan check called ``dbWire getShapes``, which Tcl does not
have. Both were fixed (commit a409080); the floorplan check now reads the
routed DEF (wires only on M2 to M7, no signal wire in an M7 band) and was
seen to fail on a copy with one wire moved to M8 and one moved into a band.

The clock report misses its budget on the routed layout:

======  ===================  ==========  =============  ==========  ===========
corner  insertion (ps)       mean (ps)   from the mean  budget      pin slew
======  ===================  ==========  =============  ==========  ===========
SS      330.6 to 471.7       399.5       72.1 ps        44.4 ps     62.9 ps
TT      239.1 to 355.3       290.7       64.6 ps        44.4 ps     58.3 ps
FF      187.7 to 290.5       229.5       61.0 ps        44.4 ps     57.2 ps
======  ===================  ==========  =============  ==========  ===========

Placement parasitics had given 44.8 ps at TT. Comparing each register's
arrival on the extracted wires with the placement estimate (TT) shows an
error of 9 ps rms but up to 61 ps, and the largest errors sit under one
lane-1 filter gate: its registers are spread from x = 61 to 192 um, and one
of its subtree's nets spans 204 um with 19 loads on a BUFx12, where the
routed wire runs much longer than the estimate. The hand-off views (LEF with
the bands open, SDC, SS and FF Liberty, netlist, SPEF) were written from
this layout.
