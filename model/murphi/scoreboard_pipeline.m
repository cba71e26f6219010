const
  SLOTS: 3;
  QUADS: 2;
  TRIANGLES: 2;
  WRITES: 3;
  N_TRI: 2;
  QUEUE_DEPTH: 2;
  TRI_FIFO: 2;
  CLASS_LAT: 2;
  LOOKAHEAD: 2;
  WREQ_DEPTH: 4;
  WREQ_MARGIN: 3;
  LANE_LAT: 2;
  SETUP_CYCLES: 2;
  PSB_DEPTH: 1;
  PROGRESS_LIMIT: 4;

  -- rule variants and planted faults, all false for the specified rules
  MARKED_TRIANGLE: false;
  SINGLE_CLASS_BIT: false;
  NO_ALMOST_FULL: false;
  NO_COMPLETION_MERGE: false;

type
  slot_t: 0..SLOTS-1;
  slot_or_none_t: 0..SLOTS;
  quad_t: 0..QUADS-1;
  tid_t: 0..TRIANGLES-1;
  tcount_t: 0..TRIANGLES;
  ver_t: 0..WRITES;
  side_t: 1..(1 << QUADS) - 1;
  smask_t: array [slot_t] of boolean;
  qmask_t: array [quad_t] of boolean;

  triangle_t: record
    names: smask_t;
    ver: array [slot_t] of ver_t;
    marked: boolean;
    done: boolean;
  end;

  entry_t: record
    has_vertex: boolean;
    vslot: slot_t;
    vside: side_t;
    vver: ver_t;
    has_triangle: boolean;
  end;

  sb_state_t: enum { EMPTY, PENDING, VALID };

  warp_req_t: record
    slot: slot_t;
    quad: quad_t;
  end;

  lane_stage_t: record
    valid: boolean;
    slot: slot_t;
    quad: quad_t;
    ver: ver_t;
  end;

  class_stage_t: record
    valid: boolean;
    slot: slot_t;
    side: side_t;
    ver: ver_t;
  end;

  tq_t: record
    tid: tid_t;
    quad: quad_t;
    last: boolean;
  end;

var
  -- upstream
  writes_sent: 0..WRITES;
  upstream_ver: array [slot_t] of ver_t;

  -- triangles by acceptance order
  tri: array [tid_t] of triangle_t;
  tri_sent: tcount_t;
  tri_left: tcount_t;
  tri_classified: tcount_t;
  tri_retired: tcount_t;

  -- input queue
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;
  in_ready: boolean;

  -- vertex buffer and class pipeline
  use: array [slot_t] of 0..N_TRI;
  loaded: array [slot_t] of boolean;
  class_pending: array [slot_t] of boolean;
  vb_ver: array [slot_t] of ver_t;
  side: array [slot_t] of side_t;
  side_ver: array [slot_t] of ver_t;
  class_pipe: array [0..CLASS_LAT-1] of class_stage_t;

  -- sequencer replay
  replay_valid: boolean;
  replay_tid: tid_t;
  replay_left: qmask_t;

  -- scoreboard
  sb: array [slot_t] of array [quad_t] of sb_state_t;
  wreq: array [0..WREQ_DEPTH-1] of warp_req_t;
  wreq_count: 0..WREQ_DEPTH;
  almost_full: boolean;
  lookahead: array [0..LOOKAHEAD-1] of tq_t;
  la_count: 0..LOOKAHEAD;

  -- warp lane and store
  lane: array [0..LANE_LAT-1] of lane_stage_t;
  wdone_valid: boolean;
  wdone: warp_req_t;
  wvs: array [slot_t] of array [quad_t] of ver_t;

  -- plane setup and plane-set buffer
  setup_count: 0..SETUP_CYCLES;
  setup_tq: tq_t;
  psb_count: 0..PSB_DEPTH;
  psb_reserved: 0..PSB_DEPTH;
  psb_can_reserve: boolean;
  last_emit_valid: boolean;
  last_emit: tq_t;

  quiet: 0..PROGRESS_LIMIT;

