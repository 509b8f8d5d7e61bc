-- Input buffer and output FIFO pipelines, cycle by cycle

const
  -- Output FIFO, at full size
  FIFO_DEPTH: 16;
  FIFO_STOP: 8;
  FIFO_GO: 4;

  -- Input buffer, at the size of the message model's two-input run
  SEGMENTS: 5;
  SEGMENT_WORDS: 2;
  QUEUES: 2;
  PLANES: 2;
  TOKEN: 1;
  CREDIT_LIMIT: 3;
  HOLD_HIGH: 1;
  HOLD_LOW: 1;
  RX_STAGES: 5;

  -- Spine register
  SPINE_HOLD_EXTRA: 0;

  -- Launch the end marker as the header when header deletion leaves nothing
  -- else. Run pipeline leaves such packets out and run lone_end_markers keeps
  -- them.
  LONE_END_MARKER: false;

  -- Rules under check, each as the specification states it
  ARBITER_WAITS_FOR_GO: true;
  STOP_LOOK_AHEAD: true;
  DATA_WAITS_FOR_HEADER: true;
  COUNT_RX_PIPELINE: true;

  WORDS: SEGMENTS * SEGMENT_WORDS;

type
  unit_t: enum { CREDIT, STOP };
  path_t: enum { IDLE, REQUESTING, DECIDED, WAITING, OPEN };

  -- Stop round trip

  input_t: 0..1;
  kind_t: enum { NONE, HEAD, DATA, LAST };

  stage_t: record
    kind: kind_t;
    other: boolean;
  end;

  input_pipe_t: record
    path: path_t;
    spine: array[0..SPINE_HOLD_EXTRA] of boolean;
    sram: stage_t;
    data: stage_t;
    spare: stage_t;
    fwd: stage_t;
    fwd_stop: boolean;
    other_last: boolean;
  end;

  output_pipe_t: record
    owner: input_t;
    plane: kind_t;
    elastic: kind_t;
    fifo: 0..FIFO_DEPTH;
    out_stop: boolean;
    top_stop: boolean;
  end;

  -- Credit, hold and request

  queue_t: 0..QUEUES - 1;
  plane_t: 0..PLANES - 1;
  char_t: enum { HEADER, EOP };
  word_t: 0..WORDS;
  segment_t: 0..SEGMENTS;
  credit_t: 0..CREDIT_LIMIT + RX_STAGES + 2 * TOKEN + 1;

  rx_stage_t: record
    kind: char_t;
    queue: queue_t;
  end;

  queue_state_t: record
    length: word_t;
    offset: 0..SEGMENT_WORDS - 1;
    ends: word_t;
    word: array[0..WORDS - 1] of char_t;
  end;

  slot_t: record
    state: path_t;
    queue: queue_t;
    stored: boolean;
  end;

  buffer_t: record
    outstanding: credit_t;
    token: boolean;
    space_ok: boolean;
    space_after_token: boolean;
    far_queue: queue_t;
    line: array[1..RX_STAGES] of rx_stage_t;
    current: queue_t;
    current_open: boolean;
    queue: array[queue_t] of queue_state_t;
    used: segment_t;
    held: boolean;
    slot: array[plane_t] of slot_t;
  end;

var
  unit: unit_t;
  input: array[input_t] of input_pipe_t;
  output: output_pipe_t;
  buffer: buffer_t;

-- Stop round trip
--
-- Input 0 has a path to the output under check and a second path to another
-- output, which it reads when that path is ready. Input 1 has one path to the
-- output under check. A read at edge r is in the sram stage until the data
-- register takes it at r+1, then passes the fwd_ register, the plane register
-- and the elastic buffer, and is written into the FIFO at r+5. A header is
-- launched into the fwd_ register at the edge after its grant register is
-- set, and the character in the data register then waits, with a spare
-- register for the read behind it. The stop passes out_stop, the top's stop
-- register and fwd_stop. The link takes a FIFO character at any edge.
--
-- The partition's request is set from the request edge to the launch edge,
-- and the arbiter decides on its copy in the spine register, which follows
-- it by one edge, and only while the top's stop register shows go. When
-- header deletion leaves a packet with nothing but its end marker, that
-- marker is launched as the header and the path is freed at the launch.

function partition_request(i: input_t): boolean;
begin
  return input[i].path = REQUESTING | input[i].path = DECIDED | input[i].path = WAITING;
end;

function spine_request(i: input_t): boolean;
begin
  return exists k: 0..SPINE_HOLD_EXTRA do input[i].spine[k] endexists;
end;

