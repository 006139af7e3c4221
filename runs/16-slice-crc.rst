Run 16: the slice signature ECO with run 15's fixes, stopped at routing
=======================================================================

Run 16 repeats run 15 from the same release 1.0 database with the three
fixes that run 15 called for: leaf clock buffers placed after legalization
for groups of up to eight flops within 20 um, held nets within a spacing of
a new cell's own M1 or M2 cleared as well, and new loads of an input port
moved onto the port's buffer. It was built in a clone of commit 6f54f9d and
read at sign-off's routing check on the routed ECO. The machine was replaced
while the repair round's final stage ran, so nothing after the repair round
was read and no sign-off of the whole database was made.

Netlist stage and routing
-------------------------

=====================================  ==============  ==============
figure                                 run 15          run 16
=====================================  ==============  ==============
cells added                            1,562           1,577
of them leaf clock buffers             6               21
cells removed, existing cells moved    0, 0            0, 0
nets changed by the netlist stage      1,801           1,898
held nets cleared by the netlist stage 31              99
floorplan and scan check               pass            pass
=====================================  ==============  ==============

Of run 16's 99 cleared nets, 47 stood in a new pin's way and 73 came within
a spacing of a new cell's own metal (some did both). The routing rounds then
went as follows.

=====  ===========  ==========================  ===============
round  nets routed  left after 10 passes        held nets cleared
=====  ===========  ==========================  ===============
1      1,898        122                         104
2      2,002        3                           2
3      2,004        0                           none
=====  ===========  ==========================  ===============

The release's ECO check found the 97,170 untouched nets' wires unchanged.
At SS the Vt recovery left setup at +5.60 ps. Hold read -51.93 ps, on the
new flops' scan links, and the repair round mended it on the estimate
(+5.5 ps) with 18 cells on 33 nets, with no clock slew miss and no flop
moved onto another leaf.

Sign-off's routing check
------------------------

``signoff run --only routing`` on the routed ECO (before the repair round)
failed with six M2 shorts, every one between a held net and a changed net,
at places where the router's own report of round 3 was clean:

.. code-block:: text

   Short  _001215_ / slice_crc_net_021606      at (195.030, 47.943) on M2
   Short  _001215_ / slice_crc_net_slice_crc_13 at (195.198, 47.943) on M2
   Short  _008372_ / net13362                  on M2
   Short  _041246_ / net13356                  on V2
   Short  _010578_ / net13343                  on M2
   Short  net10482 / net13364                  on M2

The held nets go to the router as special wiring and the changed nets as
ordinary nets. Sign-off's check runs the router's checker afresh on the
merged database, with every net ordinary, and there these wires and vias
meet held metal that the routing session passed. Both reports come from
the same checker, so we now run it in the flow: each round that the router
calls clean is merged and checked again by ``drt::check_drc`` over the
box of the changed nets (``flow/slice_crc_verify.tcl``). Its markers between
a held net and a changed net or a new cell clear that held net for the next
round, as the router's own markers do. Markers among held nets alone, such
as false ones at the checker's tile edges, are counted and left. Up to six
rounds are allowed.

Not run
-------

The repair round's final database, the GDS, the views, sign-off on the
whole database and the own checks were not reached. Nets rerouted stood at
2,004 before the repair round, over the ECO's goal of 2,000.
