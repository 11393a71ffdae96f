====================
hull-txbf Arithmetic
====================

1 Design
========

Every element turns the shared excitation waveform into a stream of five-level
pulser codes in four steps. Linear interpolation applies the fine delay, a
multiplier applies the weight, a fixed shift scales the product into the loop,
and a fourth-order noise-shaping loop quantizes the result. All steps are
integer operations whose only rounding is an arithmetic shift right (floor),
so the model ``model/txbf_model.py`` and the RTL agree bit for bit. Each
element receives one code per sample period, at fs = 67.5 MS/s with two
elements per loop engine, and its loop starts every burst from cleared state.
Frequencies in MHz below are given for that rate.

The constants named in this document are the ``LOOP_*`` localparams of
``txbf_pkg``.


2 Formats
=========

The quantities of one element and their ranges are listed below. Where the
range is narrower than the width allows, the range is the one reached by the
arithmetic of sections 3 and 4.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Quantity
     - Symbol
     - Width
     - Format and range
   * - waveform sample
     - w[n]
     - 16
     - signed, -32768 to 32767
   * - delay word
     - 
     - 16
     - unsigned 12.4, coarse delay D in bits 15:4 (0 to 4095 samples), fine
       fraction f in bits 3:0 (0 to 15 sixteenths)
   * - weight
     - a
     - 8
     - unsigned, 0 to 255
   * - burst length
     - L
     - 11
     - 1 to 1024
   * - interpolated sample
     - y[k]
     - 17
     - signed, -32768 to 32767
   * - weighted sample
     - p[k]
     - 25
     - signed, -8355840 to 8355585
   * - loop input
     - u[k]
     - 17
     - signed, -32640 to 32639
   * - code
     - v[k]
     - 3
     - signed, -2 to +2, 0 when idle

The programmed delay is D + f/16 samples. One sixteenth of a sample is 0.93 ns
at fs.


3 Interpolation
===============

Code k of a burst (k = 0 to L) carries the interpolated sample::

   y[k] = w[k] - ((f * (w[k] - w[k-1])) >>> 4)

Here ``>>>`` is an arithmetic shift right, w[-1] reads as 0 and every w[k]
with k >= L reads as 0. A burst of L samples thus has L + 1 codes, and the
last one carries the tail f/16 w[L-1] of the delayed waveform. The difference
needs 17 bits and the product with f needs 21 bits.

The result is the weighted mean (1 - f/16) w[k] + (f/16) w[k-1] raised by less
than one LSB by the floor, so it never leaves the 16-bit range. The 17-bit
width is kept at the interpolator output for the interface of the multiplier.

The interpolation runs towards the previous sample, so the waveform is delayed
by f/16 and never advanced, and the emitted delay is D + f/16 for every f. The
form that interpolates towards w[k+1] would advance the waveform, emitting
D - f/16 (an error of f/8 sample, 1.875 samples at f = 15), and would need the
sample after the end of the waveform. The sixteenth-sample resolution follows
the analysis of delay quantization and its effect on the beam's main lobe and
side lobes in the thesis "Conformación de haces ultrasónicos mediante
muestreo selectivo con codificación delta", section 3.7 (Resolución de los
retardos).


4 Weight and Loop Input
=======================

The weighted sample p = y a is exact. The loop input takes bits 24:8 of it::

   u[k] = p[k] >>> 8                                    (LOOP_INPUT_SHIFT = 8)

Full scale is y = -32768 at a = 255, which gives u = -32640, or 0.996 of the
quantizer step STEP = 32768. The quantizer spans -2 STEP to +2 STEP, so a
full-scale sample at full weight drives the loop to 0.498 of the quantizer's
range. Section 7 shows that this is below the loop's maximum stable amplitude.


5 Noise-Shaping Loop
====================

5.1 Structure
-------------

The loop is a cascade of four delaying integrators with distributed feedback
(CIFB). Every integrator takes the same error term e = u - v STEP, which
carries both the feed-in and the feedback, so the signal transfer function is
1. The input also reaches the quantizer directly, so the first code of a burst
already carries the first sample. The integrators thus hold only shaped
quantization error, whatever the signal.

For each code k, starting from x1 = x2 = x3 = x4 = 0::

   q      = x4 + u
   v      = clamp((q + 16384) >>> 15, -2, +2)
   e      = u - 32768 v

   x1'    = sat(x1 + e)
   x2'    = sat(x2 + x1 + 5 e)
   x3'    = sat(x3 + (x2 >>> 2) + 3 e)
   x4'    = sat(x4 + (x3 >>> 1) + 2 e)

   sat(s) = min(max(s, -524288), 524287)

All four integrators update at once from the state of code k, never from a
partly updated state. Each sum is formed exactly and saturated once. The two
shifts of the previous state are the only roundings. The feed terms a_i e are
exact, so they can also be formed as a_i u - 32768 a_i v, which lets stage A
compute them from u in parallel with q and only subtract a constant chosen by
v. The code is emitted as the low three bits of v.

5.2 Quantizer
-------------

