.. ====================================================================
.. interface.rst  Ports, registers and transfer rules of cpmd
.. ====================================================================

===========================
Tomelloso-CPMD interface
===========================

1 Ports
=======

Every port is on one edge of the block, and every synchronous port is
registered at that edge. Outputs are driven by flops only. The ports
are listed in the following table.

=====================  ===  =====  ==========  ====================================
Port                   Dir  Width  Clock       Meaning
=====================  ===  =====  ==========  ====================================
``core_clk``           in   1                  core clock
``core_rst_n``         in   1                  core reset, active low
``pclk``               in   1                  APB clock
``presetn``            in   1                  APB reset, active low
``smp_valid``          in   1      core_clk    sample word offered
``smp_ready``          out  1      core_clk    sample word taken when both high
``smp_data``           in   32     core_clk    ``{mf1_q, mf1_i, mf0_q, mf0_i}``
``smp_first``          in   1      core_clk    first word of a frame
``smp_chan``           in   2      core_clk    channel, valid with ``smp_first``
``smp_desc``           in   32     core_clk    descriptor, valid with ``smp_first``
``dec_link_up``        out  1      core_clk    detector link logic out of reset
``dec_peer_up``        in   1      core_clk    decoder link logic out of reset
``dec_tx_valid``       out  1      core_clk    LLR beat to the decoder
``dec_tx_data``        out  41     core_clk    ``{llr3, llr2, llr1, llr0, addr[8:0]}``
``dec_tx_slot``        out  1      core_clk    decoding slot of the beat
``dec_tx_chan``        out  2      core_clk    channel of the frame
``dec_tx_frame``       out  4      core_clk    frame tag, arrival count modulo 16
``dec_tx_first``       out  1      core_clk    beat of a frame's first pass
``dec_tx_last``        out  1      core_clk    beat of a frame's final pass
``dec_tx_credit``      in   1      core_clk    one pulse a free decoder entry
``dec_rx_valid``       in   1      core_clk    reply beat from the decoder
``dec_rx_data``        in   41     core_clk    ``{llr3, llr2, llr1, llr0, addr[8:0]}``
``dec_rx_slot``        in   1      core_clk    decoding slot of the reply beat
``dec_rx_credit``      out  1      core_clk    one pulse a free detector entry
``dec_stop_valid``     in   1      core_clk    stop report
``dec_stop_slot``      in   1      core_clk    decoding slot of the stop report
``apb_psel``           in   1      pclk        APB select
``apb_penable``        in   1      pclk        APB enable
``apb_pwrite``         in   1      pclk        APB write
``apb_paddr``          in   12     pclk        byte address
``apb_pwdata``         in   32     pclk        write data
``apb_prdata``         out  32     pclk        read data
``apb_pready``         out  1      pclk        transfer complete
``apb_pslverr``        out  1      pclk        transfer error
``irq``                out  1      pclk        interrupt, active high level
``test_mode``          in   1                  test mode, 0 in functional use
``scan_en``            in   1                  scan shift enable
``scan_in``            in   16                 scan chain inputs
``scan_out``           out  16                 scan chain outputs
=====================  ===  =====  ==========  ====================================

The sample ports are on the west edge, the decoder ports on the east
edge, and the APB, interrupt, clock, reset and scan ports on the south
edge.

2 Sample writer
===============

A sample word is taken in every cycle in which ``smp_valid`` and
``smp_ready`` are both high. ``smp_first`` marks the first word of a
frame, and ``smp_chan`` and ``smp_desc`` are read with it. A frame is
exactly 2,048 words. The descriptor fields are given in the following
table.

=========  ======================================================
Bits       Field
=========  ======================================================
3:0        trellis state after the marker
4          index bit: 0 when the first code symbol uses 4/16
14:5       initial phase, units of 2 pi / 1,024
22:15      initial fractional timing, units of 1/256 sample
30:23      amplitude, used as the first pass's metric scale; 0 is
           taken as 1
31         reserved, ignored
=========  ======================================================

