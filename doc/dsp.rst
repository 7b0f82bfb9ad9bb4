Receive DSP
===========

The receive DSP turns eight 6-bit ADC samples per rx_clk cycle into eight three-level
decisions and eight error signs. It consists of three units on rx_clk. ``rx_ffe`` holds the
sample register and an eight-lane FFE with ``FFE_TAPS`` taps. ``rx_slicer`` removes the
baseline wander, slices each lane and drives the decision port. ``rx_lms`` adapts every
coefficient by sign-sign LMS. All arithmetic is two's complement and every register is reset
by ``rst_n``.

Arithmetic
----------

Lane ``i`` of cycle ``n`` carries sample ``x(8n+i)``. Tap 0 is the precursor and tap 1 the
cursor, so lane ``i`` produces the equalizer output for symbol ``8n+i-1``::

   s = sum over k of c_k * x(8n+i-k),   k = 0 .. FFE_TAPS-1
   y = saturate10((s + 4) >> 3)

Lanes 0 to ``FFE_TAPS-2`` take their older samples from the previous cycle. The coefficient
``c_k`` fed to the multipliers is the top eight bits of its accumulator, so one coefficient
LSB is 2^-6 and ``y`` keeps three fraction bits of a sample LSB. With the cursor at 1.0 a
sample of 31 gives ``y`` = 248, which leaves room for a gain of two before saturation.

The slicer works on ``z = y - w``, where ``w`` is the wander estimate, with target level
``A`` and threshold ``T``. The decision is +1 when ``z > T``, -1 when ``z < -T`` and 0
otherwise. The error sign is positive (``fe_errors`` = 1) when ``z > A*d`` and negative
otherwise, so a slicer input that is exactly on the level counts as negative. Even and odd
lanes form the two interleaved slicers of the 1-D^2 target. They share ``A``, ``T`` and
``w``. The data bit for the aligner is 1 when the decision is not 0.

.. list-table:: Word widths
   :header-rows: 1

   * - quantity
     - width
     - scaling
   * - sample
     - 6 bits signed
     - one ADC LSB
   * - coefficient at the multiplier
     - 8 bits signed
     - LSB 2^-6, range -2 to +2
   * - coefficient accumulator
     - 22 bits signed, saturating
     - LSB 2^-20
   * - product
     - 14 bits signed
     - LSB 2^-6 of a sample LSB
   * - first-level sum (R1)
     - 15 bits signed
     -
   * - FFE output ``y`` (R2)
     - 10 bits signed, rounded half up and saturated
     - LSB 1/8 of a sample LSB
   * - wander estimate and its offsets
     - 12 bits signed integer, 14 fraction bits shared
     - integer LSB equal to one LSB of ``y``

Wander loop
-----------

The estimate is held as five 12-bit integer registers (``w``, ``w+T``, ``w-T``, ``w+A``,
``w-A``) and one 14-bit fraction that all five share. Each lane compares ``y`` with the five
registers at full precision. The two threshold compares give the decision, and the decision
selects the level compare that is the error sign. The count of positive error signs over the
eight lanes, ``ones``, then moves the estimate by::

   w  <-  w + (ones - 4) * 2^(15 - wander_step)       (in units of 2^-14)

This is the difference between positive and negative signs times 2^(-wander_step) LSB of
``y``. The four offset registers are loaded with the new ``w`` plus or minus ``T`` and ``A``
at the same edge. They are rebuilt from ``w`` in every cycle, so a change of ``A`` or ``T``
takes effect one cycle later. The subtraction of four steps and the offsets are added from the
registers ahead of the count, and only one add follows it.

The estimate does not move while ``wander_enable`` is 0. It also holds when its integer part
is 256 or more and ``ones`` is above 4, or below -256 and ``ones`` is below 4. The estimate
therefore stays between -264 and 263. All six registers reset to 0, and the offsets are
correct from the first edge after reset, before any sample reaches the slicer.

Adaptation
----------

``rx_lms`` updates every tap in every cycle while ``lms_enable`` is 1. The error signs come
from the R3 register and the sample signs are delayed by three cycles to meet them. A sample
below 0 has sign -1, any other sample +1. For tap ``k``, with ``m`` the number of lanes whose
error sign and sample sign ``x(8n+i-k)`` agree::

   acc_k  <-  saturate22(acc_k - (m - 4) * 2^(16 - lms_step))

This is ``c_k - mu * sum over lanes of sign(e_i) * sign(x)`` with ``mu`` = 2^-(lms_step+5).
The update subtracts because the error is ``z - A*d``. At reset the cursor accumulator holds
1.0 (2^20) and the others hold 0. Taps at or above ``FFE_TAPS`` have no register and read 0.
The block sets ``FFE_TAPS`` to 6. After a receive reset both the LMS update and the wander
loop hold until the configuration reload brings the bus's enables, a few bus cycles later.

