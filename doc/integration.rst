============================
Cecina-LLR Integration Notes
============================

1. Block
========

Cecina-LLR is a hard block in ASAP7 that serves eight die-to-die ports of
an I/O die at a master clock of 1.125 GHz. It is placed on a die edge that
faces a compute die, with its south edge toward the PHYs and its north edge
toward the on-die fabric. The block has one supply, one ground and no pins
on its east edge. It contains the eight ``llr_port`` partitions, sixteen
SRAMs of the kit's ``fakeram_256x128`` and the clock dividers, and it
forwards the divided clocks to the chip.

The figures below are those of release 1.3 and its record runs R12
(partition) and T13 (top), from the layout flow of commit 0066165.
Figures from the sign-off reports are those of sign-off runs R12 and T13,
both with SIGNOFF PASS. The clock, scan, phase and flat-timing figures
come from the checks that ``make signoff`` runs on the same final layouts.
The function behind the pins is given in the Cecina-LLR Specification and
the behaviour at the pins in the Cecina-LLR Interface Specification.

2. Outline and Pins
===================

2.1 Outline
-----------

The outline is a rectangle of 574.848 x 296.46 um with its origin at the
lower-left corner (final DEF, the same in the LEF abstract). The
abstract obstructs the outline on M1 to M9 and on the kit's four
threshold-voltage layers, except the PLL keep-out (section 3), so the chip
routes no signal over the block on any layer. Every signal pin lies on the
outline, 0.24 um deep, except the three clock pins of section 3.

2.2 Pin Map
-----------

The pin positions below are read from the PINS section of the final DEF
and were placed by the top's floorplan script
(``flow/cecina_llr/floorplan.tcl``). A per-port bus of width w gives port p
the bits [w·p+w−1 : w·p]. Coordinates are pin centres in um, along the
edge.

=========  =============  =============================  ======  ================
Edge       Coordinate     Pins                           Count   Layers
=========  =============  =============================  ======  ================
south      y = 0          PHY, sideband, partition scan  2,656   M3, M5
north      y = 296.46     fabric                         4,128   M3, M5
west       x = 0          resets, scan control, top      101     M4
                          scan, AHB-Lite, ``irq``
east       x = 574.848    none                           0
inside     y = 35.12      ``clk_fab_out``, ``clk_lnk``,  3       M5
                          ``clk_sb_out``
=========  =============  =============================  ======  ================

The PHY, sideband and fabric pins stand straight below or above the
partition pin that they feed and alternate between M3 (0.018 um wide) and
M5 (0.024 um wide). Their pitch follows the partition pins and is at least
0.144 um on one layer. The ports run from west to east in the order 0 to 7
on both long edges. The south edge holds the groups below.

====  ========================  ========================  ========================
Port  ``sb_*`` x (um)           ``phy_*`` x (um)          ``scan_*`` x (um)
====  ========================  ========================  ========================
0     12.540 to 21.537          21.708 to 57.393          59.292 to 62.652
1     64.524 to 73.521          73.692 to 109.377         111.276 to 114.636
2     116.508 to 125.505        125.676 to 161.361        163.260 to 166.620
3     168.492 to 177.489        177.660 to 213.345        215.244 to 218.604
4     397.305 to 406.284        361.449 to 397.116        356.172 to 359.580
5     449.433 to 458.412        413.577 to 449.244        408.348 to 411.708
6     501.417 to 510.396        465.561 to 501.228        460.332 to 463.692
7     553.401 to 562.380        517.545 to 553.212        512.316 to 515.676
====  ========================  ========================  ========================

The north edge holds the fabric pins of each port above its partition.

====  ========================  ====  ========================
Port  ``fab_*`` x (um)          Port  ``fab_*`` x (um)
====  ========================  ====  ========================
0     12.492 to 57.429          4     361.413 to 406.332
1     64.476 to 109.413         5     413.541 to 458.460
2     116.460 to 161.397        6     465.525 to 510.444
3     168.444 to 213.381        7     517.509 to 562.428
====  ========================  ====  ========================

Within ports 0 to 3 the signals run from west to east in the order below,
each bus from its lowest bit of the port. Ports 4 to 7 are mirrored copies
and run in the reverse order, each bus from its highest bit, except that
their scan pins keep the order of ports 0 to 3.

