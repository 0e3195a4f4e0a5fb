const
  NODES: 4;                             -- bank is the node modulo BANKS
  BANKS: 2;
  ENTRIES: 3;                           -- combining buffer
  EDGES: 3;                             -- edges in one round of a node
  DRAIN: 18;                            -- cycles to empty without input

type
  node_t: 0..NODES-1;
  choice_t: 0..NODES;                   -- NODES means none
  bank_t: 0..BANKS-1;
  bank_choice_t: 0..BANKS;              -- BANKS means none
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;           -- ENTRIES means none
  index_t: 1..EDGES;
  count_t: 0..EDGES;
  stage_count_t: 0..7;

  front_t: record                       -- P0 and P1
    valid: boolean;
    node: node_t;
    index: index_t;                     -- position in the round, 1 means first
  end;

  read_t: record                        -- P2
    valid: boolean;
    node: node_t;
    index: index_t;
    hit: boolean;                       -- P1 found the node in flight or buffered
  end;

  select_t: record                      -- P3
    valid: boolean;
    node: node_t;
    index: index_t;
    loaded: boolean;                    -- bank data read in the previous cycle
    data: count_t;
  end;

  sum_t: record                         -- P4, P5 and P6
    valid: boolean;
    node: node_t;
    sum: index_t;
  end;

  slot_t: record
    valid: boolean;
    node: node_t;
    sum: index_t;
  end;

var
  p0: front_t;
  p1: front_t;
  p2: read_t;
  p3: select_t;
  p4: sum_t;
  p5: sum_t;
  p6: sum_t;
  buffer: array [entry_t] of slot_t;
  -- A sum is the number of edges of the round added into it, so every
  -- operand and every read-back can be checked exactly.
  bank: array [node_t] of count_t;      -- undefined until written in the round
  sent: array [node_t] of count_t;      -- edges of the round given to P0
  passed: array [node_t] of count_t;    -- edges of the round through P6

-- LOOKUPS

function bank_of(n: node_t): bank_t;
begin
  return n % BANKS;
end;

function entry_of(n: node_t): entry_choice_t;
begin
  for i: entry_t do
    if buffer[i].valid & buffer[i].node = n then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entries(): stage_count_t;
var count: stage_count_t;
begin
  count := 0;
  for i: entry_t do
    if !buffer[i].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function edges_p1_p6(): stage_count_t;
var count: stage_count_t;
begin
  count := 0;
  if p1.valid then count := count + 1; endif;
  if p2.valid then count := count + 1; endif;
  if p3.valid then count := count + 1; endif;
  if p4.valid then count := count + 1; endif;
  if p5.valid then count := count + 1; endif;
  if p6.valid then count := count + 1; endif;
  return count;
end;

function in_p1_p5(n: node_t): boolean;
begin
  return (p1.valid & p1.node = n) | (p2.valid & p2.node = n) | (p3.valid & p3.node = n)
       | (p4.valid & p4.node = n) | (p5.valid & p5.node = n);
end;

function in_p2_p6(n: node_t): boolean;
begin
  return (p2.valid & p2.node = n) | (p3.valid & p3.node = n) | (p4.valid & p4.node = n)
       | (p5.valid & p5.node = n) | (p6.valid & p6.node = n);
end;

function in_p0_p5(n: node_t): boolean;
begin
  return (p0.valid & p0.node = n) | in_p1_p5(n);
end;

-- STALLS

function drained(): boolean;
begin
  return !p0.valid & !p1.valid & !p2.valid & !p3.valid & !p4.valid & !p5.valid & !p6.valid
       & forall i: entry_t do !buffer[i].valid endforall;
end;

function p3_waits(): boolean;
begin
  return p3.valid & p4.valid & p4.node = p3.node;
end;

function p2_needs_read(): boolean;
begin
  return p2.valid & !p2.hit & p2.index > 1;
end;

function p2_moves(readback: choice_t): boolean;
var lost: boolean;
begin
  lost := p2_needs_read() & readback != NODES & bank_of(p2.node) = bank_of(readback);
  return p2.valid & (!p3.valid | !p3_waits()) & !lost;
end;

function p1_stalls(): boolean;
begin
  return free_entries() < edges_p1_p6() + 1;
end;

function p1_moves(readback: choice_t): boolean;
begin
  return p1.valid & (!p2.valid | p2_moves(readback)) & !p1_stalls();
end;

function p0_moves(readback: choice_t): boolean;
begin
  return p0.valid & (!p1.valid | p1_moves(readback)) & !p1_stalls();
end;

function p0_takes(readback: choice_t): boolean;
begin
  return !p0.valid | p0_moves(readback);
