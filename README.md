# Moonfish-LSR

Moonfish-LSR is the late-stage reprojection layer writer of a headset display
path. For every 8-line display slice it warps two layers for each eye by their
projective transforms, filters them bilinearly in 32x8 blocks and writes them to
the display controller's slice buffer. It is one flat hard macro in ASAP7 with
ten SRAM macros, clocked at the panel pixel rate of 1.125 GHz (888 ps, SS
0.63 V 100 C).

![signal wiring of run 22: M2 to M4 as density, M5 to M7 in colour, M7 bands hatched](runs/routed_layers.png)

The RTL now carries four repairs over release 1.0 (release 1.2 below):
slices at the corner of the workload set finish within 32,500 cycles, a
held ring reset no longer puts the reset setup into effect at once,
discarded prefetches no longer alias the serial of the running pass, and a
setup that reaches the core in the latch cycle no longer tears the slice.
Release 1.2 is signed off: run 22, `make signoff` from a clean checkout
of commit 9072e13, gave SIGNOFF PASS, and `signoff run --release` on that
build gave SIGNOFF PASS. Its flow is release 1.0's with the frozen outline
and a mend of the port registers' clock leaves (`flow/port_clock.tcl`), on
the router's estimate and again in the ECO on the extracted wires. Release
1.0 (run 12, SIGNOFF PASS) stays buildable, and `make signoff` at commit
8eb95d5 rebuilds it.

Figures and the picture come from run 22 (record
[runs/22-release.rst](runs/22-release.rst), table in [runs/](runs/runs.rst)),
except where a row names another run.

| target (the specification's) | measured | from |
|---|---|---|
| core clock 888 ps at SS, setup | met: WNS +7.7 ps at SS, TT +104.5 ps, FF +151.0 ps | run 22, sign-off |
| hold at every corner (8 ps of uncertainty) | met: +4.0 ps at FF, +15.7 ps at TT, +27.8 ps at SS | run 22, sign-off |
| ring clock 10 ns, asynchronous | met with over 4.8 ns of margin | run 22, sign-off |
| modes func and shift | both timed at SS, TT and FF; shift setup +4.88 ns, shift hold +4.0 ps at FF | run 22, sign-off |
| full scan and clock gating | 18,004 scan flops in 8 chains (7 x 2,457 or 2,458 on clk, 801 on ring_clk); scan shift simulation passes through every chain on the final netlist | run 22, own check |
| port budgets (445, 355, 490, 4000 ps) | met: in the SDC with `at_mean_arrival`; port registers within 36.3 ps of their mean clock arrival at SS (27.8 at TT, 22.8 at FF) against 44.4 ps | run 22, sign-off |
| outline 1.5:1, 52% starting utilization | met: die 219.942 x 146.610 um (32,246 um2, the frozen outline), 52.1% at floorplan, 59.5% final | run 22 |
| pin sides (read west, write east, transforms north, ring south) | held by `scripts/check_floorplan.tcl` in CI and on the routed layout | run 22, own check |
| one third of M7 tracks free for the SoC buses | 12 bands, 1,152 of 3,437 tracks (33.5%), no signal wire in a band | run 22, own check |
| M1 to M7 signals, M8 and M9 power | signal wires on M2 to M7, zero router violations; grid to M9 | run 22, sign-off |
| Vt mix: SLVT at most 25%, RVT at least 35% | met: SLVT 0.6%, LVT 4.5%, RVT 94.9% after leakage recovery | run 22, own check |
| leakage at TT, first closed and final database | cell leakage 137.4 uW on the first closed database, 28.1 uW final (with the SRAMs 1,426.4 and 1,317.1 uW, estimate); cell shares in the run record | run 22, `make leakage-report` |
| static IR drop within 3% per rail | met: 2.96% on VDD and 2.97% on VSS at the staging SRAMs (estimate: each SRAM counts 8.2 mW) | run 22, sign-off |
| power | 119.2 mW on the workload at TT (estimate, typical-only SRAM views) | run 22, sign-off |
| slice within 32,500 cycles on the workload set | 31,190 at the planned read latency of 128 cycles, the corner of the set with sets sent ahead and kept included | run 22, sign-off's bench |
| slice start to first filtered pixel at most 26 cycles | 25 | run 22, sign-off's bench |
| about 50,000 cells (limit file: 100,000, the corrected plan) | 93,920 synthesized, 18,008 flops, 13,281.4 um2 of cells; by unit in the specification (Physical design, Size by unit) | run 22's synthesis (the same as run 18's) |
| sign-off | SIGNOFF PASS, 29 groups, and SIGNOFF PASS with `--release`; coverage 99.5% of lines, 98.8% of branches; mutants 90%, control 95% | run 22 |
| project's own clock budget: every register within 5% of the period of the mean arrival | misses: 73.7 ps from the mean at SS (65.5 at TT, 62.0 at FF) against 44.4 ps; release 1.0: 66.5 ps after three attempts; not a target of the specification | run 22, own clock report |

