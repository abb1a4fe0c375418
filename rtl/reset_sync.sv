module reset_sync #(
  parameter int STRETCH_CYCLES = 0
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage;
  logic synced;

  always_ff @(posedge clk) begin
    stage  <= async_rst_n;
    synced <= stage;
  end

  // stretch
  if (STRETCH_CYCLES == 0) begin : g_direct
    assign sync_rst_n = synced;
  end else begin : g_stretch
    localparam int COUNT_WIDTH = $clog2(STRETCH_CYCLES + 1);

    logic [COUNT_WIDTH-1:0] count;
    logic                   released;

    always_ff @(posedge clk) begin
      if (!synced) begin
        count    <= '0;
        released <= 1'b0;
      end else if (!released) begin
        count    <= count + 1'b1;
        released <= (count == COUNT_WIDTH'(STRETCH_CYCLES - 1));
      end
    end

    assign sync_rst_n = released;
  end

endmodule
