.. ====================================================================
.. specification.rst  Tomelloso-CPMD block specification
.. ====================================================================

=====================================
Tomelloso-CPMD block specification
=====================================

1 Design
========

Tomelloso-CPMD is an iterative soft-in/soft-out detector for IRIG-106
ARTM CPM: quaternary symbols, modulation indices 4/16 and 5/16
alternating by symbol, and a 3RC frequency pulse. It receives the
matched-filter samples of a frame, runs max-log forward-backward passes
over a 16-state reduced trellis, and exchanges extrinsic LLRs with the
neighbouring AR4JA LDPC decoder for up to 12 global iterations. A frame
stops early when the decoder reports a valid codeword. Between passes
the block re-estimates the phase, the fractional timing and the
branch-metric scale of every 32-symbol window.

The block sits in a sixteen-channel ground receiver that carries four
detectors, each shared by four channels. It is hardened flat in ASAP7
as one level, ``cpmd``, at 1.35 GHz at the slow corner (SS, 0.63 V,
100 C), with about 80,000 placed cells and 16 SRAM macros.

A frame is the 64-bit attached sync marker followed by a CCSDS
randomized 2,048-bit rate-1/2 AR4JA codeword. The marker samples are
not sent to the block. The detector sees 1,024 code symbols, which are
2,048 sample words at two samples a symbol. Symbol ``n`` carries
codeword bits ``2n`` and ``2n+1``.

The sizing parameter ``ENGINES`` is 2. One engine needs
12 x (1,024 + 96) = 13,440 cycles a codeword, which is over the
7,680 that the throughput target allows. Three engines would have a
pass bound of 1,024/3 + 96 = 437 cycles, which the link cannot meet,
because a pass sends 2,048 LLRs at four a beat, or 512 beats at one a
cycle. Only the value 2 is built and signed off.

The ports and registers are specified in the Tomelloso-CPMD interface
document. This document gives the function, the number formats, the
schedule, the memories and the physical plan.

2 Clocks, resets and modes
==========================

The clocks and modes are listed in the following table.

================  ==========================================  ===============
Name              Kind                                        Value
================  ==========================================  ===============
``core_clk``      clock port                                  741 ps in
                                                              ``func``, 10 ns
                                                              in ``shift``
``pclk``          clock port, asynchronous to ``core_clk``    10 ns, at most
                                                              11 ns; may be
                                                              faster than
                                                              ``core_clk``
``core_rst_n``    reset port, active low                      see 2.2
``presetn``       reset port, active low                      see 2.2
``func``          mode, ``test_mode`` = 0, ``scan_en`` = 0
``shift``         mode, ``test_mode`` = 1, ``scan_en`` = 1    both clocks
                                                              10 ns
================  ==========================================  ===============

The longest ``pclk`` period follows from a core reset. The core loads
its next status snapshot 33 ``core_clk`` cycles after the reset dropped
its request, and the APB side can still take the old request up to two
``pclk`` edges after it fell, so two ``pclk`` periods must be shorter
than 33 ``core_clk`` periods (12.2 ns at 741 ps). The 11 ns limit keeps
a margin. Every crossing is a handshake through two-flop synchronizers,
so a ``pclk`` faster than ``core_clk`` changes only the counts of
``pclk`` cycles in the interface document (4.3). The block is timed at
a ``pclk`` period of 10 ns only.

2.1 Timing targets
------------------

Setup uncertainty is 22 ps and hold uncertainty 8 ps in both modes.
On-chip variation is 5% early and late on cells and nets. The SRAM
macros have one typical timing view, which is used at every corner, so
they take 10% early and late. Setup is
signed off at SS with maximum RC and hold at FF with minimum RC, in
every mode. Power is taken at TT on the sustained workload.

The port budgets are given as the external delay from the mean clock
arrival at the block's registers.

====================================  ============  =================
Interface                             Clock         Budget in func
====================================  ============  =================
sample writer (``smp_*``)             ``core_clk``  296 ps in and out
decoder links (``dec_*``)             ``core_clk``  482 ps in and out
control (``apb_*``)                   ``pclk``      4 ns in and out
interrupt (``irq``)                   ``pclk``      4 ns out
====================================  ============  =================

