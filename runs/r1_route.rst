.. ====================================================================
.. r1_route.rst  First full-size route to GDS and its sign-off
.. ====================================================================

=================================================
Runs r1, s1 and r2: first route to GDS of cpmd
=================================================

1 Runs
======

Run r1 took the committed flow of commit 7fbd2b2 from an empty build
folder to GDS with ``make final`` on eight threads: synthesis,
floorplan, power grid, scan swap and stitching, placement, the clock
tree with the memories on the register tree, global and detailed
routing, fill, the final report, the ECO stage and the GDS stream. It
took 12 minutes. ``make timing_eco`` then timed the block one mode and
corner a session with its extraction, and ``make check`` held the
final DEF to the floorplan, scan and Vt targets.

Run s1 was the whole sign-off on r1 (``signoff run signoff/cpmd.toml
-j 3``). It was stopped after 90 minutes in its DRC, which had checked
19 of its 149 windows, so it gave no verdict. Every check that had
ended by then is listed in section 3.

Run r2 is r1 with the fixes of section 4 (flow of commit f4a0ca3),
built the same way.

2 Results
=========

The main figures of r1 are given in the following table. Run r2 gave
the same figures to the last digit, since its fixes touch no cell
placement or timing.

=================================  ===================================
Figure                             r1 and r2
=================================  ===================================
synthesized cells                  141,920
placed cells                       157,947, and 7,254 taps and fill
cell area                          23,647 um2 without taps
core                               298.0 x 235.2 um, width/height 1.27
utilization                        56% at the floorplan, 69.4% final
SLVT share                         17.5% of cells
hold buffers                       4,502 after the tree, 1,837 at
                                   global route
clock gates                        5
setup WNS, func, SS                +2.5 ps (TNS 0)
setup WNS, func, TT                +87.0 ps
setup WNS, func, FF                +124.9 ps
hold WNS, func, SS / FF            +32.4 ps / +7.4 ps
shift mode, SS / FF                setup met by over 5 ns, hold as
                                   func
clock slew at registers            53.1 ps SS, 38.2 ps TT, 31.2 ps FF
port register spread               5.9 ps SS, 9.7 ps FF (limit 37 ps)
global-route overflow, last round  21 edges north band, 58 south,
                                   0 elsewhere
detailed-route violations          0 (10,297 in the first iteration)
ECO                                nothing to repair
floorplan and Vt checks            pass
=================================  ===================================

The first global-route round had 136 edges over in the north band and
395 in the south band, almost all horizontal. The repair rounds left
79, and the detailed router cleared them in its fifth iteration.

3 Sign-off run s1
=================

The checks that ended in s1 are listed in the following table.

==============  ========  =================================================
Check           Result    Reading
==============  ========  =================================================
lock, design    pass
size            pass
bench           pass      16 items
coverage        pass
placement       pass
lvs             pass      metal and vias traced to every pin
grid            pass
antenna         pass      the kit has no antenna rules
power           pass      estimate, the memories' power is their 2 mW
electrical      pass
parasitics      pass
slack           pass      36 items, memory paths are estimates (typical
                          views)
corners         pass
macros          pass
structure       fail      31 unread inputs; ``scan_out[0]`` with two
                          drivers
crossings       fail      123 crossings with no entry
equiv           fail      next state of
                          ``u_exchange.g_lane[0].u_lane.extrinsic_symbol[9]``
                          differs from the synthesized netlist
==============  ========  =================================================

The run also failed each check under which ``signoff/pending`` still
held a row from before routing, because nothing failed under it.

4 Diagnosis and fix
===================

The register that equivalence flagged holds a constant 0. In the
synthesized netlist its D input shares one tie cell with the scan
outputs, which the RTL ties low. Stitching moved each ``scan_out`` port
to the chain's new port buffer, but the old tie net kept the name
``scan_out[0]``, and a reader of the DEF joins a net of that name to
the port. The sign-off then saw the port with two drivers and the
register's D on a port that it does not compare. The stitching now
renames the old net before it drops its dangling part.

The unread inputs are the byte offset ``apb_paddr[1:0]``,
``apb_penable``, ``apb_pwdata[31:5]`` and the reserved descriptor bit
``smp_desc[31]``. The interface states each of them, and each is
listed under ``[[allow]]`` with its reason. The crossings are the two
handshakes between the APB registers and the core, with their held
data, and are listed as synchronizers and qualified data.

The CI gate, run on r1's ``5_route.odb``, found 1,112 cells with their
supply pins on no net: scan-enable tree and scan port buffers and the
memory clock chains, all added by the project's hooks. The final
report connects them, so ``6_final.odb`` passed. The hooks now connect
their own cells.

5 Not checked
=============

DRC, IR drop, the gate-level runs, the proof against the RTL, routing,
clocks and the constraint checks of s1 did not end. They are left to
the whole sign-off of r2.
