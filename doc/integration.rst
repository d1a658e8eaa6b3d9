============================
Cecina-LLR Integration Notes
============================

1. Placement on the Die
=======================

Cecina-LLR is a hard block of 575.136 x 278.64 um (run F1). It sits on an
edge of the I/O die that faces a compute die. Its south edge carries the
PHY and sideband pins of the eight ports and its north edge their fabric
pins, in port order 0 to 7 from west. The ports and their budgets are
listed in the Cecina-LLR Interface Specification, section 2, and the die is
derived in the Cecina-LLR Specification, section 11.2.

The partitions are 46.008 x 274.32 um strips placed at the positions below,
each 2.16 um above the south edge. Positions are the lower-left corners of
the instances.

========  ===========  ===========
Instance  x (um)       Orientation
========  ===========  ===========
u_port0   12.096       R0
u_port1   64.080       R0
u_port2   116.064      R0
u_port3   168.048      R0
u_port4   361.008      MY
u_port5   413.136      MY
u_port6   465.120      MY
u_port7   517.104      MY
========  ===========  ===========

The block's pins stand as below.

=====================================  ======================================================
Pins                                   Position
=====================================  ======================================================
``phy_*`` of port p                    south edge, under partition p
``sb_*`` of port p                     south edge, beside the PHY pins of port p, at its outer end
``fab_*`` of port p                    north edge, over partition p
``scan_in/out[4p+3:4p]``               south edge, in the channel on the column side of port p
AHB-Lite, ``irq``, resets              west edge, centred, M4 at 0.48 um pitch
``scan_mode``, ``scan_en``             west edge
``scan_in/out[35:32]``, ``clk_scan``   west edge
``clk_fab_out``, ``clk_lnk``,          inside the die on M5, at the north edge of the keep-out
``clk_sb_out``                         (y = 35.12 um), at x = 285.564, 287.580 and 289.596 um
=====================================  ======================================================

2. Clocks
=========

The chip provides two clocks. The block makes and forwards two more.

==================  =========  ==================================================
Clock               Direction  Notes
==================  =========  ==================================================
``clk_lnk``         in         1.125 GHz from the die PLL, at the keep-out
``clk_scan``        in         100 MHz on the west edge, used only in shift
``clk_fab_out``     out        clk_lnk / 2, 25% duty, at the keep-out
``clk_sb_out``      out        clk_lnk / 4, 12.5% duty, at the keep-out
==================  =========  ==================================================

The fabric logic of every port and the AHB-Lite master must run on
``clk_fab_out``, and the sideband logic on ``clk_sb_out``, or on clocks of
the same phase. The port budgets of the fabric, AHB and sideband pins are
given against these clocks. The forwarded clocks are low while
``rst_lnk_n`` is asserted, and they start on the same clk_lnk edge. Their
duty is that of a gated clock, so the logic that they clock must not use the
falling edge. The insertion delay from the PLL pin is at most 595 ps for
clk_lnk and 715 ps for the divided clocks inside the block.

3. Resets
=========

The three resets are active low and may be asserted at any time, with no
relation to a clock. They are released inside the block through
synchronizers, so their release needs no timing at the chip level. Each
must be held for the minimum below, counted in cycles of its own clock
while that clock runs.

=============  ======================  ===========================================
Reset          Minimum                 After power-up
=============  ======================  ===========================================
``rst_lnk_n``  8 clk_lnk cycles        clk_lnk running
``rst_fab_n``  8 clk_fab cycles        released at least 22 clk_lnk cycles after
                                       ``rst_lnk_n``
``rst_sb_n``   8 clk_sb cycles, and    released at least 38 clk_lnk cycles after
               longer than L_sb        ``rst_lnk_n``
=============  ======================  ===========================================

At power-up all three are asserted with clk_lnk running, and ``rst_lnk_n``
is released first. The divided clocks and the forwarded clocks start by the
sixth clk_lnk edge after that release, which is why the other two are held
past it. ``rst_fab_n`` and ``rst_sb_n`` may then be released in either
order. Each port comes UP by itself once its partner has answered its INIT
messages, and PORT_STATUS shows it. The fabric may offer flits at once,
since ``fab_tx_ready`` rises only when the ingress can take them.

