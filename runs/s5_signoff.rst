.. ====================================================================
.. s5_signoff.rst  Whole sign-off of the release 1.1 layout
.. ====================================================================

=========================================================
Runs s5 and s5r: whole sign-off of the release 1.1 layout
=========================================================

1 Run
=====

Run s5 was made by ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record
THREADS=8`` from a clean clone of commit 6615745 with an empty build
folder and an empty home folder. It rebuilt the block from the RTL
(synthesis with its clock gates, the layout to GDS with the ECO stage,
and the views), ran the project's own checks and then the whole
sign-off as one run with ``--record``, which wrote
``runs/signoff.csv``. The make run took 6,240 s. The routing check
ended last, after 5,402 s of the sign-off.

Run s5 repeats run s4, which was made the same way at a commit of a try
whose history did not land. Every figure that s5 wrote to
``runs/signoff.csv`` equals that of s4, byte for byte, and so do the
own checks' results below (their times apart), the flow's tree report and the routed picture
of the README (``make doc_picture`` on s5's final DEF gave a picture
whose pixels all equal the committed one).

The own checks printed these lines:

.. code-block:: text

   check_floorplan: ok   start_util     55.96% starting utilization (39216 um2), outline sized at 56%
   check_floorplan: ok   die_area       die 71299.3 um2, at most 71300
   check_vt: 158761 cells, RVT 87614, LVT 41258, SLVT 29889 (18.8%)
   equiv: exit 0 after 91 s
   SCAN PASS: 16 chains, 2042 shift cycles
   CAPTURE PASS: 50 gates, 100 captures, 101 shift phases of 1843 cycles
   reset_netlist: exit 0 after 1 s
   gate_check: 18 passed, 0 failed
   band_overflow: first round north 41, south 14; last round north 0, south 0

2 Verdict
=========

The summary line of each check and the verdict were these:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  size         2 of 2 items passed, 96 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 162 s
   PASS  design       14 of 14 items passed, 180 s
   PASS  bench        16 of 16 items passed, 232 s
   PASS  placement    4 of 4 items passed, 239 s
   PASS  crossings    8 of 8 items passed, 451 s
   PASS  coverage     3 of 3 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  grid         7 of 7 items passed, 1678 s
   PASS  power        4 of 4 items passed, 2164 s
   PASS  lvs          7 of 7 items passed, 2389 s
   PASS  rtl          7 of 7 items passed, 2442 s
   PASS  electrical   13 of 13 items passed, 2490 s
   PASS  parasitics   3 of 3 items passed, 2498 s
   PASS  slack        36 of 36 items passed, 2507 s
   PASS  corners      11 of 11 items passed, 2508 s
   PASS  macros       15 of 15 items passed, 2546 s
   PASS  gatesim      24 of 24 items passed, 2711 s
   PASS  ir           2 of 2 items passed, 3080 s
   PASS  exceptions   3 of 3 items passed, 4142 s
   PASS  constrained  19 of 19 items passed, 4143 s
   PASS  clocks       16 of 16 items passed, 4144 s
   PASS  sdc          21 of 21 items passed, 4144 s
   PASS  drc          3 of 3 items passed, 4815 s
   PASS  mutants      2 of 2 items passed, 5226 s
   PASS  routing      6 of 6 items passed, 5402 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=608 bench_codeword_cycles=7296 synth_cells=1.4237e+05 die_area_um2=71299 core_area_um2=70074 cell_area_um2=23679 wire_length_um=1.2023e+06 power_mw=189.1 period_ns=0.741 setup_slack_ns=0.004663 hold_slack_ns=0.005353 timed_endpoints=1.1662e+05 exceptions=8 excepted_endpoints=2172 max_delays_ns=10.741
   SIGNOFF PASS cpmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst paths of each kind are given in the following table, from
the slack check.

=====================  ==========  ===================================================
Check                  Slack (ps)  Path
=====================  ==========  ===================================================
setup, func, SS        +4.7        ``dec_tx_credit`` to ``u_exchange.u_tx_link.credit_in``
output setup, func,    +69.9       ``u_exchange.u_tx_link.dec_tx_data[16]`` to
SS                                 ``dec_tx_data[16]``
hold, func, FF         +5.4        ``dec_rx_data[21]`` to ``u_exchange.u_rx_link.port_data[21]``
output hold, func, FF  +59.2       ``u_exchange.u_rx_link.dec_rx_credit`` to
                                   ``dec_rx_credit``
setup, shift, SS       +5,161      ``apb_paddr[9]`` to ``u_control.u_apb_regs.irq``
=====================  ==========  ===================================================

3 Figures against release 1.0
=============================

The main figures of s5 and of release 1.0's whole sign-off s3 are
compared in the following table.

==================================  ==============  ==============
Figure                              s3 (1.0)        s5 (1.1)
==================================  ==============  ==============
setup slack, worst                  +3.2 ps         +4.7 ps
hold slack, worst                   +12.7 ps        +5.4 ps
port skew, ``core_clk``, SS         7.5 ps          10.0 ps
clock slew at TT                    35.2 ps         45.1 ps
mean arrival ``core_clk``, SS/FF    356.4/211.7 ps  343.3/205.9 ps
static IR drop, worst rail          2.44%           2.21%
power at TT, workload               239.6 mW        189.1 mW
synthesized cells                   141,904         142,374
placed cells                        158,912         158,761
cell area                           23,799 um2      23,679 um2
engine-band overflow, last round    0 / 1           0 / 0
mutants                             28/30, 14/20    28/30, 14/20
coverage, lines and branches        99.4%, 98.5%    99.4%, 98.5%
==================================  ==============  ==============