In release 4.0 a tap updates only in a cycle in which at least one of the eight R3 decisions
is nonzero. In a cycle whose eight decisions are all 0 every accumulator and its copies hold,
as they do with ``lms_enable`` at 0. On a quiet line, such as a far end held in core reset,
every decision is 0 and the error sign is the sign of ``y`` itself, so the update of earlier
releases drives every tap towards 0. All-zero coefficients give only zero decisions, from
which that update never returns. With the rule, the coefficients stay where the line left
them, and the link restarts once the far end's markers return. In live traffic a word of eight
zero decisions is rare, and only such words are skipped. The wander loop keeps its rule, since
on a quiet line it follows the line's mean, which is its purpose.

Arithmetic of the 156.25 MHz grade
----------------------------------

Release 4.0 keeps every word width and scaling above, and every rule but the
adaptation rule of the previous section. It changes two arithmetic forms that
give exactly revision 3.0's decisions, error signs, estimate and coefficients
for the same inputs, accumulators and enables.

The wander update is chosen, not added, after the count. With ``s`` =
2^(15 - wander_step) and ``w`` the 26-bit estimate (integer and fraction), the
nine candidates are::

   c(k) = w + (k - 4) * s   (mod 2^26),   k = 0 .. 8

and each offset candidate is the integer part of ``c(k)`` plus or minus ``T``
or ``A`` (mod 2^12), which equals the revision's offset register after the same
update because adding ``T`` at bit 14 commutes with the step. The register
inputs are ``c(ones)`` and its offsets, or ``c(4)`` and its offsets when the
estimate holds. ``c(4)`` is ``w`` itself, with the offsets rebuilt from the
present ``T`` and ``A``, which is the revision's held value. The candidates
depend only on registers and on ``wander_step``, ``T`` and ``A``, which are held
configuration.

The multipliers of lanes 0 to 3 and of lanes 4 to 7 take each coefficient from
a copy of its accumulator's top eight bits. A copy loads bits 21 to 14 of the
accumulator's next value whenever the accumulator loads, and resets to the
accumulator's reset top bits (0x40 for the cursor, 0 for the other taps). The
copies are in ``rx_lms`` and only the receive reset clears them. In release
4.0 the ``coefficients`` port of both units gives way to ``coefficients_low``
(lanes 0 to 3) and ``coefficients_high`` (lanes 4 to 7), each 56 bits with tap
``k`` in bits ``8k+7`` to ``8k``.

Defaults
--------

.. list-table:: Configuration defaults
   :header-rows: 1

   * - field
     - register
     - default
     - effect
   * - lms_enable
     - CTRL bit 2
     - 1
     - coefficients adapt
   * - wander_enable
     - CTRL bit 3
     - 1
     - wander estimate adapts
   * - LMS step shift
     - LMS_CFG 3:0
     - 8
     - ``mu`` = 2^-13
   * - wander step shift
     - LMS_CFG 11:8
     - 5
     - up to 0.25 LSB of ``y`` per cycle
   * - target level ``A``
     - SLICER_CFG 9:0
     - 176
     - unsigned
   * - threshold ``T``
     - SLICER_CFG 25:16
     - 88
     - unsigned

``A`` = 176 is the level that the channel below reaches with the cursor at 1.0, so the
adaptation starts near its end point. ``T`` is half of ``A``.

Pipeline and latency
--------------------

.. list-table:: Receive pipeline
   :header-rows: 1

   * - stage
     - registers
     - unit
     - logic ahead of the stage
   * - R0
     - ``samples``, ``history`` (the last ``FFE_TAPS-1`` samples of the previous cycle)
     - ``rx_ffe``
     - none
   * - R1
     - ``partials``
     - ``rx_ffe``
     - products and the first adder level (tap pairs 0+1, 2+3, 4+5, 6)
   * - R2
     - ``equalized``
     - ``rx_ffe``
     - rest of the adder tree, rounding and saturation
   * - R3
     - decisions, error signs, wander estimate
     - ``rx_slicer``
     - five compares, select, count and one add
   * - R4
     - ``fe_decisions``, ``fe_errors``
     - ``rx_slicer``
     - none

Samples presented in cycle ``n`` are captured at the end of that cycle, and their decisions
are at the port in cycle ``n+5``. Lane ``i`` of the decision port in cycle ``m`` carries symbol
``8(m-5)+i-1``. Symbols 0 to 6 of a cycle therefore take five cycles and symbol 7 takes six,
because its precursor sample arrives in the next cycle. ``data_bits`` and ``data_valid`` come
from R3, one cycle ahead of the port. ``data_valid`` rises at the fourth edge after reset.

``fe_decisions`` holds lane ``i`` in bits ``2i+1`` to ``2i`` as 2'b01 for +1, 2'b00 for 0 and
2'b11 for -1.

Unit ports
----------

