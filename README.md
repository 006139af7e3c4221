# Moonfish-LSR

Moonfish-LSR is the late-stage reprojection layer writer of a headset display
path. For every 8-line display slice it warps two layers for each eye by their
projective transforms, filters them bilinearly in 32x8 blocks and writes them to
the display controller's slice buffer. It is one flat hard macro in ASAP7 with
ten SRAM macros, clocked at the panel pixel rate of 1.125 GHz (888 ps, SS
0.63 V 100 C).

![routed layout, run 09 (M2 to M7)](runs/routed_run09.png)

The design is **not signed off**. The RTL is frozen (see below). Run 09
took a fresh synthesis through scan chains, the clock tree, timing repair,
global and detailed routing (zero router violations) to a final database,
GDS and the hand-off views, and the whole `signoff run` judged it without
the timing ECO: **SIGNOFF FAIL**, with 24 groups passing (LVS, DRC,
routing, power, IR drop, equivalence, gate-level simulation, RTL, mutants
and the rest). Setup is met at every corner and the IR drop is within 3%.
What is left: hold misses of up to 8.4 ps at five endpoints (slack), 100.8
ps of clock-pin slew at three registers against 60 ps (clocks), and two
clock gate enables 5% over the slew limit (electrical, open on the pending
list). Each miss stands in `signoff/pending` with its cause. The run's
sign-off failed also on three pending rows that had nothing left to cover
(setup and both IR drop rows); they are removed.

Figures come from the runs named in the table (see [runs/](runs/runs.rst)):
run 09 is the flow of commit 9edd0f8 on the RTL of commit 1e7f4fe, its
final database and sign-off run from the same commit with `make ECO=0`;
run 07 is the flow of commit 0c6e49c, sign-off at ce3bd9a. Sign-off
figures are those of run 09's whole run unless a row says otherwise. The
flow changes after 9edd0f8 (commits 6d806e9, ac25513 and 825c479) have
not been in a routed run.

