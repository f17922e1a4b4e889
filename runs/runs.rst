.. ====================================================================
.. runs.rst  Table of layout and sign-off runs of cpmd
.. ====================================================================

=========================
Tomelloso-CPMD run table
=========================

1 Runs
======

Each run that decided something is listed in the following table, with
its record named in the last column. Setup timing is the functional
mode at SS with 5% derates and 22 ps setup uncertainty (ideal clocks
before the clock tree, extracted parasitics after routing), and hold
after routing is the functional mode at FF. Overflow is the
global-route overflow, in tracks over capacity, in the two engine bands
after the last round (north / south where both are given). Area is the standard-cell area of the stage,
without the memories, taps and fill. The records are in ``runs/``, named after
their titles.

Runs w1 to w4, r20 to r23, s4 and s4r were made at commits of a try
whose history did not land; their commit column reads "lost". Its work
landed again as commits 56c1556 to 6615745, and the runs that decide
release 1.1 were made again on those commits: w5 repeats w1, s5 and
s5r repeat s4 and s4r, and w6 repeats w4.

=====  =======  ===================  ========  ========  ========  ========  =====  ==========  ==========================
Run    Commit   Stage reached        WNS (ps)  TNS (ns)  Hold      Overflow  DRC    Cell area   Record
                                                         (ps)                       (um2)
=====  =======  ===================  ========  ========  ========  ========  =====  ==========  ==========================
p1     3b57438  detailed placement   -98.0     -7.83     +18.5     not run   n/a    see record  first placement
p1r    3b57438  setup repair after   -39.7     -1.20     +18.7     not run   n/a    see record  first placement
                placement
r1     7fbd2b2  GDS after the ECO    +2.5      0.00      +7.4      79        0      23,647      first route to GDS
s1     7fbd2b2  whole sign-off of    see       see       see       n/a       n/a    n/a         first route to GDS
                r1, stopped in DRC   record    record    record
r2     f4a0ca3  GDS after the ECO    +2.5      0.00      +7.4      79        0      23,647      first route to GDS
r3     2d892a4  detailed route,      -1.8      -0.01     +10.8     40        0      not read    lower placement density
                density 0.56
s2     f4a0ca3  whole sign-off of    +3.7      0.00      +5.5      n/a       0      23,647      whole sign-off and fixes
                r2: FAIL (gatesim,
                ir)
r4     fba3d20  GDS after the ECO,   +10.5     0.00      +13.2     70        0      not read    whole sign-off and fixes
                grid at 10.8 um
r4c    fba3d20  sign-off of r4:      +13.6     0.00      +11.1     n/a       0      not read    whole sign-off and fixes
                ir, drc, slack,
                electrical, grid,
                lvs all pass
r4d    fba3d20  sign-off of r4:      n/a       n/a       n/a       n/a       n/a    n/a         whole sign-off and fixes
                logic, gate-level
                and layout checks,
                see record
r5     b922d38  GDS after the ECO,   +0.1      0.00      +5.3      12 / 27   0      23,695      engine-band overflow
                route fill 0.9
r6     b922d38  GDS after the ECO,   +1.9      0.00      +12.0     4 / 12    0      23,852      engine-band overflow
                two density screens
r7     b922d38  GDS after the ECO,   +7.8      0.00      +11.4     5 / 7     0      23,762      engine-band overflow
                r5 and r6
r8     b922d38  GDS after the ECO,   +1.9      0.00      +2.1      0 / 2     0      23,834      engine-band overflow
                r7, M5 at 10.8 um
r9     b922d38  GDS after the ECO,   +3.8      0.00      +13.2     2 / 14    0      23,776      engine-band overflow
                r5, M5 at 10.8 um
r10    b922d38  GDS after the ECO,   +4.4      0.00      +13.4     1 / 4     0      23,725      engine-band overflow
                r8, third screen
r11    b922d38  GDS after the ECO,   +1.6      0.00      +13.9     0 / 0     0      24,224      engine-band overflow
                r10, fourth screen
