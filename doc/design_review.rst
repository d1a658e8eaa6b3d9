==========================
Cecina-LLR Design Review
==========================

1. Method
=========

The plan of Cecina-LLR was reviewed twice before design work, each time by
readers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it step by step, recomputed its
budgets and reported only faults that they could show with a failing case.
The plan was fixed after each review, and no requirement was eased. The
Cecina-LLR Specification holds the fixed plan, and the sections below keep
the result.

Each case names the test or run that covers it as the repository now
stands. Bench runs are named by their ``test`` plusarg and run at both
levels, model runs are those of ``model/run_models.sh``, and synthesis and
layout runs are those of the runs table. A check that fails at present is
listed in ``signoff/pending``.

2. First Review
===============

The first review read the plan for ordinary operation, for limits, errors
and mode changes, and for its budgets. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Replayed flits went out with the Ack fields of their first
       transmission. With errors in both directions within one round trip,
       every replayed header delivered an old Nak again, both ends rewound
       again and the retry limit tripped. One error alone left the partner
       without a fresh Ack for a whole replay.
     - high
     - The egress rewrites the Ack fields in beat 0 of every replayed flit
       and corrects CRC0 in beat 7 by the CRC of the header difference,
       with no extra cycle. One Nak per error, and an Ack or Nak behind the
       ack pointer is ignored.
     - Model runs protocol_two_way and protocol_stored_header, which
       restores the old rule and must fail. Self-test of ``model/llr_ref.py``
       (CRC0 correction against full recomputation). Bench runs test=errors
       (errors both ways at once, no error state, exact CRC_ERRORS) and
       test=nak (every replayed flit checked for its CRCs and Ack fields).
   * - R2
     - ``fab_tx_ready`` is a clk_fab register, so a fabric flit or a control
       flit for an owed Ack could start in the cycles before a Nak's
       verdict. The first replayed beat then left 21 to 27 cycles after the
       Nak flit, against the limit of 11.
     - medium
     - When an arriving beat 0 shows a Nak, new and control flits are held
       until that flit's verdict. A pending replay outranks new and control
       flits, and its first header carries the owed Ack.
     - Model runs pipeline, pipeline_no_hold and pipeline_m5_hold. Bench run
       test=nak: 9 cycles for every Nak between flits, with a fabric flit
       taken in the verdict window, with an owed Ack ageing in it, and with
       a flit in flight of the same and of the other bank.
   * - R3
     - Error and replay events are one-cycle clk_lnk pulses. Counters on
       clk_fab would have missed about half of them, with clean static
       timing.
     - medium
     - The counters count on clk_lnk in the partition, and ``llr_regs``
       reads them. Any signal from a faster clock to a slower one is held
       for a whole period of the slower clock.
     - Bench run test=counters: receive errors and cut flits at random
       phase and replays one at a time, each counter checked exactly, and a
       clearing write swept across an error.
   * - R4
     - ``rst_lnk_n`` stopped clk_fab and clk_sb while all registers used
       synchronous reset. The fab and sb registers saw no edge in reset, so
       their ready and valid outputs stayed 1 (unknown after power-up), and
       the first clk_fab edge completed a stale transfer.
     - high
     - The asynchronous output of each domain's reset synchronizer forces
       that domain's handshake outputs inactive at once. The two-stage
       synchronizer gives the logic at least two edges in reset once its
       clock runs. The scope of each reset is restated in the
       specification, section 9.
     - Four-state reset check (``tests/xcheck``, ``make xcheck``): no control
       output unknown after reset, from a random start state, and a removed
       reset is caught. Every bench run checks the handshake outputs during
       each reset. Bench runs test=rst_lnk, test=rst_fab and test=rst_sb
       (each reset alone in mid-traffic, an access in the first cycle after,
       minimum and longer lengths, all three together at minimum length).
   * - R5
     - The fabric interface has no framing signal. A reset that cleared the
       ingress word count in mid-flit misframed every later flit, with
       valid CRCs and no error seen.
     - high
     - Only ``rst_fab_n`` resets the fabric-side flit position, and it must
       be the reset of the fabric clock domain on both sides of the
       interface. This is an integration rule. After ``rst_lnk_n`` the
       ingress drops a flit that the framer had started, and the receive
       side finishes the fabric flit it had started.
     - Bench runs test=rst_lnk and test=rst_sb, with resets at every word
       position of a fabric transfer and the scoreboard checking every flit
       that follows for loss, duplication and order. Bench run test=rst_fab.
   * - R6
     - Sideband credit messages had no count, check or resend. One lost
       message lost its credits for good, six losses deadlocked the port
       with nothing unacknowledged (so the replay timer never fired), one
       flipped bit could overfill the FIFO, and a lost initialization
       message left the link down.
     - high
     - Every message carries a CRC-8 check and is dropped when bad. Credit
       returns carry the running freed count and are resent while the
       sideband is idle. Link initialization repeats until answered.
     - Model run protocol_faults. Bench run test=errors, with 6% of sideband
       messages dropped and 6% corrupted in each direction and the credits
       checked after the traffic.
   * - R7
     - ``rst_sb_n`` alone reset the link layer of every port. It dropped up
       to 32 unacknowledged flits that the fabric had handed over, and the
       partner could not tell which of its own had arrived.
     - medium
     - ``rst_sb_n`` resets only the sideband side of ``llr_credit``. Link
       initialization exchanges the free entries and the next expected
       sequence number, so the link resumes with no loss or duplicate.
     - Model run protocol_sb_reset. Bench run test=rst_sb, checking that
       every flit is delivered once and in order.
   * - R8
     - The partition area was under-counted. The flip-flops alone (14,000
       scan flops) take 5,103 um², the FIFO read mux about 713 um² and hold
       repair about 280 um², about 6,870 um² in all, or 55.7% of the
       45 x 274 um core first planned. A FIFO entry is about 3,150 cells.
     - high
     - The partition core is sized from the first synthesis's cell area,
       with an allowance for the tree and repair, at 52%. ``RX_FIFO_FLITS``
       is set after the first synthesis to the value nearest 24,000 cells.
       It is 4. The allowance was 8% at first, 12% once the routed
       partition came out at 53.5% (run R3), and is 13% since R10 came out
       at 52.09%, with the core 0.27 um from the east and west edges. The
       partition is now 46.008 x 283.5 um and takes 51.81% (run R11).
     - Runs S1 and S2 (cell counts at 4 to 7 entries), P1 and P2 (placed at
       5 and 4 entries), R3 (53.5% routed), R6 (51.3% routed), R10 (52.09%)
       and R11 (51.81%). The
       placed partition's band is checked by ``scripts/check_floorplan.py``
       in CI, and the routed one by ``make layout-targets``.
   * - R9
     - With a 12 um west end channel and a 6 um east one, the column was off
       the die centre and left 42.0 um beside the keep-out for a pair of
       43.44 um.
     - medium
     - Both end channels are 12 um, so the column is centred on the
       keep-out with 45 um on each side.
     - Run F1 and the floorplan check (``scripts/check_floorplan.py``, in
       CI), covering the keep-out, macro overlap and channels.
   * - R10
     - The plan had no budget for port-register skew. Sign-off requires the
       registers on port paths within about 44 ps of their mean at every
       corner, and a 90 ps domain spread over eight partitions breaks it.
     - high
     - A budget of 30 ps about the mean at SS and FF for the port registers
       of each clock, with the trunk branches matched to 10 ps.
     - Sign-off clock check (port skew) at both levels, runs R6 and T5.
       ``make clock-report``, which reports the port-register spread of
       each clock over both levels, flat.
   * - R11
     - The three clocks were matched only up to the channel ICGs. Inside
       the partition each clock pin starts its own tree, and a clk_sb tree
       of about 100 sinks builds at about 60 ps against 250 ps for clk_lnk,
       which leaves about 190 ps of skew at the sb-to-lnk crossings.
     - high
     - Each divided tree in the partition is built after the clk_lnk tree,
       to its latency within 30 ps, padded at its pin. Every crossing
       instance is checked at SS and FF.
     - The crossing-skew report of ``make clock-report``, per instance, at
       SS and FF (run T5).
   * - R12
     - The trunk and the horizontal top-level wires were planned on M7,
       which is vertical in ASAP7.
     - medium
     - Horizontal top-level wires and the trunk use M6 and vertical drops
       M7. M6 tracks over the lower third of the partitions are reserved for
       the outer ports' bank buses and the trunk.
     - Layer settings checked by ``scripts/check_floorplan.py`` in run F1,
       and the routed top of runs T1 to T5, whose trunk runs on M6.
   * - R13
     - Checked and held: the 9-cycle Nak loop, the SRAM read of 240 ps with
       derate, partition-to-bank hops of about 240 um in 400 ps, the IR
       split, the SLVT share, the 16-cycle fabric rate, the sideband
       capacity, the credits against the round trip, 8-bit sequence numbers
       with 32 slots, and credits across replays.
     - note
     - None needed. The credit round trip is restated for 4 to 7 entries in
       the specification, section 7.4.
     - Bench runs test=nak (9-cycle loop) and test=workload (16 cycles per
       flit in both directions on every port). Runs S1, S2 and P2 (timing
       at placement) and the model runs.

