=====================================
Run T1: Top Level to GDS and Sign-Off
=====================================

1. Flow
=======

The top was taken from its floorplan through placement, the clock trunk and
trees, routing, finishing and GDS (commit 23fed4a for the flow), with the
partition's views of run R2. The tree builder's own trunk came out 50 to 530
ps apart at the port clock gates, because it balanced the gates against the
trees behind them. The trunk is therefore built by the flow: a root buffer
above the keep-out, one hub each side in the middle channel and two leaves
each side, all in the channels, on M6 at about 12 um from the south edge.
The top's own register trees and the SRAM clocks are padded to the
partitions' register arrival, which is read from the partition views. The
die grew to 575.136 x 282.96 um so that every switching port has room for
its buffer.

2. Figures
==========

The table below gives the stage figures in ps, with setup at SS and hold at
FF in the functional mode.

=========================  ==============  ============  ==============  =============
Stage                      Setup clk_lnk   Setup fab     Partition pins  Cell area um2
=========================  ==============  ============  ==============  =============
placement, ideal clocks    +26.7           +60.5         setup +250      4,747
clock tree                 -94.8           -8.4          hold -80        6,496
global route               -128            -46           hold -80        6,821
final, extracted           -37.6 (resets)  -5.7          hold -79        6,831
=========================  ==============  ============  ==============  =============

Global routing had no overflow, and detailed routing ended with 6 router
markers at the keep-out clock pins, which sign-off's routing check did not
flag. The clock figures of the final layout are below.

===============================================  ======  ======  ========
Figure                                           SS      FF      Target
===============================================  ======  ======  ========
trunk branches to the 24 port clock gates (ps)   6.3     7.0     10
skew within clk_lnk across levels (ps)           57.7    52.4    100
skew within clk_fab across levels (ps)           65.4    55      100
clk_lnk to divided clocks at crossings (ps)      30      30      80
insertion delay, clk_lnk, worst register (ps)    541.5           595
insertion delay, divided clocks (ps)             551.9           715
===============================================  ======  ======  ========

These clock figures are the flow's own reports without derate. The
per-instance crossing-skew report and the flat timing across the hierarchy
are not written yet, so they stand unchecked by the project's own scripts.

3. Sign-Off
===========

The whole run (``build/signoff/cecina_llr.full``) gave SIGNOFF FAIL with 22
checks passed. The failures and their causes are listed below.

* slack: 2,328 hold ends at the partitions' inputs on clk_fab0 to clk_fab7
  and clk_sb0 to clk_sb7 (-135 ps at SS, -79 ps at FF), and 16 output
  setup ends on ``fab_tx_ready`` and ``fab_rx_valid`` (-115 ps at SS). These
  clocks reach no register of the top, so their port budgets count from the
  gate output and leave out the partition's own tree of about 270 ps. The
  budgets need a reference that includes the partition's tree.
* slack: reset bounds, functional SS setup -53 ps and recovery -49 ps, shift
  SS setup -373 ps. The reset input delays take the mean register latency
  out of the bound.
* slack: shift-mode output hold at ``clk_sb_out``, -4.7 ps at SS.
* drc: M6.W.2 (1,135 markers) and V7.M7.EN.1 (211), at the grid's M5 to M8
  via stacks in the bank-column tier gaps and the west channel.
* levels: no passing whole run of the partition on the same GDS.
* crossings and structure: configuration entries missing, added since.
* gatesim: the runs stopped on an RTL assertion with a netlist older than
  the RTL.
* mutants: 25 of 30 caught at that time (28 of 30 since).
* record: no row in ``runs/signoff.csv``.

4. Not Run
==========

The top was not rebuilt after the configuration entries and the partition's
last RTL change, so its sign-off figures rest on the partition of run R2.
