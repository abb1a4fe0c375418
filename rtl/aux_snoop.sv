module aux_snoop (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      aux_in_data,
  input  logic            aux_in_start,
  input  logic            aux_in_end,
  input  logic            aux_in_valid,
  output logic            aux_in_ready,
  output logic [7:0]      aux_out_data,
  output logic            aux_out_start,
  output logic            aux_out_end,
  output logic            aux_out_valid,
  input  logic            aux_out_ready,

  input  logic [3:0]      repeater_index,
  input  logic [3:0]      repeater_count,
  input  logic            aux_defer,
  input  logic [7:0]      phy_repeater_mode,
  input  logic [7:0]      training_pattern,
  input  logic [31:0]     training_lane_set,
  input  logic [7:0]      lane01_status,
  input  logic [7:0]      lane23_status,
  input  logic [7:0]      align_status,

  output logic            aux_commit,
  output logic [4:0]      aux_field_valid,
  output logic [4:0][7:0] aux_field_data,
  output logic            aux_mode_valid,
  output logic [7:0]      aux_mode_data,
  output logic            downstream_commit,
  output logic [4:0]      downstream_valid,
  output logic [4:0][7:0] downstream_data
);

  localparam logic [7:0] ANSWER_ACK = 8'h00;
  localparam logic [7:0] ANSWER_NACK = 8'h10;
  localparam logic [7:0] ANSWER_DEFER = 8'h20;
  localparam logic [7:0] ANSWER_PASS = 8'hFF;

  localparam logic [3:0] COMMAND_WRITE = 4'b1000;
  localparam logic [3:0] COMMAND_READ = 4'b1001;

  typedef enum logic [2:0] {
    RECEIVE,
    SETTLE,
    DECIDE,
    COMMIT,
    REPLY
  } state_t;

  state_t state;

  logic        take;
  logic        closed;
  logic        closed_next;
  logic        reply_done;

  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_start;
  logic        byte_end;

  logic        open;
  logic [4:0]  byte_count;
  logic [3:0]  command;
  logic [19:0] address;
  logic [7:0]  length;
  logic        data_byte;

  logic        delayed_valid;
  logic [7:0]  delayed_data;
  logic [3:0]  delayed_index;

  logic        index_valid;
  logic [11:0] own_base;
  logic [7:0]  downstream_high;
  logic [11:0] downstream_base;
  logic        common_enable;
  logic        downstream_sink;
  logic [7:0]  count_byte;

  logic [11:0] own_difference;
  logic        own_high;
  logic [11:0] downstream_difference;
  logic        downstream_high_match;
  logic        common_match;

  logic        own_hit;
  logic [6:0]  own_offset;
  logic        common_hit;
  logic [2:0]  common_offset;
  logic        downstream_hit;
  logic [4:0]  downstream_offset;

  logic [6:0]  own_position;
  logic [4:0]  common_position;
  logic [4:0]  downstream_position;

  logic        field_commit;
  logic        downstream_update;
  logic        native_write;
  logic        native_read;
  logic        claimed;
  logic        malformed;
  logic [7:0]  answer;
  logic [4:0]  reply_count;
  logic        reply_own;
  logic [6:0]  reply_offset;
  logic [7:0]  reply_byte;

  // input stage
  assign take = aux_in_valid && aux_in_ready;
  assign reply_done = aux_out_valid && aux_out_ready && aux_out_end;
  assign closed_next = (closed && !reply_done) || (take && aux_in_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
      aux_in_ready <= 1'b0;
      byte_valid <= 1'b0;
    end else begin
      closed <= closed_next;
      aux_in_ready <= !closed_next;
      byte_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      byte_data <= aux_in_data;
      byte_start <= aux_in_start;
      byte_end <= aux_in_end;
    end
  end

  // request fields
  assign data_byte = byte_valid && open && !byte_start && byte_count >= 5'd4 && byte_count < 5'd20;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      byte_count <= '0;
      command <= '0;
      address <= '0;
      length <= '0;
    end else if (byte_valid) begin
      if (byte_start) begin
        open <= !byte_end;
        byte_count <= 5'd1;
        command <= byte_data[7:4];
        address[19:16] <= byte_data[3:0];
      end else if (open) begin
        open <= !byte_end;
        if (byte_count != 5'd31) begin
          byte_count <= byte_count + 5'd1;
        end
        case (byte_count)
          5'd1: address[15:8] <= byte_data;
          5'd2: address[7:0] <= byte_data;
          5'd3: length <= byte_data;
          default: begin
          end
        endcase
      end else begin
        byte_count <= '0;
      end
    end
  end

  // data bytes wait one stage for the address compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= data_byte;
    end
  end

  always_ff @(posedge clk) begin
    delayed_data <= byte_data;
    delayed_index <= byte_count[3:0] - 4'd4;
  end

  // field bases from REPEATER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      own_base <= 12'h010;
      downstream_high <= 8'h00;
      downstream_base <= 12'h102;
      downstream_sink <= 1'b1;
      common_enable <= 1'b0;
      count_byte <= 8'h00;
    end else begin
      index_valid <= repeater_index >= 4'd1 && repeater_index <= 4'd8;
      case (repeater_index)
        4'd2: own_base <= 12'h060;
        4'd3: own_base <= 12'h0B0;
        4'd4: own_base <= 12'h100;
        4'd5: own_base <= 12'h150;
        4'd6: own_base <= 12'h1A0;
        4'd7: own_base <= 12'h1F0;
        4'd8: own_base <= 12'h240;
        default: own_base <= 12'h010;
      endcase
      // repeater 1 trains the sink, every other repeater the one below it
      downstream_sink <= repeater_index <= 4'd1;
      if (repeater_index <= 4'd1) begin
        downstream_high <= 8'h00;
        downstream_base <= 12'h102;
      end else begin
        downstream_high <= 8'hF0;
        downstream_base <= own_base - 12'h050;
      end
      common_enable <= repeater_index >= 4'd1 && repeater_index <= 4'd8 && repeater_index == repeater_count;
      case (repeater_count)
        4'd1: count_byte <= 8'h80;
        4'd2: count_byte <= 8'h40;
        4'd3: count_byte <= 8'h20;
        4'd4: count_byte <= 8'h10;
        4'd5: count_byte <= 8'h08;
        4'd6: count_byte <= 8'h04;
        4'd7: count_byte <= 8'h02;
        4'd8: count_byte <= 8'h01;
        default: count_byte <= 8'h00;
      endcase
    end
  end

  // address compare, two stages
  always_ff @(posedge clk) begin
    own_difference <= address[11:0] - own_base;
    own_high <= address[19:12] == 8'hF0;
    downstream_difference <= address[11:0] - downstream_base;
    downstream_high_match <= address[19:12] == downstream_high;
    common_match <= address[19:3] == 17'h1E000;
  end

  // A write to the sink may start up to 15 bytes below its training bytes. A
  // write to the repeater below counts only when it starts in that repeater's
  // field, because only then does that repeater take it.
  always_ff @(posedge clk) begin
    own_hit <= index_valid && own_high && own_difference < 12'h050;
    own_offset <= own_difference[6:0];
    common_hit <= common_enable && common_match;
    common_offset <= address[2:0];
    downstream_hit <= index_valid && downstream_high_match
                   && (downstream_difference <= 12'h004 || (downstream_sink && downstream_difference >= 12'hFF1));
    downstream_offset <= downstream_difference[4:0];
  end

  // staged write bytes
  assign own_position = own_offset + {3'd0, delayed_index};
  assign common_position = {2'd0, common_offset} + {1'b0, delayed_index};
  assign downstream_position = downstream_offset + {1'b0, delayed_index};

  always_ff @(posedge clk) begin
    if (!rst_n || (byte_valid && byte_start)) begin
      aux_field_valid <= '0;
      aux_mode_valid <= 1'b0;
      downstream_valid <= '0;
    end else if (delayed_valid) begin
      for (int k = 0; k < 5; k++) begin
        if (own_hit && own_position == 7'(k)) begin
          aux_field_valid[k] <= 1'b1;
        end
        if (downstream_hit && downstream_position == 5'(k)) begin
          downstream_valid[k] <= 1'b1;
        end
      end
      if (common_hit && common_position == 5'd3) begin
        aux_mode_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delayed_valid) begin
      for (int k = 0; k < 5; k++) begin
        if (own_position == 7'(k)) begin
          aux_field_data[k] <= delayed_data;
        end
        if (downstream_position == 5'(k)) begin
          downstream_data[k] <= delayed_data;
        end
      end
      if (common_position == 5'd3) begin
        aux_mode_data <= delayed_data;
      end
    end
  end

  // answer
  assign native_write = command == COMMAND_WRITE;
  assign native_read = command == COMMAND_READ;
  assign claimed = (native_write || native_read) && byte_count >= 5'd4 && (own_hit || common_hit);
  assign malformed = length > 8'd15
                  || (native_write && byte_count != length[4:0] + 5'd5)
                  || (native_read && byte_count != 5'd4);

  always_comb begin
    if (!claimed) begin
      answer = ANSWER_PASS;
    end else if (aux_defer) begin
      answer = ANSWER_DEFER;
    end else if (malformed) begin
      answer = ANSWER_NACK;
    end else begin
      answer = ANSWER_ACK;
    end
  end

  // parser state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RECEIVE;
      field_commit <= 1'b0;
      downstream_update <= 1'b0;
      reply_count <= '0;
      reply_own <= 1'b0;
      reply_offset <= '0;
      aux_out_valid <= 1'b0;
      aux_out_data <= '0;
      aux_out_start <= 1'b0;
      aux_out_end <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          if (byte_valid && byte_end) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= COMMIT;
          field_commit <= answer == ANSWER_ACK && native_write;
          downstream_update <= native_write && byte_count >= 5'd5 && downstream_hit;
          reply_count <= (answer == ANSWER_ACK && native_read) ? length[4:0] + 5'd1 : 5'd0;
          reply_own <= own_hit;
          reply_offset <= own_hit ? own_offset : {4'd0, common_offset};
          aux_out_data <= answer;
        end
        COMMIT: begin
          state <= REPLY;
          field_commit <= 1'b0;
          downstream_update <= 1'b0;
          aux_out_valid <= 1'b1;
          aux_out_start <= 1'b1;
          aux_out_end <= reply_count == 5'd0;
        end
        REPLY: begin
          if (aux_out_valid && aux_out_ready) begin
            if (reply_count != 5'd0) begin
              aux_out_data <= reply_byte;
              aux_out_start <= 1'b0;
              aux_out_end <= reply_count == 5'd1;
              reply_count <= reply_count - 5'd1;
              reply_offset <= reply_offset + 7'd1;
            end else begin
              aux_out_valid <= 1'b0;
              aux_out_start <= 1'b0;
              aux_out_end <= 1'b0;
              state <= RECEIVE;
            end
          end
        end
        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

  // the register file takes the staged bytes during COMMIT, so the ACK that
  // follows sees them in place
  assign aux_commit = field_commit;
  assign downstream_commit = downstream_update;

  // read bytes
  always_comb begin
    reply_byte = 8'h00;
    if (reply_own) begin
      case (reply_offset)
        7'h00: reply_byte = training_pattern;
        7'h01: reply_byte = training_lane_set[7:0];
        7'h02: reply_byte = training_lane_set[15:8];
        7'h03: reply_byte = training_lane_set[23:16];
        7'h04: reply_byte = training_lane_set[31:24];
        7'h20: reply_byte = lane01_status;
        7'h21: reply_byte = lane23_status;
        7'h22: reply_byte = align_status;
        default: reply_byte = 8'h00;
      endcase
    end else begin
      case (reply_offset)
        7'h00: reply_byte = 8'h20;
        7'h01: reply_byte = 8'h1E;
        7'h02: reply_byte = count_byte;
        7'h03: reply_byte = phy_repeater_mode;
        7'h04: reply_byte = 8'h04;
        7'h05: reply_byte = 8'h00;
        7'h06: reply_byte = 8'h02;
        7'h07: reply_byte = 8'h07;
        default: reply_byte = 8'h00;
      endcase
    end
  end

endmodule