## Release 1.2

- RTL: the four repairs, each with a bench case that fails on release
  1.0's RTL (commit 8eb95d5) and passes now: the workload case's corner
  slices (34,197 cycles before, 31,190 after), held ring resets in
  `reset_ring`, four layer-0 prefetches in a row during pass 3 in
  `tf_protocol`, and the new run `setup_race`. The documents state the
  rules as they now are (specification, interface, integration and
  verification notes).
- Build: a new run of the release flow, not an ECO, because the freeing
  change reaches the lanes and the fetcher. The flow keeps release 1.0's
  outline (`flow/floorplan.tcl`, commit 975f9ed) and mends late port
  registers' clock leaves in the clock slew stage and in the ECO
  (`flow/port_clock.tcl`, commits 5c47200, 8749b42 and 1994af4;
  specification, Physical design). Runs 18 to 21 led there: run 18 failed
  on die area, drop and port skew, run 19 on port skew alone (58.8 ps),
  run 20 was stopped, and run 21 passed sign-off from a database partly
  built by earlier commits ([runs/18-repairs.rst](runs/18-repairs.rst),
  [runs/19-port-skew.rst](runs/19-port-skew.rst)).
- Release build: run 22, `make -j2 signoff` from a clean checkout of
  commit 9072e13 with an empty build folder, on a replaced machine (flow
  to GDS and views 2 h 29 min). Sign-off: **SIGNOFF PASS**, 29 groups (not
  applicable: frozen, antenna, rebuilt, levels, faults). Own checks pass
  except the clock report (73.7 ps from the mean at SS against the
  project's own 44.4 ps, `signoff/pending`), so the make target exits 2,
  as release 1.0's did.
- `signoff run signoff/moonfish_lsr.toml --release` on run 22's build:
  **SIGNOFF PASS**, 29 groups, the record's 17 items among them (against
  run 21's record), exit 0, at 02:45 on 2026-12-25. `runs/signoff.csv`
  then took run 22's figures (`--record`), and `--release` from commit
  3efb42b, which holds them, on the same build gave **SIGNOFF PASS**, 29
  groups, exit 0, at 03:30. The reports stayed in that build's folder,
  which is not kept.
- Hand-off views from run 22's final database, each read back (integration
  notes): LEF equal to the die with 624 pins and the 12 M7 bands open, SS
  and FF Liberty within 9.1 and 9.5 ps of the block's own port timing, SDC
  of both modes read without a warning, netlist, SPEF per corner, GDS.
- Leakage, first closed database against the final one, and the Vt shares:
  in [runs/22-release.rst](runs/22-release.rst).
- CI: `.ci/run` on a clean clone of commit 3efb42b with an empty home
  folder passed in 17.5 minutes (9 of 9 steps).

## Since release 1.2

- Bench: `edges` gained slice 102, whose layer-1 pass only the saturation
  rule rejects (u6 leaves 24 bits at points 1856 and 1919, and every other
  service rule would pass). Until then the footprint unit's saturation
  flag could be removed (lsr_footprint.sv, line 537) with every run still
  passing; that copy of the RTL now fails `edges` at the status read of
  slice 102 (verification notes, Faults outside the draw). The RTL is
  unchanged, so release 1.2's build and figures stand. On commit 1b81171
  sign-off's lock, design, bench, coverage and mutants groups passed, with
  the same coverage (99.5% of lines, 98.8% of branches) and the same four
  survivors; the patched bench of release 1.1 passed its eleven runs with
  the same scores. `.ci/run` on a clean clone of commit 2183b00 with an
  empty home folder passed 9 of 9 steps in 12.2 minutes.