The quantizer has five levels with thresholds midway between them. A value of
q on a threshold goes to the upper level. The levels are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Quantizer input q
     - v
     - Code
     - v STEP
   * - q >= 49152
     - +2
     - 010
     - 65536
   * - 16384 <= q < 49152
     - +1
     - 001
     - 32768
   * - -16384 <= q < 16384
     - 0
     - 000
     - 0
   * - -49152 <= q < -16384
     - -1
     - 111
     - -32768
   * - q < -49152
     - -2
     - 110
     - -65536

5.3 Coefficients
----------------

Every coefficient is a power of two or the sum of two, so the loop uses only
shifts and adds. The coefficients are listed below. a_i is the weight of e at
integrator i and c_i the gain from integrator i to integrator i + 1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 28 48

   * - Symbol
     - Value
     - Operation
     - Constants
   * - a1
     - 1
     - e
     - ``LOOP_A1_SHIFT`` = 0
   * - a2
     - 5
     - (e << 2) + e
     - ``LOOP_A2_SHIFT_HIGH`` = 2, ``LOOP_A2_SHIFT_LOW`` = 0
   * - a3
     - 3
     - (e << 1) + e
     - ``LOOP_A3_SHIFT_HIGH`` = 1, ``LOOP_A3_SHIFT_LOW`` = 0
   * - a4
     - 2
     - e << 1
     - ``LOOP_A4_SHIFT`` = 1
   * - c1
     - 1
     - x1
     - ``LOOP_C1_SHIFT`` = 0
   * - c2
     - 1/4
     - x2 >>> 2
     - ``LOOP_C2_SHIFT`` = 2
   * - c3
     - 1/2
     - x3 >>> 1
     - ``LOOP_C3_SHIFT`` = 1
   * - STEP
     - 32768
     - v << 15
     - ``LOOP_STEP_SHIFT`` = 15, ``LOOP_THRESHOLD_LOW`` = 16384,
       ``LOOP_THRESHOLD_HIGH`` = 49152

The first integrator adds e without a shift, so no rounding enters the loop at
its input, where it would not be shaped. The floor errors of c2 and c3 enter at
the inputs of the third and fourth integrators, so they are shaped to second
and third order.

5.4 Widths
----------

The internal widths are listed below. None of the sums can overflow its width,
including with every state at a bound.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signal
     - Width
     - Range
   * - q (``LOOP_QUANT_WIDTH``)
     - 21
     - -556928 to 556926
   * - e (``LOOP_ERROR_WIDTH``)
     - 18
     - -98176 to 98175
   * - unsaturated sum s_i (``LOOP_SUM_WIDTH``)
     - 22
     - at most 1539456 in magnitude
   * - state x_i (``LOOP_STATE_WIDTH``)
     - 20
     - ``LOOP_STATE_MIN`` = -524288 to ``LOOP_STATE_MAX`` = 524287 (16 STEP)

Stage A of the loop engine forms q, v and e, and can also form a2 e and a3 e.
Stage B then performs four parallel 3-input saturating additions of 22 bits,
one per integrator.


6 Noise Transfer Function
=========================

The effective loop coefficients are k4 = a4 = 2, k3 = c3 a3 = 1.5,
k2 = c2 c3 a2 = 0.625 and k1 = c1 c2 c3 a1 = 0.125. They give::

   v STEP - u = NTF(z) (v STEP - q)

                       (1 - z^-1)^4
   NTF(z) = -----------------------------------------
            (1 - 0.5 z^-1) (1 - 1.5 z^-1 + 0.75 z^-2)

The four zeros are at DC. The poles are at 0.5 and 0.75 +/- j0.433 (radius
0.866). The out-of-band gain is 3.28 (10.3 dB) at fs/2, a value suited to a
five-level quantizer. The gain at a few frequencies is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Frequency
     - MHz
     - abs(NTF) (dB)
   * - fs/64
     - 1.05
     - -62.4
   * - fs/32
     - 2.11
     - -37.8
   * - fs/16
     - 4.22
     - -11.4
   * - fs/12
     - 5.63
     - -0.7
   * - fs/8
     - 8.44
     - +3.4
   * - fs/2
     - 33.75
     - +10.3

The rms gain is -47.5 dB over DC to fs/32 and -21.5 dB over DC to fs/16. For a
full-scale sine under the linear noise model this gives an in-band
signal-to-noise ratio of 67.3 dB up to 2.11 MHz and 38.3 dB up to 4.22 MHz.
Above about fs/12 the loop no longer attenuates the quantization noise, so the
excitation waveform should lie below fs/16.


7 Stability
===========

