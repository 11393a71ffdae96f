=================================================
Run top-20t: supply taps opened to the north edge
=================================================

1 Run
=====

``make all NUM_CORES=8`` rebuilt both levels from a clean checkout of commit
8416850 on a new build machine, in 2 h 4 min with other runs beside it. The
flow of part-15e and top-20e there equals that of release 1.0 (commit
28f2f20). The partition's sign-off of the rebuilt part-15e passed its record
group, 24 of 24 figures within the bars of ``runs/signoff.csv``. Run top-20t is
the metal-only ECO of top-20e's final database by ``eco/taps.tcl``
(``make top_taps``, 2 min 20 s), built again at commit ab67b09 after the two
fixes of section 3. It writes the flow variant ``taps`` with its reports and
merged GDS. The ECO's log gives the rows, taps and pieces below.

.. code-block:: text

   Taps: VSS row at y 1379.86 to 1396.86, 92 stub ends moved, 97 TopVia2 arrays drawn again
   Taps: VSS row at y 1318.86 to 1335.86, 92 stub ends moved, 99 TopVia2 arrays drawn again
   Taps: VDD row x 36.80 to 7042.80, y 1401.86 to 1421.86
   Taps: 188 TopVia2 arrays on the VDD row
   Taps: section 0  VDD    804.80 to    824.80  VSS     11.80 to     31.80
   Taps: section 1  VDD   2377.05 to   2397.05  VSS   1597.80 to   1617.80
   Taps: section 2  VDD   3952.05 to   3972.05  VSS   3156.30 to   3176.30
   Taps: section 3  VDD   5504.80 to   5524.80  VSS   4747.80 to   4767.80
   Taps: section 4  VDD   6654.80 to   6674.80  VSS   6261.80 to   6281.80
   Taps: 3591 TopMetal2 fill shapes removed
   Taps: VDD row piece     36.80 to   1592.80 with 42 TopVia2 arrays
   Taps: VDD row piece   1622.80 to   3151.30 with 41 TopVia2 arrays
   Taps: VDD row piece   3181.30 to   4742.80 with 44 TopVia2 arrays
   Taps: VDD row piece   4772.80 to   6256.80 with 40 TopVia2 arrays
   Taps: VDD row piece   6286.80 to   7042.80 with 21 TopVia2 arrays
   Taps: 3529 TopMetal2 fill shapes drawn

The pictures below show VSS tap 1 and the cut of the VDD row around it, in
top-20e and in top-20t (``make taps_image``). TopMetal2 is pink, the tap pin
green, TopVia2 blue, TopMetal1 grey and TopMetal2 fill yellow.

.. image:: hull_txbf_tap_release.png

.. image:: hull_txbf_tap_eco.png


2 Design
========

The access design is that of plan.rst section 10.3, after the review of
design_review.rst rows T1 to T5. An earlier draft put each VSS tap east of
its VDD tap and cut the VDD row beside it. Its probe read 0.77% on both
rails, since the end pieces of the VDD row were fed from one side. The plan's
design puts VSS tap 0 at the VSS row's west end with no cut, the other four
VSS taps at an equal pitch, and each VDD tap at the centre of its piece. The
probe databases of the drafts were not kept.


3 Cause and Fix
===============

The first ECO drew each TopVia2 array of the narrowed VSS rows again with 8
rows of cuts, centred on the narrower row. The frozen check failed on one
array, whose TopMetal1 shape had moved with its centre.

.. code-block:: text

   FAIL  frozen       19 of 20 items passed
         fail layer/TopMetal1: 1 changes: VSS (via6_7_14000_20000_10_7_1960_1960_rows8 new at 176.88 1327.36)

The same array with a bottom offset that kept its TopMetal1 shape in place,
and then with 7 rows about its own centre, failed the same way, although
OpenDB gave the same TopMetal1 box as the release for it. The check counts a
redrawn array as a TopMetal1 change. Commit ea56530 therefore kept every array
as released. Frozen then passed, but the IR check failed on VSS.

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.1227 % (at most 0.8), 33.7 mV at u_part3 (6191.64, 689.841)

