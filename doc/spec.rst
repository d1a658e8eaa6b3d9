========================
Cecina-LLR Specification
========================

1. Overview
===========

Cecina-LLR is the link-layer retry unit of a chiplet I/O die. It serves eight
die-to-die ports of x16 lanes at 8 GT/s and is built in ASAP7 with a master
clock of 1.125 GHz. Each port takes 256-byte flits from the on-die fabric,
adds a sequence number, an Ack field and two CRC-16s, keeps a copy of each
data flit in a retry buffer and sends the flit to the PHY as sixteen 128-bit
beats. On receive the port checks both CRCs, acts on the Ack or Nak that the
flit carries and hands good flits to the fabric through an elastic FIFO. A
Nak starts a go-back-N replay from the retry buffer. Credits and link
management travel on a 32-bit sideband. Each port sustains one flit per 16
clk_lnk cycles in each direction.

The block has two levels. The partition ``llr_port`` holds one port and is
hardened once and placed eight times. The top ``cecina_llr`` holds the
sixteen retry-buffer SRAMs (two banks per port), the bank controllers, the
clock generator, the reset synchronizers and the AHB-Lite register port.
The names below are used by the constraints and the sign-off configuration
and must be kept.

============================  ==============================================
Item                          Name
============================  ==============================================
Top module                    ``cecina_llr``
Partition module              ``llr_port``
Partition instances           ``u_port0`` to ``u_port7``, written out one by one
Modes                         ``func``, ``shift``
Sizing parameter              ``RX_FIFO_FLITS`` of ``llr_port``, 4 (legal 4 to 7)
============================  ==============================================

``RX_FIFO_FLITS`` is never overridden at the instances. Its value of 4 is
set in the partition's own source and was chosen from the first synthesis
(section 11.1). The ports of both levels are given in the Cecina-LLR
Interface Specification.

1.1 Units
---------

The partition contains the units below. The cell counts are those of the
first synthesis (run S1), made with five FIFO entries.

====================  ========  ==========================================  ========
Unit                  Clocks    Function                                    Cells
====================  ========  ==========================================  ========
``llr_tx_ingress``    fab, lnk  ten-word flit buffer, 2:1 narrowing         4,182
``llr_tx_framer``     lnk       start decision, header, CRC-16 per half     1,522
``llr_retry_ctrl``    lnk       pointers, replay, timer, bank requests      643
``llr_tx_egress``     lnk       first or replayed beat to the PHY           1,039
``llr_rx_check``      lnk       CRC and sequence check, Ack/Nak use         1,265
``llr_rx_fifo``       lnk, fab  2:1 widening, ``RX_FIFO_FLITS`` entries     16,827
``llr_credit``        sb, lnk   sideband, credits, link initialization      729
====================  ========  ==========================================  ========

A FIFO entry costs about 2,900 cells (run S2), and the partition holds
23,309 cells at the chosen depth of four entries.

The top contains the units below. Its synthesis with the partitions as
black boxes gave 9,085 cells including the sixteen SRAMs (run S1). The
figures marked as estimates were not reported separately.

======================  ======  =======================================  ==============
Unit                    Clock   Function                                 Cells
======================  ======  =======================================  ==============
``llr_sram_256x128``    lnk     wrapper of ``fakeram_256x128``, 16 used  macro
``llr_bank_ctrl``       lnk     one per port, SRAM request registers     8 x about 980
``llr_clk_gen``         lnk     root mux, phase counter, clock gates     150 (est.)
``llr_regs``            fab     AHB-Lite slave, enables, counters, irq   1,139
reset synchronizers     each    ``llr_rst_sync`` and ``llr_sync``        50 (est.)
======================  ======  =======================================  ==============

Clock gates, clock muxes, synchronizers and SRAMs are reached only through
the wrappers ``llr_cg``, ``llr_ckmux``, ``llr_sync``, ``llr_rst_sync`` and
``llr_sram_256x128``. All other cells are inferred from the RTL.

2. Clocks and Modes
===================

2.1 Clocks
----------

The block runs from one master clock. The divided clocks are gated copies of
it, so all three share one insertion delay by construction.

=================  ===========  =================  ==============================
Clock              Period       Source             Waveform
=================  ===========  =================  ==============================
``clk_lnk``        888.889 ps   die PLL            every edge
``clk_fab``        1,777.8 ps   ICG on clk_lnk     ``-edges {1 2 5}``
``clk_sb``         3,555.6 ps   ICG on clk_lnk     ``-edges {1 2 9}``
``clk_fab_out``    1,777.8 ps   ICG on clk_lnk     as clk_fab, on its output port
``clk_sb_out``     3,555.6 ps   ICG on clk_lnk     as clk_sb, on its output port
``clk_scan``       10 ns        scan tester        ``shift`` mode only
=================  ===========  =================  ==============================

A two-bit phase counter ``phase`` counts on clk_lnk. The fab gates are
enabled when ``phase[0] == 0`` and the sb gates when ``phase == 2'd0``.
Every divided clock therefore rises on a clk_lnk rising edge and is high for
half a clk_lnk period, which gives duties of 25% and 12.5%. Each ICG of a
divided clock takes its clock input from the same clk_lnk branch as the
clk_lnk ICG beside it. Divided clocks are declared as generated clocks on
the ICG outputs, and their names start with ``clk_fab`` or ``clk_sb``.

While the top's synchronous lnk reset is asserted the phase counter is held
at 0 and both enables are 0, so clk_fab and clk_sb stay low. After the
release the first rising edges of clk_fab and clk_sb fall on the same
clk_lnk edge. From then on clk_fab rises on every second and clk_sb on every
fourth clk_lnk edge. The testbench checks this start after every
``rst_lnk_n``.

2.2 Modes
---------

In ``func`` the root mux ``llr_ckmux`` passes clk_lnk and the gates divide.
In ``shift`` ``scan_mode`` is 1, the root mux passes clk_scan, and all ICGs
are forced on through their test enables, so all registers of the block shift
on clk_scan. ``scan_mode`` and ``scan_en`` are static within each mode.

2.3 Crossings
-------------

All paths between clk_lnk, clk_fab and clk_sb are timed as a synchronous
path. No synchronizer, false path or clock group is placed between them. A
launch on clk_lnk captured on clk_fab gets one clk_lnk period in the worst
phase. Any signal that goes from a faster clock to a slower one is held for
a whole period of the slower clock, or until an edge of the slower clock
has taken it, because a one-cycle clk_lnk pulse falls between two clk_fab
edges half of the time.

3. Flit Format
==============

3.1 Bytes, Beats and Words
--------------------------

A flit is 256 bytes, sent as 16 beats of 128 bits with beat 0 first. Byte k
sits in beat k/16 at bits [8·(k mod 16)+7 : 8·(k mod 16)]. Half 0 is beats
0 to 7 (bytes 0 to 127) and half 1 is beats 8 to 15 (bytes 128 to 255).
On the fabric a flit is eight words of 256 bits. Word w carries beat 2w in
bits [127:0] and beat 2w+1 in bits [255:128].

3.2 Header
----------

Bytes 0 to 3 (beat 0, bits [31:0]) are the link header. The transmitter
writes them over whatever the fabric supplied.

