const
  SLOTS: 2;
  QUADS: 2;
  TRIANGLES: 3;
  WRITES: 3;
  CONFIGS: 1;
  N_TRI: 2;
  QUEUE_DEPTH: 2;
  TRI_FIFO: 2;
  CLASS_DEPTH: 2;
  LOOKAHEAD: 2;
  PSB_DEPTH: 1;

  -- rule variants, all false for the specified rules
  MARKED_TRIANGLE: false;
  SINGLE_CLASS_BIT: false;
  RASTER_WAITS_FOR_CONFIG: false;

type
  slot_t: 0..SLOTS-1;
  quad_t: 0..QUADS-1;
  tid_t: 0..TRIANGLES-1;
  tcount_t: 0..TRIANGLES;
  ver_t: 0..WRITES;
  epoch_t: 0..CONFIGS;
  use_t: 0..N_TRI;
  qmask_t: array [quad_t] of boolean;
  smask_t: array [slot_t] of boolean;

  stage_t: enum { T_QUEUE, T_CLASS, T_SETUP, T_CREDIT };

  triangle_t: record
    stage: stage_t;
    names: smask_t;
    ver: array [slot_t] of ver_t;
    epoch: epoch_t;
    marked: boolean;
    covered: qmask_t;
    requested: qmask_t;
    issued: qmask_t;
    finished: qmask_t;
  end;

  entry_t: record
    has_vertex: boolean;
    vslot: slot_t;
    vver: ver_t;
    has_triangle: boolean;
  end;

  sb_state_t: enum { EMPTY, PENDING, VALID };
  warp_t: enum { W_IDLE, W_QUEUED, W_READ, W_WRITTEN };

  sb_entry_t: record
    state: sb_state_t;
    warp: warp_t;
    warp_ver: ver_t;
    warp_epoch: epoch_t;
    wvs_ver: ver_t;
    wvs_epoch: epoch_t;
  end;

  slot_state_t: record
    use: use_t;
    loaded: boolean;
    class_pending: boolean;
    vb_ver: ver_t;
    side_ver: ver_t;
    side_epoch: epoch_t;
  end;

  class_job_t: record
    slot: slot_t;
    ver: ver_t;
  end;

  config_t: enum { C_IDLE, C_DRAIN };

var
  -- upstream
  writes_sent: 0..WRITES;
  configs_sent: 0..CONFIGS;
  upstream_ver: array [slot_t] of ver_t;

  -- triangles by acceptance order
  tri: array [tid_t] of triangle_t;
  tri_sent: tcount_t;
  tri_retired: tcount_t;

  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;

  slot: array [slot_t] of slot_state_t;
  sb: array [slot_t] of array [quad_t] of sb_entry_t;

  class_pipe: array [0..CLASS_DEPTH-1] of class_job_t;
  class_count: 0..CLASS_DEPTH;

  setup_busy: boolean;
  setup_tid: tid_t;
  setup_quad: quad_t;
  psb_count: 0..PSB_DEPTH;
  psb_reserved: 0..PSB_DEPTH;
  last_emit_tid: tcount_t;
  last_emit_quad: quad_t;

  cfg_state: config_t;
  cfg_epoch: epoch_t;

-- helpers

function live(t: tid_t): boolean;
begin
  return t >= tri_retired & t < tri_sent;
end;

function in_flight(): tcount_t;
var n: tcount_t;
begin
  n := 0;
  for t: tid_t do
    if live(t) then
      if tri[t].stage != T_QUEUE then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function stage_count(st: stage_t): tcount_t;
var n: tcount_t;
begin
  n := 0;
  for t: tid_t do
    if live(t) then
      if tri[t].stage = st then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function users(s: slot_t): tcount_t;
var n: tcount_t;
begin
  n := 0;
  for t: tid_t do
    if live(t) then
      if tri[t].stage != T_QUEUE & tri[t].names[s] then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function lookahead_count(): 0..TRIANGLES*QUADS;
