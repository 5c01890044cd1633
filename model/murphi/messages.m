const
  RINGS: 2;
  CREDITS: 2;
  BUFFERS: 2;
  FRAME_LINES: 2;
  LINES: 7;
  LIMIT: 1;
  AXI_DEPTH: 2;
  LINK_DEPTH: 1;

  -- a beat can take two frame-buffer entries: the end marker of the
  -- frame that it closes and its own line
  RESERVE: 2;

  -- rule switches, each at the value the specification takes
  DROP_MARKERS_ON_DISABLE: true;
  IDLE_AFTER_LINK: true;

  -- line limit on the uncovered lines, or else on every entry held,
  -- either for every packet or only for rings without buffers
  LIMIT_UNCOVERED: true;
  LIMIT_WITH_BUFFER: false;

  -- count as covered only the entries that the drain can place in the
  -- ring's buffers as they stand
  COVER_BY_PLACEMENT: true;

  -- keep the count as the engine does: each entry is placed or counted
  -- when it is stored, and a descriptor that arrives goes to the claim,
  -- the oldest counted entries up to their frame end; false places every
  -- held entry afresh at each check
  COUNT_AT_STORE: true;

  -- false gives an arriving descriptor to no counted entry until the
  -- ring's counted entries have all left, the rule before the claim
  GRANT_TO_CLAIM: true;

  -- a grant judges the claim by the host lines that its entries touch;
  -- false takes one line for each entry, as before the claim's need
  NEED_IN_LINES: true;

  -- a header at its limit is discarded only when its ring is starved, and
  -- is otherwise taken and raises the limit hold; false discards it
  LIMIT_HOLD: true;

  -- the hold's wait runs out, which starves the held ring; false keeps
  -- the hold until the count falls
  LIMIT_WAIT_ENDS: true;

  -- packets whose beats the port had taken before the hold rose, left
  -- out to keep the run near five minutes
  TAKEN_BEHIND_HOLD: 0;

  -- an SOF packet of ring 0 may store its line in two pieces, left out
  -- with the limit hold for the same reason
  SPLIT_FIRST_LINE: false;

  -- host buffers that ring 1's manager keeps posted at once
  RING_1_BUFFERS: 1;

type
  ring_t: 0..RINGS-1;
  tag_t: 0..BUFFERS-1;
  size_t: 1..2;
  seq_t: 0..FRAME_LINES;
  count_t: 0..LINES;
  status_t: enum { GOOD, TRUNCATED, LENGTH, LIMITED, DISABLED };
  mark_t: enum { PLACED, CLAIM, WAITING };
  kind_t: enum { START, FINISH, WHOLE };
  error_t: enum { NONE, SHORT, LONG };

  entry_t: record
    empty: boolean;
    piece: boolean;
    seq: seq_t;
    last: boolean;
    status: status_t;
    mark: mark_t;
  end;

  descriptor_t: record
    tag: tag_t;
    size: size_t;
  end;

  axi_t: record
    complete: boolean;
    piece: boolean;
    ring: ring_t;
    tag: tag_t;
    seq: seq_t;
    bytes: 0..2;
    status: status_t;
    last: boolean;
  end;

  message_t: record
    credit: boolean;
    ring: ring_t;
    tag: tag_t;
    bytes: 0..2;
    status: status_t;
    last: boolean;
  end;

  fill_t: record
    ring: ring_t;
    descriptor: descriptor_t;
  end;

  arrival_t: record
    enabled: boolean;
    inside: boolean;
    seq: seq_t;
    starved: boolean;
  end;

  drain_t: record
    idle: boolean;
    disabling: boolean;
    in_use: boolean;
    current: descriptor_t;
    offset: 0..2;
    cached: 0..CREDITS;
    cache: array[0..CREDITS-1] of descriptor_t;
    count: count_t;
    list: array[0..LINES-1] of entry_t;
  end;

  buffer_state_t: enum { FREE, POSTED, COMPLETED };

  buffer_t: record
    state: buffer_state_t;
    size: size_t;
    written: 0..2;
  end;

  manager_t: record
    enabled: boolean;
    credits: 0..CREDITS;
    pending: 0..BUFFERS;
    order: array[0..BUFFERS-1] of tag_t;
    buffer: array[tag_t] of buffer_t;
    open: boolean;
    next: seq_t;
    stopped: boolean;
  end;

