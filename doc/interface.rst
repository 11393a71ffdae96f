====================
hull-txbf Interfaces
====================

1 Ports of hull_txbf
====================

``hull_txbf`` has a line control port and the pulser outputs in the ``clk``
domain, an APB slave in the ``pclk`` domain, a JTAG TAP in the ``tck`` domain,
and the scan ports. The clocks and modes are specified in plan.rst, section 7,
and the pin sides in plan.rst, section 8.3. The ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - (clock)
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - (clock)
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``trig``
     - in
     - 1
     - ``clk``
     - trigger, one per rising edge (section 3)
   * - ``line_valid``
     - in
     - 1
     - ``clk``
     - line command, one per cycle in which it is sampled high
   * - ``line_index``
     - in
     - 8
     - ``clk``
     - line of the command, sampled with ``line_valid``
   * - ``line_ready``
     - out
     - 1
     - ``clk``
     - a line is loaded and a trigger will be accepted (registered)
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 write, 0 read
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer failed, valid with ``apb_pready``
   * - ``tck``
     - in
     - 1
     - (clock)
     - JTAG clock
   * - ``trst_n``
     - in
     - 1
     - async
     - JTAG reset, active low
   * - ``tms``
     - in
     - 1
     - ``tck``
     - test mode select, sampled on the rising edge
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - test data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - test data out, changes on the falling edge
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the ``shift`` and ``capture`` modes
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 during scan shift
   * - ``scan_in``
     - in
     - 36
     - shift
     - chain inputs, partition p on bits 8p + 7 to 8p and the top on bits 35
       to 32
   * - ``scan_out``
     - out
     - 36
     - shift
     - chain outputs with the same mapping, tied low in the RTL because the
       chains are stitched in layout
   * - ``pulse_code``
     - out
     - 96
     - ``clk``
     - element e on bits 3e + 2 to 3e, 3-bit two's complement, 0 idle
   * - ``pulse_strobe``
     - out
     - 1
     - ``clk``
     - high in each cycle in which the codes may change (registered)

The timing budgets of the ports are listed below. They are measured from the
clock edge at the block's registers, taken at the mean clock arrival of the
domain's registers, so the block's clock insertion delay is not part of them
(integration.rst, section 4.2). Inputs are driven by an sg13g2_buf_2, and every
output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Budget
     - Clock
   * - ``pulse_code``, ``pulse_strobe``, ``line_ready``
     - output delay 2.9 ns
     - ``clk``
   * - ``trig``, ``line_valid``, ``line_index``
     - input delay 3.6 ns
     - ``clk``
   * - ``apb_*`` inputs
     - input delay 9 ns
     - ``pclk``
   * - ``apb_*`` outputs
     - output delay 9 ns
     - ``pclk``


2 Ports of txbf_part
====================

Every partition input and output except ``clk``, ``rst_n``, ``test_mode`` and
``scan_*`` is registered at its pin, so each path between the top and a
partition is one register, wire and buffers, and one register. The ports are
listed below. Local element j of partition p is element 8p + j of the block.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - (clock)
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, synchronized inside the partition
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - static
     - scan enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - chain outputs, tied low in the RTL
   * - ``cfg_valid``
     - in
     - 1
     - ``clk``
     - one-cycle configuration request to this partition
   * - ``cfg_write``
     - in
     - 1
     - ``clk``
     - 1 write, 0 read
   * - ``cfg_target``
     - in
     - 3
     - ``clk``
     - 0 to 2 line table 0 to 2, 3 waveform copy 0, 4 waveform copy 1, 5 BIST
       fail flags (read only), 7 waveform write to both copies
   * - ``cfg_address``
     - in
     - 9
     - ``clk``
     - line in bits 8:1 and half in bit 0 for a line table, APB word index j
       (memory word j / 2, half j mod 2) for a waveform copy
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk``
     - write data
   * - ``seq_load``
     - in
     - 1
     - ``clk``
     - one cycle: load line ``seq_line`` into the shadows and prefetch words 0
       and 1 of every element
   * - ``seq_line``
     - in
     - 8
     - ``clk``
     - line to load
   * - ``seq_fire``
     - in
     - 1
     - ``clk``
     - one cycle: start the countdowns and restart the slot schedule
   * - ``seq_length``
     - in
     - 11
     - ``clk``
     - burst length L, 1 to 1,024, taken with ``seq_fire``
   * - ``bist_enable``
     - in
     - 1
     - ``clk``
     - level: BIST mode for the macros of kind ``bist_kind``
   * - ``bist_kind``
     - in
     - 3
     - ``clk``
     - 0 line table 0, 1 line table 1, 2 line table 2, 3 waveform 0,
       4 waveform 1
   * - ``bist_valid``
     - in
     - 1
     - ``clk``
     - one march operation in this cycle
   * - ``bist_write``
     - in
     - 1
     - ``clk``
     - 1 write, 0 read and compare
   * - ``bist_address``
     - in
     - 8
     - ``clk``
     - word address
   * - ``bist_data``
     - in
     - 1
     - ``clk``
     - background value
   * - ``bist_checker``
     - in
     - 1
     - ``clk``
     - 1 checkerboard (bit i of the word is ``bist_data`` xor i[0] xor
       address[0]), 0 solid
   * - ``bist_clear``
     - in
     - 1
     - ``clk``
     - clears the partition's fail flags
   * - ``part_ready``
     - out
     - 1
     - ``clk``
     - shadows loaded, words 0 and 1 of every element prefetched, and no
       element counting or selecting samples
   * - ``rb_in``
     - in
     - 33
     - ``clk``
     - {valid, data[31:0]} from the east neighbour, tied to 0 at partition 3
   * - ``rb_out``
     - out
     - 33
     - ``clk``
     - {valid, data[31:0]} to the west neighbour, from partition 0 to the top
   * - ``pulse_code``
     - out
     - 24
     - ``clk``
     - local element j on bits 3j + 2 to 3j, registered at the south edge

