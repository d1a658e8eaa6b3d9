.. ============================================================================
.. b1_revb_eco.rst : revision B by functional ECO on the released top
.. ============================================================================

============================================
Runs B1 to B33: Revision B by Functional ECO
============================================

Revision B adds the link-down interrupt of the Cecina-LLR Specification,
section 10, as an ECO on the routed top of release 1.1. ``make`` rebuilds
the released top from its scripts, and the stage checks that the DEF it
starts from is the one of the release run V2 before it runs
(``eco/revb_start.sha256``):

::

    d52aceab86f785a7868c6974a48494f142187a0fe23307efc6d192051dd60a3c  build/cecina_llr/final/final.def
    d52aceab86f785a7868c6974a48494f142187a0fe23307efc6d192051dd60a3c  /var/cache/rel11v2-build/cecina_llr/final/final.def (V2)

1. Estimate
===========

The estimate was written from the RTL change before the first run of the
stage (section 10.5) and sets the goals of the ECO's
sign-off configuration at twice its figures.

================  ========  ======  =========================================
Item              Estimate  Goal    Made up of
================  ========  ======  =========================================
cells added       120       240     16 flops, 1 clock buffer, 85 gates, 18 buffers
cells removed     15        0       replaced read-data gates; the written change needs none
nets rerouted     150       300     110 new nets, 40 released nets with a new pin
cells moved       0         0
================  ========  ======  =========================================

2. Trial B1: copy of the resynthesized cones
============================================

The first trials copied into the layout the gates of the resynthesized
revision B netlist that compute each changed register's next state, down to
released nets with the same function. Random patterns alone found no net
for the register decodes (every read select is false in all 256 patterns),
so a solver proved each match, as the review asked (finding E1). The copy
was 143 gates and replaced 47 released gates. Two things sank it:

* ``read_data[15]`` missed setup by 80.8 ps at SS. Its new cone carried the
  link-down term through two OA332x1 gates and a kept hold buffer (73.6,
  89.6 and 30.9 ps) after ``sts_link_up`` of port 7 arrived at 2,070 ps.
  Sizing by the repair brought it to -8.4 ps, and freeing the hold buffers
  to -1.9 ps.
* An unchanged path lost 25.5 ps. The copy put three new pins on a released
  read decode (``u_regs._1354_``, 4.8 to 11.1 fF), which slowed
  ``read_data[2]`` from +19.7 to -5.9 ps.

Its frozen figures were 192 cells added, 47 removed, 8 moved (a repair
buffer took the name of a removed released buffer) and 438 nets rerouted,
against goals of 240, 0, 0 and 300.

3. Run B2: the change written from the RTL
==========================================

The change was then written from the RTL change as gates that add
revision B's terms at the data pin of each changed register
(``eco/revb_gates.py``). The released cones stay whole, the link-down term
enters at the last gate, and a released net with less than 60 ps of setup
slack keeps its load through a clone of its driver (three nets). The
patched netlist is proved equal to the revision B netlist at all 2,679
registers before the layout runs. Released cells are locked while the new
paths are repaired, and repair cells take the ECO's names.

B2 added 160 cells and removed none, with 234 nets rerouted. Its sign-off
run passed 28 checks, frozen and goals among them, and failed three:

* Hold in shift mode, -27.7 ps at FF, ``ahb_hwdata[9]`` to
  ``read_data[9]``. The new read term bypassed the released hold buffers,
  and the repair ran in the functional mode only.
* Clock-pin slew 0.3227 ns against 0.32 ns at 21 new gates on the reset
  net, which the patch had loaded with 18 pins.
* Port buffers: five ``ahb_hwdata`` ports met new gates directly.

The slack comparison found 29 checks over 2 ps at SS, the worst
``u_port1/cfg_clear_replays`` at 7.7 ps, and about 2 ps at many scan-enable
pins in shift mode from the enable tap.

4. Trials B3 to B6
==================

Each trial changed one cause found in the one before.

=====  ===================================================  =========  ===========  ===========
Run    Change                                               Setup SS   Over 2 ps    Over 2 ps
                                                            (flow)     at SS        at FF
=====  ===================================================  =========  ===========  ===========
B2     as above                                             +9.0       29 (7.7)     5 (3.5)
B3     twice the spacing for every new net                  +3.0       111 (9.0)    23 (4.8)
B4     enable buffer on the anchor's own enable net; the    +9.0       20 (8.0)     5 (3.6)
       changed registers' outputs counted in the fan-out
B5     no port net loaded; own buffers on the reset and     +2.9       21 (7.1)     2 (3.3)
       write-data taps
B6     hold repaired in both modes to 20 ps                 +3.0       19 (6.7)     1 (3.1)
=====  ===================================================  =========  ===========  ===========

The losses that remain come from coupling. The released wires of the
worst path were compared in both DEFs and are unchanged, while the
extracted capacitance of its nets rose by 0.3 to 0.8 fF next to new wires
(``rebuffer29826``: 4.7 to 5.3 fF, ``rebuffer11143``: 4.8 to 5.6 fF). Twice
the spacing (B3) made the router take new nets round the register block on
longer routes and coupled them to more released nets. B6 passed the
electrical checks and missed hold in shift mode at FF by 7.7 ps at
``read_data[1]``, 4.8 ps at ``read_data[0]`` and about 1 ps at two more.

