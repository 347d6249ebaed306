-- Bank protocol at message level: merge queue, frame barrier and drain

const
  LANES: 2;
  VOXELS: 3;
  DEPTH: 2;
  FLIGHT: 2;
  STREAM: 2;
  BUDGET: 2;
  READOUT: 2;

  -- true gives the lanes their resume when the last beat is taken, before
  -- the last clear is written
  EARLY_RESUME: false;

type
  lane_t: 0..LANES-1;
  voxel_t: 0..VOXELS-1;
  view_t: 0..1;
  frame_t: 0..1;
  count_t: 0..LANES*BUDGET;
  total_t: 0..4*LANES*BUDGET;
  counts_t: array [view_t] of count_t;

  message_t: record
    marker: boolean;
    voxel: voxel_t;
    view: view_t;
    frame: frame_t;
  end;

  lane_state_t: record
    held: boolean;
    resume: boolean;
    sent: 0..BUDGET;
    frame: frame_t;
    stream: array [0..STREAM-1] of message_t;
    length: 0..STREAM;
  end;

  entry_t: record
    voxel: voxel_t;
    counts: counts_t;
  end;

  flight_t: record
    voxel: voxel_t;
    data: counts_t;
    counts: counts_t;
  end;

  beat_t: record
    voxel: voxel_t;
    data: counts_t;
  end;

  phase_t: enum { COLLECT, DRAIN };

var
  lane: array [lane_t] of lane_state_t;

  -- merge queue and the read-modify-writes between read and write
  queue: array [0..DEPTH-1] of entry_t;
  queue_valid: array [0..DEPTH-1] of boolean;
  flight: array [0..FLIGHT-1] of flight_t;
  flight_length: 0..FLIGHT;
  memory: array [voxel_t] of counts_t;

  -- frame control and readout
  phase: phase_t;
  frame: frame_t;
  marker_seen: array [lane_t] of boolean;
  next_read: 0..VOXELS;
  clear_pending: array [voxel_t] of boolean;
  readout: array [0..READOUT-1] of beat_t;
  readout_length: 0..READOUT;
  next_beat: 0..VOXELS;

  -- increments that the lanes sent in the current frame
  sent: array [voxel_t] of counts_t;

function in_flight(v: voxel_t): boolean;
begin
  for i: 0..FLIGHT-1 do
    if i < flight_length & flight[i].voxel = v then
      return true;
    end;
  end;
  return false;
end;

function queued(v: voxel_t): boolean;
begin
  return exists i: 0..DEPTH-1 do queue_valid[i] & queue[i].voxel = v end;
end;

function queue_free(): boolean;
begin
  return exists i: 0..DEPTH-1 do !queue_valid[i] end;
end;

-- A word read by the drain counts as zero from the read on, though its clear
-- is written later.
function outstanding(v: voxel_t; w: view_t): total_t;
var
  total: total_t;
begin
  if clear_pending[v] then
    total := 0;
  else
    total := memory[v][w];
  end;
  for i: 0..DEPTH-1 do
    if queue_valid[i] & queue[i].voxel = v then
      total := total + queue[i].counts[w];
    end;
  end;
  for i: 0..FLIGHT-1 do
    if i < flight_length & flight[i].voxel = v then
      total := total + flight[i].counts[w];
    end;
  end;
  for l: lane_t do
    for i: 0..STREAM-1 do
      if i < lane[l].length & !lane[l].stream[i].marker
         & lane[l].stream[i].voxel = v
         & lane[l].stream[i].view = w then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

procedure pop_stream(l: lane_t);
begin
  for i: 1..STREAM-1 do
    if i < lane[l].length then
      lane[l].stream[i - 1] := lane[l].stream[i];
    end;
  end;
  lane[l].length := lane[l].length - 1;
  undefine lane[l].stream[lane[l].length];
end;

-- Increment arrival at the top
procedure take_increment(l: lane_t; m: message_t);
var
  done: boolean;
begin
  if marker_seen[l] then
    error "increment after the lane's marker";
  end;
  if phase != COLLECT then
    error "increment during the drain";
  end;
  if m.frame != frame then
    error "increment of another frame";
  end;

  done := false;
  for i: 0..FLIGHT-1 do
    if i < flight_length & flight[i].voxel = m.voxel then
      flight[i].counts[m.view] := flight[i].counts[m.view] + 1;
      done := true;
    end;
  end;
  for i: 0..DEPTH-1 do
    if !done & queue_valid[i] & queue[i].voxel = m.voxel then
      queue[i].counts[m.view] := queue[i].counts[m.view] + 1;
      done := true;
    end;
  end;
  for i: 0..DEPTH-1 do
    if !done & !queue_valid[i] then
      queue_valid[i] := true;
      queue[i].voxel := m.voxel;
      queue[i].counts[0] := 0;
      queue[i].counts[1] := 0;
      queue[i].counts[m.view] := 1;
      done := true;
    end;
  end;
  assert done "increment taken without room";
end;

-- Lanes
ruleset l: lane_t; v: voxel_t; w: view_t do
  rule "lane sends increment"
    !lane[l].held & lane[l].sent < BUDGET & lane[l].length < STREAM
  ==>
  begin
    alias slot: lane[l].stream[lane[l].length] do
      slot.marker := false;
      slot.voxel := v;
      slot.view := w;
      slot.frame := lane[l].frame;
    end;
    lane[l].length := lane[l].length + 1;
    lane[l].sent := lane[l].sent + 1;
    sent[v][w] := sent[v][w] + 1;
  end;
end;

