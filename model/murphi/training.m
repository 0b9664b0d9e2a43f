-- Hornero-LPHY training and sideband message protocol

const
  QUEUE_DEPTH: 2;
  CREDITS: 2;
  COMPLETION_DEPTH: 1;
  REQUEST_DEPTH: 1;
  ONE_RING: 0;
  WIRE_DEPTH: 1;
  RESET_BUDGET: 1;
  RETRAIN_BUDGET: 1;
  PM_BUDGET: 1;
  TIMEOUT_BUDGET: 1;
  READ_LIMIT: 2;
  LANEID: 1;

  RING_TRAIN: 0;
  RING_COMPLETION: 1;
  RING_REQUEST: 2;

type
  -- The dies are a scalarset, so that a state and its mirror with the dies swapped
  -- are checked once
  die_t: scalarset(2);
  ring_t: 0..2;
  credit_t: 0..CREDITS;
  queue_count_t: 0..QUEUE_DEPTH;
  wire_count_t: 0..WIRE_DEPTH;
  step_t: 0..2;

  kind_t: enum { SB_REQ, SB_RSP, SB_CREDIT, TRAIN_REQ, TRAIN_RSP, CFG_RD, CFG_CPL };

  sub_t: enum { S_LANEID_START, S_LANEID_RESULT, S_LINKINIT,
                S_PM_L1, S_PM_L2, S_RETRAIN, S_ERROR };

  -- stale and fresh are checker-only marks, no field of the real header
  message_t: record
    kind: kind_t;
    empty: boolean;
    loaded: boolean;
    sub: sub_t;
    credits: array [ring_t] of credit_t;
    stale: boolean;
    fresh: boolean;
  end;

  entry_t: record
    kind: kind_t;
    sub: sub_t;
  end;

  wire_t: record
    count: wire_count_t;
    slot: array [0..WIRE_DEPTH-1] of message_t;
  end;

  sb_state_t: enum { FLUSH, QUIET, WAIT, LOADED, DONE };

  -- RESET allows exactly what SBINIT allows, so it is folded into SBINIT
  lt_t: enum { LT_SBINIT, LT_LANEID, LT_LINKINIT,
               LT_ACTIVE, LT_L1, LT_L2, LT_RETRAIN, LT_TRAINERROR };

  phase_t: enum { RUN, STALL, PM_WAIT };
  target_t: enum { TO_L1, TO_L2, TO_RETRAIN };
  pm_t: enum { PM_NONE, PM_L1, PM_L2 };
  request_t: enum { LP_NOP, LP_ACTIVE, LP_L1, LP_L2 };

  die_state_t: record
    -- sideband unit
    sb: sb_state_t;
    in_reset: boolean;
    send_credits: array [ring_t] of credit_t;
    give_credits: array [ring_t] of credit_t;
    sbinit_req: boolean;
    sbinit_rsp: boolean;
    txq: array [0..QUEUE_DEPTH-1] of entry_t;
    tx_count: array [ring_t] of queue_count_t;
    rxq: array [0..QUEUE_DEPTH-1] of entry_t;
    rx_count: array [ring_t] of queue_count_t;
    unaware: boolean;

    -- router: a granted partner read whose completion waits for queue space
    remote_busy: boolean;

    -- training state machine
    lt: lt_t;
    req_done: step_t;
    req_wait: boolean;
    rsp_done: step_t;
    rsp_hold: boolean;
    out_req: sub_t;
    out_rsp: sub_t;
    out_error: boolean;
    phase: phase_t;
    target: target_t;
    partner_pm: pm_t;
    pm_answered: boolean;
    from_active: boolean;
    partner_retrain: boolean;
    tx_live: boolean;

    -- adapter
    lp: request_t;
  end;

var
  die: array [die_t] of die_state_t;
  wire: array [die_t] of wire_t;
  resets_left: 0..RESET_BUDGET;
  retrains_left: 0..RETRAIN_BUDGET;
  pm_left: 0..PM_BUDGET;
  timeouts_left: 0..TIMEOUT_BUDGET;
  reads_open: array [die_t] of 0..READ_LIMIT;

-- Queue rings

-- ONE_RING at 1 puts every class in ring 0, as the design did before DR-13
function ring_of(kind: kind_t): ring_t;
begin
  if ONE_RING = 1 then
    return RING_TRAIN;
  endif;
  switch kind
  case CFG_CPL: return RING_COMPLETION;
  case CFG_RD: return RING_REQUEST;
  else return RING_TRAIN;
  endswitch;
end;

