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
  marks_t: 0..SLOTS-1;

  -- EVENTS stands for no fragment judged this cycle
  arrival_t: 0..EVENTS;

  -- A judged lane entry. The end entry of a fragment of event e is e, an empty
  -- header of event e is EVENTS + e, and 2 * EVENTS stands for none.
  lane_entry_t: 0..2*EVENTS;

  judge_t: enum { JUDGE_IDLE, JUDGE_CHECK, JUDGE_RUN, JUDGE_SETTLE_LOW, JUDGE_SETTLE_HIGH, JUDGE_ISSUE, JUDGE_ACK };

  request_t: record
    valid: boolean;
    slot: slot_t;
    event: event_t;
    missing: boolean;
  end;

  -- One stage of the event-number compares. The model compares whole numbers,
  -- so a stage holds results, which the RTL forms from halves in two cycles.
  -- The events that a stage describes are kept for the checks only.
  compares_t: record
    event_late: boolean;
    event_duplicate: boolean;
    window_beyond: boolean;
    window_slot: slot_t;
    mark_from_expected: boolean;
    event: event_count_t;
    offset_event: event_count_t;
  end;

  -- Registers of in_port that take part in the judgement. Registers the RTL
  -- leaves stale are undefined here, so that any use of them is an error.
  in_port_t: record
    sent: fragment_count_t;
    previous: event_t;
    good_fragment: boolean;

    queued_valid: boolean;
    queued_event: event_t;

    judge_state: judge_t;
    judged_event: event_t;
    judged_waiting: boolean;
    uses_write_event: boolean;
    write_event: event_count_t;
    expected_valid: boolean;
    expected_event: event_count_t;
    head_init_req: boolean;

    window_valid: boolean;
    head_valid_halves: boolean;
    head_seen: boolean;
    window_head: event_count_t;
    window_head_previous: event_count_t;
    window_tail: event_count_t;
    window_tail_slot: slot_t;

    compare_event: event_t;
    compare_arriving: boolean;
    compare_queued: boolean;
    compare_settled: boolean;
    halves: compares_t;
    results: compares_t;

    desc_req: boolean;
    desc_final: boolean;
    desc_slot: slot_t;
    marks_left: marks_t;

    write_moved: boolean;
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
  desc_ack: array [port_t] of boolean;
  desc_late: array [port_t] of boolean;
  accepted: array [port_t] of request_t;
  memory: array [slot_t] of array [port_t] of entry_t;
  prefer_high: boolean;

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
  head_by_timeout: boolean;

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
  offered: array [assembler_t] of boolean;
  held_slot: array [assembler_t] of slot_t;

  -- checks only
  written: array [port_t] of array [event_t] of boolean;
  read_valid: boolean;
  read_event: event_t;
  ready_event: event_t;
  sent_present: array [slot_t] of array [port_t] of boolean;
  head_moved: boolean;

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
    if offered[j] & !busy[j] then
      return j;
    end;
  end;
  return ASSEMBLERS;
end;

function holds(s: slot_t): boolean;
begin
  return exists j: assembler_t do busy[j] & held_slot[j] = s end;
end;

-- An end entry never follows another judged entry directly, because its
-- fragment's header and data come in between
function entry_allowed(k: port_t; entry: lane_entry_t): boolean;
begin
  if entry = 2 * EVENTS then
    return true;
  end;
  if port[k].sent = FRAGMENTS | (entry < EVENTS & port[k].good_fragment) then
    return false;
  end;
  return port[k].sent = 0 | entry % EVENTS >= port[k].previous;
end;

function request_event(k: port_t): event_count_t;
begin
  if port[k].uses_write_event then
    return port[k].write_event;
  end;
  return port[k].judged_event;
end;

