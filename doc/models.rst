Protocol models of the link-layer retry port
============================================

The retry protocol of ``llr_port`` is checked by two Murphi models and a Python
reference model, all in ``model/``. ``llr_protocol.m`` holds two link ends and the
channels between them, one message at a time. ``llr_pipeline.m`` holds one port's
retry pipeline, one clk_lnk edge at a time, from the arrival of a Nak to the first
replayed beat. ``llr_ref.py`` is the byte-exact model of framing, CRCs and the Ack,
Nak and replay rules that the testbench can use as a scoreboard. ``make model`` runs
``model/run_models.sh``, which translates each model with rumur, compiles the
verifier with ``cc -O2 -mcx16``, runs it on 2 threads with a limit of 5 minutes, and
fails unless every run ends as expected. It is not part of CI. Build products go to
``build/model/``, or to the folder given in ``MODEL_BUILD``.

The models check the rules of the Cecina-LLR Specification and of the Cecina-LLR
Interface Specification with the fixes of section 4. Each model keeps every earlier
rule that failed behind a constant, so that ``run_models.sh`` shows each
counterexample again on every run (section 5). An earlier full run found one
counterexample on the rules of the specification (M8, section 4.4), and a
simulation of the RTL a second one, which the pipeline model had left outside its
promise (M11, section 4.6). The RTL and the specification now hold a replay read
back in the cycle before a Nak flit's verdict and in the cycle of its rewind.
The runs that combine rst_lnk_n at one end with rst_sb_n at the other found two
more (M9 and M10, section 4.5), and the specification now keeps seq_lost until
the partner's first CREDIT and voids a handshake in INIT when the partner
restarts. A model of rst_sb_n that delivers the messages sent while it is
asserted found M12 (section 4.7), and the specification now drops the
messages that arrive in a window after the release of rst_sb_n. With these
rules every run passes, including the runs that combine a fault with rst_lnk_n
or rst_fab_n, the runs of rst_lnk_n and rst_sb_n at one end and the runs of
rst_sb_n at both ends at once.

1. Protocol model
-----------------

1.1 Contents
~~~~~~~~~~~~

Each end contains the parts below. A flit is atomic. A flit cut by rst_lnk_n of its
sender is delivered as a corrupted flit, and the receiver may be armed at any time
in INIT, because between two atomic flits phy_rx_valid is always low.

.. list-table:: State of one end in llr_protocol.m
   :header-rows: 1
   :widths: 20 80

   * - part
     - state and rules
   * - transmitter
     - next sequence, Ack pointer, retry slots (sequence mod window) with an owner
       flag, replay pointer and retry count, replay ahead of a new flit ahead of a
       control flit, current Ack fields in every header, nondeterministic replay
       timeout
   * - issued replay
     - one replayed flit whose first read was issued before a Nak arrived. It is
       sent whole before the new replay, also after the link has left UP, and INIT
       carries armed = 1 only after it has gone
   * - receiver
     - expected sequence, one Nak per error, Ack and Nak owed, Ack and Nak taken from
       good flits only, in-order, behind and ahead classes
   * - FIFO and fabric
     - entries of whole flits, fabric reads at any time, one-flit ingress filled at
       any time, acknowledge-and-discard while the fabric side is in reset
   * - credit unit
     - freed count, sent count, base and the partner's freed count, CREDIT, INIT and
       INIT answer messages, states DOWN, INIT and UP with armed, seen, seq_lost and
       the INIT phase of section 4.2
   * - channels
     - one PHY channel and one sideband channel each way, in order, each with a
       bounded number of items in flight
   * - faults and resets
     - loss or corruption of any flit, loss of any sideband message (a bad check is
       a loss), rst_lnk_n, rst_sb_n and rst_fab_n of either end (or of the end
       given by RESET_SIDE, and by SB_RESET_SIDE for rst_sb_n) at any time, each
       against its own budget

A Nak that arrives during a replay may find the read of the flit at the replay
pointer already issued. The model chooses this case or the other one at each such
Nak, so both orders are checked. The replay from the partner's expected number at a
link-up without seq_lost is counted in the consecutive count like a Nak's replay,
and the count is cleared at that link-up only if it frees a flit.

The data check uses flit identities relative to the next identity that each fabric
sink is due, so that steady traffic does not multiply the states. A loss is allowed
only where the specification permits one: at a link-up with seq_lost (the
discarded unacknowledged flits) and across rst_fab_n (the ingress flit, the FIFO
contents and the flits discarded while the fabric side is in reset). Each such event
allows the sink to skip over one run of identities.

Each reset is asserted in one step and released in another, and its effect follows
section 9.1 of the Cecina-LLR Specification as listed below. The release of
rst_sb_n waits until the messages that the reset end sent have arrived,
because the reset outlasts L_sb.

.. list-table:: Resets in llr_protocol.m
   :header-rows: 1
   :widths: 12 36 30 22

   * - reset
     - the reset end
     - the partner
     - loss allowed
   * - rst_lnk_n
     - goes DOWN and clears sequence numbers, retry slots, the issued replay, the
       receive state and the freed, sent and base counts, and sets seq_lost. It
       keeps the FIFO, the ingress flit and the INIT phase. At the release it
       enters INIT with the next phase
     - may receive the reset end's last flit in flight cut, as a corrupted flit,
       loses every message sent to the reset end while it is DOWN, then takes
       INITs with seen = 0, a new phase and seq_lost = 1
     - the unacknowledged flits of both directions, at the link-up with seq_lost
   * - rst_fab_n
     - empties the FIFO, adds its entries to the freed count and drops an ingress
       flit that has not started. Until the release, in-order flits are
       acknowledged, discarded and added to the freed count
     - stays UP and sees only the Acks and CREDITs of the discarded flits
     - the ingress flit, the FIFO contents and the discarded flits
   * - rst_sb_n
     - goes DOWN and restarts the INIT phase at 0, keeping the link layer and
       seq_lost. At the release it enters INIT, and it drops the messages that
       arrive in the window after the release
     - loses the messages sent to the reset end before the assertion, receives
       before the release the messages that the reset end sent, and takes INITs
       with seen = 0. Its messages sent during the reset arrive before the
       release, and are lost, or after it
     - none of its own

1.2 Properties
~~~~~~~~~~~~~~

The checks of the protocol model are listed below.

.. list-table:: Checks of llr_protocol.m
   :header-rows: 1
   :widths: 35 65

   * - check
     - failing condition
   * - order and data
     - a fabric sink receives a duplicate, or skips an identity with no loss allowed
   * - credits
     - an in-order flit finds the FIFO full, or an UP end has more credits than the
       FIFO has entries
   * - ownership
     - a retry slot is written while owned, replayed while free, or its owner flag
       disagrees with the window
   * - unexpected message
     - an Ack or Nak beyond the next sequence number, a partner's expected number
       outside the unacknowledged range at UP, or an issued replay still unsent at UP
   * - retry limit
     - more consecutive replays than faults plus RETRY_MARGIN (1)
   * - no deadlock
     - a state from which no path leads to both ends UP with everything delivered,
       acknowledged and credited back (rumur liveness, that is AG EF)
   * - quiet link
     - both ends quiet while a sent flit is neither delivered nor lost by a reset

