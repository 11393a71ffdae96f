============================================
Run part-11e: repair on the routed partition
============================================

1 Run
=====

The ECO stage (``make part_eco``, ``flow/common/eco.tcl``) on the routed
database of run part-11, with that run's extraction for both corners, then
the flow's filler, density fill, report and GDS steps as the variant
``eco``. Density fill (Metal1 to TopMetal1) was added afterwards on the same
variant by the fill step alone, since the first pass of this stage ran before
the partition's fill rules existed. ``signoff run signoff/txbf_part.toml
--record`` then judged the variant.

2 Repair
========

The ECO buffered 80 ports whose nets met logic directly, repaired 41
capacitance, 20 fanout and one slew miss with 45 buffers, inserted 29 hold
buffers and routed 295 nets again. One antenna round (13 diodes) left no
violation. Density fill added 177,807 shapes.

.. code-block:: text

   ECO before  setup    0.459  hold   -0.038  capacitance misses   14  slew misses    0
   [INFO FLW-1100] ECO: 80 port buffers
   [INFO RSZ-0038] Inserted 45 buffers in 60 nets.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   [INFO FLW-1101] ECO: 295 nets routed again
   [INFO FIN-0004] Total fills: 177807.

The first pass of the stage placed fill in its own session and stopped with
overlaps (DPL-0033), because the placer's grid predated the new decap. Fill
is now left to the flow's filler step.

3 Results
=========

Sign-off now passes slack in every mode and corner, and the port buffers.
Fourteen pins at the slow corner stay over their capacitance limit, such as
these two:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst fanout14174/X 384.9 fF (at most 300), u_line_loader/place11593/X 351.8 fF (at most 300)

Repair had met them on its estimate of the new wires, so the ECO now also
makes each remaining buffer over its limit four times larger (run part-12e).

The figures of runs part-11 and part-11e are compared below (sign-off, slow
corner for setup and capacitance, fast corner for hold).

=========================  ==========  ==========
Figure                     part-11     part-11e
=========================  ==========  ==========
Setup slack (ns)           +0.270      +0.334
Hold slack (ns)            -0.039      +0.007
Capacitance misses         24          14
Ports without a buffer     11          0
Metal2 global density      12.7%       under 35%
=========================  ==========  ==========

Sign-off of run part-11e passed 25 groups and failed ir (1.254%, the west
channel as in run part-11), electrical (the capacitance misses above) and
drc. Among the DRC rules only density fails: the fill of the platform's rules
leaves Metal2 to Metal5 under their 35% global density and some 800 um
windows of Metal2 and Metal3 under 25%, and the partition has no TopMetal2
(TM2.c), which is the top's layer over it. Every other rule of the deck
passed. LVS, antennas, routing, slack in every mode and corner, crossings,
equivalence and the gate-level bench passed. DRC took 58 minutes.
