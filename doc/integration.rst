.. ====================================================================
.. integration.rst  Hand-off views and integration rules of cpmd
.. ====================================================================

=================================
Tomelloso-CPMD integration notes
=================================

Tomelloso-CPMD (``cpmd``) is the iterative multi-h CPM detector of the
ground receiver, hardened flat in ASAP7 as one block at 1.35 GHz at
the slow corner (SS, 0.63 V, 100 C). The chip places it as a hard
macro from its LEF abstract and GDS, times it from its Liberty models
or flat from its netlist and parasitics, and supplies it over its M9
straps. The block's sign-off status is kept in the README.

1 Key figures
=============

Every figure that a new layout can change is given in this section,
and the later sections refer to it. Each figure names the run that
made it. The runs are listed in the Tomelloso-CPMD run table. Run s10
is the whole sign-off of release 1.4, whose ``make signoff`` built the
layout from a clean checkout, and the views of s10 are the views that
``make views`` wrote in that build, which the sign-off held equal to
the committed ones.

====================================  ======================================  ============
Figure                                Value                                   Run
====================================  ======================================  ============
outline                               300.133 x 237.559 um (71,299 um2)       views of s10
signal pins                           289, of which 120 south on M3, 100      views of s10
                                      east on M4 and 69 west on M4
pin shapes                            0.018 x 0.037 um on M3, 0.084 x 0.024   views of s10
                                      um on M4, each touching the edge
supply pins                           28 VDD and 28 VSS straps on M9,         views of s10
                                      1.6 um wide, from y = 1.071 to
                                      236.259 um
first VSS strap                       x = 2.28 to 3.88 um                     views of s10
first VDD strap                       x = 5.48 to 7.08 um                     views of s10
last VDD strap                        x = 297.08 to 298.68 um                 views of s10
mean clock arrival, ``core_clk``      328.0 ps at SS, 201.3 ps at FF          views of s10
mean clock arrival, ``pclk``          90.6 ps at SS, 55.9 ps at FF            views of s10
reference register, ``core_clk``      ``g_engine[1].u_engine.u_acs_forward.   views of s10
                                      best_1[2][1][1]$_DFF_P_``
reference register, ``pclk``          ``u_control.u_apb_regs.                 views of s10
                                      need$_DFFE_PP_``
setup slack, worst mode and corner    +2.6 ps (``func`` at SS)                s10
hold slack, worst mode and corner     +8.3 ps (``func`` at FF)                s10
static IR drop, worst rail            2.10% of 0.7 V (14.7 mV)                s10
share of the 3% drop limit            70%                                     s10
power at TT, sustained workload       191.3 mW, with 2 mW for each memory     s10
power at TT, ``slow_decoder`` run     111.2 mW, with 2 mW for each memory     w10
scan chain lengths                    1,841 or 1,842 flops on each            s10
                                      ``core_clk`` chain, 168 on ``pclk``
model against flat, largest gap       0.8 ps                                  views of s10
====================================  ======================================  ============

The pins lie in the groups given in the following table, each with the
span of its pin centres along its edge. The pin placer of release 1.1
ordered the pins of an edge by their logic, so groups of one edge can
interleave, and later releases keep its places (2.1). The LEF gives
every pin's shape.

=========  =====  ===========================================  =====  ===================
Edge       Layer  Ports                                        Pins   Span (um)
=========  =====  ===========================================  =====  ===================
west       M4     ``smp_desc``, ``smp_chan``                   34     y = 88.1 to 113.6
west       M4     ``smp_data``, ``smp_valid``, ``smp_ready``,  35     y = 106.7 to 128.4
                  ``smp_first``
east       M4     ``dec_tx_*``, ``dec_rx_credit``              52     y = 99.1 to 108.6
east       M4     ``dec_tx_credit``, ``dec_stop_*``,           7      y = 105.3 to 113.6
                  ``dec_rx_valid``, ``dec_rx_slot``,
                  ``dec_peer_up``, ``dec_link_up``
