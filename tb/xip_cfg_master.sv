module xip_cfg_master (
  input  logic            clk,
  input  logic            rst_n,
  output logic            awvalid,
  input  logic            awready,
  output logic [7:0]      awaddr,
  output logic            wvalid,
  input  logic            wready,
  output logic [31:0]     wdata,
  output logic [3:0]      wstrb,
  input  logic            bvalid,
  output logic            bready,
  input  logic [1:0]      bresp,
  output logic            arvalid,
  input  logic            arready,
  output logic [7:0]      araddr,
  input  logic            rvalid,
  output logic            rready,
  input  logic [31:0]     rdata,
  input  logic [1:0]      rresp
);
  import xip_bench_pkg::*;

  int  skew_max = 0;           // random delay between AW and W, and of BREADY and RREADY
  int  timeout = 4000;         // clk_cfg cycles

  // Valid outputs fall as soon as the reset is asserted, as AXI asks of a master.
  logic aw_valid_reg = 1'b0;
  logic w_valid_reg = 1'b0;
  logic ar_valid_reg = 1'b0;

  assign awvalid = aw_valid_reg & rst_n;
  assign wvalid = w_valid_reg & rst_n;
  assign arvalid = ar_valid_reg & rst_n;

  initial begin
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  function automatic int pick_delay();
    return skew_max > 0 ? int'($urandom_range(skew_max)) : 0;
  endfunction

  // The region-1 registers and CTRL.ENABLE1 are reserved in base, and only the ab tests
  // set region_one to reach them.
  bit region_one = 0;

  function automatic void check_address(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
    if (region_one) return;
    if (address >= 8'h40 && address <= 8'h63) fail("cfg master", $sformatf("test accesses reserved address %h", address));
    if (address == 8'h00 && strobe[0] && data[1]) fail("cfg master", "test writes the reserved ENABLE1 bit");
  endfunction

  // Outputs change a little after the clock edge, because a task's assignments
  // take effect at once and would race the design's flip-flops at the edge.
  real drive_delay = 0.5;

  // Callers post requests that one process per channel carries out. This keeps the
  // code at each call site small, since the simulator copies a task into every caller.
  typedef struct {
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
  } request_t;

  request_t    write_queue [$];
  request_t    read_queue [$];
  int unsigned write_posted = 0;
  int unsigned write_finished = 0;
  int unsigned read_posted = 0;
  int unsigned read_finished = 0;
  bit          write_status [int unsigned];
  bit          read_status [int unsigned];
  bit [31:0]   read_value [int unsigned];

  task automatic write(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobe, output bit done);
    int unsigned ticket = write_posted;
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    check_address(address, data, strobe);
    write_posted++;
    write_queue.push_back(request);
    while (write_finished <= ticket) @(posedge clk or negedge clk);
    done = write_status[ticket];
    write_status.delete(ticket);
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] data, output bit done);
    int unsigned ticket = read_posted;
    request_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    check_address(address, '0, '0);
    read_posted++;
    read_queue.push_back(request);
    while (read_finished <= ticket) @(posedge clk or negedge clk);
    done = read_status[ticket];
    data = read_value[ticket];
    read_status.delete(ticket);
    read_value.delete(ticket);
  endtask

  // A request made during reset goes out in the first cycle after the release.
  task automatic wait_start();
    if (!rst_n) @(posedge rst_n);
    else #(drive_delay);
  endtask

  // WRITE CHANNEL

  initial begin
    forever begin
      request_t request;
      int aw_delay;
      int w_delay;
      int b_delay;
      int waited;
      bit aw_done;
      bit w_done;
      bit done;
      while (write_queue.size() == 0) @(posedge clk);
      request = write_queue.pop_front();
      aw_delay = pick_delay();
      w_delay = pick_delay();
      b_delay = pick_delay();
      waited = 0;
      aw_done = 0;
      w_done = 0;
      done = 0;
      wait_start();
      awaddr = request.address;
      wdata = request.data;
      wstrb = request.strobe;
      bready = 1'b0;
      while (!(aw_done && w_done) && waited <= timeout && rst_n) begin
        if (waited >= aw_delay && !aw_done) aw_valid_reg = 1'b1;
        if (waited >= w_delay && !w_done) w_valid_reg = 1'b1;
        @(posedge clk);
        waited++;
        if (awvalid && awready) aw_done = 1;
        if (wvalid && wready) w_done = 1;
        #(drive_delay);
        if (aw_done || !rst_n) aw_valid_reg = 1'b0;
        if (w_done || !rst_n) w_valid_reg = 1'b0;
      end
      if (!(aw_done && w_done)) begin
        if (rst_n) fail("cfg master", $sformatf("write to %h not accepted", request.address));
        aw_valid_reg = 1'b0;
        w_valid_reg = 1'b0;
      end else begin
        waited = 0;
        while (!done && rst_n && waited <= timeout) begin
          if (waited >= b_delay) bready = 1'b1;
          @(posedge clk);
          waited++;
          done = bvalid && bready;
          #(drive_delay);
        end
        if (!done && rst_n) fail("cfg master", $sformatf("no write response from %h", request.address));
        bready = 1'b0;
      end
      write_status[write_finished] = done;
      write_finished++;
    end
  end

  // READ CHANNEL

  initial begin
    forever begin
      request_t request;
      int r_delay;
      int waited;
      bit taken;
      bit done;
      bit [31:0] data;
      while (read_queue.size() == 0) @(posedge clk);
      request = read_queue.pop_front();
      r_delay = pick_delay();
      waited = 0;
      taken = 0;
      done = 0;
      data = '0;
      wait_start();
      araddr = request.address;
      ar_valid_reg = 1'b1;
      rready = (r_delay == 0);
      while (!taken && rst_n && waited <= timeout) begin
        @(posedge clk);
        waited++;
        taken = arvalid && arready;
        #(drive_delay);
      end
      ar_valid_reg = 1'b0;
      if (!taken) begin
        if (rst_n) fail("cfg master", $sformatf("read of %h not accepted", request.address));
        rready = 1'b0;
      end else begin
        waited = 0;
        while (!done && rst_n && waited <= timeout) begin
          if (waited >= r_delay) rready = 1'b1;
          @(posedge clk);
          waited++;
          done = rvalid && rready;
          if (done) data = rdata;
          #(drive_delay);
        end
        if (!done && rst_n) fail("cfg master", $sformatf("no read data from %h", request.address));
        rready = 1'b0;
      end
      read_status[read_finished] = done;
      read_value[read_finished] = data;
      read_finished++;
    end
  end

  // SLAVE HANDSHAKE RULES

  int          reset_edges = 0;
  int          live_edges = 0;         // clk_cfg edges since the reset was released
  bit          write_open = 0;       // address and data taken, response not yet
  bit          read_open = 0;
  logic        last_awready = 1'b0;
  logic        last_bvalid = 1'b0;
  logic        last_rvalid = 1'b0;
  logic [31:0] last_rdata = '0;
  logic [1:0]  last_bresp = '0;

  logic bready_last = 1'b0;
  logic rready_last = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3 && (awready || wready || bvalid || arready || rvalid))
        fail("cfg port", "READY or VALID output high while rst_cfg_n is low");
      write_open = 0;
      read_open = 0;
      last_awready = 1'b0;
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
    end else begin
      if (reset_edges > 0) live_edges = 0;
      reset_edges = 0;
      if (live_edges < 1000) live_edges++;

      // two edges through the synchronizer, one for the register file, one for READY
      if (live_edges <= 4 && (awready || wready || arready))
        fail("cfg port", $sformatf("READY high at clk_cfg edge %0d after the reset release", live_edges));

      if (awready !== wready) fail("cfg port", "AWREADY and WREADY differ");
      if (awready && !(awvalid && wvalid)) fail("cfg port", "AWREADY without AWVALID and WVALID");
      if (awready && last_awready) fail("cfg port", "AWREADY high for two cycles");
      if (awready && (bvalid || write_open)) fail("cfg port", "AWREADY while a write response is pending");
      if (last_bvalid && !bready_last && !bvalid) fail("cfg port", "BVALID dropped before BREADY");
      if (last_bvalid && !bready_last && bvalid && bresp !== last_bresp) fail("cfg port", "BRESP changed while BVALID");
      if (bvalid && !write_open) fail("cfg port", "BVALID without a write");
      if (bvalid && bresp !== 2'b00) fail("cfg port", $sformatf("BRESP %b", bresp));
      if (arready && !arvalid) fail("cfg port", "ARREADY without ARVALID");
      if (arready && (rvalid || read_open)) fail("cfg port", "ARREADY while a read response is pending");
      if (last_rvalid && !rready_last && !rvalid) fail("cfg port", "RVALID dropped before RREADY");
      if (last_rvalid && !rready_last && rvalid && rdata !== last_rdata) fail("cfg port", "RDATA changed while RVALID");
      if (rvalid && !read_open) fail("cfg port", "RVALID without a read");
      if (rvalid && rresp !== 2'b00) fail("cfg port", $sformatf("RRESP %b", rresp));

      if (bvalid && bready) write_open = 0;
      if (awvalid && awready) write_open = 1;
      if (rvalid && rready) read_open = 0;
      if (arvalid && arready) read_open = 1;
      last_awready = awready;
      last_bvalid = bvalid;
      last_rvalid = rvalid;
      last_rdata = rdata;
      last_bresp = bresp;
    end
    bready_last = bready;
    rready_last = rready;
  end

endmodule
