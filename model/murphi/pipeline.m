-- Port to tracker pipeline, cycle by cycle

-- Smallest size at which requests collide
const
  PORTS: 2;
  SLOTS: 2;
  EVENTS: 3;
  ASSEMBLERS: 2;
  FRAGMENTS: 2;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  event_t: 0..EVENTS-1;
  event_count_t: 0..EVENTS;
  assembler_t: 0..ASSEMBLERS-1;
  assembler_count_t: 0..ASSEMBLERS;
  fragment_count_t: 0..FRAGMENTS;

  -- EVENTS stands for no fragment judged this cycle
  arrival_t: 0..EVENTS;

  request_t: record
    valid: boolean;
    slot: slot_t;
    event: event_t;
    missing: boolean;
  end;

  in_port_t: record
    sent: fragment_count_t;
    previous: event_t;
    held_valid: boolean;
    held: event_t;
    last_valid: boolean;
    last: event_t;
    expected_valid: boolean;
    expected: event_count_t;
    request: request_t;
  end;

  -- The event number is not stored by the design. It lets every read be
  -- checked against the write that put the descriptor there.
  entry_t: record
    event: event_t;
    missing: boolean;
  end;

var
  port: array [port_t] of in_port_t;

  -- descriptor store
  accepted: array [port_t] of request_t;
  memory: array [slot_t] of array [port_t] of entry_t;
  second_first: boolean;

  -- completion tracker
  head_valid: boolean;
  head_event: event_count_t;
  head_slot: slot_t;
  tail_event: event_count_t;
  tail_slot: slot_t;
  arrived: array [slot_t] of array [port_t] of boolean;
  absent: array [port_t] of boolean;
  timed_out: boolean;
  head_ready: boolean;

  -- out_scheduler: a dispatch and a retire may overlap, one read a cycle
  dispatch_read: boolean;
  dispatch_hand: boolean;
  chosen: assembler_t;
  by_timeout: boolean;
  captured: array [port_t] of boolean;
  dispatch_data: array [port_t] of entry_t;
  retire_read: boolean;
  retire_send: boolean;
  retire_data: array [port_t] of entry_t;

  -- assemblers
  busy: array [assembler_t] of boolean;
  held_slot: array [assembler_t] of slot_t;

  -- checks only
  acknowledged: array [port_t] of array [event_t] of boolean;
  read_valid: boolean;
  read_event: event_t;
  ready_event: event_t;
  sent_present: array [slot_t] of array [port_t] of boolean;

function slot_of(e: event_t): slot_t;
begin
  return (tail_slot + (e - tail_event)) % SLOTS;
end;

function any_arrived(s: slot_t): boolean;
begin
  return exists k: port_t do arrived[s][k] end;
end;

function head_complete(): boolean;
begin
  return forall k: port_t do arrived[head_slot][k] | absent[k] end;
end;

function first_available(): assembler_count_t;
begin
  for j: assembler_t do
    if !busy[j] then
      return j;
    end;
  end;
  return ASSEMBLERS;
end;

function holds(s: slot_t): boolean;
begin
  return exists j: assembler_t do busy[j] & held_slot[j] = s end;
end;

function arrival_allowed(k: port_t; a: arrival_t): boolean;
begin
  if a = EVENTS then
    return true;
  end;
  if port[k].sent = FRAGMENTS then
    return false;
  end;
  return port[k].sent = 0 | a >= port[k].previous;
end;

startstate
begin
  undefine port;
  for k: port_t do
    port[k].sent := 0;
    port[k].held_valid := false;
    port[k].last_valid := false;
    port[k].expected_valid := false;
    port[k].request.valid := false;
    absent[k] := false;
    for e: event_t do
      acknowledged[k][e] := false;
    end;
  end;
  undefine accepted;
  for k: port_t do
    accepted[k].valid := false;
  end;
  undefine memory;
  second_first := false;

  head_valid := false;
  undefine head_event;
  undefine head_slot;
  undefine tail_event;
  undefine tail_slot;
  for s: slot_t do
    for k: port_t do
      arrived[s][k] := false;
    end;
  end;
  timed_out := false;
  head_ready := false;

  dispatch_read := false;
  dispatch_hand := false;
  undefine chosen;
  undefine by_timeout;
  undefine captured;
  undefine dispatch_data;
  retire_read := false;
  retire_send := false;
  undefine retire_data;
  for j: assembler_t do
    busy[j] := false;
  end;
  undefine held_slot;

  read_valid := false;
  undefine read_event;
  undefine ready_event;
  undefine sent_present;
end;

