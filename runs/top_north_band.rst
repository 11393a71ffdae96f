===============================
Run top-3: north band kept free
===============================

1 Run
=====

A soft blockage now covers the north band east of the top's own region, so
that global placement keeps the top's logic in its region and leaves the band
to the broadcast buses, their repeaters and the clock trunk. The partition
views are those of run part-4 after its tree. Run by ``make top_place`` and
``make top_timing``.

2 Findings
==========

The top's own logic now sits in its region (see the picture in the run table).
Four chains of 121 and 122 flops carry six lockup latches where they change
clock domain. The TAP's 102 flops stay off the chains.

The worst path starts at ``test_mode`` and ends at ``pulse_code[87]``. The
flow constraints give ``test_mode`` 1.0 ns at the pin and the pulser outputs a
2.9 ns budget, which leaves 3.3 ns to cross the die from the west end of the
north edge to the pulser gates in the south band, about 6 mm. The path exists
only while ``test_mode`` is free: sign-off holds it constant in every mode.

The worst path launched by a register misses by 0.192 ns. It runs from the
APB address register ``u_registers/address_q[9]`` through the register decode,
the BIST start in ``u_bist_controller`` and the sequencer's acceptance logic
back to the ``TRIG_DROP`` counter ``u_registers/trig_drop_q[13]``, 21 stages in
three modules. A register between the APB decode and the BIST start would
remove it.

3 Figures
=========

The figures of runs top-2 and top-3 are compared below.

========================  ==========  ==========
Figure                    top-2       top-3
========================  ==========  ==========
Placed WNS, slow (ns)     -1.557      -0.566
Placed TNS, slow (ns)     -50.75      -16.93
Registers only, slow      +0.58       -0.192
Setup WNS, fast (ns)      +0.427      +0.910
Hold WNS, fast (ns)       +0.072      +0.076
========================  ==========  ==========

4 Not run
=========

The top was not taken past placement, so its tree, routing and the antenna
cells for the partition edges are still to come.
