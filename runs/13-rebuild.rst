Run 13: the release build again, on a replaced machine
======================================================

Run 13 is ``make -j2 signoff`` on a fresh clone of commit 6106571 with an
empty ``build/`` and an empty home folder, on a new machine of the same kind
(15 cores, 48 GiB) after the one that built run 12 was replaced and its
build folder lost. Between commit 7bb8a42 (run 12's build) and 6106571 only
the README, run records, documentation, pictures and ``signoff/pending``
changed, so run 13 builds the same files as run 12. It started at 11:29:47
and its sign-off verdict came at 13:23 (file times); the own checks ended at
13:30.

**SIGNOFF PASS**, 29 groups passed (not applicable: frozen, antenna,
rebuilt, levels, faults). The own checks: four-state reset check, scan
shift through all 8 chains, Vt mix, utilization and the floorplan check
pass; the clock report misses the project's own budget with the same
figures as run 12 (66.5 ps from the mean at SS, 56.8 at TT, 51.3 at FF,
against 44.4), so ``make signoff`` exits with an error.

Same result as run 12
---------------------

Every figure that run 12's record and the README give came out the same in
run 13, to the digits given: synthesis 93,843 cells; global placement
-15.2 ps; ECO 17 cells and 34 nets with 0 router violations and 97,562
untouched wires unchanged (routed hold -0.2 ps, repaired +3.0 ps on the
estimate); setup and hold recovery: 3 hold buffers to LVT (setup +0.56 to
+5.59 ps), 2 registers to RVT (hold -0.11 to +3.02 ps); leakage stage L to
R 21,544, SL to R 4,859, SL to L 1,299, registers 17,373, clock cells kept
2,281; sign-off setup +7.517 ps at SS, hold +4.403 ps at FF, +12.58 at TT,
power 118.79 mW, wire 654,087 um, cell area 15,379.0 um2 (59.4%), IR drop
2.96%, clock-pin slew 38.5 ps, port skew 34.5 ps; slices within 32,291
cycles. The databases of run 12 are gone with its machine, so no byte
comparison was made; the flow's pinned thread counts gave byte-identical
databases between runs 09, 11 and 12.

Stage times
-----------

This machine is about 2.5 to 3 times as fast as the one that built run 12.

===================================  ==========
stage                                time
===================================  ==========
synthesis                            2 min
floorplan, macros, pins, grid, taps  1 min
global placement (4 threads)         3 min 42 s
scan chains, detailed placement      2 min 24 s
clock tree to clock slew stage       6 min 28 s
global routing and repair            11 min 7 s
detailed routing (12 threads)        55 min 24 s (peak 37.6 GB)
extraction and ECO                   5 min
setup and hold recovery              2 min
leakage stage                        6 min
final, views and GDS                 4 min 30 s
sign-off                             14 min
own checks                           7 min
whole ``make -j2 signoff``           2 h 0 min
===================================  ==========

Record and release runs
-----------------------

On run 13's build, after its ``make signoff``, two more whole sign-off
runs, one after the other on 8 cores:

- ``signoff run signoff/moonfish_lsr.toml --record``: SIGNOFF PASS, 28
  groups passed (record not applicable: it writes), ended 14:37. It wrote
  ``runs/signoff.csv``, which held run 11's figures until now: setup
  +7.517 ps, hold +4.403 ps, power 118.793 mW, wire 654,087 um, cell area
  15,379 um2; the other ten figures are unchanged.
- ``signoff run signoff/moonfish_lsr.toml --release``: **SIGNOFF PASS**, 29
  groups passed, the record's 17 items among them (not applicable: frozen,
  antenna, rebuilt, levels, faults), exit 0, ended 15:00.

.. code-block:: text

   figures: bench_slice_cycles=32291 bench_first_pixel_cycles=25 synth_cells=93843
     die_area_um2=32246 core_area_um2=30681 cell_area_um2=15379 wire_length_um=6.5409e+05
     power_mw=118.79 period_ns=0.888 setup_slack_ns=0.007517 hold_slack_ns=0.004403
     timed_endpoints=73816 exceptions=11 excepted_endpoints=3402 max_delays_ns=10.888
   SIGNOFF PASS moonfish_lsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Failure tests on this build
---------------------------

``make -k test-own-checks test-leakage test-views test-eco test-pictures``
on run 13's build, after its ``make signoff`` (11 minutes, exit 0). Each
check failed on its bad input, as it must (17 lines):

.. code-block:: text

   xcheck fails with a register that no reset reaches, as it should
   scan_shift fails with a scan flop off scan_en, as it should
   clock_report fails without a clock tree, as it should
   vt_mix fails with no RVT cell, as it should
   utilization fails on a layout that does not start at 52%, as it should
   check_floorplan fails with a signal wire on M8 and one in an M7 band, as it should
   leakage_report fails with no RVT cell, as it should
   the leakage stage stops on a twin with another pin shape, as it should
   the Liberty read-back fails on a setup time 25 ps off, as it should
   the LEF read-back fails on a wrong size and on metal in a band, as it should
   the SDC read-back fails on a pin that the netlist lacks, as it should
   eco check fails on a moved untouched wire, as it should
   eco check fails on a changed net without its wire, as it should
   eco check fails on a router report with a violation, as it should
   eco check fails on a router report line it cannot read, as it should
   eco check fails on a missing router report, as it should
   layout_picture fails without placed cells and without wires, as it should

What was not run
----------------

- No byte comparison with run 12's databases, which were lost with its
  machine.
- ``make pictures`` was not rerun: the committed pictures are run 12's.
