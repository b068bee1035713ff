-- CONSTANTS

-- Cut down to run within five minutes. The set has 2 ways and a quota of 1 in place of
-- 4 ways and 2, which keeps the half of a set that each region is given. Region 0 has 1
-- line and region 1 has 2, so a region-1 prefetch always meets the quota and no line is
-- prefetched. The victim is any allowed way, so the ways are a scalarset.
const
  REGIONS: 2;
  LINES: 2;           -- lines of the region-1 window, line l + 1 is the prefetch of line l
  LINES0: 1;          -- lines of the region-0 window, at the offset of region-1 line 0
  SETS: 1;            -- line l of either region uses set l % SETS
  WAYS: 2;
  QUOTA: 1;           -- faulted or filling ways a region may hold in a set
  GROUP: 2;           -- lines a tag burst carries, beat j holds the tag of line j
  TAG_WAYS: 2;        -- one tag-cache set
  SLOTS: 2;
  OUTSTANDING: 3;
  BEATS: 2;           -- beats of every burst, the last one carries RLAST
  EVENTS: 1;          -- disables, resets and RRESP errors left to the environment
  CORE_DROPS_POISON_AT_RESET: true;  -- the core's fetch unit is reset with rst_core_n

-- TYPES

type
  region_t: 0..REGIONS - 1;
  line_t: 0..LINES - 1;
  set_t: 0..SETS - 1;
  way_t: scalarset(WAYS);
  way_count_t: 0..WAYS;
  group_t: 0..(LINES - 1) / GROUP;
  image_line_t: 0..REGIONS * LINES - 1;                -- line of one image, for the ghost data
  image_group_t: 0..REGIONS * ((LINES - 1) / GROUP + 1) - 1;
  tag_way_t: 0..TAG_WAYS - 1;
  slot_t: 0..SLOTS - 1;
  beat_t: 0..BEATS - 1;
  count_t: 0..BEATS;
  queue_t: 0..OUTSTANDING - 1;
  fill_t: 0..OUTSTANDING;
  event_t: 0..EVENTS;
  blocks_t: 0..3;     -- AES blocks of a line done: KS1, KS2, tag mask

  engine_t: enum { SERVE, QUIESCE, DRAIN, SWEEP, RESET_SWEEP };
  tag_state_t: enum { TAG_HAVE, TAG_WAIT, TAG_FAILED };
  burst_kind_t: enum { TAG_BURST, DATA_BURST };
  fetch_phase_t: enum { LOOKUP, WAIT_BEAT, WAIT_SLOT };
  ghash_t: enum { GHASH_IDLE, GHASH_C1, GHASH_C2 };

  entry_t: record
    valid: boolean;
    fault: boolean;
    region: region_t;   -- undefined while invalid
    line: line_t;
  end;

  way_data_t: record
    line: image_line_t; -- line whose beats the fill is writing
    beats: count_t;     -- beats below this are of that line
  end;

  tag_entry_t: record
    valid: boolean;
    region: region_t;
    group: group_t;
  end;

  slot_rec_t: record
    busy: boolean;
    region: region_t;
    line: line_t;
    way: way_t;
    tag: tag_state_t;
    tag_ok: boolean;        -- the tag held is the line's own
    need_tag_ar: boolean;
    tag_way: tag_way_t;     -- way reserved for the tag burst this slot issues
    data_issued: boolean;   -- ARVALID of the data burst raised
    beats: count_t;         -- data beats accepted
    burst_done: boolean;
    bus_error: boolean;
    demanded: boolean;
    compared: boolean;
    pass: boolean;
    written: boolean;
    blocks: blocks_t;
  end;

  burst_t: record
    kind: burst_kind_t;
    slot: slot_t;           -- data burst
    region: region_t;       -- tag burst
    group: group_t;
    tag_way: tag_way_t;
    accepted: boolean;      -- AR handshake done
    sent: count_t;          -- beats sent by the flash
    failed: boolean;
  end;

-- STATE

var
  enable: array[region_t] of boolean;        -- CTRL.ENABLE0 and ENABLE1 in the core domain
  start_pending: array[region_t] of boolean;
  keys_loaded: array[region_t] of boolean;
  running: array[region_t] of boolean;       -- RUNNING0 and RUNNING1
  engine: engine_t;
  target: region_t;                          -- region started, drained or swept
  events: event_t;
  tampered: array[region_t] of array[line_t] of boolean;

  entries: array[set_t] of array[way_t] of entry_t;
  way_data: array[set_t] of array[way_t] of way_data_t;
  tag_entries: array[tag_way_t] of tag_entry_t;
  tag_data: array[tag_way_t] of array[beat_t] of image_group_t;
  tag_lru: tag_way_t;

  slots: array[slot_t] of slot_rec_t;
  oldest: slot_t;

  bursts: array[queue_t] of burst_t;
  burst_count: fill_t;

  ghash: ghash_t;
  ghash_slot: slot_t;

  release_valid: boolean;
  release_region: region_t;
  release_line: line_t;
  release_error: boolean;

  fetch: record
    active: boolean;
    region: region_t;
    line: line_t;
    beat: beat_t;
    phase: fetch_phase_t;
    slot: slot_t;
  end;

  poisoned: array[region_t] of array[line_t] of boolean;      -- poisoned beats the core holds
  poisoned_bad: array[region_t] of array[line_t] of boolean;  -- one of them was not authentic
  faulted: array[region_t] of array[line_t] of boolean;       -- fault set since the region's sweep
  crossed: boolean;               -- a line or tag of one region answered the other
  refused_under_quota: boolean;   -- a miss refused for the other region's faults
  other_swept: boolean;           -- a region sweep changed an entry of the other region