The writer holds ``smp_ready`` high while a frame is open, and while no
frame is open and a sample slot is free. It is low while the core is in
reset, until the core has its configuration after a core reset, and
while no sample slot is free between frames. The inputs are captured in
flops before any logic, so the writer learns of a transfer one cycle
late. When a frame has 2,047 words taken and no other sample slot is
free, ``smp_ready`` is therefore low in each cycle after one in which
the last word could have been taken, until the writer sees whether it
was, and can be low for single cycles while that frame is open.

- A word with ``smp_first`` high while a frame is open cuts that frame.
  The cut frame is dropped, its slot is freed, ``FRAMES_CUT`` counts it
  and ``IRQ_STATUS.CUT`` is set. The new word opens the next frame.
- A word with ``smp_first`` low while no frame is open is taken and
  discarded, and ``WORDS_DROPPED`` counts it.
- A frame becomes ready for decoding when its 2,048th word is written.
  Its tag is the count of complete frames modulo 16, which a core reset
  clears, so the first complete frame after it has tag 0.

3 Decoder links
===============

3.1 Beats
---------

A link beat ``dec_*_data`` is ``{llr3, llr2, llr1, llr0, addr[8:0]}``:
four 8-bit LLRs of codeword bits ``4*addr`` to ``4*addr+3``, ``llr0``
holding bit ``4*addr``. The LLRs on ``dec_tx`` are extrinsic,
scaled and de-randomized. The LLRs on ``dec_rx`` are the decoder's
extrinsic LLRs of codeword bits. ``dec_tx_chan``, ``dec_tx_frame``,
``dec_tx_first`` and ``dec_tx_last`` travel with every beat.

A pass sends each of the 512 addresses exactly once, in an order that
the detector chooses. ``dec_tx_first`` is high on every beat of a
frame's first pass and ``dec_tx_last`` on every beat of its final pass.

3.2 Credits
-----------

Each direction is credit based. A sender holds one credit for each free
entry that the receiver has announced, spends one for each beat, and
sends only while it holds a credit. The decoder pulses
``dec_tx_credit`` once a free entry; the detector pulses
``dec_rx_credit`` once a free entry. The decoder announces at most
2,047 entries, since the detector counts its credits in 11 bits. The
detector announces 8 entries. Its receiver decides every beat one
cycle after capture and never waits, so it needs no queue behind the credits, and it returns one
credit for each beat decided. A credit pulse is one cycle high
for each entry.

3.3 Link state
--------------

``dec_link_up`` is high while the detector's link logic is out of reset
and has its configuration. The link is up while ``dec_link_up`` and
``dec_peer_up`` are both high. While it is down, both sides clear their
credits and drop what they have queued, and the detector ignores
``dec_tx_credit``, ``dec_rx_valid`` and ``dec_stop_valid``.
``dec_peer_up`` is captured in a flop at the east edge, so once low it
must stay low for at least two cycles. The detector takes
``dec_tx_credit``, ``dec_rx_valid`` and ``dec_stop_valid`` in every
cycle in which ``dec_link_up`` and ``dec_peer_up`` are both high,
including the first cycle in which ``dec_peer_up`` is high. When
``dec_peer_up`` falls, a beat or stop report presented in the last
cycle in which it was high is ignored, and one presented in the cycle
before that is taken.

When the link goes down the detector aborts every frame in a decoding
slot. The running pass is stopped, the engines, the exchange stages and
the output FIFO are flushed, and both decoding slots and their sample
slots are released. ``FRAMES_ABORTED`` counts the frames. A core reset, which also takes
``dec_link_up`` low, discards its frames without counting them in
``FRAMES_ABORTED`` or setting ``IRQ_STATUS.ABORT``. No
``dec_tx_valid`` is raised after the link comes back until the flush
is done, and the next beat sent belongs to a frame's first pass. When
the link comes up the detector pulses ``dec_rx_credit`` once for each
of its 8 entries, and then once for each entry it frees.

3.4 Answer rules
----------------

