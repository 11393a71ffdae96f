====================================
Run fn-1 and fn-2: Bench and Mutants
====================================

1 Cause and Fix
===============

The first run of the function checks on the top (fn-1, ``signoff run
signoff/hull_txbf.toml --only mutants,coverage -j 6``) passed coverage and
missed the mutant bar over all modules by one mutant. Five mutants of the
30 drawn survived. A mutant of the BIST controller's state decode shortened
the wait before each march by one cycle, so BIST ended five cycles early, and
nothing in the specification or the bench fixed the duration. A mutant of the
APB bridge loaded ``apb_prdata`` while a transfer was still waiting.

The fix was in the bench and the interface specification, not in the RTL.
The specification now states that a BIST run lasts exactly 25,681 clk cycles
and that ``apb_prdata`` changes only at the edge where ``apb_pready`` rises.
The bench times every BIST run through the TAP status register and checks
``apb_prdata`` in every run. The second run (fn-2, ``--only bench,mutants``)
caught both.

The four remaining survivors over all modules make no difference at the
ports. Two are lost resets on registers that the clock reloads from reset
state at the first edge inside any core reset (``cfg_valid_q`` of the
configuration master and ``interp_valid`` of an interpolator). One is the held
request of a partition's configuration port, which loads only when a second
request arrives before the first is answered, and the top never sends one.
The last is a lost reset in the APB bridge's status synchronizer, which its own
reset synchronizer keeps in reset across two pclk edges.

2 Report Lines
==============

The verdict lines of fn-1 and fn-2 follow.

::

   fn-1  PASS  coverage     3 of 3 items passed, 44 s
         lines     95.986 % (at least 90), 837 of 872 covered
         branches  93.062 % (at least 90), 389 of 418 covered
   fn-1  FAIL  mutants      1 of 2 items passed, 423 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   fn-2  PASS  bench        16 of 16 items passed, 37 s
   fn-2  PASS  mutants      2 of 2 items passed, 428 s
         all      86.667 % (at least 85), 26 of 30 caught
         control  95 % (at least 70), 19 of 20 caught

3 Before and After
==================

The table compares the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - fn-1
     - fn-2
   * - Mutants caught, all modules
     - 25 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - Bench runs passing
     - 11 of 11
     - 11 of 11
   * - Cycles per code, trigger latency, spread
     - 2.0, 13, 0
     - 2.0, 13, 0

4 Not Checked
=============

The BIST timing check catches a run that ends more than 1.7 to 3.3 cycles
early. That margin comes from where the TAP clock's edges fall against the
end of BIST, so a later change of the bench or the RTL can narrow it.
Gate-level simulation, equivalence and coverage after fn-1 were not run.
