===========================
hull-txbf Integration Notes
===========================

1 Outline and Pins
==================

1.1 Outline
-----------

``hull_txbf`` is placed on the chip as one hard block, a strip between the
pulser array to the south and the receive front end to the north. Its own
logic stands at the west end, followed by the four partitions ``u_part0`` to
``u_part3`` in a row. Every signal pin is on the north or the south edge, and
the supply enters at ten taps near the north edge. The function of the ports
and registers is specified in interface.rst, and the clocks, resets and
floorplan in plan.rst.

The regions of the outline are listed below, in um from the south-west corner
of the die. They are set by the floorplan scripts, not by a run.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Region
     - x
     - y
     - Size
   * - die
     - 0 to 7,070.40
     - 0 to 1,440.18
     - 7,070.40 x 1,440.18
   * - core
     - 4.80 to 7,065.60
     - 3.78 to 1,436.40
     - 7,060.80 x 1,432.62
   * - top logic region
     - 4.80 to 150.30
     - 3.78 to 1,436.40
     - 145.50 wide, up to the keep-out of ``u_part0``
   * - ``u_part0`` to ``u_part3``
     - from 154.08, 1,884.00, 3,613.92 and 5,343.84
     - from 30.24
     - 1,700.16 x 1,319.22 each, R0
   * - channels
     - between the partitions
     - 30.24 to 1,349.46
     - 29.76 wide
   * - north band
     - 150.30 to 7,065.60
     - 1,349.46 to 1,436.40
     - 86.94 high
   * - south band
     - 150.30 to 7,065.60
     - 3.78 to 30.24
     - 26.46 high
   * - east strip
     - 7,044.00 to 7,065.60
     - 3.78 to 1,436.40
     - 21.60 wide

1.2 North Edge
--------------

Every signal pin is a 0.30 x 1.00 um rectangle on Metal4 at the die edge, on
a 0.48 um grid. The north edge holds 179 pins, the south edge 97, and the east
and west edges none. The positions in this section and in section 1.3 are
those of the final database of run top-21e, the same as in top-20e.

