-- ============================================================================
-- llr_pipeline.m : retry pipeline of one port, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  BEATS        : 16;
  FLITS        : 4;     -- first transmissions in one run (slots 0..3, banks 0 1 0 1)
  NAKS         : 2;     -- Nak-carrying flits received in one run
  TIMEOUTS     : 1;     -- replay timer expiries in one run
  LIMIT        : 11;    -- Nak loop limit in clk_lnk cycles
  LOOP         : 9;     -- Nak loop with the transmitter between flits

  -- Rule switch. 0 is the rule of the specification, 1 the earlier rule that failed.
  HOLD_TO_VERDICT     : 0;  -- hold ends with the verdict, one cycle before the rewind
  READ_IN_REWIND      : 0;  -- a replay read may start in the cycle of a Nak's rewind
  READ_BEFORE_VERDICT : 0;  -- a replay read may start while stage 1 holds a Nak flit

  -- Environment switch. 0 keeps a timer expiry out of the stage 1 cycle of a good Nak.
  TIMER_NEAR_NAK  : 1;

  -- Deliberately broken rules, for seeing the checks fail.
  NO_HOLD         : 0;  -- no verdict-window hold at all
  NO_BANK_WAIT    : 0;  -- a replay of the bank being written also starts early

type
  beat_t  : 0..BEATS-1;
  flit_t  : 0..FLITS-1;
  bank_t  : 0..1;
  kind_t  : enum { IDLE, NEW, CONTROL, REPLAY };
  input_t : enum { NONE, NAK_GOOD, NAK_BAD };
  age_t   : 0..2*BEATS+8;
  gen_t   : 0..NAKS+TIMEOUTS;

  word_t : record
    flit  : flit_t;
    beat  : beat_t;
    good  : boolean;
    first : boolean;     -- first beat of a read sequence
    gen   : gen_t;       -- rewind that started the sequence
  end;

var
  -- phy_tx and the flit in flight
  tx_kind     : kind_t;
  tx_flit     : flit_t;
  tx_beat     : beat_t;
  sent        : 0..FLITS;        -- first transmissions started
  fab_ready   : boolean;         -- ingress holds a whole flit
  ctl_owed    : boolean;

  -- write path and retry buffer
  wr_port     : word_t;          -- bk_wr registers of the partition
  wr_bank     : word_t;          -- bank controller write register
  written     : array [flit_t] of 0..BEATS;

  -- read path, Nak-loop stages 4 to 8
  rd_port     : word_t;          -- bk_rd_addr register
  rd_bank     : word_t;          -- bank controller address register
  rd_sram     : word_t;          -- SRAM output
  rd_mux      : word_t;          -- bank read-data register after the even/odd mux
  rd_data     : word_t;          -- bk_rd_data input register

  -- retry control
  pending     : boolean;         -- rewound pointer, first read not yet made
  pointer     : flit_t;
  gen         : gen_t;
  reading     : boolean;         -- read sequence running
  read_flit   : flit_t;
  read_beat   : beat_t;          -- next beat to read
  read_gen    : gen_t;
  read_last   : boolean;         -- stop at the end of the flit being read
  last_out    : word_t;          -- last replayed beat at phy_tx

  -- receive side, Nak-loop stages 1 to 3
  rx_left     : 0..BEATS;        -- beats of the arriving flit not yet registered
  rx_kind     : input_t;
  stage1      : input_t;         -- beat 15 in the phy_rx register
  verdict     : boolean;         -- stage 2, good Nak
  naks        : 0..NAKS;
  timeouts    : 0..TIMEOUTS;

  -- measurement, counted from the cycle the rewound pointer is visible
  measuring   : boolean;
  age         : age_t;
  due         : age_t;
  first_flit  : flit_t;
  from_nak    : boolean;
  idle_at_nak : boolean;         -- nothing committed after stage 1
  idle_rx     : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function bank(f: flit_t): bank_t;
begin
  return f % 2;
end;

function valid(w: word_t): boolean;
begin
  return !isundefined(w.flit);
end;

-- Cycles after this one in which phy_tx is already committed.
function committed(): age_t;
var
  n: age_t;
begin
  n := 0;
  if tx_kind != IDLE then
    n := BEATS - 1 - tx_beat;
  endif;
  if valid(rd_data) then n := 1; endif;
  if valid(rd_mux) then n := 2; endif;
  if valid(rd_sram) then n := 3; endif;
  if valid(rd_bank) then n := 4; endif;
  if valid(rd_port) then n := 5; endif;
  if reading & read_beat > 0 then
    n := BEATS + 5 - read_beat;
  endif;
  if tx_kind != IDLE & n < BEATS - 1 - tx_beat then
    n := BEATS - 1 - tx_beat;
  endif;
  return n;
end;