var
  arrival: array[ring_t] of arrival_t;
  drain: array[ring_t] of drain_t;
  manager: array[ring_t] of manager_t;
  axi_count: 0..AXI_DEPTH;
  axi: array[0..AXI_DEPTH-1] of axi_t;
  link_count: 0..LINK_DEPTH;
  link: array[0..LINK_DEPTH-1] of message_t;
  fill_count: 0..1;
  fill: fill_t;
  tail_count: 0..1;
  tail_ring: ring_t;
  hold: boolean;
  held: ring_t;
  taken: 0..TAKEN_BEHIND_HOLD;

-- occupancy

function used_lines(): count_t;
var total: 0..LINES*RINGS;
begin
  total := 0;
  for r: ring_t do
    total := total + drain[r].count;
  end;
  return total;
end;

function link_open(): boolean;
begin
  return LINES - used_lines() >= RESERVE;
end;

-- the hold lowers tl_ready, and the beats taken before it still pass
function link_ready(): boolean;
begin
  return link_open() & (!hold | taken > 0);
end;

procedure drop_hold();
begin
  hold := false;
  undefine held;
  taken := 0;
end;

function has_buffer(r: ring_t): boolean;
begin
  return drain[r].in_use | drain[r].cached > 0;
end;

function ring_in_axi(r: ring_t): boolean;
begin
  return exists i: 0..AXI_DEPTH-1 do i < axi_count & axi[i].ring = r end;
end;

function ring_on_link(r: ring_t): boolean;
begin
  return exists i: 0..LINK_DEPTH-1 do i < link_count & link[i].ring = r end;
end;

-- line limit

function free_host_lines(r: ring_t): 0..2*CREDITS+2;
var total: 0..2*CREDITS+2;
begin
  total := 0;
  if drain[r].in_use then
    total := drain[r].current.size - drain[r].offset;
  end;
  for i := 0 to CREDITS-1 do
    if i < drain[r].cached then
      total := total + drain[r].cache[i].size;
    end;
  end;
  return total;
end;

-- a frame end gives up the rest of its buffer, and an end marker with
-- no buffer in use takes a whole descriptor for zero bytes
function placed_entries(r: ring_t): count_t;
var open: boolean;
var room: 0..2;
var next: 0..CREDITS;
var total: count_t;
begin
  open := drain[r].in_use;
  room := 0;
  if open then
    room := drain[r].current.size - drain[r].offset;
  end;
  next := 0;
  total := 0;
  for i := 0 to LINES-1 do
    if i < drain[r].count then
      if !open then
        if next = drain[r].cached then
          return total;
        end;
        open := true;
        room := drain[r].cache[next].size;
        next := next + 1;
      end;

      total := total + 1;
      if drain[r].list[i].empty then
        open := false;
      elsif !drain[r].list[i].piece then
        room := room - 1;
        open := room > 0 & !drain[r].list[i].last;
      end;
    end;
  end;
  return total;
end;

function counted_entries(r: ring_t): count_t;
var total: count_t;
begin
  total := 0;
  for i := 0 to LINES-1 do
    if i < drain[r].count & drain[r].list[i].mark != PLACED then
      total := total + 1;
    end;
  end;
  return total;
end;

function has_mark(r: ring_t; mark: mark_t): boolean;
begin
  return exists i: 0..LINES-1 do i < drain[r].count & drain[r].list[i].mark = mark end;
end;

-- the claim gathers entries until one ends its frame
function claim_open(r: ring_t): boolean;
var open: boolean;
begin
  open := false;
  for i := 0 to LINES-1 do
    if i < drain[r].count & drain[r].list[i].mark = CLAIM then
      open := !drain[r].list[i].last;
    end;
  end;
  return open;
end;

function uncovered_lines(r: ring_t): count_t;
begin
  if COUNT_AT_STORE then
    return counted_entries(r);
  end;
  if COVER_BY_PLACEMENT then
    return drain[r].count - placed_entries(r);
  end;
  if drain[r].count > free_host_lines(r) then
    return drain[r].count - free_host_lines(r);
  end;
  return 0;
end;

function over_limit(r: ring_t): boolean;
begin
  if LIMIT_UNCOVERED then
    return uncovered_lines(r) >= LIMIT;
  end;
  return drain[r].count >= LIMIT & (!LIMIT_WITH_BUFFER | !has_buffer(r));
end;