Every configuration request gets exactly one response on the readback chain
from each partition that it addresses. A read is answered with its data and a
write with data 0, once the write has been performed. The latency varies,
because a line table access waits for the loader and a waveform access waits
for a configuration slot. ``rb_out`` carries the partition's own response in
the cycle in which it is ready, and otherwise the word from ``rb_in``. A word
on ``rb_in`` in the cycle of an own response would be lost, so the top sends a
request to one partition at a time and sends the next only when the previous
response has arrived. A waveform write and the reading of the BIST fail flags
therefore visit the partitions in turn, partition 0 first.


3 Line Control
==============

3.1 Protocol
------------

A trigger is a rising edge of ``trig``: it is sampled 0 at one rising edge of
``clk`` and 1 at the next. A level held high through a core reset is not a
trigger (section 8.1). A line command is every cycle in which ``line_valid``
is sampled high, and ``line_index`` is sampled with it. ``line_ready`` is
registered.

The sequencer's rules (which requests are accepted, held or ignored) are given
in plan.rst, section 5. This section gives their timing at the ports.

3.2 Timing
----------

The timing of the line port is listed below. Edge c samples a line command,
edge t0 samples a trigger, and D is an element's coarse delay.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Event
   * - c
     - ``line_valid`` and ``line_index`` sampled
   * - c + 1
     - ``line_ready`` low if the command was accepted
   * - c + T\ :sub:`load`
     - ``line_ready`` high, if no burst ran when the command was accepted
   * - t0
     - ``trig`` sampled high after low. The trigger is accepted if
       ``line_ready`` as sampled at edge t0 + 1 is 1
   * - t0 + 1
     - ``line_ready`` low
   * - t0 + 12 + 2D + 2k
     - code k of the element driven on ``pulse_code`` (section 4)
   * - t\ :sub:`last` - 5 to t\ :sub:`last` - 2
     - The burst ends for the sequencer at one of these edges, set by the
       line's delays and length. A line command sampled before that edge is
       held pending, one sampled at it is loaded instead of the current line,
       and a later one is ignored and counted until ``line_ready`` rises.
   * - t\ :sub:`last` + T\ :sub:`reload`
     - ``line_ready`` high after the load that follows the burst

Here t\ :sub:`last` = t0 + 12 + 2 D\ :sub:`max` + 2L is the edge that drives
the last code of the burst, D\ :sub:`max` being the largest coarse delay of the
line. The shortest line interval, from an accepted trigger to the next edge at
which a trigger can be accepted, is therefore 12 + 2 D\ :sub:`max` + 2L +
T\ :sub:`reload` cycles. T\ :sub:`load` is 21 cycles while no waveform read
is waiting for a configuration slot, and each such read can lengthen it by up
to 8 cycles. T\ :sub:`reload` is at most 20 cycles. It depends on the slot
phase at the end of the burst, and the testbench measured 16 to 19. A trigger
sampled at the edge at which ``line_ready`` rises is accepted.

