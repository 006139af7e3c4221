Run 22: release 1.2, make signoff from a clean checkout
=======================================================

Run 22 is the release build of release 1.2. We ran ``make -j2 signoff`` in a
clean checkout of commit 9072e13 with an empty build folder, on a replaced
machine, from 23:33 to 02:35. The flow reached the GDS and views at 02:01
(2 h 29 min, detailed routing 1 h 14 min at 12 threads, peak 38.1 GB), and
sign-off and the own checks followed. Unlike run 21, every stage was built
by the flow of the head of main, so its clock slew stage left no leaf
buffer without a load.

Sign-off inside ``make signoff`` gave **SIGNOFF PASS**, 29 groups (not
applicable: frozen, antenna, rebuilt, levels, faults). The make target
exits 2, because the own clock report misses the project's own budget of
44.4 ps (73.7 ps at SS), which stands in ``signoff/pending`` as in release
1.0. Every other own check passes. ``signoff run
signoff/moonfish_lsr.toml --release`` on the same build then gave
**SIGNOFF PASS**, 29 groups, the record's 17 items among them, exit 0, at
02:45. Its record was run 21's, within 2% of run 22's figures. A third
sign-off of the same build with ``--record`` (SIGNOFF PASS, 28 groups) then
wrote run 22's 15 figures into ``runs/signoff.csv``, and ``--release`` from
commit 3efb42b, which holds that record, gave SIGNOFF PASS, 29 groups, exit
0.

Port registers
--------------

The clock slew stage read the port registers on the router's estimate with
the latest at +37.0 ps against their mean. Its first round moved 6
registers to on-time leaves nearby and gave 4 groups leaves of their own.
The second round found two of those new leaves still late (+23.1 ps at
most) and kept them, since no lift landed within its bounds.

On the extracted wires the ECO read the latest at +32.7 ps, all on the
three new leaves of the tf_data registers. It lifted the first
(port_clock_leaf_0, 4 registers) one level, to about -12.8 ps on its
estimate, and kept the other two at +32.6 and +32.7 ps. Sign-off reads the
lifted leaf 36.3 ps early on the extracted wires, so the lift overshoots by
about 24 ps there. That is still within the 44.4 ps bound, and it is now
the worst port register.

.. code-block:: text

   4_4_clock_slew  flow: port_registers 536, mean arrival 447.9 ps, latest +37.0 ps, earliest -17.2 ps
                   flow: port_registers_round_1 mean arrival 447.6 ps, latest +23.1 ps, earliest -16.9 ps
   5_1_global_route  flow: wns_ps -70.9  flow: hold_wns_ps 2.6
   5_5_eco         flow: routed_wns_ps -33.1  flow: routed_hold_wns_ps -6.5
                   flow: routed_port_registers 536, mean arrival 399.1 ps, latest +32.7 ps, earliest -19.7 ps
                   flow: eco_port_leaf_lifted round 1, port_clock_leaf_0 from clknet_4_5_0_clk_regs to
                         clknet_2_1_0_clk_regs, 4 registers from +32.0 ps to about -12.8 to -12.7 ps
                   flow: eco_changed_nets 110  flow: eco_untouched_nets_differing 0
   5_5_setup       flow: hold_before_ps -0.40  flow: hold_vt_swaps 3  flow: hold_after_ps 3.04
   final           flow: wns_ps 7.7  flow: hold_wns_ps 4.0  flow: utilization_pct 59.5

   PASS  clocks  port_skew/func/SS/clk: 0.036252 ns (at most 0.0444), u_transform_regs.word_value_q[2]$_DFF_P_/CLK
                 at 0.3358, mean 0.3721; 0 of 550 port registers over
   PASS  ir      drop/VDD: 2.9603 %, drop/VSS: 2.9666 % (at most 3) at u_writer.g_stage[1].u_sram.u_macro
   SIGNOFF PASS moonfish_lsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

================================  ================  ================
figure                            run 21            run 22
================================  ================  ================
setup WNS at SS, TT, FF           +10.6, +97.9,     +7.7, +104.5,
                                  +141.8 ps         +151.0 ps
hold WNS at FF, TT, SS            +3.2, +16.9,      +4.0, +15.7,
                                  +28.9 ps          +27.8 ps
shift setup at SS                 +4.88 ns          +4.88 ns
port register skew at SS, TT, FF  30.5, 22.9,       36.3, 27.8,
                                  19.6 ps           22.8 ps
static IR drop (estimate)         2.96%, 2.97%      2.96%, 2.97%
power at TT (estimate)            119.2 mW          119.2 mW
cell area, utilization            15,413 um2,       15,406 um2,
                                  59.5%             59.5%
Vt mix, SLVT / LVT / RVT          0.5 / 4.6 /       0.6 / 4.5 /
                                  94.9%             94.9%
own clock spread at SS, TT, FF    77.5, 63.8,       73.7, 65.5,
                                  62.1 ps           62.0 ps
unloaded clock leaf buffers       2                 0
================================  ================  ================

Leakage
-------

``make leakage-report`` on run 22 read the database before the leakage swaps
(after the ECO and the setup and hold recovery, the first closed database)
and the final one, at TT with the same extraction.

===============================  =====================  =====================
figure                           first closed           final
===============================  =====================  =====================
SLVT cells / area                7,853 (8.1%) /         542 (0.6%) /
                                 959.8 um2              63.6 um2
LVT cells / area                 24,672 (25.4%) /       4,379 (4.5%) /
                                 7,395.1 um2            843.2 um2
RVT cells / area                 64,688 (66.5%) /       92,292 (94.9%) /
                                 7,051.3 um2            14,499.4 um2
cell leakage at TT               137.4 uW               28.1 uW
with the SRAMs (estimate)        1,426.4 uW             1,317.1 uW
setup WNS at SS                  +6.5 ps                +7.7 ps
hold WNS at FF / TT              +3.0 / +4.6 ps         +4.0 / +15.7 ps
===============================  =====================  =====================

The leakage stage kept all six rounds (27,575 cells swapped in the first,
288 taken back). The fallback that took back run 19's whole first round did
not act here.

Views and checks
----------------

The views were built and read back by ``make signoff``: the LEF is the die
with 624 pins and the 12 M7 bands open, the func SDC reads setup +7.7 ps and
hold +27.8 ps at SS, the shift SDC setup +4,877.5 ps, and the SS and FF
models lie within 9.1 and 9.5 ps of the block's own port timing (rd_rready,
output fall, against the 10 ps limit). Scan shift passes through all 8
chains (7 of 2,457 or 2,458 flops, 801 on ring_clk), and the four-state
reset check, Vt mix, utilization and floorplan check pass.

After sign-off, ``make test-own-checks test-views test-eco test-leakage
test-pictures`` ran on run 22's build: all 17 checks failed on their bad
inputs, as they must. The release 1.1 targets (``eco-*``, ``slice-crc-*``)
were not run, since that layout is deferred.
