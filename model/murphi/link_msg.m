-- =====================================================================
--  link_msg.m   Link protocol and lock rules, message level
-- =====================================================================

const
  W             : 2;     -- window, frames
  S             : 6;     -- sequence space, a multiple of W above 2W
  EPOCHS        : 3;     -- transmit epochs 1..EPOCHS, 0 is none
  CAP           : 1;     -- frames in flight per direction
  Q             : 2;     -- queue words per channel
  CM            : 5;     -- release counter modulus
  M             : 4;     -- ghost ordinal modulus
  RESTARTS      : 1;     -- resets or isolations of either side
  DOUBLE_ERRORS : 0;     -- replay double errors, each restarting its port
  ERROR_SIDES   : 1;     -- sides with double errors, 1 engine, 2 both
  TAGS          : 1;     -- initiators on port 0
  WRITER        : 1;     -- writer on port 1 present
  SESSIONS      : 8;     -- ghost transmit sessions

  -- Rules under test, 1 is the specified rule
  RULE_EPOCH_CHECK  : 1;    -- payload only of the receive epoch
  RULE_ACK_EPOCH    : 1;    -- ack fields only of our transmit epoch
  RULE_FLUSH_INIT   : 1;    -- INIT flushes the queues before INIT_ACK
  RULE_HOLD_RDEX    : 1;    -- sender holds back a second RDEX
  RULE_ANSWER_RDEX  : 1;    -- engine refuses an RDEX of the lock port
  RULE_QUIET        : 1;    -- restart waits out stale handshake frames
  RULE_STALE_INIT   : 1;    -- INIT naming an older stream of ours ignored
  RULE_LEARN_EPOCH  : 1;    -- epoch after a reset learned from the peer
  RULE_ABANDON_PEER : 1;    -- new engine stream abandons open requests
  RULE_WHOLE_PORT   : 1;    -- double error restarts the whole port

type
  side_t    : 0..1;           -- 0 neighbor board, 1 engine
  seq_t     : 0..S-1;
  epoch_t   : 0..EPOCHS;
  count_t   : 0..CM-1;
  ord_t     : 0..M-1;
  session_t : 0..SESSIONS-1;
  tag_t     : 1..TAGS;
  slot_t    : 0..W-1;
  qidx_t    : 0..Q-1;
  words_t   : 0..Q;
  chidx_t   : 0..CAP-1;

  cmd_t     : enum { RDEX, WRX, RESP_RD, RESP_WR };
  status_t  : enum { ST_OK, ST_LOCK_REF, ST_BAD_CMD };
  ftype_t   : enum { FT_DATA, FT_CONTROL, FT_INIT, FT_INIT_ACK };
  txstate_t : enum { TX_QUIET, TX_PENDING, TX_UP };
  init_t    : enum { I_IDLE, I_RD_READY, I_RD_SENT, I_WR_READY, I_WR_SENT };
  writer_t  : enum { W_IDLE, W_QUEUED };

  txn_t : record
    cmd    : cmd_t;
    tag    : tag_t;
    status : status_t;
    ord    : ord_t;
  end;

  frame_t : record
    ftype       : ftype_t;
    epoch       : epoch_t;
    ack_epoch   : epoch_t;
    seq         : seq_t;
    ack         : seq_t;
    nak_valid   : boolean;
    nak         : seq_t;
    credit      : count_t;
    txn         : txn_t;
    session     : session_t;    -- ghost, sender's transmit session
    ack_session : session_t;    -- ghost, session the ack refers to
    ack_ord     : ord_t;        -- ghost, ordinal of the frame at ack
  end;

  chan_t : record
    count : 0..CAP;
    frame : array [chidx_t] of frame_t;
  end;

  tx_t : record
    state      : txstate_t;
    epoch      : 1..EPOCHS;
    forgot     : boolean;       -- epoch lost by a reset, not yet learned
    session    : session_t;
    next       : seq_t;
    oldest     : seq_t;
    replay     : array [slot_t] of txn_t;
    resend     : boolean;
    resend_seq : seq_t;
    consumed   : count_t;
    released   : count_t;
    ord_next   : ord_t;
    ord_oldest : ord_t;
  end;

  rx_t : record
    epoch      : epoch_t;
    session    : session_t;
    ack_due    : boolean;
    R          : seq_t;
    E          : seq_t;
    commit     : array [slot_t] of boolean;
    slot       : array [slot_t] of txn_t;
    nak_sent   : boolean;
    nak_due    : boolean;
    dup_due    : boolean;
    released   : count_t;
    ord_expect : ord_t;
    qcount     : 0..Q;
    qwords     : words_t;
    queue      : array [qidx_t] of txn_t;
  end;

