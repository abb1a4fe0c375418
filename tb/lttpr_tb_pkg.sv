`timescale 1ns / 1ps

package lttpr_tb_pkg;

  typedef enum logic [2:0] {
    KIND_DATA,
    KIND_ALIGN,
    KIND_FILL,
    KIND_CONTROL,
    KIND_TPS1,
    KIND_TPS2,
    KIND_FILL_FLIP,
    KIND_BAD
  } kind_t;

  localparam logic [3:0] HEADER_DATA = 4'b0011;
  localparam logic [3:0] HEADER_CONTROL = 4'b1100;
  localparam logic [7:0] TYPE_ALIGN = 8'h4B;
  localparam logic [7:0] TYPE_FILL = 8'h1E;
  localparam logic [7:0] TYPE_TPS2 = 8'h2D;
  localparam logic [127:0] ALIGN_PAYLOAD = 128'h4B;
  localparam logic [127:0] FILL_PAYLOAD = 128'h1E;
  localparam logic [127:0] TPS1_PAYLOAD = {16{8'h55}};
  localparam logic [127:0] TPS2_PAYLOAD = 128'h0F0E0D0C_0B0A0908_07060504_0302012D;
  localparam logic [22:0] RESET_SEEDS[4] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB};
  localparam logic [7:0] CONTROL_TYPES[8] = '{8'h99, 8'h66, 8'hA5, 8'h3C, 8'h0F, 8'hF0, 8'h81, 8'h7E};

  // scrambler

  function automatic logic [22:0] lfsr_next(input logic [22:0] state);
    return {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
  endfunction

  function automatic logic [127:0] keystream(input logic [22:0] state);
    logic [127:0] bits;
    for (int k = 0; k < 128; k++) begin
      bits[k] = state[22];
      state = lfsr_next(state);
    end
    return bits;
  endfunction

  function automatic logic [22:0] lfsr_advance(input logic [22:0] state, input int steps);
    for (int k = 0; k < steps; k++) state = lfsr_next(state);
    return state;
  endfunction

  // the first 23 outputs of a state are its own bits, high bit first
  function automatic logic [22:0] state_from_keystream(input logic [22:0] first_bits);
    logic [22:0] state;
    for (int k = 0; k < 23; k++) state[22 - k] = first_bits[k];
    return state;
  endfunction

  // tagged payloads

  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [95:0] hash96(input int lane, input logic [23:0] position);
    logic [31:0] word0, word1, word2;
    word0 = mix32(32'(position) * 32'h9E3779B1 + 32'(lane) * 32'h7F4A7C15 + 32'h12345678);
    word1 = mix32(word0 ^ 32'h6B43A9B5);
    word2 = mix32(word1 ^ 32'h85EBCA6B);
    return {word2, word1, word0};
  endfunction

  function automatic logic [127:0] data_payload(input int lane, input logic [23:0] position);
    return {hash96(lane, position), position, 4'(lane), 4'hA};
  endfunction

  function automatic logic [127:0] control_payload(input logic [7:0] block_type, input int lane,
                                                   input logic [23:0] position);
    logic [95:0] hash;
    hash = hash96(lane, position);
    return {hash[87:0], position, 4'(lane), 4'hC, block_type};
  endfunction

  // random numbers independent of $urandom

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    if (state == 0) state = 32'h1234567;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic string kind_name(input kind_t kind);
    case (kind)
      KIND_DATA: return "data";
      KIND_ALIGN: return "ALIGN";
      KIND_FILL: return "FILL";
      KIND_CONTROL: return "control";
      KIND_TPS1: return "TPS1";
      KIND_TPS2: return "TPS2";
      KIND_FILL_FLIP: return "FILL with a flipped type bit";
      default: return "invalid";
    endcase
  endfunction

endpackage
