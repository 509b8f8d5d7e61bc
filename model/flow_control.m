-- Flow control and output locking, message model

const
  -- Model size. Two inputs make their requests collide. One input beside an
  -- output whose codec may stall for good can use a larger buffer and token.
  ONE_INPUT: false;

  INPUTS: ONE_INPUT ? 1 : 2;
  OUTPUTS: 2;
  PLANES: 2;
  SEGMENTS: ONE_INPUT ? 7 : 5;
  SEGMENT_WORDS: 2;
  TOKEN: ONE_INPUT ? 3 : 1;
  CREDIT_LIMIT: ONE_INPUT ? 6 : 3;
  HOLD_HIGH: ONE_INPUT ? 2 : 1;
  HOLD_LOW: 1;
  FIFO_DEPTH: 1;
  FIFO_STOP: 1;
  FIFO_GO: 1;
  LINK_STOPS: ONE_INPUT ? 1 : 0;
  CODEC_STALLS: ONE_INPUT ? 1 : 0;

  -- Rules under check, each as the specification states it
  HOLD_SUSPENSION: true;
  REQUEST_CONDITION: true;
  SPACE_IN_SEGMENTS: true;
  CREDIT_BOUND: true;

  WORDS: SEGMENTS * SEGMENT_WORDS;
  MESSAGES: 2;

type
  input_t: scalarset(INPUTS);
  output_t: scalarset(OUTPUTS);
  plane_t: scalarset(PLANES);
  tag_t: 0..1;
  word_t: 0..WORDS;
  segment_t: 0..SEGMENTS;
  credit_t: 0..WORDS + 2 * TOKEN;
  kind_t: enum { HEADER, EOP, EEP };
  message_t: enum { STOP, GO };
  slot_state_t: enum { FREE, REQUESTING, GRANTED, LAUNCHING, OPEN };

  slot_t: record
    state: slot_state_t;
    path: output_t;
  end;

  character_t: record
    kind: kind_t;
    tag: tag_t;
  end;

  queue_t: record
    length: word_t;
    offset: 0..SEGMENT_WORDS - 1;
    ends: word_t;
    word: array[0..WORDS - 1] of character_t;
  end;

  far_end_t: record
    output: output_t;
    tag: array[output_t] of tag_t;
  end;

  input_port_t: record
    running: boolean;
    outstanding: credit_t;
    receiving: output_t;
    receiving_tag: tag_t;
    used: segment_t;
    held: boolean;
    queue: array[output_t] of queue_t;
    slot: array[plane_t] of slot_t;
  end;

  output_port_t: record
    owner: input_t;
    owner_plane: plane_t;
    sender: input_t;
    fifo: 0..FIFO_DEPTH;
    stopping: boolean;
    messages: 0..MESSAGES;
    message: array[0..MESSAGES - 1] of message_t;
    stopped: boolean;
    stalled: boolean;
  end;

var
  far_end: array[input_t] of far_end_t;
  port: array[input_t] of input_port_t;
  out: array[output_t] of output_port_t;
  stops_left: 0..LINK_STOPS;
  stalls_left: 0..CODEC_STALLS;
  sources_stopped: boolean;

-- Buffer space

function minimum(a: credit_t; b: credit_t): credit_t;
begin
  if a < b then return a; else return b; endif;
end;

function reserve(c: credit_t): credit_t;
begin
  return minimum(OUTPUTS, c) + (c - minimum(OUTPUTS, c)) / SEGMENT_WORDS;
end;

function queue_segments(q: queue_t): segment_t;
begin
  if q.length = 0 then return 0; endif;
  return (q.offset + q.length + SEGMENT_WORDS - 1) / SEGMENT_WORDS;
end;

function free_words(i: input_t): word_t;
var n: word_t;
begin
  n := WORDS;
  for o: output_t do n := n - port[i].queue[o].length; endfor;
  return n;
end;

-- Room for c more characters, as the release rule counts it
function space_for(i: input_t; c: credit_t): boolean;
begin
  if SPACE_IN_SEGMENTS then
    return SEGMENTS - port[i].used >= reserve(c);
  else
    return free_words(i) >= c;
  endif;
end;

-- Packet state seen by the input

function head_still_arriving(i: input_t; o: output_t): boolean;
begin
  if isundefined(port[i].receiving) then return false; endif;
  return port[i].receiving = o & port[i].queue[o].ends = 0;
end;

function arriving_holds_output(i: input_t): boolean;
begin
  for p: plane_t do
    if port[i].slot[p].state = LAUNCHING | port[i].slot[p].state = OPEN then
      if head_still_arriving(i, port[i].slot[p].path) then return true; endif;
    endif;
  endfor;
  return false;