-- FUNCTIONS

function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

function group_of(l: line_t): group_t;
begin
  return l / GROUP;
end;

function window_lines(r: region_t): 1..LINES;
begin
  if r = 0 then
    return LINES0;
  end;
  return LINES;
end;

function line_id(r: region_t; l: line_t): image_line_t;
begin
  return r * LINES + l;
end;

function group_id(r: region_t; g: group_t): image_group_t;
begin
  return r * ((LINES - 1) / GROUP + 1) + g;
end;

function group_region(id: image_group_t): region_t;
begin
  return id / ((LINES - 1) / GROUP + 1);
end;

function line_region(id: image_line_t): region_t;
begin
  return id / LINES;
end;

-- Lines of a region move on while it is enabled and the engine serves, quiesces or
-- drains, and they are dropped once its enable has fallen in QUIESCE or DRAIN.
function moving(r: region_t): boolean;
begin
  return running[r] & enable[r] & (engine = SERVE | engine = QUIESCE | engine = DRAIN);
end;

function dropping(r: region_t): boolean;
begin
  return !enable[r] & (engine = QUIESCE | engine = DRAIN);
end;

function active(r: region_t): boolean;
begin
  return running[r] & !((engine = DRAIN | engine = SWEEP) & target = r);
end;

function serving(r: region_t): boolean;
begin
  return engine = SERVE & running[r] & enable[r];
end;

function slot_of(r: region_t; l: line_t): 0..SLOTS;
begin
  for s: slot_t do
    if slots[s].busy & slots[s].region = r & slots[s].line = l then
      return s;
    end;
  end;
  return SLOTS;
end;

function free_slot(): 0..SLOTS;
begin
  for s: slot_t do
    if !slots[s].busy then
      return s;
    end;
  end;
  return SLOTS;
end;

function holds(st: set_t; w: way_t; r: region_t; l: line_t): boolean;
begin
  return entries[st][w].valid & entries[st][w].region = r & entries[st][w].line = l;
end;

function cached(r: region_t; l: line_t): boolean;
begin
  return exists w: way_t do holds(set_of(l), w, r, l) endexists;
end;

function way_in_flight(st: set_t; w: way_t): boolean;
begin
  for s: slot_t do
    if slots[s].busy & set_of(slots[s].line) = st & slots[s].way = w then
      return true;
    end;
  end;
  return false;
end;

function all_faulted(st: set_t): boolean;
begin
  for w: way_t do
    if !(entries[st][w].valid & entries[st][w].fault) then
      return false;
    end;
  end;
  return true;
end;

function faulted_ways(r: region_t; st: set_t): way_count_t;
var n: way_count_t;
begin
  n := 0;
  for w: way_t do
    if entries[st][w].valid & entries[st][w].fault & entries[st][w].region = r then
      n := n + 1;
    end;
  end;
  return n;
end;

function fills_of(r: region_t; st: set_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].busy & slots[s].region = r & set_of(slots[s].line) = st then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A way whose fault is written while its slot is still busy is counted once.
function held_ways(r: region_t; st: set_t): way_count_t;
var n: way_count_t;
begin
  n := 0;
  for w: way_t do
    if (entries[st][w].valid & entries[st][w].fault & entries[st][w].region = r)
       | exists s: slot_t do
           slots[s].busy & slots[s].region = r & set_of(slots[s].line) = st & slots[s].way = w
         endexists then
      n := n + 1;
    end;
  end;
  return n;
end;

function quota_limited(r: region_t): boolean;
begin
  return r = 1 | running[1];
end;

function quota_full(r: region_t; st: set_t): boolean;
begin
  return quota_limited(r) & held_ways(r, st) >= QUOTA;
end;

function set_refused(r: region_t; st: set_t): boolean;
begin
  return all_faulted(st) | (quota_limited(r) & faulted_ways(r, st) >= QUOTA);
end;

-- An empty way goes first, then any way that is neither faulted nor in flight. The
-- pseudo-LRU order among them is left open.
function allowed(st: set_t; w: way_t): boolean;
begin
  return !(entries[st][w].valid & entries[st][w].fault) & !way_in_flight(st, w);
end;

function victim_ok(st: set_t; w: way_t; taken: way_t; exclude: boolean): boolean;
begin
  return allowed(st, w) & !(exclude & w = taken)
    & (!entries[st][w].valid
       | !exists v: way_t do
            allowed(st, v) & !(exclude & v = taken) & !entries[st][v].valid
          endexists);
