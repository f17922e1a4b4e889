.. ====================================================================
.. netlist_checks.rst  Equivalence, scan shift and reset checks of cpmd
.. ====================================================================

==================================
Tomelloso-CPMD netlist checks
==================================

1 Design
========

Three checks of the project's own hold the netlist of ``cpmd`` to its
RTL and to the scan and reset rules of the Tomelloso-CPMD block
specification (2.2, 2.3). Each check reads one netlist, the checked
netlist, and passes only on its own pass line with exit status 0. A
missing file, an unparsed line, a crash, a time-out or a proof without
an answer fails the check. The checks are listed in the following
table.

================  ===============================================  ==============
Make target       What it shows                                    Reads
================  ===============================================  ==============
``equiv``         the checked netlist equals the RTL with          RTL, netlist,
                  ``scan_en`` and ``test_mode`` held at 0          Liberty
``scan_check``    each of the 16 chains shifts, with the length,   netlist,
                  clock and last flop that it must have            Liberty, the
                                                                   stitching
                                                                   table
``reset_check``   no control output is unknown once reset has      RTL, netlist,
                  acted, in four-state simulation                  cell models
================  ===============================================  ==============

Every file that the checks write goes to ``build/cpmd/netcheck``. They
never write into the folders of synthesis or layout.

2 Checked netlist
=================

By default the checked netlist is that of the newest layout stage. The
stages are taken in flow order, and a stage counts only if it is not
older than the one before it and than the netlist handed to layout, so
a database left over from an earlier run is passed over. The stages
are listed in the following table.

=====  ==============================================  =====================
Order  Stage                                           File
=====  ==============================================  =====================
1      detailed placement, chains stitched             ``3_place.odb``
2      clock tree                                      ``4_cts.odb``
3      detailed route and fill                         ``5_route.odb``
4      final report                                    ``6_final.odb``
5      ECO                                             ``eco/cpmd.odb``
6      final layout, as sign-off reads it              ``final/cpmd.def``
=====  ==============================================  =====================

With ``NETCHECK_FROM=synth`` the synthesized netlist is checked
instead, so that continuous integration can run the equivalence check
before any layout stage exists. That netlist has no scan chains, so
``scan_check`` fails on it.

The netlist is written again only when the chosen stage changes. Taps
and fillers are left out, since they have no function. The copy for
the equivalence check also leaves out the 16 ``scan_out`` ports, which
the RTL ties low.

3 Equivalence
=============

3.1 Method
----------

The reference is the RTL written as one flat module of word-level
cells, without ``scan_out``. Synthesis is run a second time with its
inner stages kept, which guide the proof, and that run must write the
synthesized netlist byte for byte, or the check fails before the
proof. The settings of the proof are given in the following table.

=======================  ===============================================
Setting                  Value
=======================  ===============================================
registers                free, not paired one to one
start                    each start state of the netlist acts as some
                         start state of the RTL
clocks                   ``core_clk`` and ``pclk``
held inputs              ``scan_en`` = 0, ``test_mode`` = 0
unknown values of RTL    may take any value (two places: a constant and
                         a read past the end of ``word_valid`` in the
                         boundary store)
pulse rule on clocks     off, since the two clocks are asynchronous
and resets
memories                 16, compared at their pins
time limit               1,800 s, 4 threads
=======================  ===============================================

A pass ends with the verdict ``EQUIVALENT (exit 0)``, with a
certificate of the proof accepted by the checker's own proof checker.

3.2 Results
-----------

The results on each netlist of run r1 (commit 7fbd2b2) are given in
the following table. The time is that of the proof alone. The second synthesis run took 46 s once,
and writing the netlist from the final DEF took 6 s.

=============================  ===================  ===========
Netlist                        Verdict              Proof time
=============================  ===================  ===========
synthesized (``cpmd.v``)       equivalent, exit 0   137 s
clock tree (``4_cts.odb``)     equivalent, exit 0   146 s
final (``final/cpmd.def``)     equivalent, exit 0   126 s
=============================  ===================  ===========