5. Runs B7 to B10
=================

=====  ===================================================  ==========  ==========  =============
Run    Change                                               Setup SS    Hold        Flat setup SS
                                                            (sign-off)  (sign-off)
=====  ===================================================  ==========  ==========  =============
B7     VERSION gates ahead of the released hold buffers of  +13.2       +9.5        -7.2
       ``read_data[1:0]``, hold to 30 ps
B8     VERSION gates at the data pins again, hold to 30 ps  +18.9       -0.2        -0.3
B9     B8 with hold to 40 ps                                +18.8       +11.7       ``-``
B10    B9 with the buffers ahead of a changed register's    +12.9       +11.7       +6.5
       new gate sized in place
=====  ===================================================  ==========  ==========  =============

In B7 the clone rule split the net in front of ``read_data[0]``'s hold
buffers, whose only load had moved to the new gate, and left the released
driver without a load. The worst flat path then ran through the clone and
the new gate and missed by 7.2 ps. B8 takes no clone of a net that keeps no
released load. Its worst flat path is revision A's worst,
``ahb_haddr[4]`` to ``read_data[0]`` (+18.5 ps in V2), which gains the
VERSION gate (21.4 ps) and missed by 0.3 ps. In B10 the repair may size the
three hold buffers in front of that gate within their place: five buffers
were sized and four kept their size where a cell stood beside them.

B10's ECO figures come from its sign-off run's frozen check, which passed
with ports, pins, pin order, outline, placement and clock tree kept:

=================  ========  ======  ===================================
Figure             Estimate  Goal    B10
=================  ========  ======  ===================================
cells added        120       240     187 (16 flops, 121 gates, 50 repair)
cells removed      15        0       0
cells resized      ``-``     ``-``   5 (hold buffers sized in place)
cells moved        0         0       0
nets rerouted      150       300     267
=================  ========  ======  ===================================

The sign-off run passed 31 checks, the goals, the planted fault and the
frozen table among them, and failed the record check only. Its setup
slack is +12.9 ps at SS and its hold slack +11.7 ps at FF in both modes;
flat timing gives +6.5 ps of setup at SS (revision A: +18.5 ps).

::

    PASS  frozen       7 of 7 items passed, 453 s
    PASS  slack        42 of 42 items passed, 806 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 301 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cecina_llr_eco (not signed off): 31 passed; failed: record

6. Endpoint slack against the released top
==========================================

The comparison of run B10 (``make slack-compare``) against the released
top, at the flow's extracted parasitics:

=====  ======  ========  ========  ======================  ==========================
Mode   Corner  Compared  Excluded  Over 2 ps               Worst
=====  ======  ========  ========  ======================  ==========================
func   SS      15,399    174       24                      7.1 ps, u_port1/cfg_clear_replays
func   FF      15,399    174       3                       3.3 ps, the same pin
shift  SS      18,070    185       32                      7.1 ps, the same pin
shift  FF      18,070    185       12                      3.3 ps; enable pins 2.2 to 2.3
=====  ======  ========  ========  ======================  ==========================

::

    FAIL slack compare: func ss: 24 checks lose more than 2 ps, worst setup 7.128 ps at u_port1/cfg_clear_replays
    FAIL slack compare: func ff: 3 checks lose more than 2 ps, worst setup 3.294 ps at u_port1/cfg_clear_replays

The worst path runs from ``u_regs.clear_replays[1]`` through three
released buffers whose nets pass beside new wires in the channel.

Path reports of the 34 endpoints over 2 ps, read stage by stage in both
layouts at SS in the shift mode (same netlists, views and parasitics as
the comparison), split the losses into three parts:

- Clock. The new clk_fab leaf buffer hangs on ``clknet_4_0__f_03540_``,
  whose load rises from 6.11 to 7.06 fF. The 23 registers of
  ``clkbuf_leaf_0`` (the ``read_data`` registers among them) are clocked
  1.9 to 2.1 ps later, and the other registers of that branch 0.6 to
  0.9 ps later. Paths from them into the partitions, to the outputs and
  along chain 33 lose that much before their data moves.
- Scan enable. The new enable buffer adds 0.43 fF to the net of
  ``load_slew36250`` (BUFx5), which delays the enable at eight flops by
  2.0 to 2.4 ps in the shift mode.
- Coupling. Released nets on the worst paths gain 0.3 to 0.7 fF from the
  tapped nets, which the incremental router reroutes whole, and from new
  nets beside them. On the worst path ``net11143`` gains 0.81 fF of
  coupling to the tapped net ``net37968`` and ``net29822`` 0.68 fF to
  ``revb_enable_next10_y``. With the slower slews behind them, that gives
  6.2 of its 7.1 ps, and the launch clock 0.8 ps.

