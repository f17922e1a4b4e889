.. ====================================================================
.. s8_eco.rst  Sign-off of release 1.3, metal-only ECO on release 1.2.1
.. ====================================================================

=====================================================================
Release 1.3: metal-only ECO on release 1.2.1, core reset in STATUS
=====================================================================

1 Runs
======

Release 1.3 makes ``STATUS`` bit 3 (core in reset) readable by a
metal-only change of release 1.2.1's routed layout. RTL, flow scripts
and sign-off configuration of release 1.2.1 are unchanged, so
``make final`` builds release 1.2.1's database again and
``signoff/cpmd.toml`` signs it off. The RTL and bench changes stand as
patches in ``eco/``, and the ECO is signed off by
``signoff/cpmd_eco.toml``. The method, the checks and the trial runs
m1 to m5 are given in the implementation document, section 15. The
runs of the release are listed in the following table.

=====  =======  ================================================================
Run    Commit   Content
=====  =======  ================================================================
s8     8259c75  ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record THREADS=8``
                from a clean clone, empty build and home folders: base
                layout, base sign-off, ECO chain and ECO sign-off
s8r    8259c75  ``signoff run signoff/cpmd.toml --release -j 4`` on s8's
                build, started when s8's base sign-off ended
s8er   ecd2167  ``signoff run signoff/cpmd_eco.toml --release -j 6`` on s8's
                build, after ``runs/signoff.csv`` from s8 was committed
w9     ecd2167  ``make power_slow_decoder_eco SIGNOFF_JOBS=2`` on s8's build,
                beside s8er
=====  =======  ================================================================

2 Base
======

The make took 14,922 s in all, with run s8r beside it from the end of
the base's sign-off on. It built the base from the RTL in 14 minutes, and its final DEF
is release 1.2.1's byte for byte (SHA-256 beginning ``70b3302065c1``,
as in run s7). The base's own checks printed the lines of run s7, and
its sign-off printed the verdict below. The recorded figures were
those of s7, so ``runs/signoff.csv`` did not change.

.. code-block:: text

   SIGNOFF PASS cpmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are those of s7 (``runs/s7_signoff.rst``): setup +6.1 ps
(``dec_rx_data[32]``, ``func``, SS), hold +7.1 ps (``dec_rx_data[2]``,
``func``, FF), IR drop 2.52%, power 190.6 mW, 160,252 placed cells.

3 ECO chain
===========

After the base's sign-off the make applied the patches to a copy in
``build/cpmd/status``, synthesized the patched RTL with the same
synthesis script (143,277 cells with the macros against 142,374 of the
base, SLVT 24.0%), ran the two patched ``STATUS`` runs, the ECO, its
views and its own checks. They printed these lines, among others:

.. code-block:: text

   PASS status_sim_core_reset: build/cpmd/status/src/rtl, exit 0 after 2 s
       INFO cycle 33479: STATUS bit 3 read 29 times, 13 of them 1, 3 at an edge that allows either
   PASS status_sim_apb_reset: build/cpmd/status/src/rtl, exit 0 after 2 s
   metal_eco: group c7r0, 22.8 um from the read logic at (253.8, 3.7)
   eco_net_bound: 8 nets in the connection list, goal nets_rerouted max 8
   check_metal_eco: PASS
   check_floorplan: ok   spare_cells    spare cells fixed, RVT, inputs tied and outputs open but 7 listed pins
   check_floorplan: PASS
   check_pins: PASS build/cpmd/metal_eco/cpmd.def: 289 signal pins as planned, 2 supply pins left out
   eco_equiv: exit 0 after 123 s
   SCAN PASS: 16 chains, 2042 shift cycles
   CAPTURE PASS: 50 gates, 100 captures, 101 shift phases of 1843 cycles
   reset_rtl: exit 0 after 0 s
   reset_netlist: exit 0 after 1 s
   check_pins: PASS build/cpmd/metal_eco/views/cpmd.lef: 289 signal pins as planned, 2 supply pins left out

