const
  NODES: 4;
  ROWS: 3;                              -- nodes to a bank, so node 3 has bank 1 alone
  BANKS: 2;
  ENTRIES: 3;                           -- combining buffer
  EDGES: 2;                             -- edges in one round of a node
  DRAIN: 15;                            -- cycles to empty without input

type
  node_t: 0..NODES-1;
  choice_t: 0..NODES;                   -- NODES means none
  bank_t: 0..BANKS-1;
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
    needs_bank: boolean;                -- P1 found the node in no stage and no entry
  end;

  select_t: record                      -- P3
    valid: boolean;
    node: node_t;
    index: index_t;
    wait: boolean;                      -- the edge one ahead has the node
    forward: boolean;                   -- P4 takes the sum of the edge two ahead
    from_p6: boolean;                   -- the edge three ahead has the node
    entry: entry_choice_t;              -- operand from this buffer entry
  end;

  add_t: record                         -- P4
    valid: boolean;
    node: node_t;
    index: index_t;
    forward: boolean;
    operand: count_t;
  end;

  sum_t: record                         -- P5
    valid: boolean;
    node: node_t;
    sum: index_t;
  end;

  result_t: record                      -- P6
    valid: boolean;
    node: node_t;
    sum: index_t;
    keep: boolean;                      -- decided in P5: buffer only, never the bank
    hit: entry_choice_t;                -- entry of the node, found in P5
  end;

  slot_t: record
    valid: boolean;
    node: node_t;
    sum: index_t;
    pinned: boolean;                    -- the node was in P0..P5 in the cycle before
  end;

  port_t: record                        -- bank read data, kept only for the cycle after its read
    node: node_t;
    data: count_t;
  end;

  request_t: record                     -- first window cycle, behind the pin register
    valid: boolean;
    node: node_t;
  end;

  capture_t: record                     -- second window cycle
    valid: boolean;
    node: node_t;
    deferred: boolean;                  -- the bank is read in this cycle
    from_p6: boolean;
    match: entry_choice_t;
  end;

  answer_t: record                      -- third window cycle, after a deferred read only
    valid: boolean;
    node: node_t;
    expect: count_t;
  end;

  grant_t: record
    p3_hold: boolean;
    p2_need: boolean;
    p2_request: boolean;
    p2_hold: boolean;
    p1_hold: boolean;
    late: array [bank_t] of boolean;    -- second-cycle read-back read
    early: array [bank_t] of boolean;   -- first-cycle read-back read
    p2_read: array [bank_t] of boolean;
    p6_write: array [bank_t] of boolean;
    reading: array [bank_t] of boolean; -- any read asks for the bank
    candidate: array [bank_t] of entry_choice_t;
    writeback: array [bank_t] of boolean;
    answered: boolean;
    granted: boolean;
    deferred: boolean;
    spare: boolean;
    leaving: boolean;
    pop: boolean;
  end;

var
  p0: front_t;
  p1: front_t;
  p2: read_t;
  p3: select_t;
  p4: add_t;
  p5: sum_t;
  p6: result_t;
  buffer: array [entry_t] of slot_t;
  port: array [bank_t] of port_t;
  rb1: request_t;
  rb2: capture_t;
  rb3: answer_t;
  -- A sum is the number of edges of the round added into it, so every
  -- operand and every read-back can be checked exactly.
  bank: array [node_t] of count_t;      -- undefined until written in the round
  sent: array [node_t] of count_t;      -- edges of the round given to P0
  passed: array [node_t] of count_t;    -- edges of the round through P6

-- LOOKUPS

function bank_of(n: node_t): bank_t;
begin
  return n / ROWS;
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

function first_free(): entry_choice_t;
begin
  for i: entry_t do
    if !buffer[i].valid then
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

function in_p0_p3(n: node_t): boolean;
begin
  return (p0.valid & p0.node = n) | (p1.valid & p1.node = n) | (p2.valid & p2.node = n)
       | (p3.valid & p3.node = n);
end;

function in_p0_p4(n: node_t): boolean;
begin
  return in_p0_p3(n) | (p4.valid & p4.node = n);
end;

function in_p0_p5(n: node_t): boolean;
begin
  return in_p0_p4(n) | (p5.valid & p5.node = n);
end;

function in_p2_p6(n: node_t): boolean;
begin
  return (p2.valid & p2.node = n) | (p3.valid & p3.node = n) | (p4.valid & p4.node = n)
       | (p5.valid & p5.node = n) | (p6.valid & p6.node = n);