end;

function victim_found(st: set_t; taken: way_t; exclude: boolean): boolean;
begin
  return exists v: way_t do allowed(st, v) & !(exclude & v = taken) endexists;
end;

-- The prefetch of line l + 1 as the demand miss of line l in way w leaves it.
function prefetch_wanted(r: region_t; l: line_t; w: way_t): boolean;
begin
  if l + 1 >= window_lines(r) | slots[0].busy | slots[1].busy then
    return false;
  end;
  return slot_of(r, l + 1) = SLOTS & !cached(r, l + 1) & !set_refused(r, set_of(l + 1))
    & !(quota_limited(r) & held_ways(r, set_of(l + 1)) + 1 >= QUOTA)
    & victim_found(set_of(l + 1), w, set_of(l + 1) = set_of(l));
end;

function tag_way_of(r: region_t; g: group_t): 0..TAG_WAYS;
begin
  for w: tag_way_t do
    if tag_entries[w].valid & tag_entries[w].region = r & tag_entries[w].group = g then
      return w;
    end;
  end;
  return TAG_WAYS;
end;

function tag_burst_pending(r: region_t; g: group_t): boolean;
begin
  for s: slot_t do
    if slots[s].busy & slots[s].need_tag_ar & slots[s].region = r & group_of(slots[s].line) = g then
      return true;
    end;
  end;
  for i: queue_t do
    if i < burst_count then
      if bursts[i].kind = TAG_BURST & bursts[i].region = r & bursts[i].group = g then
        return true;
      end;
    end;
  end;
  return false;
end;

function tag_way_reserved(w: tag_way_t): boolean;
begin
  for s: slot_t do
    if slots[s].busy & slots[s].need_tag_ar & slots[s].tag_way = w then
      return true;
    end;
  end;
  for i: queue_t do
    if i < burst_count then
      if bursts[i].kind = TAG_BURST & bursts[i].tag_way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function tag_victim(): tag_way_t;
begin
  for w: tag_way_t do
    if !tag_entries[w].valid & !tag_way_reserved(w) then
      return w;
    end;
  end;
  if !tag_way_reserved(tag_lru) then
    return tag_lru;
  end;
  if tag_way_reserved(1 - tag_lru) then
    error "no tag-cache way free for a tag burst";
  end;
  return 1 - tag_lru;
end;

function fetch_waits_on(s: slot_t): boolean;
begin
  return fetch.active & fetch.phase = WAIT_BEAT & fetch.slot = s;
end;

function authentic(r: region_t; l: line_t): boolean;
begin
  return !tampered[r][l];
end;

function slot_wants_ar(s: slot_t): boolean;
begin
  return slots[s].busy & !dropping(slots[s].region)
    & (slots[s].need_tag_ar | (!slots[s].data_issued & slots[s].tag != TAG_FAILED));
end;

function tag_of(s: slot_t; w: tag_way_t): boolean;
begin
  return !isundefined(tag_data[w][slots[s].line % GROUP])
    & tag_data[w][slots[s].line % GROUP] = group_id(slots[s].region, group_of(slots[s].line));
end;

-- PROCEDURES

-- Ghost data of a way that is neither valid nor being filled is never read, so it is
-- dropped to keep such states equal.
procedure tidy_way(st: set_t; w: way_t);
begin
  if !entries[st][w].valid & !way_in_flight(st, w) then
    undefine way_data[st][w];
  end;
end;

procedure tidy_tag_way(w: tag_way_t);
begin
  if !tag_entries[w].valid & !tag_way_reserved(w) then
    undefine tag_data[w];
  end;
end;

procedure clear_entry(st: set_t; w: way_t);
begin
  undefine entries[st][w];
  entries[st][w].valid := false;
  entries[st][w].fault := false;
end;

procedure clear_tag_entry(w: tag_way_t);
begin
  undefine tag_entries[w];
  tag_entries[w].valid := false;
end;

procedure clear_slot(s: slot_t);
begin
  if ghash != GHASH_IDLE & ghash_slot = s then
    error "slot freed while the GHASH holds its line";
  end;
  undefine slots[s];
  slots[s].busy := false;
  oldest := 1 - s;
  if !slots[oldest].busy then
    oldest := 0;
  end;
end;

-- The tag of another region's group sets the ghost flag, which the invariant reports.
procedure take_tag(s: slot_t; w: tag_way_t);
begin
  if !isundefined(tag_data[w][slots[s].line % GROUP])
     & group_region(tag_data[w][slots[s].line % GROUP]) != slots[s].region then
    crossed := true;
  end;
  slots[s].tag := TAG_HAVE;
  slots[s].tag_ok := tag_of(s, w);
end;