3. Second Review
================

The second review read the fixed plan again and found the five cases below.
Each fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 32 28

   * - ID
     - Case
     - Fix
     - Covered by
   * - S1
     - ``rst_fab_n`` in the middle of a fabric flit joined the words already
       narrowed and sent to the words of the next flit, so the partner
       received one flit made of two, with valid CRCs.
     - The ingress collects a whole flit in a one-flit word buffer and the
       framer starts only whole flits. ``rst_fab_n`` discards an incomplete
       flit (specification, section 4.1).
     - Bench run test=rst_fab, which cuts fabric flits after 0, 1 and 3
       to 7 words on every port and checks that the partner receives only
       flits that the fabric offered whole.
   * - S2
     - ``rst_fab_n`` cleared FIFO entries without returning their credits,
       and a long fabric reset left arriving flits unacknowledged until the
       partner hit its retry limit.
     - While the fabric side is in reset, good in-order flits are
       acknowledged, discarded and counted in the freed count. The entries
       that ``rst_fab_n`` clears are added to the freed count
       (specification, sections 5.3 and 7.2).
     - Model run protocol_fab_reset. Bench run test=rst_fab, with a
       ``rst_fab_n`` of 3,000 cycles under traffic, checking that the
       partner keeps sending, reaches no error state and gets its credits
       back.
   * - S3
     - Link initialization could not tell a lost sequence state after
       ``rst_lnk_n`` from a sideband reset alone, so it either lost or
       duplicated flits in one of the two cases.
     - The INIT message carries seq_lost. With seq_lost both ends restart at
       sequence 0, and without it the transmitter replays from the partner's
       next expected number (specification, section 8.4).
     - Model runs protocol_link_reset and protocol_sb_reset. Bench runs
       test=rst_lnk and test=rst_sb, each reset alone in mid-traffic.
   * - S4
     - After the partner cut a flit by its own reset, the receiver's beat
       count stayed out of step and it could not find beat 0 again.
     - A drop of ``phy_rx_valid`` in mid-flit discards the partial flit and
       realigns the beat count. The receiver is armed in INIT only after it
       has seen ``phy_rx_valid`` low (specification, sections 5.1 and 8.3).
     - Bench runs test=errors and test=counters, in which the partner
       cuts flits and each cut is counted once. Bench runs test=rst_lnk
       and test=clocks, which cut the port's own flits. Model run
       protocol_link_reset.
   * - S5
     - The asynchronous assertion of a reset reached running logic between
       clock edges, so registers of one domain could leave a transfer half
       done.
     - The asynchronous output only forces ready and valid outputs. Two more
       flops give the logic a synchronous reset (specification, section
       9.2).
     - Bench runs test=rst_lnk, test=rst_fab, test=rst_sb and
       test=clocks, with resets at minimum length at every sideband phase
       and word position. Four-state reset check from a random start state
       (``make xcheck``).

