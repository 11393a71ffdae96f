===================
hull-txbf flow runs
===================

1 Runs
======

Each row below is one run of the flow on the full-size netlist at 7.407 ns.
Slack is at the slow corner (1.08 V, 125 C) in ns, timed with one corner per
session by ``make part_timing`` or ``make top_timing``. Placed slack uses ideal
clocks and placement parasitics. Hold is shown for the stage where it was last
repaired or, before the tree, as seen with ideal clocks. Overflow is the total
of the global router's congestion report. Area is the share of the core taken
by cells and macros. Runs part-1 to part-4 and top-1 to top-3 used the flow of
commit 956b165, runs part-5 to part-7 and top-4 that of commit 6be59a1, and
runs part-8 to part-10 and top-5 to top-13 that of the commit that adds
their records. Run part-11 used the flow of commit 90f3b1e, part-11e the ECO
of commit b184df5 without its capacitance upsizing (which came after it),
part-12 commit ab48bb5, top-14 and top-14e commit b12a3e0, and top-14f
commit 12ba98a. Run part-13 continued part-12 from its global route, part-13e
used the ECO and fill of commit 6e25a94, part-13e2 the ECO of commit 126d472
and part-13e3 the second ECO round of commit 06da1c5, run on part-13e2.
Runs top-16 and top-16e used commit 06da1c5, and top-16f the fill rule of
commit c5eea4d on the routed database of top-16e. Runs part-14 to top-17e
are ``make signoff`` from a clean checkout of commit cb8e04f, top-18 and
top-18e the input-port diodes of commit 31362e8, and top-18e2 the top's ECO
hold margin of commit 1b26004. Run top-20t is the supply tap ECO of commit
ab67b09 on top-20e, rebuilt with both levels from a clean checkout of
commit 8416850. Runs part-16 to top-21t are ``make all`` on a new machine
with the flow of commit 3c91935, and their sign-off ``make signoff`` at that
commit. Runs top-22 to top-22t are ``make all`` and ``make signoff`` on
another new machine at commit f7f3ed8, with part-16 and part-16e built again
from the same inputs and equal figures. Runs part-15 to top-19e are ``make signoff``
from a clean checkout of commit 3e12c01, probe top-19p ran that commit's top
to global route on the views of part-14e, and top-20 and top-20e are top-19
routed again with the repeater diodes of commit e825f2e. The signoff
figures of part-11, part-11e and top-14e come from ``signoff run`` with its
own extraction at every corner. Runs top-5 to top-13 read partition views written from the
tree stage (top-5 to top-9 those of run part-8, top-10 to top-13 those of run
part-10), so their figures are estimates. Routed slack of runs top-11 to
top-13 comes from an extraction in a separate session, and their DRC count is
the detailed router's own.

