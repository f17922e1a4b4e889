.. ====================================================================
.. s3_signoff.rst  Whole sign-off of the release layout
.. ====================================================================

==============================================
Run s3: whole sign-off of the release layout
==============================================

1 Run
=====

Run s3 was made by ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``
from a clean clone of commit 1c3bcee with an empty build folder and an
empty home folder. It rebuilt the block from the RTL (synthesis, the
layout to GDS with the ECO stage, and the views), ran the project's own
floorplan, Vt, equivalence, scan shift and reset checks, and then the
whole sign-off as one run with ``--record``, which wrote
``runs/signoff.csv``. The make run took 7,514 s, of which the sign-off
took about 6,500 s. The routing check ended last, after 6,390 s.

Its final DEF is byte-identical to that of run r15, and the committed
views of r15 equal the rebuilt ones (check ``rebuilt``). The own
checks printed these lines:

.. code-block:: text

   check_floorplan: ok   start_util     56.05% starting utilization (39280 um2), outline sized at 56%
   check_floorplan: ok   die_area       die 71299.3 um2, at most 71300
   check_vt: 158912 cells, RVT 86574, LVT 44811, SLVT 27527 (17.3%)
   equiv: exit 0 after 108 s
   SCAN PASS: 16 chains, 2042 shift cycles
   reset_netlist: exit 0 after 3 s
   band_overflow: first round north 17, south 37; last round north 0, south 1

2 Verdict
=========

The summary line of each check and the verdict were these:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  size         2 of 2 items passed, 81 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 149 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  crossings    8 of 8 items passed, 411 s
   PASS  equiv        6 of 6 items passed, 461 s
   PASS  placement    4 of 4 items passed, 518 s
   PASS  bench        16 of 16 items passed, 540 s
   PASS  coverage     3 of 3 items passed, 568 s
   PASS  grid         7 of 7 items passed, 2098 s
   PASS  lvs          7 of 7 items passed, 2277 s
   PASS  electrical   13 of 13 items passed, 2840 s
   PASS  parasitics   3 of 3 items passed, 2844 s
   PASS  power        4 of 4 items passed, 2857 s
   PASS  slack        36 of 36 items passed, 2859 s
   PASS  corners      11 of 11 items passed, 2862 s
   PASS  rtl          7 of 7 items passed, 3268 s
   PASS  gatesim      24 of 24 items passed, 3894 s
   PASS  ir           2 of 2 items passed, 4121 s
   PASS  macros       15 of 15 items passed, 4334 s
   PASS  exceptions   3 of 3 items passed, 5135 s
   PASS  constrained  19 of 19 items passed, 5136 s
   PASS  clocks       16 of 16 items passed, 5137 s
   PASS  sdc          21 of 21 items passed, 5137 s
   PASS  drc          3 of 3 items passed, 6311 s
   PASS  routing      6 of 6 items passed, 6390 s
   PASS  mutants      2 of 2 items passed, 6519 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

3 Figures
=========

The main figures of the run are given in the following table.

==============================  ========================
Figure                          s3
==============================  ========================
setup slack, worst              +3.2 ps (func, SS)
hold slack, worst               +12.7 ps
static drop, worst rail         2.44% (17.1 mV)
power at TT, workload           239.6 mW
clock slew                      35.2 ps
port skew                       7.5 ps
placed cells                    158,912
cell area                       23,799 um2
wire length                     1,221,505 um
==============================  ========================

4 Not checked
=============

The run's notes say what it left out or estimated. The memories'
power and timing rest on their typical-only views and on 2 mW each, so
power, drop and every memory path are estimates. One set of RC rules
serves both corners. The DRC deck ran on 149 of the die's 744 windows,
and 102,876 markers in 14 rules that stock blocks break too were not
judged. The drop is static, with each rail fed over its 28 M9 pin
shapes. The antenna check had nothing to judge, since the kit has no
antenna rules. The one track of global-route overflow in the south band
is the project's own item and is listed in ``signoff/pending``.

5 Release bars
==============

Run s3r was ``signoff run signoff/cpmd.toml --release -j 8`` on the
build of s3, in the same clone, with the ``runs/signoff.csv`` that s3
had written. It took 5,690 s. The record check compared 17 figures
with those of s3 and passed. Its verdict line was this:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpmd: 30 passed; not applicable: frozen, antenna, levels, faults
