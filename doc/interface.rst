==================================
Cecina-LLR Interface Specification
==================================

1. Conventions
==============

Cecina-LLR presents eight identical ports and one register port at its
pins. Every per-port signal is a flat vector at the top, and port p owns
bits [w·p+w−1 : w·p] of a signal that is w bits wide per port. The
partition ``llr_port`` has the same names without the port index. The
function behind the pins is given in the Cecina-LLR Specification, which
this document cites by section. Revision A is the released block.
Revision B adds a link-down interrupt to the register port (section 7). At
the pins it also lengthens one top scan chain by 16 flops (section 7.3).

A transfer on a valid/ready pair happens at a rising edge of the pair's
clock at which both are 1. A port without ready takes every cycle in which
its valid is 1. Outputs are driven by registers of their clock, and an
output's value carries no meaning while its valid is 0. Budgets are input
and output delays against the mean clock arrival at the port registers, and
apply at the slow and the fast corner.

2. Top-Level Ports
==================

The ports of ``cecina_llr`` are listed below. Widths are totals over the
eight ports.

====================  ====  =====  ===========  ===========  ======================
Port                  Dir   Width  Clock        Budget       Edge
====================  ====  =====  ===========  ===========  ======================
``clk_lnk``           in    1                                north edge of keep-out
``clk_scan``          in    1                                west
``clk_fab_out``       out   1      clk_fab                   north edge of keep-out
``clk_sb_out``        out   1      clk_sb                    north edge of keep-out
``rst_lnk_n``         in    1      async                     west
``rst_fab_n``         in    1      async                     west
``rst_sb_n``          in    1      async                     west
``scan_mode``         in    1      static                    west
``scan_en``           in    1      static                    west
``scan_in``           in    36     clk_scan     3.0 ns       south by port, 32-35 west
``scan_out``          out   36     clk_scan     3.0 ns       south by port, 32-35 west
``phy_tx_data``       out   1024   clk_lnk      355 ps       south
``phy_tx_valid``      out   8      clk_lnk      355 ps       south
``phy_rx_data``       in    1024   clk_lnk      355 ps       south
``phy_rx_valid``      in    8      clk_lnk      355 ps       south
``sb_tx_msg``         out   256    clk_sb       1,420 ps     south
``sb_tx_valid``       out   8      clk_sb       1,420 ps     south
``sb_rx_msg``         in    256    clk_sb       1,420 ps     south
``sb_rx_valid``       in    8      clk_sb       1,420 ps     south
``fab_tx_data``       in    2048   clk_fab      890 ps       north
``fab_tx_valid``      in    8      clk_fab      890 ps       north
``fab_tx_ready``      out   8      clk_fab      890 ps       north
``fab_rx_data``       out   2048   clk_fab      890 ps       north
``fab_rx_valid``      out   8      clk_fab      890 ps       north
``fab_rx_ready``      in    8      clk_fab      890 ps       north
``ahb_hsel``          in    1      clk_fab      980 ps       west
``ahb_haddr``         in    12     clk_fab      980 ps       west
``ahb_htrans``        in    2      clk_fab      980 ps       west
``ahb_hwrite``        in    1      clk_fab      980 ps       west
``ahb_hsize``         in    3      clk_fab      980 ps       west
``ahb_hwdata``        in    32     clk_fab      980 ps       west
``ahb_hready``        in    1      clk_fab      980 ps       west
``ahb_hrdata``        out   32     clk_fab      980 ps       west
``ahb_hreadyout``     out   1      clk_fab      980 ps       west
``ahb_hresp``         out   1      clk_fab      980 ps       west
``irq``               out   1      clk_fab      980 ps       west
====================  ====  =====  ===========  ===========  ======================

PHY and fabric pins of port p stand at the south and north edges of
partition p, in the order 0 to 7 from west. The sideband pins stand beside
their port's PHY pins. ``scan_in[4p+k]`` and ``scan_out[4p+k]`` belong to
chain k of ``u_portp``, and bits 32 to 35 to the top's chains. The RTL ties
``scan_out`` to 0, and the layout stitches the chains. ``scan_mode`` and
``scan_en`` are 0 in ``func`` and 1 in ``shift``.

Each port's fabric and sideband pins are timed against clk_fab and clk_sb,
which leave the block as ``clk_fab_out`` and ``clk_sb_out``. Resets are
asserted asynchronously and released inside the block (Cecina-LLR
Specification, section 9).

3. Partition Ports
==================

The partition has the ports below. Their budgets are derived in the
Cecina-LLR Specification, section 12.2.

