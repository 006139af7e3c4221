Run 18: release 1.2, the repaired RTL through the release flow
==============================================================

Run 18 builds release 1.2: release 1.0's block with four RTL repairs, taken
through the release flow from synthesis with ``make -j2 gds views`` on a
clean checkout of commit 56033bc (an empty ``build/``), then sign-off and
the own checks. No flow script, constraint or setting changed against
release 1.0.

The repairs
-----------

======================================  =========================================================
fault                                   repair (RTL)
======================================  =========================================================
slices at the corner of the workload    a block's pairs are freed from its first pixel of line 0,
set took up to 33,601 cycles at 128     with lane 1's last position of line 7 of the block before
cycles of read latency, and 34,197 on   standing for the block's own line 7 (``lsr_pixel_queue``,
kept sets                               ``lsr_lanes``), which gives the window 112 more cycles of lead
a held ring_rst_n put the ring's reset  the core's copy of the setup is cleared only while both
setup into effect at once               ends are in reset (``lsr_cdc_handshake``)
prefetches discarded during pass 3      a dropped prefetch gives its serial back once its pairs are
aliased the serial of the running pass  freed (``lsr_fetch``)
and hung the block
a setup that reached the core in the    a setup loaded in the latch cycle discards the prefetch,
latch cycle tore the slice              and pass 0 reports its own reject (``lsr_fetch``)
======================================  =========================================================

Each has a case of the bench that fails on release 1.0's RTL (commit
8eb95d5) and passes on 56033bc: the workload case's corner slices (the slice
time goal: 34,197 cycles against 32,500 before, 31,190 after), two held ring
resets in ``reset_ring``, four layer-0 prefetches in a row during pass 3 in
``tf_protocol``, and the new run ``setup_race``.

Stage times
-----------

=================================  ==================================
stage                              time (file times)
=================================  ==================================
synthesis to the clock slew stage  06:08 to 06:32
global route, antennas, fill       06:32 to 07:06
detailed routing (12 threads)      07:06 to 08:15 (peak 37.5 GB), 0
                                   violations after its stubborn
                                   tiles pass
extraction, ECO, recovery          08:15 to 08:33
leakage, final, GDS, views         08:33 to 08:47
sign-off (-j 11) and own checks    08:50 to 09:15
=================================  ==================================

Flow figures
------------

.. code-block:: text

   synth_cells 93920
   flow: die_um 220.320 x 146.880
   flow: floorplan_utilization_pct 51.9
   flow: scan_flops 18004
   flow: core_chain_lengths 2457 to 2458
   5_1_global_route  flow: wns_ps -76.5       (tf_data[29] to u_transform_regs.word_valid_q)
   5_5_eco           flow: routed_wns_ps -47.6 flow: routed_hold_wns_ps -5.1
                     flow: repaired_wns_ps 17.3 flow: repaired_hold_wns_ps 3.2
                     flow: eco_nets_rerouted 69  flow: route_violations_1 0
   final             flow: wns_ps 10.1  flow: hold_wns_ps 7.1  flow: utilization_pct 59.2

The global route's worst path ran from tf_data[29] through an input hold
buffer and a hold cell of the route stage's ladder (HB3xp67 at the D pin of
word_valid_q, picked there at +5.9 ps of setup) to a register whose clock
arrives 43 ps before the mean at SS and 36 ps after it at FF. The ECO stage
resized two cells on it and closed it (+17.3 ps on its estimate), and the
leakage stage's swaps ended at +10.1 ps.

Sign-off
--------

``signoff run signoff/moonfish_lsr.toml -D flow=<run 18's build> --record
-j 11`` from commit 36ef137 (the same RTL as 56033bc, with the bench,
cases and documents of the repairs): **SIGNOFF FAIL**, 25 groups passed,
three failed (not applicable: frozen, antenna, rebuilt, levels, faults,
record).