-- The model starts a cycle after a core reset ends. A port takes no lane entry
-- before it has its first page, so its compared event has followed the idle
-- entry register by then.
startstate
begin
  undefine port;
  for k: port_t do
    port[k].sent := 0;
    port[k].good_fragment := false;
    port[k].queued_valid := false;
    port[k].judge_state := JUDGE_IDLE;
    port[k].judged_waiting := false;
    port[k].uses_write_event := false;
    port[k].expected_valid := false;
    port[k].head_init_req := false;
    port[k].window_valid := false;
    port[k].head_valid_halves := false;
    port[k].head_seen := false;
    port[k].compare_arriving := true;
    port[k].compare_queued := false;
    port[k].compare_settled := false;
    port[k].desc_req := false;
    port[k].write_moved := false;
    desc_ack[k] := false;
    desc_late[k] := false;
    absent[k] := false;
    for e: event_t do
      written[k][e] := false;
    end;
  end;
  undefine accepted;
  for k: port_t do
    accepted[k].valid := false;
  end;
  undefine memory;
  prefer_high := false;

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
  head_by_timeout := false;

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
    offered[j] := true;
  end;
  undefine held_slot;

  read_valid := false;
  undefine read_event;
  undefine ready_event;
  undefine sent_present;
  head_moved := false;
end;

-- Form head_ready and the timeout flag from the registers' next values
procedure form_head_ready();
var
  complete: boolean;
begin
  head_ready := false;
  head_by_timeout := false;
  if head_valid & head_event < EVENTS then
    complete := head_complete();
    head_ready := (complete | timed_out) & any_arrived(head_slot) & head_event < tail_event + SLOTS;
    head_by_timeout := head_ready & !complete;
  end;
  if head_ready then
    ready_event := head_event;
  else
    undefine ready_event;
  end;
end;

