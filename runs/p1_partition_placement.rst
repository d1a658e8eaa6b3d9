======================================================
Runs P1, P2 and F1: Partition Placement and Floorplans
======================================================

1. Partition
============

The partition outline is a vertical strip of 46.008 um around a core of
832 sites (44.928 um), the width of the plan, with its height derived from the cell area after scan
swap, plus 8% for the tree and repair, at 52% utilization. Flops become scan
flops after the floorplan, and four chains are stitched by location after
the first global placement. Timing is from placement-estimated parasitics
with ideal clocks.

Run P1 (commit 25e8ec5) placed the netlist with five FIFO entries. Run P2
(commit 8005f75) placed it with four, after the first synthesis had set the
depth (run S2).

==========================  ==============  ==============
Figure                      P1 (5 entries)  P2 (4 entries)
==========================  ==============  ==============
outline (um)                46.0 x 309.4    46.0 x 274.3
placed cell area (um2)      7,084.6         6,281.2
utilization                 51.1%           51.2%
WNS clk_lnk (ps)            +38.6           +28.5
WNS clk_fab (ps)            +122.3          +137.9
WNS clk_sb (ps)             +217.4          +238.5
TNS (ps)                    0               0
scan chains                 4 x 3,666       4 x 3,218 to 3,219
==========================  ==============  ==============

In P2 the worst clk_lnk path runs inside the framer, from
``stage1_control`` through four full-adder sum outputs of the CRC tree to
``frame_data[121]``::

    u_tx_framer._2598_/SN (FAx1_ASAP7_75t_R)    155.2    532.3
    u_tx_framer._2599_/SN (FAx1_ASAP7_75t_R)    135.2    667.5
    ...
    28.5   slack (MET)

The synthesis maps XOR3 terms of the CRC to full-adder sum outputs, which are
slow at SS. The path meets at placement, and the clock tree and repair will
tell whether it needs a change in the RTL. The placed netlist of P1 was
proved equal to the RTL with ``scan_en`` held at 0.

2. Top Floorplan
================

Run F1 built the top floorplan from the placed partition's abstract. The die
is 575.136 x 278.64 um: eight strips of 46.008 um, six 6 um channels
between partitions, two 12 um end channels, two 6 um channels beside the
column and the 135 um bank column. The floorplan check passed (pin sides,
orientations, channels, keep-out blockages, layers).

3. Not Run
==========

No clock tree, routing or hold analysis was run in these runs.
