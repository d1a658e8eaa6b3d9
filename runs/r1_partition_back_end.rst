===============================================
Runs R1 and R2: Partition Back End and Sign-Off
===============================================

1. First Pass (R1)
==================

The partition was taken from placement (run P2) through the clock trees,
routing, finishing, GDS and views, and sign-off was run whole
(``build/signoff/llr_port.full``). The clk_lnk tree was built first and the
divided trees were padded at their pins to its latency. Setup and hold were
repaired at SS and FF.

Slack, clocks, electrical, placement, routing (0 violations), power
(12.47 mW) and IR (0.42%) passed. The layout failed its own targets in two
ways, which sign-off does not judge:

* 12,263 hold buffers took the cell area from 6,286 to 7,422 um2, so the
  final utilization was 60.5% against 52%.
* The insertion delay from the partition's clock pins was 328 to 362 ps at
  SS, against the 250 ps of the clock budget.

The hold buffers sat on scan paths between flops of different clock-gate
branches, whose arrivals differ by 30 to 40 ps. The SI pins' hold check has
no condition in the Liberty, so it is timed in the functional mode too, and
every hop between branches was padded. The chains had been stitched by
location alone.

The GDS of that pass failed DRC and LVS with every flipped cell one row off,
because the merge read the cells without their LEF. The merge was mended and
LVS and DRC then passed on the same layout.

2. Second Pass (R2)
===================

Three changes were made:

* Chains are stitched by clock net first and by location within each net,
  so a chain crosses between branches at most about 50 times.
* The 45 clock gates that each drive a 256-flop word become ICGx4 LVT before
  the tree is built, because the gate was the slowest stage of the tree.
* The divided trees are still padded on placement estimates, since padding
  after global routing, which reads the trees 26 to 35 ps high, overshot.

The table below compares the routed layouts of both passes, with setup at
SS and hold at FF, in ps, as lnk / fab / sb.

===============  ========================  ==========================
Figure           R1                        R2
===============  ========================  ==========================
utilization      60.5%                     53.3%
hold buffers     12,312                    1,191
instances        42,306                    30,994
setup slack      +89.4 / +50.9 / +259.7    +147.3 / +122.0 / +213.5
hold slack       +3.3 / +4.8 / +5.6        +7.7 / +10.9 / +6.4
latency at SS    328 / 346 / 362           270 / 289 / 288
spread at SS     26 / 32 / 2               11 / 39 / 2
===============  ========================  ==========================

The whole sign-off run of R2 (``build/signoff/llr_port.full2``) failed two
checks. In electrical, 27 SE pins of the FIFO's clock gates had a slew of up
to 0.3387 ns against 0.32 ns, driven by a small buffer that repair had put on
``scan_mode``. The flow timed that net at about 190 ps where sign-off read
339, so repair saw nothing. The flow now drives those nets with BUFx12f. The
record check failed because no row of ``runs/signoff.csv`` existed yet.
Every other check passed, among them equiv, rtl, crossings, gatesim, drc,
lvs, slack (setup +93.8 ps, hold +4.8 ps), clocks (latency 289 ps, skew
38.9 ps, port skew 20.8 ps, clock slew 40.7 ps), power (11.8 mW) and IR
(0.44%).

3. Open
=======

The insertion delay of 270 to 289 ps still exceeds the plan's 250 ps for
the partition. About half of it lies between the clock pin and the clock
gates (five buffer levels) and half between each gate and its 256 flops.
Cluster size, buffer distance and slew settings moved it by 2 ps at most.
The top's share must therefore stay under about 305 ps for the 595 ps limit.

4. Third Pass (R3)
==================

The partition was rebuilt from synthesis at commit 18a5dba, with the RTL
fixes of the receive check and the framer's start and with the SE nets
buffered, and sign-off was run whole with ``--record``
(``build/signoff/llr_port``). It gave SIGNOFF PASS, 26 checks passed and the
rest not applicable::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS llr_port: 26 passed

Setup slack was +72.3 ps and hold slack +8.6 ps, clock latency 340 ps, skew
27 ps, port skew 15 ps, clock slew 43.9 ps, IR drop 0.38%, power 11.9 mW,
utilization 53.5%. The figures are kept in ``runs/signoff.csv``. The bench
of that run had ten runs; the eleventh (``+test=restart +overlap``) was added
afterwards and passes in CI.
