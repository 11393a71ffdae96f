===================================================================
Runs part-14e and part-15e: worst hold path and the SRAM clock lead
===================================================================

1 Worst Hold of Part-15e
========================

Each hold report of the sign-off of part-15e lists the ``asynchronous`` path
group first and the ``clk`` group after it. The first path of the ``func``
reports is the removal check from the reset synchronizer to ``part_ready``,
but it is not the worst. The partition's worst hold at the slow corner is
line table 1's write data register into its SRAM, in every mode. The worst
path of each corner is listed below, the same in ``func``, ``shift`` and
``capture``.

==========  =====================================================  ==========
Corner      Worst hold path                                        Slack (ns)
==========  =====================================================  ==========
slow        table 1 ``write_data_q[4]`` to ``u_macro/A_DIN[4]``    +0.0068
typical     table 1 ``bist_write_data_q[62]`` to ``A_BIST_DIN``    +0.0388
fast        element 4 ``word[18]`` to element 2 ``word[27]/SCD``   +0.0336
==========  =====================================================  ==========

The five worst paths at the slow corner all end at line table 1's SRAM.

.. code-block:: text

   write_data_q[4]$_DFF_P_        u_macro  0.0068
   write_data_q[2]$_DFF_P_        u_macro  0.0090
   bist_write_data_q[62]$_DFF_P_  u_macro  0.0125
   write_mask_q[62]$_DFF_P_       u_macro  0.0220
   write_mask_q[0]$_DFF_P_        u_macro  0.0243 (0.0242 in shift)

The removal check to ``part_ready`` has +0.998 ns at the slow corner, +0.565
ns at typical and +0.337 ns at the fast corner, in ``func`` only. The test
modes bypass the reset synchronizer, and their reports hold no asynchronous
group. The worst fast path is a scan data input of the fetch buffers, and the
worst SRAM path at the fast corner is table 0's ``write_mask_q[6]`` at
+0.0447 ns. Flat timing of the top reads the same table 1 path at +0.016 ns
at the slow corner.

The slow path is shown below as sign-off reports it (``func``).

