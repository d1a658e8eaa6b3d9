# ============================================================================
# revb_gates.py : gate-level change of revision B, from the RTL change
# ============================================================================

# Read by eco/revb_patch.py. Inputs are named by their function of registers
# and pins, and each is bound to the nearest released net that the solver
# proves equal. The released cones stay as they are: each changed register
# gets one gate at its data pin that adds revision B's terms.

PORTS = 8
STATUS = 'u_regs.irq_status[{}]$_SDFF_PP0_'
ENABLE = 'u_regs.irq_enable[{}]$_SDFFE_PP0P_'
SAMPLE = 'u_regs.link_up_sample[{}]$_DFF_P_'
READ = 'u_regs.read_data[{}]$_SDFF_PP0_'
REQUEST = 'u_regs.irq_request$_SDFF_PP0_'
PENDING = 'u_regs.write_pending$_SDFF_PP0_'
INDEX = 'u_regs.write_index[{}]$_DFFE_PP_'
RESET = 'u_rst_fab_sync.u_stage2'
CLOCK_NET = 'revb_clkbuf_leaf_y'

# Word indices of the register map (byte offset / 4)
INDEX_VERSION = 0x000
INDEX_IRQ_STATUS = 0x002
INDEX_IRQ_ENABLE = 0x003
MAPPED = [0x000, 0x001, 0x002, 0x003, 0x004] + [0x040 + word for word in range(32)]


# ============================================================================
# Patterns
# ============================================================================

# Half of the patterns are word transfers to mapped addresses, with a write
# pending to a mapped register, so that the decodes are seen true
def directed_patterns(words, width, rng, inverted):
    directed = width // 2
    values = {}

    def set_register(name, position, bit):
        set_bit(('state', name), position, bit ^ inverted(name))

    def set_bit(key, position, bit):
        values.setdefault(key, rng.getrandbits(width))
        if bit:
            values[key] |= 1 << position
        else:
            values[key] &= ~(1 << position)

    for position in range(directed):
        address = rng.choice(MAPPED)
        written = rng.choice(MAPPED)
        for index in range(10):
            set_bit(('port', f'ahb_haddr[{index + 2}]'), position, (address >> index) & 1)
            set_register(INDEX.format(index), position, (written >> index) & 1)
        for name, bit in (('ahb_hsel', 1), ('ahb_hready', 1), ('ahb_htrans[1]', 1),
                          ('ahb_hsize[2]', 0), ('ahb_hsize[1]', 1), ('ahb_hsize[0]', 0)):
            set_bit(('port', name), position, bit)
        set_register(PENDING, position, rng.getrandbits(1))
        set_register(RESET, position, 1 if rng.random() < 0.9 else 0)
    words.update(values)


# ============================================================================
# Gates
# ============================================================================

