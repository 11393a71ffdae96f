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

Flat timing of the functional mode, from sign-off's netlists and per-corner
extraction of both levels, agreed with sign-off:

.. code-block:: text

   flat_timing func    slow setup_wns    0.612 setup_tns      0.000 hold_wns    0.015 hold_tns      0.000 crossing_setup_wns    1.803 crossing_hold_wns    0.381 parasitics spef clocks propagated PASS
   flat_timing shift   slow setup_wns   -3.178 setup_tns     -3.178 hold_wns   -1.951 hold_tns    -94.705 crossing_setup_wns    1.482 crossing_hold_wns    0.381 parasitics spef clocks propagated FAIL

The remaining sessions are in ``build/flat/flat_timing.txt`` of the run.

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

5 Not run
=========

DRC of the top's merged GDS (58 minutes at the partition alone) and the
stricter antenna deck.
