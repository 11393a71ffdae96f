=======================
hull-txbf Specification
=======================

1 Design
========

hull-txbf is the transmit beamformer of the probe ASIC. It drives the probe's
32 high-voltage pulsers with five-level sigma-delta codes. Every element sends
the same excitation waveform, delayed by its own focal delay and scaled by its
own apodization weight, and receives one code every two core cycles.

The block has two levels. The top, ``hull_txbf``, holds the APB slave, the line
sequencer, the memory BIST controller, the JTAG TAP and the pulser output
stage. The partition ``txbf_part`` is hardened once and placed four times,
``u_part0`` to ``u_part3`` from west to east. Partition p drives elements 8p to
8p + 7 and holds five 256 x 64 SRAMs.

A transmit line runs in three steps. A line command makes the sequencer
broadcast a load, and every partition reads the delay and weight of its eight
elements for that line into shadow registers and prefetches the first waveform
words. A trigger then makes the sequencer broadcast a fire, and each element
counts down its coarse delay. When the count expires, the element streams its
burst. The fetch stage interpolates the waveform at the element's fine delay, a
multiplier applies the weight, and a fourth-order noise-shaping loop quantizes
the result. After its last code the element idles with its clock gated.

The ports, the registers and the outcome of concurrent requests are specified
in interface.rst. The loop coefficients, internal widths, input scaling and
stability bound are specified in arithmetic.rst.


2 Sizing Parameter
==================

``ELEMENTS_PER_ENGINE`` (N) in package ``txbf_pkg`` sets how many elements share
one interpolator, multiplier and loop engine. It sets the code rate at 135/N
MS/s and the number of engines per partition at 8/N. Its values are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - N
     - Code rate
     - Engines per partition
     - Status
   * - 2
     - 67.5 MS/s
     - 4
     - planned
   * - 4
     - 33.75 MS/s
     - 2
     - legal
   * - 3
     - not built
     - not built
     - illegal, elaboration stops with an error

Elements 0 to 3 of a partition read waveform copy 0 and elements 4 to 7 read
copy 1. With N = 3 one engine would serve elements of both copies, which the
fetch schedule cannot do, so 3 is illegal. The requirement of a core clock at
twice the code rate fixes N = 2. The value 4 is kept in case the first
synthesis is far above the planned cell count. The rest of this specification
is written for N = 2, so one sample period is two core cycles.


3 Datapath
==========

3.1 Units
---------

The units of one partition are listed below with their widths.

.. list-table::
   :header-rows: 1
   :widths: 18 10 32 40

   * - Unit
     - Count
     - Widths
     - Function
   * - line loader
     - 1
     - delay 16 bits and weight 8 bits per element
     - one read of the three line tables at the commanded line fills the eight
       shadow registers
   * - element control
     - 8
     - coarse counter 12 bits, fine fraction 4 bits, sample pointer 11 bits,
       length compare 11 bits
     - counts down the coarse delay, steps the sample pointer, ends the burst
       and enables the element's clock gate
   * - fetch
     - 8
     - three word buffers of 64 bits
     - holds samples k and k - 1 of the next code and refills from the
       element's waveform copy
   * - waveform port
     - 2
     - 64-bit words
     - serves four elements by a fixed 8-cycle slot schedule
   * - interpolator
     - 4
     - 16-bit samples in, 17 bits signed out
     - two pipeline stages, shared by the two elements of an engine
   * - weight multiplier
     - 4
     - 17 bits signed by 8 bits unsigned, 25 bits signed out
     - two pipeline stages
   * - loop engine
     - 4
     - 25-bit product in, 3-bit code out, input scaling and state widths in
       arithmetic.rst
     - fourth-order loop with a five-level quantizer and state held per
       element, in which stage A quantizes and stage B updates the integrators
   * - output stage
     - 1
     - 24 code bits
     - aligns the codes of both elements of every engine and registers them
       at the south edge

The slot schedule matches the sample rate. An element takes one 16-bit sample
per sample period, so it needs one 64-bit word every eight cycles. The four
elements of a waveform port therefore use the four even slots of the schedule,
and the four odd slots serve configuration accesses. The schedule restarts at
every fire. After a load, while no burst runs, the prefetch may use every slot.

3.2 Delay and Interpolation
---------------------------

An element's delay is a 12.4 fixed-point count of samples. Bits 15:4 hold the
coarse delay D in samples and bits 3:0 the fine delay f in sixteenths of a
sample. The resolution follows the delay-quantization analysis of the thesis
"Conformación de haces ultrasónicos mediante muestreo selectivo con
codificación delta" (M. Parrilla, Universidad Politécnica de Madrid, 2004),
section 3.7.

