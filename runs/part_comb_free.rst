======================================
Run part-8: comb on the larger outline
======================================

1 Run
=====

The comb of run part-4 (five macros in one column against the west edge, each
with a band below its pin edge) on the 1,700.16 x 1,319.22 um outline, with
bands of 100 um below each line table and 205 um below the first waveform
copy. No logic was held in a band, since the held bands of runs part-5 to
part-7 cost up to 8 ns of placed slack. The flow constraints give
``scan_en`` the whole clock period, because it only moves in the shift mode
at the tester's period, and its 135 MHz budget had made repair size the
enable tree for a target that no mode has. Run by ``make part_cts`` and
``make part_route_probe`` at commit 8417eff with these two changes.

2 Results
=========

Timing closed at both corners after the tree. The global route still
overflowed, in the same pattern as run part-4 and more:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          163237         62676           38.40%             1 /  2 / 325
   Metal3          274605        109634           39.92%             5 /  1 / 312
   Metal4          400616         53132           13.26%             1 /  2 / 1935
   Metal5          464056         76873           16.57%             7 /  1 / 259
   Total          1302514        302315           23.21%            14 /  6 / 2831

Logic of one band connects to logic of the next, and every such net must
cross a macro or detour to its east end, where all the bands' nets meet. More
room in the bands did not change that.

3 Figures
=========

=====================  ==========
Figure                 part-8
=====================  ==========
Placed WNS (ns)        +0.157
Tree WNS slow (ns)     +0.073
Tree hold fast (ns)    +0.057
Hold buffers           2,319
Utilization, tree      50%
Overflow               2,831
=====================  ==========

The comb was dropped for the floorplan of run part-9.