end;

function output_taken(i: input_t; o: output_t): boolean;
begin
  for p: plane_t do
    if port[i].slot[p].state != FREE then
      if port[i].slot[p].path = o then return true; endif;
    endif;
  endfor;
  return false;
end;

function may_request(i: input_t; o: output_t): boolean;
begin
  if port[i].queue[o].length = 0 | output_taken(i, o) then return false; endif;
  if REQUEST_CONDITION & head_still_arriving(i, o) then
    return space_for(i, port[i].outstanding + TOKEN + 1);
  endif;
  return true;
end;

function may_release(i: input_t): boolean;
begin
  if !port[i].running then return false; endif;
  if CREDIT_BOUND & port[i].outstanding > CREDIT_LIMIT - TOKEN then return false; endif;
  if !space_for(i, port[i].outstanding + TOKEN + 1) then return false; endif;
  return !port[i].held | (HOLD_SUSPENSION & arriving_holds_output(i));
end;

function path_stopped(o: output_t): boolean;
begin
  return out[o].stopped | out[o].messages > 0;
end;

-- Buffer writes and reads

procedure update_hold(i: input_t);
var n: segment_t;
begin
  n := 0;
  for o: output_t do n := n + queue_segments(port[i].queue[o]); endfor;
  port[i].used := n;
  if n >= HOLD_HIGH then
    port[i].held := true;
  elsif n < HOLD_LOW then
    port[i].held := false;
  endif;
end;

procedure write_character(i: input_t; o: output_t; kind: kind_t; tag: tag_t);
var q: queue_t;
begin
  q := port[i].queue[o];
  if q.length = 0 | (q.offset + q.length) % SEGMENT_WORDS = 0 then
    if port[i].used = SEGMENTS then error "buffer write finds no free segment"; endif;
  endif;
  q.word[q.length].kind := kind;
  q.word[q.length].tag := tag;
  q.length := q.length + 1;
  if kind = EOP | kind = EEP then q.ends := q.ends + 1; endif;
  port[i].queue[o] := q;
  update_hold(i);
end;

procedure read_character(i: input_t; o: output_t; var c: character_t);
var q: queue_t;
begin
  q := port[i].queue[o];
  c := q.word[0];
  for w := 0 to WORDS - 2 do
    if w + 1 < q.length then q.word[w] := q.word[w + 1]; endif;
  endfor;
  undefine q.word[q.length - 1];
  q.length := q.length - 1;
  if c.kind = EOP | c.kind = EEP then q.ends := q.ends - 1; endif;
  if q.length = 0 | q.offset = SEGMENT_WORDS - 1 then
    q.offset := 0;
  else
    q.offset := q.offset + 1;
  endif;
  port[i].queue[o] := q;
  update_hold(i);
end;

-- Character arriving at the link register
procedure receive_character(i: input_t; kind: kind_t; tag: tag_t; o: output_t);
begin
  if port[i].outstanding = 0 then error "character received without credit"; endif;
  port[i].outstanding := port[i].outstanding - 1;
  if kind = HEADER then
    if !isundefined(port[i].receiving) then error "header inside a packet"; endif;
    port[i].receiving := o;
    port[i].receiving_tag := tag;
  else
    if isundefined(port[i].receiving) then error "character outside a packet"; endif;
    if port[i].receiving != o | port[i].receiving_tag != tag then error "character of another packet"; endif;
  endif;
  write_character(i, o, kind, tag);
  if kind = EOP then
    undefine port[i].receiving;
    undefine port[i].receiving_tag;
  endif;
end;

-- Packet tags count from the packet that the output expects next, so
-- that the state space does not grow with the number of packets sent
procedure packet_delivered(i: input_t; o: output_t);
begin
  for w := 0 to WORDS - 1 do
    if w < port[i].queue[o].length then
      port[i].queue[o].word[w].tag := 1 - port[i].queue[o].word[w].tag;
    endif;
  endfor;
  far_end[i].tag[o] := 1 - far_end[i].tag[o];
  if !isundefined(port[i].receiving) then
    if port[i].receiving = o then port[i].receiving_tag := 1 - port[i].receiving_tag; endif;
  endif;
end;

procedure push_message(o: output_t; m: message_t);
begin
  if out[o].messages = MESSAGES then error "stop message queue full"; endif;
  out[o].message[out[o].messages] := m;
  out[o].messages := out[o].messages + 1;
end;