var
  ch            : array [side_t] of chan_t;     -- indexed by destination
  tx            : array [side_t] of tx_t;
  rx            : array [side_t] of rx_t;
  initiator     : array [tag_t] of init_t;
  excl_open     : boolean;
  writer        : writer_t;
  pend_valid    : boolean;
  pend          : txn_t;
  lock_held     : boolean;
  lock_tag      : tag_t;
  clean         : array [tag_t] of boolean;
  restarts_left : 0..RESTARTS;
  errors_left   : 0..DOUBLE_ERRORS;
  session_next  : session_t;

-- =====================================================================
--  Helpers
-- =====================================================================

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + S - b) % S;
end;

function cdist(a: count_t; b: count_t): count_t;
begin
  return (a + CM - b) % CM;
end;

function words(c: cmd_t): words_t;
begin
  if c = WRX | c = RESP_RD then return 2; end;
  return 1;
end;

function fits(s: side_t; c: words_t): boolean;
begin
  return cdist(tx[s].consumed, tx[s].released) + c <= Q;
end;

procedure push(d: side_t; f: frame_t);
begin
  assert ch[d].count < CAP "channel overflow";
  ch[d].frame[ch[d].count] := f;
  ch[d].count := ch[d].count + 1;
end;

procedure pop(d: side_t);
begin
  for i: chidx_t do
    if i + 1 < ch[d].count then
      ch[d].frame[i] := ch[d].frame[i + 1];
    end;
  end;
  ch[d].count := ch[d].count - 1;
  undefine ch[d].frame[ch[d].count];
end;

procedure new_session(s: side_t);
begin
  assert session_next < SESSIONS - 1 "restart does not settle";
  tx[s].session := session_next;
  session_next := session_next + 1;
end;

-- Link fields of the own receive side, written into every frame
procedure fill_link(s: side_t; var f: frame_t);
begin
  f.ack_epoch := rx[s].epoch;
  f.nak_valid := false;
  if rx[s].epoch != 0 then
    f.ack         := rx[s].R;
    f.credit      := rx[s].released;
    f.ack_session := rx[s].session;
    f.ack_ord     := rx[s].ord_expect;
    if rx[s].nak_due then
      f.nak_valid := true;
      f.nak       := rx[s].E;
      rx[s].nak_due := false;
    end;
    rx[s].dup_due := false;
  end;
end;

procedure send_data(s: side_t; q: seq_t);
var f: frame_t;
begin
  undefine f;
  f.ftype   := FT_DATA;
  f.epoch   := tx[s].epoch;
  f.seq     := q;
  f.txn     := tx[s].replay[q % W];
  f.session := tx[s].session;
  fill_link(s, f);
  push(1 - s, f);
end;

procedure clear_queue(s: side_t);
begin
  rx[s].qcount := 0;
  rx[s].qwords := 0;
  undefine rx[s].queue;
end;

procedure reset_window(s: side_t);
begin
  rx[s].R          := 0;
  rx[s].E          := 0;
  rx[s].nak_sent   := false;
  rx[s].nak_due    := false;
  rx[s].dup_due    := false;
  rx[s].released   := 0;
  rx[s].ord_expect := 0;
  for i: slot_t do
    rx[s].commit[i] := false;
  end;
  undefine rx[s].slot;
end;

-- Receive flush of an INIT or of a reset: slots, queues, reads in
-- flight and the lock of this port
procedure flush_rx(s: side_t);
begin
  reset_window(s);
  if RULE_FLUSH_INIT = 1 then
    clear_queue(s);
    if s = 1 then
      pend_valid := false;
      undefine pend;
      lock_held := false;
      undefine lock_tag;
    end;
  end;
end;

-- Every request outstanding on the link is abandoned, and no response
-- to it may arrive afterward
procedure abandon_requests();
begin
  for t: tag_t do
    initiator[t] := I_IDLE;
  end;
  excl_open := false;