The check stays a miss. Its causes are the loads on the two trees and the
coupling of new and rerouted wires onto released wires of the channel,
which the router places at the minimum spacing. The three approaches tried
(the plain change in B2, twice the spacing for every new net in B3, and
buffers that keep the released nets' loads in B4 to B10) did not bring it
under 2 ps. The clock and enable parts alone reach 1.9 to 2.4 ps, since
each fF added on those trees costs their sinks 2 to 5 ps. Routing the new
nets that run beside the worst paths' nets with a wider spacing, hanging
the new leaf buffer below a leaf, and keeping the tapped nets' released
wires were not tried.

Trials B12 to B23
-----------------

The new nets were then measured in B10's DEF. Of the 1,626 um of new wire,
1,058 um lie in the 33 new nets of 20 um or more, and those nets give 41.5
of the 50.5 fF of coupling that new nets add to released ones. They are
long because the patch's targets put a flop and its gates up to 40 um
apart (``irq_enable[15]`` at y = 135.5 um, its data gate at y = 95.0 um),
and because the register block's rows (53 to 80% utilization between
y = 90 and 135 um) have only scattered free sites. In every layout the
released nets of the register block's clock tree also gain 0.06 to 0.5 fF
of coupling, untapped ones included.

Twelve trials tested that, each with a scratch copy of
``eco/revb_layout.tcl`` on the same patch and start database, and were
compared with ``scripts/slack_compare.py`` on their own tables and fan-out
lists. The copy was not kept in the repository, and no trial had a
sign-off run.

* B12 moved each new cell's target to the centroid of the pins on its
  nets (30 rounds, released cells fixed), took the targets into free sites
  at once, and kept new cells 1 um from the core's west edge, where a cell
  had no pin access in a first attempt.
* B13 added to B12 a BUFx4 leaf buffer beside the driver of the sibling
  tree net nearest the new flops (``clkbuf_4_2__f``), and the enable
  buffer beside the driver of the nearest net that feeds scan-enable pins
  only. The repair was kept from sizing either buffer.
* B14 and B15 kept B12's placement and asked the router to keep the ECO's
  188 signal nets on M6 and M7 (B14) or M5 to M7 (B15), away from the
  register block's lower layers.
* B16 and B17 kept B12's placement and gave twice the spacing to every new
  net (B16) or to the 73 whose pins span 8 um or more (B17).
* B18 kept B12's placement and held the wires of 1,928 released nets near
  the change as fixed special wiring while the changed nets routed, then
  gave them back; 883 nets whose lower wires pass over a new cell's sites
  were left free, since a first attempt that held them too left 16 shorts
  with the new cells' pins. B19 added B17's spacing to B18.
* B20 kept the centroid targets but held every new cell to the near-empty
  rows just above the register block (y = 137 to 160 um). B21 did the same
  but for the 11 gates that drive released cells (the read-data and
  request gates), which stay at their centroid. B21's change to the stage,
  kept as a patch that ``make`` did not apply, went into the stage itself
  with B25's in commit 2ae66fb.
* B22 added to B21 a BUFx4 leaf buffer (0.51 fF of input against 0.80) and
  kept the repair from sizing it or the enable buffer. B23 hung that
  buffer on ``clknet_leaf_0`` below the released leaf.

=====  ======================  ==========  ==========  ===========  ==========
Run    Over 2 ps, func SS      func FF     shift SS    shift FF     Top setup
                                                                    SS, alone
=====  ======================  ==========  ==========  ===========  ==========
B10    24 (7.1 ps)             3 (3.3)     32 (7.1)    12 (3.3)     +9.6
B12    29 (3.9 ps)             0 (1.6)     34 (3.9)    5 (2.1)      +2.6
B13    64 (4.8 ps)             0 (2.0)     69 (4.8)    5 (2.3)      +4.1
B14    57 (10.5 ps)            11 (4.7)    81 (10.5)   23 (4.7)     -7.0
B15    75 (7.9 ps)             6 (3.6)     103 (7.9)   14 (3.6)     -1.8
B16    336 (27.7 ps)           141 (11.4)  577 (27.7)  265 (11.4)   -0.5
B17    226 (14.5 ps)           72 (6.2)    389 (14.5)  307 (6.7)    -2.1
B18    41 (5.9 ps)             3 (2.5)     54 (5.9)    7 (2.5)      -0.6
B19    4,570 (26.3 ps)         106 (12.6)  791 (26.3)  391 (12.6)   -0.3
B20    8 (4.7 ps)              1 (2.2)     13 (4.7)    1 (2.2)      -9.1
B21    6 (2.9 ps)              0 (1.8)     6 (2.8)     0 (1.8)      +11.2
B22    5 (3.9 ps)              0 (1.9)     5 (3.9)     0 (1.9)      +12.3
B23    4,156 (4.6 ps)          1 (2.1)     12 (4.9)    1 (2.1)      +10.8
=====  ======================  ==========  ==========  ===========  ==========

Each cell gives the count of checks over 2 ps and the worst loss. The last
column is the worst setup slack of revision B's top in the comparison's own
session (partitions as views, flow parasitics).

