module tx_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [131:0] in_block,
  input  logic         in_valid,
  input  logic         pull,
  input  logic         flush,
  input  logic [1:0]   pattern,
  input  logic [127:0] keystream,
  input  logic         tx_ready,
  output logic         reseed,
  output logic         advance,
  output logic         tx_request,
  output logic [19:0]  tx_data
);

  localparam logic [127:0] FILL_PAYLOAD = {120'd0, 8'h1E};
  localparam logic [127:0] TPS1_PAYLOAD = {16{8'h55}};
  localparam logic [127:0] TPS2_PAYLOAD = 128'h0F0E0D0C0B0A0908070605040302012D;

  localparam logic [1:0] PATTERN_STREAM = 2'd0;
  localparam logic [1:0] PATTERN_TPS1   = 2'd1;
  localparam logic [1:0] PATTERN_TPS2   = 2'd2;

  // A request is raised while the bits held in the gearbox plus 132 for
  // every block staged, queued, in flight or requested stay below this
  // figure. With a top that returns tx_block_valid 9 cycles after
  // tx_request, a block pulled at once reaches the tx_block port 3 cycles
  // before it is staged.
  localparam int REQUEST_BITS = 300;

  // input classification
  logic in_control;
  logic in_align;
  logic in_plain;

  assign in_control = (in_block[3:0] == 4'b1100);
  assign in_align   = in_control && (in_block[11:4] == 8'h4B);
  assign in_plain   = in_align || (in_control && (in_block[131:4] == TPS1_PAYLOAD || in_block[131:4] == TPS2_PAYLOAD));

  // transmit queue
  logic [131:0] queue_block [0:1];
  logic [1:0]   queue_plain;
  logic [1:0]   queue_align;
  logic [1:0]   queue_count;
  logic         pop;
  logic         push_block;
  logic         queue_slot;

  assign push_block = in_valid && (queue_count != 2'd2 || pop);
  assign queue_slot = queue_count[1] || (queue_count[0] && !pop);

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_block[0] <= queue_block[1];
      queue_plain[0] <= queue_plain[1];
      queue_align[0] <= queue_align[1];
    end
    if (push_block) begin
      queue_block[queue_slot] <= in_block;
      queue_plain[queue_slot] <= in_plain;
      queue_align[queue_slot] <= in_align;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, push_block} - {1'b0, pop};
    end
  end

  // staging
  logic [131:0] staged;
  logic         staged_valid;
  logic [7:0]   held;
  logic         below20;
  logic         below40;
  logic         below60;
  logic         stage;
  logic [131:0] source;
  logic         source_plain;
  logic         source_align;
  logic         load;

  assign stage = !staged_valid && below60;
  assign pop   = stage && (queue_count != 2'd0);

  // Blocks that arrive while a pattern is selected are taken from the queue
  // and discarded, so the request accounting keeps running.
  always_comb begin
    source       = {FILL_PAYLOAD, 4'b1100};
    source_plain = 1'b0;
    source_align = 1'b0;
    if (pattern == PATTERN_TPS1) begin
      source       = {TPS1_PAYLOAD, 4'b1100};
      source_plain = 1'b1;
    end else if (pattern == PATTERN_TPS2) begin
      source       = {TPS2_PAYLOAD, 4'b1100};
      source_plain = 1'b1;
    end else if (pattern == PATTERN_STREAM && queue_count != 2'd0) begin
      source       = queue_block[0];
      source_plain = queue_plain[0];
      source_align = queue_align[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage) begin
      staged <= {source[131:4] ^ (source_plain ? 128'd0 : keystream), source[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= (staged_valid && !load) || stage;
    end
  end

  assign reseed  = stage && source_align;
  assign advance = stage && !source_plain;

  // gearbox
  logic [150:0] bits;
  logic [150:0] bits_shifted;
  logic [150:0] bits_loaded;
  logic [150:0] staged_placed;
  logic [7:0]   held_next;
  logic [4:0]   held_less20;
  logic [4:0]   offset;
  logic         push;
  logic         word_waiting;

  assign push   = !word_waiting && !below20;
  assign load   = staged_valid && (push ? below40 : below20);
  assign offset = push ? held_less20 : held[4:0];

  assign bits_shifted  = push ? {20'd0, bits[150:20]} : bits;
  assign staged_placed = {19'd0, staged} << offset;

  always_comb begin
    bits_loaded = staged_placed;
    for (int i = 0; i < 19; i++) begin
      if (i < offset) begin
        bits_loaded[i] = bits_shifted[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    bits <= load ? bits_loaded : bits_shifted;
  end

  always_comb begin
    held_next = held;
    if (push) begin
      held_next = held_next - 8'd20;
    end
    if (load) begin
      held_next = held_next + 8'd132;
    end
  end

  // request room for n further blocks
  localparam int ROOM_COUNT = 4;

  logic [ROOM_COUNT-1:0] room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held        <= '0;
      held_less20 <= '0;
      below20     <= 1'b1;
      below40     <= 1'b1;
      below60     <= 1'b1;
      room        <= '0;
    end else begin
      held        <= held_next;
      held_less20 <= 5'(held_next - 8'd20);
      below20     <= (held_next < 8'd20);
      below40     <= (held_next < 8'd40);
      below60     <= (held_next < 8'd60);
      for (int k = 0; k < ROOM_COUNT; k++) begin
        room[k] <= (int'(held_next) + 132 * k < REQUEST_BITS);
      end
    end
  end

  // word fifo
  logic [19:0] word_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data      <= '0;
      word_waiting <= 1'b0;
    end else if (tx_ready) begin
      if (word_waiting) begin
        tx_data      <= word_next;
        word_waiting <= 1'b0;
      end else if (push) begin
        tx_data <= bits[19:0];
      end else begin
        tx_data <= '0;
      end
    end else if (push) begin
      word_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!tx_ready && push) begin
      word_next <= bits[19:0];
    end
  end

  // transmit requests
  logic [1:0] unanswered;
  logic [1:0] in_flight;
  logic [3:0] outstanding;
  logic       request;
  logic       expire;

  assign outstanding = {2'd0, unanswered} + {2'd0, in_flight} + {3'd0, in_valid} + {2'd0, queue_count} + {3'd0, staged_valid};

  always_comb begin
    request = 1'b0;
    for (int k = 0; k < ROOM_COUNT; k++) begin
      if (outstanding == 4'(k) && room[k]) begin
        request = 1'b1;
      end
    end
    if (flush || unanswered == 2'd3) begin
      request = 1'b0;
    end
  end

  // A request still unanswered when its block is due has missed its slot,
  // which happens only while the top is not pulling. It is written off so
  // that the lane keeps asking once per block.
  assign expire = stage && queue_count == 2'd0 && !in_valid && in_flight == 2'd0 && unanswered != 2'd0 && !pull;

  // The first pull after a flush answers a request made after the top
  // started pulling, so older requests still counted here are dropped.
  logic first_pull;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      unanswered <= '0;
      in_flight  <= '0;
      first_pull <= 1'b1;
    end else if (pull && first_pull) begin
      unanswered <= {1'b0, request};
      in_flight  <= 2'd1;
      first_pull <= 1'b0;
    end else begin
      unanswered <= unanswered + {1'b0, request} - {1'b0, pull && unanswered != 2'd0} - {1'b0, expire};
      in_flight  <= in_flight + {1'b0, pull} - {1'b0, in_valid && in_flight != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_request <= 1'b0;
    end else begin
      tx_request <= request;
    end
  end

endmodule