end;

function in_window(n: node_t): boolean;
begin
  return (rb1.valid & rb1.node = n) | (rb2.valid & rb2.node = n);
end;

function drained(): boolean;
begin
  return !p0.valid & !p1.valid & !p2.valid & !p3.valid & !p4.valid & !p5.valid & !p6.valid
       & !rb1.valid & !rb2.valid & !rb3.valid
       & forall i: entry_t do !buffer[i].valid endforall;
end;

-- HOLDS, BANK GRANTS AND THE ENTRY RESERVE

function p2_holds(): boolean;
begin
  return p2.valid & ((p3.valid & p3.wait)
                     | (p2.needs_bank & rb2.valid & rb2.deferred & bank_of(rb2.node) = bank_of(p2.node)));
end;

function grants(): grant_t;
var
  g: grant_t;
  b: bank_t;
  rb_first: boolean;
  p2_want: boolean;
  free: stage_count_t;
  flight: stage_count_t;
begin
  g.p3_hold := p3.valid & p3.wait;
  g.p2_need := p2.valid & p2.needs_bank;
  g.p2_request := g.p2_need & !g.p3_hold;
  g.answered := rb2.valid & rb2.from_p6;

  for k: bank_t do
    g.candidate[k] := ENTRIES;
  endfor;
  for i: entry_t do
    if buffer[i].valid & !buffer[i].pinned then
      b := bank_of(buffer[i].node);
      if g.candidate[b] = ENTRIES then
        g.candidate[b] := i;
      endif;
    endif;
  endfor;

  g.granted := false;
  g.deferred := rb1.valid;
  for k: bank_t do
    g.late[k] := rb2.valid & rb2.deferred & bank_of(rb2.node) = k;
    rb_first := rb1.valid & bank_of(rb1.node) = k;
    p2_want := g.p2_request & bank_of(p2.node) = k;
    g.p2_read[k] := p2_want & !g.late[k];
    g.early[k] := rb_first & !g.late[k] & !p2_want;
    g.p6_write[k] := p6.valid & !p6.keep & !g.answered & bank_of(p6.node) = k
                   & !g.late[k] & !g.early[k] & !g.p2_read[k];
    g.writeback[k] := g.candidate[k] != ENTRIES
                    & !g.late[k] & !g.early[k] & !g.p2_read[k] & !g.p6_write[k];
    g.reading[k] := g.late[k] | rb_first | p2_want;
    if g.p6_write[k] then g.granted := true; endif;
    if g.early[k] then g.deferred := false; endif;
  endfor;

  g.p2_hold := p2_holds();
  g.p1_hold := p1.valid & g.p2_hold;

  -- The counts are taken at the start of the cycle and P0's own edge is not one of them.
  free := free_entries();
  flight := edges_p1_p6();
  g.spare := free > flight;
  g.leaving := free = flight
             & exists k: bank_t do g.candidate[k] != ENTRIES & !g.reading[k] endexists;
  g.pop := p0.valid & !g.p1_hold & (g.spare | g.leaving);
  return g;
end;

-- The same decision as grants().pop, with the bank requests looked at only on equal counts.
function p0_moves(): boolean;
var
  g: grant_t;
  free: stage_count_t;
  flight: stage_count_t;
begin
  if !p0.valid | (p1.valid & p2_holds()) then
    return false;
  endif;
  free := free_entries();
  flight := edges_p1_p6();
  if free != flight then
    return free > flight;
  endif;
  g := grants();
  return g.leaving;
end;

-- ONE CYCLE

procedure cycle(input: choice_t; readback: choice_t);
var
  g: grant_t;
  n: node_t;
  k: bank_t;
  alloc: entry_choice_t;
  slot: entry_choice_t;
  operand: count_t;
  chosen: entry_choice_t;
  pin: array [entry_t] of boolean;
  freed: array [entry_t] of boolean;
  new_pin: boolean;
  end_round: boolean;
  next_port: array [bank_t] of port_t;
  next0, next1: front_t;
  next2: read_t;
  next3: select_t;
  next4: add_t;
  next5: sum_t;
  next6: result_t;
  next_rb1: request_t;
  next_rb2: capture_t;
  next_rb3: answer_t;