The kept arrays reach 3 um past the narrowed row, and their outer cuts stand
outside it. A probe of the first draft's database, with its arrays inside
the row, read 0.764% on VSS. Why the drop analysis lost most of the kept
arrays' conduction was not traced. Commit ab67b09 draws each array again with
7 rows of cuts about its own centre. Its cuts and TopMetal2 lie inside the
row, and its TopMetal1 shape is that of the release. The configuration
excepts VSS from the frozen check with that reason, and ``make supply-tm1``
(``scripts/check_supply_tm1.tcl``) stands in for the exception. It compares
every VDD and VSS shape on Metal1 to TopMetal1, wires and via shapes as
absolute boxes, between the release's database and the ECO's.

.. code-block:: text

   check_supply_tm1: 65816 and 65816 shapes, 0 differences      (top-20t)
   check_supply_tm1: 65816 and 65816 shapes, 392 differences    (first draft)


4 Results
=========

The frozen check passed 21 of 21 items with the exception of VSS noted. No
cell was added, removed, resized or moved, and the three nets rerouted are
VDD, VSS and the TopMetal2 fill. The ECO's recorded figures (timing, area,
wire length, power and the bench) equal those of top-20e.

.. code-block:: text

   PASS  frozen       21 of 21 items passed
         note: layer/TopMetal1: frozen.except allows 1 changes
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 3

The drop and the current of each tap at peak load are compared below. Both
come from sign-off's IR check in the peak window, run on top-20e at commit
ab67b09 with ``--only ir`` and on top-20t. The currents are summed by
``scripts/tap_currents.py`` over the branches that leave each tap's source
box. Release 1.0 fed each tap at its pin on the row, release 1.1 at the north
end of its pin.

==============================  ===============  ===============
Figure                          top-20e          top-20t
==============================  ===============  ===============
Drop at peak, VDD               0.554%           0.692%
Drop at peak, VSS               0.489%           0.754%
VDD taps 0 to 4 (mA)            44.72, 43.06,    51.91, 49.86,
                                40.89, 44.06,    44.69, 40.65,
                                44.41            30.03
VSS taps 0 to 4 (mA)            45.40, 42.55,    27.05, 48.55,
                                41.45, 42.13,    39.59, 48.03,
                                45.62            53.92
Largest tap at 1.25 x peak      57.0 mA          67.4 mA
Largest TopVia2 branch          --               4.43 mA
Taps reaching the north edge    0 of 10          10 of 10
TopMetal2 spacing markers       2                0
==============================  ===============  ===============

Each rail carries 217.14 mA in both runs. The worst VSS point moved from the
top's west region to ``u_part2``, and the worst VDD point stayed at
``clock_edge_channel_3``. VSS keeps 0.046 points of margin to its limit of
0.8%. At 1.25 times peak the largest tap needs 4.2 um of TopMetal2 at 16 mA
per um, and the largest TopVia2 branch carries 5.5 mA against 8.1 mA per cut.

The tap check (``make taps-check``) passes all ten taps of top-20t and fails
all ten of top-20e.

.. code-block:: text

   check_taps: VDD_tap0 FAIL x 697.04 to 717.04, y 1401.86 to 1421.86: pin ends at y 1421.86, not at the north edge 1440.18; 2 fill shapes
   check_taps: VSS_tap0 FAIL x 697.04 to 717.04, y 1379.86 to 1399.86: pin ends at y 1399.86, not at the north edge 1440.18; VDD metal at x 36.80 to 7042.80, y 1401.86 to 1421.86; 2 fill shapes
   check_taps: 0 of 10 taps pass                                (top-20e)
   check_taps: VSS_tap1 PASS x 1597.80 to 1617.80, y 1379.86 to 1440.18
   check_taps: 10 of 10 taps pass                               (top-20t)

The TopMetal2 spacing deck (``make tm2-spacing``) marks both row pairs of
top-20e and nothing in top-20t.