.. list-table::
   :header-rows: 1

   * - Run
     - Id
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `Grid with core Metal5 straps <part_grid.rst>`_
     - part-1
     - txbf_part
     - power grid, stopped
     - --
     - --
     - --
     - --
     - not run
     - 58%
   * - `Comb as planned <part_comb.rst>`_
     - part-2
     - txbf_part
     - global route
     - -0.178 placed, -0.380 tree
     - -4.02 placed
     - +0.06 (tree)
     - 2,940
     - not run
     - 59% placed
   * - `Band regions <part_band_regions.rst>`_
     - part-3
     - txbf_part
     - global placement, failed
     - --
     - --
     - --
     - --
     - not run
     - --
   * - `Waveform bands by content <part_tall_bands.rst>`_
     - part-4
     - txbf_part
     - global route
     - -0.060 placed, -1.317 tree
     - -0.48 placed, -2.71 tree
     - +0.097 (tree)
     - 1,832
     - not run
     - 59% placed, 66% tree
   * - `Larger outline, band logic held <part_band_hold.rst>`_
     - part-5
     - txbf_part
     - global route, stopped
     - -2.132 placed, -0.866 tree
     - -2,697 placed
     - +0.06 (tree)
     - not finished
     - not run
     - 2.22 mm2 core
   * - `Elements in the waveform bands <part_band_elements.rst>`_
     - part-6
     - txbf_part
     - clock tree, stopped
     - -3.200 tree repair
     - --
     - --
     - --
     - not run
     - --
   * - `Band logic spread by order <part_band_spread.rst>`_
     - part-7
     - txbf_part
     - global route, stopped
     - -8.289 placed, -1.502 tree
     - -3,480 placed, -1,510 tree
     - +0.086 (tree)
     - not finished
     - not run
     - 47.5% placed, 52.4% tree
   * - `Comb on the larger outline <part_comb_free.rst>`_
     - part-8
     - txbf_part
     - global route probe
     - +0.157 placed, +0.073 tree
     - 0 tree
     - +0.057 (tree, fast)
     - 2,831
     - not run
     - 50% tree
   * - `Line tables in a column, waveform copies south <part_edges.rst>`_
     - part-9
     - txbf_part
     - global route probe
     - +0.062 tree
     - 0 tree
     - +0.053 (tree, fast)
     - 128
     - not run
     - 50% tree
   * - `West channel, zero overflow <part_west_channel.rst>`_
     - part-10
     - txbf_part
     - global route probe
     - +0.413 placed, +0.084 tree
     - 0 tree
     - +0.059 (tree, fast)
     - 0
     - not run
     - 50% tree
   * - `First routed partition <part_first_pass.rst>`_
     - part-11
     - txbf_part
     - final, signoff
     - +0.270 signoff
     - 0
     - -0.039 (signoff, fast)
     - 0
     - density only
     - 51%
   * - `Repair on the routed partition <part_eco.rst>`_
     - part-11e
     - txbf_part
     - ECO, signoff
     - +0.334 signoff
     - 0
     - +0.007 (signoff, fast)
     - 0
     - density only
     - 51%
   * - `Channel VDD strap <part_channel_strap.rst>`_
     - part-12
     - txbf_part
     - detailed route, stopped
     - --
     - --
     - --
     - 0
     - --
     - --
   * - `Partition with the full grid <part_final.rst>`_
     - part-13
     - txbf_part
     - final
     - +0.718 (flow extraction)
     - 0
     - -0.078 (flow extraction)
     - 0
     - 0 (router)
     - 51%
   * - `Partition with the full grid <part_final.rst>`_
     - part-13e
     - txbf_part
     - ECO, signoff
     - +0.590 signoff
     - 0
     - +0.027 signoff
     - 0
     - clean
     - 51%
   * - `Partition with the full grid <part_final.rst>`_
     - part-13e2
     - txbf_part
     - ECO, signoff stopped before drc
     - met
     - 0
     - met
     - 0
     - not run
     - 51%
   * - `Partition with the full grid <part_final.rst>`_
     - part-13e3
     - txbf_part
     - second ECO round, signoff
     - +0.245 signoff
     - 0
     - +0.035 signoff
     - 0
     - clean
     - 51%
   * - `Abstract from placement <top_abstract.rst>`_
     - top-1
     - hull_txbf
     - placement
     - -4.294
     - -223.9
     - +0.236 ideal
     - --
     - not run
     - 85%
   * - `Abstract after the tree <top_abstract.rst>`_
     - top-2
     - hull_txbf
     - placement
     - -1.557
     - -50.75
     - +0.236 ideal
     - --
     - not run
     - 85%
   * - `North band kept free <top_north_band.rst>`_
     - top-3
     - hull_txbf
     - placement
     - -0.566
     - -16.93
     - +0.249 ideal
     - --
     - not run
     - 85%
   * - `Larger partitions <top_outline.rst>`_
     - top-4
     - hull_txbf
     - global placement, failed
     - --
     - --
     - --
     - --
     - not run
     - --
   * - `Region for the top logic <top_region.rst>`_
     - top-5
     - hull_txbf
     - global placement, failed
     - --
     - --
     - --
     - --
     - not run
     - --
   * - `South band and east strip blocked <top_placed.rst>`_
     - top-6
     - hull_txbf
     - global placement, diverged
     - --
     - --
     - --
     - --
     - not run
     - --
   * - `Edge cells held <top_placed.rst>`_
     - top-7
     - hull_txbf
     - placement
     - -3.554
     - -275
     - --
     - --
     - not run
     - --
   * - `Head buffers, pins over the region <top_placed.rst>`_
     - top-8
     - hull_txbf
     - placement
     - -6.427
     - --
     - --
     - --
     - not run
     - --
   * - `Middle pins, wire-length repair <top_placed.rst>`_
     - top-9
     - hull_txbf
     - placement
     - -0.229 placed
     - -0.430
     - +0.078 (ideal, fast)
     - --
     - not run
     - 87%
   * - `Own trunk, first tree <top_clock.rst>`_
     - top-10
     - hull_txbf
     - clock tree
     - -0.027 placed, -0.135 tree
     - -0.191 tree
     - +0.061 (tree, fast)
     - --
     - not run
     - 87%
   * - `Tree balanced on the estimate <top_clock.rst>`_
     - top-11
     - hull_txbf
     - detailed route
     - +0.075 placed, +0.523 routed
     - 0
     - -0.088 (routed, fast)
     - 0
     - 0 (router)
     - 87%
   * - `Tree balanced on Metal5 wire <top_clock.rst>`_
     - top-12
     - hull_txbf
     - detailed route
     - +0.075 placed, -0.186 tree, +0.400 routed
     - 0 routed
     - +0.060 (routed, fast)
     - 0
     - 0 (router)
     - 87%
   * - `Metal5 wire in repair, dropped <top_clock.rst>`_
     - top-13
     - hull_txbf
     - detailed route
     - +0.239 routed
     - 0
     - +0.014 (routed, fast)
     - 0
     - 0 (router)
     - 87%
   * - `First routed and merged top <top_final.rst>`_
     - top-14
     - hull_txbf
     - final
     - --
     - --
     - --
     - 0
     - 0 (router)
     - 87%
   * - `Top after ECO <top_final.rst>`_
     - top-14e
     - hull_txbf
     - ECO, signoff without drc
     - met in func, -3.178 in shift
     - 0 in func
     - met in func, -1.951 in shift
     - 0
     - not run
     - 87%
   * - `First routed and merged top <top_final.rst>`_
     - top-14f
     - hull_txbf
     - second ECO, signoff routing, antenna and lvs
     - --
     - --
     - --
     - 0
     - 0 shorts, not run
     - 87%
   * - `Trunk feeds to partition straps <top_grid_feeds.rst>`_
     - top-15p
     - hull_txbf
     - grid probe on run top-14
     - --
     - --
     - --
     - --
     - not run
     - 87%
   * - `Top with trunk feeds and test modes <top_signoff.rst>`_
     - top-16
     - hull_txbf
     - final
     - --
     - --
     - --
     - 0
     - 0 (router)
     - 87%
   * - `Top with trunk feeds and test modes <top_signoff.rst>`_
     - top-16e
     - hull_txbf
     - ECO, signoff without drc
     - +0.836 signoff, all modes
     - 0
     - +0.047 signoff, all modes
     - 0
     - not run
     - 87%
   * - `Top DRC and Metal1 row fill <top_fill.rst>`_
     - top-16e
     - hull_txbf
     - signoff drc
     - --
     - --
     - --
     - --
     - 3 density windows (M1.j, M1Fil.h)
     - 87%
   * - `Top DRC and Metal1 row fill <top_fill.rst>`_
     - top-16f
     - hull_txbf
     - fill, GDS, full signoff (PASS)
     - +0.836 signoff, all modes
     - 0
     - +0.047 signoff, all modes
     - 0
     - 0 (signoff drc)
     - 87%
   * - `Clean build <clean_build.rst>`_
     - part-14e
     - txbf_part
     - clean build, full signoff (PASS)
     - +0.245 signoff, all modes
     - 0
     - +0.035 signoff, all modes
     - 0
     - 0 (signoff drc)
     - 51%
   * - `Clean build <clean_build.rst>`_
     - top-17e
     - hull_txbf
     - clean build, full signoff (PASS)
     - +0.817 signoff, all modes
     - 0
     - +0.047 signoff, all modes
     - 0
     - 0 (signoff drc), 8 strict antenna markers
     - 87%
   * - `Input-port diodes <clean_build.rst>`_
     - top-18e
     - hull_txbf
     - final, full signoff (PASS)
     - +0.784 signoff, all modes
     - 0
     - +0.040 signoff, all modes
     - 0
     - 0 (signoff drc), 0 strict antenna markers
     - 87%
   * - `Hold margin at the top <clean_build.rst>`_
     - top-18e2
     - hull_txbf
     - final, full signoff (PASS)
     - +0.784 signoff, all modes
     - 0
     - +0.113 signoff, all modes
     - 0
     - 0 (signoff drc), 0 strict antenna markers
     - 87%
   * - `Peak load <peak_load.rst>`_
     - part-15e
     - txbf_part
     - clean build, full signoff (PASS)
     - +0.305 signoff, all modes
     - 0
     - +0.007 signoff, all modes
     - 0
     - 0 (signoff drc)
     - 51%
   * - `West region <top_west_region.rst>`_
     - top-19p
     - hull_txbf
     - global route, probe
     - +0.164
     - 0
     - +0.060 (fast)
     - 0
     - not run
     - --
   * - `West region <top_west_region.rst>`_
     - top-19e
     - hull_txbf
     - clean build, fill, GDS
     - --
     - --
     - --
     - 0
     - 30 strict antenna markers on one gate
     - --
   * - `Repeater diodes <peak_load.rst>`_
     - top-20e
     - hull_txbf
     - final, full signoff (PASS)
     - +0.614 signoff, all modes
     - 0
     - +0.088 signoff, all modes
     - 0
     - 0 (signoff drc), 0 strict antenna markers
     - 90%
   * - `Supply taps to the north edge <top_taps.rst>`_
     - top-20t
     - hull_txbf
     - metal-only ECO of top-20e, full signoff
     - +0.614 signoff, all modes
     - 0
     - +0.088 signoff, all modes
     - 0
     - 0 (signoff drc)
     - 90%
   * - `SRAM lead rebuild <lead_rebuild.rst>`_
     - part-16
     - txbf_part
     - tree stage, global route
     - +0.001 (global route)
     - 0
     - +0.060 (global route)
     - 0
     - --
     - 51%
   * - `SRAM lead rebuild <lead_rebuild.rst>`_
     - part-16e
     - txbf_part
     - final, full signoff (PASS)
     - +0.406 signoff, all modes
     - 0
     - +0.027 signoff, all modes
     - 0
     - 0 (signoff drc)
     - 51%
   * - `SRAM lead rebuild <lead_rebuild.rst>`_
     - top-21e
     - hull_txbf
     - final, full signoff (PASS)
     - +0.734 signoff, all modes
     - 0
     - +0.092 signoff, all modes
     - 0
     - 0 (signoff drc)
     - 90%
   * - `SRAM lead rebuild <lead_rebuild.rst>`_
     - top-21t
     - hull_txbf
     - metal-only ECO of top-21e, full signoff (PASS)
     - +0.734 signoff, all modes
     - 0
     - +0.092 signoff, all modes
     - 0
     - 0 (signoff drc)
     - 90%
   * - `Trunk rows 5 um apart <top_trunk_spacing.rst>`_
     - top-22e
     - hull_txbf
     - final, full signoff (PASS)
     - +0.729 signoff, all modes
     - 0
     - +0.092 signoff, all modes
     - 0
     - 0 (signoff drc), 0 TM2.bR markers
     - 90%
   * - `Trunk rows 5 um apart <top_trunk_spacing.rst>`_
     - top-22t
     - hull_txbf
     - metal-only ECO of top-22e, full signoff (PASS)
     - +0.729 signoff, all modes
     - 0
     - +0.092 signoff, all modes
     - 0
     - 0 (signoff drc), 0 TM2.bR markers
     - 90%

