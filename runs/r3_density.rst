.. ====================================================================
.. r3_density.rst  Placement density against engine-band overflow
.. ====================================================================

==============================================
Run r3: lower placement density for the bands
==============================================

1 Run
=====

Run r2 left 21 global-route edges over capacity in the north engine
band and 58 in the south band after the last round. The edges lie in
a strip near x = 157 to 164 um, y = 97 to 108 um, each 2 tracks over,
all horizontal. M2, M4 and M6 carry the horizontal wires, and the
engines' recursion arrays fill that strip. Run r3 built the flow of
commit 2d892a4 through detailed routing with the global placement
density lowered from 0.62 to 0.56 on the make command line, to spread
the cells of that strip, and the CI gate timed its routed database.

2 Results
=========

The results of r2 and r3 are compared in the following table.

=====================================  ===============  ===============
Figure                                 r2 (0.62)        r3 (0.56)
=====================================  ===============  ===============
overflow, first round, north / south   136 / 395        65 / 240
overflow, last round, north / south    21 / 58          1 / 39
router violations                      0                0
setup WNS, func, SS, routed            +2.5 ps          -1.8 ps
                                                        (TNS -6.1 ps)
hold WNS, func, FF, routed             +7.4 ps          +10.8 ps
=====================================  ===============  ===============

3 Decision
==========

The lower density halved the first-round overflow but did not clear
the last round, and the longer wires cost 4.3 ps of setup at SS. The
router clears the overflow of r2 without a violation, so r2's density
stays and the overflow stays listed in ``signoff/pending``. The ECO
stage was not run on r3.