======  =======================================================================
Byte    Content
======  =======================================================================
0       ``{4'b0, nak, ack, type[1:0]}``, type 2'b01 data, 2'b10 control, others invalid
1       sequence number, 0 in a control flit
2       ack sequence, the last good sequence number received
3       0
======  =======================================================================

3.3 CRC
-------

Each half carries its own CRC-16, so the receiver can check half 0 while
half 1 is still arriving. Both use the parameters below.

=====================  =========================================================
Parameter              Value
=====================  =========================================================
Algorithm              CRC-16/CCITT-FALSE
Polynomial             0x1021
Initial value          0xFFFF
Reflection             none, bytes are fed MSB first, lowest byte number first
Final XOR              none
CRC0                   over bytes 0 to 125, high byte in 126, low byte in 127
CRC1                   over bytes 128 to 253, high byte in 254, low byte in 255
=====================  =========================================================

CRC0 sits in beat 7 at bits [119:112] (high) and [127:120] (low), and CRC1
at the same bits of beat 15. Three values computed with these rules serve as
checks for the testbench and the reference model.

======================================================================  ========
Flit half                                                               CRC
======================================================================  ========
half 1 of any control flit (126 zero bytes)                             0x7ED1
half 0 of a control flit, header bytes 0x06, 0x00, 0x05, 0x00           0xE626
half 0 of a control flit, header bytes 0x0E, 0x00, 0x05, 0x00 (Nak)     0xC594
======================================================================  ========

3.4 Control Flits
-----------------

A control flit carries only the header. Its payload bytes 4 to 125 and 128
to 253 are zero, and it takes no sequence number, no credit and no retry
slot. The receiver hands each good data flit to the fabric as received,
all 256 bytes with the header and CRC bytes included. Control flits never
reach the fabric.

4. Transmit
===========

4.1 Ingress
-----------

The ingress collects a whole flit of eight words before the framer may
start it. It holds ten words: eight word slots on the link side and two
capture registers on the fabric side. A word is captured at the clk_fab
edge at which it moves and is written to its slot at the next clk_fab
edge, once the slot is free. The flit is offered to the framer when its
eighth word is in its slot, two clk_lnk cycles after that word was
captured. The offer waits for the slot write on purpose, because by then
``rst_fab_n`` has reached the ingress logic, so a word taken as
``rst_fab_n`` is asserted never completes a flit. A slot is freed when the
framer takes its even beat, so the words of the next flit fill the slots
behind the framer and back-to-back flits leave at one flit per 16 clk_lnk
cycles.

``fab_tx_ready`` is a clk_fab register. It is high while the ingress has
room for one more word out of its ten, on the condition that the framer
starts a complete flit in the cycle it is offered. The second capture
register holds word 1 of the next flit while the head flit waits for that
start, so ``fab_tx_ready`` stays high through back-to-back flits. It falls
between the words of a flit only while the link layer holds the complete
flit ahead of it (no credit, 32 flits unacknowledged, a replay, a Nak
verdict hold, link not UP or the error state), and rises again when the
framer starts that flit. Holding it for all eight words at the full rate
would need storage for two whole flits, about 2,700 cells more, and a pause
is harmless because no flit is sent before it is whole. A fabric that drops
``fab_tx_valid`` within a flit delays only that flit, and Acks, Naks and
replays go on. While ``cfg_enable`` is 0, ``fab_tx_ready`` is not raised
for word 0 of a new flit. ``rst_fab_n`` discards every flit in the ingress,
complete or not, except one that the framer has already started, which is
sent whole. No flit starts while the fabric side is in reset.

4.2 Flit Start Order
--------------------

The framer decides what to send next between flits, after beat 15 or while
idle. The first rule that applies wins.

1. The link is not UP or the port is in its error state: idle, with
   ``phy_tx_valid`` low. After UP and before the credit base is set (section
   8.5), only rule 5 may start a flit.
2. A replay is pending: the next replayed flit, except in the cycle before
   the verdict of a flit with its nak flag set and in the cycle of a Nak's
   rewind (section 6.4).
3. Nak-verdict hold: from an arriving beat 0 with its nak flag to the cycle
   after that flit's verdict: idle.
4. A new data flit, when the ingress holds a whole flit, a credit is
   available and fewer than 32 flits are unacknowledged.
5. A control flit, when a Nak is owed or the age of an owed Ack has reached
   32 cycles (section 4.3).
6. Idle.

Rule 3 keeps the Nak loop at its fixed latency. Without it a fabric flit or
an owed Ack could start in the 16 cycles before a Nak's verdict and push the
first replayed beat 16 cycles later. The hold lasts one cycle past the
verdict because the replay of a good Nak is pending only from the cycle
after its verdict (stage 3 of section 6.4).

A flit is sent as 16 consecutive beats with ``phy_tx_valid`` high for 16
cycles. Nothing interrupts it except ``rst_lnk_n``.

4.3 Header Fields and Ack Coalescing
------------------------------------

Every transmitted flit (first transmission, replay or control flit) carries
the current ack sequence in byte 2, which is always the expected sequence
number less one (255 after a restart at sequence 0). Its ack flag is 1 once
a data flit has been accepted in order since the sequence numbers last
restarted (section 8.4), and 0 before that. Its nak flag is 1 when a Nak is owed, and sending
the flit clears the owed Nak. An
Ack becomes owed when a data flit is accepted or acknowledged, and any
transmitted flit pays it.

Cycles are numbered as in section 6.4, with the last beat of the received
flit on ``phy_rx`` in cycle 0 and its verdict in cycle 2. An Ack or Nak
becomes owed in cycle 4, two cycles after the verdict, so a flit whose
header is taken before then carries the state from before. The Ack age
counter starts when an Ack becomes owed and clears when a flit starts. At
an age of 32 cycles a control flit is started if no data flit is ready.
A quiet port therefore registers the control flit's start in cycle 37 and
puts its beat 0 on ``phy_tx`` in cycle 39, or after the flit in flight.

4.4 Retry Buffer
----------------

A data flit with sequence number n is stored in slot s = n mod 32. Slot s
lives in bank s mod 2 of its port at words 16·(s div 2) to 16·(s div 2)+15.
Consecutive flits therefore alternate between the two banks, and a replay
read of one bank can proceed while the other is written. The partition
addresses the bank controller with ``{slot[4:0], beat[3:0]}`` (9 bits).
The controller steers by address bit 4 (slot bit 0) and passes
``{addr[8:5], addr[3:0]}`` to the chosen SRAM.

Each beat of a first transmission is written with ``bk_wr_en`` at the same
edge at which it is registered at ``phy_tx``. The bank controller registers
the request at the SRAM pins one edge later, and the SRAM writes at the edge
after that. A write therefore reaches the SRAM two cycles after its beat
leaves the phy_tx pins. Flits are stored as sent, with their original header
and CRCs. Replays and control flits are not written.

4.5 Replay Read and Egress Rewrite
----------------------------------

A replay read follows the timing below, counted from the edge e at which
the partition registers ``bk_rd_en`` and ``bk_rd_addr``.

=====  ==================================================================
Edge   Step
=====  ==================================================================
e      partition registers ``bk_rd_en``, ``bk_rd_addr``
e+1    bank controller registers the request at the SRAM pins
e+2    SRAM reads
e+3    bank controller registers the read data after the even/odd mux
e+4    partition captures ``bk_rd_data``
e+5    egress registers the beat at ``phy_tx``
=====  ==================================================================

The egress rewrites each replayed flit on its way out. Bytes 0 and 2 of
beat 0 get the current nak, ack and ack sequence. CRC0 in beat 7 is
corrected by the CRC of the header difference. Because the CRC is linear,
CRC0(new) = CRC0(stored) XOR C(d), where d is the 126-byte difference
between the new and the stored half 0 (nonzero only in bytes 0 and 2) and C
is the CRC with initial value 0 and the same polynomial. C(d) is an XOR
network of the changed header bits, computed during beats 1 to 6, so
the rewrite adds no cycle. CRC1 is unchanged.

The partition never issues a read and a write to the same bank for the same
cycle (section 6.5). Should the bank controller ever see both, the write
goes ahead and the read is dropped. A bench assertion checks that this never
happens.

5. Receive
==========

5.1 Beat Counter and Realignment
--------------------------------

A beat counter counts ``phy_rx_valid`` beats from 0 to 15. Flits may follow
each other with no gap. If ``phy_rx_valid`` drops while the count is not 0,
the partial flit is treated as a bad flit (discarded, counted as a receive
error, Nak owed under the rule of section 5.3) and the count returns to 0.
Because a transmitter never cuts a flit except by ``rst_lnk_n``, a drop in
mid-flit means that the partner was reset, and the counter realigns on the
next beat 0.

The receiver uses flits only while the link is UP. In INIT it is armed once
it has seen ``phy_rx_valid`` low for at least one cycle. An armed receiver
counts beats, checks CRCs and realigns, but it uses nothing from a flit. It
writes no FIFO entry, does not advance the expected sequence number, owes no
Ack or Nak and ignores the header's Ack and Nak fields. A flit that fails
its CRC check or is cut is still counted in ``CRC_ERRORS``, which tells of
the link's condition and changes no protocol state.
Data flits that arrive during INIT are replayed by the partner after UP.
Before it is armed the receiver ignores ``phy_rx`` altogether.

5.2 Verdict
-----------

The verdict is registered one cycle after beat 15 is registered, which is
stage 2 of the Nak loop. A flit is good when both CRCs match and its type is
valid.

5.3 Sequence Cases
------------------

A good data flit is handled by its sequence number n against the expected
number x, with the distance e = (n − x) mod 256.

===================================  ==================================================
Case                                 Action
===================================  ==================================================
e = 0, entry free, fabric running    write the FIFO entry, x = x + 1, Ack owed
e = 0, fabric side in reset          Ack owed, discard, x = x + 1, freed count + 1
e = 0, no entry free (overrun)       discard, receive error, no Ack
128 ≤ e ≤ 255 (behind, duplicate)    discard, Ack owed
1 ≤ e ≤ 127 (ahead)                  discard, Nak owed
bad flit (CRC or type)               discard, receive error, Nak owed
===================================  ==================================================

Whether an entry is free is judged at beat 0 and held for the flit, so a
flit that found no entry is refused even if one frees before its verdict.
Only one Nak is owed per error. A Nak is armed again only after a good
in-order flit has been accepted, so a burst of bad or ahead flits after one
error owes a single Nak. A good control flit owes nothing.

5.4 Use of Ack and Nak
----------------------

The Ack and Nak fields of a flit are used only after its verdict is good,
also when the flit is a good data flit discarded for its sequence number. A
header with ack = 0 and nak = 0 carries nothing. A header with nak = 1 is a
Nak for its ack sequence A, whatever its ack flag.

Let P be the ack pointer (the oldest unacknowledged sequence number), S the
next sequence number to be sent, u = (S − P) mod 256 the number of
unacknowledged flits (at most 32) and d = (A + 1 − P) mod 256.

================  =============================================================
Range of d        Action
================  =============================================================
d ≤ u             Ack: free d flits. Nak: free d flits, then replay from A + 1
u < d < 128       ignored, counted as a receive error
d ≥ 128           ignored (behind the ack pointer)
================  =============================================================

A Nak with d = u frees all flits and starts no replay, since nothing is
left to send again.

6. Retry
========

6.1 Go-Back-N Replay
--------------------

A replay resends the unacknowledged flits from its start point in sequence
order, beginning after the flit in flight ends. New data flits wait until
the replay has sent the newest flit. A second Nak during a replay frees its
flits and restarts the replay from its own A + 1 after the flit in flight.
A replayed flit counts as in flight from the cycle in which its first read
is issued, up to five cycles before its beat 0 reaches ``phy_tx``, and is
then sent whole.
An Ack that arrives during a replay frees flits but does not stop it. The
receiver discards replayed flits that it already holds as duplicates, so
whether a flit freed during the replay is still sent is left to the
implementation.

6.2 Replay Timer and Retry Limit
--------------------------------

The replay timer counts clk_lnk cycles while flits are unacknowledged, only
in UP once the credit base is set (section 8.5) and never in the error
state. It restarts on each Ack or Nak that frees a flit and at each replay
start.
When it has counted ``cfg_replay_timeout`` cycles (reset value 1024) since
its last restart, a replay starts from the oldest unacknowledged flit within
the next two cycles. An expiry during a replay acts as a
second Nak. The timeout must be longer than a full replay of 32 flits (512
cycles) plus the Ack round trip, or a long replay can time out on itself,
and the reset value meets this.

A count of consecutive replays increments at each replay start and clears
when an Ack or Nak frees at least one flit. A Nak that frees flits and
starts a replay therefore leaves the count at 1. The replay that would make
the count exceed ``cfg_retry_limit`` (reset value 7) is not started. The
port enters its error state instead, so a limit of 7 allows 7 consecutive
replays. Each replay started increments ``sts_replays``. A timer replay
whose first flit has not been read when a Nak's rewind replaces it counts
no replay of its own, so ``sts_replays`` and the consecutive count advance
once for the two. A Nak that frees a flit still leaves the consecutive
count at 1.

The replay from the partner's next expected number at a link-up without
seq_lost (section 8.4) is started like a Nak's replay. It frees the flits
before that number, increments the consecutive count and ``sts_replays``,
and can reach the limit. Data flits that the partner discards in INIT
(section 5.1) cost one timer replay besides the replays of a fault, so
``cfg_retry_limit`` must be 2 or more.

6.3 Error State
---------------

The error state is a flag beside the link state. While it is set
``sts_error`` is 1 and the transmitter is idle, whatever the link state.
The receiver, the FIFO, the sideband and link initialization go on, and
credits keep returning. A port leaves the error state when ``cfg_enable``
is 0. It then goes to DOWN
and restarts link initialization with seq_lost = 1, so both ends discard
their unacknowledged flits at the next UP. The error state does not clear
by itself, and it is left only through ``cfg_enable`` or ``rst_lnk_n``.

6.4 Nak Loop
------------

The latency from the last beat of a Nak-carrying flit at the phy_rx pins
to the first replayed beat at the phy_tx pins is 9 clk_lnk cycles, against
a limit of 11, when no flit is in flight at cycle 1. A replayed flit is in
flight from the cycle in which its first read is registered at
``bk_rd_addr`` (section 6.1). The stages are counted from that last beat.

=====  =============================================  =========
Cycle  Register stage                                 Level
=====  =============================================  =========
1      phy_rx input register                          partition
2      CRC1 result and Ack/Nak fields (verdict)       partition
3      replay pointer rewound, in one cycle           partition
4      ``bk_rd_addr`` output register                 partition
5      bank controller request register at the SRAM   top
6      SRAM read                                      top
7      bank read-data register after the mux          top
8      ``bk_rd_data`` input register                  partition
9      phy_tx output register, first replayed beat    partition
=====  =============================================  =========

The two spare cycles are reserved and not spent on function. The loop
crosses the hierarchy twice, and the outer ports' bank paths are the longest
wires of the block (about 240 um in the 400 ps hop of section 12.2). If the
routed top cannot meet the hop, one retiming register on the request path
and one on the read-data path are the planned repair, and each costs a
cycle. Any change that spends a spare cycle changes this table and the
pipeline model, and must pass the same review as the plan. The bench checks
9 cycles, not 11, so that an unplanned stage shows at once.

With a flit in flight, let T be the cycle of its beat 15 at ``phy_tx``. The
first replayed beat then leaves at cycle 9 or at T + 1, whichever is later,
and at T + 6 when the flit in flight is a first transmission to the bank of
the first replayed flit (section 6.5).

No replay read is registered at cycle 2 after a flit whose beat 0 carries
the nak flag, and none at cycle 3 when its verdict rewinds the pointer. The
framer grants none in cycle 1, before the verdict is known, and none in
cycle 2 when the verdict rewinds the pointer for cycle 3. A replay that
has read no flit by cycle 1, such as one that a timer expiry makes pending
at cycle 1 or 2, is then replaced by the rewind, and the loop stays at 9
cycles (counted once, section 6.2). Without the rule for cycle 1 the
timer's flit would be read at cycle 2 and sent whole, and the Nak's replay
would leave at cycle 23. When the verdict is bad or rewinds nothing, a read
held in cycle 1 is registered one cycle late, at cycle 3.

The retry limit is judged when a replay starts, so the rewind replaces a
timer replay only below the limit. With the consecutive count at the limit,
a timer expiry at cycle 0 or 1 puts the port in its error state two cycles
later. The Nak's verdict at cycle 2 still frees its flits and counts its
replay in ``sts_replays``, but the transmitter is idle and the replay is
never sent (section 6.3). An expiry at cycle 2 meets the verdict and starts
no replay of its own, so the Nak's replay leaves at cycle 9.

6.5 Bank Conflicts
------------------

A write reaches the SRAM two cycles after its beat is registered at
``phy_tx``. The reads of a replayed flit may start once ``phy_tx`` is
committed for five cycles or fewer, so for a flit whose beat 15 is at
``phy_tx`` at cycle T the first read is registered at T − 4 and the
replayed beat 0 follows at T + 1. When the flit in flight is a first
transmission to the same bank, the first read is registered only at T + 1.
Its SRAM read at T + 3 then comes after the last write at T + 2, and the
replayed beat 0 leaves at T + 6. During a replay no first transmission
starts, so replay reads meet no writes, and consecutive replayed flits
alternate banks.

7. Receive FIFO and Credits
===========================

7.1 FIFO
--------

The receive FIFO has ``RX_FIFO_FLITS`` entries of one whole flit (eight
256-bit words) in flip-flops, and one credit stands for one entry. Each
word has its own clock gate (``llr_cg``) for its write. Beats are paired
into words on clk_lnk, and each finished word is offered until the next
clk_fab edge has written it into its entry through that word's gate on
clk_fab. A toggle on clk_lnk flips with each word and a clk_fab copy of it
ends the offer, so a word still offered when the divided clocks stop is
written at the first clk_fab edge after they restart. ``rst_fab_n`` clears
the offer with the FIFO. Entries are read on clk_fab. An entry becomes
readable at its good verdict. ``fab_rx_valid`` is held for the eight words
of an entry, and a word moves at a clk_fab edge with ``fab_rx_valid`` and
``fab_rx_ready`` both 1.

7.2 Freed Count
---------------

The freed count is an 8-bit running count kept in the link layer on clk_lnk
and reset only by ``rst_lnk_n``. It counts entries returned to the partner,
from three sources:

* +1 when the fabric has read the eighth word of an entry.
* +1 for each flit acknowledged and discarded while the fabric side is in
  reset.
* +N for the N committed entries that ``rst_fab_n`` clears.

Each sequence number takes one credit at its first transmission and returns
it once, through one of these sources, after it has been accepted. Bad,
ahead, duplicate and overrun flits return nothing.

After power-up the count can start at any value, because ``rst_fab_n`` then
adds the committed entries of a FIFO of unknown state. The partner uses only
its differences from the base (section 8.5).

7.3 Credit Arithmetic
---------------------

The transmitter holds the partner's freed count from the last CREDIT message,
a sent count that increments at each first transmission of a data flit,
and a base. All three are 8-bit values and the arithmetic is modulo 256.

    available = (partner freed count + base) − sent count

The base is set after each link-up from a CREDIT, so that ``available``
equals the partner's free entries less the flits still to be replayed
(section 8.5). A replay takes no credit.

7.4 Credit Round Trip
---------------------

``RX_FIFO_FLITS`` entries sustain one flit per 16 cycles when the credit of
a flit is usable again no later than 16 · ``RX_FIFO_FLITS`` cycles after
that flit took it, which is 64 cycles at the chosen 4 entries. For a partner
that is another Cecina-LLR port the round trip adds up from the figures
below, measured at the pins of the RTL with the fabric always ready. L_data
and L_sb belong to the die-to-die link and are counted in clk_lnk cycles
from the register at one end's output pins to the register at the other
end's input pins. Both ends register sideband messages on clk_sb, so L_sb
is a whole number of clk_sb cycles.

============  ==============================================================  ======
Symbol        From, to                                                        Cycles
============  ==============================================================  ======
t_tx          CREDIT registered at ``sb_rx`` that makes a credit available,   6
              to beat 0 of the flit it allows registered at ``phy_tx``
L_data        ``phy_tx`` register to the partner's ``phy_rx`` register        link
t_rx          beat 0 registered at ``phy_rx`` to the CREDIT that returns      40 − p
              its entry registered at ``sb_tx``
L_sb          ``sb_tx`` register to the partner's ``sb_rx`` register          link
============  ==============================================================  ======

t_tx holds when no flit is in progress and the ingress holds a whole flit.
The phase p is the number of clk_lnk cycles by which the edge that registers
beat 0 follows the last rising edge of clk_sb. A CREDIT is registered only
on clk_sb edges, and the one that returns the entry comes at the tenth
clk_sb edge after the one at or before beat 0, so t_rx depends on the phase
as below.

==========================  ====  ====  ====  ====
Phase p of beat 0           0     1     2     3
==========================  ====  ====  ====  ====
t_rx, cycles                40    39    38    37
==========================  ====  ====  ====  ====

A flit that waited for its credit starts at phase 2, 6 cycles after a
clk_sb edge. The flit behind it follows 17 cycles later because the ingress
refills behind the held flit, and flits sent back to back then keep beat 0
at phase 3. At full rate the CREDIT must therefore be registered at
``sb_rx`` at the clk_sb edge 7 cycles ahead of beat 0, and beat 0 reaches
the partner at phase (3 + L_data) mod 4. The round trip is

    R = 7 + L_data + t_rx + L_sb = 44 + 4 · ⌈L_data / 4⌉ + L_sb

and full rate needs R ≤ 16 · ``RX_FIFO_FLITS``. At 4 entries this leaves
4 · ⌈L_data / 4⌉ + L_sb ≤ 20, and because L_sb is a whole number of clk_sb
cycles two ports of the block sustain the full rate in both directions for

    L_data + L_sb ≤ 20

The plan's estimate of 21 cycles is not met. The rates measured at and
beyond the bound are given below, and they are the same in both directions.

=============  ======================================  ===============
L_data + L_sb  Cases run, L_data + L_sb                Cycles per flit
=============  ======================================  ===============
17 to 20       1 + 16, 2 + 16, 3 + 16, 7 + 12,         16.0
               4 + 16, 8 + 12
21             1 + 20, 5 + 16, 9 + 12                  16.80
22             2 + 20, 6 + 16, 10 + 12                 17.0
=============  ======================================  ===============

The testbench's ``round_trip`` run holds this bound with ports 3 and 4
looped to each other at L_data = 4 and L_sb = 16 (section 15.1), and its
plusargs ``loop_data`` and ``loop_sb`` set other latencies. After a pause of the fabric, back-to-back flits can also
run with beat 0 at phase 1. The CREDIT is then due 9 cycles ahead, and with
L_data a multiple of 4 or one less the flits lose two cycles once and
settle at phase 3.

The same run delays the bench's partner model on the other ports by 25
cycles, so that it takes 27 cycles from the CREDIT registered at ``sb_tx``
to beat 0 registered at ``phy_rx``. Beat 0 then falls at phase 3, R is 64
cycles and every port carries one flit per 16.0 cycles in both directions.
A partner of another design that starts each flit as soon as its credit
allows sustains the full rate into the block if it takes at most 27 cycles
for this span. At 28 cycles beat 0 falls at phase 0, R is 68 cycles and the
bench's partner falls to one flit per 20.0 cycles. Section 8.4 also requires
L_data ≤ L_sb. A slower fabric at the receiving end lowers the rate whatever
the depth, and is outside this budget.

8. Sideband and Link Initialization
===================================

8.1 Message Format
------------------

A sideband message is 32 bits, sent in one clk_sb cycle with ``sb_tx_valid``
high. Messages may follow each other in consecutive cycles.

=======  ========  ============================================================
Bits     Field     Content
=======  ========  ============================================================
[31:29]  type      3'd1 CREDIT, 3'd2 INIT, others unknown
[28:8]   payload   by type, unused bits sent as 0 and ignored on receipt
[7:0]    check     CRC-8 over bits [31:8]
=======  ========  ============================================================

The check is a CRC-8 with polynomial 0x07, initial value 0x00, no
reflection and no final XOR, fed MSB first from bit 31 down to bit 8. A
message with a bad check or an unknown type is dropped. For example a CREDIT
with freed count 5 and 4 free entries is 0x2004050C, and an INIT of phase
0 with next expected number 0, the free-entries field 5, armed = 1 and
seq_lost = 1 is 0x405500CB.

8.2 Message Types
-----------------

The payload bits are counted from bit 8 of the message.

=======  ============  ======================================================
Type     Payload bits  Content
=======  ============  ======================================================
CREDIT   [7:0]         freed count
CREDIT   [11:8]        free entries, sampled with the freed count
INIT     [7:0]         next expected sequence number
INIT     [11:8]        free entries, sent for information and not used
INIT     [12]          armed: receiver armed and transmitter idle
INIT     [13]          seen: an INIT with armed = 1 of the current phase
                       was received
INIT     [14]          seq_lost: sequence state reset and not yet
                       confirmed by the partner (section 8.4)
INIT     [15]          ack: the message is an answer
INIT     [17:16]       phase of the sender
INIT     [19:18]       echo: the last partner phase received with armed = 1
=======  ============  ======================================================

A CREDIT is sent only in UP, when the freed count changes and otherwise 8
clk_sb cycles after the last CREDIT. A CREDIT sent after ``rst_lnk_n`` of
its sender would carry a freed count that restarted at 0 to a partner that
may still be UP, whose credits would then wrap. Its freed count and free
entries are one snapshot, taken in one clk_lnk cycle. An INIT is sent every
8 clk_sb cycles in INIT, and in UP only as an answer. When more than one message is
due in a cycle, one goes and the others follow in any order. Because a
CREDIT carries the running count and not an increment, a lost CREDIT costs
time only.

8.3 Link States
---------------

Each port has the link states below.

=======  ====================================================================
State    Behaviour
=======  ====================================================================
DOWN     in reset, and for one cycle after a reset or after the error state
INIT     transmitter idle after the flit in flight, INIT messages sent
UP       normal operation
=======  ====================================================================

Each end keeps a two-bit phase number, which increments at every entry to
INIT and is reset only by ``rst_sb_n``. In INIT an end sends INIT messages
with its phase, its armed, seen and seq_lost flags, its next expected
sequence number and the echo of the partner's phase. A received INIT counts
for the current phase only when its echo equals the receiver's own phase.
The partner's seen flag, next expected number and seq_lost are taken from
such messages only, so an INIT left over from an earlier phase cannot
complete the handshake. An end sets seen once it has received an INIT with
armed = 1, and it echoes that message's phase. It goes UP when it has
received an INIT of the current phase with armed = 1 and seen = 1 and has
itself sent one with armed = 1 and seen = 1. Messages are repeated until
answered, so a lost message costs time only.

In UP, an INIT with seen = 0, or one whose phase differs from the phase
that brought the end UP, means that the partner restarted, and the end goes
back to INIT. Both tests are needed. After ``rst_sb_n`` the phase restarts
from its reset value and can repeat the phase of the last UP, while the
first INITs of a restart always carry seen = 0 (see the window below). The
sideband delivers messages in order, so no INIT with seen = 0 from before an
UP can arrive after it. An INIT of the same phase with seen = 1 and ack = 0
is answered with one INIT (armed = 1, seen = 1, ack = 1) and otherwise
ignored. The
answer carries the current phase, echoes the partner phase of the last UP
and carries the seq_lost decision of that UP (section 8.4), so that a
partner still in INIT restarts or resumes in step. An INIT with ack = 1 is
ignored in UP. ``sts_link_up`` is 1 in UP only.

In INIT, once an end has taken a partner INIT of the current phase with
armed = 1 and seen = 1, an INIT with seen = 0 or of another partner phase
likewise means that the partner restarted. The end then discards the phase,
next expected number and seq_lost that it took, and waits for a partner
INIT of the new phase with armed = 1 and seen = 1, which may be that same
message. It does not go UP in the cycle of such a message.

After the release of ``rst_sb_n`` an end drops every sideband message that
arrives in the next 24 clk_sb cycles, as if it had been lost. The phase
restarts at ``rst_sb_n``, so a message that the partner sent in reply to an
INIT from before the reset, an answer or the INIT that completes the
partner's handshake, can echo the new phase. Taken, it would bring this end
UP on a sequence decision that the partner did not take, and one end would
restart at sequence 0 while the other kept its numbers. The end sends its
INITs during the window as usual. Because it has taken nothing, they carry
seen = 0, so a partner in UP restarts and a partner in INIT voids the
handshake it took. clk_sb is stopped during ``rst_lnk_n``, so with both
resets the window follows the later release.

8.4 Sequence State at Link-Up
-----------------------------

The link must deliver a sideband message sent after the last beat of a flit
no earlier than that beat, so the PHY latency L_data, measured pin to pin,
must not exceed the sideband latency L_sb. Link initialization relies on
it, because every flit sent before an INIT with armed = 1 must have arrived
before that INIT is used. Without it a flit sent before a restart could be
taken after the partner's UP. A reset of the sideband side must also empty
the sideband in both directions, so ``rst_sb_n`` must be held longer than
L_sb. At its minimum of 8 clk_sb cycles this requires L_sb to be at most 32
clk_lnk cycles.

The window after ``rst_sb_n`` (section 8.3) follows from the same bounds.
The last message that the end sent before the assertion reaches the
partner within L_sb. The partner answers it within one clk_sb cycle, or
sends its INIT with armed = 1 and seen = 1 at its next INIT slot, at most 8
clk_sb cycles later and 4 more if a flit is still leaving. That reply
arrives at most 2 L_sb + 12 clk_sb cycles after the assertion. With a reset
of at least 8 clk_sb cycles and L_sb of at most 8 clk_sb cycles, this is
at most 20 clk_sb cycles after the release, so the window of 24 leaves 4
cycles of margin. Every link-up after ``rst_sb_n``, power-up included,
takes up to 96 clk_lnk cycles longer.

At UP, if either end's last INIT carried seq_lost = 1, both ends discard
their unacknowledged flits and restart at sequence 0 (next sequence 0,
expected 0, ack pointer 0). No error is counted. Otherwise the transmitter
frees all flits before the partner's next expected number and replays from
it, with no loss or duplicate.

Each end holds seq_lost in the link side of ``llr_credit``. ``rst_lnk_n``
and the exit from the error state (section 6.3) set it. An end that comes
UP with a restart at sequence 0 sets it as well, and clears it only when
it receives the partner's first CREDIT after that UP. Until then every INIT
that the end sends carries seq_lost = 1, the answer and the INITs after a
return to INIT included. A CREDIT is sent only in UP and the sideband keeps
order, so that CREDIT shows that the partner came UP in the same phase and
restarted too. The same CREDIT sets the credit base (section 8.5), so an end
that still holds seq_lost has sent no data flit since its UP. ``rst_sb_n``
resets only the sideband side of ``llr_credit``. The link layer keeps its
state and seq_lost, which is 0 in traffic, so ``rst_sb_n`` alone resumes
without loss or duplicate. When it hits either end before a restart at
sequence 0 is confirmed, the decision is not lost with the sideband's
contents, and both ends restart at sequence 0 again at the next UP. A data
flit sent in that interval and hit by a fault is then lost instead of
replayed.

8.5 Credit Base
---------------

From UP until the first CREDIT received after UP, the transmitter sends no
data flit, new or replayed. Control flits may be sent. That CREDIT sets the
base:

    base = free entries + sent count − k − freed count

The free entries and the freed count are the CREDIT's snapshot, and
k = (S − P) mod 256 is the number of unacknowledged flits left after the
frees of UP, which the replay will place in the partner's FIFO. After a
seq_lost restart k is 0. Between the snapshot and the base no flit of this
end lands at the partner, because its transmitter is idle in INIT and sends
no data flit after UP until the base is set, so the snapshot, k and the
sent count agree. The wait costs at most one CREDIT period (8 clk_sb cycles,
32 clk_lnk cycles) plus L_sb at each link-up.

9. Resets
=========

9.1 Scope
---------

The block has one reset per clock domain. Power-up asserts all three. The
scope of each reset alone is given below.

=============  ==========================================  ==========================================
Reset          Resets                                      Keeps
=============  ==========================================  ==========================================
``rst_lnk_n``  link layer of every port (framer, retry     fabric-side flit position, FIFO contents,
               control, receive check, lnk side of         words of a flit being collected by the
               ``llr_credit``, freed count), bank          ingress, ``llr_regs``
               controllers, clock generator
``rst_fab_n``  fabric side of every port (ingress buffer,  link layer, which acknowledges and
               FIFO, read side), ``llr_regs``              discards arriving flits while the FIFO is
                                                           in reset
``rst_sb_n``   sideband side of every ``llr_credit``       link layer and seq_lost (section 8.4),
                                                           with no loss or duplicate
=============  ==========================================  ==========================================

``rst_lnk_n`` stops clk_fab and clk_sb while it is asserted (section 2.1).
Flits in flight and unacknowledged flits are then lost in both directions,
but never duplicated or reordered. A flit that the framer had started is
dropped, and the fabric flit being collected is kept. The receive side
finishes the fabric flit it had started. ``rst_fab_n`` must be the reset of
the fabric clock domain on both sides of the interface, so that no flit is
cut at that interface.

9.2 Synchronization
-------------------

Each reset is asserted asynchronously at its pin. In each partition and in
the top, each domain has its own ``llr_rst_sync`` (two flops with
asynchronous assertion and synchronous release), whose output
``rst_X_async_n`` does only one thing: it forces the domain's ready and
valid outputs inactive at once, through an AND after the output register.
That output then passes two more plain flops (``llr_sync``) to give the
logic's synchronous reset ``rst_X_sync``. No other logic uses the
asynchronous output. The phase counter uses the top's synchronous lnk reset.
The one other load of a reset pin is the OR gate that forces
``ahb_hreadyout`` to 1 while ``rst_fab_n`` is asserted. It takes the pin
itself, because the synchronizer's output would hold ``ahb_hreadyout`` high
up to the second edge after the release and end a held transfer there.

The assertion reaches the logic two edges after the pin, and the release
four edges after the pin. The extra two flops keep an asynchronous
assertion from reaching running logic between edges, and all functional
register can be a scan flop with synchronous reset.

Each reset pin reaches every synchronizer of its domain, in the top and in
each partition, by separate wires, which are bounded only at 889 ps
(Cecina-LLR Integration Notes, section 6). An assertion or a release of
``rst_lnk_n`` near a clk_lnk edge can therefore reach the top's synchronizer
one clk_lnk edge before or after a partition's, and the order at the release
need not be that of the assertion. Seen from the partition's own reset, the
divided clocks then stop and restart up to one clk_lnk edge earlier or later
than with both synchronizers at the same edge. Every hand-off between
clk_lnk and the divided clocks gives a result under this skew that equal
synchronizers also give at some phase of the divided clocks, so a received
flit reaches the fabric whole or not at all. There are two exceptions. One
is the edge at which IRQ_STATUS records a link drop (Cecina-LLR Interface
Specification, section 7.2). The other is the clk_fab sample of
PORT_STATUS(p) and of the counters that a read at the first clk_fab edge
after the restart returns. It shows the state from before the reset, except
at one phase of the divided clocks when the partition's synchronizer sees
the assertion first, where it shows the reset values (Cecina-LLR Interface
Specification, section 4.7).

``rst_fab_n`` can likewise reach the top's fab synchronizer one clk_fab
edge before or after a partition's. The only hand-off that sees this order
is the clear toggle of a counter, so the skew changes only whether a
clearing write whose data phase ends at the first or second clk_fab edge
after the assertion clears its counter (Cecina-LLR Interface Specification,
section 6). ``rst_sb_n`` has no synchronizer in the top, so its skew only
moves the clk_sb edge at which each partition sees it.

9.3 Minimum Lengths
-------------------

Each reset must be held for at least the length below, counted in cycles of
its own clock while that clock runs.

=============  ===================  ===========================================
Reset          Minimum              Note
=============  ===================  ===========================================
``rst_lnk_n``  8 clk_lnk cycles
``rst_fab_n``  8 clk_fab cycles     after power-up, held until at least 22
                                    clk_lnk cycles after the release of
                                    ``rst_lnk_n``
``rst_sb_n``   8 clk_sb cycles      after power-up, held until at least 38
                                    clk_lnk cycles after the release of
                                    ``rst_lnk_n``, and always longer than
                                    L_sb (section 8.4)
=============  ===================  ===========================================

The divided clocks start by the sixth clk_lnk edge after ``rst_lnk_n`` is
released, which gives the power-up figures (6 + 16 and 6 + 32). A reset
of minimum length keeps the logic of its domain in reset for at least eight
edges.
One edge clears all registers, because all resets in logic are
synchronous, and one more lets the registered views of the reset in the
other domains (``rxf_fab_in_reset`` on clk_lnk, and the phase counter hold)
take effect. The remaining edges are margin.

10. Register Map
================

The register port is an AHB-Lite slave on clk_fab with an OKAY response to
all transfers. While ``rst_fab_n`` is asserted ``ahb_hreadyout`` is 1, and
transfers from the third clk_fab edge on do nothing and read 0. After the
release, a transfer whose address phase ends at one of the first four
clk_fab edges waits until ``llr_regs`` leaves reset and acts with its data
phase ending at the sixth edge. From the fifth edge on, transfers act
without wait states (Cecina-LLR Interface Specification, section 4.7). Only
32-bit accesses (``hsize`` = 2) act. Other sizes read 0 and write nothing,
and unmapped offsets read 0. The registers are listed below, with p the port
number from 0 to 7.

==============  ================  ================  ============  ==========================================
Offset          Name              Access            Reset         Fields
==============  ================  ================  ============  ==========================================
0x000           VERSION           RO                0x4C4C5201
0x004           PORT_ENABLE       RW                0x000000FF    [7:0] ``cfg_enable`` of each port
0x008           IRQ_STATUS        W1C               0x00000000    [7:0] set when a port enters its error state
0x00C           IRQ_ENABLE        RW                0x00000000    [7:0] irq = OR of IRQ_STATUS & IRQ_ENABLE
0x010           REPLAY_TIMEOUT    RW                0x00000400    [15:0] clk_lnk cycles, to every port
0x100 + 0x10p   PORT_CTRL(p)      RW                0x00000007    [3:0] retry limit
0x104 + 0x10p   PORT_STATUS(p)    RO                0x00000000    [0] link up, [1] error, [2] replaying
0x108 + 0x10p   CRC_ERRORS(p)     RO, write clears  0x00000000    [15:0] receive errors, saturating
0x10C + 0x10p   REPLAYS(p)        RO, write clears  0x00000000    [15:0] replays started, saturating
==============  ================  ================  ============  ==========================================

Undefined bits read 0. The counters live in the partitions on clk_lnk,
because a clk_fab register would miss about half of the one-cycle events,
and ``llr_regs`` reads them. CRC_ERRORS counts all receive errors: bad CRC
or type, cut flits, credit overruns and Acks or Naks beyond the next
sequence number. A write of any value to a counter clears it through a
toggle (``cfg_clear_errors``, ``cfg_clear_replays``), and each change of the
toggle clears the counter once. If the clear and an event fall in the same
clk_lnk cycle, the clear acts first and the event is counted, so the
counter reads 1. The exact bus behaviour is given in the Cecina-LLR
Interface Specification.

Revision B changes the rows below and no other. Its link-down events are
specified in the Cecina-LLR Interface Specification, section 7.

==============  ================  ================  ============  ==========================================
Offset          Name              Access            Reset         Revision B fields
==============  ================  ================  ============  ==========================================
0x000           VERSION           RO                0x4C4C5202
0x008           IRQ_STATUS        W1C               0x00000000    [7:0] as above, [15:8] set when the link
                                                                  of port p drops
0x00C           IRQ_ENABLE        RW                0x00000000    [15:0] irq = OR of IRQ_STATUS & IRQ_ENABLE
==============  ================  ================  ============  ==========================================

11. Floorplan
=============

11.1 Partition Size
-------------------

The partition is a vertical strip of fixed width, 46.008 um (852 sites),
and its height carries the area. The core sits 0.27 um (5 sites) inside
the outline at the east and west edges and 0.54 um (2 rows) at the north
and south edges, where the pins stand, so it is 45.468 um (842 sites) wide.
It is sized from the cell area A after the scan swap, with 13% added for
the clock tree and repair, at 52% utilization, and is rounded up to whole
rows of 0.27 um. The outline height is therefore

    h = 0.27 um · ⌈1.13 · A / (0.52 · 45.468 um · 0.27 um)⌉ + 1.08 um

The allowance is the growth of cells and taps over the scan-swapped
netlist in record run R10 (12.3%) and one point more. In record run R11,
A is 5,904.1 um², the outline 46.008 x 283.5 um and the core
45.468 x 282.42 um (1,046 rows, 12,841.1 um²), and the routed cells and
taps take 6,652.8 um², 51.8% of the core.

``RX_FIFO_FLITS`` was set from the first synthesis (runs S1 and S2) to the
legal depth nearest the planned 24,000 cells a partition. The counts after
synthesis are given below.

=========  ===============  ======================
Entries    Partition cells  Distance from 24,000
=========  ===============  ======================
4          23,309           −691
5          26,235           +2,235
6          28,873           +4,873
7          31,997           +7,997
=========  ===============  ======================

Four entries were chosen. The block then holds 8 × 23,309 + 9,085 =
195,557 cells after synthesis, before the clock tree, repair and hold
buffers. Four entries sustain the full rate for a credit round trip of up
to 64 cycles, which leaves L_data + L_sb ≤ 20 cycles between two ports of
the block (section 7.4).

The placed partition at four entries (run P2) has an outline of 46.008 x
274.32 um and a core of 44.928 x 273.24 um (1,012 rows, 12,276 um²). It
holds 6,281 um² of placed cells, 51.2% of the core.

11.2 Die and Channels
---------------------

The die of record run T13 is 574.848 x 296.46 um over partitions of
46.008 x 283.5 um, with 6.48 um margins at the north and south edges for
the grid and end channels of 11.95 um (west) and 11.88 um (east). The
partition's height follows its synthesized area (section 11.1), and the
die's height follows the partition's. Both outlines lie inside the goals of
the levels' limits (partition 12,700 to 13,100 um², now 13,043.3 um²; top
at most 171,500 um², now 170,419.4 um²). The die was derived from the first
one below, of run F1, by the changes recorded with the runs since.

