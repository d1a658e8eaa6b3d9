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

    make signoff: failed: signoff-top flat-timing layout-targets

The sign-off command wrote ``runs/signoff.csv`` in the clone. It was not committed, because the top's
run failed, and the record of release 1.1 and 1.2 stays until a record run
of both levels passes.

3. Record Runs R10 and T9 to T11
================================

Two changes of the flow answered T8's miss (commits 65405fb and 39e2956):

- The partition's hold repair leaves the status outputs alone, by a false
  path for hold in its layout-only constraints. Before routing, the flow's
  estimates put the clk_fab tree 25 ps behind clk_lnk at FF, where R9's
  extracted layout has 11 ps (reference registers at 238.3 and 212.7 ps at
  global route, 193.7 and 182.2 ps on the final layout). The repair had
  given ``sts_replays[4]`` three buffers, 84 ps at SS, while sign-off found
  74 ps of hold to spare with them. Sign-off still times that hold.
- The top's ECO stage first takes hold buffers off the paths that miss
  setup, where the extracted hold through each keeps 10 ps once 1.5 times
  its delay is gone. In T8, ``u_regs.read_data[0]`` had seven of them,
  about 250 ps at SS.

R10 and T9 ran ``make signoff SIGNOFF_FLAGS=--record THREADS=4
HANDOFF_RUN_NAME=T9`` on a clean clone of commit 39e2956 with an empty
build folder. R10 gave SIGNOFF PASS with setup +65.3 ps at SS and hold
+5.5 ps at FF, and the status outputs' setup slack inside the partition
rose from +57 to +152 ps. T9 failed its slack item:

::

    FAIL  slack        38 of 42 items passed, 646 s
            fail hold/shift/FF: -0.034781 ns (at least 0), ahb_haddr[10] to u_regs.address_index[8]$_DFFE_PP_/D; 40 of 14823 endpoints miss, by 0.6461 ns in all
            fail setup/func/SS: -0.027179 ns (at least 0), u_regs.retry_limit[21]$_SDFF_PP1_/QN to u_port5/cfg_retry_limit[1]; 1 of 12169 endpoints miss, by 0.02718 ns in all

Every status path met setup. The hold misses came from the ECO stage. It
read the extracted wires for the functional mode's scenes only, and the
shift mode's scenes, which its constraints define afterwards, were timed
without wires: the router's timer read 40 ps more hold at FF than
sign-off, and the new step took off buffers that the register port's AHB
inputs need in the shift mode. There the register block's clock tree,
which runs 280 um from its gate in the centre slot to the west channel,
arrives about 95 ps at FF after the bank controllers' registers that the
inputs' budgets count from. The setup miss is a configuration output to
port 5. The repairs had left two or three buffers at each channel stop of
its 430 um wire, where the path to port 7, 80 um longer, met setup.

T9 was stopped after the top's slack item. The ECO stage now reads the
wires for the shift mode's scenes too, and takes off the first of two
buffers within 10 um on a failing path when it drives only the second
(commit 8f572d9). With the wires read for those scenes, the router's
timer gave T9's final top the shift mode's hold that sign-off had found
(−34.78 ps at FF at ``u_regs.address_index[8]``), and the stage, run on
T9's routed top outside the build, ended with no failing end. T10 ran the same
command with ``HANDOFF_RUN_NAME=T10`` in the clone of T9, brought to
commit 8f572d9. Make redid the stages whose inputs had changed, the top's
ECO stage and those after it, and ran both sign-off runs again. R10 passed
again with the same figures. T10 missed setup at one end:

::

    OPEN  slack        41 of 42 items passed, 305 s
            fail setup/func/SS: -0.000726 ns (at least 0), u_port7/sts_error to u_regs.read_data[7]$_DFFE_PP_/D; 1 of 12169 endpoints miss, by 0.000726 ns in all

The router's timer had put the functional mode's worst path at +5.3 ps, 6
ps better than sign-off read it. The ECO stage now aims 10 ps beyond the
repairs' own margin, and its count of failing ends covers every scene of
both modes, where it had taken the first scene only (commit a39930b). T11
ran the same command in the clone at commit a39930b. The ECO stage
reported:

::

    eco: 10 ends miss before the repair, 35 with the setup aim of 15 ps
    hold trim: 252 hold buffers on paths that miss setup, 148 taken off, 104 kept
    buffer pairs: 12 first buffers of pairs within 10 um taken off paths that miss setup
    eco: 0 ends miss after the repair, 1 with the setup aim