.. code-block:: text

   FAIL  ir     drop/VDD: 3.174 % (at most 3), 22.2 mV at u_writer.g_stage[0].u_sram.u_macro (213.98, 58.32)
                drop/VSS: 3.1793 % (at most 3), 22.3 mV at u_writer.g_stage[1].u_sram.u_macro (213.98, 88.464)
   FAIL  clocks port_skew/func/SS/clk: 0.048137 ns (at most 0.0444), u_transform_regs.word_value_q[8]$_DFF_P_/CLK
                at 0.4295, mean 0.3814; 8 of 551 port registers over
   FAIL  goals  die_area_um2: 32361 (at most 32246)
   figures: bench_slice_cycles=31190 bench_first_pixel_cycles=25 synth_cells=93920 die_area_um2=32361
   cell_area_um2=15387 power_mw=119.09 setup_slack_ns=0.010109 hold_slack_ns=0.007097

=================================  =====================  =====================
figure                             release 1.0 (run 12)   run 18
=================================  =====================  =====================
setup WNS at SS                    +7.5 ps                +10.1 ps
hold WNS at FF                     +4.4 ps                +7.1 ps
die                                219.942 x 146.610 um   220.320 x 146.880 um
cell area, utilization             15,379 um2, 59.4%      15,387 um2, 59.2%
static IR drop (estimate)          2.96%                  3.17% VDD, 3.18% VSS
port register skew at SS           34.5 ps                48.1 ps
power on the workload at TT        118.8 mW               119.1 mW (estimate)
longest slice, first pixel         32,291, 25 cycles      31,190, 25 cycles
coverage, mutants                  99.1% / 98.4%, 90% /   99.5% / 98.8%, 90% /
                                   95%                    95%
=================================  =====================  =====================

The own checks: the four-state reset check, scan shift through all 8
chains, Vt mix (SLVT 0.6%, LVT 4.8%, RVT 94.7%), utilization and the
floorplan check pass. The clock report misses the project's own budget by
more than release 1.0 did: a register 95.2 ps from the mean arrival at SS
(81.5 at TT, 74.0 at FF) against 44.4, the latest a lane-0 crossbar
register at 503.2 ps against a mean of 408.0.

Diagnosis and fix
-----------------

The floorplan sized the die from the synthesized area, as it had done
since the first run, and the repaired netlist is 24.5 um2 larger, so the
die grew by 7 sites and one row. That fails the locked die area goal,
which holds the outline frozen at RTL freeze. It also moved the east M7
edge pair of the grid (215.040 to 216.672 um against 214.851 to 216.483)
and the staging SRAMs beside it, where the drop was already at 2.96% in
release 1.0 with 0.04% of margin. The floorplan now keeps the frozen
outline (``flow/floorplan.tcl``, commit 975f9ed), which gives release
1.0's die and grid again.

The port register skew follows the clock tree's placement of the port
registers' leaves, which the flow does not steer. Release 1.0 passed with
34.5 ps; run 18 has 8 registers over. It is judged again on the rebuilt
layout, and steering the port registers' leaves is the fix if it still
misses.

``runs/signoff.csv`` keeps release 1.0's record, since run 18 did not pass.

Not run
-------

The leakage report, the views' failure tests and ``signoff run
--release`` on run 18's build. Run 19 (the same RTL with the frozen
outline, commit 975f9ed) was started from run 18's synthesis at 10:17. Its
floorplan gave the frozen die (219.942 x 146.610 um, 52.1%) and the grid's
east M7 edge pair at 214.851 to 216.483 um. At global route it read
-2.2 ps of setup and +5.0 ps of hold on the router's estimate (run 18:
-76.5 and -0.7), and it was in detailed routing when the session's time ran
out; none of its later stages, and no
sign-off of it, ran. Sign-off's drop on its clock tree database could not
be read (the netlist that sign-off writes from an unrouted database
stopped Yosys on a tie net, ``wmask_tie_0``), so the drop on the frozen
outline is not known.