-- One clk_core cycle. The parameters are what the lanes do in it.
ruleset entry0: lane_entry_t; entry1: lane_entry_t do
  rule "clock"
    entry_allowed(0, entry0) & entry_allowed(1, entry1)
  ==>
  var
    entry: array [port_t] of lane_entry_t;
    arrival: array [port_t] of arrival_t;
    header: array [port_t] of boolean;
    was_busy: array [assembler_t] of boolean;
    freeze: boolean;
    start_dispatch: boolean;
    start_retire: boolean;
    requesting: array [port_t] of boolean;
    late: array [port_t] of boolean;
    want: array [port_t] of boolean;
    take: array [port_t] of boolean;
    same_slot: boolean;
    next_ack: array [port_t] of boolean;
    next_late: array [port_t] of boolean;
    next_accepted: array [port_t] of request_t;
    next_port: array [port_t] of in_port_t;
    next_arrived: array [slot_t] of array [port_t] of boolean;
    next_absent: array [port_t] of boolean;
    advance_head: boolean;
    advance_tail: boolean;
    init_valid: boolean;
    init_event: event_t;
    judged: boolean;
    checking: boolean;
    passing: boolean;
    check_init: boolean;
    check_duplicate: boolean;
    check_late: boolean;
    check_marks: boolean;
    check_run: boolean;
    check_slow: boolean;
    check_wait: boolean;
    check_issue: boolean;
    check_hold: boolean;
    issue: boolean;
    run_start: boolean;
    run_step: boolean;
    acknowledged: boolean;
    tracking: boolean;
    final_open: boolean;
    transfer: boolean;
    load: boolean;
    queued_drop: boolean;
    mark_count: event_count_t;
    header_compared: boolean;
    compare_now: event_count_t;
    compared: event_count_t;
    offset: event_count_t;
  begin
    entry[0] := entry0;
    entry[1] := entry1;
    for k: port_t do
      header[k] := entry[k] >= EVENTS & entry[k] < 2 * EVENTS;
      if entry[k] = 2 * EVENTS then
        arrival[k] := EVENTS;
      else
        arrival[k] := entry[k] % EVENTS;
      end;
    end;
    was_busy := busy;

    -- scheduler decisions, from registers
    start_dispatch := head_ready & first_available() < ASSEMBLERS & !dispatch_read & !dispatch_hand;
    start_retire := !start_dispatch & head_valid & tail_event != head_event & !holds(tail_slot)
                    & !(dispatch_hand & head_slot = tail_slot) & !retire_read & !retire_send;
    freeze := start_dispatch | dispatch_read | dispatch_hand;

    -- Recheck each request against the head
    -- The answer is registered, so the store ignores a request in the cycle of its answer.
    for k: port_t do
      requesting[k] := port[k].desc_req & !desc_ack[k];
      late[k] := false;
      want[k] := false;
      if requesting[k] then
        assert head_valid "descriptor request before the head is set";
        late[k] := request_event(k) < head_event | (request_event(k) = head_event & freeze);
        want[k] := !late[k];
      end;
    end;

    -- Arbitrate the two ports of the memory
    same_slot := want[0] & want[1] & port[0].desc_slot = port[1].desc_slot;
    take[0] := want[0] & (!want[1] | same_slot | !prefer_high);
    take[1] := want[1] & (!want[0] | same_slot | prefer_high);
    if want[0] & want[1] & !same_slot then
      prefer_high := !prefer_high;
    end;

    -- Register the answer and the write
    for k: port_t do
      next_ack[k] := (requesting[k] & late[k]) | take[k];
      next_late[k] := requesting[k] & late[k];
      undefine next_accepted[k];
      next_accepted[k].valid := false;
      if take[k] then
        next_accepted[k].valid := true;
        next_accepted[k].slot := port[k].desc_slot;
        next_accepted[k].event := request_event(k);
        next_accepted[k].missing := !port[k].desc_final;
      end;
    end;

    -- scheduler stages
    next_arrived := arrived;
    advance_head := false;
    advance_tail := false;
    next_absent := absent;
    assert !(dispatch_read & retire_read) "two descriptor reads in one cycle";

    if dispatch_hand then
      assert !head_moved "head stepped in the cycle after it moved";
      for k: port_t do
        if captured[k] then
          assert !isundefined(dispatch_data[k].event) & dispatch_data[k].event = head_event
            "descriptor read is not the head event's";
        end;
        assert (captured[k] & !dispatch_data[k].missing) = written[k][head_event]
          "event differs from the acknowledged descriptor writes";
        sent_present[head_slot][k] := captured[k] & !dispatch_data[k].missing;
        written[k][head_event] := false;
        if by_timeout & !captured[k] then
          next_absent[k] := true;
        end;
      end;
      busy[chosen] := true;
      held_slot[chosen] := head_slot;
      advance_head := true;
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
      by_timeout := head_by_timeout;
      read_valid := true;
      read_event := head_event;
    end;
    dispatch_read := start_dispatch;

    if start_dispatch then
      assert ready_event = head_event "dispatch of a head that was not found ready";
      chosen := first_available();
    elsif !dispatch_read & !dispatch_hand then
      undefine chosen;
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

    -- Land last cycle's writes in the memory and the arrived bits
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

    -- Step each port from its registers and the registered answer
    next_port := port;
    for k: port_t do
      alias p: port[k]; n: next_port[k] do
        assert !desc_ack[k] | p.desc_req "descriptor acknowledged without request";

        -- judged entry
        judged := arrival[k] != EVENTS;
        load := judged & !p.judged_waiting & !p.queued_valid;
        queued_drop := p.queued_valid & p.judged_waiting;

        -- The compared event followed the entry register in the last cycle, which then held the data of the
        -- fragment that ends now. The model learns that event only from the end entry.
        if judged & !header[k] & p.compare_arriving then
          compare_now := arrival[k];
        elsif isundefined(p.compare_event) then
          undefine compare_now;
        else
          compare_now := p.compare_event;
        end;

        -- check step
        checking := p.judge_state = JUDGE_CHECK;
        check_init := false;
        check_duplicate := false;
        check_late := false;
        check_marks := false;
        check_run := false;
        check_slow := false;
        check_wait := false;
        check_issue := false;
        if checking then
          assert !isundefined(compare_now) & compare_now = p.judged_event
            "compared event differs from the checked one";
          if !p.head_seen then
            check_init := true;
          else
            assert !isundefined(p.results.event) & p.results.event = p.judged_event
                   & !isundefined(p.results.offset_event) & p.results.offset_event = p.judged_event
              "check step read compares of another event";
            assert p.results.event_duplicate = (p.expected_valid & p.judged_event < p.expected_event)
              "check step read a duplicate compare of an old expected event";
            if p.results.event_duplicate then
              check_duplicate := true;
            elsif p.results.event_late then
              check_late := true;
            else
              check_marks := p.write_event != p.judged_event;
              check_run := check_marks & !p.results.window_beyond;
              check_slow := check_marks & p.results.window_beyond;
              check_wait := !check_marks & p.results.window_beyond;
              check_issue := !check_marks & !p.results.window_beyond;
            end;
          end;
        elsif p.queued_valid then
          assert !isundefined(compare_now) & compare_now = p.queued_event
            "compared event differs from the queued one";
        end;
        check_hold := checking & !(check_duplicate | check_late | check_run | check_slow | check_issue);
        passing := checking & (check_run | check_slow | check_issue);
        if check_marks & p.expected_valid then
          assert !(p.write_event < p.expected_event) "missing marks start before the expected event";
        end;

        -- descriptor handshake
        if p.judge_state = JUDGE_ISSUE then
          assert !isundefined(p.results.offset_event) & p.results.offset_event = p.write_event
            "issue step read compares of another write event";
        end;
        issue := (checking & check_issue) | (p.judge_state = JUDGE_ISSUE & !p.results.window_beyond);
        run_start := checking & check_run;
        acknowledged := (p.judge_state = JUDGE_ACK | p.judge_state = JUDGE_RUN) & desc_ack[k];
        run_step := p.judge_state = JUDGE_RUN & desc_ack[k] & !p.desc_final;

        -- Hand the queued fragment over once its compares are formed, when idle or on the final acknowledge
        tracking := !checking & !p.uses_write_event;
        final_open := (p.judge_state = JUDGE_ACK | p.judge_state = JUDGE_RUN) & p.desc_final
                      & !p.uses_write_event;
        transfer := p.queued_valid & p.compare_settled & tracking
                    & (p.judge_state = JUDGE_IDLE | (final_open & desc_ack[k]));
        if transfer then
          assert !isundefined(p.halves.event) & p.halves.event = p.queued_event
                 & !isundefined(p.halves.offset_event) & p.halves.offset_event = p.queued_event
            "fragment handed over before its compares describe it";
        end;

        -- judgement state
        if p.judge_state = JUDGE_IDLE then
          if transfer then
            n.judge_state := JUDGE_CHECK;
          end;
        elsif checking then
          if check_duplicate | check_late then
            n.judge_state := JUDGE_IDLE;
          elsif check_run then
            n.judge_state := JUDGE_RUN;
          elsif check_slow then
            n.judge_state := JUDGE_SETTLE_LOW;
          elsif check_issue then
            n.judge_state := JUDGE_ACK;
          end;
        elsif p.judge_state = JUDGE_RUN then
          if transfer then
            n.judge_state := JUDGE_CHECK;
          elsif desc_ack[k] & p.desc_final then
            n.judge_state := JUDGE_IDLE;
          end;
        elsif p.judge_state = JUDGE_SETTLE_LOW then
          n.judge_state := JUDGE_SETTLE_HIGH;
        elsif p.judge_state = JUDGE_SETTLE_HIGH then
          n.judge_state := JUDGE_ISSUE;
        elsif p.judge_state = JUDGE_ISSUE then
          if !p.results.window_beyond then
            n.judge_state := JUDGE_ACK;
          end;
        else
          if transfer then
            n.judge_state := JUDGE_CHECK;
          elsif desc_ack[k] & p.desc_final then
            n.judge_state := JUDGE_IDLE;
          elsif desc_ack[k] then
            n.judge_state := JUDGE_SETTLE_LOW;
          end;
        end;

        n.judged_waiting := (checking & check_wait) | (p.judge_state = JUDGE_ISSUE & p.results.window_beyond);
        n.head_init_req := checking & check_init;

        if run_start | (checking & check_slow) then
          n.uses_write_event := true;
        elsif (run_step & p.marks_left = 0) | (issue & p.write_event = p.judged_event) then
          n.uses_write_event := false;
        elsif n.judge_state = JUDGE_IDLE then
          n.uses_write_event := false;
        end;

        -- descriptor request
        if issue then
          n.desc_req := true;
          n.desc_final := p.write_event = p.judged_event;
          n.desc_slot := p.results.window_slot;
        elsif run_start then
          assert p.write_event < p.judged_event & p.judged_event - p.write_event < SLOTS
            "mark run outside the window";
          mark_count := p.judged_event - p.write_event;
          n.desc_req := true;
          n.desc_final := false;
          n.desc_slot := (p.results.window_slot + SLOTS - mark_count) % SLOTS;
          n.marks_left := mark_count - 1;
        elsif run_step then
          n.desc_final := p.marks_left = 0;
          n.desc_slot := (p.desc_slot + 1) % SLOTS;
          if p.marks_left = 0 then
            undefine n.marks_left;
          else
            n.marks_left := p.marks_left - 1;
          end;
        elsif desc_ack[k] then
          n.desc_req := false;
          undefine n.desc_final;
          undefine n.desc_slot;
          undefine n.marks_left;
        end;

        -- Move the expected event when the check passes, and record the fragment's own write for the dispatch check
        if passing then
          n.expected_valid := true;
          n.expected_event := p.judged_event + 1;
        end;
        if acknowledged & p.desc_final & !desc_late[k] then
          written[k][p.judged_event] := true;
        end;

        -- Follow the first write event, or step through the marks
        -- The head comes from the copy a cycle older, which the late compare saw. With window_head, as in the RTL
        -- at be09eaf, a fragment that the head passes as it is queued finds a write event above itself, and its
        -- mark count wraps (finding P2).
        if tracking | (checking & !check_marks) then
          if isundefined(p.results.mark_from_expected) then
            undefine n.write_event;
          elsif p.results.mark_from_expected then
            n.write_event := p.expected_event;
          elsif isundefined(p.window_head_previous) then
            undefine n.write_event;
          else
            n.write_event := p.window_head_previous;
          end;
        elsif acknowledged & p.uses_write_event then
          assert !p.write_moved "write event stepped in the cycle after it moved";
          n.write_event := p.write_event + 1;
        end;

        -- Queue the judged fragment, or drop it behind a full queue
        n.good_fragment := judged;
        if judged then
          n.sent := p.sent + 1;
          if n.sent < FRAGMENTS then
            n.previous := arrival[k];
          else
            undefine n.previous;
          end;
        end;

        if transfer then
          n.judged_event := p.queued_event;
        elsif n.judge_state = JUDGE_IDLE then
          undefine n.judged_event;
        end;

        if load then
          n.queued_valid := true;
          n.queued_event := arrival[k];
        else
          n.queued_valid := p.queued_valid & !transfer & !queued_drop;
          if !n.queued_valid then
            undefine n.queued_event;
          end;
        end;

        -- The first write event matters only from the cycle after a fragment is queued. It is dropped while
        -- the port is empty to keep the state count down.
        if n.judge_state = JUDGE_IDLE & !n.queued_valid then
          undefine n.write_event;
        end;
        if isundefined(p.write_event) | isundefined(n.write_event) then
          n.write_moved := isundefined(p.write_event) != isundefined(n.write_event);
        else
          n.write_moved := p.write_event != n.write_event;
        end;

        -- Hold the checked event while the check step waits, else follow the queued event or the entry register
        if !check_hold then
          if p.queued_valid then
            n.compare_event := p.queued_event;
          elsif judged then
            n.compare_event := arrival[k];
          else
            undefine n.compare_event;
          end;
        end;

        -- Note where the compared event came from, and whether the next compares describe the queued fragment
        n.compare_arriving := !check_hold & !p.queued_valid;
        n.compare_queued := !check_hold & p.queued_valid;
        n.compare_settled := ((load | p.queued_valid) & p.compare_arriving) | (load & header[k] & !check_hold)
                             | (p.queued_valid & p.compare_queued);

        -- window copies, a cycle late, and the head seen once its compares are formed
        n.window_valid := head_valid;
        n.head_valid_halves := p.window_valid;
        n.head_seen := p.head_valid_halves;
        if isundefined(p.window_head) then
          undefine n.window_head_previous;
        else
          n.window_head_previous := p.window_head;
        end;
        if head_valid then
          n.window_head := head_event;
          n.window_tail := tail_event;
          n.window_tail_slot := tail_slot;
        else
          undefine n.window_head;
          undefine n.window_tail;
          undefine n.window_tail_slot;
        end;

        -- First compare cycle, from registers. An empty header queued while the check step does not wait is
        -- compared from the entry register.
        header_compared := load & header[k] & !check_hold;
        if header_compared then
          compared := arrival[k];
        elsif isundefined(compare_now) then
          undefine compared;
        else
          compared := compare_now;
        end;
        if !p.uses_write_event then
          if isundefined(compared) then
            undefine offset;
          else
            offset := compared;
          end;
        elsif isundefined(p.write_event) then
          undefine offset;
        else
          offset := p.write_event;
        end;

        undefine n.halves;
        if !isundefined(compared) then
          n.halves.event := compared;
          if !isundefined(p.window_head) then
            n.halves.event_late := compared < p.window_head;
          end;
        end;

        if !p.expected_valid then
          n.halves.event_duplicate := false;
        elsif !isundefined(compared) then
          n.halves.event_duplicate := compared < p.expected_event;
        end;

        if !isundefined(offset) then
          n.halves.offset_event := offset;
          if !isundefined(p.window_tail) then
            n.halves.window_beyond := offset >= p.window_tail + SLOTS;
            n.halves.window_slot := (p.window_tail_slot + offset + SLOTS * EVENTS - p.window_tail) % SLOTS;
          end;
        end;

        -- In the second cycle after a pass the expected event's compare is still of the old one, so the
        -- following event is compared instead.
        if passing then
          if !isundefined(p.window_head) then
            n.halves.mark_from_expected := !(p.judged_event + 1 < p.window_head);
          end;
        elsif !p.expected_valid then
          n.halves.mark_from_expected := false;
        elsif !isundefined(p.window_head) then
          n.halves.mark_from_expected := !(p.expected_event < p.window_head);
        end;

        -- second compare cycle
        n.results := p.halves;
      end;
    end;

    -- Take the head from the lowest port asking
    init_valid := false;
    undefine init_event;
    if !head_valid then
      for k: port_t do
        if port[k].head_init_req & !init_valid then
          init_valid := true;
          init_event := port[k].judged_event;
        end;
      end;
    end;

    -- tracker registers
    if advance_head then
      head_event := head_event + 1;
      head_slot := (head_slot + 1) % SLOTS;
      timed_out := false;
    end;
    if advance_tail then
      tail_event := tail_event + 1;
      tail_slot := (tail_slot + 1) % SLOTS;
    end;
    arrived := next_arrived;
    for k: port_t do
      if port[k].good_fragment then
        next_absent[k] := false;
      end;
    end;
    absent := next_absent;
    if init_valid then
      head_valid := true;
      head_event := init_event;
      head_slot := 0;
      tail_event := init_event;
      tail_slot := 0;
    end;
    head_moved := advance_head | init_valid;

    form_head_ready();

    -- assemblers offer themselves from a register
    for j: assembler_t do
      offered[j] := !was_busy[j] & !busy[j];
    end;

    port := next_port;
    desc_ack := next_ack;
    desc_late := next_late;
    accepted := next_accepted;
  end;
end;

-- The head times out in any cycle in which it has an arrival, and not in the
-- cycle it advances. Between two clocks this is the same as timing out in the
-- clock before, except that the arrival may be the one that just landed.
rule "head times out"
  head_valid & !timed_out & !head_moved & head_event < EVENTS & any_arrived(head_slot)
==>
begin
  timed_out := true;
  form_head_ready();
end;

-- An assembler finishes in any order, at the earliest at the end of the cycle
-- after the one that gave it its event. Between two clocks this is the same as
-- finishing in the clock before. The one given its event in the last clock
-- holds the slot behind the head.
ruleset j: assembler_t do
  rule "assembler done"
    busy[j] & !(head_moved & held_slot[j] = (head_slot + SLOTS - 1) % SLOTS)
  ==>
  begin
    busy[j] := false;
    undefine held_slot[j];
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
       port[k].sent < FRAGMENTS | port[k].queued_valid | port[k].judge_state != JUDGE_IDLE
       | port[k].desc_req | desc_ack[k] | accepted[k].valid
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
