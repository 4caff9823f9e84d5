const
  VC_DEPTH: 2;
  EJECT_DEPTH: 2;
  SEQ_MOD: 2;
  CORE_STALLED: false;

type
  vc_t: 0..1;
  kind_t: enum { EJECT, THROUGH };
  seq_t: 0..SEQ_MOD - 1;
  count_t: 0..VC_DEPTH;
  eject_count_t: 0..EJECT_DEPTH;
  hub_t: 1..3;
  router_t: 1..2;

  -- EJECT leaves through hub 2's local port, THROUGH leaves at hub 3
  flit_t: record
    kind: kind_t;
    seq: seq_t;
  end;

  fifo_t: record
    count: count_t;
    entry: array [0..VC_DEPTH - 1] of flit_t;
  end;

  eject_fifo_t: record
    count: eject_count_t;
    entry: array [0..EJECT_DEPTH - 1] of flit_t;
  end;

  -- the west input of a hub and the link that feeds it
  input_t: record
    credit: array [vc_t] of count_t;
    wire: array [vc_t] of fifo_t;
    credit_wire: array [vc_t] of count_t;
    buffer: array [vc_t] of fifo_t;
  end;

var
  west: array [hub_t] of input_t;
  eject_credit: eject_count_t;
  eject_wire: eject_fifo_t;
  eject_credit_wire: eject_count_t;
  eject_queue: eject_fifo_t;
  next_seq: array [kind_t] of seq_t;
  expected: array [kind_t] of seq_t;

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

procedure eject_push(var q: eject_fifo_t; f: flit_t);
begin
  if q.count = EJECT_DEPTH then error "ejection queue overrun"; end;
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure eject_pop(var q: eject_fifo_t);
begin
  for i: 0..EJECT_DEPTH - 2 do
    q.entry[i] := q.entry[i + 1];
  end;
  undefine q.entry[EJECT_DEPTH - 1];
  q.count := q.count - 1;
end;

-- vc on the link into a hub: 1 exactly when the flit leaves through that hub's local port
function link_vc(f: flit_t; h: hub_t): vc_t;
begin
  if (f.kind = EJECT & h = 2) | (f.kind = THROUGH & h = 3) then
    return 1;
  end;
  return 0;
end;

function ejects_at(f: flit_t; r: router_t): boolean;
begin
  return f.kind = EJECT & r = 2;
end;

function has_through(h: hub_t): boolean;
begin
  return exists v: vc_t do
           exists i: 0..VC_DEPTH - 1 do
             (i < west[h].wire[v].count & west[h].wire[v].entry[i].kind = THROUGH)
             | (i < west[h].buffer[v].count & west[h].buffer[v].entry[i].kind = THROUGH)
           end
         end;
end;

startstate
begin
  for h: hub_t do
    for v: vc_t do
      west[h].credit[v] := VC_DEPTH;
      west[h].credit_wire[v] := 0;
      west[h].wire[v].count := 0;
      undefine west[h].wire[v].entry;
      west[h].buffer[v].count := 0;
      undefine west[h].buffer[v].entry;
    end;
  end;
  eject_credit := EJECT_DEPTH;
  eject_credit_wire := 0;
  eject_wire.count := 0;
  undefine eject_wire.entry;
  eject_queue.count := 0;
  undefine eject_queue.entry;
  for k: kind_t do
    next_seq[k] := 0;
    expected[k] := 0;
  end;
end;

ruleset k: kind_t do
rule "hub 0 sends east"
  west[1].credit[0] > 0
==>
var f: flit_t;
begin
  f.kind := k;
  f.seq := next_seq[k];
  next_seq[k] := (next_seq[k] + 1) % SEQ_MOD;
  west[1].credit[0] := west[1].credit[0] - 1;
  push(west[1].wire[0], f);
end;
end;

ruleset h: hub_t; v: vc_t do
rule "input takes flit"
  west[h].wire[v].count > 0
