=========================
hull-txbf Release Notes
=========================

1 Release 1.3
=============

Release 1.3 of hull-txbf was built and signed off at commit f7f3ed8. It
draws the top's TopMetal2 trunk rows 5 um apart and keeps the RTL, the
partition and the rest of the flow of release 1.2.

1.1 Changes
-----------

The changes of release 1.3 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Change
     - Why
     - Runs and checks
   * - The straps of each TopMetal2 trunk row 5 um apart in the grid, each
       row's outer edge in place (``flow/hull_txbf/pdn.tcl``)
     - The straps stood 2 um apart over the whole strip, where TM2.bR asks
       for 5 um between lines wider than 5 um over a run of more than
       50 um, and the released top broke it twice.
     - top-22e, ``make tm2-spacing``
   * - The tap ECO keeps every trunk row and TopVia2 array and stops on a
       pair of wide rows closer than 5 um
     - The rows no longer need narrowing.
     - top-22t, ``signoff`` frozen with VDD, VSS and TopVia2 held
   * - ``make tm2-spacing`` reads the GDS of both top databases, with a
       self-test of five drawn pairs in CI
     - The check read only the tap ECO's GDS.
     - ``make tm2-spacing-self-test``

1.2 Runs
--------

The release rests on the runs listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - How it was made
     - Result
   * - part-16, part-16e, top-22, top-22e, top-22t
     - ``make all NUM_CORES=8`` on a new machine from an empty build folder
       at commit f7f3ed8
     - partition figures equal to release 1.2's
   * - sign-off, release
     - ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` at commit
       f7f3ed8 on the same checkout
     - SIGNOFF PASS on ``txbf_part``, ``hull_txbf`` and ``hull_txbf_taps``
       (30, 31 and 32 groups), all 16 steps passed in 55 min 26 s
   * - hand-off set
     - ``make views`` and ``make arc_compare`` at commit f7f3ed8 on the same
       checkout
     - 319 parts with their manifest, models within 27 ps of flat timing

The figures of release 1.3 are in the README's table of targets and in
``runs/top_trunk_spacing.rst``. Its open items are listed in the README's
section 1.

2 Release 1.2
=============

Release 1.2 of hull-txbf was built and signed off at commit 3c91935. It
rebuilds both levels from RTL with the SRAM clock lead of plan.rst section
6.2 and two mended crossings of the top, and keeps the flow, the floorplans
and the supply tap ECO of release 1.1.

2.1 Changes
-----------

The changes of release 1.2 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Change
     - Why
     - Runs and checks
   * - SRAM clock lead built to 1.1 ns from the earliest register that
       drives each SRAM, within 1.0 to 1.5 ns, with taps up to 1,300 um
       away (``flow/common/sram_lead.tcl``)
     - The tree stage measured the lead from the mean of all registers, and
       line table 1's input hold kept +7 ps.
     - part-16, ``make sram-lead-check``, ``signoff`` hold of part-16e
   * - The APB bridge takes the core's status only from its sixth ``pclk``
       edge after reset
     - A ``presetn`` pulse in test mode let the next transfer end with the
       response of a transfer that the core took after the cut.
     - bench ``+test=apb_reset_sweep``
   * - BIST done qualifies the fail flags at the TAP, with running, done
       and the flags changing two ``clk`` edges apart
     - A BIST_STATUS capture could read done with flags still clear.
     - ``make bist-order``, ``signoff`` crossings
   * - Document corrections of the burst end, the shortest core reset, APB
       transfers and requests around resets, the memory contents after
       BIST, the TAP start and the loop bounds
     - The documents said something false or left it open.
     - the RTL at commit 89a000d
   * - Partition synthesis reads the partition's own files
     - A change of the top's RTL rebuilt the partition from synthesis.
     - the same netlist byte for byte
   * - ``make signoff`` signs off the two top databases and runs the own
       checks side by side
     - The three sign-off runs one after another took about three hours.
     - ``make signoff`` at commit 3c91935

2.2 Runs
--------

The release rests on the runs listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - How it was made
     - Result
   * - part-16, part-16e, top-21, top-21e, top-21t
     - ``make all NUM_CORES=8`` on a new machine from an empty build folder,
       with the flow inputs of commit 3c91935
     - 109 min, the partition's detailed routing without a violation
   * - sign-off, record
     - ``signoff run --record`` of ``txbf_part`` whole, and of the two tops
       on their figure checks, committed in 3c91935
     - figures in ``runs/signoff.csv``
   * - sign-off, release
     - ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` at commit
       3c91935 on the same checkout
     - SIGNOFF PASS on ``txbf_part``, ``hull_txbf`` and ``hull_txbf_taps``
       (30, 31 and 32 groups), all 16 steps passed in 108 min 25 s
   * - hand-off set
     - ``make views`` and ``make arc_compare`` at commit de9b5f6 on the same
       checkout
     - 319 parts with their manifest, models within 27 ps of flat timing

