const
  ROUND_ROWS: 2;
  FIFO_DEPTH: 3;

type
  select_t: 0..1;
  version_t: 0..1;
  row_index_t: 0..ROUND_ROWS - 1;
  sequence_t: 0..FIFO_DEPTH;
  count_t: 0..FIFO_DEPTH;
  slot_t: 0..FIFO_DEPTH - 1;

  row_t: record
    select: select_t;
    version: version_t;
    first: boolean;
    sequence: sequence_t;
  end;

  request_kind_t: enum { request_none, request_write, request_swap };

  request_t: record
    kind: request_kind_t;
    calendar: select_t;
  end;

  status_t: enum { status_none, status_done, status_in_use, status_pending };

var
  write_select: select_t;
  release_select: select_t;
  swap_requested: boolean;
  version: array [select_t] of version_t;

  write_row: row_index_t;
  write_sequence: sequence_t;
  release_sequence: sequence_t;
  rows: array [slot_t] of row_t;
  row_count: count_t;

  request: request_t;
  status: status_t;
  outstanding: request_kind_t;

function next_sequence(sequence: sequence_t): sequence_t;
begin
  return (sequence + 1) % (FIFO_DEPTH + 1);
end;

function in_flight(calendar: select_t): boolean;
begin
  for slot: slot_t do
    if slot < row_count then
      if rows[slot].select = calendar then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function swap_pending(): boolean;
begin
  return swap_requested | write_select != release_select;
end;

procedure send_status(reply: status_t);
begin
  assert status = status_none "status overrun";
  status := reply;
  request.kind := request_none;
  undefine request.calendar;
end;

procedure push_row();
begin
  rows[row_count].select := write_select;
  rows[row_count].version := version[write_select];
  rows[row_count].first := write_row = 0;
  rows[row_count].sequence := write_sequence;
  row_count := row_count + 1;
  write_row := (write_row + 1) % ROUND_ROWS;
  write_sequence := next_sequence(write_sequence);
end;

procedure pop_row();
begin
  assert version[rows[0].select] = rows[0].version "row looked up in a rewritten calendar";
  assert rows[0].sequence = release_sequence "row read out of order";
  release_sequence := next_sequence(release_sequence);

  for slot: slot_t do
    if slot + 1 < row_count then
      rows[slot] := rows[slot + 1];
    endif;
  endfor;
  row_count := row_count - 1;
  undefine rows[row_count];
end;

-- ring master

ruleset calendar: select_t do
  rule "ring writes calendar"
    outstanding = request_none
  ==>
  begin
    request.kind := request_write;
    request.calendar := calendar;
    outstanding := request_write;
  end;
endruleset;

rule "ring requests swap"
  outstanding = request_none
==>
begin
  request.kind := request_swap;
  outstanding := request_swap;
end;

rule "ring takes status"
  status != status_none
==>
begin
  switch outstanding
    case request_write:
      assert status = status_done | status = status_in_use "unexpected status for a calendar write";
    case request_swap:
      assert status = status_done | status = status_pending "unexpected status for a swap request";
    else
      error "status without a request";
  endswitch;
  status := status_none;
  outstanding := request_none;
end;

-- core registers

rule "core takes calendar write"
  request.kind = request_write
==>
var
  calendar: select_t;
begin
  calendar := request.calendar;
  if write_select = calendar | release_select = calendar then
    send_status(status_in_use);
  else
    assert !in_flight(calendar) "calendar rewritten under a row in flight";
    version[calendar] := 1 - version[calendar];
    send_status(status_done);
  endif;
end;

rule "core takes swap request"
  request.kind = request_swap
==>
begin
  if swap_requested then
    send_status(status_pending);
  else
    swap_requested := true;
    send_status(status_done);
  endif;
end;

-- write side

rule "write side writes row"
  row_count < FIFO_DEPTH & !(write_row = 0 & swap_requested)
==>
begin
  push_row();
end;

rule "write side takes swap"
  row_count < FIFO_DEPTH & write_row = 0 & swap_requested
==>
begin
  write_select := 1 - write_select;
  swap_requested := false;
  push_row();
end;

-- release side

rule "release side reads row"
  row_count > 0 & rows[0].select = release_select
==>
begin
  pop_row();
end;

rule "release side takes swap"
  row_count > 0 & rows[0].select != release_select
==>
begin
  assert rows[0].first "release swap on a row inside a round";
  release_select := rows[0].select;
  pop_row();
end;

startstate
begin
  write_select := 0;
  release_select := 0;
  swap_requested := false;
  for calendar: select_t do
    version[calendar] := 0;
  endfor;

  write_row := 0;
  write_sequence := 0;
  release_sequence := 0;
  undefine rows;
  row_count := 0;

  request.kind := request_none;
  undefine request.calendar;
  status := status_none;
  outstanding := request_none;
end;

invariant "rows in flight match their calendar"
  forall slot: slot_t do
    slot < row_count -> rows[slot].version = version[rows[slot].select]
  endforall;

-- checked as reachable from every state, so no fairness is assumed
liveness "pending swap is taken"
  !swap_pending();

liveness "ring access completes"
  outstanding = request_none;

cover "swap refused while pending"
  status = status_pending;

cover "write refused in use"
  status = status_in_use;

cover "calendar rewritten after a swap"
  version[0] != 0 & release_select = 1;

cover "both calendars in flight"
  row_count = FIFO_DEPTH & rows[0].select != rows[FIFO_DEPTH - 1].select;
