.. ============================================================================
.. w1_scan_budget_and_handoff.rst : shift-mode scan budget and hand-off check
.. ============================================================================

=====================================================
Run W1: Scan Input Budget and the Hand-Off Timing Check
=====================================================

Run W1 rebuilt both levels in the working copy with two changes to the
partition's constraints and flow, and timed them flat and in the hand-off
check. Its top is that of release 1.0 apart from the new partition views.
The figures of the final layouts are in the record of the release run V2;
this record gives the causes, the fixes and the figures before and after.

1. Shift-Mode Hold at the Partitions' Scan Inputs
=================================================

1.1 Cause
---------

Flat timing of release 1.0 (run V1) missed hold in the shift mode at FF by
up to 4.3 ps, at the top's ``scan_in`` into the first flop of chain 0
(``u_credit.sb_tx_msg[31]``) of ports 0, 2 and 5. The path of port 0 reads
as below (times in ps).

==========================================  ======  ======
Point                                       Early   Late
==========================================  ======  ======
Common clock point ``clock_leaf1``          257.0   291.8
Fabric gate of port 0 (budget reference)    281.2
Sideband gate of port 0 (capture side)              316.5
Reference register, budget start            452.5
Capture register clock pin                          519.2
==========================================  ======  ======

The top's scan budget counts from the register nearest the mean of all
its registers, here a fabric register of port 0, and the chain's first flop
is clocked through the sideband gate. Most of the 66.7 ps between the two
is the 5% early and late derate on the top's 290 ps of shared tree, for
which a port budget gets no reconvergence credit. The partition alone sees
26.4 ps between its own mean register and that flop, because its three
clock pins carry clk_scan with no offset. The top therefore delivers the
scan input 40.3 ps earlier against the capture clock than the partition's
constraints assume. The partition's view is written from the functional
constraints, which hold the scan inputs constant, so the top's own timing
never sees the pair.

1.2 Fix
-------

The partition's shift-mode constraints state the early arrival: the scan
inputs take a minimum input delay of -45 ps against the mean arrival (40.3
ps measured, and about 5 ps for other layouts). The flow's layout additions
take the same figure, so the partition pads its own scan inputs, and the
partition's sign-off configuration requires it (``scan_in*``, shift mode,
input at most -0.045 ns). A timing view with scan arcs was not chosen
because the top's sign-off times the partition with one view for each
corner in every mode, and a view written with the scan inputs free would
add scan arcs to the functional mode as well. The buffer ahead of each
partition scan input that trial E1 put into the top's ECO stage was not
needed.

Flat timing now lists the worst setup and hold through every partition
scan pin in the shift mode (``chain_handover.txt`` of each shift session,
64 pins). The same session on the layouts of V1 gives the table below,
worst hold first, and shows that only the eight ``scan_in[0]`` pins, whose
first flop is on the sideband gate, came near zero.

=========================  ========  ===================================
Pins (8 ports each)        Hold, V1  First or last flop
=========================  ========  ===================================
``scan_in[0]``             -4.3 to   ``u_credit.sb_tx_msg[31]`` (clk_sb)
                           +7.1
``scan_in[1]``             +19.5 to  ``u_tx_ingress`` slot word (clk_fab)
                           +28.5
``scan_in[2]``             +66.9 to  ``u_rx_fifo`` store word (clk_fab)
                           +76.9
``scan_in[3]``             +42.0 to  ``u_rx_fifo`` store word (clk_fab)
                           +50.9
``scan_out[0]`` to ``[3]``  over      FIFO and slot words (clk_fab)
                           +120
=========================  ========  ===================================

No top register starts or ends a partition chain, so no other pairing of
a top tree and a partition gate exists in the chains.

1.3 Figures
-----------

The flat timing of V1 and W1 is given below, worst slack in ps.

========  ==========  ==========  =========  =========
Session   V1 setup    V1 hold     W1 setup   W1 hold
========  ==========  ==========  =========  =========
func SS   +7.54       +32.96      +8.33      +31.75
func FF   +284.79     +7.49       +284.88    +5.30
shift SS  +184.86     +17.73      +239.73    +31.75
shift FF  +505.77     **-4.27**   +523.06    +5.30
========  ==========  ==========  =========  =========

The worst hold through a partition scan pin went from -4.27 ps (V1) to
+33.1 ps (W1, ``u_port0/scan_in[1]``). The partition alone reads +20.6 ps
at ``scan_in[0]`` against the new budget, and its utilization rose from
51.67% to 51.8%. Its sign-off slack (``--only slack``) read setup +69.2 ps
and hold +4.3 ps (+6.3 ps in R7).