-- the hold falls in the step that takes the held ring's count below the
-- limit, a cycle earlier than the engine's registered compare
procedure hold_falls();
begin
  if hold then
    if uncovered_lines(held) < LIMIT then
      drop_hold();
    end;
  end;
end;

-- A manager that answers sends a descriptor within the wait, so the wait
-- runs out only for a ring whose manager has stopped. It runs only while
-- the ring has fewer than two cached descriptors, and a descriptor on its
-- way restarts it. The model lets it run out in the step in which these
-- first hold.
procedure wait_runs_out();
begin
  if hold then
    if LIMIT_WAIT_ENDS & manager[held].stopped & drain[held].cached < CREDITS
       & !(fill_count = 1 & fill.ring = held) then
      arrival[held].starved := true;
      drop_hold();
    end;
  end;
end;

-- frame buffer lists

-- An entry is counted behind counted entries of its ring. It joins the
-- claim while the claim's frame is open, and otherwise gives the claim up,
-- so that every counted entry of the ring waits until it leaves. Else it
-- is placed, or opens the claim when the ring's buffers cannot take it.
-- Entries of a ring being disabled are neither.
procedure push_entry(r: ring_t; empty: boolean; piece: boolean; seq: seq_t; last: boolean; status: status_t);
var mark: mark_t;
begin
  assert used_lines() < LINES "frame buffer overflow";
  mark := PLACED;
  if COUNT_AT_STORE & !drain[r].disabling then
    if counted_entries(r) > 0 then
      if has_mark(r, CLAIM) & claim_open(r) then
        mark := CLAIM;
      else
        mark := WAITING;
        for i := 0 to LINES-1 do
          if i < drain[r].count & drain[r].list[i].mark = CLAIM then
            drain[r].list[i].mark := WAITING;
          end;
        end;
      end;
    end;
  end;
  alias e: drain[r].list[drain[r].count] do
    e.empty := empty;
    e.piece := piece;
    if empty then
      undefine e.seq;
    else
      e.seq := seq;
    end;
    e.last := last;
    e.status := status;
    e.mark := mark;
  end;
  drain[r].count := drain[r].count + 1;
  if COUNT_AT_STORE & !drain[r].disabling & mark = PLACED & placed_entries(r) < drain[r].count then
    drain[r].list[drain[r].count - 1].mark := CLAIM;
  end;
end;

-- the claim's entries that a fresh buffer of the given size takes
procedure grant_claim(r: ring_t; size: size_t);
var open: boolean;
var room: 0..2;
begin
  open := true;
  room := size;
  for i := 0 to LINES-1 do
    if i < drain[r].count & drain[r].list[i].mark = CLAIM & open then
      drain[r].list[i].mark := PLACED;
      if drain[r].list[i].empty then
        open := false;
      elsif !drain[r].list[i].piece | !NEED_IN_LINES then
        room := room - 1;
        open := room > 0 & !drain[r].list[i].last;
      end;
    end;
  end;
end;

procedure pop_entry(r: ring_t);
begin
  for i := 0 to LINES-2 do
    if i + 1 < drain[r].count then
      drain[r].list[i] := drain[r].list[i+1];
    end;
  end;
  drain[r].count := drain[r].count - 1;
  undefine drain[r].list[drain[r].count];
end;

procedure clear_list(r: ring_t);
begin
  drain[r].count := 0;
  undefine drain[r].list;
end;

-- descriptor cache

procedure take_descriptor(r: ring_t);
begin
  drain[r].current := drain[r].cache[0];
  for i := 0 to CREDITS-2 do
    if i + 1 < drain[r].cached then
      drain[r].cache[i] := drain[r].cache[i+1];
    end;
  end;
  drain[r].cached := drain[r].cached - 1;
  undefine drain[r].cache[drain[r].cached];
  drain[r].in_use := true;
  drain[r].offset := 0;
end;

procedure release_buffer(r: ring_t);
begin
  drain[r].in_use := false;
  undefine drain[r].current;
  drain[r].offset := 0;
end;

-- completion link

procedure send_message(credit: boolean; r: ring_t; tag: tag_t; bytes: 0..2; status: status_t; last: boolean);
begin
  assert link_count < LINK_DEPTH "completion link overflow";
  alias m: link[link_count] do
    m.credit := credit;
    m.ring := r;
    if credit then
      undefine m.tag;
      undefine m.bytes;
      undefine m.status;
      undefine m.last;
    else
      m.tag := tag;
      m.bytes := bytes;
      m.status := status;
      m.last := last;
    end;
  end;
  link_count := link_count + 1;
