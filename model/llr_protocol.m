-- ============================================================================
-- llr_protocol.m : two link ends with loss and resets
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  SEQ_MOD      : 8;     -- sequence numbers modulo 8 (8 bits in the RTL)
  HALF         : 4;     -- "behind" means within HALF back (128 in the RTL)
  WINDOW       : 2;     -- unacknowledged flits (32 in the RTL)
  FIFO_SIZE    : 2;     -- receive FIFO entries (RX_FIFO_FLITS)
  COUNT_MOD    : 4;     -- freed and sent counts (256 in the RTL)
  PHY_DEPTH    : 1;     -- flits in flight on one PHY direction
  SB_DEPTH     : 1;     -- messages in flight on one sideband direction
  ID_MAX       : 4;     -- fabric flit ids, relative to the next one due
  ID_BEHIND    : 4;
  GAP_MAX      : 3;
  SOURCES      : 1;     -- sides whose fabric offers flits
  CHECK_DRAIN  : 1;

  FAULTS       : 2;     -- lost or corrupted flits and messages
  LINK_RESETS  : 0;     -- rst_lnk_n pulses
  SB_RESETS    : 0;     -- rst_sb_n pulses
  FAB_RESETS   : 0;     -- rst_fab_n assertions
  RESET_SIDE   : 2;     -- side that rst_lnk_n and rst_fab_n may hit, 2 for either
  LINK_IN_SB   : 0;     -- rst_lnk_n only while rst_sb_n is asserted at that end
  SB_RESET_SIDE: 2;     -- side that rst_sb_n may hit, 2 for either
  OVERLAP      : 0;     -- every rst_lnk_n and rst_sb_n asserted before any is released
  RETRY_MARGIN : 1;     -- consecutive replays allowed beyond one per fault
  RETRY_LIMIT  : FAULTS + RETRY_MARGIN;

  -- Rule switches. 0 is the rule of the specification, 1 the earlier rule that failed.
  STORED_HEADER   : 0;  -- replay sends the stored Ack fields (breaks R1)
  INIT_PROCESSES  : 0;  -- an armed receiver in INIT uses flits
  CREDIT_BASE_OLD : 0;  -- base from INIT free entries and the last CREDIT
  ANSWER_LOST_OLD : 0;  -- an answer carries the cleared seq_lost
  HANDSHAKE_OLD   : 0;  -- seen = 1 from any earlier INIT phase counts
  CREDIT_ANY_STATE: 0;  -- CREDIT is also sent in INIT
  SEQ_LOST_AT_UP  : 0;  -- seq_lost cleared at UP, not at the partner's first CREDIT
  DONE_KEPT       : 0;  -- a partner restart seen in INIT keeps its old handshake
  STALE_TAKEN     : 0;  -- messages are taken at once after the release of rst_sb_n
  SEQ_LOST_TEST   : 0;  -- an INIT with seq_lost = 1 voids a resume (alternative, not adopted)
  PHASE_MOD       : 4;

  -- Link switches. SB_OVERTAKES lets a sideband message overtake flits sent
  -- before it. SB_RESET_DROPS_ALL makes rst_sb_n one step that also drops the
  -- messages sent to the reset end after its assertion.
  SB_OVERTAKES       : 0;
  SB_RESET_DROPS_ALL : 0;

  -- Deliberately broken rules, for seeing the checks fail.
  LINK_RESET_SEQ_KEPT : 0;  -- rst_lnk_n leaves seq_lost at 0
  FAB_CLEAR_UNCOUNTED : 0;  -- entries cleared by rst_fab_n are not freed
  FAB_RESET_REFUSES   : 0;  -- flits in order during rst_fab_n are refused