A 482 ps external delay leaves 741 - 482 - 22 = 237 ps inside the
block for a decoder link path, less the clock-to-output of the port
register. Every synchronous port is therefore registered in a flop
placed at its edge, and no logic stands between that flop and the pin.
A sample port leaves 741 - 296 - 22 = 423 ps.

2.2 Resets
----------

Each reset port enters a two-stage synchronizer in its own domain.
Assertion and release are both synchronized, so that every register in
the block changes only on its own clock edge. The synchronizer stages
are plain flops, are kept out of the scan chains, and are bypassed by
``test_mode``, which connects the port straight to the internal reset.

Inside each domain the synchronized reset is distributed as a
synchronous reset to control registers only. It is applied in two
steps. In the first cycle of reset the port output flops
(``smp_ready``, ``dec_link_up``, ``dec_tx_valid``, ``dec_rx_credit``,
``apb_pready``, ``irq``) are cleared. The rest of the control logic is
reset from the following cycle, through a pipelined reset, and the
output flops stay low until it has left reset. Datapath
registers have no reset. Every clock gate is held open while its
domain is in reset, so that gated control registers see their reset.

A reset of one domain alone never resets the other. The following
table gives what each port does while one domain is in reset and when
it leaves reset.

==============================  ==========================================
Event                           Behaviour
==============================  ==========================================
core reset asserted             ``smp_ready``, ``dec_tx_valid``,
                                ``dec_rx_credit`` and ``dec_link_up`` fall
                                at the third ``core_clk`` edge after the
                                port falls (two synchronizer stages, then
                                the output flops). Frames in
                                the sample slots and decoding slots are
                                discarded. The APB side keeps its
                                registers, and its status view stops
                                changing, except ``STATUS`` bit 3, which
                                from release 1.3 on reads 1 while the APB
                                side sees the core in reset, as timed in
                                the interface document (4.3).
core reset released             The core requests the whole configuration
                                from the APB side and keeps ``smp_ready``
                                and ``dec_link_up`` low until it has it.
                                Credits restart as for a link that comes
                                up (3.3). ``STATUS`` bit 3 returns to 0
                                once the APB side sees the core out of
                                reset.
APB reset asserted              ``apb_pready`` and ``irq`` fall at the
                                third ``pclk`` edge after the port falls,
                                and no transfer is
                                accepted. The core keeps decoding with the
                                configuration that it holds.
APB reset released              The control unit hands its whole reset
                                configuration to the core, which applies
                                it to each frame from that frame's next
                                first pass. ``apb_pready`` stays low until
                                that handover is acknowledged and a status
                                snapshot loaded after the reset has
                                arrived, so that no APB transfer completes
                                before them and no read returns a count
                                from before the reset.
==============================  ==========================================

2.3 Clock gating and test
-------------------------

Power is saved by clock gating alone. Every gate is a
``cpmd_clock_gate``, which instantiates ``ICGx1_ASAP7_75t_R``, is held
open while the core reset is active and takes ``scan_en`` alone on its
``SE`` pin. Shift mode therefore clocks every flop and macro, and in
capture (``test_mode`` = 1, ``scan_en`` = 0) each gate follows its
enable, so the enable logic is observed by the chains. No gate stands
behind another.

The gates of the RTL are listed in the following table. Each enable
comes from flops, and each unit gate opens at least one cycle before
the first use of its unit after idle, except the sample writer's, which
opens in the cycle of the first word (see below).

======================  ==================================  ==========================================
Gate                    Enable                              Sinks
======================  ==================================  ==========================================
``u_gate`` in each of   ``ce`` of the macro, or reset       the macro's clock pin (6 sample, 4 stack,
the 16 memory                                               2 boundary, 4 a-priori macros)
wrappers
``g_engine_gate[e]``    reset, flush, or the scheduler's    every register of engine ``e`` but its
                        request for engine ``e`` while no   memory read capture
                        stall
