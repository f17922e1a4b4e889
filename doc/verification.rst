.. ====================================================================
.. verification.rst  Test plan and results of the cpmd testbench
.. ====================================================================

==============================
Tomelloso-CPMD verification
==============================

1 Testbench
===========

The block is verified at its ports by one self-checking testbench,
``cpmd_tb``, which holds the design once as ``dut``. A sample source
feeds frames, a model of the LDPC decoder answers on the link side, an
APB driver programs and reads the control port, and a scoreboard
compares every beat on ``dec_tx`` with the bit-exact reference model.
The scoreboard keeps one ``cpmd_frame_model`` object for every frame in
flight, created when the frame's last sample word is taken and dropped
when the frame ends. The package ``cpmd_tb_pkg`` holds the frame and
reply records, the decoder's reply arithmetic and the bench's own random
generator, which makes every run repeat exactly in any simulator.

Section numbers in this document refer to the Tomelloso-CPMD interface
(I) and to the Tomelloso-CPMD block specification (S).

1.1 Clocks, resets and sampling
-------------------------------

``core_clk`` takes its period from ``+period_ns``, split into whole
picoseconds (370 ps high and 371 ps low at 0.741 ns). ``pclk`` runs at
10 ns and starts 3.217 ns into the run, so its edges slide against
``core_clk``. Every run starts with both resets asserted for at least six
``pclk`` cycles and releases ``presetn`` before ``core_rst_n``. No
output is judged before the reset has acted, because a netlist starts
from an unknown or random state.

Inputs are driven and outputs are read at the falling edge of their own
clock. Whatever the bench drives in the low phase is taken by the
design at the next rising edge, so no simulator can order the bench
against the design's flops in two ways. The decoder model reacts at
least one cycle after the beat or pulse that causes it, as a registered
peer would.

1.2 Sample source
-----------------

Each frame holds 2,048 words made by ``cpmd_wavegen`` from random
codeword bits, with a noise deviation of 10 LSB at the matched-filter
output. Frames go to channels 0 to 3 in turn and follow each other
without a gap unless a run asks for random idle cycles. ``smp_chan`` and
``smp_desc`` carry the frame's values with ``smp_first`` and random
values on every other word, and all sample inputs carry random values
while ``smp_valid`` is low. A word is held until it is taken. Directed
runs cut frames at a chosen word, send words outside a frame, clear the
descriptor's amplitude and set its reserved bit.

1.3 Decoder model
-----------------

The decoder model keeps the rules of I 3 and is set per run by the
values in the following table.

======================  =======  =============================================
Setting                 Default  Meaning
======================  =======  =============================================
entries (N)             16       credits announced on ``dec_tx_credit`` once
                                 the link is up, one pulse a cycle, starting
                                 4 cycles after it sees the link up
free chance             100%     chance a cycle that one held entry is freed
                                 and pulsed back
withhold chance         0%       chance a cycle, in mid-pass, of returning no
                                 credit for 10 to 80 cycles
receive credit delay    0        extra cycles, drawn from 0 to this value,
                                 before a ``dec_rx_credit`` pulse can be used
reply turnaround        0        cycles after a pass's last beat before its
                                 answer starts, drawn from a range
final stop delay        0        cycles after a final pass before its stop
early stop              off      stop when the hard decisions of the received
                                 LLRs equal the codeword
======================  =======  =============================================

A reply sends all 256 a-priori words in a random order, each as its
even beat followed by its odd beat, and starts a word only while it
holds two receive credits. A run can put idle cycles between the two
beats of a word and, with both slots waiting, interleave the two replies
word by word. Reply LLR ``i`` is
``sat8(rnd(3 * (L_i + 24 * (2 * c_i - 1)), 2))``, three quarters of the
received LLR ``L_i`` pushed toward the codeword bit ``c_i``, so that the
iterations move. A positive LLR decides a 1.

Directed runs replace single answers by the actions listed in the
following table.

==================  ==========================================================
Action              Decoder behaviour
==================  ==========================================================
stop                a stop report in place of the reply
race                the stop report in the same cycle as the first reply beat
late stop           a stop report two cycles after the first reply beat
orphan              in mid-reply, an odd beat with random LLRs and the address
                    of a word already written, not preceded by its even beat
stale               at beat 200 of a pass, a stop report and a reply beat for
                    that slot
double stop         a stop report in place of the reply, and a second one in
                    the next cycle
broken pair         in mid-reply, the even beat of the next word between the
                    two beats of a word, so that both pairs are dropped and
                    sent again at the end
hold                the stop report of a final pass held for a set time
==================  ==========================================================

1.4 Checks in every run
-----------------------

The bench judges every reply beat and stop report as I 3.4 and I 5
decide it at the cycle it drives them, and counts the expected drops.
An even beat waits for its odd beat across idle cycles, and any other
beat in between drops both.
The checks in the following table run in every run, all the time.

==================  ==========================================================
Check               Rule
==================  ==========================================================
beat data           the four LLRs of a beat at address ``a`` equal
                    ``tx[4a]`` to ``tx[4a+3]`` of ``run_pass``, which is given
                    the reply that the decoder model sent for the previous
                    pass, and every address comes once in each pass
beat tags           ``dec_tx_chan`` is the frame's channel, ``dec_tx_frame``
                    the count of complete frames since the core reset modulo
                    16 (0 for the first), ``dec_tx_first`` high on every beat
                    of a first pass, ``dec_tx_last`` the same on every beat
                    of a pass
final pass          ``dec_tx_last`` agrees with a limit that the frame may
                    have latched at its first pass (1.5)
slot order          a frame's first beat names the oldest waiting complete
                    frame (I 3.5), as the frame order of the reference
                    model gives it
slot reuse          no beat on a slot between its last beat and its answer,
                    and none on a slot that waits for its final stop
transmit credits    beats since the link came up never exceed the credits
                    pulsed in earlier cycles
receive credits     ``dec_rx_credit`` pulses less reply beats never exceed 8,
                    and equal 8 once the run is drained
link                no ``dec_tx_valid`` more than 2 cycles after the link
                    goes down, ``dec_link_up`` never falls while the core is
                    out of reset
sample writer       ``smp_ready`` high while a frame is open, except for
                    single cycles after a cycle in which the last word could
                    have been taken while no other sample slot is free
                    (I 2), low between frames while three complete frames
                    are held, high between frames within 200 cycles once
                    fewer are held, and no frame opens with all three held
clock edges         core outputs change only at a ``core_clk`` rising edge,
                    APB outputs and ``irq`` only at a ``pclk`` rising edge
unknown values      ``smp_ready``, ``dec_tx_valid``, ``dec_rx_credit``,
                    ``dec_link_up``, ``apb_pready`` and ``irq`` never unknown
                    once the reset has acted, beat fields never unknown with
                    ``dec_tx_valid``, read data never unknown with
                    ``apb_pready``