4. Model Findings
=================

The protocol model of the two link ends and the pipeline model of the Nak
loop found the cases below, M1 to M4 on the fixed plan before the retry RTL
and M5 to M7 afterwards. Their fixes are part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 32 28

   * - ID
     - Case
     - Fix
     - Covered by
   * - M1
     - One end went UP and sent a data flit while the other, still in INIT
       but armed, accepted it. The second end then restarted its sequence
       numbers at UP, the flit was replayed and accepted again, and the
       fabric received it twice.
     - In INIT an armed receiver keeps alignment only and uses nothing from
       a flit, which the partner replays after UP (specification, section
       5.1).
     - Model run protocol_m1_init_processes. Bench run test=rst_sb,
       early link-up case: one end is held in INIT while the other is UP,
       and the flit sent meanwhile arrives once with no error counted.
   * - M2
     - A flit sent before a sideband reset reached the partner only after
       both ends had come UP again, and was taken in place of a new flit
       with the same sequence number.
     - The link must not deliver a sideband message ahead of a flit sent
       before it, so the PHY latency may not exceed the sideband latency
       (specification, section 8.4). The bench's partner keeps this order.
     - Model run protocol_m2_sb_overtakes. The bench partner delivers
       the sideband no earlier than the flits before it.
   * - M3
     - After a reset, an end took an INIT (armed = 1, seen = 1) that the
       partner had sent in the phase before and that was still in flight. It
       went UP alone and restarted its sequence numbers, and the partner,
       still UP, never learned of the restart.
     - INIT carries the sender's phase and an echo of the partner's phase.
       Only messages that echo the receiver's own phase count, and in UP a
       new phase marks a restart. ``rst_sb_n`` must outlast the sideband
       latency (specification, sections 8.3 and 8.4).
     - Model run protocol_m3_handshake. Bench run test=rst_lnk, in
       which the partner sends its last INIT again after the port's reset,
       and traffic is then checked for loss and duplicates.
   * - M4
     - The credit base at link-up mixed the free entries of an INIT with a
       freed count from another message and time, and forgot the flits still
       to be replayed. After a lost CREDIT and a sideband reset the
       transmitter could hold more credits than the partner's FIFO has
       entries.
     - A CREDIT carries the freed count and the free entries as one
       snapshot. After UP no data flit is sent until the first CREDIT, which
       sets the base and counts the flits to be replayed (specification,
       section 8.5).
     - Model run protocol_m4_credit_base. Bench run test=rst_sb,
       lost-credit case: a CREDIT is dropped before ``rst_sb_n``, and the
       credit probe then checks that exactly the partner's free entries are
       used.
   * - M5
     - The Nak-verdict hold ended with the verdict, one cycle before the
       replay was pending. An owed control flit started in that cycle, and
       the first replayed beat left at cycle 25 against the limit of 11.
     - The hold lasts to the cycle after the verdict (specification,
       section 4.2).
     - Model run pipeline_m5_hold. Bench run test=nak, with an owed Ack
       and with a fabric flit in the verdict window.
   * - M6
     - A CREDIT sent after ``rst_lnk_n`` carried a freed count restarted at
       0 to a partner that was still UP, whose credits wrapped.
     - CREDIT messages are sent only in UP (specification, section 8.2).
     - Model run protocol_m6_credit_in_init. Bench run test=rst_sb, early
       link-up case, checking that a port in INIT sends no CREDIT.
   * - M7
     - An INIT answer sent after a restart carried seq_lost = 0. The
       partner went UP on it without restarting, took the new sequence 0 as
       a duplicate and lost it.
     - An answer carries the seq_lost decision of the last link-up
       (specification, section 8.3).
     - Model run protocol_m7_answer_lost. The bench has no directed case
       that drops the first INIT after ``rst_lnk_n``.