function stage_count(i: input_t): 0..3;
begin
  return (input[i].sram.kind != NONE ? 1 : 0) + (input[i].data.kind != NONE ? 1 : 0)
         + (input[i].spare.kind != NONE ? 1 : 0);
end;

-- A read starts only if its data finds a register even when a launch
-- blocks the fwd_ register at the next edge
function read_room(i: input_t): boolean;
var taken: 0..1;
begin
  if !DATA_WAITS_FOR_HEADER then return true; endif;
  taken := (input[i].path != WAITING & (input[i].data.kind != NONE | input[i].spare.kind != NONE)) ? 1 : 0;
  return stage_count(i) - taken <= 1;
end;

-- Character of the checked path read at this edge, or NONE
function checked_read(i: input_t; next: kind_t; other_ready: boolean): kind_t;
begin
  if input[i].path != OPEN | input[i].fwd_stop | next = NONE | !read_room(i) then return NONE; endif;
  if other_ready & !input[i].other_last then return NONE; endif;
  return next;
end;

ruleset pop: boolean; next0: kind_t; next1: kind_t; other_ready: boolean;
        request0: boolean; request1: boolean; pick: input_t; lone: boolean do
  rule "clock edge, stop round trip"
    unit = STOP
    & (pop -> output.fifo > 0)
    & (next0 != HEAD & next1 != HEAD)
    & (input[0].path != OPEN -> next0 = NONE)
    & (input[1].path != OPEN -> next1 = NONE)
    & (request0 -> input[0].path = IDLE)
    & (request1 -> input[1].path = IDLE)
    & (pick = 1 -> (spine_request(0) & spine_request(1)))
    & (lone -> (LONE_END_MARKER & exists i: input_t do input[i].path = WAITING endexists))
  ==>
  var next_input: array[input_t] of input_pipe_t;
      next_output: output_pipe_t;
      read: kind_t;
      other_read: boolean;
      arrivals: 0..2;
      level: 0..FIFO_DEPTH + 1;
      launch: boolean;
      take: boolean;
      data_stays: boolean;
      header: kind_t;
  begin
    next_input := input;
    next_output := output;

    -- Write the FIFO from the elastic buffer and take one for the link
    level := output.fifo;
    if output.elastic != NONE then
      if output.fifo = FIFO_DEPTH then error "output FIFO overflow"; endif;
      level := level + 1;
    endif;
    next_output.fifo := level - (pop ? 1 : 0);
    next_output.elastic := output.plane;

    -- Move the fwd_ registers into the plane register
    next_output.plane := NONE;
    arrivals := 0;
    for i: input_t do
      if input[i].fwd.kind != NONE & !input[i].fwd.other then
        if isundefined(output.owner) then error "character on an output that is not locked"; endif;
        if output.owner != i then error "character on an output locked to another input"; endif;
        next_output.plane := input[i].fwd.kind;
        arrivals := arrivals + 1;
      endif;
    endfor;
    if arrivals > 1 then error "two characters for one plane register"; endif;

    -- Register the stop levels
    if !STOP_LOOK_AHEAD then level := output.fifo; endif;
    if level >= FIFO_STOP then
      next_output.out_stop := true;
    elsif level < FIFO_GO then
      next_output.out_stop := false;
    endif;
    next_output.top_stop := output.out_stop;
    for i: input_t do
      next_input[i].fwd_stop := !isundefined(output.owner) & output.owner = i & output.top_stop;
    endfor;

    -- Release the lock on EOP in the plane register
    if output.plane = LAST then undefine next_output.owner; endif;

    -- Decide on the spine copies while the top's stop register shows go.
    -- A header is launched whatever fwd_stop says, so a decision taken on a
    -- stopped output would put one more character behind the stop each time.
    if (isundefined(output.owner) | output.plane = LAST) & !(ARBITER_WAITS_FOR_GO & output.top_stop) then
      if spine_request(0) & spine_request(1) then
        next_output.owner := pick;
      elsif spine_request(0) then
        next_output.owner := 0;
      elsif spine_request(1) then
        next_output.owner := 1;
      endif;
      if !isundefined(next_output.owner) then
        if input[next_output.owner].path != REQUESTING then error "stale request wins a decision"; endif;
        next_input[next_output.owner].path := DECIDED;
      endif;
    endif;

    -- Copy the partition requests into the spine register
    for i: input_t do
      for k: 0..SPINE_HOLD_EXTRA do
        if k = 0 then
          next_input[i].spine[k] := partition_request(i);
        else
          next_input[i].spine[k] := input[i].spine[k - 1];
        endif;
      endfor;
    endfor;

    for i: input_t do

      -- Take the grant into the grant register, or raise a request
      if input[i].path = DECIDED then next_input[i].path := WAITING; endif;
      if (i = 0 & request0) | (i = 1 & request1) then next_input[i].path := REQUESTING; endif;

      -- Load the fwd_ register with a launched header or the oldest character
      launch := input[i].path = WAITING;
      header := lone ? LAST : HEAD;
      if DATA_WAITS_FOR_HEADER then
        take := !launch & (input[i].spare.kind != NONE | input[i].data.kind != NONE);
        if launch then
          next_input[i].fwd.kind := header;
          next_input[i].fwd.other := false;
        elsif input[i].spare.kind != NONE then
          next_input[i].fwd := input[i].spare;
        else
          next_input[i].fwd := input[i].data;
        endif;
        data_stays := input[i].data.kind != NONE & !(take & input[i].spare.kind = NONE);
        if take & input[i].spare.kind != NONE then
          next_input[i].spare.kind := NONE;
          next_input[i].spare.other := false;
        endif;
        if input[i].sram.kind != NONE then
          next_input[i].data := input[i].sram;
          if data_stays then
            if next_input[i].spare.kind != NONE then error "read data finds no register"; endif;
            next_input[i].spare := input[i].data;
          endif;
        elsif !data_stays then
          next_input[i].data.kind := NONE;
          next_input[i].data.other := false;
        endif;
      else
        if launch & input[i].data.kind != NONE then
          error "header launch and data register meet at the fwd_ register";
        endif;
        if launch then
          next_input[i].fwd.kind := header;
          next_input[i].fwd.other := false;
        else
          next_input[i].fwd := input[i].data;
        endif;
        next_input[i].data := input[i].sram;
      endif;
      if launch then next_input[i].path := (lone ? IDLE : OPEN); endif;

      -- Read the buffer for one path
      if i = 0 then
        read := checked_read(0, next0, other_ready);
        other_read := other_ready & read = NONE & read_room(0);
      else
        read := checked_read(1, next1, false);
        other_read := false;
      endif;
      if read != NONE then
        next_input[i].sram.kind := read;
        next_input[i].sram.other := false;
        next_input[i].other_last := false;
        if read = LAST then next_input[i].path := IDLE; endif;
      elsif other_read then
        next_input[i].sram.kind := DATA;
        next_input[i].sram.other := true;
        next_input[i].other_last := true;
      else
        next_input[i].sram.kind := NONE;
        next_input[i].sram.other := false;
      endif;

    endfor;

    input := next_input;
    output := next_output;
  end;
