========================================
Run part-10: west channel, zero overflow
========================================

1 Run
=====

The floorplan of run part-9 with the line-table column moved 40 um east of
the west core edge. The channel carries the vertical wires from the shared
band past tables 1 and 2. The macros were placed as follows:

.. code-block:: text

   Macro u_line_loader/g_table\[0\].u_sram/u_macro          at (   44.64,  1194.48) R0
   Macro u_line_loader/g_table\[1\].u_sram/u_macro          at (   44.64,   952.56) MX
   Macro u_line_loader/g_table\[2\].u_sram/u_macro          at (   44.64,   824.04) R0
   Macro u_datapath/g_port\[0\].u_port/u_sram/u_macro       at (    4.80,     3.78) MX
   Macro u_datapath/g_port\[1\].u_port/u_sram/u_macro       at (  910.56,     3.78) MX

Run by ``make part_cts``, ``make part_route_probe`` and ``make part_timing``
at 3_place and 4_cts, with 8 threads. This run is the floorplan proof of the
design review (R7): one placed and globally routed partition with zero
overflow.

2 Results
=========

The global route of the clock-tree stage left no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          163099         66000           40.47%             0 /  0 /  0
   Metal3          275103         98009           35.63%             0 /  0 /  0
   Metal4          399632         40834           10.22%             0 /  0 /  0
   Metal5          465012         40173            8.64%             0 /  0 /  0
   Total          1302846        245016           18.81%             0 /  0 /  0

The router writes no congestion report without overflow, so the congestion
map has no marked cell and only the layout picture is kept
(``runs/txbf_part_layout.png``). Timing after the tree is met at both corners.
The worst setup path is the loop engine's state update:

.. code-block:: text

   u_datapath/g_engine[0].u_loop_engine/g_state[0].element_state[25]$_DFF_P_/D    8.30    8.21    0.08 (MET)

Repair after the tree found 1,261 endpoints with hold misses, nearly all at
SRAM data and mask inputs, and inserted 2,263 hold buffers. The SRAM clock
lead of the plan (section 6.2) was not yet built in this run.

3 Figures
=========

=====================  ==========  ==========  ==========
Figure                 part-8      part-9      part-10
=====================  ==========  ==========  ==========
Placed WNS slow (ns)   +0.157      --          +0.413
Tree WNS slow (ns)     +0.073      +0.062      +0.084
Tree hold fast (ns)    +0.057      +0.053      +0.059
Hold buffers           2,319       2,306       2,263
Utilization, tree      50%         50%         50%
Overflow               2,831       128         0
=====================  ==========  ==========  ==========

4 Not run
=========

Global route with the flow's repair, detailed routing and every later stage.
Spare cells and decap were not in this run.