resets              the four core handshake outputs low from the third
                    ``core_clk`` edge of a core reset, ``apb_pready`` and
                    ``irq`` low from the third ``pclk`` edge of an APB reset,
                    edges counted from the end of a shift (``scan_en``
                    high), in which stitched port flops carry chain data
APB transfers       ``apb_pslverr`` high exactly for unmapped addresses, no
                    wait state except on a ``CONFIG`` write and on the first
                    transfer after an APB reset, and at least two on a
                    ``CONFIG`` write that starts more than three ``pclk``
                    cycles after a core reset (I 4.3)
counters            each counter read at a drained point equals the bench's
                    count since the last core reset, and one read in
                    traffic lies between the count 600 cycles before the
                    read and the count at its end
interrupt           ``IRQ_STATUS`` equals the events since the last clear,
                    and ``irq`` is high exactly when an enabled bit is set
watchdog            a cycle limit for each run, and 30,000 cycles without
                    progress while frames are in flight
==================  ==========================================================

Three edges follow from S 2.2: two synchronizer stages, then the port
flops cleared in the first cycle of reset. The two wait states of a
``CONFIG`` write follow from its acknowledge crossing two
synchronizers. A write in a core reset completes at once, and the APB
side sees that reset about two ``pclk`` cycles late, so the bench
spares writes within three cycles of it.

1.5 Latched limit
-----------------

The bench sees a new configuration reach the core only through
``apb_pready``. Every limit that may have been in force at a first pass
therefore stays a candidate from the start of a ``CONFIG`` write, or
from the end of an APB reset, until 700 cycles after the acknowledge,
which covers the 608 cycles from a pass's start to its beats. A frame's
``dec_tx_last`` narrows its candidates pass by pass and must never
leave it without one. Where a run needs a definite answer it waits for
the window to close and then requires that the next frame to start runs
exactly the new limit, clamped to 1 to 12.

1.6 Running
-----------

The bench is built by Verilator with ``--binary --timing`` from the
design files followed by the model, the waveform generator,
``cpmd_tb_pkg`` and ``cpmd_tb``, and runs once for each ``+test=NAME``
from the project root. ``+seed=N`` changes every random draw (default
1) and ``+period_ns`` sets ``core_clk``. A run prints ``BENCH PASS`` as
its last line, or ``BENCH ERROR`` lines with the cycle, the port, the
expected and the seen values, then ``BENCH FAIL``, and stops with a
fatal error. The module sets its own time unit (1 ns, precision 1 ps),
so the picosecond clock halves do not depend on a simulator's default
time scale.

2 Runs
======

The twelve runs are listed in the following table. Every run also
carries the checks of 1.4, and ends by draining the block (no new
frames, every open frame stopped at its next answer) and checking every
counter and ``IRQ_STATUS`` exactly.

=============  =============================================  ==========================================  ===========
Run            Drives                                         Checks                                      Requirement
=============  =============================================  ==========================================  ===========
workload       frames back to back on four channels, limit    ``FIGURE pass_cycles``, the longest         S 5.3, S 5.4,
               12, no early stop, answers at once             interval between the last beats of two      S 9
                                                              passes after the fourth pass, and
                                                              ``FIGURE codeword_cycles``, the mean
                                                              interval between final stop reports 3
                                                              to 7, both up to the seventh codeword
early_stop     stale stops and a stray beat before any        stops and reply beats judged as the         I 3.4, I 5
               frame, limit 4: stop after pass 1, broken      answer rules say, 6 stops and 6 beats
               pair, stop after pass 2, race, late stop,      dropped by plan, frame 2 runs 4 passes,
               orphan, stale stop and beat in mid-pass,       ``STOPS_DROPPED``, ``BEATS_DROPPED``,
               double stop, then limit 1, then limit 6        ``FRAMES_DONE``, interrupt bits and their
               with early stop on hard decisions              clear
backpressure   limit 3, 60% free chance, 4% withhold          data and tags beat for beat, credit         I 2, I 3.2,
               chance, receive credits delayed up to 12       counts, ``smp_ready`` around the pauses     I 3.4
               cycles, 20% idle sample cycles, a 3-cycle
               pause before the last word of frames 2 to
               7, turnaround 0 to 150, 15% idle cycles
               inside reply pairs, interleaved replies
min_credit     N = 1, limit 2                                 data, one beat a credit                     I 3.2
cut_frame      cuts at words 1,000, 2,047 and 1, 5 and 3      ``FRAMES_CUT`` 3, ``WORDS_DROPPED`` 8,      I 2
               words outside a frame, zero amplitude, set     ``IRQ_STATUS.CUT`` and ``irq``, the next
               reserved bit, 10% idle cycles, limit 2, then   frames decode, ``smp_ready`` high after
               from empty slots limit 12, the first frame     the fourth cut while two frames are
               stopped after pass 4 and the third cut at      held, ``FRAMES_CUT`` 4
               word 1,500 once the first has ended
apb_config     reset values, unmapped reads and writes,       read values, ``apb_pslverr``, running       I 3.5, I 4
               ``paddr[1:0]``, writes to read-only            frames keep their limit, the next takes
               registers, ``IRQ_ENABLE``, 65,540 stop         the new one, 0 runs as 1 and 15 as 12,
               reports before any frame, limit changes        live counter and ``STATUS`` reads,
               4, 2, 6, then 2 below a running count, 0,      ``STOPS_DROPPED`` saturated at 65,535
               15 and 3, in mid-frame
core_reset     core reset at a random phase in mid-pass and   outputs low by the third edge, APB          S 2.2, I 4.3,
               again in mid-reply, a sample word and a        registers kept, counters 0 after the        I 5
               ``CONFIG`` write in the first cycle after      release, tags restart at 0, the written
               each release, then, drained, a core reset      limit reaches the next frame, ``STATUS``
               that cuts a ``CONFIG`` write's handover        bit 2 high in the first read after the
               short and ends while its request still         cut write, the next ``CONFIG`` write
               reaches the core, a ``STATUS`` read and a      exactly 4 wait states longer than a lone
               ``CONFIG`` write, limit 2                      one, each failing with ``$error``
