const
  NUM_INPUTS: 2;
  VC_DEPTH: 2;
  EAST_DEPTH: 1;
  LOCAL_DEPTH: 1;
  SEQ_MOD: 2;
  STREAM: false;

  -- without FULL_LINKS a flit granted upstream is in the input register at
  -- the next edge and a credit is counted at once, which admits every arrival
  -- pattern of the real link registers and more
  FULL_LINKS: false;
  DROPS: false;
  CHECK_ORDER: true;
  CHECK_WAIT: false;
  WAIT_LIMIT: 3;
  WATCHED_INPUT: NUM_INPUTS - 1;
  WATCHED_VC: 1;

type
  input_t: 0..NUM_INPUTS - 1;
  vc_t: 0..1;
  count_t: 0..VC_DEPTH;
  east_count_t: 0..EAST_DEPTH;
  local_count_t: 0..LOCAL_DEPTH;
  wide_t: -1..2 * VC_DEPTH + 8;
  seq_t: 0..SEQ_MOD - 1;
  wait_t: 0..WAIT_LIMIT;

  -- 0 idle, 1 and 2 east with next-hop vc 0 or 1, 3 local, 4 dropped at route
  -- by the vc class rule vc 1 of a mesh input always leaves through the local port
  send_t: 0..4;

  flit_t: record
    valid: boolean;
    vc: vc_t;
    out_vc: vc_t;
    drop: boolean;
    seq: seq_t;
  end;

  fifo_t: record
    count: count_t;
    entry: array [0..VC_DEPTH - 1] of flit_t;
  end;

var
  -- upstream hubs
  up_credit: array [input_t] of array [vc_t] of count_t;
  up_credit_in: array [input_t] of array [vc_t] of boolean;
  up_grant_reg: array [input_t] of flit_t;
  up_out_reg: array [input_t] of flit_t;

  -- router inputs
  in_reg: array [input_t] of flit_t;
  buffer: array [input_t] of array [vc_t] of fifo_t;
  pending: array [input_t] of array [vc_t] of count_t;
  credit_out: array [input_t] of array [vc_t] of boolean;
  vc_pointer: array [input_t] of vc_t;

  -- allocation and crossbar, output index 0 east and 1 local
  grant_reg: array [input_t] of flit_t;
  input_pointer: array [vc_t] of input_t;
  out_reg: array [vc_t] of flit_t;

  -- east output and the downstream hub
  east_credit: array [vc_t] of east_count_t;
  east_credit_in: array [vc_t] of boolean;
  down_in_reg: flit_t;
  down_count: array [vc_t] of east_count_t;
  down_credit_out: array [vc_t] of boolean;

  -- local output and the down tree queue
  local_credit: local_count_t;
  local_count: local_count_t;

  -- checking
  next_seq: array [vc_t] of seq_t;
  expected: array [vc_t] of seq_t;
  wait: wait_t;
  streaming: boolean;

function bit(b: boolean): wide_t;
begin
  if b then return 1; else return 0; end;
end;

procedure clear_flit(var f: flit_t);
begin
  f.valid := false;
  undefine f.vc;
  undefine f.out_vc;
  undefine f.drop;
  undefine f.seq;
end;

procedure push(var q: fifo_t; f: flit_t);
begin
  if q.count = VC_DEPTH then error "input buffer overrun"; end;
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: fifo_t);
begin
  for i: 0..VC_DEPTH - 2 do
    q.entry[i] := q.entry[i + 1];
  end;
  undefine q.entry[VC_DEPTH - 1];
  q.count := q.count - 1;
end;

procedure check_order(f: flit_t);
begin
  if !isundefined(f.seq) then
    if f.seq != expected[f.vc] then
      error "flit out of order or granted twice";
    end;
    expected[f.vc] := (f.seq + 1) % SEQ_MOD;
  end;
end;

procedure arrive_east(f: flit_t);
begin
  check_order(f);
  if down_count[f.out_vc] = EAST_DEPTH then
    error "downstream buffer overrun";
  end;
  down_count[f.out_vc] := down_count[f.out_vc] + 1;
end;

function eligible(i: input_t; v: vc_t): boolean;
begin
  if buffer[i][v].count = 0 then
    return false;
  end;
  if v = 0 then
    return east_credit[buffer[i][v].entry[0].out_vc] > 0;
  end;
  return local_credit > 0;
end;

function on_input_link(i: input_t; v: vc_t): wide_t;
var n: wide_t;
begin
  n := 0;
  if up_grant_reg[i].valid & up_grant_reg[i].vc = v then n := n + 1; end;
  if up_out_reg[i].valid & up_out_reg[i].vc = v then n := n + 1; end;
  if in_reg[i].valid & in_reg[i].vc = v then n := n + 1; end;
  return n;
end;