function decode(m: 0..(1 << SLOTS) - 1): smask_t;
var r: smask_t;
begin
  for s: slot_t do r[s] := ((m >> s) & 1) = 1; endfor;
  return r;
end;

function in_lane(s: slot_t; q: quad_t): boolean;
begin
  for i: 0..WREQ_DEPTH-1 do
    if i < wreq_count then
      if wreq[i].slot = s & wreq[i].quad = q then return true; endif;
    endif;
  endfor;
  for i: 0..LANE_LAT-1 do
    if lane[i].valid then
      if lane[i].slot = s & lane[i].quad = q then return true; endif;
    endif;
  endfor;
  if wdone_valid then
    if wdone.slot = s & wdone.quad = q then return true; endif;
  endif;
  return false;
end;

function users(s: slot_t): tcount_t;
var n: tcount_t;
begin
  n := 0;
  for t: tid_t do
    if t >= tri_retired & t < tri_left then
      if tri[t].names[s] then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function work_remains(): boolean;
begin
  return queue_count > 0 | tri_retired != tri_sent | psb_count > 0
       | exists i: 0..CLASS_LAT-1 do class_pipe[i].valid endexists;
end;

startstate "reset"
begin
  writes_sent := 0;
  tri_sent := 0;
  tri_left := 0;
  tri_classified := 0;
  tri_retired := 0;
  queue_count := 0;
  in_ready := true;
  for s: slot_t do
    upstream_ver[s] := 0;
    use[s] := 0;
    loaded[s] := false;
    class_pending[s] := false;
    vb_ver[s] := 0;
    side_ver[s] := 0;
    for q: quad_t do
      sb[s][q] := EMPTY;
    endfor;
  endfor;
  for i: 0..CLASS_LAT-1 do
    class_pipe[i].valid := false;
  endfor;
  replay_valid := false;
  wreq_count := 0;
  almost_full := false;
  la_count := 0;
  for i: 0..LANE_LAT-1 do
    lane[i].valid := false;
  endfor;
  wdone_valid := false;
  setup_count := 0;
  psb_count := 0;
  psb_reserved := 0;
  psb_can_reserve := true;
  last_emit_valid := false;
  quiet := 0;
end;

-- ps_ready and ret_ready are driven together to keep the run short
ruleset vslot: slot_or_none_t; vside: side_t; names: 0..(1 << SLOTS) - 1; ready: boolean do
rule "clock"
  (vslot = SLOTS -> vside = 1)
  & (vslot != SLOTS -> writes_sent < WRITES & in_ready)
  & (names != 0 -> tri_sent < TRIANGLES & in_ready)
==>
var
  sb_old: array [slot_t] of array [quad_t] of sb_state_t;
  pending_old: array [slot_t] of boolean;
  in_use_old: array [slot_t] of boolean;
  done_old_valid: boolean;
  done_old: warp_req_t;
  setup_free: boolean;
  land: boolean;
  land_slot: slot_t;
  fifo_space: boolean;
  leave: boolean;
  progress: boolean;
  issued: boolean;
  issue_tq: tq_t;
  merged: sb_state_t;
  q: quad_t;
  t: tid_t;
  younger: boolean;
  unwritten: boolean;
  covered: qmask_t;
  found: boolean;
  wrote: boolean;
  write_req: warp_req_t;
  e: entry_t;