B12 halved the worst loss, which now falls at
``u_regs.replays_sample[58]`` (3.9 ps), and cleared the functional FF
corner, but spread the smaller losses over more endpoints. Five enable
pins of bank controller 1 lost 2.1 to 2.7 ps in B12 and B13, with the
enable tap on different nets, so their loss comes from the wires near the
enable chain rather than the tap's load. In B13 the rerouted ``clknet_4_2__f``
net and the coupling of new wires on its six leaves (up to 0.49 fF each)
clocked 172 registers 1.5 to 2.0 ps later, where the tap on
``clknet_4_0__f`` in B12 moved 40 by 1.5 to 1.7 ps. On the upper layers
(B14, B15) the new wires ran beside the long released nets to the
partitions, which use those layers, and ``u_port1/cfg_clear_replays`` lost
10.5 and 7.9 ps; revision B's own setup slack fell below zero. The wider
spacing (B16, B17) made the router move 1,034 and 892 released nets that
the change does not touch, where B10 moved 19 and B12 28 (DEFs compared
net by net), which is also why B3 lost more than B2. Holding the released
wires (B18) did not help either: the new wires, routed round fixed
shapes, ran longer beside them, and 43 of the free nets still moved.

The cluster above the block (B20, B21) is the first change that works at
the cause. It cuts the new wire from about 1,650 to 1,100 um, and most of
it now runs where the block's rows hold few released wires. In B20 the
VERSION gate of ``read_data[0]`` went with the cluster and revision B's own
path from ``ahb_haddr[4]`` missed by 9.1 ps; B21 keeps such gates beside
their registers and meets it by 11.2 ps. B21 leaves six endpoints over
2 ps, all at SS:

===================================  =========  ====================================
Endpoint                             Loss (ps)  Part from the launch clock (ps)
===================================  =========  ====================================
``ahb_hrdata[4]``                    2.85       1.85 (``read_data[4]``, leaf 0)
``u_regs.replays_sample[108]/D``     2.85       0.10
``ahb_hrdata[7]``                    2.50       0.10
``ahb_hrdata[5]``                    2.41       0.39
``u_port0/cfg_retry_limit[1]``       2.36       0.00
``u_regs.replay_timeout[14]/SI``     2.14
===================================  =========  ====================================

The smaller leaf buffer of B22 took ``ahb_hrdata[4]`` from 2.85 to
2.57 ps, but ``u_port1/cfg_clear_replays`` went from 1.83 to 3.89 ps on a
changed route, so single endpoints move by a ps or two between routes of
nearly the same change. B23's deeper leaf clocked the new flops later and
shifted the port budgets, which count from a register of the clk_fab
tree, so that 4,156 partition inputs lost 2.41 ps each; a leaf below a
leaf is therefore ruled out.

No trial of B12 to B23 brings the comparison under 2 ps. The remaining
parts were the leaf tap on ``clknet_4_0__f`` (up to 1.9 ps at the 23
registers of leaf 0), the wires of tapped nets, which the incremental router
rebuilds whole, and the coupling of new wires at minimum spacing beside
released ones.

Trials B24 to B28 and Run B29
-----------------------------

