# Moonfish-LSR

Moonfish-LSR is the late-stage reprojection layer writer of a headset display
path. For every 8-line display slice it warps two layers for each eye by their
projective transforms, filters them bilinearly in 32x8 blocks and writes them to
the display controller's slice buffer. It is one flat hard macro in ASAP7 with
ten SRAM macros, clocked at the panel pixel rate of 1.125 GHz (888 ps, SS
0.63 V 100 C).

![signal wiring of run 11: M2 to M4 as density, M5 to M7 in colour, M7 bands hatched](runs/routed_layers.png)

Run 11 is **SIGNOFF PASS**: the whole `signoff run` at commit 0eda86f
passed all 28 groups that apply, with setup +5.04 ps at SS and hold +2.96
ps at FF. The RTL is frozen (see below). Hold, which run 10 missed by up to
7.6 ps, closes with margins for the port registers and the register files
before detailed routing; the ECO now routes only the nets it changed (18
cells, 35 nets in under 5 minutes on 12 threads), and a setup recovery by
Vt takes back the 0.06 ps that one-corner timing found at a port path. One
of the project's own targets is still missed: the clock tree's spread
against its 44.4 ps budget (65.1 ps at SS), which stands in
`signoff/pending` after three attempts. The design is therefore not yet
signed off: that needs `make signoff` from a clean checkout to give SIGNOFF
PASS with the own checks passing, and Release 1.0 has not been built (see
Open).

Figures come from the runs named in the table (see [runs/](runs/runs.rst)).
Run 11 is run 09's detailed placement (flow of commit 9edd0f8, RTL of
commit 1e7f4fe) taken on by the flow of commit 26e6d63 to detailed routing,
then through the ECO of commit 51aef57 and the setup recovery of commit
bb6e185 to its final database and GDS (`make LEAKAGE=0`); its sign-off run
is at commit 0eda86f. The leakage stage has run on it only as a trial (see
Open). Run 11 has never been rebuilt in one piece from a clean checkout.