The coarse delay is counted in whole sample periods. The fine delay is applied
by linear interpolation towards the previous sample, so the waveform is delayed
by f/16 and never advanced. Code k of a burst of length L carries::

   y[k] = w[k] - ((f * (w[k] - w[k-1])) >>> 4)        k = 0 ... L

Here w[-1] and every w[k] with k >= L read as 0, so a burst of L samples gives
L + 1 codes. The burst length runs from 1 to 1,024 samples and is taken at the
fire, and every burst starts from cleared loop state. Codes are 3-bit two's
complement from -2 to +2, and 0 is the idle level.

The formats, the scaling of the product into the loop, the coefficients, the
integrator widths and saturation, and the stability margin at full weight are
specified in arithmetic.rst, sections 2 to 8.


4 Latency
=========

The architecture fixes two latencies. An element's loop closes within its own
two-cycle slot. A trigger reaches every element's first code at most 14 cycles
after that element's coarse delay, and identically on all 32 elements. The
registers of the trigger path are listed below, with cycle 1 being the cycle
whose clock edge samples ``trig``.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Register
     - Level
   * - 1
     - input register of ``trig``
     - top
   * - 2
     - sequencer fire register, sent to the four partitions
     - top
   * - 3
     - input register of ``seq_fire``
     - partition
   * - 4
     - element start at coarse delay 0
     - element control
   * - 5
     - sample pair select from the word buffers (words 0 and 1 prefetched at
       the load)
     - fetch
   * - 6, 7
     - interpolator
     - engine
   * - 8, 9
     - weight multiplier
     - engine
   * - 10, 11
     - loop engine, first element of the engine (the second element follows
       one cycle later)
     - engine
   * - 12
     - alignment register of the first element
     - output stage
   * - 13
     - output register, which drives ``pulse_code`` through a gate in the top's
       output stage
     - output stage

The latency rule follows from the table. When ``trig`` is sampled high after
low at edge t0 and the trigger is accepted, code k of an element with coarse
delay D is driven on ``pulse_code`` from edge t0 + 12 + 2D + 2k and is held for
two cycles. The trigger latency, counted with the sampling cycle as cycle 1 and
without the 2D cycles of the coarse delay, is 13 cycles, so one cycle of the
limit is spare. The fine delay does not change it. Every path from the top to a
partition is one register, wire and buffers, and one register, and the slot
phase restarts at every fire, so the latency is the same on all 32 elements and
for every trigger.


5 Line Sequencing
=================

The sequencer keeps three facts: whether a line is loaded (its shadows filled
and words 0 and 1 of every element prefetched), whether a burst runs, and
whether a line command is pending. A burst runs from its accepted trigger until
every element of every partition has selected its last sample. The last codes
are then still in the pipeline and leave the block a few cycles later
(interface.rst, section 3.2). After a core reset nothing is loaded, no burst
runs, no command is pending and ``line_ready`` is 0.

In normal operation a line command arrives while no burst runs. Its load is
broadcast at once (``seq_load``), and ``line_ready`` rises when every partition
reports ``part_ready``. A trigger while ``line_ready`` is 1 is accepted.
``line_ready`` falls, and the fire (``seq_fire``) is broadcast with the burst
length. When the burst ends, the sequencer loads the current line again, which
prefetches its first words with the table contents of that moment, and
``line_ready`` rises once more. The same line can thus be fired repeatedly
without a new command.

The top ignores ``part_ready`` for a fixed number of cycles after every
``seq_load`` and ``seq_fire``, so that the pipeline delay of the report is
covered. A load is complete, and a burst has ended, when every partition
reports ``part_ready`` after that blanking.

The response of the sequencer to each request is listed below. Requests that
meet in one cycle, and the timing seen at the ports, are specified in
interface.rst.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - Request
     - Condition
     - Response
   * - line command
     - TABLES_VALID set, BIST idle, no load, nothing pending, no burst and no
       waveform write
     - accepted, ``line_ready`` falls and the load starts
   * - line command
     - as above, but a burst runs or a waveform write is in progress
     - accepted and held pending, with its load started when the burst or
       the write ends
   * - line command
     - a load in progress, a command already pending, BIST running, or
       TABLES_VALID clear
     - ignored and counted in CMD_DROP
   * - trigger
     - ``line_ready`` is 1
     - accepted, ``line_ready`` falls, the fire is broadcast and FIRE_COUNT
       counts it
   * - trigger
     - ``line_ready`` is 0
     - ignored and counted in TRIG_DROP
   * - burst end
     - a command pending
     - load of the pending line
   * - burst end
     - nothing pending
     - load of the current line again
   * - waveform write
     - a load, a pending command or a burst
     - refused with ``apb_pslverr``, nothing written
   * - waveform write
     - otherwise
     - written to all eight copies. The line is unloaded, and ``line_ready``
       stays 0 until the next line command's load is complete
   * - BIST start
     - a load, a pending command, a burst, or BIST running
     - refused (``apb_pslverr`` from APB, no effect from the TAP)
   * - BIST start
     - otherwise
     - the line is unloaded, TABLES_VALID is cleared and BIST runs, with its
       march held until any APB memory access that the core has taken has
       completed

