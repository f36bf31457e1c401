const
  SUBCHANNELS : 2;
  SLOTS : 2;              -- credits and hold-buffer slots per subchannel
  LINES : 3;              -- lines written per subchannel
  ADDRESSES : 2;          -- lines 0 and 1 go to address 0, line 2 to address 1
  WINDOW : 2;             -- alert window in ticks
  WRITE_LATENCY : 2;      -- write command to burst, ticks, for new and replayed lines
  RESTART_WAIT : 1;       -- alert during a walk to the restart, ticks
  IGNORE_READ_RULE : false;  -- true lets the controller read any address from the DRAM
  IGNORE_COMMAND_RULE : false;  -- true lets the controller issue write commands during a request
  ALERTS : 3;             -- corrupted bursts plus spurious alerts
  RETRY_LIMIT : 2;
  LOG_SIZE : 4;           -- SUBCHANNELS * SLOTS
  CHANNEL_DEPTH : 6;
  COMMAND_DEPTH : 4;
  HANDED_OUT_DEPTH : 3;

type
  subch_t : 0..SUBCHANNELS-1;
  slot_t : 0..SLOTS-1;
  line_t : 0..LINES-1;
  addr_t : 0..ADDRESSES-1;
  credit_t : 0..SLOTS;
  line_count_t : 0..LINES;
  data_wait_t : 0..WRITE_LATENCY;
  window_t : 0..WINDOW;
  log_count_t : 0..LOG_SIZE;
  log_index_t : 0..LOG_SIZE-1;
  retry_t : 0..RETRY_LIMIT;
  alert_budget_t : 0..ALERTS;

  -- DRAM contents
  cell_kind_t : enum { CellInit, CellJunk, CellLine };
  cell_t : record
    kind : cell_kind_t;
    line : line_t;
  end;

  -- controller
  ctl_mode_t : enum { CtlNormal, CtlDraining, CtlWalking, CtlFatal };
  pending_t : record
    line : line_t;
    wait : data_wait_t;
  end;
  pending_list_t : record
    count : 0..SLOTS;
    entry : array [slot_t] of pending_t;
  end;

  -- data path and sequencer
  seq_state_t : enum { SeqIdle, SeqRequest, SeqWalk, SeqRestart, SeqFatal };
  log_entry_t : record
    subch : subch_t;
    slot : slot_t;
    line : line_t;
    window : window_t;          -- undefined while outside the delay line
  end;
  handed_out_t : record
    subch : subch_t;
    slot : slot_t;
    line : line_t;
    wait : data_wait_t;
    mark : boolean;             -- the line enters its window at the launch
  end;
  held_t : record
    valid : boolean;
    line : line_t;
  end;

  -- DRAM command queue
  command_t : record
    line : line_t;
    wait : data_wait_t;
  end;
  command_list_t : record
    count : 0..COMMAND_DEPTH;
    entry : array [0..COMMAND_DEPTH-1] of command_t;
  end;

  -- messages
  up_kind_t : enum { UpRequest, UpDone, UpFatal, UpCredit };
  up_message_t : record
    kind : up_kind_t;
    subch : subch_t;
  end;
  down_kind_t : enum { DownData, DownAck };
  down_message_t : record
    kind : down_kind_t;
    subch : subch_t;
    line : line_t;
  end;

var
  -- CONTROLLER
  ctl_mode : ctl_mode_t;
  ctl_credits : array [subch_t] of credit_t;
  ctl_issued : array [subch_t] of line_count_t;
  ctl_pending : array [subch_t] of pending_list_t;
  ctl_took_offer : boolean;              -- one handshake per tick

  -- DATA PATH
  dp_state : seq_state_t;
  dp_next_slot : array [subch_t] of slot_t;
  dp_hold : array [subch_t] of array [slot_t] of held_t;
  dp_log : array [log_index_t] of log_entry_t;
  dp_log_count : log_count_t;
  dp_walk_next : log_count_t;            -- next log position to offer
  dp_offer_valid : boolean;
  dp_handed_out : array [0..HANDED_OUT_DEPTH-1] of handed_out_t;
  dp_handed_out_count : 0..HANDED_OUT_DEPTH;
  dp_restart_wait : 0..RESTART_WAIT;
  dp_retry_count : retry_t;

  -- DRAM
  dram_cell : array [subch_t] of array [addr_t] of cell_t;
  dram_commands : array [subch_t] of command_list_t;
  dram_alert : boolean;
  alert_budget : alert_budget_t;

  -- CHANNELS
  up : array [0..CHANNEL_DEPTH-1] of up_message_t;
  up_count : 0..CHANNEL_DEPTH;
  down : array [0..CHANNEL_DEPTH-1] of down_message_t;
  down_count : 0..CHANNEL_DEPTH;

