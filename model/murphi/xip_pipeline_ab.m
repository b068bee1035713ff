-- CONSTANTS

-- Cut down as the messages model, to 2 ways and a quota of 1, so a prefetch is allocated
-- only after the sweep of region 1. Both regions run from the start, a stop is taken
-- with the pipeline empty and no region is started again.
const
  REGIONS: 2;
  LINES: 2;             -- lines of each window, all in one set, so fills and lookups meet on it
  WAYS: 2;
  QUOTA: 1;             -- faulted or filling ways a region may hold, half the set as in the chip
  EVENTS: 1;            -- region disables left to the environment
  SLOTS: 2;
  BEATS: 2;
  STATE_WRITE_DELAY: 1; -- edges from the GHASH result to the line-state write (release: 1)
  MAX_STALLS: 5;        -- reached with back-to-back fill, state and allocation writes

-- TYPES

type
  region_t: 0..REGIONS - 1;
  line_t: 0..LINES - 1;
  image_line_t: 0..REGIONS * LINES - 1;  -- line of one image, for the ghost data
  way_count_t: 0..WAYS;
  way_t: 0..WAYS - 1;
  slot_t: 0..SLOTS - 1;
  beat_t: 0..BEATS - 1;
  count_t: 0..BEATS;
  stall_t: 0..MAX_STALLS;
  delay_t: 0..2;
  result_t: enum { NO_RESULT, PASSED, FAILED };
  request_t: 0..REGIONS * LINES * BEATS;  -- REGIONS * LINES * BEATS is no request
  sweep_step_t: 0..2;                   -- read, capture, write

  entry_t: record
    valid: boolean;
    fault: boolean;
    region: region_t;
    line: line_t;
  end;

  beat_reg_t: record                    -- rdata, decrypt and fetch data registers
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
  end;

  stage_t: record                       -- SRAM output and capture registers
    valid: boolean;
    region: region_t;
    line: line_t;
    beat: beat_t;
    stalls: stall_t;
    entries: array[way_t] of entry_t;
    data: array[way_t] of image_line_t; -- line whose beat the way held at the read
  end;

-- STATE

var
  tampered: array[region_t] of array[line_t] of boolean;
  running: array[region_t] of boolean;
  events: 0..EVENTS;
  sweep: record                         -- region sweep after a drain, the other region running
    active: boolean;
    target: region_t;
    step: sweep_step_t;
    ways: array[way_t] of boolean;      -- ways of the target read at the first step
  end;

  entries: array[way_t] of entry_t;                     -- u_line_tags, one set
  data: array[way_t] of array[beat_t] of image_line_t;  -- u_line_way0 to u_line_way3
  lru: way_t;

  slots: array[slot_t] of record
    busy: boolean;
    region: region_t;
    line: line_t;
    way: way_t;
    sent: count_t;                      -- beats past the R handshake
    written: count_t;                   -- beats written to the data way
    result: result_t;
    demanded: boolean;
  end;
  oldest: slot_t;

  pending_write: array[slot_t] of record -- line-state writes after a GHASH result
    valid: boolean;
    way: way_t;
    region: region_t;
    line: line_t;
    passed: boolean;
    demanded: boolean;
    delay: delay_t;
  end;

  rdata_reg: beat_reg_t;
  decrypt_reg: beat_reg_t;
  fetch_data_reg: beat_reg_t;

  release: record                       -- fetch_release and its line, one-cycle strobe
    valid: boolean;
    region: region_t;
    line: line_t;
    failed: boolean;
    way: way_t;
  end;

  port_busy: boolean;                   -- a transfer is in its data phase
  address: record                       -- address held while the SRAMs are being written
    valid: boolean;
    region: region_t;
    line: line_t;
    beat: beat_t;
    stalls: stall_t;
  end;
  read_stage: stage_t;
  capture_stage: stage_t;
  waiting: record                       -- fetch waiting for a beat of a line in flight
    valid: boolean;
    region: region_t;
    line: line_t;
    beat: beat_t;
    slot: slot_t;
  end;
  missing: record                       -- fetch waiting for a slot
    valid: boolean;
    region: region_t;
    line: line_t;
    beat: beat_t;
  end;
  prefetch: record                      -- next line of a demand miss, not yet allocated
    valid: boolean;
    region: region_t;
    line: line_t;
  end;
  port_cycles: 0..15;                   -- edges since the address phase

  poisoned: array[region_t] of array[line_t] of boolean;  -- poisoned beats not yet released
  released: array[region_t] of array[line_t] of boolean;  -- release given since the allocation
  crossed: boolean;                     -- a line of one region answered the other
  refused_under_quota: boolean;         -- a miss refused for the other region's faults
  other_swept: boolean;                 -- a region sweep changed an entry of the other region