| target (the specification's) | measured | from |
|---|---|---|
| core clock 888 ps at SS, setup | met: WNS +11.2 ps at SS (slice_index[7] port path), TT +130.9 ps, FF +187.0 ps | run 09, sign-off |
| hold at every corner, 8 ps | misses: SS -4.5 ps and TT -4.1 ps (one port register, index_q[4]), FF -8.4 ps (5 endpoints, -17.4 ps in all) | run 09, sign-off |
| ring clock 10 ns, asynchronous | met with over 5 ns of margin | run 09, sign-off |
| modes func and shift | both timed at SS, TT and FF; shift setup +5.07 ns, shift hold as func | run 09, sign-off |
| full scan and clock gating | 17,904 scan flops in 8 chains (7 x 2,443 or 2,444 on clk, 801 on ring_clk); scan shift simulation passes through every chain on the final netlist | run 09 |
| port budgets (445, 355, 490, 4000 ps) | in the SDC with `at_mean_arrival`; port registers within 26.6 ps of the mean (sign-off's port skew items pass) | run 09, sign-off |
| outline 1.5:1, 52% starting utilization | die 219.9 x 146.6 um (32,246 um2), 52.1% at floorplan, 58.9% final (15,224 um2 of cells) | run 09 |
| pin sides (read west, write east, transforms north, ring south) | held by `scripts/check_floorplan.tcl` in CI and on the routed layout | run 09 |
| one third of M7 tracks free for the SoC buses | 12 bands, 1,152 of 3,436 tracks (33.5%), no signal wire in a band; the LEF leaves them open | run 09 |
| M1 to M7 signals, M8 and M9 power | signal wires on M2 to M7, zero router violations, DRC clean; grid to M9 | run 09, sign-off |
| Vt mix: SLVT at most 25%, RVT at least 35% | SLVT 6.9%, LVT 25.7%, RVT 67.4% | run 09 |
| clock-pin slew within 60 ps at TT (sign-off's rule for ASAP7) | misses: 100.8 ps at three lane-1 filter registers across a texel bank from their leaf buffer; every other clock pin under 60 ps | run 09, sign-off |
| clock tree (own budget: every register within 5% of the period of the mean arrival) | misses: 74.3 ps from the mean at TT (85.3 at SS, 68.1 at FF) against 44.4 ps | run 09, own clock report |
| static IR drop within 3% per rail | met: 2.95% on VDD and on VSS at the writer's SRAMs (estimate: each SRAM counts 8.2 mW, see below) | run 09, sign-off |
| power | 120.2 mW on the workload at TT, 81.2 mW of it in the SRAMs (estimate, typical-only SRAM views) | run 09, sign-off |
| slice within 32,500 cycles on the workload set | 30,836 (read latency 64); 32,291 with latency 128 in a local variant of the workload case | bench, 287db43 and run 09 |
| slice start to first filtered pixel at most 26 cycles | 25 | bench |
| about 50,000 cells (limit file: 100,000) | 93,843 synthesized (estimate of the plan: 46,000) | run 09 |
| sign-off | SIGNOFF FAIL: slack (hold) and clocks (clock-pin slew) fail, electrical open; the other 24 groups pass (coverage 99% of lines, 98% of branches; mutants 90%, control 95%) | run 09, 9edd0f8 |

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
Verilator 5, Icarus Verilog, KLayout and Python 3.11 with pytest. `.ci/run`
installs what comes from package registries.

## Use

| command | what it does |
|---|---|
| `make test` | model tests and `signoff run --only lock,design,bench` |
| `make ci` | everything CI runs (`scripts/ci.sh`) |
| `make place` | synthesis, global placement, scan chain stitching and detailed placement into `build/flow/` |
| `make route` | on through the clock tree, repair, global and detailed routing, the timing ECO and the final database |
| `make gds` | the GDS of the final database |
| `make views` | hand-off views in `build/flow/views/`: LEF with the M7 bands open, SDC, SS and FF Liberty (one corner a session), netlist and SPEF |
| `make signoff` | the whole flow, `signoff run` on its layout, and the project's own checks (`own-checks`) |
| `make own-checks` | scan shift simulation, clock report at SS, TT and FF, Vt mix, utilization, and the floorplan check on the routed layout |
| `make test-own-checks` | each own check on a bad input, where it must fail |
| `make ci-flow` | synthesis through scan chain stitching and the floorplan and scan check, with its failure tests |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every flow and check output and is never committed. Detailed
routing takes 12 threads and more than 30 GB of memory.

## Open

- Hold: five endpoints miss at FF on run 09's routed layout (-8.4 ps
  worst). index_q[4] is a port register that hold repair leaves alone
  (RSZ-0064); the delay cell ladder now mends it at global routing (commit
  6d806e9, +11.2 ps on run 09's global routing database). u_fetch.read_valid
  behind rd_rvalid moved from +15.1 ps on the router's estimate to -7.3 ps,
  because routing moved the mean clock arrival that its input delay counts
  from; a 25 ps margin on every input port's hold congested the global
  route, so none is kept. The other three are within 1.5 ps.
- The ECO stage (`flow/eco.tcl`) has not yet finished on a routed layout.
  Its router runs a whole pass over the block even for a few changed nets
  (about 45 minutes on 12 threads) and needs more passes to clean up; three
  attempts on run 07 were stopped, and run 09 left no time for one.
- Clock-pin slew: three registers of the lane-1 filter-1 gate lie across
  texel bank 2 from their leaf buffer, and the router took their wire 30 um
  round the bank (100.8 ps at TT). Six tree changes were judged on run 09's
  placement. The best on the tree alone moved each register that faces a
  macro across its leaf buffer to a nearer leaf (54.7 ps on the global
  router's estimate), but run through the whole flow to global routing it
  gave 91.6 ps at another leaf and a worse spread, so it was taken out again
  (commit 657e733). No fix is in the flow (runs/09-full-pass.rst).
- Slew: two clock gate SE pins on test_mode are 5% over the 320 ps limit on
  run 09 (run 07: 180 pins). The repair at global routing now lifts the
  test controls' case analysis (commit 825c479); not yet in a routed run.
- IR drop: 2.95% on each rail in run 09 (run 07: 5.7 and 5.8%), with the M7
  pair at each core edge. Sign-off counts each SRAM's Liberty power (6.2
  mW) plus the 2 mW of the limits file, four times the specification's 2 mW
  per SRAM, so the figure is on the high side.
- Clock tree: registers reach 74.3 ps from the mean at TT on run 09's routed
  layout, against the project's 44.4 ps budget (run 07: 64.6 ps). Eight tree
  changes judged on the global router's estimate (runs 08 and 09) did not
  bring it in. Sign-off's own check of port registers (26.6 ps) passes.
- Synthesis merges the four identical write address and enable register
  sets of the texel banks into one (7 address and 2 enable flops for all
  eight banks; the 256 data flops stay apart). On run 07's routed layout
  that set reaches the banks' write address pins with +366 ps of setup at
  SS, so it stays.
- A whole routed run takes about 5 hours (1 hour to detailed routing, 2.7
  hours in the router, 45 minutes of sign-off), so the timing fixes have to
  hold before detailed routing: the ECO adds at least one more router pass.
- CI: an idle clean-clone run of commit 128ffec took 19.6 minutes, within
  the 20-minute aim: synthesis 4.5 minutes, floorplan to scan insertion 2.5,
  global placement 8.6, chain stitching 2.6 (the chains are now stitched
  right after global placement, commit 8d61067) and the floorplan checks
  1.2, with the function checks (10.2 minutes) and the early run beside
  them. There is little slack left. An earlier run, with a flow run beside
  it, took 26.0 minutes, and in that run the mutants step failed once:
  `signoff` could not start its bench script ("Text file busy", and the
  same on its own retry). Run again with nothing else changed, the step
  passed; the fault has not been seen since.
- The design has about twice the planned cell count; the die is twice the
  plan's area. The locked limits give 100,000 as the planned cell count, twice
  the specification's, which `signoff/pending` lists (`planned_cells`).
