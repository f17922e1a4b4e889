.. ====================================================================
.. implementation.rst  Constraints, floorplan and layout flow of cpmd
.. ====================================================================

=====================================
Tomelloso-CPMD implementation
=====================================

1 Design
========

The block is synthesized flat and laid out flat in ASAP7 at the slow
corner (SS, 0.63 V, 100 C) with a core clock of 741 ps. Synthesis
writes one netlist for the whole block, with the sixteen memories as
black boxes taken from their Liberty views. The layout runs the stages
of the OpenROAD flow scripts, with the project's own hooks for the
floorplan, the memories, the pins, the power grid, the port registers
and scan. Every stage leaves a database, and each stage is rerun only
when the text of its inputs changes.

All times below are in ps and all loads in fF, the units of the
ASAP7 libraries. Distances are in um.

2 Constraints
=============

2.1 Clocks and modes
--------------------

The two modes share one set of constraints and differ in the core
period and the level of the test pins, as listed in the following
table.

==========  ============  ==========  =============  ===========
Mode        ``core_clk``  ``pclk``    ``test_mode``  ``scan_en``
==========  ============  ==========  =============  ===========
``func``    741           10,000      0              0
``shift``   10,000        10,000      1              1
==========  ============  ==========  =============  ===========

Both clocks carry 22 ps of setup and 8 ps of hold uncertainty. Cells
and nets are derated by 5% early and late. The memories' Liberty views
hold one typical table, which the slow and fast corners use as well, so
the memory cells are derated by 10% each way instead.

2.2 Drivers and loads
---------------------

The block's neighbours in the receiver drive and receive its ports
from registers at their own edges, across a routing channel between
the blocks. The driver and load of every port are derived from that
arrangement.

Each data input is driven by the neighbour's port buffer. A
``BUFx4_ASAP7_75t_R`` is taken, half the strongest driver that the
sign-off allows, as a typical port buffer of an ASAP7 block. The clock
inputs come from the receiver's clock distribution and are given the
strongest allowed driver, ``BUFx8_ASAP7_75t_R``.

Each output drives a wire across the channel to the neighbour's port
buffer. With a channel of 50 um on M4 at 0.19 fF/um and a buffer input
of 0.51 fF, the load is

    50 x 0.19 + 0.51 = 10.0 fF,

which is set on every output.

2.3 Port budgets
----------------

The external delay of each interface counts from the mean clock
arrival at the block's registers, as the sign-off's procedure for port
budgets gives it. The figures and the time left inside the block,
after the setup uncertainty, are given in the following table.

====================  ============  =============  ==============
Ports                 Clock         Budget         Left inside
====================  ============  =============  ==============
``smp_*``             ``core_clk``  296 in, out    423
``dec_*``             ``core_clk``  482 in, out    237
``apb_*``             ``pclk``      4,000 in, out  5,978
``irq``               ``pclk``      4,000 out      5,978
``scan_in[0-14]``     ``core_clk``  0.3 period     0.7 period
``scan_out[0-14]``    ``core_clk``  0.3 period     0.7 period
``scan_in[15]``,      ``pclk``      3,000          6,978
``scan_out[15]``
====================  ============  =============  ==============

The minimum delay of every port is 0, so that each port keeps its hold
check. The 237 ps of a decoder link path hold the clock-to-output of
the port register and the wire to the pin, so these registers are
placed at the pins (4.4).

2.4 Exceptions
--------------

Every exception is listed in the following table, with its reason.

==========================================  ===========================================
Exception                                   Reason
==========================================  ===========================================
case analysis on ``test_mode``,             static in each mode (2.1)
``scan_en``
10% derate on the memory cells              typical view only (2.1)
``set_max_delay`` 1 core period from        asynchronous resets into two-stage
``core_rst_n``, ``presetn``, with no hold   synchronizers
``set_max_delay`` 1 core period between     asynchronous clocks, handshakes through
``core_clk`` and ``pclk`` both ways, with   synchronizers with their data held stable
no hold
==========================================  ===========================================

The crossings are bounded with ``-ignore_clock_latency``, so that the
bound does not move with the clock tree. No path is cut whole and no
clock group is declared.

2.5 Flow constraints
--------------------

The layout reads the functional constraints with the test pins left
free, so that the shift paths from each scan output to the next scan
input get hold repair in the same run as the functional paths. The
paths that start at ``scan_en`` and ``test_mode`` themselves are cut in
the layout alone. The sign-off holds both pins by case analysis in
every mode, so these paths are never timed there, and timed in the
layout they would draw hold buffers onto every scan enable pin. After
the clock tree is built, the constraints are read again with
``clock_tree_built`` set, and the port budgets then count from a
reference register at the mean arrival.

The reference register's clock path takes the early derate and the
capture register's the late one, so every input port starts about
10% of the clock latency short of hold at each corner, some 45 ps at
SS, which the hold repair pads.

3 Synthesis
===========

3.1 Settings
------------

Synthesis reads the slow Liberty of the RVT, LVT and SLVT cells, RVT
first, and the memories' Liberty last. The settings are listed in the
following table.

============================  ============================================
Setting                       Value
============================  ============================================
hierarchy                     flat
register policy               keep, with every register kept
register polarity             as written
clock gates                   the five instantiated ``ICGx1_ASAP7_75t_R``,
                              kept
cells not used                flops without a scan twin (``DFFHQx4``,
                              ``DFFLQx4``, ``DFFASRHQN``), latches, scan
                              flops, clock gates, SLVT flops, and the
                              kit's ``xp`` and ``x1p`` sizes
threads                       8
============================  ============================================

Flops are therefore LVT or RVT, and SLVT is allowed in logic up to 35%
of all cells, which the Vt check holds after synthesis and after
placement. Clock buffers are taken from LVT buffers by the clock tree.

3.2 Size
--------

The first synthesis of the full RTL gave 126,737 cells and 23,453
registers, with 19,204 um2 of memories and 17,458 um2 of standard
cells, against the planned 80,000 cells and 13,000 um2. The count by
unit, from a build of the same RTL with the units kept apart, is given
in the following table. That build has 135,497 cells, since it does
not optimize across the units. The RTL of the placed run of the
record gave 153,207 cells and 27,108 registers.

==========================  ========  ===========
Unit                        Cells     Planned
==========================  ========  ===========
engine, each                54,200    30,000
- front end                 4,900     6,000
- branch metrics, two       18,000    8,000
- recursion arrays, two     11,200    9,000
- metric normalisation      2,000
- reduction                 9,400     6,000
- stack and control         8,700     1,000
re-estimator                10,700
exchange unit               5,400
boundary store              3,800
sample store                2,700
control                     1,600
a-priori store              1,000
scheduler                   900
sample writer               800
rest of the block, total    26,900    20,000
==========================  ========  ===========

4 Floorplan
===========

4.1 Outline
-----------

The outline was sized when the RTL was frozen and is fixed from then
on. The core holds 56% of the frozen netlist, counting standard cells
and memories, with a height of about 0.79 of the width. For the
39,280 um2 of instances of that netlist,

    39,280 / 0.5605 = 70,074 um2, a core of 298.0 by 235.2 um,

whose width-to-height ratio is 1.27. The die adds a margin of 1.08 um,
four rows, on every side, for a die of 300.1 by 237.6 um (71,299 um2).
The flow settings give both boxes as coordinates, in the following
table, so that no later netlist, repair or ECO can move them. The
floorplan check holds the DEF to them and reads the starting
utilization of the synthesized netlist against 56%.

=======  ======================================  ===============
Box      Lower left to upper right (um)          Size (um)
=======  ======================================  ===============
die      (0, 0) to (300.133, 237.559)            300.1 x 237.6
core     (1.080, 1.080) to (299.052, 236.250)    298.0 x 235.2
=======  ======================================  ===============

The ratio leaves room for the stack pair between the sample memories
and the east column (4.2): the widths along the north edge add up to

    3 x 16.72 + 24 + 30 + (2 x 33.25 + 24) + 30 + 33.25 = 257.9 um,

which the core exceeds by 40 um.

4.2 Memories
------------

Every memory has its pins on one vertical edge, on the left edge of
the master. Orientations ``MY`` and ``R180`` turn them to the east.
The engines take mirrored bands, engine 0 the north half and engine 1
the south half, and the south band uses the mirror image in y of each
northern orientation. A pin edge keeps a channel of 24 um, 20 um of
rows behind the 2 um halo, and sees no back of another memory within
30 um. The memories are found by master and by instance name, and take
the slots given in the following table, with the corner of the north
band. The south band has the same x.

==============================  ========  ======  =========  ==========
Memory                          Slot x    y       Orient     Pins face
==============================  ========  ======  =========  ==========
sample, slot 0                  1.08      155.25  MY         east
sample, slot 1                  41.85     155.25  R0         west
sample, slot 2                  58.59     155.25  MY         east
stack 0                         127.28    192.51  MY         east
stack 1                         184.57    192.51  R0         west
boundary                        269.68    192.51  R0         west
a-priori, slot 0                286.20    170.91  R0         west
a-priori, slot 1                286.20    149.31  R0         west
==============================  ========  ======  =========  ==========

The signal pins are M4 bars, which the router reaches only on an M4
track (0.048 um pitch). From its slot on the row grid each memory
steps inward by up to seven rows until its pins, in its orientation,
lie on the tracks, so a memory at the north edge may stand up to
1.9 um below it, inside its own halo.

