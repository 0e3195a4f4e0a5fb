const
  NODES: 3;
  PARTS: 2;
  INGRESS: 2;                           -- ingress entries
  COUNTING: 2;                          -- messages in the count stages
  QUEUE: 2;                             -- ready queue entries
  CREDITS: 2;                           -- partition input FIFO entries
  PIPE: 2;                              -- edges between FIFO pop and P6
  VECTORS: 2;                           -- update engine vector registers
  DEGREE: 2;                            -- largest expected count
  SEQ: 8;                               -- sequence numbers and done counters

type
  node_t: scalarset(NODES);
  part_t: scalarset(PARTS);
  degree_t: 0..DEGREE;
  seq_t: 0..SEQ-1;
  credit_t: 0..CREDITS;

  message_t: record                     -- count stages
    node: node_t;
    first: boolean;
    done: boolean;
  end;

  edge_t: record                        -- partition FIFO and pipeline
    node: node_t;
    first: boolean;
  end;

  ready_t: record
    node: node_t;
    tag: seq_t;                         -- last edge, less the broadcast count
    written: array [part_t] of boolean;
  end;

  answer_t: record
    node: node_t;
    sum: degree_t;
  end;

var
  -- top
  ingress: array [0..INGRESS-1] of node_t;
  ingress_count: 0..INGRESS;
  counting: array [0..COUNTING-1] of message_t;
  counting_count: 0..COUNTING;
  expected: array [node_t] of degree_t;
  arrived: array [node_t] of degree_t;
  credits: array [part_t] of credit_t;
  done_count: array [part_t] of seq_t;   -- less the broadcast count
  ready: array [0..QUEUE-1] of ready_t;
  ready_count: 0..QUEUE;
  reading: array [0..VECTORS-1] of node_t;  -- read-back issued, not captured
  reading_count: 0..VECTORS;
  updating: 0..VECTORS;

  -- partitions
  fifo: array [part_t] of array [0..CREDITS-1] of edge_t;
  fifo_count: array [part_t] of credit_t;
  pipe: array [part_t] of array [0..PIPE-1] of edge_t;
  pipe_count: array [part_t] of 0..PIPE;
  returning: array [part_t] of credit_t;    -- edge_credit pulses on the way
  -- A sum is the number of edges of the round added into it. Every rule is
  -- one event, so any latency of a stage is covered.
  sum: array [part_t] of array [node_t] of degree_t;  -- undefined once read
  requests: array [part_t] of array [0..VECTORS-1] of node_t;
  request_count: array [part_t] of 0..VECTORS;
  answers: array [part_t] of array [0..VECTORS-1] of answer_t;
  answer_count: array [part_t] of 0..VECTORS;

  -- reference
  running: boolean;                         -- the router has sent a message
  stopped: boolean;                         -- the router sends no more
  round: array [node_t] of degree_t;        -- edges counted in the round
  order: array [0..NODES-1] of node_t;      -- completed, not yet captured
  order_count: 0..NODES;

-- LOOKUPS

function counting_has(n: node_t): boolean;
begin
  for i := 0 to COUNTING-1 do
    if i < counting_count & counting[i].node = n then
      return true;
    endif;
  endfor;
  return false;
end;

function ready_has(n: node_t): boolean;
begin
  for i := 0 to QUEUE-1 do
    if i < ready_count & ready[i].node = n then
      return true;
    endif;
  endfor;
  return false;
end;

function reading_has(n: node_t): boolean;
begin
  for i := 0 to VECTORS-1 do
    if i < reading_count & reading[i] = n then
      return true;
    endif;
  endfor;
  return false;
end;

function ingress_holds(): boolean;
var n: node_t;
begin
  n := ingress[0];
  if counting_has(n) | ready_has(n) | reading_has(n) then
    return true;
  endif;
  if QUEUE - ready_count < counting_count + 1 then
    return true;
  endif;
  -- a credit is spent at the broadcast, after the count stages
  return exists p: part_t do credits[p] < counting_count + 1 endexists;
end;

function partitions_idle(): boolean;
begin
  return forall p: part_t do
    fifo_count[p] = 0 & pipe_count[p] = 0 & returning[p] = 0 & request_count[p] = 0 & answer_count[p] = 0
  endforall;
end;

-- ROUTER

ruleset n: node_t do
  rule "router sends a message"
    !stopped & ingress_count < INGRESS
  ==>
  begin
    running := true;
    ingress[ingress_count] := n;
    ingress_count := ingress_count + 1;
  end;
end;

-- Expected counts are written before the traffic starts.
ruleset n: node_t; d: degree_t do
  rule "register write of an expected count"
    !running & expected[n] != d
  ==>
  begin
    expected[n] := d;
  end;
end;