The maximum stable amplitude (MSA) was measured with ``model/measure_msa.py``
on the bit-accurate loop. Each input runs for 16,384 codes from cleared state,
and its amplitude rises in steps of 0.01 STEP until an integrator sum leaves
the state range. The table lists the last amplitude that stays inside it.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Input
     - MSA (STEP)
     - Part of range
     - Full scale below MSA (dB)
   * - DC
     - 1.34
     - 0.670
     - 2.6
   * - sine fs/8
     - 1.37
     - 0.685
     - 2.8
   * - sine fs/12
     - 1.38
     - 0.690
     - 2.8
   * - sine fs/16
     - 1.55
     - 0.775
     - 3.8
   * - sine fs/24
     - 1.61
     - 0.805
     - 4.2
   * - sine fs/37
     - 1.55
     - 0.775
     - 3.8
   * - sine fs/64
     - 1.52
     - 0.760
     - 3.7
   * - sine fs/100
     - 1.48
     - 0.740
     - 3.4

A full-scale sample at full weight (section 4) therefore sits 2.6 dB below the
lowest MSA, which is that of a DC input. On full-scale bursts at full weight
the largest state reaches 6.61 STEP, well inside the 16 STEP bound. The
stability bound rests on simulation. The magnitudes of the NTF's impulse
response sum to 4.94, so the usual sufficient condition excludes quantizer
overload only for inputs up to 0.53 STEP, below full scale.


8 Saturation
============

Each integrator clamps its exact sum to the state range and never wraps. The
input scaling of section 4 keeps every legal input below the MSA, so the
bounds are not reached from the ports, and none of the test vector sets
reaches them. They are reached only when the loop is driven directly with an
input above the MSA. A loop driven into saturation stays in a large
oscillation after its input returns to zero (400 codes at 1.6 STEP followed by
3,000 zero codes still saturate in the last 1,000 codes). The cleared state at
the start of every burst ends such a condition.


9 Model and Vector Sets
=======================

``model/txbf_model.py`` holds the arithmetic of this document. Its main
functions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Result
   * - ``interpolate``
     - y[k] for k = 0 to L
   * - ``run_loop``
     - codes for a sequence of loop inputs, optionally with a trace of the
       states and unsaturated sums
   * - ``element_codes``
     - the L + 1 codes of one element for a waveform, delay word, weight and
       burst length
   * - ``emitted_stream``
     - the codes of one element placed on the sample grid, code k at sample
       D + k
   * - ``array_codes``
     - the codes of all 32 elements for a line table and a list of shots

``model/gen_cases.py`` writes the testbench vector sets into ``tests/cases``,
whose README gives their format and contents.


10 Model Test Results
=====================

The commands below were run with Python 3.11 and numpy on one thread.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``python3 model/gen_cases.py``
     - wrote ``basic``, ``workload`` and ``extremes`` (1.0 MB in all)
   * - ``python3 model/test_model.py``
     - 10 passed, 0 failed, 8.8 s
   * - ``python3 model/measure_msa.py``
     - the table of section 7, 70 s

Every test of ``model/test_model.py`` is run on the model and then on a
deliberately wrong variant, and it passes only if the model passes and the
variant fails. The tests and their results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Test
     - Check and wrong variant
     - Result
   * - interpolation_values
     - hand-worked y[k] of a 4-sample burst at f = 5, against the advancing
       form
     - exact match
   * - interpolation_range
     - y of every corner sample pair and f stays in 16 bits, against an
       extrapolating form
     - -32768 to 32767
   * - delay_by_cross_correlation
     - emitted delay of a full-weight chirp burst (L = 1024, D = 0 and 37,
       f = 0 to 15) by 64-times upsampled cross-correlation with the
       waveform, within 1/64 sample, against the advancing form
     - largest error 0.0086 sample
   * - stability_full_scale
     - full-scale sine (fs/32), square (period 64) and chirp bursts at full
       weight and f = 0, 5, 15: no saturation, states under half the bound,
       in-band signal-to-error ratio of at least 26 dB (DC to fs/16, error
       v STEP - u over the L + 1 codes), against u = p >>> 7
     - no saturation, largest state 6.61 STEP, lowest ratio 37.4 dB (sine),
       36.7 dB (square), 29.6 dB (chirp)
   * - stability_margin
     - DC and sines (fs/8, fs/16, fs/37) at 1.25 times full scale for 8,192
       codes stay unsaturated, against a2 = 6
     - no saturation
   * - noise_transfer_function
     - v STEP - u equals the NTF of section 6 applied to the quantizer error
       within 8 LSB, against a3 = 2
     - largest residue 1.28 LSB
   * - saturation_never_wraps
     - u = +/-60000 drives the integrators into their bounds, and every next
       state equals the clamped sum, against wrapping integrators
     - 4,343 clamped updates, no mismatch
   * - code_range
     - codes of random inputs over the whole 17-bit u range stay in -2 to
       +2, against a quantizer without the clamp
     - codes -2 to +2
   * - zero_input
     - a zero waveform or weight 0 gives only zero codes, against a burst
       started from a leftover state
     - no non-zero code
   * - vector_sets
     - the files in ``tests/cases`` have the stated format and match the
       model, against one flipped expected code
     - no mismatch in 12 shots

The chirp's lower ratio comes from its upper end at fs/16, where the NTF
attenuates by only 11.4 dB. These tests exercise the model alone. The RTL is
compared with the vector sets by the top testbench.