3.3 Requests in One Cycle
-------------------------

The sequencer judges all requests of one cycle against its state before that
cycle, with the precedence listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests in one cycle
     - Outcome
   * - trigger and line command, ``line_ready`` 1
     - trigger accepted, command held pending and loaded when the burst ends
   * - trigger and an accepted waveform write
     - write performed, trigger ignored and counted in TRIG_DROP
   * - line command and an accepted waveform write
     - write performed, command held pending and loaded when the write is
       complete
   * - trigger and a BIST start
     - BIST starts, trigger ignored and counted
   * - line command and a BIST start
     - BIST starts, command ignored and counted in CMD_DROP
   * - line command and the end of a burst, nothing pending
     - the command's line is loaded instead of the current line


4 Pulser Outputs
================

Element e drives ``pulse_code`` bits 3e + 2 to 3e with a 3-bit two's complement
code from -2 to +2. Every code is 0 between bursts. Codes change only at the
edges t0 + 12 + 2m (m = 0, 1, 2, ...) of the last accepted trigger, and each
code is held for two cycles. Code k of an element with coarse delay D is
driven from edge t0 + 12 + 2D + 2k, for k = 0 to L.

``pulse_strobe`` is high for exactly one cycle after every edge at which the
codes may change, and low in the other cycle. From edge t0 + 2 on it is high in
the cycles that start at the edges t0 + 2m (m = 1, 2, ...), inside and outside
bursts, until the next accepted trigger. These include every edge
t0 + 12 + 2m. Between a core reset and the first trigger it is high in every
other cycle, first high in the cycle that starts at the rising edge after the
one at which the core leaves reset. Where a trigger changes the phase, the
strobe is high in two consecutive cycles once, while every code is 0. A pulser
can therefore take the codes at the end of every strobe cycle.

While the core is in reset and while ``test_mode`` is 1, every code is 0 and
``pulse_strobe`` is low.


5 APB Slave
===========

5.1 Protocol
------------

The slave follows AMBA 3 APB with 32-bit data and no byte strobes, so every
write sets all 32 bits of a register or of a half word. Transfers are served
one at a time and in order. Every transfer crosses to the ``clk`` domain and
back, so it has wait states. Their number varies with the crossing and, in the
memory windows, with the partition's arbitration.

A transfer ends with ``apb_pslverr`` in the cases listed in section 5.5 and in
section 7. A write that ends with ``apb_pslverr`` is not performed, except
where section 8 says otherwise for a core reset. ``apb_prdata`` is 0 whenever
``apb_pslverr`` is 1. It changes only at the rising edge of ``pclk`` at which
``apb_pready`` rises, and otherwise holds its value until ``presetn`` clears
it.

5.2 Registers
-------------

All registers are 32 bits wide and in the ``clk`` domain. Bits not listed read
as 0 and are ignored on write. A write to a read-only register completes
without error and changes nothing. The registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x54584246
     - constant, "TXBF" in ASCII
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000000
     - bit 0 TABLES_VALID, set by software after loading the tables and
       cleared when BIST starts and when it ends
   * - 0x0008
     - BURST_LENGTH
     - RW
     - 0x00000400
     - bits 10:0 burst length L, taken at each accepted trigger. A write
       whose 32-bit value is outside 1 to 1,024 ends with ``apb_pslverr``.
   * - 0x000C
     - STATUS
     - RO
     - 0x00000000
     - see below
   * - 0x0010
     - TRIG_DROP
     - RW, a write clears
     - 0x00000000
     - bits 15:0 ignored triggers, saturating
   * - 0x0014
     - CMD_DROP
     - RW, a write clears
     - 0x00000000
     - bits 15:0 ignored line commands, saturating
   * - 0x0018
     - FIRE_COUNT
     - RW, a write clears
     - 0x00000000
     - bits 15:0 accepted triggers, wrapping
   * - 0x001C
     - BIST_CONTROL
     - WO, reads 0
     - none
     - bit 0 START: a write of 1 starts BIST (section 7 gives the refusals)
   * - 0x0020
     - BIST_RESULT
     - RO
     - 0x00000000
     - bit 5p + m: fail flag of macro m of partition p (m: 0 to 2 line tables
       0 to 2, 3 and 4 waveform copies 0 and 1), cleared at the second
       rising edge of ``clk`` after BIST starts and loaded when it ends