procedure answer_data(poison: boolean; r: region_t; l: line_t; b: beat_t; w: way_t);
begin
  if isundefined(way_data[set_of(l)][w].line) | way_data[set_of(l)][w].beats <= b then
    error "fetch answered with data of another line";
  end;
  if line_region(way_data[set_of(l)][w].line) != r then
    crossed := true;
  elsif way_data[set_of(l)][w].line != line_id(r, l) then
    error "fetch answered with data of another line";
  end;
  if !poison & !authentic(r, l) then
    error "unauthenticated data without poison";
  end;
  if poison then
    if slot_of(r, l) = SLOTS then
      error "poisoned beat of a line that is not in flight";
    end;
    poisoned[r][l] := true;
    if !authentic(r, l) then
      poisoned_bad[r][l] := true;
    end;
  end;
  undefine fetch;
  fetch.active := false;
end;

procedure answer_error();
begin
  undefine fetch;
  fetch.active := false;
end;

procedure allocate(s: slot_t; r: region_t; l: line_t; w: way_t; demanded: boolean);
var tw: 0..TAG_WAYS;
begin
  if way_in_flight(set_of(l), w) then
    error "way given to a second fill";
  end;
  undefine slots[s];
  slots[s].busy := true;
  slots[s].region := r;
  slots[s].line := l;
  slots[s].way := w;
  slots[s].need_tag_ar := false;
  slots[s].data_issued := false;
  slots[s].beats := 0;
  slots[s].burst_done := false;
  slots[s].bus_error := false;
  slots[s].demanded := demanded;
  slots[s].compared := false;
  slots[s].written := false;
  slots[s].blocks := 0;
  if slots[1 - s].busy then
    oldest := 1 - s;
  else
    oldest := s;
  end;

  clear_entry(set_of(l), w);
  way_data[set_of(l)][w].line := line_id(r, l);
  way_data[set_of(l)][w].beats := 0;

  tw := tag_way_of(r, group_of(l));
  if tw != TAG_WAYS then
    take_tag(s, tw);
    tag_lru := 1 - tw;
  elsif tag_burst_pending(r, group_of(l)) then
    slots[s].tag := TAG_WAIT;
  else
    slots[s].tag := TAG_WAIT;
    slots[s].tag_way := tag_victim();
    slots[s].need_tag_ar := true;
    clear_tag_entry(slots[s].tag_way);
    undefine tag_data[slots[s].tag_way];
    tag_lru := 1 - slots[s].tag_way;
  end;
end;

procedure push_burst(kind: burst_kind_t; s: slot_t);
begin
  if burst_count = OUTSTANDING then
    error "fourth burst outstanding";
  end;
  undefine bursts[burst_count];
  bursts[burst_count].kind := kind;
  bursts[burst_count].accepted := false;
  bursts[burst_count].sent := 0;
  bursts[burst_count].failed := false;
  if kind = DATA_BURST then
    bursts[burst_count].slot := s;
  else
    bursts[burst_count].region := slots[s].region;
    bursts[burst_count].group := group_of(slots[s].line);
    bursts[burst_count].tag_way := slots[s].tag_way;
  end;
  burst_count := burst_count + 1;
end;

procedure pop_burst();
begin
  for i: queue_t do
    if i + 1 < burst_count then
      bursts[i] := bursts[i + 1];
    end;
  end;
  undefine bursts[burst_count - 1];
  burst_count := burst_count - 1;
end;

procedure fail_tag_waiters(r: region_t; g: group_t);
begin
  for s: slot_t do
    if slots[s].busy & slots[s].tag = TAG_WAIT & slots[s].region = r & group_of(slots[s].line) = g then
      slots[s].tag := TAG_FAILED;
    end;
  end;
end;

procedure core_domain_reset();
begin
  undefine slots;
  for s: slot_t do
    slots[s].busy := false;
  end;
  undefine bursts;
  burst_count := 0;
  oldest := 0;
  ghash := GHASH_IDLE;
  undefine ghash_slot;
  release_valid := false;
  undefine release_region;
  undefine release_line;
  undefine release_error;
  for r: region_t do
    keys_loaded[r] := false;
    running[r] := false;
  end;
  engine := RESET_SWEEP;
  undefine target;
  if fetch.active then
    fetch.phase := LOOKUP;
    undefine fetch.slot;
  end;
  if CORE_DROPS_POISON_AT_RESET then
    for r: region_t do
      for l: line_t do
        poisoned[r][l] := false;
        poisoned_bad[r][l] := false;
      end;
    end;
  end;
end;

procedure sweep_all();
begin
  for st: set_t do
    for w: way_t do
      clear_entry(st, w);
    end;
  end;
  for w: tag_way_t do
    clear_tag_entry(w);
    undefine tag_data[w];
  end;
  undefine way_data;
  for r: region_t do
    for l: line_t do
      faulted[r][l] := false;
    end;
  end;
end;

procedure sweep_region(r: region_t);
begin
  for st: set_t do
    for w: way_t do
      if entries[st][w].valid & entries[st][w].region = r then
        clear_entry(st, w);
        undefine way_data[st][w];
      end;
    end;
  end;
  for w: tag_way_t do
    if tag_entries[w].valid & tag_entries[w].region = r then
      clear_tag_entry(w);
      undefine tag_data[w];
    end;
  end;
  for l: line_t do
    faulted[r][l] := false;
  end;
end;

-- START