end;

-- ONE CYCLE

procedure cycle(input: choice_t; readback: choice_t);
var
  rb_bank: bank_choice_t;
  read_bank: bank_choice_t;
  write_bank: bank_choice_t;
  move0, move1, move2, move3: boolean;
  take_entry: boolean;
  answer: count_t;
  slot: entry_choice_t;
  freed: entry_choice_t;
  hit: boolean;
  operand: count_t;
  n: node_t;
  next0, next1: front_t;
  next2: read_t;
  next3: select_t;
  next4: sum_t;
begin
  rb_bank := BANKS;
  if readback != NODES then
    rb_bank := bank_of(readback);
  endif;

  move0 := p0_moves(readback);
  move1 := p1_moves(readback);
  move2 := p2_moves(readback);
  move3 := p3.valid & !p3_waits();
  cover "P3 waits" p3_waits();
  cover "P1 stalls on the buffer" p1.valid & p1_stalls();
  cover "P2 loses its bank to read-back" p2.valid & p2_needs_read() & !move2 & (!p3.valid | !p3_waits());

  -- P1 compares with the registers as they are at the start of the cycle,
  -- so an entry written back in this cycle still counts as a hit.
  hit := p1.valid & (in_p2_p6(p1.node) | entry_of(p1.node) != ENTRIES);

  -- P3 operand select
  undefine next4;
  next4.valid := false;
  if move3 then
    n := p3.node;
    if p5.valid & p5.node = n then
      operand := p5.sum;
    elsif p6.valid & p6.node = n then
      operand := p6.sum;
    elsif entry_of(n) != ENTRIES then
      operand := buffer[entry_of(n)].sum;
    elsif p3.index = 1 then
      operand := 0;
    else
      assert p3.loaded "P3 uses bank data that is no longer on the read port";
      operand := p3.data;
    endif;
    assert operand = p3.index - 1 "P3 operand is not the sum of the earlier edges";
    next4.valid := true;
    next4.node := n;
    next4.sum := operand + 1;
  endif;

  -- P2 bank read
  read_bank := BANKS;
  if move2 & p2_needs_read() then
    read_bank := bank_of(p2.node);
    assert !isundefined(bank[p2.node]) "P2 reads a row not written in this round";
  endif;

  -- P6 bank write or buffer
  write_bank := BANKS;
  take_entry := false;
  if p6.valid then
    n := p6.node;
    if readback = n then
      answer := p6.sum;
    elsif entry_of(n) != ENTRIES then
      buffer[entry_of(n)].sum := p6.sum;
      cover "P6 updates its entry" true;
    elsif in_p1_p5(n) | bank_of(n) = rb_bank | bank_of(n) = read_bank then
      take_entry := true;
    else
      bank[n] := p6.sum;
      write_bank := bank_of(n);
    endif;
    assert p6.sum = passed[n] + 1 "an edge reaches P6 out of order";
    passed[n] := passed[n] + 1;
  endif;

  -- buffer write-back, lowest eligible entry
  slot := ENTRIES;
  for i: entry_t do
    if slot = ENTRIES & buffer[i].valid then
      n := buffer[i].node;
      if bank_of(n) != rb_bank & bank_of(n) != read_bank & bank_of(n) != write_bank
         & !(p1.valid & p1.node = n) & !in_p2_p6(n) then
        slot := i;
      endif;
    endif;
  endfor;
  freed := slot;
  if slot != ENTRIES then
    bank[buffer[slot].node] := buffer[slot].sum;
    buffer[slot].valid := false;
    undefine buffer[slot].node;
    undefine buffer[slot].sum;
  endif;

  -- read-back answer and end of round
  if readback != NODES then
    n := readback;
    slot := entry_of(n);
    if !(p6.valid & p6.node = n) then
      if slot != ENTRIES then
        answer := buffer[slot].sum;
        cover "read-back from the buffer" true;
      else
        assert !isundefined(bank[n]) "read-back of a row never written";
        answer := bank[n];
      endif;
    else
      cover "read-back from P6" true;
    endif;
    assert answer = sent[n] "read-back misses an edge of the round";
    if slot != ENTRIES then
      buffer[slot].valid := false;
      undefine buffer[slot].node;
      undefine buffer[slot].sum;
      freed := slot;
    endif;
    undefine bank[n];
    sent[n] := 0;
    passed[n] := 0;
  endif;

  -- P6 takes an entry after this cycle's frees
  if take_entry then
    slot := ENTRIES;
    for i: entry_t do
      if slot = ENTRIES & !buffer[i].valid then
        slot := i;
      endif;
    endfor;
    assert slot != ENTRIES "P6 finds no free buffer entry";
    cover "P6 takes an entry freed in the same cycle" slot = freed;
    buffer[slot].valid := true;
    buffer[slot].node := p6.node;
    buffer[slot].sum := p6.sum;
  endif;

  -- P2 to P3
  next3 := p3;
  if p3.valid & !move3 then
    next3.loaded := false;
    undefine next3.data;
  elsif move2 then
    next3.valid := true;
    next3.node := p2.node;
    next3.index := p2.index;
    next3.loaded := p2_needs_read();
    undefine next3.data;
    if p2_needs_read() then
      next3.data := bank[p2.node];
    endif;
  else
    undefine next3;
    next3.valid := false;
  endif;

  -- P1 to P2, tag compare
  next2 := p2;
  if move1 then
    next2.valid := true;
    next2.node := p1.node;
    next2.index := p1.index;
    next2.hit := hit;
  elsif move2 | !p2.valid then
    undefine next2;
    next2.valid := false;
  endif;

  -- P0 to P1
  next1 := p1;
  if move0 then
    next1 := p0;
  elsif move1 | !p1.valid then
    undefine next1;
    next1.valid := false;
  endif;

  -- input
  next0 := p0;
  if input != NODES then
    sent[input] := sent[input] + 1;
    next0.valid := true;
    next0.node := input;
    next0.index := sent[input];
  elsif move0 | !p0.valid then
    undefine next0;
    next0.valid := false;
  endif;

  -- advance
  p6 := p5;
  p5 := p4;
  p4 := next4;
  p3 := next3;
  p2 := next2;
  p1 := next1;
  p0 := next0;