* South edge: ``sb_rx_msg``, ``sb_rx_valid``, ``sb_tx_msg``,
  ``sb_tx_valid``, ``phy_rx_data``, ``phy_rx_valid``, ``phy_tx_data``,
  ``phy_tx_valid``, then ``scan_in[4p+k]`` and ``scan_out[4p+k]`` in turn
  for k = 0 to 3, on M5 at 0.48 um pitch (0.528 um between the first two
  pins of port 4).
* North edge: ``fab_tx_data``, ``fab_tx_valid``, ``fab_tx_ready``,
  ``fab_rx_data``, ``fab_rx_valid``, ``fab_rx_ready``.

The sideband pins therefore stand at the outer end of each port and the
scan pins in the channel on the bank-column side. The west edge carries 101
pins on M4 (0.24 x 0.024 um) at 0.48 um pitch, centred on the edge, in the
order below from south to north.

=============================================  ==================
Pins                                           y (um)
=============================================  ==================
``rst_lnk_n``, ``rst_fab_n``, ``rst_sb_n``     123.996 to 124.956
``clk_scan``, ``scan_mode``, ``scan_en``       125.436 to 126.396
``scan_in[32]``, ``scan_out[32]`` to [35]      126.876 to 130.236
``ahb_hsel``, ``ahb_haddr[0]`` to [11]         130.716 to 136.476
``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``  136.956 to 139.356
``ahb_hwdata[0]`` to [31], ``ahb_hready``      139.836 to 155.196
``ahb_hrdata[0]`` to [31]                      155.676 to 170.556
``ahb_hreadyout``, ``ahb_hresp``, ``irq``      171.036 to 171.996
=============================================  ==================

3. PLL Keep-Out and Clock Entry
===============================

A keep-out of 45 x 35 um at the middle of the south edge, between ports 3
and 4, is left for the PLL and its loop filter. It spans x = 264.924 to
309.924 um and y = 0 to 35.0 um (BLOCKAGES of the final DEF). The block
places no cell in it and routes no wire over it on M1 to M9. The M8 straps
of the grid stop short of its sides and the M9 straps above it begin at
y = 36.0 um. A scan of the final DEF finds no cell and no wire segment
inside it.

The PLL output joins the block at ``clk_lnk``, a pin on M5 just north of
the keep-out, where the root clock mux sits. The forwarded clocks leave
beside it. Each pin is 0.024 um wide and spans y = 35.00 to 35.24 um.

===============  ===========  ====================
Pin              Direction    Centre x (um)
===============  ===========  ====================
``clk_fab_out``  out          285.420
``clk_lnk``      in           287.436
``clk_sb_out``   out          289.452
===============  ===========  ====================

The LEF abstract leaves the keep-out open on every layer. Each layer's
obstruction is written as three rectangles: west of the keep-out, east of
it, and above it from y = 35.0 um to the north edge. The chip can place the
PLL there and route its output to ``clk_lnk`` without editing the abstract.
The three clock pins are therefore reached only from their south edge,
which is the intended access: the PLL in the keep-out drives ``clk_lnk``,
and the chip takes the forwarded clocks at the same place, where its own
fabric and sideband trees start beside the PLL.

4. Power
========

4.1 Grid
--------

The block's grid ends in an M8/M9 mesh that carries only power (grid
section of ``flow/cecina_llr/floorplan.tcl``, values from
``flow/cecina_llr/settings.tcl``). Its pins are the M9 straps, which run
north to south over the whole height and which the chip must feed from its
bumps. The straps are listed below, from the final DEF.

======  =====  ==================================  ========  ======  =====================
Net     Layer  Centres                             Width     Count   Extent
======  =====  ==================================  ========  ======  =====================
VSS     M9     x = 6.48 + 10.8·k um, k = 0 to 52   1.6 um    53      y = 1.071 to 296.180
VDD     M9     x = 11.88 + 10.8·k um, k = 0 to 52  1.6 um    53      y = 1.071 to 295.389
VSS     M8     y = 3.78 + 5.4·k um, k = 0 to 54    1.6 um    55      internal, horizontal
VDD     M8     y = 6.48 + 5.4·k um, k = 0 to 53    1.6 um    54      internal, horizontal
======  =====  ==================================  ========  ======  =====================

VDD and VSS straps therefore alternate every 5.4 um on M9, and each net
repeats every 10.8 um. The nine M9 straps over the keep-out start at
y = 36.0 um. Any point over the block lies within 5.4 um across of a
strap of each net, except near the ends, where the first VDD strap is
11.88 um from the west edge and the last VSS strap 6.77 um from the east
edge. The plan's bump array of 50 um pitch (Cecina-LLR Specification,
section 11.6) can therefore be tied down to the mesh at any offset. Every
one of the 106 straps must be fed.