The die of run F1 is 575.136 x 278.64 um, about twice as wide as tall. The
partitions are vertical strips that reach from the south pin row to the
north pin row, with 2.16 um at each edge, so the die height is
274.32 + 2 · 2.16 = 278.64 um. Ports 0 to 3 stand west of a central bank
column in R0, and ports 4 to 7 east of it as mirrored (MY) copies, so each
partition's bank-interface edge faces the column. The channels between
partitions are 6 um wide, the channels between the column and ports 3 and
4 are also 6 um, and both end channels are 12 um, so no channel is wider
than 12 um and the column stays centred. The widths add up as below.

=====================================  =========  ===========
Item                                   Count      Width (um)
=====================================  =========  ===========
partitions, 46.008 um                  8          368.064
bank column                            1          135.000
channels beside partitions and column  8          48.000
end channels, 12 um                    2          24.000
sum                                               575.064
die, rounded up to 0.288 um                       575.136
=====================================  =========  ===========

The die width is therefore 8w + 207 um, rounded up to the grid. The west
end channel holds ``llr_regs`` beside the AHB pins. The other channels hold
the clock gate sets, trunk buffers and repeaters.

11.3 Bank Column
----------------

The bank column is 135 um wide and centred on the die. It holds eight SRAM
pairs, one per port. A macro (256 x 128 bits) is 16.72 x 84 um with all
signal pins on one long edge on M4. In each pair the even bank (MY) and the
odd bank (R0) face each other across a 10 um channel that holds that port's
``llr_bank_ctrl``, so a pair is 16.72 + 10 + 16.72 = 43.44 um wide.

