`timescale 1ns / 1ps

module lttpr_tb;
  import lttpr_tb_pkg::*;

  localparam int RING = 4096;
  localparam int MESSAGE_LIMIT = 30;
  localparam int LATENCY_LIMIT = 28;

  // Where LANE_ADJUSTn is compared, FILL blocks stand alone, because an insert and a drop in one run of FILL
  // blocks cancel where the bench can see them.
  localparam int SINGLE_FILL_GAPS[8] = '{14, 6, 9, 3, 12, 1, 13, 5};

  // clocks, resets and ports

  real         core_period;
  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;

  logic [19:0] rx_data[4];
  logic        rx_valid[4];
  logic [19:0] tx_data[4];
  logic        tx_ready[4];
  logic [3:0]  eq_preset[4];

  logic [7:0]  aux_in_data;
  logic        aux_in_start;
  logic        aux_in_end;
  logic        aux_in_valid;
  logic        aux_in_ready;
  logic [7:0]  aux_out_data;
  logic        aux_out_start;
  logic        aux_out_end;
  logic        aux_out_valid;
  logic        aux_out_ready;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [43:0] scan_out;

  lttpr dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rx_data0     (rx_data[0]),
    .rx_data1     (rx_data[1]),
    .rx_data2     (rx_data[2]),
    .rx_data3     (rx_data[3]),
    .rx_valid0    (rx_valid[0]),
    .rx_valid1    (rx_valid[1]),
    .rx_valid2    (rx_valid[2]),
    .rx_valid3    (rx_valid[3]),
    .tx_data0     (tx_data[0]),
    .tx_data1     (tx_data[1]),
    .tx_data2     (tx_data[2]),
    .tx_data3     (tx_data[3]),
    .tx_ready0    (tx_ready[0]),
    .tx_ready1    (tx_ready[1]),
    .tx_ready2    (tx_ready[2]),
    .tx_ready3    (tx_ready[3]),
    .eq_preset0   (eq_preset[0]),
    .eq_preset1   (eq_preset[1]),
    .eq_preset2   (eq_preset[2]),
    .eq_preset3   (eq_preset[3]),
    .aux_in_data  (aux_in_data),
    .aux_in_start (aux_in_start),
    .aux_in_end   (aux_in_end),
    .aux_in_valid (aux_in_valid),
    .aux_in_ready (aux_in_ready),
    .aux_out_data (aux_out_data),
    .aux_out_start(aux_out_start),
    .aux_out_end  (aux_out_end),
    .aux_out_valid(aux_out_valid),
    .aux_out_ready(aux_out_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_in      (44'd0),
    .scan_out     (scan_out)
  );

  // run state

  string       test_name;
  longint      trace_until;
  int          test_seed;
  longint      cycle;
  longint      watchdog_cycles;
  int          errors;
  logic [31:0] rng;

  function automatic void fail(input string text);
    errors++;
    if (errors <= MESSAGE_LIMIT) $display("ERROR: cycle %0d: %s", cycle, text);
  endfunction

  function automatic int random_below(input int limit);
    rng = xorshift(rng);
    return int'(rng % 32'(limit));
  endfunction

  initial begin
    core_period = 0.941;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // stream plan, common to all lanes

  kind_t        plan_kind[RING];
  logic [7:0]   plan_type[RING];
  logic [131:0] plan_block[4][RING];
  int           plan_end;
  int           plan_frame;
  int           plan_gaps[8];
  int           plan_gap_count;
  int           plan_control_period;
  logic [22:0]  plan_seed[4];
  logic [22:0]  plan_next_seed[4];
  logic         plan_seed_change;
  logic [22:0]  plan_state[4];
  int           plan_since_fill;
  int           plan_gap_index;
  logic         plan_sparse;
  logic         plan_drawn;
  int           plan_frame_low;
  int           plan_frame_span;
  int           plan_align_next;
  int           plan_sparse_percent;
  logic [31:0]  plan_rng;

  function automatic void plan_start(input int frame, input int gaps[8], input int gap_count,
                                     input int control_period, input logic [22:0] seeds[4]);
    plan_frame = frame;
    plan_gaps = gaps;
    plan_gap_count = gap_count;
    plan_control_period = control_period;
    plan_seed = seeds;
    plan_state = seeds;
    plan_seed_change = 1'b0;
    plan_since_fill = 0;
    plan_gap_index = 0;
    plan_end = 0;
    plan_sparse = 1'b0;
    plan_drawn = 1'b0;
  endfunction

  // Frames of `low` to `low` + `span` - 1 blocks, each drawn anew, and with a gap count of 0 FILL gaps of 0 to 15
  // blocks, `sparse_percent` of them 15. The draws use a generator of their own, so the stream depends on the
  // seed alone and not on when the sources reach it.
  function automatic void plan_draw(input int low, input int span, input int sparse_percent);
    plan_drawn = 1'b1;
    plan_frame_low = low;
    plan_frame_span = span;
    plan_sparse_percent = sparse_percent;
    plan_align_next = 0;
    plan_rng = 32'h6A09E667 ^ 32'(test_seed * 104729);
  endfunction

  function automatic int plan_random(input int limit);
    plan_rng = xorshift(plan_rng);
    return int'(plan_rng % 32'(limit));
  endfunction

  function automatic logic plan_align_at(input int position);
    if (plan_drawn) return position == plan_align_next;
    return position % plan_frame == 0;
  endfunction

  function automatic logic plan_safe(input logic [7:0] block_type);
    logic [127:0] bits;
    for (int lane = 0; lane < 4; lane++) begin
      bits = keystream(plan_state[lane]);
      if ((block_type ^ bits[7:0]) == TYPE_ALIGN || (block_type ^ bits[7:0]) == TYPE_TPS2) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic plan_fill_fits(input logic [22:0] states[4]);
    logic [127:0] bits;
    for (int lane = 0; lane < 4; lane++) begin
      bits = keystream(states[lane]);
      if ((TYPE_FILL ^ bits[7:0]) == TYPE_ALIGN || (TYPE_FILL ^ bits[7:0]) == TYPE_TPS2) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A sparse plan keeps 15 other blocks between two FILL blocks. The FILL block comes one position early where
  // the position after this one could not take it, because it holds an ALIGN block or its scrambled type byte
  // would read as ALIGN or TPS2 on some lane.
  function automatic logic plan_fill_due(input int position);
    logic [22:0] states[4];
    if (plan_since_fill == 13 && plan_align_at(position + 1)) return !plan_fill_fits(plan_seed);
    if (plan_since_fill < 14) return 1'b0;
    if (plan_align_at(position + 1)) return 1'b1;
    for (int lane = 0; lane < 4; lane++) states[lane] = lfsr_advance(plan_state[lane], 128);
    return !plan_fill_fits(states);
  endfunction

  function automatic void plan_extend();
    int           position;
    kind_t        kind;
    logic [7:0]   block_type;
    logic [127:0] payload;

    position = plan_end;
    block_type = 8'h00;
    if (plan_align_at(position)) begin
      kind = KIND_ALIGN;
    end else if (plan_since_fill >= plan_gaps[plan_gap_index] && plan_safe(TYPE_FILL)) begin
      kind = KIND_FILL;
    end else if (plan_sparse && plan_fill_due(position) && plan_safe(TYPE_FILL)) begin
      kind = KIND_FILL;
    end else if (plan_control_period != 0 && position % plan_control_period == plan_control_period - 1) begin
      kind = KIND_DATA;
      for (int n = 7; n >= 0; n--) begin
        if (plan_safe(CONTROL_TYPES[n])) begin
          kind = KIND_CONTROL;
          block_type = CONTROL_TYPES[n];
        end
      end
    end else begin
      kind = KIND_DATA;
    end

    if (kind != KIND_FILL && plan_since_fill >= 15) fail($sformatf("stream plan breaks the FILL rule at %0d", position));
    if (kind == KIND_FILL) begin
      plan_since_fill = 0;
      // a gap count of 0 draws every gap at random
      if (plan_gap_count == 0 && plan_drawn)
        plan_gaps[0] = plan_random(100) < plan_sparse_percent ? 15 : plan_random(15);
      else if (plan_gap_count == 0) plan_gaps[0] = random_below(15);
      else plan_gap_index = (plan_gap_index + 1) % plan_gap_count;
    end else begin
      plan_since_fill++;
    end

    if (kind == KIND_ALIGN && plan_drawn) begin
      plan_frame = plan_frame_low + plan_random(plan_frame_span);
      plan_align_next = position + plan_frame;
    end
    if (kind == KIND_ALIGN && plan_seed_change) begin
      plan_seed = plan_next_seed;
      plan_seed_change = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      case (kind)
        KIND_DATA: payload = data_payload(lane, 24'(position));
        KIND_ALIGN: payload = ALIGN_PAYLOAD;
        KIND_FILL: payload = FILL_PAYLOAD;
        default: payload = control_payload(block_type, lane, 24'(position));
      endcase
      if (kind == KIND_ALIGN) begin
        plan_state[lane] = plan_seed[lane];
      end else begin
        payload = payload ^ keystream(plan_state[lane]);
        plan_state[lane] = lfsr_advance(plan_state[lane], 128);
      end
      plan_block[lane][position%RING] = {payload, kind == KIND_DATA ? HEADER_DATA : HEADER_CONTROL};
    end
    plan_kind[position%RING] = kind;
    plan_type[position%RING] = block_type;
    plan_end++;
  endfunction

  function automatic void plan_reach(input int position);
    while (plan_end <= position) plan_extend();
  endfunction

  function automatic kind_t kind_at(input int position);
    if (position < 0 || position >= plan_end || position < plan_end - RING) return KIND_BAD;
    return plan_kind[position%RING];
  endfunction

  function automatic int next_nonfill(input int position);
    plan_reach(position + 20);
    while (kind_at(position) == KIND_FILL) position++;
    return position;
  endfunction

  function automatic int fills_between(input int first, input int last);
    int count = 0;
    for (int position = first + 1; position < last; position++) if (kind_at(position) == KIND_FILL) count++;
    return count;
  endfunction

  // model check of the plan and the serializer

  logic [31:0] case_params[64];
  logic [19:0] case_words[16384];

  task automatic check_stream_against_model();
    int           base = 0;
    int           word_base = 0;
    int           gaps[8];
    logic [22:0]  seeds[4];
    int           offsets[4];
    int           frame, control_period, words, compared, wrong;
    logic [151:0] bits;
    int           count, position;

    $readmemh("tests/cases/stream_params.hex", case_params);
    $readmemh("tests/cases/stream_words.hex", case_words);
    compared = 0;
    wrong = 0;
    while (case_params[base] != 0) begin
      frame = int'(case_params[base]);
      control_period = int'(case_params[base+1]);
      words = int'(case_params[base+2]);
      for (int n = 0; n < 8; n++) gaps[n] = int'(case_params[base+3+n]);
      for (int lane = 0; lane < 4; lane++) seeds[lane] = case_params[base+11+lane][22:0];
      for (int lane = 0; lane < 4; lane++) offsets[lane] = int'(case_params[base+15+lane]);
      plan_start(frame, gaps, 8, control_period, seeds);
      for (int lane = 0; lane < 4; lane++) begin
        bits = '0;
        count = offsets[lane];
        position = 0;
        for (int word = 0; word < words; word++) begin
          while (count < 20) begin
            plan_reach(position);
            bits[count+:132] = plan_block[lane][position%RING];
            count += 132;
            position++;
          end
          if (bits[19:0] !== case_words[word_base+word]) wrong++;
          compared++;
          bits = bits >> 20;
          count -= 20;
        end
        word_base += words;
      end
      base += 19;
    end
    if (compared == 0) fail("no reference words in tests/cases/stream_words.hex");
    if (wrong != 0) fail($sformatf("stream generator differs from the model in %0d of %0d words", wrong, compared));
  endtask

  // pattern generators: four receive lanes and the transmit reference

  int          pattern_mode[5];
  int          pattern_words[5];
  int          pattern_cycles[5];
  int          pattern_level[5];
  int          pattern_band[5];
  logic        pattern_even[5];
  logic        pattern_bunch[5];
  logic        pattern_falling[5];
  int          pattern_hold[5];
  logic [31:0] pattern_rng[5];

  localparam int PATTERN_OFF = 0;
  localparam int PATTERN_PACED = 1;

  // `words` in `cycles` over the long run, each gap placed at random
  function automatic void pattern_rate(input int index, input int words, input int cycles);
    if (pattern_mode[index] == PATTERN_PACED) pattern_level[index] = pattern_level[index] * cycles / pattern_cycles[index];
    else pattern_level[index] = pattern_band[index] * cycles / 2;
    pattern_mode[index] = PATTERN_PACED;
    pattern_words[index] = words;
    pattern_cycles[index] = cycles;
  endfunction

  // The level is the count of words ahead of the long-run rate, in units of 1/cycles. Holding it between 0 and
  // 2 words (the band) keeps every interval within the interface's bound, and a random walk between the two
  // walls uses all of it.
  function automatic logic pattern_next(input int index);
    int   words, cycles;
    logic gap;
    if (pattern_mode[index] != PATTERN_PACED) return 1'b0;
    words = pattern_words[index];
    cycles = pattern_cycles[index];
    pattern_rng[index] = xorshift(pattern_rng[index]);
    gap = (pattern_rng[index] % 32'(cycles)) < 32'(cycles - words);
    if (gap && pattern_level[index] < words) gap = 1'b0;
    if (!gap && pattern_level[index] + cycles - words > pattern_band[index] * cycles) gap = 1'b1;
    // evenly spaced gaps keep the level within one gap's step
    if (pattern_even[index]) gap = pattern_level[index] + cycles - words > words;

    // Bunched gaps run the level from one wall to the other, so words come in the longest runs that the band
    // allows and the gaps follow each other as closely as it allows.
    if (pattern_bunch[index]) begin
      if (pattern_falling[index] && pattern_level[index] < words) pattern_falling[index] = 1'b0;
      if (!pattern_falling[index] && pattern_level[index] + cycles - words > pattern_band[index] * cycles)
        pattern_falling[index] = 1'b1;
      gap = pattern_falling[index];
    end

    // a held pattern stays at its upper or lower wall, as early or as late as the band allows
    if (pattern_hold[index] > 0) gap = pattern_level[index] + cycles - words > pattern_band[index] * cycles;
    if (pattern_hold[index] < 0) gap = pattern_level[index] >= words;
    pattern_level[index] += gap ? -words : cycles - words;
    return !gap;
  endfunction

  // receive sources

  logic         lane0_valid;
  logic         source_on[4];
  longint       source_start[4];
  int           source_position[4];
  logic [151:0] source_bits[4];
  int           source_count[4];
  int           source_pending_position[4][$];
  int           source_pending_end[4][$];
  logic         source_follow_lane0[4];
  int           header_error_positions[4][$];
  logic [3:0]   header_error_value;
  int           flip_lane;
  int           flip_position;
  logic [127:0] flip_mask;
  longint       rx_last[4][RING];
  int           rx_last_position[4][RING];
  int           max_source_position;

  function automatic void source_load(input int lane);
    int           position;
    logic [131:0] block;

    position = source_position[lane];
    plan_reach(position);
    block = plan_block[lane][position%RING];
    if (header_error_positions[lane].size() != 0 && header_error_positions[lane][0] == position) begin
      void'(header_error_positions[lane].pop_front());
      block[3:0] = header_error_value;
      header_error_value = header_error_value + 4'd5;
      if (header_error_value == HEADER_DATA || header_error_value == HEADER_CONTROL)
        header_error_value = header_error_value + 4'd1;
    end
    if (lane == flip_lane && position == flip_position) block[131:4] = block[131:4] ^ flip_mask;
    source_bits[lane][source_count[lane]+:132] = block;
    source_pending_position[lane].push_back(position);
    source_pending_end[lane].push_back(source_count[lane] + 131);
    source_count[lane] += 132;
    source_position[lane]++;
    if (source_position[lane] > max_source_position) max_source_position = source_position[lane];
  endfunction

  function automatic void source_begin(input int lane, input longint start, input int offset, input int position = 0);
    source_on[lane] = 1'b1;
    source_start[lane] = start;
    source_position[lane] = position;
    source_count[lane] = offset;
    source_bits[lane] = '0;
    for (int bit_index = 0; bit_index < offset; bit_index++) begin
      rng = xorshift(rng);
      source_bits[lane][bit_index] = rng[7];
    end
    source_pending_position[lane].delete();
    source_pending_end[lane].delete();
  endfunction

  function automatic logic [19:0] source_word(input int lane);
    logic [19:0] word;
    while (source_count[lane] < 20) source_load(lane);
    word = source_bits[lane][19:0];
    while (source_pending_end[lane].size() != 0 && source_pending_end[lane][0] < 20) begin
      rx_last[lane][source_pending_position[lane][0]%RING] = cycle + 1;
      rx_last_position[lane][source_pending_position[lane][0]%RING] = source_pending_position[lane][0];
      void'(source_pending_position[lane].pop_front());
      void'(source_pending_end[lane].pop_front());
    end
    foreach (source_pending_end[lane][n]) source_pending_end[lane][n] -= 20;
    source_bits[lane] = source_bits[lane] >> 20;
    source_count[lane] -= 20;
    return word;
  endfunction

  // Steered receive strobes. The lanes in steer_lanes hold their strobes at one wall of the band, and at the
  // other (steer_hold) from 2 blocks after an ALIGN block up to FILL block 1 of its frame. Lane steer_lane
  // names the window by the block that its serializer loads next.
  int         steer_lane;
  logic [3:0] steer_lanes;
  int         steer_hold;

  function automatic void steer();
    int   position = source_position[steer_lane];
    int   align = position;
    int   fills = 0;
    logic window;
    while (align > position - 80 && kind_at(align) != KIND_ALIGN) begin
      if (kind_at(align) == KIND_FILL) fills++;
      align--;
    end
    window = kind_at(align) == KIND_ALIGN && position >= align + 2 && fills <= 1;
    for (int lane = 0; lane < 4; lane++) if (steer_lanes[lane]) pattern_hold[lane] = window ? steer_hold : -steer_hold;
  endfunction

  // transmit reference

  int          ready_delay[4];
  logic        ready_before[4];
  logic [19:0] data_before[4];
  logic        ready_stall_armed[4];
  longint      ready_stall_block[4];
  int          ready_stall_words[4];
  int          ready_extra_words[4];
  logic [15:0] ready_history;

  // Parted transmit lanes. A lane's level is its count of ready cycles ahead of the reference's rate, in units
  // of 1/cycles. Each lane's level stays within a span of 2 words over its history and each pair's count
  // difference within a span of 3, which is the interface's rule for every interval. A following lane takes
  // the reference part_delay cycles late. A lane ahead takes a ready cycle whenever the rules allow it, and a
  // lane behind only when they force it. With part_follow set, they stop once they are part_lead words apart,
  // and the lane ahead then takes the reference's cycles and a lane behind the same cycles part_lead cycles
  // later.
  localparam int ROLE_FOLLOW = 0;
  localparam int ROLE_AHEAD = 1;
  localparam int ROLE_BEHIND = 2;

  logic part_on;
  logic part_follow;
  int   part_lead;
  int   part_role[4];
  int   part_delay[4];
  int   part_first[4];
  int   part_count[4];
  int   part_level[4];
  int   part_level_low[4];
  int   part_level_high[4];
  int   part_apart_low[4][4];
  int   part_apart_high[4][4];
  logic part_broken;

  function automatic void part_restart();
    part_broken = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      part_count[lane] = 0;
      part_level[lane] = 0;
      part_level_low[lane] = 0;
      part_level_high[lane] = 0;
      for (int other = 0; other < 4; other++) begin
        part_apart_low[lane][other] = 0;
        part_apart_high[lane][other] = 0;
      end
    end
  endfunction

  function automatic void part_roles(input int roles[4], input int lead, input logic follow);
    part_role = roles;
    part_lead = lead;
    part_follow = follow;
    part_on = 1'b1;
  endfunction

  function automatic logic part_may_take(input int lane);
    return part_level[lane] + pattern_cycles[4] - pattern_words[4] <= part_level_low[lane] + 2 * pattern_cycles[4];
  endfunction

  function automatic logic part_may_skip(input int lane);
    return part_level[lane] - pattern_words[4] >= part_level_high[lane] - 2 * pattern_cycles[4];
  endfunction

  function automatic int part_apart(input int lane, input int other, input logic take[4]);
    return part_count[lane] + int'(take[lane]) - part_count[other] - int'(take[other]);
  endfunction

  function automatic void part_step(input logic [15:0] history, output logic take[4]);
    int   lead;
    int   apart;
    logic reached;

    for (int lane = 0; lane < 4; lane++) begin
      reached = 1'b1;
      for (int other = 0; other < 4; other++) begin
        lead = part_count[lane] - part_count[other];
        if (part_role[lane] == ROLE_AHEAD && part_role[other] == ROLE_BEHIND && lead < part_lead) reached = 1'b0;
        if (part_role[lane] == ROLE_BEHIND && part_role[other] == ROLE_AHEAD && -lead < part_lead) reached = 1'b0;
      end
      case (part_role[lane])
        ROLE_AHEAD: take[lane] = part_follow && reached ? history[0] : 1'b1;
        ROLE_BEHIND: take[lane] = part_follow && reached ? history[part_lead] : 1'b0;
        default: take[lane] = history[part_delay[lane]];
      endcase
    end

    // a lane ahead gives way before a lane behind takes more
    for (int pass = 0; pass < 3; pass++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (take[lane] && !part_may_take(lane)) take[lane] = 1'b0;
        if (!take[lane] && !part_may_skip(lane)) take[lane] = 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        for (int other = 0; other < 4; other++) begin
          if (lane == other || part_apart(lane, other, take) <= part_apart_low[lane][other] + 3) continue;
          if (take[lane] && part_may_skip(lane)) take[lane] = 1'b0;
          else if (!take[other] && part_may_take(other)) take[other] = 1'b1;
        end
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      if ((take[lane] && !part_may_take(lane)) || (!take[lane] && !part_may_skip(lane))) part_broken = 1'b1;
      for (int other = 0; other < 4; other++) begin
        apart = part_apart(lane, other, take);
        if (apart > part_apart_low[lane][other] + 3 || apart < part_apart_high[lane][other] - 3) part_broken = 1'b1;
      end
    end
    if (part_broken && part_on) begin
      fail("transmit ready pattern leaves the interface");
      part_on = 1'b0;
    end

    for (int lane = 0; lane < 4; lane++) begin
      part_count[lane] += int'(take[lane]);
      part_level[lane] += take[lane] ? pattern_cycles[4] - pattern_words[4] : -pattern_words[4];
      if (part_level[lane] < part_level_low[lane]) part_level_low[lane] = part_level[lane];
      if (part_level[lane] > part_level_high[lane]) part_level_high[lane] = part_level[lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        apart = part_count[lane] - part_count[other];
        if (apart < part_apart_low[lane][other]) part_apart_low[lane][other] = apart;
        if (apart > part_apart_high[lane][other]) part_apart_high[lane][other] = apart;
      end
    end
  endfunction

  // transmit monitors

  logic         monitor_restart;
  logic [22:0]  monitor_seed[4];
  logic [127:0] monitor_flip[4];
  logic         event_valid[4];
  kind_t        event_kind[4];
  logic [23:0]  event_position[4];
  longint       event_start[4];
  logic         block_first[4];
  longint       block_count[4];
  int           monitor_errors[4];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_monitor
    tx_monitor #(
      .LANE(lane)
    ) u_monitor (
      .core_clk      (core_clk),
      .cycle         (cycle),
      .tx_data       (tx_data[lane]),
      .tx_ready      (tx_ready[lane]),
      .restart       (monitor_restart),
      .seed          (monitor_seed[lane]),
      .flip_mask     (monitor_flip[lane]),
      .event_valid   (event_valid[lane]),
      .event_kind    (event_kind[lane]),
      .event_position(event_position[lane]),
      .event_start   (event_start[lane]),
      .block_first   (block_first[lane]),
      .block_count   (block_count[lane]),
      .errors        (monitor_errors[lane])
    );
  end

  // per-lane order check

  int     lanes_used;
  logic   checks_on;
  logic   jump_ok;
  logic   jump_any;
  logic   tps_ok;
  logic   flip_ok;
  logic   sync_known[4];
  logic   align_seen[4];
  logic   align_pending[4];
  int     align_pending_fills[4];
  logic   align_jump_ok[4];
  int     jump_from[4];
  int     resume_align;
  int     resume_latest;
  logic   resumed[4];
  int     expected_position[4];
  int     last_position[4];
  int     fill_count[4];
  int     jumps[4];
  int     inserted[4];
  int     dropped[4];
  int     adjusted[4];
  int     carried[4];
  int     aligns[4];
  int     fill_run[4];
  int     tps1_run[4];
  int     tps2_run[4];
  longint last_tagged_start[4];
  int     last_dropped_gap_end[4];

  function automatic void order_reset(input int lane);
    sync_known[lane] = 1'b0;
    align_seen[lane] = 1'b0;
    align_pending[lane] = 1'b0;
    jump_from[lane] = -1;
    fill_count[lane] = 0;
  endfunction

  function automatic void gap_check(input int lane, input int next);
    int planned, seen;
    planned = fills_between(last_position[lane], next);
    seen = fill_count[lane];
    if (seen > planned) begin
      if (planned == 0)
        fail($sformatf("lane %0d: FILL block inserted between %0d and %0d where the stream has none",
                       lane, last_position[lane], next));
      else if (seen > 2 * planned)
        fail($sformatf("lane %0d: %0d FILL blocks between %0d and %0d, received %0d",
                       lane, seen, last_position[lane], next, planned));
      inserted[lane] += seen - planned;
      adjusted[lane] += seen - planned;
    end else if (seen < planned) begin
      dropped[lane] += planned - seen;
      adjusted[lane] += planned - seen;
      last_dropped_gap_end[lane] = next;
    end
    fill_count[lane] = 0;
  endfunction

  function automatic void take_position(input int lane, input int position);
    fill_count[lane] = 0;
    last_position[lane] = position;
    expected_position[lane] = next_nonfill(position + 1);
    sync_known[lane] = 1'b1;
    align_seen[lane] = 1'b0;
  endfunction

  // An ALIGN block carries no position, so one that leaves where an ALIGN block is due is named by the block
  // after it. It stays pending until then.
  function automatic void align_confirm(input int lane);
    int fills_after;
    align_pending[lane] = 1'b0;
    fills_after = fill_count[lane];
    fill_count[lane] = align_pending_fills[lane];
    if (fill_count[lane] == fills_between(last_position[lane], expected_position[lane]))
      clean_align[lane] = expected_position[lane];
    gap_check(lane, expected_position[lane]);
    take_position(lane, expected_position[lane]);
    fill_count[lane] = fills_after;
  endfunction

  function automatic void align_jump(input int lane, input logic allowed);
    jumps[lane]++;
    jump_from[lane] = last_position[lane];
    if (!allowed && checks_on)
      fail($sformatf("lane %0d: ALIGN block left where block %0d was due", lane, expected_position[lane]));
    sync_known[lane] = 1'b0;
    align_seen[lane] = 1'b1;
  endfunction

  function automatic void resume_check(input int lane, input int align_position);
    if (resume_align < 0 || jump_from[lane] < 0 || !checks_on) return;
    if (align_position != resume_align)
      fail($sformatf("lane %0d: resumed after ALIGN block %0d, the resync must resume after %0d", lane,
                     align_position, resume_align));
    else if (jump_from[lane] > resume_latest)
      fail($sformatf("lane %0d: block %0d left before the resync to ALIGN block %0d", lane, jump_from[lane],
                     resume_align));
    else
      resumed[lane] = 1'b1;
    jump_from[lane] = -1;
  endfunction

  function automatic void order_event(input int lane, input kind_t kind, input int position, input longint start);
    int previous;

    if (kind == KIND_BAD) return;
    if (lane >= lanes_used) begin
      if (kind != KIND_FILL && checks_on && !tolerant())
        fail($sformatf("unused lane %0d transmits a %s block", lane, kind_name(kind)));
      return;
    end

    fill_run[lane] = kind == KIND_FILL ? fill_run[lane] + 1 : 0;
    tps1_run[lane] = kind == KIND_TPS1 ? tps1_run[lane] + 1 : 0;
    tps2_run[lane] = kind == KIND_TPS2 ? tps2_run[lane] + 1 : 0;

    case (kind)
      KIND_FILL, KIND_FILL_FLIP: begin
        if (kind == KIND_FILL_FLIP && !flip_ok) fail($sformatf("lane %0d: FILL block with a flipped bit left", lane));
        fill_count[lane]++;
      end

      KIND_TPS1, KIND_TPS2: begin
        if (!tps_ok && checks_on) fail($sformatf("lane %0d transmits %s", lane, kind_name(kind)));
        order_reset(lane);
      end

      KIND_ALIGN: begin
        aligns[lane]++;
        // two ALIGN blocks with only FILL blocks between: the first was due, and a resync followed it
        if (align_pending[lane]) align_confirm(lane);
        if (sync_known[lane] && kind_at(expected_position[lane]) == KIND_ALIGN) begin
          align_pending[lane] = 1'b1;
          align_pending_fills[lane] = fill_count[lane];
          align_jump_ok[lane] = jump_ok || jump_any;
        end else if (sync_known[lane]) begin
          align_jump(lane, jump_ok || jump_any);
        end else begin
          align_seen[lane] = 1'b1;
        end
        fill_count[lane] = 0;
      end

      KIND_DATA, KIND_CONTROL: begin
        carried[lane]++;
        last_tagged_start[lane] = start;
        if (kind_at(position) != kind) begin
          fail($sformatf("lane %0d: %s block %0d left, the stream has a %s block there",
                         lane, kind_name(kind), position, kind_name(kind_at(position))));
        end else if (rx_last_position[lane][position%RING] != position) begin
          fail($sformatf("lane %0d: block %0d left before it was received", lane, position));
        end
        if (align_pending[lane]) begin
          if (position == next_nonfill(expected_position[lane] + 1)) begin
            align_confirm(lane);
          end else begin
            align_pending[lane] = 1'b0;
            align_jump(lane, align_jump_ok[lane]);
          end
        end
        if (sync_known[lane]) begin
          if (position == expected_position[lane]) begin
            gap_check(lane, position);
          end else begin
            jumps[lane]++;
            if (!jump_any && checks_on)
              fail($sformatf("lane %0d: block %0d left where block %0d was due", lane, position, expected_position[lane]));
          end
          take_position(lane, position);
        end else if (align_seen[lane]) begin
          previous = position - 1;
          while (kind_at(previous) == KIND_FILL) previous--;
          if (kind_at(previous) != KIND_ALIGN) begin
            if (!jump_any && checks_on)
              fail($sformatf("lane %0d: block %0d is the first after an ALIGN block but does not follow one",
                             lane, position));
          end else begin
            resume_check(lane, previous);
            last_position[lane] = previous;
            gap_check(lane, position);
          end
          take_position(lane, position);
        end else begin
          if (!jump_any && checks_on)
            fail($sformatf("lane %0d: block %0d left before any ALIGN block", lane, position));
          take_position(lane, position);
        end
      end

      default: ;
    endcase
  endfunction

  // lane-to-lane check and latency

  kind_t  queue_kind[4][$];
  int     queue_position[4][$];
  longint queue_start[4][$];
  logic   rebase_wait[4];
  longint rebase_after;
  longint rebase_start;
  longint tolerant_until;
  logic   latency_check;
  logic   latency_min_on;
  int     latency_min;
  int     latency_max;
  longint window_first_time;
  longint window_last_time;
  int     clean_align[4];
  int     latency_blocks;
  int     window_first;
  int     window_last;
  logic   window_open;

  function automatic logic tolerant();
    return cycle < tolerant_until;
  endfunction

  function automatic void tolerate(input int cycles);
    if (cycle + cycles > tolerant_until) tolerant_until = cycle + cycles;
  endfunction

  function automatic void queues_flush();
    for (int lane = 0; lane < 4; lane++) begin
      queue_kind[lane].delete();
      queue_position[lane].delete();
      queue_start[lane].delete();
    end
  endfunction

  function automatic void rebase(input longint after);
    queues_flush();
    rebase_after = after;
    rebase_start = -1;
    for (int lane = 0; lane < 4; lane++) rebase_wait[lane] = 1'b1;
  endfunction

  function automatic void queue_push(input int lane, input kind_t kind, input int position, input longint start);
    queue_kind[lane].push_back(kind);
    queue_position[lane].push_back(position);
    queue_start[lane].push_back(start);
  endfunction

  // The comparison restarts at the first ALIGN block that starts after the rebase point. The lanes' copies of
  // one slot start up to 5 cycles apart and the point can fall among them. Each lane therefore keeps its
  // latest ALIGN block and what follows it until that first ALIGN block names the slot.
  function automatic void rebase_event(input int lane, input kind_t kind, input int position, input longint start);
    if (kind == KIND_ALIGN) begin
      queue_kind[lane].delete();
      queue_position[lane].delete();
      queue_start[lane].delete();
      queue_push(lane, kind, position, start);
      if (rebase_start < 0 && start > rebase_after) rebase_start = start;
    end else if (queue_kind[lane].size() != 0) begin
      queue_push(lane, kind, position, start);
    end
    if (rebase_start < 0) return;
    for (int other = 0; other < lanes_used; other++) begin
      if (!rebase_wait[other] || queue_kind[other].size() == 0) continue;
      if (queue_start[other][0] >= rebase_start - 6 && queue_start[other][0] <= rebase_start + 6) begin
        rebase_wait[other] = 1'b0;
      end else if (queue_start[other][0] < rebase_start - 6) begin
        queue_kind[other].delete();
        queue_position[other].delete();
        queue_start[other].delete();
      end
    end
  endfunction

  function automatic kind_t kind_class(input kind_t kind);
    return kind == KIND_FILL_FLIP ? KIND_FILL : kind;
  endfunction

  function automatic longint last_receive(input int position);
    longint latest = 0;
    for (int lane = 0; lane < lanes_used; lane++) begin
      if (rx_last_position[lane][position%RING] != position) return -1;
      if (rx_last[lane][position%RING] > latest) latest = rx_last[lane][position%RING];
    end
    return latest;
  endfunction

  function automatic void lanes_event(input int lane, input kind_t kind, input int position, input longint start);
    if (lane >= lanes_used || kind == KIND_BAD) return;
    if (rebase_wait[lane]) rebase_event(lane, kind, position, start);
    else queue_push(lane, kind, position, start);
  endfunction

  function automatic void lanes_compare();
    kind_t  kind;
    int     position;
    longint first_start;
    longint received;
    int     latency;
    logic   match;
    string  text;

    forever begin
      for (int lane = 0; lane < lanes_used; lane++) if (queue_kind[lane].size() == 0 || rebase_wait[lane]) return;
      kind = queue_kind[0][0];
      position = queue_position[0][0];
      first_start = queue_start[0][0];
      match = 1'b1;
      for (int lane = 1; lane < lanes_used; lane++) begin
        if (kind_class(queue_kind[lane][0]) != kind_class(kind)) match = 1'b0;
        if ((kind == KIND_DATA || kind == KIND_CONTROL) && queue_position[lane][0] != position) match = 1'b0;
        if (queue_start[lane][0] < first_start) first_start = queue_start[lane][0];
      end
      if (!match && checks_on && !tolerant()) begin
        text = "";
        for (int lane = 0; lane < lanes_used; lane++)
          text = {text, $sformatf(", lane %0d %s %0d", lane, kind_name(queue_kind[lane][0]), queue_position[lane][0])};
        fail($sformatf("lanes misaligned at one transmit position%s", text));
        // compare again from the next ALIGN block, so that one slip is reported once
        rebase(cycle);
        return;
      end
      if (match && (kind == KIND_DATA || kind == KIND_CONTROL)) begin
        received = last_receive(position);
        if (received < 0) begin
          if (checks_on) fail($sformatf("block %0d left before every used lane received it", position));
        end else begin
          latency = int'(first_start - received);
          latency_blocks++;
          if (latency > latency_max && latency_check) latency_max = latency;
          if (latency_check && latency > LATENCY_LIMIT)
            fail($sformatf("block %0d latency %0d cycles, received by cycle %0d, taken in cycle %0d, limit %0d",
                           position, latency, received, first_start, LATENCY_LIMIT));
          if (latency_min_on && latency < latency_min) latency_min = latency;
          if (window_open) begin
            if (window_first < 0) begin
              window_first = position;
              window_first_time = received;
            end
            window_last = position;
            window_last_time = received;
          end
        end
      end
      for (int lane = 0; lane < lanes_used; lane++) begin
        void'(queue_kind[lane].pop_front());
        void'(queue_position[lane].pop_front());
        void'(queue_start[lane].pop_front());
      end
    end
  endfunction

  function automatic void lanes_spread_check();
    int longest = 0;
    int shortest = 1 << 30;
    for (int lane = 0; lane < lanes_used; lane++) begin
      if (rebase_wait[lane]) return;
      if (queue_kind[lane].size() > longest) longest = queue_kind[lane].size();
      if (queue_kind[lane].size() < shortest) shortest = queue_kind[lane].size();
    end
    if (longest - shortest > 8 && checks_on && !tolerant()) begin
      fail($sformatf("transmit lanes are %0d blocks apart", longest - shortest));
      rebase(cycle);
    end
  endfunction

  // core-domain reset checks

  realtime core_fall_time;
  realtime core_rise_time;
  real     ack_latency;
  real     ack_offsets[9] = '{35.0, 28.0, 22.0, 17.0, 13.0, 9.0, 6.0, 4.0, 2.0};
  real     short_offsets[3] = '{20.0, 12.0, 5.0};
  real     short_widths[3] = '{3.0, 4.0, 6.0};

  longint core_fall_cycle;
  longint core_rise_cycle;
  logic   core_in_reset;
  logic   core_ready_seen;
  logic   core_ready_low;
  logic   core_rst_sampled;
  int      core_low_edges;
  logic    core_fall_clear;
  realtime core_edge_time;
  realtime core_drop_time;

  always @(negedge core_rst_n) core_drop_time = $realtime;

  // AUX answer monitor

  logic [7:0] answer_bytes[$];
  logic [7:0] answer_store[$];
  int         answer_lengths[$];
  logic       answer_open;
  logic       request_done;
  logic       out_held;
  logic [9:0] out_held_value;
  int         aux_ready_percent;

  // core-domain process

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // transmit blocks
    for (int lane = 0; lane < 4; lane++) begin
      if (event_valid[lane] && cycle >= core_fall_cycle + 14) begin
        if (cycle < trace_until)
          $display("trace: cycle %0d lane %0d %s %0d from cycle %0d", cycle, lane, kind_name(event_kind[lane]),
                   event_position[lane], event_start[lane]);
        order_event(lane, event_kind[lane], int'(event_position[lane]), event_start[lane]);
        lanes_event(lane, event_kind[lane], int'(event_position[lane]), event_start[lane]);
      end
    end
    lanes_compare();
    lanes_spread_check();

    if (steer_lane >= 0) steer();

    // receive words for the next cycle
    for (int lane = 0; lane < 4; lane++) begin
      logic valid;
      valid = source_follow_lane0[lane] ? lane0_valid : pattern_next(lane);
      if (lane == 0) lane0_valid = valid;
      if (source_on[lane] && cycle >= source_start[lane] && valid) begin
        rx_valid[lane] <= 1'b1;
        rx_data[lane] <= source_word(lane);
      end else begin
        rng = xorshift(rng);
        rx_valid[lane] <= 1'b0;
        rx_data[lane] <= rng[19:0];
      end
    end

    // ready cycles of each lane up to its first transmitted word
    for (int lane = 0; lane < 4; lane++)
      if (part_first[lane] < 0 && core_rst_n && tx_ready[lane] && tx_data[lane] != 0) part_first[lane] = part_count[lane];

    // transmit ready for the next cycle
    ready_history = {ready_history[14:0], pattern_next(4)};
    for (int lane = 0; lane < 4; lane++) begin
      if (ready_stall_armed[lane] && block_first[lane] && block_count[lane] >= ready_stall_block[lane])
        ready_stall_armed[lane] = 1'b0;
      if (ready_history[ready_delay[lane]] && !ready_stall_armed[lane] && ready_stall_words[lane] != 0) begin
        ready_stall_words[lane]--;
        tx_ready[lane] <= 1'b0;
      end else if (!ready_history[ready_delay[lane]] && ready_extra_words[lane] != 0) begin
        ready_extra_words[lane]--;
        tx_ready[lane] <= 1'b1;
      end else begin
        tx_ready[lane] <= ready_history[ready_delay[lane]];
      end
    end
    if (part_on) begin
      logic take[4];
      part_step(ready_history, take);
      for (int lane = 0; lane < 4; lane++) tx_ready[lane] <= take[lane];
    end

    // a word stays until the PHY takes it
    for (int lane = 0; lane < 4; lane++) begin
      if (checks_on && core_rst_n && !core_in_reset && !ready_before[lane] && tx_data[lane] != data_before[lane])
        fail($sformatf("lane %0d: tx_data changed from %05h to %05h without tx_ready", lane, data_before[lane],
                       tx_data[lane]));
      ready_before[lane] <= tx_ready[lane];
      data_before[lane] <= tx_data[lane];
    end

    // core reset: what the ports show
    core_rst_sampled <= core_rst_n;
    if (!core_rst_n && core_rst_sampled) begin
      core_fall_cycle = cycle;
      core_in_reset = 1'b1;
      core_ready_low = 1'b0;
      for (int lane = 0; lane < 4; lane++) order_reset(lane);
      queues_flush();

      // A fall driven at an edge may reach the core one edge before this process sees it, so the edges are
      // counted only for a fall between two edges.
      core_low_edges = 0;
      core_fall_clear = core_drop_time > core_edge_time && core_drop_time < $realtime;
    end
    if (core_rst_n && !core_rst_sampled) begin
      core_rise_cycle = cycle;
      core_ready_seen = 1'b0;
    end
    monitor_restart <= !core_rst_n || (cycle < core_fall_cycle + 12);
    if (core_in_reset && cycle >= core_fall_cycle + 10 && (!core_rst_n || cycle < core_rise_cycle + 60)) begin
      for (int lane = 0; lane < 4; lane++)
        if (tx_data[lane] != 0) fail($sformatf("lane %0d transmits %05h in core reset", lane, tx_data[lane]));
      if (aux_in_ready) fail("aux_in_ready is high in core reset");
      if (aux_out_valid) fail("aux_out_valid is high in core reset");
    end

    // core registers at their reset values from the fourth edge with core_rst_n low
    if (core_fall_clear && core_low_edges >= 4 && core_in_reset && (!core_rst_n || cycle < core_rise_cycle + 60))
      for (int lane = 0; lane < 4; lane++)
        if (eq_preset[lane] !== 4'h0)
          fail($sformatf("eq_preset%0d is %0h after %0d edges with core_rst_n low", lane, eq_preset[lane],
                         core_low_edges));
    if (!core_rst_n && core_low_edges < 64) core_low_edges++;
    core_edge_time = $realtime;

    if (core_in_reset && !aux_in_ready) core_ready_low = 1'b1;
    if (core_in_reset && core_rst_n && cycle >= core_rise_cycle) begin
      if (aux_in_ready && core_ready_low && !core_ready_seen) begin
        core_ready_seen = 1'b1;
        core_in_reset = 1'b0;
        if (cycle < core_rise_cycle + 60)
          fail($sformatf("core domain left reset %0d cycles after core_rst_n rose", cycle - core_rise_cycle));
      end else if (cycle > core_rise_cycle + 72) begin
        fail("aux_in_ready did not rise within 72 cycles of core_rst_n");
        core_in_reset = 1'b0;
      end
    end

    // AUX answers
    if (!core_rst_n || (core_in_reset && cycle >= core_fall_cycle + 4)) begin
      answer_bytes.delete();
      answer_open = 1'b0;
      out_held = 1'b0;
      request_done = 1'b0;
    end else begin
      if (out_held && (!aux_out_valid || {aux_out_start, aux_out_end, aux_out_data} != out_held_value))
        fail("AUX reply byte changed before aux_out_ready took it");
      if (aux_in_valid && aux_in_ready && aux_in_end) request_done = 1'b1;
      else if (request_done && aux_in_ready && !(aux_out_valid && aux_out_ready && aux_out_end))
        fail("aux_in_ready is high before the answer was sent");
      if (aux_out_valid && aux_out_ready) begin
        if (aux_out_start != !answer_open) fail("aux_out_start does not mark the first answer byte");
        answer_bytes.push_back(aux_out_data);
        answer_open = 1'b1;
        if (aux_out_end) begin
          foreach (answer_bytes[n]) answer_store.push_back(answer_bytes[n]);
          answer_lengths.push_back(answer_bytes.size());
          answer_bytes.delete();
          answer_open = 1'b0;
          request_done = 1'b0;
        end
      end
      out_held = aux_out_valid && !aux_out_ready;
      out_held_value = {aux_out_start, aux_out_end, aux_out_data};
    end
    rng = xorshift(rng);
    aux_out_ready <= (rng % 100) < 32'(aux_ready_percent);
  end

  // register port

  logic        reg_busy;
  logic        reg_aborted;
  logic [31:0] reg_last_rdata;
  logic        reg_rdata_known;
  int          reg_accesses;
  int          reg_reset_edges;
  logic        reg_checks_on;
  realtime     reg_ack_time;
  logic        reg_ack_before;
  longint      reg_ack_cycle;
  longint      aux_end_cycle;

  // the port is judged once its own reset has passed the synchronizer
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_reset_edges < 8) reg_reset_edges <= reg_reset_edges + 1;
      if (reg_ack && reg_reset_edges >= 3) fail("reg_ack is high in register reset");
      if (reg_reset_edges >= 3) reg_checks_on <= 1'b1;
    end else if (reg_checks_on) begin
      reg_reset_edges <= 0;
      if (reg_ack && !reg_busy) fail("reg_ack without a request");
      if (reg_ack && reg_ack_before) fail("reg_ack is high for more than one cycle");
    end

    // the read data holds until the next acknowledge, through a register reset as well
    if (!reg_ack && reg_rdata_known && reg_rdata != reg_last_rdata) begin
      fail($sformatf("reg_rdata changed without reg_ack, %08h to %08h%s", reg_last_rdata, reg_rdata,
                     reg_rst_n ? "" : " in register reset"));
      reg_last_rdata <= reg_rdata;
    end
    if (reg_ack && reg_checks_on) begin
      reg_last_rdata <= reg_rdata;
      reg_rdata_known <= 1'b1;
    end
    reg_ack_before <= reg_ack;
  end

  // Tasks drive the ports half a cycle after the sampling edge, because Verilator lets a flop see a value that
  // a task assigns at the same edge.
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input logic back_to_back = 1'b0);
    longint limit;
    if (!back_to_back) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_busy = 1'b1;
    reg_aborted = 1'b0;
    limit = cycle + 20000;
    forever begin
      @(posedge reg_clk);
      if (reg_ack) break;
      if (!reg_rst_n) begin
        reg_aborted = 1'b1;
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("register access to %04h not acknowledged", address));
        break;
      end
    end
    reg_ack_time = $realtime;
    reg_ack_cycle = cycle;
    rdata = reg_rdata;
    if (!reg_aborted) reg_accesses++;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1'b1, address, data, rdata);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data, expected,
                     mask));
  endtask

  // AUX requests

  task automatic aux_send(input logic [7:0] request[$], input logic gaps = 1'b1);
    int sent = 0;
    longint limit = cycle + 5000;
    @(negedge core_clk);
    while (sent < request.size()) begin
      if (gaps && random_below(4) == 0) begin
        aux_in_valid = 1'b0;
      end else begin
        aux_in_valid = 1'b1;
        aux_in_data = request[sent];
        aux_in_start = sent == 0;
        aux_in_end = sent == request.size() - 1;
      end
      @(posedge core_clk);
      if (aux_in_valid && aux_in_ready) sent++;
      if (sent == request.size()) aux_end_cycle = cycle;
      if (!core_rst_n) break;
      if (cycle > limit) begin
        fail("AUX request not taken");
        break;
      end
      @(negedge core_clk);
    end
    aux_in_valid = 1'b0;
    aux_in_start = 1'b0;
    aux_in_end = 1'b0;
  endtask

  task automatic aux_answer(output logic [7:0] answer[$], output logic lost);
    longint limit = cycle + 5000;
    lost = 1'b0;
    while (answer_lengths.size() == 0) begin
      @(posedge core_clk);
      if (core_in_reset) begin
        lost = 1'b1;
        answer = {};
        return;
      end
      if (cycle > limit) begin
        fail("no AUX answer");
        lost = 1'b1;
        answer = {};
        return;
      end
    end
    answer = {};
    repeat (answer_lengths.pop_front()) answer.push_back(answer_store.pop_front());
  endtask

  task automatic aux_expect(input logic [7:0] request[$], input logic [7:0] expected[$], input string what);
    logic [7:0] answer[$];
    logic       lost;
    aux_send(request);
    aux_answer(answer, lost);
    if (!lost && !bytes_equal(answer, expected))
      fail($sformatf("%s: AUX request %s answered %s, expected %s", what, bytes_text(request), bytes_text(answer),
                     bytes_text(expected)));
  endtask

  function automatic logic bytes_equal(input logic [7:0] first[$], input logic [7:0] second[$]);
    if (first.size() != second.size()) return 1'b0;
    foreach (first[n]) if (first[n] !== second[n]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string bytes_text(input logic [7:0] bytes[$]);
    string text = "";
    foreach (bytes[n]) text = {text, $sformatf("%s%02h", n == 0 ? "" : " ", bytes[n])};
    return {"[", text, "]"};
  endfunction

  function automatic void native_write(input logic [19:0] address, input logic [7:0] data[$],
                                       output logic [7:0] request[$]);
    request = {8'h80 | 8'(address[19:16]), address[15:8], address[7:0], 8'(data.size() - 1)};
    foreach (data[n]) request.push_back(data[n]);
  endfunction

  function automatic void native_read(input logic [19:0] address, input int length, output logic [7:0] request[$]);
    request = {8'h90 | 8'(address[19:16]), address[15:8], address[7:0], 8'(length - 1)};
  endfunction

  // waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_aligned(input string what);
    logic [31:0] status;
    longint limit = cycle + 12000;
    forever begin
      reg_read_word(16'h0020, status);
      if (status[4] && !status[6]) break;
      if (cycle > limit) begin
        fail($sformatf("%s: link not aligned, LINK_STATUS %08h", what, status));
        break;
      end
      wait_cycles(100);
    end
  endtask

  // every used lane passes `count` more data or control blocks
  task automatic wait_traffic(input int count, input string what);
    int     start[4];
    longint limit = cycle + 40 * count + 4000;
    logic   done;
    for (int lane = 0; lane < 4; lane++) start[lane] = carried[lane];
    forever begin
      @(posedge core_clk);
      done = 1'b1;
      for (int lane = 0; lane < lanes_used; lane++) if (carried[lane] < start[lane] + count) done = 1'b0;
      if (done) break;
      if (cycle > limit) begin
        fail($sformatf("%s: traffic stopped", what));
        break;
      end
    end
  endtask

  task automatic wait_pattern(input int pattern, input string what);
    int     start[4];
    longint limit = cycle + 6000;
    logic   done;
    for (int lane = 0; lane < 4; lane++) start[lane] = carried[lane];
    forever begin
      @(posedge core_clk);
      done = 1'b1;
      for (int lane = 0; lane < lanes_used; lane++) begin
        case (pattern)
          0: if (carried[lane] < start[lane] + 12) done = 1'b0;
          1: if (tps1_run[lane] < 8) done = 1'b0;
          2: if (tps2_run[lane] < 8) done = 1'b0;
          default: if (fill_run[lane] < 40) done = 1'b0;
        endcase
      end
      if (done) break;
      if (cycle > limit) begin
        fail($sformatf("%s: transmit pattern %0d not seen", what, pattern));
        break;
      end
    end
  endtask

  // scripts written by the model

  logic [31:0] script[4096];

  task automatic run_script(input string file);
    int          pc = 0;
    int          step = 0;
    logic [31:0] op;
    logic [31:0] data;
    logic [7:0]  request[$];
    logic [7:0]  expected[$];
    int          request_length, answer_length;

    foreach (script[n]) script[n] = 32'hFF000000;
    $readmemh(file, script);
    forever begin
      op = script[pc];
      case (op[31:24])
        8'h01: begin
          tolerate(400);
          reg_write_word(script[pc+1][15:0], script[pc+2]);
          // a write of LINK_CONTROL resyncs, so the lanes are compared again from the next ALIGN block
          if (script[pc+1][15:2] == 14'h1) begin
            lanes_used = lanes_for(int'(script[pc+2][2:0]));
            rebase(cycle);
          end
          tolerate(200);
          pc += 3;
        end
        8'h02: begin
          reg_expect(script[pc+1][15:0], script[pc+2], script[pc+3], $sformatf("%s step %0d", file, step));
          pc += 4;
        end
        8'h03: begin
          request_length = int'(op[23:12]);
          answer_length = int'(op[11:0]);
          request = {};
          expected = {};
          for (int n = 0; n < request_length; n++) request.push_back(script[pc+1+n][7:0]);
          for (int n = 0; n < answer_length; n++) expected.push_back(script[pc+1+request_length+n][7:0]);
          tolerate(400);
          aux_expect(request, expected, $sformatf("%s step %0d", file, step));
          tolerate(200);
          pc += 1 + request_length + answer_length;
        end
        8'h05: begin
          wait_cycles(20);
          for (int lane = 0; lane < 4; lane++)
            if (eq_preset[lane] != op[4*lane+:4])
              fail($sformatf("%s step %0d: eq_preset%0d is %0d, expected %0d", file, step, lane, eq_preset[lane],
                             op[4*lane+:4]));
          pc += 1;
        end
        8'h06: begin
          wait_pattern(int'(op[1:0]), $sformatf("%s step %0d", file, step));
          pc += 1;
        end
        8'h07: begin
          wait_aligned($sformatf("%s step %0d", file, step));
          pc += 1;
        end
        8'h08: begin
          step = int'(op[23:0]);
          pc += 1;
        end
        default: break;
      endcase
    end
    if (step == 0) fail($sformatf("%s holds no steps", file));
  endtask

  // setup

  task automatic defaults();
    int gaps[8] = '{14, 0, 7, 3, 12, 1, 13, 5};
    plan_start(64, gaps, 8, 11, RESET_SEEDS);
    for (int index = 0; index < 5; index++) begin
      pattern_mode[index] = PATTERN_OFF;
      pattern_band[index] = 2;
      pattern_even[index] = 1'b0;
      pattern_bunch[index] = 1'b0;
      pattern_falling[index] = 1'b0;
      pattern_hold[index] = 0;
      pattern_rate(index, 33, 35);
      pattern_rng[index] = 32'h9E3779B9 * (index + 1) ^ 32'(test_seed);
    end
    for (int lane = 0; lane < 4; lane++) begin
      source_on[lane] = 1'b0;
      source_follow_lane0[lane] = 1'b0;
      ready_delay[lane] = 0;
      ready_stall_armed[lane] = 1'b0;
      ready_stall_block[lane] = 0;
      ready_stall_words[lane] = 0;
      ready_extra_words[lane] = 0;
      monitor_seed[lane] = RESET_SEEDS[lane];
      monitor_flip[lane] = '0;
      rebase_wait[lane] = 1'b0;
      header_error_positions[lane].delete();
      order_reset(lane);
      jumps[lane] = 0;
      adjusted[lane] = 0;
      inserted[lane] = 0;
      dropped[lane] = 0;
      carried[lane] = 0;
      aligns[lane] = 0;
      fill_run[lane] = 0;
      tps1_run[lane] = 0;
      tps2_run[lane] = 0;
      last_tagged_start[lane] = 0;
      last_dropped_gap_end[lane] = -1;
      for (int index = 0; index < RING; index++) begin
        rx_last_position[lane][index] = -1;
        rx_last[lane][index] = 0;
      end
    end
    steer_lane = -1;
    steer_lanes = 4'b0000;
    steer_hold = 0;
    part_on = 1'b0;
    part_delay = '{0, 0, 0, 0};
    part_first = '{-1, -1, -1, -1};
    part_restart();
    header_error_value = 4'b0000;
    flip_lane = -1;
    flip_position = -1;
    flip_mask = '0;
    max_source_position = 0;
    lanes_used = 4;
    checks_on = 1'b0;
    jump_ok = 1'b1;
    jump_any = 1'b0;
    tps_ok = 1'b0;
    flip_ok = 1'b0;
    latency_check = 1'b0;
    latency_min_on = 1'b0;
    latency_min = 0;
    latency_max = 0;
    window_first_time = -1;
    window_last_time = -1;
    for (int lane = 0; lane < 4; lane++) clean_align[lane] = -1;
    latency_blocks = 0;
    window_open = 1'b0;
    window_first = -1;
    window_last = -1;
    tolerant_until = 0;
    rebase_after = 0;
    rebase_start = -1;
    resume_align = -1;
    resume_latest = -1;
    aux_ready_percent = 70;
  endtask

  task automatic reset_core_and_reg();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40;
    reg_rst_n = 1'b1;
    #13;
    core_rst_n = 1'b1;
    wait_cycles(80);
    checks_on = 1'b1;
  endtask

  // lanes start `skew` cycles apart, each after `offset` bits of noise
  task automatic start_sources(input int skew[4], input int offset[4]);
    for (int lane = 0; lane < 4; lane++) source_begin(lane, cycle + 4 + skew[lane], offset[lane]);
  endtask

  task automatic bring_up(input string what);
    jump_ok = 1'b1;
    wait_aligned(what);
    wait_traffic(20, what);
    jump_ok = 1'b0;
  endtask

  function automatic int lanes_for(input int lane_count);
    return lane_count == 1 ? 1 : lane_count == 2 ? 2 : 4;
  endfunction

  // The register counts an adjustment when it is applied and the bench when the block after it leaves, up to
  // about 30 cycles later. Each read is therefore bracketed by the bench's own counts from before the request
  // and from 50 cycles after the acknowledge.
  int adjusted_base_low[4];
  int adjusted_base_high[4];

  task automatic lane_adjust_sample(output int values[4], output int low[4], output int high[4]);
    logic [31:0] value;
    low = adjusted;
    for (int lane = 0; lane < 4; lane++) begin
      reg_read_word(16'h0040 + 16'(4 * lane), value);
      values[lane] = int'(value[15:0]);
    end
    wait_cycles(50);
    high = adjusted;
  endtask

  task automatic lane_adjust_read(output int values[4]);
    lane_adjust_sample(values, adjusted_base_low, adjusted_base_high);
  endtask

  task automatic lane_adjust_check(input int baseline[4], input string what);
    int values[4], low[4], high[4];
    int delta;
    lane_adjust_sample(values, low, high);
    for (int lane = 0; lane < 4; lane++) begin
      delta = (values[lane] - baseline[lane] + 65536) % 65536;
      if (lane < lanes_used && (delta < low[lane] - adjusted_base_high[lane] ||
                                delta > high[lane] - adjusted_base_low[lane]))
        fail($sformatf("%s: LANE_ADJUST%0d moved by %0d, the bench saw %0d to %0d (%0d inserted, %0d dropped)",
                       what, lane, delta, low[lane] - adjusted_base_high[lane], high[lane] - adjusted_base_low[lane],
                       inserted[lane], dropped[lane]));
      if (lane >= lanes_used && values[lane] != baseline[lane])
        fail($sformatf("%s: LANE_ADJUST%0d of an unused lane moved to %0d", what, lane, values[lane]));
    end
  endtask

  function automatic void counts_clear();
    for (int lane = 0; lane < 4; lane++) begin
      inserted[lane] = 0;
      dropped[lane] = 0;
      jumps[lane] = 0;
    end
  endfunction

  // tests

  function automatic void random_offsets(output int offset[4]);
    for (int lane = 0; lane < 4; lane++) offset[lane] = random_below(132);
  endfunction

  task automatic link_status_expect(input logic [31:0] expected, input string what);
    reg_expect(16'h0020, expected, 32'h0000003F, what);
  endtask

  task automatic link_errors_read(output int alignment, output int resyncs);
    logic [31:0] value;
    reg_read_word(16'h0024, value);
    alignment = int'(value[15:0]);
    resyncs = int'(value[31:16]);
  endtask

  task automatic header_errors_expect(input int lane, input int low, input int high, input string what);
    logic [31:0] value;
    reg_read_word(16'h0030 + 16'(4 * lane), value);
    if (int'(value[23:16]) < low || int'(value[23:16]) > high)
      fail($sformatf("%s: lane %0d counts %0d header errors, expected %0d to %0d", what, lane, value[23:16], low,
                     high));
  endtask

  // the next `count` data positions from `first`, `spacing` apart at least
  function automatic void data_positions(input int first, input int count, input int spacing, output int list[$]);
    int position = first;
    list = {};
    while (list.size() < count) begin
      plan_reach(position);
      if (kind_at(position) == KIND_DATA) begin
        list.push_back(position);
        position += spacing;
      end else begin
        position++;
      end
    end
  endfunction

  task automatic dpcd_status_expect(input logic [7:0] expected[$], input string what);
    logic [7:0] request[$];
    logic [7:0] answer[$];
    native_read(20'hF0030, 3, request);
    answer = {8'h00};
    foreach (expected[n]) answer.push_back(expected[n]);
    aux_expect(request, answer, what);
  endtask

  task automatic test_workload();
    int skew[4] = '{0, 37, 9, 80};
    int offset[4];
    int baseline[4];
    int alignment, resyncs;
    longint first_time, last_time;
    real per_block;
    logic all_left = 1'b1;

    watchdog_cycles = 60000;
    random_offsets(offset);
    plan_start(256, SINGLE_FILL_GAPS, 8, 11, RESET_SEEDS);
    for (int lane = 0; lane < 4; lane++) ready_delay[lane] = lane == 1 ? 2 : lane == 3 ? 3 : lane;
    reset_core_and_reg();
    start_sources(skew, offset);
    latency_check = 1'b1;
    bring_up("workload bring-up");
    wait_traffic(120, "workload settle");
    lane_adjust_read(baseline);
    counts_clear();

    // transmit 0.3% faster, then 0.3% slower
    window_open = 1'b1;
    pattern_rate(4, 331, 350);
    wait_traffic(2600, "workload, transmit faster");
    pattern_rate(4, 329, 350);
    wait_traffic(2600, "workload, transmit slower");
    window_open = 1'b0;
    first_time = window_first_time;
    last_time = window_last_time;

    pattern_rate(4, 33, 35);
    wait_traffic(150, "workload drain");
    lane_adjust_check(baseline, "workload");
    if (inserted[0] == 0 || dropped[0] == 0)
      fail($sformatf("workload: %0d FILL blocks inserted and %0d dropped, expected both", inserted[0], dropped[0]));
    link_errors_read(alignment, resyncs);
    if (alignment != 0) fail($sformatf("workload: %0d alignment errors", alignment));
    link_status_expect(32'h1F, "workload end");
    for (int lane = 0; lane < 4; lane++) if (jumps[lane] != 0) all_left = 1'b0;

    if (first_time < 0 || last_time < 0 || window_last <= window_first) begin
      fail("workload: no measurement window");
    end else if (!all_left) begin
      fail("workload: not every block of the measurement window left the core");
    end else begin
      per_block = real'(last_time - first_time) / real'(window_last - window_first);
      $display("window: blocks %0d to %0d, %0d FILL blocks inserted, %0d dropped", window_first, window_last,
               inserted[0], dropped[0]);
      $display("FIGURE cycles_per_block %.2f", per_block);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  // a lane loses lock for 20 blocks while the others run, and the link resyncs
  task automatic lose_lock(input int lane);
    int          list[$];
    int          alignment, resyncs, alignment_after, resyncs_after;
    int          counted[4];
    logic [31:0] status;
    longint      limit;

    link_errors_read(alignment, resyncs);
    for (int other = 0; other < 4; other++) begin
      reg_read_word(16'h0030 + 16'(4 * other), status);
      counted[other] = int'(status[23:16]);
    end
    jump_ok = 1'b1;
    latency_check = 1'b0;
    counts_clear();
    data_positions(max_source_position + 10, 20, 1, list);
    header_error_positions[lane] = list;
    limit = cycle + 3000;
    do begin
      reg_read_word(16'h0020, status);
      if (cycle > limit) begin
        fail($sformatf("lane %0d kept lock through 20 header errors", lane));
        break;
      end
    end while (status[lane]);
    // the next read decides, because the lock bits and the aligned bit can be sampled a cycle apart
    reg_read_word(16'h0020, status);
    if (status[4]) fail($sformatf("link still aligned with lane %0d out of lock", lane));
    wait_aligned($sformatf("relock of lane %0d", lane));
    wait_traffic(20, $sformatf("relock of lane %0d", lane));
    for (int other = 0; other < 4; other++)
      if (jumps[other] == 0)
        fail($sformatf("lane %0d carried on through a resync without a new ALIGN block", other));
    link_errors_read(alignment_after, resyncs_after);
    if (resyncs_after <= resyncs) fail($sformatf("relock of lane %0d did not count a resync", lane));
    if (alignment_after != alignment) fail($sformatf("relock of lane %0d counted an alignment error", lane));
    for (int other = 0; other < 4; other++) begin
      if (other == lane)
        header_errors_expect(other, counted[other] + 3, counted[other] + 7, "loss of lock");
      else
        header_errors_expect(other, counted[other], counted[other], $sformatf("loss of lock on lane %0d", lane));
    end
  endtask

  task automatic test_lock();
    int skew[4] = '{0, 12, 30, 5};
    int offset[4];
    int list[$];
    int alignment, resyncs, alignment_after, resyncs_after;
    logic [31:0] status;

    watchdog_cycles = 60000;
    random_offsets(offset);
    ready_delay = '{0, 1, 0, 1};
    reset_core_and_reg();

    // seven valid headers between invalid ones never give lock
    for (int lane = 0; lane < 4; lane++)
      for (int position = 7; position < 400; position += 8) header_error_positions[lane].push_back(position);
    start_sources(skew, offset);
    while (max_source_position < 400) begin
      reg_read_word(16'h0020, status);
      if (status[3:0] != 0) begin
        fail($sformatf("lock with seven valid headers in a row, LINK_STATUS %08h", status));
        break;
      end
    end
    bring_up("lock bring-up");
    latency_check = 1'b1;

    // one to three header errors in a window, then four spread wider, keep lock on every lane
    data_positions(max_source_position + 20, 3, 6, list);
    for (int lane = 0; lane < 4; lane++) header_error_positions[lane] = list[0:lane % 3];
    wait_traffic(100, "header errors in a window");
    for (int lane = 0; lane < 4; lane++)
      header_errors_expect(lane, lane % 3 + 1, lane % 3 + 1, "header errors in a window");
    data_positions(max_source_position + 20, 4, 12, list);
    for (int lane = 0; lane < 4; lane++) header_error_positions[lane] = list;
    wait_traffic(120, "four header errors");
    for (int lane = 0; lane < 4; lane++)
      header_errors_expect(lane, lane % 3 + 5, lane % 3 + 5, "four header errors over 36 blocks");
    link_status_expect(32'h1F, "header errors without loss of lock");
    for (int lane = 0; lane < 4; lane++) if (jumps[lane] != 0) fail("header errors in lock broke the stream");

    lose_lock(2);
    lose_lock(1);
    lose_lock(3);
    lose_lock(0);

    // every block leaves aligned and in time after the resync
    counts_clear();
    jump_ok = 1'b0;
    latency_check = 1'b1;
    wait_traffic(400, "after relock");
    link_status_expect(32'h1F, "after relock");

    // a pause of lane 0 alone runs its buffer empty, and the link resyncs
    link_errors_read(alignment, resyncs);
    jump_ok = 1'b1;
    latency_check = 1'b0;
    pattern_mode[0] = PATTERN_OFF;
    wait_cycles(100);
    pattern_rate(0, 33, 35);
    wait_aligned("lane 0 resumed");
    wait_traffic(20, "lane 0 resumed");
    jump_ok = 1'b0;
    latency_check = 1'b1;
    wait_traffic(100, "lane 0 resumed");
    link_errors_read(alignment_after, resyncs_after);
    if (resyncs_after <= resyncs || alignment_after != alignment)
      fail($sformatf("lane 0 paused: resyncs %0d to %0d, alignment errors %0d to %0d", resyncs, resyncs_after,
                     alignment, alignment_after));

    // a pause of every receive lane empties the buffers with lock held, and the link resyncs
    link_errors_read(alignment, resyncs);
    jump_ok = 1'b1;
    latency_check = 1'b0;
    for (int lane = 0; lane < 4; lane++) pattern_mode[lane] = PATTERN_OFF;
    wait_cycles(300);
    reg_expect(16'h0020, 32'h0F, 32'h0F, "receive paused");
    for (int lane = 0; lane < 4; lane++) pattern_rate(lane, 33, 35);
    wait_aligned("receive resumed");
    wait_traffic(20, "receive resumed");
    jump_ok = 1'b0;
    latency_check = 1'b1;
    wait_traffic(100, "receive resumed");
    link_errors_read(alignment_after, resyncs_after);
    if (resyncs_after <= resyncs || alignment_after != alignment)
      fail($sformatf("receive paused: resyncs %0d to %0d, alignment errors %0d to %0d", resyncs, resyncs_after,
                     alignment, alignment_after));
    for (int lane = 0; lane < 4; lane++) if (jumps[lane] == 0) fail("receive paused: no resync seen on the lanes");
  endtask

  // one rate offset of the transmit reference, then back to the receive rate
  task automatic adjust_offset(input int words, input int cycles, input int blocks, input logic faster,
                               input string what);
    int baseline[4];

    lane_adjust_read(baseline);
    counts_clear();
    pattern_rate(4, words, cycles);
    wait_traffic(blocks, what);
    pattern_rate(4, 33, 35);
    wait_traffic(150, "transmit at the receive rate");
    lane_adjust_check(baseline, what);
    $display("%s: %0d FILL blocks inserted, %0d dropped", what, inserted[0], dropped[0]);
    if (faster ? inserted[0] < 4 || inserted[0] <= dropped[0] : dropped[0] < 4 || dropped[0] <= inserted[0])
      fail($sformatf("%s: %0d inserted, %0d dropped", what, inserted[0], dropped[0]));
  endtask

  task automatic test_adjust();
    int skew[4] = '{0, 1, 2, 0};
    int offset[4];
    int shortest;
    logic [31:0] value;

    watchdog_cycles = 110000;
    random_offsets(offset);
    plan_start(256, SINGLE_FILL_GAPS, 8, 11, RESET_SEEDS);
    ready_delay = '{3, 3, 0, 3};
    pattern_mode[4] = PATTERN_OFF;
    pattern_band[4] = 1;
    pattern_rate(4, 33, 35);
    reset_core_and_reg();
    start_sources(skew, offset);
    bring_up("adjust bring-up");
    latency_check = 1'b1;
    wait_traffic(120, "adjust settle");

    // Start at 1.5% faster with the lanes in step. This lies beyond the interface's bound, but it asks for an
    // insert every 66 blocks, which the bound never does.
    adjust_offset(67, 70, 700, 1'b1, "transmit 1.5% faster");

    // lane 2 takes one word more and the others one word less, as in the txready run
    ready_extra_words[2] = 1;
    for (int lane = 0; lane < 4; lane++) if (lane != 2) stall(lane, 1);
    wait_traffic(120, "lanes spread");

    // inserts, then drops, at the interface's bound and just inside it
    adjust_offset(16599, 17500, 1200, 1'b1, "transmit 0.6% faster");
    adjust_offset(41481, 43750, 1200, 1'b1, "transmit 0.56% faster");
    adjust_offset(16401, 17500, 1200, 1'b0, "transmit 0.6% slower");
    adjust_offset(41019, 43750, 1200, 1'b0, "transmit 0.56% slower");

    // a higher mark holds more blocks and adds their time to the latency
    latency_min = 1 << 30;
    latency_min_on = 1'b1;
    wait_traffic(100, "HIGH 1");
    latency_min_on = 1'b0;
    shortest = latency_min;
    latency_check = 1'b0;
    reg_write_word(16'h000C, 32'h0906);
    wait_traffic(250, "HIGH 6");
    latency_min = 1 << 30;
    latency_min_on = 1'b1;
    wait_traffic(100, "HIGH 6");
    latency_min_on = 1'b0;
    if (latency_min < shortest + 28)
      fail($sformatf("HIGH 6: shortest latency %0d cycles against %0d at HIGH 1, expected 5 block times more",
                     latency_min, shortest));
    for (int lane = 0; lane < 4; lane++) begin
      reg_read_word(16'h0030 + 16'(4 * lane), value);
      if (value[6:0] < 5 || value[6:0] > 8 || !value[7] || value[8] || value[9] || !value[10])
        fail($sformatf("HIGH 6, LOW 9: LANE_STATUS%0d is %08h", lane, value));
    end
    reg_write_word(16'h000C, 32'h0006);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read_word(16'h0030 + 16'(4 * lane), value);
      if (value[7]) fail($sformatf("LOW 0: LANE_STATUS%0d reports below LOW", lane));
    end
    reg_write_word(16'h000C, 32'h0101);
    wait_traffic(250, "HIGH 1");
    latency_check = 1'b1;
    latency_min = 1 << 30;
    latency_min_on = 1'b1;
    wait_traffic(200, "HIGH 1");
    latency_min_on = 1'b0;
    if (latency_min > shortest + 7)
      fail($sformatf("HIGH 1 again: shortest latency %0d cycles against %0d before", latency_min, shortest));
    for (int lane = 0; lane < 4; lane++) if (jumps[lane] != 0) fail("a change of the marks broke the stream");
    link_status_expect(32'h1F, "adjust end");
  endtask

  task automatic test_skew();
    int skew[4] = '{0, 0, 0, 0};
    int offset[4] = '{10, 10 + 16 * 132, 10 + 8 * 132, 110};
    int gaps[8] = '{14, 0, 7, 0, 12, 0, 3, 0};
    int alignment, resyncs;

    watchdog_cycles = 50000;
    plan_start(256, gaps, 8, 11, RESET_SEEDS);
    for (int lane = 1; lane < 4; lane++) source_follow_lane0[lane] = 1'b1;
    ready_delay = '{3, 0, 2, 1};
    reset_core_and_reg();
    start_sources(skew, offset);
    bring_up("skew bring-up");
    latency_check = 1'b1;
    wait_traffic(400, "16 blocks of skew");

    // rate offsets of 1% on both sides, so that FILL blocks, single and in pairs, are inserted and then dropped
    pattern_rate(4, 100, 105);
    wait_traffic(700, "random transmit ready");
    pattern_rate(0, 16, 17);
    pattern_rate(4, 163, 175);
    wait_traffic(700, "random receive valid");
    for (int lane = 0; lane < 4; lane++) if (jumps[lane] != 0) fail("skew run lost blocks");
    link_errors_read(alignment, resyncs);
    if (alignment != 0) fail($sformatf("skew run: %0d alignment errors", alignment));
    link_status_expect(32'h1F, "skew end");
  endtask

  task automatic set_lane_count(input int value);
    tolerate(600);
    jump_ok = 1'b1;
    latency_check = 1'b0;
    reg_write_word(16'h0004, 32'(value));
    rebase(cycle);
    lanes_used = lanes_for(value);
    tolerate(300);
    wait_aligned($sformatf("LANE_COUNT %0d", value));
    wait_traffic(20, $sformatf("LANE_COUNT %0d", value));
    jump_ok = 1'b0;
    latency_check = 1'b1;
  endtask

  task automatic test_lanes();
    int skew[4] = '{0, 20, 0, 0};
    int offset[4];
    int baseline[4];

    watchdog_cycles = 60000;
    random_offsets(offset);
    plan_start(64, SINGLE_FILL_GAPS, 8, 11, RESET_SEEDS);
    ready_delay = '{0, 1, 2, 3};
    pattern_mode[2] = PATTERN_OFF;
    pattern_mode[3] = PATTERN_OFF;
    reset_core_and_reg();
    reg_write_word(16'h0004, 32'h1);
    lanes_used = 1;
    start_sources(skew, offset);
    bring_up("one lane");
    latency_check = 1'b1;
    link_status_expect(32'h11, "one lane");
    lane_adjust_read(baseline);
    counts_clear();
    pattern_rate(4, 133, 140);
    wait_traffic(500, "one lane");
    pattern_rate(4, 33, 35);
    wait_traffic(100, "one lane");
    lane_adjust_check(baseline, "one lane");

    set_lane_count(2);
    link_status_expect(32'h13, "two lanes");
    lane_adjust_read(baseline);
    counts_clear();
    pattern_rate(4, 131, 140);
    wait_traffic(500, "two lanes");
    pattern_rate(4, 33, 35);
    wait_traffic(100, "two lanes");
    lane_adjust_check(baseline, "two lanes");
    if (dropped[0] == 0) fail("two lanes: no FILL block dropped");

    // lanes 2 and 3 join a few blocks behind lane 0
    for (int lane = 2; lane < 4; lane++) begin
      pattern_rate(lane, 33, 35);
      source_begin(lane, cycle + 1, 40 + 60 * lane, source_position[0] - 2);
    end
    set_lane_count(3);
    link_status_expect(32'h1F, "LANE_COUNT 3");
    reg_expect(16'h0004, 32'h3, 32'hFFFFFFFF, "LANE_COUNT 3");
    wait_traffic(200, "LANE_COUNT 3");
    set_lane_count(0);
    link_status_expect(32'h1F, "LANE_COUNT 0");
    wait_traffic(200, "LANE_COUNT 0");
    set_lane_count(4);
    wait_traffic(100, "LANE_COUNT 4");
  endtask

  task automatic link_error_expect(input string what);
    longint error_cycle;
    reg_expect(16'h0020, 32'h2F, 32'h2F, what);
    dpcd_status_expect('{8'h66, 8'h66, 8'h80}, what);
    error_cycle = cycle;
    wait_cycles(500);
    for (int lane = 0; lane < lanes_used; lane++) begin
      if (last_tagged_start[lane] > error_cycle)
        fail($sformatf("%s: lane %0d sent a data block during the link error", what, lane));
      if (fill_run[lane] < 40) fail($sformatf("%s: lane %0d does not send FILL blocks", what, lane));
    end
    reg_expect(16'h0020, 32'h2F, 32'h2F, {what, ", later"});
  endtask

  // A stall starts after the word that holds the first bit of a given transmit block and takes whole groups
  // of 33 words (five blocks), so that the lane's block boundaries return to their place among the others.
  // Lanes stalled at the same block have their transmit requests on the same side of the stall, and the link
  // can recover within the interface.
  task automatic stall(input int lane, input int words, input longint from_block = 0);
    ready_stall_block[lane] = from_block;
    ready_stall_armed[lane] = 1'b1;
    ready_stall_words[lane] = words;
  endtask

  // Earlier stalls leave the lanes' block counts apart by multiples of five. Each lane's count is rounded to
  // lane 0's by such a multiple, because the copies of one slot start a few cycles apart.
  task automatic stall_all(input int words);
    longint apart;
    for (int lane = 0; lane < lanes_used; lane++) begin
      apart = block_count[lane] - block_count[0];
      apart = apart >= 0 ? (apart + 2) / 5 * 5 : -((2 - apart) / 5 * 5);
      stall(lane, words, block_count[0] + 3 + apart);
    end
  endtask

  task automatic stall_one(input int lane, input int words);
    jump_ok = 1'b1;
    latency_check = 1'b0;
    tolerate(1000000);
    stall(lane, words);
    wait_cycles(words + 70);
  endtask

  // Blocks stored while the transmit side stood still leave only as FILL blocks are dropped. The lane that
  // receives last holds the fewest, and its fill is the one held at the mark.
  task automatic wait_drained(input string what);
    logic [31:0] value;
    int          fewest;
    longint      limit = cycle + 20000;
    forever begin
      fewest = 64;
      for (int lane = 0; lane < lanes_used; lane++) begin
        reg_read_word(16'h0030 + 16'(4 * lane), value);
        if (int'(value[6:0]) < fewest) fewest = int'(value[6:0]);
      end
      if (fewest <= 3) break;
      if (cycle > limit) begin
        fail($sformatf("%s: the lane that receives last still holds %0d blocks", what, fewest));
        break;
      end
    end
  endtask

  task automatic recovered(input string what);
    wait_aligned(what);
    wait_traffic(20, what);
    wait_drained(what);
    tolerant_until = 0;
    jump_ok = 1'b0;
    latency_check = 1'b1;
    wait_traffic(200, what);
    link_status_expect(32'h1F, what);
    dpcd_status_expect('{8'h66, 8'h66, 8'h01}, what);
  endtask

  task automatic test_txready();
    longint limit;
    int skew[4] = '{95, 105, 0, 100};
    int offset[4];
    int alignment, resyncs, alignment_after, resyncs_after;
    logic [7:0] request[$];

    watchdog_cycles = 60000;
    random_offsets(offset);
    ready_delay = '{0, 1, 2, 3};
    pattern_mode[4] = PATTERN_OFF;
    pattern_band[4] = 1;
    pattern_rate(4, 33, 35);
    reset_core_and_reg();
    reg_write_word(16'h0008, 32'h0101);
    start_sources(skew, offset);
    bring_up("transmit skew of 3 cycles");
    latency_check = 1'b1;
    wait_traffic(300, "transmit skew of 3 cycles");
    link_status_expect(32'h1F, "transmit skew of 3 cycles");

    // With the reference held within 1 word of its rate, lane 0 can take one word more and lane 3 one word
    // less, and every lane stays within its bound while their counts still differ by at most 3. Lane 0 then
    // loads blocks as they arrive.
    ready_extra_words[0] = 1;
    stall(3, 1);
    wait_traffic(300, "transmit phases 3 words apart");
    link_status_expect(32'h1F, "transmit phases 3 words apart");

    // a stalled lane sets the link error, CLEAR_ERROR recovers
    stall_one(2, 33);
    link_error_expect("lane 2 stalled");
    rebase(cycle);
    reg_write_word(16'h0004, 32'h204);
    recovered("CLEAR_ERROR");

    // a nonzero training pattern of this repeater clears it as well, and 0 resyncs
    stall_one(0, 66);
    link_error_expect("lane 0 stalled");
    native_write(20'hF0010, '{8'h01}, request);
    aux_expect(request, '{8'h00}, "TRAINING_PATTERN_SET 1");
    reg_expect(16'h0020, 32'h0, 32'h20, "TRAINING_PATTERN_SET 1");
    rebase(cycle);
    native_write(20'hF0010, '{8'h00}, request);
    aux_expect(request, '{8'h00}, "TRAINING_PATTERN_SET 0");
    recovered("TRAINING_PATTERN_SET 0");

    // Every lane stalled alike waits for none of the others. Lane 2 receives about 14 blocks ahead of the
    // others, so a stall of 363 words overflows its buffer alone, and the link resyncs without an alignment
    // error.
    link_errors_read(alignment, resyncs);
    jump_ok = 1'b1;
    latency_check = 1'b0;
    stall_all(363);
    wait_cycles(500);
    reg_expect(16'h0020, 32'h0, 32'h20, "every lane stalled");
    recovered("every lane stalled");
    link_errors_read(alignment_after, resyncs_after);
    if (resyncs_after <= resyncs || alignment_after != alignment)
      fail($sformatf("every lane stalled: resyncs %0d to %0d, alignment errors %0d to %0d", resyncs, resyncs_after,
                     alignment, alignment_after));

    // Lane 2 leads the others by as much as the interface allows once the link runs, with an even reference
    // and every receive lane at 16 words in 17 cycles. Lanes that take the same ready cycles through the
    // bring-up cannot lead by 3 words with room to spare, so lanes 0, 1 and 3 take the reference 3 cycles
    // after lane 2, and the core is reset until their first words leave where lane 2's count is as far behind
    // theirs as it has ever been.
    jump_ok = 1'b1;
    latency_check = 1'b0;
    for (int lane = 0; lane < 4; lane++) pattern_rate(lane, 16, 17);
    pattern_mode[4] = PATTERN_OFF;
    pattern_band[4] = 1;
    pattern_even[4] = 1'b1;
    pattern_rate(4, 16, 17);
    part_restart();
    part_delay = '{3, 3, 0, 3};
    part_roles('{ROLE_FOLLOW, ROLE_FOLLOW, ROLE_FOLLOW, ROLE_FOLLOW}, 0, 1'b0);
    for (int attempt = 1; attempt <= 20; attempt++) begin
      core_reset_pulse(0.0, 100.0);
      part_first = '{-1, -1, -1, -1};
      limit = cycle + 400;
      while (part_first[0] < 0 || part_first[1] < 0 || part_first[2] < 0 || part_first[3] < 0) begin
        @(posedge core_clk);
        if (cycle > limit) begin
          fail("lane 2 ahead: no transmitted word after a core reset");
          break;
        end
      end
      if (part_first[2] - part_first[0] == part_apart_low[2][0]) break;
      if (attempt == 20) fail("lane 2 ahead: the lanes never started at the phase sought");
    end
    bring_up("lanes 3 cycles apart");
    link_errors_read(alignment, resyncs);
    latency_check = 1'b1;
    wait_traffic(40, "lanes 3 cycles apart");

    // part right after a gap of lane 2, at the lowest level it has had
    while (part_level[2] != part_level_low[2]) @(posedge core_clk);
    part_delay = '{0, 0, 0, 0};
    part_roles('{ROLE_BEHIND, ROLE_BEHIND, ROLE_AHEAD, ROLE_BEHIND}, 3, 1'b0);
    wait_traffic(400, "lane 2 ahead");
    link_status_expect(32'h1F, "lane 2 ahead");
    link_errors_read(alignment_after, resyncs_after);
    if (resyncs_after != resyncs || alignment_after != alignment)
      fail($sformatf("lane 2 ahead: resyncs %0d to %0d, alignment errors %0d to %0d", resyncs, resyncs_after,
                     alignment, alignment_after));
  endtask

  task automatic test_aux();
    int skew[4] = '{0, 15, 4, 30};
    int offset[4];

    watchdog_cycles = 80000;
    random_offsets(offset);
    ready_delay = '{3, 1, 2, 0};
    reset_core_and_reg();
    start_sources(skew, offset);
    bring_up("aux bring-up");
    jump_any = 1'b1;
    tps_ok = 1'b1;
    aux_ready_percent = 60;
    run_script("tests/cases/aux_script.hex");
  endtask

  // an AUX write and a register-port write to one DPCD byte, the AUX byte landing `offset` cycles after reg_req
  task automatic collision(input logic [15:0] address, input int shift, input logic [19:0] dpcd, input int offset,
                           input logic [7:0] reply, output int winner);
    logic [7:0]  register_value, aux_value;
    logic [7:0]  request[$];
    logic [7:0]  answer[$];
    logic [31:0] data;
    logic        lost;
    longint      ack_cycle;

    register_value = 8'(8'h10 + offset);
    aux_value = 8'(8'hA0 + offset);
    native_write(dpcd, '{aux_value}, request);
    fork
      begin
        reg_write_word(address, 32'(register_value) << shift);
        ack_cycle = reg_ack_cycle;
      end
      begin
        @(posedge core_clk);
        while (!reg_req) @(posedge core_clk);
        repeat (offset - request.size()) @(posedge core_clk);
        aux_send(request, 1'b0);
        aux_answer(answer, lost);
      end
    join
    if (answer.size() != 1 || answer[0] != reply)
      fail($sformatf("collision at %0d: AUX answer %s", offset, bytes_text(answer)));
    reg_read_word(address, data);
    winner = data[shift+:8] == register_value ? 0 : data[shift+:8] == aux_value ? 1 : 2;
    if (winner == 2)
      fail($sformatf("collision at %0d: byte reads %02h, written %02h by the port and %02h by AUX", offset,
                     data[shift+:8], register_value, aux_value));
    // an AUX write that ends after the port write's acknowledge must win
    if (winner == 0 && aux_end_cycle > ack_cycle + 1)
      fail($sformatf("collision at %0d: AUX write ended %0d cycles after reg_ack and lost", offset,
                     aux_end_cycle - ack_cycle));
  endtask

  task automatic collision_sweep(input logic [15:0] address, input int shift, input logic [19:0] dpcd,
                                 input logic [7:0] reply);
    int winner;
    int first_aux = -1;
    int last_port = -1;
    for (int offset = 8; offset <= 72; offset++) begin
      collision(address, shift, dpcd, offset, reply, winner);
      if (winner == 1 && first_aux < 0) first_aux = offset;
      if (winner == 0) last_port = offset;
    end
    if (first_aux < 0 || last_port < 0 || last_port > first_aux + 3)
      fail($sformatf("register %04h: the later write does not win, port last at %0d, AUX first at %0d", address,
                     last_port, first_aux));
    else
      $display("register %04h against AUX %05h: the port write wins up to %0d cycles, AUX from %0d", address, dpcd,
               last_port, first_aux);
  endtask

  task automatic test_regs();
    int gaps[8] = '{13, 4, 9, 0, 12, 2, 7, 11};
    int skew[4] = '{0, 3, 9, 6};
    int offset[4];
    logic [22:0] seeds[4] = '{23'h0ACE11, 23'h7FFFFF, 23'h000001, 23'h3C3C3C};
    logic [31:0] value;
    int start_aligns[4];
    longint limit;
    logic done;

    watchdog_cycles = 80000;
    random_offsets(offset);
    plan_start(200, gaps, 8, 17, RESET_SEEDS);
    ready_delay = '{2, 0, 3, 1};
    reset_core_and_reg();
    run_script("tests/cases/regs_script.hex");

    reg_write_word(16'h0008, 32'h0101);
    collision_sweep(16'h0100, 0, 20'hF0003, 8'h00);
    collision_sweep(16'h0108, 16, 20'hF0013, 8'h00);
    collision_sweep(16'h0110, 8, 20'h00104, 8'hFF);

    // seeds written while the link runs act from the next ALIGN block on both sides
    reg_write_word(16'h0110, 32'h0);
    start_sources(skew, offset);
    bring_up("regs bring-up");
    latency_check = 1'b1;
    for (int lane = 0; lane < 4; lane++) start_aligns[lane] = aligns[lane];
    limit = cycle + 3000;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int lane = 0; lane < 4; lane++) if (aligns[lane] == start_aligns[lane]) done = 1'b0;
    end while (!done && cycle < limit);
    for (int lane = 0; lane < 4; lane++) reg_write_word(16'h0010 + 16'(4 * lane), 32'(seeds[lane]));
    plan_next_seed = seeds;
    plan_seed_change = 1'b1;
    monitor_seed = seeds;
    wait_traffic(500, "new seeds");
    for (int lane = 0; lane < 4; lane++) reg_expect(16'h0010 + 16'(4 * lane), 32'(seeds[lane]), 32'hFFFFFFFF, "seed");
    if (plan_seed_change) fail("no ALIGN block sent after the seed change");
    for (int lane = 0; lane < 4; lane++) if (jumps[lane] != 0) fail("a seed change broke the stream");
  endtask

  // core reset of `width` ns starting `delay` ns from now
  task automatic core_reset_pulse(input real delay, input real width);
    #(delay);
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    #(width);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic relink(input string what);
    jump_ok = 1'b1;
    latency_check = 1'b0;
    wait_aligned(what);
    wait_traffic(20, what);
    jump_ok = 1'b0;
    latency_check = 1'b1;
    wait_traffic(60, what);
  endtask

  // The link must come back aligned, and LINK_STATUS must not show the link error on the way. A link error is
  // cleared, so that the next trial starts from a running link.
  task automatic link_back(input string what, input int limit_cycles);
    logic [31:0] status;
    int          link_errors = 0;
    longint      limit = cycle + limit_cycles;
    forever begin
      reg_read_word(16'h0020, status);
      if (status[5]) begin
        fail($sformatf("%s: link error, LINK_STATUS %08h", what, status));
        if (++link_errors == 3) break;
        tolerate(3000);
        rebase(cycle);
        reg_write_word(16'h0004, 32'h204);
        limit = cycle + limit_cycles;
      end else if (status[4] && !status[6]) begin
        break;
      end else if (cycle > limit) begin
        fail($sformatf("%s: link not back, LINK_STATUS %08h", what, status));
        break;
      end
    end
  endtask

  // a new stream from position 0 on every lane
  task automatic stream_restart(input int frame);
    int skew[4];
    int offset[4];
    plan_start(frame, SINGLE_FILL_GAPS, 8, 11, RESET_SEEDS);
    for (int lane = 0; lane < 4; lane++) begin
      skew[lane] = random_below(40);
      for (int index = 0; index < RING; index++) rx_last_position[lane][index] = -1;
    end
    max_source_position = 0;
    random_offsets(offset);
    start_sources(skew, offset);
  endtask

  // After a core reset lane `leader` moves `lead` words ahead of the others. For a lead of 3 it stays as far
  // ahead as the interface allows, and for a lead of 1 the others then take the reference's ready cycles 1
  // cycle after it. The first alignment and each RESYNC, written at least 600 cycles after the last once the
  // link is back, must end aligned with no link error. The reference runs 0.3% off the receive rate, so that
  // the transmit slots drift against the ALIGN blocks that end each alignment.
  task automatic resync_ahead(input int leader, input int lead, input int writes);
    string  what;
    longint last_write;
    int     roles[4];

    what = $sformatf("lane %0d ahead by %0d", leader, lead);
    watchdog_cycles = cycle + 12000 + 1500 * writes;
    jump_ok = 1'b1;
    latency_check = 1'b0;
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    #100;
    stream_restart(40 + random_below(9));
    pattern_mode[4] = PATTERN_OFF;
    pattern_band[4] = 1;
    pattern_rate(4, lead == 3 ? 331 : 329, 350);
    part_restart();
    part_delay = '{0, 0, 0, 0};
    part_roles('{ROLE_FOLLOW, ROLE_FOLLOW, ROLE_FOLLOW, ROLE_FOLLOW}, 0, 1'b1);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;

    // words taken in reset do not count, so the lanes part once they transmit
    wait_cycles(100);
    for (int lane = 0; lane < 4; lane++) roles[lane] = lane == leader ? ROLE_AHEAD : ROLE_BEHIND;
    part_roles(roles, lead, lead < 3);
    link_back({what, ", first alignment after a core reset"}, 8000);
    wait_traffic(20, what);
    jump_ok = 1'b0;
    latency_check = 1'b1;

    last_write = cycle;
    for (int write = 1; write <= writes; write++) begin
      wait_cycles(random_below(300));
      if (cycle < last_write + 600) wait_cycles(int'(last_write + 600 - cycle));
      tolerate(600);
      jump_ok = 1'b1;
      latency_check = 1'b0;
      reg_write_word(16'h0004, 32'h104);
      last_write = cycle;
      rebase(cycle);
      tolerate(300);
      link_back($sformatf("%s, RESYNC %0d", what, write), 6000);
      wait_traffic(20, what);
      jump_ok = 1'b0;
      latency_check = 1'b1;
    end
  endtask

  // a core reset close to the acknowledge of a read or a write
  task automatic reset_near_ack(input logic write, input real before_ack, input real width, input int trial);
    logic [31:0] data;
    logic [7:0]  written;
    real         request_time;
    realtime     ack_time;

    written = 8'(8'h40 + trial);
    if (!write) reg_write_word(16'h0100, 32'(written));
    @(negedge reg_clk);
    request_time = $realtime + 5.0;
    fork
      begin
        reg_access(write, 16'h0100, 32'(written), data, 1'b1);
        ack_time = reg_ack_time;
      end
      core_reset_pulse(ack_latency - before_ack + 5.0, width);
    join
    if (!write) begin
      if (data[7:0] != written && data[7:0] != 8'h55)
        fail($sformatf("reset %.1f ns before the acknowledge: read %02h, written %02h", before_ack, data[7:0],
                       written));
      else if (width > 20.0 && ack_time < core_rise_time && data[7:0] != written)
        fail($sformatf("reset %.1f ns before the acknowledge: acknowledged in reset with %02h", before_ack,
                       data[7:0]));
      else if (width > 20.0 && ack_time > core_rise_time && data[7:0] != 8'h55)
        fail($sformatf("reset %.1f ns before the acknowledge: acknowledged after reset with %02h", before_ack,
                       data[7:0]));
    end
    wait_cycles(90);
    reg_read_word(16'h0100, data);
    if (write) begin
      if (data[7:0] != written && data[7:0] != 8'h55)
        fail($sformatf("write, reset %.1f ns before the acknowledge: reads %02h", before_ack, data[7:0]));
      else if (width > 20.0 && ack_time < core_rise_time && data[7:0] != 8'h55)
        fail($sformatf("write acknowledged before a reset of %.1f ns was carried out again", width));
      else if (width > 20.0 && ack_time > core_rise_time && data[7:0] != written)
        fail("write acknowledged after the reset was lost");
    end else if (data[7:0] != 8'h55) begin
      fail($sformatf("after a core reset PHY_REPEATER_MODE reads %02h", data[7:0]));
    end
    reg_expect(16'h0000, 32'h4C545450, 32'hFFFFFFFF, "ID after a core reset near an acknowledge");
  endtask

  task automatic eq_preset_expect(input logic [3:0] expected[4], input string what);
    wait_cycles(20);
    for (int lane = 0; lane < 4; lane++)
      if (eq_preset[lane] !== expected[lane])
        fail($sformatf("%s: eq_preset%0d is %0h, expected %0h", what, lane, eq_preset[lane], expected[lane]));
  endtask

  // A register reset of 11 cycles falls `delay` ns after reg_req of a write rises. Unless the write is
  // acknowledged first, reg_rdata keeps the ID read before it. From the first edge after reg_req the write
  // data change with the reset, and the byte must hold the old value or the written one, never the new data.
  task automatic reg_reset_cut(input real delay);
    logic [31:0] data;
    reg_write_word(16'h0100, 32'h3C);
    reg_read_word(16'h0000, data);
    fork
      reg_write_word(16'h0100, 32'hC3);
      begin
        @(posedge reg_req);
        #(delay);
        reg_rst_n = 1'b0;
        if (delay > 5.0) reg_wdata = 32'h5A;
        #110;
        reg_rst_n = 1'b1;
      end
    join
    reg_expect(16'h0000, 32'h4C545450, 32'hFFFFFFFF, "ID after a register reset that cut a write");
    reg_read_word(16'h0100, data);

    // A reset that falls before the edge that takes the write reaches the reg_clk logic at the edge that raises
    // the request, and both pass two core_clk stages, so the core never carries the write out.
    if (delay < 5.0 && data[7:0] != 8'h3C)
      fail($sformatf("write taken as the register reset fell %.1f ns after reg_req was carried out (%02h)", delay,
                     data[7:0]));
    else if (data[7:0] != 8'h3C && data[7:0] != 8'hC3)
      fail($sformatf("write cut by a register reset %.1f ns after reg_req left %02h", delay, data[7:0]));
  endtask

  task automatic test_resets();
    int skew[4] = '{0, 21, 7, 48};
    int offset[4];
    int alignment, resyncs, alignment_after, resyncs_after;
    logic [31:0] data;
    logic [7:0]  request[$];
    logic [7:0]  answer[$];
    logic        lost;
    real         request_time;
    int          trial;

    watchdog_cycles = 80000;
    random_offsets(offset);
    ready_delay = '{1, 0, 0, 2};
    reset_core_and_reg();
    start_sources(skew, offset);
    bring_up("resets bring-up");
    latency_check = 1'b1;

    // register reset alone: the core runs on and repeats no access
    link_errors_read(alignment, resyncs);
    jump_ok = 1'b1;
    reg_write_word(16'h0004, 32'h104);
    wait_traffic(30, "RESYNC");
    jump_ok = 1'b0;
    counts_clear();

    // a resync that finds the lanes opened in different frames starts again and counts twice
    link_errors_read(alignment_after, resyncs_after);
    if (resyncs_after < resyncs + 1 || resyncs_after > resyncs + 2 || alignment_after != alignment)
      fail($sformatf("RESYNC: resyncs %0d to %0d, alignment errors %0d to %0d", resyncs, resyncs_after, alignment,
                     alignment_after));
    if (resyncs_after == resyncs + 2) $display("RESYNC started again once");
    resyncs = resyncs_after;
    #7.1;
    reg_rst_n = 1'b0;
    #35;
    reg_rst_n = 1'b1;
    reg_accesses = 0;
    reg_access(1'b0, 16'h0000, 32'h0, data, 1'b1);
    if (data != 32'h4C545450) fail($sformatf("read in the first cycle after a register reset gives %08h", data));
    wait_traffic(150, "register reset");
    link_errors_read(alignment_after, resyncs_after);
    if (resyncs_after != resyncs || alignment_after != alignment)
      fail($sformatf("register reset: resyncs %0d to %0d, alignment errors %0d to %0d", resyncs, resyncs_after,
                     alignment, alignment_after));

    // a write in flight when the register reset starts
    reg_write_word(16'h0100, 32'h3C);
    fork
      reg_write_word(16'h0100, 32'hC3);
      begin
        #25;
        reg_rst_n = 1'b0;
        #30;
        reg_rst_n = 1'b1;
      end
    join
    if (!reg_aborted) fail("register reset did not end the access in flight");
    reg_accesses = 0;
    reg_access(1'b0, 16'h0100, 32'h0, data, 1'b1);
    if (data[7:0] != 8'h3C && data[7:0] != 8'hC3) fail($sformatf("write cut by a register reset left %02h", data));
    reg_reset_cut(0.0);
    reg_reset_cut(2.5);
    for (int step = 2; step <= 12; step++) reg_reset_cut(5.0 * step);
    for (int lane = 0; lane < 4; lane++) if (jumps[lane] != 0) fail("register reset disturbed the data path");

    // core reset during AUX traffic, after an odd number of accesses, a write issued in reset
    reg_write_word(16'h0110, 32'h0F0A0503);
    eq_preset_expect('{4'h3, 4'h5, 4'hA, 4'hF}, "DS_LANE_SET before a core reset");
    reg_write_word(16'h0008, 32'h0101);
    if (reg_accesses % 2 == 0) reg_read_word(16'h0000, data);
    native_read(20'hF0010, 16, request);
    fork
      aux_send(request);
      begin
        wait_cycles(3);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_fall_time = $realtime;
      end
    join
    #20;
    fork
      begin
        reg_write_word(16'h000C, 32'h0202);
        if (reg_ack_time < core_rise_time + 60.0 * core_period)
          fail("write issued in core reset acknowledged before the core left reset");
      end
      begin
        #280;
        core_rst_n = 1'b1;
        core_rise_time = $realtime;
        native_read(20'hF0003, 1, request);
        aux_expect(request, '{8'hFF}, "AUX request in the first cycle after a core reset, with no index");
      end
    join
    if (answer_lengths.size() != 0) fail("an AUX answer was left from before the core reset");
    reg_expect(16'h000C, 32'h0202, 32'hFFFFFFFF, "write issued in core reset");
    reg_expect(16'h0100, 32'h55, 32'hFFFFFFFF, "PHY_REPEATER_MODE after core reset");
    reg_expect(16'h0008, 32'h0, 32'hFFFFFFFF, "REPEATER after core reset");
    reg_expect(16'h0110, 32'h0, 32'hFFFFFFFF, "DS_LANE_SET after core reset");
    eq_preset_expect('{4'h0, 4'h0, 4'h0, 4'h0}, "after core reset");
    reg_write_word(16'h0008, 32'h0101);
    native_read(20'hF0003, 1, request);
    aux_expect(request, '{8'h00, 8'h55}, "PHY_REPEATER_MODE over AUX after core reset");
    reg_write_word(16'h000C, 32'h0101);
    relink("first core reset");

    // core reset after an even number of accesses, with a read in the first cycle after it
    reg_write_word(16'h0100, 32'h3C);
    if (reg_accesses % 2 == 1) reg_read_word(16'h0000, data);
    wait_cycles(50);
    core_reset_pulse(0.0, 150.0);
    reg_access(1'b0, 16'h0100, 32'h0, data, 1'b1);
    if (data != 32'h55) fail($sformatf("read in the first cycle after a core reset gives %08h", data));
    if (reg_ack_time < core_rise_time + 60.0 * core_period)
      fail("read after a core reset acknowledged before the core left reset");
    relink("second core reset");

    // core resets close to the acknowledge
    @(negedge reg_clk);
    request_time = $realtime + 5.0;
    reg_access(1'b0, 16'h0100, 32'h0, data, 1'b1);
    ack_latency = reg_ack_time - request_time;
    $display("register read acknowledged %.1f ns after the request", ack_latency);
    trial = 0;
    foreach (ack_offsets[n]) begin
      reset_near_ack(1'b0, ack_offsets[n], 100.0, trial++);
      reset_near_ack(1'b1, ack_offsets[n], 100.0, trial++);
    end
    foreach (short_offsets[n]) begin
      reset_near_ack(1'b0, short_offsets[n], short_widths[n], trial++);
      reset_near_ack(1'b1, short_offsets[n], short_widths[n], trial++);
    end
    relink("core resets near an acknowledge");
    link_status_expect(32'h1F, "resets end");

    // a RESYNC or the first alignment after a core reset with one lane ahead
    resync_ahead(0, 3, 10);
    resync_ahead(3, 3, 10);
    resync_ahead(3, 1, 4);
    resync_ahead(0, 1, 4);
    link_status_expect(32'h1F, "resyncs end");
  endtask

  task automatic test_fillerror();
    int gaps[8] = '{13, 13, 13, 13, 13, 13, 13, 13};
    int skew[4] = '{0, 8, 3, 14};
    int offset[4];
    int alignment, resyncs, alignment_after, resyncs_after;
    int frame_start, expected, detected;
    longint settle_cycle;

    watchdog_cycles = 60000;
    random_offsets(offset);
    plan_start(56, gaps, 8, 0, RESET_SEEDS);
    ready_delay = '{0, 1, 1, 0};
    reset_core_and_reg();
    start_sources(skew, offset);
    bring_up("fillerror bring-up");
    latency_check = 1'b1;
    wait_traffic(100, "fillerror settle");
    detected = 0;

    for (int trial = 0; trial < 3; trial++) begin
      link_errors_read(alignment, resyncs);

      // flip a type bit of the last FILL block of a frame on lane 2, with drops demanded
      frame_start = (max_source_position / 56 + 2) * 56;
      plan_reach(frame_start);
      while (kind_at(frame_start - 1) != KIND_FILL) begin
        frame_start += 56;
        plan_reach(frame_start);
      end
      // A resync opens every lane at the first ALIGN block it receives after the resync starts, and the
      // misalignment shows only once this frame's ALIGN block has been received, so the stream must resume at
      // the next frame.
      resume_align = frame_start + plan_frame;
      resume_latest = frame_start;
      for (int lane = 0; lane < 4; lane++) begin
        resumed[lane] = 1'b0;
        jumps[lane] = 0;
      end
      flip_lane = 2;
      flip_position = frame_start - 1;
      flip_mask = 128'h1;
      monitor_flip[2] = 128'h1;
      flip_ok = 1'b1;
      jump_ok = 1'b1;
      latency_check = 1'b0;
      tolerate(1000000);
      pattern_rate(4, 30, 35);
      while (last_receive(frame_start) < 0) @(posedge core_clk);
      settle_cycle = last_receive(frame_start) + 100;
      while (cycle < settle_cycle) @(posedge core_clk);
      expected = clean_align[0] == frame_start ? 0 : 1;
      tolerant_until = settle_cycle;
      pattern_rate(4, 33, 35);
      flip_ok = 1'b0;
      monitor_flip[2] = '0;
      wait_traffic(30, "after the flipped FILL block");
      jump_ok = 1'b0;
      wait_traffic(150, "after the flipped FILL block");
      latency_check = 1'b1;
      wait_traffic(50, "after the flipped FILL block");

      resume_align = -1;
      for (int lane = 0; lane < 4; lane++) begin
        if (expected && !resumed[lane])
          fail($sformatf("flip before ALIGN %0d: lane %0d did not resume after ALIGN block %0d", frame_start, lane,
                         frame_start + plan_frame));
        if (!expected && jumps[lane] != 0)
          fail($sformatf("flip before ALIGN %0d: lane %0d left the stream though the lanes stayed aligned",
                         frame_start, lane));
      end

      link_errors_read(alignment_after, resyncs_after);
      if (alignment_after != alignment + expected || resyncs_after < resyncs + expected)
        fail($sformatf("flip before ALIGN %0d: alignment errors %0d to %0d, resyncs %0d to %0d, expected %0d more",
                       frame_start, alignment, alignment_after, resyncs, resyncs_after, expected));
      detected += expected;
      $display("flip before ALIGN %0d: %s", frame_start, expected ? "lanes misaligned and resynced" :
               "FILL block kept, lanes stayed aligned");
    end
    if (detected == 0) fail("no trial left the lanes misaligned");
    link_status_expect(32'h1F, "fillerror end");
  endtask

  // A RESYNC write at least 600 cycles after the last one, once the link is back. The latency stays checked
  // through it, because the fill of the lane that receives last is at HIGH from the first block after the
  // alignment.
  task automatic offset_resync(inout longint last_write, input string what);
    if (cycle < last_write + 600) wait_cycles(int'(last_write + 600 - cycle));
    tolerate(600);
    jump_ok = 1'b1;
    reg_write_word(16'h0004, 32'h104);
    last_write = cycle;
    rebase(cycle);
    tolerate(300);
    link_back(what, 6000);
    wait_traffic(20, what);
    jump_ok = 1'b0;
  endtask

  // one direction of the offset, `blocks` long with `writes` RESYNC writes spread over it
  task automatic offset_phase(input int receive_words, input int ready_words, input int blocks, input int writes,
                              input logic faster, input string what);
    longint last_write;

    for (int lane = 0; lane < 4; lane++) pattern_rate(lane, receive_words, 17000);
    pattern_rate(4, ready_words, 17000);
    counts_clear();
    last_write = cycle;
    for (int write = 1; write <= writes; write++) begin
      wait_traffic(blocks / (writes + 1) + random_below(40), what);
      offset_resync(last_write, $sformatf("%s, RESYNC %0d", what, write));
    end
    wait_traffic(blocks / (writes + 1), what);
    $display("%s: %0d FILL blocks inserted, %0d dropped, %0d resyncs", what, inserted[0], dropped[0], writes);
    if (faster ? dropped[0] < 4 || dropped[0] <= inserted[0] : inserted[0] < 4 || inserted[0] <= dropped[0])
      fail($sformatf("%s: %0d inserted, %0d dropped", what, inserted[0], dropped[0]));
  endtask

  // Four lanes without skew. The receive lanes run 0.295% above 16 words in 17 cycles and the transmit
  // reference 0.295% below, so FILL blocks are dropped, and then the other way round. Every strobe has its gaps
  // bunched, the receive lanes in step at one phase and the four tx_readyN in step at another.
  task automatic test_offset();
    int skew[4] = '{0, 0, 0, 0};
    int offset[4];
    int gaps[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int receive_level;
    int alignment, resyncs;

    watchdog_cycles = 200000;
    random_offsets(offset);
    gaps[0] = random_below(15);
    plan_start(40 + random_below(211), gaps, 0, 11, RESET_SEEDS);
    receive_level = random_below(2 * 17000);
    for (int index = 0; index < 5; index++) begin
      pattern_mode[index] = PATTERN_OFF;
      pattern_bunch[index] = 1'b1;
      pattern_rate(index, index < 4 ? 16047 : 15953, 17000);
      pattern_level[index] = index < 4 ? receive_level : random_below(2 * 17000);
    end
    reset_core_and_reg();
    start_sources(skew, offset);
    latency_check = 1'b1;
    bring_up("offset bring-up");
    $display("offset: frames of %0d blocks", plan_frame);

    offset_phase(16047, 15953, 10000, 9, 1'b1, "receive 0.59% faster");
    offset_phase(15953, 16047, 4000, 3, 1'b0, "receive 0.59% slower");

    link_errors_read(alignment, resyncs);
    if (alignment != 0) fail($sformatf("offset: %0d alignment errors", alignment));
    link_status_expect(32'h1F, "offset end");
    $display("offset: largest latency %0d cycles", latency_max);
  endtask

  // Frames of 40 to 59 blocks with a sparse plan. Every strobe has its gaps bunched, each receive lane and the
  // transmit reference at a phase of its own, and the receive lanes start `offset` bits into their noise.
  task automatic sparse_start(input int receive_words, input int ready_words, input int offset[4],
                              input int delay[4], input string what);
    int skew[4] = '{0, 0, 0, 0};
    int gaps[8] = '{15, 0, 0, 0, 0, 0, 0, 0};

    plan_start(40 + random_below(20), gaps, 1, 11, RESET_SEEDS);
    plan_sparse = 1'b1;
    for (int index = 0; index < 5; index++) begin
      pattern_mode[index] = PATTERN_OFF;
      pattern_bunch[index] = 1'b1;
      pattern_falling[index] = random_below(2) == 1;
      pattern_rate(index, index < 4 ? receive_words : ready_words, 17000);
      pattern_level[index] = random_below(2 * 17000);
    end
    ready_delay = delay;
    reset_core_and_reg();
    start_sources(skew, offset);
    latency_check = 1'b1;
    bring_up(what);
    $display("%s: frames of %0d blocks", what, plan_frame);
  endtask

  // A buffer that runs empty resyncs the link, which the bench sees as a jump and LINK_ERRORS as a resync.
  task automatic sparse_resyncs_expect(input int earlier, input string what);
    int alignment, resyncs;
    link_errors_read(alignment, resyncs);
    $display("%s: %0d resyncs without a RESYNC write", what, resyncs - earlier);
    if (resyncs != earlier) fail($sformatf("%s: a buffer ran empty or overflowed", what));
    if (alignment != 0) fail($sformatf("%s: %0d alignment errors", what, alignment));
  endtask

  // Lane 0 receives first and lane 1 last, 1,713 bits later. The receive lanes run 0.295% below 16 words in
  // 17 cycles and the four tx_readyN, in step, 0.295% above, so FILL blocks are inserted.
  task automatic test_sparse_slow();
    int offset[4];
    int alignment, resyncs;

    watchdog_cycles = 300000;
    offset[0] = random_below(132);
    offset[1] = offset[0] + 1713;
    offset[2] = offset[0] + random_below(1713);
    offset[3] = offset[0] + random_below(1713);
    sparse_start(15953, 16047, offset, '{0, 0, 0, 0}, "sparse_slow bring-up");

    link_errors_read(alignment, resyncs);
    counts_clear();
    wait_traffic(32000, "receive 0.59% slower");
    $display("sparse_slow: %0d FILL blocks inserted, %0d dropped", inserted[0], dropped[0]);
    if (inserted[0] < 4 || inserted[0] <= dropped[0])
      fail($sformatf("sparse_slow: %0d inserted, %0d dropped", inserted[0], dropped[0]));
    sparse_resyncs_expect(resyncs, "sparse_slow");
    link_status_expect(32'h1F, "sparse_slow end");
    $display("sparse_slow: largest latency %0d cycles", latency_max);
  endtask

  // The receive lanes run 0.295% above 16 words in 17 cycles and the transmit reference 0.295% below, with
  // tx_ready0 to tx_ready3 taking it 3, 0, 2 and 3 cycles late, so FILL blocks are dropped.
  task automatic test_sparse_fast();
    int offset[4];
    int alignment, resyncs;

    watchdog_cycles = 220000;
    random_offsets(offset);
    sparse_start(16047, 15953, offset, '{3, 0, 2, 3}, "sparse_fast bring-up");

    link_errors_read(alignment, resyncs);
    counts_clear();
    wait_traffic(24000, "receive 0.59% faster");
    $display("sparse_fast: %0d FILL blocks inserted, %0d dropped", inserted[0], dropped[0]);
    if (dropped[0] < 4 || dropped[0] <= inserted[0])
      fail($sformatf("sparse_fast: %0d inserted, %0d dropped", inserted[0], dropped[0]));
    sparse_resyncs_expect(resyncs, "sparse_fast");
    link_status_expect(32'h1F, "sparse_fast end");
    $display("sparse_fast: largest latency %0d cycles", latency_max);
  endtask

  // a core reset with a new stream that starts `delay` cycles after core_rst_n rises
  task automatic settle_core_reset(input int delay, input string what);
    int skew[4] = '{0, 0, 0, 0};
    int offset[4];
    int gaps[8] = '{15, 0, 0, 0, 0, 0, 0, 0};

    tolerate(400);
    jump_ok = 1'b1;
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    #100;
    plan_start(40 + random_below(20), gaps, 1, 11, RESET_SEEDS);
    plan_sparse = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      source_on[lane] = 1'b0;
      for (int index = 0; index < RING; index++) rx_last_position[lane][index] = -1;
    end
    max_source_position = 0;
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    wait_cycles(delay);
    random_offsets(offset);
    start_sources(skew, offset);
    link_back(what, 8000);
    wait_traffic(20, what);
    jump_ok = 1'b0;
  endtask

  // Four lanes in step without skew, receive 0.295% fast and transmit 0.295% slow. Core resets and RESYNC
  // writes each start an alignment at a new phase of the ALIGN block against the transmit request rounds, and
  // every block is checked from the first after each alignment.
  task automatic test_settle();
    int     offset[4];
    int     latency_first;
    longint last_write;
    string  what;

    watchdog_cycles = 400000;
    random_offsets(offset);
    for (int lane = 1; lane < 4; lane++) offset[lane] = offset[0];
    for (int lane = 1; lane < 4; lane++) source_follow_lane0[lane] = 1'b1;
    sparse_start(16047, 15953, offset, '{0, 0, 0, 0}, "settle bring-up");
    wait_traffic(100, "settle");

    last_write = cycle;
    for (int trial = 0; trial < 48; trial++) begin
      latency_max = 0;
      if (trial % 3 == 0) begin
        what = $sformatf("settle trial %0d, core reset", trial);
        settle_core_reset(random_below(16), what);
      end else begin
        what = $sformatf("settle trial %0d, RESYNC", trial);
        wait_cycles(random_below(300));
        offset_resync(last_write, what);
      end
      wait_traffic(20, what);
      latency_first = latency_max;
      wait_traffic(60 + random_below(60), what);
      $display("%s: frames of %0d blocks, largest latency %0d cycles in the first 40 blocks, %0d after", what,
               plan_frame, latency_first, latency_max);
    end
    link_status_expect(32'h1F, "settle end");
  endtask


  // Frames of 40 to 59 blocks, drawn anew for each frame, on a sparse plan. A gap count of 0 draws the FILL gaps
  // too, half of them 15 blocks. Strobes are bunched as in sparse_start. With one lane, LANE_COUNT is written
  // before the sources start.
  task automatic drawn_start(input int receive_words, input int ready_words, input int offset[4], input int delay[4],
                             input int gap_count, input int lanes, input string what);
    int skew[4] = '{0, 0, 0, 0};
    int gaps[8] = '{15, 0, 0, 0, 0, 0, 0, 0};

    plan_start(40, gaps, gap_count, 11, RESET_SEEDS);
    plan_sparse = 1'b1;
    plan_draw(40, 20, 50);
    for (int index = 0; index < 5; index++) begin
      pattern_mode[index] = PATTERN_OFF;
      pattern_bunch[index] = 1'b1;
      pattern_falling[index] = random_below(2) == 1;
      pattern_rate(index, index < 4 ? receive_words : ready_words, 17000);
      pattern_level[index] = random_below(2 * 17000);
    end
    ready_delay = delay;
    reset_core_and_reg();
    if (lanes == 1) begin
      reg_write_word(16'h0004, 32'h1);
      lanes_used = 1;
    end
    start_sources(skew, offset);
    latency_check = 1'b1;
    bring_up(what);
  endtask

  function automatic int errors_so_far();
    int count = errors;
    for (int lane = 0; lane < 4; lane++) count += monitor_errors[lane];
    return count;
  endfunction

  // `count` blocks in steps of 500, ending early at the first error so that a failing seed fails fast
  task automatic traffic_until_error(input int count, input string what);
    for (int done = 0; done < count && errors_so_far() == 0; done += 500) wait_traffic(500, what);
  endtask

  // The ran-empty and overflow flags hold until the next resync, and the run expects none.
  task automatic lanes_never_emptied(input string what);
    logic [31:0] value;
    for (int lane = 0; lane < lanes_used; lane++) begin
      reg_read_word(16'h0030 + 16'(4 * lane), value);
      if (value[9]) fail($sformatf("%s: lane %0d ran empty", what, lane));
      if (value[8]) fail($sformatf("%s: lane %0d overflowed", what, lane));
    end
  endtask

  // Lane 0 receives first and lane 1 last, 1,713 bits later, with frame lengths drawn anew and a FILL block as
  // the 16th block after the one before. The receive lanes run 0.295% below 16 words in 17 cycles and the four
  // tx_readyN, in step, 0.295% above, so FILL blocks are inserted.
  task automatic test_frames_slow();
    int offset[4];
    int alignment, resyncs;

    watchdog_cycles = 200000;
    offset[0] = random_below(132);
    offset[1] = offset[0] + 1713;
    offset[2] = offset[0] + random_below(1713);
    offset[3] = offset[0] + random_below(1713);
    steer_lane = 1;
    steer_lanes = 4'b0010;
    steer_hold = -1;
    drawn_start(15953, 16047, offset, '{0, 0, 0, 0}, 1, 4, "frames_slow bring-up");

    link_errors_read(alignment, resyncs);
    counts_clear();
    latency_min = 1 << 30;
    latency_min_on = 1'b1;
    traffic_until_error(14000, "frames_slow, receive 0.59% slower");
    $display("frames_slow: %0d FILL blocks inserted, %0d dropped", inserted[0], dropped[0]);
    if (errors_so_far() == 0 && (inserted[0] < 4 || inserted[0] <= dropped[0]))
      fail($sformatf("frames_slow: %0d inserted, %0d dropped", inserted[0], dropped[0]));
    lanes_never_emptied("frames_slow");
    sparse_resyncs_expect(resyncs, "frames_slow");
    link_status_expect(32'h1F, "frames_slow end");
    $display("frames_slow: latency %0d to %0d cycles", latency_min, latency_max);
  endtask

  // Lanes up to 49 bits apart, frames and FILL gaps drawn anew. The receive lanes run 0.295% above 16 words in
  // 17 cycles and the transmit reference 0.295% below, with tx_ready0 to tx_ready3 taking it 3, 0, 2 and 3
  // cycles late, so FILL blocks are dropped.
  task automatic test_drop_runup(input int lanes);
    int offset[4];
    int alignment, resyncs;

    watchdog_cycles = 200000;
    offset[0] = random_below(132);
    for (int lane = 1; lane < 4; lane++) offset[lane] = offset[0] + random_below(50);
    offset[1 + random_below(3)] = offset[0] + 49;
    steer_lane = 0;
    steer_lanes = 4'b1111;
    steer_hold = 1;
    drawn_start(16047, 15953, offset, '{3, 0, 2, 3}, 0, lanes, "drop_runup bring-up");

    link_errors_read(alignment, resyncs);
    counts_clear();
    latency_min = 1 << 30;
    latency_min_on = 1'b1;
    traffic_until_error(14000, "drop_runup, receive 0.59% faster");
    $display("drop_runup: %0d FILL blocks inserted, %0d dropped", inserted[0], dropped[0]);
    if (errors_so_far() == 0 && (dropped[0] < 4 || dropped[0] <= inserted[0]))
      fail($sformatf("drop_runup: %0d inserted, %0d dropped", inserted[0], dropped[0]));
    lanes_never_emptied("drop_runup");
    sparse_resyncs_expect(resyncs, "drop_runup");
    link_status_expect(lanes == 1 ? 32'h11 : 32'h1F, "drop_runup end");
    $display("drop_runup: latency %0d to %0d cycles", latency_min, latency_max);
  endtask

  // run

  initial begin
    cycle = 0;
    errors = 0;
    rng = 32'h2545F491;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    aux_in_valid = 1'b0;
    aux_in_data = '0;
    aux_in_start = 1'b0;
    aux_in_end = 1'b0;
    aux_out_ready = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_valid[lane] = 1'b0;
      rx_data[lane] = '0;
      tx_ready[lane] = 1'b0;
    end
    ready_history = '0;
    for (int lane = 0; lane < 4; lane++) begin
      ready_before[lane] = 1'b1;
      data_before[lane] = '0;
    end
    monitor_restart = 1'b1;
    core_fall_cycle = 10;
    core_rise_cycle = 0;
    core_in_reset = 1'b1;
    core_ready_seen = 1'b0;
    core_ready_low = 1'b0;
    core_rst_sampled = 1'b0;
    core_low_edges = 0;
    core_fall_clear = 1'b0;
    core_edge_time = 0.0;
    core_drop_time = 0.0;
    answer_open = 1'b0;
    request_done = 1'b0;
    out_held = 1'b0;
    out_held_value = '0;
    reg_busy = 1'b0;
    reg_aborted = 1'b0;
    reg_last_rdata = '0;
    reg_rdata_known = 1'b0;
    reg_accesses = 0;
    reg_reset_edges = 0;
    reg_checks_on = 1'b0;
    reg_ack_before = 1'b0;
    reg_ack_time = 0;
    lane0_valid = 1'b0;
    watchdog_cycles = 200000;
    if (!$value$plusargs("trace=%d", trace_until)) trace_until = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
    rng = rng ^ 32'(test_seed * 7919);
    defaults();
    check_stream_against_model();
    defaults();
    $display("test %s seed %0d, core clock %.3f ns", test_name, test_seed, core_period);

    case (test_name)
      "workload": test_workload();
      "lock": test_lock();
      "adjust": test_adjust();
      "skew": test_skew();
      "lanes": test_lanes();
      "txready": test_txready();
      "aux": test_aux();
      "regs": test_regs();
      "resets": test_resets();
      "fillerror": test_fillerror();
      "offset": test_offset();
      "sparse_slow": test_sparse_slow();
      "sparse_fast": test_sparse_fast();
      "settle": test_settle();
      "frames_slow": test_frames_slow();
      "drop_runup": test_drop_runup(4);
      "drop_runup_single": test_drop_runup(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int lane = 0; lane < 4; lane++) errors += monitor_errors[lane];
    if (errors > MESSAGE_LIMIT) $display("%0d errors in all", errors);
    $display("cycles %0d, blocks checked on lane 0: %0d", cycle, carried[0]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