Sample slots 0 and 1 face each other across one channel at the west
edge, and slot 2 faces east toward the front end. The stack pair of a
band faces across one channel, centred between the sample memories
and the east column. The boundary memory of each decoding slot stands
at the east edge with the band's two a-priori memories below it. All
corners lie on the site and row grid. Soft blockages cover the two
channels of each band, so that bulk logic stays out of them. Memories
stand flush with the core edges, so no short row is left between a
memory and the edge, and every row is at least 14 um long and takes
taps.

4.3 Pins
--------

The signal pins stay where release 1.1 put them, because the chip
routes to them. Each is placed from the committed pin plan
(``flow/pin_plan.tsv``), which gives for every signal port its edge,
layer, centre and shape. The plan was generated by
``flow/pin_plan.py`` from the final DEF of release 1.1 (commit
902ab0f), and the LEF abstract of that release holds the same pins.
The pins by edge are listed in the following table.

=====================================  =======  =====  =====  ====================  ===============
Pins                                   Edge     Layer  Count  Centres (um)          Shape (um)
=====================================  =======  =====  =====  ====================  ===============
``smp_*``                              west     M4     69     y 88.092 to 128.412   0.084 x 0.024
``dec_*``                              east     M4     100    y 99.132 to 137.340   0.084 x 0.024
``apb_*``, ``irq``, clocks, resets,    south    M3     120    x 218.997 to 262.773  0.018 x 0.037
test and scan pins
=====================================  =======  =====  =====  ====================  ===============

Shapes are given as x by y, and every shape touches the die edge. The
south pins use M3, which carries no supply straps. In release 1.1 the
pin placer chose these places, each edge's pins inside the gap that
the memories leave, 3 um in from each side. The placer no longer runs.

The floorplan places every pin with ``place_pin`` at the plan's centre
and size and leaves it fixed. It stops with an error on a port of the
netlist without a row and on a row that names no port. ``place_pin``
halves a size and rounds up, so an M3 pin would come out 0.038 um deep.
The floorplan therefore sets each shape to the plan's rectangle after
placing it. The plan and its generator are inputs of the floorplan, so
a changed plan reruns it. The pin check (13.1) holds the DEF and the
LEF abstracts to the plan.

4.4 Port registers
------------------

Before global placement the registers on the synchronous ports
(``smp_*``, ``dec_*``, ``apb_*``, ``irq``), found on the port's net
through at most one buffer or inverter, are placed on the free sites
nearest their pins and held there. After global placement they are
released to the detailed placer, which moves them little.

4.5 Placement by unit
---------------------

In run s5 (Figure 1), the layout of release 1.1, samples are read
from the west sample memories by the sample holds and front ends, and
each band's forward branch metrics and forward recursion stand in its
east quarter, beside the boundary memory. The backward branch metrics,
backward recursion and reduction fill the middle of the band, inward
of the stack pair, and the two backward recursions meet at x 150 to
190 um. The exchange unit's receive link and transmit lanes are at the
east pins, between the a-priori memories, with the re-estimator west of
them.

.. figure:: images/cpmd_units.png
   :width: 100%

   Figure 1. Standard cells of run s5 (final DEF) coloured by unit,
   engine 0 in the full shade and engine 1 in the light one. Fill,
   decap and tap cells are left out. Synthesis names only flops and
   kept instances by hierarchy, so every other cell is given the unit
   of most of its neighbours. Made by ``make doc_unit_picture``.

4.6 Spare cells
---------------

Groups of spare cells are spread over the rows so that a later logic
change can be made in the metal layers alone. Every point of the rows,
in both engine bands, in the centre and at the west and east ends,
must lie within 30 um of a group, measured in a straight line to the
group's centre.

The groups stand on a grid of columns and rows over the core (297.97
by 235.17 um), each at the centre of its grid cell. An open cell is
farthest from its group at the corners, at half the cell's diagonal.
Where a grid point falls on a memory, a halo, a density screen or a
tap, the group moves to the nearest free row span that holds it, which
lengthens the reach. The candidate grids are compared in the following
table, with the reach measured on the placed rows of run sp1.

=========  ===============  ==============  ==================  ===========
Grid       Groups           Pitch (um)      Half diagonal (um)  Measured
=========  ===============  ==============  ==================  ===========
7 x 5      35               42.57 x 47.03   31.7                34.2 um
8 x 5      40               37.25 x 47.03   30.0                33.5 um
7 x 6      42               42.57 x 39.20   28.9                32.3 um
8 x 6      48               37.25 x 39.20   27.0                27.4 um
=========  ===============  ==============  ==================  ===========

The grid of 8 columns and 6 rows, 48 groups, is used. Of these, 29
stand at their grid point and 19 move, by up to 23.5 um beside the
sample memories. The farthest point of the rows lies 27.4 um from its
nearest group, at (153.0, 115.7) um, between the two density screens
of the centre. The reach is measured at every micron along every
fourth row (1.08 um apart), and the placement step stops the flow if
it exceeds 30 um. With 7 by 6 the step stops at 32.3 um.

Each group holds the cells of the following table, all RVT and none
on the flow's cell bars. The kit has no ``OA21x1``, and its ``XOR2x2``
is narrower than its ``XOR2x1``.

================  =====  ==========  ===========  ============
Cell              Count  Width (um)  Area (um2)   Total (um2)
================  =====  ==========  ===========  ============
``INVx1``         2      0.162       0.0437       0.0875
``BUFx2``         1      0.270       0.0729       0.0729
``NAND2x1``       2      0.324       0.0875       0.1750
``NOR2x1``        2      0.324       0.0875       0.1750
``AO21x1``        1      0.324       0.0875       0.0875
``OA21x2``        1      0.378       0.1021       0.1021
``XOR2x2``        1      0.594       0.1604       0.1604
``DFFHQNx1``      2      1.080       0.2916       0.5832
``TIELOx1``       3      0.162       0.0437       0.1312
group             15     5.832                    1.5746
================  =====  ==========  ===========  ============

The 48 groups hold 720 cells and 75.6 um2, which is 0.33% of the
22,981 um2 of standard cells placed in run sp1, against a bound of 1%
(230 um2), and 0.25% of the 29,946 um2 of its final DEF.

The cells of a group stand side by side in one row. Each of the 23
inputs, the flops' ``CLK`` and ``D`` among them, is tied low, eight at
most to a tie cell, and the outputs are left without a net. The
instances are named ``spare_<group>_<cell>`` and the tie nets
``spare_<group>_tie<n>_net``, with the group named by column and row
(``c3r2``). A tie net must not take its tie cell's name, which
Verilog readers refuse. The channels between facing memory pins hold the only rows
of the west ends, so a group may stand in a channel, but only in a
lane down its middle, away from the pins on both sides.

The groups are placed after the port registers and ahead of global
placement, by ``flow/spares.tcl``. Every cell is fixed and every cell
and tie net is marked dont_touch in the database, so that the buffer
removal, the resizer, the tree builder and the ECO leave them as they
are. The resizer reports the tie nets as constant outputs that hold
too many pins and leaves them. The sign-off bounds fanout by the
Liberty and SDC limits alone, which set none for these cells. In run
sp1 each of the 720 cells had the same master, place and orientation,
fixed and marked, in the ECO database as after global placement.

.. figure:: images/cpmd_spares.png
   :width: 100%

   Figure 2. Spare cell groups of run sp1 (final DEF) over the cells
   coloured by unit, each group marked by a square larger than the
   group itself. Made by ``make doc_spare_picture``.

5 Power grid
============

The grid runs from the M1 and M2 rails to an M8 and M9 mesh, with the
block's supply pins on M9. Its layers are given in the following
table.

=======  ============  ==========  ========  =======  ======================
Layer    Use           Width       Spacing   Pitch    Joined to
=======  ============  ==========  ========  =======  ======================
M1, M2   rails         0.018                 0.54     each other, M5
M5       straps        0.12        0.072     10.8     M4 pins of memories,
                                                      M6
M6       straps        0.288       0.096     5.4      M7, cut pitch 0.078
M7       straps        0.544       0.544     10.8     M8
M8       mesh          1.6         1.6       10.8     M9, cut pitch 0.114
M9       mesh, pins    1.6         1.6       10.8
=======  ============  ==========  ========  =======  ======================

The memories' supply pins are M4 bars across the whole macro, and the
M5 straps that run over each memory join them. The via arrays between
M6 and M7 and between M8 and M9 are given wider cut pitches than the
grid generator's default, which breaks the kit's cut spacing there.
Signals route on M2 to M7, and clocks from M4 to M7.

Each M5 strap stands on a column of via stacks down to the M2 rails,
one at every row, and the landing pads take horizontal tracks of M2
and M4 beside it. In runs r4 to r7 most of the global-route overflow
of the last round lay on these columns, so the M5 straps stand at
10.8 um, twice the pitch of the M6 straps (9.2).

6 Scan
======

After the floorplan every flop is replaced by its ``SDFH`` scan twin,
of the same drive and Vt, on the same nets, with ``SE`` on ``scan_en``.
The reset synchronizers, ``u_core_reset`` and the control unit's
``u_control.u_apb_reset``, stay plain flops. After global placement the
flops are stitched by location into 16 chains, as listed in the
following table.