The pairs stand in three tiers of 84 um, which leave 26.64 um of the
278.64 um height for the two 10.8 um gaps between tiers and the die edges. The
45 x 35 um PLL keep-out sits at the middle of the south edge, in the bottom tier, which
splits the column into 45 + 45 + 45 um. The bottom tier therefore has one
pair on each side of the keep-out, with 45 − 43.44 = 1.56 um to spare, and
the two upper tiers have three pairs each, with 135 − 3 · 43.44 = 4.68 um to
spare. The outer ports get the bottom-tier pairs, which are nearest to
them, so the longest bank path is as short as it can be. The pairs are
assigned as below, from west to east in each tier.

======  ===================  ==============
Tier    Position             Ports
======  ===================  ==============
1       beside the keep-out  0, 7
2       middle               1, 3, 6
3       top                  2, 4, 5
======  ===================  ==============

The clock generator sits in the 45 um slot above the keep-out.

The keep-out takes no cells and no signal routing, with hard placement and
routing blockages on every signal layer. clk_lnk enters at its north edge.

11.4 Partition Layout and Pins
------------------------------

The fabric registers line the north edge, and the PHY and sideband
registers the south edge. The receive check, the retry controller, the
transmit egress and the bank-interface pins sit in the lowest third, near
the PHY and the column, and the FIFO fills the middle. The pin edges of the
partition are given below, for the R0 orientation.