===========================  ====  =====  =========  =========================================
Port                         Dir   Width  Clock      Meaning
===========================  ====  =====  =========  =========================================
``clk_lnk``                  in    1                 from the port's lnk gate
``clk_fab``                  in    1                 from the port's fab gate
``clk_sb``                   in    1                 from the port's sb gate
``rst_lnk_n``                in    1      async      raw pin, synchronized inside
``rst_fab_n``                in    1      async      raw pin, synchronized inside
``rst_sb_n``                 in    1      async      raw pin, synchronized inside
``scan_mode``                in    1      static
``scan_en``                  in    1      static
``scan_in``                  in    4      clk_scan   chains 0 to 3
``scan_out``                 out   4      clk_scan   tied to 0 in the RTL
``phy_tx_data``              out   128    clk_lnk    transmit beat
``phy_tx_valid``             out   1      clk_lnk
``phy_rx_data``              in    128    clk_lnk    receive beat
``phy_rx_valid``             in    1      clk_lnk
``sb_tx_msg``                out   32     clk_sb     sideband message
``sb_tx_valid``              out   1      clk_sb
``sb_rx_msg``                in    32     clk_sb
``sb_rx_valid``              in    1      clk_sb
``fab_tx_data``              in    256    clk_fab    fabric word to transmit
``fab_tx_valid``             in    1      clk_fab
``fab_tx_ready``             out   1      clk_fab
``fab_rx_data``              out   256    clk_fab    fabric word received
``fab_rx_valid``             out   1      clk_fab
``fab_rx_ready``             in    1      clk_fab
``bk_wr_en``                 out   1      clk_lnk    retry buffer write
``bk_wr_addr``               out   9      clk_lnk    ``{slot, beat}``
``bk_wr_data``               out   128    clk_lnk
``bk_rd_en``                 out   1      clk_lnk    retry buffer read
``bk_rd_addr``               out   9      clk_lnk    ``{slot, beat}``
``bk_rd_data``               in    128    clk_lnk    read data, four edges after the request
``cfg_enable``               in    1      clk_fab    PORT_ENABLE bit of the port
``cfg_retry_limit``          in    4      clk_fab    PORT_CTRL(p)
``cfg_replay_timeout``       in    16     clk_fab    REPLAY_TIMEOUT
``cfg_clear_errors``         in    1      clk_fab    toggles once per clear of CRC_ERRORS(p)
``cfg_clear_replays``        in    1      clk_fab    toggles once per clear of REPLAYS(p)
``sts_link_up``              out   1      clk_lnk    link state UP
``sts_error``                out   1      clk_lnk    error state
``sts_replaying``            out   1      clk_lnk    a replay is in progress
``sts_crc_errors``           out   16     clk_lnk    receive error count, saturating
``sts_replays``              out   16     clk_lnk    replay count, saturating
===========================  ====  =====  =========  =========================================

Every partition output is driven by a register of its domain. The only
logic allowed after that register is the AND with the domain's
asynchronous reset on a ready or valid output. Every data input is first
captured by a register of its domain.

4. Handshakes
=============

4.1 PHY
-------

A beat moves at every clk_lnk edge at which ``phy_tx_valid`` is 1. A flit
is 16 consecutive beats, beat 0 first, and ``phy_tx_valid`` never drops
within a flit except when ``rst_lnk_n`` is asserted. Flits may follow each
other with no gap. There is no back-pressure.

The receive side takes every beat with ``phy_rx_valid`` = 1 and expects the
same framing. When ``phy_rx_valid`` drops in mid-flit, the partial flit is
discarded as a receive error and the next valid beat is taken as beat 0.

The replay after a Nak is timed at the pins (Cecina-LLR Specification,
section 6.4). Cycles are counted at the pins from the cycle in which the
last beat of a good flit carrying the Nak is on ``phy_rx``. With no flit
in flight in cycle 1, the first replayed beat is on ``phy_tx`` in cycle 9.
A replayed flit is in flight once its first read is registered at
``bk_rd_addr``, so a replay that has read nothing by then, a timer replay
included, gives way to the Nak's. With a flit in flight whose
beat 15 is on ``phy_tx`` in cycle T, it follows in cycle 9 or T + 1,
whichever is later, and in cycle 9 or T + 6 when the flit in flight is a
first transmission to the bank of the first replayed flit. A replay
started by the timer keeps the same bank rule. When it is pending by the
time beat 10 of the flit in flight is on ``phy_tx``, its first beat is on
``phy_tx`` in cycle T + 1, or T + 6 behind a first transmission to its own
bank. When that read falls due while the phy_rx register holds the last
beat of a flit with the nak flag set, the flit's verdict either rewinds and
replaces the timer replay, or the beat follows one cycle later (Cecina-LLR
Specification, section 6.4).

4.2 Sideband
------------

A message moves at every clk_sb edge at which ``sb_tx_valid`` is 1, one
message per cycle. Messages may be sent in consecutive cycles. The receive
side takes every cycle with ``sb_rx_valid`` = 1, checks it and drops it when
its check or type is bad. In the window after the release of ``rst_sb_n``
it drops every message (Cecina-LLR Specification, section 8.3). The format
is given in the Cecina-LLR Specification, section 8.1, and the transmitter
keeps to the rules below.

* Every message sent has a good check, a known type and its unused payload
  bits at 0.
* A CREDIT is sent only in UP, at the first clk_sb edge at which the freed
  count differs from the one last sent, and otherwise 8 clk_sb cycles after
  the last CREDIT.
