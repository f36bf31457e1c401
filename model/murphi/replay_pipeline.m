const
  SUBCHANNELS : 2;
  SLOTS : 2;                 -- credits and hold-buffer slots per subchannel
  LINES : 4;                 -- lines written per subchannel
  LOG_SIZE : 4;              -- SUBCHANNELS * SLOTS
  POINTERS : 8;              -- log pointers carry a wrap bit
  WINDOW : 3;                -- ALERT_WINDOW in cycles
  LAUNCH_DELAY : 2;          -- REPLAY_LATENCY - 6, handshake to hold-buffer read
  RESTART_DELAY : 5;         -- timer load on an alert during a walk
  ALERTS : 3;
  RETRY_LIMIT : 2;
  IGNORE_COMMAND_RULE : false;   -- true lets the controller issue write commands during a request
  AGE_LIMIT : WINDOW + LAUNCH_DELAY + 3;    -- handshake to credit

type
  subch_t : 0..SUBCHANNELS-1;
  slot_t : 0..SLOTS-1;
  tag_t : 0..LINES-1;
  line_count_t : 0..LINES;
  credit_t : 0..SLOTS;
  pointer_t : 0..POINTERS-1;
  log_index_t : 0..LOG_SIZE-1;
  stage_t : 0..WINDOW-1;
  launch_stage_t : 0..LAUNCH_DELAY-1;
  age_t : 0..AGE_LIMIT;

  entry_t : record
    subch : subch_t;
    slot : slot_t;
    tag : tag_t;
  end;

  ctl_mode_t : enum { CtlNormal, CtlDraining, CtlWalking, CtlFatal };
  seq_state_t : enum { SeqIdle, SeqRequest, SeqAcked, SeqWalk, SeqRestart, SeqFatal };

  pending_line_t : record
    valid : boolean;
    tag : tag_t;
    slot : slot_t;
  end;

  held_t : record
    valid : boolean;
    tag : tag_t;
  end;

  unretired_t : record
    subch : subch_t;
    tag : tag_t;
    age : age_t;             -- undefined while no credit is due
  end;

  launch_t : record
    valid : boolean;
    subch : subch_t;
    slot : slot_t;
    mark : boolean;          -- the line enters its window after the launch
  end;

  expected_launch_t : record
    valid : boolean;
    subch : subch_t;
    tag : tag_t;
  end;

var
  -- CONTROLLER
  ctl_mode : ctl_mode_t;
  ctl_credits : array [subch_t] of credit_t;
  ctl_sent : array [subch_t] of line_count_t;
  ctl_request_seen : array [1..LAUNCH_DELAY+1] of boolean;   -- ctl_rp_req, index k is k cycles ago

  -- PARTITIONS
  part_beat1 : array [subch_t] of pending_line_t;    -- beat 1 in this cycle
  part_status : array [subch_t] of pending_line_t;   -- sts_line_* in this cycle
  part_next_slot : array [subch_t] of slot_t;
  part_hold : array [subch_t] of array [slot_t] of held_t;
  part_read_data : array [subch_t] of held_t;        -- hold-buffer rd_out

  -- WRITE QUEUE AND LOG
  queue_count : 0..2;
  queue : array [0..1] of entry_t;
  head : pointer_t;
  log : array [log_index_t] of entry_t;
  log_read_data : entry_t;                           -- log rd_out
  log_data_valid : boolean;

  -- LAUNCH DELAY LINE
  launch_stage : array [launch_stage_t] of launch_t; -- stage 0 reads the hold buffer
  launch_q : launch_t;                               -- rp_launch
  insert_q : array [subch_t] of boolean;             -- marked launch, into the window

  -- RETIREMENT
  delay : array [stage_t] of array [subch_t] of boolean;
  credit_q : array [subch_t] of boolean;
  tail : pointer_t;

  -- SEQUENCER
  state : seq_state_t;
  req_q : boolean;
  hold_q : boolean;
  ack_q : boolean;
  ready_q : boolean;
  shown_q : boolean;
  read_next : pointer_t;
  offer_valid : boolean;
  offer_last : boolean;
  offer : entry_t;
  restart_timer : 0..RESTART_DELAY;
  retry_count : 0..RETRY_LIMIT;

  -- CHECKER
  alerts_left : 0..ALERTS;
  unretired : array [0..LOG_SIZE-1] of unretired_t;
  unretired_count : 0..LOG_SIZE;
  walk_expect : 0..LOG_SIZE;
  launch_expect : array [0..LAUNCH_DELAY] of expected_launch_t;   -- index: cycles to the launch
  offer_wait : 0..2;             -- cycles to the next offer after a handshake
  since_alert : 0..8;            -- cycles since an alert during a walk, saturating
  request_pending : boolean;

