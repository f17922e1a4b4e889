.. ====================================================================
.. t1_tree.rst  Clock tree of release 1.2.1
.. ====================================================================

===========================================================
Runs d1 to d3 and t1 to t3: the clock tree of release 1.2.1
===========================================================

1 Runs
======

Release 1.2 missed the mean clock arrival at SS (358.8 ps against
356 ps). The runs below read the cause and make three attempts on it.
Each started from a copy of the build of run s6 (commit a9d3bda, same
RTL, pins, spare grid and placement as dba4ac3), so only the clock tree
stage and the stages after it ran again. The settings of each attempt
were edits of ``flow/cts.mk`` in a clone of dba4ac3. Attempt t3 with
the ECO's setup margin (run t3e) is the layout of release 1.2.1, and
its settings landed in the commit after this record.

=====  ===============================================================
Run    Content
=====  ===============================================================
d1     clock tree stage again on the placement of s6, same settings
d2     as d1, with the 720 spare cells removed from the placement
d3     clock tree stage again on the placement of release 1.1 (b1)
t1     attempt 1: leaves held at 64 sinks on ``BUFx12``
t2     attempt 2: ``BUFx16f`` and ``BUFx24`` allowed, ``BUFx24`` root
t3     attempt 3: as t2, with a buffer at least every 100 um
t3e    t3 with the ECO repairing setup to a 5 ps margin
=====  ===============================================================

2 Cause
=======

The tree builder is deterministic on a given placement: run d1 gave
release 1.2's tree again to the buffer (1,427 clock buffers, latency
364.5 to 385.4 ps) and run d3 gave release 1.1's (643 buffers, 342.3
to 362.5 ps). The spare groups do not block the tree. None stands on a
trunk buffer's site (the nearest, ``c4r2`` and ``c4r3``, lie 22 and 17 um
from the trunk buffer at 171.3, 121.2 um), and with every spare cell removed (d2) the
tree came out later still, at 384.5 to 405.8 ps. The spare groups moved
the placement a little, and the tree builder answered with a different
topology. Its delay is set by the trunk, as the following lines of the
slowest path of release 1.2 show (arrival at each cell's clock input,
SS, placement estimate after the tree stage).

.. code-block:: text

   L1 clkbuf_0_core_clk        BUFx12 (194.9, 58.3) fo  6 span  88 um   20.5
   L2 clkbuf_1_0__f_core_clk   BUFx12 (171.3,121.2) fo  8 span  20 um   73.0  +52.5
   L3 clkbuf_leaf_2_core_clk   BUFx12 (175.3,128.8) fo  7 span 276 um  113.3  +40.2
   L4 clkbuf_2_2_0_core_clk    BUFx12 (168.9, 69.9) fo  1              174.4  +61.1
   L5 clkbuf_3_1__f_core_clk   BUFx12 (169.1, 69.4) fo 10 span 184 um  215.1  +40.7
   L6 clkbuf_leaf_6_core_clk   BUFx4  (122.1, 41.6) fo  1              268.5  +53.4
   L7 clockgate$_55            ICGx1  (121.7, 41.0)                    311.2  +42.7
   L8 clkbuf_0__030435_        BUFx12 (121.8, 40.8) fo  8 span  79 um  339.5  +28.2
   L9 clkbuf_leaf_5__030435_   BUFx8  (159.0, 57.5) fo  3              382.3  +42.8

The root stands at the ``core_clk`` pin in the south, the trunk climbs
to the middle of the die and comes back south to the gate. Each stage
is a ``BUFx12`` on a wire of up to 276 um of net span, and takes 40 to
61 ps. Release 1.2's trunk put one more stage than release 1.1's
between the root and the engine gates (``L2`` to ``L3`` above, three
cells within 20 um of each other), and the gates' clock arrived at
155.9 to 158.9 ps against 141.0 to 142.8 ps. The latest branches are
those behind the 72 synthesis gates, which the builder hangs at the
leaf level of the tree, and the rest of the tree is balanced to them.

