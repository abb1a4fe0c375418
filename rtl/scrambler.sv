module scrambler #(
  parameter int WIDTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [22:0]  seed,
  input  logic         reseed,
  input  logic         advance,
  output logic [127:0] keystream
);

  localparam int STEPS = 128 / WIDTH;
  localparam int COUNT_WIDTH = $clog2(STEPS + 1);

  // The state holds the next 23 generator outputs, s[22] first. Output n
  // depends linearly on the state, so every output bit is one flat XOR.
  function automatic logic [150:0][22:0] output_masks();
    logic [150:0][22:0] masks;
    for (int n = 0; n <= 150; n++) begin
      if (n < 23) begin
        masks[n] = 23'd1 << (22 - n);
      end else begin
        masks[n] = masks[n-23] ^ masks[n-21] ^ masks[n-16] ^ masks[n-8] ^ masks[n-5] ^ masks[n-2];
      end
    end
    return masks;
  endfunction

  localparam logic [150:0][22:0] MASKS = output_masks();

  logic [22:0]            state;
  logic [COUNT_WIDTH-1:0] remaining;
  logic [WIDTH-1:0]       chunk;
  logic [22:0]            state_next;
  logic [127:0]           seed_stream;
  logic [22:0]            seed_state;
  logic                   generating;
  logic                   load;
  logic                   gated_clk;
  logic [127:0]           keystream_next;

  // seed expansion
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      seed_stream[i] = ^(seed & MASKS[i]);
    end
    for (int j = 0; j < 23; j++) begin
      seed_state[22-j] = ^(seed & MASKS[128 + j]);
    end
  end

  // next chunk
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      chunk[i] = ^(state & MASKS[i]);
    end
    for (int j = 0; j < 23; j++) begin
      state_next[22-j] = ^(state & MASKS[WIDTH + j]);
    end
  end

  if (STEPS == 1) begin : g_whole
    assign keystream_next = chunk;
  end else begin : g_shift
    assign keystream_next = {chunk, keystream[127:WIDTH]};
  end

  // control
  assign generating = (remaining != '0);
  assign load = !rst_n || reseed;

  always_ff @(posedge clk) begin
    if (load) begin
      remaining <= '0;
    end else if (advance) begin
      remaining <= COUNT_WIDTH'(STEPS);
    end else if (generating) begin
      remaining <= remaining - 1'b1;
    end
  end

  // keystream register
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load || generating),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load) begin
      keystream <= seed_stream;
      state     <= seed_state;
    end else begin
      keystream <= keystream_next;
      state     <= state_next;
    end
  end

endmodule
