.. ====================================================================
.. reference_model.rst  Reference model and waveform generator
.. ====================================================================

==================================================
Tomelloso-CPMD reference model and wave generator
==================================================

1 Design
========

The reference model computes, bit for bit, what the detector sends on
``dec_tx`` for each pass of a frame. It follows sections 3 and 5 of
the Tomelloso-CPMD block specification and shares no code or table
with the RTL. The
testbench builds one model object per frame, runs it pass by pass
beside the block and compares every LLR. The waveform generator makes
the frames: the matched-filter samples of an ARTM CPM signal carrying
a randomized codeword, and a descriptor with acquisition estimates.

Both are SystemVerilog classes, ``cpmd_frame_model`` in
``cpmd_model_pkg`` and ``cpmd_wavegen`` in ``cpmd_wavegen_pkg``. They
use no DPI, no files and no simulator random numbers, and they give the
same numbers in Verilator 5 (``--binary --timing``) and in the
simulator.

2 Frame model
=============

2.1 Interface
-------------

The members that a testbench needs are listed in the following table.

===================================  ==========================================
Member                               Meaning
===================================  ==========================================
``new(samples, desc)``               takes the 2,048 sample words and the
                                     descriptor, clears every valid bit and
                                     loads the descriptor's estimates into
                                     every window
``run_pass(reply, final_pass, tx)``  runs one pass; ``reply`` is the
                                     decoder's answer to the previous pass
                                     (ignored on the first), ``tx`` the 2,048
                                     LLRs of ``dec_tx`` by codeword bit
``passes_done``                      passes run so far
``order_faults``                     add-compare-select results that differ
                                     from the true maximum (2.4)
===================================  ==========================================

The package also exports each single-value formula (``interpolate``,
``derotate_x``, ``scale_z``, ``branch_gamma``, ``exchange``,
``rerandomize``, ``raw_phase_of``, ``next_scale`` and the others), the
tables ``cos64``, ``sin64``, ``cs16`` and ``sn16``, the randomizer
``pn_sequence`` and the start vectors, so that a unit test can use
them directly.

2.2 Pass
--------

A pass re-randomizes the reply into the a-priori LLRs (0 on a first
pass), forms ``d0``, ``d1`` and the 64 branch metrics of every symbol
with the estimates of its window, runs the forward and backward
recursions, reduces every step and forms the output LLRs. It then
computes the raw and smoothed window estimates. They become the next
pass's estimates unless the pass is final, and are kept in the debug
members in either case. A first pass uses the descriptor's phase,
timing and amplitude, an amplitude of 0 standing as a scale of 1.

2.3 Start vectors
-----------------

The forward array reads its three stream words before any stream
runs. The backward windows run in the engines' order: in period ``p``
(0 to 7), window ``8q + p`` of each stream ``q``. A window reads its
start word when it starts and writes ``NORM`` of its last metric into
the word of the window below when it ends. Window ``8q + 8`` therefore
writes the seam word in period 0, before window ``8q + 7`` reads it in
period 7, and every other word is read one period before it is
rewritten. The resulting starts are given in the following table.

===================================  ==============  =====================
Start                                First pass      Later passes
===================================  ==============  =====================
forward, symbol 0                    ``DESC``        ``DESC``
forward, symbols 256, 512, 768       ``EQUAL``       previous pass's word
backward, end of window 31           ``EQUAL``       ``EQUAL``
backward, ends of windows 7, 15, 23  same pass's     same pass's word
                                     word
backward, end of any other window    ``EQUAL``       previous pass's word
===================================  ==============  =====================

Note that one sweep from window 31 down to 0 would give every window
the same pass's word, which is not the rule for the words inside a
stream.

2.4 Modulo maxima
-----------------

The modulo order is not transitive once values spread over 511. A
metric vector stays within 510, but the four candidates of one
add-compare-select add branch metrics of up to 255 to it and can
spread to 765. The model therefore fixes the comparison order, and the
RTL must use the same one.

- ``max(a, b)`` is ``a`` when ``mod1024(a - b) < 512`` and ``b``
  otherwise, so a difference of exactly 512 gives ``b``.
- The four candidates of a state, indexed by ``u``, are compared as
  ``max(max(c0, c1), max(c2, c3))``.
- The modulo maximum ``M`` of ``NORM`` is a balanced tree over the
  states, pairing 0 with 1, 2 with 3 and so on.

``order_faults`` counts the results that differ from the maximum of
the candidates unwrapped around state 0 of the input vector. It stays
at 0 on every generated frame of the self-test. Random sample words
give faults (27 in two passes of one frame), so the tree does matter
for bit-exact comparison.

2.5 Debug members
-----------------

The last pass leaves its intermediate values in the members listed in
the following table, indexed by symbol ``n``, window ``w`` or codeword
bit ``i``.

===============================================  ==============================
Member                                           Contents
===============================================  ==============================
``d0``, ``d1``                                   derotated sample words, in the
                                                 layout of a sample word
``gamma[n][4s+u]``                               branch metrics
``alpha[n][s]``                                  forward metric at step ``n``
                                                 as used
