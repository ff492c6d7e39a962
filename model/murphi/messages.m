-- Slot, page and dispatch protocol

-- Smallest size at which requests collide
const
  PORTS: 2;
  SLOTS: 2;
  EVENTS: 3;
  ASSEMBLERS: 2;
  PAGES: 3;
  PAGE_BEATS: 2;
  FRAGMENTS: 2;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  event_t: 0..EVENTS-1;
  event_count_t: 0..EVENTS;
  assembler_t: 0..ASSEMBLERS-1;
  page_t: scalarset(PAGES);
  list_t: 0..PAGES-1;
  beat_t: 0..PAGE_BEATS-1;
  beats_t: 0..PAGE_BEATS;
  extra_t: 0..2;
  sequence_t: 0..FRAGMENTS-1;
  fragment_count_t: 0..FRAGMENTS;

  -- The sequence number is not stored by the design. It names the lane's
  -- fragment so that every read can be checked against what was written.
  descriptor_t: record
    missing: boolean;
    truncated: boolean;
    page: page_t;
    beat: beat_t;
    beats: beats_t;
    sequence: sequence_t;
  end;

  tag_t: record
    port: port_t;
    sequence: sequence_t;
  end;

  fragment_t: record
    event: event_t;
    sequence: sequence_t;
    good: boolean;
    truncated: boolean;
    page: page_t;
    beat: beat_t;
    beats: beats_t;
    left: beats_t;
  end;

  port_state_t: enum { PORT_IDLE, PORT_RECEIVING };

  in_port_t: record
    state: port_state_t;
    sent: fragment_count_t;
    previous: event_t;
    receiving: fragment_t;
    held_valid: boolean;
    held: fragment_t;
    current: page_t;
    position: beat_t;
    has_next: boolean;
    next: page_t;
    expected_valid: boolean;
    expected: event_count_t;
    outstanding: event_count_t;
    request_valid: boolean;
    request_event: event_t;
    request: descriptor_t;
  end;

  assembler_state_t: record
    busy: boolean;
    slot: slot_t;
    present: array [port_t] of boolean;
    fragment: array [port_t] of descriptor_t;
  end;

var
  port: array [port_t] of in_port_t;

  -- page manager
  free: array [page_t] of boolean;
  free_list: array [list_t] of page_t;
  free_count: 0..PAGES;
  owner: array [page_t] of port_t;
  link: array [page_t] of page_t;
  oldest: array [port_t] of page_t;

  -- tracker and descriptor store
  head_valid: boolean;
  head: event_count_t;
  head_slot: slot_t;
  tail: event_count_t;
  tail_slot: slot_t;
  arrived: array [slot_t] of array [port_t] of boolean;
  descriptor: array [slot_t] of array [port_t] of descriptor_t;
  absent: array [port_t] of boolean;

  -- scheduler and assemblers
  assembler: array [assembler_t] of assembler_state_t;

  -- checks only
  tag: array [page_t] of array [beat_t] of tag_t;
  landed: array [port_t] of array [event_t] of boolean;
  landed_sequence: array [port_t] of array [event_t] of sequence_t;

-- Slot of an event inside the window
function slot_of(e: event_t): slot_t;
begin
  return (tail_slot + (e - tail)) % SLOTS;
end;

function head_complete(): boolean;
begin
  for k: port_t do
    if !arrived[head_slot][k] & !absent[k] then
      return false;
    end;
  end;
  return true;
end;

function head_any_arrived(): boolean;
begin
  for k: port_t do
    if arrived[head_slot][k] then
      return true;
    end;
  end;
  return false;
end;

function assembler_holds(s: slot_t): boolean;
begin
  for j: assembler_t do
    if assembler[j].busy then
      if assembler[j].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Take the head of the free list
procedure take(k: port_t; var p: page_t);
begin
  p := free_list[0];
  for i: list_t do
    if i + 1 < free_count then
      free_list[i] := free_list[i+1];
    end;
  end;
  free_count := free_count - 1;
  undefine free_list[free_count];
  assert free[p] "free list holds a page in use";
  free[p] := false;
  owner[p] := k;
end;

-- Link a granted page behind the current one
procedure grant(k: port_t);
var p: page_t;
begin
  take(k, p);
  alias pt: port[k] do
    link[pt.current] := p;
    pt.has_next := true;
    pt.next := p;
  end;
end;

-- Free the oldest page of a port's chain
procedure free_oldest(k: port_t);
var p: page_t;
begin
  p := oldest[k];
  assert !free[p] & owner[p] = k "release frees a page the port does not own";
  for b: beat_t do
    assert isundefined(tag[p][b].port) "page freed under a live fragment";
  end;
  assert !isundefined(link[p]) "release walks past the end of the port's chain";
  oldest[k] := link[p];
  free_list[free_count] := p;
  free_count := free_count + 1;
  free[p] := true;
  undefine owner[p];
  undefine link[p];
