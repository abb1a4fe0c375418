module link_control (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [2:0]      lane_count,
  input  logic            lane_count_written,
  input  logic            resync_requested,
  input  logic            clear_error_requested,
  input  logic            pattern_written_zero,
  input  logic            pattern_written_nonzero,

  input  logic [3:0]      lock,
  input  logic [3:0][6:0] level,
  input  logic [3:0]      overflow,
  input  logic [3:0]      underflow,
  input  logic [3:0]      insert_request,
  input  logic [3:0]      drop_request,
  input  logic [3:0]      tx_request,
  input  logic [3:0][15:0] adjust_count,

  input  logic            arrived,
  input  logic [1:0]      arrived_type,
  input  logic            released,
  input  logic [1:0]      released_type,
  input  logic            alignment_error,

  output logic [3:0]      used,
  output logic            run,
  output logic            flush,
  output logic [3:0]      eb_read,
  output logic [3:0][1:0] eb_adjust,
  output logic [3:0][3:0] eb_adjust_seq,

  output logic            link_error,
  output logic            aligned,
  output logic            resyncing,
  output logic [15:0]     alignment_errors,
  output logic [15:0]     resyncs
);

  localparam logic [1:0] TYPE_FILL = 2'd1;
  localparam logic [1:0] TYPE_ALIGN = 2'd2;

  localparam logic [1:0] COMMAND_NONE = 2'b00;
  localparam logic [1:0] COMMAND_INSERT = 2'b01;
  localparam logic [1:0] COMMAND_DROP = 2'b10;
  localparam logic [1:0] COMMAND_FLUSH = 2'b11;

  // stored blocks on every used lane before RUN
  localparam logic [6:0] START_LEVEL = 7'd1;

  // cycles after a flush before lane status is trusted again
  localparam logic [3:0] SETTLE_CYCLES = 4'd4;

  // pulls after an applied insert with the stricter drop rule
  localparam logic [4:0] INSERT_QUIET_PULLS = 5'd16;

  // cycles that a round may wait for its last lane: 3 of tx_ready phase and
  // 1 because a lane's request moves by a cycle with the gaps in its tx_ready
  localparam logic [2:0] ROUND_WAIT = 3'd4;

  typedef enum logic [1:0] {
    WAIT_LOCK,
    FLUSH,
    WAIT_START,
    RUN
  } state_t;

  state_t state;
  logic [3:0] settle;
  logic settled;

  logic all_locked;
  logic all_started;
  logic any_deep;
  logic any_closed;
  logic split_start;
  logic buffer_fault;
  logic resync_event;

  logic [3:0] requested;
  logic any_request;
  logic quiet;
  logic round_open;
  logic [3:0] joined;
  logic [3:0] joined_now;
  logic round_start;
  logic round_full;
  logic round_late;
  logic [2:0] round_age;
  logic [2:0] pull_gap;
  logic starting;
  logic pull;

  logic [3:0] unarrived;
  logic [4:0] held_fills;
  logic [4:0] held_aligns;
  logic [3:0] frame_fills;
  logic skip_copy;
  logic outstanding;
  logic [1:0] outstanding_command;
  logic [3:0] outstanding_seq;
  logic [1:0] pulls_since_done;

  logic [3:0][15:0] adjust_base;
  logic [3:0][15:0] adjust_made;
  logic [3:0] adjust_differs;
  logic adjust_split;
  logic drop_listen;
  logic [15:0] adjust_count_previous;
  logic adjust_applied;
  logic drop_applied;

  logic any_insert;
  logic all_drop;
  logic drop_held;
  logic decide;
  logic decide_at_align;
  logic align_decided;
  logic [1:0] decision;
  logic [3:0] decision_seq;
  logic released_fill;
  logic released_align;
  logic [3:0] fill_number;
  logic done;

  // used lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 4'b1111;
    end else begin
      case (lane_count)
        3'd1: used <= 4'b0001;
        3'd2: used <= 4'b0011;
        default: used <= 4'b1111;
      endcase
    end
  end

  assign all_locked = &(lock | ~used);

  always_comb begin
    all_started = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (used[n] && level[n] < START_LEVEL) begin
        all_started = 1'b0;
      end
    end
  end

  // One used lane holding 20 blocks while another holds none means that
  // they opened on ALIGN blocks of different frames: more than the largest
  // skew of 16 blocks and less than the shortest frame of 40 apart.
  always_comb begin
    any_deep = 1'b0;
    any_closed = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (used[n] && level[n] >= 7'd20) begin
        any_deep = 1'b1;
      end
      if (used[n] && level[n] == 7'd0) begin
        any_closed = 1'b1;
      end
    end
  end

  assign split_start = state == WAIT_START && settled && any_deep && any_closed;

  assign buffer_fault = (|((overflow | underflow) & used)) && (state == RUN || (state == WAIT_START && settled));

  assign resync_event = lane_count_written
                     || resync_requested
                     || clear_error_requested
                     || pattern_written_zero
                     || alignment_error
                     || adjust_split
                     || buffer_fault
                     || split_start
                     || (state != WAIT_LOCK && !all_locked);

  // resync state
  assign settled = settle == SETTLE_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOCK;
      settle <= '0;
    end else if (resync_event) begin
      state <= WAIT_LOCK;
      settle <= '0;
    end else begin
      if (!settled) begin
        settle <= settle + 4'd1;
      end
      case (state)
        WAIT_LOCK: begin
          if (all_locked) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state <= WAIT_START;
          settle <= '0;
        end
        WAIT_START: begin
          if (settled && all_started) begin
            state <= RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign flush = state == FLUSH;

  // a link error stops the pulls, so no lane queues a block until the resync
  // that clears it
  assign starting = state == WAIT_START && settled && all_started && !link_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= !resync_event && !link_error && (state == RUN || starting);
    end
  end

  // transmit rounds
  // A round starts with a request that follows a cycle without one. The
  // rounds are grouped from the core reset on and kept through every resync,
  // and only the pull waits for run. Grouping afresh when run rises can open
  // the first round between the requests of one slot, and that round then
  // takes the leading lane's request of the next slot. After the reset the
  // lanes' first requests fall in one cycle, so the rounds start on a slot.
  assign requested   = tx_request & used;
  assign any_request = |requested;
  assign round_start = !round_open && quiet && any_request;
  assign joined_now  = (round_open ? joined : 4'd0) | requested;
  assign round_full  = (round_open || round_start) && (&(joined_now | ~used));
  assign pull        = (run || starting) && round_full && pull_gap == 3'd0;
  assign round_late  = round_open && !round_full && round_age == ROUND_WAIT;

  // A full round closes without a pull outside run. A late round is dropped,
  // so that the next round starts on the next slot once the lanes request
  // within the window again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
      round_open <= 1'b0;
      joined <= '0;
      round_age <= '0;
    end else begin
      quiet <= !any_request;
      if (pull || (round_full && !(run || starting)) || round_late) begin
        round_open <= 1'b0;
      end else if (round_start || round_open) begin
        round_open <= 1'b1;
        joined <= joined_now;
      end
      if (round_start) begin
        round_age <= 3'd1;
      end else if (round_open && round_age != ROUND_WAIT) begin
        round_age <= round_age + 3'd1;
      end
    end
  end

  // pulls stay at least six cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_gap <= '0;
    end else if (pull) begin
      pull_gap <= 3'd5;
    end else if (pull_gap != 3'd0) begin
      pull_gap <= pull_gap - 3'd1;
    end
  end

  // link error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_error <= 1'b0;
    end else if (clear_error_requested || pattern_written_nonzero) begin
      link_error <= 1'b0;
    end else if (state == RUN && round_late) begin
      link_error <= 1'b1;
    end
  end

  // blocks between pull and release, counted on lane 0
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      unarrived <= '0;
      held_fills <= '0;
      held_aligns <= '0;
    end else begin
      unarrived <= unarrived + {3'd0, pull} - {3'd0, arrived};
      held_fills <= held_fills + {4'd0, arrived && arrived_type == TYPE_FILL}
                               - {4'd0, released_fill};
      held_aligns <= held_aligns + {4'd0, arrived && arrived_type == TYPE_ALIGN}
                                 - {4'd0, released_align};
    end
  end

  // adjustment applied in the lanes, seen on lane 0's counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adjust_count_previous <= '0;
      adjust_applied <= 1'b0;
    end else begin
      adjust_count_previous <= adjust_count[0];
      adjust_applied <= adjust_count[0] != adjust_count_previous;
    end
  end

  // adjustment decision
  assign any_insert = |(insert_request & used);
  assign all_drop = &(drop_request | ~used);

  // A fill reading above the mark can come from the gaps in the receive and
  // transmit patterns alone, and a drop taken on it leaves the lane that
  // receives last close to running empty and due for an insert. A drop
  // therefore needs the requests of the last pull and one of the two before.
  logic [1:0] drop_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      drop_seen <= '0;
    end else if (pull) begin
      drop_seen <= {drop_seen[0], all_drop};
    end
  end

  // An applied insert lifts every reading by a block time, and the gaps can
  // then give two readings of three above the mark while the fill drifts
  // down. For 16 pulls after one a drop needs three readings in a row.
  logic [4:0] pulls_since_insert;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      pulls_since_insert <= INSERT_QUIET_PULLS;
    end else if (done && outstanding_command == COMMAND_INSERT && !released_align) begin
      pulls_since_insert <= '0;
    end else if (pull && pulls_since_insert != INSERT_QUIET_PULLS) begin
      pulls_since_insert <= pulls_since_insert + 5'd1;
    end
  end

  assign drop_held = (pulls_since_insert == INSERT_QUIET_PULLS) ? |drop_seen : &drop_seen;

  // A decision waits until every pulled block has reached the deskew input
  // register and no ALIGN block is among them, so the FILL count is exact.
  // The last pulled block counts while it is still in that register, because
  // the next pull can come in the following cycle.
  logic arriving_fill;
  logic arriving_align;

  assign arriving_fill  = arrived && arrived_type == TYPE_FILL;
  assign arriving_align = arrived && arrived_type == TYPE_ALIGN;

  // An ALIGN block at the read side cancels a pending command, and the FILL
  // block after it can be the next block pulled. The command is therefore
  // sent again when the ALIGN block arrives as the only block in flight,
  // before the next pull can come, and names FILL block 0. It is sent as it
  // was, since the readings jitter with the strobe gaps and no adjustment has
  // met the need. A drop applied on the same pull shows on the counter in
  // that cycle and ends the command as before.
  assign decide_at_align = run
                        && outstanding
                        && arriving_align
                        && unarrived == 4'd1
                        && held_aligns == 5'd0
                        && held_fills == 5'd0
                        && !adjust_applied;

  assign decide = decide_at_align
               || (run
                   && !outstanding
                   && pulls_since_done == 2'd2
                   && unarrived == {3'd0, arrived}
                   && held_aligns == 5'd0
                   && !arriving_align
                   && !pull
                   && (any_insert || (all_drop && drop_held)));

  always_comb begin
    if (decide_at_align) begin
      decision = outstanding_command;
    end else if (any_insert) begin
      decision = COMMAND_INSERT;
    end else begin
      decision = COMMAND_DROP;
    end
  end
  logic [3:0] fills_counted;

  assign fills_counted = frame_fills + held_fills[3:0];

  always_comb begin
    if (arriving_align) begin
      decision_seq = 4'd0;
    end else if (arriving_fill) begin
      decision_seq = fills_counted + 4'd1;
    end else begin
      decision_seq = fills_counted;
    end
  end

  assign released_fill = released && released_type == TYPE_FILL;
  assign released_align = released && released_type == TYPE_ALIGN;
  assign drop_applied = drop_listen && adjust_applied && !released_align;
  assign fill_number = frame_fills + {3'd0, drop_applied};

  always_comb begin
    done = 1'b0;
    if (outstanding) begin
      if (released_align && !align_decided) begin
        done = 1'b1;
      end
      if (released_fill && !skip_copy && fill_number == outstanding_seq) begin
        done = 1'b1;
      end
      if (drop_applied) begin
        done = 1'b1;
      end
    end
  end

  // fill numbering as the lanes' read side counts it: an inserted copy counts
  // once, and a dropped FILL block counts although it never leaves
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      frame_fills <= '0;
      skip_copy <= 1'b0;
    end else if (released_align) begin
      frame_fills <= '0;
      skip_copy <= 1'b0;
    end else begin
      if (released_fill && !skip_copy) begin
        frame_fills <= fill_number + 4'd1;
      end else begin
        frame_fills <= fill_number;
      end
      if (released) begin
        skip_copy <= done && outstanding_command == COMMAND_INSERT && released_fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      outstanding <= 1'b0;
      outstanding_command <= COMMAND_NONE;
      outstanding_seq <= '0;
      pulls_since_done <= '0;
      drop_listen <= 1'b0;
    end else begin
      if (decide) begin
        outstanding <= 1'b1;
        outstanding_command <= decision;
        outstanding_seq <= decision_seq;
        pulls_since_done <= '0;
      end else if (done) begin
        outstanding <= 1'b0;
      end else if (!outstanding && pull && pulls_since_done != 2'd2) begin
        pulls_since_done <= pulls_since_done + 2'd1;
      end
      if (decide) begin
        drop_listen <= decision == COMMAND_DROP;
      end else if (drop_applied || (released_align && !align_decided) || (pull && pulls_since_done == 2'd1)) begin
        drop_listen <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      align_decided <= 1'b0;
    end else if (decide_at_align) begin
      align_decided <= 1'b1;
    end else if (released_align) begin
      align_decided <= 1'b0;
    end
  end

  // lane commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eb_read <= '0;
      eb_adjust <= '0;
      eb_adjust_seq <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        eb_read[n] <= pull && used[n];
        if (flush) begin
          eb_adjust[n] <= used[n] ? COMMAND_FLUSH : COMMAND_NONE;
        end else begin
          eb_adjust[n] <= (decide && used[n]) ? decision : COMMAND_NONE;
        end
        if (decide) begin
          eb_adjust_seq[n] <= decision_seq;
        end
      end
    end
  end

  // adjustment outcomes
  // Every used lane must have applied the same adjustments since RUN began.
  // A lane that cancelled a drop that the others applied is one block off,
  // and the check two pulls after each command catches it before the next
  // ALIGN block would.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adjust_base <= '0;
      adjust_made <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (state != RUN) begin
          adjust_base[n] <= adjust_count[n];
        end
        adjust_made[n] <= adjust_count[n] - adjust_base[n];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      adjust_differs[n] = used[n] && adjust_made[n] != adjust_made[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adjust_split <= 1'b0;
    end else begin
      adjust_split <= run && !outstanding && pulls_since_done == 2'd2 && (|adjust_differs);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alignment_errors <= '0;
      resyncs <= '0;
    end else begin
      if ((alignment_error || adjust_split) && alignment_errors != 16'hFFFF) begin
        alignment_errors <= alignment_errors + 16'd1;
      end
      if (flush && resyncs != 16'hFFFF) begin
        resyncs <= resyncs + 16'd1;
      end
    end
  end

  assign aligned = state == RUN && !link_error;
  assign resyncing = state != RUN;

endmodule
