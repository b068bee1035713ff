module xip_flash_model (
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned now,
  input  logic            arvalid,
  input  logic [31:0]     araddr,
  output logic            arready,
  output logic            rvalid,
  input  logic            rready,
  output logic [63:0]     rdata,
  output logic [1:0]      rresp,
  output logic            rlast
);
  import xip_bench_pkg::*;

  // TIMING SETTINGS
  int start_latency = 2;           // edges from the AR handshake to the first beat
  int beat_interval = 1;           // edges between beats of one burst
  int burst_gap = 1;               // edges from a burst's last beat to the next burst's first
  int arready_stall_percent = 0;
  int rvalid_gap_percent = 0;

  // IMAGE AND FAULTS
  bit [63:0] memory [bit [28:0]];
  int        inject_count [bit [26:0]];
  int        inject_beat = -1;     // -1 picks a random beat

  // DIRECTED HOLD
  // While hold_burst is set, the burst at hold_address presents no beat from hold_beat on.
  // A beat already on the bus stays there until it is taken.
  bit        hold_burst = 0;
  bit [31:0] hold_address = 0;
  int        hold_beat = 0;

  typedef struct {
    bit [31:0]       address;
    longint unsigned first_edge;
    bit [3:0]        error_beats;
  } burst_t;

  burst_t          bursts [$];
  int              beat = 0;
  longint unsigned last_scheduled = 0;
  longint unsigned hold_until = 0;
  bit              ar_waiting = 0;
  bit [31:0]       ar_waiting_address = 0;

  function automatic void set_timing(int latency, int interval, int gap, int stall_percent, int gap_percent);
    start_latency = latency;
    beat_interval = interval;
    burst_gap = gap;
    arready_stall_percent = stall_percent;
    rvalid_gap_percent = gap_percent;
  endfunction

  function automatic void write_dword(bit [31:0] address, bit [63:0] data);
    memory[address[31:3]] = data;
  endfunction

  function automatic bit [63:0] read_dword(bit [31:0] address);
    if (memory.exists(address[31:3])) return memory[address[31:3]];
    return '1;
  endfunction

  function automatic void erase_all();
    memory.delete();
    inject_count.delete();
  endfunction

  function automatic void inject(bit [31:0] address, int count);
    inject_count[address[31:5]] = count;
  endfunction

  function automatic void clear_inject(bit [31:0] address);
    inject_count.delete(address[31:5]);
  endfunction

  function automatic bit idle();
    return bursts.size() == 0 && !rvalid;
  endfunction

  function automatic void hold(bit [31:0] address, int first_beat);
    hold_address = {address[31:5], 5'd0};
    hold_beat = first_beat;
    hold_burst = 1;
  endfunction

  // The held burst is at the head and has reached its held beat.
  function automatic bit holding();
    return hold_burst && bursts.size() > 0 && bursts[0].address == hold_address && beat >= hold_beat;
  endfunction

  function automatic bit outstanding(bit [31:0] address);
    foreach (bursts[i]) if (bursts[i].address == {address[31:5], 5'd0}) return 1;
    return 0;
  endfunction

  function automatic longint unsigned beat_due(int index);
    return bursts[0].first_edge + longint'(index * beat_interval);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts.delete();
      beat = 0;
      ar_waiting = 0;
      hold_until = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rdata <= '0;
      rresp <= 2'b00;
      rlast <= 1'b0;
    end else begin

      // R CHANNEL, ahead of AR so that a burst ending in this cycle no longer counts
      if (rvalid && rready) begin
        beat++;
        if (beat == 4) begin
          void'(bursts.pop_front());
          beat = 0;
        end
        hold_until = now + 1;
        if (rvalid_gap_percent > 0 && $urandom_range(99) < rvalid_gap_percent) hold_until += longint'($urandom_range(1, 3));
      end

      // AR CHANNEL RULES
      if (ar_waiting && !arvalid) fail("flash AR", "ARVALID dropped before ARREADY");
      if (ar_waiting && arvalid && araddr != ar_waiting_address) fail("flash AR", $sformatf("ARADDR changed from %h to %h before ARREADY", ar_waiting_address, araddr));
      if (arvalid && arready) begin
        burst_t burst;
        if (araddr[4:0] != 5'd0) fail("flash AR", $sformatf("ARADDR %h not 32-byte aligned", araddr));
        if (bursts.size() >= 3) fail("flash AR", $sformatf("fourth burst outstanding at %h", araddr));
        burst.address = {araddr[31:5], 5'd0};
        burst.first_edge = now + longint'(start_latency);
        if (last_scheduled != 0 && last_scheduled + longint'(burst_gap) > burst.first_edge) burst.first_edge = last_scheduled + longint'(burst_gap);
        last_scheduled = burst.first_edge + longint'(3 * beat_interval);
        burst.error_beats = '0;
        if (inject_count.exists(araddr[31:5]) && inject_count[araddr[31:5]] > 0) begin
          int pick;
          pick = inject_beat >= 0 ? inject_beat : int'($urandom_range(3));
          inject_count[araddr[31:5]]--;
          burst.error_beats[pick] = 1'b1;
        end
        bursts.push_back(burst);
      end
      ar_waiting = arvalid && !arready;
      ar_waiting_address = araddr;
      arready <= ($urandom_range(99) >= arready_stall_percent);

      // NEXT BEAT
      if (bursts.size() > 0 && beat_due(beat) <= now + 1 && hold_until <= now + 1 && !(holding() && !(rvalid && !rready))) begin
        rvalid <= 1'b1;
        rdata <= read_dword(bursts[0].address + 32'(8 * beat));
        rresp <= bursts[0].error_beats[beat] ? 2'b10 : 2'b00;
        rlast <= (beat == 3);
      end else begin
        rvalid <= 1'b0;
      end
    end
  end

endmodule