5. Changes After the Plan
=========================

The changes below were made after the specification was first written,
each against a failing case found in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - ``fab_tx_ready`` was to rise only when a whole flit could be taken
       and then stay high for eight words. Whenever the framer stalled with
       a fabric flit behind the head flit, it fell after word 0 or 1 of that
       flit instead, in most bench runs.
     - medium
     - The rule changed to word-level back-pressure. ``fab_tx_ready`` may
       fall within a flit only while a complete flit waits ahead of it.
       Holding it for eight words at the full rate needs storage for two
       flits, about 2,700 cells more, and a pause costs nothing because no
       flit is sent before it is whole (specification, section 4.1).
     - Fabric check of every bench run (``tb/llr_fabric.sv``): a drop within
       a flit needs a whole flit waiting and a hold reason at the pins, and
       ready returns by that flit's beat 0 at ``phy_tx``.
   * - C2
     - After ``rst_sb_n`` the INIT phase restarts at its reset value and
       could repeat the phase of the last UP. A partner that took only a new
       phase as a restart ignored every INIT, and the link never came UP
       again.
     - high
     - In UP an INIT with seen = 0, or of another phase than the one of the
       last UP, is a restart (specification, section 8.3).
     - Bench run test=rst_sb, and test=rst_lnk with all three resets
       together. Model run protocol_sb_reset.
   * - C3
     - ``rst_fab_n`` after seven words of a fabric flit let the word
       captured at the reset edge complete it. The partner received a flit
       with good CRCs made of seven words of one fabric flit and one of an
       earlier one.
     - high
     - A flit is offered to the framer only after its eighth word has left
       the capture register for its slot, and a second capture register
       keeps the full rate, so the ingress holds ten words (specification,
       section 4.1).
     - Bench run test=rst_fab, with cuts after every word count and the
       scoreboard rejecting any flit that the fabric never offered.

