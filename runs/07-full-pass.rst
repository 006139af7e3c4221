Run 07: the whole flow with padded cells, split ties and the new synthesis
=========================================================================

Run 07 is the first run of the whole back end from a fresh synthesis: the
flow of commit 0c6e49c (synthesis without inferred memories, one site of
padding beside every cell, one tie cell per SRAM's wmask pins) through
detailed routing, with the final stage and ECO of commit e660af9. It ran in
an empty build folder, detailed routing on 12 threads.

==================================  ==============  ==============
figure                              runs 04, 05     run 07
==================================  ==============  ==============
cells after synthesis               93,756          93,843
utilization at floorplan            52.0%           52.1%
WNS after detailed placement        +8.5 ps         +0.9 ps
clock buffers                       2,207           2,275
WNS / hold after post-tree repair   -0.4 / +3.5 ps  +1.1 / +0.7 ps
hold buffers after the tree         not read        2,036
shift-mode hold                     +5.4 ps         +5.0 ps
WNS / TNS after global routing      -2.9 / -3.5 ps  +0.3 / 0 ps
hold after global routing (FF)      +2.2 ps         -5.8 ps
overflow                            0               0
fill / decap cells                  59,784 / 64,621 92,387 / 66,314
router's first pass                 44 min          41 min
violations after the first pass     31,146          31,107
violations after the second pass    not reached     3,887
==================================  ==============  ==============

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

Not run yet when this record was written: extraction of the routed
database, the ECO, the final timing, GDS, views and the whole sign-off run.
