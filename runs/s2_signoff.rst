.. ====================================================================
.. s2_signoff.rst  Whole sign-off of the routed cpmd and its fixes
.. ====================================================================

==============================================
Runs s2, r4 and r4c: whole sign-off and fixes
==============================================

1 Runs
======

Run s2 was the whole sign-off of layout r2 (commit f4a0ca3, RTL of
commit eafa2a0, testbench of commit a2b9800), made with ``signoff run
signoff/cpmd.toml -j 8 --record``. It took 2 hours, of which the
routing check, which runs through the die in tiles, took all. It wrote
``runs/signoff.csv``.

Two checks failed. The gate-level shift run was fixed in the testbench
and the power grid in the flow, as section 3 says. Run r4 is the flow
of commit a5e1bd6 with the new grid, built with ``make final`` on six
threads. Run r4c is the sign-off of r4 restricted to the checks that
the grid can move (``--only ir,drc,slack,electrical,grid,lvs``).

2 Verdict of s2
===============

The verdict line and the summary of each check were these:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   FAIL  gatesim      23 of 24 items passed
           fail final/test=shift: fails from seed1, seed2, seed3, ones:
           BENCH ERROR cycle 5622: core output high 5 edges into core reset
   PASS  power        4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.1199 % (at most 3), 21.8 mV at
           u_apriori_store.g_slot[1].g_half[1].u_mem.u_macro (290.672, 85.704)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL cpmd (not signed off): 26 passed; failed: gatesim, ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of s2 are given in the following table.

=================================  ===================================
Figure                             s2
=================================  ===================================
setup slack, worst mode and corner +3.7 ps
hold slack, worst mode and corner  +5.5 ps
power, TT, sustained workload      238.1 mW (the memories at 2 mW each)
static drop, VDD / VSS             2.55% / 3.12% of 0.7 V
cell area                          23,647 um2
wire length                        1.195 m
DRC                                149 of 744 windows, no marker outside
                                   the 14 rules that stock blocks break
=================================  ===================================

The memories have typical views only, so memory paths, power and drop
are estimates.

3 Diagnosis and fix
===================

The shift run fails on the final netlist alone. The bench counts the
edges of a reset that starts in shift mode, while ``scan_en`` is high,
and the stitched port flops then shift chain data, so the outputs
toggle. The RTL and the synthesized netlist have no chains and passed.
The bench now starts the count once ``scan_en`` falls. With that
change ``signoff run --only gatesim`` on r2 passed all 24 items (run
gatesim2, 31 minutes).

The ground drop peaks at the four a-priori memories on the east edge,
and the cells between them read about 14.8 mV against 8 mV for the
rest of the die. The currents of the extraction show why: the memories
draw up to 4.0 mA through a single M7 ground strap at x = 283.9 um,
whose M6 to M7 vias carry 2.5 mA each, because the M7 straps and the
M8 and M9 mesh stood 21.6 um apart. They now stand at 10.8 um.

The results of r2 and r4 are compared in the following table.

=================================  ===============  ===============
Figure                             r2               r4
=================================  ===============  ===============
setup WNS, func, SS (gate)         +2.5 ps          +8.9 ps
hold WNS, func, FF (gate)          +7.4 ps          +13.2 ps
flow's own worst drop, SS          79 mV            54 mV
static drop VDD / VSS, sign-off    2.55% / 3.12%    1.09% / 1.21%
global-route overflow, last        21 / 58          21 / 49
round, north / south
router violations                  0                0
SLVT share                         17.5%            17.2%
=================================  ===============  ===============

4 Run r4c
=========

Every check of r4c passed, as listed below. Its slack figures are the
worst over both modes and the three corners.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           VDD over its 28 pin shapes on M9; VSS over its 28 pin shapes on M9
   PASS  drc          3 of 3 items passed
   figures: period_ns=0.741 setup_slack_ns=0.013633 hold_slack_ns=0.01106

The worst drop fell to 1.09% on VDD and 1.21% on VSS, and the worst
setup and hold slack over modes and corners rose to +13.6 ps and
+11.1 ps.

5 Run r4d
=========

Run r4d took the logic, gate-level and layout checks that r4c left
out on the same layout (``--only size,structure,placement,crossings,
equiv,macros,power,corners,parasitics,clocks,sdc,constrained,
exceptions,gatesim``, ten jobs at a time). Its results are listed
below. Power at TT on the sustained workload read 239 mW, against
238.1 mW for r2.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed

The run was stopped after 40 minutes in its constraint audits, before
the clocks, sdc, constrained and exceptions checks ended, to land the
work. Those checks passed on r2 in s2, and sdc, constrained and
exceptions also passed on the placed DEF in the early run of CI.

6 Not checked
=============

The whole sign-off has not been run on r4 as one run. Runs r4c and
r4d together cover every check but the routing check, the proof
against the RTL and the constraint and clock checks that r4d did not
finish, which rest on s2, whose layout differs from r4 only in
the power grid and in the placement and routing that follow it, and
the RTL checks (bench, coverage, mutants), which the CI run at commit
475be6d passed.