-- CHANNEL HELPERS

procedure send_up(kind : up_kind_t; subch : subch_t);
begin
  assert up_count < CHANNEL_DEPTH "upward channel overflow";
  up[up_count].kind := kind;
  if kind = UpCredit then
    up[up_count].subch := subch;
  else
    undefine up[up_count].subch;
  endif;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i : 0..CHANNEL_DEPTH-2 do
    if i + 1 < up_count then
      up[i] := up[i + 1];
    endif;
  endfor;
  up_count := up_count - 1;
  undefine up[up_count];
end;

procedure send_down(kind : down_kind_t; subch : subch_t; line : line_t);
begin
  assert down_count < CHANNEL_DEPTH "downward channel overflow";
  down[down_count].kind := kind;
  if kind = DownData then
    down[down_count].subch := subch;
    down[down_count].line := line;
  else
    undefine down[down_count].subch;
    undefine down[down_count].line;
  endif;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i : 0..CHANNEL_DEPTH-2 do
    if i + 1 < down_count then
      down[i] := down[i + 1];
    endif;
  endfor;
  down_count := down_count - 1;
  undefine down[down_count];
end;

-- DRAM HELPERS

function address(line : line_t) : addr_t;
begin
  return line / 2;
end;

function dram_write_waits(subch : subch_t; a : addr_t) : boolean;
begin
  for i : 0..COMMAND_DEPTH-1 do
    if i < dram_commands[subch].count then
      if address(dram_commands[subch].entry[i].line) = a then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure dram_command(subch : subch_t; line : line_t; wait : data_wait_t);
var n : 0..COMMAND_DEPTH;
begin
  n := dram_commands[subch].count;
  assert n < COMMAND_DEPTH "DRAM command queue overflow";
  dram_commands[subch].entry[n].line := line;
  dram_commands[subch].entry[n].wait := wait;
  dram_commands[subch].count := n + 1;
end;

-- A burst is matched to the oldest command of its subchannel, which must be
-- due in this tick and be for the same line.
procedure dram_burst(subch : subch_t; line : line_t; corrupt : boolean);
var n : 0..COMMAND_DEPTH;
begin
  n := dram_commands[subch].count;
  assert n > 0 "burst with no write command";
  assert dram_commands[subch].entry[0].wait = 0 "burst before its command is due";
  assert dram_commands[subch].entry[0].line = line "burst carries another line than its command";
  for i : 0..COMMAND_DEPTH-2 do
    if i + 1 < n then
      dram_commands[subch].entry[i] := dram_commands[subch].entry[i + 1];
    endif;
  endfor;
  undefine dram_commands[subch].entry[n - 1];
  dram_commands[subch].count := n - 1;

  if corrupt then
    dram_cell[subch][address(line)].kind := CellJunk;
    undefine dram_cell[subch][address(line)].line;
    dram_alert := true;
    alert_budget := alert_budget - 1;
  else
    dram_cell[subch][address(line)].kind := CellLine;
    dram_cell[subch][address(line)].line := line;
  endif;
end;

-- DATA PATH HELPERS

function slot_owned(subch : subch_t; slot : slot_t) : boolean;
begin
  for i : log_index_t do
    if i < dp_log_count then
      if dp_log[i].subch = subch & dp_log[i].slot = slot then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function ready_low() : boolean;
begin
  return dp_state = SeqWalk | dp_state = SeqRestart | dp_state = SeqFatal
       | dp_handed_out_count > 0;
end;

-- An alert clears the marks of lines handed out and not yet launched too.
procedure clear_windows();
begin
  for i : log_index_t do
    if i < dp_log_count then
      undefine dp_log[i].window;
    endif;
  endfor;
  for i : 0..HANDED_OUT_DEPTH-1 do
    if i < dp_handed_out_count then
      dp_handed_out[i].mark := false;
    endif;
  endfor;
end;

procedure open_window(subch : subch_t; line : line_t);
var found : boolean;
begin
  found := false;
  for i : log_index_t do
    if i < dp_log_count then
      if dp_log[i].subch = subch & dp_log[i].line = line then
        assert isundefined(dp_log[i].window) "line launched twice with a mark";
        dp_log[i].window := WINDOW;
        found := true;
      endif;
    endif;
  endfor;
  assert found "marked launch of a retired line";
