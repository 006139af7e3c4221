Run 17: release 1.0 rebuilt, the slice signature ECO to its round check
=======================================================================

Run 17 started on a replaced machine with an empty ``build/``. It rebuilt
release 1.0 from commit 3babf73 with ``make -j2 gds views`` and then ran the
ECO's netlist stage and routing rounds with the round check of run 16's
fix (``flow/slice_crc_verify.tcl``).

Release 1.0 again
-----------------

=================================  ==========================================
stage                              time
=================================  ==========================================
synthesis to the clock slew stage  11:47 to 12:28
global route, antennas, fill       32 min
detailed routing (12 threads)      1 h 52 min (peak 37.6 GB)
ECO, recovery, leakage, final      15:00 to 15:38
views and GDS                      15:38 to 15:46
=================================  ==========================================

The flow's own figures are those of runs 12 to 14 (setup +5.5 ps at the
final stage's SS estimate, hold +4.4 ps at FF, utilization 59.4%). Sign-off
was not run on this release 1.0 build. CI (``.ci/run`` on a clean clone of
3babf73, empty home folder) passed in 19.7 min on this machine.

ECO netlist stage and routing
-----------------------------

The netlist stage gave run 16's figures to the net: 1,577 cells added, none
removed or moved, 1,898 nets changed (99 held nets cleared), no existing
register's clock wire changed, no CRC cell east of the last band, chains of
2,452 or 2,453 and 833, floorplan check PASS. ``make test-slice-crc``
failed each of its bad inputs as it must.

=====  ===========  ==========================  ===============  ======
round  nets routed  left after 10 passes        held nets        time
                                                cleared
=====  ===========  ==========================  ===============  ======
1      1,898        122                         104              28 min
2      2,002        3                           2                21 min
3      2,004        0                           (round check)    19 min
=====  ===========  ==========================  ===============  ======

The round check then ran out of memory:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     850265
   Killed
   Out of memory: Killed process 5446 (openroad.bin) total-vm:49636016kB,
   anon-rss:48929856kB

The merged database still held every net's routing guides, which the
checker loads with the wires, and sign-off's routing check reads a final
database without them. The check now clears them first, but a second
attempt by hand, over the same box (0.16 to 219.78 um by 0 to 146.45 um,
nearly the whole die, since the W data nets run from the east edge to the
CRC), still grew to 46 GB and was stopped. The checker must run on
smaller boxes, for example tiles of the changed nets' boxes, and that is
the next step.
Sign-off's drop on the placed ECO (``make eco-ir-placed``) stopped at its
first attempt because the patched bench was missing from a clean build
(the drop needs the workload), and the make rules now build the patched
copy first. Its second attempt passed: 2.94% (20.58 mV) against 3%, on the
placed ECO without the new wires and with the register files'
typical-only views, so an estimate (780 s).

Not run
-------

The round check on smaller boxes, any further
round, the repair round, the final database, views, sign-off and the own
checks of release 1.1. The session's time ran out before them.
