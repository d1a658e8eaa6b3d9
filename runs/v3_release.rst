.. ============================================================================
.. v3_release.rst : release run V3 of release 1.2
.. ============================================================================

=============================
Run V3: Release 1.2
=============================

1. Run
======

V3 ran ``make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN_NAME=V3
THREADS=4`` on commit 9680b2c, in the clone of the record run B11 brought
to that commit. B11 had filled its build folder from empty at commit
59b4af4, and the commits between change only documents, the run records,
``runs/signoff.csv`` and the revision B bench patch. The stages are redone
when the content of their inputs changes, so V3 rebuilt the patched
sources of revision B and no layout. Every sign-off run and every own check
ran again. The run took 169 minutes of wall time (10,133 s).

2. Sign-Off
===========

Each of the three configurations gave SIGNOFF PASS under the release bars,
with the lock, the goals, every planted fault and the record compared:

::

    PASS  faults       3 of 3 items passed, 1330 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  faults       3 of 3 items passed, 1905 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cecina_llr: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  frozen       7 of 7 items passed, 220 s
    PASS  slack        42 of 42 items passed, 415 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 236 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cecina_llr_eco: 32 passed; not applicable: antenna, rebuilt

The figures of revision B are those of B10 and B11: setup +12.9 ps at SS,
hold +11.7 ps at FF, 186.6 mW, cell area 7,127.9 um2 of the top's own cells,
cells added 187, removed 0, resized 5, moved 0, and nets rerouted 267.

3. Own Checks
=============

The project's own steps ran after the three sign-off runs, on both
revisions. Each passed but the slack comparison, which fails as in B10
with the same figures:

=================================  =======  =============================================
Step                               Result   Figures
=================================  =======  =============================================
handoff, handoff-check             PASS     revision A's views, check at its 1 ps bound
xcheck, revb-xcheck                PASS     24 rows, no unknown control output
scan-shift-port, scan-shift-top    PASS     4 and 36 chains
revb-scan-shift-top                PASS     36 chains, 16 flops added to one chain
flat-timing                        PASS     func SS +18.53 ps, FF hold +5.30 ps
revb-flat-timing                   PASS     func SS +6.47 ps, FF hold +5.30 ps,
                                            shift SS +231.95 ps
clock-report, revb-clock-report    PASS     clk_fab 88,744 sinks in revision B
                                            (88,728 and 16 new), skew 38.94 and 41.68 ps
phase-report, revb-phase-report    PASS
layout-targets,                    PASS     utilization 51.78%, widest channel
revb-layout-targets                         11.952 um, SLVT 0%, IR 1.505%
revb-handoff, revb-handoff-check   PASS     revision B's views, check at its 1 ps bound
revb-lef-check                     PASS     abstract equal to revision A's
slack-compare                      FAIL     see below
=================================  =======  =============================================

::

    FAIL slack compare: func ss: 24 checks lose more than 2 ps, worst setup 7.128 ps at u_port1/cfg_clear_replays
    FAIL slack compare: func ff: 3 checks lose more than 2 ps, worst setup 3.294 ps at u_port1/cfg_clear_replays
    FAIL slack compare: shift ss: 32 checks lose more than 2 ps, worst setup 7.128 ps at u_port1/cfg_clear_replays
    FAIL slack compare: shift ff: 12 checks lose more than 2 ps, worst setup 3.294 ps at u_port1/cfg_clear_replays
    make signoff: failed: slack-compare

4. Verdict
==========

Release 1.2 is commit 9680b2c. Revision B gives SIGNOFF PASS under the
release bars with the partition and the released top, and its abstract,
pins and budgets are those of revision A. It is not signed off, because
the slack comparison misses its 2 ps target, which ``signoff/pending``
lists with its cause and the attempts of runs B2 to B10 (run record Runs
B1 to B11, section 6).