var n: 0..TRIANGLES*QUADS;
begin
  n := 0;
  for t: tid_t do
    if live(t) then
      if tri[t].stage = T_SETUP then
        for q: quad_t do
          if tri[t].requested[q] & !tri[t].issued[q] then n := n + 1; endif;
        endfor;
      endif;
    endif;
  endfor;
  return n;
end;

-- oldest live triangle in a stage, TRIANGLES if none
function oldest(st: stage_t): tcount_t;
var r: tcount_t;
begin
  r := TRIANGLES;
  for t: tid_t do
    if live(t) & r = TRIANGLES then
      if tri[t].stage = st then r := t; endif;
    endif;
  endfor;
  return r;
end;

function request_head(): tcount_t;
var r: tcount_t;
begin
  r := TRIANGLES;
  for t: tid_t do
    if live(t) & r = TRIANGLES then
      if tri[t].stage = T_SETUP then
        if exists q: quad_t do tri[t].covered[q] & !tri[t].requested[q] endexists then
          r := t;
        endif;
      endif;
    endif;
  endfor;
  return r;
end;

function issue_head(): tcount_t;
var r: tcount_t;
begin
  r := TRIANGLES;
  for t: tid_t do
    if live(t) & r = TRIANGLES then
      if tri[t].stage = T_SETUP then
        if exists q: quad_t do tri[t].covered[q] & !tri[t].issued[q] endexists then
          r := t;
        endif;
      endif;
    endif;
  endfor;
  return r;
end;

function first_quad(t: tid_t; unrequested: boolean): quad_t;
var r: quad_t;
var found: boolean;
begin
  found := false;
  r := 0;
  for q: quad_t do
    if !found & tri[t].covered[q] then
      if unrequested & !tri[t].requested[q] then r := q; found := true; endif;
      if !unrequested & !tri[t].issued[q] then r := q; found := true; endif;
    endif;
  endfor;
  return r;
end;

function warps_idle(): boolean;
begin
  return forall s: slot_t do forall q: quad_t do sb[s][q].warp = W_IDLE endforall endforall;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure clear_entry(s: slot_t; q: quad_t);
begin
  sb[s][q].state := EMPTY;
  undefine sb[s][q].wvs_ver;
  undefine sb[s][q].wvs_epoch;
end;

-- guards of the block and of the downstream ports

function can_land(): boolean;
begin
  if queue_count = 0 then return false; endif;
  if !queue[0].has_vertex then return false; endif;
  return slot[queue[0].vslot].use = 0 & class_count < CLASS_DEPTH;
end;

function can_leave(): boolean;
begin
  if queue_count = 0 then return false; endif;
  if !queue[0].has_triangle then return false; endif;
  if in_flight() >= N_TRI | stage_count(T_CLASS) >= TRI_FIFO then return false; endif;
  if queue[0].has_vertex then
    return MARKED_TRIANGLE & slot[queue[0].vslot].use > 0;
  endif;
  return true;
end;

function can_classify(): boolean;
var t: tcount_t;
begin
  t := oldest(T_CLASS);
  if t = TRIANGLES then return false; endif;
  if tri[t].marked then return false; endif;
  return !exists s: slot_t do tri[t].names[s] & slot[s].class_pending endexists;
end;

function can_request(): boolean;
var t: tcount_t;
begin
  t := request_head();
  return t != TRIANGLES & lookahead_count() < LOOKAHEAD;
end;

function can_issue(): boolean;
var t: tcount_t;
var q: quad_t;
begin
  t := issue_head();
  if t = TRIANGLES then return false; endif;
  q := first_quad(t, false);
  if !tri[t].requested[q] then return false; endif;
  if setup_busy | psb_count + psb_reserved >= PSB_DEPTH then return false; endif;
  return forall s: slot_t do tri[t].names[s] -> sb[s][q].state = VALID endforall;
end;

function can_drain(): boolean;
begin
  return psb_count > 0 & !(RASTER_WAITS_FOR_CONFIG & cfg_state = C_DRAIN);
end;

function can_credit(): boolean;
begin
  if tri_retired = tri_sent then return false; endif;
  return tri[tri_retired].stage = T_CREDIT;
end;