``beta[n][s]``                                   backward metric ``beta[n+1]``
                                                 as used
``app_hi``, ``app_lo``                           APP LLRs of bits ``2n`` and
                                                 ``2n+1``
``s_star``, ``u_star``                           soft symbol
``sum_i``, ``sum_q``, ``sum_t``                  ``I_n``, ``Q_n`` and ``T_n``
``apriori``, ``extrinsic``                       ``La_i`` and ``E_i``
``scaled``, ``tx_llr``                           ``X_i`` and ``Out_i``
``used_phase``, ``used_timing``, ``used_scale``  estimates of the pass
``raw_phase``, ``raw_timing``, ``raw_amp``       ``rphi``, ``rmu`` and ``ramp``
``new_phase``, ``new_timing``, ``new_scale``     estimates computed after the
                                                 pass
``beta_word``, ``beta_valid``                    backward boundary words
``alpha_word``, ``alpha_valid``                  forward boundary words
===============================================  ==============================

2.6 Frame order
---------------

Complete frames start decoding in the order in which their last sample
words were taken, as section 3.5 of the Tomelloso-CPMD interface
gives it. When several wait while both decoding slots are free, the
oldest starts its first pass first, whichever slot it takes. The class
``cpmd_frame_order`` in ``cpmd_model_pkg`` keeps the waiting frames in
that order, and a testbench compares the frame of each first beat with
``next_frame``. Its members are listed in the following table.

=======================  ==================================================
Member                   Meaning
=======================  ==================================================
``complete(frame)``      adds a frame whose last word was taken
``next_frame()``         the oldest waiting frame, or -1 when none waits
``started(frame)``       removes a frame once its first beat is seen
``clear()``              forgets every waiting frame, as a core reset does
=======================  ==================================================

3 Waveform generator
====================

3.1 Signal
----------

``make_frame`` randomizes the caller's codeword with the CCSDS
sequence and maps bits ``2n`` and ``2n+1`` to ``u[1]`` and ``u[0]`` of
symbol ``n``. The signal is taken in the tilted frame, where symbol
``i`` adds ``2 pi (k_i / 16) u_i 2q(t - iT)`` to the phase, with the
3RC phase response ``2q(t) = t/3 - sin(2 pi t/3) / (2 pi)`` over three
symbols. Once their pulses are complete, the symbols ahead of ``n``
leave exactly the phase ``2 pi s / 16`` of the trellis state ``s``
ahead of symbol ``n``, and the frame starts in a random state. Two
random symbols precede the frame and three follow it. A random carrier
phase (32 bits) is added, and the amplitude is drawn from 84 to 108
LSB.

Time runs in ticks of 1/32 symbol. The phase of each tick is a 32-bit
integer fraction of a turn, the state filling the top four bits, and
its cosine and sine come from a 4,096-entry table of 14 bits. The two
samples of symbol ``n`` integrate ticks 26 to 41 and 42 to 57 after the
start of its frequency pulse, which places the symbol's main phase
change in its own samples. This is the one-symbol delay of pulse
truncation, moved 6 ticks earlier, where the error rate was lowest.

3.2 Matched filters
-------------------

For each index (4/16 and 5/16) and each half symbol, the two basis
responses ``b0`` and ``b1`` (16 complex taps) are a least-squares fit
of ``exp(j (psi - theta_n))`` to ``b0 + a b1`` over all 1,024 patterns
of symbols ``n - 2`` to ``n + 2``: ``b0`` is the mean, and ``b1`` is
``E[a exp(j psi)] / E[a^2]`` (``E[a^2] = 5``) weighted by 10/16. The
generator computes the fit when it is built. Each sample component is
``(1/16) sum x conj(b)`` over the 16 ticks of its half symbol, with
the responses of its symbol's index and half. ``Z0`` and ``Z1`` of
the block specification (section 3.3) are then the correlations of the
whole symbol with ``b0`` and ``b1``, and ``P(s, u)`` is the
correlation with the hypothesis ``exp(j 2 pi s / 16) (b0 + a b1)``.

The filter choices that were tried are compared in the following
table, where a pair is one ``b0`` and one ``b1``, by half means one
pair for each half symbol and by index one pair for each index. The
last one is built.

=========================  ===============================================
Matched filters            Result
=========================  ===============================================
one pair                   best at delay 23 ticks and weight 11/16, with
                           timing offsets up to 1/2 sample: first pass
                           3.9% noiseless and 10.5% at ``noise_sigma`` 8,
                           third pass 1.1% and 7.0%
one pair by index          about 40% fewer errors than one pair
                           (floating-point study)
a pair by half             about 60% fewer errors than one pair
                           (floating-point study)
a pair by half and index   first pass 0.85% noiseless and 1.2% at
                           ``noise_sigma`` 8, third pass 0.03% and 0.09%
                           (4.2)
=========================  ===============================================

The delay was scanned from 14 to 30 ticks, the weight of ``b1`` from
6/16 to 16/16 and the amplitude from 56 to 136 LSB. A larger amplitude
saturates ``S0`` once the scale reaches 1.25 times the level.

