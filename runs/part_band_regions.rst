========================
Run part-3: band regions
========================

1 Run
=====

Each band became an inclusive region holding its macro's wrapper and collar
and, for a waveform copy, the word buffers of its four elements (2,615 cells
in each waveform band, 799 in each line-table band). Waveform bands were made
170 um tall and line-table bands 75 um. ``make part_place`` stopped in global
placement:

.. code-block:: text

   [INFO GPL-0014] Region name: band_wave1.
   [INFO GPL-0015] Region area:                126131.645 um^2
   [INFO GPL-0017] Fixed instances area:       567878.170 um^2
   [INFO GPL-0019] Utilization:                   -17.034 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

2 Cause and second attempt
==========================

The placer counts every fixed macro and keep-out of the block into each
region, so a band's free area comes out negative. The regions were then made
after global placement instead, moving band members that lay in the macro
column outside their band straight into it. Detailed placement could not
legalize the bands, which global placement had already filled with other
logic:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.

3 Outcome
=========

Regions were dropped. The waveform bands kept their new heights (run part-4).
The band logic can only be held in place once the word buffers and the logic
that loads them form one module that a fence takes whole, or once the placer
counts only the macros inside a region. Neither was tried.