function ring_depth(r: ring_t): queue_count_t;
begin
  if r = RING_TRAIN then
    return QUEUE_DEPTH;
  elsif ONE_RING = 1 then
    return 0;
  elsif r = RING_COMPLETION then
    return COMPLETION_DEPTH;
  else
    return REQUEST_DEPTH;
  endif;
end;

function queued_kind(kind: kind_t): boolean;
begin
  return kind != SB_REQ & kind != SB_RSP & kind != SB_CREDIT;
end;

-- The completion and request rings hold one kind each, so only the training
-- ring, which is the whole queue with ONE_RING at 1, keeps its entries
function ring_kind(r: ring_t): kind_t;
begin
  if r = RING_COMPLETION then
    return CFG_CPL;
  else
    return CFG_RD;
  endif;
end;

function tx_head_kind(x: die_t; r: ring_t): kind_t;
begin
  if r = RING_TRAIN then
    return die[x].txq[0].kind;
  endif;
  return ring_kind(r);
end;

function rx_head_kind(x: die_t; r: ring_t): kind_t;
begin
  if r = RING_TRAIN then
    return die[x].rxq[0].kind;
  endif;
  return ring_kind(r);
end;

procedure tx_append(x: die_t; kind: kind_t; sub: sub_t);
var r: ring_t;
begin
  r := ring_of(kind);
  alias d: die[x] do
    assert d.tx_count[r] < ring_depth(r) "transmit queue overflow";
    if r = RING_TRAIN then
      d.txq[d.tx_count[r]].kind := kind;
      if isundefined(sub) then
        undefine d.txq[d.tx_count[r]].sub;
      else
        d.txq[d.tx_count[r]].sub := sub;
      endif;
    endif;
    d.tx_count[r] := d.tx_count[r] + 1;
  end;
end;

procedure tx_remove(x: die_t; r: ring_t);
begin
  alias d: die[x] do
    if r = RING_TRAIN then
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then
          d.txq[i] := d.txq[i + 1];
        endif;
      endfor;
      undefine d.txq[QUEUE_DEPTH-1];
    endif;
    d.tx_count[r] := d.tx_count[r] - 1;
  end;
end;

procedure rx_append(x: die_t; kind: kind_t; sub: sub_t);
var r: ring_t;
begin
  r := ring_of(kind);
  alias d: die[x] do
    assert d.rx_count[r] < ring_depth(r) "receive queue overflow";
    if r = RING_TRAIN then
      d.rxq[d.rx_count[r]].kind := kind;
      if isundefined(sub) then
        undefine d.rxq[d.rx_count[r]].sub;
      else
        d.rxq[d.rx_count[r]].sub := sub;
      endif;
    endif;
    d.rx_count[r] := d.rx_count[r] + 1;
  end;
end;

-- Each pop owes the sender a credit of the same ring
procedure rx_remove(x: die_t; r: ring_t);
begin
  alias d: die[x] do
    if r = RING_TRAIN then
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then
          d.rxq[i] := d.rxq[i + 1];
        endif;
      endfor;
      undefine d.rxq[QUEUE_DEPTH-1];
    endif;
    d.rx_count[r] := d.rx_count[r] - 1;
    assert d.give_credits[r] < ring_depth(r) "credit return overflow";
    d.give_credits[r] := d.give_credits[r] + 1;
  end;
end;

function credits_owed(x: die_t): boolean;
begin
  for r: ring_t do
    if die[x].give_credits[r] > 0 then
      return true;
    endif;
  endfor;
  return false;
end;

function can_send_queued(x: die_t): boolean;
begin
  for r: ring_t do
    if die[x].tx_count[r] > 0 & die[x].send_credits[r] > 0 then
      return true;
    endif;
  endfor;
  return false;
end;

-- Step tables

function request_count(lt: lt_t): step_t;
begin
  switch lt
  case LT_LANEID: return 2;
  case LT_LINKINIT: return 1;
  case LT_RETRAIN: return 1;
  else return 0;
  endswitch;
end;

function request_of(lt: lt_t; index: step_t): sub_t;
begin
  switch lt
  case LT_LANEID:
    if index = 0 then
      return S_LANEID_START;
    else
      return S_LANEID_RESULT;
    endif;
  case LT_LINKINIT: return S_LINKINIT;
  else return S_RETRAIN;
  endswitch;
end;

-- The responder answers these after a local wait (rx_ready, laneid_done, adapter)
function answer_waits(lt: lt_t): boolean;
begin
  return lt = LT_LANEID | lt = LT_LINKINIT;
end;

function pm_request(target: target_t): sub_t;
begin
  if target = TO_L2 then
    return S_PM_L2;
  else
    return S_PM_L1;
  endif;
end;

function other(x: die_t): die_t;
begin
  for y: die_t do
    if y != x then
      return y;
    endif;
  endfor;
  error "no other die";
