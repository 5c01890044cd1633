const
  RINGS: 2;
  OFFSETS: 4;
  QUEUE: 3;

  -- most lines one beat can release into the line queue
  WORST: 2;

  -- earlier packets that A3 compares against: 1 is the A3 loop alone
  -- (the packet now at A4), 2 adds A5, 3 adds A6
  FORWARD_DEPTH: 3;

  -- the A3 result is registered and written to the macro from A4
  WRITE_REGISTERED: true;

type
  ring_t: 0..RINGS-1;
  offset_t: 0..OFFSETS-1;
  stage_t: 1..6;
  lines_t: 0..WORST;

  packet_t: record
    valid: boolean;
    ring: ring_t;
    expected: offset_t;
    data: offset_t;
    result: offset_t;
  end;

var
  stage: array[stage_t] of packet_t;
  context: array[ring_t] of offset_t;
  read_data: offset_t;
  queue: 0..QUEUE;
  issued: array[ring_t] of offset_t;
  retired: array[ring_t] of offset_t;

procedure drop(var p: packet_t);
begin
  p.valid := false;
  undefine p.ring;
  undefine p.expected;
  undefine p.data;
  undefine p.result;
end;

function next_offset(x: offset_t): offset_t;
begin
  return (x + 1) % OFFSETS;
end;

-- forwarding at a3, newest result first
function a3_base(): offset_t;
begin
  for s := 4 to 3 + FORWARD_DEPTH do
    if stage[s].valid & stage[s].ring = stage[3].ring then
      return stage[s].result;
    end;
  end;
  return stage[3].data;
end;

startstate
begin
  for s: stage_t do
    drop(stage[s]);
  end;
  for r: ring_t do
    context[r] := 0;
    issued[r] := 0;
    retired[r] := 0;
  end;
  read_data := 0;
  queue := 0;
end;

-- one firing is one clk_core cycle, and every register loads from the
-- values of the cycle before
ruleset arrive: boolean; ring: ring_t; lines: lines_t; pop: boolean do
  rule "cycle"
    (arrive | ring = 0)
    & (stage[6].valid | lines = 0)
    & (queue > 0 | !pop)
  ==>
  var stall: boolean;
  var base: offset_t;
  var next_stage: array[stage_t] of packet_t;
  var next_context: array[ring_t] of offset_t;
  var next_read: offset_t;
  var pushed: lines_t;
  begin
    stall := QUEUE - queue < WORST;
    next_stage := stage;
    next_context := context;
    next_read := read_data;
    pushed := 0;

    -- macro write, the old word is read in the same cycle
    if WRITE_REGISTERED then
      if stage[4].valid then
        next_context[stage[4].ring] := stage[4].result;
      end;
    end;

    if !stall then
      -- a3 update
      if stage[3].valid then
        base := a3_base();
        assert base = stage[3].expected "packet missed an earlier update of its ring";
        next_stage[3].result := next_offset(base);
        if !WRITE_REGISTERED then
          next_context[stage[3].ring] := next_stage[3].result;
        end;
      end;

      -- a1 read, not issued in a stalled cycle so the macro holds a2 data
      if stage[1].valid then
        next_read := context[stage[1].ring];
      end;

      -- a6 merge and push
      if stage[6].valid then
        assert stage[6].expected = retired[stage[6].ring] "packet lost or repeated";
        retired[stage[6].ring] := next_offset(retired[stage[6].ring]);
        pushed := lines;
      end;

      -- shift
      stage[6] := next_stage[5];
      stage[5] := next_stage[4];
      stage[4] := next_stage[3];
      stage[3] := next_stage[2];
      stage[3].data := read_data;
      stage[2] := next_stage[1];
      if arrive then
        stage[1].valid := true;
        stage[1].ring := ring;
        stage[1].expected := issued[ring];
        undefine stage[1].data;
        undefine stage[1].result;
        issued[ring] := next_offset(issued[ring]);
      else
        drop(stage[1]);
      end;
      if !stage[3].valid then
        undefine stage[3].data;
      end;
    end;

    context := next_context;
    read_data := next_read;
    assert queue + pushed <= QUEUE "line queue overflow";
    queue := queue + pushed - (pop ? 1 : 0);
  end;
end;
