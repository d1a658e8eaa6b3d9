==============================================================
Runs T2 to T5: Top Budgets, Grid Stacks, IR Drop, Flat Timing
==============================================================

1. Port Budgets
===============

Run T1 failed sign-off on hold at 2,328 partition inputs and on setup at
``fab_tx_ready`` and ``fab_rx_valid``. The partitions' fabric and sideband
clocks reached no register of the top, so their budgets counted from the
clock gate's output:

::

    fab_tx_data[179] (input port clocked by clk_fab0)
      0.1261   clock network delay (propagated)
      0.1610   data arrival time
      0.0943   library hold time
     -0.0686   slack (VIOLATED)

The partition's view puts its own tree of about 300 ps into the hold arc,
while the budget counted from about the partition's clock pin. Three
changes followed (commits b2abd45 and b7e1d69):

* The eight fabric gates and the ``llr_regs`` gate make one clock,
  ``clk_fab``. The top's fabric registers are padded to the partitions'
  mean register arrival, which each view session of the partition now
  writes, so the fabric and AHB-Lite budgets count from a register that
  stands for both levels.
* The sideband clocks stay one per partition and count from the gate. The
  flow no longer holds repair off these ports, and hold repair pads the 264
  sideband inputs.
* The reset input delays count from the clock edge, without a reference
  pin, so that the register latency stays within the 889 ps bound (T1:
  -53 ps functional, -373 ps shift).

The M5 to M8 stacks of the grid take at most eight cuts a column, so their
M6 landing stays within the 640 nm of rule M6.W.2 and V6 and V7 get as
many cuts (T1: 1,135 and 211 markers). In the shift mode the forwarded clock
pins became generated clocks, and the functional budget of the scan outputs
became 100 ps (the last flop of a chain in the bank column drives a pin on
the west edge). An ECO stage after routing repairs setup and hold on the
extracted wires of both modes.

2. Sign-Off of T2
=================

Run T2 (commit 9e2dafb, over the partition of run R5) passed every check of
the whole run but one:

::

    FAIL  ir           1 of 2 items passed, 1065 s
            fail drop/VDD: 3.7103 % (at most 2), 26 mV at u_port7 (540.792, 146.482)

Every partition read the same 26 mV. The partitions carried their own
run's power for the first time (11.7 mW each; in T1 no partition run had
passed, and they drew nothing). The solver feeds a partition's current
into its M5 straps at the row through its centre, and the current report
shows it coming down eight 0.12 um straps from the nearest stacks, 5 um
away, at about 1.05 mA a strap:

::

    M5,554.2320,141.5190,M5,554.2320,146.4820,1.091e-03
    M8,541.7070,142.1070,M8,543.4800,141.6750,1.044e-03

The drop lies in those strap segments and the eight-cut stacks.

3. Grid Change (T3)
===================

The partition's straps were widened from 0.120 to 0.216 um, which gives
two cuts a row in each stack and halves the strap's resistance (run R6),
and the top's M8 straps were set twice as dense as the M9 ones (5.4 um), so
that a stack meets every strap within 2.7 um (commit 204e268).

The whole run of T3 was started before the partition's run R6 had passed,
so the partitions drew no power in it, and its IR figure shows the top's own
rows only:

::

    FAIL  ir           1 of 2 items passed, 1134 s
            fail drop/VDD: 5.129 % (at most 2), 35.9 mV at input21029 (184.977, 290.79)

The 9,954 cells over 14 mV all lay in the eight rows above the partitions.
Their M5 straps (289.7 to 291.9 um) met no M8 VDD strap, whose last one
ended at 288.1 um, so the rows were fed sideways along their rails from the
channels. The run was stopped after that result.

4. Edge Margin (T4)
===================

The margin above and below the strips grew from eight to twelve rows (4.32
to 6.48 um, commit 6f1a77a), so that the margin's M5 straps meet M8 straps
of both supplies. The die is 574.848 x 297.27 um. The whole run of T4, on
the partition of run R6, gave SIGNOFF PASS and was recorded:

::

    PASS  slack        42 of 42 items passed, 474 s
    PASS  ir           2 of 2 items passed, 750 s
    SIGNOFF PASS cecina_llr: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The table below compares the top runs, in ps.

=======================  ===============  ===============  ===============
Figure                   T2               T3               T4
=======================  ===============  ===============  ===============
setup slack, sign-off    +34.3            (not reached)    +17.3
hold slack, sign-off     +12.6            (not reached)    +14.0
IR drop VDD, sign-off    3.71%            5.13% (no        1.04%
                                          partition power)
IR drop VSS, sign-off    under 2%         under 2%         1.04%
flow setup lnk / fab     +33.0 / +38.2    +8.8 / +0.4      +28.2 / +11.7
ECO ends repaired        182              1,896            2
power                    180.2 mW         ``-``            182.7 mW
verdict                  FAIL (ir)        stopped          PASS
=======================  ===============  ===============  ===============

With the partition's 0.31% (VDD) and 0.37% (VSS) of run R6, the levels'
drops add to 1.35% and 1.41%, against 3% (``make layout-targets``).

5. Flat Timing
==============

The flat timing of the T4 layouts (``make flat-timing``) passes hold at FF
(+5.1 ps) and both modes' other figures, but misses setup at SS on five
paths from AHB-Lite inputs into ``u_regs.read_data``:

::

    Startpoint: ahb_haddr[8] (input port clocked by clk_fab)
    Endpoint: u_regs.read_data[7]$_SDFF_PP0_
      62.21  266.32 ^ u_clk_gen.u_cg_port0_fab.u_icg/GCLK (ICGx1_ASAP7_75t_R)
            -9.56   slack (VIOLATED)

