module xip_scoreboard (
  input logic            clk_core,
  input logic            clk_cfg,
  input logic            rst_core_n,
  input logic            rst_cfg_n,
  input longint unsigned now,
  input logic            fetch_hsel,
  input logic [31:0]     fetch_haddr,
  input logic [1:0]      fetch_htrans,
  input logic            fetch_hwrite,
  input logic            fetch_hready,
  input logic            fetch_hreadyout,
  input logic            fetch_hresp,
  input logic [63:0]     fetch_hrdata,
  input logic            fetch_hpoison,
  input logic            fetch_release,
  input logic [26:0]     fetch_release_line,
  input logic            fetch_release_error,
  input logic            flash_arvalid,
  input logic [31:0]     flash_araddr,
  input logic            flash_arready,
  input logic            flash_rvalid,
  input logic            flash_rready,
  input logic [63:0]     flash_rdata,
  input logic [1:0]      flash_rresp,
  input logic            cfg_awvalid,
  input logic            cfg_awready,
  input logic [7:0]      cfg_awaddr,
  input logic            cfg_wvalid,
  input logic            cfg_wready,
  input logic [31:0]     cfg_wdata,
  input logic [3:0]      cfg_wstrb,
  input logic            cfg_arvalid,
  input logic            cfg_arready,
  input logic [7:0]      cfg_araddr,
  input logic            cfg_rvalid,
  input logic            cfg_rready,
  input logic [31:0]     cfg_rdata,
  input logic            key_valid,
  input logic [2:0]      key_sel,
  input logic [31:0]     key_data,
  input logic            alarm
);
  import xip_bench_pkg::*;
  import xip_ref_pkg::*;

  // Cycles that the bench allows for a change to cross between the clock
  // domains. The interface gives no figure, so the margin is generous.
  localparam int CROSS = 12;
  localparam int SWEEP_MARGIN = 90;        // core reset release to end of sweep
  localparam int HIT_CYCLES = 3;           // address phase to completion on a quiet hit

  bit tag_wait_reported = 0;

  // BOUND SETTINGS (set by the test)
  bit check_beat_bound = 0;
  bit check_release_bound = 0;
  int beat_bound = 4;
  bit record_releases = 0;

  // A fetch whose lookup is over when its beat arrives has been handed to the sequencer or
  // waits on a slot, and completes two edges after the R handshake.
  bit check_wait_bound = 0;
  int wait_bound = 2;
  int worst_wait_latency = 0;
  int unsigned wait_samples = 0;
  bit [26:0] last_wait_line = 0;          // last fetch judged past its lookup
  longint unsigned last_wait_end = 0;

  // +beat_bound and +wait_bound turn the checks on for every test of the run.
  initial begin
    if ($test$plusargs("beat_bound")) check_beat_bound = 1;
    if ($test$plusargs("wait_bound")) check_wait_bound = 1;
  end

  // The design runs at its default GHASH_DIGIT, because the bench overrides no parameter.
  // +release_bound=N replaces the derived bound, to see the check fail on a tight value.
  int ghash_digit = 32;
  int release_bound = 2 * 128 / 32 + 3;

  initial begin
    void'($value$plusargs("ghash_digit=%d", ghash_digit));
    if (ghash_digit != 8 && ghash_digit != 16 && ghash_digit != 32) begin
      fail("bench", $sformatf("GHASH_DIGIT %0d is not 8, 16 or 32", ghash_digit));
      ghash_digit = 32;
    end
    release_bound = 2 * 128 / ghash_digit + 3;
    void'($value$plusargs("release_bound=%d", release_bound));
  end

  // FIGURES
  int              worst_beat_latency = 0;
  int              worst_release_latency = 0;
  int unsigned     beat_samples = 0;
  int unsigned     release_samples = 0;
  longint unsigned release_log [$];
  int unsigned     fetch_count = 0;
  int unsigned     poisoned_count = 0;
  int unsigned     hit_count = 0;
  int unsigned     error_response_count = 0;
  int unsigned     release_count = 0;
  int unsigned     release_error_count = 0;
  int unsigned     data_burst_count = 0;
  int unsigned     tag_burst_count = 0;

  // REGIONS
  // Region 1 exists only in the ab revision. Until a test sets two_regions the model is
  // that of the base interface, in which region 1 is reserved and never touched.
  bit two_regions = 0;

  function automatic int regions();
    return two_regions ? 2 : 1;
  endfunction

  // REGISTER MODEL, one entry a region
  bit        ctrl_enable [2] = '{0, 0};
  bit        ctrl_known [2] = '{1, 1};
  bit        refused [2] = '{0, 0};
  bit        refused_known [2] = '{1, 1};
  bit [31:0] nonce_hi [2] = '{0, 0};
  bit [31:0] nonce_lo [2] = '{0, 0};
  bit [31:0] window_base [2] = '{0, 0};
  bit [23:0] window_mask [2] = '{0, 0};
  bit [31:0] tag_base [2] = '{0, 0};
  bit [4:0]  config_known [2] = '{0, 0};   // nonce hi, nonce lo, base, mask, tag base

  // The engine's copy, taken at the enable. The registers cannot change while the
  // region runs, except through rst_cfg_n, after which the engine only drains.
  bit [63:0] engine_nonce [2] = '{0, 0};
  bit [31:0] engine_base [2] = '{0, 0};
  bit [23:0] engine_mask [2] = '{0, 0};
  bit [31:0] engine_tag_base [2] = '{0, 0};
  bit        engine_known [2] = '{0, 0};

  // CORE MODEL
  run_t            run_state [2] = '{OFF, OFF};
  longint unsigned state_edge [2] = '{0, 0};
  longint unsigned stop_edge [2] = '{0, 0};
  longint unsigned ctrl_zero_edge [2] = '{0, 0};   // last write of 0 to the enable bit
  longint unsigned core_release_edge = 0;
  longint unsigned core_assert_edge = 0;
  bit              core_in_reset = 1;
  bit [127:0]      key [2] = '{'0, '0};
  bit [3:0]        key_flags [2] = '{'0, '0};
  bit              key_known [2] = '{1, 1};
  longint unsigned key_edge [2] = '{0, 0};
  longint unsigned last_clear_edge = 0;

  // FLASH TRAFFIC
  typedef struct {
    bit [26:0]       line;
    int              region;
    longint unsigned ar_edge;
    int              beats;
    bit [63:0]       ct [4];
    longint unsigned beat_edge [4];
    bit              rresp_error;
    bit              complete;
    longint unsigned last_edge;
    bit              released;
    longint unsigned release_edge;
    bit              release_error;
    bit              demanded;
    bit              maybe_demanded;
    int              poisoned;
  } flight_t;

  typedef struct {
    bit [26:0]       group;                // window offset divided by 128
    int              region;
    longint unsigned ar_edge;
    int              beats;
    bit [63:0]       tags [4];
    bit              error;
    bit              complete;
    longint unsigned end_edge;
    bit              explained;
  } tag_burst_t;

  flight_t         flights [int];
  int              flight_next = 0;
  tag_burst_t      tag_bursts [int];
  int              tag_next = 0;
  int              order [$];              // outstanding bursts, flight id or -(tag id)-1

  // LINE STATE
  bit [63:0]       ct_seen [bit [28:0]];   // last ciphertext seen per doubleword
  bit [63:0]       tag_seen [bit [27:0]];  // last good tag per region and line
  longint unsigned clean [bit [26:0]];     // lines released without error, edge of release
  int              use_mark [bit [26:0]];
  int              alloc_count [64];
  fault_t          fault_state [bit [26:0]];
  longint unsigned failed_tag_edge [bit [26:0]];
  longint unsigned data_ar_edge [bit [26:0]];
  longint unsigned tag_ar_edge [bit [27:0]];   // by region and tag group
  bit [63:0]       keystream [bit [26:0]][4];

  typedef struct {
    longint unsigned edge_at;
    fault_t          kind;
    bit [26:0]       line;
  } fault_event_t;
  fault_event_t    fault_events [$];

  // FETCH PORT STATE
  bit              fx_active = 0;
  bit [31:0]       fx_address = 0;
  bit              fx_write = 0;
  longint unsigned fx_start = 0;
  bit              fx_error_first = 0;
  bit              dut_owner = 0;
  bit              dut_idle_phase = 0;
  longint unsigned last_beat_edge = 0;
  longint unsigned write_events [$];      // edges of beats, bursts issued and releases, for hit timing
  longint unsigned last_ar_edge = 0;
  bit              ar_held = 0;           // ARVALID high and not yet taken
  longint unsigned last_release_edge = 0;
  logic            alarm_history [16];

  // FUNCTIONS

  function automatic string state_name(int region = 0);
    return run_state[region].name();
  endfunction

  function automatic void set_state(int region, run_t next);
    if (next != run_state[region]) begin
      run_state[region] = next;
      state_edge[region] = now;
    end
  endfunction

  function automatic bit [31:0] mask32(int region);
    return {8'h00, engine_mask[region]};
  endfunction

  function automatic bit in_window(int region, bit [31:0] address);
    return ((address ^ engine_base[region]) & ~mask32(region)) == 32'h0;
  endfunction

  // Region whose window holds the address, or -1. Region 0 wins where the windows overlap.
  function automatic int region_of(bit [31:0] address);
    for (int region = 0; region < regions(); region++) begin
      if (engine_known[region] && in_window(region, address)) return region;
    end
    return -1;
  endfunction

  function automatic int line_region(bit [26:0] line);
    int region = region_of({line, 5'b0});
    return region < 0 ? 0 : region;
  endfunction

  function automatic bit [31:0] line_offset(bit [26:0] line, int region = -1);
    if (region < 0) region = line_region(line);
    return ({line, 5'b0} - engine_base[region]) & mask32(region);
  endfunction

  function automatic bit model_ready(int region);
    return key_known[region] && engine_known[region];
  endfunction

  function automatic bit [63:0] keystream_for(bit [26:0] line, int beat);
    if (!keystream.exists(line)) begin
      int region = line_region(line);
      for (int b = 0; b < 4; b++)
        keystream[line][b] = keystream_beat(key[region], engine_nonce[region], line_offset(line), b);
    end
    return keystream[line][beat];
  endfunction

  // A line authenticates when its tag, as last read, matches its ciphertext.
  function automatic bit line_good(int id);
    bit [26:0] line = flights[id].line;
    int region = flights[id].region;
    if (!tag_seen.exists(tag_key(region, line))) return 0;
    return tag_seen[tag_key(region, line)] == line_tag(key[region], engine_nonce[region], line_offset(line, region),
                                      flights[id].ct[0], flights[id].ct[1], flights[id].ct[2], flights[id].ct[3]);
  endfunction

  // A line in the overlap of the windows can be read as a region-1 line by a prefetch, so
  // tags are kept by region.
  function automatic bit [27:0] tag_key(int region, bit [26:0] line);
    return {1'(region), line};
  endfunction

  // A failed tag burst of the line's group close to its data burst: the line may have
  // waited for that burst and then failed without a fault.
  function automatic bit tag_failed_near(int id);
    bit [26:0] line = flights[id].line;
    return failed_tag_edge.exists(line) && failed_tag_edge[line] + 64 >= flights[id].ar_edge;
  endfunction

  function automatic int open_flight(bit [26:0] line);
    foreach (flights[id]) begin
      if (flights[id].line == line && !flights[id].released) return id;
    end
    return -1;
  endfunction

  function automatic int flights_open();
    int count = 0;
    foreach (flights[id]) if (!flights[id].released) count++;
    return count;
  endfunction

  // Faulted lines of a set other than except, of one region or (-1) of both.
  function automatic int faulted_in_set(bit [5:0] index, bit [26:0] except, int region = -1);
    int count = 0;
    foreach (fault_state[line]) begin
      if (line[5:0] == index && line != except && fault_state[line] == FAULT
          && (region < 0 || line_region(line) == region)) count++;
    end
    return count;
  endfunction

  // A region may fault at most two ways of a set, and its fills in flight to the set count
  // toward the two. The limit holds for region 0 only while region 1 runs, so that with
  // region 1 off the base testbench can still fault all four ways. Where the bench cannot
  // tell whether region 1 runs, sure selects the limit that is certain to hold.
  function automatic int fault_limit(int region, longint unsigned at, bit sure);
    if (!two_regions) return 4;
    if (region == 1) return 2;
    if (sure) return surely_running(1, at) ? 2 : 4;
    return surely_stopped(1, at) ? 4 : 2;
  endfunction

  function automatic int filling_in_set(bit [5:0] index, int region);
    int count = 0;
    foreach (flights[id]) begin
      if (!flights[id].released && flights[id].line[5:0] == index && flights[id].region == region) count++;
    end
    return count;
  endfunction

  // A disable sweeps only its own region's lines and tags, a core reset both.
  function automatic void forget_lines(int region = -1);
    bit [26:0] lines [$];
    bit [28:0] words [$];
    bit [27:0] groups [$];
    if (!two_regions || region < 0) begin
      clean.delete();
      use_mark.delete();
      fault_state.delete();
      tag_seen.delete();
      failed_tag_edge.delete();
      keystream.delete();
      ct_seen.delete();
      data_ar_edge.delete();
      tag_ar_edge.delete();
      return;
    end
    foreach (clean[line]) if (line_region(line) == region) lines.push_back(line);
    foreach (lines[i]) clean.delete(lines[i]);
    lines.delete();
    foreach (use_mark[line]) if (line_region(line) == region) lines.push_back(line);
    foreach (lines[i]) use_mark.delete(lines[i]);
    lines.delete();
    foreach (fault_state[line]) if (line_region(line) == region) lines.push_back(line);
    foreach (lines[i]) fault_state.delete(lines[i]);
    lines.delete();
    foreach (tag_seen[index]) if (int'(index[27]) == region) groups.push_back(index);
    foreach (groups[i]) tag_seen.delete(groups[i]);
    groups.delete();
    lines.delete();
    foreach (failed_tag_edge[line]) if (line_region(line) == region) lines.push_back(line);
    foreach (lines[i]) failed_tag_edge.delete(lines[i]);
    lines.delete();
    foreach (data_ar_edge[line]) if (line_region(line) == region) lines.push_back(line);
    foreach (lines[i]) data_ar_edge.delete(lines[i]);
    foreach (ct_seen[word]) if (line_region(word[28:2]) == region) words.push_back(word);
    foreach (words[i]) ct_seen.delete(words[i]);
    foreach (tag_ar_edge[group]) if (int'(group[27]) == region) groups.push_back(group);
    foreach (groups[i]) tag_ar_edge.delete(groups[i]);
    keystream.delete();
  endfunction

  function automatic void forget_traffic();
    ar_held = 0;
    flights.delete();
    tag_bursts.delete();
    order.delete();
    fx_active = 0;
    fx_error_first = 0;
    dut_owner = 0;
    dut_idle_phase = 0;
  endfunction

  // Certain that the engine has seen a disable of the region (or it never ran).
  function automatic bit surely_stopped(int region, longint unsigned at);
    if (run_state[region] == OFF && state_edge[region] <= at) return 1;
    if (run_state[region] == REFUSING && state_edge[region] <= at) return 1;
    if (run_state[region] == STOPPING && at >= stop_edge[region] + CROSS) return 1;
    return 0;
  endfunction

  function automatic bit surely_running(int region, longint unsigned from);
    return run_state[region] == ON && state_edge[region] <= from;
  endfunction

  // While one region starts or is swept, the other's hits take extra wait states that the
  // interface does not bound.
  function automatic bit region_changing();
    if (!two_regions) return 0;
    foreach (run_state[r]) if (run_state[r] != ON && run_state[r] != OFF) return 1;
    return 0;
  endfunction

  // Region of an outstanding burst in the order queue.
  function automatic int entry_region(int entry);
    if (entry >= 0) return flights[entry].region;
    return tag_bursts[-entry-1].region;
  endfunction

  // DISABLE AND RESET EVENTS

  // A line whose data burst was not yet issued is dropped by the disable, so the tag
  // bursts already issued may go unused.
  function automatic void begin_stop(int region, longint unsigned at);
    foreach (tag_bursts[id]) if (tag_bursts[id].region == region) tag_bursts[id].explained = 1;
    if (run_state[region] != STOPPING) stop_edge[region] = at;
    if (run_state[region] == ON || run_state[region] == STARTING) set_state(region, STOPPING);
    else if (run_state[region] == REFUSING) begin
      set_state(region, UNKNOWN);
      refused_known[region] = 0;
    end
  endfunction

  function automatic void finish_stop(int region);
    bit outstanding = 0;
    foreach (flights[id]) begin
      if (!flights[id].released && flights[id].region == region)
        fail("disable", $sformatf("RUNNING%0d fell while line %h was not yet released", region, {flights[id].line, 5'b0}));
    end
    foreach (order[i]) if (entry_region(order[i]) == region) outstanding = 1;
    if (outstanding) fail("disable", $sformatf("RUNNING%0d fell with flash bursts outstanding", region));
    set_state(region, OFF);
    forget_lines(region);
  endfunction

  always @(negedge rst_cfg_n) begin
    begin_stop(0, now);
    begin_stop(1, now);
  end

  always @(negedge rst_core_n) begin
    core_assert_edge = now;
  end

  function automatic void core_reset_flush();
    forget_traffic();
    forget_lines();
    fault_events.delete();
    last_clear_edge = 0;
    for (int i = 0; i < 64; i++) alloc_count[i] = 0;
    for (int region = 0; region < 2; region++) begin
      key[region] = '0;
      key_flags[region] = '0;
      key_known[region] = 1;
      key_edge[region] = now;
      case (run_state[region])
        ON, STOPPING, OFF: set_state(region, OFF);
        REFUSING: set_state(region, REFUSING);
        default: begin
          set_state(region, UNKNOWN);
          ctrl_known[region] = 0;
          refused_known[region] = 0;
        end
      endcase
    end
  endfunction

  // CORE DOMAIN MONITOR

  // Port trace for debugging, +trace=FIRST:LAST in clk_core edges
  longint unsigned trace_first = 0;
  longint unsigned trace_last = 0;

  initial begin
    string range;
    if ($value$plusargs("trace=%s", range)) void'($sscanf(range, "%d:%d", trace_first, trace_last));
  end

  function automatic bit tracing();
    return now >= trace_first && now <= trace_last && trace_last != 0;
  endfunction

  always @(posedge clk_core) begin
    if (tracing())
      $display("%0d rst %b%b | hsel %b htrans %b ha %h hw %b hrdy %b | hro %b hresp %b hpois %b hrdata %h | rel %b %h %b | ar %b %b %h | r %b %b %h %b | alarm %b | %s",
               now, rst_core_n, rst_cfg_n, fetch_hsel, fetch_htrans, fetch_haddr, fetch_hwrite, fetch_hready,
               fetch_hreadyout, fetch_hresp, fetch_hpoison, fetch_hrdata, fetch_release, {fetch_release_line, 5'b0}, fetch_release_error,
               flash_arvalid, flash_arready, flash_araddr, flash_rvalid, flash_rready, flash_rdata, flash_rresp, alarm, run_state[0].name());
  end

  always @(posedge clk_core) begin
    for (int i = 15; i > 0; i--) alarm_history[i] = alarm_history[i-1];
    alarm_history[0] = alarm;
    if (!rst_core_n) begin
      if (!core_in_reset) core_reset_flush();
      core_in_reset = 1;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        core_release_edge = now;
        alarm_history = '{default: 1'b0};
      end
      watch_release();
      watch_flash_r();
      watch_flash_ar();
      watch_fetch();
      watch_key();
      watch_alarm();
      watch_timeouts();
    end
  end

  // RELEASE

  function automatic void watch_release();
    int id;
    int region;
    bit must_error;
    bit may_error;
    bit good;
    if (!fetch_release) return;
    release_count++;
    last_release_edge = now;
    write_events.push_back(now);
    if (fetch_release_error) release_error_count++;
    id = open_flight(fetch_release_line);
    if (id < 0) begin
      fail("release", $sformatf("line %h released with no data burst outstanding", {fetch_release_line, 5'b0}));
      return;
    end
    flights[id].released = 1;
    flights[id].release_edge = now;
    flights[id].release_error = fetch_release_error;
    if (record_releases) release_log.push_back(now);

    region = flights[id].region;
    good = flights[id].complete && model_ready(region) && line_good(id);
    must_error = flights[id].rresp_error
              || (flights[id].complete && model_ready(region) && !good)
              || (run_state[region] == STOPPING && flights[id].ar_edge < stop_edge[region] + CROSS
                  && flights[id].last_edge >= stop_edge[region] + CROSS)
              || surely_stopped(region, flights[id].ar_edge);
    may_error = must_error || run_state[region] != ON || state_edge[region] > flights[id].ar_edge || !model_ready(region)
             || tag_failed_near(id);

    if (!flights[id].complete && !flights[id].rresp_error)
      fail("release", $sformatf("line %h released before its burst ended (%0d beats)", {fetch_release_line, 5'b0}, flights[id].beats));
    if (fetch_release_error && !may_error)
      fail("release", $sformatf("line %h released with error, but it authenticates", {fetch_release_line, 5'b0}));
    if (!fetch_release_error && must_error)
      fail("release", $sformatf("line %h released without error, but it must fail", {fetch_release_line, 5'b0}));

    if (flights[id].complete && !fetch_release_error) begin
      int latency = int'(now - flights[id].last_edge);
      release_samples++;
      if (latency > worst_release_latency) worst_release_latency = latency;
      if (check_release_bound && latency > release_bound)
        fail("release", $sformatf("line %h released %0d cycles after its last beat, bound %0d", {fetch_release_line, 5'b0}, latency, release_bound));
    end

    if (!fetch_release_error) begin
      clean[fetch_release_line] = now;
      use_mark[fetch_release_line] = alloc_count[fetch_release_line[5:0]];
    end else begin
      clean.delete(fetch_release_line);
      if (flights[id].complete && !flights[id].rresp_error && model_ready(region) && !good
          && tag_seen.exists(tag_key(region, fetch_release_line)) && !surely_stopped(region, flights[id].last_edge)) begin
        fault_event_t event_record;
        bit certain = surely_running(region, flights[id].ar_edge) && !tag_failed_near(id);
        event_record.edge_at = now;
        event_record.line = fetch_release_line;
        if (flights[id].demanded || flights[id].poisoned > 0) event_record.kind = certain ? FAULT : MAYBE_FAULT;
        else if (flights[id].maybe_demanded) event_record.kind = MAYBE_FAULT;
        else event_record.kind = NO_FAULT;
        if (event_record.kind != NO_FAULT) begin
          fault_state[fetch_release_line] = event_record.kind;
          fault_events.push_back(event_record);
        end
      end
    end
  endfunction

  // FLASH R CHANNEL

  function automatic void watch_flash_r();
    int entry;
    if (flash_rvalid && !flash_rready && order.size() > 0) begin
      if (order[0] < 0) begin
        if (!tag_wait_reported) fail("flash R", $sformatf("tag burst beat not accepted at once (edge %0d, reported once)", now));
        tag_wait_reported = 1;
      end
      else if (run_state[entry_region(order[0])] == STOPPING && now >= stop_edge[entry_region(order[0])] + CROSS)
        fail("flash R", "beat of a dropped burst not accepted at once");
    end
    if (!(flash_rvalid && flash_rready)) return;
    last_beat_edge = now;
    write_events.push_back(now);
    if (order.size() == 0) begin
      fail("flash R", "beat with no burst outstanding");
      return;
    end
    entry = order[0];
    if (tracing()) $display("%0d   beat of %s %h, rresp %b", now, entry >= 0 ? "data" : "tag",
                            entry >= 0 ? {flights[entry].line, 5'b0} : {tag_bursts[-entry-1].group, 7'b0}, flash_rresp);
    if (entry >= 0) begin
      int beat = flights[entry].beats;
      bit [31:0] address = {flights[entry].line, 5'b0} + 32'(8 * beat);
      flights[entry].ct[beat] = flash_rdata;
      flights[entry].beat_edge[beat] = now;
      flights[entry].beats++;
      if (flash_rresp != 2'b00) flights[entry].rresp_error = 1;
      else ct_seen[address[31:3]] = flash_rdata;
      if (flights[entry].beats == 4) begin
        flights[entry].complete = 1;
        flights[entry].last_edge = now;
        void'(order.pop_front());
      end
    end else begin
      int id = -entry - 1;
      int beat = tag_bursts[id].beats;
      tag_bursts[id].tags[beat] = flash_rdata;
      tag_bursts[id].beats++;
      if (flash_rresp != 2'b00) tag_bursts[id].error = 1;
      if (tag_bursts[id].beats == 4) begin
        tag_bursts[id].complete = 1;
        tag_bursts[id].end_edge = now;
        for (int j = 0; j < 4; j++) begin
          bit [26:0] line = line_of_group(tag_bursts[id].region, tag_bursts[id].group, j);
          if (tag_bursts[id].error) begin
            failed_tag_edge[line] = now;
            tag_seen.delete(tag_key(tag_bursts[id].region, line));
          end else begin
            tag_seen[tag_key(tag_bursts[id].region, line)] = tag_bursts[id].tags[j];
          end
        end
        void'(order.pop_front());
      end
    end
  endfunction

  function automatic bit [26:0] line_of_group(int region, bit [26:0] group, int j);
    bit [31:0] offset = {group, 7'b0} + 32'(32 * j);
    bit [31:0] address = engine_base[region] + offset;
    return address[31:5];
  endfunction

  // FLASH AR CHANNEL

  function automatic void watch_flash_ar();
    bit [31:0] address = flash_araddr;
    int region = -1;
    bit tag_burst = 0;

    // An allocation's state write comes before ARVALID rises, which can be well ahead of
    // the handshake while ARREADY is low, so the hit timing takes the edge of the rise.
    if (flash_arvalid && !ar_held) begin
      last_ar_edge = now;
      write_events.push_back(now);
    end
    ar_held = flash_arvalid && !flash_arready;
    if (!(flash_arvalid && flash_arready)) return;
    if (!engine_known[0] && !(two_regions && engine_known[1])) begin
      tag_burst_t burst;
      fail("flash AR", $sformatf("burst at %h while the configuration is unknown to the bench", address));
      burst = '{default: 0};
      burst.explained = 1;
      tag_bursts[tag_next] = burst;
      order.push_back(-tag_next - 1);
      tag_next++;
      return;
    end

    // tag regions first, then windows
    for (int r = regions() - 1; r >= 0; r--) begin
      bit [31:0] window_size = mask32(r) + 1;
      if (engine_known[r] && address >= engine_tag_base[r] && address - engine_tag_base[r] < (window_size >> 2)) begin
        region = r;
        tag_burst = 1;
      end
    end
    if (region < 0) region = region_of(address);
    if (!tag_burst && region == 0 && region_prefetch(address) == 1) region = 1;
    if (surely_stopped(region < 0 ? 0 : region, now))
      fail("flash AR", $sformatf("burst at %h while region %0d is not running (%s)", address, region < 0 ? 0 : region,
                                 state_name(region < 0 ? 0 : region)));

    if (tag_burst) begin
      tag_burst_t burst;
      bit [26:0] group = 27'((address - engine_tag_base[region]) >> 5);
      foreach (tag_bursts[id]) begin
        if (tag_bursts[id].group == group && tag_bursts[id].region == region && !tag_bursts[id].complete)
          fail("flash AR", $sformatf("second tag burst for group at %h while one is outstanding", address));
      end
      tag_ar_edge[{1'(region), group}] = now;
      burst.group = group;
      burst.region = region;
      burst.ar_edge = now;
      burst.beats = 0;
      burst.error = 0;
      burst.complete = 0;
      burst.explained = (fx_active && fx_start < now && group_wanted(region, group, fx_address))
                     || (fetch_hsel && fetch_htrans[1] && !fetch_hwrite && group_wanted(region, group, fetch_haddr))
                     || run_state[region] == STOPPING || run_state[region] == UNKNOWN;
      tag_bursts[tag_next] = burst;
      order.push_back(-tag_next - 1);
      tag_next++;
      tag_burst_count++;
    end else if (region >= 0) begin
      flight_t flight;
      bit [26:0] line = address[31:5];
      bit demand = (fx_active && fx_start < now && fx_address[31:5] == line) || bus_address_is(line);
      bit follows = data_ar_edge.exists(line - 27'd1) && data_ar_edge[line - 27'd1] + 400 >= now;
      if (!demand && !follows)
        fail("flash AR", $sformatf("data burst at %h that no fetch asked for", address));
      if (open_flight(line) >= 0)
        fail("flash AR", $sformatf("data burst at %h while the line is already in flight", address));
      if (flights_open() >= 2)
        fail("flash AR", $sformatf("third line in flight at %h", address));
      if (clean.exists(line) && use_mark.exists(line) && use_mark[line] == alloc_count[line[5:0]])
        fail("flash AR", $sformatf("miss on line %h, which must still be cached", address));
      if (fault_state.exists(line) && fault_state[line] == FAULT)
        fail("flash AR", $sformatf("faulted line %h fetched again", address));
      if (two_regions && faulted_in_set(line[5:0], line, region) + filling_in_set(line[5:0], region)
                         >= fault_limit(region, now > 16 ? now - 16 : 0, 1))
        fail("flash AR", $sformatf("data burst at %h beyond two faulted or filling ways of region %0d in set %0d (%0d faulted)",
                                   address, region, line[5:0], faulted_in_set(line[5:0], line, region)));
      if (fault_state.exists(line) && fault_state[line] == MAYBE_FAULT) resolve_fault(line, NO_FAULT);
      if (!tag_seen.exists(tag_key(region, line)) && !tag_pending(region, group_of(line, region))
          && !(failed_tag_edge.exists(line) && failed_tag_edge[line] + 64 >= now))
        fail("flash AR", $sformatf("data burst at %h before any tag burst for it", address));
      mark_tag_used(region, group_of(line, region));
      clean.delete(line);
      alloc_count[line[5:0]]++;
      data_ar_edge[line] = now;
      flight.line = line;
      flight.region = region;
      flight.ar_edge = now;
      flight.beats = 0;
      flight.rresp_error = 0;
      flight.complete = 0;
      flight.released = 0;
      flight.demanded = demand;
      flight.maybe_demanded = 0;
      flight.poisoned = 0;
      flights[flight_next] = flight;
      order.push_back(flight_next);
      flight_next++;
      data_burst_count++;
    end else begin
      fail("flash AR", $sformatf("burst at %h outside every window and tag region", address));
    end
  endfunction

  // Region of the line before, when this burst is its next-line prefetch. A prefetch of
  // region 1 may read a line in the part of window 1 that window 0 overlaps, and the line
  // stays a region-1 line.
  function automatic int region_prefetch(bit [31:0] address);
    bit [26:0] line = address[31:5];
    int previous;
    if (!two_regions) return -1;
    previous = last_flight(line - 27'd1);
    if (previous < 0) return -1;
    if (!in_window(flights[previous].region, address) || flights[previous].ar_edge + 400 < now) return -1;
    if ((fx_active && fx_start < now && fx_address[31:5] == line) || bus_address_is(line)) return -1;
    return flights[previous].region;
  endfunction

  // Outside every window, or in a window of a region that has surely stopped.
  function automatic bit outside_windows(bit [31:0] address, longint unsigned at);
    if (!two_regions) return engine_known[0] && !in_window(0, address);
    if (region_of(address) >= 0) return 0;
    for (int r = 0; r < 2; r++) if (!engine_known[r] && !surely_stopped(r, at)) return 0;
    return engine_known[0] || engine_known[1];
  endfunction

  // An AHB-Lite master cannot withdraw a NONSEQ or SEQ address phase once it is on the bus,
  // so the engine may start the lookup while the previous transfer still waits.
  function automatic bit bus_address_is(bit [26:0] line);
    return fetch_hsel && fetch_htrans[1] && !fetch_hwrite && fetch_haddr[31:5] == line;
  endfunction

  function automatic bit [26:0] group_of(bit [26:0] line, int region = -1);
    bit [31:0] offset = line_offset(line, region);
    return 27'(offset >> 7);
  endfunction

  // Explains a tag burst of the region and group, in base as before with any address.
  function automatic bit group_wanted(int region, bit [26:0] group, bit [31:0] address);
    if (two_regions && region_of(address) != region) return 0;
    return group_of(address[31:5]) == group;
  endfunction

  function automatic bit tag_pending(int region, bit [26:0] group);
    foreach (tag_bursts[id]) begin
      if (tag_bursts[id].group == group && tag_bursts[id].region == region && !tag_bursts[id].complete) return 1;
    end
    return 0;
  endfunction

  function automatic void mark_tag_used(int region, bit [26:0] group);
    foreach (tag_bursts[id]) begin
      if (tag_bursts[id].group == group && tag_bursts[id].region == region) tag_bursts[id].explained = 1;
    end
  endfunction

  function automatic void resolve_fault(bit [26:0] line, fault_t kind);
    fault_state[line] = kind;
    foreach (fault_events[i]) begin
      if (fault_events[i].line == line && fault_events[i].kind == MAYBE_FAULT) fault_events[i].kind = kind;
    end
  endfunction

  // FETCH PORT

  function automatic void watch_fetch();
    // demand marking for lines in flight
    if (fx_active && !fx_write) begin
      int region = two_regions ? region_of(fx_address) : 0;
      foreach (flights[id]) begin
        if (!flights[id].released && flights[id].line == fx_address[31:5] && flights[id].region == region) begin
          if (!flights[id].complete) flights[id].demanded = 1;
          else flights[id].maybe_demanded = 1;
        end
      end
    end

    if (fx_active) begin
      if (fetch_hready !== fetch_hreadyout) fail("fetch port", "HREADY differs from HREADYOUT during the engine's data phase");
      if (fx_error_first && !(fetch_hreadyout && fetch_hresp))
        fail("fetch port", "ERROR response not completed in its second cycle");
      if (fetch_hreadyout) begin
        if (fetch_hresp && !fx_error_first) fail("fetch port", "ERROR response without its first cycle");
        complete_fetch();
        fx_active = 0;
        fx_error_first = 0;
      end else begin
        fx_error_first = fetch_hresp;
      end
    end else if (dut_owner) begin
      if (!fetch_hreadyout || fetch_hresp) fail("fetch port", "no zero-wait OKAY for an IDLE or BUSY transfer");
    end

    if (fetch_hready) begin
      dut_owner = fetch_hsel;
      if (fetch_hsel && fetch_htrans[1]) begin
        fx_active = 1;
        fx_address = fetch_haddr;
        fx_write = fetch_hwrite;
        fx_start = now;
        fx_error_first = 0;
      end
    end
  endfunction

  function automatic void complete_fetch();
    bit [26:0] line = fx_address[31:5];
    int beat = int'(fx_address[4:3]);
    longint unsigned s = fx_start;
    longint unsigned c = now;
    bit must_error = 0;
    bit may_error = 0;
    int found = region_of(fx_address);
    int region = found < 0 ? 0 : found;
    string what = $sformatf("fetch %h (%0d..%0d)", fx_address, s, c);

    fetch_count++;
    if (fx_write) must_error = 1;
    else if (outside_windows(fx_address, s)) must_error = 1;
    else if (surely_stopped(region, s)) must_error = 1;
    else if (surely_running(region, s)) begin
      if (fault_state.exists(line) && fault_state[line] == FAULT) must_error = 1;
      if (!clean.exists(line) && open_flight(line) < 0 && (faulted_in_set(line[5:0], line) >= 4
          || (two_regions && faulted_in_set(line[5:0], line, region) >= fault_limit(region, s, 1)))) must_error = 1;
    end

    if (fetch_hresp) begin
      error_response_count++;
      if (must_error) return;
      may_error = !surely_running(region, s) || state_edge[region] > s;
      if (fault_state.exists(line) && fault_state[line] != NO_FAULT) may_error = 1;
      if (faulted_in_set(line[5:0], line) >= 4) may_error = 1;
      if (two_regions && faulted_in_set(line[5:0], line, region) + filling_in_set(line[5:0], region) >= fault_limit(region, s, 0))
        may_error = 1;
      foreach (flights[id]) begin
        if (flights[id].line == line && flights[id].released && flights[id].release_error
            && flights[id].release_edge >= s && flights[id].release_edge <= c) may_error = 1;
      end
      if (failed_tag_edge.exists(line) && failed_tag_edge[line] + 2 >= s && failed_tag_edge[line] <= c) may_error = 1;
      if (!may_error) fail("fetch", $sformatf("%s answered ERROR (%s)", what, state_name(region)));
      if (fault_state.exists(line) && fault_state[line] == MAYBE_FAULT && open_flight(line) < 0) resolve_fault(line, FAULT);
      return;
    end

    if (must_error) begin
      fail("fetch", $sformatf("%s answered OKAY, expected ERROR (%s)", what, state_name(region)));
      return;
    end

    // data
    if (model_ready(region)) begin
      if (!ct_seen.exists(fx_address[31:3])) begin
        fail("fetch", $sformatf("%s returned data that never came from flash", what));
      end else begin
        bit [63:0] expected = ct_seen[fx_address[31:3]] ^ keystream_for(line, beat);
        if (fetch_hrdata !== expected) fail("fetch", $sformatf("%s data %h, expected %h", what, fetch_hrdata, expected));
      end
    end

    // poison and its line
    if (fetch_hpoison) begin
      int found = -1;
      poisoned_count++;
      foreach (flights[id]) begin
        if (flights[id].line == line && flights[id].region == region && flights[id].beats > beat && flights[id].beat_edge[beat] < c
            && (!flights[id].released || flights[id].release_edge >= c)) found = id;
      end
      if (found < 0) begin
        fail("fetch", $sformatf("%s poisoned beat outside its line's fill or after its release", what));
      end else begin
        flights[found].poisoned++;
        note_beat_latency(found, beat, s, c, what);
      end
    end else begin
      if (!clean.exists(line) || clean[line] > c) begin
        fail("fetch", $sformatf("%s data not poisoned, but line %h is not authenticated", what, {line, 5'b0}));
      end else begin
        int id = last_flight(line);
        if (clean[line] < s) begin
          int cycles = int'(c - s);
          bit quiet = last_beat_edge + 8 < s && last_release_edge + 4 < s && last_ar_edge + 2 < s && !region_changing();
          hit_count++;
          if (cycles < HIT_CYCLES) fail("fetch", $sformatf("%s hit answered in %0d cycles", what, cycles));
          if (quiet && cycles != HIT_CYCLES) fail("fetch", $sformatf("%s quiet hit took %0d cycles, expected %0d", what, cycles, HIT_CYCLES));
          if (!quiet && !region_changing() && cycles > HIT_CYCLES + writes_between(s - 8, c))
            fail("fetch", $sformatf("%s hit took %0d cycles with %0d fill events around it", what, cycles, writes_between(s - 8, c)));
        end
        if (id >= 0) note_beat_latency(id, beat, s, c, what);
        use_mark[line] = alloc_count[line[5:0]];
      end
    end
  endfunction

  // Each beat, burst issue and release can take the SRAMs for a cycle, and a hit waits one
  // cycle for each such collision.
  function automatic int writes_between(longint unsigned first, longint unsigned last);
    int count = 0;
    while (write_events.size() > 0 && write_events[0] + 256 < now) void'(write_events.pop_front());
    foreach (write_events[i]) if (write_events[i] >= first && write_events[i] <= last) count++;
    return count;
  endfunction

  function automatic int last_flight(bit [26:0] line);
    int found = -1;
    foreach (flights[id]) if (flights[id].line == line) found = id;
    return found;
  endfunction

  function automatic void note_beat_latency(int id, int beat, longint unsigned s, longint unsigned c, string what);
    longint unsigned arrival;
    int latency;
    if (flights[id].beats <= beat) return;
    arrival = flights[id].beat_edge[beat];
    if (!(s < arrival && arrival < c)) return;
    latency = int'(c - arrival);
    beat_samples++;
    if (latency > worst_beat_latency) worst_beat_latency = latency;
    if (check_beat_bound && latency > beat_bound)
      fail("fetch", $sformatf("%s beat reached the port %0d cycles after it arrived, bound %0d", what, latency, beat_bound));

    // Without SRAM writes a lookup decides at s + 2, and each write that meets it adds a
    // cycle. Every beat, burst and release from two edges before s is taken as such a write.
    // One cycle more covers a victim's state write whose burst is held behind three
    // outstanding ones, so the fetch is surely past its lookup. The write record reaches
    // 256 cycles back, which limits the fetches judged.
    if (s >= 2 && c < s + 250 && arrival >= s + 4 + longint'(writes_between(s - 2, arrival))) begin
      wait_samples++;
      last_wait_line = flights[id].line;
      last_wait_end = c;
      if (latency > worst_wait_latency) worst_wait_latency = latency;
      if (check_wait_bound && latency > wait_bound)
        fail("fetch", $sformatf("%s waited past its lookup, but its beat reached the port %0d edges after the R handshake at %0d, bound %0d",
                                what, latency, arrival, wait_bound));
    end
  endfunction

  // KEY BUS

  function automatic void watch_key();
    int word;
    int region;
    if (!key_valid) return;
    if (key_sel[2] && !two_regions) begin
      fail("key bus", "bench drove a region-1 key word");
      return;
    end
    word = int'(key_sel[1:0]);
    region = int'(key_sel[2]);
    if (now < core_release_edge + 4) begin
      key_known[region] = 0;
      fail("bench", "key word driven too close to a core reset release for the bench to know whether it is taken");
    end
    else if (run_state[region] == OFF
             || (run_state[region] == REFUSING && now + 8 < core_release_edge + SWEEP_MARGIN - 20)) begin
      key[region][127-32*word -: 32] = key_data;
      key_flags[region][word] = 1'b1;
      key_edge[region] = now;
      keystream.delete();
      if (run_state[region] == REFUSING && key_flags[region] == 4'hf) set_state(region, STARTING);
    end else if (run_state[region] != ON) begin
      key_known[region] = 0;
      fail("bench", $sformatf("key word driven while the bench cannot tell whether it is taken (%s)", state_name(region)));
    end
  endfunction

  // ALARM

  function automatic void watch_alarm();
    bit must_high = 0;
    bit may_high = 0;
    foreach (fault_events[i]) begin
      if (fault_events[i].kind == FAULT && fault_events[i].edge_at + 4 <= now && fault_events[i].edge_at > last_clear_edge + 8) must_high = 1;
      if (fault_events[i].kind != NO_FAULT && fault_events[i].edge_at + 8 >= last_clear_edge) may_high = 1;
    end
    foreach (flights[id]) begin
      if (flights[id].complete && !flights[id].released) may_high = 1;
      if (flights[id].released && flights[id].release_error && flights[id].release_edge + 8 >= now) may_high = 1;
    end
    if (now <= last_clear_edge + CROSS && alarm_history[1]) may_high = 1;
    if (alarm && !may_high) fail("alarm", "alarm set with no demanded tag mismatch");
    if (!alarm && must_high) fail("alarm", "alarm not set after a demanded tag mismatch");
    if (alarm_history[1] && !alarm && now > last_clear_edge + CROSS && now > core_release_edge + 1)
      fail("alarm", "alarm fell without a write-1-clear or core reset");
  endfunction

  // OUTSTANDING WORK

  function automatic void watch_timeouts();
    foreach (tag_bursts[id]) begin
      if (!tag_bursts[id].explained && !tag_bursts[id].error && tag_bursts[id].ar_edge + 300 < now && run_state[tag_bursts[id].region] == ON) begin
        fail("flash AR", "tag burst that no line used");
        tag_bursts[id].explained = 1;
      end
    end
    // drop old records
    foreach (flights[id]) begin
      if (flights[id].released && flights[id].release_edge + 2000 < now) flights.delete(id);
    end
    foreach (tag_bursts[id]) begin
      if (tag_bursts[id].complete && tag_bursts[id].end_edge + 2000 < now) tag_bursts.delete(id);
    end
  endfunction

  // Every burst released and the fetch port idle; called by the test at quiet points.
  function automatic void expect_settled(string where);
    foreach (flights[id]) begin
      if (!flights[id].released)
        fail(where, $sformatf("line %h was never released (data burst at edge %0d)", {flights[id].line, 5'b0}, flights[id].ar_edge));
    end
    if (order.size() != 0) fail(where, "flash bursts still outstanding");
  endfunction

  // QUERIES FOR DIRECTED TESTS

  function automatic bit release_of(bit [26:0] line, output longint unsigned release_edge, output bit error,
                                    output longint unsigned last_beat_edge);
    int id = last_flight(line);
    release_edge = 0;
    error = 0;
    last_beat_edge = 0;
    if (id < 0 || !flights[id].released) return 0;
    release_edge = flights[id].release_edge;
    error = flights[id].release_error;
    last_beat_edge = flights[id].complete ? flights[id].last_edge : 0;
    return 1;
  endfunction

  function automatic bit data_burst_since(bit [26:0] line, longint unsigned first);
    return data_ar_edge.exists(line) && data_ar_edge[line] >= first;
  endfunction

  // Line and edge of the earliest data burst issued at or after an edge.
  function automatic bit first_data_burst_since(longint unsigned first, output bit [26:0] line, output longint unsigned ar_edge);
    bit found = 0;
    line = 0;
    ar_edge = 0;
    foreach (flights[id]) begin
      if (flights[id].ar_edge >= first && (!found || flights[id].ar_edge < ar_edge)) begin
        found = 1;
        line = flights[id].line;
        ar_edge = flights[id].ar_edge;
      end
    end
    return found;
  endfunction

  function automatic bit tag_burst_since(bit [26:0] group, longint unsigned first, int region = 0);
    bit [27:0] index = {1'(region), group};
    return tag_ar_edge.exists(index) && tag_ar_edge[index] >= first;
  endfunction

  // Edge of the R handshake of a beat of the line's last data burst.
  function automatic bit beat_edge_of(bit [26:0] line, int beat, output longint unsigned beat_edge);
    int id = last_flight(line);
    beat_edge = 0;
    if (id < 0 || flights[id].beats <= beat) return 0;
    beat_edge = flights[id].beat_edge[beat];
    return 1;
  endfunction

  function automatic int faults_possible();
    int count = 0;
    foreach (fault_events[i]) if (fault_events[i].kind != NO_FAULT) count++;
    foreach (flights[id]) if (flights[id].complete && !flights[id].released) count++;
    return count;
  endfunction

  // CONFIGURATION PORT MONITOR

  typedef struct {
    bit [7:0]        address;
    longint unsigned edge_at;
    bit [31:0]       expected;
    bit [31:0]       compare;
    int              count_low;
    int              count_high;
  } read_t;

  read_t           read_open;
  bit              read_pending = 0;
  bit [7:0]        write_address = 0;
  bit              write_address_taken = 0;
  bit [31:0]       write_data = 0;
  bit [3:0]        write_strobe = 0;
  bit              write_data_taken = 0;
  bit              cfg_in_reset = 1;

  function automatic bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strobe);
    for (int i = 0; i < 4; i++) if (strobe[i]) old[8*i +: 8] = data[8*i +: 8];
    return old;
  endfunction

  // Region and index (nonce hi, nonce lo, base, mask, tag base) of a region register, or -1.
  function automatic int register_region(bit [7:0] address, output int index);
    index = int'(address[5:2]) - 4;
    if (address[7] || address[1:0] != 2'b00 || index < 0 || index > 4) return -1;
    if (address[6] && !two_regions) return -1;
    return int'(address[6]);
  endfunction

  function automatic void apply_enable(int region, bit value);
    if (value) begin
      if (run_state[region] == OFF) begin
        engine_nonce[region] = {nonce_hi[region], nonce_lo[region]};
        engine_base[region] = window_base[region];
        engine_mask[region] = window_mask[region];
        engine_tag_base[region] = tag_base[region];
        engine_known[region] = config_known[region] == 5'h1f;
        if (!engine_known[region]) fail("bench", $sformatf("region %0d enabled with a configuration the bench does not know", region));
        keystream.delete();
        ctrl_enable[region] = 1;
        ctrl_known[region] = 1;
        refused[region] = 0;
        refused_known[region] = 1;
        if (!key_known[region]) set_state(region, UNKNOWN);
        else set_state(region, key_flags[region] == 4'hf ? STARTING : REFUSING);
      end else if (run_state[region] == ON) begin
        ctrl_enable[region] = 1;
      end else begin
        ctrl_known[region] = 0;
        refused_known[region] = 0;
        set_state(region, UNKNOWN);
      end
    end else begin
      ctrl_enable[region] = 0;
      ctrl_known[region] = 1;
      ctrl_zero_edge[region] = now;
      begin_stop(region, now);
    end
  endfunction

  function automatic void apply_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
    int index;
    int region = register_region(address, index);
    if (address == 8'h00 && strobe[0]) begin
      for (int r = 0; r < regions(); r++) apply_enable(r, data[r]);
    end else if (address == 8'h04) begin
      if (strobe[0] && data[5]) last_clear_edge = now;
    end else if (region >= 0) begin
      if (!ctrl_known[region] || run_state[region] == UNKNOWN || run_state[region] == STOPPING || run_state[region] == REFUSING) begin
        config_known[region][index] = 0;
      end else if (!ctrl_enable[region] && run_state[region] == OFF) begin
        if (strobe == 4'hf) config_known[region][index] = 1;
        case (index)
          0: nonce_hi[region] = merge(nonce_hi[region], data, strobe);
          1: nonce_lo[region] = merge(nonce_lo[region], data, strobe);
          2: window_base[region] = merge(window_base[region], data, strobe);
          3: window_mask[region] = 24'(merge({8'h00, window_mask[region]}, data, strobe));
          default: tag_base[region] = merge(tag_base[region], data, strobe) & 32'hffff_ffe0;
        endcase
        keystream.delete();
      end
    end
  endfunction

  function automatic read_t expect_read(bit [7:0] address);
    read_t read;
    int index;
    int region = register_region(address, index);
    bit settled [2];
    bit quiet = 1;
    read.address = address;
    read.edge_at = now;
    read.expected = 0;
    read.compare = 32'hffff_ffff;
    read.count_low = 0;
    read.count_high = 0;
    for (int r = 0; r < regions(); r++) begin
      settled[r] = (run_state[r] == ON && state_edge[r] + CROSS <= now)
                || (run_state[r] == OFF && state_edge[r] + CROSS <= now && now >= core_release_edge + SWEEP_MARGIN);
      if (!settled[r]) quiet = 0;
    end
    if (address == 8'h00) begin
      read.compare = 32'hffff_fffc;
      for (int r = 0; r < regions(); r++) begin
        read.expected[r] = ctrl_enable[r];
        read.compare[r] = ctrl_known[r] && run_state[r] != REFUSING;
      end
    end else if (address == 8'h04) begin
      read.compare = 32'h0;
      if (quiet) begin
        read.expected[4] = 1'b0;
        read.compare[4] = 1'b1;
      end
      for (int r = 0; r < regions(); r++) begin
        if (settled[r]) begin
          read.expected[r] = run_state[r] == ON;
          read.compare[r] = 1'b1;
        end
        if (core_in_reset && now >= core_assert_edge + 6) begin
          read.expected[r] = 1'b0;
          read.expected[4] = 1'b1;
          read.compare[r] = 1'b1;
          read.compare[4] = 1'b1;
        end
        if (key_known[r] && key_edge[r] + CROSS <= now && !core_in_reset && now >= core_release_edge + 6) begin
          read.expected[2+r] = key_flags[r] == 4'hf;
          read.compare[2+r] = 1'b1;
        end
        if (run_state[r] == REFUSING) begin
          read.expected[r] = 1'b0;
          read.compare[r] = 1'b1;
        end
        if (refused_known[r] && run_state[r] != REFUSING) begin
          read.expected[6+r] = refused[r];
          read.compare[6+r] = 1'b1;
        end
      end
    end else if (address == 8'h08) begin
      read.compare = 32'h0;
      read.count_low = 0;
      foreach (fault_events[i]) if (fault_events[i].kind == FAULT && fault_events[i].edge_at + CROSS <= now) read.count_low++;
      read.count_high = faults_possible();
    end else if (region >= 0) begin
      case (index)
        0: begin read.expected = nonce_hi[region]; read.compare = config_known[region][0] ? '1 : '0; end
        1: begin read.expected = nonce_lo[region]; read.compare = config_known[region][1] ? '1 : '0; end
        2: begin read.expected = window_base[region]; read.compare = config_known[region][2] ? '1 : '0; end
        3: begin read.expected = {8'h00, window_mask[region]}; read.compare = config_known[region][3] ? '1 : 32'hff00_0000; end
        default: begin read.expected = tag_base[region]; read.compare = config_known[region][4] ? '1 : 32'h0000_001f; end
      endcase
    end
    return read;
  endfunction

  function automatic void check_read(bit [31:0] value);
    read_t read = read_open;
    if ((value & read.compare) !== (read.expected & read.compare))
      fail("cfg read", $sformatf("register %h read %h, expected %h (mask %h, %s)", read.address, value, read.expected, read.compare, state_name()));
    if (read.address == 8'h08) begin
      if (int'(value[15:0]) < read.count_low || int'(value[15:0]) > read.count_high)
        fail("cfg read", $sformatf("FAULT_COUNT %0d, expected %0d to %0d", value[15:0], read.count_low, read.count_high));
    end
    if (read.address == 8'h04) begin
      bit seen = 0;
      for (int i = 0; i < 16; i++) if (alarm_history[i] === value[5]) seen = 1;
      if (!seen && !core_in_reset) fail("cfg read", $sformatf("STATUS.ALARM %b does not follow the alarm output", value[5]));
      for (int r = 0; r < regions(); r++) resolve_state(r, value, read.edge_at);
    end
    if (read.address == 8'h00) begin
      for (int r = 0; r < regions(); r++) begin
        if (run_state[r] == REFUSING && value[r] == 1'b0) begin
          ctrl_enable[r] = 0;
          ctrl_known[r] = 1;
        end
      end
    end
  endfunction

  // A status read settles what the bench could not know from the ports.
  function automatic void resolve_state(int region, bit [31:0] value, longint unsigned at);
    bit running = value[region];
    bit busy = value[4];
    case (run_state[region])
      STARTING: if (running) set_state(region, ON);
      REFUSING: if (value[6+region] && !running) begin
        refused[region] = 1;
        refused_known[region] = 1;
        ctrl_enable[region] = 0;
        ctrl_known[region] = 1;
        set_state(region, OFF);
      end
      STOPPING: if (!running && !busy && at >= stop_edge[region] + CROSS && at >= core_release_edge + SWEEP_MARGIN) finish_stop(region);
      UNKNOWN: if (!running && !busy && ctrl_known[region] && !ctrl_enable[region] && at >= ctrl_zero_edge[region] + CROSS
                   && at >= core_release_edge + SWEEP_MARGIN && at >= stop_edge[region] + CROSS) begin
        refused[region] = value[6+region];
        refused_known[region] = 1;
        finish_stop(region);
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (!cfg_in_reset) begin
        for (int r = 0; r < 2; r++) begin
          ctrl_enable[r] = 0;
          ctrl_known[r] = 1;
          refused[r] = 0;
          refused_known[r] = 1;
          config_known[r] = '0;
        end
        keystream.delete();
      end
      cfg_in_reset = 1;
      read_pending = 0;
      write_address_taken = 0;
      write_data_taken = 0;
    end else begin
      cfg_in_reset = 0;

      // reads see the value from before a write in the same cycle
      if (cfg_rvalid && cfg_rready && read_pending) begin
        check_read(cfg_rdata);
        read_pending = 0;
      end
      if (cfg_arvalid && cfg_arready) begin
        read_open = expect_read(cfg_araddr);
        read_pending = 1;
      end
      if (cfg_awvalid && cfg_awready && core_in_reset && now >= core_assert_edge + 6)
        fail("cfg port", "write accepted while the core domain is in reset (STATUS.BUSY = 1)");
      if (cfg_awvalid && cfg_awready) begin
        write_address = cfg_awaddr;
        write_address_taken = 1;
      end
      if (cfg_wvalid && cfg_wready) begin
        write_data = cfg_wdata;
        write_strobe = cfg_wstrb;
        write_data_taken = 1;
      end
      if (write_address_taken && write_data_taken) begin
        apply_write(write_address, write_data, write_strobe);
        write_address_taken = 0;
        write_data_taken = 0;
      end
    end
  end

endmodule