``u_reest_gate``        reset, flush, or a busy slot of     the step units and window results of the
                        the re-estimator while no stall     re-estimator
``u_xtx_gate``          reset, flush, or an engine request  the transmit lanes (extrinsic, scaling,
                        or a busy lane while no stall       de-randomization, pairing) and the
                                                            entries of the transmit FIFO
``u_writer_gate``       reset, or a captured word to pack   the sample writer's packing registers
======================  ==================================  ==========================================

The scheduler raises an engine's request in the first cycle that a
decoding slot holds for a pass, which is at least one cycle before the
pass starts, and drops it after the engine's done pulse. The
re-estimator is busy from the cycle after a pass starts until its
accumulation is complete, and through the update that follows. A lane
is busy while a step or an untaken beat is in it. The writer's request
is the register that captures ``smp_valid``, which is the earliest
registered form of a word, so its gate opens in the cycle in which the
packing registers take the first word.

Registers that take an event from a pin stay on the free-running clock:
the capture registers of ``smp_*``, ``dec_*`` and ``apb_*``, the link
credit counters and the receive side's owed credits, link-up and
peer-up state, ``smp_ready`` and its slot logic, the reset
synchronizers and the memory wrappers' read capture. A gate closes only
stages behind these. In addition, synthesis puts a gate of the same
cell in place of the hold multiplexer of each group of 8 to 32 register
bits that share an enable, outside the units above and outside the
free-running registers.

Full scan replaces every flop except the reset synchronizers with an
``SDFH`` scan flop after the floorplan, and stitches 16 single-clock
chains by location after global placement: 15 on ``core_clk`` and 1
on ``pclk``. No chain ends on a synchronizer's first stage. The scan
ports stand in the RTL, with ``scan_out`` tied low until stitching.

The spare flops, placed for metal-only ECOs, are not scanned. A
register that an ECO makes from a spare flop is not scanned either,
so its state is neither loaded nor observed by the scan chains.

3 Number formats and arithmetic
===============================

Samples, soft values and LLRs are 8-bit two's complement. State metrics
are 10-bit unsigned, compared modulo 1,024. Every narrowing rounds half
up and then saturates. In the formulas below ``rnd(x, k)`` is
``(x + 2^(k-1)) >>> k``, an arithmetic shift, and ``sat8(x)`` clamps to
-128 to 127. ``mod16`` and ``mod1024`` are the non-negative residues.

An LLR is the log ratio of the probability that the bit is 1 to the
probability that it is 0, so a positive LLR favours a 1.

3.1 Trellis
-----------

The reduced trellis keeps the tilted phase of the signal and drops the
correlative symbols of the 3RC pulse. Its state ``s`` (0 to 15) is the
phase ``2*pi*s/16``. Symbol ``u`` (0 to 3) stands for the data value
``a = 2u - 3``, with ``u[1]`` carrying bit ``2n`` and ``u[0]`` bit
``2n+1``. The index of symbol ``n`` is ``k_n = 4`` when
``idx0 ^ (n mod 2)`` is 0 and ``k_n = 5`` when it is 1, where ``idx0``
is the descriptor's index bit. A branch from state ``s`` on symbol
``u`` ends in state ``mod16(s + k_n * u)``. Every state has four
branches out and four in, and every state reaches every other in two
steps.

3.2 Front end
-------------

Each sample word ``w[k]`` (``k`` = 0 to 2,047) holds four components
(``mf0_i``, ``mf0_q``, ``mf1_i``, ``mf1_q``). Sample ``k`` belongs to
window ``k / 64``, whose fractional timing is ``mu`` (0 to 255) and
whose phase is ``phi`` (0 to 1,023, in units of ``2*pi/1024``).

Interpolation takes each component ``c`` as

    ``v[k].c = w[k].c + rnd(mu * (w[k+1].c - w[k].c), 8)``

where ``w[k+1]`` is replaced by ``w[k]`` for the last sample of a
stream (``k mod 512 = 511``), so that no stream reads beyond its own
samples. The result lies between the two samples and needs no
saturation.