end;

-- Walk start, first or restarted. An empty walk is not counted.
procedure start_walk();
begin
  undefine dp_restart_wait;
  if dp_log_count = 0 then
    dp_state := SeqIdle;
    undefine dp_walk_next;
    send_up(UpDone, 0);
  elsif dp_retry_count = RETRY_LIMIT then
    dp_state := SeqFatal;
    dp_offer_valid := false;
    undefine dp_walk_next;
    send_up(UpFatal, 0);
  else
    dp_retry_count := dp_retry_count + 1;
    dp_state := SeqWalk;
    dp_walk_next := 0;
    dp_offer_valid := false;
  endif;
end;

function in_flight_credits(subch : subch_t) : 0..CHANNEL_DEPTH;
var n : 0..CHANNEL_DEPTH;
begin
  n := 0;
  for i : 0..CHANNEL_DEPTH-1 do
    if i < up_count then
      if up[i].kind = UpCredit then
        if up[i].subch = subch then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

function unretired(subch : subch_t) : 0..LOG_SIZE + SLOTS + CHANNEL_DEPTH;
var n : 0..LOG_SIZE + SLOTS + CHANNEL_DEPTH;
begin
  n := ctl_pending[subch].count;
  for i : log_index_t do
    if i < dp_log_count then
      if dp_log[i].subch = subch then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i : 0..CHANNEL_DEPTH-1 do
    if i < down_count then
      if down[i].kind = DownData then
        if down[i].subch = subch then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

function data_due() : boolean;
begin
  for s : subch_t do
    if ctl_pending[s].count > 0 then
      if ctl_pending[s].entry[0].wait = 0 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function launch_due() : boolean;
begin
  for i : 0..HANDED_OUT_DEPTH-1 do
    if i < dp_handed_out_count then
      if dp_handed_out[i].wait = 0 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function walk_end_due() : boolean;
begin
  return dp_state = SeqWalk & !dp_offer_valid & dp_walk_next = dp_log_count;
end;

-- ctl_rp_req, which the controller sees at once
function request_high() : boolean;
begin
  return dp_state = SeqRequest | dp_state = SeqWalk | dp_state = SeqRestart;
end;

-- CONTROLLER VIEW OF ITS WRITES
-- Credits of a subchannel return in the order of its lines.

function retired_lines(subch : subch_t) : line_count_t;
begin
  return ctl_issued[subch] + ctl_credits[subch] - SLOTS;
end;

function unretired_write(subch : subch_t; a : addr_t) : boolean;
begin
  for i : line_t do
    if i >= retired_lines(subch) & i < ctl_issued[subch] & address(i) = a then
      return true;
    endif;
  endfor;
  return false;
end;

function newest_written(subch : subch_t; a : addr_t) : cell_t;
var cell : cell_t;
begin
  cell.kind := CellInit;
  undefine cell.line;
  for i : line_t do
    if i < ctl_issued[subch] & address(i) = a then
      cell.kind := CellLine;
      cell.line := i;
    endif;
  endfor;
  return cell;
end;

function holds_newest(subch : subch_t; a : addr_t) : boolean;
var newest : cell_t;
begin
  newest := newest_written(subch, a);
  if dram_cell[subch][a].kind != newest.kind then
    return false;
  endif;
  return newest.kind != CellLine | dram_cell[subch][a].line = newest.line;
end;

-- A read of an address with an unretired write is answered from the
-- controller's copy and never reaches the DRAM. A read behind a write command
-- to its address returns after that write's burst.
function dram_read_allowed(subch : subch_t; a : addr_t) : boolean;
begin
  return (IGNORE_READ_RULE | !unretired_write(subch, a)) & !dram_write_waits(subch, a);
end;

function finished() : boolean;
begin
  for s : subch_t do
    if ctl_issued[s] != LINES | ctl_pending[s].count != 0 | dram_commands[s].count != 0 then
      return false;
    endif;
  endfor;
  return ctl_mode = CtlNormal & dp_state = SeqIdle & dp_log_count = 0
       & up_count = 0 & down_count = 0 & dp_handed_out_count = 0 & !dram_alert;
end;

function stopped() : boolean;
begin
  for s : subch_t do
    if dram_commands[s].count != 0 then
      return false;
    endif;
  endfor;
  return ctl_mode = CtlFatal & dp_state = SeqFatal & up_count = 0 & down_count = 0
       & dp_handed_out_count = 0 & !dram_alert;
end;

-- START

