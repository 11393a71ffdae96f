============================
Run top-4: larger partitions
============================

1 Run
=====

The top was resized for the 1,700.16 x 1,319.22 um partition of run part-7.
The die is 7,300.80 x 1,440.18 um (5.1 : 1) and the core
4.80, 3.78 to 7,296.00, 1,436.40 um. The floorplan script places the four
partitions from their abstract, 29.76 um apart after the 350 um region of the
top's own logic, with a south band of 26.46 um and a north band of 86.94 um:

.. code-block:: text

   Partition u_part0  at (  384.48,    30.24) R0
   Partition u_part3  at ( 5574.24,    30.24) R0
   North band 86.94 um, south band 26.46 um, channels 29.76 um
   Taps: five on VDD at y 1401.86 to 1421.86 um
   Taps: five on VSS at y 1379.86 to 1399.86 um

The two TopMetal2 trunk rows are now placed from the partitions' north edge
and the core's north edge rather than at fixed heights. The partition's
views were written from its tree stage, one corner a session. The flow
constraints now declare ``test_mode`` a false path. Run by ``make
part_abstract PART_ABSTRACT_SOURCE=4_cts``, ``make top_clean`` and ``make
top_place PART_ABSTRACT_SOURCE=4_cts``.

2 Results
=========

Global placement did not converge. Its routability rounds ended without
reaching their target, the density overflow stood at 0.195 when the step
limit was reached, and the timing-driven repair that followed stopped the
run:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-0101]    Iter: 10001, overflow: 0.195, keep resizer changes at: 1, HPWL: 18248612110
   [INFO RSZ-0038] Inserted 13507 buffers in 3006 nets.
   [CRITICAL RSZ-2008] buffering pin u_tap_reset_sync/_08_/Y: wire step options empty

The step took 20 minutes, against about 2 minutes in run top-3 on the
smaller die with the same cells (58,136 um2 movable, 8.1% of the free
area). The cause was not found before the end of this session. The
placement of run top-3 converged with the same scripts, so the likely
suspects are the longer distances, which make the repair insert 13,507
buffers on 3,006 nets, and the TAP reset synchronizer's output, whose
buffering failed. No timing, cell count or picture of this run exists.

3 Not run
=========

Placement past global placement, the top's tree, routing and the antenna
cells at the partition edges. The new partition views were read by the
floorplan but not timed at the top.
