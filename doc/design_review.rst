.. ====================================================================
.. design_review.rst  Review findings on the plan and their cover
.. ====================================================================

==========================
Design review findings
==========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part
in it and worked from the requirements and the plan alone. Each finding
below was shown with a failing case and led to a change in the plan,
which the specification and the interface document now carry. A second
reading of the plan gave the cases S1 to S4. The last column names the
testbench run or the layout run that covers the finding. The runs are
described in the Tomelloso-CPMD verification plan, section 2.

2 Findings
==========

The findings of the first review are listed in the following table.

====  ==========================================  ========  ======================================  ============================
No.   Failing case                                Severity  Fix                                     Covered by
====  ==========================================  ========  ======================================  ============================
R1    A reply followed by a stop makes the        high      One answer a pass, never both; a stop   ``early_stop``
      detector run another pass of an ended                 is taken only while its slot waits and
      frame. A stop sent first lets the rest of             no reply beat has arrived; others are
      the reply land in a reused slot.                      dropped and counted.
R2    A reduction output frozen by the stall is   high      One registered stall with equal         ``backpressure``
      taken again each stopped cycle by an                  latency to every unit with pass state;
      ungated unit, and a read issued just                  valids qualified by it; read data
      before the gate closes is lost.                       held by each memory wrapper.
R3    With gates closed by a stall, control       high      Gates held open in reset; port          ``core_reset``, four-state
      registers see no edge during reset, and               outputs from flops cleared in the       reset run, gate-level runs
      a port keeps accepting until the                      first reset cycle.
      pipelined reset reaches it.
R4    After a core reset alone the detector's     high      ``dec_link_up`` and ``dec_peer_up``     ``core_reset``,
      credits restart at zero while the                     levels; both sides clear credits and    ``link_reset``
      decoder keeps its count.                              queues while either is low.
R5    Three engines cannot meet their pass        high      ``ENGINES`` = 2.                        trial synthesis record,
      bound, one engine misses the codeword                                                         ``workload`` figures
      interval.
R6    An ascending reply order makes the next     high      Reply words in any order; the next      ``workload``,
      pass wait for late words.                             pass starts on a whole reply; the       ``slow_decoder``
                                                            600-cycle turnaround is stated.
R7    About 2,700 SRAM inputs need 50 ps of       medium    Memory clocks on the register tree      placed and routed runs
      hold each, and back-to-back sample                    with an early offset; 20 um of rows     (hold buffers counted)
      memories left no rows for hold cells.                 before every pin edge.
R8    The 608-cycle bound had no slack for the    medium    Engine 1 two cycles behind; reduction   ``workload``,
      output FIFO and a short credit loop.                  in five stages; at least 8 credits.     ``min_credit``
R9    Boundary words at the stream seams and on   medium    Valid bit per word, cleared when a      model comparison in every
      a first pass held stale data.                         frame takes the slot; seam rule fixed   run, gate-level runs
                                                            in the model.
R10   A configuration change or a core reset      medium    Configuration requested after core      ``apb_config``,
      left the core and the register                        reset; limit latched at the first       ``core_reset``
      disagreeing, and a lowered limit never                pass; final when the count reaches
      ended a frame.                                        at least the limit; clamped 1 to 12.
R11   Frames finish out of order under early      medium    Channel and frame tags on every beat.   every run (tag check)
      stop and the decoder loses the channel.
R12   The shipped ``fakeram_256x128`` model ORs   medium    The project's own models of the three   ``workload`` (slot reuse),
      writes, and the other two models are                  macros.                                 gate-level runs
      empty.
====  ==========================================  ========  ======================================  ============================

3 Second review
===============

The cases of the second reading are listed in the following table.
Each was checked against the plan as it then stood.

====  ==========================================  ========  ======================================  ============================
No.   Failing case                                Severity  Fix                                     Covered by
====  ==========================================  ========  ======================================  ============================
S1    Port outputs masked by an asynchronously    high      Both edges of each reset are            ``core_reset``,
      falling reset change between clock                    synchronized; port outputs come from    ``apb_reset``, bench-wide
      edges, so a neighbour's flops can go                  flops cleared in the first reset        assertion that outputs
      metastable.                                           cycle, the rest one cycle later.        change only after an edge