startstate "reset"
begin
  ctl_mode := CtlNormal;
  ctl_took_offer := false;
  for s : subch_t do
    ctl_credits[s] := SLOTS;
    ctl_issued[s] := 0;
    ctl_pending[s].count := 0;
    undefine ctl_pending[s].entry;
    dp_next_slot[s] := 0;
    for k : slot_t do
      dp_hold[s][k].valid := false;
      undefine dp_hold[s][k].line;
    endfor;
    for a : addr_t do
      dram_cell[s][a].kind := CellInit;
      undefine dram_cell[s][a].line;
    endfor;
    dram_commands[s].count := 0;
    undefine dram_commands[s].entry;
  endfor;
  dp_state := SeqIdle;
  undefine dp_log;
  dp_log_count := 0;
  undefine dp_walk_next;
  dp_offer_valid := false;
  undefine dp_handed_out;
  dp_handed_out_count := 0;
  undefine dp_restart_wait;
  dp_retry_count := 0;
  dram_alert := false;
  alert_budget := ALERTS;
  undefine up;
  up_count := 0;
  undefine down;
  down_count := 0;
end;

-- CONTROLLER

-- No new write command from the request until the cycle after it falls. A
-- walk's request falls in the tick of its last handshake, so that tick is
-- closed to new commands as well.
function command_allowed() : boolean;
begin
  if IGNORE_COMMAND_RULE then
    return ctl_mode != CtlFatal;
  endif;
  return ctl_mode = CtlNormal & !request_high() & !ctl_took_offer;
end;

ruleset s : subch_t do
  rule "controller issues a write command"
    command_allowed() & ctl_credits[s] > 0 & ctl_issued[s] < LINES
  ==>
  var n : 0..SLOTS;
  begin
    ctl_credits[s] := ctl_credits[s] - 1;
    n := ctl_pending[s].count;
    ctl_pending[s].entry[n].line := ctl_issued[s];
    ctl_pending[s].entry[n].wait := WRITE_LATENCY;
    ctl_pending[s].count := n + 1;
    dram_command(s, ctl_issued[s], WRITE_LATENCY);
    ctl_issued[s] := ctl_issued[s] + 1;
  end;

  -- The data of a command leaves at its due tick whatever the state.
  rule "controller sends write data"
    ctl_pending[s].count > 0 & ctl_pending[s].entry[0].wait = 0
  ==>
  var n : 0..SLOTS;
  begin
    send_down(DownData, s, ctl_pending[s].entry[0].line);
    n := ctl_pending[s].count;
    for i : 0..SLOTS-2 do
      if i + 1 < n then
        ctl_pending[s].entry[i] := ctl_pending[s].entry[i + 1];
      endif;
    endfor;
    undefine ctl_pending[s].entry[n - 1];
    ctl_pending[s].count := n - 1;
  end;
end;

rule "controller acknowledges the request"
  ctl_mode = CtlDraining & forall s : subch_t do ctl_pending[s].count = 0 end
==>
begin
  send_down(DownAck, 0, 0);
  ctl_mode := CtlWalking;
end;

-- The handshake is one transfer: the offer is taken and the replay write
-- command goes to the DRAM in the same step. The block times the burst
-- from the handshake.
rule "controller takes the offer"
  ctl_mode = CtlWalking & dp_offer_valid & !ctl_took_offer
==>
var entry : log_entry_t;
begin
  assert dp_state = SeqWalk "offer outside a walk";
  entry := dp_log[dp_walk_next];
  dram_command(entry.subch, entry.line, WRITE_LATENCY);
  assert dp_handed_out_count < HANDED_OUT_DEPTH "too many lines handed out";
  dp_handed_out[dp_handed_out_count].subch := entry.subch;
  dp_handed_out[dp_handed_out_count].slot := entry.slot;
  dp_handed_out[dp_handed_out_count].line := entry.line;
  dp_handed_out[dp_handed_out_count].wait := WRITE_LATENCY;
  dp_handed_out[dp_handed_out_count].mark := true;
  dp_handed_out_count := dp_handed_out_count + 1;
  dp_walk_next := dp_walk_next + 1;
  dp_offer_valid := false;
  ctl_took_offer := true;
end;

rule "controller receives a message"
  up_count > 0