function can_apply(): boolean;
begin
  return cfg_state = C_DRAIN & queue_count = 0 & tri_retired = tri_sent & class_count = 0 & !setup_busy;
end;

function work_remains(): boolean;
begin
  return queue_count > 0 | tri_retired != tri_sent | class_count > 0 | cfg_state != C_IDLE | psb_count > 0;
end;

function block_can_move(): boolean;
begin
  return can_land() | can_leave() | can_classify() | can_request() | can_issue() | setup_busy
       | can_drain() | can_credit() | can_apply() | class_count > 0
       | exists s: slot_t do exists q: quad_t do sb[s][q].warp != W_IDLE endexists endexists;
end;

startstate "reset"
begin
  writes_sent := 0;
  configs_sent := 0;
  tri_sent := 0;
  tri_retired := 0;
  queue_count := 0;
  class_count := 0;
  setup_busy := false;
  psb_count := 0;
  psb_reserved := 0;
  last_emit_tid := TRIANGLES;
  last_emit_quad := 0;
  cfg_state := C_IDLE;
  cfg_epoch := 0;
  for s: slot_t do
    upstream_ver[s] := 0;
    slot[s].use := 0;
    slot[s].loaded := false;
    slot[s].class_pending := false;
    slot[s].vb_ver := 0;
    slot[s].side_ver := 0;
    slot[s].side_epoch := 0;
    for q: quad_t do
      sb[s][q].state := EMPTY;
      sb[s][q].warp := W_IDLE;
    endfor;
  endfor;
end;

-- upstream

procedure accept(has_vertex: boolean; s: slot_t; has_triangle: boolean; names: smask_t);
var e: entry_t;
begin
  e.has_vertex := has_vertex;
  e.has_triangle := has_triangle;
  if has_vertex then
    writes_sent := writes_sent + 1;
    upstream_ver[s] := writes_sent;
    e.vslot := s;
    e.vver := writes_sent;
  endif;
  if has_triangle then
    undefine tri[tri_sent];
    tri[tri_sent].stage := T_QUEUE;
    tri[tri_sent].names := names;
    for n: slot_t do
      if names[n] then tri[tri_sent].ver[n] := upstream_ver[n]; endif;
    endfor;
    tri[tri_sent].epoch := cfg_epoch;
    tri[tri_sent].marked := false;
    tri_sent := tri_sent + 1;
  endif;
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

function port_open(): boolean;
begin
  return cfg_state = C_IDLE & queue_count < QUEUE_DEPTH;
end;

ruleset s: slot_t do
  rule "vertex write"
    port_open() & writes_sent < WRITES
  ==>
  var none: smask_t;
  begin
    undefine none;
    accept(true, s, false, none);
  end;
end;

ruleset names: 1..(1 << SLOTS) - 1 do
  rule "triangle"
    port_open() & tri_sent < TRIANGLES
  ==>
  var m: smask_t;
  begin
    for n: slot_t do m[n] := ((names >> n) & 1) = 1; endfor;
    accept(false, 0, true, m);
  end;

  ruleset s: slot_t do
    rule "vertex write and triangle in one cycle"
      port_open() & tri_sent < TRIANGLES & writes_sent < WRITES
    ==>
    var m: smask_t;
    begin
      for n: slot_t do m[n] := ((names >> n) & 1) = 1; endfor;
      accept(true, s, true, m);
    end;
  end;
end;

rule "configuration write"
  cfg_state = C_IDLE & configs_sent < CONFIGS
==>
begin
  configs_sent := configs_sent + 1;
  cfg_state := C_DRAIN;
end;

-- input queue head

rule "vertex write lands"
  can_land()
