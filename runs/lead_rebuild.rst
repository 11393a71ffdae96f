=====================================================================
Runs part-16 to top-21t: SRAM clock lead and the top's status mends
=====================================================================

1 Cause and Fix
===============

The tree stage of part-15e built the SRAM clock lead to a window of 0.5 to
1.0 ns over the mean arrival of all registers. Measured from the earliest
register that drives each SRAM, as plan.rst section 6.2 defines it, that was
0.764 to 0.950 ns, and line table 1's input hold kept +7 ps at the slow
corner. The tree stage now measures each SRAM's lead from its own driving
registers, found by the timer's fanin search (``flow/common/sram_lead.tcl``),
divides the flow SDC's late derate of 1.05 out of it, builds 1.1 ns and stops
outside 1.0 to 1.5 ns. It writes ``4_cts_sram_lead.rpt``, which ``make
sram-lead-check`` judges against the window.

The first tree stage of part-16 stopped with FLW-1015 on wave port 0. The
earliest driving register of that SRAM arrives at 1.842 ns (late arrival,
derated), so its clock must arrive by 0.79 ns, but the taps within the
800 um reach arrived at 0.59 ns or later and the branch adds about 0.4 ns.
The root's nets (``clk`` at 0 ns, ``clk_regs`` at 0.247 ns, the delay
buffers at 0.20 to 0.36 ns) lie 1,003 to 1,244 um from the wave port SRAMs.
The reach is now 1,300 um, and both wave port branches hang on ``clk``
itself.

The top's RTL changed in the same rebuild (section 4). The partition's
synthesis now reads only the partition's own files, and a scratch synthesis
with that list wrote the same netlist byte for byte, so the partition's stages
do not follow a change of the top's RTL.


2 Tree Stage
============

The stage's report of part-16 is listed below (ns, slow corner, the register
and SRAM arrivals late and derated, the lead without derating).

.. code-block:: text

   sram                          register                        register_at  sram_at   lead
   g_port[0].u_port/u_sram       bist_write_data_q[25]                 1.912    0.624  1.227
   g_port[1].u_port/u_sram       write_data_q[12]                      1.902    0.640  1.202
   g_table[0].u_sram             write_mask_q[63]                      1.914    0.781  1.079
   g_table[1].u_sram             write_data_q[0]                       1.803    0.655  1.094
   g_table[2].u_sram             write_data_q[2]                       1.777    0.619  1.103

The wave port branches arrive 0.10 to 0.13 ns ahead of 1.1 ns, since no
nearer tap and size pair came closer. Tapping the root adds its load to the
register tree, which then arrived about 70 ps later than in the search.


3 Partition After Routing
=========================

Routing and extraction read the register tree about 0.2 ns faster than the
tree stage's placement estimate, while the long SRAM branches, whose trunks
the estimate already reads well, moved less. Line table 1's lead thus fell
from 1.094 to 0.958 ns, and the others stayed inside the window. The clock
report of the final database with the flow's extraction (``scripts/clock_report.tcl``,
one corner a session) is listed below.

.. code-block:: text

   SRAM lead at the slow corner from the earliest driving register, without derating (ns)
     sram                                            arrival     lead input_hold  read_path
     u_datapath/g_port[1].u_port/u_sram/u_macro        0.391    1.228      0.438      2.277
     u_datapath/g_port[0].u_port/u_sram/u_macro        0.370    1.254      0.455      2.325
     u_line_loader/g_table[2].u_sram/u_macro           0.433    1.084      0.332      2.288
     u_line_loader/g_table[1].u_sram/u_macro           0.595    0.958      0.185      1.236
     u_line_loader/g_table[0].u_sram/u_macro           0.482    1.145      0.383      2.215
   CLOCK fast txbf_part clk registers 0.698/0.805/0.955 skew 0.257 sram_lead 0.476/0.521/0.557 input_hold 0.147 read_path 5.055

