.. ====================================================================
.. s6_signoff.rst  Sign-off of release 1.2 with pins, spares, tests
.. ====================================================================

=============================================================
Release 1.2: fixed pins, spare cells and test closure
=============================================================

1 Runs
======

Release 1.2 keeps the RTL, the outline and the clock gating of release
1.1. It places the signal pins from a plan taken from release 1.1's
layout, adds 48 groups of spare cells, repairs hold behind the
``dec_*`` inputs to 8 ps in the ECO, and checks at the ports the
corner that mutant 99 changes. The runs that decided it are listed in
the following table.

=====  =======  ================================================================
Run    Commit   What was run
=====  =======  ================================================================
b1     902ab0f  ``make final THREADS=8`` from a clean clone of release 1.1, the
                layout from which the pin plan was taken
e1     66fe7f1  the ECO with the ``dec_*`` hold margin on b1's routed database,
                then ``signoff run --only slack,electrical``
sp1    2011b70  the spare groups on b1's netlist, ``make final``, then
                ``signoff run --only structure,placement,equiv``
int1   620c7ad  pins, spares and ECO margin together, ``make final``, then
                ``--only slack`` and ``--only constrained,sdc,exceptions``
s6     a9d3bda  ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record THREADS=8``
                from a clean clone with empty build and home folders
w7     a9d3bda  ``make power_slow_decoder`` on s6's build
c12    a9d3bda  ``.ci/run`` on a second clean clone beside s6, empty home
                folder, ``CI_CORES=3 THREADS=4``
=====  =======  ================================================================

Run b1 gave the figures of release 1.1's s5 (setup +7.7 and hold +7.3 ps
on the flow's extraction, mean arrival 342.0 and 204.4 ps), and its
final DEF holds the same pins as the committed LEF abstract of 1.1.
The layout of int1 and that of s6 agree in every figure that the flow
and the tree report print.

2 Pins
======

The pin plan holds 289 signal pins (69 west and 100 east on M4, 120
south on M3). The floorplan of s6 placed every one from the plan, and
the pin check passed on the final DEF and on both LEF abstracts:

.. code-block:: text

   check_pins: PASS build/cpmd/views/cpmd.lef: 289 signal pins as planned, 2 supply pins left out
   check_pins: PASS views/cpmd.lef: 289 signal pins as planned, 2 supply pins left out
   check_pins: PASS build/cpmd/final/cpmd.def: 289 signal pins as planned, 2 supply pins left out

The check failed as it should on a plan with one pin moved by one
track, one row dropped and one added (implementation document, 13.1).
CI run c12 checked the ECO DEF and the committed LEF the same way.

3 Spare cells
=============

The 48 groups stand on a grid of 8 columns and 6 rows, 29 at their
grid point and 19 moved by up to 23.5 um off memories, halos, density
screens and taps. Each group holds 15 cells (5.832 um of one row), so
the spares take 720 cells and 75.6 um2, 0.33% of the standard-cell
area against a bound of 1%. The farthest point of the rows lies 27.4 um
from its nearest group. The placement step printed:

.. code-block:: text

   48 groups of 15 cells, 5.832 um wide; farthest row point 27.4 um from a group, at (153.0, 115.7)

The floorplan check of the final DEF of s6 printed:

.. code-block:: text

   check_floorplan: ok   spare_groups   48 spare groups of 15 cells, 1 kinds of group
   check_floorplan: ok   spare_cells    spare cells fixed, RVT, inputs tied and outputs open

No sign-off check reported a spare cell. The sign-off's constrained
check passed with the spare flops' clock pins tied low, and the
equivalence and RTL checks matched the block with its spares. The
layout's own timer reports the 96 spare flops as unclocked registers,
which they are by design.

4 ECO and hold
==============

The ECO of s6 found every ``dec_*`` input above 8 ps and repaired
nothing:

.. code-block:: text

   before     setup WNS      3.7 TNS        0.0, hold WNS     10.8 TNS        0.0
   before     dec_* hold WNS     10.8 at u_exchange.u_rx_link.port_data[29]$_DFF_P_/D, dec_tx_credit setup WNS     11.9
   port margin: hold uncertainty 11.0 ps at 47 registers behind dec_peer_up dec_tx_credit dec_rx_valid dec_rx_data[*] dec_rx_slot dec_stop_valid dec_stop_slot
   nothing to repair

On release 1.1's database (run e1) the same stage repaired the port
registers and raised the sign-off's hold slack from +5.4 to +8.9 ps,
with setup unchanged at +4.7 ps.

5 Whole sign-off
================

Run s6 was made by ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record
THREADS=8`` from a clean clone of commit a9d3bda with an empty build
folder and an empty home folder. The make run took 6,300 s. Its layout
equals that of int1 in every figure that the flow printed. The own
checks printed these lines, among others:

.. code-block:: text

   check_floorplan: ok   plain_flops    flops outside scan are the synchronizers only
   check_floorplan: ok   pin_sides      289 pins on their edges
   check_vt: 160217 cells, RVT 88433, LVT 41831, SLVT 29953 (18.7%)
   equiv: exit 0 after 104 s
   SCAN PASS: 16 chains, 2042 shift cycles
   CAPTURE PASS: 50 gates, 100 captures, 101 shift phases of 1843 cycles
   reset_netlist: exit 0 after 1 s
   gate_check: 18 passed, 0 failed
   band_overflow: first round north 30, south 28; last round north 0, south 0