The figures of release 1.2 are in the README's table of targets and in
``runs/lead_rebuild.rst``. Its open items were those of the README's
section 1 at commit 449b1a6.

3 Release 1.1
=============

Release 1.1 of hull-txbf was built and signed off at commit ab67b09. Its
hand-off set was built by ``make views`` at commit 37eb46f from the same
databases. The other commits after ab67b09 change documents and records
only. It changes the top by a
metal-only ECO and leaves the RTL, the partition and the released top's
flow as they were, so that ``make`` still builds part-15e and top-20e.

3.1 Changes
-----------

The changes of release 1.1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Change
     - Why
     - Runs and checks
   * - Supply taps opened to the north edge on TopMetal2 by a scripted ECO
       of the released top (``eco/taps.tcl``, ``make top_taps``)
     - A chip wire from the north edge reached a VDD tap only across fill
       and a VSS tap not at all.
     - top-20t, ``signoff run signoff/hull_txbf_taps.toml`` with its frozen
       table, ``make taps-check``
   * - Each VSS trunk row 3 um narrower on its VDD side
     - The rows of each pair stood 2 um apart over the whole strip, where
       TopMetal2 asks 5 um between wide straps on a long parallel run.
     - ``make tm2-spacing`` (2 markers on top-20e, none on top-20t)
   * - Hand-off views from the ECO's database, Liberty written without the
       clock ports' driving cell, TopMetal2 obstruction notched above the
       tap pins
     - The timing models counted the driving cell into every arc, and the
       obstruction covered the pins.
     - ``make views``, ``make arc_compare``
   * - The top's Liberty models written from sign-off's netlists and
       extraction of each corner, with the partitions flat and each input
       at its driver's transition (``scripts/timing_model.tcl``)
     - Models from the flow's nominal extraction differed from flat timing
       by up to 156 ps (``tdi`` setup, slow).
     - ``make views``, ``make arc_compare``, at most 28 ps at any port
   * - Hand-off netlists taken from sign-off's exports
     - The flow's ``6_final.v`` left out the antenna diodes that the
       hand-off SPEF holds.
     - ``make views``, ``make flat_timing FLAT_FROM=flow``
   * - Bench checks of the BIST backgrounds and of short ``presetn`` pulses
       in test mode, proofs for the other survivors
     - Eleven mutants survived without a further test.
     - ``runs/mutants_survivors.rst``, ``make mutant-proofs``
   * - Worst hold of the partition named as sign-off reports it, SRAM lead
       window derived again
     - The documents named a removal check of +7 ps that has +0.998 ns.
     - ``runs/part_hold_lead.rst``, plan.rst section 6.2

3.2 Runs
--------