The runs of ``signoff`` on the top's function checks are listed below. Run
fn-1 used the bench of commit 53814cf, run fn-2 that of commit b0cb59f and
run fn-3 that of commit af91bd6.

.. list-table::
   :header-rows: 1

   * - Run
     - Id
     - Checks
     - Result
   * - `Bench and mutants <top_function.rst>`_
     - fn-1
     - coverage, mutants
     - coverage 96.0% of lines and 93.1% of branches, mutants 25 of 30 (fail)
   * - `Bench and mutants <top_function.rst>`_
     - fn-2
     - bench, mutants
     - bench 11 of 11 runs, mutants 26 of 30 and 19 of 20 (pass)
   * - `Surviving mutants <mutants_survivors.rst>`_
     - fn-3
     - bench, mutants, coverage at both levels
     - partition 28 of 30 and 18 of 20, top 27 of 30 and 19 of 20 (pass),
       eight survivors with proofs or arguments

The analyses below read released databases and rebuilt nothing.

.. list-table::
   :header-rows: 1

   * - Record
     - Database
     - Result
   * - `Worst hold path and SRAM clock lead <part_hold_lead.rst>`_
     - part-14e, part-15e
     - worst hold +0.0068 ns at line table 1's ``A_DIN[4]``, lead window
       0.88 to 3.4 ns at the slow corner

2 Pictures
==========

The pictures are drawn by ``make part_image`` and ``make top_image``
(``scripts/layout_image.py``). Cells are blue, SRAMs and partitions orange,
keep-outs grey, supply straps light grey (TopMetal1) and pink (TopMetal2), taps
green and signal pins red.

The partition of run part-16 after routing:

.. image:: txbf_part_layout.png

The global route of run part-10 (``make part_route_probe``) left no
overflowing cell, so its congestion map has nothing to mark and is not kept.

The top of run top-22 after routing:

.. image:: hull_txbf_layout.png

3 Not run
=========

Runs up to top-13 read partition views written from a tree stage before
routing, so their figures are estimates. The top of runs top-16 to top-16f
was built on the views of run part-13e2 and signed off with those of
part-13e3. The top of runs top-17 to top-18e2 was built and signed off on the
views of part-14e, that of runs top-19 to top-20e on those of part-15e, and
that of runs top-21 to top-22t on those of part-16e.