-- POINTERS

function pointer_add(p : pointer_t; n : 0..2) : pointer_t;
begin
  return (p + n) % POINTERS;
end;

function pointer_index(p : pointer_t) : log_index_t;
begin
  return p % LOG_SIZE;
end;

function entries(h : pointer_t; t : pointer_t) : 0..POINTERS-1;
begin
  return (h + POINTERS - t) % POINTERS;
end;

-- CHECKER HELPERS

procedure retire_line(s : subch_t);
var position : 0..LOG_SIZE;
var found : boolean;
begin
  found := false;
  position := 0;
  for i : 0..LOG_SIZE-1 do
    if !found & i < unretired_count then
      if unretired[i].subch = s then
        found := true;
        position := i;
      endif;
    endif;
  endfor;
  assert found "credit with no unretired line";
  assert !isundefined(unretired[position].age) "credit while the line is frozen";
  assert unretired[position].age = AGE_LIMIT "credit at the wrong cycle";
  assert position < walk_expect | state = SeqIdle | state = SeqRequest | state = SeqAcked
       | state = SeqFatal | state = SeqRestart "credit for a line not yet replayed";
  for i : 0..LOG_SIZE-2 do
    if i >= position & i + 1 < unretired_count then
      unretired[i] := unretired[i + 1];
    endif;
  endfor;
  unretired_count := unretired_count - 1;
  undefine unretired[unretired_count];
  if position < walk_expect then
    walk_expect := walk_expect - 1;
  endif;
end;

function line_in_flight() : boolean;
begin
  for s : subch_t do
    if part_beat1[s].valid | part_status[s].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function delay_empty() : boolean;
begin
  for k : stage_t do
    for s : subch_t do
      if delay[k][s] then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function launch_waiting() : boolean;
begin
  for k : launch_stage_t do
    if launch_stage[k].valid then
      return true;
    endif;
  endfor;
  return launch_q.valid;
end;

function unmarked_waiting() : boolean;
begin
  for k : launch_stage_t do
    if launch_stage[k].valid then
      if !launch_stage[k].mark then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function launch_expected() : boolean;
begin
  for k : 0..LAUNCH_DELAY do
    if launch_expect[k].valid then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_launch(var line : launch_t);
begin
  line.valid := false;
  undefine line.subch;
  undefine line.slot;
  undefine line.mark;
end;

function finished() : boolean;
begin
  for s : subch_t do
    if ctl_sent[s] != LINES | credit_q[s] then
      return false;
    endif;
  endfor;
  return unretired_count = 0 & !line_in_flight() & queue_count = 0 & state = SeqIdle
       & ctl_mode = CtlNormal & !launch_waiting() & !insert_q[0] & !insert_q[1];
end;

function stopped() : boolean;
begin
  return state = SeqFatal & ctl_mode = CtlFatal & !launch_waiting() & !launch_expected();
end;

-- RESET