east       M4     ``dec_rx_data``                              41     y = 129.6 to 137.3
south      M3     ``core_clk``                                 1      x = 219.0
south      M3     ``apb_paddr``, ``apb_pwdata``,               45     x = 219.1 to 259.2
                  ``apb_penable``
south      M3     ``scan_out``                                 16     x = 230.4 to 231.9
south      M3     ``scan_en``, ``scan_in``, ``test_mode``,     19     x = 219.1 to 260.8
                  ``core_rst_n``
south      M3     ``presetn``                                  1      x = 255.6
south      M3     ``apb_prdata``, ``apb_psel``,                37     x = 255.0 to 262.8
                  ``apb_pready``, ``apb_pslverr``,
                  ``apb_pwrite``, ``irq``
south      M3     ``pclk``                                     1      x = 259.2
=========  =====  ===========================================  =====  ===================

Each Liberty model was read back by a parent and its port timing
compared with the flat block's own at the same corner, as section 9.2
describes. The following table gives the result.

=================  ============  =========================  =======  ========  ====  =======  ========  ====
Port               Clock         Figure                     SS flat  SS model  Diff  FF flat  FF model  Diff
=================  ============  =========================  =======  ========  ====  =======  ========  ====
``smp_valid``      ``core_clk``  setup                      -65.2    -65.2     +0.0  -81.1    -81.1     +0.0
``smp_valid``      ``core_clk``  hold                       172.1    172.1     +0.0  134.8    134.8     +0.0
``smp_ready``      ``core_clk``  clock to output, latest    590.2    591.0     +0.8  323.7    324.1     +0.4
``smp_ready``      ``core_clk``  clock to output, earliest  489.1    488.8     -0.3  278.9    278.7     -0.2
``dec_rx_valid``   ``core_clk``  setup                      -115.4   -115.4    +0.0  -98.5    -98.5     +0.0
``dec_rx_valid``   ``core_clk``  hold                       210.0    210.0     +0.0  154.8    154.8     +0.0
``dec_tx_valid``   ``core_clk``  clock to output, latest    492.4    492.8     +0.4  284.2    284.5     +0.3
``dec_tx_valid``   ``core_clk``  clock to output, earliest  416.7    416.5     -0.2  245.2    245.1     -0.1
``apb_psel``       ``pclk``      setup                      440.7    440.7     +0.0  203.7    203.7     +0.0
``apb_psel``       ``pclk``      hold                       -35.5    -35.5     +0.0  -3.6     -3.6      +0.0
``apb_prdata[0]``  ``pclk``      clock to output, latest    261.0    261.2     +0.2  135.1    135.2     +0.1
``apb_prdata[0]``  ``pclk``      clock to output, earliest  216.7    216.7     +0.0  116.0    116.0     +0.0
``irq``            ``pclk``      clock to output, latest    291.0    291.2     +0.2  147.1    147.2     +0.1
``irq``            ``pclk``      clock to output, earliest  241.3    241.3     +0.0  127.5    127.5     +0.0
=================  ============  =========================  =======  ========  ====  =======  ========  ====

Times are in ps and count from the clock edge at the block's clock
pin, with the parent's 5% derates on the model's arcs.

2 Outline, pins and layers
==========================

The block is a rectangle with its origin at the lower left corner. The
sample ports are on the west edge, the decoder link ports on the east
edge, and the APB, interrupt, clock, reset and scan ports on the south
edge, as section 1 lists them. Every pin is a small shape on the
block's edge, M3 on the south edge and M4 on the east and west edges.
The chip routes to them from outside the outline.

Signals inside the block route on M1 to M7. M8 and M9 carry the
block's power mesh and nothing else, and are held for power over the
whole block. The LEF abstract obstructs every layer from M1 to M9, and
the threshold-voltage layers, over the whole outline, so the chip
routes no wire across the block. The supply pins on M9 lie inside the
M9 obstruction. A chip tool must read them as pins of the block, which
is the usual reading of such an abstract.

2.1 Fixed pins
--------------