-- FUNCTIONS

function line_id(r: region_t; l: line_t): image_line_t;
begin
  return r * LINES + l;
end;

function active(r: region_t): boolean;
begin
  return running[r] & !(sweep.active & sweep.target = r);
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

function cached(r: region_t; l: line_t): boolean;
begin
  for w: way_t do
    if entries[w].valid & entries[w].region = r & entries[w].line = l then
      return true;
    end;
  end;
  return false;
end;

function in_flight(w: way_t): boolean;
begin
  for s: slot_t do
    if slots[s].busy & slots[s].way = w then
      return true;
    end;
  end;
  return false;
end;

function victim(): 0..WAYS;
begin
  for w: way_t do
    if !in_flight(w) & !entries[w].valid then
      return w;
    end;
  end;
  if !in_flight(lru) & !entries[lru].fault then
    return lru;
  end;
  for w: way_t do
    if !in_flight(w) & !entries[w].fault then
      return w;
    end;
  end;
  return WAYS;
end;

function faulted_ways(r: region_t): way_count_t;
var n: way_count_t;
begin
  n := 0;
  for w: way_t do
    if entries[w].valid & entries[w].fault & entries[w].region = r then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_ways(r: region_t): way_count_t;
var n: way_count_t;
begin
  n := 0;
  for w: way_t do
    if (entries[w].valid & entries[w].fault & entries[w].region = r)
       | exists s: slot_t do slots[s].busy & slots[s].region = r & slots[s].way = w endexists then
      n := n + 1;
    end;
  end;
  return n;
end;

function fills_of(r: region_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].busy & slots[s].region = r then
      n := n + 1;
    end;
  end;
  return n;
end;

function quota_limited(r: region_t): boolean;
begin
  return r = 1 | running[1];
end;

function set_refused(r: region_t): boolean;
begin
  return (forall w: way_t do entries[w].valid & entries[w].fault end)
    | (quota_limited(r) & faulted_ways(r) >= QUOTA);
end;

function quota_full(r: region_t): boolean;
begin
  return quota_limited(r) & held_ways(r) >= QUOTA;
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

function state_write_due(): 0..SLOTS;
begin
  for s: slot_t do
    if pending_write[s].valid & pending_write[s].delay = 0 then
      return s;
    end;
  end;
  return SLOTS;
end;

-- PROCEDURES