The mean arrival here is the sign-off's own figure, and the flow's tree
report gives 342.0 and 204.4 ps for the same layout. The worst hold
path is now an input of the decoder link, whose hold check sees a
minimum external delay of 0 against a derated capture clock, as the
budget of ``dec_tx_credit`` in the implementation document (8.5)
shows. It was not analysed further.

4 Power
=======

The power of the sustained workload from the whole sign-off, and of the
``slow_decoder`` run from the second configuration on the same build
(run w6, ``make power_slow_decoder``), are split by component in the
following table, beside release 1.0's runs s3 and w1 (w5 gave the
same figures as w1). The components and units of w6 are those that
run w4 gave on the build of s4, whose total w6 equals.

================  ==========  ==========  ============  ============
Component         s3 (1.0)    s5 (1.1)    w1 (1.0)      w6 (1.1)
                  workload    workload    slow_decoder  slow_decoder
================  ==========  ==========  ============  ============
memories          92.93       52.11       92.51         42.40
flops             67.16       61.69       57.48         31.64
logic             59.85       59.23       37.82         26.65
clock tree        19.62       16.06       19.67         9.21
total             239.56      189.10      207.47        109.91
================  ==========  ==========  ============  ============

All figures are in mW at TT, with 2 mW for each memory inside the
memories' row. The split by unit, from ``make power_units``, is given
in the following table.

==========================  ========  ========  ============  ============
Unit                        s3 (1.0)  s5 (1.1)  w1 (1.0)      w6 (1.1)
                            workload  workload  slow_decoder  slow_decoder
==========================  ========  ========  ============  ============
engine 1                       55.40     53.54         40.80         24.68
engine 0                       54.91     53.38         39.89         24.52
memory estimate                32.00     32.00         32.00         32.00
sample memories                22.71      4.01         22.65          2.71
clock tree                     19.61     15.96         19.65          9.14
stack memories                 15.55     12.11         15.26          5.81
a-priori memories              15.10      3.12         15.06          1.36
boundary memories               7.57      0.86          7.54          0.53
re-estimator                    7.47      6.10          6.12          2.85
exchange                        3.92      3.75          3.18          2.07
boundary store                  1.80      0.99          1.69          0.86
sample store                    1.56      1.54          1.38          1.37
sample writer                   0.53      0.56          0.90          0.95
a-priori store                  0.50      0.51          0.43          0.44
control                         0.42      0.42          0.42          0.42
scheduler                       0.34      0.12          0.34          0.12
port buffers                    0.09      0.07          0.07          0.06
unassigned                      0.07      0.02          0.07          0.02
scan                            0.02      0.02          0.01          0.01
total                         239.56    189.10        207.47        109.91
==========================  ========  ========  ============  ============

5 Continuous integration
========================

``make ci``, the README's test command, ran through ``.ci/run`` on a
second clean clone of 6615745 with an empty home folder beside s5, with
``CI_CORES=3`` and ``THREADS=4``. It passed (exit 0) after 1,770 s. Its
CI gate passed 12 of 12 lines, with setup at +8.0 ps and hold at
+7.3 ps on the ECO database, its equivalence run ended in 109 s with
exit 0, and its last global-route round read 0 and 0 in the engine
bands.

Release 1.1 draws 189.1 mW on the workload, 79% of release 1.0's and
within the 210 mW target, and 109.9 mW on ``slow_decoder``, 53% of
release 1.0's 207.5 mW and within the 155 mW target. Run w6 printed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1368 s
   figures: power_mw=109.91

6 Release bars
==============

Run s5r is the sign-off with its release bars, ``signoff run
signoff/cpmd.toml --release -j 6 --out build/signoff/release``, on the
build of s5 at commit bd4c831, whose only change from 6615745 is
``runs/signoff.csv`` as s5 wrote it. It took 5,493 s and gave SIGNOFF
PASS with 30 checks passed, the record check comparing 17 figures with
those that s5 wrote. Run s4r, the same run on the build of s4 at a
commit of the try that did not land, had given the same verdict.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  size         2 of 2 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 154 s
   PASS  design       14 of 14 items passed, 180 s
   PASS  crossings    8 of 8 items passed, 490 s
   PASS  equiv        6 of 6 items passed, 552 s
   PASS  bench        16 of 16 items passed, 1052 s
   PASS  placement    4 of 4 items passed, 1170 s
   PASS  coverage     3 of 3 items passed, 1234 s
   PASS  lvs          7 of 7 items passed, 1930 s
   PASS  power        4 of 4 items passed, 2062 s
   PASS  grid         7 of 7 items passed, 2122 s
   PASS  electrical   13 of 13 items passed, 2692 s
   PASS  parasitics   3 of 3 items passed, 2700 s
   PASS  slack        36 of 36 items passed, 2711 s
   PASS  corners      11 of 11 items passed, 2711 s
   PASS  rtl          7 of 7 items passed, 2828 s
   PASS  ir           2 of 2 items passed, 2840 s
   PASS  gatesim      24 of 24 items passed, 2853 s
   PASS  macros       15 of 15 items passed, 2948 s
   PASS  exceptions   3 of 3 items passed, 4526 s
   PASS  constrained  19 of 19 items passed, 4528 s
   PASS  clocks       16 of 16 items passed, 4528 s
   PASS  sdc          21 of 21 items passed, 4528 s
   PASS  drc          3 of 3 items passed, 4648 s
   PASS  mutants      2 of 2 items passed, 5168 s
   PASS  routing      6 of 6 items passed, 5469 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpmd: 30 passed; not applicable: frozen, antenna, levels, faults