From release 1.2 on, the block keeps the signal pins of release 1.1,
so a chip that routes to the 1.1 abstract needs no change at the
block's edge. Each signal pin is placed from a committed pin plan,
which was taken from the final layout of release 1.1 and gives the
edge, layer, centre and shape of every signal pin. The pin placer no
longer runs. Before sign-off the pin check holds the final DEF, the
LEF abstract of the build and the committed one to the plan, and
fails on a missing, extra or moved pin. The pins can therefore change
only with a new plan. The supply pins are not in the plan and follow
the power grid (3.1).

3 Supply
========

3.1 Pins and grid
-----------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins
are the vertical M9 straps of the block's mesh, which run the height
of the core. The straps of both nets alternate at a pitch of 10.8 um,
with 1.6 um between a VSS strap and the next VDD strap, so that one
strap of each net stands in every 10.8 um. Section 1 gives their
positions. The mesh is laid out by the flow's grid settings as listed
in the following table.

=====  ===========  ==========  ==========  ============  ============
Layer  Direction    Width (um)  Pitch (um)  Offset (um)   Role
=====  ===========  ==========  ==========  ============  ============
M1     horizontal   0.018       0.54        0             rails
M2     horizontal   0.018       0.54        0             rails
M5     vertical     0.12        10.8        0.300         straps
M6     horizontal   0.288       5.4         0.513         straps
M7     vertical     0.544       10.8        2.0           straps
M8     horizontal   1.6         10.8        2.0           mesh
M9     vertical     1.6         10.8        2.0           mesh, pins
=====  ===========  ==========  ==========  ============  ============

The offsets are those of the grid settings, and section 1 gives the
resulting pin positions in the block's own coordinates. The memories'
supply pins are M4 bars, joined by the M5 straps that run over them.

The chip's grid meets the block from above. Horizontal straps of the
chip on the kit's Pad layer cross the block's M9 straps and join them
with V9 vias, at least one crossing on every strap of each net. A chip
grid that stays on M9 must continue the block's straps at the same
positions, because the rest of M9 is obstructed. The drop of section
3.2 was computed with each net fed over the whole of its 28 M9 pin
shapes, so the chip should feed every strap at several points along
its height.

3.2 Drop
--------

The sign-off limits the static drop on each rail to 3% of the supply
at TT on the sustained workload. The block alone takes the share of
that limit given in section 1, fed over its M9 pins. The chip's own
drop down to those pins adds to it, and the two together must stay
within the chip's limit. The drop rests on the memories' estimated
power (section 7).

4 Clocks and port timing
========================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other, as listed in the
following table. Each enters at its port and is buffered by the
block's own clock tree, whose insertion delay lies inside the block.

============  ==========  ===========  ======================================
Clock         ``func``    ``shift``    Domain
============  ==========  ===========  ======================================
``core_clk``  741 ps      10 ns        sample writer, engines, decoder links
``pclk``      10 ns, at   10 ns        APB registers, interrupt
              most 11 ns
============  ==========  ===========  ======================================

The ``pclk`` period must not exceed 11 ns with ``core_clk`` at 741 ps,
since the status crossing after a core reset holds only while two
``pclk`` periods are shorter than 33 ``core_clk`` periods (the
specification, 2). ``pclk`` may be faster than ``core_clk``, but the
block is timed at 10 ns only.

Both clocks carry 22 ps of setup and 8 ps of hold uncertainty, and the
block was closed with 5% early and late derates on cells and nets and
10% on the memories. The chip drives each clock port with a
``BUFx8_ASAP7_75t_R`` or a stronger driver.

4.2 Port budgets
----------------

Every synchronous port is registered at its edge. The budgets of the
ports, the external delays that the chip may spend, are given in the
following table. The minimum external delay of every port is 0, so
that each port keeps its hold check.