Derotation uses a 6-bit phase ``p = mod64(rnd(phi, 4))`` and the
coefficients ``C = COS64[p]`` and ``S = SIN64[p]``, which are
``round(127 cos(2 pi p / 64))`` and ``round(127 sin(2 pi p / 64))``.
The quarter wave for ``p`` = 0 to 16 is 127, 126, 125, 122, 117, 112,
106, 98, 90, 81, 71, 60, 49, 37, 25, 12, 0, and the other quadrants
follow by symmetry. Each complex pair ``(x, y)`` of a sample, for
``mf0`` and for ``mf1``, becomes

    ``x' = sat8(rnd(x*C + y*S, 7))``,  ``y' = sat8(rnd(y*C - x*S, 7))``

The two derotated sample words of symbol ``n`` are ``d0 = v'[2n]`` and
``d1 = v'[2n+1]``.

3.3 Branch metrics
------------------

For symbol ``n`` with window scale ``g`` (1 to 255) and a-priori LLRs
``La_hi`` (bit ``2n``) and ``La_lo`` (bit ``2n+1``):

1. ``Z0 = d0.mf0 + d1.mf0`` and ``Z1 = d0.mf1 + d1.mf1``, complex,
   9-bit components.
2. ``S0 = sat8(rnd(g * Z0, 8))`` and ``S1 = sat8(rnd(g * Z1, 8))``, by
   component.
3. ``Y_u = S0 + (2u - 3) * S1`` for ``u`` = 0 to 3, 11-bit components.
4. ``P(s,u) = rnd(Y_u.i * CS16[s] + Y_u.q * SN16[s], 6)``, where
   ``CS16[s]`` and ``SN16[s]`` are ``round(64 cos(2 pi s / 16))`` and
   ``round(64 sin(2 pi s / 16))``. The first quadrant is 64, 59, 45, 24
   for the cosine and 0, 24, 45, 59 for the sine.
5. ``T(u) = (u[1] ? La_hi : 0) + (u[0] ? La_lo : 0)``.
6. ``gamma(s,u) = clamp(128 + P(s,u) + T(u), 0, 255)``, 8 bits
   unsigned.

A step therefore has 64 branch metrics of 8 bits.

3.4 Recursions
--------------

A state metric vector has 16 values of 10 bits. ``a >= b`` modulo 1,024
means ``mod1024(a - b) < 512``, and ``max`` below uses that order. A
branch metric is at most 255 and every state reaches every other in two
steps, so the spread of a vector never exceeds 510 once it has run two
steps from a start whose spread is at most 255, and the modulo order of
the metrics is exact. The four candidates of one state can spread
further (up to 765), so the order of comparison is part of the
definition:

- ``max(a, b)`` returns ``a`` when ``mod1024(a - b) < 512`` and ``b``
  otherwise, so a difference of exactly 512 returns ``b``.
- The four-way maximum of a state is
  ``max(max(c0, c1), max(c2, c3))``, with ``c_u`` the candidate of
  symbol ``u``.
- The sixteen-way maximum ``M`` of ``NORM`` is a balanced tree, first
  over the pairs of states (0, 1), (2, 3) and so on.

The forward recursion is

    ``alpha[n+1](t) = max_u mod1024(alpha[n](s) + gamma[n](s,u))``,
    with ``s = mod16(t - k_n * u)``,

and the backward recursion is

    ``beta[n](s) = max_u mod1024(beta[n+1](mod16(s + k_n * u)) + gamma[n](s,u))``.

Three start vectors are used:

- ``DESC``: 0 for the descriptor's state, and 769 (-255) for the
  others.
- ``EQUAL``: 0 for every state.
- ``NORM(m)``: a stored vector. With ``M`` the modulo maximum of ``m``,
  each value is ``mod1024(max(-255, signed10(m(s) - M)))``, so its
  spread is at most 255.

Every vector written to the boundary memory (6) is ``NORM`` of the
metric at that symbol, and it is read back as it is stored.

3.5 Reduction
-------------

For step ``n`` the reduction takes ``alpha[n]``, ``gamma[n]`` and
``beta[n+1]``. With ``A(s) = signed10(alpha[n](s) - alpha[n](0))`` and
``B(t) = signed10(beta[n+1](t) - beta[n+1](0))``:

1. ``L(s,u) = A(s) + gamma(s,u) + B(mod16(s + k_n * u))``, 12 bits
   signed.
2. ``L_u = max_s L(s,u)``, as signed numbers.
3. ``APP_hi = max(L_2, L_3) - max(L_0, L_1)`` and
   ``APP_lo = max(L_1, L_3) - max(L_0, L_2)``, 13 bits signed.
4. The best branch: ``u*`` is the lowest ``u`` whose ``L_u`` is the
   largest, and ``s*`` the lowest ``s`` whose ``L(s,u*)`` equals
   ``L_u*``. Together they are the step's soft symbol.

3.6 Exchange
------------

For each bit ``i`` of the codeword with APP LLR ``APP_i`` and a-priori
LLR ``La_i``:

1. ``E_i = APP_i - La_i``.
2. ``X_i = sat8(rnd(3 * E_i, 2))``, the 3/4 extrinsic scaling.
3. ``Out_i = r_i ? sat8(-X_i) : X_i``, the soft de-randomization.

``r_i`` is bit ``i`` of the CCSDS pseudo-randomizer sequence, generated
by ``h(x) = x^8 + x^7 + x^5 + x^3 + 1`` from the all-ones state and
restarted at the first bit after the marker. Its first bytes are
``FF 48 0E C0 9A 0D 70 BC``. Soft de-randomization and LLR scaling
follow "Integrated Performance of Next Generation High Data Rate
Receiver and AR4JA LDPC Codec for Space Communications", section IV.

A reply LLR ``R_i`` from the decoder is re-randomized into the next
pass's a-priori LLR ``La_i = r_i ? sat8(-R_i) : R_i``. A frame's first
pass uses ``La_i = 0``.

3.7 Re-estimation
-----------------

The re-estimator works from the soft symbols of a pass. For step ``n``
with soft symbol ``(s*, u*)`` and derotated samples ``d0`` and ``d1``:

1. ``Y* = Z0 + (2u* - 3) * Z1``, from 3.3 step 1, unscaled.
2. ``I_n = rnd(Y*.i * CS16[s*] + Y*.q * SN16[s*], 6)`` and
   ``Q_n = rnd(Y*.q * CS16[s*] - Y*.i * SN16[s*], 6)``.
3. ``e_j = rnd(dj.mf0.i * CS16[s*] + dj.mf0.q * SN16[s*], 6)`` for
   ``j`` = 0, 1, and ``T_n = e_1 - e_0``.

For each window ``w`` the sums over its 32 steps give

- ``rphi_w = clamp(rnd(sum Q_n, 5), -32, 31)``,
- ``rmu_w = clamp(rnd(sum T_n, 6), -32, 31)``,
- ``ramp_w = clamp(rnd(sum I_n, 5), 0, 255)``.

After the pass, every window is smoothed with its neighbours, the edge
windows repeating themselves (``w-1`` is taken as ``max(w-1, 0)`` and
``w+1`` as ``min(w+1, 31)``):

- ``dphi = rnd(rphi_{w-1} + 2 rphi_w + rphi_{w+1}, 2)``,
- ``dmu = rnd(rmu_{w-1} + 2 rmu_w + rmu_{w+1}, 2)``,
- ``amp = rnd(ramp_{w-1} + 2 ramp_w + ramp_{w+1}, 2)``.

The next pass uses ``phi_w = mod1024(phi_w + dphi)``,
``mu_w = clamp(mu_w + dmu, 0, 255)`` and
``g_w = clamp(amp + (amp >> 2) + 1, 1, 255)``. The scale is set 25%
above the measured level, because underestimating the combining ratio
costs more than overestimating it (the reference paper above, section
V.D). A first pass uses the descriptor's phase, timing and amplitude in
every window, the amplitude standing as the scale. The update is made
after every pass that is not a frame's final pass. A final pass
computes its estimates but does not apply them.

4 Data path
===========

The units are listed in data-flow order. Each engine holds one front
end, two branch-metric units, two recursion arrays, one reduction and
two stack memories.

