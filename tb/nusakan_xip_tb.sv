module nusakan_xip_tb;
  import xip_bench_pkg::*;
  import xip_ref_pkg::*;

  localparam bit [7:0] CTRL = 8'h00;
  localparam bit [7:0] STATUS = 8'h04;
  localparam bit [7:0] FAULT_COUNT = 8'h08;
  localparam bit [7:0] NONCE0_HI = 8'h10;
  localparam bit [7:0] NONCE0_LO = 8'h14;
  localparam bit [7:0] WINDOW0_BASE = 8'h18;
  localparam bit [7:0] WINDOW0_MASK = 8'h1C;
  localparam bit [7:0] TAG0_BASE = 8'h20;

  localparam bit [31:0] RUNNING0 = 32'h01;
  localparam bit [31:0] KEYS0_LOADED = 32'h04;
  localparam bit [31:0] BUSY = 32'h10;
  localparam bit [31:0] ALARM = 32'h20;
  localparam bit [31:0] REFUSED0 = 32'h40;
  localparam bit [31:0] RUNNING1 = 32'h02;
  localparam bit [31:0] KEYS1_LOADED = 32'h08;
  localparam bit [31:0] REFUSED1 = 32'h80;

  // CLOCKS

  real             period_ns = 7.5;
  logic            clk_core = 1'b0;
  logic            clk_cfg = 1'b0;
  longint unsigned now = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) now <= now + 1;

  // DESIGN AND BENCH COMPONENTS

  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        fetch_hsel;
  logic [31:0] fetch_haddr;
  logic [1:0]  fetch_htrans;
  logic        fetch_hwrite;
  logic        fetch_hready;
  logic        fetch_hreadyout;
  logic        fetch_hresp;
  logic [63:0] fetch_hrdata;
  logic        fetch_hpoison;
  logic        fetch_release;
  logic [26:0] fetch_release_line;
  logic        fetch_release_error;
  logic        flash_arvalid;
  logic [31:0] flash_araddr;
  logic        flash_arready;
  logic        flash_rvalid;
  logic        flash_rready;
  logic [63:0] flash_rdata;
  logic [1:0]  flash_rresp;
  logic        flash_rlast;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [7:0]  cfg_awaddr;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [7:0]  cfg_araddr;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        key_valid;
  logic [2:0]  key_sel;
  logic [31:0] key_data;
  logic        alarm;

  nusakan_xip dut (
    .clk_core            (clk_core),
    .clk_cfg             (clk_cfg),
    .rst_core_n          (rst_core_n),
    .rst_cfg_n           (rst_cfg_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .fetch_hsel          (fetch_hsel),
    .fetch_haddr         (fetch_haddr),
    .fetch_htrans        (fetch_htrans),
    .fetch_hwrite        (fetch_hwrite),
    .fetch_hready        (fetch_hready),
    .fetch_hreadyout     (fetch_hreadyout),
    .fetch_hresp         (fetch_hresp),
    .fetch_hrdata        (fetch_hrdata),
    .fetch_hpoison       (fetch_hpoison),
    .fetch_release       (fetch_release),
    .fetch_release_line  (fetch_release_line),
    .fetch_release_error (fetch_release_error),
    .flash_arvalid       (flash_arvalid),
    .flash_araddr        (flash_araddr),
    .flash_arready       (flash_arready),
    .flash_rvalid        (flash_rvalid),
    .flash_rready        (flash_rready),
    .flash_rdata         (flash_rdata),
    .flash_rresp         (flash_rresp),
    .flash_rlast         (flash_rlast),
    .cfg_awvalid         (cfg_awvalid),
    .cfg_awready         (cfg_awready),
    .cfg_awaddr          (cfg_awaddr),
    .cfg_wvalid          (cfg_wvalid),
    .cfg_wready          (cfg_wready),
    .cfg_wdata           (cfg_wdata),
    .cfg_wstrb           (cfg_wstrb),
    .cfg_bvalid          (cfg_bvalid),
    .cfg_bready          (cfg_bready),
    .cfg_bresp           (cfg_bresp),
    .cfg_arvalid         (cfg_arvalid),
    .cfg_arready         (cfg_arready),
    .cfg_araddr          (cfg_araddr),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rready          (cfg_rready),
    .cfg_rdata           (cfg_rdata),
    .cfg_rresp           (cfg_rresp),
    .key_valid           (key_valid),
    .key_sel             (key_sel),
    .key_data            (key_data),
    .alarm               (alarm)
  );

  xip_fetch_master u_fetch (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .now       (now),
    .hsel      (fetch_hsel),
    .haddr     (fetch_haddr),
    .htrans    (fetch_htrans),
    .hwrite    (fetch_hwrite),
    .hready    (fetch_hready),
    .hreadyout (fetch_hreadyout),
    .hresp     (fetch_hresp),
    .hrdata    (fetch_hrdata),
    .hpoison   (fetch_hpoison)
  );

  xip_flash_model u_flash (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .now     (now),
    .arvalid (flash_arvalid),
    .araddr  (flash_araddr),
    .arready (flash_arready),
    .rvalid  (flash_rvalid),
    .rready  (flash_rready),
    .rdata   (flash_rdata),
    .rresp   (flash_rresp),
    .rlast   (flash_rlast)
  );

  xip_cfg_master u_cfg (
    .clk     (clk_cfg),
    .rst_n   (rst_cfg_n),
    .awvalid (cfg_awvalid),
    .awready (cfg_awready),
    .awaddr  (cfg_awaddr),
    .wvalid  (cfg_wvalid),
    .wready  (cfg_wready),
    .wdata   (cfg_wdata),
    .wstrb   (cfg_wstrb),
    .bvalid  (cfg_bvalid),
    .bready  (cfg_bready),
    .bresp   (cfg_bresp),
    .arvalid (cfg_arvalid),
    .arready (cfg_arready),
    .araddr  (cfg_araddr),
    .rvalid  (cfg_rvalid),
    .rready  (cfg_rready),
    .rdata   (cfg_rdata),
    .rresp   (cfg_rresp)
  );

  xip_key_driver u_key (
    .clk       (clk_core),
    .key_valid (key_valid),
    .key_sel   (key_sel),
    .key_data  (key_data)
  );

  xip_scoreboard u_score (
    .clk_core            (clk_core),
    .clk_cfg             (clk_cfg),
    .rst_core_n          (rst_core_n),
    .rst_cfg_n           (rst_cfg_n),
    .now                 (now),
    .fetch_hsel          (fetch_hsel),
    .fetch_haddr         (fetch_haddr),
    .fetch_htrans        (fetch_htrans),
    .fetch_hwrite        (fetch_hwrite),
    .fetch_hready        (fetch_hready),
    .fetch_hreadyout     (fetch_hreadyout),
    .fetch_hresp         (fetch_hresp),
    .fetch_hrdata        (fetch_hrdata),
    .fetch_hpoison       (fetch_hpoison),
    .fetch_release       (fetch_release),
    .fetch_release_line  (fetch_release_line),
    .fetch_release_error (fetch_release_error),
    .flash_arvalid       (flash_arvalid),
    .flash_araddr        (flash_araddr),
    .flash_arready       (flash_arready),
    .flash_rvalid        (flash_rvalid),
    .flash_rready        (flash_rready),
    .flash_rdata         (flash_rdata),
    .flash_rresp         (flash_rresp),
    .cfg_awvalid         (cfg_awvalid),
    .cfg_awready         (cfg_awready),
    .cfg_awaddr          (cfg_awaddr),
    .cfg_wvalid          (cfg_wvalid),
    .cfg_wready          (cfg_wready),
    .cfg_wdata           (cfg_wdata),
    .cfg_wstrb           (cfg_wstrb),
    .cfg_arvalid         (cfg_arvalid),
    .cfg_arready         (cfg_arready),
    .cfg_araddr          (cfg_araddr),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rready          (cfg_rready),
    .cfg_rdata           (cfg_rdata),
    .key_valid           (key_valid),
    .key_sel             (key_sel),
    .key_data            (key_data),
    .alarm               (alarm)
  );

  // RUN CONTROL

  string           test_name = "workload";
  int              seed = 1;
  longint unsigned watchdog_cycles = 300000;
  bit              finished = 0;

  bit [127:0]      key0 = 128'h2b7e1516_28aed2a6_abf71588_09cf4f3c;
  bit [63:0]       nonce0 = 64'hcafe_f00d_1234_5678;
  bit [31:0]       base0 = 32'h1000_0000;
  bit [23:0]       mask0 = 24'h00_3fff;
  bit [31:0]       tag0 = 32'h1008_0000;
  bit [31:0]       image_seed = 32'h5eed_0001;
  bit              line_altered [bit [26:0]];

  // Region 1, reached only by the ab tests
  bit [127:0]      key1 = '0;
  bit [63:0]       nonce1 = '0;
  bit [31:0]       base1 = 32'h1900_0000;
  bit [23:0]       mask1 = 24'h00_3fff;
  bit [31:0]       tag1 = 32'h1908_0000;
  bit [1:0]        ctrl_bits = 2'b00;      // enable bits that the ab tests last wrote

  // Each test runs from a process of its own, which keeps the generated code of
  // any one process small enough to compile quickly. A run may name several tests,
  // separated by commas, which then run in turn on one power-up.
  string test_names [29] = '{"workload", "realistic", "latency", "prefetch", "faults", "errors",
                            "registers", "enable", "reset_core", "reset_cfg", "reset_both", "random",
                            "tag_victim", "line_victim", "prefetch_demand", "fill_bypass",
                            "ab_keys", "ab_alias", "ab_sweep", "ab_fill", "ab_faults", "ab_limit", "ab_random",
                            "ab_overlap", "prefetch_idle", "miss_beat_latency", "ab_reset_cfg",
                            "ab_reset_sweep", "ab_key_select"};
  int    test_list [$];
  int    active_test = -1;

  function automatic void parse_tests(string names);
    string name = "";
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        int index = -1;
        foreach (test_names[k]) if (test_names[k] == name) index = k;
        if (index < 0) fail("bench", $sformatf("unknown test %s", name));
        else test_list.push_back(index);
        name = "";
      end else begin
        name = {name, names.substr(i, i)};
      end
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    void'($urandom(seed));
    $display("test %s seed %0d clk_core %0.3f ns", test_name, seed, period_ns);
    parse_tests(test_name);
    if (error_count > 0) finish_run();
    pick_secrets(test_list[0]);
    check_reference();
    power_on();
    foreach (test_list[i]) begin
      active_test = test_list[i];
      wait (active_test < 0);
    end
    finish_run();
  end

  initial forever begin wait (active_test == 0); test_workload(); active_test = -1; end
  initial forever begin wait (active_test == 1); test_realistic(); active_test = -1; end
  initial forever begin wait (active_test == 2); test_latency(); active_test = -1; end
  initial forever begin wait (active_test == 3); test_prefetch(); active_test = -1; end
  initial forever begin wait (active_test == 4); test_faults(); active_test = -1; end
  initial forever begin wait (active_test == 5); test_errors(); active_test = -1; end
  initial forever begin wait (active_test == 6); test_registers(); active_test = -1; end
  initial forever begin wait (active_test == 7); test_enable(); active_test = -1; end
  initial forever begin wait (active_test == 8); test_reset_core(); active_test = -1; end
  initial forever begin wait (active_test == 9); test_reset_cfg(); active_test = -1; end
  initial forever begin wait (active_test == 10); test_reset_both(); active_test = -1; end
  initial forever begin wait (active_test == 11); test_random(); active_test = -1; end
  initial forever begin wait (active_test == 12); test_tag_victim(); active_test = -1; end
  initial forever begin wait (active_test == 13); test_line_victim(); active_test = -1; end
  initial forever begin wait (active_test == 14); test_prefetch_demand(); active_test = -1; end
  initial forever begin wait (active_test == 15); test_fill_bypass(); active_test = -1; end
  initial forever begin wait (active_test == 16); test_ab_keys(); active_test = -1; end
  initial forever begin wait (active_test == 17); test_ab_alias(); active_test = -1; end
  initial forever begin wait (active_test == 18); test_ab_sweep(); active_test = -1; end
  initial forever begin wait (active_test == 19); test_ab_fill(); active_test = -1; end
  initial forever begin wait (active_test == 20); test_ab_faults(); active_test = -1; end
  initial forever begin wait (active_test == 21); test_ab_limit(); active_test = -1; end
  initial forever begin wait (active_test == 22); test_ab_random(); active_test = -1; end
  initial forever begin wait (active_test == 23); test_ab_overlap(); active_test = -1; end
  initial forever begin wait (active_test == 24); test_prefetch_idle(); active_test = -1; end
  initial forever begin wait (active_test == 25); test_miss_beat_latency(); active_test = -1; end
  initial forever begin wait (active_test == 26); test_ab_reset_cfg(); active_test = -1; end
  initial forever begin wait (active_test == 27); test_ab_reset_sweep(); active_test = -1; end
  initial forever begin wait (active_test == 28); test_ab_key_select(); active_test = -1; end

  always @(posedge clk_core) begin
    if (now > watchdog_cycles) begin
      fail("watchdog", $sformatf("run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (error_count >= error_limit) finish_run();
  end

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("cycles %0d, fetches %0d (poisoned %0d, hits %0d, errors %0d), data bursts %0d, tag bursts %0d, releases %0d (with error %0d)",
             now, u_score.fetch_count, u_score.poisoned_count, u_score.hit_count, u_score.error_response_count,
             u_score.data_burst_count, u_score.tag_burst_count, u_score.release_count, u_score.release_error_count);
    if (error_count == 0 && u_score.fetch_count == 0) fail("bench", "no fetch completed");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // Runs 2j and 2j + 1 take complementary keys and nonces, so that every key and nonce
  // bit is seen at 0 and at 1 across the run list. The seed moves them too.
  function automatic void pick_secrets(int run_index);
    bit [63:0] salt = {32'h6b65_7930, 32'(seed)} ^ 64'(run_index / 2);
    bit [127:0] key = {mix64(salt), mix64(~salt)};
    bit [63:0] nonce = mix64(salt ^ 64'h6e6f_6e63_6530_0000);
    key0 = run_index % 2 == 0 ? key : ~key;
    nonce0 = run_index % 2 == 0 ? nonce : ~nonce;
    key1 = {mix64(key0[63:0] ^ 64'h7265_6769_6f6e_0031), mix64(key0[127:64])};
    nonce1 = mix64(nonce0 ^ 64'h6e6f_6e63_6531_0000);
    $display("key %h nonce %h", key0, nonce0);
  endfunction

  // REFERENCE SELF-CHECK
  // FIPS-197 appendix C.1, and one line sealed by a GCM library with the same key, IV and plaintext.

  function automatic void check_reference();
    bit [63:0] plain [4] = '{64'h35ab4ec0f6f7db56, 64'he2b074a4a16392f2, 64'h12b31eba3477a2d9, 64'h8e5e5e968b533e96};
    bit [63:0] cipher [4] = '{64'h69ff02f443206c00, 64'h2d30ef4d304eb7b2, 64'h2d96484b71032fc6, 64'h0624172efef9adee};
    bit [127:0] key = 128'h63033b0ca389c35abd64a5d9adefe000;
    bit [63:0] nonce = 64'h63cbe1e459320dd7;
    bit [31:0] offset = 32'h00953620;
    if (aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff) != 128'h69c4e0d86a7b0430d8cdb78070b4c55a)
      fail("reference", "AES-128 known answer");
    for (int b = 0; b < 4; b++) begin
      if ((plain[b] ^ keystream_beat(key, nonce, offset, b)) != cipher[b]) fail("reference", $sformatf("keystream beat %0d", b));
    end
    if (line_tag(key, nonce, offset, cipher[0], cipher[1], cipher[2], cipher[3]) != 64'h1036ce7e293abc27) fail("reference", "line tag");
  endfunction

  // CLOCK AND RESET TASKS

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Resets are released a little after a clock edge, as by a reset synchronizer, because a
  // task's assignment at the edge itself would race the design's flip-flops.
  real release_delay = 0.3;

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (6) @(posedge clk_cfg);
    #(release_delay);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    cycles(2);
  endtask

  // Asserted at a fraction of a clk_core cycle after the next edge.
  task automatic core_reset(int length = 4, real phase = 0.4);
    @(posedge clk_core);
    #(phase * period_ns);
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(release_delay);
    rst_core_n = 1'b1;
  endtask

  // Phase is a fraction of the clk_cfg period.
  task automatic cfg_reset(int length = 3, real phase = 0.3);
    @(posedge clk_cfg);
    #(phase * 2.0 * period_ns);
    rst_cfg_n = 1'b0;
    repeat (length) @(posedge clk_cfg);
    #(release_delay);
    rst_cfg_n = 1'b1;
  endtask

  task automatic both_reset(int core_length = 4, int cfg_length = 3, real phase = 0.3);
    @(posedge clk_cfg);
    #(phase * 2.0 * period_ns);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      begin
        repeat (core_length) @(posedge clk_core);
        #(release_delay);
        rst_core_n = 1'b1;
      end
      begin
        repeat (cfg_length) @(posedge clk_cfg);
        #(release_delay);
        rst_cfg_n = 1'b1;
      end
    join
  endtask

  function automatic real random_phase();
    return 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0;
  endfunction

  // REGISTER TASKS

  task automatic cfg_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    bit done;
    u_cfg.write(address, data, strobe, done);
    if (!done) fail("test", $sformatf("write of %h to %h did not complete", data, address));
  endtask

  // For writes that a reset may cut short.
  task automatic cfg_write_any(bit [7:0] address, bit [31:0] data);
    bit done;
    u_cfg.write(address, data, 4'hf, done);
  endtask

  task automatic cfg_read(bit [7:0] address, output bit [31:0] data);
    bit done;
    u_cfg.read(address, data, done);
    if (!done) fail("test", $sformatf("read of %h did not complete", address));
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, bit [31:0] compare, string what);
    bit [31:0] value;
    cfg_read(address, value);
    if ((value & compare) !== (expected & compare))
      fail(what, $sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, compare));
  endtask

  // Region 1's registers sit 0x40 above region 0's.
  task automatic configure(int region = 0);
    bit [7:0] offset = region == 0 ? 8'h00 : 8'h40;
    bit [63:0] nonce = region == 0 ? nonce0 : nonce1;
    cfg_write(NONCE0_HI + offset, nonce[63:32]);
    cfg_write(NONCE0_LO + offset, nonce[31:0]);
    cfg_write(WINDOW0_BASE + offset, region == 0 ? base0 : base1);
    cfg_write(WINDOW0_MASK + offset, {8'h00, region == 0 ? mask0 : mask1});
    cfg_write(TAG0_BASE + offset, region == 0 ? tag0 : tag1);
  endtask

  task automatic load_key(bit [3:0] words = 4'hf, int region = 0);
    u_key.load_key(region == 0 ? key0 : key1, words, 2, region);
  endtask

  task automatic poll_status(string what, bit [31:0] mask, bit [31:0] value, run_t state, output bit [31:0] status, input int region = 0);
    int reads = 0;
    do begin
      cfg_read(STATUS, status);
      reads++;
    end while (!((status & mask) == value && u_score.run_state[region] == state) && reads < 150 && error_count < error_limit);
    if (reads >= 150) fail(what, $sformatf("STATUS %h never reached %h under %h (bench model %s)", status, value, mask, u_score.state_name(region)));
  endtask

  task automatic enable_region();
    bit [31:0] status;
    cfg_write(CTRL, 32'h1);
    poll_status("enable", RUNNING0 | REFUSED0, RUNNING0, ON, status);
  endtask

  task automatic expect_refused();
    bit [31:0] status;
    cfg_write(CTRL, 32'h1);
    poll_status("refusal", RUNNING0 | REFUSED0 | BUSY, REFUSED0, OFF, status);
    expect_register(CTRL, 32'h0, 32'h1, "refusal clears ENABLE0");
  endtask

  task automatic settle_off();
    bit [31:0] status;
    poll_status("disable", RUNNING0 | BUSY, 32'h0, OFF, status);
  endtask

  task automatic disable_region();
    cfg_write(CTRL, 32'h0);
    settle_off();
  endtask

  // IMAGE TASKS

  function automatic bit [31:0] line_address(int index, int region = 0);
    return (region == 0 ? base0 : base1) + 32'(index) * 32;
  endfunction

  function automatic void seal_line(int index, int region = 0);
    bit [127:0] key = region == 0 ? key0 : key1;
    bit [63:0] nonce = region == 0 ? nonce0 : nonce1;
    bit [31:0] offset = 32'(index) * 32;
    bit [31:0] address = line_address(index, region);
    bit [63:0] cipher [4];
    for (int b = 0; b < 4; b++) begin
      cipher[b] = plain_dword(image_seed, address + 32'(8 * b)) ^ keystream_beat(key, nonce, offset, b);
      u_flash.write_dword(address + 32'(8 * b), cipher[b]);
    end
    u_flash.write_dword((region == 0 ? tag0 : tag1) + 32'(index) * 8, line_tag(key, nonce, offset, cipher[0], cipher[1], cipher[2], cipher[3]));
    line_altered.delete(address[31:5]);
  endfunction

  function automatic void build_image(int first, int count, int region = 0);
    for (int index = first; index < first + count; index++) seal_line(index, region);
  endfunction

  function automatic void corrupt_tag(int index, int region = 0);
    bit [31:0] address = (region == 0 ? tag0 : tag1) + 32'(index) * 8;
    u_flash.write_dword(address, u_flash.read_dword(address) ^ 64'h0000_0100_0000_0000);
  endfunction

  // The tag stays that of the original ciphertext, so the line fails and its data changes.
  function automatic void corrupt_data(int index, int beat);
    bit [31:0] address = line_address(index) + 32'(8 * beat);
    u_flash.write_dword(address, u_flash.read_dword(address) ^ 64'h0000_0000_0080_0000);
    line_altered[address[31:5]] = 1;
  endfunction

  function automatic void flash_fast();
    u_flash.set_timing(2, 1, 1, 0, 0);
  endfunction

  function automatic void flash_zero();
    u_flash.set_timing(1, 1, 1, 0, 0);
  endfunction

  function automatic void flash_realistic();
    u_flash.set_timing(16, 10, 10, 0, 0);
  endfunction

  // Key, window and image for one configuration, then the enable.
  task automatic bring_up(int lines, bit enable = 1);
    u_flash.erase_all();
    build_image(0, lines);
    configure();
    load_key();
    if (enable) enable_region();
  endtask

  // FETCH TASKS

  function automatic void queue_lines(int first, int count, int region = 0);
    for (int index = first; index < first + count; index++) begin
      for (int beat = 0; beat < 4; beat++) u_fetch.fetch(line_address(index, region) + 32'(8 * beat), beat == 0 ? 2'b10 : 2'b11);
    end
  endfunction

  // Waits for the fetch port, the flash and the releases to go quiet.
  task automatic drain(string where, int quiet = 48);
    int calm = 0;
    int waited = 0;
    u_fetch.wait_done();
    while (calm < quiet && waited < 20000) begin
      @(posedge clk_core);
      waited++;
      if (u_flash.idle() && !fetch_release && !flash_arvalid) calm++;
      else calm = 0;
    end
    if (waited >= 20000) fail(where, "flash traffic did not end");
    u_score.expect_settled(where);
    check_results(where);
  endtask

  // Every OKAY fetch of an unaltered image line returns the image's plaintext.
  function automatic void check_results(string where);
    foreach (u_fetch.results[i]) begin
      fetch_result_t result = u_fetch.results[i];
      if (!result.error && !result.write && !line_altered.exists(result.address[31:5]) && u_flash.memory.exists(result.address[31:3])
          && result.data !== plain_dword(image_seed, {result.address[31:3], 3'b0}))
        fail(where, $sformatf("fetch %h returned %h, image holds %h", result.address, result.data, plain_dword(image_seed, {result.address[31:3], 3'b0})));
    end
    u_fetch.clear_results();
  endfunction

  task automatic fetch_expect(bit [31:0] address, bit error, string what, output fetch_result_t result);
    check_results(what);
    u_fetch.fetch(address);
    u_fetch.wait_done();
    if (u_fetch.results.size() != 1) begin
      fail(what, $sformatf("fetch %h did not complete", address));
      result = '{default: 0};
      return;
    end
    result = u_fetch.results[0];
    if (result.error != error) fail(what, $sformatf("fetch %h answered %s, expected %s", address, result.error ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
    check_results(what);
  endtask

  task automatic fetch_check(bit [31:0] address, bit error, string what);
    fetch_result_t result;
    fetch_expect(address, error, what, result);
  endtask

  // A walk through code: sequential doublewords, short loops and branches.
  function automatic void queue_code(int fetches, int first, int span, int branch_percent, bit bus_noise);
    bit [31:0] pc = line_address(first);
    bit sequential = 0;
    for (int i = 0; i < fetches; i++) begin
      u_fetch.fetch(pc, sequential ? 2'b11 : 2'b10);
      sequential = 1;
      if (bus_noise) begin
        int pick = $urandom_range(99);
        if (pick < 4) u_fetch.idle(1 + $urandom_range(2));
        else if (pick < 6) u_fetch.idle(1, 2'b01);
        else if (pick < 9) begin
          u_fetch.other(32'h0800_0000, $urandom_range(3));
          sequential = 0;
        end
      end
      pc += 8;
      if ($urandom_range(99) < branch_percent) begin
        if ($urandom_range(1) == 0) pc = pc - 32'(8 * $urandom_range(1, 40));
        else pc = line_address(first + $urandom_range(span - 1)) + 32'(8 * $urandom_range(3));
        sequential = 0;
      end
      if (pc < line_address(first) || pc >= line_address(first + span)) begin
        pc = line_address(first + $urandom_range(span - 1));
        sequential = 0;
      end
    end
  endfunction

  task automatic expect_faults(int count, bit alarm_set, string what);
    expect_register(FAULT_COUNT, 32'(count), 32'h0000_ffff, what);
    expect_register(STATUS, alarm_set ? ALARM : 32'h0, ALARM, what);
    if (alarm !== alarm_set) fail(what, $sformatf("alarm output %b, expected %b", alarm, alarm_set));
  endtask

  // Waits for the handshake of a write that another process started, then some clk_core edges more.
  task automatic wait_write_handshake(int extra);
    int waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!(cfg_awvalid && cfg_awready) && waited < 2000);
    repeat (extra) @(posedge clk_core);
  endtask

  // Back to a known state after a reset hit a transfer: region off and settled, keys and
  // window programmed, one clean fetch.
  task automatic recover(string what, int line);
    cfg_write(CTRL, 32'h0);
    settle_off();
    configure();
    load_key();
    enable_region();
    fetch_check(line_address(line), 1'b0, what);
    drain(what);
    disable_region();
  endtask

  // WORKLOAD
  // Sequential misses with the tag cache warm: the first half of a 16 KB window is read,
  // then the second half (which evicts the first from the 8 KB line cache while both
  // halves' tags stay in the tag cache), then the first half again, measured.

  task automatic test_workload();
    int count;
    int tags_before;
    real line_cycles;
    real line_limit;
    base0 = 32'h1000_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h1008_0000;
    flash_fast();
    bring_up(512);

    queue_lines(0, 256);
    drain("workload warm-up");
    queue_lines(256, 256);
    drain("workload warm-up");

    tags_before = u_score.tag_burst_count;
    u_score.release_log.delete();
    u_score.record_releases = 1;
    u_score.worst_beat_latency = 0;
    u_score.worst_release_latency = 0;
    u_score.check_beat_bound = 1;
    u_score.check_wait_bound = 1;
    u_score.check_release_bound = 1;
    queue_lines(0, 256);
    drain("workload");
    u_score.record_releases = 0;

    count = u_score.release_log.size();
    if (count < 64) begin
      fail("workload", $sformatf("only %0d releases in the measured stretch", count));
      return;
    end
    if (u_score.tag_burst_count != tags_before)
      fail("workload", $sformatf("%0d tag bursts in the measured stretch, tags were not cached", u_score.tag_burst_count - tags_before));
    line_cycles = real'(u_score.release_log[count-1] - u_score.release_log[4]) / real'(count - 5);
    $display("measured stretch: %0d releases over %0d cycles", count, u_score.release_log[count-1] - u_score.release_log[0]);
    $display("FIGURE line_cycles %0.2f", line_cycles);
    $display("FIGURE beat_latency_cycles %0d", u_score.worst_beat_latency);
    $display("FIGURE release_latency_cycles %0d", u_score.worst_release_latency);
    $display("release bound %0d cycles at GHASH_DIGIT %0d", u_score.release_bound, u_score.ghash_digit);
    // The limit is 36 cycles, and 48 at GHASH_DIGIT = 8 (interface document, section *Cycle
    // figures*).
    line_limit = u_score.ghash_digit == 8 ? 48.0 : 36.0;
    if (line_cycles > line_limit) fail("workload", $sformatf("%0.2f cycles a line, limit %0.0f", line_cycles, line_limit));
    if (u_score.beat_samples == 0) fail("workload", "no beat for which a fetch waited");
    if (u_score.release_samples == 0) fail("workload", "no release measured");
    expect_faults(0, 0, "workload");
  endtask

  // REALISTIC FLASH
  // 100 MB/s flash (8 bytes every 10 cycles after a start latency) under code with loops and branches.

  task automatic test_realistic();
    base0 = 32'h2000_0000;
    mask0 = 24'h00_7fff;
    tag0 = 32'h2010_0000;
    flash_realistic();
    u_flash.arready_stall_percent = 20;
    bring_up(1024);
    queue_code(1500, 0, 160, 12, 1);
    drain("realistic");
    queue_code(800, 400, 300, 20, 1);
    drain("realistic");
    $display("worst beat latency %0d, worst release latency %0d cycles", u_score.worst_beat_latency, u_score.worst_release_latency);
    expect_faults(0, 0, "realistic");
  endtask

  // LATENCY BOUNDS (R1, R2, R3)
  // Beats arrive as soon as the engine takes them, so the 4-cycle beat bound, the 2-cycle
  // bound of a fetch past its lookup and the release bound of 2 * 128/d + 3 cycles are
  // checked on every beat and every line.

  task automatic test_latency();
    base0 = 32'h2000_0000;
    mask0 = 24'h00_7fff;
    tag0 = 32'h2010_0000;
    flash_zero();
    bring_up(512);
    u_score.check_beat_bound = 1;
    u_score.check_wait_bound = 1;
    u_score.check_release_bound = 1;

    // isolated lines, in order and in reverse
    for (int i = 0; i < 8; i++) begin
      queue_lines(8 * i, 1);
      drain("latency isolated");
    end
    for (int i = 8; i < 16; i++) begin
      for (int beat = 3; beat >= 0; beat--) u_fetch.fetch(line_address(8 * i) + 32'(8 * beat));
      drain("latency reverse");
    end

    // streaming, tags cold
    queue_lines(160, 64);
    drain("latency stream");

    // jittery flash: bubbles between beats and ARREADY stalls
    u_flash.set_timing(3, 1, 1, 30, 30);
    queue_lines(240, 48);
    drain("latency jitter");

    // 100 MB/s flash
    flash_realistic();
    queue_lines(300, 24);
    drain("latency realistic");
    $display("worst beat latency %0d, worst release latency %0d cycles, release bound %0d at GHASH_DIGIT %0d",
             u_score.worst_beat_latency, u_score.worst_release_latency, u_score.release_bound, u_score.ghash_digit);
    expect_faults(0, 0, "latency");
  endtask

  // PREFETCH (R4 and prefetch past the image)

  task automatic test_prefetch();
    fetch_result_t result;
    longint unsigned release_edge;
    longint unsigned last_beat;
    bit error;
    int delta;
    int group = 1;
    int bursts;
    base0 = 32'h0400_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h0408_0000;
    flash_fast();
    u_flash.erase_all();
    build_image(0, 200);
    build_image(500, 12);
    configure();
    load_key();
    enable_region();

    // calibrate: demand line 4g, then time the release of its prefetched neighbour
    fetch_expect(line_address(4 * group), 1'b0, "prefetch calibration", result);
    drain("prefetch calibration");
    if (!u_score.release_of(line_address(4 * group + 1) >> 5, release_edge, error, last_beat)) begin
      fail("prefetch", "next line was not prefetched after a demand miss");
      return;
    end
    delta = int'(release_edge - result.end_edge);
    $display("prefetched line released %0d cycles after the demand beat", delta);

    // fetch the prefetched line around its release, one cycle further each time
    for (int shift = -10; shift <= 4; shift++) begin
      group++;
      fetch_expect(line_address(4 * group), 1'b0, "prefetch race", result);
      if (delta + shift > 0) u_fetch.idle(delta + shift);
      for (int pass = 0; pass < 2; pass++) begin
        for (int beat = 0; beat < 4; beat++) u_fetch.fetch(line_address(4 * group + 1) + 32'(8 * beat));
      end
      u_fetch.wait_done();
      foreach (u_fetch.results[i]) begin
        if (u_fetch.results[i].error) fail("prefetch race", $sformatf("fetch %h answered ERROR", u_fetch.results[i].address));
      end
      if (u_fetch.results.size() > 0 && u_score.release_of(line_address(4 * group + 1) >> 5, release_edge, error, last_beat))
        $display("prefetch race: first fetch of the prefetched line at release %0d, %0s",
                 longint'(u_fetch.results[0].start_edge) - longint'(release_edge), u_fetch.results[0].poison ? "poisoned" : "clean");
      drain("prefetch race");
    end

    // demand miss on a fresh line starts exactly one more burst, for the next line
    bursts = u_score.data_burst_count;
    fetch_check(line_address(100), 1'b0, "prefetch count");
    drain("prefetch count");
    if (u_score.data_burst_count != bursts + 2)
      fail("prefetch", $sformatf("%0d data bursts for one miss, expected 2", u_score.data_burst_count - bursts));

    // the line after the image is erased, so its prefetch fails without a fault
    queue_lines(199, 1);
    drain("prefetch past image");
    if (!u_score.release_of(line_address(200) >> 5, release_edge, error, last_beat) || !error)
      fail("prefetch past image", "erased line after the image not released with error");
    expect_faults(0, 0, "prefetch past image");

    // the last line of the window prefetches nothing
    bursts = u_score.data_burst_count;
    queue_lines(511, 1);
    drain("prefetch window end");
    if (u_score.data_burst_count != bursts + 1)
      fail("prefetch window end", $sformatf("%0d data bursts for the last line of the window", u_score.data_burst_count - bursts));
    expect_faults(0, 0, "prefetch window end");

    check_replacement();
  endtask

  // LINE REPLACEMENT
  // Seven lines of each of five sets are fetched one at a time in a random order. A fetch
  // that issues a data burst for its line is a miss, any other a hit. The sets are not
  // adjacent, so no prefetch lands in one of them.

  task automatic check_replacement();
    int sets [5] = '{3, 22, 41, 57, 61};
    xip_set_model models [5];
    int fetches [5] = '{default: 0};
    int misses [5] = '{default: 0};
    int decided [5] = '{default: 0};
    disable_region();
    u_flash.erase_all();
    build_image(0, 512);
    enable_region();
    foreach (models[i]) begin
      models[i] = new();
      models[i].clear();
    end

    for (int step = 0; step < 400 && error_count < error_limit; step++) begin
      fetch_result_t result;
      longint unsigned start;
      int pick = $urandom_range(4);
      int line = 0;
      int present [$];
      bit [31:0] address;
      bit missed;
      int expected;
      for (int k = 0; k < 7; k++) if (models[pick].predict(k) == 1) present.push_back(k);
      if (present.size() > 0 && $urandom_range(9) < 3) line = present[$urandom_range(present.size() - 1)];
      else line = $urandom_range(6);
      address = line_address(sets[pick] + 64 * line) + 32'(8 * $urandom_range(3));
      expected = models[pick].predict(line);
      start = now;
      fetch_expect(address, 1'b0, "replacement", result);

      // The quiet time must outlast the release latency of 2 * 128/d + 3 cycles, so it is
      // 24 cycles at d = 32 and grows at the smaller digits.
      drain("replacement", 16 + 256 / u_score.ghash_digit);
      missed = u_score.data_burst_since(address[31:5], start);
      if (missed && !result.poison) fail("replacement", $sformatf("fetch %h issued a data burst but was not poisoned", address));
      if (!missed && result.poison) fail("replacement", $sformatf("fetch %h was poisoned without a data burst", address));
      fetches[pick]++;
      if (missed) misses[pick]++;
      if (expected >= 0) decided[pick]++;
      if (models[pick].observe(line, missed) == 0) begin
        string seen = missed ? "missed" : "hit";
        string wanted = expected == 1 ? "hit" : expected == 0 ? "miss" : "either";
        fail("replacement", $sformatf("fetch %h %s in set %0d, which no tree pseudo-LRU order gives (expected %s)",
                                      address, seen, sets[pick], wanted));
        disable_region();
        enable_region();
        foreach (models[i]) models[i].clear();
      end
    end
    foreach (sets[i])
      $display("replacement in set %0d: %0d fetches, %0d misses, %0d predicted exactly", sets[i], fetches[i], misses[i], decided[i]);
    expect_faults(0, 0, "replacement");
  endtask

  // TAG FAULTS AND FLASH ERRORS

  task automatic test_faults();
    fetch_result_t result;
    longint unsigned release_edge;
    longint unsigned last_beat;
    bit error;
    int faults = 0;
    int full_set [4] = '{30, 94, 158, 222};
    base0 = 32'h0800_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h0808_0000;
    flash_fast();
    u_flash.erase_all();
    build_image(0, 512);
    corrupt_tag(10);
    corrupt_data(20, 2);
    corrupt_tag(30);
    corrupt_tag(94);
    corrupt_tag(158);
    corrupt_tag(222);
    corrupt_tag(61);
    configure();
    load_key();
    enable_region();

    // demanded mismatch: poisoned beats, then ERROR, fault, count and alarm
    fetch_expect(line_address(10), 1'b0, "mismatch", result);
    if (!result.poison) fail("mismatch", "first beat of a missed line not poisoned");
    drain("mismatch");
    if (!u_score.release_of(line_address(10) >> 5, release_edge, error, last_beat) || !error)
      fail("mismatch", "line with a wrong tag not released with error");
    fetch_check(line_address(10) + 8, 1'b1, "mismatch");
    fetch_check(line_address(10), 1'b1, "mismatch");
    faults++;
    expect_faults(faults, 1, "mismatch");

    // ALARM is write-1-clear, FAULT_COUNT stays
    cfg_write(STATUS, 32'h0);
    cfg_write(STATUS, ALARM, 4'he);
    expect_faults(faults, 1, "alarm kept");
    cfg_write(STATUS, ALARM);
    cycles(16);
    expect_faults(faults, 0, "alarm clear");

    // R7: the faulted way survives misses that fill its set
    for (int k = 1; k <= 6; k++) begin
      fetch_check(line_address(10 + 64 * k), 1'b0, "set fill");
      drain("set fill");
    end
    fetch_check(line_address(10), 1'b1, "fault survives set fill");
    fetch_check(line_address(10) + 24, 1'b1, "fault survives set fill");
    expect_faults(faults, 0, "set fill");

    // altered ciphertext
    queue_lines(20, 1);
    drain("altered data");
    fetch_check(line_address(20), 1'b1, "altered data");
    faults++;
    expect_faults(faults, 1, "altered data");
    cfg_write(STATUS, ALARM);

    // four faulted ways: any miss to the set is answered ERROR without a burst
    foreach (full_set[i]) begin
      queue_lines(full_set[i], 1);
      drain("full set");
      faults++;
    end
    begin
      int bursts = u_score.data_burst_count + u_score.tag_burst_count;
      fetch_check(line_address(286), 1'b1, "full set");
      fetch_check(line_address(350) + 16, 1'b1, "full set");
      drain("full set");
      if (u_score.data_burst_count + u_score.tag_burst_count != bursts) fail("full set", "miss to a fully faulted set went to flash");
    end
    expect_faults(faults, 1, "full set");
    cfg_write(STATUS, ALARM);
    cycles(16);

    // RRESP error on a data burst: waiting fetch gets ERROR, no fault, refetch works
    u_flash.inject_beat = 0;
    u_flash.inject(line_address(40), 1);
    fetch_check(line_address(40), 1'b1, "data RRESP");
    drain("data RRESP");
    if (!u_score.release_of(line_address(40) >> 5, release_edge, error, last_beat) || !error)
      fail("data RRESP", "line with an RRESP error not released with error");
    fetch_check(line_address(40), 1'b0, "data RRESP refetch");
    drain("data RRESP");
    u_flash.inject_beat = 3;
    u_flash.inject(line_address(44), 1);
    u_fetch.clear_results();
    queue_lines(44, 1);
    u_fetch.wait_done();
    if (u_fetch.results.size() == 4 && !(u_fetch.results[3].error && !u_fetch.results[0].error))
      fail("data RRESP", "error on the last beat must fail only its own fetch here");
    drain("data RRESP");
    expect_faults(faults, 0, "data RRESP");

    // RRESP error on a tag burst
    u_flash.inject_beat = 1;
    u_flash.inject(tag0 + 48 * 8, 1);
    u_fetch.clear_results();
    queue_lines(48, 1);
    u_fetch.wait_done();
    foreach (u_fetch.results[i]) begin
      if (!u_fetch.results[i].error && !u_fetch.results[i].poison) fail("tag RRESP", "unpoisoned data from a line whose tags failed");
    end
    drain("tag RRESP");
    if (u_score.release_of(line_address(48) >> 5, release_edge, error, last_beat) && !error)
      fail("tag RRESP", "line released without error after its tag burst failed");
    fetch_check(line_address(48), 1'b0, "tag RRESP refetch");
    drain("tag RRESP");
    expect_faults(faults, 0, "tag RRESP");
    u_flash.inject_beat = -1;

    // mismatch of a line that was only prefetched: no fault until it is demanded
    queue_lines(60, 1);
    drain("prefetch mismatch");
    if (!u_score.release_of(line_address(61) >> 5, release_edge, error, last_beat) || !error)
      fail("prefetch mismatch", "prefetched line with a wrong tag not released with error");
    expect_faults(faults, 0, "prefetch mismatch");
    fetch_check(line_address(61), 1'b0, "prefetch mismatch demand");
    drain("prefetch mismatch");
    faults++;
    expect_faults(faults, 1, "prefetch mismatch demand");

    // a disable forgets faults, not the count
    disable_region();
    enable_region();
    fetch_check(line_address(10), 1'b0, "fault after disable");
    drain("fault after disable");
    faults++;
    expect_faults(faults, 1, "fault after disable");

    // a core reset clears count and alarm
    core_reset(4, 0.6);
    cycles(100);
    expect_faults(0, 0, "core reset clears faults");
  endtask

  // ERROR RESPONSES

  task automatic test_errors();
    base0 = 32'h3000_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h3800_0000;
    flash_fast();
    bring_up(512, 0);

    // before the enable
    fetch_check(line_address(3), 1'b1, "disabled");
    u_fetch.write(line_address(3));
    u_fetch.wait_done();
    check_results("disabled");
    enable_region();

    // writes and addresses outside the window
    u_fetch.clear_results();
    u_fetch.write(line_address(5));
    u_fetch.write(32'h0000_0000);
    u_fetch.fetch(base0 - 8);
    u_fetch.fetch(base0 + 32'h4000);
    u_fetch.fetch(base0 + 32'h0100_4000);
    u_fetch.fetch(32'hffff_fff8);
    u_fetch.fetch(base0 ^ 32'h8000_0000);
    u_fetch.wait_done();
    foreach (u_fetch.results[i]) begin
      if (!u_fetch.results[i].error) fail("errors", $sformatf("fetch %h (write %b) answered OKAY", u_fetch.results[i].address, u_fetch.results[i].write));
    end
    if (u_fetch.results.size() != 7) fail("errors", $sformatf("%0d of 7 error transfers completed", u_fetch.results.size()));
    u_fetch.clear_results();

    // legal fetches among idle, busy, other-slave and error transfers
    for (int i = 0; i < 40; i++) begin
      u_fetch.fetch(line_address(64 + i / 2) + 32'(8 * (i % 4)));
      case (i % 5)
        0: u_fetch.idle(1);
        1: u_fetch.idle(1, 2'b01);
        2: u_fetch.other(32'h0900_0000, 2);
        3: u_fetch.write(line_address(64 + i));
        default: u_fetch.fetch(base0 + 32'h8000);
      endcase
    end
    drain("mixed");

    // the last doubleword of the window, whose line has no next line inside it
    fetch_check(base0 + 32'h3ff8, 1'b0, "window end");
    drain("window end");
    disable_region();
    fetch_check(line_address(64), 1'b1, "after disable");

    // smallest and largest windows
    base0 = 32'h0040_0000;
    mask0 = 24'h00_0fff;
    tag0 = 32'h0050_0000;
    bring_up(128);
    queue_lines(0, 2);
    queue_lines(126, 2);
    u_fetch.fetch(base0 + 32'h1000);
    u_fetch.fetch(base0 - 32'h20);
    drain("4 KB window");
    disable_region();

    base0 = 32'h0900_0000;
    mask0 = 24'hff_ffff;
    tag0 = 32'h0c00_0000;
    u_flash.erase_all();
    build_image(0, 8);
    build_image(32'h7_fff8, 8);
    configure();
    enable_region();
    queue_lines(0, 2);
    queue_lines(32'h7_fffe, 2);
    u_fetch.fetch(base0 + 32'h0100_0000);
    drain("16 MB window");
    expect_faults(0, 0, "errors");
  endtask

  // REGISTER MAP

  task automatic test_registers();
    bit [31:0] value;
    bit done_write;
    bit done_read;
    bit [7:0] unmapped [6] = '{8'h0c, 8'h24, 8'h3c, 8'h64, 8'h80, 8'hfc};
    flash_fast();

    // reset values that the interface document fixes
    expect_register(CTRL, 32'h0, 32'hffff_fffd, "reset CTRL");
    expect_register(STATUS, 32'h0, RUNNING0 | KEYS0_LOADED | ALARM | REFUSED0, "reset STATUS");
    expect_register(FAULT_COUNT, 32'h0, 32'h0000_ffff, "reset FAULT_COUNT");

    // read back, reserved bits
    cfg_write(WINDOW0_MASK, 32'h0000_0fff);
    for (int i = 0; i < 4; i++) begin
      bit [31:0] pattern = i == 0 ? 32'ha5a5_5a5a : i == 1 ? 32'h5a5a_a5a5 : i == 2 ? 32'hffff_ffff : 32'h0000_0000;
      cfg_write(NONCE0_HI, pattern);
      cfg_write(NONCE0_LO, ~pattern);
      cfg_write(WINDOW0_BASE, pattern & 32'hffff_f000);
      cfg_write(TAG0_BASE, pattern);
      expect_register(NONCE0_HI, pattern, '1, "NONCE0_HI");
      expect_register(NONCE0_LO, ~pattern, '1, "NONCE0_LO");
      expect_register(WINDOW0_BASE, pattern & 32'hffff_f000, '1, "WINDOW0_BASE");
      expect_register(TAG0_BASE, pattern & 32'hffff_ffe0, '1, "TAG0_BASE");
    end
    for (int n = 12; n <= 24; n += 4) begin
      cfg_write(WINDOW0_MASK, (32'h1 << n) - 1);
      expect_register(WINDOW0_MASK, (32'h1 << n) - 1, '1, "WINDOW0_MASK");
    end
    cfg_write(WINDOW0_MASK, 32'hffff_ffff);
    expect_register(WINDOW0_MASK, 32'h00ff_ffff, '1, "WINDOW0_MASK upper bits");

    // byte strobes
    cfg_write(NONCE0_HI, 32'h1122_3344);
    cfg_write(NONCE0_HI, 32'haabb_ccdd, 4'b0101);
    expect_register(NONCE0_HI, 32'h11bb_33dd, '1, "NONCE0_HI strobes");
    cfg_write(WINDOW0_BASE, 32'h0000_0000);
    cfg_write(WINDOW0_BASE, 32'hffff_ffff, 4'b1000);
    expect_register(WINDOW0_BASE, 32'hff00_0000, '1, "WINDOW0_BASE strobes");
    cfg_write(TAG0_BASE, 32'h0000_0000);
    cfg_write(TAG0_BASE, 32'hffff_ffff, 4'b0011);
    expect_register(TAG0_BASE, 32'h0000_ffe0, '1, "TAG0_BASE strobes");
    cfg_write(CTRL, 32'h1, 4'b1110);
    expect_register(CTRL, 32'h0, 32'hffff_fffd, "CTRL strobe 0");
    cfg_write(CTRL, 32'hffff_fff8);
    expect_register(CTRL, 32'h0, 32'hffff_fffd, "CTRL other bits");

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], 32'h0, '1, "unmapped");
    end
    cfg_write(FAULT_COUNT, 32'hffff_ffff);
    cfg_write(STATUS, RUNNING0 | KEYS0_LOADED | BUSY | REFUSED0);
    expect_register(FAULT_COUNT, 32'h0, 32'h0000_ffff, "FAULT_COUNT read-only");
    expect_register(STATUS, 32'h0, RUNNING0 | ALARM | REFUSED0, "STATUS read-only");
    expect_register(NONCE0_HI, 32'h11bb_33dd, '1, "unmapped writes");

    // a read and a write to one register together
    base0 = 32'h0600_0000;
    mask0 = 24'h00_1fff;
    tag0 = 32'h0700_0000;
    configure();
    fork
      u_cfg.write(NONCE0_LO, 32'h0bad_cafe, 4'hf, done_write);
      u_cfg.read(NONCE0_LO, value, done_read);
    join
    if (!done_write || !done_read) fail("read with write", "a transfer did not complete");
    if (value != nonce0[31:0] && value != 32'h0bad_cafe) fail("read with write", $sformatf("read %h", value));
    cfg_write(NONCE0_LO, nonce0[31:0]);

    // keys, then locked registers while enabled
    u_flash.erase_all();
    build_image(0, 256);
    expect_register(STATUS, 32'h0, KEYS0_LOADED, "no keys yet");
    load_key(4'b0111);
    expect_register(STATUS, 32'h0, KEYS0_LOADED, "three key words");
    load_key(4'b1000);
    expect_register(STATUS, KEYS0_LOADED, KEYS0_LOADED, "four key words");
    enable_region();
    expect_register(CTRL, 32'h1, 32'hffff_fffd, "CTRL while running");
    cfg_write(NONCE0_HI, ~nonce0[63:32]);
    cfg_write(WINDOW0_BASE, 32'h0);
    cfg_write(WINDOW0_MASK, 32'hffff);
    cfg_write(TAG0_BASE, 32'h0);
    expect_register(NONCE0_HI, nonce0[63:32], '1, "locked NONCE0_HI");
    expect_register(WINDOW0_BASE, base0, '1, "locked WINDOW0_BASE");
    expect_register(WINDOW0_MASK, {8'h00, mask0}, '1, "locked WINDOW0_MASK");
    expect_register(TAG0_BASE, tag0, '1, "locked TAG0_BASE");
    u_key.load_key(~key0, 4'hf, 0);
    cfg_write(CTRL, 32'h1);
    queue_lines(0, 8);
    drain("locked");
    disable_region();
    enable_region();
    queue_lines(8, 8);
    drain("keys kept");

    // writes land again once the region is off
    disable_region();
    cfg_write(NONCE0_HI, 32'h0102_0304);
    expect_register(NONCE0_HI, 32'h0102_0304, '1, "NONCE0_HI after disable");

    // a new key and nonce, each bit the complement of the first, over an image sealed with them
    key0 = ~key0;
    nonce0 = ~nonce0;
    u_flash.erase_all();
    build_image(0, 64);
    configure();
    load_key();
    enable_region();
    queue_lines(0, 12);
    queue_lines(40, 4);
    drain("new key");
    disable_region();
    expect_faults(0, 0, "registers");
  endtask

  // ENABLE PROTOCOL

  task automatic test_enable();
    fetch_result_t result;
    longint unsigned release_edge;
    longint unsigned last_beat;
    bit error;
    bit done;
    base0 = 32'h0a00_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h0a80_0000;
    flash_fast();
    u_flash.erase_all();
    build_image(0, 512);
    configure();

    // no key, then partial keys: refused
    expect_refused();
    expect_register(STATUS, REFUSED0, REFUSED0 | RUNNING0 | KEYS0_LOADED, "refused with no key");
    fetch_check(line_address(1), 1'b1, "refused");
    for (int word = 0; word < 3; word++) begin
      load_key(4'b0001 << word);
      expect_refused();
      fetch_check(line_address(2), 1'b1, "refused");
    end
    core_reset(4, 0.3);
    cycles(90);
    load_key(4'b1010);
    expect_refused();
    core_reset(4, 0.7);
    cycles(90);
    load_key(4'b1101);
    expect_refused();
    load_key(4'b0010);
    enable_region();
    expect_register(STATUS, RUNNING0 | KEYS0_LOADED, RUNNING0 | KEYS0_LOADED | REFUSED0 | BUSY, "enabled after refusals");
    queue_lines(0, 4);
    drain("enabled after refusals");

    // disable in mid-line after a poisoned beat
    flash_realistic();
    for (int how = 0; how < 2; how++) begin
      int line = 40 + 8 * how;
      fetch_expect(line_address(line), 1'b0, "disable mid-line", result);
      if (!result.poison) fail("disable mid-line", "first beat not poisoned");
      u_fetch.fetch(line_address(line) + 24);
      if (how == 0) cfg_write(CTRL, 32'h0);
      else cfg_reset(3, 0.6);
      u_fetch.wait_done();
      if (u_fetch.results.size() != 1 || !u_fetch.results[0].error) fail("disable mid-line", "fetch waiting across a disable not answered ERROR");
      u_fetch.clear_results();
      settle_off();
      if (how == 1) configure();
      if (!u_score.release_of(line_address(line) >> 5, release_edge, error, last_beat) || !error || release_edge < last_beat)
        fail("disable mid-line", $sformatf("line not released with error after its burst (release %0d, last beat %0d)", release_edge, last_beat));
      fetch_check(line_address(line), 1'b1, "after disable");
      enable_region();
      fetch_check(line_address(line), 1'b0, "refetch after disable");
      drain("disable mid-line");
    end
    expect_faults(0, 0, "disable mid-line");

    // a write of 1 during a core reset is answered, after the reset or held until then
    flash_fast();
    for (int variant = 0; variant < 3; variant++) begin
      if (variant == 2) disable_region();
      fork
        core_reset(8, 0.5);
        begin
          cycles(3);
          u_cfg.write(CTRL, 32'h1, 4'hf, done);
        end
        begin
          @(posedge rst_core_n);
          cycles(8);
          if (variant != 1) load_key();
        end
      join
      if (!done) fail("enable in core reset", "write of ENABLE0 lost");
      if (variant == 1) begin
        bit [31:0] status;
        poll_status("enable in core reset", RUNNING0 | REFUSED0 | BUSY, REFUSED0, OFF, status);
        load_key();
        enable_region();
      end else begin
        bit [31:0] status;
        poll_status("enable in core reset", RUNNING0 | REFUSED0, RUNNING0, ON, status);
      end
      fetch_check(line_address(100 + variant), 1'b0, "enable in core reset");
      drain("enable in core reset");
    end
  endtask

  // CORE RESET

  task automatic test_reset_core();
    base0 = 32'h0b00_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h0b80_0000;
    flash_realistic();
    u_flash.erase_all();
    build_image(0, 512);
    corrupt_tag(7);
    configure();
    load_key();
    enable_region();

    // R5: core reset alone in mid-traffic with a fault standing
    queue_lines(7, 1);
    drain("core reset setup");
    expect_faults(1, 1, "core reset setup");
    queue_lines(20, 12);
    cycles(150);
    core_reset(4, random_phase());
    cycles(100);
    expect_register(STATUS, 32'h0, RUNNING0 | KEYS0_LOADED | ALARM | BUSY, "after core reset");
    expect_register(CTRL, 32'h1, 32'h1, "ENABLE0 kept over core reset");
    expect_faults(0, 0, "after core reset");
    fetch_check(line_address(21), 1'b1, "engine off after core reset");
    load_key();
    enable_region();
    queue_lines(20, 4);
    drain("after core reset");

    // R6: transfers in the first cycle after the release, on both ports
    flash_fast();
    for (int variant = 0; variant < 2; variant++) begin
      bit done;
      bit [31:0] value;
      fork
        core_reset(4, random_phase());
        begin
          @(negedge rst_core_n);
          cycles(2);
          u_fetch.fetch(line_address(30));
        end
        begin
          @(negedge rst_core_n);
          @(posedge rst_core_n);
          if (variant == 0) u_cfg.read(STATUS, value, done);
          else u_cfg.write(CTRL, 32'h1, 4'hf, done);
        end
      join
      u_fetch.wait_done();
      if (u_fetch.results.size() != 1) fail("first cycle after core reset", "fetch lost");
      else begin
        if (!u_fetch.results[0].error) fail("first cycle after core reset", "fetch not answered ERROR");
        if (u_fetch.results[0].start_edge != u_score.core_release_edge)
          fail("first cycle after core reset", $sformatf("fetch captured at edge %0d, release at %0d", u_fetch.results[0].start_edge, u_score.core_release_edge));
      end
      u_fetch.clear_results();
      if (!done) fail("first cycle after core reset", "configuration access lost");
      recover("first cycle after core reset", 31);
    end

    // minimum length from a random state
    for (int i = 0; i < 3; i++) begin
      enable_region();
      queue_code(60, 64 * i, 40, 20, 1);
      cycles(40 + $urandom_range(200));
      core_reset(4, random_phase());
      u_fetch.wait_done();
      u_fetch.clear_results();
      recover("minimum core reset", 200 + i);
    end

    // both line slots in flight (a demand miss and its prefetch) at the reset
    flash_realistic();
    for (int shift = 0; shift <= 48; shift += 6) begin
      int bursts;
      int waited = 0;
      enable_region();
      bursts = u_score.data_burst_count;
      u_fetch.fetch(line_address(220 + 2 * shift));
      while (u_score.data_burst_count < bursts + 2 && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (waited >= 400) fail("core reset with two lines in flight", "no prefetch burst after a demand miss");
      cycles(shift);
      core_reset(4, random_phase());
      u_fetch.wait_done();
      u_fetch.clear_results();
      recover("core reset with two lines in flight", 221 + 2 * shift);
    end
    flash_fast();

    // R10: core reset in every cycle of the enable transfer
    for (int shift = 0; shift <= 44; shift++) begin
      fork
        cfg_write(CTRL, 32'h1);
        begin
          wait_write_handshake(shift);
          core_reset(4, random_phase());
        end
      join
      recover("core reset in enable", 300 + shift % 8);
    end

    // R10: core reset in every cycle of the disable and the alarm clear
    for (int shift = 0; shift <= 16; shift++) begin
      enable_region();
      fork
        cfg_write(CTRL, 32'h0);
        begin
          wait_write_handshake(shift);
          core_reset(4, random_phase());
        end
      join
      recover("core reset in disable", 310 + shift % 8);
    end
    for (int shift = 0; shift <= 8; shift++) begin
      enable_region();
      fetch_check(line_address(7), 1'b0, "alarm for clear");
      drain("alarm for clear");
      fork
        cfg_write(STATUS, ALARM);
        begin
          wait_write_handshake(shift);
          core_reset(4, random_phase());
        end
      join
      cycles(20);
      if (alarm) fail("core reset in alarm clear", "alarm set after core reset");
      recover("core reset in alarm clear", 320 + shift % 8);
    end
  endtask

  // CONFIGURATION RESET

  task automatic test_reset_cfg();
    bit [31:0] value;
    bit done;
    base0 = 32'h0c00_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h0c80_0000;
    flash_realistic();
    u_flash.erase_all();
    build_image(0, 512);
    corrupt_tag(7);
    configure();
    load_key();
    enable_region();

    // alone in mid-traffic: the core disables, keys stay
    queue_lines(16, 12);
    cycles(120);
    cfg_reset(3, random_phase());
    u_fetch.wait_done();
    u_fetch.clear_results();
    expect_register(CTRL, 32'h0, 32'h1, "CTRL after configuration reset");
    settle_off();
    expect_register(STATUS, KEYS0_LOADED, KEYS0_LOADED | RUNNING0 | REFUSED0, "keys kept over configuration reset");
    fetch_check(line_address(2), 1'b1, "engine off after configuration reset");
    configure();
    enable_region();
    queue_lines(0, 4);
    drain("after configuration reset");

    // R6: first cycle after the release, on both ports
    flash_fast();
    fork
      cfg_reset(3, random_phase());
      begin
        @(negedge rst_cfg_n);
        cycles(1);
        u_cfg.write(NONCE0_HI, nonce0[63:32], 4'hf, done);
      end
      begin
        @(negedge rst_cfg_n);
        @(posedge rst_cfg_n);
        u_fetch.fetch(line_address(3));
      end
    join
    if (!done) fail("first cycle after configuration reset", "write lost");
    u_fetch.wait_done();
    check_results("first cycle after configuration reset");
    expect_register(NONCE0_HI, nonce0[63:32], '1, "first cycle after configuration reset");
    fork
      cfg_reset(3, random_phase());
      begin
        @(negedge rst_cfg_n);
        cycles(1);
        u_cfg.read(CTRL, value, done);
      end
    join
    if (!done) fail("first cycle after configuration reset", "read lost");
    recover("first cycle after configuration reset", 40);

    // R6 with the core idle: a write in the first cycle after the release is held until the
    // register file has left reset, and then takes effect. Variant 2 releases rst_core_n
    // first and rst_cfg_n after the sweep, variant 3 releases both together.
    for (int variant = 0; variant < 4; variant++) begin
      bit [7:0] address = variant == 0 ? NONCE0_HI : variant == 1 ? NONCE0_LO : variant == 2 ? WINDOW0_BASE : TAG0_BASE;
      bit [31:0] data = variant == 0 ? nonce0[63:32] : variant == 1 ? nonce0[31:0] : variant == 2 ? base0 : tag0;
      bit read_done;
      fork
        case (variant)
          0, 1: cfg_reset(3, random_phase());
          2: both_reset(4, 48, random_phase());
          default: both_reset(6, 3, random_phase());
        endcase
        begin
          @(negedge rst_cfg_n);
          cycles(1);
          u_cfg.write(address, data, 4'hf, done);
        end
        begin
          @(negedge rst_cfg_n);
          cycles(1);
          if (variant == 1) u_cfg.read(STATUS, value, read_done);
          else read_done = 1;
        end
      join
      if (!done || !read_done) fail("write in the first cycle after configuration reset", $sformatf("variant %0d: transfer lost", variant));
      expect_register(address, data, '1, $sformatf("write in the first cycle after configuration reset, variant %0d", variant));
    end
    recover("write in the first cycle after configuration reset", 41);

    // minimum length from a random state
    for (int i = 0; i < 3; i++) begin
      enable_region();
      queue_code(60, 64 * i, 40, 20, 1);
      cycles(40 + $urandom_range(200));
      cfg_reset(3, random_phase());
      u_fetch.wait_done();
      u_fetch.clear_results();
      recover("minimum configuration reset", 200 + i);
    end

    // R10: configuration reset in every cycle of the enable and the disable transfers
    for (int shift = 0; shift <= 44; shift++) begin
      fork
        cfg_write_any(CTRL, 32'h1);
        begin
          wait_write_handshake(shift);
          cfg_reset(3, random_phase());
        end
      join
      recover("configuration reset in enable", 300 + shift % 8);
    end
    for (int shift = 0; shift <= 16; shift++) begin
      enable_region();
      fork
        cfg_write_any(CTRL, 32'h0);
        begin
          wait_write_handshake(shift);
          cfg_reset(3, random_phase());
        end
      join
      recover("configuration reset in disable", 310 + shift % 8);
    end

    // R10: configuration reset in every cycle of the alarm clear
    for (int shift = 0; shift <= 8; shift++) begin
      enable_region();
      fetch_check(line_address(7), 1'b0, "alarm for clear");
      drain("alarm for clear");
      fork
        cfg_write_any(STATUS, ALARM);
        begin
          wait_write_handshake(shift);
          cfg_reset(3, random_phase());
        end
      join
      recover("configuration reset in alarm clear", 340 + shift % 8);
      cfg_write(STATUS, ALARM);
    end

    // falling just before a clk_cfg edge while ENABLE0 is being written
    for (int shift = 0; shift <= 11; shift++) begin
      fork
        begin
          bit ignored;
          u_cfg.write(CTRL, 32'h1, 4'hf, ignored);
        end
        begin
          repeat (shift + 1) @(posedge clk_cfg);
          #(2.0 * period_ns - 0.1);
          rst_cfg_n = 1'b0;
          repeat (3) @(posedge clk_cfg);
          #(release_delay);
          rst_cfg_n = 1'b1;
        end
      join
      recover("configuration reset at a clock edge", 330 + shift % 8);
    end
  endtask

  // BOTH RESETS

  task automatic test_reset_both();
    base0 = 32'h0d00_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h0d80_0000;
    flash_fast();
    u_flash.erase_all();
    build_image(0, 512);
    corrupt_tag(77);
    configure();
    load_key();

    for (int i = 0; i < 8; i++) begin
      enable_region();
      if (i % 2 == 0) queue_lines(77, 1);
      u_flash.set_timing(1 + $urandom_range(20), 1 + $urandom_range(9), 1 + $urandom_range(10), $urandom_range(30), $urandom_range(30));
      queue_code(80, 64 * (i % 6), 60, 25, 1);
      cycles(60 + $urandom_range(400));
      case (i % 4)
        0: both_reset(4, 3, random_phase());
        1: fork
             core_reset(4, random_phase());
             begin
               cycles($urandom_range(1, 6));
               cfg_reset(3, random_phase());
             end
           join
        2: fork
             cfg_reset(3, random_phase());
             begin
               cycles($urandom_range(1, 6));
               core_reset(4, random_phase());
             end
           join
        default: both_reset(5 + $urandom_range(3), 3, random_phase());
      endcase
      u_fetch.wait_done();
      u_fetch.clear_results();
      flash_fast();
      cycles(100);
      expect_faults(0, 0, "after both resets");
      expect_register(CTRL, 32'h0, 32'h1, "after both resets");
      recover("both resets", 400 + i);
    end

    // both together in every cycle of the enable transfer
    for (int shift = 0; shift <= 24; shift++) begin
      fork
        cfg_write_any(CTRL, 32'h1);
        begin
          wait_write_handshake(shift);
          both_reset(4, 3, random_phase());
        end
      join
      recover("both resets in enable", 420 + shift % 8);
    end
  endtask

  // RANDOM MIX

  task automatic test_random();
    int lines = 512;
    base0 = 32'h0e00_0000 + 32'($urandom_range(15)) * 32'h0010_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h0f00_0000;
    u_flash.erase_all();
    build_image(0, lines - 8);
    for (int i = 0; i < 6; i++) corrupt_tag($urandom_range(lines - 9));
    for (int i = 0; i < 3; i++) corrupt_data($urandom_range(lines - 9), $urandom_range(3));
    configure();
    load_key();
    enable_region();
    for (int round = 0; round < 10; round++) begin
      u_flash.set_timing(1 + $urandom_range(24), 1 + $urandom_range(10), 1 + $urandom_range(12), $urandom_range(40), $urandom_range(40));
      for (int i = 0; i < 4; i++) u_flash.inject(line_address($urandom_range(lines - 1)), 1);
      u_flash.inject(tag0 + 32'($urandom_range(lines / 4 - 1)) * 32, 1);
      u_cfg.skew_max = $urandom_range(3);
      queue_code(300, $urandom_range(lines / 2), lines / 2, 15, 1);
      for (int i = 0; i < 10; i++) begin
        u_fetch.write(line_address($urandom_range(lines - 1)));
        u_fetch.fetch(base0 + {8'h00, mask0} + 1 + 32'($urandom_range(4096)));
      end
      if (round % 3 == 2) begin
        cycles(200 + $urandom_range(600));
        cfg_write(CTRL, 32'h0);
        u_fetch.wait_done();
        u_fetch.clear_results();
        settle_off();
        enable_region();
      end else if (round == 7) begin
        cycles(300);
        core_reset(4, random_phase());
        u_fetch.wait_done();
        u_fetch.clear_results();

        // An RRESP error left for line 10 would answer the recovery fetch with ERROR.
        u_flash.clear_inject(line_address(10));
        recover("random core reset", 10);
        enable_region();
      end else begin
        drain("random");
        cfg_write(STATUS, ALARM);
      end
    end
    drain("random");
  endtask

  // DIRECTED TESTS
  // Each starts from a disabled region with a window of its own, so that it can follow
  // another test in one run, and holds one flash burst in place to pin its race.

  task automatic restart(int lines);
    flash_fast();
    u_flash.hold_burst = 0;
    cfg_write(CTRL, 32'h0);
    settle_off();
    u_flash.erase_all();
    build_image(0, lines);
    configure();
    load_key();
    enable_region();
  endtask

  task automatic wait_release(int line, string what, int region = 0);
    longint unsigned release_edge;
    longint unsigned last_beat;
    bit error;
    int waited = 0;
    while (!u_score.release_of(line_address(line, region) >> 5, release_edge, error, last_beat) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000) fail(what, $sformatf("line %h not released", line_address(line, region)));
  endtask

  task automatic wait_hold(string what);
    int waited = 0;
    while (!u_flash.holding() && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000) fail(what, $sformatf("burst at %h never reached its held beat", u_flash.hold_address));
  endtask

  task automatic wait_burst(bit [31:0] address, string what);
    int waited = 0;
    while (!u_flash.outstanding(address) && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (waited >= 400) fail(what, $sformatf("no burst at %h while the held burst was outstanding", address));
  endtask

  function automatic void expect_release(int line, bit error_expected, string what, int region = 0);
    longint unsigned release_edge;
    longint unsigned last_beat;
    bit error;
    if (!u_score.release_of(line_address(line, region) >> 5, release_edge, error, last_beat))
      fail(what, $sformatf("line %h not released", line_address(line, region)));
    else if (error != error_expected)
      fail(what, $sformatf("line %h released %s error", line_address(line, region), error ? "with" : "without"));
  endfunction

  // TAG-CACHE VICTIM (M1)
  // Line 3 misses with the tag cache cold, and its prefetch, line 4, sends the tag burst of
  // group 1 (tag set 1), which is held between beats 1 and 2. Line 260 then misses in group
  // 65, also tag set 1, so its tag burst must take the other way, and both groups stay
  // cached. If the second burst takes the outstanding burst's way, group 65 overwrites
  // group 1, and the fetches of group 1 below send its tag burst again. The fault of an
  // authentic line that the model shows needs a lookup of group 1 while the second burst
  // is in progress, and line 260's fetch holds the fetch port until that burst has ended.

  task automatic test_tag_victim();
    fetch_result_t result;
    longint unsigned start;
    base0 = 32'h1400_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h1408_0000;
    restart(512);

    // race: group 65 allocated while the tag burst of group 1 is outstanding
    u_flash.hold(tag0 + 32'd32, 2);
    fetch_expect(line_address(3), 1'b0, "tag victim", result);
    wait_release(3, "tag victim");
    wait_hold("tag victim");
    u_fetch.fetch(line_address(260));
    wait_burst(tag0 + 32'd65 * 32, "tag victim");
    if (!u_flash.holding()) fail("tag victim", "tag burst of group 1 ended before group 65 was allocated");
    u_flash.hold_burst = 0;
    drain("tag victim");
    expect_release(4, 1'b0, "tag victim");
    expect_release(260, 1'b0, "tag victim");

    // both ways of tag set 1 hold their groups
    start = now;
    queue_lines(5, 3);
    queue_lines(261, 3);
    drain("tag victim after");
    if (u_score.tag_burst_since(27'd1, start)) fail("tag victim", "group 1 fetched its tags again, its tag-cache way was given to group 65");
    if (u_score.tag_burst_since(27'd65, start)) fail("tag victim", "group 65 fetched its tags again");
    expect_faults(0, 0, "tag victim");
  endtask

  // LINE VICTIM (M2)
  // Line 0 misses and line 1 is prefetched into set 1, with its data burst held after two
  // beats. Line 65, 2 KB on in the same set, then misses and must take another way. If it
  // takes the prefetch's way, one way is filled twice and line 65's entry replaces line
  // 1's, so the fetches of line 1 below miss and send a second data burst (and a fetch
  // during line 65's fill would hit line 1 and return line 65's data).

  task automatic test_line_victim();
    fetch_result_t result;
    longint unsigned start;
    int pair [2] = '{1, 65};
    base0 = 32'h1500_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h1508_0000;
    restart(128);

    // race: line 65 allocated while line 1 is in flight
    u_flash.hold(line_address(1), 2);
    fetch_expect(line_address(0), 1'b0, "line victim", result);
    wait_release(0, "line victim");
    wait_hold("line victim");
    start = now;
    u_fetch.fetch(line_address(65));
    wait_burst(line_address(65), "line victim");
    if (!u_flash.holding()) fail("line victim", "line 1 left flight before line 65 was allocated");
    u_flash.hold_burst = 0;
    drain("line victim");
    expect_release(1, 1'b0, "line victim");
    expect_release(65, 1'b0, "line victim");

    // both lines cached: every beat hits
    foreach (pair[i]) begin
      int line = pair[i];
      for (int beat = 0; beat < 4; beat++) begin
        start = now;
        fetch_expect(line_address(line) + 32'(8 * beat), 1'b0, "line victim after", result);
        if (result.poison || u_score.data_burst_since(line_address(line) >> 5, start))
          fail("line victim", $sformatf("fetch %h missed, its line lost its way in set 1", line_address(line) + 32'(8 * beat)));
      end
    end
    drain("line victim after");
    expect_faults(0, 0, "line victim");
  endtask

  // PREFETCHED LINE DEMANDED BEFORE ITS COMPARE (M8)
  // Lines 1 and 9 carry wrong tags and are prefetched, each with its data burst held after
  // two beats. A fetch takes a poisoned beat of line 1, and a fetch of line 9 waits for a
  // held beat, both before the compare. Each line is then demanded: fault bit, FAULT_COUNT
  // and alarm, and ERROR on the next fetch. If the lines stay prefetch-only, they are
  // dropped with count and alarm unchanged, and the next fetch sends a new data burst.

  task automatic test_prefetch_demand();
    fetch_result_t result;
    bit [31:0] value;
    int faults;
    base0 = 32'h1600_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h1608_0000;
    restart(64);
    corrupt_tag(1);
    corrupt_tag(9);
    cfg_write(STATUS, ALARM);
    cycles(16);
    cfg_read(FAULT_COUNT, value);
    faults = int'(value[15:0]);

    // a poisoned beat received
    u_flash.hold(line_address(1), 2);
    fetch_expect(line_address(0), 1'b0, "prefetch demand", result);
    wait_hold("prefetch demand");
    fetch_expect(line_address(1), 1'b0, "prefetch demand", result);
    if (!result.poison) fail("prefetch demand", "beat of the prefetched line in flight not poisoned");
    u_flash.hold_burst = 0;
    drain("prefetch demand");
    expect_release(1, 1'b1, "prefetch demand");
    faults++;
    expect_faults(faults, 1, "prefetch demand");
    fetch_check(line_address(1) + 8, 1'b1, "prefetch demand faulted");
    cfg_write(STATUS, ALARM);
    cycles(16);

    // a fetch waiting for a held beat
    u_flash.hold(line_address(9), 2);
    fetch_expect(line_address(8), 1'b0, "prefetch demand wait", result);
    wait_hold("prefetch demand wait");
    u_fetch.fetch(line_address(9) + 24);
    cycles(16);
    u_flash.hold_burst = 0;
    u_fetch.wait_done();
    if (u_fetch.results.size() != 1 || u_fetch.results[0].error || !u_fetch.results[0].poison)
      fail("prefetch demand wait", "fetch waiting for the prefetched line not answered with its poisoned beat");
    drain("prefetch demand wait");
    expect_release(9, 1'b1, "prefetch demand wait");
    faults++;
    expect_faults(faults, 1, "prefetch demand wait");
    fetch_check(line_address(9), 1'b1, "prefetch demand wait faulted");
  endtask

  // BEAT WRITTEN DURING A LOOKUP (M13)
  // Beat b of a prefetched line in flight is fetched with its address phase swept over the
  // cycles around the R handshake of that beat. At offset 0 the lookup reads the data ways
  // at the handshake edge, and the beat is written to its way at the next edge, before the
  // compare. Every fetch must return the beat from the line's fill buffer. A design that
  // answers a line in flight from its data way returns the way's old word near offset 0.

  task automatic test_fill_bypass();
    fetch_result_t result;
    longint unsigned beat_edge;
    int delta [4];
    bit [4:0] reached [4];
    int group = 0;
    base0 = 32'h1700_0000;
    mask0 = 24'h00_3fff;
    tag0 = 32'h1708_0000;
    restart(256);

    // calibrate: beats of the prefetched line after the end of the demand fetch
    fetch_expect(line_address(0), 1'b0, "fill bypass calibration", result);
    drain("fill bypass calibration");
    for (int beat = 0; beat < 4; beat++) begin
      reached[beat] = '0;
      if (!u_score.beat_edge_of(line_address(1) >> 5, beat, beat_edge)) begin
        fail("fill bypass", "prefetched line has no data beats");
        return;
      end
      delta[beat] = int'(beat_edge - result.end_edge);
    end

    // sweep, a fresh group each time so that every pass has the same flash timing
    for (int beat = 0; beat < 4; beat++) begin
      int first = 99;
      int last = -99;
      for (int shift = -6; shift <= 3; shift++) begin
        bit [31:0] address;
        group++;
        address = line_address(4 * group + 1) + 32'(8 * beat);
        fetch_expect(line_address(4 * group), 1'b0, "fill bypass", result);
        if (delta[beat] + shift > 0) u_fetch.idle(delta[beat] + shift);
        u_fetch.fetch(address);
        u_fetch.wait_done();
        if (u_fetch.results.size() != 1 || u_fetch.results[0].error)
          fail("fill bypass", $sformatf("fetch %h not answered OKAY", address));
        else if (!u_score.beat_edge_of(address[31:5], beat, beat_edge))
          fail("fill bypass", $sformatf("line %h had no beat %0d", line_address(4 * group + 1), beat));
        else begin
          int offset = int'(longint'(u_fetch.results[0].start_edge) - longint'(beat_edge));
          if (offset < first) first = offset;
          if (offset > last) last = offset;
          if (offset >= -2 && offset <= 2) reached[beat][offset + 2] = 1'b1;
        end
        drain("fill bypass");
      end
      $display("fill bypass: beat %0d fetched at offsets %0d to %0d from its R handshake", beat, first, last);
      if (reached[beat] != 5'b11111)
        fail("fill bypass", $sformatf("sweep of beat %0d missed offsets of -2 to 2 (reached %b)", beat, reached[beat]));
    end
    expect_faults(0, 0, "fill bypass");
  endtask

  // PREFETCH WITH THE PORT IDLE
  // Line L misses and L + 1 is prefetched. A fetch of L + 1 finds it in its slot, in flight
  // or released, and names L + 2, and the port then stays idle. Each step starts that fetch
  // a few cycles later after L's, so the steps cover L + 1's flight and release. L + 2 must
  // go out soon after the later of the naming fetch's end and the first free slot, and a
  // demand miss to an unrelated line that follows must issue its own bursts first.

  // The candidate takes the probe of a miss (four cycles, interface document, section
  // *Hits and misses*), its victim's state write and the AR cycle, eight cycles with the
  // naming. The state write may also wait for the GHASH result of the line in flight,
  // which is due within the release bound of 2 * 128/d + 3 cycles.
  function automatic int prefetch_idle_bound();
    return 11 + 256 / u_score.ghash_digit;
  endfunction

  task automatic test_prefetch_idle();
    fetch_result_t result;
    fetch_result_t named;
    int worst = -99;
    int late = 0;
    base0 = 32'h1901_0000;
    mask0 = 24'h00_ffff;
    tag0 = 32'h190c_0000;
    restart(0);
    u_flash.set_timing(3, 1, 1, 0, 0);

    for (int step = 0; step < 14; step++) begin
      int first = 68 * step;
      int unrelated = first + 16;
      int delay = 3 * step;
      bit [26:0] candidate = line_address(first + 2) >> 5;
      bit [26:0] line;
      longint unsigned release_edge;
      longint unsigned last_beat;
      longint unsigned free_edge = 0;
      longint unsigned reference;
      longint unsigned ar_edge;
      bit error;
      int waited = 0;
      build_image(first, 4);
      build_image(unrelated, 4);

      // L, then the fetch of L + 1 that names L + 2
      fetch_expect(line_address(first), 1'b0, "prefetch idle", result);
      if (delay > 0) cycles(delay);
      fetch_expect(line_address(first + 1) + 7, 1'b0, "prefetch idle", named);

      // first free slot: the earlier release of L and L + 1
      while (waited < 400) begin
        bit released = 0;
        for (int index = first; index < first + 2; index++) begin
          if (u_score.release_of(line_address(index) >> 5, release_edge, error, last_beat)) begin
            if (!released || release_edge < free_edge) free_edge = release_edge;
            released = 1;
          end
        end
        if (released) break;
        cycles(1);
        waited++;
      end
      if (waited >= 400) fail("prefetch idle", $sformatf("neither %h nor the next line was released", line_address(first)));
      reference = free_edge > named.end_edge ? free_edge : named.end_edge;

      // the candidate's burst, with no transfer on the port
      while (!u_score.data_burst_since(candidate, named.start_edge) && now < reference + 200) cycles(1);
      if (!u_score.data_burst_since(candidate, named.start_edge)) begin
        fail("prefetch idle", $sformatf("candidate %h named at edge %0d not fetched in 200 cycles with a slot free from edge %0d",
                                        {candidate, 5'b0}, named.end_edge, free_edge));
        late++;
      end else begin
        int wait_cycles = int'(longint'(u_score.data_ar_edge[candidate]) - longint'(reference));
        $display("prefetch idle: fetch of L + 1 at %0d after L, candidate burst %0d cycles after edge %0d",
                 delay, wait_cycles, reference);
        if (wait_cycles > worst) worst = wait_cycles;
        if (wait_cycles > prefetch_idle_bound()) begin
          fail("prefetch idle", $sformatf("candidate %h fetched %0d cycles after the naming fetch's end or a free slot (edge %0d), bound %0d",
                                          {candidate, 5'b0}, wait_cycles, reference, prefetch_idle_bound()));
          late++;
        end
      end
      cycles(8);

      // a demand miss elsewhere issues its own bursts before any other data burst
      fetch_expect(line_address(unrelated) + 24, 1'b0, "prefetch idle demand", result);
      if (!u_score.first_data_burst_since(result.start_edge, line, ar_edge))
        fail("prefetch idle demand", $sformatf("demand miss %h issued no data burst", line_address(unrelated) + 24));
      else if (line != line_address(unrelated) >> 5)
        fail("prefetch idle demand", $sformatf("data burst of %h at edge %0d, %0d cycles after the address phase of miss %h and ahead of its own",
                                               {line, 5'b0}, ar_edge, ar_edge - result.start_edge, line_address(unrelated) + 24));
      drain("prefetch idle");
    end
    $display("prefetch idle: worst %0d cycles from the naming fetch's end or a free slot to the candidate's burst, bound %0d, %0d late",
             worst, prefetch_idle_bound(), late);
    expect_faults(0, 0, "prefetch idle");
  endtask

  // MISS OVERTAKEN BY A PREFETCH OF ITS LINE
  // Lines F to F + 3 share a tag group. F + 1 misses, so that it and F + 2 stay in the two
  // slots after their releases. F then misses into the first slot, and while its C2 is in
  // the GHASH a fetch of F + 2 meets that line in its slot and names F + 3, which is fetched
  // next. That lookup misses, and the candidate's probe can allocate F + 3 before the miss
  // is answered, with the victim's state write held behind the GHASH result. The fetch is
  // then past its lookup when beat 0 arrives and must complete two edges after the R
  // handshake. The gap before the fetch of F + 2 and the flash's first-beat delay are swept.

  task automatic test_miss_beat_latency();
    bit checking = u_score.check_wait_bound;
    int group = 0;
    int judged = 0;
    base0 = 32'h1a00_0000;
    mask0 = 24'h00_ffff;
    tag0 = 32'h1a0c_0000;

    // The miss of F + 3 prefetches F + 4 and caches the tags of its group, so the image is
    // sealed ahead of the sweep, and F moves on by two groups to be uncached.
    restart(8 * 36 + 8);
    u_score.check_wait_bound = 1;

    for (int latency = 1; latency <= 3; latency++) begin
      for (int gap = 0; gap < 12; gap++) begin
        int first = 8 * group;
        bit judge = 0;
        bit [31:0] address = line_address(first + 3);
        fetch_result_t result;
        longint unsigned beat_edge;
        group++;
        u_flash.set_timing(latency, 1, 1, 0, 0);

        fetch_check(line_address(first + 1), 1'b0, "miss beat latency");
        drain("miss beat latency");

        u_fetch.fetch(line_address(first) + 24);
        if (gap > 0) u_fetch.idle(gap);
        u_fetch.fetch(line_address(first + 2) + 8);
        u_fetch.fetch(address);
        u_fetch.wait_done();
        if (u_fetch.results.size() != 3 || u_fetch.results[2].address != address) begin
          fail("miss beat latency", $sformatf("fetch %h did not complete", address));
          continue;
        end
        result = u_fetch.results[2];
        judge = u_score.last_wait_line == address[31:5] && u_score.last_wait_end == result.end_edge;
        if (judge) judged++;
        if (result.error || !result.poison)
          fail("miss beat latency", $sformatf("fetch %h answered %s, expected a poisoned beat", address, result.error ? "ERROR" : "OKAY without poison"));
        else if (u_score.beat_edge_of(address[31:5], 0, beat_edge))
          $display("miss beat latency: first beat after %0d, gap %0d: address phase %0d, R handshake %0d, complete %0d%s",
                   latency, gap, result.start_edge, beat_edge, result.end_edge, judge ? ", past its lookup" : "");
        drain("miss beat latency");
      end
    end
    $display("miss beat latency: %0d of %0d misses past their lookup at the R handshake, worst %0d edges, bound %0d",
             judged, group, u_score.worst_wait_latency, u_score.wait_bound);
    if (judged == 0) fail("miss beat latency", "no miss was past its lookup when its beat arrived");
    u_score.check_wait_bound = checking;
    expect_faults(0, 0, "miss beat latency");
  endtask

  // TWO REGIONS
  // These tests run only on the ab revision. Each starts with both regions off and gives
  // the two windows one size, so that lines at equal offsets meet in one cache set with one
  // line tag and differ only in the region. Apart from those of ab_overlap, the windows
  // and tag regions of all the tests are disjoint.

  task automatic ab_begin(int test, int lines);
    flash_fast();
    u_flash.hold_burst = 0;
    u_cfg.region_one = 1;
    ctrl_bits = 2'b00;
    cfg_write(CTRL, 32'h0);
    settle_off();
    if (u_score.two_regions) ab_settle(1);
    u_score.two_regions = 1;
    base0 = 32'h1800_0000 + 32'(test) * 32'h0010_0000;
    mask0 = 24'h00_3fff;
    tag0 = base0 + 32'h0008_0000;
    base1 = 32'h1900_0000 + 32'(test) * 32'h0010_0000;
    mask1 = 24'h00_3fff;
    tag1 = base1 + 32'h0008_0000;
    u_flash.erase_all();
    build_image(0, lines, 0);
    build_image(0, lines, 1);
    configure(0);
    configure(1);
  endtask

  function automatic bit [31:0] running_bit(int region);
    return region == 0 ? RUNNING0 : RUNNING1;
  endfunction

  task automatic ab_settle(int region);
    bit [31:0] status;
    poll_status("region disable", running_bit(region) | BUSY, 32'h0, OFF, status, region);
  endtask

  task automatic ab_enable(int region);
    bit [31:0] status;
    ctrl_bits[region] = 1'b1;
    cfg_write(CTRL, {30'h0, ctrl_bits});
    poll_status("region enable", running_bit(region) | (region == 0 ? REFUSED0 : REFUSED1), running_bit(region), ON, status, region);
  endtask

  task automatic ab_disable(int region);
    ctrl_bits[region] = 1'b0;
    cfg_write(CTRL, {30'h0, ctrl_bits});
    ab_settle(region);
  endtask

  task automatic ab_refused(int region, string what);
    bit [31:0] status;
    bit [31:0] refused_bit = region == 0 ? REFUSED0 : REFUSED1;
    ctrl_bits[region] = 1'b1;
    cfg_write(CTRL, {30'h0, ctrl_bits});
    poll_status(what, running_bit(region) | refused_bit | BUSY, refused_bit, OFF, status, region);
    ctrl_bits[region] = 1'b0;
    expect_register(CTRL, {30'h0, ctrl_bits}, 32'h3, {what, ": refusal clears the enable bit"});
  endtask

  task automatic read_faults(output int faults);
    bit [31:0] value;
    cfg_write(STATUS, ALARM);
    cycles(16);
    cfg_read(FAULT_COUNT, value);
    faults = int'(value[15:0]);
  endtask

  // A fetch that must hit: no data burst for its line and no poison.
  task automatic expect_hit(bit [31:0] address, string what);
    fetch_result_t result;
    longint unsigned start = now;
    fetch_expect(address, 1'b0, what, result);
    if (result.poison || u_score.data_burst_since(address[31:5], start))
      fail(what, $sformatf("fetch %h missed", address));
  endtask

  // A fetch that must miss: a data burst for its line and a poisoned beat.
  task automatic expect_miss(bit [31:0] address, string what);
    fetch_result_t result;
    longint unsigned start = now;
    fetch_expect(address, 1'b0, what, result);
    if (!result.poison || !u_score.data_burst_since(address[31:5], start))
      fail(what, $sformatf("fetch %h hit, expected a miss", address));
  endtask

  // REGION 1 KEY WORDS (S1 for region 1)
  // Region 1 is refused with no key, with one to three of its words and with region 0's
  // key alone, while region 0 keeps running and serving. Its registers read back and are
  // locked while it runs.

  task automatic test_ab_keys();
    ab_begin(1, 64);
    core_reset(4, 0.4);
    cycles(90);
    load_key(4'hf, 0);
    ab_enable(0);
    queue_lines(0, 2, 0);
    drain("region 1 keys");
    expect_register(NONCE0_HI + 8'h40, nonce1[63:32], '1, "NONCE1_HI");
    expect_register(NONCE0_LO + 8'h40, nonce1[31:0], '1, "NONCE1_LO");
    expect_register(WINDOW0_BASE + 8'h40, base1, '1, "WINDOW1_BASE");
    expect_register(WINDOW0_MASK + 8'h40, {8'h00, mask1}, '1, "WINDOW1_MASK");
    expect_register(TAG0_BASE + 8'h40, tag1, '1, "TAG1_BASE");

    // no key, then one, two and three words
    ab_refused(1, "region 1 with no key");
    expect_register(STATUS, RUNNING0 | KEYS0_LOADED | REFUSED1,
                    RUNNING0 | RUNNING1 | KEYS0_LOADED | KEYS1_LOADED | REFUSED0 | REFUSED1, "region 1 with no key");
    fetch_check(line_address(1, 1), 1'b1, "region 1 refused");
    fetch_check(line_address(2, 0) + 8, 1'b0, "region 0 beside a refusal");
    for (int word = 0; word < 3; word++) begin
      load_key(4'b0001 << word, 1);
      ab_refused(1, "region 1 with part of its key");
      expect_register(STATUS, KEYS0_LOADED, KEYS0_LOADED | KEYS1_LOADED, "region 1 with part of its key");
      fetch_check(line_address(3 + word, 1), 1'b1, "region 1 refused");
      fetch_check(line_address(3 + word, 0), 1'b0, "region 0 beside a refusal");
    end
    drain("region 1 keys");

    // a core reset clears the three words, and region 0's key counts only for region 0
    core_reset(4, 0.6);
    cycles(90);
    ctrl_bits = 2'b00;
    cfg_write(CTRL, 32'h0);
    load_key(4'hf, 0);
    load_key(4'b1000, 1);
    ab_refused(1, "region 1 with its fourth word alone");
    expect_register(STATUS, KEYS0_LOADED, KEYS0_LOADED | KEYS1_LOADED, "region 1 with its fourth word alone");
    load_key(4'b0111, 1);
    ab_enable(1);
    expect_register(STATUS, RUNNING1 | KEYS0_LOADED | KEYS1_LOADED,
                    RUNNING0 | RUNNING1 | KEYS0_LOADED | KEYS1_LOADED | REFUSED1 | BUSY, "region 1 enabled alone");
    queue_lines(8, 2, 1);
    drain("region 1 keys");
    fetch_check(line_address(8, 0), 1'b1, "region 0 off beside region 1");
    ab_enable(0);
    queue_lines(12, 2, 0);
    queue_lines(12, 2, 1);
    drain("region 1 keys");

    // locked while running
    cfg_write(WINDOW0_BASE + 8'h40, 32'h0);
    cfg_write(NONCE0_HI + 8'h40, ~nonce1[63:32]);
    expect_register(WINDOW0_BASE + 8'h40, base1, '1, "locked WINDOW1_BASE");
    expect_register(NONCE0_HI + 8'h40, nonce1[63:32], '1, "locked NONCE1_HI");
    ab_disable(1);
    ab_disable(0);
  endtask

  // NO ALIAS BETWEEN THE REGIONS
  // A line is filled in one region, then the line at the same offset of the other region
  // is fetched. It must miss, take a tag burst of its own region and return its own
  // plaintext, and then both lines hit. Line 3 fills region 0 first, line 70 region 1.

  task automatic test_ab_alias();
    fetch_result_t result;
    longint unsigned start;
    int lines [2] = '{3, 70};
    ab_begin(2, 128);
    load_key(4'hf, 0);
    load_key(4'hf, 1);
    ab_enable(0);
    ab_enable(1);
    foreach (lines[i]) begin
      int first = i;
      int second = 1 - i;
      expect_miss(line_address(lines[i], first), "alias first fill");
      drain("alias first fill");
      start = now;
      fetch_expect(line_address(lines[i], second), 1'b0, "alias", result);
      if (!result.poison || !u_score.data_burst_since(line_address(lines[i], second) >> 5, start))
        fail("alias", $sformatf("line %h hit the entry of the line at the same offset of region %0d",
                                line_address(lines[i], second), first));
      if (!u_score.tag_burst_since(27'(lines[i] / 4), start, second))
        fail("alias", $sformatf("region %0d used the cached tags of region %0d's group at the same offset", second, first));
      drain("alias");
      for (int region = 0; region < 2; region++) begin
        for (int beat = 0; beat < 4; beat++) expect_hit(line_address(lines[i], region) + 32'(8 * beat), "alias both cached");
      end
      drain("alias both cached");
    end
    ab_disable(1);
    ab_disable(0);
  endtask

  // A DISABLE OR KEY CHANGE SWEEPS ONLY ITS OWN REGION
  // Lines 0 and 1 (with the tags of group 0) are cached and line 9 is faulted in both
  // regions. A disable of region 1 leaves region 0's lines, tags and fault, and region 1
  // refetches all of its own after the enable. Region 0 then takes a new key over a
  // resealed image while region 1 keeps its lines.

  task automatic test_ab_sweep();
    longint unsigned start;
    int faults;
    ab_begin(3, 64);
    corrupt_tag(9, 0);
    corrupt_tag(9, 1);
    load_key(4'hf, 0);
    load_key(4'hf, 1);
    ab_enable(0);
    ab_enable(1);
    read_faults(faults);
    for (int region = 0; region < 2; region++) begin
      expect_miss(line_address(0, region), "sweep setup");
      drain("sweep setup");
      expect_miss(line_address(9, region), "sweep setup");
      drain("sweep setup");
      fetch_check(line_address(9, region) + 8, 1'b1, "sweep setup fault");
      faults++;
    end
    expect_faults(faults, 1, "sweep setup");

    // disable of region 1
    ab_disable(1);
    start = now;
    for (int beat = 0; beat < 4; beat++) begin
      expect_hit(line_address(0, 0) + 32'(8 * beat), "region 0 after region 1's disable");
      expect_hit(line_address(1, 0) + 32'(8 * beat), "region 0 after region 1's disable");
    end
    fetch_check(line_address(9, 0), 1'b1, "region 0 fault after region 1's disable");
    expect_miss(line_address(3, 0), "region 0 tags after region 1's disable");
    drain("region 0 after region 1's disable");
    if (u_score.tag_burst_since(27'd0, start, 0)) fail("sweep", "region 1's disable swept region 0's tags of group 0");
    ab_enable(1);
    start = now;
    expect_miss(line_address(0, 1), "region 1 after its own disable");
    drain("region 1 after its own disable");
    if (!u_score.tag_burst_since(27'd0, start, 1)) fail("sweep", "region 1's tags of group 0 survived its disable");
    expect_miss(line_address(9, 1), "region 1 fault after its own disable");
    drain("region 1 fault after its own disable");
    faults++;
    expect_faults(faults, 1, "region 1 after its own disable");

    // new key for region 0
    ab_disable(0);
    key0 = ~key0;
    build_image(0, 64, 0);
    corrupt_tag(9, 0);
    load_key(4'hf, 0);
    ab_enable(0);
    start = now;
    for (int beat = 0; beat < 4; beat++) expect_hit(line_address(0, 1) + 32'(8 * beat), "region 1 after region 0's key change");
    expect_miss(line_address(3, 1), "region 1 tags after region 0's key change");
    drain("region 1 tags after region 0's key change");
    if (u_score.tag_burst_since(27'd0, start, 1)) fail("sweep", "region 0's key change swept region 1's tags of group 0");
    expect_miss(line_address(0, 0), "region 0 after its key change");
    drain("region 0 after its key change");
    expect_hit(line_address(1, 0) + 24, "region 0 after its key change");
    expect_miss(line_address(9, 0), "region 0 fault after its key change");
    drain("region 0 fault after its key change");
    fetch_check(line_address(9, 0) + 16, 1'b1, "region 0 fault after its key change");
    faults++;
    expect_faults(faults, 1, "region 0 after its key change");
    ab_disable(1);
    ab_disable(0);
    cfg_write(STATUS, ALARM);
  endtask

  // A MISS OF EACH REGION WHILE THE OTHER FILLS
  // A line of one region is prefetched and its data burst held after two beats. The line
  // at the same offset of the other region then misses, and its bursts are issued while
  // the held line is in flight. Both lines are released without error and hit afterwards.
  // In the second part the region of the later miss is disabled while both lines are in
  // flight: only its own line is dropped, and the held line of the other region is
  // released without error and stays cached.

  task automatic test_ab_fill();
    fetch_result_t result;
    ab_begin(4, 128);
    load_key(4'hf, 0);
    load_key(4'hf, 1);
    ab_enable(0);
    ab_enable(1);
    for (int first = 0; first < 2; first++) begin
      int second = 1 - first;
      int line = 8 + 16 * first;
      u_flash.hold(line_address(line + 1, first), 2);
      fetch_expect(line_address(line, first), 1'b0, "fill of the other region", result);
      wait_release(line, "fill of the other region", first);
      wait_hold("fill of the other region");
      u_fetch.fetch(line_address(line + 1, second));
      wait_burst(line_address(line + 1, second), "fill of the other region");
      if (!u_flash.holding()) fail("fill of the other region", "held line left flight before the other region's miss was issued");
      u_flash.hold_burst = 0;
      drain("fill of the other region");
      expect_release(line + 1, 1'b0, "fill of the other region", first);
      expect_release(line + 1, 1'b0, "fill of the other region", second);
      for (int beat = 0; beat < 4; beat++) begin
        expect_hit(line_address(line + 1, first) + 32'(8 * beat), "fill of the other region, after");
        expect_hit(line_address(line + 1, second) + 32'(8 * beat), "fill of the other region, after");
      end
      drain("fill of the other region");
    end

    for (int stopped = 0; stopped < 2; stopped++) begin
      int other = 1 - stopped;
      int line = 40 + 16 * stopped;
      u_flash.hold(line_address(line + 1, other), 2);
      fetch_expect(line_address(line, other), 1'b0, "disable beside a fill", result);
      wait_release(line, "disable beside a fill", other);
      wait_hold("disable beside a fill");
      u_fetch.fetch(line_address(line + 1, stopped));
      wait_burst(line_address(line + 1, stopped), "disable beside a fill");
      ctrl_bits[stopped] = 1'b0;
      cfg_write(CTRL, {30'h0, ctrl_bits});
      cycles(12);
      if (!u_flash.holding()) fail("disable beside a fill", "held line left flight before the disable");
      u_flash.hold_burst = 0;
      u_fetch.wait_done();
      if (u_fetch.results.size() != 1 || !u_fetch.results[0].error)
        fail("disable beside a fill", "fetch waiting for a line of the disabled region not answered ERROR");
      u_fetch.clear_results();
      ab_settle(stopped);
      drain("disable beside a fill");
      expect_release(line + 1, 1'b0, "disable beside a fill", other);
      expect_release(line + 1, 1'b1, "disable beside a fill", stopped);
      ab_enable(stopped);
      expect_hit(line_address(line + 1, other) + 8, "disable beside a fill, after");
      expect_miss(line_address(line + 1, stopped) + 8, "disable beside a fill, after");
      drain("disable beside a fill, after");
    end
    ab_disable(1);
    ab_disable(0);
  endtask

  // RANDOM TRAFFIC IN BOTH REGIONS
  // Runs of sequential fetches in either region under random flash timing, with wrong
  // tags, altered data and RRESP errors in both images, writes and fetches outside both
  // windows, disables of either region in mid-traffic, a control reset that stops both
  // and one core reset.

  task automatic test_ab_random();
    int lines = 256;
    ab_begin(7, lines);
    for (int region = 0; region < 2; region++) begin
      for (int i = 0; i < 4; i++) corrupt_tag($urandom_range(63), region);
      line_altered[line_address($urandom_range(63), region) >> 5] = 1;
    end
    foreach (line_altered[line]) begin
      bit [31:0] address = {line, 5'b0} + 32'(8 * $urandom_range(3));
      u_flash.write_dword(address, u_flash.read_dword(address) ^ 64'h0000_0100_0000_0000);
    end
    load_key(4'hf, 0);
    load_key(4'hf, 1);
    ab_enable(0);
    ab_enable(1);
    for (int round = 0; round < 8; round++) begin
      u_flash.set_timing(1 + $urandom_range(16), 1 + $urandom_range(6), 1 + $urandom_range(8), $urandom_range(30), $urandom_range(30));
      for (int i = 0; i < 3; i++) u_flash.inject(line_address($urandom_range(lines - 1), $urandom_range(1)), 1);
      u_flash.inject((round % 2 == 0 ? tag0 : tag1) + 32'($urandom_range(lines / 4 - 1)) * 32, 1);
      // mostly the first 64 lines of each image, which fit the line cache together
      for (int run = 0; run < 24; run++) begin
        int region = $urandom_range(1);
        int line = $urandom_range(3) == 0 ? $urandom_range(lines - 1) : $urandom_range(63);
        bit [31:0] address = line_address(line, region) + 32'(8 * $urandom_range(3));
        for (int k = 0; k < 1 + $urandom_range(7); k++) begin
          if (address < line_address(lines, region)) u_fetch.fetch(address, k == 0 ? 2'b10 : 2'b11);
          address += 8;
        end
        case ($urandom_range(9))
          0: u_fetch.write(line_address($urandom_range(lines - 1), region));
          1: u_fetch.fetch(base1 + 32'h0001_0000 + 32'(8 * $urandom_range(64)));
          2: u_fetch.idle(1 + $urandom_range(3));
          default: ;
        endcase
      end
      if (round % 3 == 1) begin
        int region = $urandom_range(1);
        cycles(100 + $urandom_range(400));
        ctrl_bits[region] = 1'b0;
        cfg_write(CTRL, {30'h0, ctrl_bits});
        u_fetch.wait_done();
        u_fetch.clear_results();
        ab_settle(region);
        ab_enable(region);
      end else if (round == 2) begin
        cycles(100 + $urandom_range(400));
        cfg_reset(3, random_phase());
        u_fetch.wait_done();
        u_fetch.clear_results();
        ab_settle(0);
        ab_settle(1);
        ctrl_bits = 2'b00;
        configure(0);
        configure(1);
        ab_enable(0);
        ab_enable(1);
      end else if (round == 5) begin
        cycles(200 + $urandom_range(200));
        core_reset(4, random_phase());
        u_fetch.wait_done();
        u_fetch.clear_results();
        cycles(90);
        ctrl_bits = 2'b00;
        cfg_write(CTRL, 32'h0);
        flash_fast();
        load_key(4'hf, 0);
        load_key(4'hf, 1);
        ab_enable(0);
        ab_enable(1);
      end else begin
        drain("two-region random");
        cfg_write(STATUS, ALARM);
      end
    end
    drain("two-region random");
    ab_disable(1);
    ab_disable(0);
    cfg_write(STATUS, ALARM);
  endtask

  // BOTH REGIONS FAULTING IN ONE SET
  // Lines 21 and 85 of both regions carry wrong tags, so each region faults two ways of
  // set 21 and the set is full. A miss of either region then gets ERROR without a burst. A
  // disable of region 1 removes only its faults. Region 0 keeps its own, and with region 1
  // off it may take the two free ways. Region 1 is then served in the set again.

  task automatic test_ab_faults();
    int set = 21;
    int faults;
    int bursts;
    ab_begin(5, 512);
    for (int region = 0; region < 2; region++) begin
      corrupt_tag(set, region);
      corrupt_tag(set + 64, region);
    end
    load_key(4'hf, 0);
    load_key(4'hf, 1);
    ab_enable(0);
    ab_enable(1);
    read_faults(faults);
    for (int region = 0; region < 2; region++) begin
      for (int k = 0; k < 2; k++) begin
        expect_miss(line_address(set + 64 * k, region), "faults in one set");
        drain("faults in one set");
        fetch_check(line_address(set + 64 * k, region) + 8, 1'b1, "faults in one set");
        faults++;
      end
    end
    expect_faults(faults, 1, "faults in one set");

    bursts = u_score.data_burst_count + u_score.tag_burst_count;
    fetch_check(line_address(set + 128, 0), 1'b1, "full set, region 0");
    fetch_check(line_address(set + 192, 1) + 16, 1'b1, "full set, region 1");
    drain("full set");
    if (u_score.data_burst_count + u_score.tag_burst_count != bursts) fail("full set", "miss to a fully faulted set went to flash");

    ab_disable(1);
    fetch_check(line_address(set, 0), 1'b1, "region 0 fault after region 1's disable");
    fetch_check(line_address(set + 64, 0) + 24, 1'b1, "region 0 fault after region 1's disable");
    expect_miss(line_address(set + 128, 0), "region 0 with region 1 off");
    drain("region 0 with region 1 off");
    ab_enable(1);
    expect_miss(line_address(set + 128, 1), "region 1 after its disable");
    drain("region 1 after its disable");
    expect_miss(line_address(set, 1), "region 1 faulted line after its disable");
    drain("region 1 faulted line after its disable");
    faults++;
    expect_faults(faults, 1, "faults in one set after region 1's disable");
    ab_disable(1);
    ab_disable(0);
    cfg_write(STATUS, ALARM);
  endtask

  // TWO FAULTED WAYS A REGION (S3)
  // Region 1's image is bad in set 37. It faults two ways, and its next miss to the set gets
  // ERROR without a burst, while region 0 keeps filling five lines through the other two
  // ways. Then, with one faulted way, a bad line of region 1 is held in flight: a second
  // miss of region 1 to the set must not take a way while that fill is in flight, and gets
  // ERROR once the line has faulted.

  task automatic test_ab_limit();
    int set = 37;
    int faults;
    longint unsigned start;
    fetch_result_t result;
    ab_begin(6, 512);
    for (int k = 0; k < 4; k++) corrupt_tag(set + 64 * k, 1);
    load_key(4'hf, 0);
    load_key(4'hf, 1);
    ab_enable(0);
    ab_enable(1);
    read_faults(faults);

    // two faulted ways and no more
    for (int k = 0; k < 2; k++) begin
      expect_miss(line_address(set + 64 * k, 1), "bad image");
      drain("bad image");
      faults++;
    end
    start = now;
    fetch_check(line_address(set + 128, 1), 1'b1, "bad image beyond two ways");
    fetch_check(line_address(set + 192, 1) + 8, 1'b1, "bad image beyond two ways");
    drain("bad image beyond two ways");
    if (u_score.data_burst_since(line_address(set + 128, 1) >> 5, start) || u_score.data_burst_since(line_address(set + 192, 1) >> 5, start))
      fail("bad image beyond two ways", "region 1 took a third way of the set");
    expect_faults(faults, 1, "bad image");

    // region 0 is served through the two other ways
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 5; k++) begin
        fetch_check(line_address(set + 64 * k, 0) + 32'(8 * pass), 1'b0, "region 0 beside the bad image");
        drain("region 0 beside the bad image");
      end
    end
    expect_faults(faults, 1, "region 0 beside the bad image");

    // a fill in flight counts toward the two
    ab_disable(1);
    ab_enable(1);
    queue_lines(set + 65, 1, 1);
    drain("fill in flight");
    expect_miss(line_address(set, 1), "fill in flight");
    drain("fill in flight");
    faults++;
    u_flash.hold(line_address(set + 64, 1), 2);
    fetch_expect(line_address(set + 64, 1), 1'b0, "fill in flight", result);
    if (!result.poison) fail("fill in flight", "first beat of the held line not poisoned");
    wait_hold("fill in flight");
    start = now;
    u_fetch.fetch(line_address(set + 128, 1));
    cycles(80);
    if (u_score.data_burst_since(line_address(set + 128, 1) >> 5, start))
      fail("fill in flight", "region 1 took a way with one faulted way and one fill in flight in the set");
    u_flash.hold_burst = 0;
    u_fetch.wait_done();
    if (u_fetch.results.size() != 1 || !u_fetch.results[0].error)
      fail("fill in flight", "miss beyond the region's two ways not answered ERROR after the held line faulted");
    u_fetch.clear_results();
    drain("fill in flight");
    faults++;
    if (u_score.data_burst_since(line_address(set + 128, 1) >> 5, start))
      fail("fill in flight", "region 1 took a third way after the held line faulted");
    expect_faults(faults, 1, "fill in flight");
    fetch_check(line_address(set + 192, 0), 1'b0, "region 0 after the fill in flight");
    drain("region 0 after the fill in flight");
    ab_disable(1);
    ab_disable(0);
    cfg_write(STATUS, ALARM);
  endtask

  // OVERLAPPING WINDOWS
  // Window 0 (4 KB) lies inside window 1 (16 KB), 8 KB from its base, and an address in
  // the overlap belongs to region 0. Region 1's image leaves the overlap to region 0's
  // ciphertext and has no tags there. The miss on region 1's line 255 prefetches line 256
  // of window 1, the first line of the overlap, which stays a region-1 line: it fails its
  // tag without a fault and is never served. A fetch of that address must then miss as
  // region 0, with region 0's tag burst, and return region 0's plaintext. With region 0
  // off, the overlap still answers ERROR.

  task automatic test_ab_overlap();
    longint unsigned start;
    longint unsigned release_edge;
    longint unsigned last_beat;
    bit error;
    int faults;
    ab_begin(8, 8);
    base1 = 32'h1980_0000;
    mask1 = 24'h00_3fff;
    tag1 = base1 + 32'h0008_0000;
    base0 = base1 + 32'h0000_2000;
    mask0 = 24'h00_0fff;
    tag0 = base1 + 32'h0009_0000;
    u_flash.erase_all();
    build_image(0, 256, 1);
    build_image(384, 128, 1);
    build_image(0, 128, 0);
    configure(0);
    configure(1);
    load_key(4'hf, 0);
    load_key(4'hf, 1);
    ab_enable(0);
    ab_enable(1);
    read_faults(faults);

    // each region outside the overlap, and the overlap as region 0
    expect_miss(line_address(20, 1), "overlap");
    expect_miss(line_address(400, 1), "overlap");
    expect_miss(line_address(5, 0), "overlap");
    expect_miss(line_address(64, 1) + 8, "overlap");
    drain("overlap");

    // region 1's prefetch into the overlap
    start = now;
    expect_miss(line_address(255, 1), "prefetch into the overlap");
    drain("prefetch into the overlap");
    if (u_score.release_of(line_address(256, 1) >> 5, release_edge, error, last_beat) && release_edge > start) begin
      if (!error) fail("prefetch into the overlap", "region 1's line in the overlap released without error");
      $display("region 1 prefetched line %h in the overlap", line_address(256, 1));
    end
    start = now;
    expect_miss(line_address(0, 0) + 16, "overlap after region 1's prefetch");
    drain("overlap after region 1's prefetch");
    if (!u_score.tag_burst_since(27'd0, start, 0))
      fail("overlap after region 1's prefetch", "no tag burst of region 0 for the line in the overlap");
    expect_hit(line_address(0, 0) + 24, "overlap after region 1's prefetch");
    expect_faults(faults, 0, "overlap");

    // region 0 off
    ab_disable(0);
    fetch_check(line_address(0, 0), 1'b1, "overlap with region 0 off");
    fetch_check(line_address(100, 1) + 8, 1'b0, "region 1 with region 0 off");
    drain("overlap with region 0 off");
    ab_disable(1);
  endtask

  // CONFIGURATION RESET WITH BOTH REGIONS RUNNING
  // Region 1 caches lines 39 and 231 of its 8 KB window (offsets 0x4e0 and 0x1ce0), which
  // share set 39 with line tags 0 and 3. Line 231 is then read as a stream of hits, and
  // rst_cfg_n alone falls in one cycle of the stream, a cycle later on each pass. It clears
  // the windows, tag bases and nonces while the engine still stops region 0, so region 1
  // runs on for a while with a window mask of 0, under which line 231's tag reads as line
  // 39's. Every fetch of the stream gets its own doubleword or ERROR. After each pass both
  // regions are programmed and enabled again, and both lines refilled.

  task automatic test_ab_reset_cfg();
    int hits = 20;
    int first = 39;
    int second = 231;
    ab_begin(9, 0);
    base0 = 32'h5462_6000;
    mask0 = 24'h00_1fff;
    tag0 = base0 + 32'h0008_0000;
    base1 = 32'h76e1_4000;
    mask1 = 24'h00_1fff;
    tag1 = base1 + 32'h0008_0000;
    u_flash.erase_all();
    build_image(0, 256, 0);
    build_image(0, 256, 1);
    configure(0);
    configure(1);
    load_key(4'hf, 0);
    load_key(4'hf, 1);

    // The sweep ends eight fetches short of the stream, so that every pass still has
    // fetches sampled after region 1 must have stopped.
    for (int cycle = 0; cycle < 3 * hits - 24; cycle++) begin
      string what = $sformatf("configuration reset in cycle %0d of a region-1 stream", cycle);
      longint unsigned fall_edge;
      bit stopped = 0;
      ab_enable(0);
      ab_enable(1);

      // both lines of set 39 cached
      expect_miss(line_address(first, 1), what);
      drain(what);
      expect_miss(line_address(second, 1), what);
      drain(what);
      expect_release(first, 1'b0, what, 1);
      expect_release(second, 1'b0, what, 1);

      // The stream is queued after a clk_cfg edge, so each pass meets the synchronizer at
      // the same phase and the sweep steps through every pairing of fetch and clk_cfg edge.
      @(posedge clk_cfg);
      @(negedge clk_core);
      for (int k = 0; k < hits; k++) u_fetch.fetch(line_address(second, 1) + 32'(8 * (k % 4)), k % 4 == 0 ? 2'b10 : 2'b11);
      cycles(cycle);
      #(0.4 * period_ns);
      rst_cfg_n = 1'b0;
      fall_edge = now;
      repeat (3) @(posedge clk_cfg);
      #(release_delay);
      rst_cfg_n = 1'b1;
      u_fetch.wait_done();

      // own doubleword or ERROR
      if (u_fetch.results.size() != hits) fail(what, $sformatf("%0d of %0d fetches completed", u_fetch.results.size(), hits));
      foreach (u_fetch.results[i]) begin
        fetch_result_t result = u_fetch.results[i];
        bit [63:0] expected = plain_dword(image_seed, {result.address[31:3], 3'b0});
        if (result.error) stopped = 1;
        else if (result.data !== expected)
          fail(what, $sformatf("fetch %h sampled %0d edges after rst_cfg_n fell answered OKAY with %h (poison %b), image holds %h",
                               result.address, longint'(result.start_edge) - longint'(fall_edge), result.data, result.poison, expected));
      end
      if (!stopped) fail(what, "no fetch of the stream answered ERROR, so the reset fell outside it");
      u_fetch.clear_results();

      // both regions off, then programmed again
      ab_settle(0);
      ab_settle(1);
      ctrl_bits = 2'b00;
      configure(0);
      configure(1);
    end
  endtask

  // TRANSFERS IN THE RESET SWEEP
  // With both regions off, a core reset is followed by one transfer placed in a later cycle
  // of the sweep on each pass: a read of window 0, of window 1, outside both windows, and a
  // write. The core domain leaves reset two edges after the first edge that samples
  // rst_core_n high (the synchronizer), so its 64 sweep cycles end 65 edges after that edge.
  // Every edge of the data phase up to that one must see a wait state, and the transfer
  // then gets ERROR, ERROR.

  localparam int SWEEP_END = 2 + 64 - 1;

  task automatic test_ab_reset_sweep();
    longint unsigned latest = 0;
    ab_begin(10, 4);

    for (int offset = 0; offset < 64; offset++) begin
      string what = $sformatf("transfer %0d cycles into the reset sweep", offset);
      string kind = "read";
      bit [31:0] address;
      longint unsigned release_edge;
      longint unsigned early_edge = 0;
      bit [1:0] early_response;
      case (offset % 4)
        0: address = line_address(offset % 16, 0);
        1: address = line_address(offset % 16, 1);
        2: address = 32'h0800_0000 + 32'(offset) * 8;
        default: begin
          address = 32'h0800_0000 + 32'(offset) * 8;
          kind = "write";
        end
      endcase

      // transfer queued during the reset, after offset IDLE cycles
      fork
        core_reset(4, random_phase());
        begin
          @(negedge rst_core_n);
          cycles(2);
          if (offset > 0) u_fetch.idle(offset);
          if (kind == "write") u_fetch.write(address);
          else u_fetch.fetch(address);
        end
      join
      release_edge = now;

      // wait states through the end of the sweep
      while (now <= release_edge + SWEEP_END) begin
        @(negedge clk_core);
        if (now > release_edge + offset && now <= release_edge + SWEEP_END && early_edge == 0
            && (fetch_hreadyout !== 1'b0 || fetch_hresp !== 1'b0)) begin
          early_edge = now;
          early_response = {fetch_hreadyout, fetch_hresp};
        end
      end
      u_fetch.wait_done();

      if (early_edge != 0)
        fail(what, $sformatf("%s %h sampled at edge %0d sees HREADYOUT %b HRESP %b at edge %0d, before the sweep ends at edge %0d",
                             kind, address, release_edge + offset, early_response[1], early_response[0],
                             early_edge, release_edge + SWEEP_END));
      if (u_score.core_release_edge != release_edge)
        fail(what, $sformatf("bench took edge %0d as the release, the scoreboard %0d", release_edge, u_score.core_release_edge));
      if (u_fetch.results.size() != 1) begin
        fail(what, "transfer lost");
      end else begin
        fetch_result_t result = u_fetch.results[0];
        if (result.start_edge != release_edge + offset)
          fail(what, $sformatf("address phase at edge %0d, expected %0d", result.start_edge, release_edge + offset));
        if (!result.error) fail(what, "transfer not answered ERROR");
        if (result.end_edge <= release_edge + SWEEP_END + 1)
          fail(what, $sformatf("transfer completed at edge %0d, before the sweep ended at edge %0d", result.end_edge, release_edge + SWEEP_END));
        if (result.end_edge - release_edge > latest) latest = result.end_edge - release_edge;
      end
      u_fetch.clear_results();
    end
    $display("reset sweep: 64 transfers held to the sweep's end at release + %0d, the last completed at release + %0d",
             SWEEP_END, latest);
  endtask

  // KEY SELECT AFTER AN IDLE ENGINE
  // With a one-cycle flash the keystream, and not the flash, decides when a miss's first
  // beat is taken. Misses are spaced by two tag groups and run one at a time, so the engine
  // is idle between lines. Only a block whose region differs from that of the block before
  // it waits two cycles for the key select, so with region 1 started last, region 0's first
  // miss after that start and its first after a region-1 miss may take two cycles more than
  // with region 0 alone, and every other region-0 miss must take no more.

  task automatic key_select_miss(int index, int region, int bound, string what, output int latency);
    fetch_result_t result;
    fetch_expect(line_address(8 * index, region), 1'b0, what, result);
    latency = int'(result.end_edge - result.start_edge);
    if (!result.poison) fail(what, $sformatf("line %h hit, expected a miss", line_address(8 * index, region)));
    else if (bound > 0 && latency > bound)
      fail(what, $sformatf("region-%0d miss %h took %0d cycles from its address phase, bound %0d",
                           region, line_address(8 * index, region), latency, bound));
    drain(what);
  endtask

  task automatic test_ab_key_select();
    int reference = 0;
    int latency;
    string latencies = "";
    ab_begin(11, 128);
    flash_zero();
    load_key(4'hf, 0);
    load_key(4'hf, 1);

    // region 0 alone
    ab_enable(0);
    for (int index = 0; index < 4; index++) begin
      key_select_miss(index, 0, 0, "key select with region 0 alone", latency);
      latencies = {latencies, $sformatf(" %0d", latency)};
      if (latency > reference) reference = latency;
    end

    // region 1 started last
    ab_enable(1);
    key_select_miss(4, 0, reference + 2, "first region-0 miss after region 1's start", latency);
    latencies = {latencies, $sformatf(" %0d", latency)};
    for (int index = 5; index < 8; index++) begin
      key_select_miss(index, 0, reference, "region-0 miss after a region-0 line", latency);
      latencies = {latencies, $sformatf(" %0d", latency)};
    end

    // back from a region-1 line
    key_select_miss(8, 1, 0, "region-1 miss between region-0 lines", latency);
    latencies = {latencies, $sformatf(" %0d", latency)};
    key_select_miss(9, 0, reference + 2, "first region-0 miss after a region-1 line", latency);
    latencies = {latencies, $sformatf(" %0d", latency)};
    for (int index = 10; index < 13; index++) begin
      key_select_miss(index, 0, reference, "region-0 miss after a region-0 line", latency);
      latencies = {latencies, $sformatf(" %0d", latency)};
    end
    $display("key select: miss latencies%s, bound %0d (%0d after a change of region)", latencies, reference, reference + 2);
    ab_disable(1);
    ab_disable(0);
  endtask

endmodule