.. list-table:: rx_ffe (parameter FFE_TAPS, 4 to 7)
   :header-rows: 1

   * - port
     - dir
     - width
     - notes
   * - fe_samples
     - in
     - 48
     - lane ``i`` in bits ``6i+5`` to ``6i``, captured directly by R0
   * - coefficients
     - in
     - 56
     - tap ``k`` in bits ``8k+7`` to ``8k``, from ``rx_lms``
   * - sample_signs
     - out
     - 8
     - sign bits of R0, to ``rx_lms``
   * - equalized
     - out
     - 80
     - R2, lane ``i`` in bits ``10i+9`` to ``10i``
   * - equalized_valid
     - out
     - 1
     - R2 holds port samples

.. list-table:: rx_slicer
   :header-rows: 1

   * - port
     - dir
     - width
     - notes
   * - equalized, equalized_valid
     - in
     - 80, 1
     - from ``rx_ffe``
   * - wander_enable, wander_step
     - in
     - 1, 4
     - held configuration
   * - level, threshold
     - in
     - 10, 10
     - ``A`` and ``T``, held configuration
   * - errors
     - out
     - 8
     - R3 error signs, to ``rx_lms``
   * - data_bits, data_valid
     - out
     - 8, 1
     - to the aligner, lane 0 first in time
   * - wander_estimate
     - out
     - 26
     - ``w`` in units of 2^-14 LSB of ``y``, for the snapshot
   * - fe_decisions, fe_errors
     - out
     - 16, 8
     - R4, driven by flops

.. list-table:: rx_lms (parameter FFE_TAPS)
   :header-rows: 1

   * - port
     - dir
     - width
     - notes
   * - lms_enable, lms_step
     - in
     - 1, 4
     - held configuration
   * - sample_signs
     - in
     - 8
     - from ``rx_ffe``
   * - errors
     - in
     - 8
     - from ``rx_slicer``
   * - coefficients
     - out
     - 56
     - to ``rx_ffe``
   * - coefficient_snapshot
     - out
     - 154
     - accumulator ``k`` in bits ``22k+21`` to ``22k``, 0 above ``FFE_TAPS-1``

Error rate
----------

The widths and defaults were chosen with the reference model in ``model/dsp.py``, which is
exact to the bit and to the cycle. The model's channel sends precoded bits
(``b(n) = a(n) xor b(n-2)``) as levels of +1 and -1 through the following:

* taps 0.08, 1.0, 0.22, -0.90, -0.15 and 0.06 at symbol offsets -1 to 4, which is the 1-D^2
  target with extra ISI on both sides
* AC coupling as a first-order high pass with a pole of 2^-11 per symbol
* a baseline drift of 0.30 units, sinusoidal at 5e-5 of the symbol rate
* white Gaussian noise at a signal-to-noise ratio of 20 dB, measured against the channel output
* an ADC gain of 11 LSB per unit, rounding and clipping to 6 bits

The target was no decision error in 10^6 symbols at 20 dB after adaptation from reset.
``python3 model/dsp.py --report`` measures it in about 18 s.

.. list-table:: Results at the defaults and FFE_TAPS = 5
   :header-rows: 1

   * - case
     - symbols
     - decision errors
   * - 20 dB, after 20,000 cycles of adaptation
     - 1,000,000
     - 0
   * - 17 dB
     - 80,000
     - 2
   * - 20 dB, LMS off
     - 80,000
     - 41

At 20 dB the last decision error falls in cycle 57 after reset and the taps settle within
3 LSB of their final values (-4, 65, -17, 2, -5) by cycle 1,440. The RMS distance of the slicer
input from its ideal level is 16.0 LSB of ``y`` and the worst is 76.1, against a threshold
distance of 88. Six coefficient fraction bits come within 0.1 dB of seven at 26 dB, and five
lose 0.4 dB. An LMS step shift of 8 gives a lower RMS distance than 6 or 10 (16.0 against
16.1 and 17.3). A wander step shift of 5 gives 16.0 against 15.8 at 3 and 17.7 at 7. It was
preferred to 3 because each step is a quarter as large. The four permitted tap counts all
reach zero errors at 20 dB on 24,000 symbols, with RMS distances of 17.5, 16.0, 15.7 and 15.3
for four to seven taps.

Verification
------------

``expected_outputs(samples, ...)`` in ``model/dsp.py`` gives, for every rx_clk edge after
reset, the values of ``fe_decisions``, ``fe_errors``, ``data_bits`` and ``data_valid``, and
the final coefficients and wander estimate. Row ``k`` of ``samples`` must be on
``fe_samples`` before edge ``k``. ``python3 model/dsp.py --vectors FOLDER --case NAME --taps N``
writes such a stream and its expected values as hex files.

``tests/unit/rx_dsp/run.sh`` runs the three units against these files in Verilator for each
``FFE_TAPS`` from 4 to 7. The cases cover the default link, large steps, random samples,
adaptation off, and a square wave that drives the wander estimate, the coefficients and ``y``
into their limits. Every output bit is compared in every cycle. The script also checks that
the testbench rejects a stream with one wrong expected bit.