The router of the held-wiring step left no violation (an empty
violation report), and the wiring check of the spliced DEF found no
fault.

3.1 Connections and spare cells
-------------------------------

The script chose spare group ``c7r0``, the group nearest the read
logic (22.8 um) that still had its ``nor0`` and ``ao0`` tied off, and
used two of its 15 cells: ``spare_c7r0_nor0`` (a NOR2) as the
``STATUS`` decode and ``spare_c7r0_ao0`` (an AO21) to join the term to
bit 3 of the read data. It printed the connection list of the
following table, the same as in runs m2 to m4.

=========  =====================  ====  ========================
Action     Cell                   Pin   Net
=========  =====================  ====  ========================
cut        ``_171263_`` (mux)     A1    ``_046398_``
join       ``_171263_`` (mux)     A1    ``eco_read_data_3``
cut        ``spare_c7r0_nor0``    A     ``spare_c7r0_tie0_net``
join       ``spare_c7r0_nor0``    A     ``_046299_``
cut        ``spare_c7r0_nor0``    B     ``spare_c7r0_tie1_net``
join       ``spare_c7r0_nor0``    B     ``_046304_``
cut        ``spare_c7r0_ao0``     A1    ``spare_c7r0_tie1_net``
join       ``spare_c7r0_ao0``     A1    ``eco_status_select``
cut        ``spare_c7r0_ao0``     A2    ``spare_c7r0_tie1_net``
join       ``spare_c7r0_ao0``     A2    ``_026097_``
cut        ``spare_c7r0_ao0``     B     ``spare_c7r0_tie1_net``
join       ``spare_c7r0_ao0``     B     ``_046398_``
join       ``spare_c7r0_nor0``    Y     ``eco_status_select``
join       ``spare_c7r0_ao0``     Y     ``eco_read_data_3``
=========  =====================  ====  ========================

``_046299_`` and ``_046304_`` are the two decode nets that are both low
at the ``STATUS`` index alone, ``_026097_`` is the ``QN`` net of the
hold stage of ``u_alive_sync`` (the inverted core-alive bit), and
``_046398_`` is bit 3 of the old read data. The other 46 groups and the
other 13 cells of ``c7r0`` are untouched.

3.2 Nets rerouted and masks changed
-----------------------------------

Eight nets changed: the two new nets ``eco_status_select`` and
``eco_read_data_3``, the four base nets ``_026097_``, ``_046299_``,
``_046304_`` and ``_046398_``, and the tie nets ``spare_c7r0_tie0_net``
and ``spare_c7r0_tie1_net``. ``make check_metal_eco`` counted the
shapes of these nets by layer, as given in the following table
(added/removed).

==================  ================  ===========================================
Layer               Shapes            Note
==================  ================  ===========================================
M1                  +7/-5             V1 landings on the 7 joined spare pins and
                                      5 cut tie-offs; 0 changes elsewhere
M2, M3, M4, M5      +22/-14, +20/-2,
                    +35/-3, +21/-0
V1, V2, V3, V4      +7/-5, +5/-0,
                    +7/-1, +14/-0
M6 to M9, V5 to V8  no change
==================  ================  ===========================================

Cells added, removed, resized and moved were 0, and special nets,
pins and blockages were unchanged.

The sign-off's frozen check compared the ECO's DEF with the base's
final DEF (``build/cpmd/final/cpmd.def``) and passed 15 of 15 items,
each with 0 changes: ports, pins, pin order, outline, placement, base
layers, clock tree, and the layers M6, M7, M8, M9, V5, V6, V7 and V8.
It listed no exception. Its figures, judged by the goals of
``signoff/cpmd_eco.toml``, are given in the following table.

==================  ======  ========================================
Figure              s8      Goal
==================  ======  ========================================
``cells_added``     0       at most 0
``cells_removed``   0       at most 0
``cells_resized``   0       at most 0
``cells_moved``     0       at most 0
``nets_rerouted``   8       at most 8, the nets of the connection list
==================  ======  ========================================

4 ECO sign-off
==============

