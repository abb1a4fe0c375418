module rx_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [19:0]  word,
  input  logic         word_valid,
  input  logic         slip,
  output logic [131:0] block,
  output logic         block_valid,
  output logic         partial
);

  // The history keeps the last seven words, the newest at the top. start is
  // the position of the next block boundary in {word, history}, so a block is
  // complete once start is 28 or less and a word arrives.
  logic [139:0] history;
  logic [159:0] window;
  logic [7:0]   start;
  logic [7:0]   start_next;
  logic         near;
  logic         slip_pending;
  logic         extract;
  logic         slip_now;

  assign window  = {word, history};
  assign extract = word_valid && near;

  // Moving the boundary one bit later is done in a cycle without extraction,
  // where start can never pass 140.
  assign slip_now = slip_pending && word_valid && !near;

  always_comb begin
    if (!word_valid) begin
      start_next = start;
    end else if (extract) begin
      start_next = start + 8'd112;
    end else if (slip_now) begin
      start_next = start - 8'd19;
    end else begin
      start_next = start - 8'd20;
    end
  end

  // boundary tracking
  // partial marks 72 bits of the next block, not 40, because a block that
  // still lacks 92 bits cannot reach the read side before the next pull.
  // 72 rather than 80 holds the latency with the 280-bit request lead, which
  // brings a pull up to 8 bits further ahead of its load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start        <= 8'd140;
      near         <= 1'b0;
      partial      <= 1'b0;
      slip_pending <= 1'b0;
      block_valid  <= 1'b0;
    end else begin
      start        <= start_next;
      near         <= (start_next <= 8'd28);
      partial      <= (start_next <= 8'd68);
      slip_pending <= (slip_pending && !slip_now) || slip;
      block_valid  <= extract;
    end
  end

  // word history and extraction
  always_ff @(posedge clk) begin
    if (word_valid) begin
      history <= window[159:20];
    end
    if (extract) begin
      block <= 132'(window >> start[4:0]);
    end
  end

endmodule