A waveform write or a BIST run changes what a loaded line would play, so both
unload it. Line commands are refused after BIST until software has reloaded the
tables and set TABLES_VALID again.


6 Memories
==========

6.1 Contents
------------

All 20 macros are RM_IHPSG13_1P_256x64_c2_bm_bist, 784.48 x 118.78 um
(93,181 um2) with signal pins on one long edge on Metal2 and supply pins on
Metal4. Each stands behind the wrapper ``txbf_sram_256x64``, with ``A_DLY`` tied
high. The five macros of a partition hold the contents listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Macro
     - Contents, 256 words of 64 bits
   * - line table 0
     - delays of elements 0 to 3, 16 bits each, one word per line
   * - line table 1
     - delays of elements 4 to 7
   * - line table 2
     - weights of elements 0 to 7, 8 bits each
   * - waveform 0
     - 1,024 samples of 16 bits, four per word, read by elements 0 to 3
   * - waveform 1
     - the same waveform, read by elements 4 to 7

The word layouts are given with the APB memory windows in interface.rst.
Configuration writes use the bit mask, so one APB write sets half a word
without a read-modify-write. A waveform write goes to all eight copies, one
partition after another.

6.2 Wrapper Timing
------------------

The wrapper samples a request (enable, write, address, data and mask) into its
registers at edge E. The macro performs it at edge E + 1, and the read data is
valid from edge E + 2 in a register placed at the macro's pins. The macro's
clock-to-output at the slow corner is 5.15 to 5.45 ns, which is why no logic
stands between the pins and that register.

The macros' clock pins are on their own branch of the tree, ahead of the
logic. The lead serves the macro's input hold time, which at the slow corner
and the design's slews is about 0.95 ns on ``A_DIN``, ``A_BM`` and
``A_BIST_DIN``, against a clock-to-output of 0.34 ns of the wrapper's
registers (``sg13g2_sdfrbpq_1``). It also shortens the read path. It costs
input setup and the hold of the read data at the registers that capture it.

The lead is the clock arrival at a register that drives an SRAM input, less
the arrival at that SRAM's clock pin, without derating. The window follows
from the macro's Liberty and the kit's standard cell Liberty (revision
0.1.4) with 5% on-chip variation and the uncertainty of section 7.1. The
bounds of the most restrictive path of the five SRAMs of run part-15e are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Check
     - Corner
     - Lead (ns)
     - At the slow corner (ns)
   * - SRAM input hold
     - slow
     - at least 0.88
     - at least 0.88
   * - SRAM input hold
     - fast
     - at least 0.38
     - at least 0.81
   * - Read data hold at the register
     - fast
     - at most 1.74
     - at most 3.4
   * - Read data hold at the register
     - slow
     - at most 4.85
     - at most 4.85
   * - SRAM input setup
     - slow
     - at most 5.95
     - at most 5.95
   * - Read path setup
     - slow
     - at least -0.04
     - at least -0.04

A branch's lead at the fast corner is 0.45 to 0.52 times its lead at the
slow corner, which converts the fast bounds. The window is therefore 0.88 to
3.4 ns at the slow corner, set by the input hold at the slow corner and the
read data hold at the fast corner. The clock-tree stage builds 1.1 ns from
the earliest register that drives each SRAM and accepts 1.0 to 1.5 ns. At
1.0 ns the input hold keeps 0.12 ns at the slow corner and 0.09 ns at the
fast corner, which covers a change of the branch's route such as the 66 ps
of run part-15e. The arithmetic is given in ``runs/part_hold_lead.rst``.

The wrapper's address, data and mask registers have no reset. Its enables are
cleared by a reset whose assertion is synchronized to ``clk``. Every register
that feeds the wrapper's registers (the configuration path, the line loader
and the fetch address logic) takes the same synchronized reset. A core reset
therefore never lands inside an access, and never changes an address or a
datum under a write.

6.3 Memory BIST
---------------

The BIST controller sits at the top, with one collar per macro in the
partitions. The collar drives the macro's BIST port from a broadcast operation
(march element, address and data background) and compares the registered read
data. The algorithm is March C-::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

It runs on two backgrounds, solid and checkerboard, for one macro kind at a time
and in all four partitions in parallel. March C- makes 10 operations per
address, so one kind takes 5,120 operations and the whole test 25,600. For each
kind the controller holds every enable low for 2 cycles, raises
``bist_enable``, waits 2 idle cycles, runs the march, waits 2 idle cycles,
lowers ``bist_enable`` and waits 2 more. ``A_BIST_EN`` thus changes only with
both enables low in the cycle before and after, as the macro's datasheet
requires.