The next trials started from B21 and worked on the leaf tap first. Path
reports of B21's ``ahb_hrdata[4]`` in both layouts split its 1.85 ps of
launch clock into the driver of ``clknet_4_0__f`` (+0.70 ps, its load up
from 6.11 to 7.13 fF: the leaf's input pin of 0.80 fF and 0.23 fF of wire),
leaf 0 itself (+0.91 ps, 0.42 fF more coupling on its net and a slower
input slew) and the register's slower clock slew (+0.28 ps).

* B24 fed the new leaf from ``clknet_3_0_0`` through a BUFx2 beside that
  net's driver, a level higher in the tree.
* B25 fed it from ``clknet_4_0__f`` through a BUFx2 beside that net's
  driver (0.51 fF of input against 0.80).
* B26 added to B25 the link-down gates at their two released inputs (the
  QN and D nets of ``link_up_sample[p]``), out of the rows above the block.
* B27 moved B25's rows above the block to y = 140 to 163 um, 3 um clear of
  leaf 0's wires.
* B28 added to B27 a band clear of the clock trunks, x = 3.6 to 7.0 um.

Each ran as the trials before, on a scratch copy of the stage's script and
patch, and none had a sign-off run. The last column is revision B's worst
setup slack in the comparison's own session; B24 and B26 to B28 were not
measured, since their databases were deleted for disk space before it was
read.

=====  ======================  ==========  ===========  ===========  ===============  ==========
Run    Over 2 ps, func SS      func FF     shift SS     shift FF     Over 1.5 ps,     Top setup
                                                                     func SS, shift   SS, alone
=====  ======================  ==========  ===========  ===========  ===============  ==========
B21    6 (2.85 ps)             0 (1.8)     6 (2.8)      0 (1.8)      16, 30           +11.2
B24    9 (4.01 ps)             0 (1.9)     10 (4.1)     0 (1.9)      18, 18           ``-``
B25    7 (2.56 ps)             0 (1.1)     7 (3.0)      0 (1.5)      12, 13           +11.7
B26    8 (5.05 ps)             2 (2.3)     8 (5.0)      2 (2.3)      14, 16           ``-``
B27    6 (5.40 ps)             2 (2.4)     11 (5.4)     2 (2.4)      14, 37           ``-``
B28    10 (3.26 ps)            0 (1.3)     11 (4.0)     0 (1.7)      14, 31           ``-``
B29    6 (2.65 ps)             0 (1.1)     7 (3.0)      0 (1.4)      11, 13           +12.3
=====  ======================  ==========  ===========  ===========  ===============  ==========

B25's small buffer moved leaf 0's registers by 1.45 ps where B21's leaf
moved them by 1.85 ps. B24 moved them by 1.48 ps too, since most of the
shift comes from coupling on the leaf's own net, and moved 153 registers of
the whole ``clknet_3_0_0`` branch by over 1 ps. B26 halved the growth of
the tapped released nets (913 to 460 um of wire), but the new link-down
nets ran the same way up the channel (new wire 1,107 to 1,341 um), and
``u_port1/cfg_clear_replays`` and ``u_regs.replay_timeout[14]/SI`` lost
4.7 to 5.0 ps. Neither B27 nor B28 lowered the coupling on leaf 0's net
(its registers moved by 1.67 and 1.70 ps), and both lost more elsewhere.

B25's change was then written into the stage itself (commit 2ae66fb): the
targets and the rows above the block in ``eco/revb_layout.tcl``, the small
buffer in ``eco/revb_gates.py``, and the channel's region 1 um from the
west edge for the patch's first placement as well. B29 is that stage as
``make`` runs it (``make revb-finish slack-compare THREADS=4`` in the
working build folder, 1.5 and 0.7 minutes). Its placement rounds match
B25's, and its patch, whose first placement now keeps to the same region,
takes 605 fillers where B25's took 602, so its route differs a little.

In B29 the registers of leaf 0 are clocked 1.48 ps later and those of the
``clknet_4_2__f`` branch 0.37 to 0.47 ps later. Each of the six endpoints
over 2 ps at SS has one released net on its path with 0.28 to 0.59 fF more
coupling, from a tapped or new net on the next track or the one after:

=================================  =====  =================  =======  ===============================================
Endpoint                           Loss   Launch clock (ps)  Net      Neighbour that is new beside it
                                   (ps)                      (fF)
=================================  =====  =================  =======  ===============================================
``u_port2/cfg_retry_limit[0]``     2.65   0.37               +0.59    ``revb_tap_1`` (M5, 4.7 um)
``ahb_hrdata[4]``                  2.44   1.48               +0.15    leaf 0's net +0.51 fF (``revb_version_n_y``)
``u_port1/cfg_clear_replays``      2.43   0.47               +0.28    ``revb_read_d9_y`` (M7, 4.7 um), a tapped net
``u_port0/cfg_retry_limit[1]``     2.35   0.37               +0.42    the tapped D and QN nets of ``link_up_sample[7:6]``
``u_regs.read_data[8]/SI``         2.18   0.47               +0.36    the tapped ``ahb_hwdata[9]`` net, ``revb_read_term9_y``
``u_regs.replay_timeout[14]/SI``   2.15   0.10               +0.55    the tapped D net of ``link_up_sample[6]`` (M7, 19 um)
=================================  =====  =================  =======  ===============================================

The taps of ``link_up_sample[7:5]``, whose registers stand at y = 90 to
100 um, 40 um below the new gates, are the largest single group: their D
and QN nets grow by 34 to 50 um each and run on M7 beside released nets of
the block. In B29 the top's budgets count from ``replays_sample[55]``
instead of ``replays_sample[113]``, since the new sinks moved the mean
arrival of clk_fab that the sign-off command's ``at_mean_arrival`` reads;
the reference's early arrival is 1.12 ps later, so the 2,048
``fab_rx_data`` outputs lose 1.12 ps of hold, and its late arrival 0.76 ps
later, which the outputs' setup gains.

B31, a trial after B30 on the stage of commit 2ae66fb, put the link-down
gates of ports 5 to 7 alone at their released inputs, to shorten the
largest group of tapped wires. A scratch copy of the unchanged stage (run
as a control in the same way) gave B29's DEF byte for byte. B31 left 6
endpoints over 2 ps in the functional mode at SS, 1 at FF and 7 in the
shift mode at SS, and its worst rose to 5.72 ps at ``ahb_hrdata[5]``,
whose ``net27605`` gained 0.98 fF beside 10.2 um of a hold buffer's new
net on the next M5 track. It had no sign-off run and changed nothing in
the stage.

Trials B32 and B33
------------------

Two later trials started from B29's layout, which is V4's.

B32 asked whether the victims could be mended on the routed database
without new wires, by giving one released cell of each victim's path the
low threshold of the same footprint. Such a swap keeps the cell's place,
pins and wires, so no net is routed again. A scratch script in OpenSTA, on
B29's netlist and parasitics timed as the comparison times them, took each
endpoint outside the change's fan-out that lost more than 1.5 ps of setup
at SS. It tried every high-threshold gate and buffer of the worst data path
at the low threshold, and kept the swap with the smallest gain that brought
the loss to 1 ps. A second session at FF took back any swap on the worst
path of an endpoint that then lost more than 1.5 ps, the last one first,
until no such path held one. Of 11 swaps chosen in the two modes, 6 stood:
five INVx1 and one BUFx2, on the paths of ``u_port2/cfg_retry_limit[0]``,
``u_port0/cfg_retry_limit[1]``, ``u_port1/cfg_clear_replays`` and
``ahb_hrdata[4]``, ``[5]`` and ``[7]``. No layout was made. The tables below were
timed on B29's parasitics with those six cells' masters replaced in the
netlist, which is what a layout with the swaps would read, since no wire
changes.

The smallest gain of any candidate was 5.3 ps at SS (an INVx1), and 11 to
13 ps for a BUFx2. The comparison judges hold at SS too, and on these
paths a setup loss of 2.35 to 2.65 ps came with a hold gain of 1.5 to
2.2 ps at SS, so the hold stays within 2 ps only if a fix gains at most
3.5 to 4.2 ps. Each swap therefore turned a setup loss into a hold loss at
SS on the same path:

=================================  ===================  ===================
Endpoint, functional mode, SS      Setup loss (ps),     Hold loss (ps),
                                   B29 to B32           B29 to B32
=================================  ===================  ===================
``u_port2/cfg_retry_limit[0]``     2.65 to -3.23        -2.20 to 4.03
``ahb_hrdata[4]``                  2.44 to -3.15        -1.53 to 2.29
``u_port1/cfg_clear_replays``      2.43 to -3.82        -2.23 to 2.79
``u_port0/cfg_retry_limit[1]``     2.35 to -4.05        -1.81 to 4.81
``ahb_hrdata[5]``                  1.61 to -3.72        -0.73 to 3.07
``u_regs.read_data[8]/SI``         2.18 (no swap)       -1.57
``u_regs.replay_timeout[14]/SI``   2.15 (no swap)       -1.39
=================================  ===================  ===================

B32 left 8 checks over 2 ps in the functional mode at SS and 6 in the
shift mode (worst 4.81 ps, hold of ``u_port0/cfg_retry_limit[1]``) and
none at FF. The two scan-input victims had no swap that held: their only
high-threshold buffer cost 2.2 to 2.6 ps of hold at FF, and
``replay_timeout[14]``'s path had none left. A change of threshold is thus
too coarse for losses of this size, and the stage was left as it was.

B33 gave twice the spacing (a non-default rule) to the ten nets that ran
beside the victims' nets in B29: ``revb_read_d9_y``, ``revb_read_term9_y``,
``revb_version_n_y``, the tap clone's net ``revb_tap_1`` and the D and QN
nets of ``link_up_sample[7:5]``. It ran as B24 to B28, on a scratch copy
of the stage's script with B29's patch (eco, final stage and comparison in
74 s). It left 7 checks over 2 ps in the functional mode at SS, 1 at FF, 8
in the shift mode at SS and 1 at FF. The worst was 6.57 ps at
``u_port1/cfg_clear_replays``, which lost 3.0 ps at FF too. Its path
reports were not read. The rule moves the spaced nets and their neighbours
to other tracks, as B16 and B17 did with it on every new net, so the
victims changed rather than went. It had no sign-off run and changed
nothing in the stage.

7. Record Run B11
=================

B11 ran ``make signoff-port THREADS=4`` and then ``make signoff-revb
SIGNOFF_FLAGS=--record THREADS=4`` in a clean clone of commit 59b4af4 with
an empty build folder. It took 64 minutes (3,843 s): 28 for the
partition's build and sign-off run, whose report the levels check of
revision B reads, and 36 for the top's rebuild, the ECO and the sign-off
run of revision B. The partition gave SIGNOFF PASS, and revision B gave:

::

    PASS  frozen       7 of 7 items passed, 271 s
    PASS  slack        42 of 42 items passed, 472 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 250 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cecina_llr_eco: 31 passed; not applicable: antenna, rebuilt, record

The rebuilt top's DEF equals V2's (d52aceab...0a3c), and revision B's DEF
equals B10's (4a57bdcc...9cb0), so the figures of B10 hold for B11 (cells
added 187, removed 0, resized 5, moved 0, nets rerouted 267; setup
+12.9 ps at SS, hold +11.7 ps at FF, 186.6 mW). Its bench already held the
cases of review finding E8. The later change to the disable-in-error case
(commit 976ae39) leaves every bench figure as it was.