end;

procedure restart_tx(s: side_t; forget: boolean);
begin
  tx[s].state := TX_QUIET;
  if forget then
    tx[s].forgot := true;
    undefine tx[s].epoch;
  elsif tx[s].forgot then
    undefine tx[s].epoch;
  else
    tx[s].epoch := tx[s].epoch % EPOCHS + 1;
  end;
  new_session(s);
  undefine tx[s].next;
  undefine tx[s].oldest;
  undefine tx[s].replay;
  tx[s].resend := false;
  undefine tx[s].resend_seq;
  undefine tx[s].consumed;
  undefine tx[s].released;
  undefine tx[s].ord_next;
  undefine tx[s].ord_oldest;
  if s = 0 then
    abandon_requests();
  else
    pend_valid := false;
    undefine pend;
  end;
end;

procedure go_up(s: side_t);
begin
  tx[s].state      := TX_UP;
  tx[s].next       := 0;
  tx[s].oldest     := 0;
  tx[s].resend     := false;
  tx[s].consumed   := 0;
  tx[s].released   := 0;
  tx[s].ord_next   := 0;
  tx[s].ord_oldest := 0;
end;

-- Ack, nak and credit fields of a frame of our transmit epoch
procedure link_fields(s: side_t; f: frame_t);
var k: seq_t;
begin
  assert f.ack_session = tx[s].session "ack of another session used";
  k := dist(f.ack, tx[s].oldest);
  if k > dist(tx[s].next, tx[s].oldest) then
    error "ack outside the sent range";
  end;
  assert f.ack_ord = (tx[s].ord_oldest + k) % M "ack frees an undelivered frame";
  for i: slot_t do
    if i < k then
      undefine tx[s].replay[(tx[s].oldest + i) % S % W];
    end;
  end;
  tx[s].oldest     := f.ack;
  tx[s].ord_oldest := (tx[s].ord_oldest + k) % M;
  if tx[s].resend & dist(tx[s].resend_seq, tx[s].oldest) >= dist(tx[s].next, tx[s].oldest) then
    tx[s].resend := false;
    undefine tx[s].resend_seq;
  end;

  if f.nak_valid then
    if dist(f.nak, tx[s].oldest) >= dist(tx[s].next, tx[s].oldest) then
      error "nak outside the unacknowledged range";
    end;
    tx[s].resend     := true;
    tx[s].resend_seq := f.nak;
  end;

  if cdist(f.credit, tx[s].released) > cdist(tx[s].consumed, tx[s].released) then
    error "credit release beyond words sent";
  end;
  tx[s].released := f.credit;
end;

procedure accept_data(s: side_t; f: frame_t);
var d: seq_t;
begin
  d := dist(f.seq, rx[s].R);
  if d < W then
    if rx[s].commit[f.seq % W] then
      rx[s].dup_due := true;
    else
      assert f.session = rx[s].session "frame of another session accepted";
      rx[s].slot[f.seq % W]   := f.txn;
      rx[s].commit[f.seq % W] := true;
      if f.seq != rx[s].E & !rx[s].nak_sent then
        rx[s].nak_due  := true;
        rx[s].nak_sent := true;
      end;
      while dist(rx[s].E, rx[s].R) < W & rx[s].commit[rx[s].E % W] do
        rx[s].E        := (rx[s].E + 1) % S;
        rx[s].nak_sent := false;
        rx[s].nak_due  := false;
      end;
    end;
  elsif d >= S - W then
    rx[s].dup_due := true;
  else
    error "DATA frame outside the window";
  end;
end;

-- The peer's transmit side has not seen our current receive state
function stale(s: side_t): boolean;
begin
  return rx[s].epoch != 0 & tx[1 - s].state = TX_UP & tx[1 - s].epoch = rx[s].epoch &
         (tx[1 - s].oldest != rx[s].R | tx[1 - s].released != rx[s].released);
end;

-- Epoch that s takes when its quiet interval ends
function next_epoch(s: side_t): epoch_t;
begin
  if !tx[s].forgot then return tx[s].epoch; end;
  if RULE_LEARN_EPOCH = 0 then return 1; end;
  return rx[1 - s].epoch % EPOCHS + 1;
end;