R10 passed a third time. The top's slack item met every limit, but failed
because the pending row of T8's setup miss had nothing left to hold:

::

    FAIL  slack        42 of 43 items passed, 649 s
            fail pending/setup/func/SS: nothing fails under the pending row cecina_llr:slack:setup/func/SS: remove the row

That run was stopped in the top's sign-off. The row was removed (commit
bac636e), and the top's sign-off and the own checks ran again in the
clone with ``SIGNOFF_STEPS`` set to every step but the partition's
sign-off, whose record of the same layout was already written:

::

    PASS  slack        42 of 42 items passed, 612 s
    SIGNOFF PASS cecina_llr: 30 passed; not applicable: frozen, antenna, rebuilt, record

The table below compares the record runs of release 1.3.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                         R9          R10         T8          T9          T10         T11
=============================  ==========  ==========  ==========  ==========  ==========  ==========
setup slack, SS (ps)           +57.1       +65.3       −66.5       −27.2       −0.7        +8.5
hold slack, FF (ps)            +3.2        +5.5        +8.5        −34.8       +5.8        +5.8
cell area (um²)                6,571.8     6,551.6     7,374.8     ``-``       ``-``       7,289.9
=============================  ==========  ==========  ==========  ==========  ==========  ==========

T11's worst setup path runs from ``u_port7/sts_replays[9]`` to
``u_regs.replays_sample[121]``. The own checks of T11's run passed but two.
The four-state reset check, the scan shift of both levels (4 and 36
chains), the clock report (worst crossing skew 51.6 ps at SS, insertion
delay of clk_lnk 581.2 ps), the phase report and the hand-off check (the
top's setup WNS +15.644 ps in OpenSTA against +15.722 ps in the router's
timer) passed. The flat run passed both modes at SS and missed hold at FF
in both modes by 0.17 ps at two ends, a clk_lnk to clk_sb crossing inside
``u_port0`` and ``u_port2``:

::

    run            setup        TNS  fails      hold        TNS  fails    pulse  findings  result
    func_ss        16.03       0.00      0     12.89       0.00      0   312.65         0  PASS
    func_ff       289.32       0.00      0     -0.17      -0.20      2   400.15         0  FAIL
    shift_ss      273.35       0.00      0     12.89       0.00      0  4832.12         0  PASS
    shift_ff      516.82       0.00      0     -0.17      -0.20      2  4941.06         0  FAIL

In the flat layout the top's clk_sb gate of port 0 ends 22 ps after its
clk_lnk gate at FF (144.3 against 122.0 ps), a skew that the partition's
sign-off, with its clock pins aligned, does not see. The layout targets
failed on the partition's utilization only:

::

    utilization 52.087% (cells alone 51.486%), limit 52.0%
    FAIL utilization: 52.09% of the core, over 52%

The sign-off command wrote ``runs/signoff.csv`` in the clone, the
partition's rows in T11's first run and the top's in its second, and that
record was committed. The release run has not been made.

The partition's utilization stays over its target. Trial N6 laid the
partition out again from R9's placement on commit 39e2956 with sink
clusters of 40 um in place of 30 um. Its clock pins stayed at 48.5 ps at
TT in the flow's own report, but its cells and taps took 6,651.2 um²
(52.3%), no less than R9's, so the limit of 30 um stays. R10's status
outputs without hold buffers took 20 um² off R9, which leaves 52.09%.

4. Trials N7 to N14 and Record Runs R11 and T12
===============================================

T11's flat run missed hold at FF by 0.17 ps on
``u_rx_fifo.free_entries[3]`` to ``u_credit.sb_tx_msg[19]`` in ``u_port0``
(clk_lnk to clk_sb), and R10 took 52.09% of its core. The 22 ps between the
two port gates given in section 3 counts the 16.1 ps of the shared trunk
that the reconvergence credit takes back. The path kept 6.98 ps of hold in
the partition alone, and at the top the clk_sb gate took 25.7 ps (late)
against 19.5 ps (early) for the clk_lnk gate. Three changes of the
partition flow answered these (commits 115f4a9, 5e2798c and fda0f74):

- The core keeps 0.27 um from the east and west edges in place of 0.54 um
  (842 sites in place of 832), and the allowance for the tree and repair is
  13% in place of 12%, the growth that R10 measured (12.3%) and one point
  more. The straps keep their places.
- Hold repair keeps 18 ps of uncertainty on paths between two of the
  partition's clocks, 10 ps more than within one clock (layout-only
  constraints).