.. code-block:: text

   tm2_spacing: 1145 TopMetal2 polygons, 91 wide, 2 markers     (top-20e)
   tm2_spacing: marker (36.8,1313.86;7056.5,1313.86)|(7061.083,1315.86;32.217,1315.86)
   tm2_spacing: marker (32.217,1399.86;7047.383,1399.86)|(7042.8,1401.86;36.8,1401.86)
   tm2_spacing: 1159 TopMetal2 polygons, 95 wide, 0 markers     (top-20t)

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` at commit ab67b09 gave
SIGNOFF PASS on ``hull_txbf_taps`` (31 groups passed, the record compared
24 of 24 figures), as on ``txbf_part`` (29) and ``hull_txbf`` (30). All 14
steps of the run passed in 182 min 40 s. The reset check, scan shift and the
BIST and TAP netlist runs read the ECO's netlist, which equals top-20e's
byte for byte. The DRC of top-20t took 54 min.

.. code-block:: text

   PASS  frozen       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS hull_txbf_taps: 31 passed; not applicable: lock, rebuilt, faults

The own checks of the release run on top-20t are listed below.

.. code-block:: text

   antenna: 0 markers in 31 rules
   check_taps: 10 of 10 taps pass
   check_supply_tm1: 65816 and 65816 shapes, 0 differences
   tm2_spacing: 1159 TopMetal2 polygons, 95 wide, 0 markers
   check_floorplan: 8 passed, 0 failed, 0 open or not judged
   flat_timing: 6 of 6 sessions pass   (slow +0.599 setup, +0.016 hold; fast +2.955, +0.034)


5 Timing Models
===============

``make views`` on top-20t after the release run wrote 315 parts with their
manifest, and put 10 notches of 18 um into the abstract's TopMetal2
obstruction. Its Liberty models came from the flow's generate_abstract
step, which reads the flow's single nominal extraction, the partitions'
Liberty views and an SDC without any driving cell. ``make arc_compare``
compared them with flat timing on sign-off's extraction of each corner
and found differences of up to 189 ps.

.. code-block:: text

   arc_compare slow jtag_inputs    ports   2 setup model  48.855 flat  48.667 diff   0.189
   arc_compare slow line_ready     ports   1 max model   3.977 flat   4.080 diff  -0.103
   arc_compare slow largest difference 0.189 ns at tdi setup, derating none
   arc_compare fast largest difference 0.044 ns at line_ready max, derating none

Three causes add up to it. Sign-off extracts once and scales capacitance
by 1.12 at the slow corner and 0.88 at the fast one, which the flow's
extraction leaves out. It moved the outputs by 66 to 103 ps at the slow
corner, and ``tdi`` most, where a ``sg13g2_buf_1`` drives 67 fF of wire.
Without a driving cell each input of the model was written at an ideal
transition, so its setup and hold leave out the slew that a real driver
gives. That made up to 82 ps of the input figures in scratch models on the
flow's extraction. The partitions' views were written with an ideal clock
transition at their ``clk`` pin, which put ``pulse_code`` up to 33 ps early.

Commit d2ffb47 writes the models from sign-off's netlists and extraction of
each corner with the four partitions flat (``scripts/timing_model.tcl``),
as flat timing reads them. A first session of each corner times every
input behind the SDC's driving cell (``sg13g2_buf_8`` on the clocks,
``sg13g2_buf_2`` on the data inputs) and writes the transition that each
input gets. The second session sets those transitions without the cells and
writes the model, with no case analysis, so that test inputs keep their
arcs. The abstract LEF is written from the final database by
``write_abstract_lef`` and equals the earlier one byte for byte. The supply
tap pins, which the flow's model listed as signal inputs, are ``pg_pin``
groups now (``scripts/liberty_supply_pins.py``). ``arc_compare`` now applies
the SDC's driving cells to the clock ports as well, alike on both sides, as
a chip times the model, and fails on a port that differs by more than
``ARC_LIMIT`` (0.040 ns).

``make views`` at commit 6cea03a on the release build (clone of section 1)
wrote 318 parts with their manifest, and ``make arc_compare`` at commit
cc7506a passed at all three corners. Its lines follow.

.. code-block:: text

   arc_compare slow pulser_outputs ports  97 max model   4.698 flat   4.697 diff   0.000 min model   3.495 flat   3.481 diff   0.014 port_diff   0.028 pulse_code[75] min
   arc_compare slow jtag_inputs    ports   2 setup model  48.780 flat  48.762 diff   0.018 hold model   0.242 flat   0.265 diff  -0.023 port_diff   0.023 tms setup
   arc_compare slow jtag_output    ports   1 max model   1.572 flat   1.546 diff   0.026 min model   1.487 flat   1.461 diff   0.026 port_diff   0.026 tdo min
   arc_compare slow largest difference 0.028 ns at pulse_code[75] min, derating none
   arc_compare typ  largest difference 0.016 ns at pulse_code[93] min, derating none
   arc_compare fast largest difference 0.008 ns at pulse_code[77] min, derating none

The earlier models, still in the release build's variant ``taps_views``,
were compared again under the same conditions, with ``ARC_MODEL_slow`` and
``ARC_MODEL_fast`` set to them, ``ARC_LIMIT=1.0`` and an ``ARC_DIR`` of
their own. The table below lists for each group the port that differs most,
model less flat in ns, before and after.

=================  ===========  ===========  ===========  ===========  ===========
Group              Slow before  Slow after   Typ after    Fast before  Fast after
=================  ===========  ===========  ===========  ===========  ===========
line inputs        -0.010       -0.001       +0.001       +0.012       -0.000
trig               -0.049       +0.000       -0.000       +0.011       +0.000
line_ready         -0.123       -0.000       +0.000       +0.039       -0.000
pulser outputs     -0.109       +0.028       +0.016       +0.018       +0.008
APB inputs         +0.125       -0.003       -0.002       -0.033       -0.002
APB outputs        -0.095       +0.003       +0.002       +0.022       +0.001
tdi, tms           +0.156       +0.023       +0.013       -0.018       -0.007
tdo                -0.093       +0.026       +0.014       +0.027       +0.007
=================  ===========  ===========  ===========  ===========  ===========

The typical corner had no comparison before. What remains comes from the
clock ports. The chip's driver sees the model's clock pin as one lumped
load (115 fF on ``tck``), while flat timing sees the extracted wire behind
it, whose resistance hides part of that load. The driver's delay then reads
20 to 26 ps longer on ``tck`` and ``clk`` at the slow corner, which makes
the model's outputs later and its input setup slack larger by that much.

The checks were seen to fail. ``make arc_compare ARC_CORNERS=slow
ARC_LIMIT=0.010`` stopped with ``arc_compare: ERROR: pulse_code[75] min
differs by 0.028 ns, more than the limit of 0.010 ns``.
``make arc_compare_self_test`` passed, as the slow model without the arcs of
``pulse_code[40]`` failed. The model step with a transitions file that lacks
one input stopped with ``timing_model: ERROR: ... holds 106 inputs, the design
107``, and ``liberty_supply_pins.py`` refused a model that already had its
supply pins. ``make flat_timing`` on the same build after the loading code
moved to ``scripts/flat_design.tcl`` gave the release run's six summary
lines character for character. At commit e57e6ce, where the scripts share
their failure and settings procedures as well, ``make views``,
``make arc_compare``, ``make arc_compare_self_test`` and ``make
flat_timing`` were run again in 31 min 37 s and gave the same parts,
differences and summary lines.


The hand-off netlists were the flow's ``6_final.v``, which leaves out the
1,043 antenna diodes of the top (155 in the partition) that sign-off's SPEF
holds, so that a load reached only through a diode's pin lost its
parasitics in a chip's timing. From commit 37eb46f ``make views`` hands off
sign-off's exports, which the models and flat timing read, and ``make
flat_timing FLAT_FROM=flow`` reads netlists written from the flow's final
databases with their diodes (``scripts/flow_netlist.tcl``). On the release
build ``make views`` wrote the same 318 parts, and the flow-extraction run
passed all six sessions in ``build/flat_flow``.

.. code-block:: text

   flat_timing func    slow setup_wns    0.730 setup_tns      0.000 hold_wns    0.030 ... PASS
   flat_timing func    fast setup_wns    2.932 setup_tns      0.000 hold_wns    0.033 ... PASS
   flat_timing: 6 of 6 sessions pass

6 Not Checked
=============

* The chip's wires to the tap pins were not drawn. The pins were checked
  inside the block only.
* The frozen check excepts VSS on every held layer. ``make supply-tm1``
  compares the supply shapes on Metal1 to TopMetal1, which covers VSS on
  those layers, and the frozen check still covers every other net. The
  frozen check without the exception was run again with signoff 1.6d on
  2026-12-23 and failed as before, on one TopVia2 array of VSS counted as a
  TopMetal1 change (``layer/TopMetal1: 1 changes``, 19 of 20 items).
* The cause of the drop analysis's 3.1% with the kept arrays was not traced.
* The drop is static. The shares of the taps hold for taps at one voltage.
* The models were compared with flat timing in mode ``func`` at the three
  corners. The ``shift`` and ``capture`` modes and the test inputs' arcs
  were not compared. Each constraint of a model holds for the transition
  listed for its input, and a chip whose driver gives a slower one was not
  timed here.