function on_east_link(v: vc_t): wide_t;
var n: wide_t;
begin
  n := 0;
  for i: input_t do
    if grant_reg[i].valid & grant_reg[i].vc = 0 & grant_reg[i].out_vc = v then n := n + 1; end;
  end;
  if out_reg[0].valid & out_reg[0].out_vc = v then n := n + 1; end;
  if down_in_reg.valid & down_in_reg.out_vc = v then n := n + 1; end;
  return n;
end;

function on_local_link(): wide_t;
var n: wide_t;
begin
  n := 0;
  for i: input_t do
    if grant_reg[i].valid & grant_reg[i].vc = 1 then n := n + 1; end;
  end;
  if out_reg[1].valid then n := n + 1; end;
  return n;
end;

function send_vc(send: send_t): vc_t;
begin
  if send = 3 then return 1; end;
  return 0;
end;

function send_ok(i: input_t; send: send_t): boolean;
begin
  if STREAM then
    if i = 0 & up_credit[i][0] > 0 then return send = 1; end;
    return send = 0;
  end;
  if send = 0 then return true; end;
  if !DROPS & send = 4 then return false; end;
  return up_credit[i][send_vc(send)] > 0;
end;

-- east: 0 none, 1 and 2 the downstream pops vc 0 or 1; local: the down tree takes a flit
function take_ok(east: 0..2; take_local: boolean): boolean;
begin
  if STREAM then
    if take_local then return false; end;
    if down_count[0] > 0 then return east = 1; end;
    return east = 0;
  end;
  return (east = 0 | down_count[east - 1] > 0) & (!take_local | local_count > 0);
end;

startstate
begin
  for i: input_t do
    for v: vc_t do
      up_credit[i][v] := VC_DEPTH;
      up_credit_in[i][v] := false;
      buffer[i][v].count := 0;
      undefine buffer[i][v].entry;
      pending[i][v] := 0;
      credit_out[i][v] := false;
    end;
    clear_flit(up_grant_reg[i]);
    clear_flit(up_out_reg[i]);
    clear_flit(in_reg[i]);
    clear_flit(grant_reg[i]);
    vc_pointer[i] := 0;
  end;
  for v: vc_t do
    input_pointer[v] := 0;
    clear_flit(out_reg[v]);
    east_credit[v] := EAST_DEPTH;
    east_credit_in[v] := false;
    down_count[v] := 0;
    down_credit_out[v] := false;
    next_seq[v] := 0;
    expected[v] := 0;
  end;
  clear_flit(down_in_reg);
  local_credit := LOCAL_DEPTH;
  local_count := 0;
  wait := 0;
  streaming := false;
end;

ruleset send_0: send_t; send_1: send_t; take_east: 0..2; take_local: boolean do
rule "cycle"
  send_ok(0, send_0)
  & (NUM_INPUTS = 1 | send_ok(NUM_INPUTS - 1, send_1))
  & (NUM_INPUTS > 1 | send_1 = 0)
  & take_ok(take_east, take_local)
==>
var
  send: array [input_t] of send_t;
  pick: array [input_t] of -1..1;
  winner: array [vc_t] of -1..NUM_INPUTS - 1;
  granted: boolean;
  returned: array [input_t] of array [vc_t] of wide_t;
  sum: wide_t;
  f: flit_t;
  j: input_t;
  v: vc_t;
  down_credit_wire: array [vc_t] of boolean;
  credit_wire: array [input_t] of array [vc_t] of boolean;