S2    A final pass gets no answer, so its slot    high      A final pass is answered by a stop      ``slot_reuse``
      is reused while the decoder may still                 report once the decoder no longer
      read it.                                              needs the slot.
S3    A short decoder reset in mid-pass lets      high      Link down aborts every frame, stops     ``link_reset``
      the rest of the dead pass go out as new               and flushes the pass; the next beat
      data.                                                 belongs to a first pass.
S4    After an APB reset alone, the core and      medium    The end of the APB reset hands the      ``apb_reset``
      the registers disagree on the                         reset configuration to the core, which
      configuration.                                        applies it from each frame's next
                                                            first pass; no APB transfer completes
                                                            before the handover.
====  ==========================================  ========  ======================================  ============================

4 Review of the clock gating
============================

The power plan of release 1.1 (clock gating alone) had a review of its
own, in the same way as the first. Its cases are listed in the
following table.

====  ==========================================  ========  ======================================  ============================
No.   Failing case                                Severity  Fix                                     Covered by
====  ==========================================  ========  ======================================  ============================
R13   Idle gating loses pin events. With the      high      Port capture registers, credit and      ``workload``, ``min_credit``,
      transmit side gated while no beat is                  owed-credit counters, link state,       ``link_reset`` and
      ready, the decoder's 16 credit pulses                 ``smp_ready`` logic and read capture    ``cut_frame`` on RTL and
      after link-up are never counted and the               stay on the free-running clock. Gates   netlists (gatesim);
      first pass stalls for ever. Owed credits              close only stages behind them, enabled  ``make gate_check``
      are never returned, a drop of                         by the captured valid.
      ``dec_peer_up`` is missed, and the first
      word of a frame is lost if the writer's
      capture is gated.
R14   The re-estimator gated "outside its         high      The gate is open from a pass's start    ``workload``, ``early_stop``;
      update" never runs its per-step                       until the accumulation is complete,     unit bench
      measurement, so the accumulation never                and through the update.                 ``cpmd_reestimator_tb``
      completes and the scheduler never starts
      the next pass.
R15   Wrong cause for the decoder-link slack.     medium    Mean arrival capped at 1.0's at SS and  sign-off checks ``slack``
      The hold buffers on the link inputs come              FF, a gate replaces a tree level; link  and ``clocks``; the clock
      from the derating of about 210 ps of                  port registers on ungated branches      tree report of each layout
      latency, 8 ps of uncertainty and the                  within 7.5 ps; the ``dec_tx_credit``    run
      flow's hold margin against a minimum                  budget written into the
      input delay of 0. A gate that adds a tree             implementation document.
      level raises the mean latency and costs
      about 6 ps of setup on ``dec_tx_credit``.
R16   With ``SE`` tied to ``scan_en |             medium    ``SE`` of every gate from ``scan_en``   ``make scan_check``,
      test_mode`` every gate is open in                     alone.                                  ``make scan_capture``
      capture, so a stuck enable, which stops a
      memory's clock, is never observed.
R17   One sign-off run takes one power            medium    A second configuration that differs     runs w1, w5 and the power
      workload, and 1.0 recorded no power on                only in its power workload, run with    runs of release 1.1
      ``slow_decoder``, so the partial-load                 ``--only power`` on 1.0's layout and
      target had no figure behind it.                       1.1's.
====  ==========================================  ========  ======================================  ============================

5 Review of fixed pins, spare cells and test closure
====================================================

The plan of release 1.2 (fixed pins, spare cells and test closure) had
a review of its own, in the same way as the earlier ones. It found no
fault in the pin plan. Its cases are listed in the following table.

====  ==========================================  ========  ======================================  ============================
No.   Failing case                                Severity  Fix                                     Covered by
====  ==========================================  ========  ======================================  ============================
R18   A checker bound inside the block to catch   high      Checks that the ports show go into the  sign-off checks ``design``
      a mutant breaks the sign-off's design                 existing twelve runs. Checks of inner   and ``mutants`` of the
      check, a thirteenth run exceeds the                   schedules stay in the project's gate    release sign-off; the cut
      bench's twelve, and an extra bench does               checks and catch no mutant.             handover of ``core_reset``
      not count at a release.
