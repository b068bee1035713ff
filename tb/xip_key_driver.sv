module xip_key_driver (
  input  logic        clk,
  output logic        key_valid,
  output logic [2:0]  key_sel,
  output logic [31:0] key_data
);
  // Words wait in a queue and go out one a cycle, with optional idle cycles.
  typedef struct {
    int        region;
    int        word;
    bit [31:0] data;
    int        gap;
  } word_t;

  word_t words_queue [$];
  int    gap_left = 0;

  always @(posedge clk) begin
    if (gap_left > 0) begin
      gap_left--;
      key_valid <= 1'b0;
    end else if (words_queue.size() > 0) begin
      word_t next;
      next = words_queue.pop_front();
      key_valid <= 1'b1;
      key_sel <= {1'(next.region), 2'(next.word)};
      key_data <= next.data;
      gap_left = next.gap;
    end else begin
      key_valid <= 1'b0;
      key_data <= ~key_data;
    end
  end

  function automatic bit idle();
    return words_queue.size() == 0 && gap_left == 0;
  endfunction

  // Region 1 (key_sel[2]) is reserved in base and driven only by the ab tests. Words go
  // out in a random order.
  task automatic load_key(bit [127:0] key, bit [3:0] words = 4'hf, int gaps = 0, int region = 0);
    int order [4] = '{0, 1, 2, 3};
    order.shuffle();
    for (int i = 0; i < 4; i++) begin
      if (words[order[i]]) begin
        word_t next;
        next.region = region;
        next.word = order[i];
        next.data = key[127-32*order[i] -: 32];
        next.gap = gaps > 0 ? int'($urandom_range(gaps)) : 0;
        words_queue.push_back(next);
      end
    end
    while (!idle()) @(posedge clk);
    @(posedge clk);
  endtask

endmodule
