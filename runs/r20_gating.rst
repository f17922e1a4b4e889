.. ====================================================================
.. r20_gating.rst  First layouts of the clock-gated design
.. ====================================================================

================================================
Runs r20 to r23: first layouts with clock gating
================================================

1 Runs
======

Run r20 is the first layout of release 1.1, built by ``make final`` at
commit e3a0913 with the memory, unit and synthesis clock gates and the
clock tree scripts that hang each memory gate on an early tap. Runs w2
and w3 are the power checks of r20 on the sustained workload and on the
``slow_decoder`` run, each ``--only power -j 4`` from a scratch copy of
the two sign-off configurations that names the r20 build. Runs r21 to
r23 are the three attempts on the engine-band overflow of r20. Each
started from a copy of r20, so only the stages whose scripts changed
ran again.

These runs were made at commits of a try whose history did not land
(e3a0913 and 6996ef2 above are those commits). The flow of r22 landed
again as commits 8b38bb4 to 6615745, and run s5 rebuilt its layout from
a clean clone of 6615745 (``runs/s5_signoff.rst``).

2 Power
=======

Release 1.1 draws 188.5 mW on the sustained workload and 109.7 mW on
the ``slow_decoder`` run, against the targets of 210 mW and 155 mW.
The split by component is given in the following table, from the
power check's figures.

================  ==========  ==========  ============  ============
Component         s3 (1.0)    w2 (1.1)    w1 (1.0)      w3 (1.1)
                  workload    workload    slow_decoder  slow_decoder
================  ==========  ==========  ============  ============
memories          92.93       52.11       92.51         42.40
flops             67.16       61.60       57.48         31.61
logic             59.85       58.49       37.82         26.32
clock tree        19.62       16.27       19.67         9.41
total             239.56      188.47      207.47        109.73
================  ==========  ==========  ============  ============

All figures are in mW at TT, with 2 mW for each memory inside the
memories' row (32 mW). The memory gates take the memories' clock-pin
power from 60.9 mW to 20.1 mW on the workload and to 10.4 mW on the
partial load. The unit gates halve the engines' power on the partial
load, where the engines wait between passes. The split by unit, from
``make power_units``, is given in the following table.

==========================  ========  ========  ============  ============
Unit                        s3        w2        w1            w3
                            workload  workload  slow_decoder  slow_decoder
==========================  ========  ========  ============  ============
engine 1                       55.40     53.06         40.80         24.47
engine 0                       54.91     53.07         39.89         24.37
memory estimate                32.00     32.00         32.00         32.00
sample memories                22.71      4.01         22.65          2.71
clock tree                     19.61     16.17         19.65          9.33
stack memories                 15.55     12.11         15.26          5.81
a-priori memories              15.10      3.12         15.06          1.36
boundary memories               7.57      0.86          7.54          0.53
re-estimator                    7.47      6.07          6.12          2.84
exchange                        3.92      3.65          3.18          1.99
boundary store                  1.80      0.99          1.69          0.86
sample store                    1.56      1.54          1.38          1.37
sample writer                   0.53      0.56          0.90          0.94
a-priori store                  0.50      0.52          0.43          0.44
control                         0.42      0.42          0.42          0.42
scheduler                       0.34      0.12          0.34          0.12
port buffers                    0.09      0.09          0.07          0.07
unassigned                      0.07      0.08          0.07          0.09
scan                            0.02      0.02          0.01          0.01
total                         239.56    188.47        207.47        109.73
==========================  ========  ========  ============  ============

3 Clock tree and timing
=======================

The tree report of r20 (``build/ct/tree``, one corner a session) gave
the figures of the following table, against release 1.0's layout r15.

==============================  ==========  ==========  ========
Figure                          r15         r20         Limit
==============================  ==========  ==========  ========
mean arrival at SS              356.4 ps    340.7 ps    356 ps
mean arrival at FF              211.7 ps    204.7 ps    212 ps
``dec_*`` register spread, SS   3.1 ps      5.2 ps      7.5 ps
``dec_*`` register spread, FF   2.9 ps      3.3 ps      7.5 ps
clock gates                     5           93
worst gating setup slack, SS    141.2 ps    52.6 ps     0
setup after the ECO, SS         +5.1 ps     +6.8 ps     0
hold after the ECO, FF          +13.5 ps    +12.5 ps    0
hold buffers, final layout      6,637       8,426
==============================  ==========  ==========  ========

The worst setup path ends at the ``dec_tx_credit`` capture register,
as in release 1.0, with +18.4 ps on that input at SS in the tree
report. The memory gates cost about 35 ps between the tap and the
macro pin, so the far sample memories lay between 28 ps late and 34 ps
early against the registers' mean at FF, and 220 hold chains stood on
memory inputs outside the engine bands.

4 Engine-band overflow
======================

The engine-band measurement of r20 read 3 tracks over capacity in the
north band and 0 in the south after the last global-route round, on
the data-pin column of engine 0's east stack memory. Three attempts
were made on that figure, as given in the following table.

=====  ===============================  ==============  ==============  ========  ========  ==============
Run    Change                           Overflow first  Overflow last   Setup     Hold      Mean arrival
                                        (north/south)   (north/south)   (ps)      (ps)      SS/FF (ps)
=====  ===============================  ==============  ==============  ========  ========  ==============
r20    none                             23 / 21         0 / 0           +6.8      +12.5     340.7 / 204.7
r21    density screen at 50% over       37 / 28         2 / 1           +4.2      +6.2      377.1 / 222.7
       172,160 to 195,188 um
r22    memory chains at 70 um, taps     38 / 14         0 / 0           +7.7      +7.3      342.0 / 204.4
       ranked at 0.35 ps/um
r23    r22 with a screen over           29 / 24         not known       +5.7      +5.5      344.1 / 203.3
       177,150 to 193,188 um
=====  ===============================  ==============  ==============  ========  ========  ==============

The reading of 3 tracks was wrong. The router writes its final
congestion report only where overflow is left, and r20 was the third
route in its build folder, so the final report of the first route (3
tracks) stayed beside the round reports of the third. The router's own
log of r20 ends its last round with no overflow (total congestion 0 in
its final report), and so does that of r22, which started from a copy
of that folder. The clean build of run s4, whose final DEF is identical
to r22's, reads 41 / 14 after the first round and 0 / 0 after the
last. r23's build was removed before the fault was found, so its last
round is not known. r21 wrote a final report of its own, with three
single edges on two M5 strap columns (x 120.2 and 131 um) and at the
east edge, and its placement made the tree builder build a tree of 11
levels instead of 9, which broke the mean-arrival caps.

The Makefile now removes the congestion reports of a build folder
whenever the global route runs again (commit f04659a).

r22 is kept in the committed flow (commit 6996ef2), because it restores
the memories' early offset (8.7 to 66.7 ps ahead at FF), leaves no hold
buffer on a memory input, and needs 7,512 hold buffers instead of
8,426.