end;

-- Wire operations

procedure wire_push(x: die_t; m: message_t);
begin
  assert wire[x].count < WIRE_DEPTH "wire overflow";
  wire[x].slot[wire[x].count] := m;
  wire[x].count := wire[x].count + 1;
end;

procedure wire_pop(x: die_t);
begin
  for i: 0..WIRE_DEPTH-1 do
    if i + 1 < wire[x].count then
      wire[x].slot[i] := wire[x].slot[i + 1];
    endif;
  endfor;
  wire[x].count := wire[x].count - 1;
  undefine wire[x].slot[wire[x].count];
end;

function stale_in_flight(x: die_t): boolean;
begin
  for i: 0..WIRE_DEPTH-1 do
    if i < wire[x].count then
      if wire[x].slot[i].stale then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Sideband restart (FLUSH entry)

procedure sb_restart(x: die_t);
begin
  alias d: die[x] do
    d.sb := FLUSH;
    for r: ring_t do
      d.send_credits[r] := 0;
      d.give_credits[r] := 0;
      d.tx_count[r] := 0;
      d.rx_count[r] := 0;
    endfor;
    d.sbinit_req := false;
    d.sbinit_rsp := false;
    undefine d.txq;
    undefine d.rxq;
    d.unaware := false;
  end;

  -- Everything on its way to x was built before the restart
  for i: 0..WIRE_DEPTH-1 do
    if i < wire[other(x)].count then
      wire[other(x)].slot[i].stale := true;
    endif;
  endfor;
  die[other(x)].unaware := true;

  -- Requests of x already on the wire belong to the old session
  for i: 0..WIRE_DEPTH-1 do
    if i < wire[x].count then
      wire[x].slot[i].fresh := false;
    endif;
  endfor;
end;

-- Training state entry

procedure clear_step(x: die_t);
begin
  alias d: die[x] do
    d.req_done := 0;
    d.req_wait := false;
    d.rsp_done := 0;
    d.rsp_hold := false;
    d.tx_live := false;
    undefine d.phase;
    undefine d.target;
    undefine d.partner_pm;
    undefine d.pm_answered;
    undefine d.from_active;
    undefine d.partner_retrain;
  end;
end;

procedure enter(x: die_t; lt: lt_t);
begin
  alias d: die[x] do
    clear_step(x);
    d.lt := lt;
    if lt = LT_ACTIVE then
      d.phase := RUN;
      d.partner_pm := PM_NONE;
      d.pm_answered := false;
    endif;
  end;
end;

-- ACTIVE keeps the open LINKINIT request and a transmit side that has started
procedure enter_active(x: die_t);
var waiting: boolean;
var live: boolean;
begin
  waiting := die[x].req_wait;
  live := die[x].tx_live;
  enter(x, LT_ACTIVE);
  die[x].req_wait := waiting;
  die[x].tx_live := live;
end;

-- The partner answered the LINKINIT as it started to deliver
procedure start_transmit(x: die_t);
begin
  alias d: die[x] do
    assert die[other(x)].lt != LT_LANEID & die[other(x)].lt != LT_LINKINIT
      "transmit side starts before the partner delivers";
    cover d.lt = LT_LINKINIT "transmit side starts in LINKINIT";
    cover d.lt = LT_ACTIVE "transmit side starts in ACTIVE";
    d.tx_live := true;
  end;
end;

procedure enter_reset(x: die_t);
begin
  alias d: die[x] do
    enter(x, LT_SBINIT);
    undefine d.out_req;
    undefine d.out_rsp;
    d.out_error := false;
    if d.sb = DONE then
      sb_restart(x);
    endif;
  end;
end;

procedure enter_retrain(x: die_t; from_active: boolean; partner_seen: boolean);
begin
  alias d: die[x] do
    enter(x, LT_RETRAIN);
    d.from_active := from_active;
    d.partner_retrain := partner_seen;
    if partner_seen then
      d.rsp_done := 1;
    endif;
  end;
end;

procedure enter_error(x: die_t; send: boolean);
begin
  alias d: die[x] do
    enter(x, LT_TRAINERROR);
    d.out_error := send;
    -- The adapter sees LinkError and must request Active again to leave it
    d.lp := LP_NOP;
  end;
end;