======================  ===================================================
Unit                    Function
======================  ===================================================
sample writer           accepts sample words, packs four into a 128-bit
                        word, writes the free sample slot, records the
                        descriptor, drops and flags a frame that is cut
                        short
scheduler               holds the three sample slots and two decoding
                        slots, starts passes, counts iterations, latches
                        each slot's settings at its first pass, ends a
                        frame, and releases its slots only after the last
                        read, the last answer and the estimate update
front end               reads samples in forward order, interpolates,
                        derotates, reads the a-priori LLRs, and writes
                        both with each forward metric into the stack
branch metrics          forms the 64 branch metrics of one step; one unit
(2 an engine)           feeds the forward array, the other the backward
                        array from the stack
recursion arrays        16-state add-compare-select with 10-bit modulo
(2 an engine)           metrics, two streams interleaved, two register
                        stages in the loop
reduction               forms the 64 branch sums, the maxima per symbol
                        value and per bit, two APP LLRs and the soft
                        symbol of each step
re-estimator            accumulates per window, smooths across the frame
                        after each pass, and writes the next pass's
                        phase, timing and scale
exchange unit           extrinsic, 3/4 scaling, de-randomization, pairing
                        into beats, output FIFO and both credit links;
                        re-randomization and a-priori writes on return
control                 APB registers in the ``pclk`` domain, handover of
                        the configuration to the core, status and
                        counters returned, interrupt
======================  ===================================================

5 Pass schedule
===============

5.1 Windows and streams
-----------------------

A frame's 1,024 symbols form 32 windows of 32 symbols. Engine ``e``
takes windows ``16e`` to ``16e+15``. Its stream A takes windows ``16e``
to ``16e+7`` and stream B windows ``16e+8`` to ``16e+15``, each in
ascending order. The two streams alternate cycle by cycle, so that each
advances one step every two cycles and each recursion loop holds
exactly two register stages.

In window period ``j`` (64 cycles) the forward array runs window ``j``
of both streams and writes 64 stack words. In period ``j+1`` the
backward array runs the same windows in descending symbol order from
that stack memory, while the forward array fills the other one. The
last stack word of a window is also captured as it is written and feeds
the first backward step directly, so the stack adds no cycles to the
pass. A pass takes nine window periods. Engine 1 runs two cycles behind engine 0,
so that the two engines' beats interleave on the link at one a cycle.

5.2 Start vectors and the boundary memory
-----------------------------------------

The boundary memory of a decoding slot holds, for the frame in that
slot, the forward metric at the first symbol of streams 1 to 3
(symbols 256, 512 and 768), the backward metric at the end of each of
windows 0 to 30, and the window estimates. A valid bit for each metric
word is kept in flops, cleared when a frame takes the slot and set
when the word is written.

- A forward recursion starts at symbol 0 from ``DESC``, and at a
  stream's first symbol from the stored word where its bit is set, else
  from ``EQUAL``.
- A backward recursion starts at a window's end from the stored word
  where its bit is set, else from ``EQUAL``. Window 31 always starts
  from ``EQUAL``.
- The forward array writes the metric at symbol ``256(q+1)`` when
  stream ``q`` ends (``q`` = 0, 1, 2). The backward array writes the
  metric at symbol ``32w`` when window ``w`` ends (``w`` = 1 to 31),
  into the word of window ``w-1``.

Every word is read as it stands when its window starts. A stream's
first forward word was therefore written in the previous pass. A
backward word inside a stream was also written in the previous pass,
because the later window runs later. At the three stream seams (the
ends of windows 7, 15 and 23) the word was written in period 1 of the
same pass by the first window of the next stream, and the model
follows the same rule.

5.3 Pass length and stall
-------------------------

A pass runs from its first sample read to its last beat on ``dec_tx``.
Its bound is 1,024/2 + 96 = 608 cycles: eight window periods of the
recursions (512), one more window period for the backward array (64)
and 32 cycles of pipeline, budgeted in the following table.