Deadlock detection of rumur itself is off, because the fabric rules keep some rule
enabled in every state. The liveness property covers it.

The retry margin of 1 is the replay at link-up after rst_sb_n. Every run below
passes with it, and the run with a margin of 0 fails at that replay (section 5).
The specification asks for ``cfg_retry_limit`` of 2 or more, which covers one fault
beside one link-up.

1.3 Sizes and runs
~~~~~~~~~~~~~~~~~~

The sizes below are the smallest at which flits, Acks, credits and INIT messages
collide. Sequence numbers wrap every 8 flits with a window of 2, so duplicates,
flits ahead and wrapped Acks all occur.

.. list-table:: Sizes of llr_protocol.m
   :header-rows: 1
   :widths: 30 20 50

   * - constant
     - value
     - meaning
   * - SEQ_MOD, HALF
     - 8, 4
     - sequence numbers and the "behind" range (256 and 128 in the RTL)
   * - WINDOW
     - 2
     - unacknowledged flits (32 in the RTL)
   * - FIFO_SIZE
     - 2
     - receive FIFO entries
   * - COUNT_MOD
     - 4
     - freed and sent counts (256 in the RTL)
   * - PHY_DEPTH, SB_DEPTH
     - 1, 1
     - items in flight on one channel direction
   * - ID_MAX
     - 4
     - fabric flits offered and not yet delivered
   * - PHASE_MOD
     - 4
     - INIT phase number (2 bits)
   * - RESET_SIDE
     - 2
     - end that rst_lnk_n and rst_fab_n may hit, 2 for either end
   * - SB_RESET_SIDE
     - 2
     - end that rst_sb_n may hit, 2 for either end
   * - OVERLAP
     - 0
     - 1 releases no rst_lnk_n or rst_sb_n until every one of the run is asserted

A single run with every fault and reset budget at 1 and data both ways exceeds 5
minutes by far, so the model is run in the cut-down configurations below. The
defaults in the file are those of the first run. In the one-way runs the second end
sends only control flits and sideband messages. protocol_fault_sb_reset and the
runs of rst_lnk_n and rst_fab_n with a fault each combine one fault with one reset.
Each needs sequence numbers modulo 4, and all but one need FIFO 1, to stay within
the limit (section 1.4). RESET_SIDE and SB_RESET_SIDE confine the resets to one
end (0 the end whose fabric sends, 1 the receiving end, 2 either end). A run of a
fault with a reset holds one reset, so the two runs of rst_lnk_n, one for each end,
cover together every trace of one run with RESET_SIDE = 2. The two runs of
rst_lnk_n with rst_sb_n have no fault, a window of 1 and FIFO 1, and put the two
resets at opposite ends, in either order and at any time. The two runs of one
rst_lnk_n and two rst_sb_n at one end have the same sizes. They assert
rst_lnk_n only while rst_sb_n is asserted at that end (LINK_IN_SB = 1), as in
the trace of the design review, and allow a retry margin of 3, because each of
the three resets can cost one counted replay.

The two runs of one rst_lnk_n and one rst_sb_n at the same end have the same
sizes and take the two resets in any order, apart or overlapping. They contain
rst_sb_n at an end that comes UP again after its own rst_lnk_n, which counts
with that rst_lnk_n (Cecina-LLR Integration Notes, section 7). With OVERLAP = 1
no rst_lnk_n or rst_sb_n is released until every reset of the run is asserted,
so that all of them are asserted together at one step, while the assertions and
the releases come in any order. A hold of power-up may end earlier. The runs
with OVERLAP keep the sizes of the first run. protocol_link_sb_reset_overlap_tx
and _rx put one rst_lnk_n and one rst_sb_n at one end, and so contain rst_lnk_n
asserted before rst_sb_n and released inside it or after it, which LINK_IN_SB
leaves out. protocol_sb_reset_both_ends asserts rst_sb_n at both ends, and
protocol_link_sb_reset_both_ends_tx and _rx add rst_lnk_n at one end, asserted
before, between or after the two. Assertions or releases at the same time at
both ends are consecutive steps in the model, taken in either order. With data
both ways, rst_sb_n at both ends is run on the sizes of protocol_two_way with
ID_MAX of 1, so that each direction has one fabric flit on its way at a time
(section 1.4). All of these runs pass with the retry margin of 1.

The results below are those of the last full ``make model``, on 2 threads of a
machine shared with other jobs, and times of one run varied by up to a quarter
between repeats. The whole of ``run_models.sh`` took 2,572 s (about 43
minutes), with other jobs keeping the load average between 2 and 16.

.. list-table:: Runs of llr_protocol.m
   :header-rows: 1
   :widths: 24 40 13 10 13

   * - run
     - settings
     - states
     - time
     - result
   * - protocol_faults
     - data one way, 2 faults
     - 4,408,848
     - 129 s
     - no error
   * - protocol_link_reset
     - data one way, 1 rst_lnk_n
     - 5,861,793
     - 159 s
     - no error
   * - protocol_sb_reset
     - data one way, 1 rst_sb_n
     - 2,972,927
     - 86 s
     - no error
   * - protocol_fab_reset
     - data one way, 1 rst_fab_n
     - 768,109
     - 22 s
     - no error
   * - protocol_two_way
     - data both ways, window 1, FIFO 1, sequence mod 4, ID_MAX 3, 1 fault
     - 4,153,180
     - 101 s
     - no error
   * - protocol_fault_sb_reset
     - data one way, 1 fault and 1 rst_sb_n, FIFO 1, sequence mod 4
     - 5,516,063
     - 133 s
     - no error
   * - protocol_fault_link_reset_tx
     - data one way, 1 fault and 1 rst_lnk_n of the sending end, FIFO 1,
       sequence mod 4
     - 3,396,103
     - 83 s
     - no error
   * - protocol_fault_link_reset_rx
     - data one way, 1 fault and 1 rst_lnk_n of the receiving end, FIFO 1,
       sequence mod 4
     - 4,061,138
     - 103 s
     - no error
   * - protocol_fault_fab_reset
     - data one way, 1 fault and 1 rst_fab_n of either end, FIFO 1, sequence
       mod 4
     - 1,796,688
     - 49 s
     - no error
   * - protocol_fault_fab_reset_fifo2
     - data one way, 1 fault and 1 rst_fab_n of the receiving end, FIFO 2,
       sequence mod 4
     - 3,608,029
     - 113 s
     - no error
   * - protocol_link_sb_reset_tx
     - data one way, 1 rst_lnk_n of the sending end and 1 rst_sb_n of the
       receiving end, window 1, FIFO 1, sequence mod 4
     - 4,613,012
     - 89 s
     - no error
   * - protocol_link_sb_reset_rx
     - data one way, 1 rst_lnk_n of the receiving end and 1 rst_sb_n of the
       sending end, window 1, FIFO 1, sequence mod 4
     - 3,430,373
     - 60 s
     - no error
   * - protocol_sb_link_reset_one_end_tx
     - data one way, rst_sb_n and then rst_lnk_n inside a second rst_sb_n, all
       at the sending end, window 1, FIFO 1, sequence mod 4, retry margin 3
     - 3,027,831
     - 55 s
     - no error
   * - protocol_sb_link_reset_one_end_rx
     - as protocol_sb_link_reset_one_end_tx, all resets at the receiving end
     - 3,532,581
     - 68 s
     - no error
   * - protocol_link_sb_reset_same_end_tx
     - data one way, 1 rst_lnk_n and 1 rst_sb_n of the sending end in any
       order, window 1, FIFO 1, sequence mod 4
     - 4,682,011
     - 87 s
     - no error
   * - protocol_link_sb_reset_same_end_rx
     - as protocol_link_sb_reset_same_end_tx, both resets at the receiving
       end
     - 4,141,509
     - 74 s
     - no error
   * - protocol_link_sb_reset_overlap_tx
     - data one way, 1 rst_lnk_n and 1 rst_sb_n of the sending end, held
       together (OVERLAP = 1)
     - 1,471,356
     - 37 s
     - no error
   * - protocol_link_sb_reset_overlap_rx
     - as protocol_link_sb_reset_overlap_tx, both resets at the receiving end
     - 2,490,323
     - 59 s
     - no error
   * - protocol_sb_reset_both_ends
     - data one way, rst_sb_n at both ends, held together
     - 2,511,430
     - 63 s
     - no error
   * - protocol_sb_reset_both_ends_two_way
     - data both ways, rst_sb_n at both ends, held together, window 1,
       FIFO 1, sequence mod 4, ID_MAX 1
     - 3,559,236
     - 64 s
     - no error
   * - protocol_link_sb_reset_both_ends_tx
     - data one way, rst_sb_n at both ends and 1 rst_lnk_n of the sending
       end, all held together
     - 1,800,245
     - 42 s
     - no error
   * - protocol_link_sb_reset_both_ends_rx
     - as protocol_link_sb_reset_both_ends_tx, rst_lnk_n at the receiving
       end
     - 3,272,870
     - 82 s
     - no error

