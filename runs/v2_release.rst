.. ============================================================================
.. v2_release.rst : record runs R8 and T7 and the release run V2
.. ============================================================================

======================================================
Runs R8, T7 and V2: Release 1.1
======================================================

1. Record Runs R8 and T7
========================

Release 1.1 keeps the RTL of release 1.0 and changes the layout flow: the
partition's shift-mode scan budget and the order in which the layout
sessions read their constraints (run record Scan Input Budget and the
Hand-Off Timing Check), and the SRAM clock taps of the top (run record SRAM
Clock Pins in clk_lnk). Both levels were built from an empty build folder in
a clone outside the working copy at four threads and judged with
``--record``, which wrote ``runs/signoff.csv``. R8 ran on commit bfeba67 and
took 32 minutes with the build. T7 ran in the same clone after it was
brought to commit e4cc321, which changed only the top's layout scripts, and
took 43 minutes with the top's rebuild. The partition's build and sign-off
inputs were the same at both commits. Both DEFs are byte-identical to
those of the working build on which W1 to W4 were measured.

The verdict lines were:

::

    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS cecina_llr: 30 passed; not applicable: frozen, antenna, rebuilt, record

The table below compares them with R7 and T6 of release 1.0.

=============================  ==========  ==========  ==========  ==========
Figure                         R7          R8          T6          T7
=============================  ==========  ==========  ==========  ==========
setup slack, SS (ps)           +69.1       +69.2       +20.7       +32.4
hold slack, FF (ps)            +6.3        +4.3        +13.1       +11.7
die area (um²)                 13,093.0    13,093.0    171,040     171,040
placed cells                   28,614      28,713      58,685      65,496
logic cells                    23,359      23,359      9,053       9,053
cell area (um²)                6,504.9     6,519.2     6,484.0     7,107.1
utilization (%)                51.67       51.78       ``-``       ``-``
power (mW, workload)           11.99       12.05       183.2       186.6
IR drop, own level (%)         0.43        0.43        1.07        1.08
mutants caught, all / control  27 / 19     27 / 19     28 / 20     28 / 20
=============================  ==========  ==========  ==========  ==========

The top gained 6,811 placed cells, almost all hold buffers: with the SRAM
clocks 10 ps instead of 45 ps ahead of their registers, hold into the SRAMs
is bought by repair.

2. Worst Paths of the Sign-Off Runs (R8, T7)
============================================

The worst path of each clock group is listed below, setup at SS and hold at
FF, in each mode, from the sign-off reports of R8 and T7 (V2 repeats them on
byte-identical layouts). The class is one of internal, crossing, bank hop,
port and register port. The divided sideband clocks of the top and the
shift-mode setup paths have more than 1.3 ns and 4.1 ns of slack, and the
reset recovery paths at least 97 ps; they are left out.

=========  =====  =====  =========  ========  ====================================================  ==============
Level      Mode   Check  Group      Slack ps  Path                                                  Class
=========  =====  =====  =========  ========  ====================================================  ==============
llr_port   func   setup  clk_lnk    +69.2     ``u_credit.rx_message[14]`` to                        crossing
                                              ``u_credit.partner_lost``
llr_port   func   setup  clk_fab    +126.7    ``u_rx_check.sts_crc_errors[3]`` to the port          crossing, port
llr_port   func   setup  clk_sb     +251.9    ``u_rx_fifo.free_entries[3]`` to ``sb_tx_msg[5]``     crossing
llr_port   func   hold   clk_lnk    +4.3      ``u_rx_fifo.write_entry[2]`` to                       internal
                                              ``u_rx_fifo.word_entry[2]``
llr_port   func   hold   clk_fab    +9.2      ``u_rx_fifo`` store word to store word                internal
llr_port   func   hold   clk_sb     +8.0      ``u_rx_fifo.free_entries[1]`` to ``sb_tx_msg[17]``    crossing
llr_port   shift  hold   clk_scan   +4.3      ``u_rx_fifo.write_entry[2]`` to                       internal
                                              ``u_rx_fifo.word_entry[2]``
top        func   setup  clk_lnk    +32.4     ``phy_rx_data[167]`` to ``u_port1``                   port
top        func   setup  clk_fab    +39.6     ``ahb_haddr[4]`` to ``u_regs.read_data[2]``           port
top        func   hold   clk_lnk    +11.7     ``u_bank_ctrl7.bk_rd_data[49]`` to                    internal
                                              ``bk_rd_data[40]`` (scan path)
