-- One bank's read-modify-write pipeline, cycle by cycle, with its frame drain

const
  LANES: 2;
  VOXELS: 3;
  DEPTH: 2;
  BUDGET: 2;
  READOUT: 2;
  NEW_PER_CYCLE: 2;

  -- true selects the rule that design review R1 found faulty: the voxel
  -- leaves the pending set when its entry is read, and a hit during the read
  -- opens a new entry instead of folding into the increment in flight
  ORIGINAL_RULE: false;

  -- false lets the drain read whenever the readout has a free beat, without
  -- counting the reads in flight
  ROOM_FOR_READS_IN_FLIGHT: true;

type
  lane_t: 0..LANES-1;
  voxel_t: 0..VOXELS-1;
  view_t: 0..1;
  slot_t: 0..DEPTH-1;
  count_t: 0..LANES*BUDGET;
  counts_t: array [view_t] of count_t;
  total_t: 0..4*LANES*BUDGET;

  -- lane choice at an edge: 0 idle, 1 marker, 2 + 2 * voxel + view increment
  choice_t: 0..2*VOXELS+1;

  lane_state_t: record
    valid: boolean;
    marker: boolean;
    voxel: voxel_t;
    view: view_t;
    held: boolean;
    sent: 0..BUDGET;
  end;

  entry_t: record
    voxel: voxel_t;
    counts: counts_t;
  end;

  stage_t: record
    valid: boolean;
    drain: boolean;
    voxel: voxel_t;
    counts: counts_t;
    data: counts_t;
  end;

  beat_t: record
    voxel: voxel_t;
    data: counts_t;
  end;

  phase_t: enum { COLLECT, DRAIN };

var
  -- increment ingress registers, as the crossbar sees them
  lane: array [lane_t] of lane_state_t;

  -- merge queue, read stage, registered read data and memory
  queue: array [slot_t] of entry_t;
  queue_valid: array [slot_t] of boolean;
  read_stage: stage_t;
  add_stage: stage_t;
  memory: array [voxel_t] of counts_t;

  -- frame control and readout
  phase: phase_t;
  marker_seen: array [lane_t] of boolean;
  next_read: 0..VOXELS;
  readout: array [0..READOUT-1] of beat_t;
  readout_length: 0..READOUT;
  next_beat: 0..VOXELS;

  -- increments that the lanes sent in the current frame
  sent: array [voxel_t] of counts_t;

function queue_empty(): boolean;
begin
  return forall i: slot_t do !queue_valid[i] end;
end;

function stage_holds(s: stage_t; v: voxel_t): boolean;
begin
  return s.valid & !s.drain & s.voxel = v;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- One call is one clock edge. An entry issued in cycle n-1 is read at edge n,
-- registered at edge n+1 and written at edge n+2. A hit seen in cycle n folds
-- into the increment in flight, and one seen in the add cycle n+1 opens a new
-- entry at the write edge.
procedure clock(c0: choice_t; c1: choice_t; pick: slot_t; first: lane_t;
                take: boolean);
var
  choice: array [lane_t] of choice_t;
  accepted: array [lane_t] of boolean;
  folded: counts_t;
  fresh: array [0..NEW_PER_CYCLE-1] of entry_t;
  fresh_count: 0..NEW_PER_CYCLE;
  room: 0..DEPTH;
  issue: boolean;
  drain_issue: boolean;
  issue_voxel: voxel_t;
  new_read: stage_t;
  new_add: stage_t;
  done: boolean;
  l: lane_t;
  v: voxel_t;
  w: view_t;
  drain_start: boolean;
  in_flight: 0..2;