=======  ============  ==============================================
Chains   Clock         Flops
=======  ============  ==============================================
0 to 14  ``core_clk``  three columns of five regions of equal count
15       ``pclk``      every ``pclk`` flop
=======  ============  ==============================================

Each chain runs up the west half of its region and back down the east
half in 5 um bands, so that both ends lie toward the south edge. No
chain ends on a synchronizer's first stage. The spare flops (4.6) are
plain flops and are kept out of the chains by name. The scan input
and output of each chain pass through a port buffer placed at the
pin, and each scan output moves to a net of its own. The tie that
held the outputs low in the RTL also holds other constant pins, which
keep it.

The global placement's repair buffers ``scan_en`` into a tree of
inverters some 20 levels deep. Right after stitching, that tree is
taken out and ``scan_en`` gets a tree built from the flops' locations.
The loads are cut, at the median of the longer side, into compact
groups, and each group gets a buffer at its centroid, as listed in
the following table. The port buffer at the pin feeds the root.

==========  ===============  =============
Level       Cell             Loads
==========  ===============  =============
leaf        ``BUFx4f``       32 scan enable pins at most
branch      ``BUFx6f``       8 leaves
trunk       ``BUFx12f``      4 cells of the level below
root        ``BUFx16f``      the top trunk cells
==========  ===============  =============

7 Flow
======

7.1 Stages
----------

The stages, their hooks and their databases are given in the
following table. A make target reruns its stages when the content key
of its inputs changes: the RTL, constraints and synthesis script for
synthesis, and for each later group of stages its settings file and
hooks, with the pin plan for the floorplan. The settings of the clock
tree and of routing live in files of their own, so that a change there
reruns only their stages.

================  ==================================  ===========================
Stage             Hooks                               Database
================  ==================================  ===========================
synthesis         ``tools/synth.tcl``                 ``synth/cpmd.v``
floorplan         ``flow/dont_use.tcl``,              ``2_1_floorplan.odb``
                  ``flow/pins.tcl``,
                  ``flow/scan_swap.tcl``
memories          ``flow/macros.tcl``                 ``2_2_floorplan_macro.odb``
taps              stock                               ``2_3_floorplan_tapcell.odb``
power grid        ``flow/pdn.tcl``                    ``2_4_floorplan_pdn.odb``
global placement  ``flow/port_flops.tcl`` and         ``3_3_place_gp.odb``
                  ``flow/spares.tcl`` before,
                  ``flow/global_place_post.tcl``,
                  ``flow/scan_stitch.tcl`` and
                  ``flow/scan_tree.tcl`` after
repair            stock                               ``3_4_place_resized.odb``
detailed          stock                               ``3_5_place_dp.odb``
placement
setup repair      ``flow/dont_use.tcl``               ``3_6_place_repair_timing.odb``
clock tree        ``flow/cts_prepare.tcl`` before,    ``4_1_cts.odb``
                  ``flow/cts.tcl`` after
global route      band overflow (9.1) after           ``5_1_grt.odb``
detailed route    stock                               ``5_2_route.odb``
fill              stock                               ``5_3_fillcell.odb``
final report      ``flow/final_report.tcl`` before    ``6_final.odb``
ECO               ``flow/eco.tcl``                    ``eco/cpmd.odb``
================  ==================================  ===========================

The setup repair after placement is a side branch that measures the
placed design at its best ahead of the clock tree. The clock tree
stage starts from the detailed placement. The floorplan's early repair
and the setup repair after placement swap Vt and sizes, and the stock
stages set no cell bars there, so the bars are set by a hook before
each.

The make targets are listed in the following table. Each runs the
targets above it that it needs.

==================  =======================================================
Target              Result
==================  =======================================================
``cts``             clock tree, with the repair at both corners
``route``           global and detailed route and fill, with the band
                    overflow
``finish``          the flow's final report, extraction and netlist
``eco``             the ECO stage (10)
``final``           ``final/cpmd.def``, ``final/cpmd.gds``, ``final/cpmd.v``
``views``           the hand-off views (11)
``timing_route``,   timing of the routed block before and after the ECO,
``timing_eco``      one mode and corner a session
``picture``         ``final.png`` of the routed block
``ci-flow``         the whole flow through the ECO stage, with its run
                    time in ``ci_flow.txt``, failing where the engine-band
                    check fails (9.3)
``unit_picture``    the placement coloured by unit (4.5), and with
                    ``congestion_picture`` a congestion report's overflow
                    edges over it
``check_pins``      the final DEF and both LEF abstracts against the pin
                    plan (13.1)
``signoff``         the layout, the views, the project's own checks and
                    the whole sign-off
==================  =======================================================

7.2 Settings
------------

The flow settings that differ from the stock ASAP7 platform are listed
in the following table.

=========================  ==============================================
Setting                    Value
=========================  ==============================================
corners                    slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V,
                           25 C) in one session, the memories' typical
                           view in both
synthesis corner           WC (SS)
Vt                         RVT, LVT, SLVT, RVT first
outline                    fixed die and core (4.1)
placement density          0.62, timing driven, with four density screens
                           of 50% (9.2)
routability                cells swell until routes fill 80% of tracks
memory halo                2 um, rows cut 2 um from each memory
routing layers             M2 to M7, clocks M4 to M7
clock tree                 8.1
hold margin                15 ps, 5 ps in the ECO and 8 ps there behind
                           the ``dec_*`` inputs (10)
fill                       ``FILLER`` and ``FILLERxp5`` of each Vt, no
                           decap
threads                    8 in every step
=========================  ==============================================

Setup is repaired at SS and hold at FF in the same session. Note that
a session with both corners loaded is used for repair only. Every
timing report reads one corner, as the sign-off does (12).

8 Clock tree
============

8.1 Registers
-------------

The tree is built by the tool's tree builder with the settings in the
following table. The platform prices clock wires at 51 ohm/um, while
the tree is routed from M4 up, where M5 has 19 ohm/um, so the clock
wires are estimated as M5.

======================  ==============================================
Setting                 Value
======================  ==============================================
buffers                 ``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f``,
                        ``BUFx24`` in LVT, root ``BUFx24``
skew bound              25 ps
slew aim at registers   60 ps at SS
longest stage           100 um between two cells of the tree
clock wire estimate     M5
======================  ==============================================

The trunk runs from the ``core_clk`` pin in the south to the middle of
the die and out to the gates, over stages of up to 280 um of net span.
On M5 (19.3 ohm/um, 0.172 fF/um) a wire's own delay grows with the
square of its length and equals a trunk buffer's delay at about 80 um
at FF and 110 um at SS, so such stages are wire-bound. The stronger
trunk cells and the 100 um stage length were set in release 1.2.1,
after release 1.2's tree had missed its mean arrival at SS
(``runs/t1_tree.rst``).

Without a skew bound the tree builder spends skew on data paths, and
the registers on port paths then leave the 5% (37 ps) of the mean
arrival that the sign-off allows. Gated branches are balanced against
the free-running ones.

8.2 Clock gates
---------------

The design has 93 clock gates, all ``ICGx1_ASAP7_75t_R`` cells on
``core_clk``, as listed in the following table. None stands behind
another, so a gate takes the place of a level of the tree. The
specification (2.3) gives each gate's enable.

=====================  =====  =====================================  ==========================
Gate                   Count  Sinks                                  Placement
=====================  =====  =====================================  ==========================
memory gates           16     one macro clock pin each, through one  beside the macro's clock
                              ``BUFx8``                              pin, outside its halo
engine gates           2      about 9,570 registers each             centroid of the sinks
re-estimator gate      1      about 1,830 registers                  centroid of the sinks
exchange gate          1      about 350 registers                    centroid of the sinks
sample writer gate     1      the packing registers                  centroid of the sinks
synthesis gates        72     8 to 32 registers each                 centroid of the sinks
=====================  =====  =====================================  ==========================

The unit and synthesis gates are moved to the centroid of their
registers before the tree is built, and the tree builder builds a tree
behind each. The tree builder may clone gates (``-clone_clock_gates``),
but cloned none in the runs of release 1.1.

8.3 Memories
------------

The tree builder would put the memories on a macro tree of their own,
clocked far from the registers. Each memory's clock gate therefore
leaves the clock net before the tree is built, and its ``CLK`` pin is
hung on the register tree after it, so that the macro's pin lies
55 ps ahead of the registers' mean arrival at FF. The offset is timed
at the macro's pin, behind its gate. It covers the memories' 50 ps of
input hold, about 2,700 inputs that would otherwise take most of the
hold repair. It costs the paths into the memories about 100 ps at SS
and gives the same to the read paths, whose 218 ps clock-to-output
binds.

The gate stands beside its macro's clock pin and drives it through one
``BUFx8``, because the ``ICGx1`` alone took 73.5 ps into the 25 fF
clock pin at FF. Gate and buffer take about 35 ps. The early tree nets
lie near the middle of the die, far from most memories, and a lone wire
of 150 um would add over 100 ps. Each memory therefore gets a chain of
``BUFx8`` buffers of its own, one every 70 um, from a tap at the tree
net's pin nearest the memory to its gate. A stage of 70 um costs about
0.35 ps/um at FF, and one of 35 um cost 0.63 ps/um, which left the far
sample memories late once the gate took its share. For each memory the
eight nets whose guessed arrival, gate included, lies nearest the
target are tried, timed, and the best kept. The search runs twice, since every
chain moves the registers' mean a little. The arrivals are recorded in
``cts_memories.txt``.