The release rests on the runs listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - How it was made
     - Result
   * - part-15e, top-20e, top-20t
     - ``make all NUM_CORES=8`` from a clean checkout of commit 8416850,
       and the ECO again at commit ea56530
     - part-15e and top-20e repeat release 1.0, top-20t is the ECO
   * - sign-off, record
     - ``signoff run --record`` of ``hull_txbf_taps`` at commit 9cf5332
     - figures of top-20t in ``runs/signoff.csv``
   * - sign-off, release
     - ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` at commit
       ab67b09 on the same checkout
     - SIGNOFF PASS on ``txbf_part``, ``hull_txbf`` and ``hull_txbf_taps`` (29,
       30 and 31 groups), all 14 steps passed in 182 min 40 s
   * - hand-off set
     - ``make views`` at commit 37eb46f and ``make arc_compare`` at commit
       e57e6ce on the same checkout
     - 318 parts with their manifest, models within 28 ps of flat timing

3.3 Figures
-----------

The figures that release 1.1 changes are listed below. All others are those
of release 1.0.

=====================================  ============  ============
Figure                                 top-20e       top-20t
=====================================  ============  ============
Static IR drop at peak, VDD and VSS    0.55%, 0.49%  0.69%, 0.75%
Taps reaching the north edge           0 of 10       10 of 10
TopMetal2 spacing markers              2             0
Mutants caught, partition              26/30, 18/20  28/30, 18/20
Mutants caught, top                    26/30, 19/20  27/30, 19/20
=====================================  ============  ============

3.4 Open Items
--------------

The open items of release 1.1 are listed in the README's section 1. The
hand-off set is not part of the ``make signoff`` run and was built after it
from the signed-off databases (``runs/top_taps.rst``, section 5).

4 Release 1.0
=============

Release 1.0 of hull-txbf is commit 28f2f20. It holds
the full design of both levels at 7.407 ns, the constraints, the flow and its
hooks, the sign-off configurations with the specification's limits, and the
documents. Both levels were built by ``make signoff`` from a clean checkout and
give SIGNOFF PASS with ``signoff run --release``.

5 Contents
==========

The release contains the files listed below. The built views and reports are
not part of the repository. ``make signoff`` and then ``make views`` build
them from it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Contents
   * - RTL
     - ``rtl/``, SystemVerilog of both levels, last changed at commit 6021404
   * - Verification
     - ``tb/`` (top testbench), ``model/`` (bit-accurate model),
       ``tests/`` (reset, scan, netlist, elaboration and antenna checks)
   * - Constraints
     - ``constraints/``, modes func, shift and capture of both levels
   * - Flow
     - ``flow/``, ``scripts/``, ``mk/``, ``Makefile``
   * - Sign-off
     - ``signoff/``, configurations, locked limits and the open list
   * - Documents
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/arithmetic.rst``,
       ``doc/integration.rst``, ``doc/design_review.rst`` and these notes
   * - Runs
     - ``runs/``, run table, records, sign-off record and layout pictures
   * - Hand-off set (built)
     - ``make views``: filled GDS, LEF, Liberty at three corners, netlists,
       SPEF of each extraction corner, SDC of each mode, the LVS netlist,
       timing and IR reports, flat timing and the netlist runs, with
       ``MANIFEST.txt``

6 Runs
======

The release rests on the runs listed below. Their records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - How it was made
     - Result
   * - part-15, part-15e
     - ``make signoff`` from a clean checkout of commit 3e12c01, 8 threads
     - the partition's flow and ECO, detailed routing in 20 min 42 s
   * - top-19, top-19e
     - the same ``make signoff``
     - the top on the new outline, 30 strict antenna markers on one gate
   * - top-20, top-20e
     - top-19 routed again from its tree stage with the diodes of commit
       e825f2e
     - the final top, 0 strict antenna markers
   * - sign-off, record
     - ``signoff run --record`` on part-15e (commit 38c6885) and top-20e
       (commit e825f2e)
     - SIGNOFF PASS at both levels, figures in ``runs/signoff.csv``
   * - sign-off, release
     - ``make signoff_all SIGNOFF_FLAGS=--release`` on part-15e and top-20e
       (commit 8ccc6bb)
     - SIGNOFF PASS at both levels (30 and 31 groups passed, the record
       compared), and every own check passed
   * - hand-off set
     - ``make views`` on the same databases (commit 8ccc6bb)
     - 315 files in ``build/views``, each traced to its run in
       ``MANIFEST.txt``

7 Figures
=========

The main figures of the release are listed below. The README's table holds
every target.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition (part-15e)
     - Top (top-20e)
   * - Setup and hold slack, every mode and corner
     - +0.305 and +0.007 ns
     - +0.614 and +0.088 ns
   * - Static IR drop at peak, VDD and VSS
     - 0.50% and 0.53%
     - 0.55% and 0.49%
   * - Power at the peak window
     - 57.35 mW
     - 234.5 mW with the partitions
   * - Die area
     - 2,242,885 um2
     - 10,182,649 um2
   * - Cells after synthesis and as placed
     - 24,770 and 36,323
     - 2,645 and 5,981
   * - DRC, LVS, routing and antenna
     - clean
     - clean, strict antenna deck 0 markers

Flat timing of the top with all four partitions passed in all six sessions
(+0.599 ns setup and +0.016 ns hold at the slow corner, +2.955 and +0.034 ns
at the fast corner).

8 Open Items
============

The release is signed off. The items below stay open.

* The VSS taps lie south of the VDD trunk row on TopMetal2, so the chip
  reaches them only through a bump or pad opening above them.
* The partition's worst hold is +7 ps at the slow corner, at the data input
  of line table 1's SRAM, against +54 ps in part-14e. That SRAM's clock
  branch was routed partly on Metal3 and arrives 66 ps later. With the kit's
  standard cell Liberty of revision 0.1.4 the path misses by 24 ps.
* An OpenRCX split of a spare tie net without junctions (run part-13e) was
  not reduced to a small case.
* The SRAM clock lead was built to a window of 0.5 to 1.0 ns, which admits
  leads at which the SRAM input hold fails. The window derived again is 0.88
  to 3.4 ns at the slow corner, and the next rebuild builds 1.1 ns.
* Eleven mutants survive above the limits and have no further tests.

9 Rebuilding
============

The release is rebuilt from its checkout with the tools of the README's
section 3.

.. code-block:: text

   git clone REPOSITORY hull-txbf && cd hull-txbf
   make ci
   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
   make views

``make signoff`` took about an hour to the final databases of both levels on
the build machine, and the sign-off and the own checks about 90 minutes more.
Run top-20 repeated the top's stages from the tree stage on, with the hook of
commit e825f2e, which is what a rebuild at the release commit runs. Such a
rebuild of the whole release was not run.