The fields of STATUS are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - 0
     - LINE_READY
     - the value of ``line_ready``
   * - 1
     - LOADING
     - a load is in progress
   * - 2
     - RUNNING
     - a burst runs, from its accepted trigger until it ends for the
       sequencer (section 3.2)
   * - 3
     - PENDING
     - a line command is held pending
   * - 4
     - BIST_RUNNING
     - BIST runs
   * - 5
     - BIST_DONE
     - BIST has ended, cleared when BIST starts
   * - 6
     - BIST_FAIL
     - any bit of BIST_RESULT is set
   * - 7
     - LOADED
     - the last load has completed and no waveform write or BIST start has
       unloaded the line since
   * - 15:8
     - CURRENT_LINE
     - line of the last load started

5.3 Memory Windows
------------------

Two address windows reach the memories. Their decoding is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Window
     - Addresses
     - Decoding
   * - WAVEFORM
     - 0x4000 to 0x7FFC
     - copy c = ``apb_paddr[13:11]`` (partition c / 2, copy c mod 2), APB
       word j = ``apb_paddr[10:2]``. A write to any copy is written to all
       eight copies, and a read reads copy c.
   * - LINE_TABLE
     - 0x8000 to 0xFFFC
     - partition ``apb_paddr[14:13]``, table ``apb_paddr[12:11]`` (3 is
       unmapped), line ``apb_paddr[10:3]``, half ``apb_paddr[2]``

Every address outside ID to BIST_RESULT and outside the two windows, and
table 3 of the LINE_TABLE window, ends with ``apb_pslverr``.

5.4 Word Layouts
----------------

An APB word is half of a 64-bit memory word. Half 0 is bits 31:0 and half 1 is
bits 63:32. The layouts are listed below, with j the partition's local element.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Memory
     - Memory word
     - APB word
   * - line table 0
     - bits 16j + 15 to 16j: delay of element j, j = 0 to 3
     - half 0 holds elements 0 (bits 15:0) and 1 (bits 31:16), half 1
       elements 2 and 3
   * - line table 1
     - bits 16(j - 4) + 15 to 16(j - 4): delay of element j, j = 4 to 7
     - half 0 holds elements 4 and 5, half 1 elements 6 and 7
   * - line table 2
     - bits 8j + 7 to 8j: weight of element j, j = 0 to 7
     - half 0 holds elements 0 to 3 (element j on bits 8j + 7 to 8j), half 1
       elements 4 to 7
   * - waveform
     - word w, bits 16i + 15 to 16i: sample 4w + i
     - APB word j is half j mod 2 of memory word j / 2, and holds samples 2j
       (bits 15:0) and 2j + 1 (bits 31:16)

A delay is in the 12.4 format of plan.rst, section 3.2: coarse D in bits 15:4
and fine f in bits 3:0. A weight is unsigned, and a sample is signed.

5.5 Access Rules
----------------

An access to a register is always served, unless the core is in reset. The
access rules of the memory windows are listed below. A write that is refused
changes no copy and no table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - line table read or write
     - served after a load of the same partition that meets it (section 7)
   * - waveform read
     - served in a configuration slot (section 7)
   * - waveform write, sequencer idle
     - written to all eight copies, and the line is unloaded
   * - waveform write during a load, with a command pending, or during a
       burst
     - ``apb_pslverr``
   * - any memory window access while BIST runs
     - ``apb_pslverr``


6 TAP
=====

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is reset to
Test-Logic-Reset by ``trst_n`` or by five rising edges of ``tck`` with ``tms``
high. Test-Logic-Reset selects IDCODE and clears the BIST_CONTROL level, and
Capture-IR loads 0001. Data registers
shift least significant bit first. The instructions are listed below, and every
other code selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - Capture-DR loads 0x1A7B5001
   * - 0x8
     - BIST_CONTROL
     - 1
     - Capture-DR loads the current level, and Update-DR sets the level to
       the shifted bit
   * - 0x9
     - BIST_STATUS
     - 22
     - Capture-DR loads bit 0 BIST running, bit 1 BIST done, bits 21:2
       BIST_RESULT while done reads 1 and 0 while it reads 0. Update-DR has
       no effect.
   * - 0xF
     - BYPASS
     - 1
     - Capture-DR loads 0

