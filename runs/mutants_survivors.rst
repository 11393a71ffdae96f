================================
Surviving mutants of release 1.0
================================

1 Runs and Results
==================

Release 1.0 (commit 28f2f20) left eleven surviving mutants, six in the
partition and five at the top. ``signoff run CONFIG --only
bench,mutants,coverage`` was run at both levels on a checkout of that commit
and again on the working tree, whose bench adds the BIST background checks to
``bist_apb`` and the short ``presetn`` pulses with ``test_mode`` = 1 to
``test_mode``. All four runs pass bench, coverage and mutants. Both
commits draw the same mutants with the same numbers at each level, since the
RTL is unchanged. The caught counts are listed below against the limits of 26
of 30 (all) and 14 of 20 (control).

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Level
     - Draw
     - Release 1.0
     - Working tree
     - Caught since
   * - partition
     - all
     - 26 of 30
     - 28 of 30
     - 25, 28
   * - partition
     - control
     - 18 of 20
     - 18 of 20
     -
   * - top
     - all
     - 26 of 30
     - 27 of 30
     - 23
   * - top
     - control
     - 19 of 20
     - 19 of 20
     -

The mutants check of the working tree reports the eight survivors below.
The partition also sets aside mutants 1 and 105 as changes of a RAM's idle
pins and redraws them, and each level has one mutant proved equivalent (26
in the partition, 14 at the top), as at the release.

.. code-block:: text

   partition  PASS  mutants  2 of 2 items passed, 87 s
   survivor 11 (all): rtl/txbf_reset_sync.sv:44: u_datapath.test_mode stuck at 0 as the condition of 'test_mode ? reset_n : release_stage2'
   survivor 16 (all): rtl/txbf_element.sv:167: '!running' stuck at 1 in 'loaded && !running', in the logic of u_datapath.g_element[7].u_element.prefetch_request
   survivor 90 (control): rtl/txbf_config_port.sv:95: u_config_port.take_new stuck at 1 as the condition of 'end else if (take_new) begin', in the logic of u_config_port.active_wdata_q
   survivor 95 (control): rtl/txbf_config_port.sv:104: u_config_port.hold_new inverted as the condition of 'if (hold_new) begin', in the logic of u_config_port.held_address_q
   top        PASS  mutants  2 of 2 items passed, 234 s
   survivor 2 (all): rtl/txbf_config_master.sv:90: u_config_master.cfg_valid_q is never reset
   survivor 8 (all): rtl/txbf_config_port.sv:103: u_part1.u_config_port.held_target_q[1] stuck at 1
   survivor 9 (all): rtl/txbf_interpolator.sv:69: u_part0.u_datapath.g_engine[2].u_interpolator.interp_valid is never reset
   survivor 99 (control): rtl/txbf_config_port.sv:68: 'active_valid_q && !held_valid_q' inverted, in the logic of u_part3.u_config_port.hold_new

The outcome of each of the eleven is listed below. None of the eight that
remain changes a port or a register in any sequence that the specification
allows, so no bench run can catch them. Five rest on a proof under
``tests/cases/`` together with the argument written here, and three on the
argument alone.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Mutant
     - Level
     - Change
     - Outcome
   * - 25
     - partition
     - checkerboard forced in the pattern of line table 1's collar
     - caught by ``bist_apb``
   * - 28
     - partition
     - address bit 0 stuck at 0 in the pattern of line table 2's collar
     - caught by ``bist_apb``
   * - 23
     - top
     - second stage of the bridge's status synchronizer not reset
     - caught by ``test_mode``
   * - 8, 90, 95
     - both
     - held request register and active write data of the configuration
       port
     - no effect, proof ``config_requests`` (section 3)
   * - 99
     - top
     - partition 3 serves every request twice
     - no effect, proof ``config_turnaround`` and argument (section 4)
   * - 11
     - partition
     - asynchronous reset released through the synchronizer in test mode
     - no effect, proof ``test_reset`` and argument (section 5)
   * - 16
     - partition
     - element 7 asks for a prefetch while running
     - no effect, argument (section 6)
   * - 2, 9
     - top
     - ``cfg_valid_q`` and ``interp_valid`` without reset
     - no effect, argument (section 7)