-- Image 1 has a wrong tag on line 1 of region 1, so region 1 can fill its quota of
-- faulted ways while region 0 still fills. Image 2 also has one on line 0 of region 0,
-- which can fault before region 1 starts, and then both ways can fault. A start with
-- no events left makes every state reachable without a disable, a reset or an RRESP
-- error.
ruleset image: 0..2; budget: event_t do
  startstate "reset"
    for r: region_t do
      enable[r] := false;
      start_pending[r] := false;
      keys_loaded[r] := false;
      running[r] := false;
      for l: line_t do
        tampered[r][l] := (image >= 1 & r = 1 & l = 1) | (image = 2 & r = 0 & l = 0);
        poisoned[r][l] := false;
        poisoned_bad[r][l] := false;
        faulted[r][l] := false;
      end;
    end;
    engine := SERVE;
    undefine target;
    events := budget;
    for st: set_t do
      for w: way_t do
        clear_entry(st, w);
        undefine way_data[st][w];
      end;
    end;
    for w: tag_way_t do
      clear_tag_entry(w);
      undefine tag_data[w];
    end;
    tag_lru := 0;
    undefine slots;
    for s: slot_t do
      slots[s].busy := false;
    end;
    oldest := 0;
    undefine bursts;
    burst_count := 0;
    ghash := GHASH_IDLE;
    undefine ghash_slot;
    release_valid := false;
    undefine release_region;
    undefine release_line;
    undefine release_error;
    undefine fetch;
    fetch.active := false;
    crossed := false;
    refused_under_quota := false;
    other_swept := false;
  end;
end;

-- CONFIGURATION AND KEYS

ruleset r: region_t do
  rule "key words loaded"
    !keys_loaded[r] & !running[r] & !(engine = QUIESCE & target = r)
  ==>
  begin
    keys_loaded[r] := true;
  end;

  -- Control writes are held while BUSY = 1, so they land only while the engine serves.
  rule "enable written 1"
    engine = SERVE & !running[r] & !start_pending[r]
  ==>
  begin
    enable[r] := true;
    start_pending[r] := true;
  end;

  rule "enable written 0"
    enable[r] & events > 0 & engine = SERVE
  ==>
  begin
    enable[r] := false;
    events := events - 1;
  end;

  -- A drain goes ahead of a start, and region 0 ahead of region 1.
  rule "start taken"
    engine = SERVE & start_pending[r] & !running[r]
      & forall q: region_t do !(running[q] & !enable[q]) end
      & forall q: region_t do q < r -> !(start_pending[q] & !running[q]) end
  ==>
  begin
    if keys_loaded[r] then
      engine := QUIESCE;
      target := r;
    else
      start_pending[r] := false;
      enable[r] := false;
    end;
  end;

  rule "disable seen"
    engine = SERVE & running[r] & !enable[r]
      & forall q: region_t do q < r -> !(running[q] & !enable[q]) end
  ==>
  begin
    engine := DRAIN;
    target := r;
  end;
end;

rule "rst_cfg_n"
  events > 0
==>
begin
  for r: region_t do
    enable[r] := false;
    start_pending[r] := false;
  end;
  events := events - 1;
end;

rule "rst_core_n"
  events > 0
==>
begin
  core_domain_reset();
  events := events - 1;
end;

-- H, H^2 and L * H are computed once the lines in flight are done, which the model
-- takes as one step.
rule "quiesce done"
  engine = QUIESCE & burst_count = 0 & ghash = GHASH_IDLE
    & !slots[0].busy & !slots[1].busy & !release_valid
==>
begin
  running[target] := true;
  start_pending[target] := false;
  engine := SERVE;
  undefine target;
end;

rule "drain done"
  engine = DRAIN & burst_count = 0 & ghash = GHASH_IDLE
    & !slots[0].busy & !slots[1].busy & !release_valid
==>
begin
  engine := SWEEP;
end;

rule "sweep done"
  engine = SWEEP | engine = RESET_SWEEP
==>
var kept: array[set_t] of array[way_t] of entry_t; kept_tags: array[tag_way_t] of tag_entry_t;
begin
  if engine = RESET_SWEEP then
    sweep_all();
  else
    kept := entries;
    kept_tags := tag_entries;
    sweep_region(target);
    for st: set_t do
      for w: way_t do
        if kept[st][w].valid & kept[st][w].region != target
           & !(entries[st][w].valid & entries[st][w].region = kept[st][w].region
               & entries[st][w].line = kept[st][w].line & entries[st][w].fault = kept[st][w].fault) then
          other_swept := true;
        end;
      end;
    end;
    for w: tag_way_t do
      if kept_tags[w].valid & kept_tags[w].region != target
         & !(tag_entries[w].valid & tag_entries[w].region = kept_tags[w].region
             & tag_entries[w].group = kept_tags[w].group) then
        other_swept := true;
      end;
    end;
    running[target] := false;
  end;
  engine := SERVE;
  undefine target;
end;

-- CORE FETCH

