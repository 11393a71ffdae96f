==========================================
Runs top-6 to top-9: placement that closes
==========================================

1 Runs
======

Runs top-6 to top-9 keep the settings of run top-5 without its region
(routability and timing-driven modes off). Each added one fix to the scripts
of the run before it. Every run used the partition views written from the
partition's tree stage (estimates). Run by ``make top_place`` and ``make
top_timing TIMING_STAGE=3_place``, with a clean floorplan where the
floorplan script changed.

2 Diagnosis
===========

Global placement can place a cell only west of u_part0 and, until run top-6,
in the south band and a 17.8 um strip east of u_part3. The north band and the
channels are soft blockages, which global placement treats as fixed area.
Cells that are drawn by their nets to a point deep inside fixed area feel
almost no density force there, since fixed area counts as full at the target
density. They stay overflowed, the density penalty grows without bound, and
the step diverges. In run top-6, with the south band closed as well, the
placer still reverted at an overflow of 0.245:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  287 overflow: 0.245 HPWL: 863316816

In run top-7, with the pulser stage and the readback ties already placed,
335 cells still stood in the north band or over u_part0 at the revert
(overflow 0.218). They were the port buffers of the north pins east of the
region, the drivers of the broadcast buses, and the port buffers of the
partitions' scan chains. The same cells explain run top-4.

3 Fixes
=======

The fixes below are in the scripts, in the order of the runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Fix
   * - top-6
     - Soft blockages over the south band and the strip east of u_part3, so
       global placement sees only the top logic region
       (``flow/hull_txbf/floorplan.tcl``).
   * - top-7
     - The pulser stage (294 cells with its port buffers) and the 33
       readback ties are placed under their pins and held during global
       placement, then released to the legalizer (``edges.tcl`` before and
       ``place.tcl`` after global placement). The ports are buffered by the
       hook itself (``DONT_BUFFER_PORTS``).
   * - top-8
     - One buffer in the north band for each of the 94 nets between the top
       logic and the partitions' north pins, held during global placement.
       The 64 port buffers of the partitions' chains stand below their
       ports. The top's other north pins move over the top logic region.
   * - top-9
     - ``rst_n``, ``scan_en`` and ``test_mode`` move beside ``clk`` at the
       middle of the north edge, and repair after placement limits wires to
       1,000 um (``repair.tcl``).

Run top-8 converged, but the flow's repair left the broadcast buses
unbuffered. The partitions' pins carry no slew limit, and one sg13g2_buf_4
drove 1.11 pF across 6.7 mm within its capacitance limit:

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 323
      4    1.108    0.433    0.606    3.495 ^ broadcast_head_90/X (sg13g2_buf_4)
                   10.655    5.640    9.135 ^ u_part3/scan_en (txbf_part)

In run top-9 the wire length limit added 615 buffers on 124 nets, and the
worst path left is the flow-only ``scan_en`` budget to u_part3:

.. code-block:: text

   [INFO RSZ-0037] Found 124 long wires.
   [INFO RSZ-0038] Inserted 615 buffers in 124 nets.
   u_part3/scan_en (txbf_part)             2.71    2.94   -0.23 (VIOLATED)

4 Figures
=========

The placed figures of the runs are compared below, at the slow corner with
ideal clocks unless noted.

==========================  ========  ==========  ==========  ==========
Figure                      top-4     top-7       top-8       top-9
==========================  ========  ==========  ==========  ==========
Global placement            failed    diverged    converged   converged
Placed WNS (ns)             --        -3.554      -6.427      -0.229
Placed TNS (ns)             --        -275.4      -162.7      -0.430
Registers only (ns)         --        -1.29       -1.92       -0.04
Setup WNS, fast (ns)        --        -0.132      -2.094      +3.169
Hold WNS, slow (ns)         --        +0.246      +0.232      +0.253
Hold WNS, fast (ns)         --        +0.075      +0.070      +0.078
==========================  ========  ==========  ==========  ==========

Run top-9 holds 4,133 cells (75,200 um2) beside the partitions, 87% of
the core with the partitions. Global placement took 65 s. The worst
register path is again the APB decode through the BIST start and the
sequencer to ``u_registers/trig_drop_q`` (-0.04 ns).

5 Run top-10 on new partition views
===================================

Run top-10 repeated run top-9 from the floorplan on partition views written
at the tree stage of run part-10, whose code pins stand in element order in
the 121 um gap at the middle of each partition's south edge. The partition's
flow now gives ``scan_en`` the whole period, so the view's setup at that pin
fell from 2.95 to 2.58 ns (rise, 2.26 ns fall). The flow-only miss at
``u_part3/scan_en`` shrank to 0.03 ns:

.. code-block:: text

   u_part3/scan_en (txbf_part)             3.04    3.07   -0.03 (VIOLATED)

Global placement did not converge as cleanly as in run top-9. It reverted
to an earlier iteration at an overflow of 0.199, and legalization took up
the rest:

.. code-block:: text

   [WARNING GPL-0999] Revert to iter:  314 overflow: 0.199 HPWL: 883186760

The placed figures of runs top-9 and top-10 are compared below, at the slow
corner with ideal clocks unless noted.

==========================  ==========  ==========
Figure                      top-9       top-10
==========================  ==========  ==========
Placed WNS (ns)             -0.229      -0.027
Placed TNS (ns)             -0.430      -0.027
Registers only (ns)         -0.04       +0.57
Setup WNS, fast (ns)        +3.169      +3.295
Hold WNS, slow (ns)         +0.253      +0.228
Hold WNS, fast (ns)         +0.078      +0.069
Cells beside partitions     4,133       4,150
Cell area (um2)             75,200      75,706
==========================  ==========  ==========

The core is 87% full with the partitions. The clock tree, antennas and
global route of runs top-10 to top-13 are in ``top_clock.rst``.

6 Weaknesses and not run
========================

The ``scan_en`` miss (-0.23 ns in run top-9, -0.03 ns in run top-10) comes
from the flow budget of 1.0 ns at the pin and the partition view's setup at
its ``scan_en`` pin. Sign-off modes hold ``scan_en`` constant, so this is a
flow-only figure. The placed figures rest on partition views written before
the partition was routed. Global placement no longer weights nets by slack,
and in run top-10 it stopped by reverting rather than by converging.
