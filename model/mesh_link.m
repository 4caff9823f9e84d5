const
  VC_DEPTH: 2;
  CREDIT_HOLDOFF: 32;
  RESET_SKEW: 16;
  RESET_MIN_WIDTH: RESET_SKEW + 1;
  SOURCE_TIMER_MAX: RESET_SKEW + 1;
  SHARED_RESET: true;
  SEQ_MOD: 2;

type
  vc_t: 0..1;
  count_t: 0..VC_DEPTH;
  wide_t: -1..2 * VC_DEPTH + 2;
  slot_t: 0..VC_DEPTH - 1;
  seq_t: 0..SEQ_MOD - 1;
  holdoff_t: 0..CREDIT_HOLDOFF;
  source_timer_t: 0..SOURCE_TIMER_MAX;
  hub_t: enum { SENDER_HUB, RECEIVER_HUB };

  flit_t: record
    valid: boolean;
    vc: vc_t;
    drop: boolean;
    seq: seq_t;
  end;

  sender_t: record
    credit: array [vc_t] of count_t;
    credit_in: array [vc_t] of boolean;
    grant_reg: flit_t;
    out_reg: flit_t;
    next_seq: array [vc_t] of seq_t;
  end;

  receiver_t: record
    in_reg: flit_t;
    buffer: array [vc_t] of array [slot_t] of seq_t;
    count: array [vc_t] of count_t;
    pending: array [vc_t] of count_t;
    credit_out: array [vc_t] of boolean;
    holdoff: holdoff_t;
    initialized: boolean;
    expected: array [vc_t] of seq_t;
  end;

var
  sender: sender_t;
  receiver: receiver_t;
  hub_reset: array [hub_t] of boolean;
  asserted: array [hub_t] of boolean;
  source_reset: boolean;
  source_timer: source_timer_t;
  assert_timer: source_timer_t;

function bit(b: boolean): wide_t;
begin
  if b then return 1; else return 0; end;
end;

procedure clear_flit(var f: flit_t);
begin
  f.valid := false;
  undefine f.vc;
  undefine f.drop;
  undefine f.seq;
end;

procedure reset_sender();
begin
  for v: vc_t do
    sender.credit[v] := 0;
    sender.credit_in[v] := false;
    sender.next_seq[v] := 0;
  end;
  clear_flit(sender.grant_reg);
  clear_flit(sender.out_reg);
end;

procedure reset_receiver();
begin
  clear_flit(receiver.in_reg);
  for v: vc_t do
    undefine receiver.buffer[v];
    receiver.count[v] := 0;
    receiver.pending[v] := 0;
    receiver.credit_out[v] := false;
    receiver.expected[v] := 0;
  end;
  receiver.holdoff := 0;
  receiver.initialized := false;
end;

function receiver_ready(): boolean;
begin
  return !hub_reset[RECEIVER_HUB] & receiver.initialized;
end;

-- every hub has been through the current reset pulse
function settled(): boolean;
begin
  return !hub_reset[SENDER_HUB] & receiver_ready()
         & forall h: hub_t do asserted[h] end;
end;

function flits_on(v: vc_t): wide_t;
var n: wide_t;
begin
  n := 0;
  if sender.grant_reg.valid & sender.grant_reg.vc = v then n := n + 1; end;
  if sender.out_reg.valid & sender.out_reg.vc = v then n := n + 1; end;
  if receiver.in_reg.valid & receiver.in_reg.vc = v then n := n + 1; end;
  return n;
end;

function link_total(v: vc_t): wide_t;
begin
  return sender.credit[v] + bit(sender.credit_in[v]) + flits_on(v)
         + receiver.count[v] + receiver.pending[v] + bit(receiver.credit_out[v]);
end;

-- reset stimulus
-- with SHARED_RESET every hub follows one source pulse, asserting and
-- releasing within RESET_SKEW cycles of its edges, else a hub resets alone
function reset_step_ok(h: hub_t; next: boolean): boolean;
begin
  if !SHARED_RESET then
    return true;
  end;
  if source_reset then
    if hub_reset[h] & !next then return false; end;
    if !next & source_timer >= RESET_SKEW then return false; end;
    return true;
  end;
  if !asserted[h] then
    if !next & assert_timer >= RESET_SKEW then return false; end;
    return true;
  end;
  if !hub_reset[h] & next then return false; end;
  if next & source_timer >= RESET_SKEW then return false; end;
  return true;
end;

function source_step_ok(next: boolean): boolean;
begin
  if !SHARED_RESET then
    return !next;
  end;
  if source_reset then
    return next | source_timer >= RESET_MIN_WIDTH - 1;
  end;
  if next then
    return forall h: hub_t do asserted[h] & !hub_reset[h] end;
  end;
  return true;
end;

-- send: 0 idle, 1 + 2 * vc + drop
function send_ok(send: 0..4): boolean;
begin
  if send = 0 then return true; end;
  return !hub_reset[SENDER_HUB] & sender.credit[(send - 1) / 2] > 0;
end;

function pop_ok(pop: 0..2): boolean;
begin
  if pop = 0 then return true; end;
  return receiver_ready() & receiver.count[pop - 1] > 0;
end;

startstate
begin
  reset_sender();
  reset_receiver();
  for h: hub_t do
    hub_reset[h] := true;
    asserted[h] := true;
  end;
  source_reset := true;
  source_timer := SOURCE_TIMER_MAX;
  assert_timer := SOURCE_TIMER_MAX;
