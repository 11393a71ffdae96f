=======================
hull-txbf Design Review
=======================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it, before the design work started. Findings R1 to R13 come from that
review and S1 to S6 from a second review of the line sequencing, resets and
memory access. T1 to T5 come from a review of the supply tap design of
plan.rst section 10.3, made before the ECO script was written. Each finding is listed below with its fix, now part of
plan.rst and interface.rst, and the test or run that covers it. A row marked
planned names a check that has not yet run, and a row marked open names a
check that ran and still fails.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Interpolating towards the next sample advances the waveform by f/8
       sample, and the last code of a 1,024-sample burst reads sample 1,024,
       which a 10-bit pointer wraps to sample 0.
     - serious
     - Interpolate towards the previous sample with w[-1] = w[L] = 0, giving
       L + 1 codes per burst, with an 11-bit sample pointer.
     - ``model/test_model.py`` (emitted delay by cross-correlation for f = 0
       to 15) and bench ``+test=extremes``
   * - R2
     - BIST started by the TAP in mid-burst changes ``A_BIST_EN`` under
       element reads, sends march data to the pulsers, erases the waveform,
       and restarts after a core reset while the TAP holds its level.
     - serious
     - BIST starts only as an event with the sequencer idle. While it runs,
       ``line_ready`` is 0, triggers are ignored and memory accesses fail.
       ``A_BIST_EN`` changes only with both enables low around it.
     - bench ``+test=bist_apb``, ``+test=bist_tap``
   * - R3
     - A core reset during a waiting APB write holds ``apb_pready`` low for
       the whole reset and then performs the old write into the fresh state.
     - serious
     - A waiting transfer ends with ``apb_pslverr``, and the core takes a
       request only after seeing it low since its reset ended.
     - bench ``+test=core_reset``
   * - R4
     - In scan shift the output registers pass every 3-bit value, illegal
       codes included, and a toggling strobe to the high-voltage pulsers.
     - serious
     - Every code is 0 and the strobe low while ``test_mode`` is 1.
     - bench ``+test=test_mode``, and the scan shift simulation of the final
       netlists (codes held at 0 and the strobe low, runs top-14e and
       top-18e2)
   * - R5
     - Pin registers on ``scan_en`` and ``rst_n`` put chain data on the scan
       enable of every flop and on the partition's reset.
     - serious
     - ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` are never registered
       at a pin. Each partition synchronizes its own reset, bypassed in test
       mode.
     - scan shift simulation through every chain of the final netlists, 36
       chains passed (runs top-14e and top-18e2)
   * - R6
     - A trigger one cycle after a line command fires the elements with the
       previous line's delays and weights.
     - serious
     - ``line_ready`` falls at an accepted command and rises only after every
       partition has loaded and prefetched. Earlier triggers are ignored and
       counted.
     - bench ``+test=line_spacing``
   * - R7
     - Five macros stacked in facing pairs leave too little room for the
       datapath, and a channel shared by two macros cannot hold their read
       registers.
     - serious
     - Partition of 1,700 x 1,320 um (2.22 mm2 at 52%, from the cells
       measured after the tree). The waveform copies, whose read registers
       and word buffers are the bulk of the band logic, lie along the south
       edge facing the open core. Only line tables 0 and 1 share a band, of
       121 um, which holds their two wrappers and collars (about 30,000 um2
       each). Table 2 faces the open core, and a 40 um west channel carries
       the wires that pass the column.
     - Run part-10: zero overflow at global route of the tree stage, timing
       met at both corners after the tree. The comb of runs part-2, part-4
       and part-8 overflowed (2,940, 1,832 and 2,831).
   * - R8
     - At the platform's strap density the top's own logic alone exceeds the
       top's share of the IR limit.
     - serious
     - The limit at peak is split equally between top and partition, with
       denser TopMetal1 over the top logic and in the partitions.
     - ``signoff`` ir at both levels with the workload's power over its peak
       window and the real taps: 0.50% on VDD and 0.53% on VSS at the
       partition (run part-15e), 0.55% on VDD and 0.49% on VSS at the top
       (run top-20e), after a VDD strap over the partition's west channel,
       feeds from the trunk to every partition strap, and partition straps of
       14 um (``runs/peak_load.rst``)
   * - R9
     - A core reset just after a write edge resets the wrapper's address
       inside its hold time and overwrites another line's entry.
     - minor
     - The wrapper's address, data and mask registers have no reset, and its
       enables take a reset with synchronized assertion.
     - bench ``+test=core_reset`` (reads back every line table word not being
       written)
   * - R10
     - The crossing bounds used an option that OpenSTA rejects, which left
       every crossing unbounded.
     - minor
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``,
       each with its reason.
     - ``signoff`` early at both levels in CI, and ``signoff`` crossings
       (passed at both levels, runs part-14e and top-18e2)
   * - R11
     - Three elements per engine gives a fractional number of engines, and
       one engine would straddle the two waveform copies.
     - minor
     - Legal values are 2 and 4, and any other value stops elaboration.
     - ``make elaboration`` (in CI) elaborates the datapath with 2, 4 and 3
       elements per engine: 2 and 4 build, 3 stops at the assertion alone
   * - R12
     - The power estimate left out scan flops, clock wiring and waveform reads,
       so the grid would be sized for too little current.
     - minor
     - Estimates raised to about 30 mW per partition and 130 mW in all, and
       the grids sized for them.
     - bench ``+test=workload`` activity and ``signoff`` power, 36.2 mW per
       partition (runs part-13e3 and part-14e)
   * - R13
     - The SRAM data and mask inputs need more hold at the slow corner than a
       small clock lead covers, so every such pin would need hold buffers.
     - minor
     - SRAM clock lead on a branch of its own. The window derived from the
       macro's and the registers' Liberty is 0.88 to 3.4 ns at the slow
       corner, and the tree builds 1.1 ns from the earliest register that
       drives each SRAM, within 1.0 to 1.5 ns (plan.rst section 6.2).
     - ``make sram-lead-check`` on the tree stage of part-16, 1.079 to
       1.227 ns, and ``signoff`` hold, with the SRAM input hold at +0.185 ns
       slow and +0.147 ns fast after routing, where line table 1 leads by
       0.958 ns in part-16e (``runs/lead_rebuild.rst``)
   * - S1
     - A line command during a burst loaded new delays and weights into the
       shadows that the running burst was using.
     - serious
     - A command during a burst is held pending and loaded when the burst
       ends. Further commands are ignored and counted.
     - bench ``+test=workload``, ``+test=line_spacing``
   * - S2
     - A second trigger on a loaded line started from word buffers already
       consumed, and a second trigger during a burst restarted the slot phase
       under it.
     - serious
     - ``line_ready`` falls at an accepted trigger, and the line is loaded
       again after the burst.
     - bench ``+test=line_spacing``, ``+test=extremes``
   * - S3
     - An asynchronous core reset could write a wrong SRAM word through
       address registers that were reset while the others were not.
     - minor
     - Every register that feeds the SRAM wrappers takes a reset with
       synchronized assertion.
     - bench ``+test=core_reset``, ``+test=short_reset``. A zero-delay
       simulation cannot show the race itself, so these runs show only that
       words not being written read back intact.
   * - S4
     - After an APB reset alone, an acknowledge left from the old transfer
       could complete a new one.
     - serious
     - The core's busy level is synchronized to ``pclk``, and after
       ``presetn`` the bridge waits for busy and acknowledge both low in
       status taken from its sixth ``pclk`` edge after reset, which covers a
       request that the core sampled before ``presetn`` cut it.
     - bench ``+test=apb_reset``, ``+test=apb_reset_sweep``
   * - S5
     - A core reset shorter than a ``pclk`` period could pass unseen by the
       bridge and leave a waiting transfer hung.
     - serious
     - A core-in-reset flag is set asynchronously in the ``pclk`` domain and
       released through a ``pclk`` synchronizer.
     - bench ``+test=short_reset``
   * - S6
     - A waveform write or a BIST run after a load gave the next burst a mix
       of old prefetched and new data.
     - serious
     - A waveform write is refused during a load, a pending command or a
       burst, and otherwise unloads the line. BIST clears TABLES_VALID, and
       line commands are refused until software sets it.
     - bench ``+test=registers``, ``+test=bist_apb``
   * - T1
     - The VSS and VDD trunk rows of each pair stood 2 um apart over the
       whole strip, both wider than 5 um, where TopMetal2 asks 5 um between
       wide shapes that run side by side for more than 50 um.
     - serious
     - The grid draws the rows of each pair 5 um apart, so that the released
       top meets the rule as well as the ECO, and the ECO stops on a pair
       drawn closer.
     - ``make tm2-spacing`` on the GDS of both top databases (runs top-22e
       and top-22t), whose self-test fails pairs 2 and 4.99 um apart
   * - T2
     - With the VSS taps east of the VDD taps and the VDD row cut next to
       them, the pieces at the strip's ends are fed from one side and the
       drop rises to 0.77% on both rails, close to the 0.8% limit.
     - serious
     - VSS tap 0 stands at the VSS row's west end with no cut, the other four
       at an equal pitch, and each VDD tap at the centre of its piece.
     - ``signoff`` ir of the ECO in the peak window (run top-20t)
   * - T3
     - A cut placed 5 um from a TopVia2 array's cut still meets the array's
       TopMetal2 enclosure.
     - minor
     - Each cut keeps 5 um from the TopMetal2 of every TopVia2 array,
       enclosure included, which is at least 5.5 um from any cut.
     - ``signoff`` drc and lvs of the ECO (run top-20t)
   * - T4
     - The abstract's TopMetal2 obstruction covers the tap pins, so a chip
       router finds no way to land on them.
     - minor
     - The hand-off abstract gets a notch in its TopMetal2 obstruction above
       each tap pin, 4.5 um clear of the pin and down to the VDD row.
     - ``make views`` (``scripts/abstract_pin_access.py`` finds 10 edge pins
       and fails on an abstract with none)
   * - T5
     - The tap currents came from the release's database, and the TopVia2
       limit was read per cut where the LEF gives it per um2.
     - minor
     - The current table comes from the ECO's own IR run, with 10 mA per um2
       of TopVia2, 8.1 mA per cut.
     - ``signoff`` ir of the ECO (run top-20t), plan.rst section 10.3

The register map and the TAP are covered by ``+test=registers`` and
``+test=tap``. The BIST and TAP runs of the bench passed on the final flat
netlist (``make netlist-sim``, runs top-14e and top-18e2). The elaboration check of R11
overrides the datapath's parameter only, not the package's constant.
