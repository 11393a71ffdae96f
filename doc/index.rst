=========
hull-txbf
=========

hull-txbf is the 32-element sigma-delta transmit beamformer of the probe ASIC.
Its documents are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - plan.rst
     - specification, with datapath, latency, sequencing, memories, clocks,
       resets, floorplan, clocking, power and measured sizes
   * - interface.rst
     - ports, APB registers, TAP, concurrent requests and resets
   * - arithmetic.rst
     - datapath arithmetic, loop coefficients and stability
   * - design_review.rst
     - review findings with their fixes and the tests that cover them
   * - integration.rst
     - outline, pins, views, supply taps and drop, clocks, port budgets,
       resets, test interface and layers for the chip that places the block
   * - release_notes.rst
     - contents of release 1.0, the runs behind it, its figures, open items
       and how to rebuild it