8.4 Repair
----------

After the memories hang on the tree the constraints are read again
with ``clock_tree_built`` set (2.5), and setup and hold are repaired
at both corners in place of the stage's own repair.

8.5 Mean arrival and the link budget
------------------------------------

The port budgets count from the mean clock arrival at the registers,
so the clock gating may not raise it. ``tree_report.tcl`` times the
tree after the clock tree stage and after the ECO, one corner a
session, and writes the figures of the following table to
``build/cpmd/tree/``. It stops when a section finds nothing to measure.

==============================  ==============  ==============  ==============  ==============  ========
Figure                          release 1.0     release 1.1     release 1.2     release 1.2.1   Limit
                                (r15)           (s5)            (s6)            (s7)
==============================  ==============  ==============  ==============  ==============  ========
mean arrival at SS              356.4 ps        342.0 ps        358.8 ps        343.3 ps        356 ps
mean arrival at FF              211.7 ps        204.4 ps        210.6 ps        211.8 ps        212 ps
``dec_*`` register spread, SS   3.1 ps          5.2 ps          5.0 ps          2.9 ps          7.5 ps
``dec_*`` register spread, FF   2.9 ps          4.1 ps          4.2 ps          3.0 ps          7.5 ps
worst gating setup slack, SS    141.2 ps        40.0 ps         45.3 ps         50.7 ps         0
==============================  ==============  ==============  ==============  ==============  ========

The mean arrival of release 1.2 at SS missed its limit by 2.8 ps. The
tree builder took the same settings as in release 1.1 on a placement
that the spare groups had moved a little, and built a trunk with one
more stage of ``BUFx12`` cells on long wires (``clkbuf_leaf_2_core_clk``
drove 48 fF over 276 um of net span at a slew of 64 ps at SS). Release
1.2.1 gives the trunk stronger cells and a stage length of 100 um
(8.1), which brought both means back within their limits
(``runs/t1_tree.rst``).

All 100 ``dec_*`` port registers stand on ungated branches.

``dec_tx_credit`` had the least setup slack of release 1.0 (+3.2 ps),
and its budget is given in the following table, from the paths that
the report writes to ``final_slow_credit.txt`` and
``final_fast_credit.txt``. The external delay counts from the reference
register of the constraints, a register at the mean arrival. Its hold
check sees a minimum external delay of 0 against a capture clock that
the 5% derate makes late, so the input carries hold buffers, and these
cost setup at SS.

=================================  =================  =================
Part of the path                   setup at SS (ps)   hold at FF (ps)
=================================  =================  =================
reference register arrival         363.2              190.6
external delay                     482.0              0.0
port and input buffer              41.9               17.0
four hold buffers                  125.7              50.7
capture register arrival           317.7              224.3
uncertainty                        22.0               8.0
library setup or hold              12.4               7.6
slack                              +11.3              +18.5
=================================  =================  =================

The figures are those of the final database of run s5, as its
``make signoff`` wrote them. The budget is kept by two rules of the
tree: the mean arrival stays at or below release 1.0's, and the flow's
hold margin stays at 15 ps.

The least hold slack of release 1.1 was that of ``dec_rx_data[21]``
into its port register, +5.4 ps at FF in the sign-off of run s5. The
flow's own extraction read +7.3 ps on the same path, so the ECO, which
repaired hold only below 5 ps, left it alone. From release 1.2 on, the
ECO repairs the registers behind the ``dec_*`` inputs to 8 ps (10).
The budget of the worst ``dec_*`` hold path before and after is given
in the following table, as the tree report writes it to
``final_fast_hold.txt`` (flow extraction, FF). The release 1.1 column
comes from run b1, a rebuild of release 1.1 whose figures equal those
of s5.

=================================  ==========================  ==========================
Part of the path                   1.1, ``dec_rx_data[21]``    1.2, ``dec_rx_data[29]``
=================================  ==========================  ==========================
reference register arrival         190.6                       196.3
external delay                     0.0                         0.0
port                               0.8                         0.7
hold and input buffers             52.6 (four)                 56.5 (four)
capture register arrival           220.7                       224.7
uncertainty                        8.0                         8.0
library hold                       8.0                         8.4
slack, flow extraction             +7.3                        +12.3
slack, sign-off                    +5.4 (s5)                   +11.2 (s6)
=================================  ==========================  ==========================

The hold buffers of an input also cost its setup. With the later
mean arrival of release 1.2 (above), the least setup slack of the
block is now that of ``dec_rx_data[35]``, whose budget at SS, as the
sign-off reports it, is given in the following table. ``dec_tx_credit``
keeps +11.9 ps at SS on the flow's extraction.

=================================  =================
Part of the path                   setup at SS (ps)
=================================  =================
reference register arrival         388.3
external delay                     482.0
port                               3.1
five hold buffers                  157.2
capture register arrival           327.8
uncertainty                        22.0
library setup                      15.3
slack                              +1.0
=================================  =================

In release 1.2.1 the earlier tree and the ECO's setup margin (10) gave
the ``dec_rx_data`` inputs their slack back. The least setup slack of
the block is +6.1 ps, on ``dec_rx_data[32]``, and the least hold slack
+7.1 ps, on ``dec_rx_data[2]``, both in the sign-off of run s7.

9 Routing
=========

9.1 Global route
----------------

The global route runs on M2 to M7, clocks on M4 to M7, with the
platform's 25% reduction of every layer's capacity. It writes a
congestion report after each round of its repair of overflow that
ends with overflow. The stage then repairs slew, setup and hold on the
global routes and routes the changed nets again.

A script of the project's own measures the overflow in each engine
band and appends it to ``band_overflow.tsv`` in the flow's work
folder, one line a run. The bands are found from the memories: each
spans from the east side of the west sample memories to the west side
of the east column, and the north and south bands meet midway between
the two bands' memories. The script counts the overflow, in tracks
over the router's allowed capacity, of the first round and of the last
round, in each band and in the rest of the die, and the overflow that
the routed database holds at the end of the stage. The first round
shows where the placement crowds the wires, and the last round must be
zero in both bands before detailed routing (9.3).

9.2 Engine-band overflow
------------------------

The overflow of the last global-route round was reduced at its two
causes, measured on the congestion reports and on the placement by
unit (4.5). Each last-round edge of runs r4 to r7 was one or two
tracks over, all but a few horizontal, and 69 to 92% of them lay on
the via-stack columns under the M5 straps. The M5 pitch was therefore
doubled (5). The others lay where the wide buses and branch-metric
nets between each engine's backward recursion and its reduction run
east and west, beside engine 1's forward recursion and port, and in
front of the east channel. Density screens cap the cells in these
boxes at 50% during global placement, as listed in the following
table, and are removed again before legalization, because taps stand
under them and the legalizer would count them as blocked. The placer
also swells cells where its global routes fill more than 80% of the
tracks.

======================================  ==========================
Box (um)                                Units inside
======================================  ==========================
x 138 to 172, y 93 to 117               engine 1 backward
                                        recursion and reduction
x 138 to 166, y 120 to 148              engine 0 backward
                                        recursion and reduction
x 200 to 222, y 76 to 92                engine 1 forward
                                        recursion and port
x 250 to 266, y 100 to 126              re-estimator, boundary
                                        store logic, engine ports
======================================  ==========================

With release 1.0's netlist these settings left one track over capacity
in the south band after the last round (run r15), on the via-stack
column of the M5 strap at x = 131 um, which detailed routing cleared.
With the gated netlist of release 1.1 the last round leaves none in
either band (runs r22 and s5). The residue moves by a few tracks from
one netlist or placement to the next, between strap columns and the
corners of the stack memories, where a gcell edge holds as few as 6
tracks. The runs are recorded in the run table.

The router writes its final congestion report only where overflow is
left, so the Makefile removes the reports of a build folder whenever
the global route runs again, and the measurement never reads an older
route's last round.

9.3 Engine-band check
---------------------

The engine-band check (``make check_band_overflow``) reads
``band_overflow.txt`` and ``signoff/pending``. It passes when the last
round leaves no overflow in either band, or when the list holds the
row ``engine_band_overflow`` and its reason gives the measured figure
in the form "1 north, 0 south". It fails when a band is above 0
without that row, or when the row gives another figure. It also fails
when the list or ``band_overflow.txt`` is missing, when a line of
``band_overflow.txt`` cannot be read or records a fault of the
measurement, and when the file lacks a band's last-round or routed
figure or the state of ``congestion.rpt``. ``make ci-flow`` runs the
check after the flow and fails with it, and ``make signoff`` needs it.

The router writes a report for each round that ends with overflow, and
its final report only where overflow is left, so a missing final
report can mean a clean last round or a lost file. The measurement
therefore also counts, in the layout session, the overflow of every
gcell edge that the routed database holds at the end of the stage,
from the capacity and usage of each layer. These counts equal those of
the router's report of the same route in every band and direction.
The measurement lists each report as read, present or absent, with the
reason, and records a fault where a report breaks a rule of the
following table.