The three proofs run with ``sby`` from the project's root and pass in 25 s
(``config_requests``), 8 s (``config_turnaround``) and 4 s (``test_reset``).
Each cuts out the units it does not need, whose outputs then take any value
in every cycle, and the SRAM wrappers, whose read data is free. Each was seen
to fail on a bad input in a scratch copy of the RTL, as sections 3 to 5 state.


2 Mutants Caught by the Bench Additions
=======================================

Mutant 25 makes the solid march of line table 1 write the checkerboard. BIST
still passes, since the collar compares against the same pattern, but the
table holds the wrong background. ``bist_apb`` cuts a second BIST by ``rst_n``
in the solid march of table 1 and finds checkerboard words where solid words
must be. Mutant 28 makes table 2's checkerboard ignore the address, so odd
lines hold the even lines' word, which the read of lines 1 and 255 after BIST
finds.

Mutant 23 leaves the second stage of the bridge's status synchronizer at its
old value through ``presetn``. In functional mode the bridge's reset lasts two
``pclk`` edges, which refill that stage, so nothing changes. With
``test_mode`` = 1 the pulse reaches the bridge directly, the bridge sees the
core clear at once and starts the ID read while the core still serves the cut
line-table read, and the ID read returns the table word.


3 Configuration Port Held Register (8, 90, 95)
==============================================

Mutants 8 and 95 change only what the held register stores (``held_target_q``
bit 1 stuck at 1, ``held_address_q`` loaded when no request is held). That
register is read only when ``take_held`` is true, which needs
``held_valid_q``. Mutant 90 makes ``active_wdata_q`` copy the pin register
``cfg_wdata`` in every cycle without ``take_held``, not only when a request
is taken.

The argument is as follows.

1. The top sends a partition one request and the next only after the
   response has reached the configuration master, so no request should ever
   arrive while a port holds one.
2. ``tests/cases/config_requests`` proves this on ``hull_txbf`` with the APB
   bridge, the registers, the sequencer, the BIST controller, the TAP, the
   datapath and the SRAM wrappers cut out. ``rst_n`` and ``test_mode`` are
   free after three cycles of reset. A checker bound into every
   ``txbf_config_port`` asserts that ``held_valid_q`` stays 0, that
   ``cfg_valid`` never meets ``active_valid_q``, and that while
   ``active_valid_q`` is 1 the pin registers hold the active request's write
   bit, target, address and data. PDR proves all 24 assertions.
3. ``take_held`` is therefore never true, and the held register is never
   read. Mutants 8 and 95 change no register that is read.
4. While a request is active, mutant 90's copy is the pin register one cycle
   late, which equals the stored data by step 2. While no request is active,
   the data reaches a macro only through the wrappers' data registers, which
   sample it in every cycle and write it only under an enable that needs an
   active request. Only the idle macro's ``A_DIN`` pins differ.
5. These are the branches that coverage lists as never reached,
   ``rtl/txbf_config_port.sv`` lines 81, 83, 90 and 104.

The same proof fails with the change of mutant 99 made in every partition.
Bounded model checking to 30 steps then shows ``held_valid_q`` set 6 steps
after reset.


4 Duplicated Request in Partition 3 (99)
========================================

Mutant 99 sets ``hold_new`` when an idle port takes a request, so partition 3
keeps a copy of every request and serves it again after the first response.
The second write puts the same data into the same word, and the second read
changes nothing, so only the second response could be seen.

1. The master serves the partitions of a request lowest first, and the BIST
   controller reads the fail flags of one partition per request in the order
   0 to 3. A request to partition 3 is thus the last of its master request,
   and the master leaves ``MASTER_WAIT`` at its first response.
2. The second response leaves partition 3 a fixed time after the first: 2
   cycles for the fail flags, 5 cycles for a line table (6 if a load takes the
   tables in that cycle), and 6 cycles for a waveform copy (7 if a fire
   restarts the slot counter in between). Both cross the same readback
   registers, so the master sees them the same time apart.
3. ``tests/cases/config_turnaround`` proves, with the partitions, the
   sequencer, the BIST controller and the TAP cut out, that after
   ``MASTER_RESPOND`` the master enters ``MASTER_WAIT`` for an APB request no
   earlier than 11 cycles later. It runs ``clk`` and ``pclk`` as separate
   clocks with two or three rising ``clk`` edges between two rising ``pclk``
   edges, which holds at 7.407 ns and 20 ns in any phase, with
   ``test_mode`` = 0 and ``presetn`` free. The bound is exact, since the
   proof fails with 12.