6. Closure Findings
===================

The findings below came from reading the hand-off, the documents and the
sign-off reports of runs R6 and T5, H7 and H8 from the pipeline model and
from comparing the flow's summaries with the timer, and H9 and H10 from the
own checks of the release run V1. Each held when it
was worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The hand-off SDCs were the working constraints, which source the
       sign-off command's helper script from its install folder, so an
       integrator could not read them.
     - high
     - Each mode, level and corner is written out by the timer with every
       port delay resolved to a number and no source line.
     - ``make handoff-check`` (partition setup WNS 25.207 ps in a plain
       timer against 24.493 ps), and its fault inputs.
   * - H2
     - The README and a run record named the place-and-route tool.
     - low
     - The sentences moved to the tools page.
     - Reading; the name appears only in ``tools/``.
   * - H3
     - The layout picture showed the partitions and SRAMs as filled boxes,
       with no clock trunk.
     - low
     - The picture is drawn with the clock wires and without fill.
     - ``make layout-image-final``.
   * - H4
     - Margins rested on a few picoseconds: top setup +4.6 ps, clk_lnk
       insertion 581.3 of 595 ps.
     - medium
     - Worst paths named. Clock pins at mid-height and register port
       wires on M6 and M7 were tried and made them worse, so neither was
       kept. Open.
     - Runs C1 and L1, and the worst-path sections of the runs' records.
   * - H5
     - The sign-off configurations planted no fault special to the design.
     - medium
     - Six faults added, each caught. The partner now fails a flit whose
       Ack falls behind one already taken, which catches the replay that
       keeps its stored Ack (run errors).
     - The faults check of the sign-off runs of both levels.
   * - H6
     - The top's LEF abstract obstructs the whole outline on M1 to M9, the
       PLL keep-out included.
     - high
     - The views step opens the keep-out in every layer's obstruction.
     - The top's hand-off LEF; the views step stops if the keep-out or the
       whole-outline obstruction is not found.
   * - H7
     - The retry-pipeline model at the specification's rules found M8: a
       timer expiry at cycle 1 of a good Nak sent a whole timer replay
       first, and the Nak's replay left at cycle 24 against 11.
     - high
     - The framer grants no replay read in the cycle of a Nak's rewind,
       and the specification states the rule (sections 4.2 and 6.4).
     - ``make model`` (pipeline and pipeline_m8_read_in_rewind), the
       bench's nak run with its timer sweep, and the planted fault that
       removes the hold.
   * - H8
     - The partition's stage summaries gave the slack of the last path of
       a sorted list (a reset recovery check), not the least slack.
     - low
     - The summaries take the least slack over the path groups.
     - The partition's final summary.
   * - H9
     - Flat timing of the release run's layouts misses hold in the shift
       mode at FF by 4.3 ps at three ends, top scan inputs into the first
       chain flop of ports 0, 2 and 5, which the sideband gate clocks about
       67 ps after the fabric register that the top's budget counts from.
     - medium
     - None in release 1.0. Fixed in release 1.1 (row H11).
     - ``make flat-timing`` of run V1.
   * - H10
     - The hand-off check's plain-timer WNS differs from the flow's final
       session by 10.74 ps on the release run's partition, where it agreed
       within 1 ps on run R6. The flow's session times a clk_fab output
       budget against a register 49 ps ahead of the mean arrival.
     - low
     - None in release 1.0. The cause was found and the check corrected
       in release 1.1 (row H12).
     - ``make handoff-check`` of run V1.
   * - H11
     - The top delivers a scan input to a partition 40.3 ps earlier
       against the capture clock than the partition's shift-mode budget
       assumed, because the top's budget counts from its own mean register
       and the 5% derates on 290 ps of its tree get no reconvergence
       credit. Only chain 0, whose first flop is on the sideband gate, came
       below zero.
     - medium
     - The partition's scan inputs take a shift-mode hold budget 45 ps
       ahead of the mean arrival, in its constraints, its flow and its
       sign-off configuration, so each partition pads its own inputs. Flat
       timing lists every partition scan pin.
     - ``make flat-timing`` (``chain_handover.txt``), runs W1 and V2.
   * - H12
     - The hand-off check compared two timers rather than the hand-off
       files. The router's timer reads an output budget's reference
       register from its early side for setup and times joint gate inputs
       together, and OpenSTA does neither, which made 10.7 ps on V1. The
       flow's late sessions also chose reference registers before their
       parasitics were read (up to 1.4 ps off the mean).
     - low
     - The check times the same stand-alone constraints in both timers,
       with joint inputs off in the router, at the same 1 ps bound. The
       partition's sessions read the constraints after their parasitics
       and print every chosen register. Both timer differences are shown
       on small cases in the tools notes.
     - ``make handoff-check`` and ``make handoff-fault``, runs W1 and V2.
   * - H13
     - The six surviving mutants had reasons argued from the RTL and no
       proof; the equivalence tool gave no answer on two of them.
     - low
     - Miters of each mutated unit against the unmutated one from reset,
       run by PDR and by k-induction strengthened with proved relational
       invariants. Mutants 24, 27, 31, 20 and 7 are proved equivalent at
       their unit's outputs (7 without a check that the proof is not
       vacuous). Mutant 90 stays undecided after three attempts and listed
       with every attempt (specification, section 15.2).
     - ``make mutant-induction`` and ``make mutant-proofs``, run M2.
   * - H14
     - The protocol models combined a fault with rst_sb_n only.
     - low
     - Four runs combine a fault with rst_lnk_n (each end) and with
       rst_fab_n (FIFO of one and two entries), each under five minutes and
       each with a broken-rule run that fails. No counterexample.
     - ``make model``.
   * - H15
     - The forwarded clocks' arrival was an estimate from two analyses.
     - low
     - The clock report measures each forwarded clock at its pin, early and
       late at SS and FF, against the mean that its budgets count from, and
       the integration notes give the windows that the chip must allow.
     - ``make clock-report``, run V2.
   * - H16
     - With the sixteen SRAM clock pins counted as clk_lnk sinks, the skew
       of clk_lnk was 132.8 ps at SS on V1, over the 100 ps limit. The SRAM
       taps, chosen for a 45 ps lead at FF, led by about 1.75 times as much
       at SS.
     - high
     - The lead is 10 ps and each SRAM clock pin has a buffer of its own,
       which keeps the pin's load off the register leaves (a trial without
       it broke the 60 ps clock slew at TT). Skew 53.9 ps at SS.
     - ``make clock-report`` and its faults, runs W2, W3 and V2.

