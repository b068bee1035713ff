// Nusakan-XIP authenticated execute-in-place engine.
module nusakan_xip #(
  parameter GHASH_DIGIT = 32
) (
  // clocks
  input         clk_core,
  input         clk_cfg,

  // resets
  input         rst_core_n,
  input         rst_cfg_n,

  // scan
  input         scan_en,
  input         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  [7:0]  scan_in,        // stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output [7:0]  scan_out,

  // fetch port
  input         fetch_hsel,
  input  [31:0] fetch_haddr,
  input  [1:0]  fetch_htrans,
  input         fetch_hwrite,
  input         fetch_hready,
  output        fetch_hreadyout,
  output        fetch_hresp,
  output [63:0] fetch_hrdata,
  output        fetch_hpoison,
  output        fetch_release,
  output [26:0] fetch_release_line,
  output        fetch_release_error,

  // flash port
  output        flash_arvalid,
  output [31:0] flash_araddr,
  input         flash_arready,
  input         flash_rvalid,
  output        flash_rready,
  input  [63:0] flash_rdata,
  input  [1:0]  flash_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input         flash_rlast,    // bursts are always four beats, counted inside
  // verilator lint_on UNUSEDSIGNAL

  // control port
  input         cfg_awvalid,
  output        cfg_awready,
  input  [7:0]  cfg_awaddr,
  input         cfg_wvalid,
  output        cfg_wready,
  input  [31:0] cfg_wdata,
  input  [3:0]  cfg_wstrb,
  output        cfg_bvalid,
  input         cfg_bready,
  output [1:0]  cfg_bresp,
  input         cfg_arvalid,
  output        cfg_arready,
  input  [7:0]  cfg_araddr,
  output        cfg_rvalid,
  input         cfg_rready,
  output [31:0] cfg_rdata,
  output [1:0]  cfg_rresp,

  // key bus
  input         key_valid,
  input  [2:0]  key_sel,
  input  [31:0] key_data,

  // alarm
  output        alarm
);

  assign scan_out = 8'd0;

  // RESETS
  wire core_rst_n;
  wire core_port_rst_n;
  wire cfg_rst_n;
  wire cfg_port_rst_n;

  xip_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n),
    .rst_port_n (core_port_rst_n)
  );

  xip_reset_sync u_rst_cfg (
    .clk        (clk_cfg),
    .rst_in_n   (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_n),
    .rst_port_n (cfg_port_rst_n)
  );

  // CONFIGURATION
  wire        enable0;
  wire        start_pending0;
  wire [63:0] nonce0;
  // verilator lint_off UNUSEDSIGNAL
  wire [31:0] window_base0;     // windows are at least 4 KB and aligned, tag groups 32 bytes
  wire [23:0] window_mask0;
  wire [31:0] tag_base0;
  // verilator lint_on UNUSEDSIGNAL
  wire        alarm_clear;
  wire        busy;
  wire        running0;
  wire        keys_loaded0;
  wire        start_ack0;
  wire        start_refused0;
  wire [15:0] fault_count;

  xip_config u_config (
    .clk_cfg        (clk_cfg),
    .rst_n          (cfg_rst_n),
    .rst_port_n     (cfg_port_rst_n),
    .scan_en        (scan_en),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .enable0        (enable0),
    .start_pending0 (start_pending0),
    .nonce0         (nonce0),
    .window_base0   (window_base0),
    .window_mask0   (window_mask0),
    .tag_base0      (tag_base0),
    .alarm_clear    (alarm_clear),
    .busy           (busy),
    .running0       (running0),
    .keys_loaded0   (keys_loaded0),
    .start_ack0     (start_ack0),
    .start_refused0 (start_refused0),
    .alarm          (alarm),
    .fault_count    (fault_count)
  );

  // KEY STORE
  wire         key_accept0;
  wire [127:0] key0;

  xip_key_store u_key_store (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_sel      (key_sel),
    .key_data     (key_data),
    .accept0      (key_accept0),
    .key0         (key0),
    .keys_loaded0 (keys_loaded0)
  );

  // AES ENGINE
  wire         aes_start;
  wire [127:0] aes_block_in;
  wire         aes_ready;
  wire         aes_done;
  wire [127:0] aes_block_out;

  xip_aes_engine u_aes (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .key       (key0),
    .start     (aes_start),
    .block_in  (aes_block_in),
    .ready     (aes_ready),
    .done      (aes_done),
    .block_out (aes_block_out)
  );

  // GHASH
  wire         ghash_setup_start;
  wire         ghash_setup_done;
  wire         ghash_ready;
  wire         ghash_c1_valid;
  wire [127:0] ghash_c1;
  wire         ghash_c2_valid;
  wire [127:0] ghash_c2;
  wire         ghash_check_valid;
  wire [127:0] ghash_mask;
  wire [63:0]  ghash_tag;
  wire         ghash_result_valid;
  wire         ghash_result_pass;

  // The hash key is E_K(0), still held at the AES output when the setup starts.
  xip_ghash #(
    .DIGIT (GHASH_DIGIT)
  ) u_ghash (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .setup_start  (ghash_setup_start),
    .hash_key     (aes_block_out),
    .setup_done   (ghash_setup_done),
    .ready        (ghash_ready),
    .c1_valid     (ghash_c1_valid),
    .c1           (ghash_c1),
    .c2_valid     (ghash_c2_valid),
    .c2           (ghash_c2),
    .check_valid  (ghash_check_valid),
    .mask         (ghash_mask),
    .tag          (ghash_tag),
    .result_valid (ghash_result_valid),
    .result_pass  (ghash_result_pass)
  );

  // LINE CACHE
  wire        port_read;
  wire        port_retry;
  wire        port_start;
  wire [7:0]  bus_address;
  wire [7:0]  held_address;
  wire [3:0]  way_select;
  wire [63:0] way_data;
  wire [63:0] line_entries;
  wire        line_probe_read;
  wire [5:0]  line_probe_set;
  wire        fill_write;
  wire [1:0]  fill_way;
  wire [7:0]  fill_address;
  wire [63:0] beat_data;
  wire        line_entry_write;
  wire [5:0]  line_entry_set;
  wire [3:0]  line_entry_ways;
  wire [15:0] line_entry_value;
  wire        hit_touch;
  wire [5:0]  hit_set;
  wire [1:0]  hit_way;
  wire        line_alloc_touch;
  wire [5:0]  line_alloc_set;
  wire [1:0]  line_alloc_way;
  wire [3:0]  line_victim_exclude;
  wire [1:0]  line_victim_way;
  wire        line_victim_found;

  xip_line_cache u_line_cache (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .port_read      (port_read),
    .port_retry     (port_retry),
    .port_start     (port_start),
    .bus_address    (bus_address),
    .held_address   (held_address),
    .way_select     (way_select),
    .way_data       (way_data),
    .entries        (line_entries),
    .probe_read     (line_probe_read),
    .probe_set      (line_probe_set),
    .fill_write     (fill_write),
    .fill_way       (fill_way),
    .fill_address   (fill_address),
    .fill_data      (beat_data),
    .entry_write    (line_entry_write),
    .entry_set      (line_entry_set),
    .entry_ways     (line_entry_ways),
    .entry_value    (line_entry_value),
    .hit_touch      (hit_touch),
    .hit_set        (hit_set),
    .hit_way        (hit_way),
    .alloc_touch    (line_alloc_touch),
    .alloc_set      (line_alloc_set),
    .alloc_way      (line_alloc_way),
    .victim_exclude (line_victim_exclude),
    .victim_way     (line_victim_way),
    .victim_found   (line_victim_found)
  );

  // TAG CACHE
  wire        tag_probe_read;
  wire [5:0]  tag_probe_set;
  wire [1:0]  tag_probe_word;
  wire [63:0] tag_entries;
  wire [63:0] tag_word0;
  wire [63:0] tag_word1;
  wire        tag_word_write;
  wire        tag_word_way;
  wire [7:0]  tag_word_address;
  wire        tag_entry_write;
  wire [5:0]  tag_entry_set;
  wire [1:0]  tag_entry_ways;
  wire [31:0] tag_entry_value;
  wire        tag_touch;
  wire        tag_touch_way;
  wire [1:0]  tag_victim_exclude;
  wire        tag_victim_way;

  xip_tag_cache u_tag_cache (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .probe_read     (tag_probe_read),
    .probe_set      (tag_probe_set),
    .probe_word     (tag_probe_word),
    .entries        (tag_entries),
    .tag_word0      (tag_word0),
    .tag_word1      (tag_word1),
    .word_write     (tag_word_write),
    .word_way       (tag_word_way),
    .word_address   (tag_word_address),
    .word_data      (beat_data),
    .entry_write    (tag_entry_write),
    .entry_set      (tag_entry_set),
    .entry_ways     (tag_entry_ways),
    .entry_value    (tag_entry_value),
    .touch          (tag_touch),
    .touch_way      (tag_touch_way),
    .victim_exclude (tag_victim_exclude),
    .victim_way     (tag_victim_way)
  );

  // FETCH PORT
  wire        fetch_hold;
  wire        region_active;
  wire        miss_request;
  wire [26:0] miss_line;
  wire        answer_valid;
  wire [1:0]  answer_kind;
  wire        answer_slot;
  wire        demand_valid;
  wire [26:0] demand_line;
  wire [1:0]  slot_touch;
  wire [1:0]  slot_allocate;
  wire [53:0] slot_line;
  wire [1:0]  slot_live;
  wire [1:0]  slot_done;
  wire [1:0]  slot_failed;
  wire [7:0]  slot_beats;
  wire        bypass_slot;
  wire [1:0]  bypass_beat;
  wire [63:0] bypass_data;

  xip_fetch_port u_fetch_port (
    .clk             (clk_core),
    .rst_n           (core_port_rst_n),
    .scan_en         (scan_en),
    .fetch_hsel      (fetch_hsel),
    .fetch_haddr     (fetch_haddr),
    .fetch_htrans    (fetch_htrans),
    .fetch_hwrite    (fetch_hwrite),
    .fetch_hready    (fetch_hready),
    .fetch_hreadyout (fetch_hreadyout),
    .fetch_hresp     (fetch_hresp),
    .fetch_hrdata    (fetch_hrdata),
    .fetch_hpoison   (fetch_hpoison),
    .window_base0    (window_base0[31:3]),
    .window_mask0    (window_mask0[23:3]),
    .hold            (fetch_hold),
    .active          (region_active),
    .miss_request    (miss_request),
    .miss_line       (miss_line),
    .answer_valid    (answer_valid),
    .answer_kind     (answer_kind),
    .answer_slot     (answer_slot),
    .demand_valid    (demand_valid),
    .demand_line     (demand_line),
    .slot_touch      (slot_touch),
    .slot_allocate   (slot_allocate),
    .slot_line       (slot_line),
    .slot_live       (slot_live),
    .slot_done       (slot_done),
    .slot_failed     (slot_failed),
    .slot_beats      (slot_beats),
    .bypass_slot     (bypass_slot),
    .bypass_beat     (bypass_beat),
    .bypass_data     (bypass_data),
    .port_read       (port_read),
    .port_retry      (port_retry),
    .port_start      (port_start),
    .bus_address     (bus_address),
    .held_address    (held_address),
    .entry_write     (line_entry_write),
    .fill_write      (fill_write),
    .fill_set        (fill_address[7:2]),
    .line_entries    (line_entries),
    .way_select      (way_select),
    .way_data        (way_data),
    .hit_touch       (hit_touch),
    .hit_set         (hit_set),
    .hit_way         (hit_way)
  );

  // SEQUENCER
  xip_sequencer #(
    .GHASH_DIGIT (GHASH_DIGIT)
  ) u_sequencer (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .rst_port_n          (core_port_rst_n),
    .scan_en             (scan_en),
    .enable0             (enable0),
    .start_pending0      (start_pending0),
    .nonce0              (nonce0),
    .window_base0        (window_base0[31:5]),
    .window_mask0        (window_mask0[23:5]),
    .tag_base0           (tag_base0[31:5]),
    .alarm_clear         (alarm_clear),
    .keys_loaded0        (keys_loaded0),
    .busy                (busy),
    .running0            (running0),
    .start_ack0          (start_ack0),
    .start_refused0      (start_refused0),
    .alarm               (alarm),
    .fault_count         (fault_count),
    .key_accept0         (key_accept0),
    .fetch_hold          (fetch_hold),
    .region_active       (region_active),
    .port_read           (port_read),
    .port_retry          (port_retry),
    .port_start          (port_start),
    .miss_request        (miss_request),
    .miss_line           (miss_line),
    .answer_valid        (answer_valid),
    .answer_kind         (answer_kind),
    .answer_slot         (answer_slot),
    .demand_valid        (demand_valid),
    .demand_line         (demand_line),
    .slot_touch          (slot_touch),
    .slot_allocate       (slot_allocate),
    .slot_line           (slot_line),
    .slot_live           (slot_live),
    .slot_done           (slot_done),
    .slot_failed         (slot_failed),
    .slot_beats          (slot_beats),
    .bypass_slot         (bypass_slot),
    .bypass_beat         (bypass_beat),
    .bypass_data         (bypass_data),
    .release_valid       (fetch_release),
    .release_line        (fetch_release_line),
    .release_error       (fetch_release_error),
    .line_probe_read     (line_probe_read),
    .line_probe_set      (line_probe_set),
    .line_entries        (line_entries),
    .line_victim_exclude (line_victim_exclude),
    .line_victim_way     (line_victim_way),
    .line_victim_found   (line_victim_found),
    .line_alloc_touch    (line_alloc_touch),
    .line_alloc_set      (line_alloc_set),
    .line_alloc_way      (line_alloc_way),
    .fill_write          (fill_write),
    .fill_way            (fill_way),
    .fill_address        (fill_address),
    .beat_data           (beat_data),
    .line_entry_write    (line_entry_write),
    .line_entry_set      (line_entry_set),
    .line_entry_ways     (line_entry_ways),
    .line_entry_value    (line_entry_value),
    .tag_probe_read      (tag_probe_read),
    .tag_probe_set       (tag_probe_set),
    .tag_probe_word      (tag_probe_word),
    .tag_entries         (tag_entries),
    .tag_word0           (tag_word0),
    .tag_word1           (tag_word1),
    .tag_victim_exclude  (tag_victim_exclude),
    .tag_victim_way      (tag_victim_way),
    .tag_touch           (tag_touch),
    .tag_touch_way       (tag_touch_way),
    .tag_word_write      (tag_word_write),
    .tag_word_way        (tag_word_way),
    .tag_word_address    (tag_word_address),
    .tag_entry_write     (tag_entry_write),
    .tag_entry_set       (tag_entry_set),
    .tag_entry_ways      (tag_entry_ways),
    .tag_entry_value     (tag_entry_value),
    .flash_arvalid       (flash_arvalid),
    .flash_araddr        (flash_araddr),
    .flash_arready       (flash_arready),
    .flash_rvalid        (flash_rvalid),
    .flash_rready        (flash_rready),
    .flash_rdata         (flash_rdata),
    .flash_rresp         (flash_rresp),
    .aes_start           (aes_start),
    .aes_block_in        (aes_block_in),
    .aes_ready           (aes_ready),
    .aes_done            (aes_done),
    .aes_block_out       (aes_block_out),
    .ghash_setup_start   (ghash_setup_start),
    .ghash_setup_done    (ghash_setup_done),
    .ghash_ready         (ghash_ready),
    .ghash_c1_valid      (ghash_c1_valid),
    .ghash_c1            (ghash_c1),
    .ghash_c2_valid      (ghash_c2_valid),
    .ghash_c2            (ghash_c2),
    .ghash_check_valid   (ghash_check_valid),
    .ghash_mask          (ghash_mask),
    .ghash_tag           (ghash_tag),
    .ghash_result_valid  (ghash_result_valid),
    .ghash_result_pass   (ghash_result_pass)
  );

endmodule