4. The BIST controller asks the master only in ``BIST_COLLECT``. That state
   follows a march of 25,600 operations, which starts only once the master is
   idle, and while BIST runs no memory window access reaches the master.
   The proof therefore holds the BIST request low.
5. The first response reaches the master at cycle m, ``MASTER_RESPOND`` is
   cycle m + 1, and the next APB request cannot meet a response before
   cycle m + 12. The second response arrives at m + 7 at the latest, while
   the master is in ``MASTER_IDLE``, and the master reads responses only in
   ``MASTER_WAIT``.
6. The readback chain carries no other response at that time, so the second
   one cannot displace another partition's response either.

The proof fails with a bridge that ignores the core's busy level (scratch
copy). With the bridge of release 1.0 it failed too with free clock periods
or with ``test_mode`` = 1, because a ``presetn`` pulse could then let the
bridge start a transfer while the core still served the one it cut (section
8). Only then could the second response be taken, and that case failed
without the mutant.


5 Reset Release in Test Mode (11)
=================================

With ``test_mode`` = 1 the partition's reset synchronizer passes ``rst_n``
straight to both of its outputs. Mutant 11 routes ``reset_async_n`` through
the synchronizer also in test mode, so the asynchronously reset registers
leave reset at the second rising ``clk`` edge after ``rst_n`` rises, while
the synchronously reset ones leave it as ``rst_n`` rises.

1. ``tests/cases/test_reset`` proves on ``hull_txbf``, with the partitions
   cut out and ``test_mode`` held at 1, that every strobe the top drives into
   a partition (``cfg_valid``, ``seq_load``, ``seq_fire``, ``bist_enable``,
   ``bist_valid``, ``bist_clear``) is low at the first four rising ``clk``
   edges after ``rst_n`` rises. All three clocks are free, and ``rst_n``
   changes at a falling ``clk`` edge, so every core reset spans a rising
   one.
2. In those cycles the partition's synchronously reset registers stay at
   their reset values, except the slot counter, which counts. No element is
   loaded or running, no fetch or configuration access is taken and no
   response is made, so ``rb_in`` and ``rb_out`` carry nothing.
3. With that state every valid bit of the engine pipeline, the code
   registers, ``aligned`` and ``pulse_code``, the datapath's ready, the
   ``part_ready`` pin register and both readback registers take their reset
   value as their next value. Holding them in reset changes nothing.
4. Only the first and tag fields of the pipeline differ while they are held,
   since ``sample_first`` is 1 at position 0 and the tag follows the slot
   phase. They are read only together with a valid bit, in the loop state's
   clock gate, the code and the output stage's choice of register, which
   then moves only zeros. They are refilled in every cycle and agree again
   after the seven pipeline stages, long before the first fire, which needs a
   load of 21 cycles first.
5. So no port differs. The change would show only in a scan capture on the
   netlist, which the RTL's tied ``scan_out`` cannot give.

The proof fails with the TAP start synchronizer reset to 0 and armed at
reset (scratch copy). With five quiet edges in place of four it fails too,
since a TAP start can give ``bist_clear`` at the fifth edge.


6 Prefetch While Running (16)
=============================

Mutant 16 drops ``!running`` from element 7's ``prefetch_request``. It
changes the element only while it runs with ``fetch_count`` below 2.

1. ``fetch_count`` is cleared by a load and counts grants, and ``running`` is
   set by a fire. An element runs with fewer than two words fetched only if a
   fire comes before the two prefetch grants that follow its last load, or a
   load comes while it runs.
2. The sequencer accepts a trigger only while ``line_ready_q`` is 1. Only
   ``load_done`` sets it, which needs ``part_ready`` of every partition after
   the blanking of 8 cycles, and every ``load_start`` clears it. The
   partition's ``part_ready`` is a register of the datapath's ready, which is
   a register of every element's ``idle`` (loaded, not running and two words
   fetched) and of no fetch in flight. At the sequencer ``part_ready`` falls
   three edges after ``seq_load`` and four after ``seq_fire``, within the
   blanking.