end;

-- Release walker: up to the target page, then extra pages
procedure release(k: port_t; target: page_t; extra: extra_t);
var left: extra_t;
begin
  while oldest[k] != target do
    free_oldest(k);
  end;
  left := extra;
  while left > 0 do
    free_oldest(k);
    left := left - 1;
  end;
end;

-- Between fragments with nothing outstanding, every page behind the write
-- position is released
function idle_release_due(k: port_t): boolean;
begin
  alias pt: port[k] do
    return pt.outstanding = 0 & !pt.held_valid & pt.state = PORT_IDLE & oldest[k] != pt.current;
  end;
end;

procedure settle();
begin
  while exists k: port_t do idle_release_due(k) end do
    for k: port_t do
      if idle_release_due(k) then
        release(k, port[k].current, 0);
      end;
    end;
  end;
end;

-- Forget the beats of a fragment that is no longer needed
procedure kill(k: port_t; q: sequence_t);
begin
  for p: page_t do
    for b: beat_t do
      if !isundefined(tag[p][b].port) then
        if tag[p][b].port = k & tag[p][b].sequence = q then
          undefine tag[p][b];
        end;
      end;
    end;
  end;
end;

-- The last beat of a page is written only once the next page is linked, so
-- the write position never rests at the end of a full page
function room(k: port_t): boolean;
begin
  return port[k].position < PAGE_BEATS - 1 | port[k].has_next;
end;

-- Store one beat at the write position
procedure store_beat(k: port_t);
begin
  alias pt: port[k] do
    tag[pt.current][pt.position].port := k;
    tag[pt.current][pt.position].sequence := pt.receiving.sequence;
    pt.receiving.beats := pt.receiving.beats + 1;
    if pt.position = PAGE_BEATS - 1 then
      pt.current := pt.next;
      pt.position := 0;
      pt.has_next := false;
      undefine pt.next;
    else
      pt.position := pt.position + 1;
    end;
  end;
end;

-- Judgement at the end entry, or at the header of an empty fragment
procedure judge(k: port_t);
begin
  alias pt: port[k] do
    pt.state := PORT_IDLE;
    if !pt.receiving.good then
      kill(k, pt.receiving.sequence);
    else
      absent[k] := false;
      if pt.held_valid then
        kill(k, pt.receiving.sequence);
      else
        pt.held_valid := true;
        pt.held := pt.receiving;
      end;
    end;
    undefine pt.receiving;
  end;
end;

-- Store beats until the fragment ends or the page has no room
procedure receive(k: port_t);
begin
  alias f: port[k].receiving do
    while f.left > 0 & room(k) do
      store_beat(k);
      f.left := f.left - 1;
    end;
    if f.left = 0 then
      judge(k);
    end;
  end;
end;

procedure drop_held(k: port_t);
begin
  kill(k, port[k].held.sequence);
  port[k].held_valid := false;
  undefine port[k].held;
end;

-- Descriptor write, taken by the store with its landing recheck
procedure write_descriptor(k: port_t; e: event_t; d: descriptor_t; var late: boolean);
var s: slot_t;
begin
  assert head_valid "descriptor written before the head is set";
  late := e < head;
  if !late then
    assert e >= tail & e < tail + SLOTS "descriptor outside the window";
    s := slot_of(e);
    assert !arrived[s][k] "second descriptor for one slot and source";
    arrived[s][k] := true;
    descriptor[s][k] := d;
    if !d.missing then
      landed[k][e] := true;
      landed_sequence[k][e] := d.sequence;
    end;
  end;
end;

startstate
var p: page_t;
begin
  undefine free_list;
  undefine owner;
  undefine link;
  undefine tag;
  free_count := 0;
  for q: page_t do
    free[q] := true;
    free_list[free_count] := q;
    free_count := free_count + 1;
  end;

  undefine port;
  for k: port_t do
    alias pt: port[k] do
      pt.state := PORT_IDLE;
      pt.sent := 0;
      pt.held_valid := false;
      take(k, p);
      pt.current := p;
      oldest[k] := p;
      pt.position := 0;
      pt.has_next := false;
      pt.expected_valid := false;
      pt.outstanding := 0;
      pt.request_valid := false;
    end;
    absent[k] := false;
    for e: event_t do
      landed[k][e] := false;
    end;
  end;
  undefine landed_sequence;

  head_valid := false;
  undefine head;
  undefine head_slot;
  undefine tail;
  undefine tail_slot;
  for s: slot_t do
    for k: port_t do
      arrived[s][k] := false;
    end;
  end;
  undefine descriptor;

  undefine assembler;
  for j: assembler_t do
    assembler[j].busy := false;
  end;
