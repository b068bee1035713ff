// AHB-Lite fetch slave with the hit pipeline, slot bypass and error answers.
module xip_fetch_port (
  input             clk,
  input             rst_n,
  input             scan_en,

  // AHB-Lite
  input             fetch_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input      [31:0] fetch_haddr,      // doubleword reads, so bits 2:0 are ignored
  input      [1:0]  fetch_htrans,     // NONSEQ and SEQ are treated alike
  // verilator lint_on UNUSEDSIGNAL
  input             fetch_hwrite,
  input             fetch_hready,
  output reg        fetch_hreadyout,
  output reg        fetch_hresp,
  output reg [63:0] fetch_hrdata,
  output reg        fetch_hpoison,

  // window
  input      [31:3] window_base0,
  input      [23:3] window_mask0,

  // sequencer
  input             hold,
  input             active,
  output            miss_request,
  output     [26:0] miss_line,
  input             answer_valid,
  input      [1:0]  answer_kind,
  input             answer_slot,
  output            demand_valid,
  output     [26:0] demand_line,
  output     [1:0]  slot_touch,
  input      [1:0]  slot_allocate,
  input      [53:0] slot_line,
  input      [1:0]  slot_live,
  input      [1:0]  slot_done,
  input      [1:0]  slot_failed,
  input      [7:0]  slot_beats,
  output            bypass_slot,
  output     [1:0]  bypass_beat,
  input      [63:0] bypass_data,

  // line cache
  output reg        port_read,
  output reg        port_retry,
  output            port_start,
  output     [7:0]  bus_address,
  output     [7:0]  held_address,
  input             entry_write,
  input             fill_write,
  input      [5:0]  fill_set,
  input      [63:0] line_entries,
  output     [3:0]  way_select,
  input      [63:0] way_data,
  output            hit_touch,
  output     [5:0]  hit_set,
  output     [1:0]  hit_way
);

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_HOLD    = 3'd1;
  localparam [2:0] STATE_LOOKUP  = 3'd2;
  localparam [2:0] STATE_CAPTURE = 3'd3;
  localparam [2:0] STATE_COMPARE = 3'd4;
  localparam [2:0] STATE_WAIT    = 3'd5;
  localparam [2:0] STATE_MISS    = 3'd6;
  localparam [2:0] STATE_ERROR   = 3'd7;

  localparam [1:0] ANSWER_WAIT  = 2'd0;
  localparam [1:0] ANSWER_RETRY = 2'd1;

  // ADDRESS PHASE
  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg  [31:3] address;
  reg         write;
  reg         wait_slot;
  wire        start = fetch_hsel & fetch_hready & fetch_htrans[1];
  wire        address_clock;

  xip_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (start & (state == STATE_IDLE)),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always @(posedge address_clock) begin
    address <= fetch_haddr[31:3];
  end

  // STORE BOOKING
  // The port books the line cache a cycle ahead, so a read is granted from registers
  // and the bus address goes to the SRAMs through one multiplexer. A retry reads at the
  // held address.
  wire read_ok = port_read & ~entry_write;

  assign port_start = start;
  assign bus_address = fetch_haddr[10:3];
  assign held_address = address[10:3];

  // A fill write takes its way at the read edge. The set is compared one cycle later
  // from registers, and a read of another set is repeated in that cycle.
  reg       read_fill;
  reg [5:0] read_fill_set;
  wire      read_collided = read_fill & (read_fill_set != address[10:5]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fill <= 1'b0;
      read_fill_set <= 6'd0;
    end else begin
      read_fill <= fill_write;
      read_fill_set <= fill_set;
    end
  end

  // COMPARE STAGE
  wire [26:0] line = address[31:5];
  wire [1:0]  beat = address[4:3];
  wire [28:0] window_size_mask = {8'h00, window_mask0};
  wire        outside = ((address ^ window_base0) & ~window_size_mask) != 29'd0;
  reg  [12:0] line_tag;
  wire [3:0]  way_hit;
  wire [3:0]  way_fault_hit;
  wire [3:0]  way_faulted;

  // The masked tag is registered in every cycle to take the address register and the
  // window mask off the compare. The address holds from the address phase and the window
  // cannot change while the region runs, so the tag is current whenever a hit is used.
  always @(posedge clk) begin
    line_tag <= address[23:11] & window_mask0[23:11];
  end

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      wire [15:0] entry = line_entries[16*w +: 16];
      wire        match = entry[15] & ~entry[13] & (entry[12:0] == line_tag);

      assign way_hit[w] = match & ~entry[14];
      assign way_fault_hit[w] = match & entry[14];
      assign way_faulted[w] = entry[15] & entry[14];
    end
  endgenerate

  // Slot lines are compared in the capture cycle. A slot allocated at the same edge
  // is not matched, and the fetch then finds it through the sequencer. A slot released
  // with error answers only a fetch that read the store while the line was in flight,
  // so a later fetch misses and fetches the line again.
  reg  [1:0] line_match;
  reg  [1:0] read_live;
  wire       hit = |way_hit;
  wire [1:0] live_match = line_match & slot_live;
  wire [1:0] done_match = line_match & slot_done & (~slot_failed | read_live);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_match <= 2'd0;
    end else begin
      line_match[0] <= (slot_line[26:0] == line) & ~slot_allocate[0];
      line_match[1] <= (slot_line[53:27] == line) & ~slot_allocate[1];
    end
  end

  wire compare = (state == STATE_COMPARE);
  wire refused = write | outside | ~active;
  wire in_flight = |live_match;
  wire filled = |done_match;
  wire compare_slot = in_flight ? live_match[1] : done_match[1];

  // A live slot's line never hits in the store, so the slot check needs no hit term. A
  // miss whose line is allocated to a slot before its answer waits on that slot at once,
  // so that its beat is never taken ahead of the answer.
  wire missed_in_flight = (state == STATE_MISS) & active & in_flight;

  assign demand_valid = (compare & ~refused & (in_flight | filled)) | missed_in_flight;
  assign demand_line = line;
  assign slot_touch[0] = (compare & ~refused & live_match[0]) | ((state == STATE_WAIT) & ~wait_slot);
  assign slot_touch[1] = (compare & ~refused & live_match[1]) | ((state == STATE_WAIT) & wait_slot);

  assign hit_touch = compare & ~refused & hit;
  assign hit_set = address[10:5];
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  assign way_select = way_hit;

  assign miss_request = (state == STATE_MISS) & active;
  assign miss_line = line;

  // DATA SOURCE
  wire       source_slot = (state == STATE_WAIT) ? wait_slot : compare_slot;
  wire       source_beat_here = slot_beats[4*source_slot + beat];
  wire       source_done = slot_done[source_slot];
  wire       source_failed = slot_failed[source_slot];

  assign bypass_slot = source_slot;
  assign bypass_beat = beat;

  // NEXT STATE
  reg take_data;
  reg take_poison;
  reg new_wait_slot;

  always @(*) begin
    state_next = state;
    take_data = 1'b0;
    take_poison = 1'b0;
    new_wait_slot = wait_slot;
    case (state)
      STATE_IDLE:
        if (start) begin
          if (hold)
            state_next = STATE_HOLD;
          else if (~active)
            state_next = STATE_ERROR;
          else if (read_ok)
            state_next = STATE_CAPTURE;
          else
            state_next = STATE_LOOKUP;
        end
      STATE_HOLD:
        if (~hold)
          state_next = active ? STATE_LOOKUP : STATE_ERROR;
      STATE_LOOKUP:
        if (~active)
          state_next = STATE_ERROR;
        else if (read_ok)
          state_next = STATE_CAPTURE;
      STATE_CAPTURE:
        if (~read_collided)
          state_next = STATE_COMPARE;
        else if (~read_ok)
          state_next = STATE_LOOKUP;
      STATE_COMPARE:
        if (refused | (|way_fault_hit)) begin
          state_next = STATE_ERROR;
        end else if (hit) begin
          state_next = STATE_IDLE;
          take_data = 1'b1;
        end else if (in_flight) begin
          new_wait_slot = compare_slot;
          if (source_beat_here) begin
            state_next = STATE_IDLE;
            take_data = 1'b1;
            take_poison = 1'b1;
          end else begin
            state_next = STATE_WAIT;
          end
        end else if (filled) begin
          if (source_failed) begin
            state_next = STATE_ERROR;
          end else begin
            state_next = STATE_IDLE;
            take_data = 1'b1;
          end
        end else if (&way_faulted) begin
          state_next = STATE_ERROR;
        end else begin
          state_next = STATE_MISS;
        end
      STATE_WAIT:
        if (~active | (source_done & source_failed)) begin
          state_next = STATE_ERROR;
        end else if (source_done | source_beat_here) begin
          state_next = STATE_IDLE;
          take_data = 1'b1;
          take_poison = ~source_done;
        end
      STATE_MISS:
        if (~active) begin
          state_next = STATE_ERROR;
        end else if (in_flight) begin
          new_wait_slot = live_match[1];
          state_next = STATE_WAIT;
        end else if (answer_valid) begin
          new_wait_slot = answer_slot;
          if (answer_kind == ANSWER_WAIT)
            state_next = STATE_WAIT;
          else if (answer_kind == ANSWER_RETRY)
            state_next = STATE_LOOKUP;
          else
            state_next = STATE_ERROR;
        end
      default:
        state_next = STATE_IDLE;
    endcase
  end

  // NEXT BOOKING
  // A read beside a fill write books its repeat in the capture cycle.
  wire port_read_next = (state_next == STATE_IDLE)
                      | (state_next == STATE_LOOKUP)
                      | ((state_next == STATE_CAPTURE) & fill_write);

  // RESPONSE REGISTERS
  // A transfer taken in the idle state (also the last cycle of a response) clears the
  // response; an error holds HRESP for its two cycles.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      write <= 1'b0;
      wait_slot <= 1'b0;
      read_live <= 2'd0;
      port_read <= 1'b1;
      port_retry <= 1'b0;
      fetch_hreadyout <= 1'b1;
      fetch_hresp <= 1'b0;
      fetch_hpoison <= 1'b0;
    end else begin
      state <= state_next;
      wait_slot <= new_wait_slot;
      if (state_next == STATE_CAPTURE)
        read_live <= slot_live;
      port_read <= port_read_next;
      port_retry <= (state_next != STATE_IDLE);
      if ((state == STATE_IDLE) & start)
        write <= fetch_hwrite;
      fetch_hreadyout <= (state_next == STATE_IDLE);
      fetch_hresp <= (state_next == STATE_ERROR) | (state == STATE_ERROR);
      fetch_hpoison <= take_data & take_poison;
    end
  end

  // The data register loads in every compare and wait cycle and holds once the
  // transfer completes, which keeps the hit compare off the clock gate enable.
  wire data_clock;

  xip_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (compare | (state == STATE_WAIT)),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always @(posedge data_clock) begin
    fetch_hrdata <= (compare & hit) ? way_data : bypass_data;
  end

endmodule