4.2 IR Drop
-----------

The limit is 3% per rail of the 0.7 V supply at which the sign-off command
reads the drop (21 mV), summed over both levels and
shared out as 2.0% to the top and 1.0% to each partition
(``signoff/cecina_llr.limits.toml``, ``signoff/llr_port.limits.toml``).
The measured drops are given below, the partition's from sign-off run R12
and the top's from T13. Each sum adds the two levels, as ``make
layout-targets`` does once both sign-off reports are in the build.

======  =========  ========  ========  ======
Rail    Partition  Top       Sum       Limit
======  =========  ========  ========  ======
VDD     0.29%      0.99%     1.27%     3%
VSS     0.33%      0.91%     1.24%     3%
======  =========  ========  ========  ======

The analysis holds every M9 strap at the supply over its whole length, as
the note of sign-off run T13 states (ideal supplies over the 53 pin
shapes of each net on M9). The drop in the chip's bumps and redistribution,
and along the M9 straps between the chip's feed points, is therefore not
in these figures. It must stay within the chip's own budget, which leaves
the block its 3%.
The block draws 181.1 mW at the typical corner with the testbench's
workload (sign-off run T13), of which the sixteen SRAMs are counted at the
specification's 3.5 mW each. Both figures are estimates (section 11).

5. Clocks
=========

The chip provides ``clk_lnk`` in functional operation and ``clk_scan`` in
shift. The block divides clk_lnk and forwards the two divided clocks. The
constraints (``constraints/cecina_llr_func.sdc``,
``constraints/cecina_llr_shift.sdc``) assume the waveforms below.

===============  ====  ===========  =====  ===============================================
Clock            Dir   Period       Duty   Expected at the pin
===============  ====  ===========  =====  ===============================================
``clk_lnk``      in    888.889 ps   50%    die PLL, in ``func`` only, held at 0 in ``shift``
``clk_scan``     in    10 ns        50%    tester, in ``shift`` only, held at 0 in ``func``
``clk_fab_out``  out   1,777.8 ps   25%    rises with every second clk_lnk rising edge
``clk_sb_out``   out   3,555.6 ps   12.5%  rises with every fourth clk_lnk rising edge
===============  ====  ===========  =====  ===============================================

The constraints define clk_lnk at its pin with no source latency, so the
PLL's own delay is outside the block's figures. The PLL's jitter must fit
in the setup uncertainty of 26.67 ps (3% of the period) and the hold
uncertainty of 8 ps. Every input, clocks included, is timed as driven by a
BUFx4_ASAP7_75t_R. The insertion delays measured from the clk_lnk pin are
given below, from ``make clock-report`` on the final layouts of the record
runs R12 and T13 (``build/flat/clocks_summary.txt``, and
``build/flat/clocks_ss/clocks.txt`` with its FF twin for the mean
arrivals). The clk_lnk figures count the sixteen SRAM clock pins as sinks
with the registers, and the SRAM line gives them alone.

==============================  ==========  ==========  ==========
Figure                          SS          FF          Limit
==============================  ==========  ==========  ==========
insertion delay, clk_lnk        557.05 ps   325.40 ps   595 ps
insertion delay, clk_fab        547.14 ps   340.86 ps   715 ps
insertion delay, clk_sb         513.88 ps   305.78 ps   715 ps
skew within clk_lnk             53.08 ps    41.29 ps    100 ps
skew within clk_fab             38.19 ps    41.91 ps    100 ps
skew within clk_sb              9.50 ps     8.91 ps     100 ps
SRAM clock pins, earliest       537.2 ps    305.2 ps
SRAM clock pins, latest         557.0 ps    313.7 ps    595 ps
crossing skew, worst instance   28.16 ps    22.60 ps    80 ps
mean arrival, clk_lnk ports     516.6 ps    320.0 ps
mean arrival, clk_fab ports     519.4 ps    312.9 ps
==============================  ==========  ==========  ==========

Each SRAM is clocked from its bank's register tree through a buffer of its
own beside the macro, tapped for a lead of 10 ps on the bank's registers
at FF. At FF the SRAM pins arrive 305.2 to 313.7 ps, ahead of the clk_lnk
mean of 314.5 ps. At SS they arrive 537.2 to 557.0 ps, so the latest
clk_lnk sink at SS is an SRAM pin.