=====================================  ===================================================
Report                                 Rule
=====================================  ===================================================
``congestion-1.rpt`` up to the last    one for each round up to the last one found, with a
round found                            report after every round in the settings
``congestion.rpt``                     present only after round reports and equal to the
                                       last of them, absent only where the routed
                                       database and every later route of the stage show
                                       no overflow
``congestion_post_recover_power.rpt``  present exactly where the routed database holds
                                       overflow, and equal to it
every report that is read              opened, every line understood, at least one edge
=====================================  ===================================================

The check was seen to fail on the bad inputs of the following table.
The global route stage was run alone on four threads, from one
clock-tree database, as it stands and with its rounds cut to four
(``-congestion_iterations 4``), which leaves 1 track in the north
band. The other inputs are copies of these runs' reports, list and
measurement with the change given, and the measurement was repeated on
each run's routed database in a layout session of its own. Each line
follows ``check_band_overflow:``.

==========================================  ===================================================
Input                                       Line
==========================================  ===================================================
as it stands, empty list                    PASS last round 0 north, 0 south
four rounds, empty list                     FAIL last round 1 north, 0 south, and
                                            signoff/pending has no row engine_band_overflow
four rounds, row giving "1 north, 0 south"  PASS last round 1 north, 0 south, listed in
                                            signoff/pending
four rounds, row giving "2 north, 0 south"  FAIL last round 1 north, 0 south, but the row
                                            engine_band_overflow gives 2 north, 0 south
four rounds, ``congestion.rpt`` renamed     FAIL measurement: congestion.rpt is missing while
                                            the routed database holds 1 track of overflow, so
                                            the last round is not known
four rounds, ``congestion-2.rpt`` removed   FAIL measurement: congestion-2.rpt is missing,
                                            although round 4 left a report
four rounds, ``congestion:1`` of            FAIL measurement: congestion-4.rpt has 2 lines not
``congestion-4.rpt`` made                   understood, the first: comment: capacity:20
``congestion:one``                          usage:21 congestion:one
as it stands, final report of another       FAIL measurement: congestion.rpt differs from
route added                                 round 4, so one of them is from another route
as it stands, ``band_overflow.txt``         FAIL no measurement: No such file or directory:
removed                                     build/cpmd/orfs/reports/asap7/cpmd/base/band_overflow.txt
as it stands, a last-round figure           FAIL line 9 not understood: last south 0 - 0 0
written as ``-``
``band_overflow.txt`` of the earlier        FAIL no routed-database figure for the north and
script                                      south bands
==========================================  ===================================================

A final report that is lost after a route whose repairs then clear all
of its overflow still reads as a clean last round, because the files
left behind are the same as after a clean one. A route whose repairs
leave overflow after a clean last round fails as not known.

9.4 Detailed route, antennas and fill
-------------------------------------

Detailed routing runs the stock stage on eight threads and repairs
antennas, of which ASAP7's technology LEF states none. The rows are
then filled with ``FILLER`` and ``FILLERxp5`` cells of the three Vt
flavours. Decap cells are left out, because placed after routing they
can break the spacing to wires.

9.5 Final report
----------------

The flow's final report writes ``6_final.odb``, its DEF and netlist,
and extracts ``6_final.spef`` by the platform's rules. The platform
gives the M8 and M9 mesh no resistance, which stops the report's drop
analysis, so a hook before it sets them to the extraction rules'
8.4e-3 and 8.9e-3 kohm/um.

10 ECO and outputs
==================

The ECO stage reads ``6_final.odb`` and the flow's extraction, for the
slow and the fast corner, with the flow constraints (2.5). Where setup
misses 5 ps or hold misses 5 ps it removes the fillers, repairs setup,
then hold, and puts a ``BUFx2`` in front of each end that still
misses hold, for up to four rounds. Only new and resized cells move in
the legalization that follows. The nets of every cell that was added,
resized or moved lose their wires, and the global and detailed route
lay them anew. Fill and the supply connections follow. The stage runs,
and writes its outputs, also when there is nothing to repair, and it
records the slack before and after in ``eco/eco.txt``.