==>
var s: slot_t;
begin
  s := queue[0].vslot;
  assert users(s) = 0 "vertex write lands in a slot in use";
  for q: quad_t do
    assert sb[s][q].warp = W_IDLE "vertex write lands while a warp reads the slot";
    assert sb[s][q].state != PENDING "vertex write invalidates a pending entry";
    clear_entry(s, q);
  endfor;
  slot[s].vb_ver := queue[0].vver;
  slot[s].loaded := true;
  slot[s].class_pending := true;
  class_pipe[class_count].slot := s;
  class_pipe[class_count].ver := queue[0].vver;
  class_count := class_count + 1;

  for t: tid_t do
    if live(t) then
      if tri[t].marked then tri[t].marked := false; endif;
    endif;
  endfor;

  queue[0].has_vertex := false;
  undefine queue[0].vslot;
  undefine queue[0].vver;
  if !queue[0].has_triangle then pop_queue(); endif;
end;

rule "triangle leaves queue"
  can_leave()
==>
var t: tid_t;
begin
  t := oldest(T_QUEUE);
  tri[t].stage := T_CLASS;
  tri[t].marked := queue[0].has_vertex;
  for s: slot_t do
    if tri[t].names[s] then slot[s].use := slot[s].use + 1; endif;
  endfor;
  queue[0].has_triangle := false;
  if !queue[0].has_vertex then pop_queue(); endif;
end;

-- class pipeline

rule "class result"
  class_count > 0
==>
var s: slot_t;
var younger: boolean;
begin
  s := class_pipe[0].slot;
  slot[s].side_ver := class_pipe[0].ver;
  slot[s].side_epoch := cfg_epoch;
  younger := false;
  for i: 1..CLASS_DEPTH-1 do
    if i < class_count then
      if class_pipe[i].slot = s then younger := true; endif;
    endif;
  endfor;
  if SINGLE_CLASS_BIT | !younger then slot[s].class_pending := false; endif;
  for i: 0..CLASS_DEPTH-2 do
    class_pipe[i] := class_pipe[i+1];
  endfor;
  undefine class_pipe[CLASS_DEPTH-1];
  class_count := class_count - 1;
end;

-- classification, with the covered left free once the side bits are checked

ruleset covered: 1..(1 << QUADS) - 1 do
  rule "classify"
    can_classify()
  ==>
  var t: tid_t;
  var unwritten: boolean;
  begin
    t := oldest(T_CLASS);
    unwritten := false;
    for s: slot_t do
      if tri[t].names[s] then
        assert slot[s].loaded = (tri[t].ver[s] != 0) "loaded bit disagrees with upstream";
        if slot[s].loaded then
          assert slot[s].side_ver = tri[t].ver[s] "classified with side bits of another write";
          assert slot[s].side_epoch = tri[t].epoch "classified with an old lens center";
        else
          unwritten := true;
        endif;
      endif;
    endfor;

    if unwritten then
      if covered = 1 then
        tri[t].stage := T_CREDIT;
      endif;
    else
      tri[t].stage := T_SETUP;
      for q: quad_t do
        tri[t].covered[q] := ((covered >> q) & 1) = 1;
        tri[t].requested[q] := false;
        tri[t].issued[q] := false;
        tri[t].finished[q] := false;
      endfor;
    endif;
  end;
end;

-- scoreboard request and warp lane

rule "request"
  can_request()
==>
var t: tid_t;
var q: quad_t;
begin
  t := request_head();
  q := first_quad(t, true);
  for s: slot_t do
    if tri[t].names[s] then
      if sb[s][q].state = EMPTY then
        assert sb[s][q].warp = W_IDLE "entry requested twice";
        sb[s][q].state := PENDING;
        sb[s][q].warp := W_QUEUED;
      endif;
    endif;
  endfor;
  tri[t].requested[q] := true;
end;

ruleset s: slot_t; q: quad_t do
  rule "warp reads vertex"
    sb[s][q].warp = W_QUEUED
  ==>
  begin
    assert slot[s].loaded "warp of an unwritten slot";
    sb[s][q].warp := W_READ;
    sb[s][q].warp_ver := slot[s].vb_ver;
    sb[s][q].warp_epoch := cfg_epoch;
  end;

  rule "warp writes store"
    sb[s][q].warp = W_READ
  ==>
  begin
    sb[s][q].warp := W_WRITTEN;
    sb[s][q].wvs_ver := sb[s][q].warp_ver;
    sb[s][q].wvs_epoch := sb[s][q].warp_epoch;
    undefine sb[s][q].warp_ver;
    undefine sb[s][q].warp_epoch;
  end;

  rule "warp completes"
    sb[s][q].warp = W_WRITTEN
  ==>
  begin
    assert sb[s][q].state = PENDING "completion for an entry that is not pending";
    sb[s][q].warp := W_IDLE;
    sb[s][q].state := VALID;
  end;