Two earlier attempts gave no record. The first clean build stopped before
the ECO's patch stage, because ``eco/eco.mk`` named the revised netlist as a
prerequisite before ``tools/revb.mk`` defined it (fixed in f01b3f2). The
second judged revision B with no sign-off run of the partition in its
build folder, so its levels check failed and its power figure (90.3 mW)
left the partitions out. Its rows were not kept.

8. Record Run B30
=================

B30 ran ``make signoff-port THREADS=4`` and then ``make signoff-revb
SIGNOFF_FLAGS=--record THREADS=4`` in a clean clone of commit 2ae66fb with
an empty build folder. It took 56 minutes (3,334 s): 21 for the
partition's build and sign-off run and 35 for the top's rebuild, the ECO
and revision B's sign-off run. The partition gave SIGNOFF PASS, and
revision B gave:

::

    PASS  frozen       7 of 7 items passed, 294 s
    PASS  slack        42 of 42 items passed, 474 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 294 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cecina_llr_eco: 31 passed; not applicable: antenna, rebuilt, record

The rebuilt top's DEF equals V2's (d52aceab...0a3c), and revision B's DEF
equals B29's (7191d43a...010a), so B29's comparison holds for B30. The
frozen check's figures against the estimate, with B10's beside them:

=============  ========  ======  ====================================  ====================================
Figure         Estimate  Goal    B10                                   B30
=============  ========  ======  ====================================  ====================================
cells added    120       240     187 (16 flops, 121 gates, 50 repair)  189 (16 flops, 122 gates, 51 repair)
cells removed  15        0       0                                     0
cells resized  ``-``     ``-``   5 (hold buffers sized in place)       2 (hold buffers sized in place)
cells moved    0         0       0                                     0
nets rerouted  150       300     267                                   255
=============  ========  ======  ====================================  ====================================