def build(p):
    # Terms of the register port
    rst_n = p.qn(RESET)
    haddr = [p.port(f'ahb_haddr[{index + 2}]') for index in range(10)]
    read_access = [p.port('ahb_hsel'), p.port('ahb_hready'), p.port('ahb_htrans[1]'), ~p.port('ahb_hsize[2]'),
                   p.port('ahb_hsize[1]'), ~p.port('ahb_hsize[0]'), ~p.port('ahb_hwrite')]
    pending = p.q(PENDING)
    written = [p.q(INDEX.format(index)) for index in range(10)]

    # Decodes are taken from the released logic where it has them, else
    # built from the smallest released terms that it has
    block = STATUS.format(0)
    # The reset and the write data reach many new gates, so each has a
    # buffer of its own: the released net gains one pin, and the repair may
    # delay the data for hold without touching the late link-down paths
    reset_n = p.bind('reset_n', rst_n, block, isolate=True)
    write_status = p.conjunction('write_status', [pending] + p.literals(written, INDEX_IRQ_STATUS), block)
    write_enable = p.conjunction('write_enable', [pending] + p.literals(written, INDEX_IRQ_ENABLE), block)
    read_terms = [rst_n] + read_access
    read_status = p.conjunction('read_status', read_terms + p.literals(haddr, INDEX_IRQ_STATUS), READ.format(8))
    read_enable = p.conjunction('read_enable', read_terms + p.literals(haddr, INDEX_IRQ_ENABLE), READ.format(8))
    read_version = p.conjunction('read_version', read_terms + p.literals(haddr, INDEX_VERSION), READ.format(0))
    enable_hold = p.gate('write_enable_n', 'INVx1_ASAP7_75t_R', block, A=write_enable)

    # Clock leaf of the new flops, a copy of the leaf of IRQ_STATUS[7:0],
    # fed from that leaf's input net through a small buffer beside the net's
    # driver. The released net then carries 0.51 fF of new input instead of
    # the leaf's 0.80 fF, which clocked the released leaf's registers 1.85 ps
    # later in trial B21 and 1.45 ps later with the small buffer (B25).
    leaf_net = p.layout.cells[block][1]['CLK'][0]
    leaf_buffer = p.old.driver[leaf_net][0]
    leaf_master, leaf_pins = p.layout.cells[leaf_buffer]
    parent_net = leaf_pins['A'][0]
    parent_driver = p.old.driver[parent_net][0]
    leaf_feed = p.gate('clkbuf_pre', 'BUFx2_ASAP7_75t_R', parent_driver, A=parent_net)
    p.gate('clkbuf_leaf', leaf_master, leaf_buffer, A=leaf_feed)

    # Per port: link-down event, IRQ_STATUS and IRQ_ENABLE bit 8+p
    request_terms = []
    for port in range(PORTS):
        bit = 8 + port
        near = STATUS.format(port)
        sample_n = p.bind(f'sample_n{port}', p.qn(SAMPLE.format(port)), SAMPLE.format(port))
        link = p.bind(f'link{port}', p.pin(f'u_port{port}', 'sts_link_up'), SAMPLE.format(port))
        data = p.bind(f'data{bit}', p.port(f'ahb_hwdata[{bit}]'), near, isolate=True)

        status_qn = f'revb_status{bit}_qn'
        enable_qn = f'revb_enable{bit}_qn'
        link_down = p.gate(f'link_down{port}', 'NOR2x1_ASAP7_75t_R', near, A=sample_n, B=link)
        clear = p.gate(f'clear{bit}', 'AND2x2_ASAP7_75t_R', near, A=write_status, B=data)
        kept = p.gate(f'kept{bit}', 'NOR2x1_ASAP7_75t_R', near, A=status_qn, B=clear)
        status_next = p.gate(f'status_next{bit}', 'OR2x2_ASAP7_75t_R', near, A=kept, B=link_down)
        status_d = p.gate(f'status_d{bit}', 'AND2x2_ASAP7_75t_R', near, A=status_next, B=reset_n)

        enable = p.gate(f'enable{bit}', 'INVx1_ASAP7_75t_R', near, A=enable_qn)
        enable_next = p.gate(f'enable_next{bit}', 'AO22x1_ASAP7_75t_R', near,
                             A1=write_enable, A2=data, B1=enable_hold, B2=enable)
        enable_d = p.gate(f'enable_d{bit}', 'AND2x2_ASAP7_75t_R', near, A=enable_next, B=reset_n)

        p.flop(STATUS.format(bit), status_d, near, status_qn)
        p.flop(ENABLE.format(bit), enable_d, ENABLE.format(port), enable_qn)

        # A read in the data phase sees the value that the edge leaves
        read_term = p.gate(f'read_term{bit}', 'AO22x1_ASAP7_75t_R', READ.format(bit),
                           A1=read_status, A2=status_next, B1=read_enable, B2=enable_next)
        read_d = p.gate(f'read_d{bit}', 'OR2x2_ASAP7_75t_R', READ.format(bit),
                        A=p.data_net(READ.format(bit)), B=read_term)
        p.drive(READ.format(bit), read_d)

        request_terms.append(p.gate(f'request_term{bit}', 'NOR2x1_ASAP7_75t_R', REQUEST,
                                    A=status_qn, B=enable_qn))

    # irq: eight more terms
    low = p.gate('request_low', 'OR4x1_ASAP7_75t_R', REQUEST,
                 A=request_terms[0], B=request_terms[1], C=request_terms[2], D=request_terms[3])
    high = p.gate('request_high', 'OR4x1_ASAP7_75t_R', REQUEST,
                  A=request_terms[4], B=request_terms[5], C=request_terms[6], D=request_terms[7])
    request_any = p.gate('request_any', 'OA21x2_ASAP7_75t_R', REQUEST, A1=low, A2=high, B=reset_n)
    request_d = p.gate('request_d', 'OR2x2_ASAP7_75t_R', REQUEST, A=p.data_net(REQUEST), B=request_any)
    p.drive(REQUEST, request_d)

    # VERSION 0x4C4C5202: bit 1 set and bit 0 cleared. The select is fast, so
    # the repair delays it for hold, and the released paths keep their own
    # hold buffers ahead of the new gate.
    version_n = p.gate('version_n', 'INVx1_ASAP7_75t_R', READ.format(0), A=read_version)
    read_d0 = p.gate('read_d0', 'AND2x2_ASAP7_75t_R', READ.format(0), A=p.data_net(READ.format(0)), B=version_n)
    p.drive(READ.format(0), read_d0)
    read_d1 = p.gate('read_d1', 'OR2x2_ASAP7_75t_R', READ.format(1), A=p.data_net(READ.format(1)), B=read_version)
    p.drive(READ.format(1), read_d1)