procedure clear_beat_reg(var r: beat_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure finish(r: region_t; l: line_t; poison: boolean; error_out: boolean; line_of_data: image_line_t);
begin
  if !error_out then
    if isundefined(line_of_data) then
      error "fetch answered with a beat of another line";
    elsif line_of_data / LINES != r then
      crossed := true;
    elsif line_of_data != line_id(r, l) then
      error "fetch answered with a beat of another line";
    end;
    if !poison & tampered[r][l] then
      error "unauthenticated beat without poison";
    end;
    if poison then
      if released[r][l] then
        error "poisoned beat after its line's release";
      end;
      poisoned[r][l] := true;
    end;
  end;
  port_busy := false;
  undefine port_cycles;
end;

procedure allocate(s: slot_t; r: region_t; l: line_t; w: way_t; demanded: boolean);
begin
  undefine slots[s];
  slots[s].busy := true;
  slots[s].region := r;
  slots[s].line := l;
  slots[s].way := w;
  slots[s].sent := 0;
  slots[s].written := 0;
  slots[s].result := NO_RESULT;
  slots[s].demanded := demanded;
  if slots[1 - s].busy then
    oldest := 1 - s;
  else
    oldest := s;
  end;
  undefine entries[w];
  entries[w].valid := false;
  entries[w].fault := false;
  lru := 1 - w;
  released[r][l] := false;
end;

-- START

-- Both regions run from the start. Image 1 has a wrong tag on line 1 of region 1.
ruleset image: 0..1; budget: 0..EVENTS do
  startstate "reset"
    for r: region_t do
      running[r] := true;
      for l: line_t do
        tampered[r][l] := image = 1 & r = 1 & l = 1;
        poisoned[r][l] := false;
        released[r][l] := false;
      end;
    end;
    events := budget;
    undefine sweep;
    sweep.active := false;
    crossed := false;
    refused_under_quota := false;
    other_swept := false;
    for w: way_t do
      undefine entries[w];
      entries[w].valid := false;
      entries[w].fault := false;
    end;
    undefine data;
    lru := 0;
    undefine slots;
    for s: slot_t do
      slots[s].busy := false;
    end;
    oldest := 0;
    undefine pending_write;
    for s: slot_t do
      pending_write[s].valid := false;
    end;
    clear_beat_reg(rdata_reg);
    clear_beat_reg(decrypt_reg);
    clear_beat_reg(fetch_data_reg);
    undefine release;
    release.valid := false;
    port_busy := false;
    undefine address;
    address.valid := false;
    undefine read_stage;
    read_stage.valid := false;
    undefine capture_stage;
    capture_stage.valid := false;
    undefine waiting;
    waiting.valid := false;
    undefine missing;
    missing.valid := false;
    undefine prefetch;
    prefetch.valid := false;
    undefine port_cycles;
  end;
end;

-- CLOCK EDGE

-- One rule is one rising edge of clk_core. Every decision below reads the register values
-- of the cycle that ends at the edge (the copies taken first). The environment picks the
-- fetch request, the R handshake and the cycle of the GHASH result.
-- A stop drains its region first, so the model starts a region sweep only with the
-- pipeline empty, and the sweep then runs beside the other region's hits.
ruleset request: request_t; handshake: boolean; result_now: boolean; stop: 0..REGIONS do
  rule "clock"
    (request = REGIONS * LINES * BEATS | !port_busy)
    & (stop = REGIONS
       | (events > 0 & running[stop] & !sweep.active & !missing.valid & !prefetch.valid & !waiting.valid
          & !rdata_reg.valid & !decrypt_reg.valid & !fetch_data_reg.valid & !release.valid
          & forall t: slot_t do !slots[t].busy & !pending_write[t].valid end))
    & (!handshake | exists s: slot_t do slots[s].busy & slots[s].sent < BEATS endexists)
    & (!result_now | exists s: slot_t do slots[s].busy & slots[s].written = BEATS
                                           & slots[s].result = NO_RESULT endexists)
  ==>
  var
    old_slots: array[slot_t] of record
      busy: boolean; region: region_t; line: line_t; way: way_t; written: count_t; result: result_t;
      demanded: boolean;
    end;
    old_release: record valid: boolean; region: region_t; line: line_t; failed: boolean; way: way_t; end;
    old_fetch_data: beat_reg_t;
    old_decrypt: beat_reg_t;
    old_capture: stage_t;
    old_waiting: record valid: boolean; region: region_t; line: line_t; beat: beat_t; slot: slot_t; end;
    sweep_read: boolean;
    sweep_write: boolean;
    kept: array[way_t] of entry_t;
    r: region_t;
    fill_write: boolean;
    tag_write: boolean;
    due: 0..SLOTS;
    new_slot: 0..SLOTS;
    new_way: 0..WAYS;
    s: slot_t;
    l: line_t;
    b: beat_t;
    w: way_t;
    read_region: region_t;
    read_line: line_t;
    read_beat: beat_t;
    read_stalls: stall_t;
    reading: boolean;
    done: boolean;
    releasing: 0..SLOTS;
    hit_slot: 0..SLOTS;
  begin
    -- Registers of the ending cycle
    for t: slot_t do
      old_slots[t].busy := slots[t].busy;
      if slots[t].busy then
        old_slots[t].region := slots[t].region;
        old_slots[t].line := slots[t].line;
        old_slots[t].way := slots[t].way;
        old_slots[t].written := slots[t].written;
        old_slots[t].result := slots[t].result;
        old_slots[t].demanded := slots[t].demanded;
      end;
    end;
    old_release := release;
    old_fetch_data := fetch_data_reg;
    old_decrypt := decrypt_reg;
    old_capture := capture_stage;
    old_waiting := waiting;

    -- Region stop and sweep steps
    if stop != REGIONS then
      events := events - 1;
      sweep.active := true;
      sweep.target := stop;
      sweep.step := 0;
    end;
    sweep_read := sweep.active & sweep.step = 0;
    sweep_write := sweep.active & sweep.step = 2;
    if sweep_read then
      for v: way_t do
        sweep.ways[v] := entries[v].valid & entries[v].region = sweep.target;
      end;
      sweep.step := 1;
    elsif sweep.active & sweep.step = 1 then
      sweep.step := 2;
    elsif sweep_write then
      kept := entries;
      for v: way_t do
        if sweep.ways[v] then
          undefine entries[v];
          entries[v].valid := false;
          entries[v].fault := false;
          undefine data[v];
        end;
      end;
      for v: way_t do
        if kept[v].valid & kept[v].region != sweep.target
           & !(entries[v].valid & entries[v].region = kept[v].region & entries[v].line = kept[v].line) then
          other_swept := true;
        end;
      end;
      running[sweep.target] := false;
      undefine sweep;
      sweep.active := false;
    end;

    -- GHASH result of the oldest line whose beats are all written
    for t: slot_t do
      if pending_write[t].valid then
        pending_write[t].delay := pending_write[t].delay - 1;
      end;
    end;
    if result_now then
      s := oldest;
      if !old_slots[s].busy | old_slots[s].written != BEATS | old_slots[s].result != NO_RESULT then
        s := 1 - oldest;
      end;
      if pending_write[s].valid then
        error "line-state write still pending for a new result";
      end;
      if tampered[slots[s].region][slots[s].line] then
        slots[s].result := FAILED;
      else
        slots[s].result := PASSED;
      end;
      pending_write[s].valid := true;
      pending_write[s].way := slots[s].way;
      pending_write[s].region := slots[s].region;
      pending_write[s].line := slots[s].line;
      pending_write[s].passed := !tampered[slots[s].region][slots[s].line];
      pending_write[s].demanded := slots[s].demanded;
      pending_write[s].delay := STATE_WRITE_DELAY;
    end;

    -- SRAM writes of this edge: the fill write from the decrypt register, then one write
    -- of u_line_tags, the line state ahead of an allocation.
    fill_write := old_decrypt.valid;
    if fill_write then
      s := old_decrypt.slot;
      data[slots[s].way][old_decrypt.beat] := line_id(slots[s].region, slots[s].line);
      slots[s].written := slots[s].written + 1;
    end;

    due := state_write_due();
    tag_write := due != SLOTS;
    if tag_write then
      w := pending_write[due].way;
      if pending_write[due].passed then
        entries[w].valid := true;
        entries[w].fault := false;
        entries[w].region := pending_write[due].region;
        entries[w].line := pending_write[due].line;
      elsif pending_write[due].demanded then
        entries[w].valid := true;
        entries[w].fault := true;
        entries[w].region := pending_write[due].region;
        entries[w].line := pending_write[due].line;
      end;
      undefine pending_write[due];
      pending_write[due].valid := false;
    end;

    -- The probe of a miss refuses a set where the region holds its quota of faulted
    -- ways, and waits while its faulted and filling ways reach the quota.
    new_slot := SLOTS;
    if !tag_write & !sweep.active & missing.valid then
      r := missing.region;
      if set_refused(r) then
        if faulted_ways(r) < QUOTA & faulted_ways(1 - r) <= QUOTA then
          refused_under_quota := true;
        end;
        finish(r, missing.line, false, true, line_id(r, missing.line));
        undefine missing;
        missing.valid := false;
      elsif free_slot() != SLOTS & victim() != WAYS & !quota_full(r) then
        new_slot := free_slot();
        new_way := victim();
        allocate(new_slot, r, missing.line, new_way, true);
        tag_write := true;
        if missing.line + 1 < LINES then
          prefetch.valid := true;
          prefetch.region := r;
          prefetch.line := missing.line + 1;
        end;
      end;
    elsif !tag_write & !sweep.active & prefetch.valid then
      r := prefetch.region;
      if free_slot() != SLOTS & victim() != WAYS & slot_of(r, prefetch.line) = SLOTS & !cached(r, prefetch.line)
         & !set_refused(r) & !quota_full(r) then
        allocate(free_slot(), r, prefetch.line, victim(), false);
        tag_write := true;
      end;
      undefine prefetch;
      prefetch.valid := false;
    end;

    -- Compare and select, from the capture register and the flops of the ending cycle
    if port_busy & port_cycles < 15 then
      port_cycles := port_cycles + 1;
    end;
    if old_capture.valid then
      r := old_capture.region;
      l := old_capture.line;
      b := old_capture.beat;
      done := false;
      if !active(r) then
        done := true;
        finish(r, l, false, true, line_id(r, l));
      end;
      hit_slot := SLOTS;
      for t: slot_t do
        if old_slots[t].busy & old_slots[t].region = r & old_slots[t].line = l then
          hit_slot := t;
        end;
      end;
      for v: way_t do
        if !done & old_capture.entries[v].valid & old_capture.entries[v].region = r
           & old_capture.entries[v].line = l then
          done := true;
          if old_capture.entries[v].fault then
            finish(r, l, false, true, line_id(r, l));
          else
            if port_cycles != 2 + old_capture.stalls then
              error "hit wait states differ from two plus one a collision";
            end;
            finish(r, l, false, false, old_capture.data[v]);
          end;
        end;
      end;
      if !done & hit_slot != SLOTS then
        s := hit_slot;
        done := true;
        if old_slots[s].result = FAILED then
          finish(r, l, false, true, line_id(r, l));
        elsif old_fetch_data.valid & old_fetch_data.slot = s & old_fetch_data.beat = b then
          slots[s].demanded := slots[s].demanded | old_slots[s].result = NO_RESULT;
          finish(r, l, true, false, line_id(old_slots[s].region, old_slots[s].line));
        elsif old_slots[s].written > b then
          slots[s].demanded := slots[s].demanded | old_slots[s].result = NO_RESULT;
          finish(r, l, old_slots[s].result != PASSED, false, old_capture.data[old_slots[s].way]);
        else
          slots[s].demanded := true;
          waiting.valid := true;
          waiting.region := r;
          waiting.line := l;
          waiting.beat := b;
          waiting.slot := s;
        end;
      end;
      if !done & old_release.valid & old_release.region = r & old_release.line = l then
        done := true;
        if old_release.failed then
          finish(r, l, false, true, line_id(r, l));
        else
          finish(r, l, false, false, old_capture.data[old_release.way]);
        end;
      end;
      if !done then
        missing.valid := true;
        missing.region := r;
        missing.line := l;
        missing.beat := b;
      end;
    end;

    -- Fetch waiting on a line in flight takes its beat from the fetch data register
    if old_waiting.valid then
      s := old_waiting.slot;
      if !old_slots[s].busy | old_slots[s].region != old_waiting.region
         | old_slots[s].line != old_waiting.line then
        error "waiting fetch lost its line";
      elsif old_slots[s].result = FAILED then
        finish(old_waiting.region, old_waiting.line, false, true, line_id(old_waiting.region, old_waiting.line));
        undefine waiting;
        waiting.valid := false;
      elsif old_fetch_data.valid & old_fetch_data.slot = s & old_fetch_data.beat = old_waiting.beat then
        finish(old_waiting.region, old_waiting.line, true, false,
               line_id(old_slots[s].region, old_slots[s].line));
        undefine waiting;
        waiting.valid := false;
      end;
    end;

    if missing.valid & new_slot != SLOTS then
      waiting.valid := true;
      waiting.region := missing.region;
      waiting.line := missing.line;
      waiting.beat := missing.beat;
      waiting.slot := new_slot;
      undefine missing;
      missing.valid := false;
    end;

    -- SRAM read of the held or new address, unless a write takes the SRAMs at this edge
    capture_stage := read_stage;
    undefine read_stage;
    read_stage.valid := false;
    reading := false;
    if address.valid then
      reading := true;
      read_region := address.region;
      read_line := address.line;
      read_beat := address.beat;
      read_stalls := address.stalls;
    elsif request != REGIONS * LINES * BEATS then
      reading := true;
      read_region := request / (LINES * BEATS);
      read_line := (request / BEATS) % LINES;
      read_beat := request % BEATS;
      read_stalls := 0;
      port_busy := true;
      port_cycles := 0;
    end;
    if reading then
      if fill_write | tag_write | sweep_read | sweep_write then
        if read_stalls = MAX_STALLS then
          error "lookup stalled past the bound";
        end;
        address.valid := true;
        address.region := read_region;
        address.line := read_line;
        address.beat := read_beat;
        address.stalls := read_stalls + 1;
      else
        undefine address;
        address.valid := false;
        read_stage.valid := true;
        read_stage.region := read_region;
        read_stage.line := read_line;
        read_stage.beat := read_beat;
        read_stage.stalls := read_stalls;
        for v: way_t do
          read_stage.entries[v] := entries[v];
          if isundefined(data[v][read_beat]) then
            undefine read_stage.data[v];
          else
            read_stage.data[v] := data[v][read_beat];
          end;
        end;
      end;
    end;

    -- Fill pipeline: R handshake, decrypt register, fetch data register
    fetch_data_reg := old_decrypt;
    decrypt_reg := rdata_reg;
    clear_beat_reg(rdata_reg);
    if handshake then
      s := oldest;
      if !slots[s].busy | slots[s].sent = BEATS then
        s := 1 - oldest;
      end;
      rdata_reg.valid := true;
      rdata_reg.slot := s;
      rdata_reg.beat := slots[s].sent;
      slots[s].sent := slots[s].sent + 1;
    end;

    -- Release register from a result of an earlier edge, one a cycle
    releasing := SLOTS;
    for t: slot_t do
      if releasing = SLOTS & old_slots[t].busy & old_slots[t].result != NO_RESULT
         & (t = oldest | !old_slots[1 - t].busy | old_slots[1 - t].result = NO_RESULT) then
        releasing := t;
      end;
    end;
    undefine release;
    release.valid := false;
    if releasing != SLOTS then
      release.valid := true;
      release.region := slots[releasing].region;
      release.line := slots[releasing].line;
      release.failed := slots[releasing].result = FAILED;
      release.way := slots[releasing].way;
      released[release.region][release.line] := true;
      undefine slots[releasing];
      slots[releasing].busy := false;
      oldest := 1 - releasing;
      if !slots[oldest].busy then
        oldest := 0;
      end;
    end;

    -- Core sees the release
    if release.valid then
      if !release.failed & tampered[release.region][release.line] & poisoned[release.region][release.line] then
        error "release without error after an unauthenticated poisoned beat";
      end;
      poisoned[release.region][release.line] := false;
    end;
  end;
end;

-- PROPERTIES

invariant "no hit across regions"
  !crossed;

invariant "fault quota held"
  forall r: region_t do
    (r = 1 | (running[1] & fills_of(r) > 0)) -> held_ways(r) <= QUOTA
  end;

invariant "no refusal under quota"
  !refused_under_quota;

invariant "region sweep keeps the other region"
  !other_swept;

invariant "line in one way"
  forall v: way_t do forall w: way_t do
    (v != w & entries[v].valid & entries[w].valid)
      -> !(entries[v].region = entries[w].region & entries[v].line = entries[w].line)
  end end;

invariant "one fill a way"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].busy & slots[t].busy)
      -> (slots[s].way != slots[t].way
          & !(slots[s].region = slots[t].region & slots[s].line = slots[t].line))
  end end;

invariant "line in flight is not cached"
  forall s: slot_t do
    slots[s].busy -> !(entries[slots[s].way].valid & entries[slots[s].way].region = slots[s].region
                       & entries[slots[s].way].line = slots[s].line)
      | slots[s].result != NO_RESULT
  end;

invariant "valid way holds its line"
  forall w: way_t do
    (entries[w].valid & !entries[w].fault)
      -> forall b: beat_t do
           !isundefined(data[w][b]) & data[w][b] = line_id(entries[w].region, entries[w].line)
         end
  end;

liveness "fetch answered and poison released"
  !port_busy & forall r: region_t do forall l: line_t do !poisoned[r][l] end end;