| target (the specification's) | measured | from |
|---|---|---|
| core clock 888 ps at SS, setup | met: WNS +5.04 ps at SS, TT +126.4 ps, FF +187.8 ps | run 11, sign-off |
| hold at every corner, 8 ps | met: +2.96 ps at FF, +8.47 ps at TT, +10.71 ps at SS (run 10: -7.6 ps at FF) | run 11, sign-off |
| ring clock 10 ns, asynchronous | met with over 5 ns of margin | run 11, sign-off |
| modes func and shift | both timed at SS, TT and FF; shift setup +5.07 ns, shift hold +3.73 ps at FF | run 11, sign-off |
| full scan and clock gating | 17,904 scan flops in 8 chains (7 x 2,443 or 2,444 on clk, 801 on ring_clk); scan shift simulation passes through every chain on the final netlist | run 11 |
| port budgets (445, 355, 490, 4000 ps) | in the SDC with `at_mean_arrival`; sign-off's port skew items pass | run 11, sign-off |
| outline 1.5:1, 52% starting utilization | die 219.9 x 146.6 um (32,246 um2, the locked goal), 52.1% at floorplan, 59.4% final (15,378.9 um2 of cells) | run 11 |
| pin sides (read west, write east, transforms north, ring south) | held by `scripts/check_floorplan.tcl` in CI and on the routed layout | run 11 |
| one third of M7 tracks free for the SoC buses | 12 bands, 1,152 of 3,437 tracks (33.5%), no signal wire in a band; the LEF leaves them open | run 11 |
| M1 to M7 signals, M8 and M9 power | signal wires on M2 to M7, zero router violations; grid to M9 | run 11, sign-off |
| Vt mix: SLVT at most 25%, RVT at least 35% | SLVT 6.8%, LVT 25.3%, RVT 67.9% (before leakage recovery) | run 11 |
| clock-pin slew within 60 ps at TT (sign-off's rule for ASAP7) | met: 38.9 ps at TT | run 11, sign-off |
| clock tree (own budget: every register within 5% of the period of the mean arrival) | misses: 65.1 ps from the mean at SS (55.7 at TT, 50.5 at FF) against 44.4 ps, after three attempts | run 11, own clock report |
| static IR drop within 3% per rail | met: 2.96% on VDD and on VSS at the writer's SRAMs (estimate: each SRAM counts 8.2 mW, see Open) | run 11, sign-off |
| power | 119.9 mW on the workload at TT, 81.2 mW of it in the SRAMs, leakage 1.44 mW (estimate, typical-only SRAM views) | run 11, sign-off |
| slice within 32,500 cycles on the workload set | 32,291 at the planned read latency of 128 cycles (run 10's 30,836 was at 64) | bench at 43b3cba, sign-off |
| slice start to first filtered pixel at most 26 cycles | 25 | bench |
| about 50,000 cells (limit file: 100,000, the corrected plan) | 93,843 synthesized, 17,908 flops, 13,256.9 um2 of cells; by unit in the specification (Physical design, Size by unit); the plan made no estimate per unit (its total: 46,000); 2,436 cells of lane 1 copies to recover after release | run 09's synthesis of 1e7f4fe, `scripts/unit_size.tcl` |
| sign-off | SIGNOFF PASS, 28 groups (coverage 99.1% of lines, 98.4% of branches; mutants 90%, control 95%) | run 11, 0eda86f |

## RTL freeze

The RTL is frozen at commit 1e7f4fe (die 219.9 x 146.6 um, 32,246 um2). From
here on an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason.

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
| `make unit-size` | cells, flops and cell area by unit from the synthesized netlist, into `build/flow/reports/unit_size.rpt` (the tables of the specification, Physical design) |

`build/` holds every flow and check output and is never committed. Detailed
routing takes 12 threads and more than 30 GB of memory.

## Open

- Clock tree: registers reach 65.1 ps from the mean arrival at SS on run
  11's routed layout (55.7 at TT, 50.5 at FF) against the project's own
  budget of 44.4 ps. Three attempts missed: repeaters for split leaf
  buffers, copies of the scattered clock gates and trimming the tree
  builder's delay buffers (runs/10-clock-slew.rst, runs/11-hold-margins.rst).
  What limits it is the builder's balancing of gated against free branches:
  its delay buffers above the gates overshoot on the routed wires, and the
  late registers under the ungated tree have no delay buffer above them.
  The row stands in `signoff/pending`; sign-off's own clock checks pass.
- Release: run 11 reused run 09's detailed placement, and its final input
  came from stages run one by one, so `make signoff` from a clean checkout
  has not been run on the current flow. The leakage stage ran on run 11
  only as a trial, and sign-off at the final Vt mix has not been run.
- Hand-off views: `make views` built them from run 11's final database and
  read each back (LEF equal to the die, SS and FF models within 7.5 and 7.9
  ps of the block's own port timing). The Liberty models carry no derates, since OpenSTA writes none:
  the block's derates take up to 41.2 ps at a port at SS (integration notes,
  Timing models).
- The ECO stage as committed now (commits 2423350 to 4403468) is newer than
  the one that made run 11 (51aef57): it estimates the nets its repairs
  change, which the older one did not (on run 10's database the older code
  left setup at -38.6 ps and hold at -9.6 ps once extracted; on run 11 it
  changed 35 nets, and the re-extraction and sign-off found no miss). On run
  10's database the new stage left hold at -6.3 ps at FF (index_q[3], whose
  net it changed and put back, so it was timed on an estimate), makes no
  second pass on its own extracted result, and gave different repairs in two
  runs of the same input (runs/11-eco-run10.rst).
- The hold margins cost setup on the read data port paths: the margin
  repair put two HB4xp67 cells on some of them, and run 11's worst setup
  path at SS is such a path (+5.0 ps after the setup recovery, run 10 had
  +10.1 ps).
- Detailed routing takes 2.6 to 3.1 hours and up to 38.4 GB on 12 threads:
  its first three iterations reroute the whole die, and two thirds of the
  first pass's violations are end-of-line keep-outs on M2 at pin access
  (runs/11-hold-margins.rst).
- IR drop: sign-off counts each SRAM's Liberty power (6.2 mW) plus the 2 mW
  of the limits file, four times the specification's 2 mW per SRAM, so the
  figure is on the high side.
- Mutants: sign-off's mutants group passes at 90% (control 95%). The four
  survivors (two clock enables stuck at 1, bank 7's read enable stuck at 1,
  one window compare stuck at 0) change no output in any case from
  all-ones or random start values, and the verification notes give the
  reason for each; no test can catch them at the ports.
- Throughput: at the planned read latency of 128 cycles the fetch stalls
  take 433 to 1,510 cycles of a slice (32,291 at most, against 32,500), so
  the latency is not hidden in full as the plan assumed.
- CI: clean-clone runs of commit 51aef57 (26.5 minutes, with the ECO and
  sign-off beside it) and of commit 3f193f8 (23.7 minutes, with an ECO trial
  beside it) passed, over the 20-minute aim. The critical path is
  the flow (synthesis 6.5 minutes, global placement 8.6 to 12.6 minutes on
  4 threads), beside the function checks (11.2 minutes). An idle run of
  commit 128ffec took 19.6 minutes.
- Synthesis merges the four identical write address and enable register
  sets of the texel banks into one. On run 07's routed layout that set
  reaches the banks' write address pins with +366 ps of setup at SS, so it
  stays.
- The final stage's own output timing reads 14 to 15 ps earlier arrivals
  at output ports than OpenSTA on the netlist with the same SPEF (tf_ready,
  rd_rready on run 10); sign-off's figures are unaffected.
