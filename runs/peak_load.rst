=========================================================
Runs part-15 and top-19: static IR drop at the peak load
=========================================================

1 Peak Window
=============

The limits count power from the workload's ``peak_start_ns`` to its
``peak_end_ns`` (272,384 to 336,182 ns of the 382,549 ns run), the part in
which all 32 elements send full-weight bursts of the longest length at the
shortest line interval while APB loads the next table. The rest of the run is
bring-up and the waveform load. The drop stays limited to 0.8% a level.

``signoff run --only power,ir`` judged the routed databases of part-14e and
top-18e2 in a folder of its own, once with the whole run and once with the
peak window.

.. code-block:: text

   txbf_part  PASS  power  note: activity is counted from 272384 to 336182 ns of the run's 382549
              fail drop/VSS: 0.94917 % (at most 0.8), 10.3 mV at u_datapath/u_output_stage/pulse_code[17]$_DFFE_PN0P_ (891.783, 101.757)
              fail drop/VDD: 0.80009 % (at most 0.8), 8.64 mV at clkbuf_leaf_352_clk_regs (1661.52, 165.812)
              figures: power_mw=57.346
   hull_txbf  PASS  power  note: each txbf_part counts with the 36.23 mW of its own run
              figures: power_mw=150.05

The top counts each partition with the power of the partition's own sign-off
run, which was still the whole-run figure. Sign-off's own analysis script of
the top (``ir/VDD.tcl`` and ``ir/VSS.tcl`` in its folder) was therefore run
again with 57.35 mW for each partition. The figures are listed below.

==========================================  ============  ============
Figure                                      Whole run     Peak window
==========================================  ============  ============
Partition power                             36.23 mW      57.35 mW
Partition drop, VDD                         0.551%        0.800%
Partition drop, VSS                         0.658%        0.949%
Top's own cells                             4.96 mW       5.13 mW
Top drop, VDD, partitions at their power    0.624%        0.99%
Top drop, VSS, partitions at their power    0.553%        0.87%
==========================================  ============  ============

Both levels missed 0.8% at the peak.

2 Where the Drop Is
===================

In the partition's voltage files, the cells right under a strap in the south
rows already read 6.5 mV (VSS) and 6.7 mV (VDD), against less than 0.5 mV in
the north rows. Two thirds of the worst drop thus lie along the TopMetal1
straps, 5 um wide and 1,300 um long at 21 mOhm a square (5.5 Ohm a strap),
which carry 57 mW from the north edge. The rest (3.8 mV at the output stage,
1.9 mV at the east edge) lies in the Metal1 rails and the via stacks of the
south rows.

At the top, the worst point of each rail is a partition instance (6.74 mV at
``u_part3`` in top-18e2), and no other node reads more than 4.6 mV. The
analysis takes a partition's current through its LEF supply pins, which are
the partition's TopMetal1 straps, from the feeds at their north ends. The top's
figure thus holds the same strap resistance a second time, about 4 mV of the
6.7 mV at 36 mW.

3 Fix
=====

The partition's TopMetal1 straps are 14 um wide at the same pitch of 75 um per
net (``flow/txbf_part/pdn.tcl``), so that the drop along them falls to about
a third. TopMetal1 carries no partition signal, and its density stays at
37% plus fill, inside the rule's 25% to 70%. The extra VDD strap over the west
channel moved to 35.0 to 38.0 um, east of the wider first VSS strap. Before
the partition was run again, the strap shapes were widened in copies of the
two databases and sign-off's analysis scripts were run on them with the peak
powers.

==========================  ==========  ==========  ==========
Drop at peak                5 um        10 um       14 um
==========================  ==========  ==========  ==========
Partition, VDD              0.800%      0.53%       0.48%
Partition, VSS              0.949%      0.63%       0.54%
Top, VDD                    0.99%       --          0.61%
Top, VSS                    0.87%       --          0.49%
==========================  ==========  ==========  ==========

The widened copies keep the old via stacks, and the top's copy keeps the old
partition's placement and power, so these figures are estimates. The drop of
the rebuilt levels is given in section 6.

4 The Top's Lower Drop in Run top-16e
=====================================