3.3 Descriptor
--------------

The descriptor carries the true start state and index bit and the
acquisition estimates given in the following table.

==========  ===============================================  ==============
Field       Value                                            Error
==========  ===============================================  ==============
state       state ahead of symbol 0                          none
index bit   drawn at random                                  none
phase       carrier phase in units of 2 pi / 1,024           up to 8 units
timing      timing offset, 0 to 2 ticks (1/8 sample)         up to 8 of 256
amplitude   mean of ``Re(exp(-j theta_n) (Z0 + a Z1))``      up to 8%
            over the frame, noiseless and on time
==========  ===============================================  ==============

The amplitude is in the units of ``ramp`` (block specification,
section 3.7), so it works as the first pass's scale. The errors are
uniform within their limits and can be changed through the members
``phase_error``, ``timing_error``, ``amp_error`` and ``timing_span``.

3.4 Noise and quantization
--------------------------

Complex white Gaussian noise is added to every tick before the
filters. Each component is the sum of four 16-bit uniforms from a
64-bit linear congruential generator seeded by ``new``, scaled so that
its standard deviation at the ``mf0`` output is ``noise_sigma`` LSB
(root mean square over the four ``b0`` responses, whose norm is 2.78).
The symbol SNR is

    ``Es/N0 = A^2 |b0|^2 / (16 sigma^2)``

with ``A`` the amplitude per tick. Each output component is rounded
half up and saturated to 8 bits, and ``clipped`` counts the saturated
components of the last frame. The phase, the noise and the filters
are integer arithmetic, and the tables and the fit use only real
addition, multiplication, division and square root, with a Taylor
series for the sine, so every simulator computes the same samples.

4 Self-test
===========

4.1 Checks
----------

The self-test top ``cpmd_model_selftest`` is built with the two
packages, in Verilator with ``--binary --timing``. It fails (``$error``,
then ``$fatal``) on any of the following checks.

- The randomizer's first bytes are ``FF 48 0E C0 9A 0D 70 BC``.
- Rounding, table entries, and the saturation corner of each formula:
  interpolation at ``mu = 255``, derotation at 45 degrees, ``S0`` and
  ``gamma`` at full scale and at 0, ``NORM`` at -255, extrinsic and
  re-randomization of -128, and every clamp and wrap of the
  re-estimator.
- The modulo order at the wrap, the tie at 512 and the pairing of the
  four-way tree.
- A full-scale frame (every component 127) gives the hand-computed
  ``d0`` and branch metrics, and the start vectors of 2.3 on its first
  and second pass.
- Error rates below 2% on noiseless and high-SNR first passes and
  below 0.25% on a noiseless third pass, and a genie a-priori that
  lowers the error rate more than tenfold.
- Hashes of one frame's samples and passes equal fixed values.

4.2 Figures
-----------

Every point uses the same 8 frames of random codewords (16,384 bits),
with the hard decision taken as the sign of ``tx`` and a zero LLR
counted as an error. The third pass follows two passes with zero
replies. The figures at each noise level are given in the following
table, with ``Es/N0`` at the mean amplitude of 96 LSB.

=============  ==========  ==========  ===================  ==========
noise_sigma    Es/N0 (dB)  First pass  In the last 4        Third pass
                                       symbols of a window
=============  ==========  ==========  ===================  ==========
0              -           0.85%       138 of 139           0.03%
2              30.5        0.82%       132 of 134           0.04%
4              24.4        0.85%       136 of 139           0.03%
6              20.9        0.98%       148 of 161           0.10%
8              18.4        1.20%       165 of 197           0.09%
12             14.9        2.31%       203 of 378           0.73%
16             12.4        5.68%       308 of 930           2.94%
=============  ==========  ==========  ===================  ==========

With a genie reply of +6 or -6 by the sign of each codeword bit, the
error rate over passes is given in the following table (8 other
frames).

=====  ============  =============
Pass   sigma 8       sigma 12
=====  ============  =============
1      1.04%         1.98%
2      0.018%        0.098%
3      0.018%        0.104%
4      0.018%        0.134%
=====  ============  =============

The whole self-test runs in 2 s in Verilator and 4 s in the simulator.

4.3 Limits
----------

A first pass is limited by its windows. Every backward window except
the seams starts from ``EQUAL``, and the branch metric is linear in
``a``, so at the last step of a window an inner symbol (``u`` = 1 or
2) always loses to an outer one. Nearly every noiseless first-pass
error lies in the last four symbols of a window, and the later passes
remove them once the boundary words are valid.

The timing estimator of the block specification (section 3.7) is
biased in this signal frame (``rmu`` is about -16 at the true timing),
because the second half symbol correlates less with ``b0`` than the
first. The timing of every
window runs down to 0 within a few passes. Sampling up to 2 ticks
early costs little here, while linear interpolation between the two
differently filtered halves costs more, which is why the timing offset
is kept within 1/8 sample. The phase estimates settle within about 30
units (10 degrees) of the carrier phase, the largest offsets on frames
whose timing has run down from 2 ticks.
