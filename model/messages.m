-- Slice request and return messages

const
  PORTS: 2;
  DEPTH: 2;
  WORDS: 2;
  TAGS: 3;

  -- run options, rewritten by model.mk for each run
  MULTICAST: false;

  -- rule switches, each turned off once to see its check fail
  WRITTEN_BEFORE: true;
  POP_RIDERS: true;

  ENTRIES: PORTS * DEPTH;

type
  port_t: 0..PORTS-1;
  tag_t: 0..TAGS-1;
  word_t: 0..WORDS-1;
  op_t: enum { READ, WRITE, PARTIAL };
  tag_state_t: enum { FREE, WAITING, AWAIT_DATA };
  position_t: 0..ENTRIES-1;
  length_t: 0..ENTRIES;

  -- a request held in a window; the list of all windows is kept in age order
  request_t: record
    port: port_t;
    tag: tag_t;
    op: op_t;
    word: word_t;
    written_before: boolean;
  end;

  data_message_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  pending: array [position_t] of request_t;
  length: length_t;
  tag_state: array [port_t] of array [tag_t] of tag_state_t;
  channel: array [port_t] of array [tag_t] of data_message_t;

function waiting_count(p: port_t): length_t;
var n: length_t;
begin
  n := 0;
  for i: position_t do
    if i < length then
      if pending[i].port = p then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- keep a port's requests to one word in order when one is a write
function may_grant(i: position_t): boolean;
begin
  return !(exists j: position_t do
    j < i
    & pending[j].port = pending[i].port
    & pending[j].word = pending[i].word
    & (pending[j].op != READ | pending[i].op != READ)
  endexists);
end;

procedure send_data(p: port_t; t: tag_t);
begin
  if channel[p][t].valid then
    error "second data message for one tag";
  endif;
  channel[p][t].valid := true;
  channel[p][t].tag := t;
end;

procedure drop(i: position_t);
begin
  for j: position_t do
    if j >= i & j + 1 < length then
      pending[j] := pending[j + 1];
    endif;
  endfor;
  undefine pending[length - 1];
  length := length - 1;
end;

startstate "reset"
begin
  undefine pending;
  length := 0;
  for p: port_t do
    for t: tag_t do
      tag_state[p][t] := FREE;
      undefine channel[p][t];
      channel[p][t].valid := false;
    endfor;
  endfor;
end;

-- a port sends a request
ruleset p: port_t; t: tag_t; w: word_t; kind: op_t do
  rule "request"
    tag_state[p][t] = FREE
    & waiting_count(p) < DEPTH
    & !(exists u: tag_t do u < t & tag_state[p][u] = FREE endexists)
  ==>
  var r: request_t;
  begin
    r.port := p;
    r.tag := t;
    r.word := w;
    r.op := kind;
    if MULTICAST & kind = READ then
      r.written_before := WRITTEN_BEFORE & (exists i: position_t do
        i < length & pending[i].op != READ & pending[i].word = w
      endexists);
    endif;
    pending[length] := r;
    length := length + 1;
    tag_state[p][t] := WAITING;
  endrule;
endruleset;

-- a bank grants one request; in the final revision same-word reads of
-- other ports ride on a granted read
ruleset i: position_t do
  rule "grant"
    i < length & may_grant(i)
  ==>
  var r: request_t;
      rides: array [position_t] of boolean;
      taken: array [port_t] of boolean;
  begin
    r := pending[i];
    for j: position_t do
      rides[j] := false;
    endfor;
    for p: port_t do
      taken[p] := (p = r.port);
    endfor;

    -- pick riders, the oldest first
    if MULTICAST & r.op = READ then
      for j: position_t do
        if j < length & j != i then
          if !taken[pending[j].port] & pending[j].op = READ & pending[j].word = r.word then
            if !pending[j].written_before then
              rides[j] := true;
              taken[pending[j].port] := true;
            endif;
          endif;
        endif;
      endfor;
    endif;

    -- check riders against older writes to their word
    for j: position_t do
      if rides[j] then
        if exists k: position_t do
             k < j & pending[k].op != READ & pending[k].word = r.word
           endexists then
          error "rider passes an older write to its word";
        endif;
      endif;
    endfor;

    -- serve the bank and send the data messages
    if r.op != READ then
      tag_state[r.port][r.tag] := FREE;
    else
      tag_state[r.port][r.tag] := AWAIT_DATA;
      send_data(r.port, r.tag);
      for j: position_t do
        if rides[j] then
          if tag_state[pending[j].port][pending[j].tag] != WAITING then
            error "ride for a request that is not waiting";
          endif;
          tag_state[pending[j].port][pending[j].tag] := AWAIT_DATA;
          send_data(pending[j].port, pending[j].tag);
        endif;
      endfor;
    endif;

    -- pop the granted and riding requests, the youngest first
    for k: position_t do
      if ENTRIES - 1 - k < length then
        if ENTRIES - 1 - k = i | (POP_RIDERS & rides[ENTRIES - 1 - k]) then
          drop(ENTRIES - 1 - k);
        endif;
      endif;
    endfor;
  endrule;
endruleset;

-- a data message reaches its port
ruleset p: port_t; t: tag_t do
  rule "deliver"
    channel[p][t].valid
  ==>
  begin
    if tag_state[p][channel[p][t].tag] != AWAIT_DATA then
      error "data for a tag that awaits none";
    endif;
    tag_state[p][t] := FREE;
    undefine channel[p][t];
    channel[p][t].valid := false;
  endrule;
endruleset;

invariant "every tag awaiting data has its message in flight"
  forall p: port_t do forall t: tag_t do
    tag_state[p][t] = AWAIT_DATA -> channel[p][t].valid
  endforall endforall;

invariant "every waiting tag is in a window"
  forall p: port_t do forall t: tag_t do
    tag_state[p][t] = WAITING ->
      exists i: position_t do i < length & pending[i].port = p & pending[i].tag = t endexists
  endforall endforall;
