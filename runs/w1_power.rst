.. ====================================================================
.. w1_power.rst  Power of release 1.0 at both loads
.. ====================================================================

==================================================
Runs w1 and w5: power of release 1.0 at both loads
==================================================

1 Run
=====

Run w1 measured the power of release 1.0 on the ``slow_decoder`` run of
the testbench, the partial load in which the engines wait for the
decoder. It used the second sign-off configuration,
``signoff/cpmd_slow_decoder.toml``, which includes the first and sets
only its power workload. It ran with ``--only power -j 4`` on the
database of run s3 (the layout of commit 1c3bcee, final DEF identical
to r15) before any RTL change of release 1.1, and took 1,750 s in its
power check. Run w1 was made at a commit of a try whose history did
not land, so it was made again as run w5.

Run w5 is the measurement of record. From a clean clone of commit
56c1556 (release 1.0 with only the second configuration, the power
targets of the Makefile and ``scripts/power_by_unit.py`` added) and an
empty build folder and home folder, ``make final THREADS=8`` rebuilt
the 1.0 layout from the RTL, and ``make power_slow_decoder
SIGNOFF_JOBS=4`` ran the power check on it. Its power check took
1,186 s, and every figure equals that of w1:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1186 s
   figures: power_mw=207.47 clock_power_mw=19.666 sequential_power_mw=57.479
            combinational_power_mw=37.822 macro_power_mw=92.508 leakage_power_mw=2.3262

The excerpt of w1 was the following.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1750 s
           pass total: 207.5 mW on the run test=slow_decoder, mode func, corner TT
   figures: power_mw=207.47 clock_power_mw=19.666 sequential_power_mw=57.479
            combinational_power_mw=37.822 macro_power_mw=92.508 leakage_power_mw=2.3262

The sustained workload gave 239.6 mW in run s3, from the first
configuration on the same database.

2 Power by component
====================

The figures of both runs are split by component in the following
table, as the power check reports them at TT.

================  ==========  ==============
Component         Workload    slow_decoder
                  s3 (mW)     w1 (mW)
================  ==========  ==============
memories          92.93       92.51
flops             67.16       57.48
logic             59.85       37.82
clock tree        19.62       19.67
total             239.56      207.47
================  ==========  ==============

The memories cost the same at both loads. Their clock pins draw
60.9 mW, charged by the macros' Liberty on every clock edge whether or
not ``ce_in`` is high, and the other 32 mW is the fixed estimate of
2 mW for each macro. Leakage (2.3 mW) is inside the other rows.

3 Power by unit
===============

``make power_units`` sums the power check's instance figures by unit.
Cells without a unit in their name take the unit of the cells they
connect to, as in the unit picture of the implementation document, and
the memories are listed by store. The result is given in the following
table. ``make power_units POWER_RUN=build/signoff/slow_decoder`` on
run w5 gave the same figures, row by row, as on w1.

==========================  ==========  ==============
Unit                        Workload    slow_decoder
                            s3 (mW)     w1 (mW)
==========================  ==========  ==============
engine 1                         55.40           40.80
engine 0                         54.91           39.89
memory estimate                  32.00           32.00
sample memories                  22.71           22.65
clock tree                       19.61           19.65
stack memories                   15.55           15.26
a-priori memories                15.10           15.06
boundary memories                 7.57            7.54
re-estimator                      7.47            6.12
exchange                          3.92            3.18
boundary store                    1.80            1.69
sample store                      1.56            1.38
sample writer                     0.53            0.90
a-priori store                    0.50            0.43
control                           0.42            0.42
scheduler                         0.34            0.34
port buffers                      0.09            0.07
unassigned                        0.07            0.07
scan                              0.02            0.01
total                           239.56          207.47
==========================  ==========  ==============

The engines lose only a quarter of their power on the partial load,
because their gates close only while the decoder link stalls and not
while an engine waits between passes. The memories and the clock tree
above the gates do not change at all. These three rows are what the
clock gating of release 1.1 is aimed at.
