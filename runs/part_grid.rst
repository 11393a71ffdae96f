========================================
Run part-1: grid with core Metal5 straps
========================================

1 Run
=====

The partition's first grid had Metal1 rails, horizontal Metal5 straps (1.6 um
every 50.4 um) and vertical TopMetal1 straps over the whole core, with the
rails joined to TopMetal1 through stacked vias. It was run by ``make
part_floorplan``. The power-grid step printed its first line and then nothing
for over 30 minutes at full load on one core, and it was stopped:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: core

2 Cause
=======

The grid alone was tried in a session of its own on the same database. Rails
and TopMetal1 straps were done in 2 s. Adding the core Metal5 straps made the
step run without end, since every rail-to-TopMetal1 via stack then crosses
Metal5 straps of both nets. With the Metal5 straps laid over rails of their
own net instead, it finished in 35 s but could not join the rails:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (791.5200, 1118.6600) - (1495.2000, 1138.0000) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

3 Fix
=====

Metal5 straps stand only over the SRAMs, in the macro grid that crosses their
Metal4 supply pins. The rails reach TopMetal1 through via stacks two cuts wide.
The drop is set by the TopMetal1 straps (5 um every 75 um per net), which the
core Metal5 straps would have helped little.

The grid step before and after the fix is compared below.

=========================  ===================  ==========
Grid                       Power-grid step      Result
=========================  ===================  ==========
Core and macro Metal5      over 30 min          stopped
Macro Metal5 only          2 s                  complete
=========================  ===================  ==========

4 Not checked
=============

The grid was not checked for drop. The plan's Metal5 straps over the core
are not built, which the specification has to state.