end;

-- issue, plane setup and plane-set buffer

rule "issue"
  can_issue()
==>
var t: tid_t;
var q: quad_t;
begin
  t := issue_head();
  q := first_quad(t, false);
  for s: slot_t do
    if tri[t].names[s] then
      assert sb[s][q].wvs_ver = tri[t].ver[s] "emission reads another write's warp";
      assert sb[s][q].wvs_epoch = tri[t].epoch "emission reads a warp of old coefficients";
    endif;
  endfor;
  tri[t].issued[q] := true;
  setup_busy := true;
  setup_tid := t;
  setup_quad := q;
  psb_reserved := psb_reserved + 1;
end;

ruleset culled: boolean do
  rule "plane setup finishes"
    setup_busy
  ==>
  var t: tid_t;
  begin
    t := setup_tid;
    if last_emit_tid != TRIANGLES then
      assert last_emit_tid < t | (last_emit_tid = t & last_emit_quad < setup_quad) "emission out of order";
    endif;
    last_emit_tid := t;
    last_emit_quad := setup_quad;
    psb_reserved := psb_reserved - 1;
    if !culled then
      assert psb_count < PSB_DEPTH "plane-set buffer overflow";
      psb_count := psb_count + 1;
    endif;
    tri[t].finished[setup_quad] := true;
    if forall q: quad_t do tri[t].covered[q] -> tri[t].finished[q] endforall then
      tri[t].stage := T_CREDIT;
    endif;
    setup_busy := false;
    undefine setup_tid;
    undefine setup_quad;
  end;
end;

rule "plane set leaves"
  can_drain()
==>
begin
  psb_count := psb_count - 1;
end;

rule "credit handshake"
  can_credit()
==>
var t: tid_t;
begin
  t := tri_retired;
  for s: slot_t do
    if tri[t].names[s] then slot[s].use := slot[s].use - 1; endif;
  endfor;
  undefine tri[t];
  tri_retired := tri_retired + 1;
  if tri_retired = tri_sent & last_emit_tid != TRIANGLES then
    undefine last_emit_quad;
  endif;
end;

-- configuration write

rule "configuration applies"
  can_apply()
==>
begin
  assert warps_idle() "configuration applies with a warp in flight";
  cfg_epoch := cfg_epoch + 1;
  for s: slot_t do
    for q: quad_t do
      clear_entry(s, q);
    endfor;
    if slot[s].loaded then slot[s].side_epoch := cfg_epoch; endif;
  endfor;
  cfg_state := C_IDLE;
end;

rule "all work done"
  !work_remains() & writes_sent = WRITES & tri_sent = TRIANGLES & configs_sent = CONFIGS
==>
begin
end;

invariant "use counters match triangles in flight"
  forall s: slot_t do slot[s].use = users(s) endforall;

invariant "look-ahead queue within its depth"
  lookahead_count() <= LOOKAHEAD;

invariant "block moves while work remains"
  work_remains() -> block_can_move();

function write_waits_with_triangle(): boolean;
begin
  if queue_count = 0 then return false; endif;
  if !queue[0].has_vertex | !queue[0].has_triangle then return false; endif;
  return slot[queue[0].vslot].use > 0;
end;

function two_writes_in_class(): boolean;
begin
  if class_count < 2 then return false; endif;
  return class_pipe[0].slot = class_pipe[1].slot;
end;

cover "write and triangle of one entry wait on a slot in use"
  write_waits_with_triangle();

cover "two writes to one slot in the class pipeline"
  two_writes_in_class();

cover "configuration write waits on a full plane-set buffer"
  cfg_state = C_DRAIN & psb_count = PSB_DEPTH & tri_retired != tri_sent;

cover "emission in plane setup"
  setup_busy;