-- A step ends in the same cycle as the event that completes it, because the
-- partner's next request can follow its last response back to back
procedure try_complete(x: die_t);
begin
  alias d: die[x] do
    switch d.lt
    case LT_LANEID, LT_RETRAIN:
      if d.req_done = request_count(d.lt) & !d.req_wait
         & d.rsp_done = request_count(d.lt) & !d.rsp_hold & isundefined(d.out_rsp) then
        if d.lt = LT_LANEID then
          enter(x, LT_LINKINIT);
        else
          enter(x, LT_LANEID);
        endif;
      endif;
    case LT_ACTIVE:
      if d.phase = PM_WAIT & d.pm_answered & d.partner_pm != PM_NONE & isundefined(d.out_rsp) then
        cover (d.target = TO_L2) != (d.partner_pm = PM_L2) "L1 request meets L2 request"; -- needs PM_BUDGET
        if d.target = TO_L2 & d.partner_pm = PM_L2 then
          enter(x, LT_L2);
        else
          enter(x, LT_L1);
        endif;
      endif;
    else
    endswitch;
  end;
end;

-- Training receives a message from the router

procedure deliver(x: die_t; m: entry_t);
begin
  alias d: die[x] do
    if d.lt = LT_TRAINERROR then
      return;
    endif;

    assert d.lt != LT_SBINIT "message delivered before SBINIT completed";

    if m.kind = TRAIN_REQ & m.sub = S_ERROR then
      enter_error(x, false);
      return;
    endif;

    switch d.lt
    case LT_LANEID, LT_LINKINIT, LT_RETRAIN:
      if m.kind = TRAIN_REQ then
        if d.lt = LT_RETRAIN & (m.sub = S_PM_L1 | m.sub = S_PM_L2) then
          assert d.from_active & !d.partner_retrain "PM request in RETRAIN";
          cover true "stale PM request dropped in RETRAIN"; -- needs PM_BUDGET
        else
          assert d.rsp_done < request_count(d.lt) & !d.rsp_hold & isundefined(d.out_rsp)
            "request while another is open";
          assert m.sub = request_of(d.lt, d.rsp_done) "request out of step";
          d.rsp_done := d.rsp_done + 1;
          if d.lt = LT_RETRAIN then
            d.partner_retrain := true;
          endif;
          if answer_waits(d.lt) then
            d.rsp_hold := true;
          else
            d.out_rsp := m.sub;
          endif;
        endif;
      else
        assert d.req_wait & isundefined(d.out_req) "response without request";
        assert m.sub = request_of(d.lt, d.req_done) "response to another request";
        d.req_done := d.req_done + 1;
        d.req_wait := false;
        if d.lt = LT_LINKINIT then
          start_transmit(x);
        endif;
      endif;

    case LT_ACTIVE:
      if m.kind = TRAIN_RSP & m.sub = S_LINKINIT then
        assert d.req_wait & !d.tx_live & isundefined(d.out_req) "LINKINIT response without request";
        d.req_wait := false;
        start_transmit(x);
      elsif m.kind = TRAIN_REQ & m.sub = S_RETRAIN then
        assert d.tx_live "RETRAIN before the transmit side started";
        assert isundefined(d.out_rsp) "RETRAIN while a response is open";
        d.out_rsp := S_RETRAIN;
        if d.phase = PM_WAIT then
          cover true "RETRAIN request meets own PM request"; -- needs PM_BUDGET
          enter_retrain(x, true, true);
        else
          d.phase := STALL;
          d.target := TO_RETRAIN;
          d.partner_retrain := true;
        endif;
      elsif m.kind = TRAIN_REQ & (m.sub = S_PM_L1 | m.sub = S_PM_L2) then
        assert d.tx_live "PM request before the transmit side started";
        assert d.partner_pm = PM_NONE "second PM request";
        if m.sub = S_PM_L1 then
          d.partner_pm := PM_L1;
        else
          d.partner_pm := PM_L2;
        endif;
        if d.phase = PM_WAIT then
          assert isundefined(d.out_rsp) "PM request while a response is open";
          d.out_rsp := m.sub;
        endif;
      elsif m.kind = TRAIN_RSP & (m.sub = S_PM_L1 | m.sub = S_PM_L2) then
        assert d.phase = PM_WAIT & d.req_wait & isundefined(d.out_req) "PM response without request";
        assert m.sub = pm_request(d.target) "PM response to another request";
        d.pm_answered := true;
        d.req_wait := false;
      else
        error "unexpected message in ACTIVE";
      endif;

    case LT_L1:
      assert m.kind = TRAIN_REQ & m.sub = S_RETRAIN "unexpected message in L1";
      assert isundefined(d.out_rsp) "RETRAIN while a response is open";
      d.out_rsp := S_RETRAIN;
      enter_retrain(x, false, true);

    else
      error "unexpected message in L2";
    endswitch;
  end;
  try_complete(x);
end;

-- Deserializer