apb_reset      start with ``presetn`` held 300 cycles         ``smp_ready`` and ``dec_link_up`` low       S 2.2, I 4.3,
               after the core release, then APB resets at     while the core has no configuration,        I 5
               a random phase in mid-frame, a transfer        ``apb_pready`` and ``irq`` low by the
               in reset, an ID read and later a               third edge, no transfer completes in
               ``CONFIG`` write in the first cycle after      reset, running frames keep limit 3, the
               release                                        next frame runs 12, the write completes
                                                              after the handover and its limit reaches
                                                              the next frame
               then, drained, one frame decoding with         ``irq`` low from A + 2 until an interrupt   I 4.2
               ``STOP_DROP`` set and enabled, ``presetn``     is enabled again, no transfer completes
               low at exactly one ``pclk`` edge A, then       before edge R + 6, the written values read
               after such pulses an ``IRQ_ENABLE`` write of   back, every ``WORDS_DROPPED`` value at
               0x1B and a ``CONFIG`` write decoded at R + 1,  most 12 ``pclk`` cycles old, ``STOP_DROP``
               and ID reads decoded at R + 1 to R + 3, then   set after the reset, the first ``STATUS``
               a sample word outside a frame in every core    read shows the link down
               cycle, APB resets of 21, 60, 120 and 200
               cycles with a ``WORDS_DROPPED`` read in the
               first cycle after each, a stop report dropped
               in mid-reset, and ``dec_peer_up`` low 20
               cycles into a 120-cycle APB reset
link_reset     ``dec_peer_up`` low for 20 cycles at beat      ``FRAMES_ABORTED`` 6, no beat of an         I 3.3,
               200 of a pass (the other slot mid-reply),      aborted frame, the next beat a first pass   I 3.5
               then at beat 100 while the other slot holds    of a waiting frame, credits restart,
               its final stop, then at beat 300 until two     input ignored while down, the three
               complete frames wait, with credit pulses, a    frames start oldest first
               stop and a reply beat while down, then from
               empty slots down until three frames are
               complete
slow_decoder   replies 650 to 1,400 cycles after the last     slots wait for their answers, data exact    I 3.4
               beat, final stops up to 800, 10% idle
               cycles inside reply pairs, interleaved
               replies, limit 3
slot_reuse     final stop of frame 0 held 6,000 cycles,       no beat on the held slot, at least two      I 3.4
               a reply beat for that slot meanwhile, limit 2  other frames end first, one beat dropped
shift          ``test_mode`` and ``scan_en`` high with both   no handshake output unknown during shift,   S 2, S 2.2,
               clocks at 10 ns and the resets asserted for    ``smp_ready`` and ``dec_link_up`` high      S 2.3
               40 cycles, then ``scan_en`` low and both       within 400 cycles of the release in test
               resets released in test mode, the core         mode and low one edge into its reset,
               reset asserted again, then func and a reset    frames decode after the return to
                                                              ``func``
=============  =============================================  ==========================================  ===========

The cut handover of the core_reset run is timed from the ``pclk``
falling edge ahead of the write's setup phase. The core reset falls 2
to 2.7 ns after that edge and is released 28 to 28.7 ns after it. The
APB side therefore takes the write while it still sees the core alive
and sees the reset while the request is up, and the core leaves reset
about 6 ns after the request rose, so it takes the value from the cut
request. The read after the cut write is decoded in the cycle after
the second handover starts. The write after that read is decoded in
the cycle in which the second handover sees its acknowledge, and it is
held 4 ``pclk`` cycles beyond a lone write, until that acknowledge has
fallen and crossed back (I 4.3).

3 Results
=========

The figures and times below were measured with the RTL, the reference
model and the waveform generator as they stood when this document was
written, with seed 1 unless stated. Every run gave the same result in
Verilator and in the four-state event-driven simulator, where the
unknown-value checks are live, and in the sign-off's own bench check.

3.1 Figures
-----------

The workload run printed the figures in the following table.

===================  ========  =====  ======
Figure               Measured  Bound  Result
===================  ========  =====  ======
``pass_cycles``      608       608    met
``codeword_cycles``  7,296     7,680  met
===================  ========  =====  ======

Every steady-state interval was the same, so the longest pass and the
pass period are equal. The other measurements are listed in the
following table.

==============================================  ====================
Measurement                                     Value
==============================================  ====================
core outputs low after core reset asserts       3 ``core_clk`` edges
``apb_pready`` and ``irq`` low after APB reset  3 ``pclk`` edges
``CONFIG`` write in traffic                     4 wait states
``CONFIG`` write first after a core reset       0 wait states
``CONFIG`` write first after APB reset          15 wait states
``CONFIG`` write cut short by a core reset      2 wait states
``CONFIG`` write behind a repeated handover     8 wait states
ID read first after APB reset                   9 wait states
ID read decoded at R + 1 after a one-edge       8 wait states
APB reset
``WORDS_DROPPED`` read first after APB reset    9 wait states
oldest snapshot read, ``apb_reset``             10.6 ``pclk`` cycles
longest pass interval, slow decoder             2,232 cycles
==============================================  ====================

3.2 Runs
--------

The results of the twelve runs in Verilator are given in the following
table, with each run's processor time in the bench check of whole
sign-off s10, on a machine shared with other jobs. They took 5.9 s
together, against the 40 s allowed.

=============  ======  ======  ========  =======  ======
Run            Result  Frames  Passes    Beats    Time
=============  ======  ======  ========  =======  ======
workload       pass    10      99        50,688   1.7 s
early_stop     pass    12      37        18,991   0.4 s
backpressure   pass    8       20        10,240   0.3 s
min_credit     pass    5       7         3,584    0.2 s
cut_frame      pass    8       21        10,752   0.3 s
apb_config     pass    11      43        22,016   0.7 s
core_reset     pass    9       23        11,928   0.5 s
apb_reset      pass    8       38        19,456   0.6 s
link_reset     pass    11      36        19,032   0.5 s
slow_decoder   pass    6       15        7,680    0.3 s
slot_reuse     pass    6       11        5,632    0.2 s
shift          pass    4       6         3,072    0.1 s
=============  ======  ======  ========  =======  ======

3.3 Findings
------------

No check fails. Two behaviours that the bench flagged against the first
issue of the interface are now specified there, and are checked as
specified. With 2,047 words of a frame taken, no other sample slot free
and ``smp_valid`` low, ``smp_ready`` falls in every other cycle until
the last word is taken (I 2). A ``CONFIG`` write issued in the first
``pclk`` cycle after a core reset completes without a wait state, and
the core takes the value when it asks for its configuration (I 4.3).
The handover that the APB side makes again after a core reset cut one
short, also when the core took the value from the cut request, is now
specified as well (I 4.3) and checked in the core_reset run.

3.4 Coverage
------------

The coverage check of whole sign-off s10 over the twelve runs is given
in the following table. The RTL has 1,573 lines and 625 branch arms,
and the same 8 lines and 8 arms are left as below.

=========  ========  ===========  =======
Measure    Covered   Share        Bar
=========  ========  ===========  =======
lines      1,565     99.5%        90%
branches   617       98.7%        90%
=========  ========  ===========  =======