Every pass gets exactly one answer. A pass that is not a frame's final
one (``dec_tx_last`` low) is answered by a whole reply or by a stop
report (``dec_stop_valid`` with ``dec_stop_slot``), never both. A final
pass is answered by a stop report, which the decoder sends once it no
longer needs that slot's data. A slot is reused only after its answer.

- A reply carries all 512 addresses of the slot, in any order. The two
  beats of one a-priori word (addresses ``2m`` and ``2m+1``) come back
  to back, even address first, because the a-priori memory has no
  write mask. Idle cycles may separate the two beats of a pair, but any
  other beat between them drops the waiting even beat. That other beat
  is then taken or dropped by these rules on its own, and a valid even
  beat opens a new pair. A reply beat is accepted only while its slot
  waits for the answer to a pass that is not final. Any other reply
  beat, and the odd beat that does not follow its even beat, is dropped
  and counted in ``BEATS_DROPPED``. A dropped reply beat for a slot
  whose pass was final is no beat of that slot's answer, so a stop
  report after it is still accepted.
- A slot waits for its answer from the cycle after its pass's last
  beat until the answer is taken. A stop report is accepted only while
  its slot waits for its answer and no reply beat of that answer has
  arrived, so a stop that arrives before the pass's last beat is
  dropped. Any other stop is
  dropped and counted in ``STOPS_DROPPED``. An accepted stop ends the
  frame.
- The decoder never sends a reply beat for a slot before that slot's
  pass has sent its last beat.

For the stated throughput the last reply beat must arrive within 600
cycles of the pass's last beat. A later reply only delays the slot's
next pass.

3.5 Frames and passes
---------------------

A frame takes a decoding slot when a slot is free and the link is up,
oldest complete frame first. For this the detector sees
``dec_peer_up`` one cycle late: no frame takes a slot at a
``core_clk`` edge if ``dec_link_up`` is low just before it or
``dec_peer_up`` was low at the edge before it. A complete frame takes
a free slot at the third ``core_clk`` edge after the edge that takes
its last word if ``dec_link_up`` is high just before that edge and
``dec_peer_up`` was high at the second edge; if ``dec_peer_up`` is
low from the third edge, the frame is then aborted with the link as
in 3.3. At its first pass the slot latches the iteration limit. A
pass is final when the frame's pass count reaches at least its latched
limit. A frame ends with the stop report of any pass. ``FRAMES_DONE``
counts frames ended by a stop report and sets ``IRQ_STATUS.DONE``.
When both slots can run, the slot that did not run last goes first.

Complete frames also start decoding in the order in which they were
completed. When two or more wait while both slots are free, as after a
link reset, the oldest takes a slot and starts its first pass before
the next oldest starts, whichever slots they take.

4 Control registers
===================

4.1 Transfers
-------------

The control port is APB with a 12-bit byte address. Registers are 32
bits wide at word addresses; ``apb_paddr[1:0]`` is ignored. A transfer
is decoded in its setup phase, which an APB requester always follows
with an access phase, so ``apb_penable`` is not read. Bits outside the
fields of 4.2 read 0 and ignore writes. A transfer completes without
wait states, except a write to ``CONFIG``, which holds ``apb_pready``
low until the core has acknowledged the new configuration, and the
transfers after an APB reset, which wait for the reset handover and
the first status snapshot (4.3). An address that is not in the table below completes with
``apb_pslverr`` high, reads 0 and writes nothing. A write to a
read-only register completes without an error and changes nothing.

4.2 Register map
----------------

The registers are listed in the following table. Counters are 16 bits,
saturate at 65,535 and are cleared by a core reset.

=======  ===================  ======  ============  =================================
Offset   Name                 Access  Reset         Fields
=======  ===================  ======  ============  =================================
0x000    ``ID``               RO      0x43504D44    block identifier
0x004    ``CONFIG``           RW      0x0000000C    3:0 iteration limit, 1 to 12, a
                                                    value outside is clamped by the
                                                    core
0x008    ``STATUS``           RO      0             0 core has its configuration,
                                                    1 link up, 2 handover busy,
                                                    3 core in reset (4.3)
