# Moonfish-LSR

Moonfish-LSR is the late-stage reprojection layer writer of a headset display
path. For every 8-line display slice it warps two layers for each eye by their
projective transforms, filters them bilinearly in 32x8 blocks and writes them to
the display controller's slice buffer. It is one flat hard macro in ASAP7 with
ten SRAM macros, clocked at the panel pixel rate of 1.125 GHz (888 ps, SS
0.63 V 100 C).

![routed layout, run 10 (M2 to M7)](runs/routed_run10.png)

The design is **not signed off**. The RTL is frozen (see below). Run 10
took run 09's placement through the clock tree, timing repair, the new
clock slew stage, global and detailed routing (zero router violations) to
a final database, GDS and the hand-off views, and the whole `signoff run`
judged it without the timing ECO: **SIGNOFF OPEN**, with 27 groups passing
and only slack open. What is left is hold: one port register misses by 5.5
to 7.6 ps at every corner, and at FF six register file inputs and two
registers miss by 1.5 ps or less; each miss stands in `signoff/pending`
with its cause. Setup is met at every corner, the clock-pin slew is 38.7
ps at TT (run 09: 100.8 ps against 60) and no pin is over the slew limit.

Figures come from the runs named in the table (see [runs/](runs/runs.rst)):
run 10 is run 09's detailed placement (flow of commit 9edd0f8, RTL of
commit 1e7f4fe) taken on by the flow of commit 2f7a725, its final database
with `make ECO=0` and its sign-off run at commit ea4f6f1 (whose flow
differs only in one printed figure; the pending list updated); run 09 is the flow of commit 9edd0f8, sign-off at
the same commit. Sign-off figures are those of run 10's whole run unless a
row says otherwise. The ECO stage has not run to completion on a routed
layout.

