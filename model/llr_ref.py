#!/usr/bin/env python3
# ============================================================================
# llr_ref.py : reference model of one link-layer retry port
# ============================================================================

import argparse
import random
import sys

FLIT_BYTES = 256
HALF_BYTES = 128
BEAT_BYTES = 16
SEQ_MOD = 256
WINDOW = 32
BEHIND = 128

TYPE_DATA = 0b01
TYPE_CONTROL = 0b10

MSG_CREDIT = 1
MSG_INIT = 2


# ============================================================================
# CRCs
# ============================================================================

def crc16(data, crc=0xFFFF):
    """CRC-16/CCITT-FALSE: poly 0x1021, MSB first, no reflection, no final xor."""
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def crc8(data, crc=0x00):
    """CRC-8: poly 0x07, init 0x00, MSB first."""
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ 0x07) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def crc0_correction(old_header, new_header):
    """CRC0 change when header bytes 0..3 change, by linearity.

    CRC(a) ^ CRC(b) = CRC'(a ^ b) where CRC' has a zero initial value, so only the
    difference of the headers, followed by the unchanged 122 bytes as zeros, is needed.
    """
    diff = bytes(a ^ b for a, b in zip(old_header, new_header))
    return crc16(diff + bytes(HALF_BYTES - 2 - 4), crc=0x0000)


# ============================================================================
# Flit framing
# ============================================================================

def header(kind, seq, ack, nak, ack_seq):
    byte0 = (int(nak) << 3) | (int(ack) << 2) | kind
    return bytes([byte0, seq & 0xFF, ack_seq & 0xFF, 0])


def frame(payload, kind, seq, ack, nak, ack_seq):
    """Build a 256-byte flit over the fabric's bytes (header and CRCs overwritten)."""
    flit = bytearray(payload if payload is not None else bytes(FLIT_BYTES))
    if kind == TYPE_CONTROL:
        flit = bytearray(FLIT_BYTES)
        seq = 0
    flit[0:4] = header(kind, seq, ack, nak, ack_seq)
    set_crcs(flit)
    return bytes(flit)


def set_crcs(flit):
    crc_low = crc16(flit[0:126])
    flit[126] = crc_low >> 8
    flit[127] = crc_low & 0xFF
    crc_high = crc16(flit[128:254])
    flit[254] = crc_high >> 8
    flit[255] = crc_high & 0xFF


def fields(flit):
    byte0 = flit[0]
    return {
        "kind": byte0 & 0x3,
        "ack": bool(byte0 & 0x4),
        "nak": bool(byte0 & 0x8),
        "seq": flit[1],
        "ack_seq": flit[2],
    }


def good(flit):
    if len(flit) != FLIT_BYTES:
        return False
    low_ok = crc16(flit[0:126]) == (flit[126] << 8 | flit[127])
    high_ok = crc16(flit[128:254]) == (flit[254] << 8 | flit[255])
    return low_ok and high_ok and fields(flit)["kind"] in (TYPE_DATA, TYPE_CONTROL)


def rewrite(stored, ack, nak, ack_seq):
    """Egress rewrite of a replayed flit: new Ack fields, CRC0 corrected, CRC1 kept."""
    flit = bytearray(stored)
    old = bytes(flit[0:4])
    byte0 = (flit[0] & 0xF3) | (int(nak) << 3) | (int(ack) << 2)
    flit[0] = byte0
    flit[2] = ack_seq & 0xFF
    fix = crc0_correction(old, bytes(flit[0:4]))
    crc_low = ((flit[126] << 8) | flit[127]) ^ fix
    flit[126] = crc_low >> 8
    flit[127] = crc_low & 0xFF
    return bytes(flit)