==============================================  ======
Stage                                           Cycles
==============================================  ======
sample and a-priori read                        2
interpolation and derotation                    5
forward branch metrics                          3
stack write and read                            0
backward branch metrics                         3
reduction                                       5
extrinsic, scaling and de-randomization         3
pairing into beats                              1
output FIFO and transport to the east edge      5
engine 1 offset                                 2
margin                                          3
==============================================  ======

Link back-pressure stops the whole pass. One registered stall signal
reaches, with equal latency, every unit that holds pass state: both
engines, the re-estimator's accumulators, the exchange stages ahead of
the output FIFO and the scheduler's pass counters. It acts through
their clock gates, and every valid that leaves a stopped unit is
qualified with it. Each memory wrapper captures its read data on the
free-running clock in the cycle after the read and holds it until the
wrapper's next read. A reader that issues reads in consecutive cycles
keeps each word itself through a stall. The FIFO raises the stall at a level that leaves room
for every beat still in the stages behind it, so no beat is lost or
repeated.

5.4 Decoding slots
------------------

The scheduler alternates the two decoding slots, so that the decoder
works on one frame while the detector runs the other. A slot's next
pass starts when its whole reply is written and its estimate update is
done. At 12 iterations one codeword takes at most 12 x 640 = 7,680
cycles, which is 1,024 information bits in 5.69 us, about 180 Mb/s at
1.35 GHz.

6 Memories
==========

All sixteen memories are ASAP7 platform SRAM macros behind wrappers.
Each is single ported with a read latency of one cycle and has no write
mask. The macros' shipped models are not used, because two are empty
stubs and ``fakeram_256x128``'s ORs each write into the old word. The
project's own model of each is used in simulation.

===================  =====  =========================================
Macro                Count  Contents
===================  =====  =========================================
``fakeram_256x128``  6      samples of three frame slots, two halves
                            each; half ``e`` is read by engine ``e``
``fakeram7_64x256``  4      forward-metric stacks, two an engine,
                            swapped every window period
``fakeram7_64x256``  2      boundary metrics and window estimates, one
                            a decoding slot
``fakeram7_128x64``  4      a-priori LLRs of two decoding slots, two
                            halves each
===================  =====  =========================================

The word layouts are given in the following table.

======================  ========================================================
Memory                  Word
======================  ========================================================
sample, half ``e``      word ``m`` holds sample words ``1024e + 4m`` to
                        ``1024e + 4m + 3``, the first in bits 31:0
stack                   forward metric (159:0, state ``s`` at ``10s``),
                        ``d0`` (191:160), ``d1`` (223:192), ``La_hi``
                        (231:224), ``La_lo`` (239:232), scale ``g``
                        (247:240), zero (255:248)
boundary, words 0-30    ``NORM(beta)`` at the end of window ``w`` (159:0)
boundary, words 32-34   ``NORM(alpha)`` at symbols 256, 512, 768 (159:0)
boundary, words 40-43   estimates of windows ``8q`` to ``8q+7``; window
                        ``8q+j`` at bits ``26j``: phase (9:0), timing
                        (17:10), scale (25:18)
a-priori, half ``e``    word ``m`` holds the LLRs of bits ``1024e + 8m`` to
                        ``1024e + 8m + 7``, bit ``1024e + 8m + j`` at ``8j``
======================  ========================================================

The writer only writes a sample slot that no decoding slot holds, and
the return link only writes the a-priori memory of a slot that waits
for its answer, so no memory is written and read by two units at once.
The boundary memory of a slot is shared by the two engines during a
pass and by the re-estimator's update after it, through a fixed-priority
arbiter in its wrapper. The sixteen macros have about 2,700 inputs,
each needing about 50 ps of hold, so their clock pins hang on the
register tree with an early offset that covers their input hold.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle with a width-to-height ratio from 1.0 to
1.4, sized at 56% utilization (standard cells and macros over the core
area) from the trial netlist and fixed at RTL freeze. The macros take
19,204 um2 (six of 1,404, six of 1,556 and four of 361). The plan put
about 13,000 um2 of logic beside them. The trial netlist has about
21,000 um2 of cells with scan, so the core is
(19,204 + 21,100) / 0.56 = 72,000 um2, which the flow lays out as
301.9 by 238.4 um (ratio 1.27).