2. Hand-Off Timing Check
========================

2.1 Reference registers by session
----------------------------------

Every budget of the form ``at_mean_arrival`` names the register nearest the
mean arrival when the constraints are read. The constraint reader now
prints each chosen register with its arrival. Before W1 the partition's
routing and final sessions read the constraints right after the database,
with no parasitics, and its views read them before the SPEF. From W1 on,
each session after the tree reads them once its parasitics are in: the
tree stage on placement estimates (as before), routing on the global
routes, and the final stage and the views on the extracted SPEF. The
placement session has no tree, so its budgets count from the clock edge.

The table below gives the register chosen for each clock and its distance
from the final layout's mean arrival at SS (midway between early and late),
in ps.

=======================  ==================================  =====  ======
Session                  clk_lnk                             Off    clk_fab, clk_sb off
=======================  ==================================  =====  ======
V1 final, no parasitics  ``u_rx_check.ack_seq[1]``           -1.00  -1.38, -0.41
V1 plain timer, SPEF     ``u_tx_egress.replay_data[82]``     0.00   0.00, 0.00
W1 tree, placement       ``u_rx_check.rxf_wr_data[59]``      +11.54 -0.38, +0.15
W1 routing, global       ``u_rx_check.rx_data[2]``           -2.01  +2.00, +0.26
W1 final, SPEF           ``u_tx_egress.bk_wr_data[8]``       +0.70  +0.03, +0.08
W1 sign-off at SS        ``u_tx_egress.replay_data[72]``     +0.58  +0.36, +0.08
=======================  ==================================  =====  ======

The flow's final session of V1 thus chose registers within 1.4 ps of the
mean, and reading the constraints after the parasitics moves its choice to
within 0.7 ps. The tree stage can only count from estimated wires, and its
clk_lnk register sits 11.5 ps late on the final layout. The partition's
stage figures before and after the change are below (flow's own timer, ps).

===========================  =================  =================
Stage                        V1 setup lnk, fab  W1 setup lnk, fab
===========================  =================  =================
Tree, SS                     55.5, 80.7         68.3, 78.1
Global route, SS             48.9, 72.6         35.3, 58.7
Routed, SS                   60.0, 52.3         59.5, 79.1
Final, SS                    60.0, 52.3         59.5, 76.9
Final, hold at FF            4.5, 9.8           5.3, 8.5
===========================  =================  =================

The top's routing, ECO and final sessions read both modes' constraints
before their parasitics too. On the W3 layout its final session's clk_lnk
register stood 6.9 ps before the final mean (``u_bank_ctrl7.bk_rd_data[0]``),
and its routing session's 12.9 ps after it. The top's sessions now read
them after the global-route estimate (routing) or the extracted SPEF (ECO
and final). The shift scenes share the corners' parasitics, so reading the
SPEF first left every shift figure of the final session unchanged, and on
the rebuilt top (W4) the ECO and final register for clk_lnk stands 0.8 ps
from the mean and the clk_fab one 0.2 ps.

2.2 Cause of the 10.74 ps
-------------------------

The choice of register explains at most 1.4 ps. Two differences of the
timers explain the rest, each shown in ``tools/README.rst`` on a small
case that anyone can run.

* An output budget that counts from a reference register is read from
  opposite sides of that register's clock arrival. The router's timer takes
  the early arrival for setup, as for a capturing register, and OpenSTA the
  late one. At ``sts_crc_errors[3]`` of V1 this put the flow at +52.28 ps
  and the plain timer at +101.15 ps.
* The router's timer times a gate's inputs that carry one signal as
  switching together, and OpenSTA one at a time. On the worst clk_lnk path
  of V1 one AO332x1 took 68.00 ps against 57.93 ps, so that the flow read
  +60.03 ps where the plain timer read +70.61 ps, and the plain timer's
  worst path elsewhere gave its WNS of +63.02 ps.

Both differences make the flow's stages more pessimistic than sign-off,
which times in OpenSTA. Neither is a fault of the hand-off files.

2.3 Fix of the check
--------------------

The check keeps its 1 ps bound and now compares like with like: the flow's
timer reads the final database, the final SPEF and the same stand-alone
hand-off constraints as the plain timer (no reference register, every
delay a number), with the gates' inputs timed one at a time
(``tools/plain_timer.tcl``). The per-endpoint comparison of the hand-off
and working constraints in the plain timer stays as it was. On the layouts
of V1 this read +62.984 ps against +63.020 ps; on W1 +64.693 ps against
+64.750 ps (0.057 ps apart, PASS). Both planted faults of the check (a
port without its input delays, the late derate left out) still fail it.