-- The quiet interval outlasts every handshake frame sent before it and
-- every frame that names the epoch about to be used
function quiet(s: side_t): boolean;
var e: epoch_t;
begin
  if RULE_QUIET = 0 then return true; end;
  if rx[1 - s].ack_due then return false; end;
  e := next_epoch(s);
  for d: side_t do
    for i: chidx_t do
      if i < ch[d].count then
        if ch[d].frame[i].ftype = FT_INIT | ch[d].frame[i].ftype = FT_INIT_ACK then
          return false;
        end;
      end;
    end;
  end;
  for i: chidx_t do
    if i < ch[s].count then
      if ch[s].frame[i].ack_epoch = e then return false; end;
    end;
  end;
  return true;
end;

procedure respond(c: cmd_t; t: tag_t; st: status_t);
begin
  pend_valid  := true;
  pend.cmd    := c;
  pend.tag    := t;
  pend.status := st;
  undefine pend.ord;
end;

procedure pop_queue(s: side_t);
begin
  rx[s].released := (rx[s].released + words(rx[s].queue[0].cmd)) % CM;
  rx[s].qwords   := rx[s].qwords - words(rx[s].queue[0].cmd);
  for i: qidx_t do
    if i + 1 < rx[s].qcount then
      rx[s].queue[i] := rx[s].queue[i + 1];
    end;
  end;
  rx[s].qcount := rx[s].qcount - 1;
  undefine rx[s].queue[rx[s].qcount];
end;

procedure restart_side(s: side_t; forget: boolean);
begin
  restart_tx(s, forget);
  rx[s].epoch   := 0;
  undefine rx[s].session;
  rx[s].ack_due := false;
  reset_window(s);
  clear_queue(s);
  if s = 1 then
    pend_valid := false;
    undefine pend;
    lock_held := false;
    undefine lock_tag;
    writer := W_IDLE;
  end;
end;

-- =====================================================================
--  Start
-- =====================================================================

startstate "both sides out of reset"
begin
  undefine ch;
  undefine tx;
  undefine rx;
  undefine pend;
  undefine lock_tag;
  session_next := 0;
  for s: side_t do
    ch[s].count := 0;
    restart_side(s, true);
  end;
  writer        := W_IDLE;
  excl_open     := false;
  lock_held     := false;
  for t: tag_t do
    clean[t] := false;
  end;
  restarts_left := RESTARTS;
  errors_left   := DOUBLE_ERRORS;
end;

-- =====================================================================
--  Transaction sources
-- =====================================================================

ruleset t: tag_t do
  rule "initiator starts an exclusive read"
    initiator[t] = I_IDLE
  ==>
  begin
    initiator[t] := I_RD_READY;
  end;
end;

rule "writer on port 1 queues a write to A"
  WRITER = 1 & writer = W_IDLE
==>
begin
  writer := W_QUEUED;
end;

-- =====================================================================
--  Transmit side
-- =====================================================================

-- Timers are not modeled. A timeout may fire in any state in which its
-- condition holds, which covers every setting of the timer.

ruleset t: tag_t do
  rule "neighbor sends a new request"
    tx[0].state = TX_UP & ch[1].count < CAP & dist(tx[0].next, tx[0].oldest) < W &
    (initiator[t] = I_RD_READY & fits(0, words(RDEX)) & (RULE_HOLD_RDEX = 0 | !excl_open) |
     initiator[t] = I_WR_READY & fits(0, words(WRX)))
  ==>
  var x: txn_t;
  begin
    if initiator[t] = I_RD_READY then
      x.cmd := RDEX;
      initiator[t] := I_RD_SENT;
      excl_open := true;
    else
      x.cmd := WRX;
      initiator[t] := I_WR_SENT;
      excl_open := false;
    end;
    x.tag    := t;
    x.status := ST_OK;
    x.ord    := tx[0].ord_next;
    tx[0].replay[tx[0].next % W] := x;
    tx[0].consumed := (tx[0].consumed + words(x.cmd)) % CM;
    send_data(0, tx[0].next);
    tx[0].next     := (tx[0].next + 1) % S;
    tx[0].ord_next := (tx[0].ord_next + 1) % M;
  end;
end;