=========================================  ==========================================  =====
Pins                                       Edge                                        Count
=========================================  ==========================================  =====
``fab_tx_*``, ``fab_rx_*``                 north, M3 and M5 alternating                516
``phy_tx_*``, ``phy_rx_*``                 south, toward the column, M3 and M5         258
``sb_tx_*``, ``sb_rx_*``                   south, at the outer end, M3 and M5          66
clocks, resets, scan                       east (column side), lowest, M4              16
``bk_*``                                   east, above them up to the lowest third     276
``cfg_*``, ``sts_*``                       east, above the bank pins                   58
=========================================  ==========================================  =====

The north edge carries 516 pins in about 46 um, so the fabric pins use M3
and M5 at alternate positions, about 0.18 um apart on each layer.

11.5 Top Pins
-------------

The top's pins are placed as below. Ports run from west to east in the
order 0 to 7 on both long edges.

=====================================  =============================================
Pins                                   Edge
=====================================  =============================================
PHY                                    south, under each partition
sideband                               south, beside its port's PHY pins
fabric                                 north, under each partition
AHB-Lite, ``irq``                      west
resets, ``scan_mode``, ``scan_en``     west
``scan_in/out[4p+3:4p]``               south, in the column-side channel of port p
``scan_in/out[35:32]``, ``clk_scan``   west
``clk_lnk``, forwarded clocks          north edge of the keep-out
=====================================  =============================================