The flow's extraction reads hold about 2 ps higher than the sign-off
(+7.3 against +5.4 ps on release 1.1's worst path), so the registers
behind the 47 ``dec_*`` inputs are repaired to 8 ps. For the repair
alone their clock pins carry a hold uncertainty of 11 ps, the 8 ps of
the constraints (read from ``cpmd_common.sdc``) and the 3 ps between
the two margins. The uncertainty is set back before any output is
written, so the written constraints and the reported slack are those
of the constraints. ``eco.txt`` also gives the worst ``dec_*`` hold
slack and the setup slack of ``dec_tx_credit`` before and after the
repair. On release 1.1's routed database (run e1) the repair raised
the ``dec_*`` hold from +7.3 to +10.6 ps on the flow's extraction and
from +5.4 to +8.9 ps in the sign-off, with ``dec_tx_credit`` setup at
+7.7 ps before and after. On the layout of release 1.2 every ``dec_*``
input already met 8 ps (+10.8 ps) after routing, so the stage had
nothing to repair.

The setup margin is 5 ps from release 1.2.1 on, 1 ps over the +4 ps
that the release asks for at sign-off. On release 1.2.1's layout the
repair took the least setup slack from +0.9 to +5.5 ps on the flow's
extraction, with hold at +8.5 ps after it (run t3e).

Before the repair the stage also moves clock cells off the far ends
of short rows. The rows beside a memory end at its halo, and the rails
of such a row end are fed by the M5 straps of one side only. Where
the nearest strap lies behind the memory, a row end of up to 10.4 um
hangs from one strap (east of the third sample memory, east of each
engine's second stack memory, west of the a-priori memories). Clock
buffers and clock gates draw most of a row's current, and in run s9
two clock buffers 8 and 10 um from their strap dropped VDD by 3.02%
(21.2 mV) against the 3% limit, while the rest of the row drew about
10 uW. The stage reads the M5 straps of ``VDD`` and ``VSS`` and the
memories' halos from the database, finds every buffer or gate on a
clock net whose rail is fed from farther than ``ECO_RAIL_END`` (6.5 um)
for either supply, and moves it to 1 um inside that distance, where
the legalization takes it to the nearest free site. ``eco.txt`` gives
the count before and after. On run s9's layout it moved 31 clock cells
and left one at 6.6 um (run r28), and the sign-off's drop check then
read 2.10% (run s10).

The database and the DEF are written before the extraction, which
drops the router's patches. The outputs are placed where the sign-off
configuration expects them, as listed in the following table.

=========================  =============================================
File                       Contents
=========================  =============================================
``final/cpmd.def``         routed and filled layout, from the ECO
``final/cpmd.gds``         the DEF streamed with the cells' GDS
``final/cpmd.v``           netlist without fill and taps
``final/cpmd.spef``        extraction of the routed block
=========================  =============================================

The GDS is streamed by KLayout with the platform's layer map. The
KLayout technology finds its LEFs relative to the DEF's folder, so a
technology file is written for ``final/`` itself. Streamed with LEFs
that it cannot find, the GDS would lose its vias with only a warning.
The memories have no layout and stay empty cells.

11 Hand-off views
=================

``make views`` writes the views of the block for a level above it into
``views/`` of the build folder, as listed in the following table. The
LEF, the Liberty models and the SDC files are also committed under
``views/`` of the repository, and the sign-off holds them equal to the
rebuilt ones (``[[rebuilt]]``). ``make views_update`` copies the built
ones over the committed ones. The Tomelloso-CPMD integration notes,
section 9, say how each view is made and what it serves.

=====================================  =========================================
File                                   Contents
=====================================  =========================================
``cpmd.gds``                           layout, memories empty
``cpmd.lef``                           abstract, occupied layers blocked, supply
                                       pins on M9
``cpmd.v``                             netlist without fill, tap and decap cells
``cpmd_rcmax.spef``,                   extraction, one RC model for both
``cpmd_rcmin.spef``
``cpmd_func.sdc``, ``cpmd_shift.sdc``  constraints of each mode as read on the
                                       routed block, self-contained
``cpmd_slow.lib``, ``cpmd_fast.lib``   timing models at SS and FF
``cpmd_compare.rst``                   models against the flat block
=====================================  =========================================

Each Liberty view is written in a session of its own corner. With
both corners loaded the fast view would take the slow clock-to-output.
The sessions read a copy of the constraints without the driving
cells, which name the slow library and would add the clock port's
driver to every arc.

12 Timing reports
=================

``make timing_route`` and ``make timing_eco`` time the block before and
after the ECO with its extraction, one mode and corner a session, as
the sign-off does: ``func`` at SS, TT and FF and ``shift`` at SS and
FF, each with its committed constraints. Each report holds the worst
slacks, the worst paths, the clock latencies, the largest clock slew
at a register, and the spread of the registers on port paths around
their clock's mean arrival against 5% of the period or 30 ps,
whichever is larger.

13 Checks
=========

Two checks of the project's own hold each placed layout to this
document. The floorplan check reads the placed DEF, the synthesized
netlist and the flow settings, and the Vt check reads a netlist or a DEF. Their rules are
listed in the following table.

====================  ==================================================
Rule                  Bound
====================  ==================================================
aspect                core width over height from 1.0 to 1.4
outline               die and core at the coordinates of 4.1, die at
                      most 71,300 um2
utilization           synthesized netlist 56% +- 0.5% of the core,
                      placed from 50% to 72%
memories              16, fixed inside the core, each with a halo,
                      upright or mirrored
pin edges             24 um clear in front, no memory back within 30 um
rows                  at least 14 um long
pins                  ``smp_*`` west, ``dec_*`` east, all others south,
                      supply pins on M9
routing layers        signals M2 to M7
scan chains           16, chain 15 on ``pclk`` and the others on
                      ``core_clk``, each from its ``scan_in`` to its
                      ``scan_out``, none ending on a first synchronizer
                      stage, every scan flop on a chain, each scan
                      output net holding its port and driver alone
plain flops           the reset synchronizers only, spare flops aside
spare groups          48, all alike, every cell fixed and RVT, every
                      input on a tie net of its group, every output but
                      the ties' without a net
SLVT share            at most 35% of the cells, taps and fillers aside
flops, clock gates    LVT or RVT
and clock buffers
====================  ==================================================

13.1 Pin check
--------------

The pin check (``scripts/check_pins.py``) compares the signal pins of
LEF abstracts and DEFs with the pin plan (4.3), pin by pin. A pin
fails when it is missing, is not in the plan, has other than one
shape, or differs in layer, centre or size. A plan row fails when its
shape does not touch its edge of the die. The check prints one line a
fault and exits with 1. It also fails on a missing file and on any line
of the plan, of a LEF pin or of the DEF's pin section that it cannot
read. Supply pins are left out. ``make check_pins`` checks the final
DEF, the built LEF and the committed one, and ``make signoff`` needs
it. CI stops the flow after the ECO, so ``make ci-pins`` checks the
ECO's DEF and the committed LEF there.

The check was run on the layouts and bad inputs given in the following
table. The floorplan is that of commit 895e75d on the netlist of
release 1.1, and every bad plan or view is a copy with the change
listed.

=============================================  ========  ================================================
Input                                          Expected  Seen
=============================================  ========  ================================================
final DEF and ECO DEF of release 1.1           pass      pass, 289 signal pins, 2 supply pins left out
committed LEF abstract of release 1.1          pass      pass, 289 signal pins, 2 supply pins left out
floorplan DEF, after ``flow/pins.tcl`` and     pass      pass, 289 signal pins, every one ``FIXED``
after the power grid
plan with ``apb_paddr[0]`` one M3 track        fail      fail, for the ECO DEF and the committed LEF
(0.036 um) east, row ``irq`` dropped, row                each: ``apb_paddr[0]`` moved, ``spare_out``
``spare_out`` added                                      missing, ``irq`` extra
plan row ``irq`` without its depth             fail      fail, the row unparsed and ``irq`` extra
LEF pin with a ``POLYGON`` added               fail      fail, the line unparsed
DEF pin with ``+ MASK 1`` added                fail      fail, ``+ MASK`` unparsed
missing DEF, missing plan                      fail      fail, no such file
no LEF or DEF named                            fail      fail
=============================================  ========  ================================================

14 CI gate
==========

``make ci-gate`` passes or fails the routed block after ``ci-flow``. In
CI it reads the ECO stage's database and extraction, with the ECO's
DRC report where the ECO routed anything and the router's otherwise. Given
no database, it reads ``6_final.odb`` with the flow's ``6_final.spef``
where the final report is newer than the route, and otherwise
``5_route.odb``, which it extracts once by the platform's rules. The
routed database of r11 missed setup at SS by 1.7 ps before the ECO,
which the gate failed, and passed at +3.1 ps after it. Both modes are timed at SS and
at FF, each mode and corner in a session of its own, with the
committed constraints read after ``clock_tree_built`` is set (2.5).
Only one corner's libraries are read in a session, because with both
loaded the fast corner takes slow delays. The four sessions run side
by side on one thread each.

The gate builds nothing. It prints one line a check, writes
``gate/summary.txt`` with a file of details for each check beside it,
and exits with 1 when any check fails. A check also fails when its
database, report or list is missing, when a line of it cannot be
read, and when its session stops with an error or runs past 3,600 s.

14.1 Checks
-----------

The checks and what fails each are listed in the following table.

=====================  =====================================================
Check                  Fails on
=====================  =====================================================
``macros``             a memory that is not fixed, leaves the core,
                       overlaps another, has its corner off the site and
                       row grid or a signal pin off the M4 tracks, or
                       stands in an orientation of the other band (4.2),
                       or a count other than 16
``supply``             a power or ground pin of any instance, memories
                       included, that is not on ``VDD`` or ``VSS``
``unrouted``           a signal net of two pins or more that has no wire,
                       or whose wire misses a pin
``drc``                a violation in the router's or the ECO's DRC
                       report
``pending``            a row of ``signoff/pending`` that is not a key
                       followed by a reason
``sdc``                an object or list that matches nothing, or an
                       error, while the constraints of either mode are
                       read
``unconstrained``      an endpoint without a setup or hold check in
                       either mode
``slack_MODE_CORNER``  a negative worst setup or hold slack, unless
                       ``signoff/pending`` holds the row ``cpmd:slack``
=====================  =====================================================

The timer lists two kinds of pin as unconstrained endpoints that are
not, and the gate counts them apart. The first are the 31 input ports
that drive nothing (``apb_pwdata[31:5]``, ``apb_paddr[1:0]``,
``apb_penable``, ``smp_desc[31]``). The second are pins whose only
check is the bound of one core period from the reset ports (2.4), the
first stages of both reset synchronizers, and in the shift mode also
``u_control.u_core_status.core_alive``. The timer reports their paths
against that bound, so they are timed.

Negative slack passes only while the open items hold ``cpmd:slack``
for the whole check, and the line then says so. A row for one item of
the check (``cpmd:slack:ITEM``) does not count. Rows of other keys are
read only for their form.

14.2 Results
------------

The results on the databases of run r1 (commit 7fbd2b2), which the
flow wrote through the final report, are given in the following
table. Both are timed with the same extraction rules, so
their slacks agree.

=====================  ==============================  ==============================
Check                  ``5_route.odb``                 ``6_final.odb``
=====================  ==============================  ==============================
``macros``             pass, 16 memories               pass, 16 memories
``supply``             fail, 2,224 of 1,688,326 pins   pass, 1,688,326 pins
``unrouted``           pass, 171,537 nets              pass, 171,537 nets
``drc``                pass, 0 violations              pass, 0 violations
``pending``            pass, 25 rows                   pass, 25 rows
``sdc``                pass, 0 in each mode            pass, 0 in each mode
``unconstrained``      pass, 0 in each mode            pass, 0 in each mode
``slack_func_slow``    setup 2.5, hold 32.4            setup 2.5, hold 32.4
``slack_func_fast``    setup 124.9, hold 7.4           setup 124.9, hold 7.4
``slack_shift_slow``   setup 5,156.0, hold 32.4        setup 5,156.0, hold 32.4
``slack_shift_fast``   setup 5,584.5, hold 7.4         setup 5,584.5, hold 7.4
run time               38 to 47 s, with extraction     21 to 35 s
=====================  ==============================  ==============================

In ``5_route.odb`` the supply pins of 1,112 cells are on no net: the
1,016 buffers of the scan-enable tree (6), the 26 scan port buffers
and the 70 buffers of the memory clock chains (8.3). The hooks that
add them do not connect their supply pins, and the final report's
supply connection does, so ``6_final.odb`` passes. The hooks now
connect their own cells (commit f4a0ca3). On ``5_route.odb`` of run r4
the gate passed all 11 checks, with setup at +8.9 ps and hold at
+13.2 ps in the functional mode, and so did the CI run at commit
475be6d.

Each session takes 20 to 30 s, and the layout checks a few seconds
ahead of them. Note that ``cpmd:slack`` is still listed although
every slack is met, and each slack line says so.

14.3 Bad inputs
---------------

Every check was seen to fail on a bad input, made as listed in the
following table. The database edits were made with odb commands in a
layout session on a copy of ``6_final.odb`` (``setLocation``,
``setPlacementStatus``, ``setOrient``, ``disconnect``, ``connect``,
``odb::dbWire_destroy``) and written with ``write_db``. The gate then
read the copy with the flow's ``6_final.spef`` (``GATE_DB``,
``GATE_SPEF``). The other inputs were given by ``GATE_FUNC_SDC``,
``GATE_SHIFT_SDC``, ``GATE_DRC``, ``GATE_PENDING`` and
``GATE_TIMEOUT``. In every case but the last three, the named check
failed alone, or with ``unrouted`` where a moved cell left its wires.

=================  ===============================================  ==========================================
Check              Bad input                                        Line
=================  ===============================================  ==========================================
``unrouted``       ``3_place.odb``                                  164,607 of 164,607 nets without a wire
``unrouted``       wire of net ``_000001_`` (three pins) destroyed  1 without a wire
``unrouted``       flop ``u_control.u_apb_reset.logic_stage``       3 open
                   moved two sites
``slack_*``        the copy without a wire, with no SPEF            extraction stops on the open, the four
                                                                    slack lines fail
``macros``         sample memory of slot 1 moved half a site,       5 faults
                   a-priori memory of slot 0 set ``PLACED``,
                   north stack memory 1 turned to ``MX``
``macros``         boundary memory of slot 0 moved 27 um down,      4 faults, two overlaps, the core left
                   sample memory of slot 0 moved 0.108 um west
``supply``         ``VDD`` of the boundary memory of slot 1         2 off ``VDD`` and ``VSS``
                   disconnected, ``VSS`` of one flop on ``VDD``
``sdc``            func: ``set_case_analysis 0 [get_pins            func 1
                   u_control/no_such_cell/A]`` added
``sdc``            shift: a missing port, cell, clock and pin       shift 7
                   named in four lines
``unconstrained``  ``irq`` left out of the ``pclk`` output delays   1 in each mode (``irq``)
``drc``            one made-up ``Short`` on M2 in the report        1 violation
``drc``            a report holding ``DRC clean``                   1 line not understood
``drc``            no report                                        no report
``pending``        a row ``cpmd:timing`` without a reason           1 line not understood
``pending``        no list                                          no list
``slack_*``        func core period 700 ps, row ``cpmd:slack``      ``slack_func_slow``, setup -38.5 ps; with
                   taken out                                        the row it passes as listed
all                no database                                      9 of 11 fail, no session started
sessions           a missing FF library                             both FF sessions exit with 1, 4 checks
                                                                    fail
sessions           ``GATE_TIMEOUT=5``                               every session times out, 6 checks fail
=================  ===============================================  ==========================================

15 Metal-only ECO
=================

This section gives release 1.3's metal-only ECO as it ran at commit
1a97632. Release 1.4 holds the change in the RTL and is a new layout
of the committed flow, so the ECO's make includes are no longer read by the
Makefile, and its scripts and patches stay in the tree unchanged.

15.1 Method
-----------

Release 1.3 makes ``STATUS`` bit 3 read the inverted synchronized
core-alive bit, on the routed base layout, with changes to the metal
and via layers only. The script ``flow/metal_eco.tcl`` reads the base's
final DEF and finds every cell and net by query, so that it runs
unchanged on any base with the same RTL and spare grid. It adds,
removes, resizes and moves no cell and adds no flop. Only ``spare_*``
cells and their tie nets are connected anew.

The new term joins bit 3 of the read data ahead of the hold mux of the
``apb_prdata[3]`` flop, which loads on ``quick`` from the free-running
``pclk``. Of that mux's inputs, the enable nets are shared with the
muxes of bits 2 and 4 and the hold input comes back from the flop's
own output, so the one input left is the read data. The netlist has no
single net for the ``STATUS`` address. Bits 0 and 1 of ``STATUS`` each
enter their read mux in an OR group with the same two nets, which are
both low at index 2 alone (checked over all 1,024 index values on the
base netlist), so a spare NOR2 of these two nets gives the decode. The
hold stage of ``u_alive_sync`` is a scan flop with only ``QN``, and
synthesis keeps register polarity, so its ``QN`` net is the inverted
core-alive bit and no inverter is needed. The logic is the following.

.. code-block:: text

   is_status      = NOR2(not_status_a, not_status_b)
   read_data3_new = AO21(A1 = is_status, A2 = alive_sync_n, B = read_data3_old)

Both cells come from the one group nearest the centroid of the hold
mux, the alive flop and the decode and read-data drivers that still
has its ``nor0`` and ``ao0`` tied off.

15.2 Held wiring
----------------

The patch step cuts and joins the pins and writes ``patched.def``, in
which every net keeps its base wiring. It stops if a changed net has
wiring above M5 in the base. The route step reads ``patched.def`` in a
scratch session and turns the wiring of every net outside the change
into special wiring of that net, so that the router can neither route
nor push it. The changed nets keep their wiring as regular wiring of
the same net. The router loads that wiring as routed, trims the
branches that end on cut pins and routes only the branches to the new
pins, on M2 to M5. A violation left by the router stops the step.
``flow/metal_eco_splice.py`` then copies the wiring of the changed nets
from the scratch DEF into the patched DEF, with any via that the
router generated. No repair stage runs.

Run m1 removed the wiring of the changed nets and routed them whole.
The router then chose new access points on 7 pins of ordinary cells
on those nets (2 on ``_026097_``, 3 on ``_046299_`` and 2 on
``_046304_``), each a V1 moved along its pin by 36 to 72 nm, which
breaks the M1 rule of 15.5. From run m2 on the base wiring is kept.
The router then reuses the base's landings, and the read mux pin keeps
its V1 and the M2 and M3 above it under its new net.

The outputs step reads the spliced DEF in a fresh session and runs
the layout tool's wiring check, which must find no open, dead end or
ring on any net. It then writes the database and the netlist. The GDS
is streamed from ``metal_eco/`` with a KLayout technology of its own.

==========================  ==============================================
File in ``metal_eco/``      Contents
==========================  ==============================================
``connections.tsv``         each pin joined or cut (action, cell, pin, net)
``patched.def``             base layout with the new connectivity
``scratch.def``             scratch session after routing
``cpmd.def``                the ECO layout
``cpmd.odb``                database read from ``cpmd.def``
``cpmd.gds``                the DEF streamed with the cells' GDS
``cpmd.v``                  netlist without fill and taps
``cpmd.spef``               extraction of the ECO layout (15.3)
``report.txt``              own check of the DEF against the base
``timing_<corner>.*``       slack summary and paths, with their logs
==========================  ==============================================

15.3 Extraction
---------------

The ECO's extraction must be the one that wrote the base's hand-off
SPEF, so that the two compare like for like. The extract step builds
that session again on ``cpmd.odb``. It reads the libraries of both
corners, the database, the constraints that the ECO stage wrote
(``eco/cpmd.sdc``), the platform's layer values and the M8 and M9
resistance of the final report, and then extracts with the platform's
rules. Without the libraries and the layer values the same rules cut
the wires into other pieces, and the resistance of nearly every net
changes (172,331 of 172,363 nets differed in run m1's extraction of
the base).

``make check_eco_extraction`` passes the base's final DEF through the
same outputs and extract steps into ``metal_eco/base/`` and compares
the result with ``final/cpmd.spef`` net by net. The total capacitance
and the sum of the resistors of every net must agree to the 6 digits
that the files print, with the same number of resistors. The check
was seen to fail on run m1's extraction of the base, as given above.
Release 1.2's hand-off SPEF was written by the final report, and
release 1.2.1's by the ECO stage after its repair. The check passes on
both (runs m2, m3 and m4).

15.4 Connections
----------------

Runs m2 to m4 are those of the present scripts. Run m2 started from
release 1.2's final DEF (SHA-256 beginning ``a4db4aaf597b``), and runs
m3 and m4 from release 1.2.1's (``70b3302065c1``), the base that
release 1.3 freezes. Run m4 is the ECO chain of ``make signoff`` on
release 1.2.1's database at commit 87be002, without the whole sign-off.
All three took group ``c7r0``, 22.8 um from the read logic, as run m1
did, and all made the connections of the following table, with the
same net names.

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

The base nets keep their names from release 1.2 to 1.2.1 because the
RTL and synthesis did not change. Any other base can give other names.

15.5 Checks
-----------

``make check_metal_eco`` compares the ECO's DEF with the base's. It
counts cells added, removed, resized and moved, which must all be 0,
and requires that the nets whose text changed are exactly those of the
connection list and that the special nets, pins and blockages are
unchanged. It then compares the shapes of each changed net by layer,
counting a via on its bottom, cut and top layers. M6 to M9 and V5 to
V8 must not change, and M1 may change only where a V1 via lands
inside a spare cell. Shapes are compared by place over all changed
nets together, so a V1 that stays in place under a new net counts as
unchanged. ``make check_eco_floorplan`` runs the floorplan check on
the ECO's DEF with the connection list, whose spare rule accepts a
spare pin on exactly its listed net, and the pin check against the pin
plan. The three runs gave the figures of the following table.

==============================  ======================  ======================  ======================
Check                           Run m1 (1.2)            Run m2 (1.2)            Run m3 (1.2.1)
==============================  ======================  ======================  ======================
cells added, removed,           0, 0, 0, 0              0, 0, 0, 0              0, 0, 0, 0
resized, moved
nets changed                    8, the listed nets      8, the listed nets      8, the listed nets
special nets, pins, blockages   unchanged               unchanged               unchanged
M1 (V1 landings)                +14/-12                 +7/-5                   +7/-5
M2                              +62/-56                 +22/-13                 +22/-14
M3                              +87/-58                 +19/-2                  +20/-2
M4                              +88/-25                 +28/-4                  +35/-3
M5                              +41/-0                  +15/-0                  +21/-0
V1, V2, V3, V4                  +14/-12, +20/-18,       +7/-5, +5/-0,           +7/-5, +5/-0,
                                +28/-15, +26/-0         +6/-1, +10/-0           +7/-1, +14/-0
M6 to M9, V5 to V8              no change               no change               no change
M1 away from spare cells        14, FAIL                0                       0
router violations               0                       0                       0
wiring check                    not run                 no fault                no fault
floorplan check, spare rule     7 listed spare pins     7 listed spare pins     7 listed spare pins
pin check                       289 pins as planned     289 pins as planned     289 pins as planned
base extraction against         172,331 nets differ,    0 nets differ           0 nets differ
hand-off SPEF                   FAIL
==============================  ======================  ======================  ======================

In runs m2 and m3 the 7 added V1 vias land on the 7 spare pins that
are joined, and the 5 removed ones are the tie-off landings of the 5
spare inputs that are cut. Every pin of an ordinary cell keeps its
base V1 and M1. The floorplan check was seen to fail when the bit 3
joins were left off the connection list (on ``spare_c7r0_ao0/A2``),
and the wiring check was seen to fail with 15 faults when one M5
segment of ``eco_read_data_3`` was deleted from run m2's DEF. The stop
on router violations has not been seen to act, because no run left
any.

Run m4 gave the figures of run m3 in every row of the table above. Its
checks of the ECO's netlist and views gave the results of the
following table.

==========================  ================================================
Check                       Run m4 (1.2.1)
==========================  ================================================
``status_synth``            143,277 cells with the macros, Vt check passed
``status_sim``              ``core_reset`` and ``apb_reset`` passed, bit 3
                            read 29 and 2 times
``eco_net_bound``           8 nets listed, goal ``nets_rerouted`` at most 8
``eco_equiv``               equivalent to the patched RTL, exit 0
``eco_scan``                16 chains shifted, 50 clock gates captured
``eco_reset``               patched RTL and ECO netlist, 0 errors each
``eco_check_pins``          289 pins as planned in the DEF and both LEFs
==========================  ================================================

15.6 Timing
-----------

The base is timed on its hand-off SPEF and the ECO on the extraction of
15.3, in the functional mode, one corner a session. The following
table gives the worst slack in ps of run m3, on release 1.2.1. Run m4
gave the same figures.

==========================  ==========  ==========  ==========  ==========
Figure                      Base SS     ECO SS      Base FF     ECO FF
==========================  ==========  ==========  ==========  ==========
setup, worst                +4.5        +4.5        +125.7      +125.7
hold, worst                 +33.2       +33.2       +5.8        +5.8
setup into apb_prdata[3]    +5,396.0    +5,314.2    +5,697.1    +5,665.2
hold into apb_prdata[3]     +120.0      +120.0      +53.2       +53.2
==========================  ==========  ==========  ==========  ==========

Run m2, on release 1.2, gave the figures of the following table.

==========================  ==========  ==========  ==========  ==========
Figure                      Base SS     ECO SS      Base FF     ECO FF
==========================  ==========  ==========  ==========  ==========
setup, worst                +3.7        +3.7        +121.6      +121.6
hold, worst                 +25.7       +25.7       +10.9       +10.9
setup into apb_prdata[3]    +5,394.9    +5,324.4    +5,696.9    +5,669.8
hold into apb_prdata[3]     +118.7      +118.7      +52.8       +52.8
==========================  ==========  ==========  ==========  ==========

The ECO changes no worst slack of the block. The worst setup path into
``apb_prdata[3]`` still starts at ``apb_paddr[9]`` and now passes the
AO21 from its ``B`` input, which adds 80.6 ps at SS in run m3. The
path through the NOR2 has +5,559.2 ps at SS. Run m1's timing is left
out, because its extraction was not that of the hand-off SPEF.

15.7 Views
----------

The views of the ECO are made by the base's views script from a
database that is read from the ECO's DEF. That database must hold what
the base's database holds wherever the views read it. To find what a
DEF leaves out, the base's own final DEF was taken through the same
step and its views were compared with those of the base's database.
Two differences were found, and both are now repaired in the step.

The base's database carries the resistance and capacitance of every
layer, as the platform's layer settings and the M8 and M9 values of
the final report leave them, and the extraction of the views reads
them. A DEF carries none, so the step sets them again before it writes
the database. It reads the slow libraries first, because they give the
units of these values. Without them the values were stored in other
units, and the extraction again differed on nearly every net.

The DEF writer sorts the nets by name, where a database keeps them in
the order in which they were made. The extraction lists the coupling
capacitance of each net in database order, and the timing model sums
it in that order. With the nets in name order, every net had the
base's capacitance and resistance, but 7,084 nets listed their
coupling in another order, and 23 values of the SS Liberty and 18 of
the FF one moved in their last digit. The step therefore reads a copy
of the DEF whose nets follow the order of the base's database, which
it lists from ``eco/cpmd.odb``. The copy puts the pins after the nets,
because a pin that is read first makes its net first, and the supply
pins last. Nets that the base does not hold, the ECO's two new nets,
follow all others, as an edit of the database would add them.

The following table gives the views of release 1.2.1's own final DEF
against those of its database in run m4, for each state of the step.

==============================  ================  ===============  =================
State of the step               SPEF nets that    ``core_clk``     Liberty lines
                                differ            mean arrival SS  that differ (SS)
==============================  ================  ===============  =================
base's database                 reference         343.3 ps         reference
DEF as read, no layer values    172,395           351.0 ps         10,608
layer values before libraries   172,395           331.9 ps         not compared
layer values, name order        0                 343.3 ps         23
layer values, base's order      0, same text      343.3 ps         0
==============================  ================  ===============  =================

In the last state the constraints, the abstract, the netlist and both
SPEF files are the same text as the base's, and the Liberty of both
corners is the same. The ECO's views are built in that state and
committed under ``views/eco`` by ``make eco_views_update``. Their
constraints and abstract are the base's, and the mean clock arrivals
agree to 0.1 ps at both corners.

The ECO's SPEF changes the resistance of the six nets that were
rewired and adds the two new nets. Its new M2 to M5 wiring also
changes the coupling, so the capacitance of 272 nets changes, among
them leaf and trunk nets of both clock trees, ``core_rst_n`` and
``scan_in`` bits 2, 3 and 14. Of the 3,685 tables and attributes of
the SS Liberty, 286 differ from the base's, on 66 pins, and 284 of the
FF one. Their changes are given in the following table.

================================  ===============  ===============  =============================
Pins and figure                   SS change        FF change        Cause
================================  ===============  ===============  =============================
``apb_paddr`` bits 4, 5, 10 and   +37.2 ps         +14.5 ps         new path through the NOR2
11, setup to ``pclk``                                               and the AO21
``apb_paddr`` bits 2, 3 and 6     up to +0.56 ps   up to +0.19 ps   load of the new pins and
to 9, setup to ``pclk``                                             wiring on the decode and
                                                                    read-data nets
``apb_prdata`` bits 2 and 15,     +0.37, -0.15 ps  +0.14, -0.07 ps  coupling to the new wiring
clock to output
``pclk`` minimum period           +0.11 ps         +0.05 ps         coupling on the ``pclk`` tree
``scan_in[11]``, setup and hold   up to 0.10 ps    up to 0.04 ps    coupling to the new wiring
``core_rst_n``, ``scan_in`` bits  +0.003 to        +0.003 to        coupling to the new wiring
2, 3 and 14, input capacitance    +0.012 fF        +0.012 fF
arcs of the other pins            below 0.1 ps     below 0.1 ps     coupling to the new wiring
================================  ===============  ===============  =============================

Only the first row follows from the new function. The other changes
come from the load and coupling of the new wiring and stay below
0.6 ps, so the views differ from the base's slightly beyond the paths
through the new cells.

15.8 Sign-off subsets
---------------------

In run m4 two subsets of the ECO's sign-off configuration were run on
release 1.2.1's ECO, with the verdicts of the following table. The
whole sign-off and its timing, layout, deck, RTL, mutant and power
groups were not run.

==================================  =========================================
Subset                              Result
==================================  =========================================
lock, design, frozen, goals,        FAIL on goals alone. The lock, 14 design
rebuilt                             items, 15 frozen ones and 5 views passed.
equiv, structure, crossings         PARTIAL, all three passed
==================================  =========================================

The five goals of the ECO passed (no cell added, removed, resized or
moved, and 8 nets rerouted against a bound of 8). The other three
goals, ``bench_pass_cycles``, ``bench_codeword_cycles`` and
``die_area_um2``, come from the bench and size checks, which the subset
leaves out, so they measured no figure and were reported as errors.
They are left to the whole sign-off.

In run m5 the timing and layout groups of the same configuration were
run on the same ECO, at commit 91ba591, each at ``-j 2`` beside the
release-bar run of release 1.2.1. Their results are given in the
following table.

==================================  =========================================
Subset                              Result
==================================  =========================================
parasitics, slack, electrical,      PARTIAL, all four passed: setup +6.7 ps
corners                             (``func``, SS), hold +7.1 ps (``func``,
                                    FF), against +6.1 and +7.1 ps of the
                                    base in run s7
lvs, routing, drc                   lvs and routing passed; drc had not
                                    ended after 67 minutes and was stopped,
                                    so it has no verdict
==================================  =========================================

15.9 Whole sign-off
-------------------

Run s8, ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record THREADS=8``
from a clean checkout of commit 8259c75 with an empty build folder,
rebuilt release 1.2.1's final DEF byte for byte, signed it off
(SIGNOFF PASS, 29 passed), ran the ECO chain, whose every own check
passed with the connections and shape counts of runs m3 and m4, and
signed the ECO off by ``signoff/cpmd_eco.toml`` (SIGNOFF PASS, 30
passed, frozen 15 of 15, goals 8 of 8). The groups that the subsets of
15.8 left out, the bench, coverage, mutants, RTL, gate-level, power and
DRC groups among them, passed in that run. Setup was +6.7 ps and hold
+7.1 ps. The record of the release gives the verdict lines and the
worst paths beside the base's.