startstate "reset"
begin
  ctl_mode := CtlNormal;
  for k : 1..LAUNCH_DELAY+1 do
    ctl_request_seen[k] := false;
  endfor;
  for s : subch_t do
    ctl_credits[s] := SLOTS;
    ctl_sent[s] := 0;
    part_beat1[s].valid := false;
    undefine part_beat1[s].tag;
    undefine part_beat1[s].slot;
    part_status[s].valid := false;
    undefine part_status[s].tag;
    undefine part_status[s].slot;
    part_next_slot[s] := 0;
    for k : slot_t do
      part_hold[s][k].valid := false;
      undefine part_hold[s][k].tag;
    endfor;
    part_read_data[s].valid := false;
    undefine part_read_data[s].tag;
    credit_q[s] := false;
    insert_q[s] := false;
    for k : stage_t do
      delay[k][s] := false;
    endfor;
  endfor;
  for k : launch_stage_t do
    clear_launch(launch_stage[k]);
  endfor;
  clear_launch(launch_q);
  queue_count := 0;
  undefine queue;
  head := 0;
  undefine log;
  undefine log_read_data;
  log_data_valid := false;
  tail := 0;
  state := SeqIdle;
  req_q := false;
  hold_q := false;
  ack_q := false;
  ready_q := false;
  shown_q := false;
  undefine read_next;
  offer_valid := false;
  offer_last := false;
  undefine offer;
  undefine restart_timer;
  retry_count := 0;
  alerts_left := ALERTS;
  undefine unretired;
  unretired_count := 0;
  walk_expect := 0;
  for k : 0..LAUNCH_DELAY do
    launch_expect[k].valid := false;
    undefine launch_expect[k].subch;
    undefine launch_expect[k].tag;
  endfor;
  offer_wait := 0;
  since_alert := 8;
  request_pending := false;
end;

-- CONTROLLER RULE
-- A beat 0 in this cycle carries the line of a write command issued Q-6
-- cycles earlier, which is LAUNCH_DELAY. The request must have been low in
-- that cycle and the one before, so the command was neither during a
-- request nor in the cycle of its fall. The request must not have fallen
-- since then either, because the data of a command issued before a request
-- is sent before its acknowledge.

function command_allowed() : boolean;
begin
  if IGNORE_COMMAND_RULE then
    return ctl_mode != CtlFatal;
  endif;
  if ctl_mode != CtlNormal & ctl_mode != CtlDraining then
    return false;
  endif;
  if ctl_request_seen[LAUNCH_DELAY] | ctl_request_seen[LAUNCH_DELAY+1] then
    return false;
  endif;
  for k : 1..LAUNCH_DELAY do
    if k < LAUNCH_DELAY & ctl_request_seen[k+1] & !ctl_request_seen[k] then
      return false;
    endif;
  endfor;
  return true;
end;

-- ONE CLOCK CYCLE

ruleset alert : boolean; ready : boolean; ack : boolean; send0 : boolean; send1 : boolean do
rule "cycle"
  (!alert | alerts_left > 0)
  & (!ready | ctl_mode = CtlWalking & offer_valid & !(shown_q & ready_q))
  & (!ack | ctl_mode = CtlDraining & !part_beat1[0].valid & !part_beat1[1].valid)
  & (!send0 | command_allowed() & !ack & ctl_credits[0] > 0 & ctl_sent[0] < LINES & !part_beat1[0].valid)
  & (!send1 | command_allowed() & !ack & ctl_credits[1] > 0 & ctl_sent[1] < LINES & !part_beat1[1].valid)