top        func   hold   clk_fab    +12.3     ``u_rst_fab_sync`` stage 1 to stage 2                 internal
top        func   hold   clk_sb1    +17.3     ``sb_rx_msg[47]`` to ``u_port1``                      port
top        shift  hold   clk_scan   +11.7     ``u_bank_ctrl7.bk_rd_data[49]`` to                    internal
                                              ``bk_rd_data[40]``
=========  =====  =====  =========  ========  ====================================================  ==============

The top's worst setup path is now a PHY input into a partition, +32.4 ps,
where release 1.0 had the register port hop into ``llr_regs`` at +20.7 ps.
The partition's hold margin at FF fell from +6.3 to +4.3 ps, on a path
inside the receive FIFO. No SRAM path is among the worst paths of any
group.

3. Release Run V2
=================

V2 ran ``make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN_NAME=V2 THREADS=4``
from a clean clone of commit 570ca99 (e4cc321 with the record of R8 and T7
and an empty pending list) with an empty build folder, beside the working
copy. It took 151 minutes of wall time (9,059 s), 41 of them in the top's planted faults. Both levels' sign-off runs
applied the release bars, compared the lock and their figures with the
record of R8 and T7, and planted every fault, the release-only ones
included:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 865 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 2492 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cecina_llr: 31 passed; not applicable: frozen, antenna, rebuilt

The final DEFs of both levels are byte-identical to those of R8 and T7. The
own checks gave the lines below, and ``make signoff`` ended with
``make signoff: every step passed``.

::

    xcheck four_state: PASS          xcheck random_start: PASS
    scan-shift-port: PASS (4 chains)  scan-shift-top: PASS (36 chains)
    handoff gds: PASS
    run       setup   hold   result
    func_ss   18.53  31.77   PASS
    func_ff  272.81   5.30   PASS
    shift_ss 232.32  31.77   PASS
    shift_ff 536.19   5.30   PASS   (every partition scan pin +32.25 ps or more)
    clock report ss: PASS             clock report ff: PASS
    PHASE REPORT PASS (build/phase/phase_report.txt)
    targets: 4 passed, 0 failed   (utilization 51.78%, widest channel 11.952 um, SLVT 0.00%, IR worst rail 1.505%, levels summed)
    handoff check: PASS (setup WNS 64.750 ps against the flow's 64.693 ps, 0.057 ps apart)
    make signoff: every step passed

The crossing-skew report gives each instance's worst register pair:

::

    crossing_skew  u_port0        24.02     18.33     80.00  PASS
    crossing_skew  u_port1        25.33     18.98     80.00  PASS
    crossing_skew  u_port2        24.67     18.61     80.00  PASS
    crossing_skew  u_port3        22.92     17.89     80.00  PASS
    crossing_skew  u_port4        26.00     19.46     80.00  PASS
    crossing_skew  u_port5        25.07     18.71     80.00  PASS
    crossing_skew  u_port6        25.45     19.21     80.00  PASS
    crossing_skew  u_port7        24.35     18.49     80.00  PASS
    crossing_skew  top            21.29     31.49     80.00  PASS

The phase report finds the first divided edge on clk_lnk edge 6 after every
release at both corners. Its simulation logs report-only timing-check
violations: at SS 3,791 in the first 1.9 ns of power-up and 3 at 50.7 ns,
0.8 ns after the three resets are asserted together at 49.9 ns, on the
enables of ``u_bank_ctrl1`` (``odd_write_enable``, ``odd_chip_enable``,
``even_write_enable``), whose synchronous reset reaches them from the
asserted reset 8 ps after a clk_lnk edge. A reset assertion is not a timed
hold check (the constraints make the reset pins false paths for hold), and
the registers take their reset value at the next edge. At FF all 11,434 fall
in the first 0.8 ns of power-up. None follows a release.

4. Open Items
=============

No limit is missed and the pending list is empty. The clk_lnk insertion
delay is 568.1 ps at SS, within the 595 ps limit but 8.1 ps over the plan's
aim of 560 ps, at an SRAM clock pin. Mutant 90 stays undecided after three
proof attempts (run record Miter Proofs of the Surviving Mutants).