With the clock gating of release 1.1 the RTL has 1,563 lines and 617
branch arms, of which whole sign-off s5 reached 1,553 (99.4%) and 608
(98.5%). The table gives the sign-off's coverage check after the cut
handover was added to the core_reset run, which reaches the APB side's
arm for a core reset that cuts a handover short. It leaves 8 lines and
8 branch arms unreached. Before the gating, of the 1,546 lines, 10 were not reached. Of the 613 branch arms, the 9
not reached are three saturation arms in the re-estimator, two waits
of the re-estimator for the boundary memory, one default case arm, the
APB side's arm for a core reset that cuts a handover short, the
scheduler's choice when both slots are ready in one cycle, and the
scheduler's clamp of a limit above 12. The mutant draw of s5 caught
28 of 30 and 14 of 20, with the same survivors as before the gating.

3.5 Mutants
-----------

The sign-off's mutant check draws 30 mutants over all modules and 20
more in control logic, and needs 26 and 14 of them caught. A mutant is
caught when a run fails or hangs. Before the saturation, sample slot
and test mode checks of section 2 were added, the runs caught 25 of the
30 and 14 of the 20. The survivors of the default draw, the behaviour
that each one changes at the ports, and their outcome are listed in the
following table.

====  =========================================  ===========================================  ===============
No.   Mutant                                     Behaviour at the ports                       Outcome
====  =========================================  ===========================================  ===============
7     the third sample slot, cut while it        the slot is lost when the next frame takes   caught by
      fills, stays in its filling state          another, so ``smp_ready`` stays low          ``cut_frame``
                                                 between frames with two frames held (I 2)
21    bit 6 of ``STOPS_DROPPED`` taken as 0 in   the counter wraps to 0 after 65,535 (I 4.2)  caught by
      the saturation compare                                                                  ``apb_config``
29    the test bypass of the core reset          the core stays in reset in test mode with    caught by
      inverted                                   ``core_rst_n`` high (S 2.2)                  ``shift``
16    bit 4 of the interpolation product forced  none, because adding 128 carries into bit 8  proved equal by
      to 1 ahead of the rounding add             exactly when bit 7 is set, so bits 6:0       ``mutant_16``
                                                 never reach the kept bits 16:8
11    engine 1 reads one more estimate word      none found, because the word goes to a       open
      after the last window of each stream       register that no window reads before the
                                                 next pass reloads it, and the read ends
                                                 about 120 cycles before the engine finishes
                                                 its pass
92    the estimate update also runs after a      none found, because it rewrites the          open
      frame's final pass                         estimate words of a frame that has ended,
                                                 which the next frame in the slot rewrites
                                                 before it reads them, and its second clear
                                                 of the slot's busy flag can only bring the
                                                 slot's release forward, a time that the
                                                 documents leave open
93    the sample writer writes the memory on     none found, because the partial words go to  open
      every word instead of every fourth         the address that the fourth word then
                                                 writes in full, in a slot that no engine
                                                 reads while it fills
98    the estimate update's memory request       none found, because the request stays up     open
      loses its core reset                       only after a core reset that falls in one
                                                 of its request cycles, and then reads an
                                                 estimate word at the lowest priority that
                                                 nothing uses until the next update
99    the APB side no longer notes that a core   no second handover after a short core        caught by
      reset cut a handover short                 reset that cuts one short, so ``STATUS``     ``core_reset``
                                                 bit 2 reads 0 and a ``CONFIG`` write issued
                                                 meanwhile takes 4 wait states instead of 8
                                                 (I 4.3)
100   the enable of bit 2 of window 23's timing  none found, because window 23's own result   open
      result stuck on                            is written after engine 0's last result of
                                                 the pass and read by the update long before
                                                 engine 0's next one (see below)
106   ``older_12`` takes slot 1 as older than    none found, because the order of completion  open
      slot 2 when a frame completes in slot 1    that it misreads leaves the scheduler's
                                                 choice unchanged (see below)
====  =========================================  ===========================================  ===============

The documents now settle that complete frames start decoding in the
order of completion (I 3.5), and the slot order check requires it.
Two complete frames wait at once only while the link is down, so the
link_reset run ends with the link held down from empty sample slots
until three frames are complete, and they must start oldest first. On
the RTL they started at cycles 39,898, 40,506 and 43,546. The check
was seen to fail on a copy of the RTL in which the slot-1 arm of the
age update was lost for ``older_01`` and ``older_12`` alike, with
``frame 15 (tag 15) started on slot 0 ahead of the older complete
frame 14``.

Mutant 106 alters ``older_12`` alone, and it survived that run. The
bit is read only while slots 1 and 2 both hold complete frames, and
it is wrong only if slot 1 completed after slot 2. Two frames wait
together only while the link is down, and the drop releases every
sample slot that a decoding slot held. The sample writer takes the
lowest free sample slot, so slot 1 fills after slot 2 only once slot 0
has completed between them. With the three frames waiting in that
order (2, 0, 1) the mutant marks no slot as oldest, the scheduler falls
back on slot 2, which is the oldest, and the next choice, between
slots 0 and 1, does not read the wrong bit. The mutant stays open,
because this comes from reading the RTL.

Mutant 16 was proved equal by the equivalence checker with ``make
mutant_proofs``. The target makes the mutated copy of
``cpmd_frontend_dp`` from the committed RTL in the build folder,
synthesizes it with its registers kept and proves it against the
reference of the unchanged unit with free registers, so that every
start state of the mutated unit is matched by one of the unchanged
unit. The proof holds for any inputs and needs no constraint. The same
target runs a fault (bit 7 of the product forced to 1), which must end
not equivalent, and ``make mutant_16
MUTANT_16_SED=tools/mutant_16_fault.sed`` fails on it. The results are
given in the following table.

===================  ==============  ====  ====
Run                  Verdict         Exit  Time
===================  ==============  ====  ====
``mutant_16``        equivalent      0     5 s
``mutant_16_fault``  not equivalent  1     5 s
===================  ==============  ====  ====

Mutants 11, 92, 93 and 98 change the accesses of a boundary or sample
memory, so an equal-output proof would need the whole block with its
memories, which the checker compares at their pins. No proof of them
was run. Their reasons come from reading the RTL and from the cycles
of the runs, so they stay open.

The survivors 11, 92, 93, 98, 100 and 106 change only memory pins or
redundant state that no port shows. Neither the design nor the draw
has been changed to remove them.

Mutant 99 matters only when the core leaves a short reset while the
request of the cut handover still reaches it. The core then takes the
configuration from that request and does not ask for it. The RTL hands
the same value over a second time and the mutant does not. The
interface now settles that corner (I 4.3), and the core_reset run
drives it as section 2 describes. On the RTL the first read after the
cut write returned ``STATUS`` bit 2 high, and the next ``CONFIG``
write took 8 wait states against 4 for a lone write. On a copy of the
RTL with mutant 99 applied, the run stopped at the read with the
following line, and the sign-off's own run of the mutant stopped with
the same line.