end;

-- RULES

startstate
begin
  undefine p0;
  undefine p1;
  undefine p2;
  undefine p3;
  undefine p4;
  undefine p5;
  undefine p6;
  p0.valid := false;
  p1.valid := false;
  p2.valid := false;
  p3.valid := false;
  p4.valid := false;
  p5.valid := false;
  p6.valid := false;
  for i: entry_t do
    undefine buffer[i];
    buffer[i].valid := false;
  endfor;
  for n: node_t do
    undefine bank[n];
    sent[n] := 0;
    passed[n] := 0;
  endfor;
end;

-- One firing is one clock cycle. The partition sees a read-back only once
-- every edge of the round has reached P6. Letting it come while the last edge is still in P6 covers the
-- rule that such a sum is answered and not stored.
ruleset input: choice_t; readback: choice_t do
  rule "cycle"
    (input = NODES | (p0_takes(readback) & (sent[input] < EDGES | readback = input)))
    & (readback = NODES | (sent[readback] > 0 & !in_p0_p5(readback)))
  ==>
  begin
    cycle(input, readback);
  end;
end;

-- Deadlock check: from every state the partition must empty within DRAIN
-- cycles once the top stops sending. The state is put back afterwards.
rule "drain"
  true
==>
var
  save0, save1: front_t;
  save2: read_t;
  save3: select_t;
  save4, save5, save6: sum_t;
  save_buffer: array [entry_t] of slot_t;
  save_bank: array [node_t] of count_t;
  save_sent: array [node_t] of count_t;
  save_passed: array [node_t] of count_t;
begin
  save0 := p0;
  save1 := p1;
  save2 := p2;
  save3 := p3;
  save4 := p4;
  save5 := p5;
  save6 := p6;
  save_buffer := buffer;
  save_bank := bank;
  save_sent := sent;
  save_passed := passed;

  for k := 1 to DRAIN do
    if !drained() then
      cycle(NODES, NODES);
    endif;
  endfor;
  assert drained() "the pipeline does not drain";

  p0 := save0;
  p1 := save1;
  p2 := save2;
  p3 := save3;
  p4 := save4;
  p5 := save5;
  p6 := save6;
  buffer := save_buffer;
  bank := save_bank;
  sent := save_sent;
  passed := save_passed;
end;

-- PROPERTIES

invariant "one buffer entry per node"
  forall i: entry_t do forall j: entry_t do
    (i != j & buffer[i].valid & buffer[j].valid) -> buffer[i].node != buffer[j].node
  endforall endforall;

invariant "a buffer entry holds the newest sum"
  forall i: entry_t do
    buffer[i].valid -> buffer[i].sum = passed[buffer[i].node]
  endforall;

invariant "without an entry the bank holds the newest sum"
  forall n: node_t do
    (passed[n] > 0 & entry_of(n) = ENTRIES) -> (!isundefined(bank[n]) & bank[n] = passed[n])
  endforall;

invariant "every edge in flight can find an entry"
  free_entries() >= edges_p1_p6();