.. code-block:: text

   1.6540 ^ clkbuf_leaf_137_clk_regs/X (sg13g2_buf_16)
   1.6557 ^ u_line_loader/g_table[1].u_sram/write_data_q[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   1.9758 ^ u_line_loader/g_table[1].u_sram/write_data_q[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1.9761 ^ u_line_loader/g_table[1].u_sram/u_macro/A_DIN[4] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.3618 ^ delaybuf_11_clk/X (sg13g2_buf_16)
   0.6841 ^ sram_clock_driver_3/X (sg13g2_buf_4)
   0.9664 ^ sram_clock_buffer_3/X (sg13g2_buf_16)
   0.9667 ^ u_line_loader/g_table[1].u_sram/u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.0500    1.0167   clock uncertainty
   0.0000    1.0167   clock reconvergence pessimism
   0.9526    1.9693   library hold time
             0.0068   slack (MET)

The register's clock arrives 0.689 ns after the SRAM's in this check, with
the register's arrival early and the SRAM's late. The branch of table 1
hangs on the clock root's delay buffers, so the two clock paths share only
the port and get no reconvergence credit.


2 Method
========

Nothing was rebuilt. The timing below comes from OpenSTA in ``openroad``,
one corner per session and one thread. Each session read the standard cell
Liberty of the corner, the macro's Liberty, the database and SPEF that
sign-off exported and extracted for the run, and
``constraints/txbf_part/func.sdc`` with the clock tree built. The fast
corner reads the cells at 1.32 V and -40 C and the macro at 1.32 V and -55 C,
the only fast view of the macro. Part-14e was read from its own sign-off
folder, whose database matches the ECO database kept for it.

The flow and sign-off read the standard cell Liberty of the flow's platform,
revision 0.1.3. The kit's own Liberty is revision 0.1.4. Each session was
run with both, and the sessions with revision 0.1.3 repeat the sign-off
reports of both runs to the picosecond (+0.0068, +0.0336, +0.0541 and
+0.0349 ns). Liberty tables were read by bilinear interpolation at the slews
and loads of the paths. The session scripts are not kept in the repository.


3 Part-14e and Part-15e
=======================

The same path in both runs is compared below (revision 0.1.3, arrivals in
ns). The early arrival is the register's and the late one the SRAM's.

=========================================  ===========  ===========
Figure                                     part-14e     part-15e
=========================================  ===========  ===========
SRAM clock at ``A_CLK``, slow              0.9002       0.9667
Register clock, slow                       1.6636       1.6557
Lead seen by the check, slow               0.763        0.689
Clock to output and wire, slow             0.3201       0.3205
SRAM hold time, slow                       0.9520       0.9526
Slack, slow                                +0.0815      +0.0068
Slack, fast                                +0.0932      +0.0633
Trunk net load at the slow extraction      148 fF       182 fF
Trunk route, Metal3, Metal4, Metal5 (um)   0, 268, 472  180, 268, 292
Worst hold of the partition, slow          +0.0541      +0.0068
Worst hold of the partition, fast          +0.0349      +0.0336
=========================================  ===========  ===========

The margin moved by 75 ps, and 66 ps of it is the SRAM clock. The trunk
``sram_clock_trunk_3`` keeps its 740.2 um, but part-15e routes 180 um of its
Metal5 run on Metal3 in the band between tables 0 and 1 (x 634 to 821 um
at y 1,080 um), where the wire carries 34 fF more. The branch driver
(``sg13g2_buf_4``) then takes 0.3184 ns against 0.2863 ns, the trunk 0.0611 ns
against 0.0479 ns, and the slower slew adds 20 ps to the leaf buffer. The
register tree arrives 8 ps earlier. Part-14e's worst path was table 2's
``bist_write_data_q[41]``, and the table 1 path had +0.0815 ns there.

Placement is the same in both runs. The branch buffers, the tap
(``delaybuf_11_clk``) and the register stand at the same places, and 97 of
the logic cells moved (one spare group and some hold buffers). The global
route of part-15e already assigns the Metal3 segment. The changes between
the two builds are the 14 um TopMetal1 straps with their via stacks, the
west channel's VDD strap, one antenna round in the detailed router and the
spare reach counted at a block's edge. Part-14's route guide was not kept,
so which of them moved the segment was not shown.

The ECO repairs hold to a margin of 30 ps. Its second round read the
partition's worst hold at +0.033 ns on its own extraction and added no
buffer, while sign-off's extraction reads the path at +0.0068 ns.

.. code-block:: text

   eco_2   ECO before  setup    0.492  hold    0.033  capacitance misses    0  slew misses    0


4 Liberty Revision
==================

Revision 0.1.4 gives every input pin a capacitance range, and OpenSTA takes
the low end on early paths and the high end on late ones. The register tree
of 14 buffers then arrives 21 ps earlier in the hold check and the SRAM
branch 5 ps later. The table below compares the two revisions on part-15e.

===========================================  ============  ============
Figure                                       0.1.3         0.1.4
===========================================  ============  ============
Table 1 path, slow                           +0.0068       -0.0240
Table 1 path, fast                           +0.0633       +0.0438
Hold endpoints below 0, slow                 0             7
Hold total below 0, slow                     0             -0.088
Worst hold, fast (scan input of the fetch)   +0.0336       +0.0064
Same path in part-14e, slow                  +0.0815       +0.0507
===========================================  ============  ============

All seven misses are inputs of table 1's SRAM (``A_DIN[4]``, ``A_DIN[2]``,
``A_BIST_DIN[62]``, ``A_BM[0]``, ``A_BM[62]``, ``A_BIST_DIN[10]`` and
``A_BIST_DIN[7]``). The flow and sign-off never read revision 0.1.4, so this
miss is listed and not signed off.


5 Lead Window
=============

5.1 Checks
----------

The lead L is the clock arrival at a wrapper register less the arrival at
its SRAM's clock pin, both without derating, at one corner. Every check
derates the launching clock path and data path by 0.95 (early) or 1.05
(late) and the capturing clock path the other way, with the specification's
uncertainty of 0.05 ns for hold and 0.2 ns for setup. A larger L helps the
input hold and the read path's setup, and costs the input setup and the
read data hold. The four checks thus bound L from both sides.

The input hold of the worst path of section 1 is derived below from the
Liberty of revision 0.1.4, in ns, as terms that add up to the lead needed.
The SRAM hold time is taken at the path's clock slew (0.055 and 0.024 ns)
and data slew (0.130 and 0.054 ns), the register's clock to output at its
load of 11 fF.

=========================================================  =======  =======
Term                                                       Slow     Fast
=========================================================  =======  =======
SRAM hold time, ``A_DIN``                                  +0.9546  +0.3737
Hold uncertainty                                           +0.0500  +0.0500
Clock to output, ``sg13g2_sdfrbpq_1``                      -0.3351  -0.1384
Wire                                                       -0.0003  -0.0003
Derating of both clock paths and the clock to output       +0.1761  +0.0811
Lead needed by this path                                   0.8453   0.3661
Lead built on this path in part-15e                        0.8214   0.4099
Slack                                                      -0.0240  +0.0438
=========================================================  =======  =======

The derating row holds 5% of the register's insertion (1.74 and 0.78 ns),
5% of the SRAM's (0.92 and 0.37 ns) and the capacitance ranges of
section 4, which add 0.026 ns at the slow corner. With revision 0.1.3 the
path needs 0.8153 ns at the slow corner.

The read data hold at the fast corner is derived below in the same way.

==========================================================  =======
Term                                                        Fast
==========================================================  =======
SRAM clock to ``A_DOUT``, least (0.024 ns slew, 6 fF)       +1.862
Register hold time of ``D``, ``sg13g2_sdfrbpq_1`` (-0.100)  +0.100
Hold uncertainty                                            -0.050
Derating of both clock paths and the clock to output        -0.151
Largest lead                                                1.761
==========================================================  =======

5.2 Bounds
----------

Every SRAM input and output path of part-15e was timed in both corners with
revision 0.1.4, and each path's bound was taken as its lead less or plus its
slack. The most restrictive path of the five SRAMs gives the bounds below.

===============  ======  ==============  ==========================
Check            Corner  Bound (ns)      Path
===============  ======  ==============  ==========================
Input hold       slow    at least 0.883  table 1 ``A_BIST_DIN[13]``
Input hold       fast    at least 0.382  table 1 ``A_BIST_DIN[13]``
Read data hold   fast    at most 1.736   table 1 ``read_data[33]``
Read data hold   slow    at most 4.85    table 1 ``read_data[33]``
Read path setup  slow    at least -0.04  table 1 ``read_data[1]``
Input setup      slow    at most 5.95    table 1 ``A_BIST_WEN``
===============  ======  ==============  ==========================

The needs of the other SRAMs lie between 0.777 and 0.850 ns at the slow
corner, and revision 0.1.3 gives 0.856 ns for table 1. The read data hold of
the timed paths allows 1.736 to 1.763 ns at the fast corner, a little less
than the 1.761 ns of section 5.1 where a register's clock comes later.
Table 1's read data pass through buffers to registers away from the pins,
which is why its read path setup bound is near 0 ns, against about -1 ns at
the other SRAMs.

The lead of a branch at the fast corner is 0.45 to 0.52 times its lead at
the slow corner in part-15e. The fast bounds thus become at least 0.81 ns
and at most 3.4 ns in slow corner terms, and the slow corner's input hold
binds the lower end. The window at the slow corner is therefore 0.88 to
3.4 ns. The plan's window of 0.5 to 1.0 ns admits leads up to 0.38 ns below
what input hold needs.

5.3 Lead to Build
-----------------

The tree is to build 1.1 ns at the slow corner, from the earliest register
that drives each SRAM, and accepts 1.0 to 1.5 ns. At 1.0 ns the input hold
keeps at least 0.12 ns at the slow corner and 0.09 ns at the fast corner,
more than the 66 ps that routing moved table 1's branch. The read data hold
at the fast corner keeps about 1 ns even at 1.5 ns. The tree of part-15e
built 0.764 ns from table 1's earliest wrapper register (0.764 to 0.950 ns
over the five SRAMs), since the flow measures the lead from the mean of all
registers.