end;

-- Page manager: a free page goes to a port that lacks a next page before
-- anything else happens, because a grant takes a few cycles and a port
-- fills a page in no fewer than 32 cycles. Which port gets it is left open.
function allocation_due(): boolean;
begin
  return free_count > 0 & exists k: port_t do !port[k].has_next end;
end;

ruleset k: port_t do
  rule "allocate"
    free_count > 0 & !port[k].has_next
  ==>
  begin
    grant(k);
    settle();
  end;
end;

-- Lane: next fragment arrives
ruleset k: port_t; e: event_t; beats: beats_t; good: boolean do
  rule "fragment arrives"
    !allocation_due() &
    port[k].state = PORT_IDLE & port[k].sent < FRAGMENTS
    & (port[k].sent = 0 | e >= port[k].previous) & (good | beats > 0)
  ==>
  begin
    alias pt: port[k] do
      pt.state := PORT_RECEIVING;
      pt.receiving.event := e;
      pt.receiving.sequence := pt.sent;
      pt.receiving.good := good;
      pt.receiving.truncated := false;
      pt.receiving.page := pt.current;
      pt.receiving.beat := pt.position;
      pt.receiving.beats := 0;
      pt.receiving.left := beats;
      pt.sent := pt.sent + 1;
      if pt.sent < FRAGMENTS then
        pt.previous := e;
      else
        undefine pt.previous;
      end;
      receive(k);
    end;
    settle();
  end;
end;

-- Lane goes quiet
ruleset k: port_t do
  rule "lane stops"
    !allocation_due() &
    port[k].state = PORT_IDLE & port[k].sent < FRAGMENTS & port[k].sent > 0
  ==>
  begin
    port[k].sent := FRAGMENTS;
    undefine port[k].previous;
  end;
end;

-- Port: next beat finds a page freed meanwhile, or the rest is cut
ruleset k: port_t do
  rule "next beat"
    !allocation_due() &
    port[k].state = PORT_RECEIVING
  ==>
  begin
    alias f: port[k].receiving do
      if room(k) then
        receive(k);
      else
        f.truncated := true;
        f.left := 0;
        judge(k);
      end;
    end;
    settle();
  end;
end;

-- Port: first good header after reset sets the head
ruleset k: port_t do
  rule "head init"
    !allocation_due() &
    port[k].held_valid & !head_valid
  ==>
  begin
    head_valid := true;
    head := port[k].held.event;
    head_slot := 0;
    tail := port[k].held.event;
    tail_slot := 0;
  end;
end;

-- Port: duplicate or late fragment dropped
ruleset k: port_t do
  rule "held fragment dropped"
    !allocation_due() &
    port[k].held_valid & head_valid & !port[k].request_valid
    & ((port[k].expected_valid & port[k].held.event < port[k].expected)
       | port[k].held.event < head)
  ==>
  begin
    drop_held(k);
    settle();
  end;
end;

-- First event a port still owes a descriptor, a missing mark or its own
function owed(k: port_t): event_count_t;
begin
  if port[k].expected_valid & port[k].expected > head then
    return port[k].expected;
  else
    return head;
  end;
end;

-- Port: skipped events marked missing one at a time, then the descriptor,
-- each waiting at the window edge
ruleset k: port_t do
  rule "descriptor request"
    !allocation_due() &
    port[k].held_valid & head_valid & !port[k].request_valid
    & !(port[k].expected_valid & port[k].held.event < port[k].expected)
    & port[k].held.event >= head
    & owed(k) < tail + SLOTS
  ==>
  begin
    alias pt: port[k] do
      pt.request_valid := true;
      if owed(k) < pt.held.event then
        pt.request_event := owed(k);
        pt.request.missing := true;
        pt.request.truncated := false;
        undefine pt.request.page;
        pt.request.beat := 0;
        pt.request.beats := 0;
        pt.request.sequence := 0;
      else
        pt.request_event := pt.held.event;
        pt.request.missing := false;
        pt.request.truncated := pt.held.truncated;
        pt.request.page := pt.held.page;
        pt.request.beat := pt.held.beat;
        pt.request.beats := pt.held.beats;
        pt.request.sequence := pt.held.sequence;
      end;
    end;
  end;
end;

-- Descriptor store: takes a port's request, acknowledged late or landed
ruleset k: port_t do
  rule "descriptor taken"
    !allocation_due() &
    port[k].request_valid
  ==>
  var late: boolean;
  begin
    alias pt: port[k] do
      write_descriptor(k, pt.request_event, pt.request, late);
      pt.expected_valid := true;
      pt.expected := pt.request_event + 1;
      if !pt.request.missing then
        if late then
          drop_held(k);
        else
          pt.outstanding := pt.outstanding + 1;
          pt.held_valid := false;
          undefine pt.held;
        end;
      end;
      pt.request_valid := false;
      undefine pt.request_event;
      undefine pt.request;
    end;
    settle();
  end;