def beats(flit):
    return [flit[k * BEAT_BYTES:(k + 1) * BEAT_BYTES] for k in range(FLIT_BYTES // BEAT_BYTES)]


# ============================================================================
# Sideband messages
# ============================================================================

def message(kind, payload):
    upper = ((kind & 0x7) << 21) | (payload & 0x1FFFFF)
    check = crc8(upper.to_bytes(3, "big"))
    return (upper << 8) | check


def parse_message(word):
    upper = word >> 8
    if crc8(upper.to_bytes(3, "big")) != word & 0xFF:
        return None
    kind = upper >> 21
    if kind not in (MSG_CREDIT, MSG_INIT):
        return None
    return kind, upper & 0x1FFFFF


# ============================================================================
# One port
# ============================================================================

def distance(origin, target):
    return (target - origin) % SEQ_MOD


class Port:
    """Link-layer state of one end once the link is UP (no initialization)."""

    def __init__(self, fifo_flits=6, retry_limit=7):
        self.fifo_flits = fifo_flits
        self.retry_limit = retry_limit
        self.next_seq = 0
        self.ack_ptr = 0
        self.retry = {}
        self.replay_ptr = None
        self.retries = 0
        self.error = False
        self.expected = 0
        self.received = False
        self.nak_armed = True
        self.nak_owed = False
        self.ack_owed = False
        self.fifo = []
        self.freed = 0
        self.sent = 0
        self.base = fifo_flits
        self.partner_freed = 0
        self.crc_errors = 0
        self.replays = 0
        self.protocol_errors = 0

    # credits and window

    def available(self):
        return (self.partner_freed + self.base - self.sent) % 256

    def unacked(self):
        return distance(self.ack_ptr, self.next_seq)

    def current_header(self):
        return self.received, self.nak_owed, (self.expected - 1) % SEQ_MOD

    # transmitter

    def transmit(self, payload=None):
        """Next flit to the PHY, or None. payload is a whole fabric flit on offer."""
        if self.error:
            return None, False
        ack, nak, ack_seq = self.current_header()
        if self.replay_ptr is not None:
            stored = self.retry[self.replay_ptr]
            flit = rewrite(stored, ack, nak, ack_seq)
            self.replay_ptr = (self.replay_ptr + 1) % SEQ_MOD
            if self.replay_ptr == self.next_seq:
                self.replay_ptr = None
            self.nak_owed = False
            self.ack_owed = False
            return flit, False
        if payload is not None and self.available() > 0 and self.unacked() < WINDOW:
            flit = frame(payload, TYPE_DATA, self.next_seq, ack, nak, ack_seq)
            self.retry[self.next_seq] = flit
            self.next_seq = (self.next_seq + 1) % SEQ_MOD
            self.sent = (self.sent + 1) % 256
            self.nak_owed = False
            self.ack_owed = False
            return flit, True
        if self.nak_owed or self.ack_owed:
            flit = frame(None, TYPE_CONTROL, 0, ack, nak, ack_seq)
            self.nak_owed = False
            self.ack_owed = False
            return flit, False
        return None, False

    def start_replay(self, origin):
        if origin == self.next_seq:
            return
        self.replay_ptr = origin
        self.retries += 1
        self.replays += 1
        if self.retries > self.retry_limit:
            self.error = True

    def timeout(self):
        if self.unacked() > 0 and self.replay_ptr is None:
            self.start_replay(self.ack_ptr)

    def take_ack(self, ack_seq, nak):
        target = (ack_seq + 1) % SEQ_MOD
        step = distance(self.ack_ptr, target)
        if step > self.unacked():
            if step < BEHIND:
                self.protocol_errors += 1
            return
        for _ in range(step):
            del self.retry[self.ack_ptr]
            self.ack_ptr = (self.ack_ptr + 1) % SEQ_MOD
        if step > 0:
            self.retries = 0
        if self.replay_ptr is not None:
            if distance(self.ack_ptr, self.replay_ptr) > self.unacked():
                self.replay_ptr = self.ack_ptr
            if self.replay_ptr == self.next_seq:
                self.replay_ptr = None
        if nak:
            self.start_replay(target)

    # receiver

    def owe_nak(self):
        if self.nak_armed:
            self.nak_owed = True
            self.nak_armed = False

    def receive(self, flit):
        """Flit from the PHY (None for a cut flit). Returns the flit for the FIFO, or None."""
        if flit is None or not good(flit):
            self.crc_errors += 1
            self.owe_nak()
            return None
        info = fields(flit)
        accepted = None
        if info["kind"] == TYPE_DATA:
            step = distance(self.expected, info["seq"])
            if step == 0:
                if len(self.fifo) < self.fifo_flits:
                    self.fifo.append(flit)
                    accepted = flit
                    self.expected = (self.expected + 1) % SEQ_MOD
                    self.ack_owed = True
                    self.nak_armed = True
                else:
                    self.protocol_errors += 1
            elif step >= BEHIND:
                self.ack_owed = True
            else:
                self.owe_nak()
        self.received = True
        if info["nak"]:
            self.take_ack(info["ack_seq"], True)
        elif info["ack"]:
            self.take_ack(info["ack_seq"], False)
        return accepted

    def fabric_read(self):
        if not self.fifo:
            return None
        self.freed = (self.freed + 1) % 256
        return self.fifo.pop(0)

    def credit_message(self):
        return message(MSG_CREDIT, self.freed | (self.fifo_flits - len(self.fifo)) << 8)

    def take_message(self, word):
        parsed = parse_message(word)
        if parsed is None:
            return
        kind, payload = parsed
        if kind == MSG_CREDIT:
            self.partner_freed = payload & 0xFF


# ============================================================================
# Two-ended exchange
# ============================================================================

def exchange(rng, flits=40, error_rate=0.1, fifo_flits=4, max_steps=20000):
    """Two ports, random flit corruption and sideband loss. Returns a list of failures."""
    ends = [Port(fifo_flits), Port(fifo_flits)]
    offered = [[], []]
    delivered = [[], []]
    wires = [[], []]
    sideband = [[], []]
    next_id = [0, 0]
    idle_steps = 0
    failures = []

    for _ in range(max_steps):
        for side in (0, 1):
            port = ends[side]
            payload = None
            if next_id[side] < flits:
                body = bytearray(rng.randbytes(FLIT_BYTES))
                body[4:8] = next_id[side].to_bytes(4, "big")
                payload = bytes(body)
            flit, first = port.transmit(payload)
            if first:
                offered[side].append(payload[4:126] + payload[128:254])
                next_id[side] += 1
            if flit is not None:
                wires[side].append(flit)

            if rng.random() < 0.5 and ends[side].fifo:
                got = ends[side].fabric_read()
                delivered[1 - side].append(got[4:126] + got[128:254])
            if rng.random() < 0.3:
                sideband[side].append(port.credit_message())

        for side in (0, 1):
            if wires[side]:
                flit = wires[side].pop(0)
                if rng.random() < error_rate:
                    corrupted = bytearray(flit)
                    corrupted[rng.randrange(FLIT_BYTES)] ^= 1 << rng.randrange(8)
                    flit = bytes(corrupted)
                ends[1 - side].receive(flit)
            if sideband[side]:
                word = sideband[side].pop(0)
                if rng.random() < error_rate:
                    word ^= 1 << rng.randrange(32)
                ends[1 - side].take_message(word)

        quiet = all(not wires[s] for s in (0, 1)) and all(not ends[s].nak_owed and not ends[s].ack_owed for s in (0, 1))
        idle_steps = idle_steps + 1 if quiet else 0
        if idle_steps > 8:
            for port in ends:
                port.timeout()
            idle_steps = 0

        done = all(len(delivered[s]) == flits for s in (0, 1))
        if done:
            break

    for side in (0, 1):
        if delivered[side] != offered[side][:len(delivered[side])]:
            failures.append(f"side {side}: flits out of order, lost or duplicated")
        if len(delivered[side]) != flits:
            failures.append(f"side {side}: {len(delivered[side])} of {flits} flits delivered")
        if ends[side].error:
            failures.append(f"side {side}: retry limit reached")
        if ends[side].protocol_errors:
            failures.append(f"side {side}: {ends[side].protocol_errors} protocol errors")
    return failures, ends


# ============================================================================
# Interrupt registers of revision B
# ============================================================================

PORTS = 8
LINK_BITS = 0xFF00


class FabricReset:
    """rst_fab_n as llr_regs sees it: two flops with asynchronous assertion, then two plain flops."""

    def __init__(self):
        self.release = [True, True]
        self.sync = [False, False]

    def edge(self, pin):
        """One clk_fab edge with the pin level just before it. True when the logic's reset acts at it."""
        acting = self.sync[1]
        if not pin:
            self.release = [False, False]
        released = self.release[1]
        self.sync = [not released, self.sync[0]]
        self.release = [pin, self.release[0] and pin]
        return acting

    def asserted(self, pin):
        """The asynchronous view, which forces irq low at once."""
        return not pin or not self.release[1]


class InterruptRegisters:
    """IRQ_STATUS, IRQ_ENABLE and irq of llr_regs, one call per clk_fab edge."""

    def __init__(self, ports=PORTS):
        self.ports = ports
        self.link_sample = [None] * ports
        self.error_sample = [False] * ports
        self.status = 0
        self.enable = 0
        self.irq_register = False

    def edge(self, link_up, error, in_reset, clear=0, enable=None):
        """link_up and error are the ports' sts_link_up and sts_error at the edge. clear and enable
        are the data of writes to IRQ_STATUS and IRQ_ENABLE whose data phase ends at this edge."""
        events = 0
        for port in range(self.ports):
            if self.link_sample[port] and not link_up[port]:
                events |= 1 << (8 + port)
            if error[port] and not self.error_sample[port]:
                events |= 1 << port
        irq_next = bool(self.status & self.enable)

        # The link-up sample has no reset, so it follows the link in reset too
        self.link_sample = list(link_up)
        if in_reset:
            self.status = 0
            self.enable = 0
            self.error_sample = [False] * self.ports
            self.irq_register = False
            return self.status
        self.status = (self.status & ~clear & 0xFFFF) | events
        if enable is not None:
            self.enable = enable & 0xFFFF
        self.error_sample = list(error)
        self.irq_register = irq_next
        return self.status

    def irq(self, reset_asserted=False):
        return self.irq_register and not reset_asserted


def interrupt_self_test(check):
    """The requests on one resource of the interface specification, revision B."""
    up = [True] * PORTS
    down = [False] * PORTS
    calm = [False] * PORTS
    some_up = [port < 4 for port in range(PORTS)]

    def running(regs, links, count, error=calm, **writes):
        for _ in range(count):
            regs.edge(links, error, False, **writes)
            writes = {}

    def fabric_pulse(regs, links_before, links_in_reset, links_after, asserted, drop_at=None):
        """rst_fab_n held for `asserted` edges. drop_at counts edges from the first one after the
        assertion. Returns the edges, in reset or not, and the status after the release."""
        reset = FabricReset()
        acting = []
        for index in range(1, asserted + 12):
            pin = index > asserted
            if drop_at is None:
                links = links_in_reset if index <= asserted + 4 else links_after
            else:
                links = links_before if index < drop_at else links_after
            acting.append(reset.edge(pin))
            regs.edge(links, calm, acting[-1])
        return acting

    # rst_lnk_n alone: no clk_fab edge sees the drop while the clocks stop
    regs = InterruptRegisters()
    running(regs, some_up, 4, enable=0x0100)
    status = []
    irq = []
    for _ in range(4):
        status.append(regs.edge(down, calm, False))
        irq.append(regs.irq())
    check("rst_lnk_n alone: bits of the ports that were UP at the first edge, once",
          status == [0x0F00] * 4, f"{[hex(value) for value in status]}")
    check("rst_lnk_n alone: irq one clk_fab cycle later", irq == [False, True, True, True], f"{irq}")

    # rst_fab_n alone, links UP and links down
    regs = InterruptRegisters()
    running(regs, up, 3)
    running(regs, down, 1, enable=0xFFFF)
    running(regs, up, 3)
    before = regs.status
    acting = fabric_pulse(regs, up, up, up, 8)
    first_out = acting.index(False, acting.index(True))
    check("rst_fab_n: logic in reset from the third edge to the fourth after the release",
          acting.index(True) == 2 and first_out == 8 + 4, f"{acting}")
    check("rst_fab_n alone, links UP: status and enable read 0, no bit set",
          before == LINK_BITS and regs.status == 0 and regs.enable == 0 and not regs.irq())
    regs = InterruptRegisters()
    running(regs, down, 3)
    fabric_pulse(regs, down, down, down, 8)
    check("rst_fab_n alone, links down: no bit set", regs.status == 0)

    # A drop while llr_regs is in reset, at each edge of the pulse
    outcome = {}
    for drop_at in range(1, 8 + 10):
        regs = InterruptRegisters()
        running(regs, up, 3)
        fabric_pulse(regs, up, None, down, 8, drop_at=drop_at)
        outcome[drop_at] = regs.status
    lost = [drop_at for drop_at, status in outcome.items() if status == 0]
    kept = [drop_at for drop_at, status in outcome.items() if status == LINK_BITS]
    check("drop in rst_fab_n: lost from edge 1 to the fourth after the release, set from the fifth",
          lost == list(range(1, 8 + 5)) and kept == list(range(8 + 5, 8 + 10)), f"lost {lost}, kept {kept}")

    # Both resets: at power-up, and later with the links UP
    regs = InterruptRegisters()
    reset = FabricReset()
    reset.sync = [True, True]
    first = None
    for index in range(24):
        regs.edge(down if index < 10 else up, calm, reset.edge(index >= 4))
        first = first or list(regs.link_sample)
    check("power-up: the sample takes 0 at the first edge, in reset, and no bit is set",
          first == down and regs.status == 0 and regs.link_sample == up)
    for edges_before_stop in (0, 1):
        regs = InterruptRegisters()
        running(regs, up, 3, enable=0xFFFF)
        reset = FabricReset()
        irq = []
        for index in range(1, 30):
            links = up if index <= edges_before_stop else down
            regs.edge(links, calm, reset.edge(index > 12))
            irq.append(regs.irq(reset.asserted(index > 12)))
        check(f"rst_lnk_n and rst_fab_n together, {edges_before_stop} edge before the stop: bits 0, irq low",
              regs.status == 0 and not any(irq))

    # Port disable in the error state, and with the link UP and no error
    regs = InterruptRegisters()
    error = [port == 4 for port in range(PORTS)]
    running(regs, up, 2)
    running(regs, up, 2, error=error)
    after_error = regs.status
    link = [port != 4 for port in range(PORTS)]
    running(regs, link, 2)
    check("port disable in the error state: bit p earlier, bit 8+p at the drop",
          after_error == 0x0010 and regs.status == 0x1010, f"{after_error:#06x} {regs.status:#06x}")
    regs = InterruptRegisters()
    running(regs, up, 6)
    check("port disable with the link UP and no error: no bit", regs.status == 0)

    # A drop and a new UP, several drops
    regs = InterruptRegisters()
    running(regs, up, 2)
    running(regs, down, 4)
    running(regs, up, 4)
    running(regs, down, 4)
    running(regs, up, 2)
    set_twice = regs.status
    running(regs, up, 1, clear=LINK_BITS)
    check("drop and new UP: the bit stays, two drops set it once and one write clears it",
          set_twice == LINK_BITS and regs.status == 0)

    # An event at the edge of the write that clears it, and the read of that data phase
    regs = InterruptRegisters()
    running(regs, up, 2)
    running(regs, down, 2)
    running(regs, some_up, 2)
    before = regs.status
    read = regs.edge(down, calm, False, clear=0xFFFF)
    check("event at the edge of its clearing write: the event wins",
          before == LINK_BITS and read == 0x0F00, f"{before:#06x} {read:#06x}")
    check("read in the data phase of that write: event bits 1, cleared bits 0", read & 0xF000 == 0)

    # Error bits: rst_fab_n in the error state, a clear in the cycle of the error
    regs = InterruptRegisters()
    error = [port == 2 for port in range(PORTS)]
    running(regs, up, 2)
    regs.edge(up, error, False, clear=0x0004)
    entered = regs.status
    fabric_pulse(regs, up, up, up, 8)
    regs.edge(up, error, False)
    check("error bit: a clear in the cycle of the error leaves it set, rst_fab_n sets it again",
          entered == 0x0004 and regs.status == 0x0004)


# ============================================================================
# Self-test
# ============================================================================

def self_test(seed):
    rng = random.Random(seed)
    results = []

    def check(name, ok, detail=""):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")

    check("CRC-16/CCITT-FALSE check value", crc16(b"123456789") == 0x29B1, f"0x{crc16(b'123456789'):04X}")
    check("CRC-8 poly 0x07 check value", crc8(b"123456789") == 0xF4, f"0x{crc8(b'123456789'):02X}")

    mismatches = 0
    for _ in range(2000):
        flit = frame(rng.randbytes(FLIT_BYTES), TYPE_DATA, rng.randrange(256),
                     rng.random() < 0.5, rng.random() < 0.5, rng.randrange(256))
        new = rewrite(flit, rng.random() < 0.5, rng.random() < 0.5, rng.randrange(256))
        full = bytearray(new)
        set_crcs(full)
        if bytes(full) != new or not good(new) or new[128:] != flit[128:]:
            mismatches += 1
    check("CRC0 correction equals full recomputation", mismatches == 0, f"{mismatches} of 2000 differ")

    flit = frame(rng.randbytes(FLIT_BYTES), TYPE_DATA, 5, True, False, 9)
    cut = bytearray(flit)
    cut[200] ^= 0x10
    check("corrupted flit fails its CRC", good(flit) and not good(bytes(cut)))

    word = message(MSG_CREDIT, 0x2A)
    check("sideband check accepts and rejects", parse_message(word) == (MSG_CREDIT, 0x2A)
          and parse_message(word ^ 0x100) is None)

    failures, ends = exchange(rng)
    detail = f"crc errors {ends[0].crc_errors}+{ends[1].crc_errors}, replays {ends[0].replays}+{ends[1].replays}"
    check("two-ended exchange with errors", not failures, "; ".join(failures) or detail)

    interrupt_self_test(check)

    return all(results)


def main():
    parser = argparse.ArgumentParser(description="Link-layer retry reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args.seed) else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
