====================================================
Runs top-14 and top-14e: first routed and merged top
====================================================

1 Run
=====

The top's flow of runs top-10 to top-13 with spare groups, decap before
detailed routing and density fill, on the views of the repaired partition of
run part-11e (one corner a session). Run by ``make top_eco`` with 8 threads,
which built the base variant to its final stage (top-14) and then the ECO
variant (top-14e). ``signoff run signoff/hull_txbf.toml`` judged top-14e
with every group but drc, and ``make flat_timing FLAT_FROM=signoff`` timed
the top with all four partitions from sign-off's netlists and extraction.

The first attempt stopped after detailed routing. The decap left no site
for a diode that the antenna repair wanted, and legalization failed:

.. code-block:: text

   [INFO DPL-0035]  ANTENNA_3
   [ERROR DPL-0036] Detailed placement failed.

The top now leaves the router's last antennas to the ECO, which takes the
decap out first. Its one antenna round placed two diodes and left none.

2 Results
=========

Detailed routing went from 1,680 violations to none in six iterations
(14.5 minutes). The tree balanced the partition branches within 0.12 ns of
the latest (2.998 ns at the slow corner). The ECO buffered 16 ports and
routed 32 nets again.

.. code-block:: text

   [INFO FLW-1071] Partition insertion delay 1.817 ns (slow view)
   [INFO FLW-1072] Latest branch 2.998 ns
   ECO before  setup    1.099  hold    0.062  capacitance misses    0  slew misses    0

Sign-off passed lock, size, design, structure, equiv, parasitics,
electrical, antenna, corners, placement, bench, constrained, clocks,
exceptions, sdc, gatesim, grid, power, macros, coverage, rtl and mutants.
The functional mode met setup and hold at every corner. It failed these:

.. code-block:: text

   fail output_setup/shift/slow_1p08V_125C: -3.1777 ns (at least 0), u_tap_reset_sync/release_stage2$_DFF_PN0_/Q to scan_out[35]
   fail hold/shift/slow_1p08V_125C: -1.9512 ns (at least 0), u_apb_bridge/request_address[7]$_DFFE_PP_/Q to u_registers/address_q[7]$_DFFE_PN0P_/D; 48 of 1520 endpoints miss
   fail drop/VDD: 7.2443 % (at most 0.8), 78.2 mV at u_part2 (4622.73, 726.483)
   fail shorts: 9 shorts: eco_port_buffer_9_net [u_registers/hold1660/A (90.96, 1415.61)] with eco_port_buffer_4_net [hold1668/A (75.12, 1408.05)] ...

The crossings group first failed because its entries named registers with a
``_q`` suffix that the RTL does not use. With the entries renamed and the
scan-out paths of chains 34 and 35 listed, one item remains: the scan stitch
passes the first stage of the APB and TAP reset synchronizers into a lockup
latch.

In the test modes the tester's one clock drives clk, pclk and tck, and the
clk tree arrives about 3 ns after the pclk and tck trees, which the tree hook
does not balance. The drop comes from the top's grid, which feeds each
partition's TopMetal1 straps only at their north ends. The LVS shorts lie
among the nets of the ECO's port and hold buffers at the north-west corner;
the router reported none, and their cause was not found in this session.

3 Flat timing
=============

Flat timing (``make flat_timing``, one session for each mode and corner)
read sign-off's netlists and per-corner extraction of both levels, with the
partition linked for all four copies. It agreed with sign-off in every
session. The functional mode passed at both corners, and the test modes
failed for the cause given above. Slack is in ns.

=========  ======  =========  ========  ==========================
Mode       Corner  Setup WNS  Hold WNS  Verdict
=========  ======  =========  ========  ==========================
func       slow    +0.612     +0.015    pass
func       fast    +2.970     +0.031    pass
shift      slow    -3.178     -1.951    fail
shift      fast    -2.840     -0.919    fail
capture    slow    -3.402     +0.015    fail
capture    fast    -2.915     +0.031    fail
=========  ======  =========  ========  ==========================

Paths that cross a partition edge met setup by at least 1.482 ns and hold by
0.107 ns in every session.

4 Own checks on the final netlists
==================================

The project's own checks on the final netlists of top-14e and part-11e gave
these results.

=====================================  ==================================
Check                                  Result
=====================================  ==================================
Scan shift, 36 chains                  39 passed, 0 failed, pulser idle
BIST by APB and TAP, TAP               NETLIST-SIM PASS
Four-state reset check                 133 passed, 0 failed
Floorplan check, top                   8 passed, 0 failed
Floorplan check, partition             11 passed, 0 failed
=====================================  ==================================

5 Second ECO
============

Sign-off's routing check of top-14e named the cause of the LVS shorts:

.. code-block:: text

   fail shorts: 29 shorts: eco_port_buffer_9_net to metal fill on Metal2 at 12.480 1415.950 um, eco_port_buffer_10_net to metal fill on Metal2 at 19.200 1434.300 um ...

The ECO had routed its nets through the base variant's metal fill, which
the router does not see. The ECO now deletes the fill first (265,862 shapes
at the top) and the fill step after it adds fill anew. Run top-14f repeated
the ECO this way. ``signoff run --only routing,antenna,lvs`` then passed
routing and antennas and found LVS clean but for one open item: the top
counts the partition clean only once the partition passes a whole sign-off
run of its own.

6 Not run
=========

DRC of the top's merged GDS (58 minutes at the partition alone) and the
stricter antenna deck.