-- COUNT STAGE

rule "count the ingress head"
  ingress_count > 0 & !ingress_holds()
==>
var
  n: node_t;
  first: boolean;
  done: boolean;
begin
  n := ingress[0];
  for i := 0 to INGRESS-1 do
    if i + 1 < ingress_count then
      ingress[i] := ingress[i+1];
    endif;
  endfor;
  undefine ingress[ingress_count-1];
  ingress_count := ingress_count - 1;

  -- dropped for an expected count of zero
  if expected[n] = 0 then
    cover "a message is dropped" true;
    return;
  endif;

  first := arrived[n] = 0;
  done := arrived[n] + 1 >= expected[n];
  if done then
    arrived[n] := 0;
    order[order_count] := n;
    order_count := order_count + 1;
  else
    arrived[n] := arrived[n] + 1;
  endif;
  round[n] := round[n] + 1;

  counting[counting_count].node := n;
  counting[counting_count].first := first;
  counting[counting_count].done := done;
  counting_count := counting_count + 1;
end;

-- BROADCAST

rule "broadcast"
  counting_count > 0
==>
var
  message: message_t;
begin
  message := counting[0];
  for i := 0 to COUNTING-1 do
    if i + 1 < counting_count then
      counting[i] := counting[i+1];
    endif;
  endfor;
  undefine counting[counting_count-1];
  counting_count := counting_count - 1;

  -- Sequence numbers are kept relative to the broadcast counter, which is
  -- then always zero. Equality compares are unchanged, and the states do not
  -- multiply by the counter range.
  for p: part_t do
    done_count[p] := (done_count[p] + SEQ - 1) % SEQ;
  endfor;
  for i := 0 to QUEUE-1 do
    if i < ready_count then
      ready[i].tag := (ready[i].tag + SEQ - 1) % SEQ;
    endif;
  endfor;

  for p: part_t do
    assert credits[p] > 0 "broadcast without a partition credit";
    credits[p] := credits[p] - 1;
    assert fifo_count[p] < CREDITS "partition FIFO overflow";
    fifo[p][fifo_count[p]].node := message.node;
    fifo[p][fifo_count[p]].first := message.first;
    fifo_count[p] := fifo_count[p] + 1;
  endfor;

  if message.done then
    assert ready_count < QUEUE "ready queue overflow";
    ready[ready_count].node := message.node;
    ready[ready_count].tag := 0;
    for p: part_t do
      ready[ready_count].written[p] := done_count[p] = 0;
    endfor;
    ready_count := ready_count + 1;
  endif;
end;

-- PARTITION

ruleset p: part_t do
  rule "partition pops its FIFO"
    fifo_count[p] > 0 & pipe_count[p] < PIPE
  ==>
  begin
    pipe[p][pipe_count[p]] := fifo[p][0];
    pipe_count[p] := pipe_count[p] + 1;
    for i := 0 to CREDITS-1 do
      if i + 1 < fifo_count[p] then
        fifo[p][i] := fifo[p][i+1];
      endif;
    endfor;
    undefine fifo[p][fifo_count[p]-1];
    fifo_count[p] := fifo_count[p] - 1;
    returning[p] := returning[p] + 1;
  end;

  rule "edge_credit reaches the top"
    returning[p] > 0
  ==>
  begin
    returning[p] := returning[p] - 1;
    credits[p] := credits[p] + 1;
  end;

  rule "accumulator write and edge_done"
    pipe_count[p] > 0
  ==>
  var
    edge: edge_t;
  begin
    edge := pipe[p][0];
    for i := 0 to PIPE-1 do
      if i + 1 < pipe_count[p] then
        pipe[p][i] := pipe[p][i+1];
      endif;
    endfor;
    undefine pipe[p][pipe_count[p]-1];
    pipe_count[p] := pipe_count[p] - 1;

    if edge.first then
      assert isundefined(sum[p][edge.node]) "a first edge overwrites a sum not read back";
      sum[p][edge.node] := 1;
    else
      assert !isundefined(sum[p][edge.node]) "an edge adds to a sum already read back";
      sum[p][edge.node] := sum[p][edge.node] + 1;
    endif;

    -- the written flags compare every entry each cycle
    done_count[p] := (done_count[p] + 1) % SEQ;
    for i := 0 to QUEUE-1 do
      if i < ready_count & ready[i].tag = done_count[p] then
        ready[i].written[p] := true;
      endif;
    endfor;
  end;

  rule "partition answers a read-back"
    request_count[p] > 0
  ==>
  var
    n: node_t;
  begin
    n := requests[p][0];
    for i := 0 to VECTORS-1 do
      if i + 1 < request_count[p] then
        requests[p][i] := requests[p][i+1];
      endif;
    endfor;
    undefine requests[p][request_count[p]-1];
    request_count[p] := request_count[p] - 1;

    assert !isundefined(sum[p][n]) "read-back of a node with no sum";
    answers[p][answer_count[p]].node := n;
    answers[p][answer_count[p]].sum := sum[p][n];
    answer_count[p] := answer_count[p] + 1;
    undefine sum[p][n];
  end;
