module block_lock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       block_valid,
  input  logic [3:0] header,
  output logic       slip,
  output logic       locked,
  output logic       forward,
  output logic       header_error
);

  logic       header_ok;
  logic [2:0] good_count;
  logic [4:0] window_count;
  logic [1:0] bad_count;

  assign header_ok    = (header == 4'b0011) || (header == 4'b1100);
  assign forward      = block_valid && locked;
  assign header_error = forward && !header_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      locked       <= 1'b0;
      good_count   <= '0;
      window_count <= '0;
      bad_count    <= '0;
      slip         <= 1'b0;
    end else begin
      slip <= 1'b0;
      if (block_valid) begin
        if (!locked) begin
          // hunting
          if (!header_ok) begin
            good_count <= '0;
            slip       <= 1'b1;
          end else if (good_count == 3'd7) begin
            good_count   <= '0;
            locked       <= 1'b1;
            window_count <= '0;
            bad_count    <= '0;
          end else begin
            good_count <= good_count + 1'b1;
          end
        end else begin
          // locked
          window_count <= window_count + 1'b1;
          if (!header_ok && bad_count == 2'd3) begin
            locked <= 1'b0;
          end else if (window_count == 5'd31) begin
            bad_count <= '0;
          end else if (!header_ok) begin
            bad_count <= bad_count + 1'b1;
          end
        end
      end
    end
  end

endmodule
