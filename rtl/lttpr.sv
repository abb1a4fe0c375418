module lttpr (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [19:0] rx_data0,
  input  logic [19:0] rx_data1,
  input  logic [19:0] rx_data2,
  input  logic [19:0] rx_data3,
  input  logic        rx_valid0,
  input  logic        rx_valid1,
  input  logic        rx_valid2,
  input  logic        rx_valid3,

  output logic [19:0] tx_data0,
  output logic [19:0] tx_data1,
  output logic [19:0] tx_data2,
  output logic [19:0] tx_data3,
  input  logic        tx_ready0,
  input  logic        tx_ready1,
  input  logic        tx_ready2,
  input  logic        tx_ready3,
  output logic [3:0]  eq_preset0,
  output logic [3:0]  eq_preset1,
  output logic [3:0]  eq_preset2,
  output logic [3:0]  eq_preset3,

  input  logic [7:0]  aux_in_data,
  input  logic        aux_in_start,
  input  logic        aux_in_end,
  input  logic        aux_in_valid,
  output logic        aux_in_ready,
  output logic [7:0]  aux_out_data,
  output logic        aux_out_start,
  output logic        aux_out_end,
  output logic        aux_out_valid,
  input  logic        aux_out_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [43:0] scan_in,
  output logic [43:0] scan_out
);

  // resets
  logic       core_reset_n;
  logic [3:0] lane_reset_n;
  logic       reg_reset_n;
  logic       core_running_reg;
  logic       reg_running_core;

  // lane boundary, lane side
  logic [3:0][131:0] lane_eb_block;
  logic [3:0]        lane_eb_valid;
  logic [3:0]        lane_insert_request;
  logic [3:0]        lane_drop_request;
  logic [3:0]        lane_tx_request;
  logic [3:0]        lane_block_lock;
  logic [3:0][6:0]   lane_eb_level;
  logic [3:0]        lane_eb_low;
  logic [3:0]        lane_eb_overflow;
  logic [3:0]        lane_eb_underflow;
  logic [3:0][15:0]  lane_adjust_count;
  logic [3:0][7:0]   lane_header_errors;
  logic [3:0][19:0]  lane_tx_data;

  // lane boundary, top registers
  logic [3:0]        insert_request;
  logic [3:0]        drop_request;
  logic [3:0]        tx_request;
  logic [3:0]        block_lock;
  logic [3:0][6:0]   eb_level;
  logic [3:0]        eb_low;
  logic [3:0]        eb_overflow;
  logic [3:0]        eb_underflow;
  logic [3:0][15:0]  adjust_count;
  logic [3:0][7:0]   header_errors;

  logic [3:0]        eb_read;
  logic [3:0][1:0]   eb_adjust;
  logic [3:0][3:0]   eb_adjust_seq;
  logic [3:0][131:0] tx_block;
  logic [3:0]        tx_block_valid;
  logic [3:0][22:0]  lane_seed_out;
  logic [3:0][5:0]   high_mark_out;
  logic [3:0][5:0]   low_mark_out;
  logic [3:0]        lane_enable;
  logic [3:0][1:0]   tx_pattern;
  logic [3:0][3:0]   eq_preset;

  // control
  logic [3:0]        used;
  logic              run;
  logic              flush;
  logic              arrived;
  logic [1:0]        arrived_type;
  logic              released;
  logic [1:0]        released_type;
  logic              alignment_error;
  logic              link_error;
  logic              aligned;
  logic              resyncing;
  logic [15:0]       alignment_errors;
  logic [15:0]       resyncs;

  // registers
  logic              access;
  logic              access_write;
  logic [13:0]       access_address;
  logic [31:0]       access_wdata;
  logic [31:0]       access_rdata;
  logic [2:0]        lane_count;
  logic              aux_defer;
  logic [3:0]        repeater_index;
  logic [3:0]        repeater_count;
  logic [5:0]        high_mark;
  logic [5:0]        low_mark;
  logic [3:0][22:0]  lane_seed;
  logic [7:0]        phy_repeater_mode;
  logic [7:0]        training_pattern;
  logic [31:0]       training_lane_set;
  logic [7:0]        downstream_pattern;
  logic [31:0]       downstream_lane_set;
  logic              lane_count_written;
  logic              resync_requested;
  logic              clear_error_requested;
  logic              pattern_written_zero;
  logic              pattern_written_nonzero;
  logic [7:0]        lane01_status;
  logic [7:0]        lane23_status;
  logic [7:0]        align_status;
  logic              aux_commit;
  logic [4:0]        aux_field_valid;
  logic [4:0][7:0]   aux_field_data;
  logic              aux_mode_valid;
  logic [7:0]        aux_mode_data;
  logic              downstream_commit;
  logic [4:0]        downstream_valid;
  logic [4:0][7:0]   downstream_data;

  // core reset, 64 cycles from core_rst_n: two synchronizer stages and 62 more
  reset_sync #(.STRETCH_CYCLES(62)) u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n(core_reset_n)
  );

  always_ff @(posedge core_clk) begin
    lane_reset_n <= {4{core_reset_n}};
  end

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .sync_rst_n(reg_reset_n)
  );

  sync_2ff #(.WIDTH(1)) u_core_reset_to_reg (
    .clk(reg_clk),
    .d(core_reset_n),
    .q(core_running_reg)
  );

  sync_2ff #(.WIDTH(1)) u_reg_reset_to_core (
    .clk(core_clk),
    .d(reg_reset_n),
    .q(reg_running_core)
  );

  // lanes
  lane u_lane0 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[0]),
    .rx_data(rx_data0),
    .rx_valid(rx_valid0),
    .eb_block(lane_eb_block[0]),
    .eb_valid(lane_eb_valid[0]),
    .eb_read(eb_read[0]),
    .eb_adjust(eb_adjust[0]),
    .eb_adjust_seq(eb_adjust_seq[0]),
    .eb_insert_request(lane_insert_request[0]),
    .eb_drop_request(lane_drop_request[0]),
    .tx_request(lane_tx_request[0]),
    .tx_block(tx_block[0]),
    .tx_block_valid(tx_block_valid[0]),
    .tx_data(lane_tx_data[0]),
    .tx_ready(tx_ready0),
    .lane_seed(lane_seed_out[0]),
    .eb_high_mark(high_mark_out[0]),
    .eb_low_mark(low_mark_out[0]),
    .lane_enable(lane_enable[0]),
    .tx_pattern(tx_pattern[0]),
    .block_lock(lane_block_lock[0]),
    .eb_level(lane_eb_level[0]),
    .eb_low(lane_eb_low[0]),
    .eb_overflow(lane_eb_overflow[0]),
    .eb_underflow(lane_eb_underflow[0]),
    .eb_adjust_count(lane_adjust_count[0]),
    .header_errors(lane_header_errors[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  lane u_lane1 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[1]),
    .rx_data(rx_data1),
    .rx_valid(rx_valid1),
    .eb_block(lane_eb_block[1]),
    .eb_valid(lane_eb_valid[1]),
    .eb_read(eb_read[1]),
    .eb_adjust(eb_adjust[1]),
    .eb_adjust_seq(eb_adjust_seq[1]),
    .eb_insert_request(lane_insert_request[1]),
    .eb_drop_request(lane_drop_request[1]),
    .tx_request(lane_tx_request[1]),
    .tx_block(tx_block[1]),
    .tx_block_valid(tx_block_valid[1]),
    .tx_data(lane_tx_data[1]),
    .tx_ready(tx_ready1),
    .lane_seed(lane_seed_out[1]),
    .eb_high_mark(high_mark_out[1]),
    .eb_low_mark(low_mark_out[1]),
    .lane_enable(lane_enable[1]),
    .tx_pattern(tx_pattern[1]),
    .block_lock(lane_block_lock[1]),
    .eb_level(lane_eb_level[1]),
    .eb_low(lane_eb_low[1]),
    .eb_overflow(lane_eb_overflow[1]),
    .eb_underflow(lane_eb_underflow[1]),
    .eb_adjust_count(lane_adjust_count[1]),
    .header_errors(lane_header_errors[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  lane u_lane2 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[2]),
    .rx_data(rx_data2),
    .rx_valid(rx_valid2),
    .eb_block(lane_eb_block[2]),
    .eb_valid(lane_eb_valid[2]),
    .eb_read(eb_read[2]),
    .eb_adjust(eb_adjust[2]),
    .eb_adjust_seq(eb_adjust_seq[2]),
    .eb_insert_request(lane_insert_request[2]),
    .eb_drop_request(lane_drop_request[2]),
    .tx_request(lane_tx_request[2]),
    .tx_block(tx_block[2]),
    .tx_block_valid(tx_block_valid[2]),
    .tx_data(lane_tx_data[2]),
    .tx_ready(tx_ready2),
    .lane_seed(lane_seed_out[2]),
    .eb_high_mark(high_mark_out[2]),
    .eb_low_mark(low_mark_out[2]),
    .lane_enable(lane_enable[2]),
    .tx_pattern(tx_pattern[2]),
    .block_lock(lane_block_lock[2]),
    .eb_level(lane_eb_level[2]),
    .eb_low(lane_eb_low[2]),
    .eb_overflow(lane_eb_overflow[2]),
    .eb_underflow(lane_eb_underflow[2]),
    .eb_adjust_count(lane_adjust_count[2]),
    .header_errors(lane_header_errors[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  lane u_lane3 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[3]),
    .rx_data(rx_data3),
    .rx_valid(rx_valid3),
    .eb_block(lane_eb_block[3]),
    .eb_valid(lane_eb_valid[3]),
    .eb_read(eb_read[3]),
    .eb_adjust(eb_adjust[3]),
    .eb_adjust_seq(eb_adjust_seq[3]),
    .eb_insert_request(lane_insert_request[3]),
    .eb_drop_request(lane_drop_request[3]),
    .tx_request(lane_tx_request[3]),
    .tx_block(tx_block[3]),
    .tx_block_valid(tx_block_valid[3]),
    .tx_data(lane_tx_data[3]),
    .tx_ready(tx_ready3),
    .lane_seed(lane_seed_out[3]),
    .eb_high_mark(high_mark_out[3]),
    .eb_low_mark(low_mark_out[3]),
    .lane_enable(lane_enable[3]),
    .tx_pattern(tx_pattern[3]),
    .block_lock(lane_block_lock[3]),
    .eb_level(lane_eb_level[3]),
    .eb_low(lane_eb_low[3]),
    .eb_overflow(lane_eb_overflow[3]),
    .eb_underflow(lane_eb_underflow[3]),
    .eb_adjust_count(lane_adjust_count[3]),
    .header_errors(lane_header_errors[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  assign tx_data0 = lane_tx_data[0];
  assign tx_data1 = lane_tx_data[1];
  assign tx_data2 = lane_tx_data[2];
  assign tx_data3 = lane_tx_data[3];

  // the flow stitches the top's own chains
  assign scan_out[43:32] = '0;

  // lane status input registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      insert_request <= '0;
      drop_request <= '0;
      tx_request <= '0;
      block_lock <= '0;
      eb_level <= '0;
      eb_low <= '0;
      eb_overflow <= '0;
      eb_underflow <= '0;
      adjust_count <= '0;
      header_errors <= '0;
    end else begin
      insert_request <= lane_insert_request;
      drop_request <= lane_drop_request;
      tx_request <= lane_tx_request;
      block_lock <= lane_block_lock;
      eb_level <= lane_eb_level;
      eb_low <= lane_eb_low;
      eb_overflow <= lane_eb_overflow;
      eb_underflow <= lane_eb_underflow;
      adjust_count <= lane_adjust_count;
      header_errors <= lane_header_errors;
    end
  end

  // lane setting output registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= used;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      lane_seed_out[n] <= lane_seed[n];
      high_mark_out[n] <= high_mark;
      low_mark_out[n] <= low_mark;
    end
  end

  // deskew and link state
  deskew u_deskew (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .run(run),
    .flush(flush),
    .used(used),
    .eb_block(lane_eb_block),
    .eb_valid(lane_eb_valid),
    .tx_block(tx_block),
    .tx_block_valid(tx_block_valid),
    .arrived(arrived),
    .arrived_type(arrived_type),
    .released(released),
    .released_type(released_type),
    .alignment_error(alignment_error)
  );

  link_control u_link_control (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane_count(lane_count),
    .lane_count_written(lane_count_written),
    .resync_requested(resync_requested),
    .clear_error_requested(clear_error_requested),
    .pattern_written_zero(pattern_written_zero),
    .pattern_written_nonzero(pattern_written_nonzero),
    .lock(block_lock),
    .level(eb_level),
    .overflow(eb_overflow),
    .underflow(eb_underflow),
    .insert_request(insert_request),
    .drop_request(drop_request),
    .tx_request(tx_request),
    .adjust_count(adjust_count),
    .arrived(arrived),
    .arrived_type(arrived_type),
    .released(released),
    .released_type(released_type),
    .alignment_error(alignment_error),
    .used(used),
    .run(run),
    .flush(flush),
    .eb_read(eb_read),
    .eb_adjust(eb_adjust),
    .eb_adjust_seq(eb_adjust_seq),
    .link_error(link_error),
    .aligned(aligned),
    .resyncing(resyncing),
    .alignment_errors(alignment_errors),
    .resyncs(resyncs)
  );

  // training
  train_upstream u_train_upstream (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lock(block_lock),
    .used(used),
    .aligned(aligned),
    .link_error(link_error),
    .lane01_status(lane01_status),
    .lane23_status(lane23_status),
    .align_status(align_status)
  );

  train_downstream u_train_downstream (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .downstream_pattern(downstream_pattern[3:0]),
    .downstream_lane_set(downstream_lane_set),
    .used(used),
    .link_error(link_error),
    .tx_pattern(tx_pattern),
    .eq_preset(eq_preset)
  );

  assign eq_preset0 = eq_preset[0];
  assign eq_preset1 = eq_preset[1];
  assign eq_preset2 = eq_preset[2];
  assign eq_preset3 = eq_preset[3];

  // aux and registers
  aux_snoop u_aux_snoop (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .aux_in_data(aux_in_data),
    .aux_in_start(aux_in_start),
    .aux_in_end(aux_in_end),
    .aux_in_valid(aux_in_valid),
    .aux_in_ready(aux_in_ready),
    .aux_out_data(aux_out_data),
    .aux_out_start(aux_out_start),
    .aux_out_end(aux_out_end),
    .aux_out_valid(aux_out_valid),
    .aux_out_ready(aux_out_ready),
    .repeater_index(repeater_index),
    .repeater_count(repeater_count),
    .aux_defer(aux_defer),
    .phy_repeater_mode(phy_repeater_mode),
    .training_pattern(training_pattern),
    .training_lane_set(training_lane_set),
    .lane01_status(lane01_status),
    .lane23_status(lane23_status),
    .align_status(align_status),
    .aux_commit(aux_commit),
    .aux_field_valid(aux_field_valid),
    .aux_field_data(aux_field_data),
    .aux_mode_valid(aux_mode_valid),
    .aux_mode_data(aux_mode_data),
    .downstream_commit(downstream_commit),
    .downstream_valid(downstream_valid),
    .downstream_data(downstream_data)
  );

  repeater_regs u_repeater_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .aux_commit(aux_commit),
    .aux_field_valid(aux_field_valid),
    .aux_field_data(aux_field_data),
    .aux_mode_valid(aux_mode_valid),
    .aux_mode_data(aux_mode_data),
    .downstream_commit(downstream_commit),
    .downstream_valid(downstream_valid),
    .downstream_data(downstream_data),
    .lock(block_lock),
    .aligned(aligned),
    .link_error(link_error),
    .resyncing(resyncing),
    .alignment_errors(alignment_errors),
    .resyncs(resyncs),
    .lane_level(eb_level),
    .lane_low(eb_low),
    .lane_overflow(eb_overflow),
    .lane_underflow(eb_underflow),
    .lane_header_errors(header_errors),
    .lane_adjust_count(adjust_count),
    .lane_count(lane_count),
    .aux_defer(aux_defer),
    .repeater_index(repeater_index),
    .repeater_count(repeater_count),
    .high_mark(high_mark),
    .low_mark(low_mark),
    .lane_seed(lane_seed),
    .phy_repeater_mode(phy_repeater_mode),
    .training_pattern(training_pattern),
    .training_lane_set(training_lane_set),
    .downstream_pattern(downstream_pattern),
    .downstream_lane_set(downstream_lane_set),
    .lane_count_written(lane_count_written),
    .resync_requested(resync_requested),
    .clear_error_requested(clear_error_requested),
    .pattern_written_zero(pattern_written_zero),
    .pattern_written_nonzero(pattern_written_nonzero)
  );

  reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
    .core_running(core_running_reg),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .reg_running(reg_running_core),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

endmodule