0x00C    ``IRQ_STATUS``       W1C     0             0 DONE, 1 CUT, 2 STOP_DROP,
                                                    3 BEAT_DROP, 4 ABORT
0x010    ``IRQ_ENABLE``       RW      0             same bits as ``IRQ_STATUS``
0x014    ``FRAMES_DONE``      RO      0             15:0 frames ended by a stop
0x018    ``FRAMES_CUT``       RO      0             15:0 frames cut short
0x01C    ``STOPS_DROPPED``    RO      0             15:0 stop reports dropped
0x020    ``BEATS_DROPPED``    RO      0             15:0 reply beats dropped
0x024    ``FRAMES_ABORTED``   RO      0             15:0 frames aborted by the link
0x028    ``WORDS_DROPPED``    RO      0             15:0 sample words outside a frame
=======  ===================  ======  ============  =================================

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit in
``IRQ_ENABLE`` is set. Each ``IRQ_STATUS`` bit is set by every event
that the counter of the same meaning counts: ``DONE`` with
``FRAMES_DONE``, ``CUT`` with ``FRAMES_CUT``, ``STOP_DROP`` with
``STOPS_DROPPED``, ``BEAT_DROP`` with ``BEATS_DROPPED`` and ``ABORT``
with ``FRAMES_ABORTED``. ``WORDS_DROPPED`` has no bit. A core event
sets its bit within the snapshot bound of 4.3, and an event that comes
while the APB side is in reset sets its bit after the reset ends. A
write of 1 clears a bit; an event in the same cycle wins over the
clear.

4.3 Configuration handover
--------------------------

The core holds its own copy of ``CONFIG``. The control unit hands the
whole configuration to the core by a request and acknowledge handshake
after every ``CONFIG`` write, after the APB reset ends, and when the
core asks for it after a core reset. ``apb_pready`` of a ``CONFIG``
write rises once the acknowledge has returned. A ``CONFIG`` write while
the core is in reset completes at once, and the core takes the value
when it asks for the configuration after its reset. The APB side learns
that the core is in reset through a synchronized status bit, which
``STATUS`` bit 3 shows, so firmware can tell before a ``CONFIG`` write
whether the core will take it at once. Each decoding slot latches the
limit at its frame's first pass, so a change never moves a frame that
is already running. A limit lowered below a running frame's count has
no effect on that frame.

``STATUS`` bit 3 (core in reset) is 1 while the APB side sees the core
in reset and 0 otherwise. It was added in release 1.3, and earlier
releases read 0 in that bit. The bit follows ``core_rst_n`` through the
core reset synchronizer (three ``core_clk`` edges), a core-alive flop
that the synchronized reset clears and that is set in the first
``core_clk`` cycle after it, two ``pclk`` synchronizer stages and
``apb_prdata``, which takes the read data at the edge that decodes a
read. The timing is counted in ``pclk`` rising edges. Edge A is the
first edge at which ``core_rst_n`` is low, and edge R the first edge at
which it is high again. A read is taken at the edge that raises its
``apb_pready``. The value of bit 3 in a read taken at edge E is given
in the following table.

=========================  ===========
Read taken at              Bit 3
=========================  ===========
E <= A + 1                 0
E = A + 2                  0 or 1
A + 3 <= E <= R + 1        1
E = R + 2                  0 or 1
E >= R + 3                 0
=========================  ===========

The core side takes 3 to 5 ``core_clk`` periods from the port to the
core-alive flop, the fifth where its first synchronizer stage resolves
late, so the table holds for every ``pclk`` period from five
``core_clk`` periods up to the longest period that the specification
allows (2). The ``func`` clocks (10 ns and 741 ps) give 13.5.
For a shorter ``pclk`` period Tp with a ``core_clk`` period Tc, a read
shows the old value up to edge A + 1 + floor(3 Tc / Tp) and the new one
from edge A + 3 + floor(5 Tc / Tp), and the same holds from R.

The first row holds once the previous reset has passed its own edge
R + 3. A core reset that is seen high again by edge A + 1 (R <= A + 1)
leaves no read that must show 1, and may not show at all. The table
applies in functional use, with ``test_mode`` low.

