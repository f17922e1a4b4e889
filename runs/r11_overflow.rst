.. ====================================================================
.. r11_overflow.rst  Engine-band overflow cleared at its causes
.. ====================================================================

=====================================================
Runs r5 to r19: engine-band overflow
=====================================================

1 Cause
=======

Run r4 left 21 tracks over capacity in the north band and 49 in the
south band after the last global-route round, on 65 gcell edges, each
one or two tracks over and all horizontal (53 on M4, 15 on M2, 2 on
M6). The placement by unit (Figure 1) puts them where each engine's
backward recursion meets its reduction and backward branch metrics,
on the seam between the two bands. The nets on those edges were
branch-metric and select nets of 25 to 160 pins, whose loads lie in
one or two rows across the 35 um width of a recursion array, so that
each takes a horizontal track along the whole array.

.. figure:: images/overflow_r4_last.png
   :width: 70%

   Figure 1. Run r4 by unit, with the overflow edges of the last
   global-route round (black) and the two boxes over the seam. Made by
   ``scripts/unit_picture.py`` from the final DEF and ``congestion.rpt``.

The x position of every overflow edge was then compared with the M5
straps of the grid. The following lines of ``congestion.rpt`` are
typical: both edges lie on the strap columns at x = 152.58 and
211.98 um.

.. code-block:: text

   comment: capacity:18 usage:19 congestion:1
   bbox = (152.1900, 149.3400) - (152.7600, 149.9100) on Layer -
   comment: capacity:16 usage:17 congestion:1
   bbox = (211.4700, 85.5000) - (212.0400, 86.0700) on Layer -

A gcell 0.57 um wide meets a strap pair at 5.4 um pitch about 16% of
the time, but 69% of r4's and r5's last-round edges and 11 of r7's 12
held one. Each M5 strap stands on a via stack down to the M2 rails at
every row, and the landing pads take the M2 and M4 tracks beside it.

2 Runs
======

Each run was built from the synthesized netlist of r4 through the GDS
with four threads, with the settings on the make command line, and
each changed one thing against the run it names. Timing is the ECO
stage's own, after its repair (SS setup, FF hold).

=====  =========================================  =============  =============  ========  ========
Run    Change                                     First round    Last round     Setup     Hold
                                                  north / south  north / south  (ps)      (ps)
=====  =========================================  =============  =============  ========  ========
r4     reference (commit fba3d20)                 113 / 525      21 / 49        +10.5     +13.2
r5     r4, placer swells cells to a 90% route     82 / 227       12 / 27        +0.1      +5.3
       fill
r6     r4, two density screens of 50% over the    55 / 196       4 / 12         +1.9      +12.0
       seam
r7     r5 and r6 together                         55 / 117       5 / 7          +7.8      +11.4
r8     r7, M5 straps at 10.8 um                   43 / 76        0 / 2          +1.9      +2.1
r9     r5, M5 straps at 10.8 um, no screens       40 / 156       2 / 14         +3.8      +13.2
r10    r8, a third screen beside engine 1's       23 / 48        1 / 4          +4.4      +13.4
       forward recursion
r11    r10, a fourth screen in front of the       28 / 30        0 / 0          +1.6      +13.9
       east channel
=====  =========================================  =============  =============  ========  ========

A first try of r6 stopped in legalization, because taps stood under
the screens and the legalizer counted them as blocked. The screens
are now removed right after global placement, which they serve alone.

3 Decision
==========

The settings of r11 were committed in b800ff3: M5 straps at 10.8 um,
four density screens at 50% (boxes in the implementation document,
section 9.2) and a route-fill target of 90%. The north band was clear
from r8 on. The south band's last edges moved from the seam to the
boxes beside engine 1's forward recursion and in front of the east
channel, which r10 and r11 screened. No layer adjustment and no band
was changed. The router ended with 0 violations in every run.

.. figure:: images/overflow_r11_first.png
   :width: 70%

   Figure 2. Run r11 with the overflow edges of the first global-route
   round. The last round has none.

Setup in r11 is thin: the ECO stage found -3.1 ps after routing and
repaired it to +1.6 ps. Runs r10 and r11 differ in one screen, and
r10's last edges lay elsewhere (x 125 um, at the stack memories of
engine 1), so the result varies with the placement. Sign-off runs of
the drop, timing and electrical checks on r8 and r11 were lost when
the disk filled, and section 4 gives the drop of this grid.

4 Scan fix and runs r12 to r19
==============================

Run r12 built commit b800ff3 from a clean clone on eight threads, and
its final DEF was byte-identical to that of r11, built on four. Its
release build then stopped in the project's scan check, because chain
10 ended on the first stage of the configuration request's
synchronizer:

.. code-block:: text

   trace_chains: FAIL chain 10 ends on a synchronizer's first stage,
   u_control.u_core_status.u_cfg_req_sync.meta_stage$_DFF_P_:
   D from u_control.u_apb_regs.cfg_req$_DFFE_PP_ on pclk

The stitch judged a flop a synchronizer only where another clock's
register drove its D directly, and here an inverter stands between
them, since the scan flops have only QN. The stitch now traces D back
through buffers and inverters (commit 2e13cc9). The new chain order
changes everything after global placement, and the overflow of r11's
settings came back as 3 tracks in the south band (r13). The runs that
followed are listed in the following table, on the same terms as
section 2.

=====  =========================================  =============  =============  ========  ========
Run    Change                                     First round    Last round     Setup     Hold
                                                  north / south  north / south  (ps)      (ps)
=====  =========================================  =============  =============  ========  ========
r13    r11 with the scan fix                      29 / 38        0 / 3          +5.0      +11.9
r14    r13, route-fill target 0.85                16 / 30        0 / 1          +3.8      +12.2
r15    r13, route-fill target 0.8                 17 / 37        0 / 1          +5.1      +13.5
r16    r13, screens at 40%                        12 / 48        5 / 3          +5.8      +9.4
r17    r14, a fifth screen over the M5 column at  20 / 46        1 / 6          not read  not read
       x = 131 um
r18    r13, the same fifth screen                 32 / 65        1 / 4          not read  not read
r19    r15, M5 straps at 5.4 um again             35 / 33        2 / 0          +0.2      +13.9
=====  =========================================  =============  =============  ========  ========

The last edge of r14 and r15 lies on the via-stack column of the M5
strap at x = 131 um, one track over a capacity of 18 (y = 107 to
109 um). Screening that column moved the overflow to the corners of
engine 1's stack memories and to other columns (r17, r18), where the
capacity of a gcell edge falls to 6. The residue varies from run to run
by a few tracks, so each of these settings is about as good as the
others. The settings of r15 were committed in 4150443, and the one
track stays in the pending list.

The drop of the grid with M5 straps at 10.8 um was measured on r13
with the sign-off's drop check (``--only ir``): 2.38% on VDD and 2.35%
on VSS, against 3% allowed and 1.09% and 1.21% for r4's grid. The
thinner grid spends about half of the margin. The drop, DRC, LVS,
timing and all other checks of the committed layout are those of the
whole sign-off in the run table.