====================  ============  ================  ===================
Ports                 Clock         ``func``          ``shift``
====================  ============  ================  ===================
``smp_*``             ``core_clk``  296 ps in, out    296 ps in, out
``dec_*``             ``core_clk``  482 ps in, out    482 ps in, out
``apb_*``             ``pclk``      4 ns in, out      4 ns in, out
``irq``               ``pclk``      4 ns out          4 ns out
``scan_in[14:0]``,    ``core_clk``  222.3 ps          3 ns
``scan_out[14:0]``
``scan_in[15]``,      ``pclk``      3 ns              3 ns
``scan_out[15]``
====================  ============  ================  ===================

A budget counts from the mean clock arrival at the block's registers,
not from the clock edge at the pin. The block's constraints give each
port delay a reference register whose clock arrival is nearest that
mean at both SS and FF, so that the budget follows the block's clock
tree. Section 1 gives the mean arrivals and the reference registers.
A chip that holds the budgets must therefore deliver ``core_clk`` to
the block's pin about one mean arrival ahead of the clock at the
neighbours' registers, and ``pclk`` alike. Timed with the Liberty
models, whose arcs count from the pin, such a chip then sees the port
paths as the budgets assume, within the spread of the block's
registers around the mean.

The chip drives every other input with a ``BUFx4_ASAP7_75t_R`` or a
stronger driver and loads every output with at most 10 fF, as the
budgets assume.

4.3 Resets and crossings
------------------------

``core_rst_n`` and ``presetn`` are asynchronous and active low. Each
enters a two-stage synchronizer in its own domain, so the chip may
assert and release them at any time. Their paths inside the block are
bounded to one core period (741 ps in ``func``) and carry no hold
check. The handshakes between ``core_clk`` and ``pclk`` lie inside the
block and need nothing from the chip.

5 Resets at the ports
=====================

A reset of one domain alone never resets the other. Only control
registers have a reset, and the port output flops are cleared in the
first cycle after the synchronizer and stay low until the rest of the
domain has left reset. The behaviour at the ports is
given in the following table.

==============================  ==============================================
Event                           Ports
==============================  ==============================================
core reset asserted             ``smp_ready``, ``dec_tx_valid``,
                                ``dec_rx_credit`` and ``dec_link_up`` fall at
                                the third ``core_clk`` edge after the port
                                falls. ``dec_tx_data`` and the other beat
                                fields are not reset and count only with
                                ``dec_tx_valid``. The APB ports go on
                                working, and the status registers stop
                                changing.
core reset released             ``smp_ready`` and ``dec_link_up`` stay low
                                until the core has its configuration from
                                the APB side. When the link comes up,
                                ``dec_rx_credit`` pulses once for each of
                                the 8 receive entries.
APB reset asserted              ``apb_pready`` and ``irq`` fall at the third
                                ``pclk`` edge after the port falls, and
                                ``apb_pslverr`` one edge later. No transfer
                                is accepted. ``apb_prdata`` is not reset and
                                keeps its last value. The core ports go on
                                working with the configuration that the core
                                holds.
APB reset released              ``apb_pready`` stays low until the block's
                                reset configuration has been handed to the
                                core and a status snapshot loaded after the
                                reset has arrived, so no transfer completes
                                before that. The first transfer takes at
                                most 11 wait states, or 18 for a
                                ``CONFIG`` write (interface 4.3).
==============================  ==============================================

With ``test_mode`` high, each reset port bypasses its synchronizer and
drives the domain's reset directly.

6 Test
======

The block has full scan with 16 chains, stitched by location. Every
flop is a scan flop except the six reset synchronizer flops. The
chains are listed in the following table.

=========  ============  ===================  ====================
Chains     Clock         Input                Output
=========  ============  ===================  ====================
0 to 14    ``core_clk``  ``scan_in[14:0]``    ``scan_out[14:0]``
15         ``pclk``      ``scan_in[15]``      ``scan_out[15]``
=========  ============  ===================  ====================