The CI run at commit 475be6d proved the routed netlist
(``5_route.odb``) of its own flow equal to the RTL in 136 s.

3.3 Bad input
-------------

Two copies of the functional netlist with one cell changed each were
proved in place of the checked netlist (``EQUIV_NETLIST``). Both
failed, as listed in the following table. The change deep in the
engine ended without an answer, which fails the check as well, but
only after most of the time limit and without a trace of the
difference.

===================================================  ===================================
Change                                               Outcome
===================================================  ===================================
``XOR2x2`` to ``XNOR2x2`` in front of the front      no answer (exit 2) after 1,144 s,
end's ``by_cos_4[1][9]`` register of engine 0,       28 differing points, check failed
in the clock-tree netlist
``NOR2x1`` to ``NAND2x1`` in front of the ``irq``    not equivalent (exit 1) after
                                                     349 s, difference at ``irq``
port register, in the final netlist
===================================================  ===================================

4 Scan shift
============

4.1 Rules
---------

The chains are traced in the full netlist from each ``scan_in`` port
through buffers, inverters and the scan input of each scan flop to a
``scan_out`` port. The trace fails on any of the rules in the
following table.

===========================  ==================================================
Rule                         Bound
===========================  ==================================================
chains                       16, each from ``scan_in[i]`` to ``scan_out[i]``,
                             with no branch and no loop
flops                        every scan flop on exactly one chain
clock                        chains 0 to 14 on ``core_clk``, chain 15 on
                             ``pclk``, one clock a chain
length and clock             as the stitching step's table of chains records
                             them
spread                       at most 2 flops between chains of one clock
last flop                    not a synchronizer's first stage
===========================  ==================================================

A flop is taken for a synchronizer's first stage when its ``D`` comes,
through buffers and inverters only, from a flop of the other clock or
from ``core_rst_n`` or ``presetn``, or when its name is that of a first
stage in the RTL (``meta_stage``, ``sync_stage1``).

4.2 Shift
---------

The simulator builds the whole netlist, with the cell models written
from the Liberty views, the memory models and a model of the clock
gate, together with a C++ harness. The registers start from a random
state. With ``test_mode`` and ``scan_en`` at 1 and both resets released,
both clocks are pulsed together for the longest chain plus 200 cycles,
2,042 cycles, with a random bit on each ``scan_in`` in every cycle.
From the traced order and inversions the harness predicts each
``scan_out`` and compares every bit that has passed the whole chain, at
least 201 on each chain. A chain passes with no mismatch.

4.3 Results
-----------

The results on run r1 are given in the following table. The time
covers the trace (about 20 s), the build (about 20 s) and the shift (1 s). The
program is built again only when one of its sources changes, and a
run on the same netlist took 21 s.

==========================  ==================================  ========
Netlist                     Result                              Time
==========================  ==================================  ========
placed (``3_place.odb``)    16 chains pass, 27,790 scan flops   41 s
final (``final/cpmd.def``)  16 chains pass, 27,790 scan flops   43 s
==========================  ==================================  ========

In the CI run at commit 475be6d all 16 chains of ``5_route.odb`` passed
in 43 s.

The chains are those of the stitching: 15 on ``core_clk`` with 1,841
or 1,842 flops and chain 15 on ``pclk`` with 166 flops. The six flops
left out of the chains are those of the two reset synchronizers.

4.4 Bad input
-------------

Three copies of the clock-tree netlist, each with one connection or
cell changed, were checked in place of the checked netlist
(``SCAN_NETLIST``), and the final netlist was checked once against a
copy of the stitching table with one length changed (``SCAN_REPORT``).
Each run failed, as listed in the following table.

===============================================  ==============================================
Change                                           Outcome
===============================================  ==============================================
``SI`` of the 101st flop of chain 3 moved to     trace fails, chain 3 breaks after flop 100
that flop's ``D`` net
leaf ``scan_en_leaf_232`` of the scan-enable     shift fails on chains 2 and 3, 99 and 95
tree changed from a buffer to an inverter        mismatches from cycle 1,842
``D`` of the last flop of chain 15 moved to the  trace fails, chain 15 ends on a synchronizer's
output of a ``core_clk`` flop                    first stage
chain 7 given 1,840 flops in the table, against  trace fails, chain 7 holds 1,841 flops
1,841 stitched
===============================================  ==============================================