ruleset r: region_t; l: line_t; b: beat_t do
  rule "fetch issued"
    !fetch.active & l < window_lines(r)
  ==>
  begin
    fetch.active := true;
    fetch.region := r;
    fetch.line := l;
    fetch.beat := b;
    fetch.phase := LOOKUP;
  end;
end;

-- The fetch port holds a fetch with wait states during the reset sweep and while a
-- region starts.
rule "fetch lookup"
  fetch.active & fetch.phase = LOOKUP & engine != RESET_SWEEP & engine != QUIESCE
==>
var s: 0..SLOTS; w: way_t; hit: boolean; r: region_t; l: line_t; st: set_t;
begin
  r := fetch.region;
  l := fetch.line;
  st := set_of(l);
  s := slot_of(r, l);
  hit := false;
  for v: way_t do
    if holds(st, v, r, l) then
      hit := true;
      w := v;
    end;
  end;
  if !active(r) | (s != SLOTS & dropping(r)) then
    answer_error();
  elsif s != SLOTS then
    if slots[s].bus_error | slots[s].tag = TAG_FAILED | (slots[s].compared & !slots[s].pass) then
      answer_error();
    elsif slots[s].beats > fetch.beat then
      if !slots[s].compared then
        slots[s].demanded := true;
      end;
      answer_data(true, r, l, fetch.beat, slots[s].way);
    else
      slots[s].demanded := true;
      fetch.phase := WAIT_BEAT;
      fetch.slot := s;
    end;
  elsif hit then
    if entries[st][w].fault then
      answer_error();
    else
      answer_data(false, r, l, fetch.beat, w);
    end;
  elsif set_refused(r, st) then
    if faulted_ways(r, st) < QUOTA & faulted_ways(1 - r, st) <= QUOTA then
      refused_under_quota := true;
    end;
    answer_error();
  else
    fetch.phase := WAIT_SLOT;
  end;
end;

ruleset w: way_t; pw: way_t do
  rule "fetch miss allocated"
    fetch.active & fetch.phase = WAIT_SLOT & serving(fetch.region)
      & slot_of(fetch.region, fetch.line) = SLOTS & !cached(fetch.region, fetch.line)
      & !set_refused(fetch.region, set_of(fetch.line)) & !quota_full(fetch.region, set_of(fetch.line))
      & free_slot() != SLOTS & victim_ok(set_of(fetch.line), w, w, false)
      & (prefetch_wanted(fetch.region, fetch.line, w)
           -> (pw != w & victim_ok(set_of(fetch.line + 1), pw, w, set_of(fetch.line + 1) = set_of(fetch.line))))
      & (!prefetch_wanted(fetch.region, fetch.line, w) -> pw = w)
  ==>
  var s: slot_t; r: region_t;
  begin
    r := fetch.region;
    s := free_slot();
    allocate(s, r, fetch.line, w, true);
    if pw != w then
      allocate(free_slot(), r, fetch.line + 1, pw, false);
    end;
    fetch.phase := WAIT_BEAT;
    fetch.slot := s;
  end;
end;

rule "fetch miss retried"
  fetch.active & fetch.phase = WAIT_SLOT
    & (!active(fetch.region) | set_refused(fetch.region, set_of(fetch.line))
       | slot_of(fetch.region, fetch.line) != SLOTS | cached(fetch.region, fetch.line))
==>
begin
  fetch.phase := LOOKUP;
end;

rule "fetch beat delivered"
  fetch.active & fetch.phase = WAIT_BEAT
    & (!slots[fetch.slot].busy | slots[fetch.slot].line != fetch.line
       | slots[fetch.slot].region != fetch.region | dropping(fetch.region)
       | slots[fetch.slot].bus_error | slots[fetch.slot].tag = TAG_FAILED
       | slots[fetch.slot].beats > fetch.beat)
==>
var s: slot_t;
begin
  s := fetch.slot;
  if !slots[s].busy | slots[s].line != fetch.line | slots[s].region != fetch.region then
    error "fetch waits on a line that has left its slot";
  elsif dropping(fetch.region) then
    answer_error();
  elsif slots[s].bus_error | slots[s].tag = TAG_FAILED then
    answer_error();
  elsif slots[s].beats > fetch.beat then
    answer_data(true, fetch.region, fetch.line, fetch.beat, slots[s].way);
  end;
end;

-- AR ISSUE

ruleset s: slot_t do
  rule "AR issued"
    slots[s].busy & moving(slots[s].region) & slot_wants_ar(s) & burst_count < OUTSTANDING
      & (s = oldest | !slot_wants_ar(1 - s))
  ==>
  begin
    if slots[s].need_tag_ar then
      push_burst(TAG_BURST, s);
      slots[s].need_tag_ar := false;
      undefine slots[s].tag_way;
    else
      push_burst(DATA_BURST, s);
      slots[s].data_issued := true;
    end;
  end;
end;

-- FLASH

ruleset i: queue_t do
  rule "AR accepted"
    i < burst_count & !bursts[i].accepted & (i = 0 | bursts[i - 1].accepted)
  ==>
  begin
    bursts[i].accepted := true;
  end;
end;

-- R CHANNEL