In the flat view the fabric budgets count from a partition register near
the mean of all fabric registers, which the clock report puts at 544 ps at
SS, while the ``llr_regs`` registers on the AHB-Lite paths arrive from
508 ps. The sign-off command sees only the top's registers and counts from
``llr_regs``. The flow pads the ``llr_regs`` tree with late arrivals
against the partition's mean register arrival, which the view session
measures midway between early and late, so the pads come out short. That
cause was found by reading the scripts and is not yet shown by a run. In
the place-and-route tool's timer the same paths read -24.8 ps, so the flat
timing runs in OpenSTA (the tools page gives the reason).
The miss stands in ``signoff/pending``.

6. Midway Arrivals (T5)
=======================

The flow's arrival measure took the late arrival of the rising edge, while
the partition's register arrival, against which the top's trees are padded,
is measured midway between early and late, as the port budgets count. With
every arrival of the flow taken midway (commit ba350b1), the top was built
again over the partition of run R6. Its whole sign-off run gave SIGNOFF PASS
and was recorded, and the flat timing passes:

::

    func_ss        11.63       0.00      0     23.45       0.00      0   PASS
    func_ff       308.59       0.00      0      5.31       0.00      0   PASS
    shift_ss      201.31       0.00      0     23.45       0.00      0   PASS
    shift_ff      505.52       0.00      0      5.31       0.00      0   PASS
    SIGNOFF PASS cecina_llr: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The table below compares T4 and T5, in ps.

===============================  ===============  ===============
Figure                           T4               T5
===============================  ===============  ===============
setup slack, sign-off            +17.3            +4.6
hold slack, sign-off             +14.0            +14.9
IR drop VDD / VSS, sign-off      1.04% / 1.04%    1.04% / 0.89%
flat setup at SS                 -9.6             +11.6
flat hold at FF                  +5.1             +5.3
insertion delay clk_lnk at SS    563.0            581.3
skew within clk_fab at SS        57.8             38.0
fabric port registers, spread    36.6             17.2
power                            182.7 mW         181.4 mW
===============================  ===============  ===============

The sign-off setup slack fell to +4.6 ps, and clk_lnk's insertion delay
rose to 581.3 ps of the 595 ps allowed, since the top's trees now arrive
later by the difference of the two measures. Both still meet their limits,
with little margin left.

7. Rebuild from a Clean Checkout (M1)
=====================================

``make signoff`` ran on a clean checkout of commit dc84f85 (the state of run
T4), with an empty build folder, in 86 minutes. It rebuilt both levels, gave
SIGNOFF PASS on the partition and on the top, built the hand-off views, and
passed the four-state check, both scan shifts, the clock report and the
layout targets. It failed only the flat timing, with the same -9.56 ps at SS
on the same five paths as run T4, so the rebuild reproduced T4. The fix of
commit ba350b1 (run T5) came after it, and no such run has yet been made
on that commit.

8. Worst Paths of the Sign-Off Run (T5)
=======================================

The worst path of each clock group in the sign-off run of T5 is listed
below, SS setup and FF hold in each mode. The class names the kind of hop:
a register port hop between ``llr_regs`` and a partition's ``cfg_*`` or
``sts_*`` pins, a bank hop between a bank controller and its SRAMs, a port
path from or to the top's pins, and a path inside one unit.

=====  ==========  ========  =====================================================  =============
Mode   Check       Slack ps  Path                                                   Class
=====  ==========  ========  =====================================================  =============
func   setup, SS   +4.6      ``u_port6/sts_error`` (clk_lnk) to                     register port
                             ``u_regs.read_data[6]`` (clk_fab)
func   setup, SS   +33.0     ``u_regs.retry_limit[24]`` (clk_fab) to ``u_port6``    register port
                             (clk_lnk)
func   setup, SS   +461.6    ``rst_lnk_n`` to ``u_rst_lnk_async.u_stage1``          port (reset)
func   setup, SS   +1394.2   ``u_port4`` to ``sb_tx_msg[144]`` (clk_sb4), the        port
                             worst of the eight sideband clocks
shift  setup, SS   +4554.5   ``scan_en`` to ``u_bank_ctrl7.write_data[108]``        port
func   hold, FF    +14.9     ``u_bank_ctrl5.write_data[2]`` to                      bank hop
                             ``u_bank5_odd.u_macro`` (clk_lnk)
func   hold, FF    +15.0     ``u_regs.irq_enable[7]`` to                            inside
                             ``u_regs.clear_errors[0]`` (clk_fab)                   ``llr_regs``
func   hold, FF    +26.5     ``sb_rx_msg[51]`` to ``u_port1`` (clk_sb1), the         port
                             worst of the eight
shift  hold, FF    +14.9     ``u_bank_ctrl5.write_data[2]`` to                      bank hop
                             ``u_bank5_odd.u_macro`` (clk_scan)
=====  ==========  ========  =====================================================  =============

The worst setup path is the longest register port hop of the floorplan.
Launched at clk_lnk in port 6, it reaches the partition pin 234.7 ps after
the edge, spends 505.8 ps in the partition's view up to ``sts_error`` (its
tree, the register and the path to the pin), 423 ps on 16 repeaters across
about 450 um from the partition's west edge to the west end channel, and
156 ps in the read multiplexer of ``llr_regs``, of which 39 ps is a hold
buffer. It is captured by clk_fab at ``llr_regs`` 490.4 ps after the edge,
behind six pad buffers (138 ps) that bring the register port to the
partitions' arrival. The reverse hop, from ``retry_limit`` to port 6, has
+33.0 ps. Both clock trials of run C1 and L1 (their own record) made these
paths worse, so the aim of +20 ps at SS on the top is not met. The
specification's repair for this hop, a register stage in a channel, needs an
RTL change after the freeze and was not made.
