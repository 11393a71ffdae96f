==================================================
Run part-12: channel VDD strap, stopped in routing
==================================================

1 Run
=====

The flow of run part-11 with a 3 um VDD strap on TopMetal1 over the west
channel and repair that aims 20% inside the capacitance and slew limits
(``CAP_MARGIN`` and ``SLEW_MARGIN``), run in a separate work area at commit
ab48bb5 with 7 threads beside the top's runs.

2 Results
=========

Global route had zero overflow again and detailed routing reached no
violation in its first pass (6,960 to 0 in four iterations). The repair
before routing inserted 110 buffers in 95 nets for capacitance and slew,
against 7 in 9 nets in run part-11. The run was stopped during the third
round of antenna repair after routing, to give its threads to the top's
detailed routing, so no database, drop or sign-off figure exists.

3 Not run
=========

The ECO stage, fill, GDS and ``signoff``. Whether the strap brings the drop
under 0.8% and the margins leave no capacitance miss is still open.
