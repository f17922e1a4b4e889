.. ====================================================================
.. runs.rst  Table of layout and sign-off runs of cpmd
.. ====================================================================

=========================
Tomelloso-CPMD run table
=========================

1 Runs
======

Each run that decided something is listed in the following table, with
its record named in the last column. Timing is the functional mode at
SS with 5% derates and 22 ps setup uncertainty (ideal clocks before the
clock tree). Area is the standard-cell area of the stage, without the
memories.

=====  =======  ===================  ========  ========  ========  ========  =====  ==========  =======================
Run    Commit   Stage reached        WNS (ps)  TNS (ns)  Hold      Overflow  DRC    Cell area   Record
                                                         (ps)                       (um2)
=====  =======  ===================  ========  ========  ========  ========  =====  ==========  =======================
p1     3b57438  detailed placement   -98.0     -7.83     +18.5     not run   n/a    see record  ``p1_placement.rst``
p1r    3b57438  setup repair after   -39.7     -1.20     +18.7     not run   n/a    see record  ``p1_placement.rst``
                placement
=====  =======  ===================  ========  ========  ========  ========  =====  ==========  =======================