procedure sb_receive(x: die_t; m: message_t);
begin
  alias d: die[x] do
    if m.kind = SB_REQ & m.fresh then
      d.unaware := false;
    endif;

    switch d.sb
    case FLUSH, QUIET:
      -- dropped or ignored

    case WAIT, LOADED:
      if m.kind = SB_REQ | m.kind = SB_RSP then
        assert !m.stale "stale SBINIT message used";
        if d.sb = WAIT & m.empty then
          d.sb := LOADED;
          for r: ring_t do
            d.send_credits[r] := ring_depth(r);
          endfor;
          d.sbinit_req := true;
        endif;
        if d.sb = LOADED & m.loaded then
          d.sb := DONE;
        endif;
        if m.kind = SB_REQ then
          d.sbinit_rsp := true;
        endif;
      endif;

    case DONE:
      switch m.kind
      case SB_REQ:
        assert !m.stale "stale SBINIT message used";
        if m.loaded then
          cover true "late SBINIT retry in DONE";
          d.sbinit_rsp := true;
        else
          cover true "restart detected in DONE"; -- needs RESET_BUDGET
          sb_restart(x);
        endif;
      case SB_RSP:
      else
        assert !m.stale "stale message or credit accepted";
        for r: ring_t do
          assert d.send_credits[r] + m.credits[r] <= ring_depth(r) "credit overflow";
          d.send_credits[r] := d.send_credits[r] + m.credits[r];
        endfor;
        if m.kind != SB_CREDIT then
          rx_append(x, m.kind, m.sub);
        endif;
      endswitch;
    endswitch;
  end;
end;

-- Serializer message builders

procedure send_sbinit(x: die_t; kind: kind_t);
var m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.empty := die[x].sb = QUIET | die[x].sb = WAIT | die[x].sb = LOADED;
  m.loaded := die[x].sb = LOADED | die[x].sb = DONE;
  for r: ring_t do
    m.credits[r] := 0;
  endfor;
  m.stale := die[x].unaware;
  m.fresh := kind = SB_REQ;
  wire_push(x, m);
end;

function nothing_pending(x: die_t): boolean;
begin
  return !die[x].sbinit_req & !die[x].sbinit_rsp;
end;

startstate "power-up"
  for x: die_t do
    undefine wire[x].slot;
    wire[x].count := 0;
  endfor;
  for x: die_t do
    undefine die[x];
    die[x].in_reset := false;
    die[x].out_error := false;
    die[x].lp := LP_NOP;
    die[x].remote_busy := false;
    sb_restart(x);
    enter(x, LT_SBINIT);
  endfor;
  for x: die_t do
    die[x].unaware := false;
  endfor;
  resets_left := RESET_BUDGET;
  retrains_left := RETRAIN_BUDGET;
  pm_left := PM_BUDGET;
  timeouts_left := TIMEOUT_BUDGET;
  for x: die_t do
    reads_open[x] := 0;
  endfor;
end;