rule "engine sends a new response"
  tx[1].state = TX_UP & ch[0].count < CAP & dist(tx[1].next, tx[1].oldest) < W &
  pend_valid & fits(1, words(pend.cmd))
==>
begin
  pend.ord := tx[1].ord_next;
  tx[1].replay[tx[1].next % W] := pend;
  tx[1].consumed := (tx[1].consumed + words(pend.cmd)) % CM;
  pend_valid := false;
  undefine pend;
  send_data(1, tx[1].next);
  tx[1].next     := (tx[1].next + 1) % S;
  tx[1].ord_next := (tx[1].ord_next + 1) % M;
end;

ruleset s: side_t do
  rule "resend the naked frame"
    tx[s].state = TX_UP & tx[s].resend & ch[1 - s].count < CAP
  ==>
  begin
    send_data(s, tx[s].resend_seq);
    tx[s].resend := false;
    undefine tx[s].resend_seq;
  end;

  rule "replay timeout resends the oldest frame"
    tx[s].state = TX_UP & tx[s].oldest != tx[s].next & ch[1 - s].count < CAP
  ==>
  begin
    send_data(s, tx[s].oldest);
  end;

  rule "send CONTROL"
    ch[1 - s].count < CAP & rx[s].epoch != 0 &
    (rx[s].nak_due | rx[s].dup_due | stale(s) & ch[1 - s].count = 0)
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.ftype := FT_CONTROL;
    if tx[s].forgot then f.epoch := 0; else f.epoch := tx[s].epoch; end;
    fill_link(s, f);
    push(1 - s, f);
  end;

  rule "quiet interval ends"
    tx[s].state = TX_QUIET & quiet(s)
  ==>
  begin
    tx[s].epoch  := next_epoch(s);
    tx[s].forgot := false;
    tx[s].state  := TX_PENDING;
  end;

  rule "send INIT"
    tx[s].state = TX_PENDING & ch[1 - s].count < CAP
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.ftype     := FT_INIT;
    f.epoch     := tx[s].epoch;
    f.ack_epoch := rx[s].epoch;
    f.nak_valid := false;
    f.session   := tx[s].session;
    push(1 - s, f);
  end;

  rule "send INIT_ACK after the flush"
    rx[s].ack_due & ch[1 - s].count < CAP
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.ftype     := FT_INIT_ACK;
    f.epoch     := tx[s].epoch;
    f.ack_epoch := rx[s].epoch;
    f.nak_valid := false;
    push(1 - s, f);
    rx[s].ack_due := false;
  end;

-- =====================================================================
--  Channel and receive side
-- =====================================================================

  rule "frame lost or FCS failed"
    ch[s].count > 0
  ==>
  begin
    pop(s);
  end;

  rule "receive a frame"
    ch[s].count > 0
  ==>
  var f: frame_t;
  begin
    f := ch[s].frame[0];
    pop(s);
    switch f.ftype
    case FT_INIT:
      if tx[s].state != TX_QUIET &
         (RULE_STALE_INIT = 0 | f.ack_epoch = 0 | f.ack_epoch = tx[s].epoch) then
        if tx[s].state = TX_UP & f.ack_epoch != tx[s].epoch then
          restart_tx(s, false);
        end;
        -- Engine transmit side restarted alone
        if RULE_ABANDON_PEER = 1 & s = 0 & tx[0].state = TX_UP &
           rx[0].epoch != 0 & f.epoch != rx[0].epoch then
          abandon_requests();
        end;
        flush_rx(s);
        rx[s].epoch   := f.epoch;
        rx[s].session := f.session;
        rx[s].ack_due := true;
      end;
    case FT_INIT_ACK:
      if tx[s].state = TX_PENDING & f.ack_epoch = tx[s].epoch then
        go_up(s);
      end;
    else
      if f.ftype = FT_DATA & rx[s].epoch != 0 &
         (RULE_EPOCH_CHECK = 0 | f.epoch = rx[s].epoch) then
        accept_data(s, f);
      end;
      if tx[s].state = TX_UP & f.ack_epoch != 0 &
         (RULE_ACK_EPOCH = 0 | f.ack_epoch = tx[s].epoch) then
        link_fields(s, f);
      end;
    end;
  end;

  rule "sorter releases slot R"
    rx[s].epoch != 0 & rx[s].commit[rx[s].R % W]
  ==>
  var x: txn_t;
  begin
    x := rx[s].slot[rx[s].R % W];
    assert x.ord = rx[s].ord_expect "transaction lost, repeated or out of order";
    assert rx[s].qwords + words(x.cmd) <= Q "queue overflow, credits broken";
    rx[s].queue[rx[s].qcount] := x;
    rx[s].qcount := rx[s].qcount + 1;
    rx[s].qwords := rx[s].qwords + words(x.cmd);
    rx[s].commit[rx[s].R % W] := false;
    undefine rx[s].slot[rx[s].R % W];
    rx[s].R          := (rx[s].R + 1) % S;
    rx[s].ord_expect := (rx[s].ord_expect + 1) % M;
  end;