The 122 gates hold the 120 of the patch, the scan-enable buffer and one
clone of a released driver. The sign-off figures of B30 against B10's:

==========================================  ===============  ===============
Figure                                      B10, B11         B30
==========================================  ===============  ===============
Setup, SS, functional (sign-off)            +12.9 ps         +12.4 ps
Hold, worst mode and corner (sign-off)      +11.7 ps (FF)    +1.3 ps (FF, shift)
Hold, FF, functional (sign-off)             +11.7 ps         +11.7 ps
Power, TT                                   186.644 mW       186.642 mW
Cell area of the top's own cells            7,127.9 um2      7,128.5 um2
Wire length                                 856,998 um       856,970 um
==========================================  ===============  ===============

The worst setup path is revision B's own, ``u_port7/sts_link_up`` to
``u_regs.read_data[15]``, in both. The worst hold path of B30 is also
revision B's own, ``ahb_hwrite`` to ``u_regs.read_data[8]`` through the
new read gates, in the shift mode at FF (+1.3 ps), where the session of
the stage repaired it to its 40 ps margin; in B10 it was the released bank
controller path that sets the functional FF figure. It meets the bar, but
by less than in B10.

The picture below shows B30's layout, which is B29's and V4's: the whole
top on the left, with the close-up's area outlined at its west edge, and
the register block's channel (x = 0 to 16 um, y = 85 to 215 um) on the
right, with the 189 cells of revision B in red. The cluster above the
register block and the read-data and VERSION gates beside their registers
can be seen. ``make revb-picture`` (``eco/revb_picture.py``) drew it from
revision B's final DEF at commit 410ea27.

.. image:: ../doc/images/cecina_llr_revb.png
   :alt: Revision B: the whole top and the register block's channel, new cells in red

9. Release Runs
===============

The release run V3 of release 1.2 (run record Run V3) followed B11 in the
same clone and build folder on commit 9680b2c.

The release run V4 (run record Run V4) followed B30 in the same clone and
build folder on commit 410ea27, with the layout of B29 and B30. All three
configurations gave SIGNOFF PASS under the release bars; the slack
comparison gave B29's figures, and the top's hand-off check failed for both
revisions as in run H1.

10. Method of the ECO Stage
===========================

This section gives the method of the ECO stage as it ran at commit
307c428, the last at which ``make`` built release 1.2. Its sections
were those of the specification's section 17 at that commit. The RTL
change, the reference model's change and the new bench cases were
patches in ``eco/`` that ``make`` applied to a copy of the sources in the
build folder.

10.1 Gate-Level Change
----------------------

The gate change is written from the RTL change, as gates that add
revision B's terms at the data pin of each changed register, so that the
released cones stay as they are. Its inputs are named by their function of
registers and pins (the write strobes of IRQ_STATUS and IRQ_ENABLE, the
read selects of VERSION, IRQ_STATUS and IRQ_ENABLE, the reset, the link-up
samples, ``sts_link_up`` and ``ahb_hwdata[15:8]``). Each input is bound to
the nearest released net that carries it. Candidates come from a
simulation of the routed netlist over 256 patterns, half of them word
transfers to mapped offsets with a write pending to a mapped register, so
that the decodes are seen true. A candidate is used only after a solver
proves it equal to the input's function. A decode that no released net
carries is built from the largest released parts that the solver proves.

The patched netlist is then compared with the synthesized revision B
netlist at every register, by the same solver, and the stage fails on any
difference or on a register that either side changes alone. The registers
that the change touches are given below.

=====================================  ========  ==============================
Register                               Count     Change
=====================================  ========  ==============================
``u_regs.irq_status[15:8]``            8         new
``u_regs.irq_enable[15:8]``            8         new
``u_regs.irq_request``                 1         OR of eight more terms
``u_regs.read_data[15:8]``             8         OR of the two new sources
``u_regs.read_data[1]``                1         OR of the VERSION read select
``u_regs.read_data[0]``                1         AND with the inverse of that select
=====================================  ========  ==============================

No released cell is removed. The sign-off command's equivalence check proves
the patched layout's netlist against the new netlist, and its RTL check
against the patched RTL.

10.2 Placement, Clock and Scan
------------------------------