11.6 Layers and Power Grid
--------------------------

Partitions route signals on M2 to M5 and the top on M2 to M7. M8 and M9
carry power only. Top-level wires cross the partitions on M6 (horizontal)
and M7 (vertical), since a partition uses nothing above M5. The clock trunk
and the horizontal top-level wires use M6, and vertical drops use M7. M6
tracks over the lower third of the partitions are reserved for the bank
buses of the outer ports and the trunk.

The partition grid is M1/M2 rails with M5 straps and supply pins on M5. The
top grid is an M8/M9 mesh, fed at a bump array of 50 um pitch and joined
down to the partitions' M5 pins, the SRAMs' M4 pins and the top's own rows.

12. Budgets
===========

12.1 Clock Budget
-----------------

clk_lnk enters at the north edge of the keep-out. The root mux, the phase
counter and the forwarded-clock gates sit just above it. The trunk runs west
and east over the lower third of the partitions on M6, with buffers only in
the channels, to one gate set per port (lnk, fab, sb) in the channel beside
that partition's clock pins. The bank controller of port p has its own gate
with the same enables. Every gate is an ICGx4 in LVT, and the register
trees below the gates are of LVT buffers at both levels, so that trees
matched at SS stay matched at FF. The budgets below add up to the limits.

================================================  ==============  ==============
Quantity                                          Budget          Limit
================================================  ==============  ==============
PLL pin to partition clock pin                    300 ps
partition clock pin to its registers              250 ps
insertion delay, clk_lnk                          550 ps          595 ps
insertion delay, divided clocks                   560 ps          715 ps
skew within a domain, all levels                  90 ps           100 ps
clk_lnk to divided clocks at crossing registers   60 ps           80 ps
port registers of one clock about their mean      30 ps           44 ps
trunk branches to the eight gate sets             matched, 10 ps
================================================  ==============  ==============

The port-register limit is 5% of the clk_lnk period, as the sign-off clock
check sets it for ASAP7. Inside the partition each clock pin starts its own
tree, so the clk_fab and clk_sb trees are built after the clk_lnk tree to
its latency within 30 ps, padded at their pins. The setup uncertainty is 3%
of each period (26.7, 53.3 and 106.7 ps) and the hold uncertainty 8 ps.

The sixteen SRAM clock pins are sinks of clk_lnk and count in its insertion
delay and skew. Each is driven by a buffer of its own beside the macro,
tapped from its bank's register tree 10 ps ahead of the bank's registers at
FF. A tap's lead grows about 1.75 times from FF to SS, so a larger lead
would put the earliest SRAM pin more than 100 ps before the latest register
at SS. Hold into the SRAMs is bought by hold repair instead.

12.2 Port Budgets of the Partition
----------------------------------

The top's port budgets are input and output delays against the mean clock
arrival at the port registers, which sit inside the partitions. A
partition pin on the north or south edge lies within the 2.16 um edge
margin of its die pin, so its budget is the top's plus an allowance of 15
ps for that wire and 10 ps for the trunk match between instances. The bank, configuration and
status pins face top-level registers. The hop from a partition register to a
top register (or back) is budgeted at 400 ps of the 889 ps cycle, and the
skew between the two registers at the 90 ps domain budget. Those pins get
400 + 90 = 490 ps, which leaves 889 − 27 − 490 = 372 ps inside the
partition.

In the shift mode the top's scan budget counts from the mean of all its
registers, and the first flop of a chain may sit behind another gate than
that register. The 5% derates on the top's 290 ps of tree, for which a port
budget gets no reconvergence credit, let the scan input lead the capture
clock by up to 40 ps more than the partition sees. The partition's scan
inputs therefore take a minimum input delay of −45 ps in the shift mode,
and the partition pads them itself.

