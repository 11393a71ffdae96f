===============================================================
Runs top-10 to top-13: clock trunk, antennas and detailed route
===============================================================

1 Runs
======

Runs top-10 to top-13 start from the placement of run top-10
(``top_placed.rst``) on the partition views written at the tree stage of run
part-10. Those views are estimates, since the partition is not yet routed.
Each run went through the flow's stages for the top (``place``, ``cts``,
``5_1_grt``, ``route``) and was timed by ``scripts/timing_report.tcl``, one
corner a session. That script times a routed stage with global-route
estimates, so the routed database was timed in a separate session with
parasitics from OpenRCX and the platform's extraction rules, written to
SPEF and read back. The scripts as they stand were run once more from the
repair after placement through detailed routing and gave run top-12's
figures exactly.

The runs differ as listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
   * - top-10
     - Clock trunk and partition taps (``flow/hull_txbf/trunk.tcl``) and
       branch balancing (``clock.tcl``) replace the tree builder's own tree.
   * - top-11
     - Every pin is held to a 0.5 ns transition in the repair after
       placement (``repair.tcl``). Antenna diodes at the partition boundary
       before global routing (``antennas.tcl``). Global and detailed route.
   * - top-12
     - The branches are balanced with Metal5 clock wire instead of the
       platform's clock wire estimate.
   * - top-13
     - The repair after the tree also uses Metal5 clock wire. Dropped, and
       run top-12 repeated with the same figures.

2 Clock structure
=================

Each partition adds 1.97 ns of its own insertion delay behind its clock pin
(1.08 ns at the fast corner), so the top's registers must see the clock
about 2 ns after the partition pins. The stock tree builder in the earlier
attempt put the four partition pins on a macro tree and every register of
the top on one H-tree that stretched 3.8 mm from the logic region to the
pulser strobe register. Its registers then spread from 2.24 to 4.90 ns.

The tree is now built in three parts. A root buffer at the clock pin drives
a run of sg13g2_buf_16 west and one east along the top row of the north
band, at most 450 um apart. Each partition's clock pin has a tap buffer of
its own on that run. The west run ends over the logic region and drops to
the middle of its 398 registers, where the tree builder builds the local
tree (``-clk_nets``, 8 sinks a leaf, depth 4 to 5). A third run goes down
the channel between u_part1 and u_part2 to the strobe register in the south
band. The pclk and tck trees are left to the tree builder.

u_part3's pin is 2.74 mm from the root and sets the latency. After the local
tree exists, ``clock.tcl`` delays every other branch at its first buffer
until it matches the latest branch at the slow corner, with delay cells of
about 0.6 ns and small buffers of about 0.13 ns (23 cells in run top-12).

.. code-block:: text

   [INFO FLW-0972] Latest branch 3.157 ns
   [INFO FLW-0973] Branch u_part0  3.201 ns
   [INFO FLW-0973] Branch u_part1  3.078 ns
   [INFO FLW-0973] Branch u_part2  3.107 ns
   [INFO FLW-0973] Branch u_part3  3.150 ns
   [INFO FLW-0973] Branch logic    3.084 ns
   [INFO FLW-0973] Branch edge     3.167 ns

3 Diagnosis
===========

In run top-10 the tree was balanced within 0.19 ns, but the timing repair
after it removed two repeaters on ``scan_en``. A buf_16 then drove 2.8 mm
into u_part3, with a slew that the partition's scalar view does not charge:

.. code-block:: text

     2    0.485    0.073    0.185    5.100 ^ max_length959/X (sg13g2_buf_16)
                   2.040    1.076    6.176 ^ u_part3/scan_en (txbf_part)

Run top-11 holds every pin to 0.5 ns from the repair after placement on,
which added 220 buffers there and left the post-tree slack positive.

Run top-11 was balanced on the platform's clock wire estimate (2.5 ohm/um,
0.145 fF/um). After detailed routing, extraction gave the trunk 0.086 fF/um,
the rate of Metal5 (37 fF on a 432 um trunk net, against 83 fF at global
route). The branches with long trunk runs then sped up more than the ones
padded with delay cells, and the routed latencies spread over 0.59 ns:

.. code-block:: text

   u_part1/clk pin 1.510 internal 3.481
   u_part3/clk pin 1.153 internal 3.124
   logic registers 398 min 2.894 max 2.941

