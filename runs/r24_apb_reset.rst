.. ====================================================================
.. r24_apb_reset.rst  Release 1.4: APB reset mends and a new layout
.. ====================================================================

=====================================================================
Release 1.4: APB reset mends, engine-band check and a new layout
=====================================================================

1 Faults
========

Two faults of the APB side's reset were found after release 1.3. A
``presetn`` pulse low at one ``pclk`` edge left ``apb_pready`` and
``irq`` out of reset one edge before the logic behind them, so a
pending transfer completed inside the reset and ``irq`` pulsed with
``IRQ_STATUS`` reading 0. The first counter or ``STATUS`` read after an
APB reset returned the snapshot that the core had loaded before the
reset, because the core's request was still up at the release. Both
were mended in ``rtl/cpmd_apb_regs.sv`` (commit a89954d), and the
apb_reset run of the bench now drives both cases (commit 13bb2ec). The
run on the RTL before and after the mends printed the following lines,
the first six of the one-edge pulse and the last five of the stale
snapshots.

.. code-block:: text

   before: BENCH ERROR cycle 30388: irq 1 at pclk edge A + 3 of a one-edge APB reset, after it fell at A + 2
           BENCH ERROR cycle 31981: IRQ_ENABLE write decoded at R + 1 completed at R + 2, before the reset handover can end at R + 6
           BENCH ERROR cycle 32075: read of 0x010 took 4 wait states
           BENCH ERROR cycle 32075: IRQ_ENABLE written first after a one-edge APB reset (0x010): expected 0000001b, read 00000000 under mask ffffffff
           BENCH ERROR cycle 33249: ID read decoded at R + 1 completed at R + 2, before the reset handover can end at R + 6
           BENCH ERROR cycle 33722: ID read decoded at R + 2 completed at R + 2, before the reset handover can end at R + 6
           BENCH ERROR cycle 36461: first read after a 21-cycle APB reset: WORDS_DROPPED read 349, a snapshot 27.0 pclk cycles old, more than 12
           BENCH ERROR cycle 38135: first read after a 60-cycle APB reset: WORDS_DROPPED read 1463, a snapshot 68.5 pclk cycles old, more than 12
           BENCH ERROR cycle 40402: first read after a 120-cycle APB reset: WORDS_DROPPED read 2893, a snapshot 130.6 pclk cycles old, more than 12
           BENCH ERROR cycle 43735: first read after a 200-cycle APB reset: WORDS_DROPPED read 5161, a snapshot 209.5 pclk cycles old, more than 12
           BENCH ERROR cycle 46947: STATUS read first after an APB reset, 100 pclk cycles after the link went down: bits 1:0 11, expected 01, error 0
           BENCH FAIL: 11 errors
   after:  INFO cycle 47704: largest snapshot age after an APB reset: 10.6 pclk cycles
           BENCH PASS

The mends change the netlist, and the release 1.3 method of a
metal-only ECO would have needed spare flops on the ``pclk`` tree, so
release 1.4 is a new layout of the committed flow. ``STATUS`` bit 3 of
release 1.3 was applied to the RTL and bench from ``eco/`` first
(commit b21835d).

2 Layout runs
=============

Each run built the mended RTL from synthesis to GDS with the committed
flow, the screens given on the make command line. Timing is the ECO
stage's own (SS setup, FF hold), before and after its repair, and
overflow is in tracks over the router's allowed capacity. The last
column counts the read-data loads of engine 0's stack memory 0 that
lie west of its pin edge, of 249.

=====  ===========================================  ===========  ==========  ==============  ============  ==========
Run    Change                                       First round  Last round  Setup (ps)      Hold (ps)     Loads west
                                                    N / S        N / S       before / after
=====  ===========================================  ===========  ==========  ==============  ============  ==========
b0     release 1.2.1's commit 1a97632, rebuilt      36 / 34      0 / 0       +0.9 / +5.5     +5.1 / +8.5   48
r24    the committed flow on commit a89954d's RTL   77 / 53      12 / 5      +6.5 / +6.5     +8.6 / +8.6   191
r25    r24 with screens at 50% below the pin        59 / 82      8 / 1       +3.2 / +4.5     +5.5 / +9.6   189
       corners of the stack memories (x 148 to
       193 um, y 176 to 188 and 48 to 60 um)
r26    r24 with screens at 50% below the far        78 / 42      7 / 2       +1.5 / +5.1     +8.8 / +8.8   151
       sides of the stack memories (x 125 to 150
       and 191 to 216 um)
=====  ===========================================  ===========  ==========  ==============  ============  ==========

Run b0 rebuilt release 1.2.1's final DEF byte for byte (SHA-256
beginning ``70b3302065c1``) on this machine's tools. The mended RTL
adds 54 cells to synthesis (142,444 against 142,390), and its global
placement puts the read multiplexers of engine 0's stack memory 0 west
of the memory, under its south edge, where release 1.2.1 had them east
of it, in front of its pins.

.. figure:: images/overflow_r24_last.png
   :width: 70%

   Figure 1. Run r24 by unit, with the overflow edges of the last
   global-route round. Made by ``make congestion_picture``.

Twelve of r24's seventeen last-round edges lie in the gcell column
just inside the east edge of engine 0's stack memory 0, at y = 188 to
199 um, on M6, with an allowed capacity of 6 tracks and 7 used. The
nets on them are the memory's read data (``rd_out``), whose pins are
on that edge and whose loads are AO32 cells west of it, so the nets
cross over the memory on M6. The south band's edges lie at engine 1's
stack memory 1 (x = 183 um, y = 40 um) and on the seam (x = 120 to
152 um, y = 85 to 106 um). The router reports every edge with free
tracks left beyond the platform's 25% reduction, and detailed routing
ends with 0 violations.