begin
  choice[0] := c0;
  choice[1] := c1;
  folded[0] := 0;
  folded[1] := 0;

  -- Read issue: a queue entry, or the drain's next word when the readout
  -- has room for every read in flight
  issue := phase = COLLECT & queue_valid[pick];
  in_flight := 0;
  if ROOM_FOR_READS_IN_FLIGHT then
    if read_stage.valid & read_stage.drain then in_flight := in_flight + 1; end;
    if add_stage.valid & add_stage.drain then in_flight := in_flight + 1; end;
  end;
  drain_issue := phase = DRAIN & next_read < VOXELS
                 & readout_length + in_flight < READOUT;

  -- Drain start, from the state at the start of the cycle
  drain_start := phase = COLLECT & queue_empty() & !read_stage.valid
                 & !add_stage.valid
                 & forall i: lane_t do marker_seen[i] end;

  -- Crossbar, lanes in rotating priority. A queue that is full still takes
  -- one new voxel, into the slot that the issue frees at this edge.
  fresh_count := 0;
  undefine fresh;
  room := 0;
  for i: slot_t do
    if !queue_valid[i] | (issue & i = pick) then
      room := room + 1;
    end;
  end;
  for k: lane_t do
    l := (first + k) % LANES;
    accepted[l] := false;
    if lane[l].valid then
      if lane[l].marker then
        if marker_seen[l] then
          error "second marker from one lane";
        end;
        marker_seen[l] := true;
        accepted[l] := true;
      else
        if marker_seen[l] | phase != COLLECT then
          error "increment after the lane's marker";
        end;
        v := lane[l].voxel;
        w := lane[l].view;
        done := false;
        if !ORIGINAL_RULE & stage_holds(read_stage, v) then
          folded[w] := folded[w] + 1;
          done := true;
        end;

        -- a hit on the entry being issued travels with it to the read stage
        for i: slot_t do
          if !done & queue_valid[i] & queue[i].voxel = v then
            queue[i].counts[w] := queue[i].counts[w] + 1;
            done := true;
          end;
        end;
        for i: 0..NEW_PER_CYCLE-1 do
          if !done & i < fresh_count & fresh[i].voxel = v then
            fresh[i].counts[w] := fresh[i].counts[w] + 1;
            done := true;
          end;
        end;
        if !done & fresh_count < NEW_PER_CYCLE & fresh_count < room then
          fresh[fresh_count].voxel := v;
          fresh[fresh_count].counts[0] := 0;
          fresh[fresh_count].counts[1] := 0;
          fresh[fresh_count].counts[w] := 1;
          fresh_count := fresh_count + 1;
          done := true;
        end;
        accepted[l] := done;
      end;
    end;
  end;

  -- Port A read at this edge
  clear_stage(new_read);
  if issue | drain_issue then
    if issue then
      issue_voxel := queue[pick].voxel;
    else
      issue_voxel := next_read;
    end;
    if add_stage.valid & add_stage.voxel = issue_voxel then
      error "read on the edge that writes the same address";
    end;
    new_read.valid := true;
    new_read.drain := drain_issue;
    new_read.voxel := issue_voxel;
    new_read.data := memory[issue_voxel];
    if issue then
      new_read.counts := queue[pick].counts;
      queue_valid[pick] := false;
      undefine queue[pick];
    end;
    if drain_issue then
      new_read.counts[0] := 0;
      new_read.counts[1] := 0;
      next_read := next_read + 1;
    end;
  end;

  -- New entries
  for i: 0..NEW_PER_CYCLE-1 do
    if i < fresh_count then
      done := false;
      for j: slot_t do
        if !done & !queue_valid[j] then
          queue[j] := fresh[i];
          queue_valid[j] := true;
          done := true;
        end;
      end;
      assert done "new voxel without a free entry";
    end;
  end;

  -- Read data register, with the hits that arrived during the read cycle
  clear_stage(new_add);
  if read_stage.valid then
    new_add := read_stage;
    for i: view_t do
      new_add.counts[i] := read_stage.counts[i] + folded[i];
    end;
  end;

  -- Port B write at this edge: the sum, or the drain's clear
  if add_stage.valid then
    alias target: memory[add_stage.voxel] do
      if add_stage.drain then
        if readout_length >= READOUT then
          error "readout has no room for a word that is being cleared";
        end;
        readout[readout_length].voxel := add_stage.voxel;
        readout[readout_length].data := add_stage.data;
        readout_length := readout_length + 1;
        target[0] := 0;
        target[1] := 0;
      else
        for i: view_t do
          target[i] := add_stage.data[i] + add_stage.counts[i];
        end;
      end;
    end;
  end;
  read_stage := new_read;
  add_stage := new_add;

  -- Readout, checked against the frame's increments
  if take then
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

  -- Frame control
  if drain_start then
    phase := DRAIN;
    next_read := 0;
    next_beat := 0;
  elsif phase = DRAIN & next_beat = VOXELS then
    assert !read_stage.valid & !add_stage.valid & readout_length = 0
      "lanes resume with a drain word in flight";
    phase := COLLECT;
    undefine next_read;
    undefine next_beat;
    for i: voxel_t do
      sent[i][0] := 0;
      sent[i][1] := 0;
    end;
    for i: lane_t do
      marker_seen[i] := false;
      lane[i].held := false;
      lane[i].sent := 0;
    end;
  end;

  -- Lanes present their next word where the last one was taken
  for i: lane_t do
    if !lane[i].valid | accepted[i] then
      undefine lane[i].marker;
      undefine lane[i].voxel;
      undefine lane[i].view;
      lane[i].valid := false;
      if choice[i] = 1 then
        lane[i].valid := true;
        lane[i].marker := true;
        lane[i].held := true;
      elsif choice[i] >= 2 then
        v := (choice[i] - 2) / 2;
        w := (choice[i] - 2) % 2;
        lane[i].valid := true;
        lane[i].marker := false;
        lane[i].voxel := v;
        lane[i].view := w;
        lane[i].sent := lane[i].sent + 1;
        sent[v][w] := sent[v][w] + 1;
      end;
    end;
  end;