BIST starts from an APB write of BIST_CONTROL or from a rising level of the
TAP's BIST_CONTROL register, under the conditions of section 5. While it runs,
``line_ready`` is 0, triggers and line commands are ignored and counted, and
APB accesses to the memory windows end with ``apb_pslverr``. At the end the
controller reads the fail flags of the four partitions into BIST_RESULT and
sets the done flag two cycles later, so that done qualifies the flags at the
TAP (interface.rst, section 6). For each kind the solid background runs first, so the
macros then hold the checkerboard with data 0 (bit i of word a is i[0] xor
a[0]). TABLES_VALID is then clear. A core reset during BIST ends it, and the
macros under test keep whatever the march had written.


7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

The clocks are listed below. Every target applies at the slow corner (1.08 V,
125 C), and hold is also met at the fast corner. Uncertainty is 0.2 ns for
setup and 0.05 ns for hold in every mode.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - Clock
     - Port
     - Frequency
     - Period
     - Drives
   * - core
     - ``clk``
     - 135 MHz
     - 7.407 ns
     - datapath, sequencer, registers, BIST, all partition logic
   * - APB
     - ``pclk``
     - 50 MHz
     - 20 ns
     - APB bridge, asynchronous to ``clk``
   * - JTAG
     - ``tck``
     - 20 MHz
     - 50 ns
     - TAP, asynchronous to both

Crossings use a four-phase request and acknowledge with held data between the
APB bridge and the registers, and two-flop synchronizers for the TAP's BIST
control and for status levels. Every crossing and asynchronous input is bounded
by ``set_max_delay -ignore_clock_latency`` of at most 7.4 ns together with
``set_false_path -hold``, each with its written reason in the constraints.

7.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer in that domain. Each partition has its own core
reset synchronizer. The reset of each domain alone is described below. The
outcome of accesses during and just after each reset is specified in
interface.rst.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Reset
     - Resets
     - Seen by the other domains
   * - ``rst_n``
     - Sequencer, registers, counters, BIST controller and all partition
       logic. Codes go to 0 and ``pulse_strobe`` low at once. SRAM contents
       are kept.
     - Every APB access ends with ``apb_pslverr``, a waiting one included.
       The TAP reads the BIST status as idle, and a BIST_CONTROL level that it
       holds does not restart BIST.
   * - ``presetn``
     - APB bridge only.
     - The core completes a request that it has already taken, so a write is
       performed. Registers keep their values.
   * - ``trst_n``
     - TAP, to Test-Logic-Reset with the BIST_CONTROL level cleared.
     - The core sees the level fall, which never starts or stops BIST.

Three measures make a core reset safe. Registers that feed the SRAM wrappers
take the reset with synchronized assertion, as section 6.2 states. The pulser output
registers take the asynchronous assertion, so the outputs go idle without
waiting for a clock. The pclk domain holds a core-in-reset flag that is set
asynchronously by ``rst_n`` and released through a pclk synchronizer, so that
even a short core reset is seen by the APB bridge.

7.3 Modes
---------

The timing modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mode
     - Setting
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - as in section 7.1
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - all three at 25 MHz (40 ns)
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - as in ``shift``, stuck-at capture

While ``test_mode`` is 1, every code is 0 and ``pulse_strobe`` is low, whatever
the scan data, because shift would otherwise drive illegal codes into the
high-voltage pulsers. ``test_mode`` also bypasses every reset synchronizer, so
the reset pins control the flops directly during test. ``clk``, ``rst_n``,
``test_mode`` and ``scan_en`` are never registered at a pin, because a pin
register would put chain data on the reset or the scan enable.

7.4 Clock Gates and Scan
------------------------

Every element has a clock gate (``txbf_clock_gate``, an sg13g2_slgcp_1 with
``scan_en`` on its test input) that stops its control, fetch and loop state
between bursts. Every flop except the TAP's is on a scan chain. Each partition
has eight chains, and the top has four of its own, giving 36 chains at the top
ports. Lockup latches are placed where a chain changes clock. Both ends of
every chain are in the ``clk`` domain, since the scan ports are timed against
``clk``, and the other domains of a top chain lie between them. No run of one
domain in a chain starts a chain or ends on a synchronizer's first stage,
which would then feed ``scan_out`` or a lockup latch into another domain. A
first stage is stitched into the chain of its second stage.


8 Floorplan
===========

8.1 Die
-------