function read_busy(): boolean;
begin
  return reading | valid(rd_port) | valid(rd_bank) | valid(rd_sram)
         | valid(rd_mux) | valid(rd_data);
end;

function replay_busy(): boolean;
begin
  return pending | read_busy();
end;

-- No read of a new flit is registered at the next edge: stage 1 holds a
-- Nak flit, whose verdict may rewind, or this is the cycle of the rewind.
function read_held(): boolean;
begin
  return (READ_BEFORE_VERDICT = 0 & stage1 != NONE)
         | (READ_IN_REWIND = 0 & verdict & sent > 0);
end;

-- Flit start decision hold, seen in this cycle.
function hold(): boolean;
begin
  if NO_HOLD = 1 then
    return false;
  endif;
  return (rx_left > 0 & rx_left < BEATS & rx_kind != NONE)
         | stage1 != NONE
         | (HOLD_TO_VERDICT = 0 & verdict);
end;

function between_flits(): boolean;
begin
  return tx_kind = IDLE | tx_beat = BEATS - 1;
end;

function same_bank_write(f: flit_t): boolean;
begin
  return tx_kind = NEW & bank(tx_flit) = bank(f);
end;

-- First read of a new sequence may be registered at the next edge.
function may_start_read(): boolean;
begin
  if !pending | reading then
    return false;
  endif;
  if same_bank_write(pointer) & NO_BANK_WAIT = 0 then
    return tx_beat = BEATS - 1;
  endif;
  return committed() <= 5;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "idle port"
begin
  tx_kind := IDLE;
  undefine tx_flit;
  undefine tx_beat;
  sent := 0;
  fab_ready := false;
  ctl_owed := false;
  undefine wr_port;
  undefine wr_bank;
  for f: flit_t do
    written[f] := 0;
  endfor;
  undefine rd_port;
  undefine rd_bank;
  undefine rd_sram;
  undefine rd_mux;
  undefine rd_data;
  pending := false;
  undefine pointer;
  gen := 0;
  reading := false;
  undefine read_flit;
  undefine read_beat;
  undefine read_gen;
  read_last := false;
  undefine last_out;
  rx_left := 0;
  rx_kind := NONE;
  stage1 := NONE;
  verdict := false;
  naks := NAKS;
  timeouts := TIMEOUTS;
  measuring := false;
  undefine age;
  undefine due;
  undefine first_flit;
  undefine from_nak;
  undefine idle_at_nak;
  idle_rx := false;
endstartstate;

-- ============================================================================
-- One clk_lnk edge
-- ============================================================================

