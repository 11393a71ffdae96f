===========================
Run part-2: comb as planned
===========================

1 Run
=====

The five SRAMs stand in one column against the west edge, unrotated, line
tables above waveform copies, each with a band of 100 um below its pin edge.
Hard keep-outs are two rows below each macro, one row above and 10 um east,
with a soft band of 10 um below the keep-out. The run went through placement,
clock tree synthesis and a global route that tolerates overflow (``make
part_place part_cts part_route_probe``).

Placement met the slow-corner target of -0.37 ns. The tree stage repaired hold
with 2,403 buffers, most of them on the SRAM data and mask inputs, and left
setup at -0.380 ns on the element clock-gate enables. The flow's own global
route was stopped after about 20 minutes of extra iterations. The probe gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          119041         62019           52.10%             1 /  2 / 936
   Metal3          200582        106711           53.20%             4 /  0 / 217
   Metal4          292407         53781           18.39%             1 /  2 / 1542
   Metal5          338323         75731           22.38%             4 /  1 / 245
   Total           950353        298242           31.38%            10 /  5 / 2940

2 Cause
=======

Usage is 31% on average, so the overflow is local. Most of it is vertical and
lies over the SRAMs, whose Metal2 to Metal4 obstructions leave narrow gaps that
the router counts as capacity. Counting placed cells per band shows why: global
placement does not see the macros, so band logic ended up beyond another macro.
The band below line table 2 held 777 cells of elements 0 and 1, whose word
buffers read waveform copy 0 across that macro, and the band below line table 1
held 853 cells of loop engine 0. The waveform bands are also too small for
their content: the port, wrapper and collar and the twelve word buffers of four
elements are about 1,050 flops, some 87,000 um2, against 70,000 um2 of band.

3 Fix
=====

Keep each macro's own logic in its band with regions, and size the waveform
bands for their content (runs part-3 and part-4).

=====================  ==============  =================
Figure                 Placed          After the tree
=====================  ==============  =================
Setup WNS (ns)         -0.178          -0.380
Setup TNS (ns)         -4.02           --
Hold WNS (ns)          -0.699 ideal    +0.060
Hold buffers           --              2,403
Overflow               --              2,940
=====================  ==============  =================