* An INIT is sent every 8 clk_sb cycles in INIT, the first one at the first
  clk_sb edge of the phase. In UP an INIT is sent only as the one answer to
  an INIT of the phase of the last UP with seen = 1 and ack = 0.
* The phase field is 0 after ``rst_sb_n`` and steps by one at every entry to
  INIT, so the first INIT after ``rst_sb_n`` carries phase 1. ``rst_lnk_n``
  keeps the phase.

4.3 Fabric Transmit
-------------------

A word moves at a clk_fab edge at which ``fab_tx_valid`` and
``fab_tx_ready`` are both 1. Eight words that move make one flit, and the
first word after the fabric side leaves reset is word 0. The fabric has no
framing signal, so both sides count words.

* ``fab_tx_ready`` is 1 while the ingress can take one more word. It stays
  1 through back-to-back flits at the full rate. It can fall between two
  words of a flit only while the link layer holds the complete flit ahead of
  it (Cecina-LLR Specification, section 4.1), and the fabric then holds its
  word until ``fab_tx_ready`` returns. It returns at the first clk_fab edge
  after the clk_lnk edge at which the framer takes beat 0 of the flit ahead,
  which is no later than the edge that registers that beat at ``phy_tx``.
* ``fab_tx_ready`` does not depend on ``fab_tx_valid`` in the same cycle.
* The fabric may raise and drop ``fab_tx_valid`` at any edge. A word offered
  and withdrawn before it moves is not taken, and a pause in mid-flit delays
  only that flit.
* ``fab_tx_ready`` is not raised for a new flit while ``cfg_enable`` is 0.
  Every flit whose first word has moved before ``cfg_enable`` falls, or at
  the first clk_fab edge after, is completed and sent while the port is
  disabled, as credits and the link allow.

4.4 Fabric Receive
------------------

A word moves at a clk_fab edge at which ``fab_rx_valid`` and
``fab_rx_ready`` are both 1. Once word 0 of a flit is offered,
``fab_rx_valid`` stays 1 and ``fab_rx_data`` stays stable until that word
moves, and so on until word 7 has moved. It drops within a flit only when
``rst_fab_n`` is asserted. ``fab_rx_ready`` may change at any edge. Words
carry the whole received flit, header and CRC bytes included, with beat 2w
in bits [127:0] and beat 2w+1 in bits [255:128] of word w.

4.5 Bank Interface
------------------

These ports join the partition to its ``llr_bank_ctrl`` at the top.

* A write moves at every clk_lnk edge with ``bk_wr_en`` = 1. Each beat of a
  first transmission is written at the same edge at which it is registered
  at ``phy_tx``.
* A read request moves at every clk_lnk edge with ``bk_rd_en`` = 1. If the
  request is registered at edge e, ``bk_rd_data`` holds the word after edge
  e+3 and the partition captures it at edge e+4.
* Address bit 4 selects the bank. The partition never issues a read and a
  write with equal bit 4 for the same edge. The bank controller lets the
  write win and drops the read if it ever happens, and a bench assertion
  flags it.

4.6 Configuration and Status
----------------------------

``cfg_enable``, ``cfg_retry_limit`` and ``cfg_replay_timeout`` are levels
from ``llr_regs``. ``cfg_clear_errors`` and ``cfg_clear_replays`` are
toggles, and every change clears the counter once. The link layer registers
a change of a level at the first clk_lnk edge after the ``llr_regs``
register changes, and the ingress uses ``cfg_enable`` on clk_fab as it is.
A change of a toggle clears its counter at the third clk_lnk edge after
it. ``cfg_replay_timeout`` is loaded at the next restart of the replay
timer. ``sts_*`` are clk_lnk registers. A counter changes at most once
per received flit, by one or two (a credit overrun and an Ack beyond the
next sequence number can come from one flit), so one clk_fab sample of it
is whole.

4.7 Resets and the First Cycles After
-------------------------------------

Each port group follows the reset of its own domain as below. Edges are
counted in the domain's own clock from the first edge after the pin
changes. A domain's synchronous reset is asserted from the second edge
after its reset pin is asserted to the fourth edge after it is released.
Registers take their reset values at the third edge after the assertion,
and a registered output of the domain can change first at the fifth edge
after the release.

==================================  ===================================  =====================================================
Ports                               While the domain is in reset         After the release
==================================  ===================================  =====================================================
``phy_tx_valid``                    0 at once                            0 until the link is UP
``phy_rx_*``                        ignored                              ignored until the receiver is armed in INIT
``sb_tx_valid``                     0 at once                            first INIT, at the fifth clk_sb edge at the earliest
``sb_rx_*``                         ignored                              taken once the sideband side has left reset
``fab_tx_ready``                    0 at once                            0 through the fourth clk_fab edge
``fab_tx_valid``, ``fab_tx_data``   ignored                              a word offered at once waits for ``fab_tx_ready``
``fab_rx_valid``                    0 at once                            0 through the fourth clk_fab edge, FIFO empty
AHB transfers                       from the third edge end at once,     held through the fifth clk_fab edge, then act
                                    do nothing and read 0