3. A fire therefore reaches every element after its two prefetch grants, and
   no load comes between the rise of ``line_ready`` and the fire.
4. ``load_start`` needs ``running_q`` clear or ``burst_end``. ``running_q`` is
   set by the fire and cleared only by ``burst_end``, which again needs every
   partition ready, so every element idle. No load meets a running element.
5. The ports show the rule that this rests on. ``line_spacing`` checks that a
   trigger 1 to 24 cycles after a command is ignored until ``line_ready``
   rises T\ :sub:`load` after the command, and that a trigger during a load
   is counted.

The partition's own mutant proof sees ``seq_fire`` as a free input, which
reaches the changed case, so the mutant survives there. A PDR proof of
steps 1 to 4 on the sequencer and one partition, with the other partitions
cut out, was still open after 25 minutes, and a version for element 7 alone
after 5 minutes. Both were stopped and not kept, so this mutant rests on the
argument above.


7 Lost Resets (2, 9)
====================

Mutant 2 removes the reset of the configuration master's ``cfg_valid_q``.

1. The flop then keeps its value from the assertion of the master's reset to
   the next rising ``clk`` edge and takes its next value there.
2. While the master's reset is low, ``state_q`` is ``MASTER_IDLE``, and the
   registers' request (``config_request_q``) and the BIST request
   (``BIST_COLLECT``) are 0, since they take the same reset. The next value
   is 0 at every edge of the reset.
3. ``cfg_valid`` drives only the partitions' ``cfg_valid`` pin registers,
   which are reset synchronously. Each partition's synchronizer is built like
   the top's and is bypassed by ``test_mode`` like it, so the pin register is
   in reset at that first edge and loads 0.
4. From that edge on both designs hold ``cfg_valid_q`` at 0 and run alike. A
   core reset spans a rising edge (hull-txbf Interfaces, section 8), so no
   reset ends before that edge.

Mutant 9 removes the reset of ``interp_valid`` in engine 2 of partition 0.
Its next value is ``difference_valid``, which the same ``reset_async_n``
clears, so it is 0 from the first edge of the reset. Its only reader, the
multiplier's ``partial_valid``, is cleared by the same reset and holds through
it, so it never samples the flop while the two designs differ. The tool
proved the same kind of change equivalent for the output stage's ``aligned``
at the top (mutant 14), but its proof of mutant 9 did not finish.


8 ``presetn`` Pulse in Test Mode
================================

The turnaround proof of section 4 first failed with ``test_mode`` = 1, since
a ``presetn`` pulse that falls after the core's request synchronizer has
sampled a request cuts the bridge's request while the core still takes it
two ``clk`` edges later. A bridge released at once read busy and acknowledge
low in between and completed its next transfer with the cut transfer's
response. The bridge now takes the core's status only from its sixth rising
``pclk`` edge after reset (``rtl/txbf_apb_bridge.sv``), in every mode, which
covers two ``clk`` periods and three crossing delays while five ``pclk``
periods exceed them (hull-txbf Interfaces, section 8.2).

The bench run ``apb_reset_sweep`` places 7 ns pulses 0.1 to 3.0 ns after each
of the first ten ``clk`` edges of a cut read, at ``clk`` 40.000 ns and
``pclk`` 40.002 ns, 160 rounds with ``test_mode`` = 1 and 160 with 0. At
commit 89a000d it failed 32 rounds with ``test_mode`` = 1 and none with 0. On
the mended RTL it passes in both modes. The proof of section 4 was not run
again with the mended bridge, and it still holds ``test_mode`` at 0.


9 Not Done
==========

* Mutants 2, 9 and 16 rest on the arguments of sections 6 and 7, not on a
  proof.
* Each proof drives the cut units freely, which allows more than the design
  does, and reads the RTL with ``read_slang``. ``config_turnaround`` rests on
  the clock ratio of the specification and on ``test_mode`` = 0.
* A failing PDR run ends with ``DONE (ERROR)``, because the witness writer
  stops on an assertion of its own, but its engine line reads FAIL. Only a
  line ``DONE (PASS, rc=0)`` is a pass.
* ``README.rst`` and ``doc/release_notes.rst`` still give the release's
  counts and say that the survivors have no further tests.