The forwarded clocks are clock gates on the root branch, opened by the
same phase counter as the block's own divided clocks. The tree to each pin
is padded to the mean arrival of the partitions' clk_lnk registers
(``forward_clock_lag`` of ``flow/cecina_llr/settings.tcl``). The fabric
and AHB-Lite budgets of section 6 count from the mean arrival of all
clk_fab registers, and the sideband budgets of port p from that of the
clk_sb registers of partition p, as ``at_mean_arrival`` of the constraints
finds them. The chip's logic on these interfaces must therefore run on
``clk_fab_out`` and ``clk_sb_out``, or on clocks of the same phase, and
must allow for the offset of each pin from that mean.

The offsets below were measured by static timing with ``make
clock-report`` on the final netlists and parasitics of the record runs R12
and T13, in ``build/flat/clocks_ss/clocks.txt`` and its FF twin.
The latency is that of the rising edge at the pin from the clk_lnk pin,
early and late under the 5% derates. The offset is the latency less the
mean, and for ``clk_sb_out`` it spans the means of the eight partitions.

===============  ======  ====================  ==================  ===================
Pin              Corner  Latency at the pin    Mean                Offset
===============  ======  ====================  ==================  ===================
``clk_fab_out``  SS      487.4 to 553.1 ps     526.5 ps            −39.0 to +26.7 ps
``clk_fab_out``  FF      271.1 to 305.9 ps     320.7 ps            −49.6 to −14.7 ps
``clk_sb_out``   SS      473.2 to 537.4 ps     505.2 to 512.7 ps   −39.4 to +32.2 ps
``clk_sb_out``   FF      262.7 to 296.8 ps     297.6 to 305.2 ps   −42.5 to −0.8 ps
===============  ======  ====================  ==================  ===================

Over both corners the chip must therefore allow ``clk_fab_out`` to lead
the mean by up to 49.6 ps and to trail it by up to 26.7 ps, and
``clk_sb_out`` to lead by up to 42.5 ps and to trail by up to 32.2 ps. The
simulation of section 12 puts the first rise of each forwarded clock within
6 ps of the middle of its latency.

For a budget B of section 6 and an offset from d_min to d_max, a receiver
on the forwarded clock sees the windows below at the pins, counted from the
forwarded clock's rising edge at its pin. An input must reach its pin no
earlier than −d_min and no later than B − d_max after the edge that
launches it, the chip's tree and clock-to-output delay included. An output
has settled B + d_min before the edge that captures it and holds until
−d_max after that edge, so a negative hold means that it may change before
the edge. The chip's own tree, setup and hold come out of these windows.

=============================  ======  ====================  ==============  ===========
Pins (budget)                  Corner  Input after launch    Output settled  Output held
=============================  ======  ====================  ==============  ===========
``fab_*`` (890 ps)             SS      39.0 to 863.3 ps      851.0 ps        −26.7 ps
``fab_*`` (890 ps)             FF      49.6 to 904.7 ps      840.4 ps        +14.7 ps
``ahb_*``, ``irq`` (980 ps)    SS      39.0 to 953.3 ps      941.0 ps        −26.7 ps
``ahb_*``, ``irq`` (980 ps)    FF      49.6 to 994.7 ps      930.4 ps        +14.7 ps
``sb_*`` (1,420 ps)            SS      39.4 to 1,387.8 ps    1,380.6 ps      −32.2 ps
``sb_*`` (1,420 ps)            FF      42.5 to 1,420.8 ps    1,377.5 ps      +0.8 ps
=============================  ======  ====================  ==============  ===========

The forwarded clocks are timed into the 4 fF load of every output, so the
chip's tree must start at a buffer beside the pins. Their duty is that of a
gated clock, and logic on them must not use the falling edge.

The forwarded clocks are low while ``rst_lnk_n`` is asserted. They give no
rising edge from the fourth clk_lnk edge after its assertion, and after
its release their first rising edges fall together, by the sixth clk_lnk
edge. The testbench checks this start edge by edge after every
``rst_lnk_n`` (run ``test=clocks`` of sign-off run T13, nine starts). In
``shift`` the gates are forced on, so both forwarded clocks carry
clk_scan.

6. Interface Timing
===================