ruleset l: lane_t do
  rule "lane sends marker"
    !lane[l].held & lane[l].length < STREAM
  ==>
  begin
    alias slot: lane[l].stream[lane[l].length] do
      slot.marker := true;
      undefine slot.voxel;
      undefine slot.view;
      slot.frame := lane[l].frame;
    end;
    lane[l].length := lane[l].length + 1;
    lane[l].held := true;
  end;

  rule "lane takes resume"
    lane[l].resume
  ==>
  begin
    if !lane[l].held then
      error "resume to a lane that is not held";
    end;
    lane[l].resume := false;
    lane[l].held := false;
    lane[l].sent := 0;
    lane[l].frame := 1 - lane[l].frame;
  end;
end;

-- Crossbar
ruleset l: lane_t do
  rule "top takes marker"
    lane[l].length > 0 & lane[l].stream[0].marker
  ==>
  begin
    if marker_seen[l] then
      error "second marker from one lane";
    end;
    if lane[l].stream[0].frame != frame then
      error "marker of another frame";
    end;
    marker_seen[l] := true;
    pop_stream(l);
  end;

  -- A new voxel waits for a free entry, and a hit on a pending voxel never
  -- waits.
  rule "top takes increment"
    lane[l].length > 0 & !lane[l].stream[0].marker
    & (in_flight(lane[l].stream[0].voxel) | queued(lane[l].stream[0].voxel)
       | queue_free() | marker_seen[l] | phase != COLLECT)
  ==>
  begin
    take_increment(l, lane[l].stream[0]);
    pop_stream(l);
  end;
end;

-- Bank read and write
ruleset i: 0..DEPTH-1 do
  rule "bank reads entry"
    queue_valid[i] & flight_length < FLIGHT
  ==>
  begin
    assert !in_flight(queue[i].voxel)
      "read of a voxel with a write outstanding";
    alias slot: flight[flight_length] do
      slot.voxel := queue[i].voxel;
      slot.data := memory[queue[i].voxel];
      slot.counts := queue[i].counts;
    end;
    flight_length := flight_length + 1;
    queue_valid[i] := false;
    undefine queue[i];
  end;
end;

rule "bank writes"
  flight_length > 0
==>
begin
  alias head: flight[0] do
    for w: view_t do
      memory[head.voxel][w] := head.data[w] + head.counts[w];
    end;
  end;
  for i: 1..FLIGHT-1 do
    if i < flight_length then
      flight[i - 1] := flight[i];
    end;
  end;
  flight_length := flight_length - 1;
  undefine flight[flight_length];
end;

-- Frame barrier and drain
rule "drain starts"
  phase = COLLECT & forall l: lane_t do marker_seen[l] end
  & !(exists i: 0..DEPTH-1 do queue_valid[i] end) & flight_length = 0
==>
begin
  phase := DRAIN;
  next_read := 0;
  next_beat := 0;
end;

rule "drain reads"
  phase = DRAIN & next_read < VOXELS & readout_length < READOUT
==>
begin
  readout[readout_length].voxel := next_read;
  readout[readout_length].data := memory[next_read];
  readout_length := readout_length + 1;
  clear_pending[next_read] := true;
  next_read := next_read + 1;
end;

ruleset v: voxel_t do
  rule "drain clears"
    clear_pending[v]
  ==>
  begin
    memory[v][0] := 0;
    memory[v][1] := 0;
    clear_pending[v] := false;
  end;
end;

rule "neighbor takes beat"
  readout_length > 0
==>
begin
  if phase != DRAIN | next_beat >= VOXELS then
    error "beat outside a drain";
  end;
  if readout[0].voxel != next_beat then
    error "beat out of order";
  end;
  if readout[0].data != sent[next_beat] then
    error "beat differs from the frame's increments";
  end;
  next_beat := next_beat + 1;
  for i: 1..READOUT-1 do
    if i < readout_length then
      readout[i - 1] := readout[i];
    end;
  end;
  readout_length := readout_length - 1;
  undefine readout[readout_length];
end;

rule "drain ends"
  phase = DRAIN & next_beat = VOXELS
  & (EARLY_RESUME | forall v: voxel_t do !clear_pending[v] end)
==>
begin
  for l: lane_t do
    lane[l].resume := true;
    marker_seen[l] := false;
  end;
  for v: voxel_t do
    sent[v][0] := 0;
    sent[v][1] := 0;
  end;
  frame := 1 - frame;
  phase := COLLECT;
  undefine next_read;
  undefine next_beat;
end;

startstate "after reset and clear"
begin
  for l: lane_t do
    lane[l].held := false;
    lane[l].resume := false;
    lane[l].sent := 0;
    lane[l].frame := 0;
    undefine lane[l].stream;
    lane[l].length := 0;
    marker_seen[l] := false;
  end;
  for i: 0..DEPTH-1 do
    queue_valid[i] := false;
    undefine queue[i];
  end;
  undefine flight;
  flight_length := 0;
  for v: voxel_t do
    memory[v][0] := 0;
    memory[v][1] := 0;
    sent[v][0] := 0;
    sent[v][1] := 0;
    clear_pending[v] := false;
  end;
  phase := COLLECT;
  frame := 0;
  undefine next_read;
  undefine next_beat;
  undefine readout;
  readout_length := 0;
end;

-- Every increment is in memory or on its way there, exactly once
invariant "no increment lost or counted twice"
  phase = COLLECT ->
    forall v: voxel_t do forall w: view_t do
      outstanding(v, w) = sent[v][w]
    end end;

invariant "drain reads the frame's counts"
  phase = DRAIN ->
    forall v: voxel_t do
      v >= next_read -> memory[v] = sent[v]
    end;

invariant "one write outstanding per voxel"
  forall i: 0..FLIGHT-1 do forall j: 0..FLIGHT-1 do
    (i < j & j < flight_length) -> flight[i].voxel != flight[j].voxel
  end end;

liveness "a frame can always drain"
  phase = DRAIN & next_beat = VOXELS;
