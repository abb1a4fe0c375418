module repeater_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             access,
  input  logic             access_write,
  input  logic [13:0]      access_address,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,

  input  logic             aux_commit,
  input  logic [4:0]       aux_field_valid,
  input  logic [4:0][7:0]  aux_field_data,
  input  logic             aux_mode_valid,
  input  logic [7:0]       aux_mode_data,
  input  logic             downstream_commit,
  input  logic [4:0]       downstream_valid,
  input  logic [4:0][7:0]  downstream_data,

  input  logic [3:0]       lock,
  input  logic             aligned,
  input  logic             link_error,
  input  logic             resyncing,
  input  logic [15:0]      alignment_errors,
  input  logic [15:0]      resyncs,
  input  logic [3:0][6:0]  lane_level,
  input  logic [3:0]       lane_low,
  input  logic [3:0]       lane_overflow,
  input  logic [3:0]       lane_underflow,
  input  logic [3:0][7:0]  lane_header_errors,
  input  logic [3:0][15:0] lane_adjust_count,

  output logic [2:0]       lane_count,
  output logic             aux_defer,
  output logic [3:0]       repeater_index,
  output logic [3:0]       repeater_count,
  output logic [5:0]       high_mark,
  output logic [5:0]       low_mark,
  output logic [3:0][22:0] lane_seed,
  output logic [7:0]       phy_repeater_mode,
  output logic [7:0]       training_pattern,
  output logic [31:0]      training_lane_set,
  output logic [7:0]       downstream_pattern,
  output logic [31:0]      downstream_lane_set,

  output logic             lane_count_written,
  output logic             resync_requested,
  output logic             clear_error_requested,
  output logic             pattern_written_zero,
  output logic             pattern_written_nonzero
);

  localparam logic [31:0] ID_VALUE = 32'h4C545450;
  localparam logic [3:0][22:0] SEED_RESET = {23'h18C0DB, 23'h1EC760, 23'h0607BB, 23'h1DBFBC};

  typedef enum int {
    SELECT_ID,
    SELECT_LINK_CONTROL,
    SELECT_REPEATER,
    SELECT_EB_MARKS,
    SELECT_SEED0,
    SELECT_SEED1,
    SELECT_SEED2,
    SELECT_SEED3,
    SELECT_LINK_STATUS,
    SELECT_LINK_ERRORS,
    SELECT_STATUS0,
    SELECT_STATUS1,
    SELECT_STATUS2,
    SELECT_STATUS3,
    SELECT_ADJUST0,
    SELECT_ADJUST1,
    SELECT_ADJUST2,
    SELECT_ADJUST3,
    SELECT_MODE,
    SELECT_PATTERN,
    SELECT_LANE_SET,
    SELECT_DOWNSTREAM_PATTERN,
    SELECT_DOWNSTREAM_LANE_SET,
    SELECT_COUNT
  } select_t;

  logic [SELECT_COUNT-1:0] select;
  logic [SELECT_COUNT-1:0] write;
  logic [SELECT_COUNT-1:0][31:0] read_value;
  logic bank_enable;
  logic bank_clk;

  // address decode, registered from the held address
  always_ff @(posedge clk) begin
    select <= '0;
    case (access_address)
      14'h0000: select[SELECT_ID] <= 1'b1;
      14'h0001: select[SELECT_LINK_CONTROL] <= 1'b1;
      14'h0002: select[SELECT_REPEATER] <= 1'b1;
      14'h0003: select[SELECT_EB_MARKS] <= 1'b1;
      14'h0004: select[SELECT_SEED0] <= 1'b1;
      14'h0005: select[SELECT_SEED1] <= 1'b1;
      14'h0006: select[SELECT_SEED2] <= 1'b1;
      14'h0007: select[SELECT_SEED3] <= 1'b1;
      14'h0008: select[SELECT_LINK_STATUS] <= 1'b1;
      14'h0009: select[SELECT_LINK_ERRORS] <= 1'b1;
      14'h000C: select[SELECT_STATUS0] <= 1'b1;
      14'h000D: select[SELECT_STATUS1] <= 1'b1;
      14'h000E: select[SELECT_STATUS2] <= 1'b1;
      14'h000F: select[SELECT_STATUS3] <= 1'b1;
      14'h0010: select[SELECT_ADJUST0] <= 1'b1;
      14'h0011: select[SELECT_ADJUST1] <= 1'b1;
      14'h0012: select[SELECT_ADJUST2] <= 1'b1;
      14'h0013: select[SELECT_ADJUST3] <= 1'b1;
      14'h0040: select[SELECT_MODE] <= 1'b1;
      14'h0041: select[SELECT_PATTERN] <= 1'b1;
      14'h0042: select[SELECT_LANE_SET] <= 1'b1;
      14'h0043: select[SELECT_DOWNSTREAM_PATTERN] <= 1'b1;
      14'h0044: select[SELECT_DOWNSTREAM_LANE_SET] <= 1'b1;
      default: select <= '0;
    endcase
  end

  assign write = (access && access_write) ? select : '0;

  // configuration bank
  // the gate also opens in reset, because every flop behind it resets synchronously
  assign bank_enable = !rst_n || (access && access_write) || aux_commit || downstream_commit;

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      lane_count <= 3'd4;
      aux_defer <= 1'b0;
      repeater_index <= 4'd0;
      repeater_count <= 4'd0;
      high_mark <= 6'd1;
      low_mark <= 6'd1;
      lane_seed <= SEED_RESET;
    end else begin
      if (write[SELECT_LINK_CONTROL]) begin
        lane_count <= access_wdata[2:0];
        aux_defer <= access_wdata[4];
      end
      if (write[SELECT_REPEATER]) begin
        repeater_index <= access_wdata[3:0];
        repeater_count <= access_wdata[11:8];
      end
      if (write[SELECT_EB_MARKS]) begin
        high_mark <= access_wdata[5:0];
        low_mark <= access_wdata[13:8];
      end
      for (int n = 0; n < 4; n++) begin
        if (write[SELECT_SEED0 + n]) begin
          lane_seed[n] <= access_wdata[22:0];
        end
      end
    end
  end

  // dpcd bytes, the register port write lands after the aux write
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      phy_repeater_mode <= 8'h55;
      training_pattern <= 8'h00;
      training_lane_set <= 32'h0;
      downstream_pattern <= 8'h00;
      downstream_lane_set <= 32'h0;
    end else begin
      if (aux_commit && aux_mode_valid) begin
        phy_repeater_mode <= aux_mode_data;
      end
      if (aux_commit && aux_field_valid[0]) begin
        training_pattern <= aux_field_data[0];
      end
      for (int n = 0; n < 4; n++) begin
        if (aux_commit && aux_field_valid[n + 1]) begin
          training_lane_set[8*n +: 8] <= aux_field_data[n + 1];
        end
      end
      if (downstream_commit && downstream_valid[0]) begin
        downstream_pattern <= downstream_data[0];
      end
      for (int n = 0; n < 4; n++) begin
        if (downstream_commit && downstream_valid[n + 1]) begin
          downstream_lane_set[8*n +: 8] <= downstream_data[n + 1];
        end
      end

      if (write[SELECT_MODE]) begin
        phy_repeater_mode <= access_wdata[7:0];
      end
      if (write[SELECT_PATTERN]) begin
        training_pattern <= access_wdata[7:0];
      end
      if (write[SELECT_LANE_SET]) begin
        training_lane_set <= access_wdata;
      end
      if (write[SELECT_DOWNSTREAM_PATTERN]) begin
        downstream_pattern <= access_wdata[7:0];
      end
      if (write[SELECT_DOWNSTREAM_LANE_SET]) begin
        downstream_lane_set <= access_wdata;
      end
    end
  end

  // write events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count_written <= 1'b0;
      resync_requested <= 1'b0;
      clear_error_requested <= 1'b0;
      pattern_written_zero <= 1'b0;
      pattern_written_nonzero <= 1'b0;
    end else begin
      lane_count_written <= write[SELECT_LINK_CONTROL];
      resync_requested <= write[SELECT_LINK_CONTROL] && access_wdata[8];
      clear_error_requested <= write[SELECT_LINK_CONTROL] && access_wdata[9];
      pattern_written_zero <= (aux_commit && aux_field_valid[0] && aux_field_data[0] == 8'h00)
                           || (write[SELECT_PATTERN] && access_wdata[7:0] == 8'h00);
      pattern_written_nonzero <= (aux_commit && aux_field_valid[0] && aux_field_data[0] != 8'h00)
                              || (write[SELECT_PATTERN] && access_wdata[7:0] != 8'h00);
    end
  end

  // read values
  always_comb begin
    read_value = '0;
    read_value[SELECT_ID] = ID_VALUE;
    read_value[SELECT_LINK_CONTROL] = {27'd0, aux_defer, 1'b0, lane_count};
    read_value[SELECT_REPEATER] = {20'd0, repeater_count, 4'd0, repeater_index};
    read_value[SELECT_EB_MARKS] = {18'd0, low_mark, 2'd0, high_mark};
    for (int n = 0; n < 4; n++) begin
      read_value[SELECT_SEED0 + n] = {9'd0, lane_seed[n]};
      read_value[SELECT_STATUS0 + n] = {8'd0, lane_header_errors[n], 5'd0, lock[n], lane_underflow[n],
                                        lane_overflow[n], lane_low[n], lane_level[n]};
      read_value[SELECT_ADJUST0 + n] = {16'd0, lane_adjust_count[n]};
    end
    read_value[SELECT_LINK_STATUS] = {25'd0, resyncing, link_error, aligned, lock};
    read_value[SELECT_LINK_ERRORS] = {resyncs, alignment_errors};
    read_value[SELECT_MODE] = {24'd0, phy_repeater_mode};
    read_value[SELECT_PATTERN] = {24'd0, training_pattern};
    read_value[SELECT_LANE_SET] = training_lane_set;
    read_value[SELECT_DOWNSTREAM_PATTERN] = {24'd0, downstream_pattern};
    read_value[SELECT_DOWNSTREAM_LANE_SET] = downstream_lane_set;
  end

  always_comb begin
    access_rdata = '0;
    for (int k = 0; k < SELECT_COUNT; k++) begin
      access_rdata = access_rdata | (read_value[k] & {32{select[k]}});
    end
  end

endmodule