-- =====================================================================
--  Restarts
-- =====================================================================

  rule "reset of the core domain"
    restarts_left > 0
  ==>
  begin
    restarts_left := restarts_left - 1;
    restart_side(s, true);
  end;

  rule "port isolated and rejoins"
    restarts_left > 0
  ==>
  begin
    restarts_left := restarts_left - 1;
    restart_side(s, false);
  end;

  -- The port restarts as on isolation without the PHY reset, so its INIT
  -- carries ack_epoch 0. A restart of the transmit side alone would keep
  -- the receive side with its epoch, window and queues.
  rule "double error in a replay slot"
    errors_left > 0 & tx[s].state = TX_UP & s + ERROR_SIDES >= 2
  ==>
  begin
    errors_left := errors_left - 1;
    if RULE_WHOLE_PORT = 1 then
      restart_side(s, false);
    else
      restart_tx(s, false);
    end;
  end;
end;

-- =====================================================================
--  Engine executor
-- =====================================================================

rule "executor issues the port 0 head"
  rx[1].qcount > 0 & tx[1].state = TX_UP & !pend_valid &
  (rx[1].queue[0].cmd = WRX & fits(1, words(RESP_WR)) |
   rx[1].queue[0].cmd = RDEX & fits(1, words(RESP_RD)) & (RULE_ANSWER_RDEX = 1 | !lock_held))
==>
var x: txn_t;
begin
  x := rx[1].queue[0];
  if x.cmd = RDEX then
    if lock_held then
      respond(RESP_RD, x.tag, ST_BAD_CMD);
    else
      lock_held := true;
      lock_tag  := x.tag;
      clean[x.tag] := true;
      respond(RESP_RD, x.tag, ST_OK);
    end;
  else
    if lock_held & lock_tag = x.tag then
      assert clean[x.tag] "exclusive sequence not atomic";
      lock_held := false;
      undefine lock_tag;
      respond(RESP_WR, x.tag, ST_OK);
    else
      respond(RESP_WR, x.tag, ST_LOCK_REF);
    end;
  end;
  pop_queue(1);
end;

rule "executor issues the port 1 write"
  writer = W_QUEUED & !(lock_held & lock_tag = 1)
==>
begin
  clean[1] := false;
  writer := W_IDLE;
end;

-- =====================================================================
--  Neighbor response delivery
-- =====================================================================

rule "neighbor writes a response to its memory"
  rx[0].qcount > 0
==>
var x: txn_t;
begin
  x := rx[0].queue[0];
  if x.cmd = RESP_RD & initiator[x.tag] = I_RD_SENT & x.status = ST_OK then
    initiator[x.tag] := I_WR_READY;
  elsif x.cmd = RESP_WR & initiator[x.tag] = I_WR_SENT & x.status = ST_OK then
    initiator[x.tag] := I_IDLE;
  else
    error "response not expected by its initiator";
  end;
  pop_queue(0);
end;

-- =====================================================================
--  Properties
-- =====================================================================

invariant "one exclusive sequence per link"
  RULE_HOLD_RDEX = 0 |
  !exists t: tag_t do exists u: tag_t do
    t != u & (initiator[t] = I_RD_SENT | initiator[t] = I_WR_READY) &
             (initiator[u] = I_RD_SENT | initiator[u] = I_WR_READY)
  end end;

liveness "link UP and every initiator and the writer finished"
  forall t: tag_t do initiator[t] = I_IDLE end & writer = W_IDLE &
  tx[0].state = TX_UP & tx[1].state = TX_UP;