::

  [18408000] %Error: cpmd_tb.sv:1814: Assertion failed in cpmd_tb.cut_handover: STATUS bit 2 after a handover cut by a core reset: expected 1 (repeated handover busy), seen 0

With the error limit raised so that the run went on, the write check
failed as well, with ``CONFIG write behind a repeated handover:
expected 8 wait states (4 of a lone write and 4 of the repeat), seen
4``.

Mutant 100 is reported as bit 50 of the window array, which is
flattened with window 0 at the top, so it is bit 2 of window 23. The
bit then follows engine 0's timing result in every cycle in which
engine 0 delivers one. In each period engine 0 delivers two cycles
ahead of engine 1, so window 23, engine 1's last result of the pass,
is written two cycles after engine 0's last and read by the update
within 30 cycles, while engine 0's next result comes about 150 cycles
after the next pass starts. A stall stops the engines and the window
results on one gated clock, so no stall or credit pattern changes that
order. A copy of the RTL with this change passed all twelve runs, as
the mutant did, while copies in which window 8's bit 2 followed engine
0 or engine 1 failed most of the runs tried. A proof of the whole block
with this change ended undecided after 521 s (exit 2), with no
relation found between the registers.

The results with the checks in place are given in the following table.

=======  ======  ==================  ===========  =============  ===
Draw     Before  Section 2 checks    Frame order  Cut handover   Bar
=======  ======  ==================  ===========  =============  ===
all      25      28                  28           28             26
control  14      14                  14           15             14
=======  ======  ==================  ===========  =============  ===

The cut handover column comes from the sign-off's bench, coverage and
mutant checks run together on the bench with the cut handover, where
mutant 99 was caught by ``test=core_reset`` with the line given above.
The survivors of that draw are 11 and 16 of all modules and 92, 93,
98, 100 and 106 of the control logic.

4 Clock gate checks
===================

Release 1.1 saves power by clock gating alone. Each of the 16 memory
wrappers has its own gate, enabled by ``ce | rst``, and the unit gates of
the block top (``g_engine_gate[e].u_gate``, ``u_reest_gate``,
``u_xtx_gate``, ``u_writer_gate``) close while the link stalls and while
their unit is idle. The checks below run the locked top-level testbench
with checker modules bound into the RTL, so the bench itself is
unchanged.

4.1 Checks
----------

The checkers are in ``tb/unit/cpmd_gate_checks.sv`` and are bound into
``cpmd_clock_gate``, the three memory wrappers and ``cpmd``. Each check
and what it compares is given in the following table.

=================  ==========================================================
Check              Rule
=================  ==========================================================
Gate pulse         Every ``cpmd_clock_gate`` gives exactly one edge in a
                   cycle whose rising edge found ``enable | test_en`` high,
                   and none otherwise.
Macro clock        Each macro sees an edge in exactly the cycles with
                   ``ce | rst | scan_en`` high. Its read data and every word
                   of its array change only in a cycle with such an edge.
Unit hold          The gated state of each unit, sampled on ``core_clk``,
                   holds across every edge at which its gate was closed.
Unit in time       In every cycle with a use the unit's gate is open. At a
                   first use (no use in the cycle before) the gate was
                   also open in the cycle before, unless the link stalled
                   in that cycle.
Transparency       With ``+gates_open`` every gate is forced open. The
                   trace of every output port, one line a rising edge of
                   its clock, equals that of the gated run.
Re-estimator unit  ``cpmd_reestimator_tb`` drives its gate with the enable
                   of the block top and applies the in-time rule to every
                   step.
=================  ==========================================================

The gated state and the uses of each unit gate are listed in the
following table.

===============  ==========================================  ==========================
Gate             Gated state watched                         Use
===============  ==========================================  ==========================
Engine *e*       sequencer settings and counters, sample     ``pass_start``
                 landing flags and words, window estimates,
                 boundary read tags
Re-estimator     window results, step pipeline valid bits    a step without stall
Exchange         lane stages, held LLRs, beats, transmit     a step without stall
                 FIFO entries
Sample writer    packing word, write address, frame          ``take_first`` or
                 channel and descriptor                      ``take_word``
===============  ==========================================  ==========================

The pass start enters the re-estimator's accumulation control, which
runs on ``core_clk``, so the first use of its gate is the first step of
a pass. The forced runs check that every gate gave an edge in every
cycle, so a force that did not take hold fails the run.

4.2 Running
-----------

``make gate_check`` runs the twelve runs of the testbench with the
checkers, ``workload`` and ``slow_decoder`` again with every gate open,
the two trace comparisons and the re-estimator unit bench, three runs at
a time on four threads each. A simulation passes only with exit 0 and
its own result lines (``BENCH PASS`` with ``GATE PASS`` or
``GATE OPEN PASS``, or ``UNIT PASS cpmd_reestimator``). The target fails
on any failed or missing result. Results are written to
``$(BUILD)/gating``, one ``.txt`` and one ``.log`` a run.

4.3 Results
-----------

The results below were made by ``make gate_check`` within the
``make signoff`` of run s5, on a clean clone of commit 6615745. All 18
results passed,
and every run of the testbench printed ``BENCH PASS``. The counts of
the ``workload`` run are given in the following table.

=============  =============  ======  ==========  ================
Gate           Closed cycles  Uses    First uses  After idle gate
=============  =============  ======  ==========  ================
engine0        5,006          99      99          3
engine1        4,997          99      99          3
Re-estimator   4,926          50,886  99          3
Exchange       4,997          50,886  99          3
Sample writer  44,712         20,480  5           5
=============  =============  ======  ==========  ================

In the ``workload`` run the gates were closed in 796,461 of 1,370,964
gate cycles and the macros in 731,828 of 1,044,544. The forced-open
runs of ``workload`` and ``slow_decoder`` missed no edge, their traces
equal the gated ones (70,126 and 23,480 lines), and the re-estimator
unit bench took 45,233 steps, 44 of them after an idle gate.

The first version of the checks held the sample writer to a lead of one
cycle as well, and failed at every first word after an idle writer gate
(1 in ``slot_reuse``, 5 in ``workload``, 3,243 in ``backpressure``).
The writer's enable is the register that captures ``smp_valid``, the
earliest registered form of a word, so its gate opens in the cycle in
which the packing registers take the word and not one before. The
writer is now held to its use cycle alone. A lead of one cycle would
need another free-running stage of 173 bits.

4.4 Seen to fail
----------------

Each check was run once on a copy of the RTL or of the unit bench with
one fault, as listed in the following table.