begin
  g := grants();
  alloc := first_free();

  cover "P3 waits" g.p3_hold;
  cover "P0 waits for the entry reserve" p0.valid & !g.p1_hold & !g.spare & !g.leaving;
  cover "P0 enters P1 on equal counts" g.pop & !g.spare;
  cover "P2 held by a second-cycle read-back" g.p2_hold & !g.p3_hold;
  cover "read-back read deferred for P2" rb1.valid & g.deferred & g.p2_request
                                         & bank_of(rb1.node) = bank_of(p2.node);
  cover "read-back read deferred behind the one before"
        rb1.valid & rb2.valid & rb2.deferred & bank_of(rb1.node) = bank_of(rb2.node);
  cover "two write-backs in one cycle" forall k2: bank_t do g.writeback[k2] endforall;
  cover "read-back of a node whose entry is the write-back candidate"
        rb1.valid & entry_of(rb1.node) != ENTRIES
        & g.candidate[bank_of(rb1.node)] = entry_of(rb1.node);

  -- bank read ports
  for b: bank_t do
    undefine next_port[b];
    if g.late[b] then
      next_port[b].node := rb2.node;
    elsif g.early[b] then
      next_port[b].node := rb1.node;
    elsif g.p2_read[b] then
      next_port[b].node := p2.node;
    endif;
    if !isundefined(next_port[b].node) then
      if !isundefined(bank[next_port[b].node]) then
        next_port[b].data := bank[next_port[b].node];
      endif;
    endif;
  endfor;

  -- Every compare below reads the registers as they stand at the start of the cycle,
  -- so the stages and the read-back are set up before this cycle's buffer changes.
  -- first window cycle: compares and the bank read unless P2 has the bank
  undefine next_rb2;
  next_rb2.valid := false;
  if rb1.valid then
    next_rb2.valid := true;
    next_rb2.node := rb1.node;
    next_rb2.deferred := g.deferred;
    next_rb2.from_p6 := p5.valid & p5.node = rb1.node;
    next_rb2.match := entry_of(rb1.node);
  endif;

  undefine next_rb1;
  next_rb1.valid := false;
  if readback != NODES then
    next_rb1.valid := true;
    next_rb1.node := readback;
  endif;

  -- P2 to P3, operand source for the cycle in P3
  if g.p3_hold then
    next3 := p3;
    next3.wait := false;
    next3.forward := true;
  elsif p2.valid & !g.p2_hold then
    undefine next3;
    n := p2.node;
    next3.valid := true;
    next3.node := n;
    next3.index := p2.index;
    next3.wait := false;
    next3.forward := false;
    next3.from_p6 := false;
    next3.entry := ENTRIES;
    if p2.index > 1 then
      next3.wait := p3.valid & p3.node = n;
      next3.forward := p4.valid & p4.node = n;
      next3.from_p6 := p5.valid & p5.node = n;
      chosen := entry_of(n);
      if p6.valid & p6.node = n then
        if p6.hit != ENTRIES then
          slot := p6.hit;
        else
          slot := alloc;
        endif;
        assert chosen = ENTRIES | chosen = slot "P3 selects two buffer entries";
        chosen := slot;
      endif;
      next3.entry := chosen;
    endif;
  else
    undefine next3;
    next3.valid := false;
  endif;

  -- P1 to P2, tag compare
  if g.p2_hold then
    next2 := p2;
  elsif p1.valid then
    undefine next2;
    n := p1.node;
    next2.valid := true;
    next2.node := n;
    next2.index := p1.index;
    next2.needs_bank := p1.index > 1 & !in_p2_p6(n) & entry_of(n) = ENTRIES;
  else
    undefine next2;
    next2.valid := false;
  endif;

  -- P0 to P1
  if g.p1_hold then
    next1 := p1;
  elsif g.pop then
    next1 := p0;
  else
    undefine next1;
    next1.valid := false;
  endif;

  -- P4 add, P5 to P6
  undefine next5;
  next5.valid := false;
  if p4.valid then
    if p4.forward then
      assert p6.valid & p6.node = p4.node "P4 takes the adder output of another node";
      operand := p6.sum;
    else
      operand := p4.operand;
    endif;
    assert operand = p4.index - 1 "the addend is not the sum of the earlier edges";
    next5.valid := true;
    next5.node := p4.node;
    next5.sum := operand + 1;
  endif;

  undefine next6;
  next6.valid := false;
  if p5.valid then
    n := p5.node;
    next6.valid := true;
    next6.node := n;
    next6.sum := p5.sum;
    next6.hit := entry_of(n);
    next6.keep := next6.hit != ENTRIES | in_p0_p3(n);
  endif;

  -- P3 operand select
  undefine next4;
  next4.valid := false;
  if p3.valid & !g.p3_hold then
    n := p3.node;
    next4.valid := true;
    next4.node := n;
    next4.index := p3.index;
    next4.forward := p3.forward;
    if p3.index = 1 then
      next4.operand := 0;
    elsif p3.forward then
      cover "P4 takes the adder output" true;
    elsif p3.from_p6 then
      assert p6.valid & p6.node = n "P3 takes the P6 sum of another node";
      next4.operand := p6.sum;
    elsif p3.entry != ENTRIES then
      assert buffer[p3.entry].valid & buffer[p3.entry].node = n
        "P3 reads a buffer entry that is not its node's";
      next4.operand := buffer[p3.entry].sum;
    else
      k := bank_of(n);
      assert !isundefined(port[k].node) "P3 uses bank data that was not read in the cycle before";
      assert port[k].node = n "P3 uses bank data of another row";
      assert !isundefined(port[k].data) "P3 reads a row not written in this round";
      next4.operand := port[k].data;
    endif;
  endif;

  -- read-back capture and answer
  -- A captured value is registered whole, so it is checked here. Only an answer from
  -- the second-cycle bank read is carried into the third cycle.
  undefine next_rb3;
  next_rb3.valid := false;
  end_round := false;
  if rb2.valid then
    n := rb2.node;
    if rb2.from_p6 then
      assert p6.valid & p6.node = n "read-back takes the P6 sum of another node";
      assert p6.sum = sent[n] "read-back misses an edge of the round";
      cover "read-back from P6" true;
    elsif rb2.match != ENTRIES then
      assert buffer[rb2.match].valid & buffer[rb2.match].node = n
        "read-back captures an entry that is not its node's";
      assert buffer[rb2.match].sum = sent[n] "read-back misses an edge of the round";
      cover "read-back from the buffer" true;
    elsif !rb2.deferred then
      k := bank_of(n);
      assert !isundefined(port[k].node) & port[k].node = n
        "read-back captures bank data that was not read for it";
      assert !isundefined(port[k].data) "read-back of a row never written";
      assert port[k].data = sent[n] "read-back misses an edge of the round";
      cover "read-back from the first-cycle bank read" true;
    else
      next_rb3.valid := true;
      next_rb3.node := n;
      next_rb3.expect := sent[n];
    endif;
    end_round := true;
  endif;

  if rb3.valid then
    n := rb3.node;
    k := bank_of(n);
    assert !isundefined(port[k].node) & port[k].node = n
      "read-back answers with bank data that was not read for it";
    assert !isundefined(port[k].data) "read-back of a row never written";
    assert port[k].data = rb3.expect "read-back misses an edge of the round";
    cover "read-back from the second-cycle bank read" true;
  endif;

  -- Pins are registered from the stages as they stand at the start of the cycle.
  for i: entry_t do
    pin[i] := buffer[i].valid & in_p0_p5(buffer[i].node);
    freed[i] := false;
  endfor;
  new_pin := p6.valid & in_p0_p4(p6.node);

  -- write-back of the word as it stands at the start of the cycle
  for b: bank_t do
    if g.writeback[b] then
      slot := g.candidate[b];
      bank[buffer[slot].node] := buffer[slot].sum;
      freed[slot] := true;
      if rb2.valid & rb2.match = slot then
        cover "entry written back in its capture cycle" true;
      endif;
    endif;
  endfor;
  if rb2.valid & rb2.match != ENTRIES then
    freed[rb2.match] := true;
  endif;

  -- P6 to its bank or the buffer
  if p6.valid then
    n := p6.node;
    assert p6.sum = passed[n] + 1 "an edge reaches P6 out of order";
    passed[n] := passed[n] + 1;
    if g.answered then
      assert rb2.node = n "P6 is answered for another node";
    elsif g.granted then
      assert entry_of(n) = ENTRIES "P6 writes its bank while its node has an entry";
      bank[n] := p6.sum;
      cover "P6 takes the bank of the candidate as P0 enters on equal counts"
            g.pop & !g.spare & g.candidate[bank_of(n)] != ENTRIES & !g.reading[bank_of(n)];
    elsif p6.hit != ENTRIES then
      assert buffer[p6.hit].valid & buffer[p6.hit].node = n "P6 updates an entry that is not its node's";
      assert !freed[p6.hit] "P6 updates an entry that is freed in the same cycle";
      buffer[p6.hit].sum := p6.sum;
      cover "P6 updates its entry" true;
    else
      assert entry_of(n) = ENTRIES "P6 takes a second entry for its node";
      assert alloc != ENTRIES "P6 finds no free buffer entry";
      cover "P6 takes an entry as P0 enters on equal counts" g.pop & !g.spare;
    endif;
  endif;

  for i: entry_t do
    if freed[i] then
      undefine buffer[i];
      buffer[i].valid := false;
    elsif buffer[i].valid then
      buffer[i].pinned := pin[i];
    endif;
  endfor;

  -- P6 takes an entry that was free at the start of the cycle
  if p6.valid & !g.answered & !g.granted & p6.hit = ENTRIES then
    buffer[alloc].valid := true;
    buffer[alloc].node := p6.node;
    buffer[alloc].sum := p6.sum;
    buffer[alloc].pinned := new_pin;
  endif;

  if end_round then
    n := rb2.node;
    sent[n] := 0;
    passed[n] := 0;
    undefine bank[n];
  endif;

  -- input
  if input != NODES then
    sent[input] := sent[input] + 1;
    next0.valid := true;
    next0.node := input;
    next0.index := sent[input];
  elsif g.pop | !p0.valid then
    undefine next0;
    next0.valid := false;
  else
    next0 := p0;
  endif;

  -- advance
  p0 := next0;
  p1 := next1;
  p2 := next2;
  p3 := next3;
  p4 := next4;
  p5 := next5;
  p6 := next6;
  port := next_port;
  rb1 := next_rb1;
  rb2 := next_rb2;
  rb3 := next_rb3;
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
  undefine port;
  undefine rb1;
  undefine rb2;
  undefine rb3;
  p0.valid := false;
  p1.valid := false;
  p2.valid := false;
  p3.valid := false;
  p4.valid := false;
  p5.valid := false;
  p6.valid := false;
  rb1.valid := false;
  rb2.valid := false;
  rb3.valid := false;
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