type
  side_t  : 0..1;
  seq_t   : 0..SEQ_MOD-1;
  slot_t  : 0..WINDOW-1;
  count_t : 0..COUNT_MOD-1;
  id_t    : -ID_BEHIND..ID_MAX;
  fill_t  : 0..FIFO_SIZE;
  state_t : enum { DOWN, INIT, UP };
  phase_t : 0..PHASE_MOD-1;

  flit_t : record
    bad   : boolean;
    data  : boolean;
    seq   : seq_t;
    ack   : boolean;
    nak   : boolean;
    aseq  : seq_t;
    id    : id_t;
  end;

  header_t : record
    ack   : boolean;
    nak   : boolean;
    aseq  : seq_t;
  end;

  message_t : record
    init   : boolean;
    freed  : count_t;
    expect : seq_t;
    free   : fill_t;
    armed  : boolean;
    seen   : boolean;
    lost   : boolean;
    answer : boolean;
    phase  : phase_t;
    echo   : phase_t;
    behind : 0..PHY_DEPTH;
    stale  : boolean;
  end;

  phy_t : record
    count : 0..PHY_DEPTH;
    flit  : array [0..PHY_DEPTH-1] of flit_t;
  end;

  sb_t : record
    count : 0..SB_DEPTH;
    msg   : array [0..SB_DEPTH-1] of message_t;
  end;

  port_t : record
    link      : state_t;
    lnk_held  : boolean;
    sb_held   : boolean;
    seq_lost  : boolean;
    restarted : boolean;
    news      : boolean;        -- received a message sent since the partner's rst_sb_n

    -- link initialization
    phase     : phase_t;
    echo      : phase_t;
    p_phase   : phase_t;
    armed     : boolean;
    seen      : boolean;
    got_done  : boolean;
    sent_done : boolean;
    answer    : boolean;
    p_lost    : boolean;
    p_expect  : seq_t;
    p_free    : fill_t;

    -- transmitter
    next_seq  : seq_t;
    ack_ptr   : seq_t;
    owned     : array [slot_t] of boolean;
    slot      : array [slot_t] of id_t;
    header    : array [slot_t] of header_t;
    replay    : boolean;
    replay_ptr: seq_t;
    retries   : 0..RETRY_LIMIT+1;
    issued    : boolean;        -- replayed flit whose first read is issued
    issued_seq: seq_t;
    issued_id : id_t;
    issued_header: header_t;

    -- receiver
    expected  : seq_t;
    nak_armed : boolean;
    nak_owed  : boolean;
    ack_owed  : boolean;
    received  : boolean;

    -- fabric side
    fifo      : array [0..FIFO_SIZE-1] of id_t;
    fill      : fill_t;
    ingress   : boolean;
    ingress_id: id_t;
    fab_reset : boolean;
    fab_gap   : boolean;

    -- credits
    freed     : count_t;
    sent      : count_t;
    base      : count_t;
    p_freed   : count_t;
    fresh     : boolean;
  end;

var
  port    : array [side_t] of port_t;
  phy     : array [side_t] of phy_t;   -- phy[s] carries flits from side s
  sb      : array [side_t] of sb_t;    -- sb[s] carries messages from side s
  outstanding  : array [side_t] of 0..ID_MAX;
  gaps    : array [side_t] of 0..GAP_MAX;
  faults  : 0..FAULTS;
  lresets : 0..LINK_RESETS;
  sresets : 0..SB_RESETS;
  fresets : 0..FAB_RESETS;

-- ============================================================================
-- Functions
-- ============================================================================

function dist(origin: seq_t; target: seq_t): seq_t;
begin
  return (target - origin + SEQ_MOD) % SEQ_MOD;
end;

function seq_add(a: seq_t; n: 0..SEQ_MOD): seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

function cnt_add(a: count_t; b: count_t): count_t;
begin
  return (a + b) % COUNT_MOD;
end;

function cnt_sub(a: count_t; b: count_t): count_t;
begin
  return (a - b + COUNT_MOD) % COUNT_MOD;
end;

function unacked(s: side_t): 0..SEQ_MOD-1;
begin
  return dist(port[s].ack_ptr, port[s].next_seq);
end;

function available(s: side_t): count_t;
begin
  if !port[s].fresh then
    return 0;
  endif;
  return cnt_sub(cnt_add(port[s].p_freed, port[s].base), port[s].sent);
end;

function other(s: side_t): side_t;
begin
  return 1 - s;
end;

function shifted(id: id_t; n: 0..ID_MAX+1): id_t;
begin
  if id - n < -ID_BEHIND then
    return -ID_BEHIND;
  endif;
  return id - n;
end;

-- Every copy of a flit of direction s moves down when the sink takes n ids.
procedure shift_ids(s: side_t; n: 0..ID_MAX+1);
begin
  alias p: port[s]; q: port[other(s)] do
    if p.ingress then
      p.ingress_id := shifted(p.ingress_id, n);
    endif;
    for k: slot_t do
      if p.owned[k] then
        p.slot[k] := shifted(p.slot[k], n);
      endif;
    endfor;
    if p.issued then
      p.issued_id := shifted(p.issued_id, n);
    endif;
    for k: 0..PHY_DEPTH-1 do
      if k < phy[s].count & !phy[s].flit[k].bad & phy[s].flit[k].data then
        phy[s].flit[k].id := shifted(phy[s].flit[k].id, n);
      endif;
    endfor;
    for k: 0..FIFO_SIZE-1 do
      if k < q.fill then
        q.fifo[k] := shifted(q.fifo[k], n);
      endif;
    endfor;
  endalias;
  outstanding[s] := outstanding[s] - n;
end;

