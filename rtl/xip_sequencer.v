// Flash request sequencer: line slots, AXI4 read master, keystream and GHASH order, release and sweep.
module xip_sequencer #(
  parameter GHASH_DIGIT = 16
) (
  input              clk,
  input              rst_n,
  input              rst_port_n,
  input              scan_en,

  // configuration and status
  input              enable0,
  input              start_pending0,
  input      [63:0]  nonce0,
  input      [31:5]  window_base0,
  input      [23:5]  window_mask0,
  input      [31:5]  tag_base0,
  input              alarm_clear,
  input              keys_loaded0,
  output reg         busy,
  output reg         running0,
  output reg         start_ack0,
  output reg         start_refused0,
  output reg         alarm,
  output reg [15:0]  fault_count,
  output reg         key_accept0,

  // fetch port
  output reg         fetch_hold,
  output reg         region_active,
  input              port_read,
  input              port_retry,
  input              port_start,
  input              miss_request,
  input      [26:0]  miss_line,
  output reg         answer_valid,
  output reg [1:0]   answer_kind,
  output reg         answer_slot,
  input              demand_valid,
  input      [26:0]  demand_line,
  input      [1:0]   slot_touch,
  output     [1:0]   slot_allocate,
  output     [53:0]  slot_line,
  output     [1:0]   slot_live,
  output     [1:0]   slot_done,
  output     [1:0]   slot_failed,
  output     [7:0]   slot_beats,
  input              bypass_slot,
  input      [1:0]   bypass_beat,
  output     [63:0]  bypass_data,
  output reg         release_valid,
  output reg [26:0]  release_line,
  output reg         release_error,

  // line cache
  output             line_probe_read,
  output     [5:0]   line_probe_set,
  input      [63:0]  line_entries,
  output     [3:0]   line_victim_exclude,
  input      [1:0]   line_victim_way,
  input              line_victim_found,
  output             line_alloc_touch,
  output     [5:0]   line_alloc_set,
  output     [1:0]   line_alloc_way,
  output reg         fill_write,
  output reg [1:0]   fill_way,
  output reg [7:0]   fill_address,
  output     [63:0]  beat_data,
  output             line_entry_write,
  output     [5:0]   line_entry_set,
  output     [3:0]   line_entry_ways,
  output     [15:0]  line_entry_value,

  // tag cache
  output             tag_probe_read,
  output     [5:0]   tag_probe_set,
  output     [1:0]   tag_probe_word,
  // verilator lint_off UNUSEDSIGNAL
  input      [63:0]  tag_entries,      // bits 29:11 of each entry are reserved zeros
  // verilator lint_on UNUSEDSIGNAL
  input      [63:0]  tag_word0,
  input      [63:0]  tag_word1,
  output     [1:0]   tag_victim_exclude,
  input              tag_victim_way,
  output             tag_touch,
  output             tag_touch_way,
  output reg         tag_word_write,
  output reg         tag_word_way,
  output reg [7:0]   tag_word_address,
  output             tag_entry_write,
  output     [5:0]   tag_entry_set,
  output     [1:0]   tag_entry_ways,
  output     [31:0]  tag_entry_value,

  // flash
  output reg         flash_arvalid,
  output reg [31:0]  flash_araddr,
  input              flash_arready,
  input              flash_rvalid,
  output reg         flash_rready,
  input      [63:0]  flash_rdata,
  input      [1:0]   flash_rresp,

  // AES engine
  output             aes_start,
  output     [127:0] aes_block_in,
  input              aes_ready,
  input              aes_done,
  input      [127:0] aes_block_out,

  // GHASH
  output             ghash_setup_start,
  input              ghash_setup_done,
  input              ghash_ready,
  output             ghash_c1_valid,
  output     [127:0] ghash_c1,
  output             ghash_c2_valid,
  output     [127:0] ghash_c2,
  output             ghash_check_valid,
  output     [127:0] ghash_mask,
  output     [63:0]  ghash_tag,
  input              ghash_result_valid,
  input              ghash_result_pass
);

  localparam [2:0] REGION_SWEEP       = 3'd0;
  localparam [2:0] REGION_IDLE        = 3'd1;
  localparam [2:0] REGION_SETUP_AES   = 3'd2;
  localparam [2:0] REGION_SETUP_GHASH = 3'd3;
  localparam [2:0] REGION_SETUP_WAIT  = 3'd4;
  localparam [2:0] REGION_RUN         = 3'd5;
  localparam [2:0] REGION_DRAIN       = 3'd6;

  localparam [2:0] TAG_KNOWN      = 3'd0;
  localparam [2:0] TAG_FAIL       = 3'd1;
  localparam [2:0] TAG_TO_ISSUE   = 3'd2;
  localparam [2:0] TAG_ISSUED     = 3'd3;
  localparam [2:0] TAG_WAIT_OTHER = 3'd4;
  localparam [2:0] TAG_REPROBE    = 3'd5;

  localparam [1:0] DATA_TO_ISSUE = 2'd0;
  localparam [1:0] DATA_ISSUED   = 2'd1;
  localparam [1:0] DATA_DONE     = 2'd2;
  localparam [1:0] DATA_NONE     = 2'd3;

  // Block kinds double as the low bits of the GCM counter.
  localparam [1:0] BLOCK_HASH = 2'd0;
  localparam [1:0] BLOCK_MASK = 2'd1;
  localparam [1:0] BLOCK_KS1  = 2'd2;
  localparam [1:0] BLOCK_KS2  = 2'd3;

  localparam [1:0] PROBE_DEMAND   = 2'd0;
  localparam [1:0] PROBE_PREFETCH = 2'd1;
  localparam [1:0] PROBE_REPROBE  = 2'd2;

  localparam [1:0] ANSWER_WAIT  = 2'd0;
  localparam [1:0] ANSWER_RETRY = 2'd1;
  localparam [1:0] ANSWER_ERROR = 2'd2;

  function [63:0] byte_swap;
    input [63:0] word;
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1)
        byte_swap[8*i +: 8] = word[56-8*i +: 8];
    end
  endfunction

  // REGION STATE
  reg  [2:0] region;
  reg  [2:0] region_next;
  reg  [5:0] sweep_count;
  reg        sweep_hold;
  wire       sweep_last = (region == REGION_SWEEP) & (sweep_count == 6'd63);
  wire       sweep_hold_next = sweep_hold & ~sweep_last;
  wire       sweeping = (region == REGION_SWEEP);
  wire       dropping = (region == REGION_DRAIN);
  wire       run_ok = (region == REGION_RUN) & enable0;
  wire       start_request = start_pending0 & ~start_ack0 & ~start_refused0;
  wire       drain_idle;

  always @(*) begin
    region_next = region;
    case (region)
      REGION_SWEEP:
        if (sweep_count == 6'd63)
          region_next = REGION_IDLE;
      REGION_IDLE:
        if (start_request & keys_loaded0)
          region_next = REGION_SETUP_AES;
      REGION_SETUP_AES:
        if (aes_done)
          region_next = REGION_SETUP_GHASH;
      REGION_SETUP_GHASH:
        region_next = REGION_SETUP_WAIT;
      REGION_SETUP_WAIT:
        if (ghash_setup_done)
          region_next = REGION_RUN;
      REGION_RUN:
        if (~enable0)
          region_next = REGION_DRAIN;
      REGION_DRAIN:
        if (drain_idle)
          region_next = REGION_SWEEP;
      default:
        region_next = REGION_SWEEP;
    endcase
  end

  wire setup_next = (region_next == REGION_SETUP_AES) | (region_next == REGION_SETUP_GHASH) | (region_next == REGION_SETUP_WAIT);
  wire reset_sweep_next = (region_next == REGION_SWEEP) & sweep_hold_next;
  wire running_next = (region_next == REGION_RUN) | (region_next == REGION_DRAIN) | ((region_next == REGION_SWEEP) & ~sweep_hold_next);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= REGION_SWEEP;
      sweep_count <= 6'd0;
      sweep_hold <= 1'b1;
      busy <= 1'b1;
      running0 <= 1'b0;
      fetch_hold <= 1'b1;
      region_active <= 1'b0;
      key_accept0 <= 1'b1;
    end else begin
      region <= region_next;
      sweep_count <= sweeping ? sweep_count + 6'd1 : 6'd0;
      sweep_hold <= sweep_hold_next;
      busy <= (region_next != REGION_IDLE) & (region_next != REGION_RUN);
      running0 <= running_next;
      fetch_hold <= reset_sweep_next | setup_next;
      region_active <= (region_next == REGION_RUN);
      key_accept0 <= ~running_next & ~setup_next;
    end
  end

  // START HANDSHAKE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack0 <= 1'b0;
      start_refused0 <= 1'b0;
    end else begin
      start_ack0 <= (start_ack0 & start_pending0) | ((region == REGION_SETUP_WAIT) & ghash_setup_done);
      start_refused0 <= (start_refused0 & start_pending0) | ((region == REGION_IDLE) & start_request & ~keys_loaded0);
    end
  end

  assign ghash_setup_start = (region == REGION_SETUP_GHASH);

  // SLOT STATE VIEW
  wire [1:0]   valid;
  wire [1:0]   released;
  wire [1:0]   failed;
  wire [53:0]  line;
  wire [3:0]   way;
  wire [1:0]   demanded;
  wire [1:0]   cleared;
  wire [5:0]   tag_state;
  wire [1:0]   tag_cleared;
  wire [1:0]   tag_way;
  wire [127:0] tag;
  wire [3:0]   data_state;
  wire [1:0]   data_error;
  wire [7:0]   beats;
  wire [511:0] fill;
  wire [1:0]   ks1_request;
  wire [1:0]   ks2_request;
  wire [1:0]   mask_request;
  wire [1:0]   ks1_ready;
  wire [1:0]   ks2_ready;
  wire [1:0]   mask_ready;
  wire [255:0] ks1;
  wire [255:0] ks2;
  wire [127:0] mask;

  wire [1:0] live = valid & ~released;
  wire [1:0] free = ~valid | released;
  wire [1:0] tag_pending;
  wire [1:0] data_pending;
  wire [1:0] tag_owner;
  wire [1:0] tag_resolved;
  wire [11:0] slot_tag_set;       // tag cache set of each slot
  wire [21:0] slot_tag_tag;       // tag cache address tag of each slot
  wire [25:0] slot_line_tag;      // line cache address tag of each slot
  wire [53:0] slot_tag_burst;     // tag burst address of each slot, in 32-byte units

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_view
      wire [18:2] view_line = line[27*s+2 +: 17];

      assign tag_pending[s] = valid[s] & (tag_state[3*s +: 3] == TAG_ISSUED);
      assign data_pending[s] = valid[s] & (data_state[2*s +: 2] == DATA_ISSUED);
      assign tag_owner[s] = live[s] & ((tag_state[3*s +: 3] == TAG_TO_ISSUE) | (tag_state[3*s +: 3] == TAG_ISSUED));
      assign tag_resolved[s] = (tag_state[3*s +: 3] == TAG_KNOWN) | (tag_state[3*s +: 3] == TAG_FAIL);
      assign slot_tag_set[6*s +: 6] = view_line[7:2] & window_mask0[12:7];
      assign slot_tag_tag[11*s +: 11] = view_line[18:8] & window_mask0[23:13];
      assign slot_line_tag[13*s +: 13] = view_line[18:6] & window_mask0[23:11];

      // The tag burst address is registered because the slot line is stable for two
      // cycles before its tag burst can be issued, which keeps the adder off the AR path.
      reg [26:0] tag_burst_address;

      always @(posedge clk) begin
        tag_burst_address <= tag_base0[31:5] + {10'd0, view_line[18:2] & window_mask0[23:7]};
      end

      assign slot_tag_burst[27*s +: 27] = tag_burst_address;
    end
  endgenerate

  assign slot_line = line;
  assign slot_live = live;
  assign slot_done = valid & released;
  assign slot_failed = failed;
  assign slot_beats = beats;
  assign bypass_data = fill[256*bypass_slot + 64*bypass_beat +: 64];

  // Slot allocated first among the two; its bursts and blocks go ahead.
  reg  older;
  wire younger = ~older;

  // PROBE PIPELINE
  // A probe reads the line state and the tag cache at one edge, captures them at the
  // next, registers the compares at the third and decides at the fourth. A write to
  // either state store between the read and the decision may make the captured state
  // stale, so the decision is dropped and the request probes again.
  localparam [1:0] STAGE_IDLE    = 2'd0;
  localparam [1:0] STAGE_CAPTURE = 2'd1;
  localparam [1:0] STAGE_DECIDE  = 2'd3;

  reg  [1:0]  probe_stage;
  reg  [1:0]  probe_kind;
  reg  [26:0] probe_line;
  reg         probe_slot;
  reg         probe_conflict;
  reg         inv_pending;
  reg         tag_inv_pending;
  reg         tag_valid_pending;
  reg         line_request;
  reg         tag_request;
  reg         candidate_valid;
  reg  [26:0] candidate_line;

  wire [1:0] reprobe_slots;
  assign reprobe_slots[0] = valid[0] & (tag_state[2:0] == TAG_REPROBE);
  assign reprobe_slots[1] = valid[1] & (tag_state[5:3] == TAG_REPROBE);

  wire candidate_in_slot = (live[0] & (line[26:0] == candidate_line)) | (live[1] & (line[53:27] == candidate_line));
  wire reprobe_want = |reprobe_slots;
  wire reprobe_slot = ~reprobe_slots[0];
  wire demand_want = miss_request & ~answer_valid;
  wire prefetch_want = candidate_valid & ~candidate_in_slot & (|free);
  // The fetch port books the line state store a cycle ahead (port_read). An idle port
  // reads it only when a transfer starts, so a probe takes the store in the port's other
  // cycles and in its idle cycles without a start. A reprobe reads the tag cache alone, so
  // it never waits for the port.
  wire probe_store_free = ~line_request & ~tag_request & ~tag_word_write & ~inv_pending & ~tag_inv_pending & ~tag_valid_pending;
  wire port_not_reading = ~port_read | ~port_retry;

  // A demand that misses takes the pipeline from a prefetch probe that has not decided,
  // so an older candidate never delays it.
  wire prefetch_yield = (probe_stage != STAGE_IDLE) & (probe_kind == PROBE_PREFETCH) & demand_want;
  wire probe_ready = run_ok & ((probe_stage == STAGE_IDLE) | prefetch_yield) & probe_store_free;
  wire probe_request = probe_ready & (reprobe_want | (port_not_reading & (demand_want | prefetch_want)));

  // The SRAM enables and the probe line register take the request, so the AHB start stays
  // off their paths. A transfer that starts in an idle port cycle keeps the store, and the
  // probe requested in that cycle does not enter the pipeline.
  wire probe_issue = probe_request & ~(port_read & port_start & ~reprobe_want);

  wire [1:0]  issue_kind = reprobe_want ? PROBE_REPROBE : demand_want ? PROBE_DEMAND : PROBE_PREFETCH;
  wire [26:0] issue_line = reprobe_want ? line[27*reprobe_slot +: 27] : demand_want ? miss_line : candidate_line;

  assign line_probe_read = probe_request & ~reprobe_want;
  assign line_probe_set = issue_line[5:0];
  assign tag_probe_read = probe_request;
  assign tag_probe_set = issue_line[7:2] & window_mask0[12:7];
  assign tag_probe_word = issue_line[1:0];

  wire probe_line_clock;

  xip_clock_gate u_probe_line_gate (
    .clk         (clk),
    .enable      (probe_request),
    .test_enable (scan_en),
    .gated_clock (probe_line_clock)
  );

  always @(posedge probe_line_clock) begin
    probe_line <= issue_line;
  end

  wire store_write = line_request | tag_request | tag_valid_pending;
  wire decide = (probe_stage == STAGE_DECIDE) & ~probe_conflict & ~store_write & run_ok & ~prefetch_yield;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_stage <= STAGE_IDLE;
      probe_kind <= PROBE_DEMAND;
      probe_slot <= 1'b0;
      probe_conflict <= 1'b0;
    end else begin
      if (probe_issue) begin
        probe_stage <= STAGE_CAPTURE;
        probe_kind <= issue_kind;
        probe_slot <= reprobe_slot;
        probe_conflict <= 1'b0;
      end else if (probe_stage != STAGE_IDLE) begin
        probe_stage <= probe_stage + 2'd1;
        probe_conflict <= probe_conflict | store_write;
      end
    end
  end

  // LINE STATE OF THE PROBED LINE
  wire [12:0] probe_line_tag = probe_line[18:6] & window_mask0[23:11];
  wire [3:0]  entry_match;
  wire [3:0]  entry_fault;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_entry
      wire [15:0] entry = line_entries[16*s +: 16];

      assign entry_match[s] = entry[15] & ~entry[13] & (entry[12:0] == probe_line_tag);
      assign entry_fault[s] = entry[15] & entry[14];
    end
  endgenerate

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_exclude
      assign line_victim_exclude[s] = (live[0] & (line[5:0] == probe_line[5:0]) & (way[1:0] == s))
                                    | (live[1] & (line[32:27] == probe_line[5:0]) & (way[3:2] == s));
    end
  endgenerate

  // TAG STATE OF THE PROBED LINE
  wire [10:0] probe_tag_tag = probe_line[18:8] & window_mask0[23:13];
  wire [5:0]  probe_tag_set = probe_line[7:2] & window_mask0[12:7];

  assign tag_victim_exclude[0] = (tag_owner[0] & (slot_tag_set[5:0] == probe_tag_set) & ~tag_way[0])
                               | (tag_owner[1] & (slot_tag_set[11:6] == probe_tag_set) & ~tag_way[1]);
  assign tag_victim_exclude[1] = (tag_owner[0] & (slot_tag_set[5:0] == probe_tag_set) & tag_way[0])
                               | (tag_owner[1] & (slot_tag_set[11:6] == probe_tag_set) & tag_way[1]);

  // COMPARE RESULTS
  // The line state capture may be overwritten by a fetch lookup after the compare
  // stage, so the results are registered in every cycle and used in the next one.
  // Slot lines change only through this pipeline, so the line compares stay true,
  // and the slot status is taken again at the decision.
  reg        probe_hit_valid;
  reg        probe_hit_fault;
  reg        probe_all_faulted;
  reg        probe_victim_found;
  reg [1:0]  probe_victim_way;
  reg        tag_hit0;
  reg        tag_hit1;
  reg [1:0]  line_equal;
  reg [1:0]  group_equal;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_hit_valid <= 1'b0;
      probe_hit_fault <= 1'b0;
      probe_all_faulted <= 1'b0;
      probe_victim_found <= 1'b0;
      probe_victim_way <= 2'd0;
      tag_hit0 <= 1'b0;
      tag_hit1 <= 1'b0;
      line_equal <= 2'd0;
      group_equal <= 2'd0;
    end else begin
      probe_hit_valid <= |(entry_match & ~entry_fault);
      probe_hit_fault <= |(entry_match & entry_fault);
      probe_all_faulted <= &entry_fault;
      probe_victim_found <= line_victim_found;
      probe_victim_way <= line_victim_way;
      tag_hit0 <= tag_entries[31] & ~tag_entries[30] & (tag_entries[10:0] == probe_tag_tag);
      tag_hit1 <= tag_entries[63] & ~tag_entries[62] & (tag_entries[42:32] == probe_tag_tag);
      line_equal[0] <= (line[26:0] == probe_line);
      line_equal[1] <= (line[53:27] == probe_line);
      group_equal[0] <= (line[26:2] == probe_line[26:2]);
      group_equal[1] <= (line[53:29] == probe_line[26:2]);
    end
  end

  wire [1:0]  in_slot = live & line_equal;
  wire        any_in_slot = |in_slot;
  wire        line_present = probe_hit_valid | probe_hit_fault | any_in_slot | probe_all_faulted;
  wire        free_slot = ~free[0];
  wire        can_allocate = (|free) & probe_victim_found;
  wire        tag_hit = tag_hit0 | tag_hit1;
  wire [63:0] tag_hit_word = tag_hit0 ? tag_word0 : tag_word1;
  wire [1:0]  group_owner = tag_owner & group_equal;

  // DECISION
  wire decide_demand = decide & (probe_kind == PROBE_DEMAND);
  wire decide_prefetch = decide & (probe_kind == PROBE_PREFETCH);
  wire decide_reprobe = decide & (probe_kind == PROBE_REPROBE);
  wire allocate = (decide_demand | decide_prefetch) & ~line_present & can_allocate;
  wire [1:0] allocate_slot = {allocate & free_slot, allocate & ~free_slot};
  wire [2:0] allocate_tag_state = tag_hit ? TAG_KNOWN : (|group_owner) ? TAG_WAIT_OTHER : TAG_TO_ISSUE;
  wire allocate_tag_way = tag_hit ? tag_hit1 : tag_victim_way;
  wire own_tag_burst = allocate & ~tag_hit & ~(|group_owner);
  wire demand_found = decide_demand & ~probe_hit_valid & ~probe_hit_fault & (any_in_slot | (~probe_all_faulted & can_allocate));
  wire [1:0] reprobe_hit = {decide_reprobe & probe_slot & tag_hit, decide_reprobe & ~probe_slot & tag_hit};
  wire [1:0] reprobe_miss = {decide_reprobe & probe_slot & ~tag_hit, decide_reprobe & ~probe_slot & ~tag_hit};
  wire [1:0] decide_demanded = {decide_demand & in_slot[1], decide_demand & in_slot[0]};

  assign slot_allocate = allocate_slot;
  assign line_alloc_touch = allocate;
  assign line_alloc_set = probe_line[5:0];
  assign line_alloc_way = probe_victim_way;
  assign tag_touch = (allocate & (tag_hit | own_tag_burst)) | (decide_reprobe & tag_hit);
  assign tag_touch_way = (decide_reprobe | tag_hit) ? tag_hit1 : tag_victim_way;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_kind <= ANSWER_WAIT;
      answer_slot <= 1'b0;
      older <= 1'b0;
    end else begin
      answer_valid <= decide_demand & (line_present | can_allocate);
      if (probe_hit_valid)
        answer_kind <= ANSWER_RETRY;
      else if (probe_hit_fault)
        answer_kind <= ANSWER_ERROR;
      else if (any_in_slot)
        answer_kind <= ANSWER_WAIT;
      else if (probe_all_faulted)
        answer_kind <= ANSWER_ERROR;
      else
        answer_kind <= ANSWER_WAIT;
      answer_slot <= any_in_slot ? in_slot[1] : free_slot;
      if (allocate)
        older <= ~free_slot;
    end
  end

  // NEXT-LINE PREFETCH CANDIDATE
  // Every demand on a line that is missing, in flight or just filled names the next
  // line, so a sequential run keeps one line ahead of the core. The demanded line is
  // registered first and incremented in the next cycle to keep the adder off the
  // compare path.
  reg         candidate_request;
  reg  [26:0] candidate_base;
  wire        candidate_set = demand_valid | demand_found;
  wire [26:0] candidate_next = candidate_base + 27'd1;
  wire [26:0] window_line_mask = {8'h00, window_mask0};
  wire        candidate_inside = ((candidate_next ^ window_base0[31:5]) & ~window_line_mask) == 27'd0;
  // A candidate in flight is dropped, so a prefetch that fails is not issued again when
  // its slot is released.
  wire        candidate_done = (decide_prefetch & (line_present | can_allocate)) | candidate_in_slot;
  wire        candidate_base_clock;
  wire        candidate_clock;

  xip_clock_gate u_candidate_base_gate (
    .clk         (clk),
    .enable      (candidate_set),
    .test_enable (scan_en),
    .gated_clock (candidate_base_clock)
  );

  always @(posedge candidate_base_clock) begin
    candidate_base <= demand_valid ? demand_line : probe_line;
  end

  xip_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_request),
    .test_enable (scan_en),
    .gated_clock (candidate_clock)
  );

  always @(posedge candidate_clock) begin
    candidate_line <= candidate_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_request <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (~run_ok) begin
      candidate_request <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      candidate_request <= candidate_set;
      if (candidate_request)
        candidate_valid <= candidate_inside;
      else if (candidate_done)
        candidate_valid <= 1'b0;
    end
  end

  // AR CHANNEL
  wire o_tag_wait = live[older] & (tag_state[3*older +: 3] == TAG_TO_ISSUE);
  wire o_data_wait = live[older] & (data_state[2*older +: 2] == DATA_TO_ISSUE);
  wire y_tag_wait = live[younger] & (tag_state[3*younger +: 3] == TAG_TO_ISSUE);
  wire y_data_wait = live[younger] & (data_state[2*younger +: 2] == DATA_TO_ISSUE);
  wire o_pending = o_tag_wait | o_data_wait;
  wire issue_slot = o_pending ? older : younger;
  wire issue_tag = o_pending ? o_tag_wait : y_tag_wait;
  wire issue_data = o_pending ? o_data_wait : y_data_wait;
  wire issue_go = issue_tag ? tag_cleared[issue_slot] : (issue_data & cleared[issue_slot]);
  wire [2:0] outstanding = {2'b00, tag_pending[0]} + {2'b00, tag_pending[1]} + {2'b00, data_pending[0]} + {2'b00, data_pending[1]};
  wire ar_issue = run_ok & ~flash_arvalid & (outstanding < 3'd3) & issue_go;
  wire [1:0] tag_issue = {ar_issue & issue_tag & issue_slot, ar_issue & issue_tag & ~issue_slot};
  wire [1:0] data_issue = {ar_issue & ~issue_tag & issue_slot, ar_issue & ~issue_tag & ~issue_slot};
  wire [26:0] issue_address = line[27*issue_slot +: 27];
  wire [26:0] issue_tag_address = slot_tag_burst[27*issue_slot +: 27];
  wire        araddr_clock;

  xip_clock_gate u_araddr_gate (
    .clk         (clk),
    .enable      (ar_issue),
    .test_enable (scan_en),
    .gated_clock (araddr_clock)
  );

  always @(posedge araddr_clock) begin
    flash_araddr <= {issue_tag ? issue_tag_address : issue_address, 5'b00000};
  end

  always @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      flash_arvalid <= 1'b0;
    end else if (ar_issue) begin
      flash_arvalid <= 1'b1;
    end else if (flash_arready) begin
      flash_arvalid <= 1'b0;
    end
  end

  // R CHANNEL
  // Bursts return in issue order, which is the older slot's tag and data bursts and
  // then the younger slot's.
  reg  [1:0]  beat_count;
  reg         tag_burst_error;
  reg         ghash_busy;
  reg         ghash_slot;
  wire        head_valid = |(tag_pending | data_pending);
  wire        head_slot = (tag_pending[older] | data_pending[older]) ? older : younger;
  wire        head_tag = tag_pending[head_slot];
  wire [5:0]  head_set = line[27*head_slot +: 6];
  wire [127:0] head_ks1 = ks1[128*head_slot +: 128];
  wire [127:0] head_ks2 = ks2[128*head_slot +: 128];
  wire [127:0] head_ks = beat_count[1] ? head_ks2 : head_ks1;
  wire [63:0] keystream = byte_swap(beat_count[0] ? head_ks[63:0] : head_ks[127:64]);
  wire [63:0] beat_plain = flash_rdata ^ (head_tag ? 64'd0 : keystream);
  wire        beat_handshake = flash_rvalid & flash_rready;
  wire        beat_last = (beat_count == 2'd3);
  wire        beat_error = (flash_rresp != 2'b00);
  wire        tag_beat = beat_handshake & head_tag;
  wire        data_beat = beat_handshake & ~head_tag;
  wire        data_beat_ok = data_beat & ~beat_error & ~data_error[head_slot] & ~dropping;
  wire        tag_end = tag_beat & beat_last;
  wire        tag_end_error = tag_burst_error | beat_error;
  wire        ghash_free = ~ghash_busy & ghash_ready;

  // RREADY is a register, so it is formed for the beat expected in the next cycle.
  // After the last beat of a burst it stays high only for a tag burst or a burst being
  // dropped, which are accepted at once. Before the first beat of a data burst it drops
  // for one cycle while the head moves on.
  wire        head_other = ~head_slot;
  wire        next_same = head_tag & data_pending[head_slot];
  wire        next_tag = ~next_same & tag_pending[head_other];
  wire        next_valid = next_same | tag_pending[head_other] | data_pending[head_other];
  wire        accept_after = next_valid & (dropping | next_tag);
  wire        accept_now = dropping | head_tag
                         | ((beat_count == 2'd0) & ks1_ready[head_slot] & ghash_free)
                         | ((beat_count == 2'd2) & ks2_ready[head_slot])
                         | beat_count[0];
  wire        accept_next = dropping | head_tag | (beat_count != 2'd1) | ks2_ready[head_slot];
  wire        rready_next = beat_handshake ? (beat_last ? accept_after : accept_next) : (head_valid & accept_now);

  always @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      flash_rready <= 1'b0;
    end else begin
      flash_rready <= rready_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      tag_burst_error <= 1'b0;
    end else if (beat_handshake) begin
      beat_count <= beat_count + 2'd1;
      tag_burst_error <= head_tag & ~beat_last & tag_end_error;
    end
  end

  // BEAT REGISTER AND CACHE WRITES
  reg  [63:0] beat_register;
  wire        beat_clock;

  xip_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_handshake),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always @(posedge beat_clock) begin
    beat_register <= beat_plain;
  end

  assign beat_data = beat_register;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
      tag_word_write <= 1'b0;
    end else begin
      fill_write <= data_beat_ok;
      tag_word_write <= tag_beat & ~dropping;
    end
  end

  always @(posedge clk) begin
    fill_way <= way[2*head_slot +: 2];
    fill_address <= {head_set, beat_count};
    tag_word_way <= tag_way[head_slot];
    tag_word_address <= {slot_tag_set[6*head_slot +: 6], beat_count};
  end

  // GHASH FEED
  reg  c1_fire;
  reg  c2_fire;
  reg  c2_sent;
  wire ghash_take = ghash_busy & (ghash_slot == head_slot);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ghash_busy <= 1'b0;
      ghash_slot <= 1'b0;
      c1_fire <= 1'b0;
      c2_fire <= 1'b0;
      c2_sent <= 1'b0;
    end else begin
      if (data_beat & (beat_count == 2'd0) & ~dropping) begin
        ghash_busy <= 1'b1;
        ghash_slot <= head_slot;
      end else if (ghash_result_valid) begin
        ghash_busy <= 1'b0;
      end
      c1_fire <= data_beat & (beat_count == 2'd1) & ghash_take;
      c2_fire <= data_beat & (beat_count == 2'd3) & ghash_take;
      if (ghash_result_valid)
        c2_sent <= 1'b0;
      else if (c2_fire)
        c2_sent <= 1'b1;
    end
  end

  wire [255:0] ghash_fill = fill[256*ghash_slot +: 256];

  assign ghash_c1_valid = c1_fire;
  assign ghash_c1 = {byte_swap(ghash_fill[63:0]), byte_swap(ghash_fill[127:64])} ^ ks1[128*ghash_slot +: 128];
  assign ghash_c2_valid = c2_fire;
  assign ghash_c2 = {byte_swap(ghash_fill[191:128]), byte_swap(ghash_fill[255:192])} ^ ks2[128*ghash_slot +: 128];
  assign ghash_check_valid = ghash_busy & c2_sent & (dropping | (mask_ready[ghash_slot] & tag_resolved[ghash_slot]));
  assign ghash_mask = {mask[64*ghash_slot +: 64], 64'd0};
  assign ghash_tag = byte_swap(tag[64*ghash_slot +: 64]);

  // RELEASE
  wire [2:0] ghash_tag_state = tag_state[3*ghash_slot +: 3];
  wire result_release = ghash_result_valid & ghash_busy & (region == REGION_RUN);
  wire result_error = ~ghash_result_pass | (ghash_tag_state == TAG_FAIL) | data_error[ghash_slot];
  wire result_mismatch = ~ghash_result_pass & (ghash_tag_state != TAG_FAIL) & ~data_error[ghash_slot];
  wire result_fault = result_mismatch & (demanded[ghash_slot] | slot_touch[ghash_slot]);
  wire result_entry = result_release & (~result_error | result_fault);
  wire [1:0] drop_ready;
  assign drop_ready[0] = dropping & live[0] & (data_state[1:0] == DATA_DONE);
  assign drop_ready[1] = dropping & live[1] & (data_state[3:2] == DATA_DONE);
  wire drop_release = |drop_ready;
  wire drop_slot = ~drop_ready[0];
  wire release_slot = result_release ? ghash_slot : drop_slot;
  wire release_fire_any = result_release | drop_release;
  wire [1:0] release_fire = {release_fire_any & release_slot, release_fire_any & ~release_slot};
  wire release_fail = ~result_release | result_error;
  wire [1:0] silent_drop = {dropping & live[1] & (data_state[3:2] == DATA_TO_ISSUE), dropping & live[0] & (data_state[1:0] == DATA_TO_ISSUE)};
  wire release_line_clock;

  xip_clock_gate u_release_line_gate (
    .clk         (clk),
    .enable      (release_fire_any),
    .test_enable (scan_en),
    .gated_clock (release_line_clock)
  );

  always @(posedge release_line_clock) begin
    release_line <= line[27*release_slot +: 27];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_error <= 1'b0;
    end else begin
      release_valid <= release_fire_any;
      release_error <= release_fire_any & release_fail;
    end
  end

  // ALARM AND FAULT COUNT
  wire fault_event = result_release & result_fault;
  wire fault_count_clock;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm <= 1'b0;
    end else begin
      alarm <= fault_event | (alarm & ~alarm_clear);
    end
  end

  // The gate also runs in reset, so the count is cleared at a clock edge in a
  // simulation that starts with the synchronized reset already low.
  xip_clock_gate u_fault_count_gate (
    .clk         (clk),
    .enable      ((fault_event & ~(&fault_count)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (fault_count_clock)
  );

  always @(posedge fault_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      fault_count <= 16'd0;
    end else begin
      fault_count <= fault_count + 16'd1;
    end
  end

  // LINE STATE WRITES
  // The release write goes first so that the state is in the store in the cycle of the
  // release strobe. The victim invalidation of an allocation is held while a GHASH
  // result may come and never follows another write directly, so two writes are never
  // in consecutive cycles and a fetch lookup is delayed once at most. The slot's data
  // burst is not issued before its invalidation is done.
  reg        inv_slot;
  reg [7:0]  inv_target;          // set and way
  reg [5:0]  line_request_set;
  reg [3:0]  line_request_ways;
  reg [15:0] line_request_value;
  wire       inv_grant = inv_pending & ~line_request & ~(ghash_busy & c2_sent);
  wire [1:0] inv_done = {inv_grant & inv_slot, inv_grant & ~inv_slot};
  wire [1:0] request_way = result_entry ? way[2*ghash_slot +: 2] : inv_target[1:0];
  wire       inv_clock;

  xip_clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clock (inv_clock)
  );

  always @(posedge inv_clock) begin
    inv_target <= {probe_line[5:0], probe_victim_way};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_pending <= 1'b0;
      inv_slot <= 1'b0;
      line_request <= 1'b0;
    end else begin
      if (allocate) begin
        inv_pending <= 1'b1;
        inv_slot <= free_slot;
      end else if (inv_grant) begin
        inv_pending <= 1'b0;
      end
      line_request <= result_entry | inv_grant;
    end
  end

  always @(posedge clk) begin
    line_request_set <= result_entry ? line[27*ghash_slot +: 6] : inv_target[7:2];
    line_request_ways <= 4'b0001 << request_way;
    line_request_value <= result_entry ? {1'b1, result_fault, 1'b0, slot_line_tag[13*ghash_slot +: 13]} : 16'd0;
  end

  assign line_entry_write = sweeping | line_request;
  assign line_entry_set = sweeping ? sweep_count : line_request_set;
  assign line_entry_ways = sweeping ? 4'b1111 : line_request_ways;
  assign line_entry_value = sweeping ? 16'd0 : line_request_value;

  // TAG STATE WRITES
  reg        tag_inv_slot;
  reg [6:0]  tag_inv_target;      // set and way
  reg [17:0] tag_valid_target;    // set, way and address tag
  reg [5:0]  tag_request_set;
  reg [1:0]  tag_request_ways;
  reg [31:0] tag_request_value;
  wire       tag_inv_grant = tag_inv_pending;
  wire       tag_valid_grant = tag_valid_pending & ~tag_inv_pending;
  wire [1:0] tag_inv_done = {tag_inv_grant & tag_inv_slot, tag_inv_grant & ~tag_inv_slot};
  wire       tag_valid_set = tag_end & ~tag_end_error & ~dropping;
  wire       tag_valid_clock;

  always @(posedge clk) begin
    if (own_tag_burst)
      tag_inv_target <= {probe_tag_set, tag_victim_way};
  end

  xip_clock_gate u_tag_valid_gate (
    .clk         (clk),
    .enable      (tag_valid_set),
    .test_enable (scan_en),
    .gated_clock (tag_valid_clock)
  );

  always @(posedge tag_valid_clock) begin
    tag_valid_target <= {slot_tag_set[6*head_slot +: 6], tag_way[head_slot], slot_tag_tag[11*head_slot +: 11]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_inv_pending <= 1'b0;
      tag_inv_slot <= 1'b0;
      tag_valid_pending <= 1'b0;
      tag_request <= 1'b0;
    end else begin
      if (own_tag_burst) begin
        tag_inv_pending <= 1'b1;
        tag_inv_slot <= free_slot;
      end else if (tag_inv_grant) begin
        tag_inv_pending <= 1'b0;
      end
      if (tag_valid_set)
        tag_valid_pending <= 1'b1;
      else if (tag_valid_grant)
        tag_valid_pending <= 1'b0;
      tag_request <= tag_inv_pending | tag_valid_pending;
    end
  end

  always @(posedge clk) begin
    tag_request_set <= tag_inv_pending ? tag_inv_target[6:1] : tag_valid_target[17:12];
    tag_request_ways <= (tag_inv_pending ? tag_inv_target[0] : tag_valid_target[11]) ? 2'b10 : 2'b01;
    tag_request_value <= tag_inv_pending ? 32'd0 : {1'b1, 1'b0, 19'd0, tag_valid_target[10:0]};
  end

  assign tag_entry_write = sweeping | tag_request;
  assign tag_entry_set = sweeping ? sweep_count : tag_request_set;
  assign tag_entry_ways = sweeping ? 2'b11 : tag_request_ways;
  assign tag_entry_value = sweeping ? 32'd0 : tag_request_value;

  // AES ORDER
  // Blocks go out in line order. The tag mask goes ahead of KS2 at a 32-bit digit,
  // where the GHASH finishes a line sooner than one AES block.
  reg        aes_busy;
  reg        aes_slot;
  reg  [1:0] aes_kind;
  wire [1:0] block_need = live & ~(ks1_request & ks2_request & mask_request);
  wire       aes_select = block_need[older] ? older : younger;
  wire       select_ks1 = ks1_request[aes_select];
  wire       select_ks2 = ks2_request[aes_select];
  wire       select_mask = mask_request[aes_select];
  wire [1:0] select_kind = ~select_ks1 ? BLOCK_KS1
                         : (GHASH_DIGIT == 32) ? (~select_mask ? BLOCK_MASK : BLOCK_KS2)
                         : (~select_ks2 ? BLOCK_KS2 : BLOCK_MASK);
  wire       setup_block = (region == REGION_SETUP_AES) & ~aes_busy;
  wire       slot_block = run_ok & (|block_need);

  assign aes_start = aes_ready & (setup_block | slot_block);

  wire       start_kind_hash = (region == REGION_SETUP_AES);
  wire [1:0] start_kind = start_kind_hash ? BLOCK_HASH : select_kind;
  wire       block_slot = aes_start ? aes_select : aes_slot;
  wire [1:0] block_kind = aes_start ? start_kind : aes_kind;
  wire [18:0] block_line = line[27*block_slot +: 19];
  wire [18:0] block_offset = block_line & window_mask0[23:5];

  assign aes_block_in = (block_kind == BLOCK_HASH) ? 128'd0 : {nonce0, 8'h00, block_offset, 5'b00000, 30'd0, block_kind};

  wire [1:0] start_slot = {aes_start & slot_block & aes_select, aes_start & slot_block & ~aes_select};
  wire [1:0] done_slot = {aes_done & aes_slot, aes_done & ~aes_slot};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aes_busy <= 1'b0;
      aes_slot <= 1'b0;
      aes_kind <= BLOCK_HASH;
    end else begin
      aes_busy <= aes_start | (aes_busy & ~aes_done);
      if (aes_start) begin
        aes_slot <= block_slot;
        aes_kind <= start_kind;
      end
    end
  end

  // DRAIN
  assign drain_idle = ~flash_arvalid & ~head_valid & ~(|live) & ~aes_busy & ~ghash_busy
                    & ~line_request & ~tag_request & ~inv_pending & ~tag_inv_pending & ~tag_valid_pending
                    & ~fill_write & ~tag_word_write;

  // SLOTS
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_slot
      reg         slot_valid;
      reg         slot_released;
      reg         slot_failed_flag;
      reg  [26:0] slot_address;
      reg  [1:0]  slot_way;
      reg         slot_demanded;
      reg         slot_cleared;
      reg  [2:0]  slot_tag_state;
      reg         slot_tag_cleared;
      reg         slot_tag_way;
      reg  [63:0] slot_tag;
      reg  [1:0]  slot_data_state;
      reg         slot_data_error;
      reg  [3:0]  slot_beat_flags;
      reg         slot_ks1_request;
      reg         slot_ks2_request;
      reg         slot_mask_request;
      reg         slot_ks1_ready;
      reg         slot_ks2_ready;
      reg         slot_mask_ready;
      reg  [127:0] slot_ks1;
      reg  [127:0] slot_ks2;
      reg  [63:0]  slot_mask;

      wire head_here = (head_slot == s);
      wire other_tag_known = (tag_state[3*(1-s) +: 3] == TAG_KNOWN);
      wire other_tag_fail = (tag_state[3*(1-s) +: 3] == TAG_FAIL);
      reg  own_tag_taken;
      wire own_tag_beat = tag_beat & head_here & (beat_count == slot_address[1:0]);
      wire tag_load = allocate_slot[s] | own_tag_taken | reprobe_hit[s];
      wire start_here = start_slot[s];
      wire done_here = done_slot[s];

      // control
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_valid <= 1'b0;
          slot_released <= 1'b0;
          slot_failed_flag <= 1'b0;
          slot_demanded <= 1'b0;
          slot_cleared <= 1'b0;
          slot_tag_state <= TAG_FAIL;
          slot_tag_cleared <= 1'b0;
          slot_tag_way <= 1'b0;
          slot_data_state <= DATA_NONE;
          slot_data_error <= 1'b0;
          slot_beat_flags <= 4'd0;
          slot_ks1_request <= 1'b0;
          slot_ks2_request <= 1'b0;
          slot_mask_request <= 1'b0;
          slot_ks1_ready <= 1'b0;
          slot_ks2_ready <= 1'b0;
          slot_mask_ready <= 1'b0;
        end else if (sweep_last) begin
          slot_valid <= 1'b0;
          slot_released <= 1'b0;
        end else if (allocate_slot[s]) begin
          slot_valid <= 1'b1;
          slot_released <= 1'b0;
          slot_failed_flag <= 1'b0;
          slot_demanded <= decide_demand;
          slot_cleared <= 1'b0;
          slot_tag_state <= allocate_tag_state;
          slot_tag_cleared <= 1'b0;
          slot_tag_way <= allocate_tag_way;
          slot_data_state <= DATA_TO_ISSUE;
          slot_data_error <= 1'b0;
          slot_beat_flags <= 4'd0;
          slot_ks1_request <= 1'b0;
          slot_ks2_request <= 1'b0;
          slot_mask_request <= 1'b0;
          slot_ks1_ready <= 1'b0;
          slot_ks2_ready <= 1'b0;
          slot_mask_ready <= 1'b0;
        end else begin
          if (release_fire[s] | silent_drop[s])
            slot_released <= 1'b1;
          if (release_fire[s])
            slot_failed_flag <= release_fail;
          else if (silent_drop[s])
            slot_failed_flag <= 1'b1;
          if (slot_touch[s] | decide_demanded[s])
            slot_demanded <= 1'b1;
          if (inv_done[s])
            slot_cleared <= 1'b1;
          if (tag_inv_done[s])
            slot_tag_cleared <= 1'b1;

          // tag source
          if (silent_drop[s] & (slot_tag_state == TAG_TO_ISSUE))
            slot_tag_state <= TAG_FAIL;
          else if (tag_issue[s])
            slot_tag_state <= TAG_ISSUED;
          else if (tag_end & head_here)
            slot_tag_state <= tag_end_error ? TAG_FAIL : TAG_KNOWN;
          else if ((slot_tag_state == TAG_WAIT_OTHER) & other_tag_known)
            slot_tag_state <= TAG_REPROBE;
          else if ((slot_tag_state == TAG_WAIT_OTHER) & other_tag_fail)
            slot_tag_state <= TAG_FAIL;
          else if (reprobe_hit[s])
            slot_tag_state <= TAG_KNOWN;
          else if (reprobe_miss[s])
            slot_tag_state <= TAG_FAIL;

          // data burst
          if (silent_drop[s])
            slot_data_state <= DATA_NONE;
          else if (data_issue[s])
            slot_data_state <= DATA_ISSUED;
          else if (data_beat & head_here & beat_last)
            slot_data_state <= DATA_DONE;
          if (data_beat & head_here & beat_error)
            slot_data_error <= 1'b1;
          if (data_beat_ok & head_here)
            slot_beat_flags[beat_count] <= 1'b1;

          // keystream and mask
          if (start_here & (start_kind == BLOCK_KS1))
            slot_ks1_request <= 1'b1;
          if (start_here & (start_kind == BLOCK_KS2))
            slot_ks2_request <= 1'b1;
          if (start_here & (start_kind == BLOCK_MASK))
            slot_mask_request <= 1'b1;
          if (done_here & (aes_kind == BLOCK_KS1))
            slot_ks1_ready <= 1'b1;
          if (done_here & (aes_kind == BLOCK_KS2))
            slot_ks2_ready <= 1'b1;
          if (done_here & (aes_kind == BLOCK_MASK))
            slot_mask_ready <= 1'b1;
        end
      end

      // line address
      wire address_clock;

      xip_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (allocate_slot[s]),
        .test_enable (scan_en),
        .gated_clock (address_clock)
      );

      always @(posedge address_clock) begin
        slot_address <= probe_line;
        slot_way <= probe_victim_way;
      end

      // line tag
      wire tag_clock;

      xip_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tag_load),
        .test_enable (scan_en),
        .gated_clock (tag_clock)
      );

      // The slot's own tag is taken from the beat register one cycle after its beat.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          own_tag_taken <= 1'b0;
        end else begin
          own_tag_taken <= own_tag_beat;
        end
      end

      always @(posedge tag_clock) begin
        slot_tag <= own_tag_taken ? beat_register : tag_hit_word;
      end

      // keystream blocks and tag mask
      wire ks1_clock;
      wire ks2_clock;
      wire mask_clock;

      xip_clock_gate u_ks1_gate (
        .clk         (clk),
        .enable      (done_here & (aes_kind == BLOCK_KS1)),
        .test_enable (scan_en),
        .gated_clock (ks1_clock)
      );

      always @(posedge ks1_clock) begin
        slot_ks1 <= aes_block_out;
      end

      xip_clock_gate u_ks2_gate (
        .clk         (clk),
        .enable      (done_here & (aes_kind == BLOCK_KS2)),
        .test_enable (scan_en),
        .gated_clock (ks2_clock)
      );

      always @(posedge ks2_clock) begin
        slot_ks2 <= aes_block_out;
      end

      xip_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (done_here & (aes_kind == BLOCK_MASK)),
        .test_enable (scan_en),
        .gated_clock (mask_clock)
      );

      always @(posedge mask_clock) begin
        slot_mask <= aes_block_out[127:64];
      end

      // fill buffer, plaintext of each beat
      genvar b;
      for (b = 0; b < 4; b = b + 1) begin : g_beat
        reg  [63:0] fill_word;
        wire        fill_clock;

        xip_clock_gate u_fill_gate (
          .clk         (clk),
          .enable      (data_beat & head_here & (beat_count == b)),
          .test_enable (scan_en),
          .gated_clock (fill_clock)
        );

        always @(posedge fill_clock) begin
          fill_word <= beat_plain;
        end

        assign fill[256*s + 64*b +: 64] = fill_word;
      end

      assign valid[s] = slot_valid;
      assign released[s] = slot_released;
      assign failed[s] = slot_failed_flag;
      assign line[27*s +: 27] = slot_address;
      assign way[2*s +: 2] = slot_way;
      assign demanded[s] = slot_demanded;
      assign cleared[s] = slot_cleared;
      assign tag_state[3*s +: 3] = slot_tag_state;
      assign tag_cleared[s] = slot_tag_cleared;
      assign tag_way[s] = slot_tag_way;
      assign tag[64*s +: 64] = slot_tag;
      assign data_state[2*s +: 2] = slot_data_state;
      assign data_error[s] = slot_data_error;
      assign beats[4*s +: 4] = slot_beat_flags;
      assign ks1_request[s] = slot_ks1_request;
      assign ks2_request[s] = slot_ks2_request;
      assign mask_request[s] = slot_mask_request;
      assign ks1_ready[s] = slot_ks1_ready;
      assign ks2_ready[s] = slot_ks2_ready;
      assign mask_ready[s] = slot_mask_ready;
      assign ks1[128*s +: 128] = slot_ks1;
      assign ks2[128*s +: 128] = slot_ks2;
      assign mask[64*s +: 64] = slot_mask;
    end
  endgenerate

endmodule