The die is a strip between the pulser array to the south and the receive front
end to the north. From west to east it holds the top's own logic and then the
four partitions with a channel between neighbours. A band along the north edge
carries the top's east-west buses and the clock trunk, and a band along the
south edge holds the output stage below each partition's code pins. The top
cannot route across a partition, because the partition uses Metal1 to Metal5
for signals and its TopMetal1 grid runs north-south. The regions are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Region
     - Size (um)
     - Contents
   * - partition
     - about 1,700 x 1,320
     - five SRAMs and the partition's cells, 52% utilization
   * - top logic
     - about 146 x 1,430
     - APB bridge, registers, sequencer, BIST controller, TAP, synchronizers
   * - north band
     - about 6,920 x 87
     - broadcast buses, their repeaters, the clock trunk
   * - south band
     - about 6,920 x 25
     - output stage
   * - channel
     - 30 wide
     - readback chain and repeaters
   * - die
     - 7,070.4 x 1,440.18
     - aspect ratio 4.9 : 1, 10.18 mm2

The main sizes follow from the contents.

* Partition area. Five macros take 465,903 um2. The cells measured after the
  clock tree and repair take about 695,000 um2 (run part-7 in ``runs/``), far
  above the first estimate of 450,000 um2. At 52% utilization, with the macros
  counted as placed area, this needs a core of 2.22 mm2, which is
  1,700 x 1,320 um.
* Partition height. The west column of section 8.2 stacks three macros of
  118.78 um with a shared band of 121 um, and the waveform copies take one
  more macro height at the south edge. This leaves 700 um of open core between
  table 2 and the waveform copies on the west side and 1,070 um on the east
  side, which the element logic needs at 52%.
* Top logic width. The top's cells of run top-18e2 take 98,386 um2, the band
  repeaters, the output stage and the port diodes included. At 52% over the
  core's height of 1,433 um they need 132 um. The region runs from the core's
  west edge to the first partition's keep-out, 145.5 um, so every top cell
  could stand in it at 47%. The first outline sized it at 350 um from the
  estimate of 216,000 um2, which left its south half empty.
* North band height. The partition ports on the north edge give about 95 nets
  that run east-west (configuration bus 49, sequencer bus 21, BIST bus 17,
  ready 4, and the reset and test controls). The band is sized for about 140,
  half again as many. Metal3 and Metal5 are the horizontal signal layers, with
  a track pitch of 0.48 um, so 80 um gives 2 x 166 tracks, about 300 after the
  clock trunk and the Metal5 straps. The nets thus use less than half of the
  tracks, which leaves room for the repeaters' detours.
* South band height. The output stage is a gate per code bit (96) plus the
  strobe's buffers, which fit in six rows of 3.78 um.
* Die width. 119.5 um of top logic ahead of the first channel, four
  partitions, four channels of 29.76 um and the 21.5 um strip east of the last
  partition give 7,061 um, and the core margins make it 7,070.4 um.
* Die height. 1,320 + 87 + 25 um gives 1,432 um, and the margins for the
  pins and the supply taps make it 1,440 um.

Channels are at most 30 um wide, which the requirements set as a limit.
Utilization, channel widths, keep-outs, pin sides and macro orientation are
checked on the placed design by a script in CI.

8.2 Partition
-------------

The partition keeps every macro pin edge facing either a band of its own
kind or the open core, so that no net between logic groups has to cross a
macro. The placement of the five SRAMs is listed below (x and y of the lower
left corner in um, for the 1,700.16 x 1,319.22 um outline).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 38

   * - Macro
     - x
     - y
     - Orientation
     - Pin edge faces
   * - line table 0
     - 44.64
     - 1,194.48
     - R0
     - shared band (south)
   * - line table 1
     - 44.64
     - 952.56
     - MX
     - shared band (north)
   * - line table 2
     - 44.64
     - 824.04
     - R0
     - open core (south)
   * - waveform copy 0
     - 4.80
     - 3.78
     - MX
     - open core (north)
   * - waveform copy 1
     - 910.56
     - 3.78
     - MX
     - open core (north)

Line tables 0 and 1 face each other across a shared band of 32 rows, which
holds their wrappers and collars. Table 2 backs onto table 1. The waveform
copies lie along the south edge under the elements that read them, and the
121 um gap between them holds the code pins. A 40 um channel runs between the
line-table column and the west core edge. It carries the vertical wires from
the shared band past tables 1 and 2 (line write data, BIST address and the
loaded delays, about 160 nets), which would otherwise detour 700 um to the
east.

Every macro has a hard keep-out of two rows in front of its pin edge, one row
behind it and 10 um at both ends, and a soft band of 10 um in front of the
keep-out for the pin escapes. The global router sees Metal2 to Metal4 closed
over the macros, so only Metal5 crosses them.

The macros are never turned by 90 degrees, because their Metal4 supply pins
must be crossed by the horizontal Metal5 straps. R0 and MX both keep them
upright. Earlier floorplans (a comb of five macros in one column, each with a
band of its own) left 1,832 to 2,831 overflows at global route, because the
logic of one band reached into the next across a macro (runs part-4 and
part-8 in ``runs/``).