end;

-- Credit, hold and request
--
-- A character transferred at edge 0 passes one register a cycle and is
-- written into the buffer at edge 5. A header whose queue is empty goes into
-- a free slot's holding register at edge 4 instead, with its request, and is
-- never written. O falls at the transfer and the free segments fall at the
-- write. The free-space test is registered, and a token is released at most
-- every second edge, with O updated at the same edge as rx_credit. A segment
-- freed by a read can be taken from the next edge. A granted header is
-- launched at the edge after its grant. Requests of waiting queues,
-- decisions and reads happen at any edge that the arbiter and the outputs
-- allow.

function minimum(a: credit_t; b: credit_t): credit_t;
begin
  if a < b then return a; else return b; endif;
end;

function reserve(c: credit_t): credit_t;
begin
  return minimum(QUEUES, c) + (c - minimum(QUEUES, c)) / SEGMENT_WORDS;
end;

-- Outstanding credit as the release rule counts it
function counted(): credit_t;
var n: credit_t;
begin
  n := buffer.outstanding;
  if COUNT_RX_PIPELINE then
    for k := 1 to RX_STAGES do
      if !isundefined(buffer.line[k].kind) then n := n + 1; endif;
    endfor;
  endif;
  return n;
end;

function space_for(c: credit_t): boolean;
begin
  if c > WORDS then return false; endif;
  return SEGMENTS - buffer.used >= reserve(c);
end;

function head_still_arriving(q: queue_t): boolean;
begin
  if !buffer.current_open then return false; endif;
  return buffer.current = q & buffer.queue[q].ends = 0;
end;

function arriving_holds_output(): boolean;
begin
  for p: plane_t do
    if buffer.slot[p].state = WAITING | buffer.slot[p].state = OPEN then
      if head_still_arriving(buffer.slot[p].queue) then return true; endif;
    endif;
  endfor;
  return false;
end;

function releases(): boolean;
begin
  if buffer.token | !buffer.space_ok | buffer.outstanding > CREDIT_LIMIT - TOKEN then return false; endif;
  return !buffer.held | arriving_holds_output();
end;