The summary line of each check and the verdict were these:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  size         2 of 2 items passed, 88 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 146 s
   PASS  design       14 of 14 items passed, 185 s
   PASS  placement    4 of 4 items passed, 294 s
   PASS  bench        16 of 16 items passed, 373 s
   PASS  crossings    8 of 8 items passed, 498 s
   PASS  coverage     3 of 3 items passed, 529 s
   PASS  equiv        6 of 6 items passed, 1458 s
   PASS  grid         7 of 7 items passed, 2318 s
   PASS  lvs          7 of 7 items passed, 2405 s
   PASS  electrical   13 of 13 items passed, 2803 s
   PASS  parasitics   3 of 3 items passed, 2808 s
   PASS  slack        36 of 36 items passed, 2821 s
   PASS  gatesim      24 of 24 items passed, 2824 s
   PASS  power        4 of 4 items passed, 2827 s
   PASS  corners      11 of 11 items passed, 2827 s
   PASS  rtl          7 of 7 items passed, 3269 s
   PASS  ir           2 of 2 items passed, 3400 s
   PASS  macros       15 of 15 items passed, 3417 s
   PASS  exceptions   3 of 3 items passed, 4246 s
   PASS  constrained  19 of 19 items passed, 4247 s
   PASS  clocks       16 of 16 items passed, 4248 s
   PASS  sdc          21 of 21 items passed, 4248 s
   PASS  drc          3 of 3 items passed, 4839 s
   PASS  mutants      2 of 2 items passed, 5212 s
   PASS  routing      6 of 6 items passed, 5325 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutant check reported the survivors 11 and 16 of the first draw and
92, 93, 98, 100 and 106 of the second. Mutant 99 was caught by the
``core_reset`` run, as it was in the bench's own run of the mutant:

.. code-block:: text

   %Error: cpmd_tb.sv:1814: Assertion failed in cpmd_tb.cut_handover: STATUS bit 2 after a handover cut by a core reset: expected 1 (repeated handover busy), seen 0

The worst paths of each kind are given in the following table, from
the slack check.

=====================  ==========  ======================================================
Check                  Slack (ps)  Path
=====================  ==========  ======================================================
setup, func, SS        +1.0        ``dec_rx_data[35]`` to ``u_exchange.u_rx_link.port_data[35]``
hold, func, FF         +11.2       ``dec_rx_data[29]`` to ``u_exchange.u_rx_link.port_data[29]``
setup, func, FF        +120.3      not read
setup, shift, SS       +5,226      not read
=====================  ==========  ======================================================

6 Figures against release 1.1
=============================

The main figures of s6 and of release 1.1's whole sign-off s5 are
compared in the following table.

==================================  ==============  ==============
Figure                              s5 (1.1)        s6 (1.2)
==================================  ==============  ==============
setup slack, worst                  +4.7 ps         +1.0 ps
hold slack, worst                   +5.4 ps         +11.2 ps
port skew, ``core_clk``, SS         10.0 ps         12.3 ps
clock slew at TT                    45.1 ps         43.2 ps
mean arrival, tree report, SS/FF    342.0/204.4 ps  358.8/210.6 ps
static IR drop, worst rail          2.21%           2.10%
power at TT, workload               189.1 mW        190.5 mW
power at TT, ``slow_decoder``       109.9 mW (w6)   110.7 mW (w7)
clock tree power, workload          16.06 mW        17.98 mW
synthesized cells                   142,374         142,374
placed cells                        158,761         160,217
cell area                           23,679 um2      23,787 um2
engine-band overflow, last round    0 / 0           0 / 0
mutants                             28/30, 14/20    28/30, 15/20
coverage, lines and branches        99.4%, 98.5%    99.5%, 98.7%
==================================  ==============  ==============

Two figures moved for the worse. The mean arrival at SS passed its
356 ps limit, and the clock tree's power rose by 1.9 mW with it. The
tree builder ran with release 1.1's settings on a placement that the
spare groups had moved, and after its stage the mean was 377.1 ps
against 359.3 ps. One trunk buffer (``clkbuf_leaf_2_core_clk``) drives
48 fF at 64 ps of slew at SS. The cause inside the tree builder was not
analysed further, and no setting was tried. The later arrival costs
the setup slack of the ``dec_rx_data`` inputs, whose paths carry hold
buffers, so the least setup slack fell from +4.7 to +1.0 ps. Both stay
open.

7 Power
=======

Run w7 (``make power_slow_decoder`` on s6's build) printed:

.. code-block:: text

   PASS  power        4 of 4 items passed
   figures: power_mw=110.72
   power_slow_decoder: exit 0 after 2111 s

``make power_units`` split the two runs by unit. The engines draw
53.2 and 53.1 mW on the workload (53.5 and 53.4 mW in s5), the clock
tree 18.0 mW (16.0 mW), and the spare cells, counted as unassigned,
draw under 0.1 mW.

8 Continuous integration
========================

Run c12, ``.ci/run`` on a clean clone of a9d3bda beside s6, passed
(exit 0) after 2,048 s, more than its 30-minute aim. Its CI gate passed
every line, with setup +3.7 ps and hold +10.9 ps on the ECO database,
its equivalence run ended with exit 0 after 106 s, its last
global-route round read 0 and 0 in the engine bands, and its pin check
passed on the ECO DEF and the committed LEF.

9 Release bars
==============

The sign-off with the release bars (``signoff run signoff/cpmd.toml
--release -j 6``, run s6r) was started on s6's build at commit 57ed518
after runs/signoff.csv was committed. It had not finished when this
record was written, so no verdict is given here.