==============================  =========  ===========  ==============
Pins                            Clock      Top budget   Partition
==============================  =========  ===========  ==============
``phy_*``                       clk_lnk    355 ps       380 ps
``sb_*``                        clk_sb     1,420 ps     1,445 ps
``fab_*``                       clk_fab    890 ps       915 ps
``bk_*``                        clk_lnk                 490 ps
``cfg_*``, ``sts_*``            see note                490 ps
``scan_in``, ``scan_out``       clk_scan   3.0 ns       3.0 ns
==============================  =========  ===========  ==============

``cfg_*`` are launched on clk_fab and ``sts_*`` captured on clk_fab, and
their worst window is one clk_lnk period, so they get the clk_lnk figure.
The longest of these hops runs from ``llr_regs`` in the west channel to port
7, about 560 um against 240 um for the bank paths. If it misses, a register
stage in a channel is the repair, because the status samples and the clear
toggles tolerate one more cycle.

At the top the partitions are timed by their Liberty views, in which the
partitions' registers cannot be seen. The top's constraints therefore
count each budget from a point that stands for them:

* clk_lnk and clk_fab each are one clock over every gate of their domain.
  The top's own registers of each (bank controllers, ``llr_regs``, reset
  synchronizers) are padded to the mean register arrival behind the
  partition pins, which the partition's view session measures and writes
  beside the view. The PHY, fabric and AHB-Lite budgets count from the
  top register nearest that mean.
* Each partition's clk_sb reaches no register of the top, so its budgets
  count from the gate output, about one partition tree (270 to 290 ps at
  SS) ahead of the registers. This is stricter than the budget, and the
  top pads the sideband inputs for hold against it.
* The reset bounds count from the clock edge without a reference, so
  that the register latency stays inside the 889 ps bound.

The sign-off command does not compare the levels' budgets. The flat timing
run across the hierarchy (section 14) reads every level's netlist and
parasitics and times the budgets from the partitions' own registers.

12.3 IR Drop and Threshold Voltages
-----------------------------------

The limit is 3% per rail of the 0.7 V supply at which the sign-off command
reads the drop (21 mV). Because the partition grid
hangs from the top grid, their drops add, and the limit is split 1.0% to the
partition and 2.0% to the top. The top takes the larger share, since its
mesh carries the current of all eight partitions and the sixteen SRAMs from
the bumps, while a partition's rails and straps carry only its own current
across 46 um. Each SRAM is counted at 3.5 mW for IR, 56 mW for the sixteen.
The SRAM's Liberty view is typical only, so its paths carry a 10% derate
and all figures that rest on it are estimates.

The SLVT share is budgeted at 25% of cells against the 28% limit. The three
points are kept for hold repair and late fixes.

13. Scan
========

All functional registers are scan flops (SDFH). The block has 36 chains:
four in each partition of 3,217 or 3,218 flops, and four in the top of 668
or 669 flops. Chains 4p to 4p+3 run in ``u_portp`` and chains 32 to 35 in the
top. The top passes ``scan_in[4p+k]`` to ``u_portp.scan_in[k]`` and
``u_portp.scan_out[k]`` to ``scan_out[4p+k]``. The RTL ties each
``scan_out`` to 0, and the chains are stitched in the layout by location
after the first global placement. A chain never ends on the first stage of
a synchronizer. ICG test enables are driven by ``scan_mode``, and
``scan_en`` gets a buffer tree. The SDFH flop has only an inverting output,
so a chain with an odd number of flops inverts its data. The chains of the
record runs R12 and T13 are given below, as the scan shift simulation of
the final netlists traced them.

=======================  ============  ============  ===========
Chains                   Flops each    Inverts       Count
=======================  ============  ============  ===========
4p and 4p+2, p = 0 to 7  3,217         yes           16
4p+1 and 4p+3            3,218         no            16
32 and 34                668           no            2
33 and 35                669           yes           2
=======================  ============  ============  ===========

14. Project Checks
==================

The sign-off command judges each level on its own. The checks below cover
the rest, on the final layouts, and each fails on a miss and on a figure
that it cannot compute. ``make signoff`` runs them after the sign-off runs
of both levels. It ends PASS when every step passes and nothing is pending,
OPEN when every failure is a row of the pending list, and FAIL otherwise.

==========================  ====================================================
Check                       What it holds
==========================  ====================================================
``make xcheck``             No control output of the top is unknown after
                            reset, in a four-state simulation, and none from a
                            random start state.
``make scan-shift-port``,   Every chain of the final netlist, traced from its
``make scan-shift-top``     scan input to its scan output, shifts a random
                            stream with its traced length and inversion.
``make flat-timing``        Setup and hold at SS and FF in both modes, on the
                            netlists and parasitics of every level at once.
``make clock-report``       Insertion delay from the PLL pin, skew within each
                            domain over all levels, clk_lnk to divided-clock
                            skew at every crossing register of every
                            instance, and the spread of port registers.
``make layout-targets``     Partition utilization, top channel widths, SLVT
                            share and the IR drop of both levels per rail.
``make handoff-check``      The hand-off netlist, parasitics and stand-alone
                            constraints of each level, timed alone at SS: the
                            setup WNS within 1 ps of the router's timer on the
                            final database, every endpoint within 1 ps of the
                            working constraints, and no unconstrained path.
                            ``make handoff-check-port`` and ``make
                            handoff-check-top`` take one level each.
==========================  ====================================================

The crossing-skew report lists every instance with its worst register pair
at SS and FF. It fails on any pair over the limit, on an instance without a
pair and on a table that it cannot read, and ``make handoff`` stops on such a
failure as on a failing clock report. The SDCs set no maximum transition on
clock paths, so clock pin slew is judged by the sign-off clock check alone
(60 ps at TT).

15. Verification
================

15.1 Testbench
--------------

One self-checking testbench (``tb/``) drives the whole top with a link
partner model, a fabric model and an AHB-Lite master on every port. The
partner checks each flit from the block (CRCs, header fields, sequence
order, every Ack field against the last one taken, Nak and replay timing),
and a scoreboard checks every fabric flit for data and order. The sign-off
runs of both levels use the twelve runs below, and the partition is tested
in place as each of the eight instances.

==================================  ================================================
Run                                 What it holds
==================================  ================================================
``workload``                        Full-rate traffic both ways on every port, one
                                    flit per 16 clk_lnk cycles (FIGURE
                                    ``lnk_cycles_per_flit``).
``errors``                          Corrupted flits both ways and lost or damaged
                                    sideband messages. Every flit delivered once
                                    and in order, Acks never behind.
``nak``                             The Nak loop of section 6.4 between flits, with
                                    a fabric flit or an owed Ack in the verdict
                                    window, behind a flit in flight of either
                                    bank, and swept over a replay timer expiry.
``counters``                        Error and replay counters, the error state, the
                                    replay timer at two timeouts, behind a first
                                    transmission and in the error state.
``rst_lnk``, ``rst_fab``,           Each reset asserted during traffic, with the
``rst_sb``                          losses that section 9 allows and no others.
``clocks``                          clk_fab and clk_sb start in phase with clk_lnk
                                    after every release.
``registers``                       The register map of section 10, access rules
                                    and the collisions of the interface
                                    specification.
``restart``,                        The partner's link restart with seq_lost, with
``restart +overlap``                its flit in flight cut, or finished while its
                                    INIT already goes out.
``round_trip +partner_delay=25``    The workload with the partner 25 cycles slower,
                                    the longest delay at full rate in section 7.4
                                    (FIGURE ``credit_round_trip_cycles``), and
                                    two ports looped at the bound of 20.
==================================  ================================================

The ``nak`` run also holds three flits unacknowledged until the replay timer
expires and sweeps the timer's first replay read from cycle −3 to cycle 6 of
the Nak loop of section 6.4, with a Nak that frees the oldest flit or none,
and checks the cycle and sequence number of the first replayed flit and the
REPLAYS count.
It then lets the timer of one or two unacknowledged flits expire while a
control flit that pays an owed Ack is in flight, with the first replay read
due 12 to 4 cycles before that flit's beat 15, and checks that the replayed
beat 0 follows the control flit's beat 15 directly, whichever bank it reads.
The ``counters`` run also clears CRC_ERRORS and then REPLAYS of one port at
a time while every other counter holds a count, checks that the write clears
that port's counter and no other, and counts one error and one replay on the
port again before the next port is cleared.
The ``registers`` run clears PORT_ENABLE while every partner entry is full,
a whole flit waits in the ingress and the fabric has moved words 0 and 1 of
the next, and checks that both flits reach the partner while the port is
disabled and that word 7 of the second moves within 12 clk_lnk cycles of
beat 0 of the first at ``phy_tx``. It also places a write of IRQ_ENABLE and a
read of VERSION at each of the first four clk_fab edges after a release of
``rst_fab_n`` and checks that every such transfer acts, and every run checks
that ``ahb_hreadyout`` is 1 with OKAY while ``rst_fab_n`` is asserted.

The ``rst_sb`` run also covers ``rst_lnk_n`` at the block and then the
partner's ``rst_sb_n`` while the block comes UP alone, and the mirror
case, at L_data = 2 and L_sb = 20, where both ends must restart at sequence
0 and carry traffic again within 332 and 348 cycles of the last reset. It
then raises L_sb to 28 for the trace of a stale INIT, with the block and then
the partner as the end that has ``rst_sb_n`` alone in traffic and later
``rst_lnk_n`` with ``rst_sb_n`` while the INIT that takes the other end UP on
the repeated phase 1 is sent, and both ends must restart at sequence 0,
deliver every flit offered after the resets once and in order, and carry
traffic again within 352 cycles of the last release. The
``round_trip`` run also loops ports 3 and 4 to each other at L_data = 4 and
L_sb = 16 with full-rate traffic both ways, and fails if either direction
falls below one flit per 16 clk_lnk cycles over 3,200 cycles (FIGURE
``looped_cycles_per_flit``).