end;

procedure send_credit(r: ring_t);
var tag: tag_t;
var bytes: 0..2;
var status: status_t;
begin
  tag := 0;
  bytes := 0;
  status := GOOD;
  send_message(true, r, tag, bytes, status, false);
end;

-- axi write queue, a completion waits behind the writes before it

procedure push_write(r: ring_t; tag: tag_t; seq: seq_t; piece: boolean);
begin
  assert axi_count < AXI_DEPTH "axi queue overflow";
  alias w: axi[axi_count] do
    w.complete := false;
    w.piece := piece;
    w.ring := r;
    w.tag := tag;
    w.seq := seq;
    undefine w.bytes;
    undefine w.status;
    undefine w.last;
  end;
  axi_count := axi_count + 1;
end;

procedure push_completion(r: ring_t; tag: tag_t; bytes: 0..2; status: status_t; last: boolean);
begin
  assert axi_count < AXI_DEPTH "axi queue overflow";
  alias w: axi[axi_count] do
    w.complete := true;
    w.piece := false;
    w.ring := r;
    w.tag := tag;
    undefine w.seq;
    w.bytes := bytes;
    w.status := status;
    w.last := last;
  end;
  axi_count := axi_count + 1;
end;

procedure pop_axi();
begin
  for i := 0 to AXI_DEPTH-2 do
    if i + 1 < axi_count then
      axi[i] := axi[i+1];
    end;
  end;
  axi_count := axi_count - 1;
  undefine axi[axi_count];
end;

-- arrival side

procedure close_frame(r: ring_t; status: status_t);
begin
  push_entry(r, true, false, 0, true, status);
  arrival[r].inside := false;
  undefine arrival[r].seq;
end;

procedure accept_packet(r: ring_t; kind: kind_t; fault: error_t; split: boolean);
var start: boolean;
var finish: boolean;
var seq: seq_t;
begin
  start := kind = START | kind = WHOLE;
  finish := kind = FINISH | kind = WHOLE;

  -- discards, in the order of the specification
  if !arrival[r].enabled then
    return;
  end;
  if !start & !arrival[r].inside then
    return;
  end;
  if over_limit(r) & (!LIMIT_HOLD | arrival[r].starved) then
    assert manager[r].stopped "packet of a ring whose manager answers discarded at the limit";
    if arrival[r].inside then
      close_frame(r, LIMITED);
    end;
    return;
  end;
  if over_limit(r) & !hold then
    hold := true;
    held := r;
    taken := TAKEN_BEHIND_HOLD;
  end;

  -- a descriptor alone would let a starved ring still at its limit raise
  -- another hold and add a packet's entries each time
  if !over_limit(r) then
    arrival[r].starved := false;
  end;

  -- sof inside a frame
  if start & arrival[r].inside then
    close_frame(r, TRUNCATED);
  end;
  if start then
    arrival[r].inside := true;
    arrival[r].seq := 0;
  end;

  -- payload line
  seq := arrival[r].seq;
  if split then
    push_entry(r, false, true, seq, false, GOOD);
  end;
  if fault = SHORT then
    push_entry(r, false, false, seq, true, LENGTH);
    arrival[r].inside := false;
  elsif fault = LONG then
    push_entry(r, false, false, seq, false, GOOD);
    arrival[r].seq := seq + 1;
    tail_count := 1;
    tail_ring := r;
  elsif finish then
    push_entry(r, false, false, seq, true, GOOD);
    arrival[r].inside := false;
  else
    push_entry(r, false, false, seq, false, GOOD);
    arrival[r].seq := seq + 1;
  end;
  if !arrival[r].inside then
    undefine arrival[r].seq;
  end;
end;

-- start

startstate
begin
  for r: ring_t do
    arrival[r].enabled := false;
    arrival[r].inside := false;
    undefine arrival[r].seq;

    drain[r].idle := true;
    drain[r].disabling := false;
    drain[r].in_use := false;
    undefine drain[r].current;
    drain[r].offset := 0;
    drain[r].cached := 0;
    undefine drain[r].cache;
    drain[r].count := 0;
    undefine drain[r].list;

    manager[r].enabled := false;
    manager[r].credits := 0;
    manager[r].pending := 0;
    undefine manager[r].order;
    for t: tag_t do
      manager[r].buffer[t].state := FREE;
      undefine manager[r].buffer[t].size;
      manager[r].buffer[t].written := 0;
    end;
    manager[r].open := false;
    undefine manager[r].next;
    manager[r].stopped := false;
    arrival[r].starved := false;
  end;
  axi_count := 0;
  undefine axi;
  link_count := 0;
  undefine link;
  fill_count := 0;
  undefine fill;
  tail_count := 0;
  undefine tail_ring;
  hold := false;
  undefine held;
  taken := 0;