1.4 Left out
~~~~~~~~~~~~

The protocol model leaves out the following. The figures below for runs with
rst_sb_n were measured with the earlier model of rst_sb_n (section 4.7), except
those of rst_sb_n at both ends and of data both ways with a reset.

- beats, the word-level ingress buffer, the receive beat counter and its
  realignment (other than a cut flit, which is a corrupted one), and the timing of
  the reset synchronizers
- rst_fab_n with another reset in one run, and more than one item in flight per
  channel, because each of these runs past 5 minutes, and rst_lnk_n at both ends
  or twice in one run, which was not tried
- in the runs of rst_lnk_n at one end with rst_sb_n at the other, a window of 2
  and both resets at either end. With a window of 2 the run of the sending end's rst_lnk_n has 7,972,223
  states and took 177 s to 188 s under load. With a window of 1 and either reset at
  either end, one run found no error in 14,257,935 states and 275 s. Both are too
  close to the limit, so neither is in ``run_models.sh``
- in the runs of one rst_lnk_n and two rst_sb_n at one end, rst_lnk_n outside
  rst_sb_n. Without LINK_IN_SB the run of the sending end had explored about
  25,000,000 states after 300 s, and ID_MAX of 2 did not bring it within the
  limit. With one rst_sb_n the runs of section 1.3 take the two resets in any
  order
- rst_sb_n at both ends one after the other, which was not tried, and
  rst_lnk_n apart from rst_sb_n at both ends. A run with the second rst_sb_n
  asserted during the first and rst_lnk_n of the sending end at any time, with a
  window of 1, FIFO 1 and sequence numbers modulo 4, had explored 13,300,000
  states after 224 s on one thread
- with data both ways and any reset, more than one fabric flit per direction on
  its way. With rst_sb_n at one end, ID_MAX of 3 and no fault that run has
  10,420,167 states and took 290 s. With rst_sb_n at both ends and ID_MAX of 2
  it had explored 15,020,000 states after 292 s on one thread
- a fault in the runs of two kinds of reset and of rst_sb_n at both ends, which
  was not tried
- in the run of a fault with rst_sb_n, part of the traces in which the fault
  loses the reset end's first INIT after the release. The partner's later
  messages then stay marked (section 4.3) and are dropped, although those that
  arrive after the window would be taken
- in the run of a fault with rst_sb_n, a FIFO of 2 and sequence numbers modulo 8.
  With both, that run has 23,984,445 states and took 277 s without the liveness
  property, and its liveness property did not finish within 5 minutes. With FIFO 1
  and modulo 8 it has 8,084,026 states and took 227 s on a lightly loaded machine,
  too close to the limit under load
- in the runs of a fault with rst_lnk_n, a FIFO of 2 and sequence numbers modulo 8.
  With FIFO 1, modulo 4 and the reset at either end, one run has 8,016,713 states
  and took 251 s, so it is split into one run for each end. ID_MAX of 3 instead of
  the split saved too little (still over 7,140,000 states)
- in the runs of a fault with rst_fab_n, sequence numbers modulo 8, and a FIFO of 2
  with rst_fab_n at the sending end. With FIFO 2 and the reset at either end the run
  has 4,908,102 states and took 187 s, too close to the limit under load. With FIFO
  2 and modulo 8 it was stopped after 156 s on one thread, with 5,360,000 states
  explored and the search still going. In the one-way runs the FIFO of the sending end
  stays empty, so its rst_fab_n clears only the ingress flit
- in every run of a fault with a reset, a second fault
- data both ways with 2 faults (21,450,107 states in 281 s to 305 s without the
  liveness property, too close to the limit) and data both ways at window 2
- the Ack timer of 32 cycles (a control flit may go whenever an Ack is owed), and
  CREDIT repeats that the partner already holds (left out to save states)
- a replay timer expiry during a replay, because the timer fires only when nothing
  in flight can still bring an Ack
- an issued replay read at an Ack that moves the replay pointer. The RTL then sends
  one more flit, which the receiver discards as a duplicate
- the error state and its clearing through cfg_enable, since the retry limit is an
  assertion
- CRC escapes (a corrupted flit always fails its CRC)

2. Pipeline model
-----------------

2.1 Contents
~~~~~~~~~~~~

``llr_pipeline.m`` advances the port by one clk_lnk edge per rule. Each register of
the Nak loop is a state variable, as listed below against the stage table of the
Cecina-LLR Specification (section 6.4).

.. list-table:: Nak-loop stages in llr_pipeline.m
   :header-rows: 1
   :widths: 10 40 50

   * - cycle
     - register
     - model variable
   * - 1
     - phy_rx input register, beat 15
     - stage1
   * - 2
     - verdict and Ack/Nak fields
     - verdict
   * - 3
     - replay pointer rewound
     - pending, pointer
   * - 4
     - bk_rd_addr
     - rd_port
   * - 5
     - bank controller address register
     - rd_bank
   * - 6
     - SRAM read
     - rd_sram
   * - 7
     - bank read-data register after the even/odd mux
     - rd_mux
   * - 8
     - bk_rd_data input register
     - rd_data
   * - 9
     - phy_tx, first replayed beat
     - tx_kind = REPLAY