Screens below the pin corners (r25) and below the memories' far sides
(r26) moved the first round's edges but left the read multiplexers
west and the column over the memory overflowing, with setup margins
lower than r24's. The committed flow was kept, and r24's figure stands
in ``signoff/pending`` under ``engine_band_overflow``. The engine-band
check (implementation document, 9.3) passes on it because the row
gives the figure.

3 Sign-off s9 and the drop at rail ends
=======================================

Run s9, ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record THREADS=8``
from a clean clone of commit 13bb2ec with empty build and home folders,
built r24's layout again (final DEF equal, SHA-256 beginning
``c6d860400c52``), passed every check of the project's own, and ended
in 4,280 s with the following verdict.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2338 s
           fail drop/VDD: 3.0224 % (at most 3), 21.2 mV at clkbuf_4_0__f__030364_ (78.138, 149.85)
   SIGNOFF FAIL cpmd (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, levels, faults, record

The worst point lies at the west end of a row segment that begins at
the halo of the third sample memory (x = 77.49 um) and is fed by the
M5 straps at x = 87.84 um alone, since the strap at 77.04 um stands in
the halo. Along that row the voltage falls from 0.695 V at the strap
to 0.679 V at the end, and two clock buffers of net ``_030364_``, of
29 and 21 uW at 78.1 and 80.2 um, draw nearly all of the row's
current. The same single-fed row ends, of 8.7 to 10.4 um, lie east of
each engine's second stack memory and west of the a-priori memories.

Two fixes were tried, as listed in the following table. Growing the
halos on those sides (r27) moved every cell in the floorplan and the
clock tree with them, and the mean arrival rose over both its limits.
Moving the clock cells of those row ends in the ECO stage (r28) kept
the placement and the tree. Its drop was measured with the sign-off's
drop check alone (``signoff run --only ir``, run i28).

=====  =====================================  ===========  ===========  ==========  ==========
Run    Change                                 Setup (ps)   Hold (ps)    Mean SS     Mean FF
=====  =====================================  ===========  ===========  ==========  ==========
r24    as committed at 13bb2ec                +6.5         +8.6         328.0 ps    201.3 ps
r27    halos grown to a 6.5 um rail end       +8.2         +8.1         359.7 ps    222.6 ps
r28    31 clock cells moved in the ECO stage  +5.3         +8.9         328.0 ps    201.3 ps
=====  =====================================  ===========  ===========  ==========  ==========

Setup and hold are the ECO stage's own, after its repair, and the mean
arrivals those of the tree report after the ECO stage. Run s9's own
timing read +3.6 ps setup (``func``, SS) and +8.2 ps hold (``func``,
FF), 2.9 ps below the flow's setup figure.

Run i28 (``signoff run signoff/cpmd.toml --only ir -j 6`` on r28's
build) printed the following lines.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1432 s
           drop/VDD: 2.0963 % (at most 3), 14.7 mV at rebuffer17700 (218.268, 221.67)
           drop/VSS: 2.1043 % (at most 3), 14.7 mV at rebuffer17700 (218.268, 221.94)

The ECO stage's rail-end moves were committed in 3b9b341 and the views
of r28 in 2721354.

4 Sign-off s10
==============

Run s10, ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record THREADS=8``
from a clean clone of commit 2721354 with empty build and home folders,
built r28's layout again (final DEF equal, SHA-256 beginning
``6352dc40ca3d``) in 13 minutes, passed every check of the project's
own and ended in 4,237 s with the following verdict.

.. code-block:: text

   check_band_overflow: PASS last round 12 north, 5 south, listed in signoff/pending
   SIGNOFF PASS cpmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its main figures beside those of s9 are given in the following table.

===============================  ==============  ==============
Figure                           s9              s10
===============================  ==============  ==============
setup slack, ``func`` SS         +3.6 ps         +2.6 ps
hold slack, ``func`` FF          +8.2 ps         +8.3 ps
static IR drop, worst rail       3.02%           2.10%
power at TT, workload            191.2 mW        191.3 mW
synthesized cells                142,428         142,428
placed cells                     160,752         161,098
cell area                        23,873 um2      23,903 um2
engine-band overflow, last       12 / 5          12 / 5
round
port skew                        8.7 ps          8.5 ps
mutants                          28/30, 15/20    28/30, 15/20
coverage, lines and branches     99.5%, 98.7%    99.5%, 98.7%
===============================  ==============  ==============

The setup slack of s10 lies on ``dec_tx_credit`` into its port
register, 1.0 ps below s9's. The ECO stage's moves and repair changed
515 cells, and its own figure for that path fell from +7.2 to +6.1 ps.
The worst setup slack is 2.7 ps
below the flow's own figure (+5.3 ps) and below the +4 ps margin of
earlier releases.

5 Open items
============

- The engine-band overflow of 12 north and 5 south stands in
  ``signoff/pending``, so the release bars (``signoff run --release``)
  were not run.
- The bench holds a snapshot's age to 12 ``pclk`` cycles, looser than
  the interface's 10.6, and its handover check catches a completion
  before edge R + 6 only.
- The tree report's ``dec_*`` register spread at FF is 8.4 ps, above
  its 7.5 ps line.
- CI passed on a clean clone of 6f0e826 in 668 s (run c15); the
  commits after it change documents and records only.