==>
var send : array [subch_t] of boolean;
var line_valid : array [subch_t] of boolean;
var line_entry : array [subch_t] of entry_t;
var handshake : boolean;
var valid_out : boolean;
var queue_empty : boolean;
var log_empty : boolean;
var ack_now : boolean;
var start_ready : boolean;
var fatal_start : boolean;
var start : boolean;
var empty_end : boolean;
var start_read : boolean;
var step : boolean;
var step_read : boolean;
var walk_end : boolean;
var walk_read : boolean;
var req_out : boolean;
var rp_hold : boolean;
var rp_read : array [subch_t] of boolean;
var rp_launch : array [subch_t] of boolean;
var taken : boolean;
var queue_write : boolean;
var retire : array [subch_t] of boolean;
var retired : 0..2;
var insert : array [subch_t] of boolean;
var n : 0..4;
var new_queue : array [0..3] of entry_t;
var next_state : seq_state_t;
var next_req : boolean;
var next_hold : boolean;
var next_offer_valid : boolean;
var next_offer_last : boolean;
var next_offer : entry_t;
var next_read_next : pointer_t;
var next_log_valid : boolean;
var next_log_data : entry_t;
var next_timer : 0..RESTART_DELAY;
var next_retry : 0..RETRY_LIMIT;
var do_start : boolean;
begin
  send[0] := send0;
  send[1] := send1;

  -- COMBINATIONAL VIEW OF THIS CYCLE

  undefine line_entry;
  for s : subch_t do
    line_valid[s] := part_status[s].valid;
    if line_valid[s] then
      line_entry[s].subch := s;
      line_entry[s].slot := part_status[s].slot;
      line_entry[s].tag := part_status[s].tag;
    endif;
  endfor;
  handshake := shown_q & ready_q;
  valid_out := offer_valid & !handshake;
  queue_empty := queue_count = 0;
  log_empty := queue_empty & tail = head;
  ack_now := state = SeqRequest & ack_q;

  start_ready := queue_empty &
    (ack_now | state = SeqAcked | state = SeqRestart & !alert & restart_timer = 0);
  empty_end := start_ready & log_empty;
  fatal_start := start_ready & !log_empty & retry_count = RETRY_LIMIT;
  start := start_ready & !fatal_start;
  start_read := start & !log_empty;

  step := state = SeqWalk & log_data_valid & (!offer_valid | handshake) & !alert;
  step_read := false;
  if step then
    step_read := read_next != head;
  endif;
  walk_end := state = SeqWalk & handshake & offer_last;
  walk_read := start_read | step_read;

  req_out := req_q & !walk_end & !empty_end;
  rp_hold := hold_q | ack_now | launch_waiting();

  for s : subch_t do
    rp_read[s] := false;
    rp_launch[s] := false;
  endfor;
  if launch_stage[0].valid then
    rp_read[launch_stage[0].subch] := true;
  endif;
  if launch_q.valid then
    rp_launch[launch_q.subch] := true;
  endif;
  taken := valid_out & ready;

  queue_write := !queue_empty & state != SeqWalk;

  for s : subch_t do
    retire[s] := delay[0][s] & !alert;
  endfor;

  -- CHECKS ON THIS CYCLE

  assert !(walk_read & !queue_empty) "log port wanted by the walk and the write queue";

  for s : subch_t do
    assert !(rp_read[s] & (part_beat1[s].valid | part_status[s].valid)) "hold-buffer read during a write";
    if send[s] then
      assert !rp_hold "line refused while its command is at the DRAM";
    endif;
  endfor;

  if launch_expect[0].valid then
    assert rp_launch[launch_expect[0].subch] "handed-out line not launched five cycles before its burst";
    assert part_read_data[launch_expect[0].subch].valid
         & part_read_data[launch_expect[0].subch].tag = launch_expect[0].tag "line launched with the data of another slot";
  else
    for s : subch_t do
      assert !rp_launch[s] "launch without a handshake";
    endfor;
  endif;
  if launch_expected() then
    assert rp_hold "ready rose before the newest replayed line entered the write path";
  endif;

  if offer_wait = 1 then
    assert valid_out "next offer not valid two cycles after the handshake";
  endif;
  if offer_wait > 0 then
    offer_wait := offer_wait - 1;
  endif;
  if alert then
    offer_wait := 0;
  endif;
  if valid_out then
    assert since_alert >= 8 "offer earlier than eight cycles after an alert during a walk";
  endif;

  if walk_end | empty_end then
    assert walk_expect = unretired_count "walk ended before its newest entry";
  endif;

  for s : subch_t do
    if credit_q[s] then
      retire_line(s);
    endif;
  endfor;
  for i : 0..LOG_SIZE-1 do
    if i < unretired_count then
      if !isundefined(unretired[i].age) then
        assert unretired[i].age < AGE_LIMIT "credit missing at the end of the window";
      endif;
    endif;
  endfor;

  -- handshake of this cycle, seen by the controller
  for k : 0..LAUNCH_DELAY-1 do
    launch_expect[k] := launch_expect[k + 1];
  endfor;
  launch_expect[LAUNCH_DELAY].valid := false;
  undefine launch_expect[LAUNCH_DELAY].subch;
  undefine launch_expect[LAUNCH_DELAY].tag;
  if taken then
    assert walk_expect < unretired_count "offer beyond the newest entry";
    assert unretired[walk_expect].subch = offer.subch & unretired[walk_expect].tag = offer.tag
      "offer out of DRAM order";
    if !alert then
      unretired[walk_expect].age := 0;
    endif;
    walk_expect := walk_expect + 1;
    launch_expect[LAUNCH_DELAY].valid := true;
    launch_expect[LAUNCH_DELAY].subch := offer.subch;
    launch_expect[LAUNCH_DELAY].tag := offer.tag;
  endif;
  if taken & !offer_last & !alert then
    offer_wait := 2;
  endif;

  -- cycles since an alert during a walk
  if state = SeqWalk & alert & !walk_end then
    since_alert := 1;
  elsif state = SeqRestart & alert then
    since_alert := 1;
  elsif since_alert < 8 then
    since_alert := since_alert + 1;
  endif;

  -- ages
  for i : 0..LOG_SIZE-1 do
    if i < unretired_count then
      if !isundefined(unretired[i].age) then
        if alert then
          undefine unretired[i].age;
        else
          unretired[i].age := unretired[i].age + 1;
        endif;
      endif;
    endif;
  endfor;
  if alert then
    walk_expect := 0;
    alerts_left := alerts_left - 1;
  endif;

  -- PARTITIONS

  for s : subch_t do
    if rp_read[s] then
      part_read_data[s] := part_hold[s][launch_stage[0].slot];
    elsif rp_launch[s] then
      part_read_data[s].valid := false;
      undefine part_read_data[s].tag;
    endif;
  endfor;

  for s : subch_t do
    part_status[s] := part_beat1[s];
    if part_beat1[s].valid then
      assert !part_hold[s][part_beat1[s].slot].valid
        | (forall i : 0..LOG_SIZE-1 do
             i >= unretired_count | unretired[i].subch != s | unretired[i].tag != part_hold[s][part_beat1[s].slot].tag
           end)
        "slot reused while its line is unretired";
      part_hold[s][part_beat1[s].slot].valid := true;
      part_hold[s][part_beat1[s].slot].tag := part_beat1[s].tag;
      assert unretired_count < LOG_SIZE "more unretired lines than the log holds";
      unretired[unretired_count].subch := s;
      unretired[unretired_count].tag := part_beat1[s].tag;
      if request_pending | alert then
        undefine unretired[unretired_count].age;
      else
        unretired[unretired_count].age := AGE_LIMIT - WINDOW - 1;
      endif;
      unretired_count := unretired_count + 1;
    endif;
    if send[s] then
      part_beat1[s].valid := true;
      part_beat1[s].tag := ctl_sent[s];
      part_beat1[s].slot := part_next_slot[s];
      part_next_slot[s] := (part_next_slot[s] + 1) % SLOTS;
      ctl_sent[s] := ctl_sent[s] + 1;
      ctl_credits[s] := ctl_credits[s] - 1;
    else
      part_beat1[s].valid := false;
      undefine part_beat1[s].tag;
      undefine part_beat1[s].slot;
    endif;
  endfor;

  -- CONTROLLER

  for s : subch_t do
    if credit_q[s] then
      assert ctl_credits[s] < SLOTS "credit returned twice";
      ctl_credits[s] := ctl_credits[s] + 1;
    endif;
  endfor;
  switch ctl_mode
  case CtlNormal:
    if req_out then
      ctl_mode := CtlDraining;
    endif;
  case CtlDraining:
    assert req_out "request fell before the acknowledge";
    if ack then
      ctl_mode := CtlWalking;
    endif;
  case CtlWalking:
    if state = SeqFatal then
      ctl_mode := CtlFatal;
    elsif !req_out then
      ctl_mode := CtlNormal;
    endif;
  case CtlFatal:
  endswitch;

  -- WRITE QUEUE AND LOG

  n := 0;
  if queue_write then
    assert queue_count > 0;
    log[pointer_index(head)] := queue[0];
    head := pointer_add(head, 1);
    if queue_count = 2 then
      new_queue[0] := queue[1];
      n := 1;
    endif;
  else
    for i : 0..1 do
      if i < queue_count then
        new_queue[i] := queue[i];
      endif;
    endfor;
    n := queue_count;
  endif;
  for s : subch_t do
    if line_valid[s] then
      new_queue[n] := line_entry[s];
      n := n + 1;
    endif;
  endfor;
  assert n <= 2 "write queue overflow";
  queue_count := n;
  undefine queue;
  for i : 0..1 do
    if i < n then
      queue[i] := new_queue[i];
    endif;
  endfor;
  assert entries(head, tail) <= LOG_SIZE "log overflow";

  -- SEQUENCER

  next_state := state;
  next_req := req_q;
  next_hold := hold_q;
  next_offer_valid := offer_valid;
  next_offer_last := offer_last;
  next_offer := offer;
  if isundefined(read_next) then
    undefine next_read_next;
  else
    next_read_next := read_next;
  endif;
  next_log_valid := log_data_valid;
  next_log_data := log_read_data;
  if isundefined(restart_timer) then
    undefine next_timer;
  else
    next_timer := restart_timer;
  endif;
  next_retry := retry_count;
  do_start := false;

  switch state
  case SeqIdle:
    if alert then
      next_state := SeqRequest;
      next_req := true;
    endif;
  case SeqRequest:
    if ack_q then
      do_start := start_ready;
      if !start_ready then
        next_state := SeqAcked;
        next_hold := true;
      endif;
    endif;
  case SeqAcked:
    do_start := start_ready;
  case SeqWalk:
    if walk_end then
      next_offer_valid := false;
      next_offer_last := false;
      undefine next_offer;
      next_hold := false;
      if alert then
        next_state := SeqRequest;
        next_req := true;
      else
        next_state := SeqIdle;
        next_req := false;
      endif;
    elsif alert then
      next_state := SeqRestart;
      next_timer := RESTART_DELAY;
      next_offer_valid := false;
      next_offer_last := false;
      next_log_valid := false;
      undefine next_log_data;
      undefine next_read_next;
    elsif step then
      next_offer_valid := true;
      next_offer := log_read_data;
      next_offer_last := !step_read;
      if step_read then
        next_log_data := log[pointer_index(read_next)];
        next_read_next := pointer_add(read_next, 1);
      else
        next_log_valid := false;
        undefine next_log_data;
        undefine next_read_next;
      endif;
    endif;
  case SeqRestart:
    if alert then
      next_timer := RESTART_DELAY;
    elsif restart_timer > 0 then
      next_timer := restart_timer - 1;
    else
      do_start := start_ready;
    endif;
  case SeqFatal:
  endswitch;

  if do_start then
    undefine next_timer;
    if fatal_start then
      next_state := SeqFatal;
      next_req := false;
      next_hold := true;
    elsif empty_end then
      assert state != SeqRestart "restart with an empty log";
      next_state := SeqIdle;
      next_req := false;
      next_hold := false;
    else
      next_state := SeqWalk;
      next_hold := true;
      next_retry := retry_count + 1;
      next_log_valid := true;
      next_log_data := log[pointer_index(tail)];
      next_read_next := pointer_add(tail, 1);
    endif;
  endif;

  -- RETIREMENT

  for s : subch_t do
    insert[s] := false;
  endfor;
  if !alert then
    for s : subch_t do
      insert[s] := insert_q[s] | state = SeqIdle & line_valid[s];
    endfor;
  endif;

  retired := 0;
  for s : subch_t do
    if retire[s] then
      retired := retired + 1;
      next_retry := 0;
    endif;
    credit_q[s] := retire[s];
  endfor;
  tail := pointer_add(tail, retired);

  for k : stage_t do
    for s : subch_t do
      if alert then
        delay[k][s] := false;
      elsif k = WINDOW - 1 then
        delay[k][s] := insert[s];
      else
        delay[k][s] := delay[k + 1][s];
      endif;
    endfor;
  endfor;

  -- LAUNCH DELAY LINE
  -- An alert clears every mark, also that of a line taken in its cycle. The
  -- line is still read and launched.

  for s : subch_t do
    insert_q[s] := rp_launch[s] & launch_q.mark & !alert;
  endfor;
  if launch_stage[0].valid then
    launch_q := launch_stage[0];
    launch_q.mark := launch_stage[0].mark & !alert;
  else
    clear_launch(launch_q);
  endif;
  for k : launch_stage_t do
    if k + 1 < LAUNCH_DELAY then
      launch_stage[k] := launch_stage[k + 1];
      if launch_stage[k].valid then
        launch_stage[k].mark := launch_stage[k].mark & !alert;
      endif;
    endif;
  endfor;
  if taken then
    launch_stage[LAUNCH_DELAY-1].valid := true;
    launch_stage[LAUNCH_DELAY-1].subch := offer.subch;
    launch_stage[LAUNCH_DELAY-1].slot := offer.slot;
    launch_stage[LAUNCH_DELAY-1].mark := !alert;
  else
    clear_launch(launch_stage[LAUNCH_DELAY-1]);
  endif;

  -- REGISTERS

  state := next_state;
  req_q := next_req;
  hold_q := next_hold;
  offer_valid := next_offer_valid;
  offer_last := next_offer_last;
  if next_offer_valid then
    offer := next_offer;
  else
    undefine offer;
  endif;
  if isundefined(next_read_next) then
    undefine read_next;
  else
    read_next := next_read_next;
  endif;
  log_data_valid := next_log_valid;
  log_read_data := next_log_data;
  if isundefined(next_timer) then
    undefine restart_timer;
  else
    restart_timer := next_timer;
  endif;
  retry_count := next_retry;
  ack_q := ack;
  ready_q := ready;
  shown_q := valid_out;

  for k : 1..LAUNCH_DELAY do
    ctl_request_seen[LAUNCH_DELAY + 2 - k] := ctl_request_seen[LAUNCH_DELAY + 1 - k];
  endfor;
  ctl_request_seen[1] := req_out;

  if req_out | next_req then
    request_pending := true;
  else
    request_pending := false;
  endif;
end;
end;

rule "finished"
  finished() | stopped()
==>
begin
end;

-- DEADLOCK

liveness "the run can finish"
  finished() | stopped();

-- CASES

cover "log full" entries(head, tail) = LOG_SIZE;
cover "write queue holds two lines" queue_count = 2;
cover "alert during a walk with a line waiting for its read" state = SeqRestart & unmarked_waiting();
cover "walk ended with a line waiting for its launch" state = SeqIdle & launch_waiting();
cover "new request with a line waiting for its read" state = SeqRequest & unmarked_waiting();
cover "restart" state = SeqRestart & restart_timer = 0;
cover "fatal" stopped();
cover "empty walk" state = SeqRequest & ack_q & tail = head & queue_count = 0;
