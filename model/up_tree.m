const
  NUM_SLICES: 2;
  ROW_DEPTH: 2;
  VC_DEPTH: 2;
  SEQ_MOD: 2;
  EJECTION_STALLED: false;

  -- a row register between the row arbiter and the root, loaded whatever
  -- the local input's credits
  ROW_REGISTER: false;

type
  slice_t: 0..NUM_SLICES - 1;
  vc_t: 0..1;
  seq_t: 0..SEQ_MOD - 1;
  row_count_t: 0..ROW_DEPTH;
  vc_count_t: 0..VC_DEPTH;

  flit_t: record
    vc: vc_t;
    origin: slice_t;
    seq: seq_t;
  end;

  row_fifo_t: record
    count: row_count_t;
    entry: array [0..ROW_DEPTH - 1] of flit_t;
  end;

  vc_fifo_t: record
    count: vc_count_t;
    entry: array [0..VC_DEPTH - 1] of flit_t;
  end;

var
  up_credit: array [slice_t] of row_count_t;
  up_wire: array [slice_t] of row_fifo_t;
  up_credit_wire: array [slice_t] of row_count_t;
  row_queue: array [slice_t] of row_fifo_t;
  row_register: row_fifo_t;

  root_credit: array [vc_t] of vc_count_t;
  root_wire: array [vc_t] of vc_fifo_t;
  local_credit_wire: array [vc_t] of vc_count_t;
  local_input: array [vc_t] of vc_fifo_t;

  next_seq: array [slice_t] of array [vc_t] of seq_t;
  expected: array [slice_t] of array [vc_t] of seq_t;

procedure row_push(var q: row_fifo_t; f: flit_t);
begin
  if q.count = ROW_DEPTH then error "row fifo overrun"; end;
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure row_pop(var q: row_fifo_t);
begin
  for i: 0..ROW_DEPTH - 2 do
    q.entry[i] := q.entry[i + 1];
  end;
  undefine q.entry[ROW_DEPTH - 1];
  q.count := q.count - 1;
end;

procedure vc_push(var q: vc_fifo_t; f: flit_t);
begin
  if q.count = VC_DEPTH then error "local input overrun"; end;
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure vc_pop(var q: vc_fifo_t);
begin
  for i: 0..VC_DEPTH - 2 do
    q.entry[i] := q.entry[i + 1];
  end;
  undefine q.entry[VC_DEPTH - 1];
  q.count := q.count - 1;
end;

startstate
begin
  for s: slice_t do
    up_credit[s] := ROW_DEPTH;
    up_credit_wire[s] := 0;
    up_wire[s].count := 0;
    undefine up_wire[s].entry;
    row_queue[s].count := 0;
    undefine row_queue[s].entry;
    for v: vc_t do
      next_seq[s][v] := 0;
      expected[s][v] := 0;
    end;
  end;
  row_register.count := 0;
  undefine row_register.entry;
  for v: vc_t do
    root_credit[v] := VC_DEPTH;
    local_credit_wire[v] := 0;
    root_wire[v].count := 0;
    undefine root_wire[v].entry;
    local_input[v].count := 0;
    undefine local_input[v].entry;
  end;
end;

-- vc 1 carries flits that leave through this router's local port
ruleset s: slice_t; v: vc_t do
rule "slice sends up"
  up_credit[s] > 0
==>
var f: flit_t;
begin
  f.vc := v;
  f.origin := s;
  f.seq := next_seq[s][v];
  next_seq[s][v] := (next_seq[s][v] + 1) % SEQ_MOD;
  up_credit[s] := up_credit[s] - 1;
  row_push(up_wire[s], f);
end;
end;

ruleset s: slice_t do
rule "row fifo takes flit"
  up_wire[s].count > 0
==>
begin
  row_push(row_queue[s], up_wire[s].entry[0]);
  row_pop(up_wire[s]);
end;

rule "slice takes credit"
  up_credit_wire[s] > 0
==>
begin
  if up_credit[s] = ROW_DEPTH then error "up credit to a full counter"; end;
  up_credit[s] := up_credit[s] + 1;
  up_credit_wire[s] := up_credit_wire[s] - 1;
end;

-- every arbitration order: a row head goes when its vc holds a credit
rule "root grants row head"
  !ROW_REGISTER
  & row_queue[s].count > 0 & root_credit[row_queue[s].entry[0].vc] > 0
==>
var f: flit_t;
begin
  f := row_queue[s].entry[0];
  row_pop(row_queue[s]);
  up_credit_wire[s] := up_credit_wire[s] + 1;
  root_credit[f.vc] := root_credit[f.vc] - 1;
  vc_push(root_wire[f.vc], f);
end;

rule "row register takes row head"
  ROW_REGISTER & row_queue[s].count > 0 & row_register.count = 0
==>
begin
  row_push(row_register, row_queue[s].entry[0]);
  row_pop(row_queue[s]);
  up_credit_wire[s] := up_credit_wire[s] + 1;
end;
end;

rule "root grants row register"
  row_register.count > 0 & root_credit[row_register.entry[0].vc] > 0
==>
var f: flit_t;
begin
  f := row_register.entry[0];
  row_pop(row_register);
  root_credit[f.vc] := root_credit[f.vc] - 1;
  vc_push(root_wire[f.vc], f);
end;

ruleset v: vc_t do
rule "local input takes flit"
  root_wire[v].count > 0
==>
begin
  vc_push(local_input[v], root_wire[v].entry[0]);
  vc_pop(root_wire[v]);
end;

rule "root takes credit"
  local_credit_wire[v] > 0
==>
begin
  if root_credit[v] = VC_DEPTH then error "local input credit to a full counter"; end;
  root_credit[v] := root_credit[v] + 1;
  local_credit_wire[v] := local_credit_wire[v] - 1;
end;

-- vc 1 leaves through the local output, which a stalled core can block
rule "router grants local input"
  local_input[v].count > 0 & (v = 0 | !EJECTION_STALLED)
==>
var f: flit_t;
begin
  f := local_input[v].entry[0];
  if f.seq != expected[f.origin][v] then error "flit out of order"; end;
  expected[f.origin][v] := (f.seq + 1) % SEQ_MOD;
  vc_pop(local_input[v]);
  local_credit_wire[v] := local_credit_wire[v] + 1;
end;
end;

invariant "slice credits conserved"
  forall s: slice_t do
    up_credit[s] + up_wire[s].count + up_credit_wire[s] + row_queue[s].count = ROW_DEPTH
  end;

invariant "local input credits conserved"
  forall v: vc_t do
    root_credit[v] + root_wire[v].count + local_credit_wire[v] + local_input[v].count = VC_DEPTH
  end;

liveness "egress to the mesh drains"
  forall s: slice_t do
    forall i: 0..ROW_DEPTH - 1 do
      (i >= up_wire[s].count | up_wire[s].entry[i].vc = 1)
      & (i >= row_queue[s].count | row_queue[s].entry[i].vc = 1)
    end
  end
  & (row_register.count = 0 | row_register.entry[0].vc = 1)
  & root_wire[0].count = 0 & local_input[0].count = 0;

liveness "up tree drains"
  EJECTION_STALLED
  | (forall s: slice_t do up_wire[s].count = 0 & row_queue[s].count = 0 end
     & row_register.count = 0
     & forall v: vc_t do root_wire[v].count = 0 & local_input[v].count = 0 end);