Each budget is an input or output delay against the mean clock arrival at
the registers of its clock (the register nearest that mean, as
``at_mean_arrival`` chooses it), at SS and FF with 5% OCV, as
``signoff/cecina_llr.limits.toml`` sets it and the SDCs apply it. The
minimum delay of every budget is 0. An input budget of t leaves the chip t
from the clock edge to the data at the pin, and an output budget of t
leaves the chip t from the pin to its capture register, its setup time and
its clock offset included. The functional budgets are given below.

==============================================  =========  =========  =========  ===========
Pins                                            Clock      Input      Output     Edge
==============================================  =========  =========  =========  ===========
``phy_tx_*``, ``phy_rx_*``                      clk_lnk    355 ps     355 ps     south
``sb_tx_*``, ``sb_rx_*``                        clk_sb     1,420 ps   1,420 ps   south
``fab_tx_*``, ``fab_rx_*``                      clk_fab    890 ps     890 ps     north
``ahb_*``, ``irq``                              clk_fab    980 ps     980 ps     west
``scan_out``                                    clk_lnk               100 ps     south, west
``rst_lnk_n``, ``rst_fab_n``, ``rst_sb_n``      async                            west
``scan_mode``, ``scan_en``, ``scan_in``         static 0                         south, west
==============================================  =========  =========  =========  ===========

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every
output into 4 fF, so any longer wire on the chip side needs a buffer at
the pin. The Liberty views are built from the functional constraints
without the driving cell.

The resets are asynchronous and need no timing at the chip level. The
block bounds its own path from each reset pin to every synchronizer at
889 ps and releases each reset through its synchronizers. In functional
operation the scan outputs show the last flop of each chain and carry no
meaning, and their 100 ps budget only keeps them buffered. In ``shift``
every data pin, scan pins included, takes 3.0 ns in and out against
clk_scan (``constraints/cecina_llr_shift.sdc``).

7. Resets
=========

The three resets are active low, asserted asynchronously and released
inside the block through two-stage synchronizers of each domain, followed
by two more flops (Cecina-LLR Specification, section 9.2). Each must be
held for the minimum below, counted in cycles of its own clock while that
clock runs (Cecina-LLR Specification, section 9.3).

=============  =========================  ==================================================
Reset          Minimum                    At power-up
=============  =========================  ==================================================
``rst_lnk_n``  8 clk_lnk cycles           asserted with clk_lnk running, released first
``rst_fab_n``  8 clk_fab cycles           released at least 22 clk_lnk cycles after
                                          ``rst_lnk_n``
``rst_sb_n``   8 clk_sb cycles, and       released at least 38 clk_lnk cycles after
               longer than L_sb           ``rst_lnk_n``
=============  =========================  ==================================================

The divided clocks stop while ``rst_lnk_n`` is asserted and start by the
sixth clk_lnk edge after its release, which sets the two power-up figures
(6 + 16 and 6 + 32). ``rst_fab_n`` and ``rst_sb_n`` may then be released in
either order. Each port comes UP by itself once its partner has answered
its INIT messages, and PORT_STATUS shows it. A port takes no sideband
message in the window after the release of ``rst_sb_n`` (Cecina-LLR
Specification, section 8.3), so its link-up after power-up or after
``rst_sb_n`` alone comes up to 96 clk_lnk cycles later. The fabric may
offer flits at once, since ``fab_tx_ready`` rises only when the ingress
can take them.

``rst_fab_n`` must be the reset of the chip's fabric clock domain on both
sides of the fabric interface, or a fabric that keeps counting words of a
flit that the block has dropped misframes every later flit with valid
CRCs. Each reset may also be used alone while the others run. ``rst_lnk_n``
alone loses the flits in flight and the unacknowledged flits, and both
ends restart at sequence 0. ``rst_fab_n`` alone loses the flits in the
receive FIFO and an incomplete ingress flit, and ``rst_sb_n`` alone loses
nothing. None of them needs a reset of the partner. ``rst_sb_n`` at either
end while the link comes UP again after ``rst_lnk_n``, up to the first
CREDIT that each end receives, counts with that ``rst_lnk_n``. It does not
undo the restart at sequence 0, and both ends restart together (Cecina-LLR
Specification, section 8.4). The scope of each reset is given in the
Cecina-LLR Specification, section 9.1.

8. Die-to-Die Link
==================

