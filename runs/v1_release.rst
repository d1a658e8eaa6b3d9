==========================================================
Runs R7, T6 and V1: Read Hold, Rebuild and Release Run
==========================================================

1. Read Hold and Rebuild
========================

The retry-pipeline model at the specification's rules found counterexample
M8: a replay timer expiry at cycle 1 of a good Nak made a replay pending,
its first read was granted in the verdict cycle and sent whole, and the
Nak's replay left at cycle 24 against the limit of 11. The bench's nak run
gained a sweep of the Nak's last beat across the timer expiry and reported
the same case on the RTL of that day:

::

    port 5: Nak end 238 cycles after A, timer replay of A at cycle 8, B at cycle 24, due 9
    CHECK FAILED at cycle 543: port 5: replay of B 24 cycles after the Nak, 9 due (timer replay of A at cycle 8)

Commit a3e61f6 holds the replay read back in the cycle of a Nak's rewind
(``replay_rewind`` from the retry controller to the framer). With it the
same sample gives no timer replay and B at cycle 9, every bench run passes,
and ``make model`` passes every run. The planted fault
``tests/faults/nak_rewind_grant.patch`` restores the old grant and fails
the nak run.

The partition's height follows its synthesized area, so the outline grew
by one row (0.27 um) at both levels. Both levels were rebuilt from commit
addcc68 and signed off in runs of their own with ``--record``, which wrote
``runs/signoff.csv``. The table below compares them with the last runs on
the RTL before the change.

=============================  ==========  ==========  ==========  ==========
Figure                         R6          R7          T5          T6
=============================  ==========  ==========  ==========  ==========
setup slack, SS (ps)           +32.7       +69.1       +4.6        +20.7
hold slack, FF (ps)            +7.2        +6.3        +14.9       +13.1
die area (um²)                 13,080.5    13,093.0    170,885     171,040
die height (um)                284.31      284.58      297.27      297.54
placed cells                   28,176      28,614      54,269      58,685
cell area (um²)                6,448.6     6,504.9     6,205.2     6,484.0
utilization (%)                51.28       51.67       ``-``       ``-``
power (mW, workload)           11.86       11.99       181.4       183.2
IR drop, own level (%)         0.37        0.43        1.04        1.07
register clock latency (ps)    315.6       317.5       861.0       842.9
=============================  ==========  ==========  ==========  ==========

The verdict lines of the two runs were:

::

    SIGNOFF PASS llr_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS cecina_llr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Both ran in a clone outside the working copy, where the lock has nothing to
compare with (N/A). The release run V1 ran from a clone beside the
project's working copy and compared the lock (section 3).

2. Worst Paths of the Sign-Off Runs (R7, T6)
============================================

The worst path of each clock group is listed below, setup at SS and hold at
FF, in each mode. The class is one of crossing, bank hop, port and register
port.

=========  =====  =====  =========  ========  ====================================================  ==============
Level      Mode   Check  Group      Slack ps  Path                                                  Class
=========  =====  =====  =========  ========  ====================================================  ==============
llr_port   func   setup  clk_lnk    +69.1     ``u_rx_check.flit_ack_seq[1]`` to                     internal
                                              ``u_retry_ctrl.target_past_replay``
llr_port   func   setup  clk_fab    +104.2    ``u_rx_check.sts_crc_errors[3]`` to the port          crossing, port
llr_port   func   setup  clk_sb     +233.9    ``u_credit.answer_toggle`` to ``sb_tx_msg[3]``        internal
llr_port   func   hold   clk_lnk    +6.3      ``phy_rx_data[39]`` to ``u_rx_check.rx_data[39]``     port
llr_port   func   hold   clk_fab    +8.5      ``u_rx_fifo`` store word to store word                internal
llr_port   func   hold   clk_sb     +10.1     ``u_rx_fifo.free_entries[1]`` to ``sb_tx_msg[17]``    crossing
llr_port   shift  hold   clk_scan   +8.5      ``u_rx_fifo`` store word to store word                internal
top        func   setup  clk_fab    +20.7     ``u_port5`` to ``u_regs.read_data[5]``                register port
top        func   setup  clk_lnk    +39.7     ``phy_rx_data[822]`` to ``u_port6``                   port
top        func   hold   clk_lnk    +13.1     ``u_bank_ctrl5.write_data[20]`` to the SRAM           bank hop
top        func   hold   clk_fab    +14.7     ``u_regs.link_up_sample[1]`` to                       internal
                                              ``crc_errors_sample[74]``
top        func   hold   clk_sb4    +24.0     ``sb_rx_valid[4]`` to ``u_port4``                     port
top        shift  hold   clk_scan   +13.1     ``u_bank_ctrl5.write_data[20]`` to the SRAM           bank hop
=========  =====  =====  =========  ========  ====================================================  ==============

The shift-mode setup paths have more than 4.5 ns of slack and the reset
recovery paths at least 99 ps. The top's worst setup path is still the
register port hop into ``llr_regs``, now from port 5, and meets the plan's
aim of +20 ps.