The ECO's sign-off (``signoff/cpmd_eco.toml``) read the patched RTL
and bench, the patched synthesis as its equivalence reference and the
ECO's DEF, GDS, netlist and SPEF. It printed these lines:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         1 of 1 items passed, 1 s
   PASS  size         2 of 2 items passed, 96 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 186 s
   PASS  bench        16 of 16 items passed, 274 s
   PASS  design       14 of 14 items passed, 312 s
   PASS  placement    4 of 4 items passed, 522 s
   PASS  crossings    8 of 8 items passed, 544 s
   PASS  equiv        6 of 6 items passed, 695 s
   PASS  coverage     3 of 3 items passed, 696 s
   PASS  frozen       15 of 15 items passed, 934 s
   PASS  lvs          7 of 7 items passed, 2029 s
   PASS  grid         7 of 7 items passed, 2314 s
   PASS  gatesim      24 of 24 items passed, 2865 s
   PASS  power        4 of 4 items passed, 3433 s
   PASS  rtl          7 of 7 items passed, 3640 s
   PASS  electrical   13 of 13 items passed, 3862 s
   PASS  parasitics   3 of 3 items passed, 3867 s
   PASS  slack        36 of 36 items passed, 3880 s
   PASS  corners      11 of 11 items passed, 3882 s
   PASS  macros       15 of 15 items passed, 3914 s
   PASS  drc          3 of 3 items passed, 5019 s
   PASS  mutants      2 of 2 items passed, 5110 s
   PASS  exceptions   3 of 3 items passed, 5642 s
   PASS  constrained  19 of 19 items passed, 5643 s
   PASS  clocks       16 of 16 items passed, 5644 s
   PASS  sdc          21 of 21 items passed, 5644 s
   PASS  ir           2 of 2 items passed, 5876 s
   PASS  routing      6 of 6 items passed, 6875 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpmd_eco: 30 passed; not applicable: antenna, levels, faults, record

The bench ran its 16 runs on the patched RTL, among them the
``core_reset`` and ``apb_reset`` runs that check bit 3. The mutant
check drew its mutants from the patched RTL and reported the survivors
of the base (11 and 16 of the first draw, 92, 93, 98, 100 and 106 of
the second), so 28 of 30 and 15 of 20 were caught. The DRC deck ran on
149 of the die's 744 windows, as in the base's runs. The RTL check
rests on 20,000 random cycles for 3,422 of its 86,290 compare points,
as the base's does.

The main figures of the base and of the ECO are compared in the
following table, from the two sign-offs of s8.

==================================  ==============  ==============
Figure                              Base (1.2.1)    ECO (1.3)
==================================  ==============  ==============
setup slack, worst                  +6.1 ps         +6.7 ps
hold slack, worst                   +7.1 ps         +7.1 ps
clock arrival ``core_clk``, SS/FF   348.2/215.8 ps  348.2/215.8 ps
clock arrival ``pclk``, SS/FF       86.7/53.4 ps    86.7/53.4 ps
port skew ``core_clk``              7.9 ps          7.9 ps
clock slew                          40.1 ps         40.1 ps
static IR drop, worst rail          2.52%           2.52%
power at TT, workload               190.59 mW       190.59 mW
synthesized cells                   142,374         143,261
placed cells                        160,252         160,252
cell area                           23,827 um2      23,827 um2
wire length                         1,198,797 um    1,198,908 um
vias                                1,467,711       1,467,738
coverage, lines and branches        99.5%, 98.7%    99.5%, 98.7%
mutants                             28/30, 15/20    28/30, 15/20
==================================  ==============  ==============

The synthesized count of the ECO is that of the patched RTL's own
synthesis, the equivalence reference, which differs from the base's
netlist throughout (143,261 against 142,374 cells); the ECO's layout
holds the base's 160,252 cells.

5 Worst paths
=============

The worst path of each kind in the two sign-offs of s8 is given in
the following table, from the slack check's items. Slack is in ps.