Shift runs with ``test_mode`` and ``scan_en`` both high and both clocks
at 10 ns, which the ``shift`` constraints time. ``scan_en`` high holds
every clock gate open, and ``test_mode`` bypasses the reset
synchronizers. In a capture cycle (``test_mode`` high, ``scan_en`` low)
every clock gate follows its enable, so a flop behind a closed gate
keeps its loaded value and a pattern source must model the gates. ``scan_en`` feeds a buffer tree over all scan flops from
its port buffer. In functional use both pins must be held low. The
scan flops have an inverting output, so a chain can invert its data
along the way, and the pattern source must take each chain's polarity
from the netlist.
Section 1 gives the chain lengths. The outputs of the port flops shift
chain data while ``scan_en`` is high, and have no functional value
then.

7 Memories
==========

The block holds 16 SRAM macros of the kit's example memories
(``fakeram_256x128``, ``fakeram7_64x256``, ``fakeram7_128x64``). Their
Liberty views have one typical table, which is used at every corner
with 10% early and late derates, and their GDS cells are empty. The
following figures therefore rest on estimates:

- the timing of every path into and out of a memory at SS and FF, and
  the models' arcs where such a path reaches a port
- the power of the memories, taken as 2 mW each, and so the block's
  power of section 1
- the IR drop of section 3.2, which the memories' current draws
- the block's GDS, in which the memories have no layout

A chip that uses real memories must replace the memory cells in the
GDS, and the block's timing, power and drop must be signed off again
with the real views.

8 Power
=======

The block's power is computed at TT only, from the final netlist with
its parasitics and the activity of a testbench run, with 2 mW for each
memory included. Two loads are given in section 1. The sustained
workload runs back-to-back frames on all four channels at 12
iterations. The ``slow_decoder`` run is a partial load in which the
engines wait for the decoder.

Power is saved by clock gating alone. Each memory's clock is gated by
its own access, each engine, the re-estimator, the exchange unit's
transmit stages and the sample writer's packing registers are gated
while idle or while the decoder link stalls, and synthesis gates groups
of 8 to 32 register bits that share an enable. The block specification
(2.3) lists the gates. The power therefore follows the load more
closely than in release 1.0, and the chip's supply sees larger steps
in current when the engines start and stop.

9 Views
=======

9.1 Files
---------

``make views`` writes the hand-off views from the routed and repaired
database of the flow into ``build/cpmd/views``. The LEF, the two
Liberty models and the two SDC files are also committed under
``views/``, and the sign-off holds the committed copies equal to the
freshly built ones. ``make views_update`` copies the built views over
the committed ones. The committed views carry no date and no absolute
path, so that two builds of one layout give the same files. Every
view, how it is made and what it serves are given in the following
table.

====================  ==========================================  ==========  ==============
File                  Made by                                     Mode        Corner
====================  ==========================================  ==========  ==============
``cpmd.gds``          the flow's stream-out of the final DEF,     all
                      with the kit's cell layouts merged
``cpmd.lef``          ``write_abstract_lef`` on the final         all
                      database, every used layer obstructed
``cpmd.v``            ``write_verilog`` on the final database,    all
                      without fill, tap and decap cells
``cpmd_rcmax.spef``   ``extract_parasitics`` with the kit's       all         max RC
                      extraction rules
``cpmd_rcmin.spef``   the same extraction, written again          all         min RC
``cpmd_func.sdc``     the functional constraints read on the      ``func``    SS and FF
                      routed block and written out
``cpmd_shift.sdc``    the shift constraints, written out alike    ``shift``   SS and FF
``cpmd_slow.lib``     ``write_timing_model`` in a session of its  ``func``    SS, max RC
                      own corner
``cpmd_fast.lib``     ``write_timing_model`` in a session of its  ``func``    FF, min RC
                      own corner
``cpmd_compare.rst``  the comparison of section 9.2               ``func``    SS and FF
====================  ==========================================  ==========  ==============

The GDS holds the block's cells, wires, vias, supply mesh, pins and
pin labels, with the top cell ``cpmd``. It holds no layout for the
memories, whose cells are empty, no seal ring and no metal fill. The
netlist has no supply connections and serves gate-level simulation with
the kit's cell models and timing with the SPEF. The flow's own final
netlist already leaves out the fill, tap and decap cells, so one
netlist serves both uses.