r12    b800ff3  GDS after the ECO,   +1.6      0.00      +13.9     0 / 0     0      24,224      engine-band overflow
                clean clone, 8
                threads, = r11
r13    2e13cc9  GDS after the ECO,   +5.0      0.00      +11.9     0 / 3     0      23,759      engine-band overflow
                scan fix
r14    2e13cc9  GDS after the ECO,   +3.8      0.00      +12.2     0 / 1     0      23,920      engine-band overflow
                route fill 0.85
r15    2e13cc9  GDS after the ECO,   +5.1      0.00      +13.5     0 / 1     0      23,799      engine-band overflow
                route fill 0.8
r19    2e13cc9  GDS after the ECO,   +0.2      0.00      +13.9     2 / 0     0      23,754      engine-band overflow
                r15, M5 at 5.4 um
s3     1c3bcee  whole sign-off of    +3.2      0.00      +12.7     0 / 1     0      23,799      whole sign-off of the
                the release layout                                                              release layout
                (r15) from a clean
                clone: PASS
s3r    1c3bcee  sign-off of s3 with  +3.2      0.00      +12.7     0 / 1     0      23,799      whole sign-off of the
                the release bars:                                                               release layout
                PASS
w1     lost     power of s3's        n/a       n/a       n/a       n/a       n/a    23,799      power of release 1.0 at
                database on                                                                     both loads
                slow_decoder:
                207.5 mW
w5     56c1556  power of the 1.0     n/a       n/a       n/a       n/a       n/a    not read    power of release 1.0 at
                layout rebuilt from                                                             both loads
                a clean clone on
                slow_decoder:
                207.5 mW, = w1
r20    lost     GDS after the ECO,   +6.8      0.00      +12.5     0 / 0     0      not read    first layouts with clock
                first with clock                                                                gating
                gating
w2     lost     power of r20 on the  n/a       n/a       n/a       n/a       n/a    not read    first layouts with clock
                workload: 188.5 mW                                                              gating
w3     lost     power of r20 on      n/a       n/a       n/a       n/a       n/a    not read    first layouts with clock
                slow_decoder:                                                                   gating
                109.7 mW
r21    lost     GDS after the ECO,   +4.2      0.00      +6.2      2 / 1     0      not read    first layouts with clock
                screen over the                                                                 gating
                stack corner
r22    lost     GDS after the ECO,   +7.7      0.00      +7.3      0 / 0     0      not read    first layouts with clock
                memory chains at                                                                gating
                70 um
r23    lost     GDS after the ECO,   +5.7      0.00      +5.5      not       0      not read    first layouts with clock
                r22 and a narrower                                    known                     gating
                screen
s4     lost     whole sign-off of    +4.7      0.00      +5.4      0 / 0     0      23,679      whole sign-off of the
                the release 1.1                                                                 release 1.1 layout
                layout (r22) from a
                clean clone: PASS
s4r    lost     sign-off of s4 with  +4.7      0.00      +5.4      0 / 0     0      23,679      whole sign-off of the
                the release bars:                                                               release 1.1 layout
                PASS
w4     lost     power of s4's        n/a       n/a       n/a       n/a       n/a    23,679      whole sign-off of the
                database on                                                                     release 1.1 layout
                slow_decoder:
                109.9 mW
s5     6615745  whole sign-off of    +4.7      0.00      +5.4      0 / 0     0      23,679      whole sign-off of the
                the release 1.1                                                                 release 1.1 layout
                layout from a clean
                clone: PASS, = s4
s5r    bd4c831  sign-off of s5 with  +4.7      0.00      +5.4      0 / 0     0      23,679      whole sign-off of the
                the release bars:                                                               release 1.1 layout
                PASS
w6     6615745  power of s5's        n/a       n/a       n/a       n/a       n/a    23,679      whole sign-off of the
                database on                                                                     release 1.1 layout
                slow_decoder:
                109.9 mW
