==========================
RTL Changes and RTL Freeze
==========================

1. Changes During the First Full Pass
=====================================

The RTL changes made after the first layout stages (commit e77bb36) are
listed below, each with the run, model case or test that called for it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - a9175ad
     - CREDIT messages are sent only in UP.
     - Protocol model case M6: after ``rst_lnk_n`` the sideband side sent
       CREDIT with a freed count restarted at zero, which a partner still
       in UP took as a jump in its credits.
   * - ff71b78
     - A flit whose last beat arrives after the link left UP is dropped,
       and no flit starts in the restart cycle.
     - Bench run test=restart with +overlap: a restart INIT during beat 15 left
       a flit committed with a stale last word, and a control flit could
       leave with old Ack fields at a link-up with seq_lost.
   * - 1de8848
     - The assertions of each domain start once its synchronous reset has
       acted (simulation only, outside synthesis).
     - Run T1, gate-level sign-off runs of the top: the partitions' RTL
       assertions fired from random start states before the reset
       synchronizers had loaded, in all 20 runs. The synthesized netlists are
       unchanged by it.
   * - a3e61f6
     - No replay read is granted in the cycle of a Nak's rewind
       (``replay_rewind`` from the retry controller to the framer).
     - Pipeline model counterexample M8, reproduced by the bench's timer
       sweep in the nak run: a timer expiry at cycle 1 of a good Nak sent
       a whole timer replay first, and the Nak's replay left at cycle 24
       against the limit of 11. The change came after the freeze, so both
       levels were rebuilt and signed off again (runs R7, T6 and V1).
   * - 83ea4ce
     - ``llr_credit`` holds seq_lost after a restart at sequence 0 until the
       partner's first CREDIT after that UP, and in INIT an INIT with
       seen = 0 or of another partner phase voids the partner INIT taken.
     - Protocol model counterexamples M9 and M10: ``rst_lnk_n`` at one end
       and ``rst_sb_n`` at the other brought both ends UP out of step, one
       at sequence 0 and one with its old numbers, and the link stayed so.
   * - 7602ab9
     - Revision B's RTL change (the link-down interrupt of ``llr_regs``),
       until then a patch applied by the ECO stage, is applied to the RTL.
     - Release 1.3 lays both levels out again from the RTL, so revision B
       no longer needs its ECO.
   * - b44fa03
     - The receive FIFO offers each word until a clk_fab edge has written
       it (a clk_lnk toggle and its clk_fab copy), and ``rst_lnk_n`` no
       longer clears the offer.
     - A partition bench with the top's lnk reset synchronizer one edge
       ahead of the partition's (``make bench-skew``): ``rst_lnk_n`` at a
       verdict stopped clk_fab before word 7 was written, and the flit was
       delivered with a stale last word and no error.
   * - 1ed975a
     - No replay read is granted in the cycle before the verdict of a flit
       with its nak flag set, and a timer replay that a Nak's rewind
       replaces before its first read counts once with the Nak's replay.
     - Bench nak run, timer sweep: a timer replay read granted in cycle 2 was
       sent whole and the Nak's replay left at cycle 23, with REPLAYS
       counting two replays.
   * - 0d5a6ea
     - The framer starts data flits held in the ingress while the port is
       disabled.
     - Bench registers run: with a whole flit held at the disable, the
       fabric stayed inside the next flit for as long as the port was
       disabled.
   * - 522ef95
     - The register port holds a transfer that meets ``llr_regs`` in its
       synchronous reset with wait states until it can act, and drives
       HREADYOUT high while ``rst_fab_n`` is asserted.
     - Bench registers and rst_fab runs: transfers in the first four clk_fab
       edges after the release ended OKAY without acting.
   * - f9865fb
     - ``llr_credit`` drops every sideband message that arrives in the 24
       clk_sb cycles after the release of ``rst_sb_n``.
     - Protocol model counterexample M12 and the design review's trace of a
       repeated phase: a reply to an INIT from before ``rst_sb_n`` echoed the
       restarted phase, completed the handshake, and one end restarted at
       sequence 0 while the other kept its numbers.
   * - 4161ef6
     - ``llr_credit`` registers the sideband message's check and type with
       the message on clk_sb, and clk_lnk decodes from those flops. The
       cycle behaviour is unchanged.
     - Layout trial N2: the path from the received message through the
       check into ``partner_lost``, which the new link-initialization rules
       lengthened, met the partition's clk_lnk by 0.7 ps at SS after
       routing.

2. Freeze
=========

The RTL was frozen at commit 1de8848. From then on the bench runs in CI
include coverage, and an RTL change needs a reason from a report, a review
or a failing test, entered in the table above with its commit.