end;

-- transport packets

-- ring 0 takes every packet kind and buffer size and can be disabled or
-- run out of buffers, while ring 1 carries whole one-line frames into
-- one-line buffers to load the shared frame buffer, axi queue and link

-- A split SOF packet of ring 0 stores its line as two entries, the piece
-- that the open-line store evicted and the rest of the line, which is how
-- a line comes to be written in pieces. It has no truncation marker, so
-- it adds two entries at most, as every other packet does.
ruleset r: ring_t; kind: kind_t; fault: error_t; split: boolean do
  rule "packet"
    link_ready() & tail_count = 0
    & (r = 0 | kind = WHOLE & fault = NONE)
    & (kind = START | kind = WHOLE | isundefined(arrival[r].seq) | arrival[r].seq < FRAME_LINES)
    & (fault = NONE | kind != START)
    & (!split | SPLIT_FIRST_LINE & r = 0 & kind = START & fault = NONE & !arrival[r].inside)
  ==>
  begin
    if hold then
      taken := taken - 1;
    end;
    accept_packet(r, kind, fault, split);
    wait_runs_out();
  end;
end;

-- the line of a packet with too many beats fills before its last beat,
-- so the frame closes on a later beat with a zero-byte marker, which
-- waits at the port behind a hold that its own header raised
rule "last beat of a long packet"
  link_open() & !hold & tail_count = 1
==>
var r: ring_t;
begin
  r := tail_ring;
  if arrival[r].inside then
    close_frame(r, LENGTH);
  end;
  tail_count := 0;
  undefine tail_ring;
end;

-- ring manager

ruleset r: ring_t; size: size_t do
  rule "post descriptor"
    (r = 0 | size = 1 & manager[r].pending < RING_1_BUFFERS)
    & manager[r].enabled & !manager[r].stopped & manager[r].credits > 0
    & fill_count = 0
    & exists t: tag_t do manager[r].buffer[t].state = FREE end
  ==>
  var tag: tag_t;
  begin
    tag := 0;
    while manager[r].buffer[tag].state != FREE do
      tag := tag + 1;
    end;
    alias b: manager[r].buffer[tag] do
      b.state := POSTED;
      b.size := size;
      b.written := 0;
    end;
    manager[r].order[manager[r].pending] := tag;
    manager[r].pending := manager[r].pending + 1;
    manager[r].credits := manager[r].credits - 1;
    fill_count := 1;
    fill.ring := r;
    fill.descriptor.tag := tag;
    fill.descriptor.size := size;
  end;
end;

function dropped_on_disable(r: ring_t): count_t;
var total: count_t;
begin
  total := 0;
  for i := 0 to LINES-1 do
    if i < drain[r].count & (DROP_MARKERS_ON_DISABLE | !drain[r].list[i].empty) then
      total := total + 1;
    end;
  end;
  return total;
end;

