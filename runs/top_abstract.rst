==============================================
Runs top-1 and top-2: the partition's abstract
==============================================

1 Floorplan
===========

The top places the four partitions by query, 29.76 um apart, after a 350 um
region for its own logic, with a south band of seven rows and a north band of
86.9 um. Two steps failed on the way and were fixed in the scripts:

.. code-block:: text

   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.
   [WARNING PDN-0178] Remaining channel (3416.6400, 26.2400) - (3441.6000, 1213.6000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The macro placer runs its area check before it sees that every partition is
fixed, and that check fails on a blockage that covers a fixed macro: the
keep-out round each partition is now four strips beside it. The grid failed
where a separate pair of TopMetal1 straps for the channels met the regular
straps: with the regular straps alone, the grid step adds a pair to each
channel itself.

2 Timing
========

Run top-1 read the partition's views written from its placed database
(``PART_ABSTRACT_SOURCE=3_place``). Every path into a partition failed,
because the view carries the unbuilt clock net of 5,173 flops as clock
latency:

.. code-block:: text

   7.207 ^ u_part3/clk (txbf_part)
  -4.171    3.036   macro clock tree delay
  -1.476    1.560   library setup time
  -0.960   slack (VIOLATED)

Run top-2 read views written after the partition's clock tree
(``PART_ABSTRACT_SOURCE=4_cts``), each corner in a session of its own and
each library named after its corner. Paths launched by registers then met
timing with 0.58 ns to spare.

======================  ==========  ==========
Figure (slow corner)    top-1       top-2
======================  ==========  ==========
Placed WNS (ns)         -4.294      -1.557
Placed TNS (ns)         -223.9      -50.75
Registers only (ns)     -0.960      +0.58
======================  ==========  ==========

The rest of run top-2's violations all start at ``test_mode``. Its cells had
also been pulled out of their region into the north band by the pins (run
top-3).