=========================  =======================================  =============================
Fault                      Run                                      Result
=========================  =======================================  =============================
Sample macro gate enable   ``workload``                             macro clock: edges in cycles
one cycle late                                                      without ``ce`` and none with
Sample macro clock pin on  ``workload``                             macro output: read data
``clk``                                                             changed without an edge
Engine sequencer on        ``min_credit``                           hold: engine state changed
``clk``                                                             across closed edges
Engine gate low in the     ``workload``                             in time: gate closed in a
``pass_start`` cycle                                                use cycle, bench stuck
Engine request one cycle   ``workload``                             in time: gate closed in the
late, opened by                                                     cycle before a first use,
``pass_start`` alone                                                bench passes
Exchange gate on the       ``workload``, gated and open             traces differ from line 3,119,
lanes' request alone                                                bench stuck
Re-estimator gate open     unit bench                               step with the gate closed,
only during its update                                              stuck after 5 passes
=========================  =======================================  =============================

4.5 Limits
----------

The hold check watches chosen registers of each unit, not every gated
flop, and a register added to a unit later is not watched until it is
listed. The in-time rule names one use a unit, so a unit woken by
another input (the FIFO entries behind the lanes) is covered by the
hold check and the traces only. The trace shows the ports as sampled at
each rising edge, so a difference that lasts less than a cycle is not
seen. The macro checks follow the memory simulation models, and the
gate checks follow the kit's clock gate model, in which the force acts
on the cell's enable pin. Register gating inferred by synthesis is not
in the RTL and is not covered.

5 Scan capture through the clock gates
======================================

5.1 Method
----------

Every clock gate of the block is an ``ICGx1_ASAP7_75t_R`` cell whose
``GCLK`` is ``CLK`` and the latched value of ``ENA | SE``. From release
1.1 on, the ``SE`` pin of every gate is tied to ``scan_en`` alone, so in
the capture cycle (``test_mode`` at 1, ``scan_en`` at 0) each gate
follows its enable. In release 1.0 ``SE`` took ``scan_en | test_mode``,
which held every gate open in capture, and an enable stuck low could
not be seen from the chains. The check ``make scan_capture`` shows on
the final netlist that a gate closed by its enable stops the flops
behind it.

The chains are traced as for the scan shift check. For every clock
gate the netlist is then followed from ``GCLK`` through buffers and
inverters to the scan flops that it clocks, and from ``ENA`` back to
the scan flops that drive it. A random load of all chains is taken,
and the search flips the fewest flops of the enable cone (at most
three) that give a load A with the enable low and a load B, one flop
apart from A, with the enable high. Both loads are evaluated on the
netlist in three-valued logic with the capture levels of the inputs,
every other data input low, and flops off the chains, memory outputs
and latches unknown. This gives the value that each flop behind the
gate would capture. A gate is tested only where some flop behind it
would change under a running clock in both A and B, since otherwise a
closed gate looks the same as an open one. Eight random loads are tried
for each gate.

The simulator builds the netlist with the same cell, clock gate and
memory models as the shift check, together with a second C++ harness.
For each tested gate the harness shifts in A with ``scan_en`` at 1,
drops ``scan_en`` for one pulse of both clocks, raises it and shifts
out, then does the same with B. The unload of one pattern and the load
of the next share a shift phase of the longest chain plus one cycle.
The pass conditions are given in the following table.

=======  ===============================================================
Load     Pass condition
=======  ===============================================================
A        every scan flop behind the gate keeps its loaded value, and the
         evaluation gives at least one flop that a running clock would
         change
B        at least one scan flop behind the gate takes a new value, and
         every flop with a known predicted value takes exactly that value
=======  ===============================================================

The check passes when every tested gate passes and at least one gate
is tested. A failed pattern search, a build or harness error, a missing
``CAPTURE PASS`` line or a run longer than ``CAPTURE_WALL_S`` (1,800 s
for the search and for the simulation each) fails it. ``SCAN_NETLIST``
or ``CAPTURE_NETLIST`` puts another netlist in place of the checked one.

5.2 Results
-----------

The runs are listed in the following table. Each was made with
``make scan_capture`` and ``NETCHECK`` set to a scratch folder, so that
nothing was written into the layout folders. The time covers the pattern
search (about 30 s), the build (about 50 s) and the simulation.

==============================  ===========  ===========================  ======
Netlist                         Gates        Result                       Time
==============================  ===========  ===========================  ======
release 1.0, final              4 of 5       FAIL, every gate changes     58 s
                                             in A
release 1.0, ``SE`` rewired     4 of 5       PASS                         66 s
to ``scan_en`` (stand-in)
release 1.1 candidate, final    50 of 93     PASS                         114 s
release 1.1 (902ab0f), final    50 of 93     PASS                         122 s
==============================  ===========  ===========================  ======

The release 1.0 run was made with
``make scan_capture BUILD=build/r15 SCAN_NETLIST=build/r15/final/cpmd.v``.
Its pattern search reports ``SE follows scan_en | test_mode`` for all
five gates, and in load A the flops behind each gate took exactly the
values that the evaluation predicted for a running clock, as the
following table shows.

=================================  ==============  =================  ==============
Gate                               Flops behind    Changed in A       Changed in B
=================================  ==============  =================  ==============
``g_engine_gate[0].u_gate.u_icg``  9,572           4,088              4,128
``g_engine_gate[1].u_gate.u_icg``  9,570           4,158              4,169
``u_reest_gate.u_icg``             1,826           462                462
``u_xtx_gate.u_icg``               350             125                125
=================================  ==============  =================  ==============

In all four the enable is ``gate_open``, set low in A by
``u_exchange.u_tx_link.stall`` at 1 and high in B by the same flop at 0.

The stand-in is a copy of the release 1.0 final netlist in which the
``SE`` pin of each of the five gates was connected to the ``scan_en``
port, made only to see the check pass before a release 1.1 layout
existed. It passed with no flop changed in A and the predicted 4,128,
4,169, 462 and 125 flops changed in B.

The release 1.1 candidate is the final netlist of the first layout
with the new ties (27,793 scan flops on 16 chains, which also pass
``scan_check``). Synthesis now adds 72 gates of its own to the 21 of the
RTL. Of the 93 gates, 50 were tested and passed, among them the four of
the table above with 4,057, 4,157, 473 and 137 flops changed in B and
none in A.

The release 1.1 final netlist was built again from commit 902ab0f with
``make final`` in a clean clone and checked with the following command,
in which ``<scratch>`` is an empty folder and ``<release>`` the build
folder of that clone.

.. code-block:: text

   make -o <scratch>/netlist/cpmd.v scan_capture BUILD=build/cpmd NETCHECK=<scratch> \
        NETCHECK_THREADS=4 SCAN_NETLIST=<release>/final/cpmd.v

The option ``-o`` skips writing the checked netlist from a layout,
because ``build/cpmd`` held none and the check reads ``SCAN_NETLIST``
alone. The run passed in 122 s with the same 50 of 93 gates as the
candidate, and the four gates of the table above changed the same
4,057, 4,157, 473 and 137 flops in B. The command was run a second
time after the pattern search was extended to name what each untested
gate clocks. It wrote a pattern file identical to that of the first run
and used the simulator program built there, so its time leaves out the
build. Its last lines were the following.

