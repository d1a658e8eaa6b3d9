==============================
Run S1 and S2: First Synthesis
==============================

1. Cell Counts
==============

The partition was synthesized at full size from the RTL of commit d605e00
at the slow corner, with RVT flops and clock cells, LVT allowed for logic,
and every instantiated clock gate kept. With ``RX_FIFO_FLITS`` at its first
value of 5 it gave the counts below.

==================  ========  ===========
Unit                Cells     Area (um2)
==================  ========  ===========
llr_rx_fifo         16,827    3,943.3
llr_tx_ingress      4,182     958.3
llr_tx_framer       1,522     237.7
llr_rx_check        1,265     196.7
llr_tx_egress       1,039     167.4
llr_credit          729       107.9
llr_retry_ctrl      643       85.6
llr_port (glue)     28        5.1
total               26,235    5,702.1
==================  ========  ===========

The partition had 14,935 registers. LVT was 1.9% of the cells and SLVT was
not used. The estimate of the synthesis met the 888.9 ps clock with 7 ps to
spare, and its ideal-clock figure without repair was -19.9 ps worst and
-96.5 ps total.

The top was synthesized with the partitions as black boxes and gave 9,085
cells including the 16 SRAMs, of which 2,663 are registers. Each
``llr_bank_ctrl`` is about 980 cells and ``llr_regs`` 1,139.

2. FIFO Depth
=============

The same RTL was synthesized at the other legal depths without an edit of
the source (run S2). One FIFO entry costs about 2,900 cells and 730 um2.

=========  ===============  ======================
Entries    Partition cells  Distance from 24,000
=========  ===============  ======================
4          23,309           -691
5          26,235           +2,235
6          28,873           +4,873
7          31,997           +7,997
=========  ===============  ======================

``RX_FIFO_FLITS`` was set to 4 (commit a37b4ba), the value nearest the
planned 24,000 cells. The one-flit ingress buffer, added after the second
review of the plan, accounts for most of the difference from the plan's
estimate of 5. The block then holds 8 x 23,309 + 9,085 = 195,557 cells after
synthesis, against about 204,000 planned, before the clock tree, repair and
hold buffers.

Four entries sustain one flit per 16 clk_lnk cycles as long as the credit
round trip stays within 64 cycles (Cecina-LLR Specification, section 7).

3. Not Run
==========

Synthesis at SS only. Equivalence of this netlist was proved against the RTL
(equivalent, about 10 s), and no timing beyond the synthesis estimate was
taken in these runs.
