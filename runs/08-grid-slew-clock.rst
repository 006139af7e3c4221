Run 08: edge straps, slew repair and two clock tree trials, to global routing
=============================================================================

Run 08 took run 07's synthesis and floorplan up to the M7 bands and ran the
rest of the flow to global routing twice, to judge the fixes for run 07's
sign-off misses before a detailed route. Both runs share the grid with an M7
pair at each core edge (commit e38aa8d), test_mode buffered with scan_en
before the tree and slew repair with a 10% margin at global routing (commit
b45f632), and global placement on 8 threads (commit 571a452, since
reverted). They differ in
the clock tree: run 08a drove every gate with at most 40 registers directly
from an ICGx4 and moved late gates one level up, run 08b only moved the late
gates. Neither clock step is in the flow.

Judging the clock tree at global routing
----------------------------------------

Run 07's tree looked nearly balanced on placement parasitics (44.8 ps from
the mean at TT) and was not on the extracted wires (64.6 ps). The same
clock report on run 07's global routing estimate (``estimate_parasitics
-global_routing``, TT) gives 66.8 ps and a clock-pin slew of 62.4 ps,
against 64.6 and 58.3 ps extracted, and 88 slew misses against sign-off's
87 at TT. So the global router's estimate is the one to judge a tree by,
and both trials were read on it:

==============================  ===============  ===============  ===============
figure (global routing, TT)     run 07           run 08a          run 08b
==============================  ===============  ===============  ===============
clock steps                     none             direct drive of  late gates up
                                                 41 small gates,  (14 gates)
                                                 late gates up
                                                 (15 gates)
clock buffers                   2,275            1,945            2,275
register arrivals (ps)          273.4 to 389.5   273.3 to 382.4   273.6 to 398.3
largest distance from the mean  66.8 ps          61.0 ps          74.8 ps
clock-pin slew                  62.4 ps          216.5 ps         60.0 ps
slew misses, controls lifted    88               0                0
WNS / TNS at global routing     +0.3 / 0 ps      +4.2 / 0 ps      +0.3 / 0 ps
hold at FF                      -5.8 ps          -6.7 ps          -15.1 ps
hold buffers at global routing  323              396              373
==============================  ===============  ===============  ===============

Driving the small gated groups straight from an ICGx4 brings them in, but
those groups spread over 50 to 140 um, and the single wire gives 216 ps of
clock-pin slew against the 60 ps limit. Moving the late gates one level up,
which had helped on placement parasitics (45 to 43 ps), makes the latest
register later on the router's estimate, since the higher nets lie further
from the gates. Both steps were dropped; the tree stays as in run 07.

Where the tree spreads
----------------------

Comparing each register's arrival on run 07's extracted wires with its
placement estimate gives 9 ps rms, and up to 61 ps under the gates whose
registers spread widely. Fifteen gates with 20 to 2,228 registers span more
than 130 um (half perimeter), one lane-1 filter gate among them with a
204 um net in its subtree. A scratch trial on run 07's placement gave every
gate that spans more than 60 um a copy for each group of its registers
within 40 um (547 copies): on placement parasitics the largest distance from
the mean became 55.9 ps, the copies with few registers came out early, and
their enables crossed the die; setup before repair fell to -826 ps (-94 ps
with run 07's tree).
A copy per region with a minimum group size, judged on the router's
estimate, is the next trial.

Slew and grid
-------------

With test_mode buffered and slew repaired at global routing (30 and 33
nets, 57 and 60 buffers), neither run has a slew or capacitance miss on the
router's estimate, where run 07 had 88. The edge pairs stand at 3.0 to
4.7 um and 214.6 to 216.2 um (VSS first), outside the bands; their effect on
IR drop needs a routed layout, since sign-off's drop is read on it.

Global placement gave the same placement on 8 threads as on 4 (-15.2 ps),
but took 13.1 minutes in an idle CI run against 9.7 on 4 threads, so it is
back on 4 (commit 8b85596).

Not run: detailed routing, the ECO, the final database and sign-off for
either variant.
