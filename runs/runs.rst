Runs
====

Every run that decided something has a record beside this table. Timing is
func mode, slow corner for setup and fast corner for hold, 5% derates and 27 ps
of setup uncertainty, with placement parasitics up to the clock tree, the
global router's estimate after it, and sign-off's extraction where a row says
so.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - 01
     - 6e3ca3b (before its writer and transform-register fixes)
     - global placement
     - -665
     - not read
     - not run
     - not run
     - not run
     - 12,443 um2 of cells at synthesis
   * - 02
     - 3a70ac9
     - detailed placement
     - +2.7
     - 0
     - not run
     - not run
     - not run
     - 17,130 um2 (56%)
   * - 03
     - c26b50d
     - detailed placement
     - +8.5
     - 0
     - not run
     - not run
     - not run
     - 17,168 um2 (56%)
   * - 04
     - dbea095 (RTL of 1e7f4fe)
     - global route; detailed route stopped after its first pass
     - -21.5 (global route)
     - -53.4
     - -7.5 ps at FF (global route)
     - 0
     - 35,342 after the router's first pass
     - 15,213 um2 of cells (58.9%)

   * - 05
     - a7699b6 (run 04's tree)
     - global route; detailed route stopped in its second pass
     - -2.9 (global route)
     - -3.5
     - +2.2 ps at FF (global route)
     - 0
     - 31,146 after the router's first pass
     - as run 04

   * - 06
     - 0c6e49c (CI dry run, clean clone)
     - scan chains
     - +0.9 (detailed placement)
     - 0
     - not run
     - not run
     - not run
     - 17,184 um2 (56%); 93,843 cells synthesized

   * - 07
     - e660af9 (flow of 0c6e49c up to detailed routing); final and sign-off
       at ce3bd9a with ``ECO=0``
     - final database, GDS and views without the ECO (stopped twice);
       whole sign-off run: FAIL on slack, electrical and IR drop
     - -15.9 (sign-off, SS); +0.3 at global route
     - -15.9
     - -14.7 ps at FF, 16 endpoints (sign-off); -5.8 at global route
     - 0
     - 0 (router and sign-off's drc)
     - 15,152 um2 of cells (58.7%)

   * - 08a, 08b
     - 571a452 (grid, slew and thread changes) with two clock tree trials
       that are not in the flow; from run 07's floorplan
     - global route
     - +4.2 (08a), +0.3 (08b) at global route
     - 0
     - -6.7 (08a), -15.1 (08b) ps at FF (global route)
     - 0
     - not run
     - not read

   * - 09
     - 9edd0f8 (first start at 8d61067, stopped at detailed routing); final
       and sign-off at 9edd0f8 with ``ECO=0``
     - final database, GDS and views without the ECO; whole sign-off run:
       FAIL on slack (hold only) and clocks (clock-pin slew), electrical
       open on the pending list, setup and IR drop met
     - +11.2 (sign-off, SS); +1.5 at global route
     - 0
     - -8.4 ps at FF, 5 endpoints (sign-off); -4.2 at global route
     - 0
     - 0 (router and sign-off's drc)
     - 15,224 um2 of cells (58.9%)

   * - 10
     - 2f7a725 from run 09's detailed placement (first start at 47c2cba,
       lost to the machine running out of memory); final with ``ECO=0``,
       sign-off at ea4f6f1
     - final database, GDS and views without the ECO; whole sign-off run:
       OPEN on slack (hold only), the other 27 groups pass; clock-pin slew
       38.7 ps at TT
     - +10.1 (sign-off, SS); +0.8 at global route
     - 0
     - -7.6 ps at FF, 8 endpoints (sign-off); +5.0 at global route
     - 0
     - 0 (router and sign-off's drc)
     - 15,210 um2 of cells (58.9%)
   * - 11
     - 26e6d63 from run 09's detailed placement; ECO of 51aef57, setup
       recovery of bb6e185, final with ``LEAKAGE=0``, sign-off at 0eda86f
     - final database and GDS after the ECO (18 cells, 35 nets, routed alone
       in 4 min 46 s) and the setup recovery (3 cells to LVT); whole
       sign-off run: SIGNOFF PASS, 28 groups
     - +5.04 (sign-off, SS); +0.8 at global route
     - 0
     - +2.96 ps at FF (sign-off); +5.1 at global route
     - 0
     - 0 (router and sign-off's drc)
     - 15,378.9 um2 of cells (59.4%)
   * - 12
     - 7bb8a42 (clean clone of 9e39dd0, moved to 7bb8a42 before the setup
       and hold recovery); ``make -j2 signoff``, the release build
     - final database, GDS and views with the ECO (17 cells, 34 nets), setup
       and hold recovery (2 registers to RVT) and leakage stage; whole
       sign-off run: SIGNOFF PASS, 29 groups
     - +7.5 (sign-off, SS); +0.8 at global route
     - 0
     - +4.4 ps at FF (sign-off)
     - 0
     - 0 (router and sign-off's drc)
     - 15,379.0 um2 of cells (59.4%)

   * - 13
     - 6106571 (the same flow files as 7bb8a42); ``make -j2 signoff`` on a
       clean clone on a replaced machine
     - as run 12, with the same figures; whole sign-off run: SIGNOFF PASS,
       29 groups; ``--record`` and ``--release`` runs after it: SIGNOFF PASS
     - +7.5 (sign-off, SS)
     - 0
     - +4.4 ps at FF (sign-off)
     - 0
     - 0 (router and sign-off's drc)
     - 15,379.0 um2 of cells (59.4%)

   * - 11-eco
     - ECO stage of 2423350 (routing in ten regions) on run 10's routed
       database; final stage at 2423350
     - final database after the ECO (28 cells, 57 nets routed alone in 10
       regions on 4 threads, 95,909 untouched wires unchanged); no GDS,
       views or sign-off run
     - +11.6 (own check, SS)
     - 0
     - -6.3 ps at FF, 2 endpoints (own check)
     - not read
     - 0 (router, each region)
     - 15,212.7 um2 of cells (58.9%)

   * - 14
     - be13702's flow for release 1.0, then release 1.1's ECO stages at
       a8bf9ec
     - release 1.0's final database and views again (figures of runs 12
       and 13); release 1.1's netlist stage and the drop on the placed
       ECO; its routing not finished
     - +5.7 (1.0's final stage, SS)
     - 0
     - +4.4 ps at FF (1.0's final stage)
     - not read
     - not run for 1.1
     - 1.1 placed: 15,646.5 um2 of cells (60.3%), 2,628 cells added

   * - 15
     - release 1.1's ECO stages at 1d87139 to bb69ef7 on run 14's
       release 1.0 database
     - netlist stage with the read-back patch, routing in rounds, repair,
       leakage, final database; sign-off: SIGNOFF FAIL (routing, LVS,
       electrical, goals and record rows; 25 groups pass)
     - +5.95 (sign-off, SS)
     - 0
     - +5.19 ps at FF (sign-off)
     - not read
     - 0 (router); sign-off's routing check: 92 shorts and 19 other
       violations on M2
     - 15,617.6 um2 of cells (60.2%), 1,580 cells added

   * - 16
     - release 1.1's ECO stages at 6f54f9d on run 14's release 1.0
       database
     - netlist stage, three routing rounds, repair round; stopped by a
       replaced machine before the final database
     - +5.60 (routed ECO's extraction, SS)
     - 0
     - -51.93 ps at FF before the repair round, +5.5 on its estimate
     - not read
     - 0 (router); sign-off's routing check: 6 shorts of held to new
       nets on M2 and V2
     - 1,577 cells added, 2,004 nets rerouted
   * - 18
     - 56033bc (release 1.2's RTL), sign-off from 36ef137
     - sign-off: SIGNOFF FAIL (ir, port skew, die area)
     - +10.1 (sign-off, SS)
     - 0
     - +7.1 ps at FF (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - 15,387 um2 of cells (59.2%), die 32,361 um2
   * - 19
     - 975f9ed (run 18's RTL and synthesis, frozen outline)
     - sign-off: SIGNOFF FAIL (port skew 58.8 ps at SS)
     - +5.7 (sign-off, SS)
     - 0
     - +1.4 ps at FF (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - 15,403 um2 of cells (59.5%), die 32,246 um2
   * - 20
     - 5c47200 (run 19's database up to the clock tree's repairs)
     - detailed routing, stopped
     - -71.7 (global route)
     - -71.7
     - +5.0 ps at FF (global route)
     - 0
     - not run
     - not read
   * - 21
     - 8749b42 (run 19's database up to the clock tree's repairs), sign-off
       from 46884a3 and its successor
     - sign-off: SIGNOFF PASS (port skew 30.5 ps at SS)
     - +10.6 (sign-off, SS)
     - 0
     - +3.2 ps at FF (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - 15,413 um2 of cells (59.5%), die 32,246 um2
   * - 22
     - 9072e13, ``make -j2 signoff`` from a clean checkout on a replaced
       machine
     - sign-off: SIGNOFF PASS, and ``--release`` SIGNOFF PASS (release 1.2)
     - +7.7 (sign-off, SS)
     - 0
     - +4.0 ps at FF (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - 15,406 um2 of cells (59.5%), die 32,246 um2

   * - 17
     - release 1.0 rebuilt at 3babf73 on a replaced machine; ECO stages
       at 3babf73 and 967dbd1
     - netlist stage, three routing rounds; the round check ran out of
       memory
     - not read for 1.1
     - not read
     - not read for 1.1
     - not read
     - 0 (router, round 3)
     - 1,577 cells added, 2,004 nets rerouted

Run 06 is the first placement with the padded cells, the split tie nets and
synthesis without inferred memories; it has no record of its own beyond these
lines, from the CI log: global placement -15.2 ps, detailed placement +0.9 ps,
floorplan utilization 52.1%, chains as in run 04.

Records: ``01-first-placement.rst``, ``02-timing-round.rst``,
``03-second-timing-round.rst``, ``04-first-route.rst``, ``05-route-m2.rst``,
``07-full-pass.rst``, ``08-grid-slew-clock.rst``, ``09-full-pass.rst``,
``10-clock-slew.rst``, ``11-eco-run10.rst`` (the ECO stage on run 10's routed
database), ``11-hold-margins.rst``, ``12-release.rst``, ``13-rebuild.rst`` (the
release build repeated on a replaced machine), ``14-slice-crc.rst`` (release
1.1's ECO on release 1.0's rebuilt database), ``15-slice-crc.rst`` (the ECO
routed, repaired and signed off, with its failures), ``16-slice-crc.rst`` (run
15's fixes, stopped at routing by shorts that only sign-off's check saw),
``17-slice-crc.rst`` (release 1.0 rebuilt, the ECO to its round check),
``18-repairs.rst`` (release 1.2's RTL through the release flow, its sign-off
failures and the frozen outline), ``19-port-skew.rst`` (runs 19 to 21: the
frozen outline, and the port registers' clock mended on the router's
estimate and on the extracted wires), ``22-release.rst`` (release 1.2, ``make
signoff`` from a clean checkout).
