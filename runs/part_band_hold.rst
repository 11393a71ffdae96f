===========================================
Run part-5: larger outline, band logic held
===========================================

1 Run
=====

After the tree, the cells of run part-4 took about 687,000 um2, so the
1,500 x 1,180 um core stood at 66% with the macros. The outline became
1,700.16 x 1,319.22 um (core 2.22 mm2), which gives 52% at the same cell area.
Each line-table band is 100 um and the waveform bands 205 um and 213 um, so
that the mean band is about 140 um. The east column is about 900 um wide.

Two changes were made at the cause of the overflow of run part-4, where band
logic lay beyond another macro and the router used the narrow gaps in the
macros' Metal2 to Metal4 obstructions:

* Routing. ``flow/common/fastroute.tcl`` closes Metal2 to Metal4 to the
  global router over every placed macro, less a 10 um margin at its edges, so
  that no route can cross a macro below Metal5. It runs again before global
  routing, because the floorplan applies it before the macros are placed.
* Placement. ``flow/txbf_part/bands.tcl`` runs a wirelength-only global
  placement, moves each macro's own logic (wrapper and collar, and for a
  waveform copy its port and its elements' word buffers) into its band,
  legalizes it and holds it there, and blocks the bands for every other cell
  during the flow's main pass. ``band_release.tcl`` frees both afterwards.

Global connection now follows scan stitching, resizing, the tree and every
later step (``flow/common/supplies.tcl``), which stops with an error if a
supply pin is left on no supply net. Before the change, the run part-4
database after the tree had 14,346 such pins. The flow constraints of both
levels now declare ``test_mode`` a false path, since every sign-off mode
holds it constant by case analysis.

Run by ``make part_clean`` and ``make part_route_probe``, with ``make
part_timing TIMING_STAGE=3_place``.

2 Findings
==========

The picture after the tree showed the waveform bands overflowing into the
east column in a wedge of densely packed cells. The legalization in
``bands.tcl`` had run with the first pass's other cells still in the bands,
so the waveform bands held both and spilled. The main pass then packed the
rest of the logic into the north half of the east column.

The probe's global route ran extra congestion iterations for 16 minutes
without finishing and was stopped, so this run has no overflow figure:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_datapath\/g_element\[3\].u_element\/g_buffer\[1\].buffer_clk
   [INFO GRT-0102] Start extra iteration 9/10

The worst placed paths end at the scan enable of the word buffers of
elements 4 and 5, which now lie in the band of waveform copy 1 at the far
corner from the ``scan_en`` pin. Paths launched by registers met timing. The
tree stage inserted 2,234 hold buffers and left the scan enable of the clock
gates 0.866 ns short.

=====================================  ==========  ==========
Figure (slow corner)                   part-4      part-5
=====================================  ==========  ==========
Core (mm2)                             1.75        2.22
Placed WNS (ns)                        -0.060      -2.132
Placed TNS (ns)                        -0.48       -2,697
Placed WNS, registers only (ns)        +0.01       +0.04
Tree WNS (ns)                          -1.317      -0.866
Hold buffers                           2,340       2,234
Overflow                               1,832       not finished
=====================================  ==========  ==========

3 Fix
=====

Only the held cells are legalized, with every other cell unplaced for the
main pass. A waveform band takes its four elements whole, so that the wires
from the word buffers to the sample selection stay inside it, and every band
reaches 200 um past its macro into the east column (run part-6).

4 Not run
=========

The route probe did not finish, and the tree stage's timing report was not
made.