end;

ruleset send: 0..4; pop: 0..2; next_sender_reset: boolean; next_receiver_reset: boolean; next_source: boolean do
rule "cycle"
  send_ok(send) & pop_ok(pop)
  & source_step_ok(next_source)
  & reset_step_ok(SENDER_HUB, next_sender_reset)
  & reset_step_ok(RECEIVER_HUB, next_receiver_reset)
==>
var
  wire_flit: flit_t;
  wire_credit: array [vc_t] of boolean;
  sum: wide_t;
  returned: array [vc_t] of wide_t;
  ready: boolean;
  v: vc_t;
begin
  wire_flit := sender.out_reg;
  ready := receiver_ready();
  wire_credit := receiver.credit_out;

  -- sender hub
  if hub_reset[SENDER_HUB] then
    reset_sender();
  else
    for w: vc_t do
      sum := sender.credit[w] + bit(sender.credit_in[w]);
      if send != 0 & (send - 1) / 2 = w then
        sum := sum - 1;
      end;
      if sum > VC_DEPTH then
        error "credit returned to a full counter";
      end;
      sender.credit[w] := sum;
      sender.credit_in[w] := wire_credit[w];
    end;
    sender.out_reg := sender.grant_reg;
    clear_flit(sender.grant_reg);
    if send != 0 then
      v := (send - 1) / 2;
      sender.grant_reg.valid := true;
      sender.grant_reg.vc := v;
      sender.grant_reg.drop := (send - 1) % 2 = 1;
      if !sender.grant_reg.drop then
        sender.grant_reg.seq := sender.next_seq[v];
        sender.next_seq[v] := (sender.next_seq[v] + 1) % SEQ_MOD;
      end;
    end;
  end;

  -- receiver hub
  if hub_reset[RECEIVER_HUB] then
    reset_receiver();
  else
    for w: vc_t do
      returned[w] := 0;
    end;

    -- allocation grant pops one vc
    if pop != 0 then
      v := pop - 1;
      if receiver.buffer[v][0] != receiver.expected[v] then
        error "flit out of order";
      end;
      receiver.expected[v] := (receiver.expected[v] + 1) % SEQ_MOD;
      for s: slot_t do
        if s = VC_DEPTH - 1 | isundefined(receiver.buffer[v][s + 1]) then
          undefine receiver.buffer[v][s];
        else
          receiver.buffer[v][s] := receiver.buffer[v][s + 1];
        end;
      end;
      receiver.count[v] := receiver.count[v] - 1;
      returned[v] := returned[v] + 1;
    end;

    -- route stage: drop or buffer write
    if receiver.in_reg.valid then
      v := receiver.in_reg.vc;
      if receiver.in_reg.drop then
        returned[v] := returned[v] + 1;
      else
        if receiver.count[v] = VC_DEPTH then
          error "buffer overrun";
        end;
        receiver.buffer[v][receiver.count[v]] := receiver.in_reg.seq;
        receiver.count[v] := receiver.count[v] + 1;
      end;
    end;

    -- credit return, one pulse per vc per cycle
    for w: vc_t do
      sum := receiver.pending[w] + returned[w];
      if sum > VC_DEPTH then
        error "pending credits beyond VC_DEPTH";
      end;
      receiver.credit_out[w] := sum > 0;
      if sum > 0 then
        sum := sum - 1;
      end;
      receiver.pending[w] := sum;
    end;

    -- holdoff, then the initial credits
    if receiver.holdoff < CREDIT_HOLDOFF then
      receiver.holdoff := receiver.holdoff + 1;
    elsif !receiver.initialized then
      receiver.initialized := true;
      for w: vc_t do
        receiver.pending[w] := VC_DEPTH;
      end;
    end;

    -- input register
    -- a flit before the initial credits were handed out was sent on a credit
    -- from before the reset
    clear_flit(receiver.in_reg);
    if wire_flit.valid then
      if !ready then
        error "flit before the initial credits";
      end;
      receiver.in_reg := wire_flit;
    end;
  end;

  -- reset lines for the next cycle
  if assert_timer < SOURCE_TIMER_MAX then
    assert_timer := assert_timer + 1;
  end;
  if next_source != source_reset then
    source_timer := 0;
    if next_source then
      assert_timer := 0;
      for h: hub_t do
        asserted[h] := false;
      end;
    end;
  elsif source_timer < SOURCE_TIMER_MAX then
    source_timer := source_timer + 1;
  end;
  source_reset := next_source;
  hub_reset[SENDER_HUB] := next_sender_reset;
  hub_reset[RECEIVER_HUB] := next_receiver_reset;
  for h: hub_t do
    if hub_reset[h] then
      asserted[h] := true;
    end;
  end;
end;
end;

invariant "credits conserved"
  settled() -> forall v: vc_t do link_total(v) = VC_DEPTH end;

invariant "sender holds VC_DEPTH credits when the link is idle"
  (settled()
   & forall v: vc_t do
       flits_on(v) = 0 & receiver.count[v] = 0 & receiver.pending[v] = 0
       & !receiver.credit_out[v] & !sender.credit_in[v]
     end)
  -> forall v: vc_t do sender.credit[v] = VC_DEPTH end;

liveness "sender regains every credit"
  settled() & forall v: vc_t do sender.credit[v] = VC_DEPTH end;