procedure phy_push(s: side_t; f: flit_t);
begin
  phy[s].flit[phy[s].count] := f;
  phy[s].count := phy[s].count + 1;
end;

-- Removing a flit lets the sideband messages queued behind it move.
procedure phy_pop(s: side_t);
begin
  for k: 0..PHY_DEPTH-1 do
    if k < PHY_DEPTH-1 then
      phy[s].flit[k] := phy[s].flit[k+1];
    endif;
  endfor;
  undefine phy[s].flit[PHY_DEPTH-1];
  phy[s].count := phy[s].count - 1;
  for k: 0..SB_DEPTH-1 do
    if k < sb[s].count & sb[s].msg[k].behind > 0 then
      sb[s].msg[k].behind := sb[s].msg[k].behind - 1;
    endif;
  endfor;
end;

procedure sb_push(s: side_t; m: message_t);
var
  msg: message_t;
begin
  msg := m;
  msg.stale := STALE_TAKEN = 0 & !port[s].news;
  if SB_OVERTAKES = 1 then
    msg.behind := 0;
  else
    msg.behind := phy[s].count;
  endif;
  sb[s].msg[sb[s].count] := msg;
  sb[s].count := sb[s].count + 1;
end;

procedure sb_pop(s: side_t);
begin
  for k: 0..SB_DEPTH-1 do
    if k < SB_DEPTH-1 then
      sb[s].msg[k] := sb[s].msg[k+1];
    endif;
  endfor;
  undefine sb[s].msg[SB_DEPTH-1];
  sb[s].count := sb[s].count - 1;
end;

procedure clear_handshake(s: side_t);
begin
  alias p: port[s] do
    p.armed := false;
    p.seen := false;
    p.got_done := false;
    p.sent_done := false;
    p.answer := false;
    undefine p.echo;
    undefine p.p_lost;
    undefine p.p_expect;
    undefine p.p_free;
  endalias;
end;

procedure free_oldest(s: side_t);
begin
  alias p: port[s] do
    p.owned[p.ack_ptr % WINDOW] := false;
    undefine p.slot[p.ack_ptr % WINDOW];
    undefine p.header[p.ack_ptr % WINDOW];
    p.ack_ptr := seq_add(p.ack_ptr, 1);
  endalias;
end;

procedure stop_replay(s: side_t);
begin
  port[s].replay := false;
  undefine port[s].replay_ptr;
end;

procedure start_replay(s: side_t; origin: seq_t; counted: boolean);
begin
  alias p: port[s] do
    if origin = p.next_seq then
      stop_replay(s);
    else
      p.replay := true;
      p.replay_ptr := origin;
    endif;
    if counted then
      if p.retries <= RETRY_LIMIT then
        p.retries := p.retries + 1;
      endif;
      assert p.retries <= RETRY_LIMIT "retry limit exceeded with finite errors";
    endif;
  endalias;
end;

-- The flit at the replay pointer is read out and will be sent whole.
procedure issue_read(s: side_t);
var
  k: slot_t;
begin
  alias p: port[s] do
    k := p.replay_ptr % WINDOW;
    assert p.owned[k] "replay of a free slot";
    p.issued := true;
    p.issued_seq := p.replay_ptr;
    p.issued_id := p.slot[k];
    if STORED_HEADER = 1 then
      p.issued_header := p.header[k];
    endif;
    p.replay_ptr := seq_add(p.replay_ptr, 1);
    if p.replay_ptr = p.next_seq then
      stop_replay(s);
    endif;
  endalias;
end;

-- Ack or Nak with sequence a, from a flit whose verdict is good. With early,
-- a Nak meets the first read of the next replayed flit already issued.
procedure take_ack(s: side_t; a: seq_t; nak: boolean; early: boolean);
var
  target: seq_t;
  d: seq_t;
  u: seq_t;
begin
  alias p: port[s] do
    target := seq_add(a, 1);
    d := dist(p.ack_ptr, target);
    u := unacked(s);
    if d <= u then
      if nak & early & p.replay & p.fresh & !p.issued then
        issue_read(s);
      endif;
      for k: 1..WINDOW do
        if k <= d then
          free_oldest(s);
        endif;
      endfor;
      if d > 0 then
        p.retries := 0;
      endif;
      if p.replay then
        if dist(p.ack_ptr, p.replay_ptr) > unacked(s) then
          p.replay_ptr := p.ack_ptr;
        endif;
        if p.replay_ptr = p.next_seq then
          stop_replay(s);
        endif;
      endif;
      if nak & target != p.next_seq then
        start_replay(s, target, true);
      endif;
    elsif d < HALF then
      error "Ack beyond the next sequence number";
    endif;
  endalias;
end;

-- ============================================================================
-- Link states
-- ============================================================================

