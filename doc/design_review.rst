Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan against the requirements added the cases D1 to D6. Each
row gives the failing case, its severity, what the design does about it, and
the test or run that shows the fixed behaviour. Bench runs are named by their
case (``+case=NAME``), model tests by their function in the model's test file.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Three lanes at scale 1.0 and roll 0 read pair classes 2, 0 and 2, so
       lanes 0 and 2 meet in a bank on most cycles; two staging SRAMs take only
       two pixels a cycle.
     - serious
     - LANES fixed at 2 with the bank map of the specification; the cell count
       is taken as it comes.
     - first synthesis cell count (runs/); CONFLICT_STALLS is 0 in every slice
       of the workload run
   * - R2
     - Block 0 sends lines 0 to 7 before line 0 of block 1, which is not raster
       order; raster order would need 61,440 bytes of staging per pass.
     - serious
     - Slices go out pass by pass, blocks left to right, lines top to bottom,
       one 128-byte burst per block line, into a two-slice buffer that the
       display controller reads after wr_slice_done.
     - every run: the bench checks each burst's address and order
   * - R3
     - A single 54 um M7 band over the bank field leaves the banks without a
       path from the M8 and M9 mesh.
     - serious
     - Narrow bands (6 um of every 18 um) across the width with M7 straps
       between them.
     - the floorplan check on the placed database (CI) and on the routed
       layouts of runs 07 and 09; IR drop per rail at sign-off (run 07: 5.7%
       and 5.8% at the writer's SRAMs, east of the last band; run 09, with an
       M7 pair at each core edge, and run 10: 2.95% on each rail, within the 3%
       limit)
   * - R4
     - rst_n with 60 reads outstanding and a write burst 3 of 8 beats in leaves
       stale R beats and a misaligned write link after release.
     - serious
     - rst_n is ARESETn of both AXI ports; every valid and ready output is
       forced low in reset; a cut slice gives no wr_slice_done.
     - reset_core
   * - R5
     - With a toggle handshake, the parity of earlier transfers decides whether
       the core keeps the ring's setup after a reset of one domain.
     - serious
     - Four-phase handshake; both resets reach both ends; after either reset
       the ring offers its committed image again; multi-byte registers take
       effect only with COMMIT.
     - reset_core, reset_ring
   * - R6
     - Flops behind idle clock gates never see their synchronous reset at
       power-up.
     - serious
     - Gate enable = unit enable OR reset OR test_mode; the synchronized reset
       lasts at least two cycles.
     - the four-state simulation; gate-level runs from random and all-ones
       starts (sign-off's gatesim, passed on the placed netlist of run 04
       and the final netlists of runs 07, 09 and 10)
   * - R7
     - A 36-word update straddling slice_start, a setup change after the
       prefetch, and a slice_start during a running slice each latch or fetch
       the wrong data.
     - serious
     - A layer latches only a complete set; tf_ready is low in the latch cycle;
       the prefetch is tied to the pending set and the pending setup; a
       slice_start while busy is ignored and counted as an overrun.
     - tf_protocol
   * - R8
     - w crossing zero sends the band left while the lanes go right, and a
       corner at u = 2,182 does not fit signed 12.6.
     - serious
     - Corner images are carried unclamped; w is checked at the corners; a
       pass that fails is written transparent and flagged; a read outside the
       fetched band returns transparent black and flags.
     - edges
   * - m1
     - An address register at the SRAM pins and two-cycle interpolation make
       the first-pixel latency larger than 18.
     - minor
     - The pipeline table of the specification gives 25 cycles against the
       limit of 26.
     - ``FIGURE first_pixel_cycles`` in the workload run
   * - m2
     - 64 single-beat reads allow only 0.5 beats a cycle at 128 cycles of
       latency against 0.46 needed.
     - minor
     - Two-beat reads, 64 in flight, 128 beats.
     - backpressure (128-cycle latency)
   * - m3
     - An 8 um pin channel is 61% full of bank registers and hold buffers
       before growth.
     - minor
     - 12 um channels; facing banks share write data; wmask tied high.
     - the placed channels of run 07 (12.0 x 33.6 um each): 43 to 48% filled
       by cells after detailed placement, 45 to 52% with the tree and 8 to 87
       hold buffers each after global routing
   * - m4
     - A ready output from a synchronously reset flop stays high for one edge
       after reset asserts.
     - minor
     - Ready and valid outputs are gated by the asynchronously asserted reset.
     - reset_core (checked before the first edge in reset)
   * - m5
     - The reset synchronizers need asynchronous-reset flops, which have no
       scan twin.
     - minor
     - They stay out of the chains and are listed.
     - the floorplan and scan check in CI (synchronizer flops out of the
       chains, no chain ends on a first stage); the scan shift simulation
       through every chain (run 04, stitched netlist; runs 07 and 09, final netlist)
   * - m6
     - slice_start and ring frames cannot be refused, so one just after reset
       release is lost.
     - minor
     - The interface states the first accepted edge after each reset.
     - reset_core, reset_ring (access in the first allowed cycle)
   * - m7
     - After one arbiter hold the lanes stay a pixel apart and conflict again.
     - minor
     - A conflicting pair is issued over two cycles and the next pair is
       aligned again.
     - conflicts
   * - m8
     - A discarded prefetch's reads return ahead of the redo's.
     - minor
     - Reads in flight are received and dropped before the redo; the pose
       predictor's lead is stated.
     - tf_protocol (setup change after prefetch)
   * - D1
     - A served affine pass with horizontal scale 4.5 spans 18 groups per
       block, more than the 16 slots, and deadlocks the window ring.
     - serious
     - A pass is served only if the pairs of two consecutive blocks at either
       end fit in the ring; otherwise it is written transparent and flagged.
     - edges; model test of the ring rule
   * - D2
     - A complete set followed by four words of a newer pose is latched as a
       mix of two poses without a flag.
     - serious
     - A word for a layer whose set is complete clears the layer's flags first.
     - tf_protocol; model test of the flag-clear rule
   * - D3
     - rst_n alone while a 40-bit base is half written over the ring puts a
       base of two new and three old bytes into effect.
     - serious
     - The ring keeps a committed image, loaded only by COMMIT, and every offer
       comes from it.
     - reset_core (half-written base)
   * - D4
     - A layer that keeps its set repeats the previous slice's source lines,
       since transforms are slice-local.
     - serious
     - A kept set is advanced by eight lines when slice_index is consecutive;
       otherwise the layer is written transparent and flagged stale.
     - tf_protocol; model test of the advance
   * - D5
     - At scale 1.7 and roll 10 a two-group read returns a row outside one
       group's range, which overwrites a live row with the same row modulo 16.
     - serious
     - A beat is written only if its row lies in its own group's range.
     - edges (scale 1.7, roll 10)
   * - D6
     - A nearly level edge close above an integer row and a pixel's own
       reciprocal error read a row that was not requested.
     - minor
     - Every edge of the group range and the row range is widened by 8/64
       texel, which covers the reciprocal error of 1.7e-5 relative.
     - edges (margin case)
   * - S1
     - The plan sized the block at about 46,000 cells (the requirements at
       about 50,000), but synthesis at LANES = 2, the smallest lane count
       accepted, gives 93,843, and a size limit of 1.5 times the plan's
       figure would stop it.
     - serious
     - The die is sized from synthesis and the planned size is corrected to
       100,000 cells in the locked limits. The frozen RTL is neither padded nor
       cut. Lane 1's copies of lane 0's registers (2,436 cells, 313.1 um2) are
       listed as area to recover after release.
     - the tables of the specification's Physical design (Size by unit),
       from scripts/unit_size.tcl on run 10's synthesis; sign-off's size
       check on the locked limits, passed in run 10
   * - S2
     - A port register clocked later than the register at the mean arrival,
       from which its input delay counts, loses that lateness from its hold.
       Repair before detailed routing read the global router's estimate,
       which put hold behind the input ports 11.3 ps better than the routed
       wires at the median and up to 19.9 ps, so slice_index[3] missed by
       7.6 ps routed (run 10).
     - serious
     - The routing stage repairs hold with 20 ps more uncertainty at the
       clock pins of the registers that input ports reach, and 10 ps more at
       the register files' clock pins, as derived in the specification's
       Physical design section.
     - sign-off's hold at SS, TT and FF in both modes on run 11; the
       measurement in runs/11-hold-margins.rst
   * - S3
     - The ECO's detailed router works over the whole block for a few changed
       nets, so each pass takes as long as a full routing pass, and it can
       stop on a pin of an untouched net beside the new cells (DRT-1231, run
       10).
     - serious
     - The ECO routes the changed nets alone, from a DEF in which every other
       net is held as special wiring, and checks that no untouched wire
       changed.
     - runs/11-eco-run10.rst (run 10's ECO to the end); the ECO of run 11
   * - S4
     - The tree builder balances gated against free branches with delay
       buffers on its own estimate, and on the routed wires registers arrive
       up to 63.7 ps from the mean at SS against the project's 44.4 ps.
     - minor
     - Open after three attempts (repeaters for split leaves, clock gate
       copies, delay buffer trimming), each described in the run records;
       sign-off's own clock checks pass.
     - own clock report at SS, TT and FF (``make clock-report``), listed in
       signoff/pending
   * - S5
     - Four mutants survive the bench: two clock enables stuck at 1, bank 7's
       read enable stuck at 1 and one window compare stuck at 0.
     - minor
     - Each was built and compared at every output in every cycle of every
       case, from all-ones and random start values, with no difference; the
       reasons why none can change an output are given in the verification
       notes. None is removed from the draw.
     - sign-off's mutants group (90% and 95%), and the verification notes
       (Results)
   * - S6
     - The workload ran with a read latency of 64 cycles while the
       specification plans 128, so the throughput figure was not the planned
       one.
     - serious
     - The workload case serves every read after 128 cycles, and its slices
       include the corner of the workload set (every pass at scale 1.085 to
       1.1 and roll 9.5 to 10 degrees) with the next sets sent ahead and on
       kept sets. Slots are freed from line 0 of each block, so the refills
       arrive in time; the worst slice leaves 1,310 of the 1,780-cycle
       margin.
     - workload (bench_max_slice_cycles 31,190 against 32,500)

Slice signature ECO
-------------------

The plan of the slice signature, made as an ECO on release 1.0's database
for release 1.1, had the same kind of review against the requirements and
the release's own records. Its four findings and their cover:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The writer's clock gate opens only for busy, pixel_valid, reserve,
       wr_bvalid or reset. At the panel cadence the writer idles for over
       1,300 cycles before the next slice is latched, so a CRC loaded at
       slice start keeps slice 1's remainder and slice 2 reports slices 1
       and 2 together. Only the first slice after rst_n is right.
     - serious
     - The CRC register is loaded with its initial value at the slice end
       edge, where busy_q still holds the gate open, and by the core reset.
       Two assertions on the free-running clock check that the gate is open
       then and that no beat meets the reload.
     - bench runs of several slices in a row with idle cycles between them,
       each slice's SLICE_CRC checked against the model (patched bench,
       Verification)
   * - E2
     - 64 new clk scan flops added to the nearest chains make one or two of
       them 2,475 or 2,476 long against 2,443 or 2,444, and the floorplan
       check fails on clk chains that differ by more than one flop.
     - serious
     - The chains are rebalanced at their seams to 2,452 or 2,453 flops.
     - floorplan check and scan shift simulation on the ECO's routed
       database (``make eco-own-checks``)
   * - E3
     - Runs 07, 09 and 12 put the worst drop (2.95 to 2.96%) at the staging
       SRAMs on the east edge, fed by one M7 pair. The CRC there adds about
       1.4 mA, roughly 1 mV against 0.28 mV of margin.
     - serious
     - The CRC network and register are placed west of the last M7 band,
       and sign-off's drop is run on the placed ECO before routing.
     - sign-off's ir group on the placed ECO (``make eco-ir-placed``) and in
       the ECO's sign-off run
   * - E4
     - Hanging new flops on the writer's leaf buffers changes those leaf
       nets and the W data registers' clock wires, and wr_wready and the
       128 W data nets gain a load and are rerouted whole. The W data
       registers capture from wr_wready at FF with 4.4 ps of hold left, the
       class that moves most after routing (up to 19.9 ps).
     - serious
     - New flops get new leaf buffers driven from an existing leaf's input
       net, so no existing register's clock wire changes. Repair may work on
       every path whose slack the ECO moved, same-footprint Vt swaps first.
     - sign-off hold at SS, TT and FF in both modes on the ECO's database;
       the ECO's report of existing registers whose clock wire changed