On M5 (19.3 ohm/um, 0.172 fF/um) a wire's own delay grows with the
square of its length and equals a trunk buffer's delay at about 80 um
at FF and 110 um at SS. The trunk's stages are well beyond that, so
they are wire-bound, and stronger cells alone speed up SS more than FF.

3 Attempts
==========

The attempts are compared in the following table. The mean arrival is
that of ``tree_report.tcl`` after the tree stage (placement estimate)
and after the ECO (flow extraction). The global-route columns are the
setup and hold slack at the end of the global route's repair, and the
engine-band overflow of the first and the last round (north / south).

=========================  ========  ========  ========  ========  ========  ========
Figure                     1.2 (s6)  t1        t2        t3        t3e       limit
=========================  ========  ========  ========  ========  ========  ========
clock buffers, core_clk    1,427     787       897       913       913
latency after the tree     364.5 to  369.0 to  349.0 to  354.6 to  354.6 to
stage (ps)                 385.4     390.9     362.3     368.3     368.3
mean, tree stage, SS       377.1     381.2     359.0     360.0     360.0
mean, tree stage, FF       222.9     225.4     226.2     224.1     224.1
setup, global route        n/a       +7.9      +7.4      +7.2      +7.2
hold, global route         n/a       -2.0      +1.8      -6.9      -6.9
overflow, first round      n/a       25 / 16   37 / 19   36 / 34   36 / 34
overflow, last round       0 / 0     1 / 0     0 / 0     0 / 0     0 / 0     0 / 0
mean after the ECO, SS     358.8     364.8     341.3     343.3     343.3     356
mean after the ECO, FF     210.6     214.8     213.5     211.8     211.8     212
setup after the ECO        +3.7      +1.8      -11.9     +0.4      +5.5
hold after the ECO         +10.8     +8.0      +3.2      +8.5      +8.5
=========================  ========  ========  ========  ========  ========  ========

Attempt t1 held the leaves at 64 sinks on ``BUFx12``, as release 1.1's
tree had them, on the guess that release 1.2's 577 ``BUFx4`` leaves
behind engine gate 1 had added the level. The leaves came out as asked,
but the trunk did not change and the tree was later. The guess was
wrong, and t1 was stopped after its final stage.

Attempt t2 allowed ``BUFx16f`` and ``BUFx24`` and made the root a
``BUFx24``. The trunk took the stronger cells and the mean at SS fell
by 17.5 ps, but FF stayed at 213.5 ps, over its limit, since the
trunk's wires still bind there. Its ``dec_*`` port registers also came
out up to 6 ps after the mean at FF, the ECO's hold repair added 406
buffers, and setup fell to -11.9 ps on ``dec_stop_slot``.

Attempt t3 added ``-distance_between_buffers 100`` to t2, from the
length above, so that no trunk stage runs far beyond the wire's
crossover. Both means are within their limits, at 343.3 ps and
211.8 ps, and the ``dec_*`` registers stand within 2.9 and 3.0 ps of
each other. Its least setup slack, +0.4 ps, lay on a path from
engine 0's reduction to the exchange lane 0, which carries two hold
buffers (62 ps) that the flow's hold repair put in at the tree stage.
That path is not an input, and is not the tree's to mend. Run t3e let
the ECO repair setup to a 5 ps margin (``ECO_SETUP_MARGIN``), which
gave +5.5 ps on the flow's extraction with hold unchanged at +8.5 ps.

4 Result
========

Release 1.2.1 takes t3's tree settings and t3e's ECO margin. The mean
arrival at FF is within its limit by only 0.2 ps, which is the margin
that a small change of the tree stage can take away, so the figure is
checked after every layout by the tree report. The whole sign-off of
the release is recorded in ``runs/s7_signoff.rst``.