==>
var message : up_message_t;
begin
  message := up[0];
  pop_up();
  switch message.kind
  case UpCredit:
    assert ctl_credits[message.subch] < SLOTS "credit returned twice";
    ctl_credits[message.subch] := ctl_credits[message.subch] + 1;
  case UpRequest:
    assert ctl_mode = CtlNormal "replay request in an unexpected state";
    ctl_mode := CtlDraining;
  case UpDone:
    assert ctl_mode = CtlWalking "walk end in an unexpected state";
    ctl_mode := CtlNormal;
  case UpFatal:
    assert ctl_mode = CtlWalking "fatal status in an unexpected state";
    ctl_mode := CtlFatal;
  endswitch;
end;

-- DATA PATH

ruleset corrupt : boolean do
  rule "data path takes write data"
    down_count > 0 & down[0].kind = DownData & (!corrupt | alert_budget > 0)
  ==>
  var subch : subch_t;
  var line : line_t;
  var slot : slot_t;
  begin
    subch := down[0].subch;
    line := down[0].line;
    pop_down();
    assert !ready_low() "write data while ready is low";
    slot := dp_next_slot[subch];
    assert !slot_owned(subch, slot) "slot reused while its line is unretired";
    dp_hold[subch][slot].valid := true;
    dp_hold[subch][slot].line := line;
    dp_next_slot[subch] := (slot + 1) % SLOTS;
    assert dp_log_count < LOG_SIZE "log overflow";
    dp_log[dp_log_count].subch := subch;
    dp_log[dp_log_count].slot := slot;
    dp_log[dp_log_count].line := line;
    if dp_state = SeqIdle then
      dp_log[dp_log_count].window := WINDOW;
    else
      undefine dp_log[dp_log_count].window;
    endif;
    dp_log_count := dp_log_count + 1;
    dram_burst(subch, line, corrupt);
  end;

  rule "data path launches a handed-out line"
    dp_handed_out_count > 0 & dp_handed_out[0].wait = 0 & (!corrupt | alert_budget > 0)
  ==>
  var entry : handed_out_t;
  begin
    entry := dp_handed_out[0];
    for i : 0..HANDED_OUT_DEPTH-2 do
      if i + 1 < dp_handed_out_count then
        dp_handed_out[i] := dp_handed_out[i + 1];
      endif;
    endfor;
    dp_handed_out_count := dp_handed_out_count - 1;
    undefine dp_handed_out[dp_handed_out_count];
    assert dp_hold[entry.subch][entry.slot].valid "replay of an empty slot";
    assert dp_hold[entry.subch][entry.slot].line = entry.line "replay of a stale slot";
    if entry.mark then
      open_window(entry.subch, entry.line);
    endif;
    dram_burst(entry.subch, entry.line, corrupt);
  end;
end;

rule "data path receives the acknowledge"
  down_count > 0 & down[0].kind = DownAck
==>
begin
  pop_down();
  assert dp_state = SeqRequest "acknowledge in an unexpected state";
  start_walk();
end;

rule "data path offers the next entry"
  dp_state = SeqWalk & !dp_offer_valid & dp_walk_next < dp_log_count
==>
begin
  dp_offer_valid := true;
end;

rule "data path ends the walk"
  walk_end_due()
==>
begin
  dp_state := SeqIdle;
  undefine dp_walk_next;
  send_up(UpDone, 0);
end;

-- Lines handed out before the alert may still wait for their launch.
rule "data path restarts the walk"
  dp_state = SeqRestart & dp_restart_wait = 0
==>
begin
  assert dp_log_count > 0 "restart with an empty log";
  start_walk();
end;

rule "data path sees an alert"
  dram_alert
==>
begin
  dram_alert := false;
  clear_windows();
  switch dp_state
  case SeqIdle:
    dp_state := SeqRequest;
    send_up(UpRequest, 0);
  case SeqWalk:
    dp_offer_valid := false;
    undefine dp_walk_next;
    dp_state := SeqRestart;
    dp_restart_wait := RESTART_WAIT;
  case SeqRestart:
    dp_restart_wait := RESTART_WAIT;
  case SeqRequest, SeqFatal:
  endswitch;
end;

-- DRAM

rule "DRAM raises a spurious alert"
  alert_budget > 0 & !dram_alert
==>
begin
  dram_alert := true;
  alert_budget := alert_budget - 1;
end;

-- TIME

rule "tick"
  up_count = 0 & down_count = 0 & !dram_alert & !data_due() & !launch_due()
  & !walk_end_due()