``irq``                             0 at once                            0 until an enabled status bit is set
``bk_wr_en``, ``bk_rd_en``          0                                    0 until the link is UP
``sts_*``                           0                                    follow the link layer
==================================  ===================================  =====================================================

The PHY, bank and status ports belong to ``rst_lnk_n``, the fabric ports and
the AHB port to ``rst_fab_n``, and the sideband ports to ``rst_sb_n``. While
``rst_lnk_n`` is asserted clk_fab and clk_sb stop, and so do ``clk_fab_out``
and ``clk_sb_out``. No fabric, sideband or AHB transfer can happen then, and
the fabric-side registers keep their values. Because ``rst_lnk_n`` leaves
``llr_regs`` as it is, an AHB transfer in the first clk_fab cycle after the
divided clocks restart acts as usual. A read of PORT_STATUS(p) or of a
counter whose address phase ends at the first clk_fab edge after the restart
returns the sample of the last edge before the stop. With the top's and the
partition's lnk synchronizers at the same edge, or the top's first, that
sample shows the state from before the reset, such as link up 1 and the old
counts. When the partition's synchronizer sees the assertion one clk_lnk
edge first and the divided clocks last rise at the third clk_lnk edge after
the top's synchronizer sees it, the sample shows the reset values
(Cecina-LLR Specification, section 9.2). Reads from the second edge on show
the state within the bound of section 5.3.

``ahb_hresp`` is OKAY at all times. From the instant ``rst_fab_n`` is
asserted until it is released, ``ahb_hreadyout`` is 1, as AMBA AHB-Lite asks
of a slave during the bus reset, so every transfer ends without wait states.
When ``llr_regs`` is out of reset at the assertion, a transfer whose address
phase ends at the first clk_fab edge after it acts at the second edge as
usual, and the reset at the third edge then returns a written register to
its reset value, so the port uses a written level for one clk_fab cycle. A
write whose address phase ends at the second edge does nothing. Reads at
both edges return the registers as they stood at the end of the address
phase. A transfer whose address phase ends at the third edge or later, while
the pin is asserted, does nothing, and a read returns 0, except at the last
edge before the release (below). A clearing write to a counter in these
edges is given in section 6.

After the release, a transfer whose address phase ends at the first, second,
third or fourth clk_fab edge is held with ``ahb_hreadyout`` at 0 until the
sixth edge, which ends its data phase. A write takes effect at that edge,
and a read returns the registers as they stood at the end of its address
phase. Transfers whose address phase ends at the fifth edge or later have no
wait states. The port ends a held transfer at the first edge with
``ahb_hready`` at 1, so ``ahb_hready`` must be the bus's HREADY, which is
``ahb_hreadyout`` when the block is the only slave. A new assertion of
``rst_fab_n`` while a transfer is held raises ``ahb_hreadyout`` at once. If
it comes before the fifth edge after the release, the transfer ends at the
next edge without acting, and a read returns 0. If it comes later, the
transfer has no wait state left and acts at the sixth edge.

A transfer whose address phase ends at the last clk_fab edge before the
release is taken while the pin still holds ``ahb_hreadyout`` at 1, and
``ahb_hreadyout`` then falls at the release, asynchronously and on a path
that is not timed. If the fall reaches the bus before the next edge, the
transfer is held and acts at the sixth edge like those above. If it comes
later, the transfer ends at that edge and does nothing, and a read returns
0. Near that edge the master and the other slaves can sample HREADY
differently, and the same holds for the rise at a new assertion during a
held transfer. A master and interconnect reset by ``rst_fab_n`` meet neither
case, and the Cecina-LLR Integration Notes, section 10, require it.

``phy_tx_valid``, ``sb_tx_valid``, ``fab_tx_ready``, ``fab_rx_valid`` and
``irq`` are forced to 0 from the instant their domain's reset is asserted,
whatever the state before, and are registers with a known value at every
edge after the release. No control output is therefore unknown once every
reset has been asserted and released. The data outputs may be unknown
while their valid is 0.

The receive side sees ``rst_fab_n`` from the first clk_lnk edge after the
second clk_fab edge after its assertion, and until the first clk_lnk edge
after the fourth clk_fab edge after its release. A good data flit in order
whose verdict falls in that window, or which has any beat registered at
``phy_rx`` while it lasts, is acknowledged and discarded. A flit committed
before it and not yet read is cleared from the FIFO. Both count in the
freed count. A flit whose beat 0 is registered at ``phy_rx`` at or after the
fourth clk_fab edge after the release is delivered to the fabric.

``rst_sb_n`` alone takes the link DOWN within two clk_lnk cycles of the
second clk_sb edge after its assertion and clears ``sts_link_up``. The
transmitter finishes the flit in flight and starts no other, and a flit
being received is dropped without a receive error. The port takes no
sideband message in the 24 clk_sb cycles after the release (Cecina-LLR
Specification, section 8.3). The link then initializes again with the
seq_lost flag that the link layer kept, which is 0 once traffic runs, and
loses or repeats no flit (Cecina-LLR Specification, section 8.4).

4.8 Forwarded Clocks
--------------------