-- One firing is one clock cycle, with the input edge and the read-back at the
-- partition pins chosen freely. A read-back may come while the node's last edge
-- is in P4 (answered from P6) or in P6, far earlier than the top sends it after
-- edge_done, but not while it is in P5: that sum reaches P6 in the first window
-- cycle, after the compares, and would be missed. The next round of a node may
-- start in the cycle after the capture.
ruleset input: choice_t; readback: choice_t do
  rule "cycle"
    (readback = NODES | (sent[readback] > 0 & !in_window(readback)
                         & !in_p0_p3(readback) & !(p5.valid & p5.node = readback)))
    & (input = NODES | (sent[input] < EDGES & input != readback & !in_window(input)
                        & (!p0.valid | p0_moves())))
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
  save4: add_t;
  save5: sum_t;
  save6: result_t;
  save_buffer: array [entry_t] of slot_t;
  save_port: array [bank_t] of port_t;
  save_rb1: request_t;
  save_rb2: capture_t;
  save_rb3: answer_t;
  save_bank: array [node_t] of count_t;
  save_sent: array [node_t] of count_t;
  save_passed: array [node_t] of count_t;
  cycles: 0..DRAIN;
begin
  save0 := p0;
  save1 := p1;
  save2 := p2;
  save3 := p3;
  save4 := p4;
  save5 := p5;
  save6 := p6;
  save_buffer := buffer;
  save_port := port;
  save_rb1 := rb1;
  save_rb2 := rb2;
  save_rb3 := rb3;
  save_bank := bank;
  save_sent := sent;
  save_passed := passed;

  cycles := 0;
  while cycles < DRAIN & !drained() do
    cycle(NODES, NODES);
    cycles := cycles + 1;
  end;
  assert drained() "the pipeline does not drain";

  p0 := save0;
  p1 := save1;
  p2 := save2;
  p3 := save3;
  p4 := save4;
  p5 := save5;
  p6 := save6;
  buffer := save_buffer;
  port := save_port;
  rb1 := save_rb1;
  rb2 := save_rb2;
  rb3 := save_rb3;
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

-- P6 entry hit, P6 keep and the pins rely on this, since P3 waits between such edges.
invariant "edges of a node are never next to each other in P4 to P6"
  !(p4.valid & p5.valid & p4.node = p5.node) & !(p5.valid & p6.valid & p5.node = p6.node);