-- One clk_core cycle. The parameters are what the lanes, the head timeout
-- counter and the assemblers do in it, and which of the two allowed forms
-- head_ready takes: formed from this cycle's registers and cleared when the
-- head advances, or formed from the registers' next values.
ruleset arrival0: arrival_t; arrival1: arrival_t; timeout: boolean; done0: boolean; done1: boolean;
        bypass: boolean do
  rule "clock"
    arrival_allowed(0, arrival0) & arrival_allowed(1, arrival1)
    & (!timeout | (head_valid & !timed_out & head_event < EVENTS & any_arrived(head_slot)))
    & (!done0 | busy[0]) & (!done1 | busy[1])
  ==>
  var
    arrival: array [port_t] of arrival_t;
    done: array [assembler_t] of boolean;
    freeze: boolean;
    start_dispatch: boolean;
    start_retire: boolean;
    take: array [port_t] of boolean;
    late: array [port_t] of boolean;
    init_valid: boolean;
    init_event: event_t;
    owed: event_count_t;
    next_accepted: array [port_t] of request_t;
    next_request: array [port_t] of request_t;
    next_arrived: array [slot_t] of array [port_t] of boolean;
    next_absent: array [port_t] of boolean;
    next_head_ready: boolean;
    ready_for: event_count_t;
    advance_head: boolean;
    advance_tail: boolean;
  begin
    arrival[0] := arrival0;
    arrival[1] := arrival1;
    done[0] := done0;
    done[1] := done1;

    -- tracker output register input, from this cycle's registers
    next_head_ready := false;
    undefine ready_for;
    if head_valid & head_event < EVENTS then
      next_head_ready := (head_complete() | timed_out) & any_arrived(head_slot)
                         & head_event < tail_event + SLOTS;
      ready_for := head_event;
    end;

    -- scheduler decisions, from registers
    start_dispatch := head_ready & first_available() < ASSEMBLERS & !dispatch_read & !dispatch_hand;
    start_retire := !start_dispatch & head_valid & tail_event != head_event & !holds(tail_slot)
                    & !(dispatch_hand & head_slot = tail_slot) & !retire_read & !retire_send;
    freeze := start_dispatch | dispatch_read | dispatch_hand;

    -- store arbitration: one write a cycle, both ports when the slots match
    for k: port_t do
      take[k] := port[k].request.valid;
    end;
    if take[0] & take[1] & port[0].request.slot != port[1].request.slot then
      if second_first then
        take[0] := false;
      else
        take[1] := false;
      end;
      second_first := !second_first;
    end;

    -- landing recheck at acceptance
    for k: port_t do
      late[k] := false;
      undefine next_accepted[k];
      next_accepted[k].valid := false;
      if take[k] then
        alias r: port[k].request do
          late[k] := r.event < head_event | (r.event = head_event & freeze);
          if !late[k] then
            next_accepted[k] := r;
          end;
        end;
      end;
    end;

    -- tracker: head init from the lowest port asking
    init_valid := false;
    undefine init_event;
    if !head_valid then
      for k: port_t do
        if port[k].held_valid & !init_valid then
          init_valid := true;
          init_event := port[k].held;
        end;
      end;
    end;

    -- scheduler stages
    next_arrived := arrived;
    advance_head := false;
    advance_tail := false;
    next_absent := absent;
    assert !(dispatch_read & retire_read) "two descriptor reads in one cycle";

    if dispatch_hand then
      for k: port_t do
        if captured[k] then
          assert !isundefined(dispatch_data[k].event) & dispatch_data[k].event = head_event
            "descriptor read is not the head event's";
        end;
        assert (captured[k] & !dispatch_data[k].missing) = acknowledged[k][head_event]
          "event differs from the acknowledged descriptor writes";
        sent_present[head_slot][k] := captured[k] & !dispatch_data[k].missing;
        acknowledged[k][head_event] := false;
        if by_timeout & !captured[k] then
          next_absent[k] := true;
        end;
      end;
      busy[chosen] := true;
      held_slot[chosen] := head_slot;
      advance_head := true;
      undefine chosen;
      undefine by_timeout;
      undefine captured;
      undefine dispatch_data;
    end;
    dispatch_hand := dispatch_read;

    if dispatch_read then
      for k: port_t do
        captured[k] := arrived[head_slot][k];
        dispatch_data[k] := memory[head_slot][k];
      end;
      read_valid := true;
      read_event := head_event;
    end;
    dispatch_read := start_dispatch;

    if start_dispatch then
      assert ready_event = head_event "dispatch of a head that was not found ready";
      chosen := first_available();
      by_timeout := timed_out;
    end;

    if retire_send then
      for k: port_t do
        if arrived[tail_slot][k] then
          assert retire_data[k].event = tail_event "retire reads another event's descriptor";
        end;
        assert (arrived[tail_slot][k] & !retire_data[k].missing) = sent_present[tail_slot][k]
          "retire differs from what was sent";
        next_arrived[tail_slot][k] := false;
      end;
      undefine sent_present[tail_slot];
      undefine retire_data;
      advance_tail := true;
    end;
    retire_send := retire_read;

    if retire_read then
      for k: port_t do
        retire_data[k] := memory[tail_slot][k];
      end;
    end;
    retire_read := start_retire;

    -- accepted last cycle: lands in the memory and the arrived bit now
    for k: port_t do
      if accepted[k].valid then
        alias a: accepted[k] do
          if read_valid then
            assert a.event > read_event "descriptor lands after its event was read";
          end;
          assert a.event >= tail_event & a.event < tail_event + SLOTS "descriptor lands outside the window";
          assert a.slot = slot_of(a.event) "descriptor lands in another event's slot";
          assert !arrived[a.slot][k] "second descriptor for one slot and source";
          assert !(advance_tail & a.slot = tail_slot) "descriptor lands in the slot being retired";
          next_arrived[a.slot][k] := true;
          memory[a.slot][k].event := a.event;
          memory[a.slot][k].missing := a.missing;
        end;
      end;
    end;
    accepted := next_accepted;

    -- ports: acknowledgement, then the next request from this cycle's registers
    for k: port_t do
      alias pt: port[k] do
        next_request[k] := pt.request;
        if take[k] then
          next_request[k].valid := false;
          if pt.request.missing then
            pt.expected_valid := true;
            pt.expected := pt.request.event + 1;
          else
            pt.last_valid := true;
            pt.last := pt.request.event;
            pt.expected_valid := true;
            pt.expected := pt.request.event + 1;
            pt.held_valid := false;
            undefine pt.held;
            if !late[k] then
              acknowledged[k][pt.request.event] := true;
            end;
          end;
        end;

        if !next_request[k].valid & pt.held_valid & head_valid then
          if pt.last_valid & pt.held <= pt.last then
            pt.held_valid := false;
            undefine pt.held;
          elsif pt.held < head_event then
            pt.held_valid := false;
            undefine pt.held;
          else
            if pt.expected_valid & pt.expected > head_event then
              owed := pt.expected;
            else
              owed := head_event;
            end;
            if owed < tail_event + SLOTS then
              next_request[k].valid := true;
              next_request[k].slot := slot_of(owed);
              next_request[k].event := owed;
              next_request[k].missing := owed < pt.held;
            end;
          end;
        end;
        if !next_request[k].valid then
          undefine next_request[k];
          next_request[k].valid := false;
        end;

        -- fragment judged this cycle
        if arrival[k] != EVENTS then
          next_absent[k] := false;
          if !pt.held_valid then
            pt.held_valid := true;
            pt.held := arrival[k];
          end;
          pt.sent := pt.sent + 1;
          if pt.sent < FRAGMENTS then
            pt.previous := arrival[k];
          else
            undefine pt.previous;
          end;
        end;
        pt.request := next_request[k];
      end;
    end;

    -- head timeout runs while the head has something
    if timeout then
      timed_out := true;
    end;

    -- tracker registers
    if advance_head then
      next_head_ready := false;
      head_event := head_event + 1;
      head_slot := (head_slot + 1) % SLOTS;
      timed_out := false;
    end;
    if advance_tail then
      tail_event := tail_event + 1;
      tail_slot := (tail_slot + 1) % SLOTS;
    end;
    arrived := next_arrived;
    absent := next_absent;
    if init_valid then
      head_valid := true;
      head_event := init_event;
      head_slot := 0;
      tail_event := init_event;
      tail_slot := 0;
    end;

    -- head_ready formed from the next values instead
    if bypass then
      next_head_ready := false;
      undefine ready_for;
      if head_valid & head_event < EVENTS then
        next_head_ready := (head_complete() | timed_out) & any_arrived(head_slot)
                           & head_event < tail_event + SLOTS;
        ready_for := head_event;
      end;
    end;
    if next_head_ready then
      ready_event := ready_for;
    end;

    -- assemblers finish in any order
    for j: assembler_t do
      if done[j] then
        busy[j] := false;
        undefine held_slot[j];
      end;
    end;

    head_ready := next_head_ready;
  end;
end;

-- Lane goes quiet
ruleset k: port_t do
  rule "lane stops"
    port[k].sent > 0 & port[k].sent < FRAGMENTS
  ==>
  begin
    port[k].sent := FRAGMENTS;
    undefine port[k].previous;
  end;
end;

function quiescent(): boolean;
begin
  if exists k: port_t do
       port[k].sent < FRAGMENTS | port[k].held_valid | port[k].request.valid | accepted[k].valid
     end then
    return false;
  end;
  if dispatch_read | dispatch_hand | retire_read | retire_send | exists j: assembler_t do busy[j] end then
    return false;
  end;
  if head_valid & tail_event != head_event then
    return false;
  end;
  return forall s: slot_t do !any_arrived(s) end;
end;

invariant "head inside the window"
  head_valid -> (tail_event <= head_event & head_event <= tail_event + SLOTS);

liveness "every event leaves"
  quiescent();