procedure go_init(s: side_t);
begin
  port[s].link := INIT;
  clear_handshake(s);
  undefine port[s].p_phase;
  if HANDSHAKE_OLD = 0 then
    port[s].phase := (port[s].phase + 1) % PHASE_MOD;
  endif;
end;

procedure go_up(s: side_t);
var
  lost: boolean;
begin
  alias p: port[s] do
    assert !p.issued "replayed flit still in flight at UP";
    lost := p.seq_lost | p.p_lost;
    if lost then
      for j: slot_t do
        p.owned[j] := false;
        undefine p.slot[j];
        undefine p.header[j];
      endfor;
      p.next_seq := 0;
      p.ack_ptr := 0;
      p.expected := 0;
      stop_replay(s);
      p.retries := 0;
      if outstanding[s] > 0 & gaps[s] < GAP_MAX then
        gaps[s] := gaps[s] + 1;
      endif;
    else
      -- The replay from the partner's expected number counts like a Nak's.
      assert dist(p.ack_ptr, p.p_expect) <= unacked(s) "partner expects a flit never sent";
      if p.ack_ptr != p.p_expect then
        p.retries := 0;
      endif;
      while p.ack_ptr != p.p_expect do
        free_oldest(s);
      endwhile;
      if p.p_expect = p.next_seq then
        stop_replay(s);
      else
        start_replay(s, p.p_expect, true);
      endif;
    endif;

    -- The fixed rule waits for a CREDIT sent after this INIT.
    if CREDIT_BASE_OLD = 1 then
      p.base := cnt_sub(cnt_add(p.p_free, p.sent), p.p_freed);
      p.fresh := true;
    else
      p.fresh := false;
    endif;

    -- The decision stays until the partner's first CREDIT shows it UP in this phase.
    p.restarted := lost;
    if SEQ_LOST_AT_UP = 1 then
      p.seq_lost := false;
    else
      p.seq_lost := lost;
    endif;
    p.nak_armed := true;
    p.nak_owed := false;
    p.ack_owed := false;
    p.received := false;
    clear_handshake(s);
    p.link := UP;
  endalias;
end;

procedure check_up(s: side_t);
begin
  if port[s].link = INIT & port[s].got_done & port[s].sent_done then
    go_up(s);
  endif;
end;

function init_message(s: side_t; answer: boolean): message_t;
var
  m: message_t;
begin
  alias p: port[s] do
    undefine m;
    m.init := true;
    m.expect := p.expected;
    if CREDIT_BASE_OLD = 1 then
      m.free := FIFO_SIZE - p.fill;
    endif;
    if answer then
      m.armed := true;
      m.seen := true;
      if ANSWER_LOST_OLD = 1 then
        m.lost := p.seq_lost;
      else
        m.lost := p.restarted;
      endif;
    else
      m.armed := p.armed;
      m.seen := p.seen;
      m.lost := p.seq_lost;
    endif;
    m.answer := answer;
    if HANDSHAKE_OLD = 0 then
      m.phase := p.phase;
      if answer then
        m.echo := p.p_phase;
      elsif p.seen then
        m.echo := p.echo;
      endif;
    endif;
  endalias;
  return m;
end;

function init_differs(a: message_t; b: message_t): boolean;
begin
  if !a.init then
    return true;
  endif;
  return a.armed != b.armed | a.seen != b.seen | a.lost != b.lost
         | (HANDSHAKE_OLD = 0 & a.phase != b.phase)
         | (HANDSHAKE_OLD = 0 & a.seen & a.echo != b.echo)
         | a.expect != b.expect | a.answer != b.answer
         | (CREDIT_BASE_OLD = 1 & a.free != b.free);
end;

function lost_news(m: message_t; resumes: boolean): boolean;
begin
  return SEQ_LOST_TEST = 1 & m.lost & !m.answer & resumes;
end;

-- ============================================================================
-- Receive side
-- ============================================================================

procedure accept_data(s: side_t; f: flit_t);
begin
  alias p: port[s] do
    if p.fab_reset & FAB_RESET_REFUSES = 1 then
      return;
    endif;
    if p.fab_reset then
      p.freed := cnt_add(p.freed, 1);
      if !p.fab_gap & gaps[other(s)] < GAP_MAX then
        gaps[other(s)] := gaps[other(s)] + 1;
        p.fab_gap := true;
      endif;
    else
      assert p.fill < FIFO_SIZE "credit overrun: FIFO full";
      p.fifo[p.fill] := f.id;
      p.fill := p.fill + 1;
    endif;
    p.expected := seq_add(p.expected, 1);
    p.ack_owed := true;
    p.nak_armed := true;
  endalias;
end;