b1     902ab0f  rebuild of release   +7.7      0.00      +7.3      0 / 0     0      not read    fixed pins, spare cells
                1.1 to GDS from a                                                               and test closure
                clean clone, the
                source of the pin
                plan
e1     66fe7f1  ECO with the dec_*   +7.7      0.00      +10.6     0 / 0     0      not read    fixed pins, spare cells
                hold margin on b1;                                                              and test closure
                sign-off slack
                +4.7 / +8.9 ps
sp1    2011b70  spare groups on the  +3.7      0.00      +10.8     0 / 0     0      not read    fixed pins, spare cells
                netlist of b1, GDS                                                              and test closure
                after the ECO
int1   620c7ad  pins, spares and     +3.7      0.00      +10.8     0 / 0     0      not read    fixed pins, spare cells
                ECO margin at once,                                                             and test closure
                sign-off slack
                +1.0 / +11.2 ps
s6     a9d3bda  whole sign-off of    +1.0      0.00      +11.2     0 / 0     0      23,787      fixed pins, spare cells
                the release 1.2                                                                 and test closure
                layout from a clean
                clone: PASS
w7     a9d3bda  power of s6's        n/a       n/a       n/a       n/a       n/a    23,787      fixed pins, spare cells
                database on                                                                     and test closure
                slow_decoder:
                110.7 mW
c12    a9d3bda  CI on a clean clone  +3.7      0.00      +10.9     0 / 0     0      not read    fixed pins, spare cells
                beside s6: pass in                                                              and test closure
                2,048 s
d1     dba4ac3  tree stage again on  n/a       n/a       n/a       n/a       n/a    n/a         clock tree of release
                s6's placement: the                                                             1.2.1
                same tree
d2     dba4ac3  d1 without the       n/a       n/a       n/a       n/a       n/a    n/a         clock tree of release
                spare cells: later,                                                             1.2.1
                384.5 to 405.8 ps
d3     dba4ac3  tree stage again on  n/a       n/a       n/a       n/a       n/a    n/a         clock tree of release
                b1's placement: the                                                             1.2.1
                same tree
t1     dba4ac3  attempt 1, 64-sink   +1.8      0.00      +8.0      1 / 0     0      not read    clock tree of release
                leaves: mean                                                                    1.2.1
                364.8 / 214.8 ps
t2     dba4ac3  attempt 2, BUFx24    -11.9     -0.10     +3.2      0 / 0     0      not read    clock tree of release
                trunk: mean                                                                     1.2.1
                341.3 / 213.5 ps
t3     dba4ac3  attempt 3, 100 um    +0.4      0.00      +8.5      0 / 0     0      not read    clock tree of release
                stages: mean                                                                    1.2.1
                343.3 / 211.8 ps
t3e    dba4ac3  t3 with the ECO's    +5.5      0.00      +8.5      0 / 0     0      not read    clock tree of release
                5 ps setup margin                                                               1.2.1
s7     9d6a7d0  whole sign-off of    +6.1      0.00      +7.1      0 / 0     0      23,827      clock tree back under
                the release 1.2.1                                                               its arrival cap
                layout from a clean
                clone: PASS
s7r    d5414b4  sign-off of s7 with  +6.1      0.00      +7.1      0 / 0     0      23,827      clock tree back under
                the release bars:                                                               its arrival cap
                PASS
w8     d5414b4  power of s7's        n/a       n/a       n/a       n/a       n/a    23,827      clock tree back under
                database on                                                                     its arrival cap
                slow_decoder:
                110.9 mW
c13    b11355b  CI on a clean clone  +4.5      0.00      +5.8      0 / 0     0      not read    clock tree back under
                alone: pass in                                                                  its arrival cap
                1,336 s
s8     8259c75  whole sign-off from  +6.1      0.00      +7.1      0 / 0     0      23,827      release 1.3: metal-only
                a clean clone; base                                                             ECO on release 1.2.1,
                is PASS                                                                         core reset in STATUS