end;

-- READ-BACK AND UPDATE

rule "read-back request"
  ready_count > 0
  & (forall p: part_t do ready[0].written[p] endforall)
  & reading_count + updating < VECTORS
==>
var
  n: node_t;
begin
  n := ready[0].node;
  for i := 0 to QUEUE-1 do
    if i + 1 < ready_count then
      ready[i] := ready[i+1];
    endif;
  endfor;
  undefine ready[ready_count-1];
  ready_count := ready_count - 1;

  reading[reading_count] := n;
  reading_count := reading_count + 1;
  for p: part_t do
    requests[p][request_count[p]] := n;
    request_count[p] := request_count[p] + 1;
  endfor;
end;

rule "read-back capture"
  reading_count > 0 & forall p: part_t do answer_count[p] > 0 endforall
==>
var
  n: node_t;
begin
  n := reading[0];
  for p: part_t do
    assert answers[p][0].node = n "read-back answers out of order";
    assert answers[p][0].sum = round[n] "read-back misses an edge of the round";
    for i := 0 to VECTORS-1 do
      if i + 1 < answer_count[p] then
        answers[p][i] := answers[p][i+1];
      endif;
    endfor;
    undefine answers[p][answer_count[p]-1];
    answer_count[p] := answer_count[p] - 1;
  endfor;

  assert order_count > 0 & order[0] = n "node updated out of completion order";
  for i := 0 to NODES-1 do
    if i + 1 < order_count then
      order[i] := order[i+1];
    endif;
  endfor;
  undefine order[order_count-1];
  order_count := order_count - 1;

  for i := 0 to VECTORS-1 do
    if i + 1 < reading_count then
      reading[i] := reading[i+1];
    endif;
  endfor;
  undefine reading[reading_count-1];
  reading_count := reading_count - 1;

  round[n] := 0;
  updating := updating + 1;
end;

rule "node update leaves"
  updating > 0
==>
begin
  updating := updating - 1;
end;

-- DEADLOCK

-- Once the router stops, every queue must empty. The checker reports a state
-- in which no rule can fire, and the idle rule below keeps the empty state
-- from being reported.
rule "router stops"
  !stopped
==>
begin
  stopped := true;
end;

rule "idle"
  stopped & ingress_count = 0 & counting_count = 0 & ready_count = 0 & reading_count = 0
  & updating = 0 & partitions_idle()
==>
begin
end;

-- START

startstate "after the count walk"
begin
  undefine ingress;
  ingress_count := 0;
  undefine counting;
  counting_count := 0;
  for n: node_t do
    expected[n] := 0;
    arrived[n] := 0;
    round[n] := 0;
  endfor;
  undefine ready;
  ready_count := 0;
  undefine reading;
  reading_count := 0;
  updating := 0;
  for p: part_t do
    credits[p] := CREDITS;
    done_count[p] := 0;
    undefine fifo[p];
    fifo_count[p] := 0;
    undefine pipe[p];
    pipe_count[p] := 0;
    returning[p] := 0;
    undefine sum[p];
    undefine requests[p];
    request_count[p] := 0;
    undefine answers[p];
    answer_count[p] := 0;
  endfor;
  undefine order;
  order_count := 0;
  running := false;
  stopped := false;
end;

-- PROPERTIES

invariant "partition credits are conserved"
  forall p: part_t do
    credits[p] + returning[p] + fifo_count[p] = CREDITS
  endforall;

invariant "a node is in one place of the round trip"
  forall n: node_t do
    (ready_has(n) -> !reading_has(n)) & (counting_has(n) -> !ready_has(n) & !reading_has(n))
  endforall;

cover "the ingress head waits for a credit"
  ingress_count > 0 & exists p: part_t do credits[p] < counting_count + 1 endexists;

cover "the ingress head waits for ready queue room"
  ingress_count > 0 & QUEUE - ready_count < counting_count + 1;

cover "the ingress head waits for its node's read-back"
  ingress_count > 0 & reading_has(ingress[0]);

cover "one partition has written the head, the other has not"
  ready_count > 0 & exists p: part_t do ready[0].written[p] endexists
  & exists p: part_t do !ready[0].written[p] endexists;

cover "two read-backs in flight"
  reading_count = VECTORS;

cover "a partition FIFO is full"
  exists p: part_t do fifo_count[p] = CREDITS endexists;