The fields of IDCODE are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Value
     - Field
   * - 31:28
     - 0x1
     - version
   * - 27:12
     - 0xA7B5
     - part number
   * - 11:1
     - 0x000
     - manufacturer
   * - 0
     - 1
     - fixed

The BIST_CONTROL level reaches the core through a two-flop synchronizer. The
core starts BIST at a rising edge of the synchronized level, if BIST may start
(section 7) and the level has been seen low since the core's reset ended. A
start that is refused leaves the level high, so the TAP must write 0 and then
1 to try again. Running and done reach ``tck`` through two-flop synchronizers,
so the rising edge of ``tck`` that ends Capture-DR loads the levels that the
core held at the rising edge two before it. The core holds the fail flags
steady from two ``clk`` edges before done rises until two edges after it
falls, and the TAP takes them only while its synchronized done reads 0. A
capture that reads done 1 therefore reads running 0 and the final flags of
the run. ``tdo`` is 0 outside the Shift-IR and Shift-DR states. The TAP is not
on a scan chain.

A BIST run that starts with no APB memory access in progress lasts exactly
25,681 ``clk`` cycles, whether the APB or the TAP started it. The start takes
effect at a rising edge of ``clk``, at which ``line_ready`` and BIST_DONE fall.
BIST_RUNNING rises at the second rising edge after the start and falls at the
25,681st, and BIST_DONE rises at the 25,683rd, in STATUS and in BIST_STATUS
alike. A new start is accepted from the edge after BIST_DONE rises.


7 Concurrent Requests
=====================

Requests meet on a line table, on a waveform copy and on the sequencer. The
outcome of every case is listed below. "Order free" means that either outcome
may occur, because the requests arrive through an asynchronous crossing.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - APB access to a line table and a line load in the same partition
     - In a cycle where both meet, the load reads first and the APB access
       follows. A write whose transfer completed before the command's edge c
       is seen by the load. For a write still in progress, the order is free,
       and the load sees either the old or the new half word, never a mix.
   * - APB line table write during a burst
     - Performed. The running burst keeps its shadows. The load at the end of
       the burst, of the current line or of a pending one, reads the new
       contents.
   * - APB waveform access and the fetch slots of a copy
     - The access uses an odd slot, so it waits up to 8 cycles in the
       partition. During the prefetch after a load with no burst, the
       prefetch may take every slot, and the access waits for its end. A
       fetch is never delayed and a code never changes.
   * - trigger while ``line_ready`` is 0
     - Ignored and counted in TRIG_DROP.
   * - second trigger on the same line
     - ``line_ready`` fell at the first, so the second is ignored and counted.
       After the burst the line is loaded again and ``line_ready`` rises. The
       next trigger fires the same line with the table contents of that
       load.
   * - line command during a load or while one is pending
     - Ignored and counted in CMD_DROP.
   * - line command during a burst, sampled before the burst ends for the
       sequencer (section 3.2)
     - Held pending (STATUS bit 3) and loaded when the burst ends.
       ``line_ready`` rises when that load is complete.
   * - line command while a waveform write is in progress
     - Held pending and loaded when the write has reached all eight copies.
   * - line command while TABLES_VALID is 0 or BIST runs
     - Ignored and counted in CMD_DROP.
   * - waveform write while a line is loaded and idle
     - Performed. The line is unloaded, so ``line_ready`` and STATUS bit 7
       fall, and triggers are ignored until a line command's load is
       complete.
   * - waveform write during a load, a pending command or a burst
     - Ends with ``apb_pslverr``, and no copy is written.
   * - waveform write and a trigger that arrive together
     - Order free: either the trigger is accepted and the write ends with
       ``apb_pslverr``, or the write is performed and the trigger is ignored
       and counted.
   * - BIST start during a load, a pending command, a burst or a BIST run
     - Refused. An APB start ends with ``apb_pslverr``, and a TAP start has no
       effect.
   * - TAP BIST start during an APB memory access
     - BIST starts. An access that the core has taken before the start
       completes normally before the march begins, and one that it takes
       later ends with ``apb_pslverr`` (order free).
   * - BIST start and a trigger or line command that arrive together
     - Order free: either BIST starts and the trigger or command is ignored
       and counted, or the trigger or command is accepted and the start is
       refused.
   * - any traffic while BIST runs
     - ``line_ready`` is 0, triggers and line commands are ignored and
       counted, memory window accesses end with ``apb_pslverr``, register
       accesses are served, and a BIST_CONTROL start ends with
       ``apb_pslverr``.
   * - CONTROL write while BIST runs
     - Performed, but TABLES_VALID is cleared again when BIST ends.
   * - TABLES_VALID cleared by software while a line is loaded
     - Later line commands are ignored. The loaded line can still be fired
       and is loaded again after each burst.
   * - BURST_LENGTH write during a burst
     - Performed. The running burst keeps its length, and the next trigger
       takes the new one.
   * - counter clear and a counted event in one ``clk`` cycle
     - The clear wins and the event is not counted.