end;

-- Scheduler: dispatch to the first idle assembler, when the head is
-- complete or, at any time after its first arrival, by timeout
ruleset j: assembler_t; by_timeout: boolean do
  rule "dispatch"
    !allocation_due() &
    head_valid & head < EVENTS & head - tail < SLOTS
    & head_any_arrived() & (head_complete() != by_timeout)
    & !assembler[j].busy & (j = 0 | assembler[0].busy)
  ==>
  begin
    alias a: assembler[j] do
      a.busy := true;
      a.slot := head_slot;
      for k: port_t do
        a.present[k] := false;
        if arrived[head_slot][k] then
          a.present[k] := !descriptor[head_slot][k].missing;
        end;
        assert a.present[k] = landed[k][head] "present mask differs from the landed fragments";
        if a.present[k] then
          a.fragment[k] := descriptor[head_slot][k];
          assert a.fragment[k].sequence = landed_sequence[k][head] "descriptor of another fragment";
        else
          undefine a.fragment[k];
        end;
        landed[k][head] := false;
        undefine landed_sequence[k][head];
        if by_timeout & !arrived[head_slot][k] then
          absent[k] := true;
        end;
      end;
    end;
    head := head + 1;
    head_slot := (head_slot + 1) % SLOTS;
  end;
end;

-- Assembler: reads every beat of the event, following page links, and
-- reports done. One step stands for the whole transfer, so a page freed at
-- any time between the dispatch and the last read is seen.
ruleset j: assembler_t do
  rule "assembler sends the event"
    !allocation_due() &
    assembler[j].busy
  ==>
  var
    p: page_t;
    b: beats_t;
  begin
    alias a: assembler[j] do
      for k: port_t do
        if a.present[k] then
          p := a.fragment[k].page;
          b := a.fragment[k].beat;
          for i: 1..PAGE_BEATS do
            if i <= a.fragment[k].beats then
              if b = PAGE_BEATS then
                assert !free[p] & !isundefined(link[p]) "read follows a missing page link";
                p := link[p];
                b := 0;
              end;
              assert !free[p] & owner[p] = k "read from a page the source does not own";
              assert !isundefined(tag[p][b].port) "read of a beat that holds no live data";
              assert tag[p][b].port = k & tag[p][b].sequence = a.fragment[k].sequence
                "read returns another fragment's data";
              b := b + 1;
            end;
          end;
        end;
      end;
      a.busy := false;
      undefine a.slot;
      undefine a.present;
      undefine a.fragment;
    end;
  end;
end;

-- Scheduler: retire the tail in dispatch order, ports request the release
rule "retire"
  !allocation_due() &
  head_valid & tail < head & !assembler_holds(tail_slot)
==>
begin
  for k: port_t do
    alias pt: port[k] do
      if arrived[tail_slot][k] then
        alias d: descriptor[tail_slot][k] do
          if !d.missing then
            assert pt.outstanding > 0 "retire of a fragment the port does not hold";
            pt.outstanding := pt.outstanding - 1;
            kill(k, d.sequence);
            release(k, d.page, (d.beat + d.beats) / PAGE_BEATS);
          end;
        end;
      end;
    end;
    arrived[tail_slot][k] := false;
  end;
  undefine descriptor[tail_slot];
  tail := tail + 1;
  tail_slot := (tail_slot + 1) % SLOTS;
  settle();
end;

-- Nothing left to do. Every other rule moves the state forward, so the
-- state graph has no cycle but this rule's own, and a state where no rule is
-- enabled before traffic is over is reported as a deadlock.
function quiescent(): boolean;
begin
  for k: port_t do
    if port[k].state != PORT_IDLE | port[k].sent < FRAGMENTS | port[k].held_valid then
      return false;
    end;
  end;
  for j: assembler_t do
    if assembler[j].busy then
      return false;
    end;
  end;
  if head_valid & tail != head then
    return false;
  end;
  return forall s: slot_t do forall k: port_t do !arrived[s][k] end end;
end;

rule "traffic over"
  quiescent()
==>
begin
end;

-- Ownership of pages
invariant "current and next pages owned"
  forall k: port_t do
    !free[port[k].current] & owner[port[k].current] = k
    & (port[k].has_next -> (!free[port[k].next] & owner[port[k].next] = k
                            & link[port[k].current] = port[k].next))
  end;

invariant "no page leaks once traffic is over"
  quiescent() ->
    forall p: page_t do
      free[p] | exists k: port_t do
        port[k].current = p | (port[k].has_next & port[k].next = p)
      end
    end;

invariant "head inside the window"
  head_valid -> (tail <= head & head - tail <= SLOTS);