| target (the specification's) | measured | from |
|---|---|---|
| core clock 888 ps at SS, setup | met: WNS +10.1 ps at SS, TT +121.4 ps, FF +166.0 ps | run 10, sign-off |
| hold at every corner, 8 ps | misses: SS -6.4 ps, TT -5.5 ps (one port register, index_q[3]), FF -7.6 ps (8 endpoints, -11.8 ps in all) | run 10, sign-off |
| ring clock 10 ns, asynchronous | met with over 5 ns of margin | run 10, sign-off |
| modes func and shift | both timed at SS, TT and FF; shift setup +5.07 ns, shift hold as func | run 10, sign-off |
| full scan and clock gating | 17,904 scan flops in 8 chains (7 x 2,443 or 2,444 on clk, 801 on ring_clk); scan shift simulation passes through every chain on the final netlist | run 10 |
| port budgets (445, 355, 490, 4000 ps) | in the SDC with `at_mean_arrival`; port registers within 34.4 ps of the mean (sign-off's port skew items pass) | run 10, sign-off |
| outline 1.5:1, 52% starting utilization | die 219.9 x 146.6 um (32,246 um2), 52.1% at floorplan, 58.9% final (15,210 um2 of cells) | run 10 |
| pin sides (read west, write east, transforms north, ring south) | held by `scripts/check_floorplan.tcl` in CI and on the routed layout | run 10 |
| one third of M7 tracks free for the SoC buses | 12 bands, 1,152 of 3,437 tracks (33.5%), no signal wire in a band; the LEF leaves them open | run 10 |
| M1 to M7 signals, M8 and M9 power | signal wires on M2 to M7, zero router violations, DRC clean; grid to M9 | run 10, sign-off |
| Vt mix: SLVT at most 25%, RVT at least 35% | SLVT 6.9%, LVT 25.7%, RVT 67.3% | run 10 |
| clock-pin slew within 60 ps at TT (sign-off's rule for ASAP7) | met: 38.7 ps (run 09: 100.8 ps at three registers across a texel bank from their leaf buffer, now moved by the clock slew stage) | run 10, sign-off |
| clock tree (own budget: every register within 5% of the period of the mean arrival) | misses: 54.2 ps from the mean at TT (63.7 at SS, 49.0 at FF) against 44.4 ps (run 09: 74.3 at TT) | run 10, own clock report |
| static IR drop within 3% per rail | met: 2.95% on VDD and on VSS at the writer's SRAMs (estimate: each SRAM counts 8.2 mW, see below) | run 10, sign-off |
| power | 120.2 mW on the workload at TT, 81.2 mW of it in the SRAMs (estimate, typical-only SRAM views) | run 10, sign-off |
| slice within 32,500 cycles on the workload set | 30,836 (read latency 64); 32,291 with latency 128 in a local variant of the workload case | bench, 287db43 and run 10 |
| slice start to first filtered pixel at most 26 cycles | 25 | bench |
| about 50,000 cells (limit file: 100,000) | 93,843 synthesized (estimate of the plan: 46,000) | run 10 |
| sign-off | SIGNOFF OPEN: only slack (hold) open, every miss on the pending list; the other 27 groups pass (coverage 99% of lines, 98% of branches; mutants 90%, control 95%) | run 10, ea4f6f1 |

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

- Hold: on run 10's routed layout one port register misses at every corner
  (u_slice_ctrl.index_q[3] behind slice_index[3]: SS -6.4 ps, TT -5.5, FF
  -7.6), and at FF six register file write data pins (-1.5 ps and above) and
  two registers (within 0.3 ps). index_q[3] is clocked 28.6 ps after the
  register at the mean arrival that its input delay counts from; it passed
  on the global router's estimate, so the delay cell ladder at global
  routing, which mended run 09's index_q[4], left it alone.
- The ECO stage (`flow/eco.tcl`) has not yet finished on a routed layout.
  Its router runs a whole pass over the block even for a few changed nets
  (about 45 minutes on 12 threads) and needs more passes to clean up; three
  attempts on run 07 were stopped. On run 10's routed database its repair
  on the extracted wires took hold from -5.9 to +3.1 ps (29 new cells, 58
  nets to reroute), but its router's first pass (41 minutes) stopped on a
  pin that lost its access point beside the new cells (DRT-1231), and its
  second round was stopped in its first pass for lack of time
  (runs/10-clock-slew.rst).
- Clock tree: registers reach 54.2 ps from the mean at TT on run 10's
  routed layout (63.7 at SS, 49.0 at FF), against the project's 44.4 ps
  budget (run 09: 74.3 ps). The latest hang on split leaf buffers whose
  parent net runs about 100 um; repeaters on those nets made it worse on
  the global router's estimate (runs/10-clock-slew.rst). Sign-off's own
  clock checks, port skew among them, pass.
- IR drop: 2.95% on each rail in runs 09 and 10 (run 07: 5.7 and 5.8%), with
  the M7 pair at each core edge. Sign-off counts each SRAM's Liberty power
  (6.2 mW) plus the 2 mW of the limits file, four times the specification's
  2 mW per SRAM, so the figure is on the high side.
- Mutants: sign-off's mutants group passes at 90% (control 95%), but four
  mutants survive the bench in runs 09 and 10 and have no better test yet:
  slice_go stuck at 1 in lane 0's clock enable (lsr_coord_gen.sv:40), bank
  7's read enable stuck at 1 in the register file model
  (fakeregfile_128x64.sv:19), a window compare stuck at 0 in lane 0's texel
  address unit (lsr_texel_address.sv:63) and pending0_changed stuck at 1 in
  the fetch unit's clock enable (lsr_fetch.sv:108).
- Synthesis merges the four identical write address and enable register
  sets of the texel banks into one (7 address and 2 enable flops for all
  eight banks; the 256 data flops stay apart). On run 07's routed layout
  that set reaches the banks' write address pins with +366 ps of setup at
  SS, so it stays.
- A whole routed run takes about 5 hours (1 hour to detailed routing, 2.6
  hours in the router, 48 minutes of sign-off), so the timing fixes have to
  hold before detailed routing: the ECO adds at least one more router pass.
  Detailed routing holds up to 38.4 GB on 12 threads; run 10's first start
  was lost when the machine ran out of memory beside it.
- CI: an idle clean-clone run of commit 128ffec took 19.6 minutes, within
  the 20-minute aim: synthesis 4.5 minutes, floorplan to scan insertion 2.5,
  global placement 8.6, chain stitching 2.6 and the floorplan checks 1.2,
  with the function checks (10.2 minutes) and the early run beside them.
  A clean-clone run of commit d615edc with nothing beside it took 26.8
  minutes (function checks 11.2), over the aim; the cause has not been
  looked into. A run of ea4f6f1 with run 10's sign-off run beside it took
  28.5. In an
  earlier run the mutants step failed once: `signoff` could not start its
  bench script ("Text file busy", and the same on its own retry). Run again
  with nothing else changed, the step passed; the fault has not been seen
  since.
- The design has about twice the planned cell count; the die is twice the
  plan's area. The locked limits give 100,000 as the planned cell count, twice
  the specification's, which `signoff/pending` lists (`planned_cells`).
