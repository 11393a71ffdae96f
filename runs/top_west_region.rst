===================================================
Probe top-19p and run top-19: the top's west region
===================================================

1 Cause
=======

The first outline sized the top's own logic region at 350 um from the estimate
of 216,000 um2 of cells. The top of run top-18e2 has 98,386 um2 of cells, the
band repeaters, the output stage and the port diodes included, and its logic
region held 67,576 um2 of them, 12.5% of the region. The layout picture showed
the region's south half empty. The limits now hold the top's die area to at
most 10,200,000 um2.

2 Outline
=========

The region now runs from the core's west edge to the first partition's
keep-out, 145.5 um (``top_logic_width`` = 119.52 um in
``flow/hull_txbf/floorplan.tcl`` ahead of the first channel). All of the top's
cells would fill it to 47% over the core's height. The die is 7,070.40 x
1,440.18 um (10,182,649 um2), and the five taps of each rail moved to the
centres of the five sections of the shorter strip (x = 707.0, 2,121.1,
3,535.2, 4,949.3 and 6,363.4 um). Channels, bands and pin sides are
unchanged. The 111 pins of the top's own ports stand 0.96 or 1.44 um apart,
against about 3 um before.

3 Probe top-19p
===============

Probe top-19p ran the top's flow on the new outline to global route, on the
partition views of run part-14e, in a work folder of its own. Its first two
attempts stopped.

.. code-block:: text

   [ERROR FLW-1042] 1 flops are still over 120 um from a spare group, the first u_sequencer/seq_fire$_DFF_PN0_ at (337.6, 768.5) um, the last group at (56.7, 701.2) um
   [ERROR FLW-1062] 14 registers outside the logic region, a branch drives 8

Global placement had left the fire flop 180 um inside ``u_part0``, where no
spare group can stand, and the legalizer moves it out of the block anyway.
The spare script now counts a flop over a hardened block at the nearest point
of the block's edge (``flow/common/spares.tcl``). No flop of the partition
stands over an SRAM at that step, so the partition's spares are unchanged.

The core reset synchronizer stood 1,100 um east of the region, pulled between
the ``rst_n`` port buffer in the middle of the north band and the region's
registers, and five register bits of the configuration master were legalized
into the band just east of the region. The edge hook now holds the
synchronizer's 13 cells in the region's north-east corner during global
placement (``flow/hull_txbf/edges.tcl``), and the trunk script counts
registers up to 60 um east of the first partition's edge as the region's
(``flow/hull_txbf/trunk.tcl``).

.. code-block:: text

   [INFO FLW-1084] Core reset synchronizer: 13 cells in the region's north-east corner
   [INFO FLW-1043] Spares: 7 groups (0 extra for blocked sites), 84 cells, farthest flop 102.6 um from a group
   [INFO FLW-1063] Clock edge branch: 2 registers on clock_edge
   Total           888358        122834           13.83%             0 /  0 /  0

At global route the probe had no overflow and met timing with the routing
estimate (``make top_timing`` at ``5_1_grt``).

=============================  ==============  ==============
Figure                         slow            fast
=============================  ==============  ==============
Setup slack                    +0.164 ns       +2.873 ns
Hold slack                     +0.228 ns       +0.060 ns
=============================  ==============  ==============

4 Run top-19
============

``make signoff`` from a clean checkout built the top on the new outline, on
the views of run part-15e. The tree balanced the branches as before.

.. code-block:: text

   [INFO FLW-1072] Latest branch 2.991 ns
   [INFO FLW-1073] Branch u_part0  3.050 ns
   [INFO FLW-1073] Branch logic    2.979 ns
   [INFO FLW-1074] Clock delay cells: 29

The top was then routed again from that tree stage with more antenna diodes
(run top-20, ``runs/peak_load.rst``). Run top-20e passed sign-off, its
floorplan check and flat timing.

.. code-block:: text

   SIGNOFF PASS hull_txbf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   7 spare groups of 84 cells, farthest of 589 flops 99.8 um from a group
   check_floorplan: 8 passed, 0 failed, 0 open or not judged

=================================  ==============  ==============
Figure                             top-18e2        top-20e
=================================  ==============  ==============
Die                                7,300.8 um      7,070.4 um
Die area                           10,514,466 um2  10,182,649 um2
Logic region width                 376 um          145.5 um
Top cells in the logic region      12.5%           32.1%
Setup slack, every mode            +0.784 ns       +0.614 ns
Hold slack, every mode             +0.113 ns       +0.088 ns
Wire length                        875,608 um      885,100 um
Farthest flop from a spare group   104.2 um        99.8 um
=================================  ==============  ==============

The logic region holds 66,979 um2 of top-20e's cells, 32.1% of its area. The
rest of the top's cells stand in the bands and the channels.