- The placement, tree and routing stages estimate wires from the
  extraction rules. With the layer values alone, R10's global routes put
  clk_fab's mean arrival at FF at 261.4 ps against 208.8 ps extracted, and
  the repair there added 951 hold buffers.

The trials below ran in a clone with the build of R10's synthesis. Their
figures are the flow's own reports at the end of routing (cells and taps,
and the share of the core).

=====  ===========================================  ===========  =========  ======================
Trial  Flow                                         Cells (um²)  Core       Hold buffers (routing)
=====  ===========================================  ===========  =========  ======================
R10    outline of R10                               6,628.1      52.09%     951
N7     new outline, crossing margin                 6,714.9      52.29%     ``-``
N8     outline of R10, crossing margin              6,636.0      52.15%     ``-``
N9     N8, estimates from the rules (tree, route)   6,615.8      51.99%     512
N10    N7, estimates from the rules (tree, route)   6,650.9      51.79%     480
N11    N10, and in placement                        6,652.8      51.81%     432
=====  ===========================================  ===========  =========  ======================

N7 ran from a clean clone of commit 5e2798c. Its clock trees took 89 um²
more than R10's in BUFx12f buffers (471 against 132), where N8, with R10's
outline, built R10's trees again. The wider core gives the tree builder
another balance (clk_fab's paths 11 to 12 buffers deep against 8 to 9). N7's
top ended its ECO stage with 5 failing ends (clk_lnk at −25.1 ps in the
router's timer) and was stopped. With the
estimates from the rules, N11's global routes put clk_fab's mean arrival at
FF at 191.9 ps against 193.6 ps extracted. N11 went on to the top, whose
flow was that of T11:

::

    eco: 509 ends miss before the repair, 531 with the setup aim of 15 ps
    eco: 0 ends miss after the repair, 0 with the setup aim

The flat run then met hold (+7.26 ps at FF) and missed setup at SS by
0.16 ps from ``phy_rx_data[53]`` to ``u_port0``, where the router's timer
read +19.36 ps. The port budgets count from the register nearest the mean
arrival of their clock. The flat run chose it among the partitions'
registers (late arrival 592.05 ps at SS) and the top among its own
(573.17 ps), 18.9 ps apart, where T11 had them 8.9 ps apart. The flat
layout's clk_lnk registers arrived 13.6 ps later on average than the top's
estimate, which adds the partition's mean arrival from its views to the
arrival at its clock pin (548.9 against 535.3 ps). The views measure the
partition's tree from an ideal edge at the pin, and the top's port gates
(ICGx1, RVT) drove the pins, where N11's tree starts at a BUFx16f, with a
slow edge (the first buffer took 34.0 ps in the flat layout and 25.0 ps
behind a BUFx4). Taking hold buffers off the path was tried on N11's top
with a trim aim of 35 ps and gained nothing, because the shift mode needs
them (16.4 ps of hold left through each).

Three changes of the top flow followed (commits 5d2ba53 and a3de3a9):

=====  ==============================================  ==============  ==============  ==============  ===================
Trial  Top flow                                        Ends failing    Router setup    Flat setup SS   clk_lnk port spread
                                                       before the ECO  SS (lnk, fab)   / hold FF       FF (limit 44.4 ps)
=====  ==============================================  ==============  ==============  ==============  ===================
N11    that of T11                                     509             +18.8, +16.1    −0.16 / +7.26   44.4
N12    port gates ICGx4 in LVT                         0               +24.4, +19.8    +17.32 / +7.26  46.2
N13    every gate ICGx4 in LVT, LVT register trees     540             +15.0, +17.8    +3.84 / +7.26   31.3
N14    N13, estimates from the rules                   0               +61.2, +25.1    +31.52 / +7.26  27.8
=====  ==============================================  ==============  ==============  ==============  ===================

With the stronger gates alone (N12), the bank registers, on RVT trees
under LVT pads, arrived 36.1 ps before the partitions' registers at FF,
although the two met at SS (+3.8 ps), and the clock report failed on the
port spread. With LVT trees the gap at FF fell to 24.8 ps (N13). N13's
tree stage still padded hold for the estimated wires, and the ECO stage
found 540 failing ends and took 2,938 hold buffers off. With the estimates
from the rules (N14) the routed top reached the ECO stage with no failing
end, and the top's cells took 6,864.5 um² against 7,641.0 um² in N13.

R11 ran ``make views-port`` and the partition's sign-off with
``SIGNOFF_FLAGS=--record`` and four threads in a clean clone of commit
fda0f74 with an empty build folder. Its layout is that of N11. The clone
was then brought to commit a3de3a9, and T12 ran the top's stages, which
make redid from the floorplan, its sign-off with ``--record`` beside the
own checks (``make xcheck scan-shift-port scan-shift-top flat-timing
clock-report phase-report layout-targets``), then ``make handoff
handoff-check`` with ``HANDOFF_RUN_NAME=T12``. T12's layout is that of N14.
The layout targets ran before the top's sign-off report was written and
failed their IR item for want of it, and passed when run again once it
was there. Both sign-off runs passed:

::

    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS cecina_llr: 30 passed; not applicable: frozen, antenna, rebuilt, record

The worst paths are ``cfg_replay_timeout[1]`` to
``u_retry_ctrl.replay_timeout[1]`` in the partition (setup +62.0 ps at SS)
and ``ahb_hwdata[1]`` to ``u_regs.read_data[1]`` at the top (+42.5 ps).
The partition's worst hold is +3.4 ps at FF in the shift mode, on
``scan_en`` to ``u_rx_check.rx_data[39]``, and the top's +14.3 ps. The
own checks passed but the top's hand-off timing check:

::

    flat-timing     func_ss setup +31.52 ps, func_ff hold +7.26 ps, shift_ss setup +150.88 ps, shift_ff hold +7.26 ps
    clock-report    crossing skew 28.16 ps (u_port4, SS), clk_lnk insertion 557.05 ps, port spread 27.76 ps (clk_lnk, FF)
    layout-targets  utilization 51.808%, widest channel 11.952 um, SLVT 0.00%, IR worst rail 1.273%
    scan shift      4 of 4 and 36 of 36 chains
    handoff check: setup WNS 38.62 ps against the flow's 25.63 ps, 12.99 ps apart

The top's worst setup path is now a ``clk_fab`` input path, which the
router's timer reads without the reconvergence credit that OpenSTA and the
sign-off command give (tools page, section 6). The check's pending row of
release 1.2 stands again with T12's figures. A clean clone of commit
bbab56b, where the estimate setting moved to a file of its own, rebuilt
both levels with an empty build folder in 7 minutes, and their final DEF,
GDS and netlist and the partition's timing views equal R11's and T12's
byte for byte.

The table below compares the record runs of release 1.3.

=============================  ==========  ==========  ===========  ==========
Figure                         R10         R11         T11          T12
=============================  ==========  ==========  ===========  ==========
setup slack, SS (ps)           +65.3       +62.0       +8.5         +42.5
hold slack, FF (ps)            +5.5        +3.4        +5.8         +14.3
cell area (um²)                6,551.6     6,576.5     7,289.9      6,067.3
die area (um²)                 13,080.5    13,043.3    170,885      170,419.4
utilization of the core        52.09%      51.81%      ``-``        ``-``
IR drop, worst rail (%)        0.30        0.33        1.05         0.99
flat setup SS / hold FF (ps)   ``-``       ``-``       +16.0/−0.17  +31.5/+7.3
=============================  ==========  ==========  ===========  ==========

The sign-off command wrote ``runs/signoff.csv`` in the clone, the
partition's rows in R11 and the top's in T12, and that record was
committed. The release run has not been made.

The credit round trip stays one cycle short of the plan (pending list).
After T12, a study in a separate clone took the register ``limit`` out of
the credit check in ``llr_credit``, so that ``credit_ok`` follows
``partner_freed + base - sent_count`` one cycle sooner. The round_trip run,
swept from L_data + L_sb = 17 to 25, then carried 16.0 cycles per flit up
to 22 (17.0 at 23), where the released RTL carries 16.0 up to 20 and 16.80
at 21. A probe in the bench showed beat 0 five clk_lnk cycles after the
CREDIT's clk_sb edge, where the released RTL takes six. The bench, mutant
and coverage items of both levels and the partition bench with skewed lnk
resets passed. The partition's synthesis read its worst setup slack at SS
as −4.37 ps against +5.53 ps before, on ``u_credit.seq_reset`` to
``u_retry_ctrl.timer[11]``, a path that the change does not touch, while
its layout estimate still met 889 ps with 2 ps to spare (6 ps before). The
mutant proofs of survivors 25 and 30 name the register and would need
rewriting. The change was not taken into release 1.3, since it needs
another layout and sign-off of both levels.

5. Record Runs R12 and T13
==========================

A clean checkout of commit efdd53a with an empty build folder rebuilt T12's
layouts and gave T12's figures again. ``make signoff`` ended with exit
status 2 on the top's hand-off timing check, the miss that the pending list
held:

::

    flow:     setup_wns,u_regs.read_data[1]$_DFFE_PP_/D,25.633
    hand-off: setup_wns,u_regs.read_data[1]$_DFFE_PP_/D,38.619
    handoff check: setup WNS 38.62 ps against the flow's 25.63 ps, 12.99 ps apart

The five worst setup ends of the top in OpenSTA on the hand-off files
were ``clk_fab`` input paths to ``u_regs.read_data`` (38.62 to 45.46 ps)
and one register path, ``u_port3/sts_error`` to ``u_regs.read_data[3]``
(45.23 ps). The path from ``ahb_hwdata[1]`` carried twelve hold buffers,
about 350 ps at SS, while every path from that input kept 70.1 ps of hold
at FF in the shift mode and 102.0 ps in the functional mode. T12's ECO stage
had found no end under its setup aim of 15 ps, so its hold trim, which
took buffers off failing paths only, changed nothing.

Two changes answered the miss. ``make signoff`` now ends PASS, OPEN or
FAIL as the sign-off command does (commit 05d5200), so that a miss that
the pending list holds under its step's name no longer stops it, and the
hand-off check runs as one step a level. The ECO stage takes needless
hold buffers off every path within 60 ps of setup, with the same hold
rule as before (commit 679cdf4). Run on T12's routed top in a clone, the
stage reported:

::

    eco: 0 ends miss before the repair, 0 with the setup aim of 15 ps
    eco: 95 hold buffers on paths under 60 ps of setup slack
    hold trim: 95 hold buffers on paths under 60 ps of setup slack, 71 taken off, 24 kept
    eco: 0 ends miss after the repair, 0 with the setup aim

The hold repair that follows then added 92 hold buffers, for 80 ends that
the router read as meeting hold too narrowly by its own allowance for
coupling. The top's worst setup path became a register path, which both
timers credit alike, and the hand-off check of the top passed.

R12 and T13 are one run of ``make signoff SIGNOFF_FLAGS=--record THREADS=4
HANDOFF_RUN_NAME=T13`` in a clean clone of commit 0066165 with an empty
build folder (2 h 0 min, 12.3 GB at most). The partition's final DEF, GDS
and timing views equal R11's byte for byte. The top's final DEF, GDS and
netlist equal those of the trial in the clone. Every step passed:

::

    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS cecina_llr: 30 passed; not applicable: frozen, antenna, rebuilt, record
    flat-timing     func_ss setup +56.28 ps, func_ff hold +7.26 ps, shift_ss setup +150.91 ps, shift_ff hold +7.26 ps
    layout-targets  4 passed, 0 failed (IR worst rail 1.273%)
    handoff check of cecina_llr: setup WNS 55.395 ps in OpenSTA, 55.477 ps in the router's timer
    make signoff: open, listed in signoff/pending and measured by other runs: credit-round-trip
    make signoff: OPEN, not signed off

The clock report equals T12's but for the top's crossing skew at SS
(14.10 ps against 14.11 ps), and the scan chains, the GDS cells and the
IR drops are T12's. The table below compares the two top runs.

=============================  ==========  ==========
Figure                         T12         T13
=============================  ==========  ==========
setup slack, SS (ps)           +42.5       +55.0
hold slack, FF (ps)            +14.3       +6.8
hold slack, FF, func (ps)      +14.3       +14.3
cell area (um²)                6,067.3     6,069.7
hold buffers                   11,442      11,463
flat setup SS / hold FF (ps)   +31.5/+7.3  +56.3/+7.3
hand-off check, top (ps)       12.99       0.08
=============================  ==========  ==========

T13's worst hold is in the shift mode at FF, from ``ahb_haddr[4]`` to
``u_regs.read_data[5]`` (+6.8 ps in sign-off). The router's timer reads
that path at 17.6 ps and OpenSTA on the hand-off files at 9.7 ps, so the
hold trim's margin of 10 ps rests on a shift-mode reading that is 8 ps
more hopeful than OpenSTA's there. In the functional mode the router's
timer reads the same end 6 ps below OpenSTA (35.6 against 41.6 ps). The
cause of the shift-mode difference was not found.

The sign-off command wrote ``runs/signoff.csv`` in the clone, and that
record was committed. The release run has not been made, since the credit
round trip stays open.