-- The registered test counts a token released at the last edge
function request_space(): boolean;
begin
  if buffer.token then return buffer.space_after_token; endif;
  return buffer.space_ok;
end;

function queue_taken(q: queue_t): boolean;
begin
  for p: plane_t do
    if buffer.slot[p].state != IDLE then
      if buffer.slot[p].queue = q then return true; endif;
    endif;
  endfor;
  return false;
end;

function may_request(q: queue_t): boolean;
begin
  if buffer.queue[q].length = 0 | queue_taken(q) then return false; endif;
  if head_still_arriving(q) then return request_space(); endif;
  return true;
end;

function free_slot(): boolean;
begin
  return exists p: plane_t do buffer.slot[p].state = IDLE endexists;
end;

function first_free_slot(): plane_t;
begin
  for p: plane_t do
    if buffer.slot[p].state = IDLE then return p; endif;
  endfor;
  error "no free slot";
end;

function queue_segments(q: queue_state_t): segment_t;
begin
  if q.length = 0 then return 0; endif;
  return (q.offset + q.length + SEGMENT_WORDS - 1) / SEGMENT_WORDS;
end;

procedure take_head(var q: queue_state_t; var c: char_t);
begin
  c := q.word[0];
  for w := 0 to WORDS - 2 do
    if w + 1 < q.length then q.word[w] := q.word[w + 1]; endif;
  endfor;
  undefine q.word[q.length - 1];
  q.length := q.length - 1;
  if c = EOP then q.ends := q.ends - 1; endif;
  if q.length = 0 | q.offset = SEGMENT_WORDS - 1 then
    q.offset := 0;
  else
    q.offset := q.offset + 1;
  endif;
end;

-- Each edge chooses a transfer (a header for a queue, an EOP or none), a
-- request for a queue from the first free slot, an arbiter decision and a
-- read. The last value of each choice means none.
ruleset arrival: 0..QUEUES + 1; ask: 0..QUEUES; decide: 0..PLANES; read: 0..PLANES do
  rule "clock edge, credit"
    unit = CREDIT
    & (arrival < QUEUES -> (buffer.outstanding > 0 & isundefined(buffer.far_queue)))
    & (arrival = QUEUES -> (buffer.outstanding > 0 & !isundefined(buffer.far_queue)))
    & (ask < QUEUES -> (free_slot() & may_request(ask)))
    & (decide < PLANES -> buffer.slot[decide].state = REQUESTING)
    & (read < PLANES -> (buffer.slot[read].state = OPEN
                         & buffer.queue[buffer.slot[read].queue].length > 0))
  ==>
  var next: buffer_t;
      c: char_t;
      q: queue_state_t;
      written: rx_stage_t;
      header: rx_stage_t;
      opens: boolean;
      bypass: boolean;
      n: segment_t;
      p: plane_t;
  begin
    next := buffer;

    -- Release a token and count the transfer
    next.token := releases();
    if next.token then next.outstanding := next.outstanding + TOKEN; endif;
    if arrival <= QUEUES then next.outstanding := next.outstanding - 1; endif;

    -- Register the free-space test
    next.space_ok := space_for(counted() + TOKEN + 1);
    next.space_after_token := space_for(counted() + 2 * TOKEN + 1);

    -- Write the character leaving the rx pipeline
    if !isundefined(buffer.line[RX_STAGES].kind) then
      written := buffer.line[RX_STAGES];
      q := next.queue[written.queue];
      opens := q.length = 0 | (q.offset + q.length) % SEGMENT_WORDS = 0;
      if opens & buffer.used = SEGMENTS then error "buffer write finds no free segment"; endif;
      q.word[q.length] := written.kind;
      q.length := q.length + 1;
      if written.kind = EOP then
        q.ends := q.ends + 1;
        next.current_open := false;
      else
        next.current := written.queue;
        next.current_open := true;
      endif;
      next.queue[written.queue] := q;
    endif;

    -- Take a header for an empty queue straight into a free slot
    bypass := false;
    if !isundefined(buffer.line[RX_STAGES - 1].kind) then
      header := buffer.line[RX_STAGES - 1];
      if header.kind = HEADER & buffer.queue[header.queue].length = 0 & !queue_taken(header.queue)
         & free_slot() & request_space() & ask = QUEUES then
        bypass := true;
        p := first_free_slot();
        next.slot[p].state := REQUESTING;
        next.slot[p].queue := header.queue;
        next.slot[p].stored := false;
        next.current := header.queue;
        next.current_open := true;
      endif;
    endif;

    -- Shift the rx pipeline and take the transfer
    for k := RX_STAGES to 2 by -1 do
      next.line[k] := buffer.line[k - 1];
    endfor;
    if bypass then undefine next.line[RX_STAGES]; endif;
    undefine next.line[1];
    if arrival < QUEUES then
      next.line[1].kind := HEADER;
      next.line[1].queue := arrival;
      next.far_queue := arrival;
    elsif arrival = QUEUES then
      next.line[1].kind := EOP;
      next.line[1].queue := buffer.far_queue;
      undefine next.far_queue;
    endif;

    -- Request, decide, take the grant and launch the header
    for s: plane_t do
      if buffer.slot[s].state = DECIDED then
        next.slot[s].state := WAITING;
      elsif buffer.slot[s].state = WAITING then
        if buffer.slot[s].stored then
          take_head(next.queue[buffer.slot[s].queue], c);
          if c != HEADER then error "launched word is not a header"; endif;
        endif;
        next.slot[s].state := OPEN;
      endif;
    endfor;
    if decide < PLANES then next.slot[decide].state := DECIDED; endif;
    if ask < QUEUES then
      p := first_free_slot();
      next.slot[p].state := REQUESTING;
      next.slot[p].queue := ask;
      next.slot[p].stored := true;
    endif;

    -- Read one character for an open path
    if read < PLANES then
      take_head(next.queue[buffer.slot[read].queue], c);
      if c = HEADER then error "read crosses the end of a packet"; endif;
      next.slot[read].state := IDLE;
      undefine next.slot[read].queue;
      undefine next.slot[read].stored;
    endif;

    -- Count the segments and register the hold
    n := 0;
    for r: queue_t do n := n + queue_segments(next.queue[r]); endfor;
    if n > SEGMENTS then error "buffer holds more segments than it has"; endif;
    next.used := n;
    if buffer.used >= HOLD_HIGH then
      next.held := true;
    elsif buffer.used < HOLD_LOW then
      next.held := false;
    endif;

    buffer := next;
  end;