7. Revision B Review
====================

Revision B, the link-down interrupt built as an ECO on the routed top of
release 1.1, was reviewed before its patch was written by a reader who had
no part in it and was given only the requirements, the specification with
its section on the ECO (now section 10 of the run record Runs B1 to B33:
Revision B by Functional ECO) and the interface specification. Each finding
below held when it was worked through. Runs B1 to B10 are those of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The planned gate change matched nets by 256 random patterns alone.
       The write strobes of 0x008 and 0x00C and every read select are
       false in all patterns with a probability near 1, so dozens of
       register-block nets share their pattern and the nearest one is
       likely the decode of another register.
     - high
     - The change is written from the RTL change as gates at the changed
       registers' data pins. Half the patterns are word transfers to mapped
       offsets, every net that the change uses is proved equal by a solver,
       and the patched netlist is proved equal to the revision B netlist at
       every register before the layout runs (run record Runs B1 to B33:
       Revision B by Functional ECO, section 10.1).
     - The ECO stage's patch report (2,679 registers proved), and the
       sign-off equivalence and RTL checks of revision B.
   * - E2
     - Sixteen SE pins (16.4 fF) on the released scan-enable buffer would
       move every released enable pin on it by 7 to 53 ps in shift mode,
       with no repair allowed on a released buffer.
     - medium
     - The new flops take their enable from a buffer of their own. A tap on
       that buffer's input net moved the released pins below it by 2 ps
       in run B2, because the enable tree is a chain of small buffers, so
       the buffer now sits on the anchor's own enable net, which gains one
       pin.
     - The slack comparison in shift mode, runs B2 and B3.
   * - E3
     - The new clock leaf, placed at the centre of its pins, could sit tens
       of micrometres from the released net it taps, and a 15 to 30 um stub
       moves every other clk_fab sink of that net by more than 2 ps.
     - medium
     - The leaf buffer was placed beside the released leaf on the same
       input net, yet that leaf's 23 registers still moved by 1.9 to
       2.1 ps (run B10), from the leaf's input pin of 0.80 fF and the
       coupling of new wires. The leaf is now fed by a BUFx2 beside the
       input net's driver (0.51 fF), and they move by 1.48 ps (run B29).
       The finding stays partly open: see the slack comparison's row of
       the pending list.
     - The clock report of revision B and the slack comparison.
   * - E4
     - The timing plan left out the deepest new path, ``sts_link_up`` of
       port 7 through the next state of IRQ_STATUS to ``read_data[8+p]``,
       and gave no figure or repair for the tight path.
     - medium
     - The path is in section 10.3 of that run record. The link-down term
       enters at the last gate before the register. In run B1 a copy of the resynthesized cone
       missed setup by 80.8 ps on this path; the written change meets it.
     - Flat timing and the sign-off timing of revision B, run B1 and the
       run record.
   * - E5
     - The 2 ps rule's exempt set was not defined, and the two readings
       disagree on released endpoints that share a net with the change.
     - low
     - Section 10.5 of that run record defines it: the nets whose pins the
       ECO changes, the outputs of the changed registers and every endpoint that they reach
       through data arcs. Shared clock and enable trees are not exempt.
     - ``make slack-compare``, which prints the excluded count.
   * - E6
     - An assertion of ``rst_lnk_n`` near a clk_lnk edge can reach a
       partition's synchronizer one edge before the top's, and the bit is
       then set before the divided clocks stop.
     - low
     - Interface section 7.2 gives both outcomes and the edge by which a
       read and ``irq`` show the bit.
     - Bench rst_lnk (eight pulses and three with ``rst_fab_n``).
   * - E7
     - Interface section 4.7 said a domain is in reset from the second
       edge, which a bench writer takes to mean that the registers change
       at that edge.
     - low
     - Section 4.7 now says that the synchronous reset is asserted from the
       second edge and the registers take their reset values at the third.
     - Bench rst_fab (drops at edges 3 to 6 around a release).
   * - E8
     - An UP shorter than one clk_fab cycle gives no event, and the retry
       limit reached while disabled was missing from the ways a link
       leaves UP.
     - low
     - Interface section 7.1 words the rule as a fall of the clk_fab sample
       and lists the retry-limit case; section 7.2 gives it a row.
     - Bench errors: the retry limit reached on port 3 while it is disabled
       with its link UP, and twelve UPs cut one clk_lnk cycle apart, from
       one that no clk_fab sample sees to one seen four times. Bench
       rst_sb: the set edge against the first PORT_STATUS read of 0, and
       ports 2 and 7 disabled with their links UP and no error, which set
       no bit, then taken down while disabled by ``rst_sb_n``, a partner
       restart and ``rst_lnk_n``, each judged edge by edge.
   * - E9
     - The row for ``rst_fab_n`` with links UP said IRQ_STATUS reads 0,
       against revision A's case of a port that stays in error.
     - low
     - The row now says bits 15:8 and IRQ_ENABLE read 0 and bits 7:0
       behave as in section 6.
     - Bench rst_fab.
   * - E10
     - The power-up explanation was wrong: clk_fab can rise before the
       counter is reset, and the reset of ``llr_regs`` may not act at the
       first edge after the release. The outcome holds.
     - low
     - The row gives the reason that holds: the reset acts at least eight
       clk_fab edges before ``rst_fab_n`` is released.
     - ``make xcheck`` on the patched RTL.
   * - E11
     - The partner-restart event had no bound at the pins.
     - low
     - Interface section 7.1 ties the bit to PORT_STATUS(p): it is set
       one clk_fab edge before a read of PORT_STATUS(p) first returns bit 0
       as 0, and that latency is the link layer's.
     - Bench restart and restart with overlap.
   * - E12
     - The chain lengths, the integration notes and the list of checks on
       the ECO layout still described revision A, and VERSION's reset was
       given as unset.
     - low
     - Interface section 7.3, the integration notes and that run record's
       section 10.5 state them, and VERSION's reset is 0x4C4C5202.
     - ``make revb-scan-shift-top`` and the steps of ``make signoff``.