``clk_fab_out`` and ``clk_sb_out`` are clock-gate outputs of the root
clock. Each rising edge falls on a clk_lnk rising edge and each falling
edge on the next clk_lnk falling edge. Once started, ``clk_fab_out`` rises
at every second and ``clk_sb_out`` at every fourth clk_lnk rising edge,
each rising edge of ``clk_sb_out`` with one of ``clk_fab_out``.

* Neither rises from the fourth clk_lnk edge after ``rst_lnk_n`` is
  asserted until it is released, and both stay low.
* After the release their first rising edges fall on one clk_lnk edge, no
  later than the sixth.
* In ``shift`` both carry clk_scan.

These edges are counted from the pin as the top's lnk synchronizer sees it.
A partition's lnk synchronizer can see the same assertion or release one
clk_lnk edge earlier or later (Cecina-LLR Specification, section 9.2), so
the partition's link layer can enter and leave its reset one edge before
or after the edges that the top's count implies. The partitions' clk_fab
and clk_sb stop and start at the same edges as ``clk_fab_out`` and
``clk_sb_out``.

5. Register Port
================

5.1 Transfers
-------------

The register port is an AHB-Lite slave on clk_fab with zero wait states,
except after a release of ``rst_fab_n`` (section 4.7).
A transfer acts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are 1 and ``ahb_hsize`` is 2 at the end of its address phase. IDLE and BUSY
transfers and other sizes do nothing and read 0. ``ahb_haddr[1:0]`` are
ignored. The register map, with offsets, access kinds and reset values, is
given in the Cecina-LLR Specification, section 10.

* A write takes ``ahb_hwdata`` at the end of its data phase, and the
  register holds the new value from that edge.
* A read returns its data in the data phase. ``ahb_hrdata`` is 0 in every
  other cycle.
* A read in the data phase of a write to PORT_ENABLE, IRQ_STATUS,
  IRQ_ENABLE, REPLAY_TIMEOUT or PORT_CTRL(p) returns the value that the
  write leaves. A read of PORT_STATUS(p) or of a counter returns the last
  clk_fab sample of the partition's value.
* Each write acts at the end of its own data phase, so of two writes to one
  register in consecutive transfers the second one stands.

5.2 Access Kinds
----------------

Each access kind behaves as below.

============================  ===============================================================
Access                        Behaviour
============================  ===============================================================
RO                            reads the value, a write does nothing
RW                            reads back the last value written in its defined bits
W1C                           a 1 clears the bit and a 0 leaves it, the read shows the bits
RO, write clears              a write of any value clears the counter in the partition
============================  ===============================================================

5.3 Timing of Effects
---------------------

The effects of register writes and the freshness of reads are bounded as
below, counted from the clk_fab edge that ends the write's data phase.

=====================================  ================================================================
Item                                   Bound
=====================================  ================================================================
PORT_ENABLE, PORT_CTRL in the port     used by the link layer within 2 clk_lnk cycles
REPLAY_TIMEOUT in the port             used no later than the next restart of the replay timer
counter clear                          acts at the third clk_lnk edge
PORT_STATUS and counter reads          show the state of at most 4 clk_lnk cycles before the read's
                                       address phase ends, except a read at the first clk_fab edge
                                       after the divided clocks restart (section 4.7)
read after a clearing write            cleared value when the read's address phase ends at the
                                       third clk_fab edge after the write or later
IRQ_STATUS bit                         set on the first clk_fab edge after ``sts_error`` rises
IRQ_STATUS bit 8+p (revision B)        set on the first clk_fab edge after ``sts_link_up`` falls
``irq``                                follows IRQ_STATUS & IRQ_ENABLE one clk_fab cycle later
timer replays, no Ack or Nak between   start REPLAY_TIMEOUT + 1 clk_lnk cycles apart
=====================================  ================================================================

Counters saturate at 0xFFFF. A new retry limit applies from the next
replay start. Every value of REPLAY_TIMEOUT and of a retry limit is taken
and behaves as above. Values of REPLAY_TIMEOUT below 512 or retry limits
below 2 can make a sound link time out on its own replays or stop after a
link-up replay (Cecina-LLR Specification, section 6.2), so they serve for
test only.

6. Requests on One Resource
===========================