end;

function choice_allowed(l: lane_t; c: choice_t): boolean;
begin
  if c = 0 then
    return true;
  end;
  if lane[l].held then
    return false;
  end;
  return c = 1 | lane[l].sent < BUDGET;
end;

ruleset c0: choice_t; c1: choice_t; pick: slot_t; first: lane_t;
        take: boolean do
  rule "clock edge"
    choice_allowed(0, c0) & choice_allowed(1, c1)
    & (queue_valid[pick] | (pick = 0 & queue_empty()))
    & (!take | readout_length > 0)
  ==>
  begin
    clock(c0, c1, pick, first, take);
  end;
end;

startstate "after reset and clear"
begin
  for i: lane_t do
    undefine lane[i];
    lane[i].valid := false;
    lane[i].held := false;
    lane[i].sent := 0;
    marker_seen[i] := false;
  end;
  for i: slot_t do
    queue_valid[i] := false;
    undefine queue[i];
  end;
  clear_stage(read_stage);
  clear_stage(add_stage);
  for v: voxel_t do
    for w: view_t do
      memory[v][w] := 0;
      sent[v][w] := 0;
    end;
  end;
  phase := COLLECT;
  undefine next_read;
  undefine next_beat;
  undefine readout;
  readout_length := 0;
end;

-- Every increment is in memory or on its way there, exactly once
function outstanding(v: voxel_t; w: view_t): total_t;
var
  total: total_t;
begin
  total := memory[v][w];
  for i: slot_t do
    if queue_valid[i] & queue[i].voxel = v then
      total := total + queue[i].counts[w];
    end;
  end;
  if stage_holds(read_stage, v) then
    total := total + read_stage.counts[w];
  end;
  if stage_holds(add_stage, v) then
    total := total + add_stage.counts[w];
  end;
  for l: lane_t do
    if lane[l].valid & !lane[l].marker & lane[l].voxel = v
       & lane[l].view = w then
      total := total + 1;
    end;
  end;
  return total;
end;

invariant "no increment lost or counted twice"
  phase = COLLECT ->
    forall v: voxel_t do forall w: view_t do
      outstanding(v, w) = sent[v][w]
    end end;

-- The original rule makes a second entry by design, and its failure is
-- the read on the write edge that follows.
function places(v: voxel_t): 0..DEPTH+2;
var
  count: 0..DEPTH+2;
begin
  count := 0;
  for i: slot_t do
    if queue_valid[i] & queue[i].voxel = v then
      count := count + 1;
    end;
  end;
  if stage_holds(read_stage, v) then
    count := count + 1;
  end;
  if stage_holds(add_stage, v) then
    count := count + 1;
  end;
  return count;
end;

invariant "one entry per pending voxel"
  !ORIGINAL_RULE -> forall v: voxel_t do places(v) <= 1 end;

invariant "drain reads the frame's counts"
  phase = DRAIN ->
    forall v: voxel_t do
      v >= next_read -> memory[v] = sent[v]
    end;

-- The lanes resume at the edge that takes the last beat, so the state just
-- before it is the one to reach.
liveness "a frame can always drain"
  phase = DRAIN & next_beat = VOXELS - 1 & readout_length > 0;
