-- context fetch, chaining and write-back of the release pipeline, one cycle per rule
-- FETCH_TO_WRITEBACK is the number of cycles from the fetch to the write-back of a row

Const
  CLIENTS: 2;
  LANES: 2;
  SEQUENCE_MOD: 4;
  FETCH_TO_WRITEBACK: 1;

type
  client_t: 0..CLIENTS - 1;
  lane_t: 0..LANES - 1;
  sequence_t: 0..SEQUENCE_MOD - 1;
  stage_t: 0..FETCH_TO_WRITEBACK - 1;

  position_t: record
    valid: boolean;
    client: client_t;
    expected: sequence_t;
    fetched: sequence_t;
  end;

  row_t: array [lane_t] of position_t;

var
  context: array [client_t] of sequence_t;
  arrived: array [client_t] of sequence_t;
  pipe: array [stage_t] of row_t;

function next_sequence(sequence: sequence_t): sequence_t;
begin
  return (sequence + 1) % SEQUENCE_MOD;
end;

procedure clear_position(var position: position_t);
begin
  position.valid := false;
  undefine position.client;
  undefine position.expected;
  undefine position.fetched;
end;

procedure clear_all();
begin
  for client: client_t do
    context[client] := 0;
    arrived[client] := 0;
  endfor;
  for stage: stage_t do
    for lane: lane_t do
      clear_position(pipe[stage][lane]);
    endfor;
  endfor;
end;

-- write-back: each position checks the state it was given, the last lane of each client writes
procedure write_back(row: row_t);
begin
  for lane: lane_t do
    if row[lane].valid then
      assert row[lane].fetched = row[lane].expected "block saw a stale context";
      if lane = LANES - 1 then
        context[row[lane].client] := next_sequence(row[lane].fetched);
      elsif !row[lane + 1].valid | row[lane + 1].client != row[lane].client then
        context[row[lane].client] := next_sequence(row[lane].fetched);
      endif;
    endif;
  endfor;
end;

-- fetch after the write-back of the same cycle, which is the forwarding path; adjacent lanes of one client chain
procedure fetch(var row: row_t);
begin
  for lane: lane_t do
    if row[lane].valid then
      if lane > 0 & row[lane - 1].valid & row[lane - 1].client = row[lane].client then
        row[lane].fetched := next_sequence(row[lane - 1].fetched);
      else
        row[lane].fetched := context[row[lane].client];
      endif;
    endif;
  endfor;
end;

procedure advance(incoming: row_t);
var
  row: row_t;
  shifted: array [stage_t] of row_t;
begin
  write_back(pipe[FETCH_TO_WRITEBACK - 1]);
  row := incoming;
  fetch(row);
  shifted := pipe;
  for stage: stage_t do
    if stage > 0 then
      pipe[stage] := shifted[stage - 1];
    endif;
  endfor;
  pipe[0] := row;
end;

startstate
  clear_all();
endstartstate;

-- a row of sorted positions; choice 0 is an empty position, 1 and up a client
ruleset first: 0..CLIENTS; second: 0..CLIENTS do
  rule "row"
    (first != 0 | second = 0) & (second = 0 | first <= second)
  ==>
  var
    incoming: row_t;
    choice: 0..CLIENTS;
  begin
    for lane: lane_t do
      if lane = 0 then
        choice := first;
      else
        choice := second;
      endif;
      if choice = 0 then
        clear_position(incoming[lane]);
      else
        incoming[lane].valid := true;
        incoming[lane].client := choice - 1;
        incoming[lane].expected := arrived[choice - 1];
        undefine incoming[lane].fetched;
        arrived[choice - 1] := next_sequence(arrived[choice - 1]);
      endif;
    endfor;
    advance(incoming);
  endrule;
endruleset;

rule "core reset"
  true
==>
begin
  clear_all();
endrule;

invariant "contexts only move forward"
  forall client: client_t do
    context[client] = arrived[client]
    | exists stage: stage_t do exists lane: lane_t do
        pipe[stage][lane].valid & pipe[stage][lane].client = client
      endexists endexists
  endforall;
