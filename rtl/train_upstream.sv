module train_upstream (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lock,
  input  logic [3:0] used,
  input  logic       aligned,
  input  logic       link_error,
  output logic [7:0] lane01_status,
  output logic [7:0] lane23_status,
  output logic [7:0] align_status
);

  logic [3:0][3:0] lane_status;

  // channel equalization done and symbol locked follow block lock
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lane_status[n] = {1'b0, {2{lock[n] && used[n]}}, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane01_status <= 8'h00;
      lane23_status <= 8'h00;
      align_status <= 8'h00;
    end else begin
      lane01_status <= {lane_status[1], lane_status[0]};
      lane23_status <= {lane_status[3], lane_status[2]};
      align_status <= {link_error, 6'd0, aligned};
    end
  end

endmodule
