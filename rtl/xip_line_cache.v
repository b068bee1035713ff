// Line cache: four data ways and the line state store, capture registers, way select and pseudo-LRU.
module xip_line_cache (
  input         clk,
  input         rst_n,
  input         scan_en,

  // lookup
  input         port_read,
  input         port_retry,
  input         port_start,
  input  [7:0]  bus_address,
  input  [7:0]  held_address,
  input  [3:0]  way_select,
  output [63:0] way_data,
  output [63:0] entries,

  // probe
  input         probe_read,
  input  [5:0]  probe_set,

  // fill
  input         fill_write,
  input  [1:0]  fill_way,
  input  [7:0]  fill_address,
  input  [63:0] fill_data,

  // state write
  input         entry_write,
  input  [5:0]  entry_set,
  input  [3:0]  entry_ways,
  input  [15:0] entry_value,

  // replacement
  input         hit_touch,
  input  [5:0]  hit_set,
  input  [1:0]  hit_way,
  input         alloc_touch,
  input  [5:0]  alloc_set,
  input  [1:0]  alloc_way,
  input  [3:0]  victim_exclude,
  output [1:0]  victim_way,
  output        victim_found
);

  // PORT ACCESS
  // Every address select comes from registers, so the bus address passes one
  // multiplexer to the SRAM pins. Only the enable waits for the transfer to start, to
  // avoid a read in every idle cycle. A state write takes the store first, and a fill
  // write takes its way, which is then not read.
  wire port_take = port_read & ~entry_write;
  wire port_access = port_take & (port_retry | port_start);

  // DATA WAYS
  wire [255:0] way_read_data;
  wire [255:0] way_capture;
  wire [3:0]   way_booked;
  reg  [3:0]   way_captured;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      wire        fill_here = fill_write & (fill_way == w);
      wire        bus_here = port_read & ~port_retry & ~fill_here;
      wire [7:0]  other_address = fill_here ? fill_address : held_address;
      wire        capture_clock;
      reg  [63:0] capture;

      assign way_booked[w] = port_take & ~fill_here;

      xip_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (port_access | fill_here),
        .write      (fill_here),
        .address    (bus_here ? bus_address : other_address),
        .write_data (fill_data),
        .bit_mask   ({64{1'b1}}),
        .read_data  (way_read_data[64*w +: 64])
      );

      xip_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (way_captured[w]),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
      );

      always @(posedge capture_clock) begin
        capture <= way_read_data[64*w +: 64];
      end

      assign way_capture[64*w +: 64] = capture;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_captured <= 4'd0;
    end else begin
      way_captured <= way_booked;
    end
  end

  // WAY SELECT
  assign way_data = ({64{way_select[0]}} & way_capture[63:0])
                  | ({64{way_select[1]}} & way_capture[127:64])
                  | ({64{way_select[2]}} & way_capture[191:128])
                  | ({64{way_select[3]}} & way_capture[255:192]);

  // LINE STATE STORE
  wire [63:0] state_read_data;
  // A probe reads in an idle port cycle, unless a transfer starts in it.
  wire        state_bus = port_read & ~port_retry & ~entry_write & (~probe_read | port_start);
  wire [5:0]  state_other = entry_write ? entry_set : ((port_read & port_retry) ? held_address[7:2] : probe_set);
  wire [5:0]  state_address = state_bus ? bus_address[7:2] : state_other;
  wire [63:0] state_mask = {{16{entry_ways[3]}}, {16{entry_ways[2]}}, {16{entry_ways[1]}}, {16{entry_ways[0]}}};
  reg         state_captured;
  reg  [63:0] state_capture;
  wire        state_capture_clock;

  xip_sram_64x64 u_line_tags (
    .clk        (clk),
    .enable     (entry_write | port_access | probe_read),
    .write      (entry_write),
    .address    (state_address),
    .write_data ({4{entry_value}}),
    .bit_mask   (state_mask),
    .read_data  (state_read_data)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_captured <= 1'b0;
    end else begin
      state_captured <= port_take | (probe_read & ~entry_write);
    end
  end

  xip_clock_gate u_state_capture_gate (
    .clk         (clk),
    .enable      (state_captured),
    .test_enable (scan_en),
    .gated_clock (state_capture_clock)
  );

  always @(posedge state_capture_clock) begin
    state_capture <= state_read_data;
  end

  assign entries = state_capture;

  // PSEUDO-LRU
  // Bit 0 points to the half holding the next victim (1 = ways 2 and 3), bit 1 to the
  // victim within ways 0 and 1, bit 2 to the victim within ways 2 and 3. A touch writes
  // bit 0 and the bit on the touched side and keeps the third, so an update reads no
  // bit of its set. An allocation wins over a hit in the same set.
  // A hit is applied one cycle late, which keeps the fetch compare off these bits.
  reg          hit_touched;
  reg  [5:0]   hit_touched_set;
  reg  [1:0]   hit_touched_way;
  wire [191:0] plru;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_touched <= 1'b0;
    end else begin
      hit_touched <= hit_touch;
    end
  end

  always @(posedge clk) begin
    hit_touched_set <= hit_set;
    hit_touched_way <= hit_way;
  end

  genvar set;
  generate
    for (set = 0; set < 64; set = set + 1) begin : g_plru
      wire       alloc_here = alloc_touch & (alloc_set == set);
      wire       hit_here = hit_touched & (hit_touched_set == set);
      wire [1:0] touched = alloc_here ? alloc_way : hit_touched_way;
      reg  [2:0] bits;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bits <= 3'd0;
        end else if (alloc_here | hit_here) begin
          bits[0] <= ~touched[1];
          if (touched[1])
            bits[2] <= ~touched[0];
          else
            bits[1] <= ~touched[0];
        end
      end

      assign plru[3*set +: 3] = bits;
    end
  endgenerate

  // VICTIM
  // Faulted ways and ways of lines in flight are never chosen. An invalid way goes
  // first, then the pseudo-LRU way, then the lowest allowed way.
  wire [2:0] victim_bits = plru[3*alloc_set +: 3];
  wire [1:0] plru_way = victim_bits[0] ? {1'b1, victim_bits[2]} : {1'b0, victim_bits[1]};
  wire [3:0] entry_valid = {state_capture[63], state_capture[47], state_capture[31], state_capture[15]};
  wire [3:0] entry_fault = {state_capture[62], state_capture[46], state_capture[30], state_capture[14]};
  wire [3:0] allowed = ~(entry_valid & entry_fault) & ~victim_exclude;
  wire [3:0] empty = allowed & ~entry_valid;

  function [1:0] lowest;
    input [2:0] ways;
    begin
      if (ways[0])
        lowest = 2'd0;
      else if (ways[1])
        lowest = 2'd1;
      else if (ways[2])
        lowest = 2'd2;
      else
        lowest = 2'd3;
    end
  endfunction

  assign victim_way = (|empty) ? lowest(empty[2:0]) : allowed[plru_way] ? plru_way : lowest(allowed[2:0]);
  assign victim_found = |allowed;

endmodule