A first transmission writes each beat to bk_wr in the cycle it is registered at
phy_tx, the bank controller registers it one cycle later, and the SRAM captures it
two cycles after phy_tx. Slot s sits in bank s mod 2, and each bank is single-port.
The environment may, at any edge, offer a whole fabric flit, owe an Ack (control
flit), deliver the first beat of a Nak-carrying flit whose verdict will be good or
bad, or expire the replay timer, and it chooses the replay target among the flits
sent. One run has 4 first transmissions, 2 Naks and 1 timeout.

The flit start decision follows the priority of the specification: a replay in
progress, then the hold, then a new flit, then a control flit. A replay read may
start when phy_tx is committed for 5 cycles or fewer. If the flit in flight is a
first transmission to the bank of the replay target, the read waits until that
flit's beat 15 is at phy_tx, so that its first SRAM access comes after the last
write.

A rewind (a good Nak's verdict or a timer expiry) drops no read. A replayed flit
whose first read has been issued is read to its beat 15 and sent whole, and the
new replay's first read follows its last read. Each rewind gets its own sequence
number, so that reads left from an earlier rewind are never taken for the new
replay's first beat.

No read of a flit's beat 0 is registered at the edge after a cycle in which stage
1 holds a Nak flit, whatever its verdict, or in which a good Nak's verdict
rewinds. A replay that has read nothing by cycle 1, a timer replay included, is
therefore replaced by the Nak's replay (M8 and M11, sections 4.4 and 4.6). A first
read that a Nak flit holds back without a rewind is due one cycle later, and the
model adds that cycle to the stated wait. With TIMER_NEAR_NAK = 0 the environment
does not expire the timer in a cycle in which stage 1 holds a Nak flit with a
good verdict to come. The broken-rule runs use it, so that only their own fault
can end them.

2.2 Checks and results
~~~~~~~~~~~~~~~~~~~~~~

The checks of the pipeline model are listed below.

.. list-table:: Checks of llr_pipeline.m
   :header-rows: 1
   :widths: 40 60

   * - check
     - failing condition
   * - Nak loop
     - with no flit in flight at cycle 1 (nothing read and nothing committed at
       phy_tx), the first replayed beat is later than cycle 11, or is not at
       cycle 9
   * - replay after a flit in flight
     - the first replayed beat is later than the cycle after the last committed
       beat (5 cycles more for the same bank), or later than cycle 9
   * - stored data
     - a replayed beat was read before its write reached the SRAM
   * - order
     - replayed beats or flits out of order, or the replay starts at another flit
   * - single port
     - a read and a write of one bank at one SRAM edge
   * - egress
     - a replayed beat collides with the flit in flight, or a flit starts in mid-flit
   * - progress
     - a rewound pointer is never followed by a replayed beat

The pipeline model is checked in the two runs below, from the same ``make model``
as section 1.3.

.. list-table:: Runs of llr_pipeline.m
   :header-rows: 1
   :widths: 24 40 13 10 13

   * - run
     - settings
     - states
     - time
     - result
   * - pipeline
     - rules of the specification
     - 2,120,968
     - 17 s
     - no error
   * - pipeline_timer_apart
     - TIMER_NEAR_NAK = 0
     - 2,119,500
     - 15 s
     - no error

2.3 Left out
~~~~~~~~~~~~

The pipeline model has no link partner, credits or Acks (an Ack frees nothing), no
control of the window of 32, and a Nak target is any flit already sent. The bank
controller's write priority is not modelled, and neither are the resets.
rst_lnk_n returns every register of the Nak loop to its reset value and the
sequence numbers to 0, so the trace after it is one from the start state.
rst_fab_n only withdraws an ingress offer that has not started, and the state after
that is one that the model reaches without the offer. rst_sb_n reaches the pipeline
only through the link state, which the model takes as UP throughout.

3. Reference model
------------------

``llr_ref.py`` is a library with the flit format of the specification: the header
of bytes 0 to 3, CRC0 and CRC1 (CRC-16/CCITT-FALSE), the CRC-8 of the sideband
message, the receive rules, go-back-N replay from the Ack pointer, the egress
rewrite with the CRC0 correction, and credits. The correction uses the linearity of
the CRC: the change of CRC0 equals the CRC, with a zero initial value, of the header
difference followed by 122 zero bytes. ``python3 model/llr_ref.py --self-test``
checks the items below and exits 1 if any fails.

.. list-table:: Self-test of llr_ref.py
   :header-rows: 1
   :widths: 50 50

   * - check
     - expected
   * - CRC-16/CCITT-FALSE of "123456789"
     - 0x29B1
   * - CRC-8, poly 0x07, of "123456789"
     - 0xF4
   * - CRC0 correction against full recomputation
     - equal for 2000 random headers and flits
   * - corrupted flit, sideband check
     - rejected
   * - two-ended exchange, 40 flits each way, 10% of flits corrupted and 10% of
       sideband messages damaged
     - every flit delivered once and in order, no retry-limit trip

With the initial value of the correction changed to 0xFFFF the self-test reports
2000 of 2000 corrections wrong, the exchange stalls at the retry limit, and it exits
with 1.

4. Rules that the models settled
--------------------------------

4.1 Counterexamples and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample below was found against the earlier rule, in the order of the
table, and its fix is the rule that the models now check and that the specification
must state. The switch restores the earlier rule.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 6 44 34 16

   * - id
     - failing trace
     - fix
     - switch
   * - M1
     - B, still in INIT, accepts A's first data flit. B's link-up then restarts
       expected at 0, and the replay delivers the flit twice.
     - In INIT the receiver only realigns and uses nothing from a flit.
     - INIT_PROCESSES
   * - M2
     - A flit sent before a restart reaches the partner over the PHY after the INIT
       exchange, and it is taken in the new numbering.
     - The link must deliver a sideband message sent after a flit's last beat after
       that beat (PHY not slower than the sideband).
     - SB_OVERTAKES
   * - M3
     - After rst_lnk_n an end takes the partner's INIT(armed, seen) of an earlier
       phase as its answer and goes UP with a restart that the partner never sees.
     - INIT carries a phase number and an echo of the partner's phase. seen counts
       only with the echo of the current phase, and a new phase in UP means a
       restart.
     - HANDSHAKE_OLD
   * - M4
     - The base at link-up mixes the free entries of INIT with a freed count of
       another time, and credits exceed the FIFO.
     - CREDIT carries the free entries too. After UP no data flit goes until the
       first CREDIT, and the base is set from that CREDIT.
     - CREDIT_BASE_OLD
   * - M5
     - The hold ends with the verdict, one cycle before the replay is pending. An
       owed control flit starts, and the first replayed beat comes at cycle 25.
     - A good-Nak verdict also holds new and control flits.
     - HOLD_TO_VERDICT
   * - M6
     - A CREDIT(0) sent after rst_lnk_n reaches a partner that is still UP, and its
       credits wrap.
     - CREDIT is sent only in UP.
     - CREDIT_ANY_STATE
   * - M7
     - An answer sent after a restart carries seq_lost = 0. The partner goes UP on it
       without restarting.
     - An answer carries the restart decision of the last link-up.
     - ANSWER_LOST_OLD
   * - M8
     - The timer expires at cycle 1 of a good Nak. The timer replay's first read is
       granted at cycle 2 and sent whole, and the Nak's replay leaves at cycle 24.
     - No replay read is granted in the cycle of a Nak's rewind (section 4.4).
     - READ_IN_REWIND
   * - M9
     - A comes UP alone after its rst_lnk_n and clears seq_lost. rst_sb_n of B
       discards A's last INIT, and both ends come UP again without seq_lost, A at
       sequence 0 and B with its old numbers (section 4.5).
     - An end that comes UP with a restart at sequence 0 keeps seq_lost until the
       partner's first CREDIT after that UP.
     - SEQ_LOST_AT_UP
   * - M10
     - B, in INIT after its rst_sb_n, has taken A's INIT(armed, seen) when A is
       reset by rst_lnk_n. B goes UP on the old INIT without restarting, and its
       CREDIT clears A's seq_lost (section 4.5).
     - In INIT, an INIT with seen = 0 or of another partner phase voids the
       partner's INIT taken, as it would end UP.
     - DONE_KEPT
   * - M11
     - The timer expires at cycle 0 of a good Nak. The timer replay's first read is
       granted at cycle 1 and sent whole, and the Nak's replay leaves at cycle 23.
     - No replay read is granted while stage 1 holds a Nak flit (section 4.6).
     - READ_BEFORE_VERDICT
   * - M12
     - B sends an answer during rst_sb_n of A, to an INIT of A from before it.
       A's phase restarts at the same number, so A goes UP on that answer and
       restarts at sequence 0, while B, UP, keeps its numbers (section 4.7).
     - An end drops the messages that arrive in a window after the release of
       rst_sb_n, so its first INITs carry seen = 0.
     - STALE_TAKEN

M5, M8 and M11 are in the pipeline model, all others in the protocol model. M11 was
found by a simulation of the RTL. The earlier pipeline model counted a replay
pending at cycle 1 as one already running, and so left the case out of its promise.
With every other fix in place, each switch alone still fails, in the runs of section 5, except
ANSWER_LOST_OLD. Since the fix of M9 an end holds seq_lost after a restart until
the partner's first CREDIT, so an answer that carries seq_lost carries the
decision, and M7 shows only with SEQ_LOST_AT_UP = 1 as well. M1 then shows
after rst_lnk_n, where an end in INIT takes the Ack field of a flit sent before its
reset. Its first trace, at power-up, is no longer reachable once M4 and M6 are
fixed, because no data flit leaves before the partner is UP and has sent a CREDIT.
M2 showed as too many credits, because the credit snapshot of M4 also relies on
the ordering. Since the fix of M9 it shows earlier, on one thread as well: an end
still holding seq_lost after the restart of power-up restarts again at rst_sb_n
of its partner, and a control flit that it sent before its INIT, overtaken by
that INIT, reaches the partner after the new UP with an Ack beyond the next
sequence number. Each counterexample has a directed case in the testbench plan.

4.2 INIT and CREDIT payloads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixes change the sideband payloads as follows. Bits are those of the 21-bit
payload, message bits [28:8].

.. list-table:: Sideband payloads after the fixes
   :header-rows: 1
   :widths: 20 80

   * - message
     - payload
   * - CREDIT
     - [7:0] freed count, [11:8] free entries, same cycle
   * - INIT
     - [7:0] next expected sequence number, [11:8] unused (0), [12] armed, [13] seen,
       [14] seq_lost, [15] answer, [17:16] phase, [19:18] echo of the partner's
       phase

4.3 Decisions taken in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models rest on the decisions below.

- The Ack sequence field always carries expected - 1. A Nak is used whatever the
  ack flag, while an Ack needs ack = 1.
- The replay timer runs only in UP. An INIT phase and the partner's resets are
  assumed shorter than the timeout, so the timer fires only when nothing in flight
  can still bring an Ack. A partner held in rst_lnk_n for longer than the retry
  limit times the timeout drives the port into its error state.
- The replay from the partner's expected number at a link-up without seq_lost is
  counted like a Nak's replay. The consecutive count is cleared at that link-up only
  if the replay frees a flit, and by the restart at sequence 0 after seq_lost. In
  the runs a reset without faults costs one counted replay, so the model's limit is
  the number of faults plus 1.
- rst_sb_n lasts longer than the sideband latency. The messages sent to the reset
  end before the assertion are lost, and those that it sent arrive before the
  release. The partner's messages sent during the reset arrive before the
  release, and are lost, or after it. The INIT phase counter is reset by
  rst_sb_n only, and rst_lnk_n advances it. An earlier version of the model
  emptied the sideband both ways in one step at rst_sb_n and dropped an answer
  owed to the reset end, which hid M12 (section 4.7).
- The window after rst_sb_n has no time in the model. A message is marked when
  its sender has not yet received a message that the reset end sent after its
  release, and the reset end drops marked messages. A marked message leaves the
  partner before the reset end's first INIT reaches it, at most L_sb and one
  clk_sb cycle after the release, so it arrives inside the window. A message
  sent later can also arrive inside the window and be dropped. The model
  delivers it, and its loss would cost time only.
- rst_lnk_n cuts at most the last flit on the reset end's PHY, which arrives as a
  corrupted flit, and the flits ahead of it arrive whole. Messages that the reset
  end sent before the reset stay in the sideband and are delivered, because
  rst_lnk_n leaves the sideband side of ``llr_credit`` as it is. An end in DOWN takes
  nothing from the PHY or the sideband, since its clk_sb stops, so every message
  that reaches it then is lost.
- The fabric of an end in DOWN may still read and offer flits in the model,
  although clk_fab stops during rst_lnk_n. This only adds traces.
- rst_fab_n acts in one step at its assertion. The specification discards a flit
  when any of its beats falls in the reset window, and the model, whose flits are
  atomic, discards every in-order flit that arrives between the assertion and the
  release.
- rst_fab_n also resets ``llr_regs``. The model has no registers, so it takes the
  configuration at its reset values, which rst_fab_n leaves unchanged.
- The PHY and the sideband each keep order. A sideband message never overtakes a
  flit sent before it (M2).
- A second Nak during a replay restarts it after the flits in flight. A replayed
  flit whose first read is issued is read and sent whole, and the new replay's first
  read follows its last read. INIT carries armed = 1 only with the transmitter idle,
  so that flit leaves before the partner can use the INIT.
- The 11-cycle Nak loop is promised when, at the cycle of the Nak flit's beat 15 in
  the phy_rx register, no flit is in flight, a replayed flit being in flight from
  its first read. Otherwise the replay follows the flit at phy_tx directly, or 5
  cycles after it when that flit is a first transmission to the same bank. M8 and
  M11 were cases within this condition that missed the promise, and the rules of
  sections 4.4 and 4.6 close them.

4.4 Counterexample M8 and its fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline run found the counterexample below on the earlier rules of the
specification, with which a replay read could start at the edge of a Nak's rewind.
The port is UP with the credit
base set, flit n is the oldest unacknowledged flit, the transmitter is idle and no
replay is pending. The replay timer expires in the cycle in which the phy_rx
register holds beat 15 of a good flit with nak = 1 for n (ack sequence n - 1).
Cycles are numbered as in the Cecina-LLR Specification, section 6.4, where cycle 0
has that beat at the phy_rx pins.

.. list-table:: Trace of M8
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - event
   * - 1
     - beat 15 of the Nak flit is in the phy_rx register. The timer expires with no
       Ack or Nak in this cycle, so a replay from the Ack pointer (n) starts and is
       counted in REPLAYS
   * - 2
     - the verdict is good and the Nak starts a replay from n, counted again. The
       timer's replay is pending and the transmitter is idle, so the read of flit n
       is granted in this cycle
   * - 3 to 18
     - ``bk_rd_addr`` steps through beats 0 to 15 of slot n. The Nak's rewind at
       the edge into cycle 3 does not stop them
   * - 8
     - beat 0 of flit n at ``phy_tx`` from the timer's replay, one cycle before the
       9 that the testbench checks
   * - 19
     - first read of the Nak's replay in ``bk_rd_addr``
   * - 24
     - beat 0 of the Nak's replay at ``phy_tx``, against the limit of 11

When the Nak also frees flits (ack sequence n or later), the flit sent from cycle 8
is one that the Nak has freed, and the flit that the partner asks for leaves at
cycle 24. An expiry in cycle 2 meets the Nak in one cycle and gives one replay
with the loop of 9 cycles, and an expiry in cycle 0 makes the replay pending at
cycle 1, which is M11 (section 4.6). With TIMER_NEAR_NAK = 0 the pipeline model
found no other error.

The fix holds the replay read back in the cycle of a Nak's rewind (cycle 2 above):
the framer grants no read while the retry controller rewinds, and the Nak's replay
reads flit n from cycle 3, so its beat 0 leaves at cycle 9. The model checks it
with READ_IN_REWIND = 0, and pipeline_m8_read_in_rewind restores the earlier rule
and finds the trace again. The testbench's nak run sweeps the Nak's last beat over
the timer expiry and judges every offset by the rule of section 4.3. On the RTL
before the fix it reported the replay at cycle 24 at one offset, and the planted
fault that removes the hold fails it again.

4.5 Counterexamples M9 and M10 and their fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs of rst_lnk_n at one end (A) and rst_sb_n at the other (B) found the two
traces below. With both switches at 1, which are the rules before the fix, each
run fails within 3 s, the run of the receiving end's rst_lnk_n with the trace of
M9. Each trace starts with both ends UP after one data flit has been delivered,
so that B's sequence state differs from that of a restart.

.. list-table:: Trace of M9 (protocol_m9_seq_lost_at_up_tx)
   :header-rows: 1
   :widths: 8 92

   * - step
     - event
   * - 1
     - rst_lnk_n at A. A enters INIT with seq_lost = 1 and seen = 0
   * - 2
     - B, UP, takes that INIT as a restart and sends INIT(armed, seen) with
       seq_lost = 0 and its next expected number 1
   * - 3
     - A takes it, sends INIT(armed, seen, seq_lost = 1), goes UP, restarts at
       sequence 0 and clears seq_lost
   * - 4
     - rst_sb_n at B empties the sideband before that INIT arrives. B enters INIT
       at phase 1 with seen = 0 and seq_lost = 0, with its link layer unchanged
   * - 5
     - A, UP, takes B's INIT with seen = 0 as a restart and enters INIT with
       seq_lost = 0
   * - 6
     - both ends go UP without seq_lost. A resumes from sequence 0, while B
       expects 1: "partner expects a flit never sent"

The fix keeps seq_lost at an end that comes UP with a restart, until the
partner's first CREDIT after that UP. A then enters INIT at step 5 with
seq_lost = 1, and both ends restart at sequence 0. With that fix alone the model
finds M10, in which the CREDIT comes from a partner that went UP on an INIT of an
earlier phase.

.. list-table:: Trace of M10 (protocol_m10_done_kept_rx)
   :header-rows: 1
   :widths: 8 92

   * - step
     - event
   * - 1
     - rst_sb_n at B. B enters INIT at phase 1 with seen = 0 and seq_lost = 0
   * - 2
     - A, UP, takes that INIT as a restart and sends INIT(armed, seen) with
       seq_lost = 0
   * - 3
     - B takes it, with A's phase, next expected number and seq_lost = 0, but has
       not yet sent its own INIT(armed, seen)
   * - 4
     - rst_lnk_n at A. A enters INIT at a new phase with seq_lost = 1 and
       seen = 0
   * - 5
     - B takes that INIT only for seen and echo, sends INIT(armed, seen) and goes
       UP on A's INIT of step 2, resuming without a restart. It sends a CREDIT
   * - 6
     - A takes B's INIT, goes UP with its own seq_lost and restarts at sequence 0.
       B's CREDIT then clears A's seq_lost
   * - 7
     - B, UP, takes A's INIT of the new phase as a restart. Both ends go UP again
       without seq_lost: "partner expects a flit never sent"

The fix applies in INIT the restart test of UP: once an end has taken a partner
INIT of the current phase with armed = 1 and seen = 1, an INIT with seen = 0 or of
another partner phase voids it. In the trace above B then waits at step 5 for A's
INIT of the new phase, which carries seq_lost = 1. With both fixes the two runs
pass, and each switch alone fails them (section 5).

The runs of rst_lnk_n and rst_sb_n at one end in any order find M9 with
SEQ_LOST_AT_UP = 1 with both resets at A. After A's rst_lnk_n, B goes back to
INIT on A's INIT of the new phase and sends INIT(armed, seen) with seq_lost = 0
and its next expected number 1. A takes it, goes UP with a restart at sequence 0
and clears seq_lost, before it has sent the INIT that completes B's handshake.
rst_sb_n at A then restarts A's phase while its link layer stays at sequence 0,
and both ends come UP without seq_lost: "partner expects a flit never sent".
With the fix A's INITs after rst_sb_n carry seq_lost = 1, and both ends restart
together, as the Cecina-LLR Integration Notes (section 7) require of rst_sb_n
while the link comes UP again after rst_lnk_n.

4.6 Counterexample M11 and its fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An RTL simulation at the pins found the trace below with the fix of M8 in place.
The start is that of M8, but the replay timer expires one cycle earlier, in the
cycle in which beat 15 of the Nak flit is at the phy_rx pins.

.. list-table:: Trace of M11
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - event
   * - 0
     - beat 15 of the Nak flit at the phy_rx pins. The timer expires with no Ack or
       Nak in this cycle, so a replay from n starts and is counted in REPLAYS
   * - 1
     - beat 15 is in the phy_rx register. The timer's replay is pending and the
       transmitter is idle, so the read of flit n is granted in this cycle
   * - 2 to 17
     - ``bk_rd_addr`` steps through beats 0 to 15 of slot n. The verdict in cycle
       2 is good, and the Nak's rewind at the edge into cycle 3 does not stop them.
       The Nak's replay is counted again
   * - 7
     - beat 0 of flit n at ``phy_tx`` from the timer's replay
   * - 18
     - first read of the Nak's replay in ``bk_rd_addr``
   * - 23
     - beat 0 of the Nak's replay at ``phy_tx``, against the limit of 11

The earlier promise of section 4.3 took a replay pending at cycle 1 as one already
running, so the pipeline model judged this trace outside it. The read in cycle 1
is granted before the verdict is known, and the promise now counts a replayed flit
as in flight only from its first read. The fix holds every replay read back in
the cycle in which the phy_rx register holds the last beat of a flit with the nak
flag set, whatever its verdict (``nak_verdict_due`` in the RTL). The Nak's rewind
then replaces the timer's replay, its first read is registered at cycle 4 and its
beat 0 leaves at cycle 9, and REPLAYS counts the two replays once. A bad verdict
delays the held read by one cycle. The model checks the rule with
READ_BEFORE_VERDICT = 0, and pipeline_m11_read_before_verdict restores the earlier
rule under the present promise and finds the trace again.

4.7 Counterexample M12 and its fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier model emptied the sideband both ways in one step at rst_sb_n, and
with it the protocol_sb_reset run passed. SB_RESET_DROPS_ALL = 1 restores that
model, and the run then passes on the earlier rule with 2,965,058 states, as
before. Split into an assertion and a release,
with the partner's messages sent in between delivered after the release, the
same run fails on the earlier rule in 40,929 states on one thread. A is the end
whose fabric sends.

.. list-table:: Trace of M12 (protocol_m12_stale_taken)
   :header-rows: 1
   :widths: 8 92

   * - step
     - event
   * - 1
     - power-up. Both ends go UP at phase 1 with the decision set and restart at
       sequence 0. A's second INIT(armed, seen) of that phase is still on the
       sideband
   * - 2
     - B's CREDIT clears A's seq_lost. A sends data flit 0 and B takes it, so B
       expects 1
   * - 3
     - A's second INIT(armed, seen) reaches B, UP, with the phase of the last UP
       and ack = 0, so B owes an answer
   * - 4
     - rst_sb_n at A. B sends the answer (seq_lost = 1, the decision of its UP,
       echo 1) and then a control flit with Ack 0
   * - 5
     - A leaves reset at phase 1 again. The answer echoes phase 1, so A takes it,
       sends INIT(armed, seen) with seq_lost = 0 and goes UP with the decision
       set. It restarts at sequence 0
   * - 6
     - B's Ack 0 reaches A, whose next sequence is 0: "Ack beyond the next
       sequence number". B takes A's INIT as one of the phase of its UP and only
       answers, so it would discard A's new flit 0 as a duplicate and
       acknowledge it

The trace of the design review has the same cause. There B goes UP, with a
resume, on A's INIT(armed, seen) that reaches it while A is in rst_lnk_n and
rst_sb_n, and A restarts at sequence 0 on B's INIT(armed, seen) of that
handshake. The runs with one rst_lnk_n and two rst_sb_n at one end contain it.
With STALE_TAKEN = 1 they fail first on the shorter trace with an answer. A
scratch copy of the model that drops only answers in the window failed on
protocol_sb_link_reset_one_end_tx with the trace of the review ("partner
expects a flit never sent", 1,500,038 states on one thread), so the window must
cover every message.

The fix drops every message that arrives in the 24 clk_sb cycles after the
release of rst_sb_n (Cecina-LLR Specification, sections 8.3 and 8.4). A then
takes nothing before the partner's replies to its new INITs, its INITs carry
seen = 0, and B restarts at step 6. Both ends then take the decision from INITs
of the new phase.

A test of seq_lost was considered instead. In UP, an INIT with ack = 0 and
seq_lost = 1 restarts an end whose last UP resumed. In INIT it voids a
handshake taken without seq_lost, and in both cases the end sets its own
seq_lost. SEQ_LOST_TEST = 1 adds this test. It does not fire in M12, where A's
INIT carries seq_lost = 0, because A's decision came from B's answer, and
where B's last UP restarted. protocol_m12_seq_lost_test fails with it. With the
window in place the model needs no such test.

Every run with OVERLAP finds M12 again with STALE_TAKEN = 1, in a trace with all
of its resets asserted at one step. On one thread, the run of rst_sb_n at both
ends finds the trace in which B sends the answer and the control flit with Ack 0
during A's rst_sb_n, and rst_sb_n is then asserted at B too. A is released
first, takes the answer while B is still in reset, goes UP, restarts at sequence
0 and then receives the Ack 0 that B sent before its reset. A reset of the
partner therefore does not void a message that the partner sent before it, and
the window is needed at each end also when both ends are reset at once. In the
run of rst_lnk_n before rst_sb_n at A, A takes the answer after both releases,
and in the run of rst_lnk_n at B, B's rst_lnk_n and rst_sb_n both follow its
answer.

5. Deliberately broken rules
----------------------------

``run_models.sh`` also runs the models with rules broken on purpose, and with each
earlier rule of section 4.1, and passes only if every one of them is caught. The
pipeline runs of this kind use TIMER_NEAR_NAK = 0, except the runs of M8 and M11. The
runs and their results in the ``make model`` of section 1.3 are listed below. With
2 threads the first error found can differ from run to run, so a broken rule may
be caught by another check than in an earlier run. protocol_m4_credit_base may
stop at the retry limit, when the margin of 1 is reached before the credit
overrun. With RETRY_MARGIN = 2 it ended with credits above the FIFO size
(52,661 states).

Each run of a fault with rst_lnk_n or rst_fab_n has a broken-rule run on its own
settings, with one of the switches below. Each run of rst_lnk_n and rst_sb_n at
one end or of rst_sb_n at both ends has one with the earlier rule of M9 or M12
(sections 4.5 and 4.7).

.. list-table:: Switches of the broken reset rules
   :header-rows: 1
   :widths: 30 70

   * - switch
     - broken rule
   * - LINK_RESET_SEQ_KEPT
     - rst_lnk_n leaves seq_lost at 0, so the link-up after it resumes from the
       partner's expected number instead of restarting at sequence 0
   * - FAB_CLEAR_UNCOUNTED
     - the FIFO entries that rst_fab_n clears are not added to the freed count, so
       their credits never return
   * - FAB_RESET_REFUSES
     - an in-order flit that arrives while the fabric side is in reset is refused
       like an overrun instead of acknowledged and discarded

FAB_CLEAR_UNCOUNTED is caught only by the liveness property. rumur then reports the
property as violated, with a trace to a state from which no quiet UP state can be
reached, and ``run_models.sh`` counts it like an error trace. With FIFO 2 the same
switch had 4,800,000 states, and its liveness search had nearly stopped with about
2,400,000 states unproven when the run was ended after 255 s. The FIFO 2 run is
therefore shown failing with FAB_RESET_REFUSES.

Every switch was also tried once on the settings of the six runs with OVERLAP,
on one thread and outside ``run_models.sh``, with the results below.
SEQ_LOST_AT_UP, DONE_KEPT and ANSWER_LOST_OLD (alone and with SEQ_LOST_AT_UP)
fail none of them. M7, M9 and M10 need a reset while the link comes UP again
after rst_lnk_n, and with OVERLAP no reset is asserted after the release of
rst_lnk_n. The runs of the two resets at one end in any order contain that case.

.. list-table:: Switches on the settings of the runs with OVERLAP
   :header-rows: 1
   :widths: 30 70

   * - switch
     - runs that fail with it
   * - STALE_TAKEN, CREDIT_BASE_OLD, SB_OVERTAKES
     - all six
   * - INIT_PROCESSES, LINK_RESET_SEQ_KEPT
     - the four with rst_lnk_n
   * - HANDSHAKE_OLD
     - protocol_link_sb_reset_overlap_tx and _rx
   * - CREDIT_ANY_STATE
     - all but protocol_link_sb_reset_both_ends_tx and _rx
   * - RETRY_MARGIN = 0
     - protocol_sb_reset_both_ends and protocol_sb_reset_both_ends_two_way
   * - STORED_HEADER
     - protocol_sb_reset_both_ends_two_way
   * - SEQ_LOST_AT_UP, DONE_KEPT, ANSWER_LOST_OLD
     - none

.. list-table:: Broken-rule runs
   :header-rows: 1
   :widths: 26 34 22 10 8

   * - run
     - broken rule
     - caught as
     - states
     - time
   * - protocol_stored_header
     - replayed flits carry their stored Ack fields (STORED_HEADER = 1), settings
       of protocol_two_way
     - retry limit exceeded with finite errors
     - 353,924
     - 3 s
   * - protocol_no_margin
     - retry margin 0 (RETRY_MARGIN = 0), one rst_sb_n
     - retry limit exceeded with finite errors
     - 81,383
     - 1 s
   * - protocol_link_reset_seq_kept_tx
     - seq_lost kept at 0 (LINK_RESET_SEQ_KEPT = 1), settings of
       protocol_fault_link_reset_tx
     - partner expects a flit never sent
     - 39,145
     - 0 s
   * - protocol_link_reset_seq_kept_rx
     - seq_lost kept at 0 (LINK_RESET_SEQ_KEPT = 1), settings of
       protocol_fault_link_reset_rx
     - partner expects a flit never sent
     - 138,408
     - 1 s
   * - protocol_fab_reset_uncounted
     - cleared entries not freed (FAB_CLEAR_UNCOUNTED = 1), settings of
       protocol_fault_fab_reset
     - liveness property "the link can always drain to a quiet UP state"
       violated
     - 1,885,960
     - 59 s
   * - protocol_fab_reset_refuses_fifo2
     - flits refused in reset (FAB_RESET_REFUSES = 1), settings of
       protocol_fault_fab_reset_fifo2
     - retry limit exceeded with finite errors
     - 2,873
     - 0 s
   * - protocol_m1_init_processes
     - M1, one rst_lnk_n
     - Ack beyond the next sequence number
     - 11,947
     - 0 s
   * - protocol_m2_sb_overtakes
     - M2, one rst_sb_n
     - Ack beyond the next sequence number
     - 76,655
     - 1 s
   * - protocol_m3_handshake
     - M3, one rst_lnk_n
     - Ack beyond the next sequence number
     - 111,141
     - 2 s
   * - protocol_m4_credit_base
     - M4, one rst_sb_n
     - invariant "credits never exceed the FIFO" failed
     - 93,726
     - 1 s
   * - protocol_m6_credit_in_init
     - M6, one rst_lnk_n
     - invariant "credits never exceed the FIFO" failed
     - 360,943
     - 3 s
   * - protocol_m7_answer_lost
     - M7 with SEQ_LOST_AT_UP = 1, one rst_lnk_n
     - partner expects a flit never sent
     - 590,931
     - 6 s
   * - protocol_m9_seq_lost_at_up_tx
     - M9, settings of protocol_link_sb_reset_tx
     - partner expects a flit never sent
     - 57,228
     - 1 s
   * - protocol_m9_seq_lost_at_up_rx
     - M9, settings of protocol_link_sb_reset_rx
     - partner expects a flit never sent
     - 457,884
     - 4 s
   * - protocol_m10_done_kept_tx
     - M10, settings of protocol_link_sb_reset_tx
     - partner expects a flit never sent
     - 1,220,305
     - 9 s
   * - protocol_m10_done_kept_rx
     - M10, settings of protocol_link_sb_reset_rx
     - partner expects a flit never sent
     - 1,192,323
     - 10 s
   * - protocol_m12_stale_taken
     - M12 (STALE_TAKEN = 1), one rst_sb_n
     - Ack beyond the next sequence number
     - 39,272
     - 1 s
   * - protocol_m12_stale_taken_tx
     - M12, settings of protocol_sb_link_reset_one_end_tx
     - Ack beyond the next sequence number
     - 36,098
     - 0 s
   * - protocol_m12_stale_taken_rx
     - M12, settings of protocol_sb_link_reset_one_end_rx
     - credit overrun: FIFO full
     - 57,553
     - 0 s
   * - protocol_m12_seq_lost_test
     - M12 with the seq_lost test instead of the window (SEQ_LOST_TEST = 1),
       settings of protocol_sb_link_reset_one_end_tx
     - partner expects a flit never sent
     - 82,335
     - 0 s
   * - protocol_m9_seq_lost_at_up_same_end_tx
     - M9, settings of protocol_link_sb_reset_same_end_tx
     - partner expects a flit never sent
     - 665,890
     - 5 s
   * - protocol_m9_seq_lost_at_up_same_end_rx
     - M9, settings of protocol_link_sb_reset_same_end_rx
     - fabric receives a duplicate
     - 196,566
     - 1 s
   * - protocol_m12_stale_taken_overlap_tx
     - M12, settings of protocol_link_sb_reset_overlap_tx
     - Ack beyond the next sequence number
     - 101,717
     - 1 s
   * - protocol_m12_stale_taken_overlap_rx
     - M12, settings of protocol_link_sb_reset_overlap_rx
     - fabric receives a duplicate
     - 117,134
     - 1 s
   * - protocol_m12_stale_taken_both_ends
     - M12, settings of protocol_sb_reset_both_ends
     - Ack beyond the next sequence number
     - 48,569
     - 1 s
   * - protocol_m12_stale_taken_both_ends_two_way
     - M12, settings of
       protocol_sb_reset_both_ends_two_way
     - Ack beyond the next sequence number
     - 70,456
     - 1 s
   * - protocol_m12_stale_taken_link_both_ends_tx
     - M12, settings of
       protocol_link_sb_reset_both_ends_tx
     - Ack beyond the next sequence number
     - 183,571
     - 2 s
   * - protocol_m12_stale_taken_link_both_ends_rx
     - M12, settings of
       protocol_link_sb_reset_both_ends_rx
     - Ack beyond the next sequence number
     - 140,184
     - 1 s
   * - pipeline_no_hold
     - no verdict-window hold (NO_HOLD = 1)
     - Nak loop over its limit
     - 23,704
     - 0 s
   * - pipeline_no_bank_wait
     - a replay of the bank being written starts early (NO_BANK_WAIT = 1)
     - read and write of one bank in one cycle
     - 8,541
     - 0 s
   * - pipeline_m5_hold
     - M5
     - Nak loop over its limit
     - 110,866
     - 0 s
   * - pipeline_m8_read_in_rewind
     - M8 (READ_IN_REWIND = 1)
     - Nak loop over its limit
     - 258,182
     - 2 s
   * - pipeline_m11_read_before_verdict
     - M11 (READ_BEFORE_VERDICT = 1)
     - Nak loop over its limit
     - 1,276
     - 0 s
