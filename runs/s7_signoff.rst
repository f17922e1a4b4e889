.. ====================================================================
.. s7_signoff.rst  Sign-off of release 1.2.1, clock tree under its cap
.. ====================================================================

====================================================
Release 1.2.1: clock tree back under its arrival cap
====================================================

1 Runs
======

Release 1.2.1 changes the clock tree settings and the ECO's setup
margin of release 1.2 (``runs/t1_tree.rst``). RTL, pins, outline,
spare grid, clock gating and the ECO's 8 ps hold margin on the
``dec_*`` inputs are those of release 1.2. The runs of the release are
listed in the following table.

=====  =======  ================================================================
Run    Commit   Content
=====  =======  ================================================================
s7     9d6a7d0  ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record THREADS=8``
                from a clean clone, empty build and home folders
s7r    d5414b4  ``signoff run signoff/cpmd.toml --release -j 6`` on s7's build
w8     d5414b4  ``make power_slow_decoder`` on s7's build
c13    b11355b  ``.ci/run`` on a clean clone, alone on the machine
=====  =======  ================================================================

2 Whole sign-off
================

Run s7's first make stopped in the project's own equivalence step,
whose checker ended with exit 2 when the disk filled up ("No space left
on device"). Build copies of the tree attempts were removed, and the
same ``make signoff`` command was started again on the same build. It
went on from the equivalence step, every layout stage being up to date,
and the equivalence then ended with exit 0 after 124 s. The two makes
took 18 and 109 minutes. The layout equals that of run t3e in every
figure that the flow printed (mean arrival 343.3 ps at SS and 211.8 ps
at FF, ECO setup +5.5 ps and hold +8.5 ps on the flow's extraction).
The own checks printed these lines, among others:

.. code-block:: text

   check_floorplan: ok   utilization    61.7% placed (cells 24038 um2, macros 19208 um2)
   check_floorplan: ok   spare_cells    spare cells fixed, RVT, inputs tied and outputs open
   check_vt: 160252 cells, RVT 89926, LVT 42615, SLVT 27711 (17.3%)
   check_pins: PASS build/cpmd/final/cpmd.def: 289 signal pins as planned, 2 supply pins left out
   equiv: exit 0 after 124 s
   SCAN PASS: 16 chains, 2042 shift cycles
   CAPTURE PASS: 50 gates, 100 captures, 101 shift phases of 1843 cycles
   reset_netlist: exit 0 after 1 s
   gate_check: 18 passed, 0 failed
   band_overflow: first round north 36, south 34; last round north 0, south 0

The summary line of each check and the verdict were these:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  size         2 of 2 items passed, 121 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 189 s
   PASS  bench        16 of 16 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  equiv        6 of 6 items passed, 541 s
   PASS  crossings    8 of 8 items passed, 632 s
   PASS  grid         7 of 7 items passed, 682 s
   PASS  lvs          7 of 7 items passed, 1326 s
   PASS  placement    4 of 4 items passed, 2661 s
   PASS  gatesim      24 of 24 items passed, 2818 s
   PASS  rtl          7 of 7 items passed, 3116 s
   PASS  power        4 of 4 items passed, 3245 s
   PASS  electrical   13 of 13 items passed, 3290 s
   PASS  parasitics   3 of 3 items passed, 3294 s
   PASS  slack        36 of 36 items passed, 3303 s
   PASS  corners      11 of 11 items passed, 3304 s
   PASS  macros       15 of 15 items passed, 3400 s
   PASS  drc          3 of 3 items passed, 4571 s
   PASS  mutants      2 of 2 items passed, 4684 s
   PASS  exceptions   3 of 3 items passed, 4971 s
   PASS  constrained  19 of 19 items passed, 4973 s
   PASS  clocks       16 of 16 items passed, 4973 s
   PASS  sdc          21 of 21 items passed, 4974 s
   PASS  ir           2 of 2 items passed, 5105 s
   PASS  routing      6 of 6 items passed, 6062 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutant check reported the same survivors as run s6 (11 and 16 of
the first draw, 92, 93, 98, 100 and 106 of the second), and caught
mutant 99 with the ``core_reset`` run. The worst paths of each kind
are given in the following table, from the slack check's reports.

=====================  ==========  ======================================================
Check                  Slack (ps)  Path
=====================  ==========  ======================================================
setup, func, SS        +6.1        ``dec_rx_data[32]`` to ``u_exchange.u_rx_link.port_data[32]``
hold, func, FF         +7.1        ``dec_rx_data[2]`` to ``u_exchange.u_rx_link.port_data[2]``
setup, func, FF        +125.0      not read
setup, shift, SS       +5,222      not read
=====================  ==========  ======================================================

3 Figures against release 1.2
=============================

The main figures of s7 and of release 1.2's whole sign-off s6 are
compared in the following table. The mean arrival is the tree report's
(flow extraction), the clock arrival the sign-off's.

==================================  ==============  ==============
Figure                              s6 (1.2)        s7 (1.2.1)
==================================  ==============  ==============
setup slack, worst                  +1.0 ps         +6.1 ps
hold slack, worst                   +11.2 ps        +7.1 ps
port skew, ``core_clk``, SS         12.3 ps         7.9 ps
clock slew at TT                    43.2 ps         40.1 ps
mean arrival, tree report, SS/FF    358.8/210.6 ps  343.3/211.8 ps
clock arrival, sign-off, SS/FF      361.2/212.6 ps  348.2/215.8 ps
static IR drop, worst rail          2.10%           2.52%
power at TT, workload               190.5 mW        190.6 mW
clock tree power, workload          18.08 mW        18.35 mW
synthesized cells                   142,374         142,374
placed cells                        160,217         160,252
cell area                           23,787 um2      23,827 um2
SLVT share of placed cells          18.7%           17.3%
engine-band overflow, last round    0 / 0           0 / 0
mutants                             28/30, 15/20    28/30, 15/20
coverage, lines and branches        99.5%, 98.7%    99.5%, 98.7%
==================================  ==============  ==============

The setup slack is back above the +4 ps that the release asks for, and
the mean arrival is within its limits at both corners, at FF by 0.2 ps.
The hold slack fell from +11.2 to +7.1 ps on ``dec_rx_data[2]``, which
the ECO repaired to 8 ps on the flow's extraction, the sign-off reading
about 1 ps lower as before. The static drop rose from 2.10% to 2.52%
of the supply, still within its 3% limit. It was not analysed further,
and the stronger trunk buffers are the likeliest cause.

4 Power
=======

Run w8 (``make power_slow_decoder`` on s7's build, beside s7r) printed
these lines. The power on the ``slow_decoder`` run is 110.9 mW against
110.7 mW in release 1.2 (w7) and the 155 mW limit. ``make power_units``
was not run on this release.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1364 s
   figures: power_mw=110.86

5 Release bars
==============

Run s7r (``signoff run signoff/cpmd.toml --release -j 6``) was made on
s7's build at commit d5414b4, after ``runs/signoff.csv`` from s7 was
committed, and took 5,954 s. It printed the same check lines as s7,
except that the record check now compared the figures:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 5923 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpmd: 30 passed; not applicable: frozen, antenna, levels, faults

6 Continuous integration
========================

Run c13, ``.ci/run`` on a clean clone of b11355b (release 1.2.1 with
the release 1.3 work merged) with an empty home folder, ran alone on
the machine and passed (exit 0) after 1,336 s, within its 30-minute
aim. Its CI gate passed every line, with setup +4.5 ps and hold
+5.8 ps on the ECO database at the flow's extraction, its equivalence
run ended with exit 0 after 111 s, its last global-route round read 0
and 0 in the engine bands, the patched copy of release 1.3 applied and
passed its two ``STATUS`` runs in 10 s, and its pin check passed on the
ECO DEF and the committed LEF.