The kit's extraction rules hold one RC model, and the sign-off extracts
its fast corner with that same set. A true min-RC extraction is
therefore not possible with the installed kit, and the min-RC SPEF is
the max-RC extraction written again.

Each SDC is self-contained. It holds the constraints as the timer read
them on the routed block with both corners' parasitics, every computed
delay written out as a number and every budget with its reference
register. It sources no file, and its driving cells name no library,
so that it reads at either corner. Its reference registers are pins
inside the block, so it serves flat timing of the block's netlist, not
the Liberty models.

9.2 Liberty models
------------------

Each model holds the functional mode at one corner, and was written
in a session with only that corner loaded, because with several
corners loaded the fast model takes the slow corner's delays. The
models were written from a copy of the functional constraints without
the ports' driving cells, which would otherwise add the clock port's
driver to every arc. The clock source latency is 0, and the clock
tree's insertion delay lies inside the arcs. This is why the inputs
need a large hold time at the block's pin (section 1).

The setup and hold checks of a model already hold the block's derates.
Its delay arcs carry none, and take the parent's 5% derates on cell
delay as any cell does. The model writer leaves out exceptions given
with ``-to`` or ``-through``. In this block those are the bounds on
the crossings between ``core_clk`` and ``pclk``, so a model can be
tighter than the block where a port path crosses between the clocks.

The comparison reads each model in a fresh timing session as a parent
would, one instance of the model under a wrapper with the same ports,
the LEF abstract and the block's clocks, loads, case analysis and
derates. The flat block is timed from its netlist, that corner's SPEF
and the same constraints. Both sides put a zero delay on each sampled
port and no uncertainty, so that setup and hold count from the clock
edge at the pin. The build fails when any figure is missing or differs
by more than 5 ps. It was seen to fail with the fast model's figures
given as the slow model's, and with one figure removed.

10 Open items
=============

The whole sign-off of the layout that these views come from (run s10)
gave SIGNOFF PASS, but release 1.4 is not signed off, because the
engine-band overflow target is missed: the last global-route round
leaves 12 tracks of overflow in the north engine band and 5 in the
south, which the chip does not see, since detailed routing ends with 0
violations. The setup slack of +2.6 ps at SS lies on ``dec_tx_credit``
into its port register, so a chip that spends its whole input budget
on that port has that margin alone. The sample writer's clock gate
opens in the cycle of the first word, not one cycle before, because
its request is the port capture register itself (block specification,
2.3).

Memory timing, power and drop rest on the memories' typical-only
models (section 7).

11 Changes in release 1.1
=========================

Release 1.1 changes the block's clocking for power alone. Its ports,
function, outline, supply pins and port budgets are those of release
1.0. The changes that reach the chip are listed in the following table.

========================  ============================================  ============================================
Item                      Release 1.0                                   Release 1.1
========================  ============================================  ============================================
power at TT, workload     239.6 mW (s3)                                 189.1 mW (s5)
power, ``slow_decoder``   207.5 mW (w5)                                 109.9 mW (w6)
clock gates               5, closed only while the decoder link stalls  93 (section 8)
gate ``SE``               ``scan_en | test_mode``                       ``scan_en`` alone, so gates follow their
                                                                        enables in capture (section 6)
mean ``core_clk``         356.4 ps at SS, 211.7 ps at FF                342.0 ps at SS, 204.4 ps at FF
arrival
pin positions             as in the LEF of release 1.0                  moved along their edges by the pin placer,
                                                                        same edges and layers (section 1)
views                     of r15                                        of s5, with new reference registers
========================  ============================================  ============================================

A chip that holds the port budgets delivers each clock to the block's
pin about one mean arrival ahead of its neighbours' registers
(section 4.2), so the lower mean arrival of ``core_clk`` moves that
point by about 14 ps at SS and 7 ps at FF.

12 Changes in releases 1.2 and 1.2.1
====================================

