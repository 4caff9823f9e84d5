const
  NUM_SLICES: 2;
  DOWN_DEPTH: 2;
  IQ_DEPTH: 2;
  SEQ_MOD: 2;
  STALLED_SLICE: -1;

type
  slice_t: 0..NUM_SLICES - 1;
  mask_t: 0..(1 << NUM_SLICES) - 1;
  seq_t: 0..SEQ_MOD - 1;
  down_count_t: 0..DOWN_DEPTH;
  iq_count_t: 0..IQ_DEPTH;

  -- seq numbers the flits for each slice that the mask names
  flit_t: record
    mask: mask_t;
    bad: boolean;
    seq: array [slice_t] of seq_t;
  end;

  down_fifo_t: record
    count: down_count_t;
    entry: array [0..DOWN_DEPTH - 1] of flit_t;
  end;

  iq_fifo_t: record
    count: iq_count_t;
    entry: array [0..IQ_DEPTH - 1] of flit_t;
  end;

var
  eject_credit: down_count_t;
  eject_wire: down_fifo_t;
  eject_credit_wire: down_count_t;
  down_queue: down_fifo_t;

  slice_credit: array [slice_t] of iq_count_t;
  slice_wire: array [slice_t] of iq_fifo_t;
  slice_credit_wire: array [slice_t] of iq_count_t;
  ingress_queue: array [slice_t] of iq_fifo_t;

  next_seq: array [slice_t] of seq_t;
  expected: array [slice_t] of seq_t;

procedure down_push(var q: down_fifo_t; f: flit_t);
begin
  if q.count = DOWN_DEPTH then error "down tree queue overrun"; end;
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure down_pop(var q: down_fifo_t);
begin
  for i: 0..DOWN_DEPTH - 2 do
    q.entry[i] := q.entry[i + 1];
  end;
  undefine q.entry[DOWN_DEPTH - 1];
  q.count := q.count - 1;
end;

procedure iq_push(var q: iq_fifo_t; f: flit_t);
begin
  if q.count = IQ_DEPTH then error "ingress queue overrun"; end;
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure iq_pop(var q: iq_fifo_t);
begin
  for i: 0..IQ_DEPTH - 2 do
    q.entry[i] := q.entry[i + 1];
  end;
  undefine q.entry[IQ_DEPTH - 1];
  q.count := q.count - 1;
end;

function names(mask: mask_t; s: slice_t): boolean;
begin
  return (mask / (1 << s)) % 2 = 1;
end;

function held_for_stall(mask: mask_t): boolean;
begin
  if STALLED_SLICE < 0 then return false; end;
  return names(mask, STALLED_SLICE);
end;

startstate
begin
  eject_credit := DOWN_DEPTH;
  eject_credit_wire := 0;
  eject_wire.count := 0;
  undefine eject_wire.entry;
  down_queue.count := 0;
  undefine down_queue.entry;
  for s: slice_t do
    slice_credit[s] := IQ_DEPTH;
    slice_credit_wire[s] := 0;
    slice_wire[s].count := 0;
    undefine slice_wire[s].entry;
    ingress_queue[s].count := 0;
    undefine ingress_queue[s].entry;
    next_seq[s] := 0;
    expected[s] := 0;
  end;
end;

-- flits from any router input, with parity errors and empty masks
ruleset mask: mask_t; bad: boolean do
rule "router grants local output"
  eject_credit > 0
==>
var f: flit_t;
begin
  f.mask := mask;
  f.bad := bad;
  undefine f.seq;
  if !bad then
    for s: slice_t do
      if names(mask, s) then
        f.seq[s] := next_seq[s];
        next_seq[s] := (next_seq[s] + 1) % SEQ_MOD;
      end;
    end;
  end;
  eject_credit := eject_credit - 1;
  down_push(eject_wire, f);
end;
end;

rule "down tree takes flit"
  eject_wire.count > 0
==>
begin
  down_push(down_queue, eject_wire.entry[0]);
  down_pop(eject_wire);
end;

rule "router takes credit"
  eject_credit_wire > 0
==>
begin
  if eject_credit = DOWN_DEPTH then error "local output credit to a full counter"; end;
  eject_credit := eject_credit + 1;
  eject_credit_wire := eject_credit_wire - 1;
end;

rule "down tree drops"
  down_queue.count > 0 & (down_queue.entry[0].bad | down_queue.entry[0].mask = 0)
==>
begin
  down_pop(down_queue);
  eject_credit_wire := eject_credit_wire + 1;
end;

rule "down tree broadcasts"
  down_queue.count > 0 & !down_queue.entry[0].bad & down_queue.entry[0].mask != 0
  & forall s: slice_t do !names(down_queue.entry[0].mask, s) | slice_credit[s] > 0 end
==>
var f: flit_t;
begin
  f := down_queue.entry[0];
  down_pop(down_queue);
  eject_credit_wire := eject_credit_wire + 1;
  for s: slice_t do
    if names(f.mask, s) then
      slice_credit[s] := slice_credit[s] - 1;
      iq_push(slice_wire[s], f);
    end;
  end;
end;

ruleset s: slice_t do
rule "ingress queue takes flit"
  slice_wire[s].count > 0
==>
begin
  if !names(slice_wire[s].entry[0].mask, s) then error "flit for another slice"; end;
  iq_push(ingress_queue[s], slice_wire[s].entry[0]);
  iq_pop(slice_wire[s]);
end;

rule "down tree takes credit"
  slice_credit_wire[s] > 0
==>
begin
  if slice_credit[s] = IQ_DEPTH then error "slice credit to a full counter"; end;
  slice_credit[s] := slice_credit[s] + 1;
  slice_credit_wire[s] := slice_credit_wire[s] - 1;
end;

rule "core takes axon event"
  ingress_queue[s].count > 0 & s != STALLED_SLICE
==>
var f: flit_t;
begin
  f := ingress_queue[s].entry[0];
  if f.seq[s] != expected[s] then error "flit out of order"; end;
  expected[s] := (f.seq[s] + 1) % SEQ_MOD;
  iq_pop(ingress_queue[s]);
  slice_credit_wire[s] := slice_credit_wire[s] + 1;
end;
end;

invariant "local output credits conserved"
  eject_credit + eject_wire.count + eject_credit_wire + down_queue.count = DOWN_DEPTH;

invariant "slice credits conserved"
  forall s: slice_t do
    slice_credit[s] + slice_wire[s].count + slice_credit_wire[s] + ingress_queue[s].count = IQ_DEPTH
  end;

liveness "ejection to running cores drains"
  forall s: slice_t do
    s = STALLED_SLICE | (slice_wire[s].count = 0 & ingress_queue[s].count = 0)
  end
  & forall i: 0..DOWN_DEPTH - 1 do
      (i < eject_wire.count -> held_for_stall(eject_wire.entry[i].mask))
      & (i < down_queue.count -> held_for_stall(down_queue.entry[i].mask))
    end;