The lead of 0.958 ns lies above the 0.88 ns that the SRAM input hold needs
at the slow corner, and that hold keeps +0.185 ns there and +0.147 ns at the
fast corner. The partition's worst hold is no longer at an SRAM. It is a scan
path inside the datapath at the fast corner (element 7's ``read_buffer[1]``
to engine 2's ``difference[9]``, +0.027 ns in ``shift`` and ``capture``), and
+0.128 ns at the slow corner.

The partition before and after the rebuild is compared below. The part-15e
figures are those of its sign-off and of ``runs/part_hold_lead.rst``, whose
lead from the earliest driving register was taken on the built database
(section 5.3 there). Part-16e's lead rows come from the tree stage's report
and from the clock report above.

==========================================  ==============  ==============
Figure                                      part-15e        part-16e
==========================================  ==============  ==============
SRAM lead window of the tree stage (ns)     0.5 to 1.0      1.0 to 1.5
SRAM lead, earliest driving register (ns)   0.764 to 0.950  1.079 to 1.227
SRAM lead after routing (ns)                not measured    0.958 to 1.254
SRAM input hold, slow, table 1 (ns)         +0.007          +0.185
Setup slack, sign-off (ns)                  +0.305          +0.406
Hold slack, sign-off (ns)                   +0.007          +0.027
Cell area (um2)                             663,466         661,026
Power at the peak window (mW)               57.35           57.40
Wire length (um)                            1,775,630       1,777,440
==========================================  ==============  ==============


4 Top RTL
=========

Two crossings of the top were mended in its RTL (commit 6021404) and built
into top-21.

A ``presetn`` pulse that falls after the core's request synchronizer has
sampled a request cuts the bridge's request, while the core still takes it
at the second ``clk`` edge after that sample and only then raises busy. The
bridge, released at once in test mode, read busy and acknowledge low in
between and ended its next transfer with the cut transfer's acknowledge and
data. Busy cannot rise earlier without logic on the synchronizer's first
stage. The bridge therefore takes the core's status only from its sixth
``pclk`` edge after reset, in every mode, which covers two ``clk`` periods
and three crossing delays while 5 Tpclk >= 2 Tclk + 22.2 ns, true in every
mode of plan.rst section 7.

The BIST controller changed running, done and five fail flags at one ``clk``
edge, and the TAP passed them through 22 independent synchronizers, so a
capture could read done with flags still clear. Done now falls at a start
two edges before the flags clear and running rises, and rises two edges
after running falls and the last flags are written. The TAP synchronizes
running and done and takes the flags only while its synchronized done reads
0. The sequencer and the memory windows keep the controller's own run level,
so their timing is unchanged. Done now rises at the 25,683rd edge after the
start instead of the 25,681st.

The tests are listed below with their results on the RTL before the mends
(commit 89a000d) and after them.

========================================  ======================  ==========
Test                                      89a000d                 6021404
========================================  ======================  ==========
``apb_reset_sweep``, ``test_mode`` = 1    32 of 160 rounds fail   0 of 160
``apb_reset_sweep``, ``test_mode`` = 0    0 of 160 rounds fail    0 of 160
``make bist-order``                       4 order violations      pass
``signoff`` crossings of the top          not run                 14 of 14
========================================  ======================  ==========

The sweep cuts a BURST_LENGTH read with a 7 ns ``presetn`` pulse 0.1 to
3.0 ns after each of the first ten ``clk`` edges, with ``clk`` at 40.000 ns
and ``pclk`` at 40.002 ns, and needs the ID from the next read. Every failing
round of 89a000d returned 0x37C. ``make bist-order`` forces a fail into line
table 1 of partition 3 and checks the order of the controller's levels at
every ``clk`` edge. At 89a000d done rose with the flags at both ends, and at
a restart the flags cleared and running rose at the edge where done fell.
The mutants of the top are drawn as before, and the same four survive
(2, 8, 9 and 99).


5 Sign-off
==========

``make all NUM_CORES=8`` built part-16 to top-21t in 109 min on a new
machine from an empty build folder, and the partition's detailed routing
ended without a violation. The partition's ECO took two rounds, and the
first read hold at -0.048 ns on scan paths before its repair.

.. code-block:: text

   ECO before  setup    0.742  hold   -0.048  capacitance misses    6  slew misses    0
   ECO after   setup    0.327  hold    0.007  capacitance misses    1  slew misses    4
   ECO before  setup    0.569  hold    0.027  capacitance misses    0  slew misses    0

``signoff run --record`` then ran on the partition whole and on the tops'
figure checks, and the top's crossings check passed there with the
qualified entry of the fail flags (14 of 14). The tops' first record read
no partition power, since the partition's run had not ended, and their
power was recorded again after it (234.8 mW). ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` at commit 3c91935 gave the results below.

.. code-block:: text

   SIGNOFF PASS txbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hull_txbf: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS hull_txbf_taps: 32 passed; not applicable: rebuilt, faults
   antenna: 0 markers in 31 rules
   check_taps: 10 of 10 taps pass
   sram lead: 5 of 5 SRAMs inside 1.00 to 1.50 ns
   flat_timing func    slow setup_wns    0.549 ... hold_wns    0.140 ... PASS
   flat_timing func    fast setup_wns    2.905 ... hold_wns    0.029 ... PASS
   flat_timing: 6 of 6 sessions pass

All 16 steps passed in 108 min 25 s, with the two tops and the own checks
side by side after the partition. The DRC of each top took 65 min there.

The tops' figures against release 1.1 are listed below.

==========================================  ==============  ==============
Figure                                      top-20e/20t     top-21e/21t
==========================================  ==============  ==============
Setup slack, sign-off (ns)                  +0.614          +0.734
Hold slack, sign-off (ns)                   +0.088          +0.092
Cells after synthesis                       2,804           2,745
Wire length (um)                            885,100         901,471
Power at the peak window, whole (mW)        234.5           234.8
Static IR drop after the tap ECO, VDD       0.69%           0.69%
Static IR drop after the tap ECO, VSS       0.75%           0.76%
==========================================  ==============  ==============


6 Not Checked
=============

The kit's standard cell Liberty of revision 0.1.4 was not run on part-16e,
so the SRAM input hold with it is not known. The tree stage does not allow
for the 0.2 ns by which extraction reads the register tree faster than its
estimate, which left line table 1 below the window after routing. The
hand-off set was built after the sign-off run by ``make views`` (319 parts),
and ``make arc_compare`` found the top's models within 27 ps of flat timing
(slow ``pulse_code[77]`` min), in mode ``func`` only. The
chip's wires to the supply taps were not drawn, and VSS keeps 0.044 points
of margin to the 0.8% limit at the taps. The bench sweeps the ``presetn``
pulses at one clock ratio only, and ``make bist-order`` shows the order of
the levels in a zero-delay simulation, not the skew between the
synchronizers' bits.