end;

invariant "credit never above the limit"
  unit = CREDIT -> buffer.outstanding <= CREDIT_LIMIT;

-- Reset

startstate "stop round trip"
begin
  unit := STOP;
  for i: input_t do
    input[i].path := IDLE;
    for k: 0..SPINE_HOLD_EXTRA do input[i].spine[k] := false; endfor;
    input[i].sram.kind := NONE;
    input[i].sram.other := false;
    input[i].data := input[i].sram;
    input[i].spare := input[i].sram;
    input[i].fwd := input[i].sram;
    input[i].fwd_stop := false;
    input[i].other_last := false;
  endfor;
  undefine output.owner;
  output.plane := NONE;
  output.elastic := NONE;
  output.fifo := 0;
  output.out_stop := false;
  output.top_stop := false;
  undefine buffer;
end;

startstate "credit"
begin
  unit := CREDIT;
  undefine input;
  undefine output;
  buffer.outstanding := 0;
  buffer.token := false;
  buffer.space_ok := false;
  buffer.space_after_token := false;
  undefine buffer.far_queue;
  undefine buffer.line;
  undefine buffer.current;
  buffer.current_open := false;
  for q: queue_t do
    buffer.queue[q].length := 0;
    buffer.queue[q].offset := 0;
    buffer.queue[q].ends := 0;
    undefine buffer.queue[q].word;
  endfor;
  buffer.used := 0;
  buffer.held := false;
  for p: plane_t do
    buffer.slot[p].state := IDLE;
    undefine buffer.slot[p].queue;
    undefine buffer.slot[p].stored;
  endfor;
end;

-- Scenarios that must be reached

cover "FIFO one word short of full"
  unit = STOP & output.fifo = FIFO_DEPTH - 1;

cover "free output stopped with a request waiting"
  unit = STOP & output.top_stop & (isundefined(output.owner) | output.plane = LAST)
  & (spine_request(0) | spine_request(1));

cover "header about to launch onto a stopped output"
  unit = STOP & output.top_stop & exists i: input_t do input[i].path = WAITING endexists;

cover "read data waits in the spare register"
  unit = STOP & (input[0].spare.kind != NONE | input[1].spare.kind != NONE);

cover "spine copy set after its request has ended"
  unit = STOP & exists i: input_t do spine_request(i) & !partition_request(i) endexists;

cover "every segment used"
  unit = CREDIT & buffer.used = SEGMENTS;

cover "credit at the limit"
  unit = CREDIT & buffer.outstanding = CREDIT_LIMIT;

cover "token released under the hold suspension"
  unit = CREDIT & buffer.held & releases();

cover "header taken straight into a slot"
  unit = CREDIT & exists p: plane_t do buffer.slot[p].state = REQUESTING & !buffer.slot[p].stored endexists;