8. Release 1.3 Review
=====================

The rules that release 1.3 changed were reviewed once their documents and
RTL were written, by a reader who had no part in them and was given the
requirements, the specification, the interface specification and the
integration notes: the receive FIFO's word offer and the lnk-reset skew
between the top and a partition, seq_lost held until the partner's first
CREDIT, the Nak loop beside a replay-timer expiry, the port disable with a
held flit, the register port around ``rst_fab_n``, and the credit round
trip. Finding V1 was worked through by hand, V2 and V4 to V6 were also
simulated, and the other rules were worked through on 17 cases that held,
among them the traces of M9 and M10, a timer replay pending at cycle 1 or
2, a disable with the link going down, and transfers at release edges 1 to
4.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The phase restarts at ``rst_sb_n``, so a partner's INIT sent during
       an end's reset, in reply to that end's INITs from before it, echoes
       the restarted phase. With ``rst_sb_n`` alone and then ``rst_lnk_n``
       with ``rst_sb_n`` at one end, such an INIT completed the handshake,
       that end restarted at sequence 0 and the partner kept its numbers,
       dropping up to 32 flits as duplicates without an error.
     - high
     - The proposed seq_lost test was not adopted: the protocol model,
       given a ``rst_sb_n`` that delivers messages sent during it, found
       the same fault with one ``rst_sb_n`` alone (M12), where no INIT
       carries seq_lost = 1. An end now drops every sideband message for
       24 clk_sb cycles after the release of ``rst_sb_n`` (specification,
       sections 8.3 and 8.4), which costs up to 96 clk_lnk cycles at each
       link-up after it.
     - Protocol model runs of M12 and of ``rst_lnk_n`` with two
       ``rst_sb_n`` at one end; bench rst_sb, with the block and with the
       partner as the reset end.
   * - V2
     - At L_data + L_sb = 21, two looped ports carried one flit per 16.8 to
       17.0 cycles. The transmitting side takes 6 cycles from a CREDIT to
       beat 0, where the plan gave 4, and a sideband latency counts to the
       receiving end's clk_sb edge.
     - medium
     - Section 7.4 gives the measured figures and the bound that holds,
       L_data + L_sb ≤ 20 with L_sb a whole number of clk_sb cycles, and
       the integration notes, section 8, state it. The plan's 21 is
       listed as a miss.
     - Bench round_trip with ports 3 and 4 looped at the bound;
       ``signoff/pending``.
   * - V3
     - A master that is not reset by ``rst_fab_n`` can start a transfer at
       the last clk_fab edge of the reset, and ``ahb_hreadyout`` then falls
       at the release on an untimed path.
     - medium
     - The integration notes, section 10, require the master and the
       interconnect to be reset by ``rst_fab_n``, or to issue no transfer
       to the block at the last edge before the release, and the interface
       specification, section 4.7, gives that transfer's outcome.
     - Documents; a scratch simulation of the outcomes.
   * - V4
     - No outcome was given for transfers at the first two clk_fab edges
       after ``rst_fab_n`` is asserted, or for a held transfer that meets a
       new assertion, and the skew of ``rst_fab_n`` and ``rst_sb_n``
       between the top and a partition was not stated.
     - low
     - The interface specification, section 4.7 and the ``rst_fab_n`` rows
       of section 6, and the specification, section 9.2, state them.
     - Documents; a scratch simulation with separate top and partition
       reset wires.
   * - V5
     - The first PORT_STATUS and counter sample after ``rst_lnk_n`` showed
       the values from before the reset with equal synchronizers, against
       the 4-cycle bound of interface section 5.3.
     - low
     - The specification, section 9.2, names that sample as an exception,
       and interface sections 4.7 and 5.3 give its value and exempt it.
     - Documents; a scratch simulation.
   * - V6
     - With the consecutive count at the retry limit, a timer expiry at
       cycle 0 or 1 of a Nak's loop entered the error state, which the
       row of a Nak replacing a timer replay did not say.
     - low
     - Section 6.4 and the interface row give the outcome at the limit.
     - Documents; a scratch simulation at limits 1 and 7.
   * - V7
     - Section 6.4 said both that no replay read is registered at cycle 3
       and that a held read is registered there after a bad verdict.
     - low
     - None at cycle 2, and none at cycle 3 only when the verdict rewinds.
     - Bench nak, Nak beside a timer expiry.
   * - V8
     - A timer replay whose first read falls at cycles −4 to 1 sends its
       flit whole, so a Nak that frees that flit gets the flit it asks for
       at cycle 17 to 22.
     - note
     - None: a replayed beat is at the pins by cycle 6, within the
       requirement's 11 cycles.
     - Bench nak, Nak beside a timer expiry.
