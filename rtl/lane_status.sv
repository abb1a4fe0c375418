module lane_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       header_error,
  input  logic [6:0] level,
  input  logic [5:0] low_mark,
  output logic       eb_low,
  output logic [7:0] header_errors
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_errors <= '0;
    end else if (header_error && header_errors != 8'hFF) begin
      header_errors <= header_errors + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eb_low <= 1'b0;
    end else begin
      eb_low <= (level < {1'b0, low_mark});
    end
  end

endmodule