The cases below are those where two requests can meet on one address or
resource. Each gives the outcome, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A clear that reaches a counter at the clk_lnk edge at which the
       counter counts an event
     - The clear acts first and the event is counted, so the counter reads
       the events of that edge, 1, or 2 for CRC_ERRORS when a receive error
       and an Ack beyond the next sequence number come from one flit.
   * - A clearing write to CRC_ERRORS(p) and a bad or cut flit
     - A receive error is counted at the third clk_lnk edge after the edge
       that registers the flit's last beat at ``phy_rx`` (for a cut flit,
       the edge that registers ``phy_rx_valid`` = 0), and the clear acts at
       the third clk_lnk edge after the clk_fab edge that ends the write's
       data phase. The error therefore survives the clear when that clk_fab
       edge is no later than the edge that registers the last beat or the
       drop, and is cleared otherwise.
   * - A read of a counter in the data phase of its clearing write
     - The read returns the count before the clear.
   * - A read of IRQ_STATUS whose address phase ends at the clk_fab edge that
       sets a bit
     - The read shows the bit set.
   * - Two clearing writes to one counter in consecutive transfers
     - The toggle changes twice and the counter is cleared twice. Events
       between the two clears are lost to the second.
   * - A write of 1 to an IRQ_STATUS bit in the cycle in which its port
       enters the error state
     - The bit stays set.
   * - ``rst_fab_n`` while a port is in its error state
     - ``llr_regs`` is reset, PORT_ENABLE returns to 0xFF, the port stays in
       error, and its IRQ_STATUS bit is set again after the release.
   * - ``rst_fab_n`` alone, any counter value
     - CRC_ERRORS and REPLAYS keep their values, because the counters belong
       to the link layer. The reset of the clear toggles in ``llr_regs``
       does not clear them, and a clearing write whose data phase ended
       before ``rst_fab_n`` was asserted takes effect. With edges counted as
       the top's fab synchronizer sees the pin, a clearing write whose data
       phase ends at the first clk_fab edge after the assertion clears its
       counter unless the partition's synchronizer sees the assertion one
       edge before the top's. One whose data phase ends at the second edge
       clears it only when the partition's synchronizer sees the assertion
       one edge after the top's (Cecina-LLR Specification, section 9.2).
       Later writes do nothing.
   * - An Ack and a Nak for the same sequence number A, in one header or in
       two flits in either order
     - A header with nak = 1 is a Nak whatever its ack flag. The first of the
       two frees the flits through A and the second frees nothing. The Nak
       starts a replay from A + 1 in either order, and the Ack does not stop
       it.
   * - A Nak and a replay-timer expiry in the same cycle, or a Nak whose
       rewind comes before the timer replay has read a flit
     - One replay is sent, from the Nak's A + 1, which is then the oldest
       unacknowledged flit. REPLAYS counts it once (Cecina-LLR
       Specification, section 6.2). With the consecutive count at the retry
       limit, an expiry before the Nak's verdict puts the port in its error
       state instead, and no replay is sent (Cecina-LLR Specification,
       section 6.4).
   * - An Ack, or a Nak that starts no replay, in the cycle of a replay-timer
       expiry
     - The Ack or Nak is used first. If it frees a flit the timer restarts
       and no replay starts. Otherwise the timer's replay starts one cycle
       later, from the oldest unacknowledged flit.
   * - Two Naks in one replay
     - The second Nak frees its flits and restarts the replay from its own
       A + 1 after the flit in flight. A flit whose read is granted in the
       cycle of the second Nak counts as in flight and is sent whole.
       REPLAYS counts both. The consecutive count clears first if the second
       Nak freed a flit, then counts the restart.
   * - An Ack during a replay
     - The Ack frees its flits and the replay goes on. Whether freed flits not
       yet replayed are still sent is free, since the receiver discards them
       as duplicates.
   * - A replay read and a write on one bank
     - Not issued by the partition. A replay whose first flit lives in the
       bank that the flit in flight is writing waits until the last write has
       reached the SRAM. If the bank controller ever sees both, the write
       wins, the read is dropped and the bench assertion fails. A read and a
       write to the two different banks of a port in one cycle both go
       ahead.
   * - A fabric flit offered in a Nak's verdict window
     - The ingress may take the flit as usual, but the framer starts nothing
       until the cycle after the verdict. A good verdict starts the replay first, 9 cycles
       after the last beat of the Nak flit, and the new flit follows the
       replay. A bad verdict ignores the Nak, and the new flit starts at
       once.
   * - Port disable (``cfg_enable`` = 0) with traffic running
     - The flit in flight is completed, and the fabric flits begun by the
       disable are sent as section 4.3 gives. No other flit is taken from
       the fabric. Replays, Acks, Naks, receive and credits go on, and the
       link stays UP.
   * - ``cfg_enable`` = 0 while the port is in its error state
     - The error clears, the port goes to DOWN and then INIT with
       seq_lost = 1, and both ends discard their unacknowledged flits at the
       next UP.
   * - The retry limit reached while ``cfg_enable`` = 0
     - The port is in its error state for one clk_lnk cycle and then leaves
       it as above. Whether IRQ_STATUS and PORT_STATUS(p) show that cycle is
       free, since ``llr_regs`` samples ``sts_error`` at clk_fab edges only.
   * - An Ack or Nak received in the error state
     - The receiver goes on, so an Ack frees its flits. The replay timer is
       stopped and no flit is sent. With a retry limit of 1 or more, a Nak
       that frees a flit rewinds the replay pointer, counts in REPLAYS and
       sets PORT_STATUS(p) bit 2, and its replay is never sent, because
       leaving the error state restarts the sequence numbers. A Nak that frees nothing reaches the retry
       limit again and changes nothing.
   * - A retry limit written below the current count of consecutive replays
     - The next replay start reaches the limit, and the port enters its
       error state.
   * - A credit return (CREDIT) arriving during link initialization or in
       the cycle of UP
     - It updates the partner freed count in every state but does not set
       the base. The base is set by the first CREDIT received after UP, and
       until then no data flit is sent (Cecina-LLR Specification, section
       8.5).
   * - A CREDIT and an INIT in consecutive sideband cycles
     - Each is applied in its own cycle in arrival order. The credits after
       UP do not depend on the order, because the INIT's free entries are
       not used.
   * - A CREDIT and an answer due for sending in the same clk_sb cycle
     - One message goes per cycle. The answer goes first and the CREDIT
       follows, carrying the count of the cycle it is sent in. An INIT of
       the INIT state is never due with either, since INIT messages other
       than answers go only in INIT and CREDITs only in UP.
   * - An Ack or Nak that becomes owed in the cycle in which a flit's header
       is taken
     - That flit carries the Ack and Nak state from before, and the next
       flit carries the new one.
   * - A receive FIFO entry freed by the fabric while an arriving flit claims
       one
     - The entry counts as free for the flit when word 7 of its last flit
       moved at a clk_fab edge no later than one clk_lnk edge after the edge
       that registers the flit's beat 0 at ``phy_rx``. Otherwise a flit that
       finds no other entry is refused as an overrun, which only a partner
       that overruns its credits can cause.
   * - ``rst_fab_n`` during a fabric read
     - ``fab_rx_valid`` drops at once and the flit is cut. Every committed
       entry is cleared and counted in the freed count. The fabric must be
       reset by the same ``rst_fab_n`` and drop its partial flit. The
       ingress discards its flits, except one that the framer has started,
       which is sent whole.
   * - A data flit arriving while the fabric side is in reset
     - A good in-order flit is acknowledged and discarded and counted in the
       freed count. Other flits are handled as in the Cecina-LLR
       Specification, section 5.3.
   * - ``rst_lnk_n`` during a fabric transfer
     - clk_fab stops and no word moves. After the release the transfer
       continues where it stopped. A flit that the framer had started is
       lost and a flit being collected is kept.
   * - An INIT with seen = 0 while UP
     - The partner has restarted, whatever the phase (after ``rst_sb_n`` the
       phase can repeat the one of the last UP). The end goes back to
       INIT, finishes the flit in flight and stays idle, ``sts_link_up``
       drops and the receiver re-arms after ``phy_rx_valid`` has been low for
       one cycle. If either end's last INIT carries seq_lost = 1, both ends
       discard their unacknowledged flits at UP and restart at sequence 0.
       Otherwise no flit is lost or duplicated.
   * - An INIT with seen = 1 while UP
     - If its phase is the one that brought the end UP and its ack is 0, it
       is answered once with INIT (armed = 1, seen = 1, ack = 1). An INIT with
       ack = 1 is ignored. An INIT of another phase is a restart, as above.
   * - An INIT left over from an earlier phase, arriving after a reset
     - Its echo does not match the receiver's new phase, so it counts for
       nothing, and the handshake waits for a message of the new phase.
   * - A flit arriving while the link is in INIT
     - Nothing is used from it, its Ack and Nak fields included, and no error
       is counted. A data flit is replayed by the partner after UP.
   * - ``rst_lnk_n`` at this end while the partner is UP
     - This end sends no CREDIT until it is UP again, so the partner never
       applies a freed count that restarted at 0. The partner's flits that
       arrive during INIT are discarded without effect.
   * - A replay at link-up, from the partner's next expected number
     - It is counted in REPLAYS and in the consecutive count of the retry
       limit, like the replay of a Nak.
   * - An INIT with seen = 0 while the port is in its error state
     - The link goes back to INIT and may come UP again, but the
       transmitter stays idle until the error is cleared.
   * - ``rst_sb_n`` alone during traffic
     - As in section 4.7, the link goes DOWN, finishes the flit in flight,
       drops a flit being received, takes no sideband message for 24 clk_sb
       cycles after the release and comes UP again with seq_lost = 0. No
       flit is lost or repeated at the fabric.

