.. ============================================================================
.. n1_release_1_3.rst : layout trials and record runs of release 1.3
.. ============================================================================

=========================================
Runs N1 to N5, R9 and T8: Release 1.3
=========================================

Release 1.3 carries revision B's RTL change in ``rtl/`` and repairs five
RTL defects: the receive FIFO's word offer under a skew of the lnk resets
between the top and a partition, the seq_lost decision across a sideband
reset at the other end, the Nak loop beside a replay-timer expiry, the port
disable with a whole flit held, and register-port transfers while
``llr_regs`` is in reset. The review of the changed rules added the receive
window after ``rst_sb_n`` (design review, section 8). The run record RTL
Changes and RTL Freeze lists each change with the run that called for it.
Both levels were laid out again from the RTL at four threads.

1. Layout Trials
================

N1 ran ``make signoff`` on commit 7602ab9, revision B's RTL before the
repairs, in a clone with an empty build folder (87 minutes). The partition
gave SIGNOFF PASS with the layout of release 1.1 (setup +69.2 ps, hold
+4.3 ps). The top failed only its record item (cell area 6,843.9 um²
against the recorded 7,107.1 um²), with setup +30.7 ps and hold +12.2 ps.
The hand-off check passed at both levels, the top's setup WNS in OpenSTA
0.151 ps below the router's timer. The four-state reset check failed,
because its bench still expected revision A's VERSION.

N2 ran ``make signoff SIGNOFF_FLAGS=--record`` on commit cb06fea, with the
repairs of the five defects and the first seq_lost rule. It was stopped
in the top's sign-off run, once the new rule of section 8.3 was due. The
partition failed its clock check:

::

    FAIL  clocks       14 of 16 items passed, 1219 s
            fail slew/func/TT: 74.974 ps (at most 60), u_rx_fifo.g_word[1].store[26]$_DFF_P_/CLK; 21 of 12887 pins over

The leaf nets of the receive FIFO's word gates had grown from at most
18.0 fF (N1) to 25.1 fF, each spanning up to 21 x 42 um, where the tree's
estimate at placement had still met its 60 ps aim at SS. The router's
timer gave the partition's clk_lnk 0.7 ps of setup slack at SS, on the
path from the received sideband message through its check into
``partner_lost``, which the new link-initialization rules had lengthened.
The top failed setup at SS by 10.9 ps, from ``u_regs.retry_limit`` to
``u_port5/cfg_retry_limit[2]``, whose setup time in this partition's
Liberty was 86.6 ps, and its levels item with the partition's failure.

N3 and N4 built the partition's tree, routing and views again on N2's
placement. N3 limited the sink clusters to a 30 um span, N4 aimed the tree
at 50 ps in place of 60 ps. N5 built the partition of commit 773c2f2 from
synthesis, with the message's check and type registered on clk_sb
(commit 4161ef6) and the 30 um span. The figures below are the router's
timer at SS and the clock slews that the view stage reports.

==================================  ========  ========  ========  ========
Figure                              N2        N3        N4        N5
==================================  ========  ========  ========  ========
clk_lnk setup, SS (ps)              +0.7      +5.1      −22.9     +58.1
clk_fab setup, SS (ps)              +99.6     +47.9     +29.0     +48.3
worst clock pin slew, TT (ps)       76.2      48.2      56.4      46.5
worst clock pin slew, SS (ps)       84.9      59.6      65.6      54.1
==================================  ========  ========  ========  ========

N3's sign-off clock, slack and electrical checks passed. N4 lost setup on
four clk_lnk endpoints and was not used. The span limit of N3 and the
registered check of N5 went into the flow and the RTL. In N5's Liberty at
SS the setup time of ``cfg_retry_limit[2]`` is −110 ps, against 86.6 ps in
N2's.

2. Record Runs R9 and T8
========================

R9 and T8 ran ``make signoff SIGNOFF_FLAGS=--record THREADS=4
HANDOFF_RUN_NAME=T8`` on a clean clone of commit f0e5e68 with an empty
build folder, beside CI on the same machine. While the top's sign-off run
went on, the own checks that need only the final layouts (``make xcheck
scan-shift-port layout-targets scan-shift-top phase-report clock-report
flat-timing``) ran in the same clone from the same files. The verdict
lines were:

::

    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    FAIL  slack        41 of 42 items passed, 1037 s
            fail setup/func/SS: -0.066539 ns (at least 0), u_port6/sts_replays[4] to u_regs.replays_sample[100]$_DFF_P_/D; 24 of 12169 endpoints miss, by 0.3256 ns in all
    SIGNOFF FAIL cecina_llr (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record

Every failing path runs from a partition's status output on clk_lnk to its
clk_fab sample in ``llr_regs``. On the worst, the partition's Liberty puts
``sts_replays[4]`` 581 ps after the partition's clock pin, and the top adds
611 ps of buffered wire from port 6 to the register block at the west edge.
The partition's hold repair put four buffers on that output where N1 had
one, and the output's clock-to-output at SS grew from 422 ps to 506 ps in
the view's table. The top's repair on extracted wires (its ECO stage) left
the router's figure at −64.4 ps for ``clk_fab``. The flat run in OpenSTA
gave −63.9 ps at 14 ends in the functional mode at SS.

The table below compares R9 and T8 with release 1.1's R8 and T7.

=============================  ==========  ==========  ==========  ==========
Figure                         R8          R9          T7          T8
=============================  ==========  ==========  ==========  ==========
setup slack, SS (ps)           +69.2       +57.1       +32.4       −66.5
hold slack, FF (ps)            +4.3        +3.2        +11.7       +8.5
die area (um²)                 13,093.0    13,080.5    171,040     170,885
logic cells                    23,359      23,302      9,053       9,094
IR drop, VDD (%)               0.43        0.30        1.08        1.06
=============================  ==========  ==========  ==========  ==========

The partition's layout targets failed on its utilization, 52.25% of the
core against 52%, with 6,571.8 um² of cells and 76.5 um² of taps in a core
of 12,725.0 um², and passed the channels, the SLVT share and the IR drop
(worst rail 1.356% over both levels). The clock report, the phase report,
the scan shift of both levels, the four-state reset check and the hand-off
check passed. The flat run passed the functional mode at FF and the shift
mode at SS and FF. ``make signoff`` took 125 minutes and ended with:

::

    make signoff: failed: signoff-top flat-timing layout-targets The sign-off command wrote
``runs/signoff.csv`` in the clone. It was not committed, because the top's
run failed, and the record of release 1.1 and 1.2 stays until a record run
of both levels passes.