begin
  -- registered values seen by this cycle
  for s: slot_t do
    sb_old[s] := sb[s];
    pending_old[s] := class_pending[s];
    in_use_old[s] := use[s] > 0;
  endfor;
  done_old_valid := wdone_valid;
  done_old := wdone;
  progress := false;

  -- head write tests the registered in-use vector
  land := false;
  undefine land_slot;
  if queue_count > 0 then
    if queue[0].has_vertex then
      if !in_use_old[queue[0].vslot] then
        land := true;
        land_slot := queue[0].vslot;
      endif;
    endif;
  endif;

  -- plane-set output
  if psb_count > 0 & ready then
    psb_count := psb_count - 1;
    progress := true;
  endif;

  -- credit handshake
  if tri_retired < tri_sent & ready then
    if tri[tri_retired].done then
      for s: slot_t do
        if tri[tri_retired].names[s] then use[s] := use[s] - 1; endif;
      endfor;
      undefine tri[tri_retired];
      tri_retired := tri_retired + 1;
      progress := true;
    endif;
  endif;

  -- plane setup finishes
  setup_free := setup_count <= 1;
  if setup_count = 1 then
    if last_emit_valid then
      assert last_emit.tid < setup_tq.tid
           | (last_emit.tid = setup_tq.tid & last_emit.quad < setup_tq.quad) "emission out of order";
    endif;
    last_emit_valid := true;
    last_emit := setup_tq;
    psb_reserved := psb_reserved - 1;
    assert psb_count < PSB_DEPTH "plane-set buffer overflow";
    psb_count := psb_count + 1;
    if setup_tq.last then
      assert !tri[setup_tq.tid].done "triangle finished twice";
      tri[setup_tq.tid].done := true;
    endif;
    undefine setup_tq;
    progress := true;
  endif;
  if setup_count > 0 then setup_count := setup_count - 1; endif;

  -- issue stage reads the registered state array
  issued := false;
  if la_count > 0 & setup_free & psb_can_reserve then
    issue_tq := lookahead[0];
    t := issue_tq.tid;
    q := issue_tq.quad;
    if forall s: slot_t do tri[t].names[s] -> sb_old[s][q] = VALID endforall then
      for s: slot_t do
        if tri[t].names[s] then
          assert wvs[s][q] = tri[t].ver[s] "emission reads another write's warp";
          if lane[LANE_LAT-1].valid then
            assert !(lane[LANE_LAT-1].slot = s & lane[LANE_LAT-1].quad = q) "setup read meets store write";
          endif;
        endif;
      endfor;
      issued := true;
      setup_tq := issue_tq;
      setup_count := SETUP_CYCLES;
      psb_reserved := psb_reserved + 1;
      for i: 0..LOOKAHEAD-2 do
        lookahead[i] := lookahead[i+1];
      endfor;
      undefine lookahead[LOOKAHEAD-1];
      la_count := la_count - 1;
      progress := true;
    endif;
  endif;

  -- completion of the store write made last cycle
  if wdone_valid then
    assert sb[wdone.slot][wdone.quad] = PENDING "completion for an entry that is not pending";
    sb[wdone.slot][wdone.quad] := VALID;
    progress := true;
  endif;

  -- warp lane writes the store and shifts
  wrote := lane[LANE_LAT-1].valid;
  if wrote then
    write_req.slot := lane[LANE_LAT-1].slot;
    write_req.quad := lane[LANE_LAT-1].quad;
    wvs[write_req.slot][write_req.quad] := lane[LANE_LAT-1].ver;
    wdone := write_req;
  else
    undefine wdone;
  endif;
  wdone_valid := wrote;
  for i := LANE_LAT-1 to 1 by -1 do
    lane[i] := lane[i-1];
  endfor;
  if wreq_count > 0 then
    lane[0].valid := true;
    lane[0].slot := wreq[0].slot;
    lane[0].quad := wreq[0].quad;
    assert loaded[wreq[0].slot] "warp of an unwritten slot";
    if land then
      assert land_slot != wreq[0].slot "warp reads a slot being written";
    endif;
    lane[0].ver := vb_ver[wreq[0].slot];
    for i: 0..WREQ_DEPTH-2 do
      wreq[i] := wreq[i+1];
    endfor;
    undefine wreq[WREQ_DEPTH-1];
    wreq_count := wreq_count - 1;
  else
    undefine lane[0];
    lane[0].valid := false;
  endif;

  -- request stage, merging this cycle's completion and invalidation
  if replay_valid & (NO_ALMOST_FULL | !almost_full) & la_count < LOOKAHEAD then
    t := replay_tid;
    found := false;
    for r: quad_t do
      if !found & replay_left[r] then q := r; found := true; endif;
    endfor;
    for s: slot_t do
      if tri[t].names[s] then
        assert !(land & land_slot = s) "invalidation meets a request of its slot";
        merged := sb_old[s][q];
        if done_old_valid & !NO_COMPLETION_MERGE then
          if done_old.slot = s & done_old.quad = q then merged := VALID; endif;
        endif;
        if merged = EMPTY then
          assert !in_lane(s, q) "entry requested twice";
          assert wreq_count < WREQ_DEPTH "warp-request FIFO overflow";
          wreq[wreq_count].slot := s;
          wreq[wreq_count].quad := q;
          wreq_count := wreq_count + 1;
          merged := PENDING;
        endif;
        sb[s][q] := merged;
      endif;
    endfor;
    replay_left[q] := false;
    lookahead[la_count].tid := t;
    lookahead[la_count].quad := q;
    lookahead[la_count].last := forall r: quad_t do !replay_left[r] endforall;
    la_count := la_count + 1;
    if lookahead[la_count-1].last then
      replay_valid := false;
      undefine replay_tid;
      undefine replay_left;
    endif;
    progress := true;
  endif;

  -- classification of the triangle FIFO head
  if !replay_valid & tri_classified < tri_left then
    t := tri_classified;
    if !tri[t].marked & !exists s: slot_t do tri[t].names[s] & pending_old[s] endexists then
      unwritten := false;
      for r: quad_t do covered[r] := false; endfor;
      for s: slot_t do
        if tri[t].names[s] then
          assert loaded[s] = (tri[t].ver[s] != 0) "loaded bit disagrees with upstream";
          if loaded[s] then
            assert side_ver[s] = tri[t].ver[s] "classified with side bits of another write";
            for r: quad_t do
              if ((side[s] >> r) & 1) = 1 then covered[r] := true; endif;
            endfor;
          else
            unwritten := true;
          endif;
        endif;
      endfor;
      if unwritten then
        tri[t].done := true;
      else
        replay_valid := true;
        replay_tid := t;
        replay_left := covered;
      endif;
      tri_classified := tri_classified + 1;
      progress := true;
    endif;
  endif;

  -- class pipeline result
  if class_pipe[CLASS_LAT-1].valid then
    younger := false;
    for i: 0..CLASS_LAT-2 do
      if class_pipe[i].valid then
        if class_pipe[i].slot = class_pipe[CLASS_LAT-1].slot then younger := true; endif;
      endif;
    endfor;
    side[class_pipe[CLASS_LAT-1].slot] := class_pipe[CLASS_LAT-1].side;
    side_ver[class_pipe[CLASS_LAT-1].slot] := class_pipe[CLASS_LAT-1].ver;
    if SINGLE_CLASS_BIT | !younger then
      class_pending[class_pipe[CLASS_LAT-1].slot] := false;
    endif;
    progress := true;
  endif;
  for i := CLASS_LAT-1 to 1 by -1 do
    class_pipe[i] := class_pipe[i-1];
  endfor;
  undefine class_pipe[0];
  class_pipe[0].valid := false;

  -- input queue head
  if land then
    assert users(land_slot) = 0 "vertex write lands in a slot in use";
    for r: quad_t do
      assert !in_lane(land_slot, r) "vertex write lands while a warp reads the slot";
      assert sb[land_slot][r] != PENDING "vertex write invalidates a pending entry";
      sb[land_slot][r] := EMPTY;
      undefine wvs[land_slot][r];
    endfor;
    vb_ver[land_slot] := queue[0].vver;
    loaded[land_slot] := true;
    class_pending[land_slot] := true;
    class_pipe[0].valid := true;
    class_pipe[0].slot := land_slot;
    class_pipe[0].side := queue[0].vside;
    class_pipe[0].ver := queue[0].vver;
    for i: tid_t do
      if i >= tri_left & i < tri_sent then tri[i].marked := false; endif;
      if i >= tri_classified & i < tri_left then tri[i].marked := false; endif;
    endfor;
    queue[0].has_vertex := false;
    undefine queue[0].vslot;
    undefine queue[0].vside;
    undefine queue[0].vver;
    progress := true;
  endif;

  leave := false;
  if queue_count > 0 then
    if queue[0].has_triangle & tri_left - tri_classified < TRI_FIFO & tri_left - tri_retired < N_TRI then
      if !queue[0].has_vertex then
        leave := true;
      elsif MARKED_TRIANGLE & in_use_old[queue[0].vslot] then
        leave := true;
        tri[tri_left].marked := true;
      endif;
    endif;
  endif;
  if leave then
    for s: slot_t do
      if tri[tri_left].names[s] then use[s] := use[s] + 1; endif;
    endfor;
    tri_left := tri_left + 1;
    queue[0].has_triangle := false;
    progress := true;
  endif;

  if queue_count > 0 then
    if !queue[0].has_vertex & !queue[0].has_triangle then
      for i: 0..QUEUE_DEPTH-2 do
        queue[i] := queue[i+1];
      endfor;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
    endif;
  endif;

  -- upstream transfer, vertex ordered ahead of its triangle
  if vslot != SLOTS | names != 0 then
    assert queue_count < QUEUE_DEPTH "input queue overflow";
    undefine e;
    e.has_vertex := vslot != SLOTS;
    e.has_triangle := names != 0;
    if vslot != SLOTS then
      writes_sent := writes_sent + 1;
      upstream_ver[vslot] := writes_sent;
      e.vslot := vslot;
      e.vside := vside;
      e.vver := writes_sent;
    endif;
    if names != 0 then
      undefine tri[tri_sent];
      tri[tri_sent].names := decode(names);
      for s: slot_t do
        if tri[tri_sent].names[s] then tri[tri_sent].ver[s] := upstream_ver[s]; endif;
      endfor;
      tri[tri_sent].marked := false;
      tri[tri_sent].done := false;
      tri_sent := tri_sent + 1;
    endif;
    queue[queue_count] := e;
    queue_count := queue_count + 1;
  endif;

  -- registered flags for the next cycle
  in_ready := queue_count < QUEUE_DEPTH;
  almost_full := WREQ_DEPTH - wreq_count < WREQ_MARGIN;
  psb_can_reserve := psb_count + psb_reserved < PSB_DEPTH;

  -- bounded progress while downstream is ready
  if progress | !work_remains() then
    quiet := 0;
  elsif ready then
    assert quiet < PROGRESS_LIMIT "no progress for PROGRESS_LIMIT cycles with work pending";
    quiet := quiet + 1;
  endif;