6 Next Rebuild
==============

The next rebuild of the partition needs the changes below. No flow file is
changed by this record.

* ``flow/common/sram_clock_attach.tcl`` measures each SRAM's lead from the
  earliest register that drives its inputs, without derating, and builds
  1.1 ns within 1.0 to 1.5 ns (``lead_start``, ``lead_least``,
  ``lead_most``).
* Table 1's branch in part-15e taps the clock at about 0.36 ns. A lead of
  1.0 ns at its earliest register needs a tap nearer the root or a shorter
  trunk, so the tap search must reach the root's nets.
* The SRAM clock trunks are kept on Metal4 and Metal5 by the global router,
  so that a route change does not move the SRAM clock as in part-15e.
* The flow and sign-off read the standard cell Liberty of revision 0.1.4,
  or the difference of section 4 stays listed as an open item.
* The ECO's hold margin of 30 ps is checked against sign-off's extraction at
  the SRAM inputs, since the ECO's own extraction read the partition's worst
  hold 26 ps higher than sign-off.
* The tree stage's log reports the lead of each SRAM at its earliest wrapper
  register, so that the record of the run can quote it.


7 Not Checked
=============

No run was made. The typical corner was only read from the sign-off
reports, and the ``shift`` and ``capture`` modes only from those reports
too, since their SRAM paths are the same as in ``func``. The window is
derived for the placement and slews of part-15e. Another placement changes
the slews, the register spread and the ratio of the fast lead to the slow
one. Part-14's route guide was not kept, so the cause of the Metal3 segment
was not traced to one of the changes of section 3. The fast corner reads the
macro at -55 C and the cells at -40 C, as sign-off does. The design review
row on the SRAM lead still names the old window.