``rst_fab_n`` must be the reset of the fabric clock domain on both sides of
the fabric interface. A fabric that is not reset with the block keeps
counting words of a flit that the block has dropped, and every later flit
is misframed with valid CRCs. Each reset may also be used alone while the
others run. ``rst_lnk_n`` alone loses the flits in flight and the
unacknowledged flits, and both ends restart at sequence 0. ``rst_fab_n``
alone loses the flits in the FIFO and an incomplete ingress flit, and
``rst_sb_n`` alone loses nothing. Neither needs a reset of the partner. The
scope of each is given in the Cecina-LLR Specification, section 9.

4. Die-to-Die Link
==================

The partner of each port must be a link layer with the flit format,
sideband messages and link initialization of the Cecina-LLR Specification.
The PHY and the sideband must each deliver in order. A sideband message
must never overtake a flit sent before it, that is, a message sent after
the last beat of a flit must arrive after that beat. The PHY latency L_data
must therefore not exceed the sideband latency L_sb, both measured from the
register at one end's output pins to the register at the other end's input
pins. Link initialization rests on this order, and without it a flit sent
before a reset can be taken in the sequence numbering that follows it.

``rst_sb_n`` empties the sideband in both directions only if it lasts
longer than L_sb. At its minimum of 8 clk_sb cycles this limits L_sb to 32
clk_lnk cycles, and a longer sideband needs a correspondingly longer
``rst_sb_n``. For the full rate of one flit per 16 clk_lnk cycles with
four FIFO entries, L_data + L_sb must not exceed 21 clk_lnk cycles
(Cecina-LLR Specification, section 7.4). That figure rests on the plan's
internal latencies and is an estimate until they are measured.

5. PLL Keep-Out
===============

A 45 x 35 um keep-out sits at the middle of the south edge, between ports 3
and 4, for the PLL and its loop filter. The block places no cells in it and
routes no signal over it on any layer. The PLL output joins ``clk_lnk`` at
the north edge of the keep-out, where the block's root clock mux sits, and
the forwarded clocks leave beside it. The keep-out lies inside the block
outline, and the chip places the PLL into it.

6. Power
========

The block has one supply, VDD, and one ground, VSS. Its top-level grid is an
M8/M9 mesh that the chip feeds from a bump array of 50 um pitch placed over
the block. The block uses M8 and M9 for
power only, so the chip may drop its bump vias anywhere on the mesh. The
static IR drop limit is 3% per rail from the bumps, split 2.0% to the top
grid and 1.0% to the partitions. The analysis counts each of the sixteen
SRAMs at 3.5 mW, 56 mW in all. The SRAM's timing and power views are
typical only, so that figure and every drop that rests on it are estimates.

7. Scan
=======

All functional registers are scan flops in 36 chains: four in each
partition of about 3,500 flops and four in the top of about 1,100.
``scan_in[4p+k]`` and ``scan_out[4p+k]`` serve chain k of port p and stand
on the south edge beside that port. Bits 32 to 35 serve the top and stand on
the west edge. For shift, the tester sets ``scan_mode`` = 1 and
``scan_en`` = 1 and clocks ``clk_scan`` at up to 100 MHz. ``scan_mode``
switches the root clock mux to clk_scan and forces every clock gate on, so
the dividers are bypassed. Scan input and output budgets are 3.0 ns against
clk_scan. In functional use both controls must be tied to 0. Only shift is
timed, and no capture mode is part of the hand-off.

8. Hand-Off Views
=================

The Makefile builds the views below from a clean checkout. Each is made for
the top and for the partition, which is placed eight times.

===================  ==========================================================
View                 Content
===================  ==========================================================
GDS                  merged layout of the block, partitions and SRAMs included
LEF                  abstract with pins, blockages and the keep-out
Liberty              timing views for each corner
netlist              routed Verilog netlist
SPEF                 parasitics for each corner
SDC                  constraints for ``func`` and ``shift``
===================  ==========================================================

No view has been built yet, and the block is not signed off. The results
against the targets are kept in the runs table of the repository.
