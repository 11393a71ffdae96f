=====================================
Run top-5: region for the top's logic
=====================================

1 Run
=====

Runs top-4 and top-5 used the same outline and partition views. Top-5
turned off the routability and timing-driven modes of global placement and
held every cell of the top's own logic (2,489 cells) in an inclusive region
over the 376 um west of u_part0. Run by ``make top_clean`` and ``make
top_place``.

The routability mode was dropped because its congestion map cannot be
changed by the top's cells. The partitions close Metal1 to TopMetal1, and
the map counts every broadcast net that spans them. In run top-4, 42.9% of
the map's tiles overflowed in the first round and 85.5% in the last:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 87012 (42.91%)
   [INFO GPL-0042] Number of overflowed tiles: 173364 (85.49%)

The timing-driven mode was dropped because its repair buffered nets of an
unfinished placement. After the routability rounds, top-4's wire length grew
from 0.9 to 20 m while the overflow stayed between 0.35 and 0.45, so the
second repair buffered 3,006 of 3,356 nets before it stopped (RSZ-2008).

2 Results
=========

Global placement stopped. It counts every blockage of the die as fixed area
of the region, more than the region holds, and the region's step then
diverged:

.. code-block:: text

   [INFO GPL-0015] Region area:                538521.858 um^2
   [INFO GPL-0017] Fixed instances area:       754637.990 um^2
   [INFO GPL-0019] Utilization:                   -25.077 %
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The region was removed. Runs top-6 to top-9 (``top_placed.rst``) keep the
logic in its area by soft blockages instead.

3 Not run
=========

Nothing past global placement.