ruleset x: die_t do

  -- Sideband handshake

  rule "flush complete"
    die[x].sb = FLUSH & !die[x].in_reset & die[x].lt = LT_SBINIT
  ==>
  begin
    die[x].sb := QUIET;
    die[x].sbinit_req := true;
  end;

  rule "quiet time ends"
    die[x].sb = QUIET & !die[x].sbinit_req & !die[other(x)].unaware & !stale_in_flight(other(x))
  ==>
  begin
    die[x].sb := WAIT;
  end;

  rule "retry timer"
    (die[x].sb = QUIET | die[x].sb = WAIT | die[x].sb = LOADED) & !die[x].sbinit_req & !die[x].in_reset
  ==>
  begin
    die[x].sbinit_req := true;
  end;

  rule "send SBINIT_REQ"
    die[x].sbinit_req & !die[x].in_reset & wire[x].count < WIRE_DEPTH
  ==>
  begin
    send_sbinit(x, SB_REQ);
    die[x].sbinit_req := false;
  end;

  rule "send SBINIT_RSP"
    die[x].sbinit_rsp & !die[x].in_reset & wire[x].count < WIRE_DEPTH
  ==>
  begin
    send_sbinit(x, SB_RSP);
    die[x].sbinit_rsp := false;
  end;

  -- The serializer takes any ring that holds a credit, so its priority order
  -- is left open here
  ruleset r: ring_t do
    rule "send queued message"
      nothing_pending(x) & die[x].sb = DONE & die[x].tx_count[r] > 0 & die[x].send_credits[r] > 0
      & wire[x].count < WIRE_DEPTH
    ==>
    var m: message_t;
    begin
      undefine m;
      m.kind := tx_head_kind(x, r);
      if r = RING_TRAIN then
        if !isundefined(die[x].txq[0].sub) then
          m.sub := die[x].txq[0].sub;
        endif;
      endif;
      m.credits := die[x].give_credits;
      m.stale := die[x].unaware;
      m.fresh := false;
      wire_push(x, m);
      for q: ring_t do
        die[x].give_credits[q] := 0;
      endfor;
      die[x].send_credits[r] := die[x].send_credits[r] - 1;
      tx_remove(x, r);
    end;
  end;

  rule "send CREDIT"
    nothing_pending(x) & die[x].sb = DONE & credits_owed(x)
    & !can_send_queued(x) & wire[x].count < WIRE_DEPTH
  ==>
  var m: message_t;
  begin
    undefine m;
    cover true "credit-only message sent";
    m.kind := SB_CREDIT;
    m.credits := die[x].give_credits;
    m.stale := die[x].unaware;
    m.fresh := false;
    wire_push(x, m);
    for q: ring_t do
      die[x].give_credits[q] := 0;
    endfor;
  end;

  rule "receive"
    wire[other(x)].count > 0 & !die[x].in_reset
  ==>
  var m: message_t;
  begin
    m := wire[other(x)].slot[0];
    wire_pop(other(x));
    sb_receive(x, m);
  end;

  rule "lose message in reset"
    wire[other(x)].count > 0 & die[x].in_reset
  ==>
  begin
    wire_pop(other(x));
  end;

  -- Router on clk_core

  -- Each ring head goes to its own destination and waits only for it
  ruleset r: ring_t do
    rule "deliver to training"
      die[x].rx_count[r] > 0 & (rx_head_kind(x, r) = TRAIN_REQ | rx_head_kind(x, r) = TRAIN_RSP)
      & die[x].sb = DONE & die[x].lt != LT_SBINIT
    ==>
    var m: entry_t;
    begin
      m := die[x].rxq[0];
      rx_remove(x, r);
      deliver(x, m);
    end;

    -- A completion may wait at the head for any number of steps, which covers
    -- an adapter that holds back its credits on lp_cfg_crd for a while
    rule "deliver completion to the adapter"
      die[x].rx_count[r] > 0 & rx_head_kind(x, r) = CFG_CPL
    ==>
    begin
      rx_remove(x, r);
      reads_open[x] := reads_open[x] - 1;
    end;

    rule "grant partner read"
      die[x].rx_count[r] > 0 & rx_head_kind(x, r) = CFG_RD & !die[x].remote_busy
    ==>
    begin
      rx_remove(x, r);
      die[x].remote_busy := true;
    end;
  end;

  rule "accept from training"
    die[x].sb = DONE & die[x].tx_count[ring_of(TRAIN_REQ)] < ring_depth(ring_of(TRAIN_REQ))
    & (!isundefined(die[x].out_rsp) | !isundefined(die[x].out_req) | die[x].out_error)
  ==>
  begin
    alias d: die[x] do
      if !isundefined(d.out_rsp) then
        tx_append(x, TRAIN_RSP, d.out_rsp);
        undefine d.out_rsp;
      elsif !isundefined(d.out_req) then
        tx_append(x, TRAIN_REQ, d.out_req);
        undefine d.out_req;
      else
        tx_append(x, TRAIN_REQ, S_ERROR);
        d.out_error := false;
      endif;
    end;
    try_complete(x);
  end;

  -- The router queues completions and adapter messages whatever the state of
  -- the handshake. Their order against training is left open.
  rule "queue completion"
    die[x].remote_busy & die[x].tx_count[ring_of(CFG_CPL)] < ring_depth(ring_of(CFG_CPL))
  ==>
  var none: sub_t;
  begin
    undefine none;
    tx_append(x, CFG_CPL, none);
    die[x].remote_busy := false;
  end;

  -- Adapter register traffic

  -- Each adapter keeps up to READ_LIMIT reads open and sends them for ever
  rule "adapter sends a partner read"
    reads_open[x] < READ_LIMIT & die[x].tx_count[ring_of(CFG_RD)] < ring_depth(ring_of(CFG_RD))
  ==>
  var none: sub_t;
  begin
    reads_open[x] := reads_open[x] + 1;
    undefine none;
    tx_append(x, CFG_RD, none);
  end;

  -- Training state machine

  -- LANEID at 0 leaves MBINIT_LANEID out after SBINIT
  rule "SBINIT ends"
    die[x].lt = LT_SBINIT & die[x].sb = DONE
  ==>
  begin
    if LANEID = 1 then
      enter(x, LT_LANEID);
    else
      enter(x, LT_LINKINIT);
    endif;
  end;

  rule "sbinit_done falls"
    die[x].lt != LT_SBINIT & die[x].lt != LT_TRAINERROR
    & die[x].sb != DONE
  ==>
  begin
    enter_reset(x);
  end;

  rule "send request"
    (die[x].lt = LT_LANEID | die[x].lt = LT_LINKINIT | die[x].lt = LT_RETRAIN)
    & die[x].req_done < request_count(die[x].lt) & !die[x].req_wait & isundefined(die[x].out_req)
    & (die[x].lt != LT_LINKINIT | die[x].lp = LP_ACTIVE)
  ==>
  begin
    die[x].out_req := request_of(die[x].lt, die[x].req_done);
    die[x].req_wait := true;
  end;

  -- The answer to LINKINIT enters ACTIVE. The adapter request that allows it also
  -- allows the own LINKINIT, which is then sent behind the answer at the latest.
  rule "responder wait ends"
    die[x].rsp_hold & (die[x].lt != LT_LINKINIT | die[x].lp = LP_ACTIVE)
  ==>
  begin
    alias d: die[x] do
      d.out_rsp := request_of(d.lt, d.rsp_done - 1);
      d.rsp_hold := false;
      if d.lt = LT_LINKINIT then
        if d.req_done = 0 & !d.req_wait then
          d.out_req := S_LINKINIT;
          d.req_wait := true;
        endif;
        enter_active(x);
      endif;
    end;
  end;

  -- Training holds the adapter's request and a local cause until its transmit side has started
  rule "adapter requests L1 or L2"
    die[x].lt = LT_ACTIVE & die[x].phase = RUN & die[x].tx_live & (die[x].lp = LP_L1 | die[x].lp = LP_L2)
  ==>
  begin
    die[x].phase := STALL;
    if die[x].lp = LP_L2 then
      die[x].target := TO_L2;
    else
      die[x].target := TO_L1;
    endif;
  end;

  rule "local retrain cause"
    retrains_left > 0 & die[x].lt = LT_ACTIVE & die[x].tx_live
    & (die[x].phase = RUN | (die[x].phase = STALL & die[x].target != TO_RETRAIN))
  ==>
  begin
    retrains_left := retrains_left - 1;
    die[x].phase := STALL;
    die[x].target := TO_RETRAIN;
    if isundefined(die[x].partner_retrain) then
      die[x].partner_retrain := false;
    endif;
  end;

  rule "stall and drain complete"
    die[x].lt = LT_ACTIVE & die[x].phase = STALL
  ==>
  begin
    alias d: die[x] do
      if d.target = TO_RETRAIN then
        enter_retrain(x, true, d.partner_retrain);
      else
        d.phase := PM_WAIT;
        assert isundefined(d.out_req) "request open at PM";
        d.out_req := pm_request(d.target);
        d.req_wait := true;
        if d.partner_pm != PM_NONE then
          assert isundefined(d.out_rsp) "response open at PM";
          if d.partner_pm = PM_L1 then
            d.out_rsp := S_PM_L1;
          else
            d.out_rsp := S_PM_L2;
          endif;
        endif;
      endif;
    end;
  end;

  rule "adapter leaves L1"
    die[x].lt = LT_L1 & die[x].lp = LP_ACTIVE
  ==>
  begin
    enter_retrain(x, false, false);
  end;

  rule "adapter leaves L2"
    die[x].lt = LT_L2 & die[x].lp = LP_ACTIVE
  ==>
  begin
    enter_reset(x);
  end;

  rule "adapter leaves TRAINERROR"
    die[x].lt = LT_TRAINERROR & die[x].lp = LP_ACTIVE
  ==>
  begin
    enter_reset(x);
  end;

  rule "timeout"
    timeouts_left > 0
    & (die[x].lt = LT_LANEID | die[x].lt = LT_RETRAIN
       | (die[x].lt = LT_ACTIVE & die[x].phase = PM_WAIT))
  ==>
  begin
    timeouts_left := timeouts_left - 1;
    enter_error(x, true);
  end;

  -- Adapter

  -- The request is read only in these states, so an earlier change adds nothing
  rule "adapter requests Active"
    die[x].lp != LP_ACTIVE
    & (die[x].lt = LT_LINKINIT | die[x].lt = LT_L1 | die[x].lt = LT_L2 | die[x].lt = LT_TRAINERROR)
  ==>
  begin
    die[x].lp := LP_ACTIVE;
  end;