The partner of each port must be a link layer with the flit format,
sideband messages and link initialization of the Cecina-LLR Specification.
The PHY and the sideband must each deliver in order, and a sideband
message sent after the last beat of a flit must arrive after that beat.
The PHY latency L_data must therefore not exceed the sideband latency
L_sb, both counted in clk_lnk cycles from the register at one end's output
pins to the register at the other end's input pins.

``rst_sb_n`` empties the sideband in both directions only if it lasts
longer than L_sb. At its minimum of 8 clk_sb cycles this limits L_sb to 32
clk_lnk cycles, and a longer sideband needs a longer ``rst_sb_n``. For the
full rate of one flit per 16 clk_lnk cycles with the four FIFO entries,
L_data + L_sb must not exceed 20 clk_lnk cycles between two Cecina-LLR
ports, with L_sb a whole number of clk_sb cycles (Cecina-LLR
Specification, section 7.4).

9. Scan
=======

All functional registers are scan flops, except the flops of the reset
synchronizers. They form 36 chains, stitched by location after placement
(``flow/scan_stitch.tcl``). ``scan_in[4p+k]`` and ``scan_out[4p+k]``
serve chain k of port p on the south edge beside that port, and bits 32 to
35 serve the top's chains on the west edge. The lengths below are those
traced in the final netlists of the record runs R12 and T13 by ``make
scan-shift-top``, which shifted a random stream through every chain and
passed (``build/scan/cecina_llr/sim.log``).

=======================  ============  ============  ===========
Chains                   Flops each    Inverts       Count
=======================  ============  ============  ===========
4p and 4p+2, p = 0 to 7  3,217         yes           16
4p+1 and 4p+3            3,218         no            16
32 and 34                668           no            2
33 and 35                669           yes           2
=======================  ============  ============  ===========

The scan flop has only an inverting output, so a chain of odd length
inverts its data. For shift the tester holds ``scan_mode`` and ``scan_en``
at 1, the three resets at 1 and clk_lnk at 0, and clocks ``clk_scan`` at
up to 100 MHz. ``scan_mode`` switches the root clock mux to clk_scan and
forces every clock gate on, so the dividers are bypassed and every
register shifts on clk_scan. A bit is taken at a rising edge, and after L
rising edges it shows at ``scan_out`` of a chain of length L. The shift
constraints leave ``scan_en`` free, so capture cycles at clk_scan are
timed too (flat timing of the record runs R12 and T13, shift mode:
setup +150.9 ps at SS, hold +7.3 ps at FF).

The partition's shift-mode constraints let its scan inputs arrive up to
45 ps before its mean clock arrival, which covers the 40 ps by which the
top's scan input can lead the clock of a chain's first flop, and the
partition pads them itself. Flat timing, which alone sees this hand-over
because the top's sign-off times each partition by its Liberty view, finds
at least +50.1 ps of hold at FF through every partition scan pin
(``build/flat/shift_ff/chain_handover.txt``), as the run record Scan Input
Budget and the Hand-Off Timing Check details.

No test patterns are part of the hand-off. In functional operation
``scan_mode`` and ``scan_en`` must be tied to 0.

10. Registers
=============

The register port is one AHB-Lite slave on clk_fab with a 12-bit address and
an OKAY response to every transfer. While ``rst_fab_n`` is asserted,
``ahb_hreadyout`` is 1, and transfers from the third clk_fab edge on do
nothing. After the release, a transfer whose address phase ends at one of
the first four clk_fab edges waits until ``llr_regs`` leaves reset and acts
at the sixth edge, and later transfers have no wait states. ``ahb_hready``
must be the bus's HREADY. Only 32-bit transfers act. ``irq`` is an
active-high level on clk_fab. The register map with offsets, access kinds
and reset values is given in the Cecina-LLR Specification, section 10
(Register Map), and the bus behaviour, the timing of each register's effect
and the outcome of colliding requests in the Cecina-LLR Interface
Specification, sections 5 and 6.

The AHB-Lite master and the interconnect must be reset by ``rst_fab_n``.
Otherwise they must issue no transfer to the block whose address phase ends
at the last clk_fab edge before the release of ``rst_fab_n``, and
``rst_fab_n`` must not be asserted while one of their transfers to the block
is held after a release. At both instants ``ahb_hreadyout`` changes
asynchronously, so the outcome of the transfer depends on where the reset
pin changes in the cycle (Cecina-LLR Interface Specification, section 4.7).

11. Estimates
=============

The kit's ``fakeram_256x128`` has a Liberty view at the typical corner
only and no layout. The figures below rest on it and are estimates.

