=============================================================================
Runs part-13 to part-13e3: partition with the full grid and two ECO rounds
=============================================================================

1 Run
=====

Run part-13 is the partition's flow with the 3 um VDD strap over the west
channel and repair aiming 20% inside the capacitance and slew limits. It
continued the stopped run part-12 from its global route (same flow inputs
since commit ab48bb5) with 8 threads. Its ECO variant was built twice by
``make part_eco``: part-13e with the ECO and fill of commit 6e25a94, and
part-13e2 with the ECO of commit 126d472, and part-13e3 as the second ECO
round of commit 06da1c5 on part-13e2. ``signoff run`` judged all three.

2 Routing
=========

Detailed routing reached no violation in its first pass (6,960 to 0), as in
run part-12. The flow's antenna loop then ran five more rounds for three,
two, one and one nets, each a full pass of the router's first iterations,
so the stage took 1 h 57 min against about 25 min for the first pass. The
ECO repairs the last antennas in any case, so a limit of one or two rounds
(``MAX_REPAIR_ANTENNAS_ITER_DRT``) would save over an hour; it is not yet
set.

3 Fill
======

Sign-off of part-11e had found Metal2 to Metal5 below the 35% global density
and TopMetal2 empty. The fill rules now come from ``scripts/fill_rules.py``
and TopMetal2 fill from ``flow/txbf_part/fill.tcl``. The flow's density
analysis of the routed part-11e database estimated the effect:

=========  =====================  =========================
Layer      part-11e (sign-off)    denser rules (estimate)
=========  =====================  =========================
Metal2     24.1%                  40.9%
Metal3     26.6%                  43.2%
Metal4     34.6%                  40.3%
Metal5     34.7%                  42.6%
TopMetal2  0%                     45.6%
=========  =====================  =========================

Sign-off's drc of part-13e passed every rule: the density rules, the 800 um
windows and TopMetal2 among them.

4 Sign-off of part-13e
======================

Part-13e passed 24 groups, ir and drc among them. The channel strap took the
drop from 1.254% to within the limit. These failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 35577 loaded nets have no or partial parasitics (unrouted or open?): spare_64_low1
   OPEN  electrical   19 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_line_loader/g_table[1].u_sram/u_macro/A_DOUT[48] 82.32 fF (at most 64), u_line_loader/place11588/X 317 fF (at most 300)

The extraction of ``spare_64_low1`` joins the tie cell's output to none of the
seven spare inputs, while sign-off's routing check traced no open on that
net. Its cause was not found.

The ECO had judged capacitance with repair_design, which works on its own
wire estimates (EST-0027), and sign-off's slow corner takes the extraction's
capacitance times 1.12. The ECO now reads the extraction scaled by 1.2 and
gives every pin still over its limit a larger buffer or, for any other
driver, a buffer beside it. In part-13e2 it upsized 10 buffers and added 10
drive buffers, three of them at SRAM outputs.

5 Sign-off of part-13e2 and part-13e3
=====================================

Part-13e2 cleared the SRAM outputs but left three pins over their limit, the
worst on nets that its own routing had changed:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_config_port/line_wdata[11]$_DFFE_PP_/Q 309.1 fF (at most 300), fanout14254/X 307.8 fF (at most 300)

The extraction of ``spare_64_low1`` was partial again, so the net came from
the base variant: the flow's own extraction shows it too
(``report_parasitic_annotation`` finds one partially annotated driver,
``spare_64_tielow_1/L_LO``). Its sign-off was stopped before drc.

The ECO now runs a second round on the first one's result and extraction,
and every round takes the wires off a net with a partial extraction. Run
part-13e3 is that second round, run on part-13e2: it upsized 5 buffers,
added 2 drive buffers and 2 port buffers, and routed 23 nets again, the spare
tie net among them. Its sign-off passed every group:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 29 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL txbf_part (not signed off): 27 passed; failed: electrical

The one failing item was the pending row of the capacitance miss, which no
longer failed and had to go. The figures were recorded (``--record``) in
``runs/signoff.csv``, and a second run of the whole sign-off on the same
database followed with the row removed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2482 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS txbf_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

6 Before and after
==================

The table compares the sign-off runs of the partition.

=================  ============  ============  ============
Figure             part-11e      part-13e      part-13e3
=================  ============  ============  ============
Setup slack        +0.334 ns     +0.590 ns     +0.245 ns
Hold slack         +0.007 ns     +0.027 ns     +0.035 ns
IR drop, VDD       1.254%        pass          0.55%
IR drop, VSS       pass          pass          0.66%
Capacitance        14 pins       5 pins        0
Parasitics         pass          1 net         pass
DRC                density       clean         clean
Power              35.9 mW       36.2 mW       36.2 mW
=================  ============  ============  ============

The drive buffers at the SRAM outputs cost setup slack on the read path,
which binds: +0.590 ns became +0.245 ns.

7 Reproduction
==============

``make part_eco`` was run once more at commit d940455 (ECO buffers made by
one procedure, otherwise the flow of part-13e3) in a scratch copy of the
repository, from part-13's base database and with 8 threads. Both rounds ran
from the Makefile. Round 1 routed 279 nets again, one more than part-13e2's
first round, since the spare tie net with a partial extraction was now taken
in the first round. Round 2 routed 22 nets.

The result was compared with part-13e3 as follows.

=============================  ==========================================
Item                           Result
=============================  ==========================================
Netlist (``6_final.v``)        identical
Cells and placements (DEF)     identical, decap names in another order
Routed wires (DEF)             the same segments, 3 nets in another order
Extraction (``6_final.spef``)  identical but for its header
=============================  ==========================================

The make target therefore repeats the signed-off partition. Sign-off was not
run again on the copy.

8 Spare tie net
===============

Run part-13e's sign-off traced the metal of ``spare_64_low1`` as one piece
(routing check), while its extraction left the tie cell's output on a node of
its own with all seven loads on another. The flow's extraction of the base
database (``6_final.spef`` of part-13) splits the net the same way. Both are
OpenRCX with the kit's rules. The router wrote the net as 13 wire paths and 10
vias with no junction between them. They meet only at shared end points.
Four paths and a via meet at the lower end of the tie's leg (432.00,
1173.90 um). The extraction seems to lose a join where paths meet only at
their ends. This was not reduced to a small
case, and it stands as a fault of the extraction, not of the metal. In
part-13e3 the rerouted net extracts whole, both in the flow (OpenRCX rerun on
the final database for this record) and in sign-off, and the ECO reroutes any
net with a partial extraction.

9 Not checked
=============

The ECO's figures after routing come from global-route estimates and are
only a guide. Sign-off did not run on the reproduction of section 7.
