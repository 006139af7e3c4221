Run 14: release 1.0 rebuilt, and the slice signature ECO on it
==============================================================

Run 14 is the first run of release 1.1's ECO. It starts from release 1.0's
final database as make builds it from committed files, on a machine of the
slower kind (like run 12's), with an empty ``build/``.

Release 1.0 again
-----------------

``make -j2 gds views`` at commit be13702's flow files (the ECO's files that
landed beside it change no rule that release 1.0 reads) rebuilt release 1.0
from synthesis in 4 h 40 min (21:25 to 02:05): synthesis, floorplan and
placement 20 min, clock tree to clock slew stage 19 min, global routing and
repair 44 min, detailed routing 2 h 23 min on 12 threads, extraction, ECO,
recovery and leakage stages 42 min, final, GDS and views 12 min. Every figure
that the flow prints came out as in runs 12 and 13:

=====================================  =================================
figure                                 run 14
=====================================  =================================
synthesis                              93,843 cells, 13,256.9 um2
timing ECO                             17 cells, 34 nets, hold -0.2 to
                                       +3.0 ps on its estimate, 97,562
                                       untouched wires unchanged
setup and hold recovery                setup +5.59 ps, hold +3.02 ps
final database                         15,379.0 um2 of cells (59.4%),
                                       hold +4.4 ps at FF
hand-off views                         read back: models within 7.5 ps
                                       (SS) and 7.9 ps (FF)
=====================================  =================================

Sign-off was not run on this build of release 1.0, since runs 12 and 13
passed on the same files.

Patched synthesis
-----------------

``make eco-synth`` synthesized the RTL patch with the release's settings:
94,977 cells and 13,440.4 um2 (release 1.0: 93,843 and 13,256.9). The
mapper rebuilds the whole netlist, so the cell counts of unrelated kinds
moved too (MAJx2 +279, AO21x1 +102); XNOR2x2 and XOR2x2 grew by 2,047.

Netlist stage
-------------

``make slice-crc-netlist`` compared the two synthesized netlists, found 96
new registers and 8 changed ones (u_ring_node.out_q), all on the reviewed
list, and copied their cones into a copy of the final database in 4 min:

.. code-block:: text

   group        new  changed  cone cells
   signature     32        0        1216
   snapshot      32        0         106
   crossing      32        0          43
   read           0        8        1161

   cells added              2628: 96 flops, 6 leaf clock buffers, 0 ties, 2526 gates
   cells removed            640 dead gates, 159772 fill and decap cells
   existing cells moved     0
   nets changed             4055 (640 removed, 0 unwired by the global route)
   legalization moves       largest 43.83 um (slice_crc_gate_127443), mean 8.48 um
   utilization              59.4% before, 60.3% after (15379.0 and 15646.5 um2 of cells)
   scan chains              2452 2452 2452 2452 2453 2453 2453 833
   register clocks changed  0 of 18005 clock pins of registers, gates and macros
   CRC cells east of band   0 of 1248, limit x = 207.408 um
   check_floorplan: PASS

The six leaf buffers hang on the input nets of existing leaves of the
writer's gate (two), of the free clk tree (two, for the snapshot) and of
u_status_cdc's gate (two), each 1 to 5 um from the new flops.

The read-back group is the surprise. The patched synthesis builds the ring
node's read multiplexer anew, so its whole cone of 1,161 cells is copied and
640 cells of the old one are swept, where the plan counted about 100 cells.
That puts cells added (2,628) and nets changed (4,055) over the ECO's goals
of 1,700 and 2,000, and leaves 640 removed cells that [frozen] placement
would count. The fix is to cut each copied cone where it reaches a net that
already carries the same function in the database, so that only the logic
of the four new addresses is added. The netlist stage already simulates both
netlists on 65,536 random patterns, so the same signatures can find those
nets, and sign-off's equivalence check proves the result. It is not done
yet, and the three items stand in ``signoff/pending``.

Drop on the placed ECO
----------------------

``signoff run signoff/moonfish_lsr-slice_crc.toml --only ir`` on a copy of
the placed ECO (before its fill went back) took 17 minutes and passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1047 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9

The worst drop reads 2.94% (20.59 mV), against 2.96% for release 1.0's
routed database. The placed ECO has no routed wires, so its switching power
and with it the drop are lower than they will be once routed; the figure
shows that the new cells west of the last band did not push the east edge
over the limit, and the drop of the routed ECO is sign-off's to judge. Like
every drop figure of this block it rests on the register files'
typical-only views and is an estimate.

Routing of the changed nets
---------------------------

The first routing of the stage's output (commit a8bf9ec) did not converge:
shorts on M2 stayed between the new cells' pins and fixed wires of other
nets that crossed them, and later between new pins and clock leaf wires (4
shorts after 13 passes, stopped at 51 minutes; in this build folder 231
violations at its first pass, stopped). The stage now destroys the wires of
existing nets that cross a new pin on M1 or M2, so that they are routed with
the changed nets, leaves clock nets out of that (clearing them moved 2,958
registers' clock wires, which the stage's check caught), and keeps new cells
off the clock nets' M1 and M2 wires while they are legalized. With that,
in a build folder of its own from the same final database and netlists, the
release's ECO sessions routed cleanly:

.. code-block:: text

   flow: eco_region_1 0.0 0.0 219.942 146.61 um, 6822 nets
   flow: route_violations_1 0
   flow: eco_untouched_nets 92762
   flow: eco_untouched_nets_differing 0
   flow: eco_changed_nets 7462
   flow: eco_changed_nets_unrouted 0
   flow: eco_cells_moved 0

The router took 40 min 24 s on 8 threads (8 passes, 18 GB). Nets changed
rose to 7,462 (3,409 existing nets rerouted because their wires crossed new
pins), and legalization moves to 49.0 um at most and 11.0 um on average.
The stage's failure tests (``make test-slice-crc``: a register list without
the read registers, an existing flop moved onto a new leaf, a CRC gate east
of the band) fail as they must on that output.

Not run yet
-----------

Extraction, the repair rounds, the leakage stage, the final database,
views, sign-off and own checks of release 1.1, and the floorplan check on
the routed ECO.