.. code-block:: text

   capture_patterns: 50 of 93 clock gates with a pattern pair
   CAPTURE PASS: 50 gates, 100 captures, 101 shift phases of 1843 cycles
   scan_capture: exit 0 after 116 s

5.3 Gates not reached
---------------------

The pattern search ends its log with every untested gate, grouped by
reason, and names the registers or other loads behind each one. On the
release 1.1 final netlist, 43 gates were not tested for one of the
three reasons in the following table. No gate was left untested for
lack of a load pair or for an enable cone without scan flops.

======  =====  ==========================================================
Reason  Gates  Meaning
======  =====  ==========================================================
hold    20     With the enable low, every flop behind the gate keeps its
               value under a running clock too, in every load tried, so
               a closed gate cannot be told from an open one.
memory  16     No scan flop is behind the gate. Its only load is the
               memory macro ``u_macro`` of the same wrapper, which the
               chains cannot observe.
cone    7      The enable cone holds more scan flops than the 16 that the
               search takes (``--cone-limit``). The count is given in the
               table below.
======  =====  ==========================================================

The registers behind the ``hold`` gates keep a load condition of their
own. The ``kept_data`` and ``kept_valid`` registers of the boundary
store load only when ``read_2`` of their requester is set, and
synthesis gated their clock with the same signal. The sample writer
loads each of its registers only when it takes a word (``take_first``
or ``take_word``), and ``u_writer_gate`` opens on the same condition.

The untested gates are listed in the following table, in the order of
the log.

==========================================================  ==================================================  ==========
Gate                                                        Clocks                                              Reason
==========================================================  ==================================================  ==========
``clockgate$_15``                                           30 flops of ``u_boundary_store.kept_data[0]``       hold
``clockgate$_16``                                           30 flops of ``u_boundary_store.kept_data[0]``       hold
``clockgate$_17``                                           30 flops of ``u_boundary_store.kept_data[0]``       hold
``clockgate$_18``                                           29 flops of ``u_boundary_store.kept_data[0]``       hold
``clockgate$_19``                                           29 flops of ``u_boundary_store.kept_data[0]``       hold
``clockgate$_20``                                           29 flops of ``u_boundary_store.kept_data[0]``       hold
``clockgate$_21``                                           28 of ``kept_data[0]``, 1 of ``kept_valid``         hold
``clockgate$_22``                                           30 flops of ``u_boundary_store.kept_data[1]``       hold
``clockgate$_23``                                           30 flops of ``u_boundary_store.kept_data[1]``       hold
``clockgate$_24``                                           30 flops of ``u_boundary_store.kept_data[1]``       hold
``clockgate$_25``                                           29 flops of ``u_boundary_store.kept_data[1]``       hold
``clockgate$_26``                                           29 flops of ``u_boundary_store.kept_data[1]``       hold
``clockgate$_27``                                           29 flops of ``u_boundary_store.kept_data[1]``       hold
``clockgate$_28``                                           28 of ``kept_data[1]``, 1 of ``kept_valid``         hold
``clockgate$_45``                                           29 flops of ``u_boundary_store.kept_data[2]``       hold
``clockgate$_46``                                           29 flops of ``u_boundary_store.kept_data[2]``       hold
``clockgate$_47``                                           29 flops of ``u_boundary_store.kept_data[2]``       hold
``clockgate$_48``                                           29 flops of ``u_boundary_store.kept_data[2]``       hold
``clockgate$_49``                                           28 flops of ``u_boundary_store.kept_data[2]``       hold
``u_writer_gate.u_icg``                                     172 flops of ``u_writer`` (``mem_*``, ``done_*``)   hold
``g_engine[0].u_engine.g_stack[0].u_stack.u_gate.u_icg``    ``u_macro``, ``fakeram7_64x256``                    memory
``g_engine[0].u_engine.g_stack[1].u_stack.u_gate.u_icg``    ``u_macro``, ``fakeram7_64x256``                    memory
``g_engine[1].u_engine.g_stack[0].u_stack.u_gate.u_icg``    ``u_macro``, ``fakeram7_64x256``                    memory
``g_engine[1].u_engine.g_stack[1].u_stack.u_gate.u_icg``    ``u_macro``, ``fakeram7_64x256``                    memory
``u_apriori_store.g_slot[0].g_half[0].u_mem.u_gate.u_icg``  ``u_macro``, ``fakeram7_128x64``                    memory
``u_apriori_store.g_slot[0].g_half[1].u_mem.u_gate.u_icg``  ``u_macro``, ``fakeram7_128x64``                    memory
``u_apriori_store.g_slot[1].g_half[0].u_mem.u_gate.u_icg``  ``u_macro``, ``fakeram7_128x64``                    memory
``u_apriori_store.g_slot[1].g_half[1].u_mem.u_gate.u_icg``  ``u_macro``, ``fakeram7_128x64``                    memory
``u_boundary_store.g_slot[0].u_mem.u_gate.u_icg``           ``u_macro``, ``fakeram7_64x256``                    memory
``u_boundary_store.g_slot[1].u_mem.u_gate.u_icg``           ``u_macro``, ``fakeram7_64x256``                    memory
``u_sample_store.g_slot[0].g_half[0].u_mem.u_gate.u_icg``   ``u_macro``, ``fakeram_256x128``                    memory
``u_sample_store.g_slot[0].g_half[1].u_mem.u_gate.u_icg``   ``u_macro``, ``fakeram_256x128``                    memory
``u_sample_store.g_slot[1].g_half[0].u_mem.u_gate.u_icg``   ``u_macro``, ``fakeram_256x128``                    memory
``u_sample_store.g_slot[1].g_half[1].u_mem.u_gate.u_icg``   ``u_macro``, ``fakeram_256x128``                    memory
``u_sample_store.g_slot[2].g_half[0].u_mem.u_gate.u_icg``   ``u_macro``, ``fakeram_256x128``                    memory
``u_sample_store.g_slot[2].g_half[1].u_mem.u_gate.u_icg``   ``u_macro``, ``fakeram_256x128``                    memory
``clockgate$_1``                                            18 flops of ``u_scheduler.pass_fields``             cone, 38
``clockgate$_2``                                            18 flops of ``u_scheduler`` (``pass_*``)            cone, 38
``clockgate$_3``                                            25 flops of ``u_exchange.u_rx_link.ap_we_*``        cone, 35
``clockgate$_4``                                            25 flops of ``u_exchange.u_rx_link.ap_we_data``     cone, 35
``clockgate$_5``                                            24 flops of ``u_exchange.u_rx_link`` (``ap_we_*``,  cone, 35
                                                            ``reply_done_slot``)
