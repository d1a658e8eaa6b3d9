.. ============================================================================
.. h1_top_handoff_check.rst : hand-off timing check of both tops
.. ============================================================================

===================================================
Runs H1 and H2: Hand-Off Timing Check of Both Tops
===================================================

1. Run
======

The hand-off timing check had timed only the partition's files, which are
the same in both revisions, so it said nothing of either top. It now times
each level's hand-off netlist, parasitics and functional SS constraints in
OpenSTA alone and holds three things: the setup WNS within 1 ps of the
router's timer on the final database with the same constraints, every
endpoint within 1 ps of a session on the working constraints, and a clean
``check_setup``. The top's sessions read the partition and SRAM views as
Liberty cells, as the top's sign-off does.

H1 ran ``make handoff-check``, ``make revb-handoff-check``, ``make
handoff-fault`` and ``make revb-handoff-fault`` with four threads at commit
974e8b2, in the clone and build folder of the release run V3. No layout,
view or hand-off file was rebuilt, so the files checked are those of V3
(commit 9680b2c). Each target took under two minutes.

2. Results
==========

The partition passes as before. At both tops every endpoint equals the
working constraints and ``check_setup`` is clean, but the WNS comparison
fails:

=============  =============  ============  =========  ==========  =============  =======
Level          Router's WNS   OpenSTA WNS   Apart      Endpoints   Worst gap      Result
                                                                   to working
=============  =============  ============  =========  ==========  =============  =======
llr_port       64.693         64.750        0.057      52,812      0.001          PASS
top, rev. A    20.018         33.182        13.164     31,080      0.001          FAIL
top, rev. B    7.200          9.646         2.446      31,144      0.001          FAIL
=============  =============  ============  =========  ==========  =============  =======

Times are in ps, at SS in the functional mode.

::

    handoff check: setup WNS 33.18 ps against the flow's 20.02 ps, 13.16 ps apart
    handoff check: setup WNS 9.65 ps against the flow's 7.20 ps, 2.45 ps apart

3. Cause
========

The router's timer gives the top's ``clk_fab`` port paths no reconvergence
credit, where OpenSTA credits the 13.48 ps of clock tree that the budget's
reference register and the capturing register share. Arrivals agree within
0.12 ps and capture clocks within 0.4 ps on the worst paths. The router's
timer gives the same figure with the working constraints (19.78 ps at
``u_regs.read_data[2]`` on the released top), so the hand-off budgets are
not the cause. Register paths get the credit in both timers, which is why
revision B, whose worst OpenSTA path is a register path, misses by less.
The sign-off command gives the released top 32.35 ps of setup slack, near
OpenSTA's figure. Neither of the router timer's two reconvergence modes
changes its figure, and it has no path-based mode. The tools page shows
the paths in both timers.

The bound and the endpoints were left as they are, and the miss stands in
``signoff/pending``.

4. Faults
=========

A top-level case joins the partition's: ``ahb_hwrite`` loses its input
delays in the top's hand-off constraints, and the check must fail on
``check_setup``'s missing input delay for that port. Both fault targets
caught every case:

::

    handoff check: 1 constraint findings, first: There is 1 input port missing set_input_delay. ahb_hwrite

No lost-derate case was added for the top, since its WNS comparison
already fails and such a case would be caught for the wrong reason.

5. Run H2: One Corner in the Router's Session
=============================================

The flow's figure of the check comes from a session of the router's timer
that loads the slow and fast corners together, as the finish stage does.
With several corners in one session, a generated clock's latency can mix
them, so H2 timed the same final databases with the slow corner alone: a
scratch copy of the check's reference session, with a corner file that
defines the slow corner only and without the fast parasitics, on the final
databases and SS hand-off constraints of both tops in the build folder of
the release run V4 (commit 410ea27). No layout or check of the project
changed.

=============  ========================  ========================  ===========
Top            Two corners (V4)          Slow corner alone (H2)    OpenSTA
=============  ========================  ========================  ===========
Revision A     20.018 ps, read_data[2]   20.018 ps, read_data[2]   33.182 ps
Revision B     6.156 ps, read_data[0]    6.156 ps, read_data[0]    12.284 ps
=============  ========================  ========================  ===========

The figures are the same to the last digit, so the mixing of corners is not
the cause, and the miss stays as section 3 gives it.

6. Release 1.3
==============

On the layouts of the record runs R9 and T8 (commit f0e5e68, run record of
release 1.3) the check passed at both levels. Its lines were:

::

    flow:     setup_wns,u_regs.replays_sample[100]$_DFF_P_/D,-64.429
    hand-off: setup_wns,u_regs.replays_sample[100]$_DFF_P_/D,-64.444
    hand-off: setup_wns_difference,flow,-0.015
    handoff check: PASS

The top's worst path there is a register path, from a partition's status
output to its sample in ``llr_regs``, which both timers credit alike. The
router's timer still gives the ``clk_fab`` port paths no reconvergence
credit, but none of them is the worst path, so the check's pending row
was removed.
