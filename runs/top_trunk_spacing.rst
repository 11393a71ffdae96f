=============================================
Runs top-22 to top-22t: trunk rows 5 um apart
=============================================

1 Cause and Fix
===============

The top's grid drew the VDD and VSS straps of each TopMetal2 trunk row 2 um
apart over the whole strip, with both straps 20 um wide. TM2.bR asks for
5 um between TopMetal2 lines where one is wider than 5 um and the two run
side by side for more than 50 um. Release 1.1 mended the rule only in the
tap ECO's database, whose script took 3 um from each VSS row and drew its
TopVia2 arrays again. The released top itself kept both gaps, so the GDS
of ``hull_txbf`` at commit 449b1a6 (top-21e) broke TM2.bR twice, at
(3546.65, 1314.86) and (3539.80, 1400.86) um, the middles of the two gaps.
The ``signoff`` DRC passed that GDS. The kit's deck, run with its
recommended rules on the topmetal2 table, flags nothing on a case of two
20 um lines 2 um apart over 100 um either, while ``make tm2-spacing`` does.

The grid now draws both pairs 5 um apart (``flow/hull_txbf/pdn.tcl``). The
north edge of each row stays where it was, so the southern strap of each row
moved 3 um south. The upper VSS strap now spans y 1,376.86 to 1,396.86 um
and the lower VDD strap y 1,290.86 to 1,310.86 um. The lower VDD strap still
lies over the partitions' TopMetal1 straps and inside the 70 um strip that
the partitions keep free of TopMetal2 fill. The tap ECO no longer narrows
the VSS rows. It keeps every row and every TopVia2 array, cuts the VDD row
as before, and stops with FLW-1200 on a pair of wide rows closer than 5 um.
Its first run on top-22e stopped there on the 5 um straps along the south
edge, which are not wide, and the check now skips rows of 5 um or less.

``make tm2-spacing`` read only the tap ECO's GDS. It now reads the GDS of
both top databases, and its self-test draws five pairs of TopMetal2 lines,
of which the two with 20 um lines 2 um and 4.99 um apart over 100 um must
fail. The partition draws nothing on TopMetal2 and is not read, since its
TopMetal2 is fill alone (datatype 22), which the rule does not read.


2 Runs
======

The partition was built again on a new machine from the same flow inputs as
part-16e, and its sign-off figures equal those of release 1.2 (setup
+0.405755 ns, hold +0.026645 ns, 57.4017 mW). ``make all NUM_CORES=8``
built the top as top-22 and top-22e with the flow inputs of commit f7f3ed8,
and ``make top_taps`` the tap ECO top-22t after the ECO's first stop
(section 1). The partition took 59 min and the top with its ECO about
20 min. The grid and tap ECO logs read as follows.

.. code-block:: text

   [INFO FLW-0931] Feeds: 184 partition straps joined to the trunk (VSS by TopMetal2 stubs), 0 short pieces left, 6390 band shapes removed
   Taps: five on VDD at y 1401.86 to 1421.86 um
   Taps: five on VSS at y 1376.86 to 1396.86 um
   Taps: VDD row x 36.80 to 7042.80, y 1401.86 to 1421.86
   Taps: VSS row x 11.80 to 7067.80, y 1376.86 to 1396.86
   Taps: 188 TopVia2 arrays on the VDD row

The taps stand where they stood in top-21t, since their places follow the
VSS row's west end and the VDD row's TopVia2 arrays, neither of which moved.
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` at commit f7f3ed8 gave
the lines below.

.. code-block:: text

   tm2-spacing: hull_txbf: 1145 TopMetal2 polygons, 91 wide, 0 markers
   tm2-spacing: hull_txbf_taps: 1159 TopMetal2 polygons, 95 wide, 0 markers
   PASS  frozen       21 of 21 items passed, 132 s
   drop/VSS  0.49324 % (at most 0.8), 5.33 mV at clkbuf_3_3_0_clock_logic (118.32, 744.27)       hull_txbf
   drop/VDD  0.55574 % (at most 0.8), 6 mV at clock_edge_channel_3 (3604.08, 369.932)            hull_txbf
   drop/VSS  0.75231 % (at most 0.8), 8.12 mV at u_part2 (4461.72, 689.841)                      hull_txbf_taps
   drop/VDD  0.69611 % (at most 0.8), 7.52 mV at clock_edge_channel_3 (3604.08, 369.932)         hull_txbf_taps
   SIGNOFF PASS txbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hull_txbf: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS hull_txbf_taps: 32 passed; not applicable: rebuilt, faults
   flat_timing func    slow setup_wns    0.549 ... hold_wns    0.140 ... PASS
   flat_timing func    fast setup_wns    2.906 ... hold_wns    0.029 ... PASS
   flat_timing: 6 of 6 sessions pass

All 16 steps of the run passed in 55 min 26 s. Each level's record of
commit 3c91935 was compared and passed, and the record was not written
again.

``make views`` then wrote the hand-off set of 319 parts from top-22e and
top-22t, and ``make arc_compare`` gave the same largest differences as on
top-21t.

.. code-block:: text

   views: 319 parts in build/views, listed in build/views/MANIFEST.txt
   arc_compare slow largest difference 0.027 ns at pulse_code[77] min, derating none
   arc_compare typ  largest difference 0.016 ns at tdo min, derating none
   arc_compare fast largest difference 0.010 ns at tdi setup, derating none

The frozen check of the tap ECO now holds VDD and VSS on every layer up to
TopMetal1, and TopVia2 as well. It had excepted VSS, since it counted one of
the VSS arrays that the ECO drew again as a TopMetal1 change. A probe of
top-22t without the exception passed 20 of 20, and with TopVia2 held 21 of
21, which the configuration now asks.


3 Results
=========

The figures before and after are compared below. The earlier ones are those
of runs top-21e and top-21t, the TM2.bR markers of top-21e are the two gaps
named in section 1, and the tap ECO's setup and hold equal those of its
released top in both runs.

.. code-block:: text

   Figure                                 top-21e / top-21t     top-22e / top-22t
   TM2.bR markers                         2 / 0                 0 / 0
   Static IR drop at peak, VDD            0.55% / 0.69%         0.56% / 0.70%
   Static IR drop at peak, VSS            0.50% / 0.76%         0.49% / 0.75%
   Setup, all modes (ns)                  +0.734                +0.729
   Hold, all modes (ns)                   +0.092                +0.092
   Wire length (um)                       901,471               901,451
   Frozen check of the ECO                VSS excepted          nothing excepted

VSS of the tap ECO keeps 0.048 points of margin to the 0.8% limit, against
0.044 before, since its upper row is 20 um wide again. The signal routing
moved slightly (20 um less wire), and setup lost 5 ps.


4 Not Run
=========

The kit's own deck was not run with its recommended rules on the new GDS,
since it reports no TM2.bR marker on two 20 um lines 2 um apart either
(run on the self-test's case). ``make tm2-spacing`` stands in for the rule.
No other recommended rule of the kit was checked at either level. The
chip's wires to the tap pins were still not drawn.