-- A beat moves at the R handshake, so the rule carries the RREADY condition. e is the
-- RRESP error of the beat.
ruleset e: boolean do
  rule "tag beat"
    burst_count > 0 & bursts[0].accepted & bursts[0].kind = TAG_BURST & (!e | events > 0)
  ==>
  var w: tag_way_t; r: region_t; g: group_t; last: boolean;
  begin
    w := bursts[0].tag_way;
    r := bursts[0].region;
    g := bursts[0].group;
    last := bursts[0].sent + 1 = BEATS;
    if e then
      events := events - 1;
    end;
    if !running[r] then
      error "tag beat while its region is off";
    elsif !dropping(r) then
      tag_data[w][bursts[0].sent] := group_id(r, g);
      if e then
        bursts[0].failed := true;
      end;
      if last then
        if bursts[0].failed then
          fail_tag_waiters(r, g);
        else
          tag_entries[w].valid := true;
          tag_entries[w].region := r;
          tag_entries[w].group := g;
          for s: slot_t do
            if slots[s].busy & slots[s].tag = TAG_WAIT & slots[s].region = r
               & group_of(slots[s].line) = g then
              take_tag(s, w);
            end;
          end;
        end;
      end;
    end;
    bursts[0].sent := bursts[0].sent + 1;
    if last then
      pop_burst();
      tidy_tag_way(w);
    end;
  end;

  rule "data beat"
    burst_count > 0 & bursts[0].accepted & bursts[0].kind = DATA_BURST & (!e | events > 0)
      & (dropping(slots[bursts[0].slot].region)
         | (bursts[0].sent = 0 & slots[bursts[0].slot].blocks >= 1 & ghash = GHASH_IDLE)
         | (bursts[0].sent = 1 & slots[bursts[0].slot].blocks >= 2))
  ==>
  var s: slot_t; b: beat_t; last: boolean; r: region_t;
  begin
    s := bursts[0].slot;
    b := bursts[0].sent;
    last := b + 1 = BEATS;
    if e then
      events := events - 1;
    end;
    if !slots[s].busy | !slots[s].data_issued | slots[s].beats != b then
      error "data beat that no slot expects";
    end;
    r := slots[s].region;
    if !running[r] then
      error "data beat while its region is off";
    elsif !dropping(r) then
      way_data[set_of(slots[s].line)][slots[s].way].beats := b + 1;
      if b = 0 then
        ghash := GHASH_C1;
        ghash_slot := s;
      elsif ghash = GHASH_C1 & ghash_slot = s then
        ghash := GHASH_C2;
      else
        error "second half of a line that the GHASH does not hold";
      end;
    else
      -- A line whose C1 is in the GHASH gets its C2 all the same, because xip_ghash
      -- has no abort and takes no new line until this one is checked.
      if b = 1 & ghash = GHASH_C1 & ghash_slot = s then
        ghash := GHASH_C2;
      end;
    end;
    slots[s].beats := b + 1;
    if e then
      slots[s].bus_error := true;
    end;
    bursts[0].sent := b + 1;
    if last then
      slots[s].burst_done := true;
      pop_burst();
    end;
  end;
end;

-- AES AND GHASH

-- A stalled older line does not hold the engine, which takes the younger line's blocks.
ruleset s: slot_t do
  rule "AES block"
    slots[s].busy & moving(slots[s].region) & slots[s].blocks < 3
      & (s = oldest | !slots[1 - s].busy | slots[1 - s].blocks = 3 | !moving(slots[1 - s].region))
  ==>
  begin
    slots[s].blocks := slots[s].blocks + 1;
  end;
end;

rule "tag compared"
  ghash = GHASH_C2
    & (dropping(slots[ghash_slot].region)
       | (moving(slots[ghash_slot].region) & slots[ghash_slot].burst_done
          & slots[ghash_slot].blocks = 3 & slots[ghash_slot].tag != TAG_WAIT))
==>
var s: slot_t;
begin
  s := ghash_slot;
  if !dropping(slots[s].region) then
    slots[s].compared := true;
    slots[s].pass := !slots[s].bus_error & slots[s].tag = TAG_HAVE & slots[s].tag_ok
      & authentic(slots[s].region, slots[s].line);
  end;
  ghash := GHASH_IDLE;
  undefine ghash_slot;
end;

-- STATE WRITE AND RELEASE