Release 1.2 fixed the signal pins to release 1.1's places (2.1) and
added 48 groups of spare cells for metal-only changes. Release 1.2.1
changes the clock tree alone. Its function, ports, pins, outline,
supply pins, layers and LEF abstract are those of release 1.2, and the
LEF of release 1.2.1 is the one committed for release 1.2, byte for
byte. The changes that reach the chip are listed in the following
table.

==============================  ==============================  ==============================
Item                            Release 1.2                     Release 1.2.1
==============================  ==============================  ==============================
pins, LEF, outline              as release 1.1 (2.1)            as release 1.2
mean ``core_clk`` arrival       358.8 ps at SS, 210.6 ps at FF  343.3 ps at SS, 211.8 ps at FF
                                (s6)                            (s7)
mean ``pclk`` arrival           89.0 ps at SS, 52.6 ps at FF    86.2 ps at SS, 53.1 ps at FF
``core_clk`` latest clock       361.8 ps at SS, 218.2 ps at FF  347.7 ps at SS, 220.2 ps at FF
tree path in the models
``core_clk`` earliest clock     233.2 ps at SS, 142.1 ps at FF  227.9 ps at SS, 141.9 ps at FF
tree path in the models
``pclk`` latest clock tree      83.2 ps at SS, 50.6 ps at FF    79.4 ps at SS, 51.2 ps at FF
path in the models
==============================  ==============================  ==============================

The models' clock tree paths are those of a rising clock at the
smallest input slew of their tables, and each model holds the
insertion delay of the tree as built in its release. The block's
``core_clk`` insertion delay falls by about 14 ps at SS and rises by
about 2 ps at FF, and a chip balanced to release 1.2's models moves
the clock at the block's pin by as much (4.2). It needs no other
change.

13 Changes in release 1.3
=========================

Release 1.3 adds ``STATUS`` bit 3, core in reset (interface
specification, 4.3), by a metal-only change of release 1.2.1's routed
layout. Its cells, placement, pins, outline, supply mesh and clock tree
are those of release 1.2.1, and only two spare cells of group ``c7r0``
(one NOR2 and one AO21) are connected anew. The sign-off's frozen
check compared the layout with release 1.2.1's final DEF in run s8.

13.1 Masks
----------

The changed masks and the shapes that changed on each are given in the
following table, as ``make check_metal_eco`` counted them in run s8
(shapes added and removed over the 8 changed nets).

==================  ===========  ==============================================
Layer               Changed      Shapes added and removed
==================  ===========  ==============================================
M1                  yes          +7/-5, only V1 landings on the spare pins
M2, M3, M4, M5      yes          +22/-14, +20/-2, +35/-3, +21/-0
V1, V2, V3, V4      yes          +7/-5, +5/-0, +7/-1, +14/-0
M6 to M9            no           none
V5 to V8            no           none
base layers         no           none (active, poly, implants and the rest)
==================  ===========  ==============================================

A chip that has taped out release 1.2.1 needs new masks for M1 to M5
and V1 to V4 in the block's area, and keeps every other mask.

13.2 Views
----------

The ECO's views are built by ``make eco_views`` into
``build/cpmd/metal_eco/views`` and are listed in the following table.
The Liberty models and the constraints are committed under
``views/eco``, and the sign-off holds them equal to the built ones.

====================  ==================================================
File                  Release 1.3
====================  ==================================================
``cpmd.lef``          release 1.2.1's, byte for byte (``views/cpmd.lef``)
``cpmd.gds``          the ECO's DEF streamed with the kit's cell layouts
``cpmd.v``            the ECO's netlist, with the two spare cells joined
``cpmd_rcmax.spef``   extraction of the ECO's layout, as release 1.2.1's
``cpmd_rcmin.spef``   the same extraction, written again
``cpmd_func.sdc``     equal in text to release 1.2.1's
``cpmd_shift.sdc``    equal in text to release 1.2.1's
``cpmd_slow.lib``     ``views/eco/cpmd_slow.lib``, differs as given below
``cpmd_fast.lib``     ``views/eco/cpmd_fast.lib``, differs as given below
====================  ==================================================