``clockgate$_6``                                            21 flops of ``u_exchange.u_rx_link.held_llr``       cone, 17
``clockgate$_7``                                            20 flops of ``u_exchange.u_rx_link``                cone, 17
                                                            (``held_llr``, ``pair_*``)
==========================================================  ==================================================  ==========

5.4 Limits
----------

- A memory gate drives only its macro, so an enable stuck low there is
  not observed by this check.
- The prediction treats flops off the chains and memory outputs as
  unknown. No tested gate had an unknown predicted value in B.
- Each tested gate is closed once, with one load. A gate whose enable
  is stuck high is not caught where its flops hold their value anyway.

6 Limits and open points
========================

The following points are not covered or were decided by the bench.

- The unknown-value checks are live only in a four-state simulator.
  Verilator is two-state and passes them trivially.
- On a netlist with stitched scan chains, the port flops shift chain
  data while ``scan_en`` is high, and the specification gives the
  outputs no value in shift mode. The shift run therefore checks only
  that no handshake output is unknown during shift, and that frames
  decode after the return to ``func``. The reset bypass of test mode is
  checked with ``scan_en`` low, where every flop takes its functional
  input. The chains themselves are checked by the scan shift simulation
  of the netlist checks.
- Counter saturation at 65,535 is reached for ``STOPS_DROPPED`` only.
  An ``IRQ_STATUS`` clear in the same cycle as an event, and a
  ``CONFIG`` write during a running handover other than the ones after
  a reset are not reached.
- The rule that the slot that did not run last goes first (I 3.5) is
  checked only through the workload figures. No run makes both slots
  ready in one cycle, not even the long link drop that leaves two
  complete frames waiting for the two free slots.
- The documents leave the following open, and the bench takes the
  reading given. The first complete frame after a core reset has tag 0
  (I 2 reads either way). "Outputs fall at the first ``core_clk`` edge"
  in S 2.2 is taken as the first edge of the synchronized reset, three
  edges after the port falls. A write to a read-only register completes
  without ``apb_pslverr`` and changes nothing. The decoder announces its
  entries 4 cycles after it sees the link up, because the documents give
  no latency from ``dec_peer_up`` to the detector's view of the link.
  The lag of the APB side's view of a core reset is taken as at most
  three ``pclk`` cycles, which the window of ``STATUS`` bit 3 in I 4.3
  bounds. Only bits 3:0 of ``CONFIG`` and 4:0 of ``IRQ_ENABLE`` are
  written. The documents give no time from a frame's stop report to its
  sample slot showing free on ``smp_ready``, nor from a reset release
  in test mode to the core having its configuration. The bench allows
  the bounds given in 1.4 and in the shift run, and the design takes 5
  and 8 cycles.

7 ``STATUS`` bit 3
==================

Every ``STATUS`` read of the bench checks bit 3 (core in reset)
against the table of I 4.3. The bench counts ``pclk`` rising edges,
takes edges A and R as the first edges at which it sees ``core_rst_n``
low and high, and takes a read at the edge that raised its
``apb_pready``. A read at edge A + 2 or R + 2 may show either value
and is only noted in the log. Release 1.3 carried the bit and these
checks as the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which
make applied to a copy (``make status_copy`` and ``make status_sim``
at commit 1a97632). Both are now part of the RTL and the bench.

7.1 Checks
----------

The reads are part of existing runs. They are listed in the following
table.

============  ==========================================  =====================================
Run           Case                                        Reads of ``STATUS``
============  ==========================================  =====================================
core_reset    core reset in mid-pass and in mid-reply     the first transfer after 40 or 12
                                                          ``core_clk`` cycles of reset, ahead
                                                          of the ``CONFIG``, ``IRQ_ENABLE``
                                                          and ID reads, so that the first
                                                          falls near edge A + 2 or after
                                                          A + 3
core_reset    core reset of the drained block, three      four reads, one every third edge,
              times, at a random phase                    from one or two edges after A and
                                                          four from one or two edges after
                                                          R, shifted by 0, 1 and 2 edges. With
                                                          no shift the first read after the
                                                          release is in its first ``pclk``
                                                          cycle and must read 1
core_reset    handover cut short by a core reset          the read after the cut write, whose
                                                          bit 2 catches mutant 99
apb_reset     APB reset alone, twice                      one read after the first transfer
                                                          that follows each release, which
                                                          must read 0
============  ==========================================  =====================================

The other runs read ``STATUS`` only out of core reset, where bit 3 must
be 0. The unit bench of the control unit expects ``0x0000000B`` from
``STATUS`` in core reset.

7.2 Results
-----------

The two runs of ``make status_sim`` at commit 1a97632 in the
four-state simulator, with seed 1, gave the results in the following
table.

============  ======  =====  =====  =======  =========================
Run           Result  Time   Reads  Read 1   At edge A + 2 or R + 2
============  ======  =====  =====  =======  =========================
core_reset    pass    3 s    29     13       3, reading 1, 0 and 1
apb_reset     pass    3 s    2      0        0
============  ======  =====  =====  =======  =========================

All twelve runs of the patched bench also passed on the patched copy in
the same simulator (``STATUS_RUNS`` set to all of them), in 2 to 8 s
each. Built by Verilator with ``--binary --timing``, as the sign-off
builds its bench, the core_reset and apb_reset runs passed with the
same reads, in 0.5 and 0.6 s. Since the bench holds bit 3, the
sign-off's bench check of run s10 ran it.

The three reads at an edge that allows either showed the new value.
In the RTL the new value reaches a read at A + 2 when ``core_alive``
has changed before edge A, which depends on the phase of
``core_rst_n`` against ``pclk``, and at A + 3 otherwise.

The check was seen to fail once with the patched bench on the
unpatched RTL (``make status_sim STATUS_SIM_RTL=rtl``). The core_reset
run failed with 11 errors, all of them on bit 3, the first of them the
following line.

.. code-block:: text

   BENCH ERROR cycle 6475: STATUS bit 3 read 0 at pclk edge 480, expected 1: core reset seen at edge 476, release at edge 8

The apb_reset run passed there, since the core is out of reset
whenever it reads ``STATUS``. Mutant 99, made by hand on a copy of the
patched RTL (the ``need`` update of a cut handover removed), still
failed the patched core_reset run on its bit 2 and wait-state checks.
The sign-off's mutant check ran on the bench with bit 3 in run s10
(28 of 30 and 15 of 20). The unit bench of the control unit failed
on the unpatched RTL with ``STATUS frozen in core reset, bit 3 set:
read 00000003, expected 0000000b`` and passed on the patched one.

Continuous integration built the copy and ran both runs until the
patches were applied to the tree. The whole bench, bit 3 included, now
runs in the sign-off's bench check and in ``make gate_check``.