Run top-16e read 0.26% (VDD) and 0.16% (VSS), and every full run since 0.62%
and 0.55% on the same grid. Top-16e was judged before the partition's own
sign-off of the same GDS had run (its levels group failed with "no run of its
own has judged this GDS"). Sign-off then counts a partition with only what its
Liberty states, which is no power, so the top's drop came from its own 5 mW
alone. The repeat on top-18e2, with no partition run in the folder, reads the
same way.

.. code-block:: text

   note: the power of txbf_part is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=4.9615

==================================  ==============  ==============
Figure                              top-16e         top-18e2 again
==================================  ==============  ==============
Partitions counted                  0 mW            0 mW
Top drop, VDD                       0.26%           0.29%
Top drop, VSS                       0.16%           0.15%
==================================  ==============  ==============

The small difference comes from the cells added since (input-port diodes, hold
buffers). A top judged without its partitions' own runs is therefore no IR
figure, and the README quotes none from such a run.

5 Antenna Rounds
================

After its first pass, the partition's detailed router repaired antennas and
routed again up to five times (42 min of run part-14 on this machine, 1 h
57 min of run part-13 on the one before). The ECO repairs what is left, up to
three rounds. ``MAX_REPAIR_ANTENNAS_ITER_DRT`` is now 1.

In run part-15 the first pass and the one round took 20 min 42 s, and left
one net over its ratio. The ECO's first round, which added 36 hold buffers
and routed 319 nets again, found eight and repaired them with 11 diodes.
Sign-off's antenna group passed on part-15e. The strict deck is run on the
top's merged GDS, which holds the partitions (section 6).

.. code-block:: text

   5_2_route   [INFO ANT-0002] Found 1 net violations.
   5_2_route   Elapsed time: 20:41.55
   eco_1       [INFO ANT-0002] Found 8 net violations.
   eco_1       [INFO GRT-0015] Inserted 11 diodes.
   eco_1       [INFO ANT-0002] Found 0 net violations.


6 Results
=========

``make signoff`` built both levels from a clean checkout of commit 3e12c01
(runs part-15, part-15e, top-19 and top-19e, 8 threads). Its own level
sign-offs stopped at once, since ``--release`` and ``--record`` may not be
given together, and the partition's first IR run found the power source of
the west channel's VDD strap at its old place. Both were mended in commit
38c6885, which changes no built file, and sign-off was run again on the same
databases, with ``--record`` first and ``--release`` after.

Part-15e gave SIGNOFF PASS with every group, DRC and LVS included. The
partition's figures before and after are listed below.

=================================  ==============  ==============
Figure                             part-14e        part-15e
=================================  ==============  ==============
Power, peak window                 57.35 mW        57.35 mW
Drop at peak, VDD                  0.800%          0.50%
Drop at peak, VSS                  0.949%          0.53%
Setup slack, every mode            +0.245 ns       +0.305 ns
Hold slack, every mode             +0.035 ns       +0.007 ns
Cell area                          663,363 um2     663,466 um2
Wire length                        1,777,664 um    1,775,630 um
Detailed routing                   42 min          20 min 42 s
=================================  ==============  ==============

The hold figure of part-15e is the path from line table 1's write data
register to its SRAM's ``A_DIN[4]`` at the slow corner. The removal check to
``part_ready``, which an earlier text of this record named here, has
+0.998 ns. The ECO repairs hold to a margin of 30 ps on its own extraction.
The slow corner's worst hold read 54 ps in part-14e, and
``part_hold_lead.rst`` traces the change to the SRAM's clock branch.

The top of the clean build, top-19e, was not signed off. The strict antenna
deck found 30 markers, all on the input of one repeater in the north band
(``wire1048``), which drives ``bist_address[7]`` on to the next partition.
Its net also reaches ``u_part1``'s pin, whose diode stands 710 um away. The
router credits that diode to every gate of the net, and the kit's deck counts
it only for wire that joins it below the gate's layer, so the repeater read a
cumulative ratio of 200.4 on Metal3 and above. The hook before global routing
now puts a diode beside every other gate of a partition input's net (255
diodes), and runs top-20 and top-20e routed the top again from top-19's tree
stage. The strict deck then found no marker.

.. code-block:: text

   top-19e  Ant.b_Metal3 ... Ant.b_TopMetal2  6 each, at (4072.3 to 4073.3, 1353.8 to 1355.7)
            [#m3_ratio] float: 195.948304384
   top-20   [INFO FLW-1050] Antenna diodes: 516 at partition inputs, 255 at other gates of their nets, 168 at gates driven by partitions
   top-20e  antenna: 0 markers in 31 rules

Top-20e gave SIGNOFF PASS with every group. The top's figures before and
after are listed below.

=================================  ==============  ==============
Figure                             top-18e2        top-20e
=================================  ==============  ==============
Partitions counted with            36.23 mW        57.35 mW
Power, peak window                 150.05 mW       234.52 mW
Drop at peak, VDD                  0.99%           0.55%
Drop at peak, VSS                  0.87%           0.49%
Setup slack, every mode            +0.784 ns       +0.614 ns
Hold slack, every mode             +0.113 ns       +0.088 ns
Die area                           10,514,466 um2  10,182,649 um2
Cell area                          98,386 um2      98,651 um2
=================================  ==============  ==============

The drops of top-18e2 at peak come from sign-off's analysis script run again
with the partitions at their peak power (section 1).

7 Not Checked
=============

The top's drop is judged with the partition as its LEF gives it, so the
partition's strap resistance is counted at both levels. How the current
divides between the five taps of a rail was not analysed.

8 Release Runs
==============

``make signoff_all SIGNOFF_FLAGS=--release`` at commit 8ccc6bb judged
part-15e and top-20e again and ran every own check on them. Each level
compared its figures with the record in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS txbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hull_txbf: 31 passed; not applicable: frozen, rebuilt, faults
   xcheck passed, scan_sim passed, netlist_sim passed, antenna_strict passed,
   floorplan_part passed, floorplan_top passed, flat_timing passed
   flat_timing: 6 of 6 sessions pass
   views: 315 parts in build/views, listed in build/views/MANIFEST.txt
