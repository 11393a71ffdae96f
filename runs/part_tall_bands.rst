=====================================
Run part-4: waveform bands by content
=====================================

1 Run
=====

The floorplan of run part-2 with the band heights of run part-3: 75 um below
each line table, 170 um below waveform copy 0, and the rest of the column
below waveform copy 1. No regions. Run by ``make part_place part_cts
part_route_probe``, then ``make part_timing`` at 3_place and 4_cts.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          119030         59996           50.40%             0 /  1 / 395
   Metal3          200526        104528           52.13%             3 /  0 / 154
   Metal4          292407         50511           17.27%             1 /  1 / 1091
   Metal5          338143         70574           20.87%             3 /  0 / 192
   Total           950106        285609           30.06%             7 /  2 / 1832

2 Findings
==========

The overflow fell by 38% and moved. It now lies in vertical stripes across
line tables 1 and 2 and at the east ends of the line-table bands (see the
congestion picture in the run table). The 75 um line-table bands are full, so
their logic spills into the neighbouring bands and crosses the macros.

The worst setup path after the tree starts at ``test_mode``, runs through the
partition's reset bypass (``u_reset_sync``) into the enable of an element clock
gate, and misses by 1.317 ns. The flow constraints give ``test_mode`` an input
delay of 4.4 ns after the mean clock arrival, as if it were a bus signal, so
the path has 1.0 ns left. Its last stage is a ``sg13g2_nand4_1`` with a 1.46 ns
output slew driving the gate's enable from afar. Paths launched by registers
meet timing by 0.01 ns, the worst being loop engine 3's ``stage_a_tag``, which
selects between the two elements' states through six buffer stages.

3 Figures
=========

The figures of runs part-2 and part-4 are compared below.

=====================  ==========  ==========
Figure                 part-2      part-4
=====================  ==========  ==========
Placed WNS (ns)        -0.178      -0.060
Placed TNS (ns)        -4.02       -0.48
Tree WNS (ns)          -0.380      -1.317
Hold buffers           2,403       2,340
Overflow               2,940       1,832
=====================  ==========  ==========

4 Next
======

Overflow must reach zero before the outline joins the limits. Candidates, none
tried yet: line-table bands of 100 um with the waveform bands kept as they
are, which needs about 75 um more height than the core has; fences once the
band logic forms modules of its own; and global-route blockage over the SRAMs
on Metal2 to Metal4, so that the router uses the bands instead of the gaps.