ruleset arrive: input_t; offer: boolean; owe: boolean; expire: boolean; target: flit_t do
  rule "clk_lnk edge"
    (arrive = NONE | (rx_left = 0 & naks > 0))
    & (!offer | (!fab_ready & sent < FLITS))
    & (!owe | !ctl_owed)
    & (!expire | (timeouts > 0 & sent > 0 & !verdict
                  & (TIMER_NEAR_NAK = 1 | stage1 != NAK_GOOD)))
    & ((((verdict & sent > 0) | expire) & target < sent)
       | (!(verdict & sent > 0) & !expire & target = 0))
  ==>
  var
    out: word_t;
    start_read: boolean;
    start_new: boolean;
    start_control: boolean;
    rewind: boolean;
    read_next: boolean;
    start_held: boolean;
    late: age_t;
  begin
    -- decisions from the registers of this cycle
    start_held := may_start_read() & read_held();
    start_read := may_start_read() & !read_held();
    read_next := start_read;
    if reading then
      read_next := read_beat > 0 | !read_held();
    endif;
    start_new := false;
    start_control := false;
    if between_flits() & !replay_busy() & !hold() then
      if fab_ready then
        start_new := true;
      elsif ctl_owed then
        start_control := true;
      endif;
    endif;
    rewind := (verdict & sent > 0) | expire;

    -- SRAM edge
    if valid(wr_bank) & valid(rd_bank) then
      assert bank(wr_bank.flit) != bank(rd_bank.flit) "read and write of one bank in one cycle";
    endif;
    undefine out;
    if valid(rd_bank) then
      out := rd_bank;
      out.good := written[rd_bank.flit] > rd_bank.beat;
    endif;
    if valid(wr_bank) then
      assert written[wr_bank.flit] = wr_bank.beat "retry buffer write out of order";
      written[wr_bank.flit] := wr_bank.beat + 1;
    endif;

    -- phy_tx register
    if tx_kind != IDLE & tx_beat < BEATS - 1 then
      tx_beat := tx_beat + 1;
      if valid(rd_data) then
        assert tx_kind = REPLAY "replayed beat collides with the flit in flight";
      endif;
    elsif valid(rd_data) then
      assert rd_data.beat = 0 "replayed flit starts in mid-flit";
      tx_kind := REPLAY;
      tx_flit := rd_data.flit;
      tx_beat := 0;
    elsif start_new then
      tx_kind := NEW;
      tx_flit := sent;
      tx_beat := 0;
      sent := sent + 1;
      fab_ready := false;
    elsif start_control then
      tx_kind := CONTROL;
      undefine tx_flit;
      tx_beat := 0;
      ctl_owed := false;
    else
      tx_kind := IDLE;
      undefine tx_flit;
      undefine tx_beat;
    endif;

    -- replayed beat checks
    if tx_kind = REPLAY then
      assert valid(rd_data) "replayed beat missing";
      assert rd_data.good "replayed beat read before its write reached the SRAM";
      if rd_data.first then
        assert rd_data.beat = 0 "read sequence starts in mid-flit";
      elsif rd_data.beat = 0 then
        assert rd_data.flit = last_out.flit + 1 & last_out.beat = BEATS - 1
          "replayed flits out of order";
      else
        assert rd_data.flit = last_out.flit & rd_data.beat = last_out.beat + 1
          "replayed beats out of order";
      endif;
      if measuring & rd_data.first & rd_data.gen = gen then
        assert rd_data.flit = first_flit "replay starts at the wrong flit";
        assert age + 1 <= due "first replayed beat later than the stated wait";
        if from_nak & idle_at_nak then
          assert age + 1 + 3 <= LIMIT "Nak loop over its limit";
          assert age + 1 + 3 = LOOP "Nak loop differs from the stage table";
        endif;
        measuring := false;
        undefine age;
        undefine due;
        undefine first_flit;
        undefine from_nak;
        undefine idle_at_nak;
      endif;
      last_out := rd_data;
      undefine last_out.good;
      undefine last_out.first;
      undefine last_out.gen;
    elsif tx_kind != IDLE then
      undefine last_out;
    endif;

    -- write and read pipelines
    wr_bank := wr_port;
    undefine wr_port;
    if tx_kind = NEW then
      wr_port.flit := tx_flit;
      wr_port.beat := tx_beat;
    endif;
    rd_data := rd_mux;
    rd_mux := rd_sram;
    rd_sram := out;
    rd_bank := rd_port;
    undefine rd_port;
    if start_read then
      reading := true;
      read_flit := pointer;
      read_beat := 0;
      read_gen := gen;
      pending := false;
      undefine pointer;
    endif;
    if read_next then
      rd_port.flit := read_flit;
      rd_port.beat := read_beat;
      rd_port.first := start_read;
      rd_port.gen := read_gen;
      if read_beat = BEATS - 1 then
        if read_flit + 1 < sent & !read_last then
          read_flit := read_flit + 1;
          read_beat := 0;
        else
          reading := false;
          read_last := false;
          undefine read_flit;
          undefine read_beat;
          undefine read_gen;
        endif;
      else
        read_beat := read_beat + 1;
      endif;
    endif;
    if measuring then
      assert age < 2*BEATS+8 "replay never starts";
      age := age + 1;
      -- a first read held back by a Nak flit that does not rewind
      if start_held & !rewind then
        due := due + 1;
      endif;
    endif;

    -- stage 3: rewound pointer, replacing a sequence between its flits
    -- A flit whose first read is issued is sent whole, so no read in the
    -- pipeline is dropped. The read sequence ends after that flit.
    if rewind then
      pending := true;
      pointer := target;
      gen := gen + 1;
      if reading then
        if read_beat > 0 then
          read_last := true;
        else
          reading := false;
          undefine read_flit;
          undefine read_beat;
          undefine read_gen;
        endif;
      endif;
      late := committed();
      if same_bank_write(target) & NO_BANK_WAIT = 0 then
        late := late + 5;
      endif;
      if late < 5 then
        late := 5;
      endif;
      measuring := true;
      age := 0;
      due := late + 1;
      first_flit := target;
      from_nak := verdict;
      idle_at_nak := idle_rx;
      if expire then
        timeouts := timeouts - 1;
      endif;
    endif;

    -- stage 2: verdict of the arriving flit
    verdict := stage1 = NAK_GOOD;

    -- stage 1: phy_rx register
    stage1 := NONE;
    if rx_left > 0 then
      rx_left := rx_left - 1;
      if rx_left = 0 then
        stage1 := rx_kind;
        rx_kind := NONE;
        idle_rx := committed() = 0 & !read_busy();
      endif;
    elsif arrive != NONE then
      rx_left := BEATS - 1;
      rx_kind := arrive;
      naks := naks - 1;
    endif;

    -- fabric and Ack timer
    if offer then
      fab_ready := true;
    endif;
    if owe then
      ctl_owed := true;
    endif;
  endrule;
endruleset;
