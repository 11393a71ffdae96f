==========================================================
Run part-9: line tables in a column, waveform copies south
==========================================================

1 Run
=====

A floorplan in which no band lies between the pin edges of two different
groups. Line tables 0 and 1 face each other across a shared band of 121 um at
the north-west corner, table 2 backs onto table 1 with its pins to the south,
and the two waveform copies lie along the south edge (MX) with their pins
facing the elements. The code pins sit in element order in the 121 um gap
between the waveform copies. The column stood flush with the west core edge.
Run by ``make part_cts`` and ``make part_route_probe``.

The first try of this floorplan placed the MX macros wrongly, since
``place_inst -origin`` takes the master's origin, which MX moves to the north
edge. The two waveform copies then lay below the die and pdngen built nothing
over them:

.. code-block:: text

   [WARNING PDN-0232] The grid "sram - u_datapath/g_port\[0\].u_port/u_sram/u_macro" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

The floorplan script now gives MX macros their north edge as origin.

2 Results
=========

Timing closed at both corners after the tree, and the overflow fell from
2,831 to 128:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          163201         63083           38.65%             0 /  0 /  0
   Metal3          274715         99005           36.04%             0 /  0 /  0
   Metal4          399638         41943           10.50%             0 /  1 / 128
   Metal5          463987         43736            9.43%             0 /  0 /  0
   Total          1301541        247767           19.04%             0 /  1 / 128

The rest lies in three vertical stripes across tables 1 and 2 near their west
end. An odb query found 157 nets between the shared band and the core south
of table 2 (line write data, BIST address and the loaded delays
``load_delay``, whose register the placer put in the shared band). Nets near
the west end would have to detour 700 um east.

3 Figures
=========

=====================  ==========  ==========
Figure                 part-8      part-9
=====================  ==========  ==========
Tree WNS slow (ns)     +0.073      +0.062
Tree hold fast (ns)    +0.057      +0.053
Hold buffers           2,319       2,306
Utilization, tree      50%         50%
Overflow               2,831       128
=====================  ==========  ==========

The next run moves the column 40 um east, so that a channel along the west
core edge carries those nets (run part-10).