=======================  ========  ========  ===================================================
Check                    Base      ECO       Path (the same in both)
=======================  ========  ========  ===================================================
setup, func, SS          +6.1      +6.7      ``dec_rx_data[32]`` to
                                             ``u_exchange.u_rx_link.port_data[32]``
setup, func, FF          +125.0    +125.0    the same
hold, func, SS           +33.5     +33.5     ``g_engine[1].u_engine.u_frontend.rotated[10]`` to
                                             ``u_branch_forward.side_pipe[0][10]``
hold, func, FF           +7.1      +7.1      ``dec_rx_data[2]`` to
                                             ``u_exchange.u_rx_link.port_data[2]``
output setup, func, SS   +77.0     +76.4     ``u_exchange.u_tx_link.dec_tx_data[17]`` to
                                             ``dec_tx_data[17]``
output hold, func, SS    +104.3    +103.7    ``u_exchange.u_tx_link.dec_tx_chan[0]`` to
                                             ``dec_tx_chan[0]``
output hold, func, FF    +50.0     +50.0     ``side_pipe[2][90]`` of engine 1 to
                                             ``scan_out[5]``
setup, shift, SS         +5,222.4  +5,221.9  ``apb_paddr[9]`` to ``u_control.u_apb_regs.irq``
output setup, shift, SS  +5,760.9  +5,760.8  ``u_control.u_apb_regs.apb_prdata[8]`` to
                                             ``apb_prdata[8]``
=======================  ========  ========  ===================================================

No worst path moved to the new logic. The changes of up to 0.6 ps
match the coupling of the new M2 to M5 wiring onto nearby nets,
clock tree nets among them (implementation document, 15.7). The paths
were not read one by one to find which net moved each. The path
through the new cells into ``apb_prdata[3]`` has more than 5 ns of
setup slack at SS (implementation document, 15.6).

6 Release bars
==============

Run s8r (``signoff run signoff/cpmd.toml --release -j 4``) ran on
s8's build at commit 8259c75, whose ``runs/signoff.csv`` already held
the base's figures that s8 wrote again unchanged. It started when the
base's sign-off of s8 ended and ran beside the ECO chain and the ECO's
sign-off, and took 8,308 s. It printed the check lines of s8's base
sign-off, except that the record check compared the figures:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 8279 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpmd: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO's release-bar run s8er (``signoff run signoff/cpmd_eco.toml
--release -j 6``) ran on s8's build at commit ecd2167, after the ECO's
figures from s8 were committed to ``runs/signoff.csv``, with run w9
beside it, and took 6,160 s. It printed the check lines of s8's ECO
sign-off, frozen 15 of 15 among them, except that the record check now
compared the figures:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 6124 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpmd_eco: 31 passed; not applicable: antenna, levels, faults

Run w9 (``make power_slow_decoder_eco SIGNOFF_JOBS=2``) printed these
lines. The ECO's power on the ``slow_decoder`` run is 110.9 mW, as the
base's in run w8, against the 155 mW limit.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1376 s
   figures: power_mw=110.86

7 Open items
============

No item is on ``signoff/pending`` for either configuration. The
following weaknesses stay listed.

- The ECO's own equivalence (``make eco_equiv``) proved the ECO's
  netlist equal to the patched RTL (exit 0 after 123 s in s8), but on
  the bad inputs it was tried with it ended undecided (exit 2), not
  with a disproof (implementation document, 15).
- The ECO's Liberty models differ from the base's beyond the paths
  through the new cells, by up to 0.6 ps, through the coupling of the
  new wiring (implementation document, 15.7).
- The patched synthesis, the ECO's equivalence reference, has 143,261
  cells against the base's 142,374 and differs from the base's netlist
  throughout, so the equivalence of the ECO rests on the RTL and not on
  a netlist-to-netlist match.
- The mean ``core_clk`` arrival at FF is within its limit by 0.2 ps
  (tree report, 211.8 against 212 ps), in the base and so in the ECO.
- Runs s8r and s8's ECO part ran side by side on the machine's 47 GB,
  and the memory in use reached 45 GB at one point. Both ended with
  SIGNOFF PASS; a later pair of whole runs should not run side by side.