## Release 1.0

- Build: run 12, `make -j2 signoff` on a clean clone of commit 9e39dd0,
  moved forward to commit 7bb8a42 before its setup and hold recovery stage
  (only that stage's script and files that no stage reads changed), so the
  database is the build of 7bb8a42. The detailed placement is byte for
  byte run 09's and the routed database run 11's.
- Verdict of `make signoff`: SIGNOFF PASS, 29 groups (not applicable:
  frozen, antenna, rebuilt, levels, faults); own checks pass except the
  clock report (66.5 ps from the mean at SS against the project's 44.4 ps).
- `signoff run signoff/moonfish_lsr.toml --release` on run 12's build,
  after `make signoff`: **SIGNOFF PASS**, 29 groups passed, the record's
  17 items among them (not applicable: frozen, antenna, rebuilt, levels,
  faults), exit 0, at 10:15 on 2026-12-22. Its report stayed in that
  build's folder, which is not kept (no log is committed).
- Leakage, first closed database (after the ECO and setup and hold
  recovery) against the final one, at TT from the same tool and extraction:

  | figure | first closed | final |
  |---|---|---|
  | SLVT cells / area | 6,605 (6.8%) / 801.9 um2 | 447 (0.5%) / 54.7 um2 |
  | LVT cells / area | 24,511 (25.3%) / 7,352.8 um2 | 4,266 (4.4%) / 817.5 um2 |
  | RVT cells / area | 65,816 (67.9%) / 7,224.3 um2 | 92,219 (95.1%) / 14,506.9 um2 |
  | cell leakage at TT | 125.4 uW | 27.0 uW |
  | with the SRAMs (estimate) | 1,414.4 uW | 1,316.0 uW |
  | setup WNS at SS | +5.4 ps | +5.5 ps |
  | hold WNS at FF / TT | +3.0 / +8.5 ps | +4.4 / +12.6 ps |

- Rebuilt as run 13 from a clean clone of commit 6106571 (the same flow
  files) on a replaced machine in 2 hours: `make signoff` gave SIGNOFF PASS
  with run 12's figures, and `signoff run --release` on that build gave
  SIGNOFF PASS, 29 groups, at 15:00 on 2026-12-22; its figures are the
  record in `runs/signoff.csv`.
- Hand-off views from the final database, each read back: LEF equal to the
  die with the 12 M7 bands open, SS and FF Liberty within 7.5 and 7.9 ps of
  the block's own port timing, SDC of both modes read without a warning,
  netlist, SPEF per corner, GDS (`make views`; notes in doc/integration.rst).
- Open: the clock spread against the project's own budget; the items under
  Open below.

## Release 1.1 (layout deferred)

The slice signature's layout is deferred while release 1.2 replaces
release 1.0's database: the ECO was planned on release 1.0's final
database, and its layout scripts (`flow/slice_crc*`, the `eco-*` and
`slice-crc-*` rules) run on that database at commit 8eb95d5, outside
`make signoff` and CI. Its patches apply to the repaired RTL and bench,
and CI runs the patched bench (11 runs, all BENCH PASS; coverage 99.5% of
lines and 98.8% of branches, mutants 27 of 30 and 19 of 20, on commit
be3cd6e; verification notes, Release 1.1).

Release 1.1 adds SLICE_CRC, a CRC-32 of every write data beat of a slice,
at status addresses 8F to 92 (interface, Slice signature), so that a whole
slice can be checked against a known image over the ring. It is a
functional ECO on release 1.0's final database: release 1.0's RTL, bench,
constraints and flow are unchanged and still build release 1.0, the change
is `eco/slice_crc_rtl.patch` and `eco/slice_crc_bench.patch` on a copy plus
the read-back patch `eco/slice_crc_read.v`, and its sign-off configuration
is `signoff/moonfish_lsr-slice_crc.toml` (same locked limits, a [frozen]
table against release 1.0's final database, and goals on cells added and
nets rerouted). No port, pin or outline changes.

Release 1.1 is not signed off: no build of it has passed sign-off yet.
Run 15's database passed timing, equivalence, frozen, goals, power and
drop but failed routing, LVS and the port buffer check. Run 16 carried the
fixes for those, and sign-off's routing check on its routed ECO still
found six shorts of held nets to new wires that the router had reported
clean. The routing rounds now end with the router's checker on the merged
wires, whose markers clear those held nets for another round. Run 17
rebuilt release 1.0 on a replaced machine and reached that check, which
ran out of memory over a box of nearly the whole die (49 GB); it must run
on smaller boxes, and the rest of release 1.1's build has not run since.

![placed ECO on release 1.0: new cells by kind, the last M7 band's west edge in magenta](runs/slice_crc_placed.png)

| item | state | from |
|---|---|---|
| patched bench on the repaired RTL (11 runs, SLICE_CRC checked after every slice) | passes, 25 s | `--only lock,design,bench`, commit be3cd6e |
| coverage, mutants on the patched RTL | 99.5% lines, 98.8% branches; 27 of 30 and 19 of 20 (the same four survivors) | same configuration |
| patched model tests (zlib reference, parallel update) | 27 pass | CI |
| patched synthesis | 94,977 cells, 13,440.4 um2 | run 14 |
| netlist ECO on 1.0's final database | 1,577 cells added (96 flops, 1,365 copied gates, 43 read-back patch cells, 52 taps, 21 leaf clock buffers), none removed or moved; no existing register's clock wire changed; chains 2,452 or 2,453 and 833; floorplan check passes; utilization 60.2% | run 16 |
| sign-off's drop on the placed ECO (before routing) | 2.94% against 3% (estimate; no wires yet) | runs 15 and 17, `--only ir` |
| sign-off on run 15's final database | SIGNOFF FAIL: 25 groups pass (setup +5.95 ps, hold +5.19 ps, 119.59 mW, 2.95%, 32,291 cycles, 1,580 cells added, 1,931 nets rerouted); routing and LVS fail on held wires over new cells, electrical on ring_in_frame | run 15 |
| sign-off's routing check on run 16's routed ECO | FAIL: 6 shorts of held to new nets on M2 and V2 | run 16, `--only routing` |
| run 17: routing rounds with the round check | rounds 1 to 3 as run 16 (2,004 nets); the round check ran out of memory | run 17 |
| repair, final database, views, sign-off, own checks of release 1.1 | not run | |

Release 1.0 was rebuilt from committed files as run 14's start, with every
figure of runs 12 and 13 ([runs/14-slice-crc.rst](runs/14-slice-crc.rst));
runs 15 and 16 start from that database
([runs/15-slice-crc.rst](runs/15-slice-crc.rst),
[runs/16-slice-crc.rst](runs/16-slice-crc.rst)); run 17 rebuilt it from
committed files on a replaced machine
([runs/17-slice-crc.rst](runs/17-slice-crc.rst)). `make eco-signoff`
builds release 1.1 from a clean checkout (release 1.0 first, then the ECO),
and runs its sign-off and own checks.

## RTL freeze

The RTL was frozen at commit 1e7f4fe (die 219.942 x 146.610 um, 32,246 um2,
which the floorplan keeps). From there on an RTL change needs a reason from
a report, a review finding or a failing test, and its commit names that
reason; the four repairs of release 1.2 (commits 6b38dfb, 78ccc8f, 30ff54c,
bd4a520) each name the failing case.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM behavioural models |
| `tb/` | self-checking testbench (Verilator) and the four-state reset check (Icarus) |
| `model/` | bit-exact Python reference model and its tests |
| `tests/cases/` | bench cases generated by `tests/cases/generate.py` from the model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis settings and the OpenROAD stage scripts |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs, run records, layout pictures |
| `eco/` | release 1.1's RTL and bench patches and the design file of the patched copy |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Verilator 5, Icarus Verilog, KLayout and Python 3.11 with pytest. `make
pictures` also needs NumPy in OpenROAD's Python, KLayout's Python module
(`$PYTHON_EXE`) and ImageMagick (`convert`). `.ci/run` installs what comes
from package registries.

## Use

| command | what it does |
|---|---|
| `make test` | model tests and `signoff run --only lock,design,bench` |
| `make ci` | everything CI runs (`scripts/ci.sh`) |
| `make place` | synthesis, global placement, scan chain stitching and detailed placement into `build/flow/` |
| `make route` | on through the clock tree, repair, global and detailed routing, the timing ECO, the setup recovery and leakage recovery (Vt swaps in place) and the final database; `make LEAKAGE=0` takes the database before the leakage swaps |
| `make leakage-report` | Vt mix, cell area, leakage at TT (the SRAM share and total are estimates) and worst slacks of the database before the leakage swaps and of the final one |
| `make test-leakage` | the leakage report on a copy with no RVT cell, and the leakage stage on a copy with a changed RVT pin shape, where each must fail |
| `make gds` | the GDS of the final database |
| `make views` | hand-off views in `build/flow/views/` (GDS; LEF with the core covered and the M7 bands open; SDC of func and shift; SS and FF Liberty, one corner a session, without driving cells; netlist; SPEF per corner), each read back by its tool, with reports in `build/flow/reports/views_*.rpt` |
| `make test-views` | each view's read-back on a bad input, where it must fail |
| `make test-eco` | the ECO's checks on a copy with a moved untouched wire, an unrouted changed net and bad router reports, where they must fail |
| `make pictures` | the layout pictures `runs/placed_units.png` and `runs/routed_layers.png` from a final database; `make test-pictures` shows the script failing on the floorplan and on the unrouted placement |
| `make signoff` | the whole flow, `signoff run` on its layout, and the project's own checks (`own-checks`) |
| `make own-checks` | scan shift simulation, clock report at SS, TT and FF, Vt mix, utilization, and the floorplan check on the routed layout |
| `make test-own-checks` | each own check on a bad input, where it must fail |
| `make ci-flow` | synthesis through scan chain stitching and the floorplan and scan check, with its failure tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make eco-source`, `eco-bench` | release 1.1's patched copy in `build/eco/src`, and its bench on the ECO's configuration |
| `make eco-synth` | synthesis of the patched RTL with the release's settings |
| `make slice-crc-netlist`, `slice-crc-route` | the netlist ECO on release 1.0's final database, and the release's ECO routing of its changed nets |
| `make eco-final`, `eco-views`, `eco-own-checks`, `eco-signoff` | release 1.1's repair rounds, final database, GDS, views, own checks and sign-off |
| `make eco-ir-placed`, `test-slice-crc` | sign-off's drop on the placed ECO; the netlist stage's checks on bad inputs |
| `make eco-picture`, `test-eco-picture` | `runs/slice_crc_placed.png` from the placed ECO against release 1.0; the drawing's checks on bad inputs |
| `make unit-size` | cells, flops and cell area by unit from the synthesized netlist, into `build/flow/reports/unit_size.rpt` (the tables of the specification, Physical design) |

`build/` holds every flow and check output and is never committed. Detailed
routing takes 12 threads and more than 30 GB of memory.

## Open

- Port register mend: the ECO lifts a late leaf one level on its own
  estimate, which can overshoot on the extracted wires. On run 22 it moved
  four tf_data registers from +32.0 ps to about -12.8 ps on its estimate,
  and sign-off read them 36.3 ps early, the block's worst port register
  (bound 44.4 ps). The ECO makes no second reading on its extracted result.
- Leakage recovery on run 19 took back its whole first round (27,651
  cells): after slew and capacitance misses, one output (rd_rready, behind
  the core reset synchronizer) read 0.06 ps under its starting slack with
  no swapped cell near its path, and the stage took back that path's whole
  fan-in cone. Run 19 ended at 66.9% RVT against run 18's 94.7%; runs 21
  and 22 kept their first round (94.9%). The stage's fallback is unchanged.
- Release 1.1: its layout is deferred (above). No database of it has
  passed sign-off's routing check: run 15 failed it on held wires over new
  cells, run 16 on six shorts of held nets to new wires that the router
  reported clean, and run 17's round check ran out of memory before it
  gave a figure. Nets rerouted exceeds the ECO's goal of 2,000 (2,004 in
  runs 16 and 17 before the repair round, `signoff/pending`).
- In a local Verilator build with the kit's own cell models, a register
  behind a clock gate whose clear comes from a DFFASRHQN reset synchronizer
  in the same time step can take its data instead of the clear at the
  reset's release (u_status_cdc's copy after ring_rst_n). Sign-off's bench
  build keeps the hardware order, and in hardware it is a hold path that
  static timing covers; the verification notes give the probe.
- Clock tree: registers reach 73.7 ps from the mean arrival at SS on run
  22's routed layout (65.5 at TT, 62.0 at FF; run 19: 105.8) and 66.5 ps
  on run 12's (56.8 at TT, 51.3 at FF; run 11: 65.1 at SS) against the project's own
  budget of 44.4 ps. Three attempts missed: repeaters for split leaf
  buffers, copies of the scattered clock gates and trimming the tree
  builder's delay buffers (runs/10-clock-slew.rst, runs/11-hold-margins.rst).
  What limits it is the builder's balancing of gated against free branches:
  its delay buffers above the gates overshoot on the routed wires, and the
  late registers under the ungated tree have no delay buffer above them.
  The row stands in `signoff/pending`; sign-off's own clock checks pass.
- Hand-off views: the Liberty models carry no derates, since OpenSTA writes
  none: the block's derates take up to 43.8 ps at a port at SS on run 22
  (integration notes, Timing models).
- ECO stage: it makes no second pass on its own extracted result. On run
  11's and run 12's routed database its repair read +3.0 ps of hold at FF
  on its estimate and -0.11 ps once extracted, at one scan input; the setup
  and hold recovery stage after it closed that with two register Vt swaps
  (+3.02 ps). A miss that no Vt change on its path can fix would stay for
  sign-off to find. On run 10's database an earlier version of the stage
  gave different repairs in two runs of the same input
  (runs/11-eco-run10.rst); on run 11's routed database two runs gave the
  same 17 cells and 34 nets.
- The hold margins cost setup on the read data port paths: the margin
  repair put two HB4xp67 cells on some of them, and such paths are the
  worst at SS (run 11: +5.0 ps after the setup recovery; run 12's sign-off:
  +7.5 ps; run 10 had +10.1 ps).
- Detailed routing takes from 55 minutes to 3.1 hours, by machine, and up
  to 38.4 GB on 12 threads (run 12: 2 h 40 min, 38.1 GB; run 13: 55
  minutes, 37.6 GB; run 22: 1 h 14 min, 38.1 GB):
  its first three iterations reroute the whole die, and two thirds of the
  first pass's violations are end-of-line keep-outs on M2 at pin access
  (runs/11-hold-margins.rst).
- IR drop: sign-off counts each SRAM's Liberty power (6.2 mW) plus the 2 mW
  of the limits file, four times the specification's 2 mW per SRAM, so the
  figure is on the high side.
- Mutants: sign-off's mutants group passes at 90% (control 95%). The four
  survivors (two clock enables stuck at 1, bank 7's read enable stuck at 1,
  one window compare stuck at 0) changed no output in any case from
  all-ones or random start values when simulated by hand on release 1.0's
  RTL (not repeated on the repaired RTL), and the verification notes give
  the reason for each; no test can catch them at the ports.
- Saturation rule: its second term, a point with W <= 0 on a projective
  layer, is not shown on its own by any case. It decides a pass alone only
  when W is exactly 0 at a corner with WMIN set to 0; otherwise the corner
  W check rejects the pass first. The first term (u6 or v6 beyond 24 bits)
  is shown by slice 102 of `edges`.
- Throughput: a slice on kept sets is not prefetched, so pass 0 is fetched
  after the latch (about 200 fetch stalls, 31,190 cycles at most, first
  pixel at 255 cycles); the first-pixel bound holds only with texels
  resident, as the specification states.
- Synthesis merges the four identical write address and enable register
  sets of the texel banks into one. On run 07's routed layout that set
  reaches the banks' write address pins with +366 ps of setup at SS, so it
  stays.
- `make -j2 signoff` once ran Yosys twice in one folder (ORFS's rule for
  its two synthesis outputs is not grouped); ORFS's own make now gets one
  job. The failure tests of the own checks, the leakage stage, the views,
  the ECO and the pictures ran on run 22's build (17 checks, each failing on
  its bad input); for release 1.0 they ran on run 13's build, not on run
  12's, which run 13 repeats figure for figure.
- The final stage's own output timing reads 14 to 15 ps earlier arrivals
  at output ports than OpenSTA on the netlist with the same SPEF (tf_ready,
  rd_rready on run 10); sign-off's figures are unaffected.