A core reset can cut a handover short while its request is up. The
APB side ends that handover when it sees the core in reset, and a
``CONFIG`` write that started it completes then. Once the APB side
sees the core out of reset, it hands ``CONFIG`` over a second time.
It does so also when the core has left a short reset while the cut
request still reached it, and has already taken the value from that
request, so the core then takes the same value twice. The following
table gives what the ports show until that second handover is done.

==========================================  ==================================
Case                                        Behaviour
==========================================  ==================================
``STATUS`` bit 2                            1 until the cut handover has
                                            ended, then 0 for at least one
                                            cycle and until the APB side sees
                                            the core out of reset, then 1 from
                                            the cycle after the second
                                            handover starts until the APB side
                                            has seen its acknowledge fall
``CONFIG`` write decoded while the APB      completes at once, and the second
side still sees the core in reset           handover carries its value
``CONFIG`` write decoded while the second   ``apb_pready`` stays low until the
handover runs                               APB side has seen that handover's
                                            acknowledge fall, then the write
                                            makes its own handover, so it
                                            takes the wait states of a lone
                                            write and those left of the second
                                            handover
``CONFIG`` write decoded in the cycle in    the write makes the handover with
which the second handover would start       its own value, in place of the
                                            second one
==========================================  ==================================

Status and counters return to the ``pclk`` domain by the same kind of
handshake, as a snapshot taken in the core. A read returns the last
snapshot. With a ``pclk`` period Tp and a ``core_clk`` period Tc, that
snapshot is at most max(7 Tp + 38 Tc, 10 Tp + 8 Tc) old when the read
completes, 10.6 ``pclk`` cycles with the ``func`` clocks, and a core
event sets its ``IRQ_STATUS`` bit within the same bound. A synchronizer
whose first stage resolves late adds one period of its own clock. After
an APB reset, the snapshot that the core loaded before the reset ended
sets its ``IRQ_STATUS`` bits but is not read, and transfers wait until
a snapshot loaded after the reset has arrived, unless the APB side
sees the core in reset.

The wait states of a transfer with the ``func`` clocks and the core out
of reset are given in the following table.

==============================================  ===========
Transfer                                        Wait states
==============================================  ===========
``CONFIG`` write, no handover running           4
``CONFIG`` write behind a running handover      at most 11
first transfer after an APB reset, other than   at most 11
a ``CONFIG`` write
``CONFIG`` write as the first transfer after    at most 18
an APB reset
any other transfer                              0
==============================================  ===========

5 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on
one resource.

===============================================  ===================================
Case                                             Outcome
===============================================  ===================================
stop report and reply beat for one slot in one   the reply beat is taken, the stop
cycle, before any reply beat                     is dropped and counted
stop report for a slot after its first reply     dropped and counted
beat
stop report for a slot that waits for nothing    dropped and counted
sample writer and an engine on one sample        cannot meet: the writer only writes
memory                                           a free slot
reply beat and an engine read on one a-priori    cannot meet: the reply writes only
memory                                           a waiting slot
two engines on one boundary memory in one        fixed priority, engine 0 first; the
cycle                                            other waits, the schedule allows it
APB write to ``CONFIG`` while a handover is      the write waits with ``apb_pready``
running                                          low until the running one is
                                                 acknowledged and its acknowledge
                                                 has fallen, then starts its own
core reset while a handover's request is up      the handover ends when the APB
                                                 side sees the reset and is made
                                                 again once it sees the core out of
                                                 reset (4.3)
core reset in mid-transfer                       outputs fall at the third
                                                 ``core_clk`` edge after
                                                 ``core_rst_n`` falls; the
                                                 transfer in progress is lost
APB reset in mid-transfer                        the transfer is abandoned,
                                                 ``apb_pready`` stays low
link goes down in mid-pass                       the pass is aborted and flushed
                                                 (3.3)
``IRQ_STATUS`` clear and an event on one bit     the event wins, the bit stays set
===============================================  ===================================