-- Character through the plane into the output FIFO
procedure send_to_output(i: input_t; p: plane_t; o: output_t; c: character_t);
begin
  if isundefined(out[o].owner) then error "character on an output that is not locked"; endif;
  if out[o].owner != i | out[o].owner_plane != p then error "character on an output locked to another path"; endif;

  -- Check framing and order
  if c.kind = HEADER then
    if !isundefined(out[o].sender) then error "header inside a packet at the output"; endif;
    if c.tag != 0 then error "packet lost or out of order"; endif;
    out[o].sender := i;
  else
    if isundefined(out[o].sender) then error "character outside a packet at the output"; endif;
    if out[o].sender != i | c.tag != 0 then error "characters of two packets mixed"; endif;
    if c.kind = EOP | c.kind = EEP then
      undefine out[o].sender;
      undefine out[o].owner;
      undefine out[o].owner_plane;
      packet_delivered(i, o);
    endif;
  endif;

  -- Fill the FIFO
  if out[o].fifo = FIFO_DEPTH then error "output FIFO overflow"; endif;
  out[o].fifo := out[o].fifo + 1;
  if out[o].fifo >= FIFO_STOP & !out[o].stopping then
    out[o].stopping := true;
    push_message(o, STOP);
  endif;
end;

function idle(): boolean;
begin
  for i: input_t do
    if !isundefined(far_end[i].output) | !isundefined(port[i].receiving) then return false; endif;
    if port[i].used > 0 then return false; endif;
    for p: plane_t do
      if port[i].slot[p].state != FREE then return false; endif;
    endfor;
  endfor;
  for o: output_t do
    if !isundefined(out[o].owner) | out[o].fifo > 0 | out[o].messages > 0 then return false; endif;
  endfor;
  return true;
end;

function settled(): boolean;
begin
  if stalls_left = CODEC_STALLS then return idle(); endif;
  return forall o: output_t do out[o].stalled | isundefined(out[o].owner) endforall;
end;

-- Reset

startstate "reset"
begin
  for i: input_t do
    undefine far_end[i].output;
    for o: output_t do far_end[i].tag[o] := 0; endfor;

    port[i].running := true;
    port[i].outstanding := 0;
    undefine port[i].receiving;
    undefine port[i].receiving_tag;
    port[i].used := 0;
    port[i].held := false;
    for o: output_t do
      port[i].queue[o].length := 0;
      port[i].queue[o].offset := 0;
      port[i].queue[o].ends := 0;
      undefine port[i].queue[o].word;
    endfor;
    for p: plane_t do
      port[i].slot[p].state := FREE;
      undefine port[i].slot[p].path;
    endfor;
  endfor;

  for o: output_t do
    undefine out[o].owner;
    undefine out[o].owner_plane;
    undefine out[o].sender;
    out[o].fifo := 0;
    out[o].stopping := false;
    out[o].messages := 0;
    undefine out[o].message;
    out[o].stopped := false;
    out[o].stalled := false;
  endfor;

  stops_left := LINK_STOPS;
  stalls_left := CODEC_STALLS;
  sources_stopped := false;
end;