==>
begin
  push(west[h].buffer[v], west[h].wire[v].entry[0]);
  pop(west[h].wire[v]);
end;

rule "sender takes credit"
  west[h].credit_wire[v] > 0
==>
begin
  if west[h].credit[v] = VC_DEPTH then error "credit to a full counter"; end;
  west[h].credit[v] := west[h].credit[v] + 1;
  west[h].credit_wire[v] := west[h].credit_wire[v] - 1;
end;
end;

ruleset r: router_t; v: vc_t do
rule "router forwards east"
  west[r].buffer[v].count > 0
  & !ejects_at(west[r].buffer[v].entry[0], r)
  & west[r + 1].credit[link_vc(west[r].buffer[v].entry[0], r + 1)] > 0
==>
var f: flit_t; out_vc: vc_t;
begin
  f := west[r].buffer[v].entry[0];
  out_vc := link_vc(f, r + 1);
  pop(west[r].buffer[v]);
  west[r].credit_wire[v] := west[r].credit_wire[v] + 1;
  west[r + 1].credit[out_vc] := west[r + 1].credit[out_vc] - 1;
  push(west[r + 1].wire[out_vc], f);
end;

rule "router ejects"
  west[r].buffer[v].count > 0
  & ejects_at(west[r].buffer[v].entry[0], r)
  & eject_credit > 0
==>
var f: flit_t;
begin
  f := west[r].buffer[v].entry[0];
  pop(west[r].buffer[v]);
  west[r].credit_wire[v] := west[r].credit_wire[v] + 1;
  eject_credit := eject_credit - 1;
  eject_push(eject_wire, f);
end;
end;

rule "down tree takes flit"
  eject_wire.count > 0
==>
begin
  eject_push(eject_queue, eject_wire.entry[0]);
  eject_pop(eject_wire);
end;

rule "router takes eject credit"
  eject_credit_wire > 0
==>
begin
  if eject_credit = EJECT_DEPTH then error "eject credit to a full counter"; end;
  eject_credit := eject_credit + 1;
  eject_credit_wire := eject_credit_wire - 1;
end;

rule "hub 2 core takes axon event"
  eject_queue.count > 0 & !CORE_STALLED
==>
var f: flit_t;
begin
  f := eject_queue.entry[0];
  if f.kind != EJECT then error "wrong flit ejected"; end;
  if f.seq != expected[EJECT] then error "ejected flit out of order"; end;
  expected[EJECT] := (f.seq + 1) % SEQ_MOD;
  eject_pop(eject_queue);
  eject_credit_wire := eject_credit_wire + 1;
end;

ruleset v: vc_t do
rule "hub 3 takes flit"
  west[3].buffer[v].count > 0
==>
var f: flit_t;
begin
  f := west[3].buffer[v].entry[0];
  if f.kind != THROUGH then error "wrong flit at hub 3"; end;
  if f.seq != expected[THROUGH] then error "through flit out of order"; end;
  expected[THROUGH] := (f.seq + 1) % SEQ_MOD;
  pop(west[3].buffer[v]);
  west[3].credit_wire[v] := west[3].credit_wire[v] + 1;
end;
end;

invariant "link credits conserved"
  forall h: hub_t do
    forall v: vc_t do
      west[h].credit[v] + west[h].wire[v].count + west[h].credit_wire[v]
        + west[h].buffer[v].count = VC_DEPTH
    end
  end;

invariant "eject credits conserved"
  eject_credit + eject_wire.count + eject_credit_wire + eject_queue.count = EJECT_DEPTH;

liveness "through traffic reaches hub 3"
  !has_through(1) & !has_through(2);

liveness "row drains"
  CORE_STALLED
  | (forall h: hub_t do
       forall v: vc_t do west[h].wire[v].count = 0 & west[h].buffer[v].count = 0 end
     end
     & eject_wire.count = 0 & eject_queue.count = 0);