The groups of the north edge are listed below from west to east. Within a
group the pins follow the order given, and a chain's ``scan_in`` always stands
just west of its ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Group
     - Pins in order
     - x of first and last (um)
   * - top chains
     - ``scan_in[32]``, ``scan_out[32]`` to ``scan_in[35]``, ``scan_out[35]``
     - 10.56 to 18.72
   * - line control
     - ``trig``, ``line_valid``, ``line_index[0]`` to ``[7]``, ``line_ready``
     - 20.16 to 31.68
   * - APB
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0]`` to ``[15]``, ``apb_pwdata[0]`` to ``[31]``,
       ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``
     - 33.12 to 133.92
   * - JTAG
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - 134.88 to 139.68
   * - ``u_part0`` chains
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[7]``, ``scan_out[7]``
     - 1,720.32 to 1,840.32
   * - ``u_part1`` chains and the clock group
     - ``scan_in[8]``, ``scan_out[8]`` to ``scan_in[15]``, ``scan_out[15]``,
       with ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` among them
     - 3,450.24 to 3,570.24
   * - ``u_part2`` chains
     - ``scan_in[16]``, ``scan_out[16]`` to ``scan_in[23]``, ``scan_out[23]``
     - 5,180.16 to 5,300.16
   * - ``u_part3`` chains
     - ``scan_in[24]``, ``scan_out[24]`` to ``scan_in[31]``, ``scan_out[31]``
     - 6,910.08 to 7,030.08

The 111 pins of the top's own ports stand over its logic region at a mean
pitch of 1.17 um, so neighbours are 0.96 or 1.44 um apart. Each partition's
chains lie straight above its own scan pins, about 8 um apart.

``clk`` enters at the middle of the north edge, at x = 3,535.20 um. ``rst_n``,
``scan_en`` and ``test_mode`` follow it at 10 um steps (3,545.28, 3,555.36
and 3,565.44 um), since they reach every partition. On this outline the group
falls among the chain pins of ``u_part1``. ``clk`` lies between
``scan_in[13]`` and ``scan_out[13]``, ``rst_n`` between ``scan_out[13]`` and
``scan_in[14]``, ``scan_en`` between ``scan_out[14]`` and ``scan_in[15]``, and
``test_mode`` between ``scan_in[15]`` and ``scan_out[15]``.

1.3 South Edge
--------------

The pulser codes stand straight below each partition's code pins, in element
order from west to east. Element e drives bits 3e + 2 to 3e, and neighbouring
bits are about 4.2 um apart. The groups of the south edge are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Group
     - Pins in order
     - x of first and last (um)
   * - ``u_part0`` codes
     - ``pulse_code[0]`` to ``[23]``
     - 955.68 to 1,052.64
   * - ``u_part1`` codes
     - ``pulse_code[24]`` to ``[47]``
     - 2,685.60 to 2,782.56
   * - strobe
     - ``pulse_strobe``, below the middle of the channel between ``u_part1``
       and ``u_part2``
     - 3,599.04
   * - ``u_part2`` codes
     - ``pulse_code[48]`` to ``[71]``
     - 4,415.52 to 4,512.48
   * - ``u_part3`` codes
     - ``pulse_code[72]`` to ``[95]``
     - 6,145.44 to 6,242.40


2 Views
=======

``make views`` gathers the hand-off set of both levels into ``build/views``
after a passing sign-off, one folder per level, and lists every file with its
hash and the run that made it in ``MANIFEST.txt``. A set without that file is
not for hand-off. The chip needs the folder ``hull_txbf``. The folder
``txbf_part`` holds the same set for the partition, which a flat timing run
reads once for each of the four instances. The files of a level are listed
below for ``hull_txbf``.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - File
     - Contents
     - Corner or mode
   * - ``hull_txbf.gds``
     - final layout, filled, with the partitions and the SRAMs merged
     - all
   * - ``hull_txbf.lef``
     - abstract with pins, taps and obstructions (section 8), from the tap
       ECO's database
     - all
   * - ``hull_txbf_slow.lib``
     - timing model, library ``hull_txbf_slow``
     - slow, 1.08 V, 125 C
   * - ``hull_txbf_typ.lib``
     - timing model, library ``hull_txbf_typ``
     - typical, 1.20 V, 25 C
   * - ``hull_txbf_fast.lib``
     - timing model, library ``hull_txbf_fast``
     - fast, 1.32 V, -40 C
   * - ``hull_txbf_CORNER_transitions.txt``
     - input transition of each input port for which its model's
       constraints hold
     - each corner
   * - ``hull_txbf.v``
     - final netlist as sign-off exported it, with the antenna diodes that
       the extraction holds, partitions as instances of ``txbf_part``
     - all
   * - ``hull_txbf_power.v``
     - final netlist with supply connections and every physical cell
     - all
   * - ``spef/hull_txbf_slow_1p08V_125C.spef``
     - sign-off extraction, capacitance times 1.12
     - slow
   * - ``spef/hull_txbf_typ_1p20V_25C.spef``
     - sign-off extraction, nominal
     - typical
   * - ``spef/hull_txbf_fast_1p32V_m40C.spef``
     - sign-off extraction, capacitance times 0.88
     - fast
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``
     - constraints of each mode, with ``flow.sdc`` and ``test.sdc`` that they
       read
     - ``func``, ``shift``, ``capture``
   * - ``lvs/hull_txbf.ext`` and the cell files it uses
     - the layout netlist that sign-off's LVS compared, decap, antenna
       diodes, spares and fill included
     - all
   * - ``reports/timing/MODE/CORNER/``
     - setup and hold reports with the worst paths, and the effective
       constraints of that mode and corner
     - every mode and corner
   * - ``reports/ir/``
     - drop reports of both rails and the worst point of each
     - slow, peak load
   * - ``reports/signoff_report.json``
     - the sign-off verdict, figures and input hashes
     - all

The set also holds the flat timing summary and the logs of the scan, BIST and
TAP runs on the final netlists, in ``build/views/reports``. The SRAM inside is
timed at the fast corner by the kit's model at -55 C.

The mode constraints read ``/opt/signoff/sdc.tcl`` from the sign-off
installation, which places every port budget on a register clock pin
(section 5.1). A tool without that file can read the effective constraints of
each mode and corner under ``reports/timing``, in which every reference is
written out.

2.1 Timing Models
-----------------

Each timing model of the top is written by ``scripts/timing_model.tcl`` from
sign-off's netlists and extraction of its corner, with the four partitions
flat and the clocks propagated, in a session of its own. Its arcs are
therefore those of flat timing. The model holds no driving cell, so the
chip's own driver adds its delay at each pin. Each input is written at the
transition that the SDC's driving cell gives it, ``sg13g2_buf_8`` on
``clk``, ``pclk`` and ``tck`` and ``sg13g2_buf_2`` on the data inputs, and
these transitions are listed in ``hull_txbf_CORNER_transitions.txt``. A
driver with a slower transition moves the setup and hold of that input. No
case analysis is set, so the test inputs keep their arcs. The supply tap
pins are ``pg_pin`` groups on the rails ``VDD`` and ``VSS``.

``make arc_compare`` times each model in a one-instance wrapper and the flat
netlist under the same port constraints, in mode ``func``, and fails on a
port that differs by more than 0.040 ns. The largest differences of run
top-22t, model less flat, are listed below.

=======  ==========================  ==========
Corner   Port and check              Difference
=======  ==========================  ==========
slow     ``pulse_code[77]`` min      +0.027 ns
slow     ``tdo`` max and min         +0.024 ns
slow     ``tdi`` setup               +0.022 ns
typ      ``tdo`` min                 +0.016 ns
fast     ``tdi`` setup               +0.010 ns
=======  ==========================  ==========

The remaining difference sits at the clock ports. The chip's driver sees the
model's clock pin as one lumped load, while flat timing sees the extracted
wire behind it, so the driver reads slower into the model by about 25 ps at
the slow corner. The model's outputs are then that much later, and its
input setup slack that much larger, than in flat timing. This is optimistic
for setup at the inputs and for hold at the chip's receivers, and a chip
team that needs the exact figure reads flat timing with the partitions'
netlists and extraction of the hand-off set.


3 Supply
========

3.1 Taps
--------

The block has one supply, VDD and VSS. Each rail has five taps, one in each
of five equal sections of the strip of 1,414.08 um. Every tap is a 20 um wide
TopMetal2 pin from its trunk row to the die's north edge, so that the
abstract shows it on the boundary. The taps are listed below (x in um).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28

   * - Section
     - ``VDD_tap``
     - ``VSS_tap``
   * - 0
     - 804.80 to 824.80
     - 11.80 to 31.80
   * - 1
     - 2,377.05 to 2,397.05
     - 1,597.80 to 1,617.80
   * - 2
     - 3,952.05 to 3,972.05
     - 3,156.30 to 3,176.30
   * - 3
     - 5,504.80 to 5,524.80
     - 4,747.80 to 4,767.80
   * - 4
     - 6,654.80 to 6,674.80
     - 6,261.80 to 6,281.80

The VDD pins run from y = 1,401.86 um and the VSS pins from 1,376.86 um, both
to the edge at 1,440.18 um. The upper VDD row spans y = 1,401.86 to
1,421.86 um in five pieces, cut 5 um clear of each VSS pin, and the VSS row
5 um south of it spans y = 1,376.86 to 1,396.86 um and x = 11.80 to
7,067.80 um.
Each VSS pin passes through its cut, and each VDD pin stands at the centre of
its piece. Every piece is also fed from below through its own TopVia2 arrays.
No other shape and no fill lies over a pin, and the TopMetal2 fill keeps
4.9 um from each. Inside the block the lower trunk row meets the partitions'
TopMetal1 straps, 14 um wide at a pitch of 75 um per net, and every
partition strap is fed from the upper row (plan.rst, sections 10.1 and
10.3).

The chip joins each tap from the north with a TopMetal2 wire of the pin's
width that lands on the pin's edge at the boundary. A VSS pin stands at least
5 um from any VDD shape, so that the chip's wires of the two rails may run
side by side at 5 um, the TopMetal2 spacing of wide wires. Every tap of a
rail must be joined, since sign-off fed the block at all ten.

3.2 Current
-----------

Peak load is the peak window of the testbench's workload run, from 272,384 to
336,182 ns, with all 32 elements at full weight and APB writing the line
tables. The power at the slow corner and the current of each rail at 1.08 V
are listed below. Each figure comes from sign-off's power check over that
window on the final database of the run named. The top's check counts each
partition with the power of part-16e, and the top's own cells are its total
less the four partitions.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - Load
     - Power (mW)
     - Current per rail (mA)
     - Source
   * - one partition
     - 57.40
     - 53.1
     - part-16e
   * - top's own cells
     - 5.2
     - 4.8
     - top-22e
   * - whole block, peak
     - 234.8
     - 217
     - top-22e
   * - whole block, 1.25 times peak
     - 294
     - 272
     - load of the IR limit

The current of each tap at peak load is listed below, from sign-off's drop
analysis of run top-22t, which feeds all ten taps at the same voltage
(``scripts/tap_currents.py``). The chip's grid must carry 1.25 times these
figures to each pin. The widest need is 68.2 mA into ``VSS_tap4``, 4.3 um of
TopMetal2 at the kit's limit of 16 mA per um, against the pin's 20 um.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Section
     - ``VDD_tap`` (mA)
     - ``VSS_tap`` (mA)
     - ``VDD_tap`` at 1.25 x
     - ``VSS_tap`` at 1.25 x
   * - 0
     - 52.00
     - 26.99
     - 65.00
     - 33.74
   * - 1
     - 49.92
     - 47.85
     - 62.40
     - 59.81
   * - 2
     - 44.74
     - 41.21
     - 55.93
     - 51.51
   * - 3
     - 40.67
     - 46.76
     - 50.84
     - 58.45
   * - 4
     - 30.07
     - 54.59
     - 37.59
     - 68.24

The taps of a rail do not share the load evenly, since they stand at
different distances from the loads. ``VSS_tap0`` lies at the strip's west
end, and ``VDD_tap4`` feeds the shortest piece of the VDD row. A chip grid
that feeds the taps through different resistances moves these shares.

3.3 Drop
--------

The requirement allows a static drop of 2% per rail at 1.25 times peak load,
which is 1.6% at peak because the drop is linear in current. The share of
each level at peak is listed below, as a part of the slow corner's supply.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Path
     - Share
     - Drop (mV)
   * - taps to the partitions' north edges and to the top's own cells
     - 0.8%
     - 8.64
   * - a partition's north edge to its worst cell
     - 0.8%
     - 8.64
   * - the chip's grid up to the taps
     - none
     - none

Both levels are signed off with ideal taps. The top is fed at the north ends
of its ten tap pins with nothing in front of them, and each partition at the
north ends of its straps. The block therefore assumes that every tap of a rail sits at the
corner's supply voltage, all five at the same voltage. The whole 2% is spent
inside the block, so the drop of the chip's grid up to the taps, and any
difference between the taps of one rail, is not covered by it. The chip must
budget that drop separately, on top of the block's.

The drops at peak load are listed below in the same terms. Each row comes
from sign-off's drop analysis of the database named, with the power of the
peak window. The rows with 5 um straps are those of the earlier runs, before
the partition's straps were widened.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 22

   * - Load and grid
     - VDD
     - VSS
     - Source
   * - partition, peak, 5 um straps
     - 0.80%
     - 0.95%
     - part-14e
   * - partition, peak, 14 um straps
     - 0.52%
     - 0.53%
     - part-16e
   * - top, peak, 5 um straps
     - 0.99%
     - 0.87%
     - top-18e2
   * - top, peak, 14 um straps
     - 0.56%
     - 0.49%
     - top-22e
   * - top, peak, taps opened to the north edge
     - 0.70%
     - 0.75%
     - top-22t

The top's analysis feeds each partition through its supply pins, which are its
TopMetal1 straps, from their north ends, so the top's figure counts the
partition's strap resistance once more. With 5 um straps both levels missed
their share at peak. With 14 um straps each level stays within its share on
both rails. The tap ECO feeds each rail at the north ends of its pins, and
the cuts of the VDD row and the places of the taps add 0.14 points on VDD and
0.26 on VSS in top-22t (``runs/top_taps.rst`` for top-20t).


4 Clocks
========

4.1 Sources and Relations
-------------------------

The block takes three clocks from the chip, listed below. The constraints
drive each at its port with an sg13g2_buf_8.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 42

   * - Port
     - Period (ns)
     - Pin
     - Drives
   * - ``clk``
     - 7.407
     - middle of the north edge
     - top logic, output stage and all four partitions
   * - ``pclk``
     - 20
     - north edge, APB group
     - APB bridge
   * - ``tck``
     - 50
     - north edge, JTAG group
     - TAP

In the ``shift`` and ``capture`` modes the tester drives all three at 40 ns.
The relations between the clocks are listed below. Every crossing is bounded
by a maximum delay of 7.4 ns without clock latency and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Clocks
     - ``func``
     - ``shift`` and ``capture``
   * - ``clk``, ``pclk``
     - asynchronous, request and acknowledge through two-flop synchronizers
       with held data
     - one tester clock, timed together in ``shift``, crossings as in
       ``func`` during ``capture``
   * - ``clk``, ``tck``
     - asynchronous, BIST start level and status through two-flop
       synchronizers
     - as in ``func``
   * - ``pclk``, ``tck``
     - no path
     - no path

The ``pclk`` tree is delayed at its root to arrive with the ``clk`` tree, so
that the ``shift`` mode holds between them. The chip must therefore deliver
``clk`` and ``pclk`` at their ports from the same tester clock and in step
(section 9).

4.2 Insertion Delay
-------------------

The top's tree balances each partition's clock pin, with the partition's own
insertion behind it, against the top's registers, so every register on
``clk`` sees the edge at about the same time. The insertion delays are listed
below in ns, as the mean of the early and the late arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Path
     - Slow
     - Typical
     - Fast
     - Source
   * - ``clk`` port to the top's registers, mean
     - 2.96
     - 1.89
     - 1.31
     - top-22e sign-off
   * - ``clk`` port to the partitions' clock pins
     - 1.12 to 1.20
     - 0.72 to 0.78
     - 0.50 to 0.55
     - top-21e, clock report
   * - partition clock pin to its registers, mean
     - 1.78
     - 1.14
     - 0.79
     - part-16e sign-off
   * - ``pclk`` port to its registers, mean
     - 2.94
     - 1.85
     - 1.26
     - top-22e sign-off
   * - ``tck`` port to its registers, mean
     - 0.60
     - 0.39
     - 0.27
     - top-22e sign-off

The partition pin figures are the late arrivals of ``scripts/clock_report.tcl``
on the ECO database of top-21e with the flow's extraction, less the latency of
part-16e's timing views. The skew figure of sign-off over the top's own
registers is 0.20 ns (top-22e).

4.3 SRAM Clock Lead
-------------------

Inside each partition the SRAM clock pins are on a branch of their own,
which leads the logic with the window of plan.rst, section 6.2. On the ECO
database of part-16e, with the flow's extraction, the five SRAMs lead their
earliest driving register by 0.958 to 1.254 ns at the slow corner and by 0.48
to 0.56 ns at the fast corner (``scripts/clock_report.tcl``). Line table 1
(``u_line_loader/g_table[1]``) has the least lead, and its input hold keeps
+0.185 ns at the slow corner (``runs/lead_rebuild.rst``). The lead is
internal to the partition and does not change any port budget.


5 Port Budgets
==============

5.1 Reference Edge, Drivers and Loads
-------------------------------------

Every budget counts from the clock edge at the block's registers, not at the
clock port. The constraints place each budget on the register nearest the
mean arrival of its clock, at every corner, so the edge comes one insertion
delay of section 4.2 after the edge at the port. The budgets hold for chip
registers that see the clock at that same time. Any difference between the
chip's arrival and the block's moves the chip's side of every path by the
same amount, and the chip must account for it.

Every input but the clocks is driven by an sg13g2_buf_2 at its port, and
every output drives 20 fF. The chip's load on each ``pulse_code`` pin, the
wire to its level shifter and the shifter's input, must stay within that
20 fF.

5.2 Functional Mode
-------------------

The budgets of the ``func`` mode are listed below in ns. An input delay gives
the earliest and the latest time after the reference edge at which the chip
changes the input. An output delay gives the time before the next edge that
the chip keeps for its side of the path, and its minimum of 0 means that the
chip needs no hold time beyond the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 16 28

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Reason
   * - ``pulse_code``, ``pulse_strobe``, ``line_ready``
     - ``clk``
     -
     - 0 to 2.9
     - level shifters at the block's edge
   * - ``trig``, ``line_valid``, ``line_index``
     - ``clk``
     - 0 to 3.6
     -
     - requirement
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 0 to 9
     -
     - requirement
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 0 to 9
     - requirement
   * - ``tms``, ``tdi``
     - ``tck``
     - 25 to 30
     -
     - driven from the falling edge of ``tck``
   * - ``tdo``
     - ``tck``
     -
     - 0 to 10
     - leaves on the falling edge, taken 10 ns before the next rising edge
   * - ``scan_in``
     - ``clk``
     - 0 to 1.0
     -
     - no path while ``scan_en`` is 0
   * - ``scan_out``
     - ``clk``
     -
     - 0 to 1.0
     - driven by the chain's last flop

``test_mode`` and ``scan_en`` are held constant in every mode. ``rst_n``,
``presetn`` and ``trst_n`` may change at any time, and their paths to the
synchronizers are bounded like the crossings of section 4.1.

5.3 Test Modes
--------------

In ``shift`` and ``capture`` every data port is timed against its own clock
at 40 ns. Inputs change 0 to 10 ns after the edge, and outputs are taken
10 ns before the next edge. This covers ``trig``, ``line_*``, ``apb_*``,
``tms``, ``tdi``, ``tdo``, ``scan_in`` and ``scan_out``. ``pulse_code`` and
``pulse_strobe`` have the same budget but stay at 0 and low while
``test_mode`` is 1. The resets reach the flops through the synchronizer
bypass under the same bound as in ``func``.


6 Resets
========

Each of the three resets is active low, asserted asynchronously and released
through a two-flop synchronizer in its own domain, so a domain leaves reset at
the second rising edge of its clock after the pin rises. Each reset may be
asserted at any time and alone. Every clock must run during and after its
reset. The effect of each reset alone is listed below, and the outcome of
accesses during and just after a reset is specified in interface.rst,
section 8.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - Synchronizers
     - Resets
     - Seen by the other domains
   * - ``rst_n``
     - one in the top, one in each partition, and the APB bridge's
       core-in-reset flag on ``pclk``
     - sequencer, registers, counters, BIST controller and all partition
       logic. Codes go to 0 and ``pulse_strobe`` low at once, and SRAM
       contents are kept.
     - every APB transfer ends with ``apb_pslverr``, and the TAP reads BIST
       as idle
   * - ``presetn``
     - one on ``pclk``
     - APB bridge only
     - the core completes a request that it has already taken
   * - ``trst_n``
     - one on ``tck``
     - TAP, to Test-Logic-Reset with the BIST_CONTROL level cleared
     - the core sees the level fall, which neither starts nor stops BIST

``rst_n`` must stay low for at least three ``clk`` periods. The reset
synchronizer of the top and that of each partition must each sample it low at
their own clock edge, and their paths from the pin are bounded only like a
crossing (section 5.2). The partitions and the top may leave reset one cycle
apart, which no load can see, since no line command is accepted before
software sets TABLES_VALID.
``presetn`` may be shorter than one ``pclk`` period. The TAP ignores ``tms``
at the first two rising edges of ``tck`` after ``trst_n`` rises.

While ``test_mode`` is 1, every synchronizer is bypassed, and the tester
drives the reset pins straight to the flops and holds them through shift and
capture.


7 Test Interface
================

7.1 Modes
---------

``test_mode`` and ``scan_en`` select the mode, as listed below. Neither is
registered at its pin, and ``scan_en`` is also the test enable of every clock
gate.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation and memory BIST
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz
   * - ``capture``
     - 1
     - 0
     - stuck-at capture

While ``test_mode`` is 1, every code is 0 and ``pulse_strobe`` is low,
whatever the scan data, so shift never drives the high-voltage pulsers.

7.2 Scan Chains
---------------

The block has 36 chains. Chain k of partition p is chain 8p + k at the top
ports, and chains 32 to 35 are the top's own. Both ends of every chain are in
the ``clk`` domain, and a lockup latch stands wherever a top chain changes
clock. The lengths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Chains
     - Flops
     - Lockups
     - Domains
   * - 8p + 0, 8p + 2, 8p + 5 of every partition
     - 646
     - 0
     - ``clk``
   * - 8p + 1, 8p + 3, 8p + 4, 8p + 6, 8p + 7 of every partition
     - 647
     - 0
     - ``clk``
   * - 32
     - 123
     - 2
     - ``clk``, ``pclk``
   * - 33
     - 124
     - 2
     - ``clk``, ``pclk``
   * - 34
     - 122
     - 2
     - ``clk``, ``pclk``
   * - 35
     - 125
     - 3
     - ``clk``, ``pclk``, ``tck``

The chains hold 21,186 scan flops, 5,173 in each partition and 494 in the top.
The lengths were counted on the final netlists of part-16e and top-21e by
tracing each chain from ``scan_in`` through the scan input of each flop, the
lockup latches and any buffers to its own ``scan_out``, with exactly one
successor at every step. The count agrees with the top's stitching report,
and the scan shift simulation on the same netlists passed on every chain. The
TAP's 102 flops are on no chain, and neither are the unused spare flops (7 in
the top, 70 in each partition).

One load of the longest chain takes 647 shift cycles, 25.9 us at 25 MHz.

7.3 Memory BIST
---------------

BIST tests all 20 SRAMs with March C- on two backgrounds, at the ``clk``
frequency in the ``func`` mode. It starts from an APB write of 1 to
BIST_CONTROL (0x001C) or from a rising BIST_CONTROL level of the TAP, under
the conditions of plan.rst, section 5. A run lasts 25,681 ``clk`` cycles,
190 us at 135 MHz, and done rises two cycles after its end. The result is read from BIST_RESULT (0x0020) and STATUS by
APB, or from the TAP's BIST_STATUS register.

7.4 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose
Capture-IR value is 0001. ``trst_n`` or five rising edges of ``tck`` with
``tms`` high put it in Test-Logic-Reset, which selects IDCODE. The
instructions of the RTL are listed below, and every other code selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - Code
     - Instruction
     - Length
     - Capture-DR
   * - 0x1
     - IDCODE
     - 32
     - 0x1A7B5001
   * - 0x8
     - BIST_CONTROL
     - 1
     - the current level, which Update-DR sets to the shifted bit
   * - 0x9
     - BIST_STATUS
     - 22
     - bit 0 BIST running, bit 1 done, bits 21:2 BIST_RESULT while done
       reads 1 and 0 otherwise
   * - 0xF
     - BYPASS
     - 1
     - 0

The IDCODE holds version 0x1 in bits 31:28, part number 0xA7B5 in bits 27:12,
manufacturer 0x000 in bits 11:1 and 1 in bit 0. Data registers shift least
significant bit first. ``tdo`` changes on the falling edge of ``tck`` and is
driven at all times, with 0 outside Shift-IR and Shift-DR, and the block has
no output that enables it.


8 Layers
========

The use of each layer is listed below with what the top's abstract
obstructs.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - Layer
     - Partition
     - Top
     - ``hull_txbf.lef``
   * - Metal1
     - rails and cell pins
     - rails and cell pins
     - obstructed
   * - Metal2 to Metal4
     - signals
     - signals, and the signal pins on Metal4
     - obstructed
   * - Metal5
     - signals, grid straps over the SRAMs
     - signals
     - obstructed
   * - TopMetal1
     - grid straps, the partition's supply pins
     - a few signal wires, grid straps over the logic region, the bands and
       the channels, feeds to the trunk
     - obstructed
   * - TopMetal2
     - fill, ending 70 um short of the north edge
     - trunk rows, stubs and tap pins, fill
     - obstructed, with a notch above each tap pin

Every layer carries density fill. The partitions' signals stay on Metal1 to
Metal5, with routed wires on Metal2 and above. Their own abstract obstructs
Metal1 to TopMetal1 over the whole partition and TopMetal2 up to 70 um short
of its north edge, which leaves that strip to the top's trunk. The top adds
TopMetal1 signals and uses TopMetal2 for power only.

The top's abstract obstructs every layer from Metal1 to TopMetal2 over the
full height of the outline, from the west to the east edge of the core, so
the chip can route nothing over the block. The one exception is a notch in
the TopMetal2 obstruction above each tap pin, 4.5 um wider than the pin on
each side and 18 um deep from the north edge, in which only the pin lies. On
the final outline the obstructions are
x = 4.80 to 7,065.60 um and y = 0 to 1,440.18 um on each layer, which leaves
open only the 4.80 um between each end of the core and the die edge. The
abstract of run top-21t is written by ``make views`` and was not read for
these figures. They are derived from the outline of top-21e and from the
abstract that the flow's command wrote for top-18e2, whose obstructions took
the same form on the earlier outline.

The abstract carries no antenna values. Every input port of the top has an
sg13g2_antennanp diode beside its first gate. Run top-21 adds 255 more, one
beside each further gate on the nets that reach the partitions' inputs, and
the top's merged GDS of top-22t shows no marker under the strict antenna
deck. The chip's router cannot see those gates, so the chip's own antenna
check must read the merged GDS.


9 Not Checked and Estimates
===========================

The following was not checked, or rests on an estimate.

* The chip's wires to the tap pins were not drawn or checked here. Inside
  the block each pin's corridor was checked by ``make taps-check``, and the
  spacing of the wide TopMetal2 rows by ``make tm2-spacing``, on runs
  top-22e and top-22t.
* The pins of the top's own ports stand 0.96 or 1.44 um apart, against 2.88
  or 3.36 um on the earlier outline of run top-18e2. Run top-22e routed them
  inside the block, and its routing and DRC passed in sign-off. The chip's
  wires to them were not checked.
* The hand-off set is that of runs part-16e, top-22e and top-22t. The pin
  positions of sections 1.2 and 1.3, the partition pin arrivals of section
  4.2, the scan chain lengths of section 7.2 and the abstract of section 8
  were measured on top-21e and top-21t and not again. The two tops come from
  the same inputs apart from the TopMetal2 trunk rows, and the signal routing
  of top-22e has 20 um less wire than that of top-21e.
* The drop is static only. Dynamic drop was not judged, and current density
  only for the tap pins (section 3.2).
* Timing takes the corner's voltage at every cell and is not derated for the
  static drop.
* Peak power rests on a workload run without cell delays, so glitch power is
  left out.
* The top's timing models were compared with flat timing in mode ``func``
  only (section 2.1). The test modes were not compared.
* No skew between the ``clk`` and ``pclk`` ports is budgeted for the ``shift``
  mode. Sign-off drove both from ideal sources of the same edge.
* Sign-off holds ``scan_en`` constant in each mode, so its change between
  shift and capture is not signed off. The flow built its tree to reach every
  flop within one ``clk`` period.
* The SRAM lead and the partition pin arrivals of section 4 come from the
  flow's single extraction, not from sign-off's per-corner extraction.