5 Reset
=======

5.1 Testbench
-------------

The testbench ``cpmd_reset_tb`` runs the RTL and the checked netlist in
four states. Every register and memory starts unknown, and the run
fails unless some control output is still unknown at the first falling
edges. Both resets are held for 8 ``pclk`` cycles and released together,
then five APB transfers follow (reads of ``ID``, ``STATUS`` and an
unused address, writes of ``CONFIG`` and ``IRQ_ENABLE``), a reset of
the core alone and a reset of the APB side alone, each followed by a
read of ``STATUS``. The netlist runs without delays, with the cell
models written from the Liberty views.

The outputs are sampled at the falling edge of their own clock, from
the third rising edge with the domain's reset port low, as the block
specification (2.2) gives for the port flops. The checked outputs are
listed in the following table.

=====================  ==========  ===========================================
Output                 Clock       Checked
=====================  ==========  ===========================================
``smp_ready``          core_clk    every sample
``dec_link_up``        core_clk    every sample
``dec_tx_valid``       core_clk    every sample
``dec_rx_credit``      core_clk    every sample
``dec_tx_*`` beat      core_clk    while ``dec_tx_valid`` is high
``apb_pready``         pclk        every sample
``apb_pslverr``        pclk        every sample, from one edge later, since
                                   it is on the pipelined reset
``irq``                pclk        every sample
``apb_prdata``         pclk        while a read completes
=====================  ==========  ===========================================

An APB transfer that sees no ``apb_pready`` within 200 ``pclk`` cycles
is an error as well.

5.2 Results
-----------

The results on run r1 are given in the following table. The CI run at
commit 475be6d passed on the RTL and on ``5_route.odb``.

==========================  =============================================  ========
Design                      Result                                         Time
==========================  =============================================  ========
RTL                         pass, 2,272 ``core_clk`` and 166 ``pclk``      under 1 s
                            samples
synthesized netlist         pass, 2,272 and 166 samples                    1 s
final (``final/cpmd.def``)  pass, 2,272 and 166 samples                    5 s
==========================  =============================================  ========

5.3 Bad input
-------------

In a copy of the clock-tree netlist, the ``NOR2x1`` that clears the
``irq`` port register under reset was changed to an ``XOR2x1``, so that
reset no longer decides the register. Run in place of the checked
netlist (``RESET_NETLIST``), the check failed with ``irq`` unknown at
the first two ``pclk`` samples after reset.

6 Limits
========

The following are not checked by these checks:

- The scan mode in the equivalence check. ``scan_en`` and
  ``test_mode`` are held at 0, and the ``scan_out`` ports are left out
  on both sides.
- Glitches on clocks and resets, and the clock crossings, since the
  pulse rule is off. Where the RTL gives an unknown value the netlist
  may hold any value.
- The contents and timing of the memories, which are compared at their
  pins only, and the supply connections of every cell.
- Timing in both simulations, which run without delays. Hold on the
  shift paths is left to the timing sign-off in the ``shift`` mode.
- Capture: no cycle with ``scan_en`` low is simulated in test mode, and
  no test pattern is generated.
- The lengths of the chains are held to the stitching step's own table
  and to a spread of 2 flops, not to a count derived apart from it.
- A synchronizer's first stage that sits behind logic other than
  buffers and inverters, and that is not named as one in the RTL.
- Reset in the equivalence check, which takes every start state of
  the netlist as one of the RTL's. Reset is judged by the reset check.
- The kit's own simulation models. Both simulations take models
  written from the Liberty views, and the clock gate's model is the
  project's own, since the Liberty views give it none.
- The reset values themselves. The reset check asks only that the
  control outputs are known, and the bench holds its other inputs low
  and ``dec_peer_up`` high after reset.
