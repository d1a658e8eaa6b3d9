=============================================
Run C1 and L1: Clock Pins at Mid-Height
=============================================

1. Aim
======

The partition tree makes up 274 to 289 ps of clk_lnk's insertion delay
(run T5), against the plan's share of about 250 ps. The partition's clock
pins sit at the south end of its east edge, so its farthest sinks lie about
280 um from the pin. Run C1 moved the three clock pins of ``llr_port`` to
mid-height of the east edge, and the top's hubs, leaves and port clock gates
level with them, so that the trunk climbs the channels on M7 and no sink lies
more than half a strip from its pin. The change was judged at the clock tree
stage and then carried to the routed top and the clock report. It ran on a
copy of commit c17a652 (the layouts of R6 and T5) and was not kept.

2. Results
==========

The partition tree became shorter, as intended. The figures below are the
flow's summaries (placement parasitics at the tree stage, extracted ones in
the final summary) and the arrival that the view session writes.

===============================================  ===============  ===============
Partition figure, SS                             R6               C1
===============================================  ===============  ===============
tree stage: mean clk_lnk arrival                 317.0 ps         247.5 ps
tree stage: setup clk_lnk                        +89.2 ps         +154.7 ps
final: clk_lnk arrival mean / max                302.0 / 307.9    237.6 / 249.0
final: clk_fab arrival max                       317.2 ps         266.0 ps
final: setup clk_lnk / clk_fab                   +108.4 / +108.7  +165.3 / +147.7
final: hold at FF, clk_lnk                       +4.6 ps          +12.5 ps
view: mean register arrival clk_lnk              297.1 ps         232.8 ps
===============================================  ===============  ===============

At the top the climb gave most of it back. The port clock gates, which sat
within 7.4 ps of each other with the trunk at the south end, spread over
27.5 ps at the tree stage (243.1 to 270.7 ps), and the register port paths
to the east partitions lost about 45 ps.

===============================================  ===============  ===============
Top figure, SS                                   T5               C1
===============================================  ===============  ===============
tree stage: setup clk_lnk / clk_fab              +5.4 / +8.8      -41.0 / -23.3
final, flow: setup clk_lnk / clk_fab             +28.5 / +14.3    +4.8 / -8.0
clock report: insertion clk_lnk                  581.3 ps         572.5 ps
clock report: insertion clk_fab                  566.3 ps         562.2 ps
clock report: skew within clk_lnk / clk_fab      68.6 / 38.0      93.2 / 69.1
clock report: worst crossing skew                45.0 ps (top)    47.5 ps (u_port4)
clock report: port register spread, clk_lnk      25.2 ps          70.4 ps (fails 44.4)
===============================================  ===============  ===============

Insertion delay fell by 8.8 ps only, while domain skew, crossing skew, the
spread of the port registers and the top's setup slack all became worse, and
the clock report failed. The change was therefore not kept. A second try
would need the hubs at mid-height fed by a balanced pair of climbs from the
root, and the bank trees re-padded to the lower target.

3. Register Port Wires on M6 and M7 (L1)
========================================

The top's worst setup path (section 8 of the record of runs T2 to T5) is the
register port hop from an east partition to ``llr_regs`` in the west end
channel. Run L1 restricted the 464 nets between ``llr_regs`` and the
partitions' ``cfg_*`` and ``sts_*`` pins to M6 and M7 from placement on, on
the same copy of c17a652. At placement the setup slack of clk_lnk fell from
+111.6 ps to -115.7 ps: the repeater chain of the worst path grew from 10
stages of about 40 ps to 22 stages of about 31 ps. The run was stopped at the
tree stage and the change not kept.