7. Revision B: Link-Down Interrupt
==================================

Revision B lets software learn that a link has dropped without polling the
eight PORT_STATUS registers. The partitions, the pins, the clocks, the
budgets and every other register keep their revision A behaviour.

7.1 Registers
-------------

Revision B changes the three registers below. The other fields of IRQ_STATUS
and IRQ_ENABLE keep their revision A meaning.

==============  ==========  ======  ==========  ==========================================
Register        Bits        Access  Reset       Revision B
==============  ==========  ======  ==========  ==========================================
VERSION         [31:0]      RO      0x4C4C5202  constant (revision A: 0x4C4C5201)
IRQ_STATUS      [8+p]       W1C     0           link-down event of port p
IRQ_ENABLE      [8+p]       RW      0           enables IRQ_STATUS bit 8+p into ``irq``
==============  ==========  ======  ==========  ==========================================

The link-up sample is the clk_fab register behind PORT_STATUS(p) bit 0. It
takes ``sts_link_up`` of port p at every clk_fab edge, in reset too, and has
no reset of its own. Port p has a link-down event at a clk_fab edge when the
sample holds 1 and ``sts_link_up`` is 0 at that edge. The event sets
IRQ_STATUS bit 8+p at that edge unless ``llr_regs`` is in reset. ``irq`` is
the OR of IRQ_STATUS & IRQ_ENABLE over bits 15:0, one clk_fab cycle later,
and is forced to 0 by ``rst_fab_n`` as in revision A.