-- the manager writes the disable only after its last descriptor to the
-- ring has been taken on the descriptor link
ruleset r: ring_t do
  rule "disable ring"
    r = 0 & manager[r].enabled & !manager[r].stopped
    & !(fill_count = 1 & fill.ring = r)
    & used_lines() - dropped_on_disable(r) < LINES
  ==>
  begin
    manager[r].enabled := false;
    manager[r].credits := 0;

    arrival[r].enabled := false;
    arrival[r].inside := false;
    undefine arrival[r].seq;
    arrival[r].starved := false;
    if hold & held = r then
      drop_hold();
    end;

    if DROP_MARKERS_ON_DISABLE then
      clear_list(r);
    else
      for i := LINES-1 to 0 by -1 do
        if i < drain[r].count & !drain[r].list[i].empty then
          for j := i to LINES-2 do
            if j + 1 < drain[r].count then
              drain[r].list[j] := drain[r].list[j+1];
            end;
          end;
          drain[r].count := drain[r].count - 1;
          undefine drain[r].list[drain[r].count];
        end;
      end;
    end;
    -- the count restarts, since the entries left are all dropped
    for i := 0 to LINES-1 do
      if i < drain[r].count then
        drain[r].list[i].mark := PLACED;
      end;
    end;
    drain[r].disabling := true;
    push_entry(r, true, false, 0, true, DISABLED);
  end;

  rule "enable ring"
    (r = 0 | drain[r].idle) & !manager[r].enabled & drain[r].idle & !manager[r].stopped
  ==>
  begin
    assert manager[r].pending = 0 "ring idle while the manager still waits for a buffer";
    manager[r].enabled := true;
    manager[r].credits := CREDITS;
    manager[r].open := false;
    undefine manager[r].next;
    arrival[r].enabled := true;
    arrival[r].starved := false;
    drain[r].idle := false;
  end;

  -- from here on the manager posts no buffer to this ring
  rule "manager stops"
    r = 0 & manager[r].enabled & !manager[r].stopped
  ==>
  begin
    manager[r].stopped := true;
    wait_runs_out();
  end;
end;



rule "receive message"
  link_count > 0
==>
var r: ring_t;
var tag: tag_t;
begin
  r := link[0].ring;
  alias m: link[0] do
    if m.credit then
      manager[r].credits := manager[r].credits + 1;
      assert manager[r].credits <= CREDITS "credits above two";
    else
      tag := m.tag;
      assert manager[r].pending > 0 & manager[r].order[0] = tag "completion out of descriptor order";
      alias b: manager[r].buffer[tag] do
        assert b.state = COMPLETED "completion of a buffer not completed";
        assert m.bytes = b.written "byte count differs from the bytes written";
        assert m.status = GOOD | m.last "error completion without frame end";
        assert m.last | m.bytes = b.size "buffer completed early without frame end";
        assert m.bytes > 0 | m.status != GOOD "zero-byte completion with good status";
        b.state := FREE;
        undefine b.size;
        b.written := 0;
        end;
      for i := 0 to BUFFERS-2 do
        if i + 1 < manager[r].pending then
          manager[r].order[i] := manager[r].order[i+1];
        end;
      end;
      manager[r].pending := manager[r].pending - 1;
      undefine manager[r].order[manager[r].pending];
    end;
  end;
  for i := 1 to LINK_DEPTH do
    if i < link_count then
      link[i-1] := link[i];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

-- descriptor cache fill

rule "fill descriptor"
  fill_count = 1
==>
var r: ring_t;
begin
  r := fill.ring;
  if !arrival[r].enabled | drain[r].disabling | drain[r].idle then
    error "descriptor discarded, its buffer is never returned";
  else
    assert drain[r].cached < CREDITS "descriptor beyond the ring's credits";
    drain[r].cache[drain[r].cached] := fill.descriptor;
    drain[r].cached := drain[r].cached + 1;
    if COUNT_AT_STORE & GRANT_TO_CLAIM then
      grant_claim(r, fill.descriptor.size);
    end;
    hold_falls();
  end;
  fill_count := 0;
  undefine fill;
  wait_runs_out();
end;

-- drain

function writes_needed(r: ring_t): 1..2;
begin
  if drain[r].list[0].piece then
    return 1;
  elsif drain[r].list[0].last then
    return 2;
  elsif drain[r].in_use & drain[r].offset + 1 = drain[r].current.size then
    return 2;
  elsif !drain[r].in_use & drain[r].cache[0].size = 1 then
    return 2;
  end;
  return 1;
end;