The register block sits in the west channel, x = 1.2 to 10.6 um and y =
89 to 208 um. Each new cell's target is the centroid of the pins on its
nets (each net weighted by one over its pin count, 30 rounds, released
cells fixed). A cell that drives a released cell (the read-data, VERSION
and request gates) stays at its target, beside the register that it feeds.
Every other new cell keeps to the near-empty rows just above the register
block, y = 137 to 160 um, where its wires pass few released ones. New cells
keep 1 um from the core's west edge. Each then takes the nearest run of
filler sites; only filler cells are taken from under them. Released cells
are held in place while the new paths are repaired, and no released cell
moves. *Revision B addition:* this placement replaced the first one, in
which each cell stood at the free site nearest its anchor (the flops beside
the flops of the same field for bits 7:0, the gates beside the register
that they feed); trials B12 to B25 above give the reasons.

The new flops are scan flops (SDFH) clocked from the clk_fab tree of the
register block. They get a leaf buffer of their own, of the master of the
leaf that clocks ``u_regs.irq_status[7:0]``, fed through a BUFx2 that
stands beside the driver of that leaf's input net. The released tree then
gains one input pin of 0.51 fF and a wire of about a micrometre, where the
leaf buffer itself would add 0.80 fF. The new leaf drives 16 clock pins,
against 23 on the released leaf of bits 7:0, and the clock report gives
the arrival of the new sinks.

The flops are placed first and then join the top chain at the released flop
nearest to their centre, in order of distance from it. The chain grows by
16 flops, an even number, so its inversion is as before. Their scan enable
comes from a buffer of their own beside the anchor flop, on the anchor's
own enable net, which gains one pin: a tap higher in the enable tree
slowed every enable pin below it by 2 ps (Cecina-LLR Design Review,
finding E2).

10.3 Timing of the New Paths
----------------------------

Each new path is of a kind that the released top already times, as below.

=============================================  ===========================  =====================================
Path                                           Clocks                       Released path of the same kind
=============================================  ===========================  =====================================
``sts_link_up`` to ``read_data[8+p]``          clk_lnk to clk_fab, aligned  ``sts_error`` to ``read_data[p]``
``sts_link_up`` to ``irq_status[8+p]``         clk_lnk to clk_fab, aligned  ``sts_error`` to ``irq_status[p]``
``ahb_hwdata[15:8]`` to the new registers      input, 980 ps budget         ``ahb_hwdata`` to ``replay_timeout``
``ahb_haddr`` to ``read_data``                 input, 980 ps budget         the same, through the released mux
new registers to ``read_data``                 clk_fab                      ``irq_status[7:0]`` to ``read_data``
new registers to ``irq_request``               clk_fab                      ``irq_status[7:0]`` to ``irq_request``
=============================================  ===========================  =====================================

The first two have one clk_lnk period less the clk_fab setup uncertainty
(53.3 ps), because the constraints give a crossing the uncertainty of its
capture clock. The path from port 7 is the longest. A read must show a bit
at the edge that sets it, so ``read_data[8+p]`` takes the bit's next state,
and the link-down term enters at the last gate before the register. The
VERSION gates of ``read_data[1:0]`` add one gate to the released read path
of those bits, which was the worst flat path of revision A (+18.5 ps). A
released net with less than 60 ps of setup slack that the change would load
keeps its load: a clone of its driver beside it drives the new gates
instead. The reset and the write data reach the new gates through buffers of
their own, so that the repair can delay them for hold without touching the
late link-down paths. Setup and hold misses are repaired in both modes with
released cells held, by sizing new cells and by buffers on new nets, to a
hold margin of 40 ps, because sign-off reads these paths with up to 30 ps
less hold than the layout session. The buffers in front of a changed
register's new gate may be sized in their place, since the released paths
through them gain that gate. No repair moves a cell or removes one.

10.4 Routing and Views
----------------------

The new and changed nets are routed by incremental global and detailed
routing on the released routed database. The stage then fills the free
sites again, connects supplies, and writes the database, netlist, DEF,
parasitics, GDS and hand-off views of revision B. The abstract, pins and
budgets are those of revision A.

10.5 Estimate and Targets
-------------------------

The estimate below was made from the RTL change before the first run of
the stage.

==========================  ========  ===========================================
Item                        Estimate  Made up of
==========================  ========  ===========================================
cells added                 120       16 flops, 1 clock buffer, about 85 gates,
                                      about 18 hold and drive buffers
cells removed               15        read-data and request gates that the new
                                      gates replace
nets rerouted               150       about 110 new nets and 40 released nets
                                      with a new load or driver
==========================  ========  ===========================================

The ECO's sign-off configuration holds these as goals. No start cell may
move or go, and at most twice the estimate may be added or rerouted. The
written change needs no released cell removed, so none may be.

A project check holds the endpoints outside the change's fan-in and fan-out
to within 2 ps of their released setup and hold slack, at SS and FF in both
modes. The fan-in and fan-out are the nets whose pins the ECO changes (new
nets, and released nets that gain or lose a pin) and every endpoint that
such a net reaches through data arcs. An endpoint that only shares a clock
or scan-enable tree with the change is held to 2 ps. The check prints the
excluded endpoints with their count.

``make signoff`` ran the sign-off command on revision B and the project
checks of the specification, section 14, on its layout: the four-state reset check on the
patched RTL, the scan shift through every chain, flat timing, the clock
and crossing-skew reports with the new sinks, the divided-clock start, the
layout targets and the hand-off check, beside the slack comparison.