The models change on the paths of the new function and slightly,
through the load and coupling of the new wiring, elsewhere. The
changes are given in the following table (implementation document,
15.7), measured on the ECO of release 1.2.1's database in run m4; the
sign-off of run s8 held the committed models equal to those built in
s8.

================================  ===============  ===============
Pins and figure                   SS change        FF change
================================  ===============  ===============
``apb_paddr`` bits 4, 5, 10 and   +37.2 ps         +14.5 ps
11, setup to ``pclk``
``apb_paddr`` bits 2, 3 and 6     up to +0.56 ps   up to +0.19 ps
to 9, setup to ``pclk``
``apb_prdata`` bits 2 and 15,     +0.37, -0.15 ps  +0.14, -0.07 ps
clock to output
``pclk`` minimum period           +0.11 ps         +0.05 ps
``core_rst_n``, ``scan_in`` bits  +0.003 to        +0.003 to
2, 3 and 14, input capacitance    +0.012 fF        +0.012 fF
other arcs                        below 0.1 ps     below 0.1 ps
================================  ===============  ===============

13.3 Function
-------------

``STATUS`` bit 3 reads 1 while the APB side sees the core in reset,
with the timing window of the interface specification (4.3). Releases
up to 1.2.1 read 0 in that bit. Nothing else that the chip sees
changes: ports, port budgets, resets, scan chains and their lengths
are those of release 1.2.1. The new logic lies on the read path of
``apb_prdata[3]`` and is combinational, so the chain lengths and the
chains' polarity are unchanged.

13.4 Sign-off
-------------

Run s8, ``make signoff`` from a clean checkout of commit 8259c75,
rebuilt release 1.2.1's layout byte for byte, signed it off, made the
ECO and signed it off by its own configuration. Both gave SIGNOFF
PASS. The ECO's figures that the chip sees are those of section 1
except the following (``runs/s8_eco.rst``): worst setup +6.7 ps
against +6.1 ps (the same ``dec_rx_data[32]`` path), hold +7.1 ps,
mean clock arrivals within 0.01 ps of the base's, static drop 2.52%
and power 190.6 mW on the workload, as in the base.

14 Changes in release 1.4
=========================

Release 1.4 mends two faults of the APB side's reset and is a new
layout of the committed flow from the RTL, which now also holds
``STATUS`` bit 3 of release 1.3. The outline, the pins and their LEF
abstract, the memories' places, the supply mesh and the port budgets
are those of release 1.3, and ``views/cpmd.lef`` is unchanged byte for
byte. Cells, placement, clock tree and wiring are new, so a chip that
has taped out release 1.3 needs every mask of the block's area anew.
The figures of section 1 are those of this layout (run s10).

14.1 Function
-------------

The changes that the chip sees are given in the following table. The
interface specification (4.3) gives the wait states and the snapshot
bound.

==================================  ==========================================
Case                                Release 1.4
==================================  ==========================================
``presetn`` low at one ``pclk``     no transfer completes before the reset
edge                                handover, a write that completes is kept,
                                    and ``irq`` stays low once it has fallen
first transfer after an APB reset   waits also for a status snapshot loaded
                                    after the reset, at most 11 wait states,
                                    or 18 for a ``CONFIG`` write
first counter or ``STATUS`` read    returns a snapshot loaded after the
after an APB reset                  reset, never one from before it
core event during an APB reset      sets its ``IRQ_STATUS`` bit after the
                                    reset ends, as before
``STATUS`` bit 3                    as in release 1.3
==================================  ==========================================

14.2 Views and sign-off
-----------------------

The Liberty models and the SDC of each mode are built anew from the
new layout, and the sign-off held the committed ones equal to those
built in run s10. The reference registers of the port delays in the SDC
are new (section 1). Run s10, ``make signoff``
from a clean checkout of commit 2721354, gave SIGNOFF PASS with 29
checks passed.