end;

-- Both dies in ACTIVE with their transmit sides started
function link_up(): boolean;
begin
  return forall x: die_t do
    die[x].lt = LT_ACTIVE & die[x].phase = RUN & die[x].tx_live
  end;
end;

-- Adapters agree on a power state over their own messages, then both request it
ruleset x: die_t; own_l2: boolean; partner_l2: boolean do
  rule "adapters request PM"
    pm_left > 0
    & forall y: die_t do die[y].lt = LT_ACTIVE & die[y].phase = RUN & die[y].lp = LP_ACTIVE end
  ==>
  begin
    cover exists y: die_t do !die[y].tx_live end "PM requested before the transmit side started"; -- needs PM_BUDGET
    pm_left := pm_left - 1;
    die[x].lp := own_l2 ? LP_L2 : LP_L1;
    die[other(x)].lp := partner_l2 ? LP_L2 : LP_L1;
  end;
end;

-- One reset of one domain on one die, with or without a message cut short on its wire
ruleset x: die_t do
  ruleset cut: boolean do
    rule "clk_sb reset asserted"
      resets_left > 0 & !die[x].in_reset
    ==>
    begin
      resets_left := resets_left - 1;
      die[x].in_reset := true;
      if cut & wire[x].count > 0 then
        cover true "message cut short by reset"; -- needs RESET_BUDGET
        wire[x].count := wire[x].count - 1;
        undefine wire[x].slot[wire[x].count];
      endif;
      sb_restart(x);
    end;
  end;

  rule "clk_sb reset released"
    die[x].in_reset
  ==>
  begin
    die[x].in_reset := false;
  end;

  rule "clk_core reset"
    resets_left > 0 & !die[x].in_reset
  ==>
  begin
    resets_left := resets_left - 1;
    enter_reset(x);
    sb_restart(x);
  end;