* Slack of every path into or out of an SRAM, which carries a derate of
  10% in place of 5%. No such path is among the five worst setup and hold
  paths of each clock in sign-off run T13. The worst hold paths at FF are
  +14.3 ps in the functional mode, along the scan chain between two
  write-data registers of ``u_bank_ctrl1``, and +6.8 ps in the shift mode,
  from ``ahb_haddr[4]`` to ``u_regs.read_data[5]``.
* The IR drops of section 4.2, in which each SRAM counts at 3.5 mW.
* The power of 181.1 mW.
* DRC and LVS inside the SRAM outline, which the GDS leaves empty.

12. Hand-Off Files
==================

``make handoff`` gathers the files below from the final layouts into the
hand-off folder, with a folder ``cecina_llr`` for the top, a folder
``llr_port`` with the same views of the partition, and a folder
``reports``. The partition's views are needed for any hierarchical timing,
because the top's netlist and SPEF instantiate it eight times.

==================================  ==================================================
File                                Content
==================================  ==================================================
``cecina_llr.gds``                  merged layout, the partition's layout included
``cecina_llr.lef``                  abstract with pins, supply straps and obstruction
``cecina_llr_ss.lib``, ``_tt``,     timing views at SS, TT and FF
``_ff``
``cecina_llr.v``                    routed netlist of the top
``cecina_llr.spef``                 parasitics of the top, one set (ASAP7 has one)
``cecina_llr_MODE_CORNER.sdc``      stand-alone constraints of ``func`` and ``shift``
                                    at SS, TT and FF
``reports/crossing_skew.txt``,      worst clk_lnk to divided-clock pair of every
``.csv``                            instance at SS and FF, every pair held to 80 ps
``reports/phase_report.txt``        start of both divided clocks after each reset,
                                    simulated on the final netlists with their delays
``reports/gds_check.txt``           the cells of both GDS files, checked
``MANIFEST.txt``                    every file with its checksum, the commit and runs
==================================  ==================================================

The working constraints count the port budgets from the mean register
arrival, which they find in the layout. The stand-alone constraints are
written from them on the final netlist and parasitics with every port
delay counted from its clock's edge, so they need no script and differ
by corner. The phase-alignment report comes from ``make phase-report``,
and ``make handoff`` notes when it is missing.

The manifest of T13 names commit 0066165, at which the run was made, with
one changed file (``runs/signoff.csv``, which the record run writes). The
run started from a clean clone with an empty build folder. The hand-off
timing check of T13 passed for both levels. With the hand-off files the
top's worst setup slack at SS is +55.40 ps in OpenSTA, on the register
path from ``u_port7/sts_crc_errors[11]`` to
``u_regs.crc_errors_sample[123]``, and the router's timer gives the final
layout +55.48 ps. The stand-alone constraints give every endpoint of the
top the slack of the working constraints to within 0.001 ps.

The GDS draws every standard cell from the kit's layouts and leaves only
the SRAM to the kit. The top's GDS of the record run T13 defines 189
cells: the top, ``llr_port`` and 187 standard cells, each with its own
shapes. The top places 148 of these standard cells itself. It places
``fakeram_256x128`` sixteen times as a cell that the file names but does
not define, which the GDS check of the hand-off
(``reports/gds_check.txt``) reads as an empty cell. The partition's GDS
holds 141 cells, none empty and no SRAM. The chip merge must therefore
put the SRAM's layout into ``fakeram_256x128`` and takes the standard
cells as drawn.

13. Revision B
==============

The block of release 1.3 is revision B: revision A with the link-down
interrupt. Software sees the changes below.

=====================  ==========================================================
Item                   Revision B
=====================  ==========================================================
VERSION                0x4C4C5202 (revision A: 0x4C4C5201)
IRQ_STATUS[15:8]       W1C, bit 8+p set when the link of port p drops
IRQ_ENABLE[15:8]       RW, enables those bits into ``irq``
``irq``                OR of IRQ_STATUS & IRQ_ENABLE over bits 15:0, one clk_fab
                       cycle later
=====================  ==========================================================

A driver that writes 0xFF to IRQ_ENABLE, as for revision A, sees no
link-down interrupt, and a driver that reads VERSION can tell the
revisions apart. The exact behaviour at resets and colliding requests is
given in the Cecina-LLR Interface Specification, section 7.

Revision B has one layout and one hand-off set, those that sections 2 to
12 describe.
