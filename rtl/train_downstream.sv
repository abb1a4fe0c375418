module train_downstream (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      downstream_pattern,
  input  logic [31:0]     downstream_lane_set,
  input  logic [3:0]      used,
  input  logic            link_error,
  output logic [3:0][1:0] tx_pattern,
  output logic [3:0][3:0] eq_preset
);

  localparam logic [1:0] PATTERN_STREAM = 2'd0;
  localparam logic [1:0] PATTERN_TPS1 = 2'd1;
  localparam logic [1:0] PATTERN_TPS2 = 2'd2;
  localparam logic [1:0] PATTERN_FILL = 2'd3;

  logic [1:0] used_pattern;

  always_comb begin
    case (downstream_pattern)
      4'd0: used_pattern = link_error ? PATTERN_FILL : PATTERN_STREAM;
      4'd1: used_pattern = PATTERN_TPS1;
      4'd2: used_pattern = PATTERN_TPS2;
      default: used_pattern = PATTERN_FILL;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_pattern <= {4{PATTERN_FILL}};
      eq_preset <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        tx_pattern[n] <= used[n] ? used_pattern : PATTERN_FILL;
        eq_preset[n] <= downstream_lane_set[8*n +: 4];
      end
    end
  end

endmodule
