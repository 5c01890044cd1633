Const
  RINGS: 2;
  OFFSETS: 4;

  -- most lines one operation can release into the line queue
  WORST: 2;

  -- the link takes a beat only after a cycle with at most ACCEPT_HELD lines
  -- in the queue and its output register, which hold QUEUE lines together
  ACCEPT_HELD: 3;
  QUEUE: 19;

  -- earlier packets that A3 compares against: 1 is the A3 loop alone
  -- (the packet now at A4), 2 adds A5, 3 adds A6
  FORWARD_DEPTH: 3;

  -- the A3 result is registered and written to the macro from A4
  WRITE_REGISTERED: true;

  -- a configuration operation takes A1 only ahead of a beat that has not
  -- yet waited in the skid buffer
  CONFIG_NEW_HEAD_ONLY: true;

type
  ring_t: 0..RINGS-1;
  offset_t: 0..OFFSETS-1;
  stage_t: 2..6;
  lines_t: 0..WORST;
  held_t: 0..QUEUE;
  skid_t: 0..2;
  age_t: 1..2;
  kind_t: enum {IDLE, BEAT, CONFIG};

  packet_t: record
    kind: kind_t;
    ring: ring_t;
    expected: offset_t;
    data: offset_t;
    result: offset_t;
  end;

var
  stage: array[stage_t] of packet_t;
  context: array[ring_t] of offset_t;
  read_data: offset_t;
  issued: array[ring_t] of offset_t;
  skid: array[0..1] of age_t;
  skid_count: skid_t;
  tl_ready: boolean;
  config_pending: boolean;
  held: held_t;

procedure drop(var p: packet_t);
begin
  p.kind := IDLE;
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
    if stage[s].kind = BEAT & stage[s].ring = stage[3].ring then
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
  end;
  undefine read_data;
  undefine skid;
  skid_count := 0;
  tl_ready := false;
  config_pending := false;
  held := 0;
end;

-- one firing is one clk_core cycle, and every register loads from the
-- values of the cycle before; arrive is tl_valid, ring the ring of the beat
-- that A1 takes, lines what the operation at A6 releases, pop a line taken
-- by the list manager and request a configuration access
ruleset arrive: boolean; ring: ring_t; lines: lines_t; pop: boolean; request: boolean do
  rule "cycle"
    (stage[6].kind != IDLE | lines = 0)
    & (stage[6].kind != CONFIG | lines <= 1)
    & (held > 0 | !pop)
    & (!config_pending | !request)
  ==>
  var room: boolean;
  var head_new: boolean;
  var take_config: boolean;
  var take_beat: boolean;
  var push: boolean;
  var base: offset_t;
  var next_stage: array[stage_t] of packet_t;
  var next_context: array[ring_t] of offset_t;
  var count: skid_t;
  begin
    room := held <= ACCEPT_HELD;
    next_stage := stage;
    next_context := context;

    -- a1 slot
    if skid_count = 0 then
      head_new := true;
    else
      head_new := skid[0] = 1;
    end;
    take_config := config_pending & room & (head_new | !CONFIG_NEW_HEAD_ONLY);
    take_beat := !take_config & skid_count > 0;
    push := arrive & tl_ready;

    -- macro write, the old word is read in the same cycle
    if WRITE_REGISTERED then
      if stage[4].kind = BEAT then
        next_context[stage[4].ring] := stage[4].result;
      end;
    end;

    -- a3 update
    if stage[3].kind = BEAT then
      base := a3_base();
      assert base = stage[3].expected "packet missed an earlier update of its ring";
      next_stage[3].result := next_offset(base);
      if !WRITE_REGISTERED then
        next_context[stage[3].ring] := next_stage[3].result;
      end;
    end;

    -- a6 merge and push into the queue
    assert held + lines - (pop ? 1 : 0) <= QUEUE "line queue overflow";
    held := held + lines - (pop ? 1 : 0);

    -- shift, nothing past a1 ever waits
    stage[6] := next_stage[5];
    stage[5] := next_stage[4];
    stage[4] := next_stage[3];
    undefine stage[4].expected;
    undefine stage[4].data;
    stage[3] := next_stage[2];
    if stage[3].kind = BEAT then
      stage[3].data := read_data;
    end;
    undefine read_data;
    if take_beat then
      stage[2].kind := BEAT;
      stage[2].ring := ring;
      stage[2].expected := issued[ring];
      undefine stage[2].data;
      undefine stage[2].result;
      issued[ring] := next_offset(issued[ring]);
      read_data := context[ring];
    elsif take_config then
      drop(stage[2]);
      stage[2].kind := CONFIG;
    else
      drop(stage[2]);
    end;
    context := next_context;

    -- skid buffer: a beat taken at the port on one edge is at a1 in the
    -- next cycle, and one that waits there twice reaches a6 in 8 cycles
    count := skid_count;
    if take_beat then
      if count = 2 then
        skid[0] := skid[1];
      else
        undefine skid[0];
      end;
      undefine skid[1];
      count := count - 1;
    end;
    for k := 0 to 1 do
      if k < count then
        assert skid[k] = 1 "beat reaches A6 more than 7 cycles after the port";
        skid[k] := 2;
      end;
    end;
    if push then
      assert count < 2 "skid buffer overflow";
      skid[count] := 1;
      count := count + 1;
    end;
    skid_count := count;

    tl_ready := skid_count <= 1 & room;

    if config_pending then
      config_pending := !take_config;
    else
      config_pending := request;
    end;
  end;
end;