ruleset r: ring_t do
  rule "drain line"
    drain[r].count > 0 & !drain[r].list[0].empty
    & (drain[r].in_use | drain[r].cached > 0)
    & axi_count + writes_needed(r) <= AXI_DEPTH
    & link_count < LINK_DEPTH
  ==>
  var e: entry_t;
  begin
    e := drain[r].list[0];
    if !drain[r].in_use then
      take_descriptor(r);
      send_credit(r);
    end;
    push_write(r, drain[r].current.tag, e.seq, e.piece);
    if !e.piece then
      drain[r].offset := drain[r].offset + 1;
    end;
    if !e.piece & (e.last | drain[r].offset = drain[r].current.size) then
      push_completion(r, drain[r].current.tag, drain[r].offset, e.status, e.last);
      release_buffer(r);
    end;
    pop_entry(r);
    hold_falls();
    wait_runs_out();
  end;

  rule "drain end marker"
    drain[r].count > 0 & drain[r].list[0].empty
    & drain[r].list[0].status != DISABLED
    & (drain[r].in_use | drain[r].cached > 0)
    & axi_count < AXI_DEPTH & link_count < LINK_DEPTH
  ==>
  var e: entry_t;
  begin
    e := drain[r].list[0];

    -- zero-byte completion when the frame's last buffer already filled
    if !drain[r].in_use then
      take_descriptor(r);
      send_credit(r);
    end;
    push_completion(r, drain[r].current.tag, drain[r].offset, e.status, true);
    release_buffer(r);
    pop_entry(r);
    hold_falls();
    wait_runs_out();
  end;

  -- the buffer in use first, then each cached descriptor with zero bytes
  rule "drain disable marker"
    drain[r].count > 0 & drain[r].list[0].empty
    & drain[r].list[0].status = DISABLED
    & axi_count < AXI_DEPTH
  ==>
  begin
    if drain[r].in_use then
      push_completion(r, drain[r].current.tag, drain[r].offset, DISABLED, true);
      release_buffer(r);
    elsif drain[r].cached > 0 then
      take_descriptor(r);
      push_completion(r, drain[r].current.tag, 0, DISABLED, true);
      release_buffer(r);
    else
      pop_entry(r);
      hold_falls();
      wait_runs_out();
    end;
  end;

  rule "ring idle"
    drain[r].disabling & drain[r].count = 0 & !ring_in_axi(r)
    & (!IDLE_AFTER_LINK | !ring_on_link(r))
  ==>
  begin
    drain[r].disabling := false;
    drain[r].idle := true;
  end;
end;

-- host writes and b responses, in order

rule "axi head"
  axi_count > 0 & (!axi[0].complete | link_count < LINK_DEPTH)
==>
var r: ring_t;
var tag: tag_t;
begin
  r := axi[0].ring;
  tag := axi[0].tag;
  alias w: axi[0]; b: manager[r].buffer[tag] do
    if w.complete then
      assert b.state = POSTED "buffer completed twice";
      b.state := COMPLETED;
      send_message(false, r, tag, w.bytes, w.status, w.last);

      -- a frame left open by a full buffer continues in the next one
      manager[r].open := !w.last;
      if w.last then
            undefine manager[r].next;
      end;
    else
      assert b.state = POSTED "write to a buffer the engine does not own";
      assert b.written < b.size "write past the end of the buffer";
      if w.seq = 0 then
        assert b.written = 0 "frame does not start a fresh buffer";
      elsif b.written = 0 then
        assert manager[r].open & manager[r].next = w.seq
          "frame continues in a buffer out of order";
      else
        assert manager[r].next = w.seq "line out of order in its buffer";
      end;
      -- the rest of a line written in pieces follows at the same place
      if !w.piece then
        b.written := b.written + 1;
        manager[r].next := w.seq + 1;
        manager[r].open := false;
      end;
    end;
  end;
  pop_axi();
end;

-- the count is never below the entries that no buffer takes, and equals
-- them while no entry waits; a ring being disabled counts nothing
invariant "count covers the unplaced entries"
  forall r: ring_t do
    !COUNT_AT_STORE | drain[r].disabling | counted_entries(r) >= drain[r].count - placed_entries(r)
  end;

-- the engine finds whether an entry that leaves was counted from the count
-- alone, which holds because counted entries are the newest a ring holds
invariant "counted entries last"
  forall r: ring_t do
    forall i: 0..LINES-1 do
      forall j: 0..LINES-1 do
        !COUNT_AT_STORE | i >= j | j >= drain[r].count
        | drain[r].list[i].mark = PLACED | drain[r].list[j].mark != PLACED
      end
    end
  end;

invariant "count exact without waiting entries"
  forall r: ring_t do
    !COUNT_AT_STORE | drain[r].disabling | has_mark(r, WAITING)
    | counted_entries(r) = drain[r].count - placed_entries(r)
  end;

invariant "hold only for an enabled ring"
  !hold | arrival[held].enabled;

-- a ring whose manager stops holds its lines for good, while the link and
-- every other ring must keep moving
liveness "rings drain"
  link_open() & !hold
  & forall r: ring_t do
      manager[r].stopped | drain[r].count = 0 & !ring_in_axi(r)
    end;