end;

rule "link idle"
  link_up() & forall x: die_t do wire[x].count = 0 end
==>
begin
end;

-- Credits of each ring are conserved between two dies in DONE
function credits_balance(x: die_t; r: ring_t): boolean;
var total: 0..20;
begin
  total := die[x].send_credits[r] + die[other(x)].rx_count[r] + die[other(x)].give_credits[r];
  for i: 0..WIRE_DEPTH-1 do
    if i < wire[x].count then
      if queued_kind(wire[x].slot[i].kind) then
        if ring_of(wire[x].slot[i].kind) = r then
          total := total + 1;
        endif;
      endif;
    endif;
    if i < wire[other(x)].count then
      if wire[other(x)].slot[i].kind != SB_REQ & wire[other(x)].slot[i].kind != SB_RSP then
        total := total + wire[other(x)].slot[i].credits[r];
      endif;
    endif;
  endfor;
  return total = ring_depth(r);
end;

invariant "credits conserved"
  (forall x: die_t do die[x].sb = DONE & !die[x].unaware & !stale_in_flight(x) end)
  -> forall x: die_t do forall r: ring_t do credits_balance(x, r) end end;

invariant "both dies agree on L1 or L2"
  forall x: die_t do die[x].lt = LT_L2 -> die[other(x)].lt != LT_L1 end;

cover "receive queue full" exists x: die_t do die[x].rx_count[RING_TRAIN] = QUEUE_DEPTH end;
cover "sender out of credits with a message queued" exists x: die_t do die[x].send_credits[RING_TRAIN] = 0 & die[x].tx_count[RING_TRAIN] > 0 end;
cover "both dies in L2" forall x: die_t do die[x].lt = LT_L2 end; -- needs PM_BUDGET
cover "both dies in TRAINERROR" forall x: die_t do die[x].lt = LT_TRAINERROR end; -- needs TIMEOUT_BUDGET
cover "one die in SBINIT while the other is in ACTIVE" exists x: die_t do die[x].lt = LT_SBINIT & die[other(x)].lt = LT_ACTIVE end; -- needs RESET_BUDGET

liveness "link can always come up"
  link_up();

-- Register traffic

function ring_full(x: die_t; r: ring_t; transmit: boolean): boolean;
begin
  if transmit then
    return die[x].tx_count[r] = ring_depth(r);
  else
    return die[x].rx_count[r] = ring_depth(r);
  endif;
end;

cover "partner reads fill both queues of both dies" forall x: die_t do ring_full(x, ring_of(CFG_RD), true) & ring_full(x, ring_of(CFG_RD), false) end; -- needs READ_LIMIT
cover "partner read waits for completion space" exists x: die_t do die[x].remote_busy & ring_full(x, ring_of(CFG_CPL), true) end; -- needs READ_LIMIT
cover "completion waits while training receives" exists x: die_t do die[x].rx_count[ring_of(CFG_CPL)] > 0 & die[x].rx_count[RING_TRAIN] > 0 end; -- needs READ_LIMIT
cover "training request waits beside queued reads" exists x: die_t do !isundefined(die[x].out_req) & die[x].tx_count[ring_of(CFG_RD)] > 0 & die[x].sb = DONE end; -- needs READ_LIMIT

liveness "register reads can always complete"
  forall x: die_t do reads_open[x] = 0 end;