s8     8259c75  same make, metal-    +6.7      0.00      +7.1      n/a       0      23,827      release 1.3: metal-only
                only ECO: PASS,                                                                 ECO on release 1.2.1,
                frozen 15/15                                                                    core reset in STATUS
s8r    8259c75  base of s8 with the  +6.1      0.00      +7.1      0 / 0     0      23,827      release 1.3: metal-only
                release bars: PASS                                                              ECO on release 1.2.1,
                                                                                                core reset in STATUS
s8er   ecd2167  ECO of s8 with the   +6.7      0.00      +7.1      n/a       0      23,827      release 1.3: metal-only
                release bars: PASS                                                              ECO on release 1.2.1,
                                                                                                core reset in STATUS
w9     ecd2167  power of the ECO of  n/a       n/a       n/a       n/a       n/a    23,827      release 1.3: metal-only
                s8 on slow_decoder:                                                             ECO on release 1.2.1,
                110.9 mW                                                                        core reset in STATUS
b0     1a97632  GDS after the ECO:   +5.5      0.00      +8.5      0 / 0     0      not read    release 1.4: APB reset
                release 1.2.1                                                                   mends, engine-band check
                rebuilt, DEF equal                                                              and a new layout
r24    a89954d  GDS after the ECO,   +6.5      0.00      +8.6      12 / 5    0      23,873      release 1.4: APB reset
                mended RTL                                                                      mends, engine-band check
                                                                                                and a new layout
r25    a89954d  GDS after the ECO,   +4.5      0.00      +9.6      8 / 1     0      not read    release 1.4: APB reset
                screens below the                                                               mends, engine-band check
                pin corners                                                                     and a new layout
r26    a89954d  GDS after the ECO,   +5.1      0.00      +8.8      7 / 2     0      not read    release 1.4: APB reset
                screens below the                                                               mends, engine-band check
                far sides                                                                       and a new layout
c14    13bb2ec  CI on a clean clone  +4.8      0.00      +10.7     12 / 5    0      not read    release 1.4: APB reset
                beside s9: pass in                                                              mends, engine-band check
                821 s                                                                           and a new layout
s9     13bb2ec  whole sign-off from  +3.6      0.00      +8.2      12 / 5    0      23,873      release 1.4: APB reset
                a clean clone: FAIL                                                             mends, engine-band check
                (ir, 3.02%)                                                                     and a new layout
r27    13bb2ec  GDS after the ECO,   +8.2      0.00      +8.1      10 / 3    0      not read    release 1.4: APB reset
                halos grown: mean                                                               mends, engine-band check
                arrival over its                                                                and a new layout
                limits
r28    3b9b341  GDS after the ECO,   +5.3      0.00      +8.9      12 / 5    0      not read    release 1.4: APB reset
                rail-end moves                                                                  mends, engine-band check
                                                                                                and a new layout
i28    3b9b341  drop check of r28:   n/a       n/a       n/a       n/a       n/a    n/a         release 1.4: APB reset
                pass, 2.10%                                                                     mends, engine-band check
                                                                                                and a new layout
s10    2721354  whole sign-off from  +2.6      0.00      +8.3      12 / 5    0      23,903      release 1.4: APB reset
                a clean clone: PASS                                                             mends, engine-band check
                                                                                                and a new layout
w10    6f0e826  power of s10's       n/a       n/a       n/a       n/a       n/a    23,903      release 1.4: APB reset
                database on                                                                     mends, engine-band check
                slow_decoder: 111.2                                                             and a new layout
                mW
c15    6f0e826  CI on a clean clone  +3.5      0.00      +10.9     12 / 5    0      not read    release 1.4: APB reset
                beside w10: pass in                                                             mends, engine-band check
                668 s                                                                           and a new layout
=====  =======  ===================  ========  ========  ========  ========  =====  ==========  ==========================