7.2 Placement
-------------

The two engines take mirrored horizontal bands, engine 0 in the north
half and engine 1 in the south half, with the data flowing from west to
east. Every macro's pins are on one vertical edge, so macros stand in
facing pairs across a shared channel or face open logic, and every pin
edge has at least 20 um of cell rows in front of it. No pin edge faces
another macro's back.

- West end of each band: its three sample memories against the outer
  edge, two facing each other and the third facing east toward the
  front end. The sample writer sits between the two bands' sample
  memories, next to the ``smp_*`` pins in the middle of the west edge.
- Centre of each band: the front end and forward branch metrics, then
  the two recursion arrays and the reduction. The band's two stack
  memories sit against its outer edge above the arrays, pins facing
  each other across one channel.
- East column: the a-priori and boundary memories, with the exchange
  unit between them next to the ``dec_*`` pins in the middle of the
  east edge.
- Middle strip between the bands: the re-estimator and the scheduler.
- South edge: APB, interrupt, clock, reset and scan pins, with the
  control unit next to them.

Rows beside a macro are at least 14 um long, so that they get taps.
Soft blockages keep bulk logic out of the macro channels. The LLR path
from each reduction to the east edge is pipelined, and the link port
registers are placed at the east edge.

8 Power, layers and cells
=========================

Signals route on M1 to M7. M8 and M9 carry power only. The grid has M1
and M2 rails, M5 straps at a 10.8 um pitch and M6 straps at 5.4 um, M7
straps (0.544 um wide) and an M8 and M9 mesh at a 10.8 um pitch, with
the block's supply pins on M9. The memories connect through the M5
straps over them. Static IR drop is at most 3% of the supply on each
rail, with 2 mW for each memory (an estimate). SLVT cells are at most
35% of all cells. Flops and clock buffers use LVT or RVT.

Power is taken at TT from the final netlist with its parasitics, on the
activity of a testbench run. It is at most 210 mW on the sustained
workload and at most 155 mW on the ``slow_decoder`` run, the partial
load in which the engines wait for the decoder. The second figure comes
from a sign-off configuration that differs from the first only in its
power workload. Release 1.0 drew 239.6 mW and 207.5 mW on these loads.

9 Verification
==============

The reference model is bit-exact in SystemVerilog and
comes with a fixed-point waveform generator, both described in the
Tomelloso-CPMD reference model and wave generator document. The self-checking
testbench compares every beat on ``dec_tx`` with the model. It drives
the decoder side with a model that keeps the answer rules of the
interface document, returns scaled extrinsic LLRs, and can report a
valid codeword. The sustained workload runs back-to-back frames on all
four channels at 12 iterations and prints the longest pass
(``FIGURE pass_cycles``, at most 608) and the mean interval between
finished codewords in the steady state (``FIGURE codeword_cycles``, at
most 7,680).

10 Size
=======

The plan estimated about 80,000 placed cells. The first synthesis of
the full RTL counted 126,737 cells flat, and a build with the units
kept apart gives the split in the following table (135,497 cells in
all). The planned size is corrected from these figures to about
155,000 synthesized and 166,000 placed cells.

=================================  ============  =========
Unit                               Cells         Planned
=================================  ============  =========
engine, each                       54,200        30,000
of which branch metrics (two)      18,000        8,000
of which recursion arrays (two)    11,200        9,000
of which reduction                 9,400         6,000
of which stack and control         8,700         1,000
of which front end                 4,900         6,000
of which metric normalization      2,000
re-estimator                       10,700
exchange unit                      5,400
boundary store                     3,800
sample store                       2,700
control                            1,600
a-priori store                     1,000
scheduler                          900
sample writer                      800
rest of the block, in all          26,900        20,000
=================================  ============  =========

The engines carry wide side bands (the forward metric and both
derotated samples travel beside the branch metrics and the reduction),
and ASAP7 cells are small, so the count is about twice the plan while
the area is about 1.6 times the plan's logic.