3. Release Run V1
=================

V1 ran ``make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN_NAME=V1 THREADS=4``
from a clean clone of commit cf4a8d8 (addcc68 with the record of R7 and
T6) with an empty build folder. The partition's final DEF came out
byte-identical to that of R7.

V1 took 91 minutes of wall time on the shared machine (6 cores busy on
average). Both levels' sign-off runs applied the release bars, compared
the lock and their figures with the record of R7 and T6, and planted every
fault, the release-only ones included:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 710 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 960 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cecina_llr: 31 passed; not applicable: frozen, antenna, rebuilt

The final DEFs of both levels are byte-identical to those of R7 and T6, and
every figure of the two reports equals theirs except the simulation time.
The own checks gave the lines below. Two of them fail, so ``make signoff``
ended with ``make signoff: failed: flat-timing handoff-check``.

::

    xcheck four_state: PASS          xcheck random_start: PASS
    scan-shift-port: PASS (4 chains)  scan-shift-top: PASS (36 chains)
    run       setup   hold   result
    func_ss    7.54  32.96   PASS
    func_ff  284.79   7.49   PASS
    shift_ss 184.86  17.73   PASS
    shift_ff 505.77  -4.27   FAIL   (3 failing ends)
    clock report: PASS (insertion lnk 564.70 ps SS, worst crossing skew 27.66 ps, u_port5)
    PHASE REPORT PASS (build/phase/phase_report.txt)
    targets: 4 passed, 0 failed   (IR VDD 1.505%, VSS 1.282%, levels summed)
    handoff gds: PASS
    handoff check: FAIL (setup WNS 63.02 ps against the flow's 52.28 ps, 10.74 ps apart)

The crossing-skew report gives each instance's worst register pair:

::

    crossing_skew  u_port0        26.65     16.75     80.00  PASS
    crossing_skew  u_port1        27.02     17.05     80.00  PASS
    crossing_skew  u_port2        27.24     16.93     80.00  PASS
    crossing_skew  u_port3        26.90     17.02     80.00  PASS
    crossing_skew  u_port4        27.18     16.89     80.00  PASS
    crossing_skew  u_port5        27.66     17.28     80.00  PASS
    crossing_skew  u_port6        27.22     17.21     80.00  PASS
    crossing_skew  u_port7        25.79     16.31     80.00  PASS
    crossing_skew  top            18.50     13.55     80.00  PASS

The phase report finds the first divided edge on clk_lnk edge 6 after every
release at both corners. Its simulation logs 10,697 (SS) and 6,815 (FF)
report-only timing-check violations, all in the first 1.92 ns (SS) and
0.78 ns (FF) of the run, while ``rst_lnk_n`` is asserted at power-up and
well before the first release at 14.4 ns. None occurs after a release.

4. Open Items
=============

Flat shift timing at FF misses hold by 4.3 ps at three ends. Each is a
top ``scan_in`` port into the first flop of chain 0 of a partition
(``u_credit.sb_tx_msg[31]`` of ports 0, 2 and 5):

::

    Startpoint: scan_in[0] (input port clocked by clk_scan)
    Endpoint: u_port0/u_credit.sb_tx_msg[31]$_DFF_P_
       2.38  452.49 ^ u_port0/u_tx_ingress.g_slot[0].slot_word[138]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.00  452.49 v input external delay
             529.42   data arrival time
       1.41  519.17 ^ u_port0/u_credit.sb_tx_msg[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             533.69   data required time
              -4.27   slack (VIOLATED)

The top's input budget counts from a register of the fabric tree, and the
first flop of the chain is clocked from the sideband gate about 67 ps
later. The partition's own sign-off times its scan input against its own
mean arrival, and the top times the partition by a view written from the
functional constraints, so neither sees this pair. T5 passed the same check
with +5.3 ps. A hold margin on the partitions' scan inputs in the shift
mode, or a delay on the top's scan input nets by ECO, would close it. It
was found after the layouts were built and is not fixed in the release.

The hand-off check misses its 1 ps bound. Per endpoint the hand-off SDC and
the working SDC agree within 0.001 ps in the plain timer, but the worst
path differs. The flow's final session (the router's timer) times the
clk_fab output budget of ``sts_crc_errors[3]`` against the reference
register ``u_rx_fifo.g_word[9].store[102]``, whose clock arrives at 282.4 ps,
while the plain timer resolves the same budget against the mean arrival of
about 331 ps, so the flow reads 52.28 ps and the plain timer 101.16 ps on
that path (worst elsewhere, 63.02 ps). The sign-off reads +69.1 ps. Reading
the parasitics ahead of the constraints in the reference session changed
the flow's figure by 0.4 ps only, so the cause lies in how the router's
timer resolves the reference pin, which was not settled. The bound was met
on the layouts of R6 (25.207 against 24.493 ps).