procedure owe_nak(s: side_t);
begin
  if port[s].nak_armed then
    port[s].nak_owed := true;
    port[s].nak_armed := false;
  endif;
end;

procedure receive_flit(s: side_t; f: flit_t; early: boolean);
var
  d: seq_t;
begin
  alias p: port[s] do
    if p.link = DOWN then
      return;
    endif;
    if p.link = INIT & (!p.armed | INIT_PROCESSES = 0) then
      return;
    endif;

    if f.bad then
      owe_nak(s);
      return;
    endif;

    if f.data then
      d := dist(p.expected, f.seq);
      if d = 0 then
        accept_data(s, f);
      elsif d >= HALF then
        p.ack_owed := true;
      else
        owe_nak(s);
      endif;
    endif;

    p.received := true;
    if f.nak then
      take_ack(s, f.aseq, true, early);
    elsif f.ack then
      take_ack(s, f.aseq, false, false);
    endif;
  endalias;
end;

-- ============================================================================
-- Transmit side
-- ============================================================================

function current_header(s: side_t): header_t;
var
  h: header_t;
begin
  h.ack := port[s].received;
  h.nak := port[s].nak_owed;
  h.aseq := seq_add(port[s].expected, SEQ_MOD - 1);
  return h;
end;

function can_send(s: side_t): boolean;
begin
  return port[s].link = UP & phy[s].count < PHY_DEPTH & !port[s].issued;
end;

function new_ready(s: side_t): boolean;
begin
  return port[s].ingress & available(s) > 0 & unacked(s) < WINDOW;
end;

procedure send_flit(s: side_t; data: boolean; sq: seq_t; id: id_t; stored: header_t);
var
  f: flit_t;
  h: header_t;
begin
  undefine f;
  h := current_header(s);
  f.bad := false;
  f.data := data;
  if data then
    f.seq := sq;
    f.id := id;
  endif;
  if STORED_HEADER = 1 & !isundefined(stored.nak) then
    f.ack := stored.ack;
    f.nak := stored.nak;
    f.aseq := stored.aseq;
  else
    f.ack := h.ack;
    f.nak := h.nak;
    f.aseq := h.aseq;
  endif;
  if !f.ack then
    undefine f.aseq;
    if f.nak then
      f.aseq := h.aseq;
    endif;
  endif;
  port[s].nak_owed := false;
  port[s].ack_owed := false;
  phy_push(s, f);
end;

-- ============================================================================
-- Start state
-- ============================================================================

procedure reset_link(s: side_t);
begin
  alias p: port[s] do
    p.link := DOWN;
    p.seq_lost := true;
    p.restarted := false;
    clear_handshake(s);
    p.next_seq := 0;
    p.ack_ptr := 0;
    for k: slot_t do
      p.owned[k] := false;
      undefine p.slot[k];
      undefine p.header[k];
    endfor;
    stop_replay(s);
    p.retries := 0;
    p.issued := false;
    undefine p.issued_seq;
    undefine p.issued_id;
    undefine p.issued_header;
    p.expected := 0;
    p.nak_armed := true;
    p.nak_owed := false;
    p.ack_owed := false;
    p.received := false;
    p.freed := 0;
    p.sent := 0;
    p.base := 0;
    p.p_freed := 0;
    p.fresh := false;
  endalias;
end;

startstate "power-up"
begin
  for s: side_t do
    undefine port[s];
    port[s].phase := 0;
    reset_link(s);
    port[s].lnk_held := true;
    port[s].sb_held := false;
    port[s].news := true;
    for k: 0..FIFO_SIZE-1 do
      undefine port[s].fifo[k];
    endfor;
    port[s].fill := 0;
    port[s].ingress := false;
    undefine port[s].ingress_id;
    port[s].fab_reset := false;
    port[s].fab_gap := false;
    undefine phy[s];
    phy[s].count := 0;
    undefine sb[s];
    sb[s].count := 0;
    outstanding[s] := 0;
    gaps[s] := 0;
  endfor;
  faults := FAULTS;
  lresets := LINK_RESETS;
  sresets := SB_RESETS;
  fresets := FAB_RESETS;
endstartstate;

-- With OVERLAP a reset is released only once every budgeted one is asserted.
function all_asserted(): boolean;
begin
  return OVERLAP = 0 | (lresets = 0 & sresets = 0);
end;

-- ============================================================================
-- Rules of one side
-- ============================================================================

