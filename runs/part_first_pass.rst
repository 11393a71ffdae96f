===================================
Run part-11: first routed partition
===================================

1 Run
=====

The floorplan of run part-10 with every step of the flow: the SRAM clock
branch with its lead, spare-cell groups after global placement, decap before
detailed routing, fill, density fill and the merged GDS. Run by ``make
part_final`` with 8 threads, then ``signoff run signoff/txbf_part.toml`` on
the base variant. Global placement took 5.0 minutes, the tree 2.5, global
route with repair and antenna rounds 5.5 and detailed routing 63.

2 Flow
======

The SRAM clock branch set the lead to 0.97 ns at the slow corner, against a
hold requirement of 1.00 ns, and the repair after the tree inserted 284 hold
buffers (2,263 in run part-10). Spares came in 70 groups of 12 cells, with
no flop farther than 113.2 um from one. Decap took 60.0% of the free row
area (622,784 um2 in 51,519 cells).

.. code-block:: text

   [INFO FLW-0968] SRAM lead chosen 0.970 ns in the window 0.50 to 1.00 ns
   [INFO FLW-0953] Spares: 70 groups (0 extra for blocked sites), 840 cells, farthest flop 113.2 um from a group
   [INFO FLW-0961] Decap: 622784 um2 in 51519 cells, fill left 415189 um2, decap share 60.0%

Global route had zero overflow again. Detailed routing went from 7,244
violations to none in four iterations, and two rounds of antenna repair after
it (30 and 19 diodes) each routed to none again.

3 Sign-off
==========

``signoff`` passed lock, design, size, structure, placement, antenna, bench,
equiv, parasitics, crossings, corners, coverage, grid, exceptions,
constrained, clocks, sdc, macros, gatesim, mutants, rtl, power, lvs and
routing. It failed three groups:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_line_loader/g_table[1].u_sram/u_macro/A_DOUT[49] 120.4 fF (at most 64), u_line_loader/place11593/X 351.6 fF (at most 300)
   fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2], scan_in[3], scan_in[7], scan_out[1] and 6 more
   fail hold/shift/fast_1p32V_m40C: -0.038919 ns (at least 0), scan_in[2] to u_line_loader/g_table[0].u_sram/write_mask_q[37]$_DFF_P_/SCD; 2 of 11454 endpoints miss, by 0.05554 ns in all
   fail drop/VDD: 1.2538 % (at most 0.8), 13.5 mV at clkbuf_7_47_0_clk_regs (28.56, 885.027)

Every point over the drop limit (556 of 133,760) lies in the 40 um west
channel beside tables 1 and 2. Its rows end at the column, and the first VDD
strap runs over the macros, so their VDD arrives along the rails from afar.
The capacitance misses are long nets of the line loader and the SRAM outputs
of table 1, which the repair before routing had met on its estimates. The
scan ports were stitched after the flow buffered its ports. The hold miss is
at such a port.

4 Fixes
=======

The fixes that follow are each in the flow now.

* An ECO stage on the routed database (``make part_eco``,
  ``flow/common/eco.tcl``) buffers ports that meet logic, repairs
  capacitance and slew with a 20% margin and hold with 0.03 ns on the
  extraction, and routes the changed nets again (run part-11e).
* The partition grid has a VDD strap over the west channel, and the repair
  before routing aims 20% inside the capacitance and slew limits (run
  part-12).

5 Figures
=========

The flow's own extraction gave these slacks, and sign-off the second column.

=====================  ==========  ==========
Figure                 flow        signoff
=====================  ==========  ==========
Setup, slow (ns)       +0.448      +0.270
Hold, fast (ns)        -0.032      -0.039
Routing violations     0           --
Antenna violations     0           pass
Static drop, VDD       --          1.25%
Utilization            51%         --
=====================  ==========  ==========
