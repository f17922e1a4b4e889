.. ====================================================================
.. p1_placement.rst  First placement of the full-size block
.. ====================================================================

===================================
Run p1: first full-size placement
===================================

1 Run
=====

The committed flow of commit 3b57438 was run from an empty build
folder with four threads (``make place_repair``, then ``make timing
timing_repair check picture``). It took the full RTL through
synthesis, floorplan, power grid, scan swap, global placement, scan
stitching, detailed placement and the setup repair that follows it.
Timing is the functional mode at SS with scan, clock gates, 5% derates
and 22 ps uncertainty, with ideal clocks.

2 Results
=========

The main figures are given in the following table.

=================================  ==================  ==================
Figure                             Detailed placement  After setup repair
=================================  ==================  ==================
synthesized cells                  153,207
placed cells                       165,816
SLVT share                         16.3%
setup WNS                          -98.0 ps            -39.7 ps
setup TNS                          -7.83 ns            -1.20 ns
hold WNS (SS)                      +18.5 ps            +18.7 ps
core                               301.9 x 238.4 um
floorplan and Vt checks            pass
=================================  ==================  ==================

The worst unit paths after detailed placement, from the flow's
report by unit, were these:

====================================================  ========  =================
Unit                                                  WNS (ps)  After repair (ps)
====================================================  ========  =================
``g_engine[1].u_engine.u_branch_forward``             -98.0     -12.9
``g_engine[0].u_engine.u_branch_backward``            -77.1     -6.9
``g_engine[1].u_engine.u_acs_forward``                -56.7     met
``g_engine[0].u_engine.u_frontend``                   -35.9     -1.7
``u_reestimator.u_update``                            met       -39.7
====================================================  ========  =================

Every port path met its budget after the repair. The least slack was
+63.9 ps at ``dec_tx_data[20]`` (482 ps budget) and +178.6 ps at
``smp_ready`` (296 ps budget).

3 Diagnosis and fix
===================

The branch-metric unit forms 64 projections by shift and add, adds the
offset and the a-priori term, rounds and clamps in its last stage,
which is 23 logic levels. The re-estimator's update adds the three
smoothed terms and the 25% scale bias in one cycle through a ripple
carry (16 levels). Both are fixed in the RTL by moving work between
stages, since neither has spare latency to give. The repair step
already brings the block within about 5% of the period (-37 ps), so
the layout itself is not the limit.

4 Not checked
=============

Only the slow corner was loaded. Hold at the fast corner, hold into
the memories, clock skew and routing were not run in this record.