begin
  send[0] := send_0;
  if NUM_INPUTS > 1 then
    send[NUM_INPUTS - 1] := send_1;
  end;
  down_credit_wire := down_credit_out;
  credit_wire := credit_out;

  -- downstream hub: its allocation pops one vc, its route stage takes a flit
  for w: vc_t do
    down_credit_out[w] := false;
  end;
  if take_east != 0 then
    down_count[take_east - 1] := down_count[take_east - 1] - 1;
    down_credit_out[take_east - 1] := true;
  end;
  if FULL_LINKS then
    if down_in_reg.valid then
      arrive_east(down_in_reg);
    end;
    down_in_reg := out_reg[0];
  elsif out_reg[0].valid then
    arrive_east(out_reg[0]);
  end;

  -- down tree queue
  if take_local then
    local_count := local_count - 1;
  end;
  if out_reg[1].valid then
    check_order(out_reg[1]);
    if local_count = LOCAL_DEPTH then
      error "down tree queue overrun";
    end;
    local_count := local_count + 1;
  end;

  -- crossbar into the output registers
  for o: vc_t do
    clear_flit(out_reg[o]);
  end;
  for i: input_t do
    if grant_reg[i].valid then
      v := grant_reg[i].vc;
      if out_reg[v].valid then
        error "two flits for one output register";
      end;
      out_reg[v] := grant_reg[i];
    end;
    clear_flit(grant_reg[i]);
  end;

  -- allocation: each input picks a vc, then each output picks an input
  for o: vc_t do
    winner[o] := -1;
  end;
  for i: input_t do
    pick[i] := -1;
    for k: vc_t do
      v := (vc_pointer[i] + k) % 2;
      if pick[i] = -1 & eligible(i, v) then
        pick[i] := v;
      end;
    end;
  end;
  for o: vc_t do
    for k: input_t do
      j := (input_pointer[o] + k) % NUM_INPUTS;
      if winner[o] = -1 & pick[j] = o then
        winner[o] := j;
      end;
    end;
  end;

  if CHECK_WAIT & eligible(WATCHED_INPUT, WATCHED_VC) then
    if winner[WATCHED_VC] = WATCHED_INPUT then
      wait := 0;
    elsif wait = WAIT_LIMIT then
      error "eligible head waits beyond WAIT_LIMIT";
    else
      wait := wait + 1;
    end;
  end;

  for i: input_t do
    for w: vc_t do
      returned[i][w] := 0;
    end;
  end;

  -- grants: pop, consume the downstream credit, return the upstream credit
  granted := false;
  for o: vc_t do
    if winner[o] != -1 then
      j := winner[o];
      f := buffer[j][o].entry[0];
      pop(buffer[j][o]);
      grant_reg[j] := f;
      if o = 0 then
        east_credit[f.out_vc] := east_credit[f.out_vc] - 1;
      else
        local_credit := local_credit - 1;
      end;
      returned[j][o] := 1;
      vc_pointer[j] := 1 - o;
      input_pointer[o] := (j + 1) % NUM_INPUTS;
      granted := true;
    end;
  end;
  if STREAM then
    if granted then
      streaming := true;
    elsif streaming then
      error "allocation gap in a stream";
    end;
  end;

  -- output credits
  if take_local then
    local_credit := local_credit + 1;
  end;
  for w: vc_t do
    if FULL_LINKS then
      sum := east_credit[w] + bit(east_credit_in[w]);
      east_credit_in[w] := down_credit_wire[w];
    else
      sum := east_credit[w] + bit(down_credit_out[w]);
      down_credit_out[w] := false;
    end;
    if sum > EAST_DEPTH then
      error "credit returned to a full counter";
    end;
    east_credit[w] := sum;
  end;

  -- route stage: drop, or write the buffer
  for i: input_t do
    if in_reg[i].valid then
      f := in_reg[i];
      if f.drop then
        returned[i][f.vc] := returned[i][f.vc] + 1;
      else
        push(buffer[i][f.vc], f);
      end;
    end;
  end;
  if buffer[WATCHED_INPUT][WATCHED_VC].count = 0 then
    wait := 0;
  end;

  -- upstream credit pulses, one per vc per cycle
  for i: input_t do
    for w: vc_t do
      sum := pending[i][w] + returned[i][w];
      if sum > VC_DEPTH then
        error "pending credits beyond VC_DEPTH";
      end;
      credit_out[i][w] := sum > 0;
      if sum > 0 then
        sum := sum - 1;
      end;
      pending[i][w] := sum;
    end;
  end;

  -- upstream hubs
  for i: input_t do
    in_reg[i] := up_out_reg[i];
    up_out_reg[i] := up_grant_reg[i];
    clear_flit(up_grant_reg[i]);
    for w: vc_t do
      if FULL_LINKS then
        sum := up_credit[i][w] + bit(up_credit_in[i][w]);
        up_credit_in[i][w] := credit_wire[i][w];
      else
        sum := up_credit[i][w] + bit(credit_out[i][w]);
        credit_out[i][w] := false;
      end;
      if send[i] != 0 & send_vc(send[i]) = w then
        sum := sum - 1;
      end;
      if sum > VC_DEPTH then
        error "credit returned to a full counter";
      end;
      up_credit[i][w] := sum;
    end;
    if send[i] != 0 then
      v := send_vc(send[i]);
      up_grant_reg[i].valid := true;
      up_grant_reg[i].vc := v;
      up_grant_reg[i].drop := send[i] = 4;
      if send[i] = 1 | send[i] = 2 then
        up_grant_reg[i].out_vc := send[i] - 1;
      end;
      -- one stream carries sequence numbers, input 0 to the east
      if CHECK_ORDER & i = 0 & (send[i] = 1 | send[i] = 2) then
        up_grant_reg[i].seq := next_seq[v];
        next_seq[v] := (next_seq[v] + 1) % SEQ_MOD;
      end;
    end;
    if !FULL_LINKS then
      in_reg[i] := up_grant_reg[i];
      clear_flit(up_grant_reg[i]);
    end;
  end;
end;
end;

invariant "input credits conserved"
  forall i: input_t do
    forall v: vc_t do
      up_credit[i][v] + bit(up_credit_in[i][v]) + on_input_link(i, v)
        + buffer[i][v].count + pending[i][v] + bit(credit_out[i][v]) = VC_DEPTH
    end
  end;

invariant "east credits conserved"
  forall v: vc_t do
    east_credit[v] + bit(east_credit_in[v]) + on_east_link(v)
      + down_count[v] + bit(down_credit_out[v]) = EAST_DEPTH
  end;

invariant "local credits conserved"
  local_credit + on_local_link() + local_count = LOCAL_DEPTH;
