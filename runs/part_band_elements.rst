==========================================
Run part-6: elements in the waveform bands
==========================================

1 Run
=====

The floorplan of run part-5 with three changes to ``bands.tcl``. Each
waveform band takes the four elements that its copy serves whole, so that the
768 wires from their word buffers to their sample selection stay inside it.
Every band reaches 200 um past its macro into the east column, because a
waveform copy's logic (about 120,000 um2) would fill the 145,000 um2 below
its macro to over 80%. Only the held cells are legalized, with every other
cell unplaced. A member outside its band was still moved by clamping its x
to the band and spreading its height over the band.

Run by ``make -C $FLOW_HOME ... DESIGN_CONFIG=flow/txbf_part/config.mk
clean_place clean_cts`` and ``make part_route_probe``.

2 Findings
==========

Global placement took four routability rounds instead of 23. The picture
after detailed placement still showed a solid wedge of cells at the east end
of each waveform band: the first pass had placed the 16 elements in the east
column, so clamping put about 4,000 cells of each band on the band's east
edge, and legalization spread them from that line.

The tree stage's timing repair was stopped after 13 minutes at an iteration
that read:

.. code-block:: text

       2550* |      29 |     726 |      265 |      0 |   114 |    +0.5% |   -3.200 |     -434.5 |    -3860.1 |   4491 | u_datapath/g_element\[1\].u_element/fetch_count\[8\]$_SDFFE_PP0P_/D

The element logic crushed into the wedge was the cause.

3 Fix
=====

A member is no longer clamped. Each group is spread evenly over its band in
the order of its first-pass positions, x and y each on their own, so that
cells keep their order and most of their neighbours (run part-7). In a
scratch session on the floorplan database, scaling the first pass's spread
onto the band instead left the same wedge at a smaller size, and the spread
by order filled every band without a wedge.

4 Not run
=========

The global route and the timing reports of this run.
