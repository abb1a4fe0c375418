module descrambler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [131:0] in_block,
  input  logic         in_valid,
  input  logic         in_forward,
  input  logic [127:0] keystream,
  output logic         reseed,
  output logic         advance,
  output logic [127:0] out_payload,
  output logic [1:0]   out_type,
  output logic         out_valid
);

  localparam logic [1:0] TYPE_DATA    = 2'd0;
  localparam logic [1:0] TYPE_FILL    = 2'd1;
  localparam logic [1:0] TYPE_ALIGN   = 2'd2;
  localparam logic [1:0] TYPE_CONTROL = 2'd3;

  localparam logic [127:0] ALIGN_PAYLOAD = {120'd0, 8'h4B};
  localparam logic [127:0] TPS1_PAYLOAD = {16{8'h55}};
  localparam logic [127:0] TPS2_PAYLOAD = 128'h0F0E0D0C0B0A0908070605040302012D;

  logic [3:0]   header;
  logic [127:0] payload;
  logic         control;
  logic         align;
  logic         plain;
  logic         fill;
  logic [1:0]   block_type;
  logic         was_align;
  logic         was_scrambled;

  assign header  = in_block[3:0];
  assign payload = in_block[131:4];

  // classify
  assign control = (header == 4'b1100);
  assign align   = control && (payload == ALIGN_PAYLOAD);
  assign plain   = align || (control && (payload == TPS1_PAYLOAD || payload == TPS2_PAYLOAD));
  assign fill    = control && !plain && ((payload[7:0] ^ keystream[7:0]) == 8'h1E);

  always_comb begin
    if (align) begin
      block_type = TYPE_ALIGN;
    end else if (fill) begin
      block_type = TYPE_FILL;
    end else if (control) begin
      block_type = TYPE_CONTROL;
    end else begin
      block_type = TYPE_DATA;
    end
  end

  // descramble
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_payload <= plain ? payload : (payload ^ keystream);
      out_type    <= block_type;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      was_align     <= 1'b0;
      was_scrambled <= 1'b0;
    end else begin
      out_valid     <= in_valid && in_forward;
      was_align     <= in_valid && align;
      was_scrambled <= in_valid && !plain;
    end
  end

  // The generator steps a cycle after the block, well before the next one.
  assign reseed  = was_align;
  assign advance = was_scrambled;

endmodule
