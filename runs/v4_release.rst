.. ============================================================================
.. v4_release.rst : release run V4 of release 1.2
.. ============================================================================

=============================
Run V4: Release 1.2
=============================

1. Run
======

V4 ran ``make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN_NAME=V4
REVB_HANDOFF_RUN_NAME="V4, revision B" THREADS=4`` on commit 410ea27, in the clone of the record run B30 brought
to that commit. B30 had filled its build folder from empty at commit
2ae66fb, and the commits between change only documents, the run records,
``runs/signoff.csv``, the picture of revision B and ``signoff/pending``.
The stages are redone when the content of their inputs changes, so V4
rebuilt no layout; revision B's final DEF is B30's and B29's
(7191d43a...010a). Every sign-off run and every own check ran again. The
run took 158 minutes of wall time (9,458 s).

2. Sign-Off
===========

Each of the three configurations gave SIGNOFF PASS under the release bars,
with the lock, the goals, every planted fault and the record compared:

::

    PASS  faults       3 of 3 items passed, 1167 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  faults       3 of 3 items passed, 1863 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cecina_llr: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  frozen       7 of 7 items passed, 220 s
    PASS  slack        42 of 42 items passed, 242 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 268 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cecina_llr_eco: 32 passed; not applicable: antenna, rebuilt

The figures of revision B are those of B30: setup +12.4 ps at SS, hold
+1.3 ps at FF in the shift mode (+11.7 ps in the functional mode), 186.6
mW, cell area 7,128.5 um2 of the top's own cells, cells added 189, removed
0, resized 2, moved 0, and nets rerouted 255. The partition and the
released top give the figures of V2 and V3 (setup +69.2 and +32.4 ps,
hold +4.3 and +11.7 ps).

3. Own Checks
=============

The project's own steps ran after the three sign-off runs, on both
revisions. Each passed but three:

=================================  =======  =============================================
Step                               Result   Figures
=================================  =======  =============================================
handoff                            PASS     revision A's views
handoff-check                      FAIL     partition PASS; top 33.18 ps in OpenSTA
                                            against the router's 20.02 ps, 13.16 apart
xcheck, revb-xcheck                PASS     24 rows, no unknown control output
scan-shift-port, scan-shift-top    PASS     4 and 36 chains
revb-scan-shift-top                PASS     36 chains, 16 flops added to one chain
flat-timing                        PASS     func SS +18.53 ps, FF hold +5.30 ps
revb-flat-timing                   PASS     func SS +5.65 ps, FF hold +5.30 ps,
                                            shift SS +232.19 ps
clock-report, revb-clock-report    PASS     clk_fab 88,744 sinks in revision B
                                            (88,728 and 16 new), skew 38.94 and 41.84 ps
phase-report, revb-phase-report    PASS
layout-targets,                    PASS     utilization 51.78%, widest channel
revb-layout-targets                         11.952 um, SLVT 0%, IR 1.505%
revb-handoff                       PASS     revision B's views
revb-handoff-check                 FAIL     partition PASS; top 12.28 ps in OpenSTA
                                            against the router's 6.16 ps, 6.13 apart
revb-lef-check                     PASS     abstract equal to revision A's
slack-compare                      FAIL     see below
=================================  =======  =============================================

::

    FAIL slack compare: func ss: 6 checks lose more than 2 ps, worst setup 2.647 ps at u_port2/cfg_retry_limit[0]
    FAIL slack compare: shift ss: 7 checks lose more than 2 ps, worst setup 2.954 ps at ahb_hrdata[4]
    make signoff: failed: handoff-check revb-handoff-check slack-compare

The slack comparison gives B29's figures: none over 2 ps at FF in either
mode. Both hand-off misses are the row ``handoff-top-wns`` of the pending
list (run H1, ``tools/README.rst``): the router's timer gives the top's
``clk_fab`` port paths no reconvergence credit.

4. Verdict
==========

Release 1.2 is commit 410ea27. Revision B gives SIGNOFF PASS under the
release bars with the partition and the released top, and its abstract and
pins are those of revision A. It is not signed off, because the slack
comparison misses its 2 ps target and the top's hand-off check misses its
1 ps bound, which ``signoff/pending`` lists with their causes and attempts
(run record Runs B1 to B33). Against V3, the slack comparison went from
24, 3, 32 and 12 checks over 2 ps (worst 7.1 ps) to 6, 0, 7 and 0 (worst
2.65 ps at SS in the functional mode, 2.95 ps in the shift mode).