ruleset s: slot_t do
  rule "line state written"
    slots[s].busy & moving(slots[s].region) & slots[s].compared & !slots[s].written
  ==>
  var st: set_t; w: way_t; r: region_t; l: line_t; mismatch: boolean;
  begin
    r := slots[s].region;
    l := slots[s].line;
    st := set_of(l);
    w := slots[s].way;
    mismatch := !slots[s].pass & !slots[s].bus_error & slots[s].tag = TAG_HAVE;
    if mismatch & !slots[s].demanded & poisoned[r][l]
       & !(release_valid & release_region = r & release_line = l) then
      error "line with a poisoned beat out not taken as demanded";
    end;
    if slots[s].pass then
      entries[st][w].valid := true;
      entries[st][w].region := r;
      entries[st][w].line := l;
    elsif mismatch & slots[s].demanded then
      if authentic(r, l) then
        error "fault set on an authentic line";
      end;
      entries[st][w].valid := true;
      entries[st][w].fault := true;
      entries[st][w].region := r;
      entries[st][w].line := l;
      faulted[r][l] := true;
    end;
    slots[s].written := true;
  end;

  rule "line released"
    slots[s].busy & slots[s].data_issued & slots[s].burst_done & !release_valid & !fetch_waits_on(s)
      & !(ghash != GHASH_IDLE & ghash_slot = s)
      & ((moving(slots[s].region) & (slots[s].written | slots[s].bus_error | slots[s].tag = TAG_FAILED))
         | dropping(slots[s].region))
  ==>
  var st: set_t; w: way_t;
  begin
    release_valid := true;
    release_region := slots[s].region;
    release_line := slots[s].line;
    release_error := dropping(slots[s].region) | !slots[s].compared | !slots[s].pass;
    st := set_of(slots[s].line);
    w := slots[s].way;
    clear_slot(s);
    tidy_way(st, w);
  end;

  rule "unissued line dropped"
    slots[s].busy & !slots[s].data_issued & !fetch_waits_on(s)
      & (dropping(slots[s].region) | slots[s].tag = TAG_FAILED)
  ==>
  var st: set_t; w: way_t;
  begin
    st := set_of(slots[s].line);
    w := slots[s].way;
    clear_slot(s);
    tidy_way(st, w);
  end;
end;

rule "release seen by the core"
  release_valid
==>
begin
  if poisoned[release_region][release_line] & !release_error
     & poisoned_bad[release_region][release_line] then
    error "release without error after an unauthenticated poisoned beat";
  end;
  poisoned[release_region][release_line] := false;
  poisoned_bad[release_region][release_line] := false;
  release_valid := false;
  undefine release_region;
  undefine release_line;
  undefine release_error;
end;

-- PROPERTIES

invariant "no hit across regions"
  !crossed;

invariant "fault quota held"
  forall r: region_t do forall st: set_t do
    (r = 1 | (running[1] & fills_of(r, st) > 0)) -> held_ways(r, st) <= QUOTA
  end end;

-- Only region 0 can hold more than two faulted ways, with faults from before region 1
-- started, and a set whose four ways are faulted refuses every miss.
invariant "no refusal under quota"
  !refused_under_quota;

invariant "region sweep keeps the other region"
  !other_swept;

invariant "one fill a way"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].busy & slots[t].busy)
      -> (!(slots[s].region = slots[t].region & slots[s].line = slots[t].line)
          & !(set_of(slots[s].line) = set_of(slots[t].line) & slots[s].way = slots[t].way))
  end end;

invariant "way in flight is not valid"
  forall s: slot_t do
    slots[s].busy -> !entries[set_of(slots[s].line)][slots[s].way].valid
      | slots[s].written
  end;

invariant "line in one way"
  forall st: set_t do forall v: way_t do forall w: way_t do
    (v != w & entries[st][v].valid & entries[st][w].valid)
      -> !(entries[st][v].region = entries[st][w].region & entries[st][v].line = entries[st][w].line)
  end end end;

invariant "valid way holds its line"
  forall st: set_t do forall w: way_t do
    (entries[st][w].valid & !entries[st][w].fault)
      -> (way_data[st][w].line = line_id(entries[st][w].region, entries[st][w].line)
          & way_data[st][w].beats = BEATS
          & authentic(entries[st][w].region, entries[st][w].line))
  end end;

invariant "fault lasts until the sweep"
  forall r: region_t do forall l: line_t do
    faulted[r][l] -> exists w: way_t do
      entries[set_of(l)][w].valid & entries[set_of(l)][w].fault
        & entries[set_of(l)][w].region = r & entries[set_of(l)][w].line = l
    endexists
  end end;

invariant "at most three bursts"
  burst_count <= OUTSTANDING;

invariant "tag burst ahead of its data burst"
  forall i: queue_t do
    (i < burst_count & bursts[i].kind = DATA_BURST & moving(slots[bursts[i].slot].region))
      -> (slots[bursts[i].slot].tag != TAG_WAIT
          | exists j: queue_t do
              j < i & bursts[j].kind = TAG_BURST & bursts[j].region = slots[bursts[i].slot].region
                & bursts[j].group = group_of(slots[bursts[i].slot].line)
            endexists)
  end;

invariant "poisoned line is in flight"
  forall r: region_t do forall l: line_t do
    poisoned[r][l] -> (slot_of(r, l) != SLOTS | (release_valid & release_region = r & release_line = l))
  end end;

-- A line that never completes keeps the fetch that waits for it, and the environment can
-- always send that fetch, so answered fetches, releases and drains cover deadlock.
liveness "fetch answered, releases sent, drain ended"
  !fetch.active & engine = SERVE
    & forall r: region_t do !start_pending[r] end
    & forall r: region_t do forall l: line_t do !poisoned[r][l] end end;