8.3 Pin Sides
-------------

The pin sides of both levels are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Level
     - Ports
     - Edge
   * - top
     - clocks, resets, ``trig``, ``line_*``, APB, JTAG, ``test_mode``,
       ``scan_en``
     - north, ``clk`` at the middle
   * - top
     - ``scan_in``, ``scan_out``
     - north, each partition's chains above it
   * - top
     - ``pulse_code``, ``pulse_strobe``
     - south, in element order from west to east at the element pitch
   * - partition
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_*``, ``cfg_*``, ``seq_*``,
       ``bist_*``, ``part_ready``
     - north
   * - partition
     - ``rb_in``
     - east
   * - partition
     - ``rb_out``
     - west
   * - partition
     - ``pulse_code``
     - south, in element order in the gap between the waveform copies


9 Clocking
==========

``clk`` enters at the middle of the north edge. The trunk runs east and west
in the north band to the clock pin of each partition and to the top's logic
region. The four partitions are the same hardened block, so their internal
insertion delays are equal. The top's tree treats each partition clock pin as a
sink with that insertion delay, so that the registers on either side of every
top-to-partition path, the fire path among them, see the same clock arrival.
This keeps the trigger latency equal on all 32 elements.

Inside a partition, the SRAM clock pins are on their own branch with the lead
of section 6.2. The element clock gates sit at the leaves of the element
control and loop branches. ``pclk`` and ``tck`` have small trees in the top's
logic region only. In the test modes the tester's one clock drives ``clk``,
``pclk`` and ``tck``, and the shift mode times the APB registers with the
core's. The ``pclk`` tree is therefore delayed at its root until it arrives
with the ``clk`` branches, and the flow repairs hold between the two clocks.
The ``tck`` tree is not balanced, since its paths to the core are crossings
in every mode.


10 Power
========

10.1 Grid
---------

The partition grid has Metal1 rails and vertical TopMetal1 straps of 14 um at
a pitch of 75 um per net, with the partition's supply pins on TopMetal1. The
rails reach TopMetal1 through via stacks two cuts wide. Horizontal Metal5
straps of 2 um every 20 um run over every macro and cross its Metal4 supply
pins. Metal5 is not strapped over the standard cells, because pdngen did not
finish a grid that crossed the rails' via stacks with Metal5 straps (run
part-1), and the TopMetal1 straps set the drop.

The top adds a TopMetal2 trunk of two rows along the strip, each a pair of 20
um straps 5 um apart, since TopMetal2 asks for 5 um between lines wider than 5
um that run side by side for more than 50 um (TM2.bR). The upper row lies in
the north band and carries the five taps per rail. The VSS strap of that row
spans y 1,376.86 to 1,396.86 um and the VDD strap north of it y 1,401.86 to
1,421.86 um. The lower row runs across the strip over the partitions' north
edges and meets their TopMetal1 straps, with its VDD strap at y 1,290.86 to
1,310.86 um and its VSS strap at y 1,315.86 to 1,335.86 um. Every partition
strap is joined to the upper row of its net: the VSS rows face each other
across the partition edge and join by a TopMetal2 stub, and a VDD strap joins
through a TopMetal2 stub from its north end and a TopMetal1 feed in the band.
No top wire enters a partition's TopMetal1 obstruction. The top has its own
TopMetal1 straps over the top logic region, the bands and the channels.
TopMetal2 carries power only.

Decap fills at least half of the filler area and is placed before detailed
routing. Density fill on Metal2 to Metal5 uses shapes from 5 x 2 um down to
1 x 1 um, 0.45 um apart on Metal2 and Metal3, since the SRAMs take a fifth of
the partition and take no fill. The partition fills TopMetal2 up to 70 um
short of its north edge, which leaves that strip to the top's trunk rows, and
its abstract's TopMetal2 obstruction ends there too.

10.2 IR Budget
--------------

The limit is a static drop of 2% per rail at 1.25 times peak load. Peak load is
the power of the testbench's workload run from its first accepted trigger to
the end of its last burst (its ``peak_start_ns`` and ``peak_end_ns``). In that
window all 32 elements send full-weight bursts of the longest length at the
shortest interval that ``line_ready`` allows, while APB writes the next line
table. The bring-up and the waveform load before it draw less, so the average
over the whole run is no peak figure. The budget is derived below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Drop
     - Reason
   * - limit at 1.25 times peak
     - 2%
     - requirement
   * - limit at peak
     - 1.6%
     - the drop is linear in current
   * - top share
     - 0.8%
     - taps to the partitions' north edges, and taps to the top's own cells
   * - partition share
     - 0.8%
     - north edge to the partition's worst cell

