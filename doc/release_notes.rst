=========================
hull-txbf Release Notes
=========================

1 Release 1.0
=============

Release 1.0 of hull-txbf is the commit tagged ``v1.0``. It holds
the full design of both levels at 7.407 ns, the constraints, the flow and its
hooks, the sign-off configurations with the specification's limits, and the
documents. Both levels were built by ``make signoff`` from a clean checkout and
give SIGNOFF PASS with ``signoff run --release``.

2 Contents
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
     - ``rtl/``, SystemVerilog of both levels, frozen at commit 2e4f819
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

3 Runs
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

4 Figures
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

5 Open Items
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

6 Rebuilding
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
