Run 12: release 1.0, make signoff from a clean checkout
=======================================================

Run 12 is ``make -j2 signoff`` on a fresh clone of the repository with an
empty ``build/`` and an empty home folder: synthesis to GDS with the ECO,
setup and hold recovery and leakage stages, the hand-off views with their
read-back, the whole ``signoff run`` and the own checks. It started at
03:26 and its sign-off verdict came at 08:46 (file times).

**SIGNOFF PASS**, 29 groups passed (not applicable: frozen, antenna,
rebuilt, levels, faults). The own checks: four-state reset check, scan
shift through all 8 chains, Vt mix, utilization and the floorplan check
pass; the clock report misses the project's own budget, as in runs 10 and
11, so ``make signoff`` exits with an error.

What was built from which commit
--------------------------------

- A first attempt at commit 8a0423e stopped in synthesis: ORFS makes
  ``1_2_yosys.v`` and ``1_2_yosys.sdc`` in one rule that is not grouped, so
  under ``make -j2`` Yosys ran twice in one folder and a memory dump was
  corrupt. Commit 9e39dd0 gives ORFS's own make one job, and the run was
  started again from a new clone of 9e39dd0.
- Before the run reached the setup recovery stage, its checkout was moved
  forward to commit 7bb8a42 (``git pull --ff-only``). Between the two
  commits only ``flow/setup_vt.tcl`` (hold recovery added, below), a
  comment in ``flow/leakage.mk``, the Makefile's new ``unit-size`` target and
  the README changed; no file that an earlier stage reads changed. Every
  stage from 5_5_setup on ran with 7bb8a42's files, so the run is the build
  of 7bb8a42.
- The detailed placement (``3_3_detail_place.odb``) is byte for byte run
  09's, and the routed database (``5_4_detail_route.odb``) byte for byte run
  11's: the flow repeats exactly with its pinned thread counts.

Stage times
-----------

===================================  ==========
stage                                time
===================================  ==========
synthesis                            4 min 49 s
floorplan, macros, pins, grid, taps  2 min
global placement (4 threads)         8 min 50 s
scan chains, detailed placement      4 min 50 s
clock tree to clock slew stage       13 min 40 s
global routing and repair            33 min
detailed routing (12 threads)        2 h 40 min (peak 38.1 GB)
extraction and ECO                   12 min
setup and hold recovery              3 min
leakage stage                        17 min
final and GDS                        12 min
sign-off, views beside it            45 min
===================================  ==========

ECO, setup and hold recovery
----------------------------

The committed ECO stage (routing only its changed nets) gave on run 11's
routed database the same repairs as a trial of it had a few hours before:

.. code-block:: text

   flow: routed_wns_ps 0.5
   flow: routed_hold_wns_ps -0.2
   flow: repaired_hold_wns_ps 3.0
   flow: eco_cells_placed 17
   flow: eco_changed_nets 34
   flow: eco_untouched_nets_differing 0
   flow: route_violations_1 0

Once extracted, hold at FF read -0.11 ps at one scan input,
u_lanes.g_lane[1].g_filter[1].u_filter.across[46]/SI, which
u_fetch.bank_write_data[254] drives straight from its QN with 36 ps of clock
skew against it. The ECO's repair had read +3.0 ps there on its estimate.
The setup recovery stage now also recovers hold: endpoints under 3 ps at FF
get the cells of their path, the launching register included, one Vt slower
where setup at SS keeps 5 ps. Two registers went from LVT to RVT:

.. code-block:: text

   flow: setup_vt_swaps 3
   flow: setup_after_ps 5.59
   flow: hold_paths 2
   flow: hold_vt_0 u_fetch.bank_write_data[254]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_lanes.g_lane[1].g_filter[1].u_filter.across[46]$_DFF_P_/SI at 9.45 ps
   flow: hold_vt_1 u_lanes.u_queue.out_fy[6]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_lanes.g_address[1].u_address.fy[0]$_DFF_P_/D at 10.60 ps
   flow: setup_final_ps 5.59
   flow: hold_after_ps 3.02

The ECO stage itself still makes no second pass on its own extraction; the
recovery stage after it is what closes the last picoseconds, and only where
a Vt change of a cell on the path suffices.

Leakage and the Vt mix
----------------------

``make leakage-report`` on run 12's build, one tool and the same extraction
for both databases (``scripts/leakage_report.tcl``, OpenSTA at TT with its
default activity for leakage; slacks one corner a session):