The levels share the limit because their drops add. The partition is signed
off with its grid fed only at its north edge, where the trunk meets its straps.
This is the worst case, because the top's TopMetal2 straps across the partition
can only add feed points. The partition's worst point is thus its south edge,
where the pulser outputs and the loop engines crowd. At the slow corner of
1.08 V each share is 8.6 mV.

A strap fed at one end and loaded evenly along its length drops I R / 2 at the
far end. At the peak load of one partition, 57.3 mW (section 11), each rail
carries 53 mA. Sign-off takes TopMetal1 at 21 mOhm per square, and the straps
run 1,300 um to the south edge. The drop along the straps is then about
0.4 mV divided by their density per rail. Straps of 5 um every 75 um (6.7%)
dropped 6.5 mV there, two thirds of the worst drop of 0.95% (run part-14e at
the peak window). The partition therefore uses straps of 14 um every 75 um
(18.7% per rail), which brings that part to about 2.3 mV. TopMetal1 carries no
partition signals, so the density costs no routing.

The top's analysis feeds each partition through its LEF supply pins, which
are these straps, from the top's feeds at their north ends. The top's drop
therefore holds the partition's strap resistance once more, and the wider
straps lower both levels. The top's own logic draws about 5 mW at the peak.
The ``signoff`` IR check at both levels, with the workload's power in the peak
window and the real taps, decides.

10.3 Supply Taps
----------------

Release 1.0 put each tap pin on its trunk row. The VDD row lies north of the
VSS row, and a row of TopMetal2 fill ran between the VDD row and the north
edge. A chip wire on TopMetal2, the top layer, thus reached a VDD tap only
across fill and a VSS tap not at all. Since release 1.1 a metal-only ECO on
the released database (``eco/taps.tcl``) opens the taps, and it changes
TopMetal2 and its fill alone. Every cell, every signal wire, every TopVia2
array and every layer up to TopMetal1 stay as released.

The strip is cut into five equal sections of 1,414.08 um. Each section holds
one tap of each rail, and every tap is a 20 um wide TopMetal2 pin that runs
over its own row to the die's north edge at y 1,440.18 um. The VDD row spans
y 1,401.86 to 1,421.86 um and x 36.80 to 7,042.80 um. The VSS row south of it
spans x 11.80 to 7,067.80 um.

The VSS corridors pass through cuts in the VDD row, so the places of the VSS
taps decide the pieces of the VDD row. VSS tap 0 stands at the VSS row's west
end, 5 um clear of the VDD row's end, and needs no cut. The other four follow
at an equal pitch of 1,565 um that leaves half a pitch east of the last one.
Each moves to the nearest place where its corridor and a 5 um gap on each
side miss the TopMetal2 of every TopVia2 array of the VDD row, enclosure
included. That keeps every cut at least 5.5 um from a TopVia2 cut. Each VDD
tap then stands at the centre of its piece. No tap crosses the other rail,
and none meets fill, since the fill is drawn again after the change and
keeps 4.9 um from any other shape. The places follow in the table below (x
in um).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Section
     - VDD tap
     - VSS tap
     - VDD row cut
   * - 0
     - 804.80 to 824.80
     - 11.80 to 31.80
     - none
   * - 1
     - 2,377.05 to 2,397.05
     - 1,597.80 to 1,617.80
     - 1,592.80 to 1,622.80
   * - 2
     - 3,952.05 to 3,972.05
     - 3,156.30 to 3,176.30
     - 3,151.30 to 3,181.30
   * - 3
     - 5,504.80 to 5,524.80
     - 4,747.80 to 4,767.80
     - 4,742.80 to 4,772.80
   * - 4
     - 6,654.80 to 6,674.80
     - 6,261.80 to 6,281.80
     - 6,256.80 to 6,286.80

The four cuts leave five pieces of the VDD row, each with its tap at its
centre. Each piece stays fed through its own TopVia2 arrays as well, 21 to
44 of them, 10 to 20 on the 14 um TopMetal1 feeds of the partition straps.
Those feeds reach the partition straps and the lower VDD row, which is not
cut, so the lower row carries current past every cut. The table below lists
the pieces (x in um).

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 18 16

   * - Piece
     - Span
     - TopVia2 arrays
     - On feeds
     - VDD tap
   * - 0
     - 36.80 to 1,592.80
     - 42
     - 19
     - 0
   * - 1
     - 1,622.80 to 3,151.30
     - 41
     - 20
     - 1
   * - 2
     - 3,181.30 to 4,742.80
     - 44
     - 20
     - 2
   * - 3
     - 4,772.80 to 6,256.80
     - 40
     - 19
     - 3
   * - 4
     - 6,286.80 to 7,042.80
     - 21
     - 10
     - 4