Run top-12 times the branches with Metal5 wire while it balances them, and
restores the platform's estimate for the repair after it. Run top-13 kept
Metal5 wire for that repair as well. It then placed 13 hold buffers instead
of 76, but the routed hold margin at the fast corner fell from 0.060 to
0.014 ns and the routed setup slack from 0.400 to 0.239 ns, so the scripts
stay as in run top-12.

4 Antennas
==========

The partition's abstract has no antenna values. Before global routing,
``antennas.tcl`` puts an sg13g2_antennanp beside each of the 516 connected
partition input pins and beside each of the 168 gates that a partition
output drives, then legalizes them. No diode moved more than 14.8 um. The
router's own repair then found a few violations on the top's nets and
removed them:

.. code-block:: text

   [INFO FLW-0980] Antenna diodes: 516 at partition inputs, 168 at gates driven by partitions
   [INFO GRT-0012] Found 7 antenna violations.
   [INFO GRT-0302] Inserted 6 jumpers for 6 nets.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

5 Results
=========

The figures of the four runs are compared below. Slack is at the slow
corner and hold at the fast corner unless noted. The tree and global-route
stages use the flow's parasitic estimates, and the routed stage uses
extraction.

===============================  ========  ========  ========  ========
Figure                           top-10    top-11    top-12    top-13
===============================  ========  ========  ========  ========
Placed WNS (ns)                  -0.027    +0.075    +0.075    +0.075
Tree WNS (ns)                    -0.135    +0.005    -0.186    --
Tree TNS (ns)                    -0.191    0         -0.365    --
Tree, registers only (ns)        +0.51     +1.08     +1.08     --
Tree hold, slow (ns)             +0.229    +0.232    +0.232    --
Tree hold, fast (ns)             +0.061    +0.061    +0.061    --
Hold buffers at the tree         13        15        76        13
Global route WNS (ns)            --        +0.148    +0.080    --
Global route overflow            --        0         0         0
Routed WNS, extracted (ns)       --        +0.523    +0.400    +0.239
Routed hold, slow (ns)           --        +0.105    +0.224    +0.150
Routed hold, fast (ns)           --        -0.088    +0.060    +0.014
Detailed route violations        --        0         0         0
Clock spread, routed, slow (ns)  --        0.59      0.13      0.12
Clock spread, routed, fast (ns)  --        0.44      0.25      0.24
Cells, last stage, no diodes     4,341     4,573     4,639     --
Cell area, last stage (um2)      83,334    88,412    89,871    --
===============================  ========  ========  ========  ========

The core is 87% full with the partitions in every run. Every negative tree
slack above is flow-only: ``scan_en`` into u_part3 and into the APB
registers' scan enables. Top-11's routed hold miss is at
``u_part1/scan_in[6]``, whose flow budget counts from the top's mean clock
arrival while u_part1 ran about 0.5 ns late.

The clock arrivals of run top-12 after detailed routing are listed below.
Partition figures include the view's insertion delay.

=====================  ===============  ===============
Sinks                  Slow (ns)        Fast (ns)
=====================  ===============  ===============
logic region (398)     3.070 to 3.116   1.376 to 1.422
strobe register        3.204            1.406
u_part0                3.160            1.630
u_part1                3.085            1.573
u_part2                3.098            1.585
u_part3                3.125            1.625
=====================  ===============  ===============

At the fast corner the partitions run about 0.2 ns after the logic region,
since their insertion shrinks less than the top's buffers do.

6 Weaknesses and not run
========================

The balance rests on the partition views of run part-10 and on extraction
with the platform's rules, not on sign-off's. The repair after the tree
still uses the platform's clock wire estimate, which sees the balanced
branches as skewed: run top-12 placed 76 hold buffers there against 15 in
run top-11. Its tree-stage figures above are therefore worse than its
routed ones. About 3.1 ns of the clock path is not shared between the
logic region and a partition, which costs about 0.3 ns of on-chip variation
on the paths between them.

The flow's ``scan_en`` budget is measured from the top's mean clock
arrival. The clk-to-pclk bound then also holds ``scan_en`` to the APB
registers' scan enables, a path that no sign-off mode times. The repair
after the tree started from -1.68 ns there.

The router's antenna check cannot see the partitions' side of a net. The
stricter antenna deck on the merged GDS has not been run, since the views
carry no partition GDS yet. No sign-off step and no fill has been run.
