=====================================================
Runs R4 and R5: Partition Utilization and Slew Repair
=====================================================

1. Utilization (R4)
===================

Run R3 passed sign-off but left the routed partition at 53.5% of its core,
against the 52% of the specification. The core is sized from the synthesized
cell area with an allowance for the tree and repair, and the 8% allowed had
come out at 11%. The allowance was raised to 12% (commit b7e1d69), which
made the partition 46.008 x 284.31 um (from 274.05 um). The routed
partition then held 51.3%.

The whole sign-off run of that layout failed the electrical check:

::

    fail slew/shift/SS: 25 pins over; worst load_slew5371/A 0.3536 ns (at most 0.32),
         u_rx_fifo.g_word[23].store[25]$_DFF_P_/SE 0.348 ns (at most 0.32)

The pins are one leaf of the ``scan_en`` tree. A slew margin of 20% on the
repair at global route took them to 7 pins at 329 ps, and no further. The
cause was found in the shift mode: the flow reads only the functional
constraints, which hold ``scan_en`` at 0, so repair never saw the slews of
its tree, and timing repair had sized the leaf's buffer down from BUFx4 to
BUFx2. A last slew repair after timing repair now runs with the case
analysis on ``scan_en`` lifted (commit bf8f9b1).

2. Sign-Off (R5)
================

The layout of commit bf8f9b1 passed the whole sign-off run and was recorded
in ``runs/signoff.csv``. The table compares it with run R3, with setup at SS
and hold at FF from sign-off, in ps.

=====================  ============  ============
Figure                 R3            R5
=====================  ============  ============
die                    46.0 x 274.1  46.0 x 284.3
utilization            53.5%         51.3%
setup slack            +72.3         +55.0
hold slack             +8.6          +6.9
worst slew, shift SS   under 320     204 (flow)
power                  11.93 mW      11.73 mW
clock latency at SS    340           274 to 289
verdict                PASS          PASS
=====================  ============  ============

Reported by the sign-off run (``build/signoff/llr_port``):

::

    PASS  electrical   13 of 13 items passed, 187 s
    PASS  slack        36 of 36 items passed, 192 s
    PASS  drc          3 of 3 items passed, 516 s
    SIGNOFF PASS llr_port: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The utilization of 51.3% is also the figure of ``make layout-targets`` on
this layout.

3. Wider Straps (R6)
====================

The top's run T2 found 3.71% of IR drop in the partitions' M5 straps (run
record of runs T2 and T3). The straps were widened from 0.120 to 0.216 um
at the same pitch (commit 204e268), and the partition passed its whole
sign-off run again, with setup +32.7 ps, hold +7.2 ps, IR drop 0.31% (VDD)
and 0.37% (VSS), 51.3% utilization and 11.86 mW. Setup fell by 22 ps
against R5. The straps take about 4% more of M5, but the worst paths of
the two runs were not compared, so that cause is not shown.

4. Worst Paths of the Sign-Off Run (R6)
=======================================

The worst path of each clock group in the sign-off run of R6 is listed
below, SS setup and FF hold in each mode.

=====  ==========  ========  =====================================================  =============
Mode   Check       Slack ps  Path                                                   Class
=====  ==========  ========  =====================================================  =============
func   setup, SS   +32.7     ``u_credit.rx_message[14]`` (clk_sb) to                crossing
                             ``u_credit.echo[0]`` (clk_lnk)
func   setup, SS   +89.4     ``u_rx_check.sts_crc_errors[10]`` (clk_lnk) to         register port
                             ``sts_crc_errors[10]`` (clk_fab budget)
func   setup, SS   +100.9    ``rst_sb_n`` to ``u_rst_sb_async.u_stage1``            port (reset)
func   setup, SS   +239.1    ``u_credit.link_up`` (clk_lnk) to                      crossing
                             ``u_credit.sb_tx_msg[0]`` (clk_sb)
shift  setup, SS   +104.2    ``rst_lnk_n`` to ``u_rst_lnk_async.u_stage1``          port (reset)
shift  setup, SS   +5269.3   ``scan_en`` to ``u_rx_fifo.g_word[19].store[25]``      port
func   hold, FF    +7.2      ``phy_rx_data[81]`` to ``u_rx_check.rx_data[81]``      port
                             (clk_lnk)
func   hold, FF    +10.9     ``u_rx_fifo.g_word[26].store[99]`` to                  inside
                             ``store[65]`` (clk_fab)                                ``llr_rx_fifo``
func   hold, FF    +12.9     ``u_rst_sb_sync.u_stage1`` to ``u_stage2`` (clk_sb)     inside a
                                                                                    synchronizer
shift  hold, FF    +9.6      ``sb_rx_msg[25]`` to ``u_credit.rx_message[25]``       port
                             (clk_scan)
=====  ==========  ========  =====================================================  =============