The rows of each pair stand 5 um apart as the grid draws them (section
10.1), and the ECO stops if it finds a pair closer than that (TM2.bR). It
leaves every row and every TopVia2 array as released, apart from the cuts
in the VDD row. Beside a VSS corridor, VDD metal runs for at most 38.32 um,
from the VDD row's south edge to the die edge, where the rule asks for 2 um
and the cuts give 5 um. A VSS tap's edge stands 5 um or more from any VDD
shape, so that the chip's wires of the two rails may run side by side at the
5 um spacing.

The corridor width comes from each tap's current at 1.25 times peak load,
against the technology LEF's DC limits (DCCURRENTDENSITY AVERAGE) of 16 mA
per um of TopMetal2 width and 10 mA per um2 of TopVia2 cut, which is 8.1 mA
for a 0.9 um cut. A tap's current flows from the chip wire along its
corridor into its own row on TopMetal2 and passes no TopVia2 on the way. The
currents below are those of the sign-off IR run of the ECO's database
(run top-20t) in the peak window, summed by ``scripts/tap_currents.py`` from
``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` over the branches that
leave each tap pin.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Section
     - VDD (mA)
     - VSS (mA)
     - Worst at 1.25 x (mA)
     - Width needed (um)
   * - 0
     - 51.91
     - 27.05
     - 64.89
     - 4.06
   * - 1
     - 49.86
     - 48.55
     - 62.33
     - 3.90
   * - 2
     - 44.69
     - 39.59
     - 55.86
     - 3.49
   * - 3
     - 40.65
     - 48.03
     - 60.04
     - 3.75
   * - 4
     - 30.03
     - 53.92
     - 67.40
     - 4.21

The corridors keep the 20 um width of the release's pins, 4.7 times the
widest need, so that a chip wire of the same width lands on the whole pin.
The largest current of a single TopVia2 branch in that run is 4.43 mA, 5.5 mA
at 1.25 times peak. The drop is judged by the ``signoff`` IR check of the
ECO's database in the peak window, with each rail's sources at the north
ends of its tap pins, and its limit stays at 0.8% per rail.

The chip's grid joins each tap with a TopMetal2 wire that meets the pin's
edge segment on the north boundary. The flow writes TopMetal2 as one
obstruction over the whole block, so the hand-off abstract gets a notch above
each tap pin, 4.5 um wider than the pin on each side and 18 um deep from the
edge, which reaches the VDD row. A router may then land on each pin from the
north. The partitions' TopMetal2 fill ends 70 um short of their
north edges (section 10.1), below the rows, so no corridor passes over
partition metal.


11 Measured Sizes
=================

The first outline and grid were sized from estimates. The measured figures of
the final runs, part-15e and top-20e, are listed below next to them. Cells
are counted after synthesis without buffers and ties, and as placed without
fill, decap and taps. Power is the slow corner's over the workload's peak
window.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 12 18 16

   * - Level
     - Cells, synthesis (estimate)
     - Cells as placed
     - Flops
     - Cell area (um2)
     - Power at peak (mW)
   * - partition
     - 24,770 (18,000)
     - 36,323
     - 5,217
     - 663,466
     - 57.35 (30)
   * - top own
     - 2,645 (11,000)
     - 5,981
     - 595
     - 98,651
     - 5.12 (12)
   * - whole
     - 101,725 (83,000)
     - 151,273
     - 21,463
     - 2.75 mm2, and 1.86 mm2 of SRAM
     - 234.5 (130)

The partition holds a third more flops than estimated, and the top's own
logic a quarter of its estimate. The power at peak is 1.8 times the estimate,
and the IR grid of section 10 is sized from the measured figure.


12 Verification
===============

A bit-accurate Python model (``model/``) comes before the RTL and produces the
expected code streams. The top testbench checks every code against the model
and is written from this specification and interface.rst. The partition is
tested where it stands, by the top's testbench. The workload run measures the
code rate and the trigger latency and its spread, and gives the activity for
the power run.

``signoff`` is the sign-off at both levels. The project's own scripts cover
what it does not: a scan shift simulation through every chain with the pulser
ports held idle, a four-state simulation in which no control output is unknown
after reset, flat timing across the hierarchy, utilization, channel widths, pin
sides, the distance of every flop from a spare-cell group, the decap share,
and the BIST and TAP simulations on the final netlist.

The partition's abstract carries no antenna values, so the top's router cannot
see a long top-level wire on a partition's input. A strict copy of the kit's
antenna deck, made at run time, therefore checks the top's merged GDS. It
credits a diode, or a driver's diffusion, to a net only from the layer that
joins it to the gate, where the kit's deck credits it to every layer. The
check allows no marker (``make antenna-strict``). design_review.rst lists
the test or run that covers each review finding.