A second bench, ``tb/llr_port_tb.sv`` (``make bench-skew``), places one
partition among the top's clock generator, lnk reset synchronizer and bank
controller, and gives that synchronizer and the partition separate
``rst_lnk_n`` wires, one of them one clk_lnk cycle later in either order.
It asserts the reset for its minimum length just after and just before
each edge from two edges before to five after the one that registers beat
15 of a received data flit, at each clk_sb phase and with the fabric not
reading, and checks that after the next UP the flits delivered both ways
are flits sent, in order and once, that traffic resumes and that the
status counters agree with what the partner saw.

15.2 Mutants and Coverage
-------------------------

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level. On the present RTL the partition's bench catches 27
and 20 of them and the top's 29 and 20, against bars of 26 and 14. The
sign-off command proves two of the partition's other mutants and one of the
top's equivalent to the RTL, which leaves the four survivors listed below.
They are the same changes as the survivors 7, 20, 24 and 27 of the draw on
release 1.1's RTL, at their present lines. The earlier survivors 31 and 90
are gone, since the signal that 90 changed (``word_new``) was removed with
the FIFO's new word offer and 31 is caught or not drawn.

The reasons in the table are argued from the RTL and checked with
SymbiYosys. Each survivor is applied as a patch to a copy of the RTL, and
its miter holds the unit with the mutant against the unmutated unit, with
every output of the unit compared (``fab_rx_data`` and ``resync_seq`` only
where they are read) and the unit's inputs free as the run record Miter
Proofs of the Surviving Mutants lists. The miters are strengthened with
relational invariants, each proved in the same job, and run by k-induction
(``make mutant-induction``, the job of mutant N being
``mutant-induction-N``). A proved mutant is equivalent to the RTL at the
unit's outputs.

Run M3 proved mutants 7, 21 and 30 on the present RTL, and mutant 25 from
the first lnk reset on. Mutant 21 was proved by PDR on the strengthened
property, as its predecessor 20 was under load. The present RTL clears
``seq_lost`` on a CREDIT in UP, so a power-up state with ``sb_in_reset`` and
``link_up`` both set lets mutant 25 load an INIT word with a different
``seq_lost`` bit into ``sb_tx_msg``. The job of 25 therefore ties the
credit copies again when the lnk reset first acts, as the jobs of the
receive path and the ingress have done since run M2. The plain miter of
25, compared from power-up, ends with a counterexample in which that word
is still in ``sb_tx_msg`` when the comparison starts, because the top's lnk
reset stopped clk_sb before its next edge. ``sb_tx_valid`` is 0 throughout,
and every other output is equal, so the difference carries no meaning at
the interface (interface specification, section 4.7). The same miter with
``sb_tx_msg`` compared only while ``sb_tx_valid`` is 1 reached PDR frame 68
in 1,800 s without an answer.

The ingress is compared only from a fab reset that follows the lnk reset,
and a bounded cover run of M2 did not reach a whole flit through slot 7
under comparison within 49 steps, so the proof of mutant 7 is not shown to
be free of vacuity. Both runs refute the caught partition mutant 3
(``u_rx_check.cut_short`` stuck at 1).

Run M2 took the six survivors of release 1.1's draw. PDR on the plain
miters (``make mutant-proofs``) ended every job at its limit without an
answer. k-induction with the invariants proved 24, 27, 31 and 20, and a
third attempt proved 7 from a clean fab reset. Mutant 90 stayed undecided
with 93 of 97 assertions proved by PDR. The equivalence tool was given 27
and 31 on that RTL and ended without an answer.

The survivors are listed below with each run. Depths are in solver steps
of half a clk_lnk period.

=====  =========  ========================  =============================  =============================
Id     Level      Change                    Reason no run can catch it     Runs
=====  =========  ========================  =============================  =============================
7      partition  ``u_tx_ingress.move``     The extra write to slot 7      M2 (as 7): PDR undecided
                  stuck at 1 in the slot 7  meets a free slot, or the      (1,500 s), proved by
                  enable                    edge that reads beat 15 and    k-induction from a clean fab
                                            still sees the old data, at    reset, depth 8, 5 s.
                                            the clock ratio of section     M3: proved, depth 8, 4 s.
                                            2.1.
21     partition  ``u_rx_check.abandoned``  The FIFO's ``receiving``       M2 (as 20): PDR undecided
                  stuck at 0                stays set, and the next        (1,200 s), proved by
                                            flit's beat 0 reloads          k-induction, depth 8,
                                            ``entry_ok`` before it is      1,466 s.
                                            read.                          M3: proved by PDR on the
                                                                           strengthened property,
                                                                           205 s. k-induction passed
                                                                           its induction and reached
                                                                           its limit (1,800 s) in the
                                                                           basecase.
25     partition  ``!sb_in_reset`` stuck    Messages let through arrive    M2 (as 24): PDR undecided
                  at 1 in                   only while the link is forced  (1,200 s), proved by
                  ``u_credit.message_new``  down, and all they write is    k-induction, depth 12, 2 s.
                                            rewritten before the next UP.  M3: proved by k-induction
                                            A power-up state can leave a   from the first lnk reset,
                                            different word in              depth 12, 9 s. Plain miter
                                            ``sb_tx_msg`` while            from power-up: difference in
                                            ``sb_tx_valid`` is 0.          ``sb_tx_msg`` with
                                                                           ``sb_tx_valid`` at 0, 39 s.
30     top        ``credit_margin[6]``      The first CREDIT after UP      M2 (as 27): equivalence tool
                  forced to 1 without a     comes in UP cycle 2 at the     and PDR without an answer,
                  CREDIT, port 0            earliest, so the base is       proved by k-induction, depth
                                            taken before the bit is        12, 4 s.
                                            forced.                        M3: proved, depth 12, 7 s.
=====  =========  ========================  =============================  =============================

Coverage over both levels' runs is above 99% of lines and branches.

15.3 Planted Faults and Models
------------------------------

Each sign-off configuration plants faults that this design can have, and
each must turn a passing item into a failing one: a fabric gate that opens
one clk_lnk cycle late (run ``clocks``), the bank halves swapped in one bank
controller (``nak``), a replay that keeps its stored Ack (``errors``), a
replay read granted in the cycle of a Nak's rewind (``nak``), and clk_fab
given the edges of clk_sb at each level (constraint check, release runs
only). The protocol and retry-pipeline models and their runs are described
in Protocol Models of the Link-Layer Retry Port.

16. Status
==========

The design is not signed off. The record runs of release 1.3, R12 for the
partition and T13 for the top, gave SIGNOFF PASS, and every project check
of section 14 passed on their layouts, so that ``make signoff`` ended OPEN.
The credit round trip of section 7.4 falls one cycle short of the plan's
21 cycles of link latency, and ``signoff/pending`` lists that miss. The
release run of release 1.3 has not been made.

The RTL was frozen at commit 1de8848. The run record RTL Changes and RTL
Freeze lists every change since, each with the report, review finding or
failing test that called for it. Release 1.3 carries revision B (section
17) and the repairs of the receive FIFO's word offer (section 7.1), the
seq_lost decision across a sideband reset and the receive window after it
(sections 8.3 and 8.4), the Nak loop beside a replay-timer expiry (section
6.4), and the port disable with a held flit and the register port in reset
(interface specification, sections 4.3 and 4.7). The run record of release
1.3 gives its layout trials and record runs, and the README's targets table
gives their figures. Figures that rest on the SRAM's typical-only timing
view remain estimates after sign-off.

17. Revision B
==============

Revision B adds the link-down interrupt of section 10 and changes no other
function. It is part of ``rtl/``, and both levels are laid out from it as
sections 11 to 13 describe, with one layout and one hand-off set. The
scripts and patches that once built it as an ECO on the routed top of
release 1.1 stay in ``eco/`` and ``tools/``, outside the build and CI, and
run at commit 307c428.

17.1 RTL Change
---------------

Only ``llr_regs`` changes. The link-up sample already exists for
PORT_STATUS(p), so the change adds a fall detector on it, eight bits to each
of IRQ_STATUS and IRQ_ENABLE, eight terms to the ``irq`` request and the new
VERSION value.

=======================  ========================================================
Signal                   Revision B
=======================  ========================================================
``link_down[p]``         ``link_up_sample[p] & ~sts_link_up[p]``
``irq_status[15:8]``     W1C, set by ``link_down``, the event winning over the write
``irq_enable[15:8]``     RW from ``ahb_hwdata[15:8]``
``irq_request``          OR of ``irq_status & irq_enable`` over 16 bits
read data                IRQ_STATUS and IRQ_ENABLE give 16 bits, VERSION 0x4C4C5202
=======================  ========================================================

17.2 Bench Cases
----------------

The cases of revision B are in the runs of section 15.1. The
``errors`` run reaches a retry limit on a disabled port whose link is UP,
and cuts twelve UPs one clk_lnk cycle apart by ``rst_lnk_n``. In the bench a
link comes UP at a clk_fab edge, so an UP of one clk_lnk cycle is never
sampled and sets no bit, and every two cycles more add one sample. The
``rst_sb`` run reads PORT_STATUS(p) and IRQ_STATUS on alternate clk_fab
edges across a drop and checks that the bit is set one edge before the
first read of 0. It then disables ports 2 and 7 with their links UP and no
error, which sets no bit, and takes both links down while disabled by
``rst_sb_n``, a partner restart and ``rst_lnk_n``. The retry-limit case
always shows its error cycle, so without this case an event masked on a
disabled port without an error would pass every run.