R19   Six survivors cannot be caught with the     high      The interface settles the second        mutant 99 caught by
      RTL frozen. Mutants 11, 92, 93 and 98                 handover after a cut one (I 4.3), and   ``core_reset`` in the
      change memory pins alone, 100 and 106                 ``core_reset`` checks it at the ports.  sign-off's mutant check; the
      change redundant state that no port                   The other six stay listed with their    verification plan's mutant
      shows. Only 99 changes what the ports                 reasons, the design and the draw        table (3.5)
      see, in a corner the interface left                   unchanged.
      open.
R20   The ECO repairs hold to 5 ps on the         medium    The registers behind the ``dec_*``      sign-off check ``slack`` at
      flow's extraction, which reads about 2 ps             inputs are repaired to 8 ps in the      FF and SS; ``eco/eco.txt``
      high, so with the placement moved by the              ECO, and the same run reports the       of each layout; the budget
      spares ``dec_rx_data`` could end near                 setup of ``dec_tx_credit``. The bar is  tables of the
      3 ps at sign-off.                                     the sign-off's own, with the budget     implementation document
                                                            written.                                (8.5)
R21   Spare flops break the project's scan        medium    Spares are placed after the scan swap   ``make check_final``,
      checks. A plain spare flop fails the                  and held fixed, ``spare_*`` is kept     ``make scan_check`` and
                                                            out of the chains and the plain-flop    ``make scan_capture`` on the
      spare swapped to a scan flop would join               rule by name, and the specification     1.2 layout
      a chain with its clock tied, and the scan             says that spare flops are not scanned.
      stitch releases locked flops.
====  ==========================================  ========  ======================================  ============================

6 Review of release 1.3
=======================

The plan of release 1.3 (metal-only ECO, core reset in ``STATUS``) had
a review of its own, which also asked for release 1.2.1 ahead of it.
Its cases are listed in the following table. The ECO's checks named
here were run on release 1.2.1's database (runs m3 and m4 in the
implementation document, 15), and again in the whole sign-off s8 of
both configurations from a clean checkout, where each passed and the
ECO's sign-off gave SIGNOFF PASS (Release 1.3 run record).

====  ==========================================  ========  ======================================  ============================
No.   Failing case                                Severity  Fix                                     Covered by
====  ==========================================  ========  ======================================  ============================
R22   M1 cannot be frozen, since every spare      high      M1 to M5 and V1 to V4 may change, M1    ``make check_metal_eco``
      output that the ECO joins gets a new V1               only by V1 landings on spare pins; M6   (M1 rule, layers); the
      on its M1 pin, and a rerouted net with                to M9 and V5 to V8 frozen; the          frozen check's layer items
      M6 or M7 wiring changes V5.                           changed nets have no wiring above M4.   in ``cpmd_eco.toml``
R23   The floorplan check's spare rule fails      high      The rule reads the connection list and  ``make check_eco_floorplan``,
      the ECO by construction.                              accepts exactly the listed pins.        seen failing on an unlisted
                                                                                                    connection
R24   A missed target carried into the frozen     high      Release 1.2.1 first: the cause read,    tree report and whole
      base with no attempt (mean arrival at                 three attempts, the base taken from     sign-off s7
      SS 358.8 against 356 ps).                             the one that met both limits.           (``runs/t1_tree.rst``)
R25   The frozen start cannot be read as a        medium    The start is the base's final DEF.      frozen check of
      database.                                                                                     ``cpmd_eco.toml``, which
                                                                                                    passed 15 of 15 (run m4)
R26   The project's equivalence refuses the       medium    The ECO netlist is proved against the   ``make eco_equiv``, exit 0
      ECO, since a fresh synthesis of the                   patched RTL, with stage hints from the  on the ECO of 1.2.1; the bad
      patched RTL never equals the base                     patched synthesis.                      inputs end undecided
      netlist.                                                                                      (exit 2), not disproved
R27   Held wiring has no method; a detailed       medium    The DEF method: other nets special,     ``nets_rerouted`` goal of
      route on a routed block moves nets that               changed nets keep their base wiring     ``cpmd_eco.toml`` (8 of 8)
      it never touched.                                     and are routed on M2 to M5, then        and the wiring check of
                                                            spliced into the patched DEF.           the spliced DEF
====  ==========================================  ========  ======================================  ============================