end;
end;

invariant "pending entry has its warp in flight"
  forall s: slot_t do forall q: quad_t do
    (sb[s][q] = PENDING) = in_lane(s, q)
  endforall endforall;

invariant "use counters match triangles in flight"
  forall s: slot_t do use[s] = users(s) endforall;

invariant "look-ahead and warp FIFO within depth"
  la_count <= LOOKAHEAD & wreq_count <= WREQ_DEPTH;

function write_waits_with_triangle(): boolean;
begin
  if queue_count = 0 then return false; endif;
  if !queue[0].has_vertex | !queue[0].has_triangle then return false; endif;
  return use[queue[0].vslot] > 0;
end;

function two_writes_in_class(): boolean;
begin
  if !class_pipe[0].valid | !class_pipe[1].valid then return false; endif;
  return class_pipe[0].slot = class_pipe[1].slot;
end;

cover "write and triangle of one entry wait on a slot in use"
  write_waits_with_triangle();

cover "two writes to one slot in the class pipeline"
  two_writes_in_class();

cover "three warp requests from one triangle-quadrant"
  wreq_count >= 3;

cover "request stage held by almost-full"
  almost_full & replay_valid;

cover "issue waits for plane-set buffer space"
  la_count > 0 & !psb_can_reserve & setup_count = 0;

cover "emission in plane setup"
  setup_count > 0;