ruleset s: side_t do

  -- Fabric source and sink

  rule "fabric offers a flit"
    !port[s].ingress & !port[s].fab_reset & outstanding[s] < ID_MAX & s < SOURCES
  ==>
  begin
    port[s].ingress := true;
    port[s].ingress_id := outstanding[s];
    outstanding[s] := outstanding[s] + 1;
  endrule;

  rule "fabric reads a flit"
    port[s].fill > 0 & !port[s].fab_reset
  ==>
  var
    id: id_t;
    d: side_t;
  begin
    alias p: port[s] do
      d := other(s);
      id := p.fifo[0];
      assert id >= 0 "fabric receives a duplicate";
      if id > 0 then
        assert gaps[d] > 0 "fabric flit lost without a reset";
        gaps[d] := gaps[d] - 1;
      endif;
      for k: 0..FIFO_SIZE-1 do
        if k + 1 < p.fill & k < FIFO_SIZE - 1 then
          p.fifo[k] := p.fifo[k+1];
        else
          undefine p.fifo[k];
        endif;
      endfor;
      undefine p.fifo[FIFO_SIZE-1];
      p.fill := p.fill - 1;
      p.freed := cnt_add(p.freed, 1);
      shift_ids(d, id + 1);
      if outstanding[d] = 0 then
        gaps[d] := 0;
      endif;
    endalias;
  endrule;

  -- Transmitter

  rule "send replayed flit"
    can_send(s) & port[s].replay & port[s].fresh
  ==>
  var
    k: slot_t;
  begin
    alias p: port[s] do
      k := p.replay_ptr % WINDOW;
      assert p.owned[k] "replay of a free slot";
      send_flit(s, true, p.replay_ptr, p.slot[k], p.header[k]);
      p.replay_ptr := seq_add(p.replay_ptr, 1);
      if p.replay_ptr = p.next_seq then
        stop_replay(s);
      endif;
    endalias;
  endrule;

  -- The flit goes out even if the link has left UP since its read.
  rule "send issued replay"
    port[s].issued & !port[s].lnk_held & phy[s].count < PHY_DEPTH
  ==>
  begin
    alias p: port[s] do
      send_flit(s, true, p.issued_seq, p.issued_id, p.issued_header);
      p.issued := false;
      undefine p.issued_seq;
      undefine p.issued_id;
      undefine p.issued_header;
    endalias;
  endrule;

  rule "send new flit"
    can_send(s) & !port[s].replay & new_ready(s)
  ==>
  var
    k: slot_t;
    h: header_t;
  begin
    alias p: port[s] do
      k := p.next_seq % WINDOW;
      assert !p.owned[k] "slot overwritten while unacknowledged";
      p.owned[k] := true;
      p.slot[k] := p.ingress_id;
      if STORED_HEADER = 1 then
        h := current_header(s);
        p.header[k] := h;
      endif;
      undefine h;
      send_flit(s, true, p.next_seq, p.ingress_id, h);
      p.next_seq := seq_add(p.next_seq, 1);
      p.sent := cnt_add(p.sent, 1);
      p.ingress := false;
      undefine p.ingress_id;
    endalias;
  endrule;

  rule "send control flit"
    can_send(s) & !port[s].replay & !new_ready(s)
    & (port[s].nak_owed | port[s].ack_owed)
  ==>
  var
    h: header_t;
  begin
    undefine h;
    send_flit(s, false, 0, 0, h);
  endrule;

  -- The timer fires only when nothing can still bring an Ack.
  rule "replay timer expires"
    port[s].link = UP & unacked(s) > 0 & !port[s].replay & !port[s].issued & port[s].fresh
    & port[other(s)].link = UP
    & phy[0].count = 0 & phy[1].count = 0 & sb[other(s)].count = 0
    & !port[other(s)].ack_owed & !port[other(s)].nak_owed
  ==>
  begin
    start_replay(s, port[s].ack_ptr, true);
  endrule;

  -- Receiver

  ruleset early: boolean do
    rule "receive flit"
      phy[other(s)].count > 0
      & (!early | (port[s].replay & port[s].fresh & !port[s].issued
                   & !phy[other(s)].flit[0].bad & phy[other(s)].flit[0].nak))
    ==>
    var
      f: flit_t;
    begin
      f := phy[other(s)].flit[0];
      phy_pop(other(s));
      receive_flit(s, f, early);
    endrule;
  endruleset;

  -- INIT carries armed = 1 only once the transmitter is idle.
  rule "receiver armed"
    port[s].link = INIT & !port[s].armed & !port[s].issued
  ==>
  begin
    port[s].armed := true;
  endrule;

  -- Sideband

  -- A repeat that the partner already holds is left out to save states.
  rule "send CREDIT"
    (port[s].link = UP | (CREDIT_ANY_STATE = 1 & port[s].link = INIT)) & sb[s].count < SB_DEPTH
    & (port[other(s)].p_freed != port[s].freed | !port[other(s)].fresh)
    & (sb[s].count = 0
       | sb[s].msg[sb[s].count-1].init
       | sb[s].msg[sb[s].count-1].freed != port[s].freed
       | (CREDIT_BASE_OLD = 0
          & sb[s].msg[sb[s].count-1].free != FIFO_SIZE - port[s].fill))
  ==>
  var
    m: message_t;
  begin
    undefine m;
    m.init := false;
    m.freed := port[s].freed;
    if CREDIT_BASE_OLD = 0 then
      m.free := FIFO_SIZE - port[s].fill;
    endif;
    sb_push(s, m);
  endrule;

  rule "send INIT"
    port[s].link = INIT & sb[s].count < SB_DEPTH
    & (sb[s].count = 0 | init_differs(sb[s].msg[sb[s].count-1], init_message(s, false)))
  ==>
  begin
    sb_push(s, init_message(s, false));
    if port[s].armed & port[s].seen then
      port[s].sent_done := true;
    endif;
    check_up(s);
  endrule;

  rule "send INIT answer"
    port[s].link = UP & port[s].answer & sb[s].count < SB_DEPTH
  ==>
  begin
    sb_push(s, init_message(s, true));
    port[s].answer := false;
  endrule;

  rule "receive message"
    sb[other(s)].count > 0 & sb[other(s)].msg[0].behind = 0
  ==>
  var
    m: message_t;
  begin
    m := sb[other(s)].msg[0];
    sb_pop(other(s));
    if !port[other(s)].sb_held then
      port[s].news := true;
    endif;
    alias p: port[s] do
      if m.stale then
        -- arrives in this end's window after rst_sb_n
      elsif p.link = DOWN then
        -- lost in either reset, clk_sb being stopped in rst_lnk_n
      elsif !m.init then
        p.p_freed := m.freed;
        if p.link = UP & SEQ_LOST_AT_UP = 0 then
          p.seq_lost := false;
        endif;
        if CREDIT_BASE_OLD = 0 & p.link = UP & !p.fresh then
          p.base := cnt_sub(cnt_add(m.free, p.sent), cnt_add(unacked(s), m.freed));
          p.fresh := true;
        endif;
      elsif p.link = INIT & HANDSHAKE_OLD = 0 then
        -- The same test as in UP: the partner restarted, so its handshake is void.
        if p.got_done & lost_news(m, !(p.seq_lost | p.p_lost)) then
          p.seq_lost := true;
          p.got_done := false;
          undefine p.p_phase;
          undefine p.p_lost;
          undefine p.p_expect;
          undefine p.p_free;
        endif;
        if p.got_done & (!m.seen | m.phase != p.p_phase) & DONE_KEPT = 0 then
          p.got_done := false;
          undefine p.p_phase;
          undefine p.p_lost;
          undefine p.p_expect;
          undefine p.p_free;
        endif;
        if m.armed then
          p.seen := true;
          p.echo := m.phase;
        endif;
        if m.armed & m.seen & m.echo = p.phase then
          p.got_done := true;
          p.p_phase := m.phase;
          p.p_lost := m.lost;
          p.p_expect := m.expect;
          if CREDIT_BASE_OLD = 1 then
            p.p_free := m.free;
          endif;
        endif;
        check_up(s);
      elsif HANDSHAKE_OLD = 0 then
        if lost_news(m, !p.restarted) then
          p.seq_lost := true;
          go_init(s);
          if m.armed then
            p.seen := true;
            p.echo := m.phase;
          endif;
        elsif !m.seen | m.phase != p.p_phase then
          go_init(s);
          if m.armed then
            p.seen := true;
            p.echo := m.phase;
          endif;
        elsif m.seen & !m.answer then
          p.answer := true;
        endif;
      elsif p.link = INIT then
        if m.armed then
          p.seen := true;
          p.p_lost := m.lost;
          p.p_expect := m.expect;
          if CREDIT_BASE_OLD = 1 then
            p.p_free := m.free;
          endif;
          if m.seen then
            p.got_done := true;
          endif;
        endif;
        check_up(s);
      elsif !m.seen then
        go_init(s);
      elsif !m.answer then
        p.answer := true;
      endif;
    endalias;
  endrule;

  -- Faults

  rule "flit lost"
    faults > 0 & phy[s].count > 0
  ==>
  begin
    phy_pop(s);
    faults := faults - 1;
  endrule;

  rule "flit corrupted"
    faults > 0 & phy[s].count > 0 & !phy[s].flit[0].bad
  ==>
  begin
    undefine phy[s].flit[0];
    phy[s].flit[0].bad := true;
    faults := faults - 1;
  endrule;

  rule "message lost"
    faults > 0 & sb[s].count > 0
  ==>
  begin
    sb_pop(s);
    faults := faults - 1;
  endrule;

  -- Resets

  ruleset cut: boolean do
    rule "rst_lnk_n asserted"
      lresets > 0 & !port[s].lnk_held & (RESET_SIDE = 2 | s = RESET_SIDE)
      & (LINK_IN_SB = 0 | port[s].sb_held)
      & (!cut | (phy[s].count > 0 & !phy[s].flit[phy[s].count-1].bad))
    ==>
    begin
      if cut then
        undefine phy[s].flit[phy[s].count-1];
        phy[s].flit[phy[s].count-1].bad := true;
      endif;
      reset_link(s);
      port[s].lnk_held := true;
      if LINK_RESET_SEQ_KEPT = 1 then
        port[s].seq_lost := false;
      endif;
      lresets := lresets - 1;
    endrule;
  endruleset;

  -- The hold of power-up may end while the budget is unspent.
  rule "rst_lnk_n released"
    port[s].lnk_held & (lresets = LINK_RESETS | all_asserted())
  ==>
  begin
    port[s].lnk_held := false;
    if !port[s].sb_held then
      go_init(s);
    endif;
  endrule;

  -- The reset outlasts the sideband latency. What was sent to the reset end
  -- before the assertion is lost, what it sent is delivered before the
  -- release, and what the partner sends meanwhile may arrive on either side
  -- of the release.
  rule "rst_sb_n asserted"
    sresets > 0 & !port[s].sb_held & (SB_RESET_SIDE = 2 | s = SB_RESET_SIDE)
    & (SB_RESET_DROPS_ALL = 0 | port[s].link != DOWN)
  ==>
  begin
    undefine sb[other(s)];
    sb[other(s)].count := 0;
    if HANDSHAKE_OLD = 0 then
      port[s].phase := 0;
    endif;
    if SB_RESET_DROPS_ALL = 1 then
      undefine sb[s];
      sb[s].count := 0;
      port[other(s)].answer := false;
      go_init(s);
    else
      port[s].link := DOWN;
      clear_handshake(s);
      undefine port[s].p_phase;
      port[s].sb_held := true;
      port[other(s)].news := false;
    endif;
    sresets := sresets - 1;
  endrule;

  rule "rst_sb_n released"
    port[s].sb_held & sb[s].count = 0 & all_asserted()
  ==>
  begin
    port[s].sb_held := false;
    if !port[s].lnk_held then
      go_init(s);
    endif;
  endrule;

  rule "rst_fab_n asserted"
    fresets > 0 & !port[s].fab_reset & (RESET_SIDE = 2 | s = RESET_SIDE)
  ==>
  begin
    alias p: port[s] do
      p.fab_reset := true;
      if FAB_CLEAR_UNCOUNTED = 0 then
        p.freed := cnt_add(p.freed, p.fill);
      endif;
      for k: 0..FIFO_SIZE-1 do
        undefine p.fifo[k];
      endfor;
      p.fill := 0;
      if p.ingress & gaps[s] < GAP_MAX then
        gaps[s] := gaps[s] + 1;
      endif;
      p.ingress := false;
      undefine p.ingress_id;
      p.fab_gap := false;
      if outstanding[other(s)] > 0 & gaps[other(s)] < GAP_MAX then
        gaps[other(s)] := gaps[other(s)] + 1;
        p.fab_gap := true;
      endif;
    endalias;
    fresets := fresets - 1;
  endrule;

  rule "rst_fab_n released"
    port[s].fab_reset
  ==>
  begin
    port[s].fab_reset := false;
    port[s].fab_gap := false;
  endrule;

endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits never exceed the FIFO"
  forall s: side_t do
    port[s].link = UP -> available(s) <= FIFO_SIZE
  endforall;

invariant "unacknowledged flits within the window"
  forall s: side_t do
    unacked(s) <= WINDOW
  endforall;

invariant "slot ownership matches the window"
  forall s: side_t do
    forall k: slot_t do
      port[s].owned[k] = ((k - port[s].ack_ptr + SEQ_MOD) % WINDOW < unacked(s))
    endforall
  endforall;

function quiet(): boolean;
begin
  return forall s: side_t do
           port[s].link = UP & unacked(s) = 0 & !port[s].replay & !port[s].issued
           & port[s].fill = 0 & !port[s].ingress & !port[s].fab_reset
           & phy[s].count = 0 & !port[s].nak_owed & !port[s].ack_owed
           & available(s) = FIFO_SIZE
         endforall;
end;

invariant "a quiet link has delivered every flit"
  quiet() -> forall s: side_t do outstanding[s] = 0 | gaps[s] > 0 endforall;

-- CHECK_DRAIN = 0 leaves the drain property out of a run that is too large for it.
liveness "the link can always drain to a quiet UP state"
  CHECK_DRAIN = 0 | quiet();