ruleset i: input_t do

  -- Far end of the link

  ruleset o: output_t do
    rule "far end sends a header"
      port[i].running & port[i].outstanding > 0 & isundefined(far_end[i].output) & !sources_stopped
    ==>
    begin
      far_end[i].output := o;
      receive_character(i, HEADER, far_end[i].tag[o], o);
    end;
  end;

  rule "far end sends EOP"
    port[i].running & port[i].outstanding > 0 & !isundefined(far_end[i].output)
  ==>
  var o: output_t;
  begin
    o := far_end[i].output;
    undefine far_end[i].output;
    receive_character(i, EOP, far_end[i].tag[o], o);
    far_end[i].tag[o] := 1 - far_end[i].tag[o];
  end;

  -- Credit. A token reaches the far end at once, because the rules read only O.

  rule "input releases a token"
    may_release(i)
  ==>
  begin
    port[i].outstanding := port[i].outstanding + TOKEN;
  end;

  -- Link state

  rule "link stops"
    port[i].running & stops_left > 0
  ==>
  begin
    stops_left := stops_left - 1;
    port[i].running := false;
    port[i].outstanding := 0;
    if !isundefined(far_end[i].output) then
      if !isundefined(port[i].receiving) then
        far_end[i].tag[far_end[i].output] := 1 - far_end[i].tag[far_end[i].output];
      endif;
      undefine far_end[i].output;
    endif;
    if !isundefined(port[i].receiving) then
      write_character(i, port[i].receiving, EEP, port[i].receiving_tag);
      undefine port[i].receiving;
      undefine port[i].receiving_tag;
    endif;
  end;

  rule "link starts"
    !port[i].running
  ==>
  begin
    port[i].running := true;
  end;

  -- Request, grant, launch and read

  ruleset p: plane_t do

    ruleset o: output_t do
      rule "input requests an output"
        port[i].slot[p].state = FREE & may_request(i, o)
      ==>
      begin
        assert port[i].queue[o].word[0].kind = HEADER "queue head is not a header";
        port[i].slot[p].state := REQUESTING;
        port[i].slot[p].path := o;
      end;

      -- Grant any waiting request, which covers every order that priority,
      -- ageing and the round robin can give
      rule "arbiter grants an output"
        isundefined(out[o].owner) & port[i].slot[p].state = REQUESTING & port[i].slot[p].path = o
      ==>
      begin
        out[o].owner := i;
        out[o].owner_plane := p;
        port[i].slot[p].state := GRANTED;
      end;
    end;

    rule "input takes a grant"
      port[i].slot[p].state = GRANTED
    ==>
    begin
      port[i].slot[p].state := LAUNCHING;
    end;

    rule "input launches a header"
      port[i].slot[p].state = LAUNCHING & !path_stopped(port[i].slot[p].path)
    ==>
    var c: character_t;
    begin
      read_character(i, port[i].slot[p].path, c);
      if c.kind != HEADER then error "launched character is not a header"; endif;
      send_to_output(i, p, port[i].slot[p].path, c);
      port[i].slot[p].state := OPEN;
    end;

    rule "input reads a character"
      port[i].slot[p].state = OPEN & port[i].queue[port[i].slot[p].path].length > 0
      & !path_stopped(port[i].slot[p].path)
    ==>
    var c: character_t;
    begin
      read_character(i, port[i].slot[p].path, c);
      if c.kind = HEADER then error "read crosses the end of a packet"; endif;
      send_to_output(i, p, port[i].slot[p].path, c);
      if c.kind = EOP | c.kind = EEP then
        port[i].slot[p].state := FREE;
        undefine port[i].slot[p].path;
      endif;
    end;

  end;

end;

ruleset o: output_t do

  rule "output transmits a character"
    out[o].fifo > 0 & !out[o].stalled
  ==>
  begin
    out[o].fifo := out[o].fifo - 1;
    if out[o].fifo < FIFO_GO & out[o].stopping then
      out[o].stopping := false;
      push_message(o, GO);
    endif;
  end;

  rule "output codec stalls for good"
    !out[o].stalled & stalls_left > 0
  ==>
  begin
    out[o].stalled := true;
    stalls_left := stalls_left - 1;
  end;

  rule "top takes a stop message"
    out[o].messages > 0
  ==>
  var m: message_t;
  begin
    m := out[o].message[0];
    out[o].messages := out[o].messages - 1;
    for k := 0 to MESSAGES - 2 do
      if k < out[o].messages then out[o].message[k] := out[o].message[k + 1]; endif;
    endfor;
    undefine out[o].message[out[o].messages];
    if m = STOP then
      if out[o].stopped then error "stop while stopped"; endif;
      out[o].stopped := true;
    else
      if !out[o].stopped then error "go while running"; endif;
      out[o].stopped := false;
    endif;
  end;

end;

-- Deadlock check. The sources may stop at any state, after which only the
-- packets already started go on and every path of the model ends. The checker
-- reports a state without a successor, and only a settled state has one: the
-- switch is idle, or every output whose codec still runs is unlocked.

rule "sources stop"
  !sources_stopped
==>
begin
  sources_stopped := true;
end;

rule "switch settled"
  sources_stopped & settled()
==>
begin
end;

-- Properties

invariant "credit never above the limit"
  forall i: input_t do port[i].outstanding <= CREDIT_LIMIT endforall;

invariant "a granted path owns its output"
  forall i: input_t do forall p: plane_t do
    (port[i].slot[p].state = GRANTED | port[i].slot[p].state = LAUNCHING | port[i].slot[p].state = OPEN)
      -> (!isundefined(out[port[i].slot[p].path].owner)
          & out[port[i].slot[p].path].owner = i & out[port[i].slot[p].path].owner_plane = p)
  endforall endforall;

invariant "one path from an input to an output"
  forall i: input_t do forall p: plane_t do forall other: plane_t do
    (p != other & port[i].slot[p].state != FREE & port[i].slot[other].state != FREE)
      -> port[i].slot[p].path != port[i].slot[other].path
  endforall endforall endforall;

-- Scenarios that must be reached

cover "every input held while its arriving packet holds an output"
  forall i: input_t do port[i].held & arriving_holds_output(i) endforall;

cover "a token released under the hold suspension"
  exists i: input_t do port[i].held & may_release(i) endexists;