==>
var retired : log_count_t;
begin
  ctl_took_offer := false;
  for s : subch_t do
    for i : slot_t do
      if i < ctl_pending[s].count then
        ctl_pending[s].entry[i].wait := ctl_pending[s].entry[i].wait - 1;
      endif;
    endfor;
    for i : 0..COMMAND_DEPTH-1 do
      if i < dram_commands[s].count then
        assert dram_commands[s].entry[i].wait > 0 "write command got no data (junk at the DRAM)";
        dram_commands[s].entry[i].wait := dram_commands[s].entry[i].wait - 1;
      endif;
    endfor;
  endfor;

  for i : 0..HANDED_OUT_DEPTH-1 do
    if i < dp_handed_out_count then
      dp_handed_out[i].wait := dp_handed_out[i].wait - 1;
    endif;
  endfor;

  if dp_state = SeqRestart then
    if dp_restart_wait > 0 then
      dp_restart_wait := dp_restart_wait - 1;
    endif;
  endif;

  -- window close and retirement, oldest first
  retired := 0;
  for i : log_index_t do
    if i < dp_log_count then
      if !isundefined(dp_log[i].window) then
        dp_log[i].window := dp_log[i].window - 1;
        if dp_log[i].window = 0 then
          assert i = retired "retirement out of order";
          retired := retired + 1;
        endif;
      endif;
    endif;
  endfor;
  if retired > 0 then
    for i : log_index_t do
      if i < retired then
        send_up(UpCredit, dp_log[i].subch);
      endif;
    endfor;
    for i : log_index_t do
      if i + retired < dp_log_count then
        dp_log[i] := dp_log[i + retired];
      endif;
    endfor;
    for i : log_index_t do
      if i >= dp_log_count - retired & i < dp_log_count then
        undefine dp_log[i];
      endif;
    endfor;
    dp_log_count := dp_log_count - retired;
    if dp_state = SeqWalk then
      assert retired <= dp_walk_next "line retired before the walk handed it out";
      dp_walk_next := dp_walk_next - retired;
    endif;
    dp_retry_count := 0;
  endif;
end;

rule "finished"
  finished() | stopped()
==>
begin
end;

-- OWNERSHIP AND CREDITS

invariant "credits add up"
  forall s : subch_t do
    ctl_credits[s] + in_flight_credits(s) + unretired(s) = SLOTS
  end;

-- DATA AND ORDER

invariant "DRAM holds the newest line of every address"
  finished() ->
    forall s : subch_t do
      forall a : addr_t do
        dram_cell[s][a].kind = CellLine & holds_newest(s, a)
      end
    end;

invariant "a read returns the newest line written to its address"
  forall s : subch_t do
    forall a : addr_t do
      dram_read_allowed(s, a) -> holds_newest(s, a)
    end
  end;

invariant "walk order from the oldest unretired entry"
  dp_state = SeqWalk -> dp_walk_next <= dp_log_count;

-- DEADLOCK

liveness "every alert leads to a finished walk"
  dp_state = SeqIdle | dp_state = SeqFatal;

liveness "the run can finish"
  finished() | stopped();

-- CASES

cover "alert during a walk with a handed-out line not yet launched"
  dram_alert & dp_state = SeqWalk & dp_handed_out_count > 0;

cover "alert while a write command waits for its data"
  dram_alert & dp_state = SeqIdle & (ctl_pending[0].count > 0 | ctl_pending[1].count > 0);

cover "alert between request and acknowledge"
  dram_alert & dp_state = SeqRequest;

cover "alert while a restart waits"
  dram_alert & dp_state = SeqRestart;

cover "empty walk"
  dp_state = SeqRequest & dp_log_count = 0 & ctl_mode = CtlWalking;

cover "retirement during a walk"
  dp_state = SeqWalk & dp_retry_count = 0;

cover "fatal"
  stopped();

cover "every slot in use"
  dp_log_count = LOG_SIZE;

cover "alert while a handed-out line waits for its launch"
  dram_alert & dp_handed_out_count > 0 & dp_handed_out[0].mark;

cover "restart with a handed-out line still waiting"
  dp_state = SeqWalk & dp_handed_out_count > 0 & !dp_handed_out[0].mark;

cover "DRAM read during a walk after a write to its address"
  dp_state = SeqWalk
  & exists s : subch_t do exists a : addr_t do
      dram_read_allowed(s, a) & dram_cell[s][a].kind = CellLine
    end end;

cover "older line replayed while a newer one to its address waits"
  dp_handed_out_count > 0
  & dp_handed_out[0].line + 1 < LINES
  & address(dp_handed_out[0].line + 1) = address(dp_handed_out[0].line)
  & ctl_issued[dp_handed_out[0].subch] > dp_handed_out[0].line + 1;