Each fall of the link-up sample from 1 to 0 gives one event. A link leaves
UP through ``rst_lnk_n``, ``rst_sb_n``, a partner restart (an INIT with
seen = 0, or of another phase, while UP), a port disable in the error state,
and the retry limit reached while the port is disabled. The link then stays
out of UP for at least two clk_sb cycles, because an INIT of the new phase
must be sent and answered on the sideband before the next UP, so at least
four clk_fab edges see it down. A port disable with the link UP and no error
leaves the link UP and gives no event. An UP that ends before a clk_fab edge
has sampled it gives no event, and PORT_STATUS(p) never shows it. Several
drops before software clears the bit set it once.

A read of PORT_STATUS(p) returns the sample, and a read of IRQ_STATUS the
value that the edge leaves, so the bit is set one clk_fab edge before a read
of PORT_STATUS(p) first returns bit 0 as 0. The delay from the sideband or
reset pins to ``sts_link_up`` is the link layer's, as for PORT_STATUS(p) in
revision A.

7.2 Requests on One Resource
----------------------------

The cases below add to those of section 6 for revision B.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_lnk_n`` alone while links are UP
     - ``llr_regs`` is not reset. Each port whose link was UP sets its bit
       8+p once. ``sts_link_up`` falls at the third clk_lnk edge after the
       pin as the partition's synchronizer sees it, and the divided clocks
       stop from the fourth edge after the pin as the top's sees it
       (section 4.8). The two can see the pin one clk_lnk edge apart in
       either order. When the top's synchronizer sees it at the same edge
       or first, the link-up sample keeps 1 while the clocks are stopped and
       the bit is set at the first clk_fab edge after they restart. When
       the partition's sees it first, the last clk_fab edge before the stop
       can follow the fall, and the bit is then set at that edge. Either way
       a read whose address phase ends at the first clk_fab edge after the
       restart shows the bits, and ``irq`` is 1 by the second clk_fab edge
       after the restart where enabled. Ports that were not UP set nothing.
   * - ``rst_fab_n`` alone, links UP
     - ``llr_regs`` is reset, so bits 15:8 of IRQ_STATUS and all of
       IRQ_ENABLE read 0 from the fifth clk_fab edge after the release. The
       links stay UP and no bit 8+p is set. Bits 7:0 behave as in section 6,
       so a port still in its error state sets bit p again.
   * - ``rst_fab_n`` alone, links down
     - No bit is set, during or after the reset.
   * - A drop while ``rst_fab_n`` holds ``llr_regs`` in reset
     - The sample follows ``sts_link_up`` in reset, so an event from the
       third clk_fab edge after the assertion to the fourth edge after the
       release is lost. A bit set by an event at the second edge is cleared
       at the third. An event at the fifth edge after the release or later
       sets the bit.
   * - ``rst_lnk_n`` and ``rst_fab_n`` together, as at power-up
     - Every bit reads 0 after the releases, and ``irq`` is 0 throughout. At
       power-up the sample and bits 15:8 can be unknown or set until the
       reset of ``llr_regs`` acts, which it does at least eight clk_fab
       edges before ``rst_fab_n`` is released (Cecina-LLR Specification,
       section 9.3). With both asserted later while links are UP,
       ``rst_fab_n`` outlasts the restart of the divided clocks, so the event
       at the first clk_fab edge after the restart is lost or cleared.
   * - A port disable (``cfg_enable`` = 0) in the error state, which takes
       the link DOWN
     - ``sts_link_up`` falls within two clk_lnk cycles of the clk_fab edge
       that ends the write's data phase, and bit 8+p is set at the next
       clk_fab edge, the second after that edge at the latest. Bit p was set
       earlier, when the port entered its error state.
   * - The retry limit reached while ``cfg_enable`` = 0 with the link UP
     - The port is in its error state for one clk_lnk cycle and then goes
       DOWN, so bit 8+p is set. Whether bit p is set is free, as in
       section 6.
   * - A port disable with the link UP and no error
     - The link stays UP and bit 8+p is not set.
   * - A drop and a new UP within one clk_fab sample
     - Cannot happen, since a drop lasts at least two clk_sb cycles
       (section 7.1). The bit records falls of the clk_fab sample only. A new
       UP does not clear it.
   * - A link-down event at the clk_fab edge that ends the data phase of a
       write of 1 to bit 8+p
     - The event wins and the bit stays set, as for bits 7:0.
   * - A read in the data phase of that write
     - The read returns the value that the write leaves, so bit 8+p reads 1
       and the bits that the write cleared without an event read 0.

7.3 Scan
--------

Revision B adds 16 scan flops to the top chain that passes the register
block. Its length grows by 16 flops, an even number, so its inversion is as
in revision A. The Cecina-LLR Integration Notes give the lengths of every
chain in both revisions.