=====================  =================================  ==================================
figure                 first closed database (5_5_setup)  final database (after leakage)
=====================  =================================  ==================================
SLVT cells / area      6,605 (6.8%) / 801.9 um2           447 (0.5%) / 54.7 um2
LVT cells / area       24,511 (25.3%) / 7,352.8 um2       4,266 (4.4%) / 817.5 um2
RVT cells / area       65,816 (67.9%) / 7,224.3 um2       92,219 (95.1%) / 14,506.9 um2
cell leakage at TT     125.4 uW                           27.0 uW
with the SRAMs         1,414.4 uW (estimate)              1,316.0 uW (estimate)
setup WNS at SS        +5.4 ps                            +5.5 ps
hold WNS at FF / TT    +3.0 / +8.5 ps                     +4.4 / +12.6 ps
=====================  =================================  ==================================

The leakage stage swapped 21,544 cells from LVT to RVT, 4,859 from SLVT to
RVT and 1,299 from SLVT to LVT, 17,373 of them registers, and kept the 2,281
cells of the clock network. The SRAM leakage is the typical-only view's
figure. Sign-off's leakage power at TT (its own activity) is 1.32 mW
against 1.44 mW in run 11.

Sign-off
--------

.. code-block:: text

   figures: bench_slice_cycles=32291 bench_first_pixel_cycles=25 synth_cells=93843 die_area_um2=32246 core_area_um2=30681 cell_area_um2=15379 wire_length_um=6.5409e+05 power_mw=118.79 period_ns=0.888 setup_slack_ns=0.007517 hold_slack_ns=0.004403 timed_endpoints=73816 exceptions=11 excepted_endpoints=3402 max_delays_ns=10.888
   SIGNOFF PASS moonfish_lsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ============================================
figure                      run 12 (sign-off)
==========================  ============================================
setup WNS, func             +7.5 ps SS, +126.5 ps TT, +182.8 ps FF
hold WNS, func              +22.4 ps SS, +12.6 ps TT, +4.4 ps FF
shift                       setup +4.94 ns at SS, hold +4.4 ps at FF
clock-pin slew at TT        38.5 ps
port registers' spread      34.5 ps
IR drop                     2.96% per rail (estimate)
power at TT, workload       118.8 mW, 81.2 mW in the SRAMs (estimate)
utilization                 59.4%, 15,379.0 um2 of cells
wire                        654,087 um, zero router violations
coverage, mutants           99.1% lines, 98.4% branches; 90%, control 95%
==========================  ============================================

The record group compared these figures with runs/signoff.csv (run 11's)
and passed; the file was not rewritten.

Own checks
----------

.. code-block:: text

   xcheck: XCHECK PASS
   scan_shift: PASS
   clock_report: MISS clk has a register 66.5 ps from the mean arrival, above 44.4
   clock_report: MISS clk has a register 56.8 ps from the mean arrival, above 44.4
   clock_report: MISS clk has a register 51.3 ps from the mean arrival, above 44.4
   vt_mix: PASS
   utilization: PASS
   check_floorplan: PASS

The three clock report lines are SS, TT and FF. The latest register is
u_lanes.g_address[1].u_address.fx[0], the earliest
u_fetch.u_footprint.m_point[3], as in run 11 (65.1 ps at SS there; the
leakage stage's register swaps moved it by 1.4 ps).

Hand-off views
--------------

``make views`` (part of ``make signoff``) built every view from the final
database and read each back:

- LEF: 219.942 x 146.610 um, equal to the die; 622 signal and 2 supply
  pins with the layout's shapes; core obstructed on M1 to M6 and on M7
  between the 12 bands.
- func SDC: read without a warning, setup +5.7 ps and hold +22.4 ps at SS;
  shift SDC: setup +4,943.5 ps, hold +39.2 ps at SS.
- SS Liberty: 1,760 figures within the limits, worst 0.0 ps at inputs and
  7.5 ps at rd_rready (output fall); FF: worst 7.9 ps at rd_rready.

The release run
---------------

- ``signoff run signoff/moonfish_lsr.toml --release`` ran after this run's
  own checks, on the same build folder, and gave **SIGNOFF PASS**: 29
  groups passed, the record's 17 items among them (not applicable: frozen,
  antenna, rebuilt, levels, faults), exit 0, at 10:15.

What was not run
----------------

- The failure tests (``make test-own-checks``, ``test-leakage``,
  ``test-views``, ``test-eco``) were not repeated on this build; they ran
  on run 11's and later on run 13's, which repeats this build
  (``13-rebuild.rst``).
- The ECO's trial on run 11's routed database (same repairs) and the own
  per-corner pre-checks were run beside this build in a scratch folder, and
  are not part of it.