8 Resets
========

Each of ``rst_n``, ``presetn`` and ``trst_n`` is asserted asynchronously and
released through a two-flop synchronizer in its own domain, so a domain leaves
reset at the second rising edge of its clock after its reset pin rises. Every
clock must run during and after its reset. A core reset must hold ``rst_n`` low
for at least three ``clk`` periods. The reset of each domain alone is
specified below, together with accesses during the reset and just after it.

8.1 Core Reset
--------------

``rst_n`` resets the sequencer, the registers, the counters, the BIST
controller and all partition logic. Every code goes to 0 and ``pulse_strobe``
goes low at once. Memory contents are kept, except that a word being written
at the assertion may be written or not. The four partitions and the top may
leave reset one cycle apart. No line command is accepted before software has
set TABLES_VALID, so no load starts while a partition is still in reset.

The APB bridge keeps a core-in-reset flag. It is set asynchronously when
``rst_n`` falls and cleared at the second rising edge of ``pclk`` after
``rst_n`` rises, so every core reset is seen for at least one ``pclk`` edge.
While the flag is set, every transfer ends with ``apb_pslverr`` in its first
access cycle. For a transfer that was already waiting for the core when
``rst_n`` fell, ``apb_pready`` and ``apb_pslverr`` rise at the next rising edge
of ``pclk``. A transfer that ends this way may have been performed, and a
waveform write may have reached only some copies. A transfer whose setup phase
ends at the first or second rising edge of ``pclk`` after ``rst_n`` rises ends
with ``apb_pslverr``. The core takes a request only after it has seen the
request low since its reset ended, so an old request is never performed late.

Samples of ``trig``, ``line_valid`` and ``line_index`` taken at or before the
edge at which the core leaves reset are ignored and not counted, so a trigger
needs ``trig`` sampled 0 at a later edge. Later samples follow the normal
rules, so line commands are ignored and counted while TABLES_VALID is 0, and
triggers while ``line_ready`` is 0.

The TAP is not reset. BIST_STATUS reads running, done and every fail flag as 0
once the synchronizers have passed the reset. A BIST_CONTROL level that the
TAP holds high through the reset does not start BIST again.

8.2 APB Reset
-------------

``presetn`` resets the APB bridge alone. While it is low, ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are 0, and no transfer is taken. The
registers, the sequencer, the partitions and the TAP are not affected.

A transfer in progress when ``presetn`` falls is abandoned by the bridge. If
the core has already taken it, the core completes it, and a write is
performed in full. If not, it is not performed. The master cannot tell which,
and must treat the transfer as unknown. After ``presetn`` rises, the bridge
starts no request until it has seen the core's busy level and acknowledge both
low in samples taken at the sixth rising edge of ``pclk`` after it leaves
reset or later. Busy rises for a request that ``presetn`` cut after the core
had sampled it within two ``clk`` cycles and the crossing delays, which that
wait covers in every mode of plan.rst section 7. A transfer that starts in the first ``pclk`` cycle after ``presetn`` rises
is held with ``apb_pready`` low until then, and completes normally.
``presetn`` may be shorter than one ``pclk`` period, so that no rising edge of
``pclk`` samples it low. Such a pulse has the same effect, and a transfer whose
setup phase ends at the first rising edge after it is held in the same way.
Where ``presetn`` and ``rst_n`` overlap, a transfer whose setup phase ends at
the first or second rising edge of ``pclk`` after either rises is either
served or ends with ``apb_pslverr``.

8.3 JTAG Reset
--------------

``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected and clears the
BIST_CONTROL level. The core sees the level fall, which neither starts nor
stops BIST. A BIST run that the TAP started continues. The APB slave, the line
port and the pulser outputs are not affected. The TAP ignores ``tms`` at the
first two rising edges of ``tck`` after ``trst_n`` rises and stays in
Test-Logic-Reset, and obeys it from the third.
