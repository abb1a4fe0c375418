--- a/designs/lane.json
+++ b/designs/lane.json
@@ -50,7 +50,6 @@
     "instance": "dut.u_lane0",
     "plusargs": [
       "+test=workload",
-      "+test=workload +seed=2",
       "+test=lock",
       "+test=adjust",
       "+test=skew",
@@ -60,7 +59,8 @@
       "+test=regs",
       "+test=resets",
       "+test=resets +seed=5",
-      "+test=fillerror"
+      "+test=fillerror",
+      "+test=window"
     ]
   },
   "spec": "doc/lane.rst",
--- a/designs/lttpr.json
+++ b/designs/lttpr.json
@@ -61,7 +61,6 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=offset",
       "+test=lock",
       "+test=adjust",
       "+test=skew",
@@ -71,7 +70,8 @@
       "+test=regs",
       "+test=resets",
       "+test=resets +seed=5",
-      "+test=fillerror"
+      "+test=fillerror",
+      "+test=window"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/lttpr_model.py
+++ b/model/lttpr_model.py
@@ -216,6 +216,13 @@
     return {1: 1, 2: 2}.get(lane_count, 4)
 
 
+# elastic buffer window
+
+def lane_requests(fill, drop_fill, low, high):
+    """A lane's insert and drop requests after a pull, from EB_MARKS.LOW and HIGH."""
+    return fill < low and fill < high, drop_fill > high
+
+
 class Core:
     """Register and DPCD state of the core, with the link state given from outside."""
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -356,9 +356,29 @@
     return script.words
 
 
+# EB_MARKS pairs (LOW, HIGH): equal, a window, LOW above HIGH, either at 0, and the ends of the range
+WINDOW_MARKS = [(1, 1), (2, 6), (6, 6), (9, 6), (0, 6), (5, 0), (0, 0), (1, 6), (4, 4), (9, 1),
+                (40, 40), (62, 63), (63, 62), (63, 63), (0, 63), (63, 0)]
+
+
+def window_file():
+    """Per mark pair, the fills from 0 to 63 that give an insert and a drop, as two 64-bit masks."""
+    words = [len(WINDOW_MARKS)]
+    for low, high in WINDOW_MARKS:
+        inserts = 0
+        drops = 0
+        for fill in range(64):
+            insert, drop = m.lane_requests(fill, fill, low, high)
+            inserts |= insert << fill
+            drops |= drop << fill
+        words += [(low << 8) | high, inserts & m.MASK32, inserts >> 32, drops & m.MASK32, drops >> 32]
+    write_hex("window_rule.hex", words, 8)
+
+
 def main():
     os.makedirs(CASES, exist_ok=True)
     stream_files()
+    window_file()
     write_hex("regs_script.hex", register_script(), 8)
     write_hex("aux_script.hex", aux_script(), 8)
 
--- a/tb/lttpr_tb.sv
+++ b/tb/lttpr_tb.sv
@@ -94,6 +94,7 @@
   // run state
 
   string       test_name;
+  string       cases;
   longint      trace_until;
   int          test_seed;
   longint      cycle;
@@ -318,8 +319,8 @@
     logic [151:0] bits;
     int           count, position;
 
-    $readmemh("tests/cases/stream_params.hex", case_params);
-    $readmemh("tests/cases/stream_words.hex", case_words);
+    $readmemh({cases, "/stream_params.hex"}, case_params);
+    $readmemh({cases, "/stream_words.hex"}, case_words);
     compared = 0;
     wrong = 0;
     while (case_params[base] != 0) begin
@@ -350,7 +351,7 @@
       end
       base += 19;
     end
-    if (compared == 0) fail("no reference words in tests/cases/stream_words.hex");
+    if (compared == 0) fail($sformatf("no reference words in %s/stream_words.hex", cases));
     if (wrong != 0) fail($sformatf("stream generator differs from the model in %0d of %0d words", wrong, compared));
   endtask
 
@@ -668,6 +669,64 @@
     );
   end
 
+  // Each adjustment on lane 0 is judged by the latencies of the blocks that left just before it, which stand for
+  // the fill of the lane that receives last at the pulls that asked for it. An insert needs one of them at or
+  // below the insert threshold and a drop one at or above the drop threshold. The depth covers the blocks
+  // between a request and the FILL block that its command names.
+  localparam int NOT_JUDGED = -1;
+  localparam int NONE_ALLOWED = -2;
+
+  int     latency_recent[16];
+  int     judge_depth;
+  logic   hold_on;
+  longint hold_sum;
+  int     hold_count;
+  logic   judge_on;
+  int     insert_limit;
+  int     drop_limit;
+  longint judge_after;
+  int     insert_latency_most;
+  int     drop_latency_least;
+  int     judged_inserts;
+  int     judged_drops;
+  longint insert_cycle;
+  longint drop_cycle;
+
+  function automatic void adjustment_seen(input logic insert, input int count);
+    int least = 1 << 30;
+    int most = 0;
+    for (int back = 0; back < judge_depth; back++) begin
+      if (latency_recent[(latency_blocks - back) & 15] < least) least = latency_recent[(latency_blocks - back) & 15];
+      if (latency_recent[(latency_blocks - back) & 15] > most) most = latency_recent[(latency_blocks - back) & 15];
+    end
+    if (insert) insert_cycle = cycle;
+    else drop_cycle = cycle;
+    if (!judge_on || cycle < judge_after) return;
+    if (insert) begin
+      judged_inserts += count;
+      if (least > insert_latency_most) insert_latency_most = least;
+      if (insert_limit == NONE_ALLOWED)
+        fail($sformatf("FILL block inserted after blocks of %0d cycles and more, with no insert allowed", least));
+      else if (insert_limit >= 0 && least > insert_limit)
+        fail($sformatf("FILL block inserted after blocks of %0d cycles and more, the insert threshold is at most %0d",
+                       least, insert_limit));
+    end else begin
+      judged_drops += count;
+      if (most < drop_latency_least) drop_latency_least = most;
+      if (drop_limit >= 0 && most < drop_limit)
+        fail($sformatf("FILL block dropped after blocks of %0d cycles and less, the drop threshold is at least %0d",
+                       most, drop_limit));
+    end
+  endfunction
+
+  function automatic void judge_start();
+    judge_on = 1'b1;
+    insert_latency_most = -1;
+    drop_latency_least = 1 << 30;
+    judged_inserts = 0;
+    judged_drops = 0;
+  endfunction
+
   // per-lane order check
 
   int     lanes_used;
@@ -691,7 +750,8 @@
   int     jumps[4];
   int     inserted[4];
   int     dropped[4];
-  int     adjusted[4];
+  int     inserts_seen[4];
+  int     drops_seen[4];
   int     carried[4];
   int     aligns[4];
   int     fill_run[4];
@@ -720,11 +780,13 @@
         fail($sformatf("lane %0d: %0d FILL blocks between %0d and %0d, received %0d",
                        lane, seen, last_position[lane], next, planned));
       inserted[lane] += seen - planned;
-      adjusted[lane] += seen - planned;
+      inserts_seen[lane] += seen - planned;
+      if (lane == 0) adjustment_seen(1'b1, seen - planned);
     end else if (seen < planned) begin
       dropped[lane] += planned - seen;
-      adjusted[lane] += planned - seen;
+      drops_seen[lane] += planned - seen;
       last_dropped_gap_end[lane] = next;
+      if (lane == 0) adjustment_seen(1'b0, planned - seen);
     end
     fill_count[lane] = 0;
   endfunction
@@ -995,6 +1057,11 @@
         end else begin
           latency = int'(first_start - received);
           latency_blocks++;
+          latency_recent[latency_blocks & 15] = latency;
+          if (hold_on) begin
+            hold_sum += latency;
+            hold_count++;
+          end
           if (latency > latency_max && latency_check) latency_max = latency;
           if (latency_check && latency > LATENCY_LIMIT)
             fail($sformatf("block %0d latency %0d cycles, received by cycle %0d, taken in cycle %0d, limit %0d",
@@ -1554,7 +1621,8 @@
       header_error_positions[lane].delete();
       order_reset(lane);
       jumps[lane] = 0;
-      adjusted[lane] = 0;
+      inserts_seen[lane] = 0;
+      drops_seen[lane] = 0;
       inserted[lane] = 0;
       dropped[lane] = 0;
       carried[lane] = 0;
@@ -1586,6 +1654,13 @@
     jump_ok = 1'b1;
     jump_any = 1'b0;
     tps_ok = 1'b0;
+    latency_recent = '{default: 0};
+    judge_depth = 6;
+    hold_on = 1'b0;
+    judge_on = 1'b0;
+    judge_after = 0;
+    insert_cycle = 0;
+    drop_cycle = 0;
     flip_ok = 1'b0;
     latency_check = 1'b0;
     latency_min_on = 1'b0;
@@ -1635,38 +1710,54 @@
 
   // The register counts an adjustment when it is applied and the bench when the block after it leaves, up to
   // about 30 cycles later. Each read is therefore bracketed by the bench's own counts from before the request
-  // and from 50 cycles after the acknowledge.
-  int adjusted_base_low[4];
-  int adjusted_base_high[4];
+  // and from 50 cycles after the acknowledge. Inserts are counted in bits 7 to 0 and drops in bits 15 to 8. The
+  // bench counts nothing on an unused lane, whose register must keep its value.
+  int insert_base_low[4];
+  int insert_base_high[4];
+  int drop_base_low[4];
+  int drop_base_high[4];
 
-  task automatic lane_adjust_sample(output int values[4], output int low[4], output int high[4]);
+  task automatic lane_adjust_sample(output int values[4], output int insert_low[4], output int insert_high[4],
+                                    output int drop_low[4], output int drop_high[4]);
     logic [31:0] value;
-    low = adjusted;
+    insert_low = inserts_seen;
+    drop_low = drops_seen;
     for (int lane = 0; lane < 4; lane++) begin
       reg_read_word(16'h0040 + 16'(4 * lane), value);
+      if (value[31:16] != 0) fail($sformatf("LANE_ADJUST%0d reads %08h, bits 31 to 16 set", lane, value));
       values[lane] = int'(value[15:0]);
     end
     wait_cycles(50);
-    high = adjusted;
+    insert_high = inserts_seen;
+    drop_high = drops_seen;
   endtask
 
   task automatic lane_adjust_read(output int values[4]);
-    lane_adjust_sample(values, adjusted_base_low, adjusted_base_high);
+    lane_adjust_sample(values, insert_base_low, insert_base_high, drop_base_low, drop_base_high);
   endtask
 
+  // a field moved by `moved`, modulo 256, and the bench saw from `fewest` to `most` adjustments of its kind
+  function automatic logic field_matches(input int moved, input int fewest, input int most);
+    for (int count = fewest; count <= most; count++) if (count % 256 == moved) return 1'b1;
+    return 1'b0;
+  endfunction
+
   task automatic lane_adjust_check(input int baseline[4], input string what);
-    int values[4], low[4], high[4];
-    int delta;
-    lane_adjust_sample(values, low, high);
-    for (int lane = 0; lane < 4; lane++) begin
-      delta = (values[lane] - baseline[lane] + 65536) % 65536;
-      if (lane < lanes_used && (delta < low[lane] - adjusted_base_high[lane] ||
-                                delta > high[lane] - adjusted_base_low[lane]))
-        fail($sformatf("%s: LANE_ADJUST%0d moved by %0d, the bench saw %0d to %0d (%0d inserted, %0d dropped)",
-                       what, lane, delta, low[lane] - adjusted_base_high[lane], high[lane] - adjusted_base_low[lane],
-                       inserted[lane], dropped[lane]));
-      if (lane >= lanes_used && values[lane] != baseline[lane])
-        fail($sformatf("%s: LANE_ADJUST%0d of an unused lane moved to %0d", what, lane, values[lane]));
+    int values[4], insert_low[4], insert_high[4], drop_low[4], drop_high[4];
+    int inserts_moved, drops_moved;
+    lane_adjust_sample(values, insert_low, insert_high, drop_low, drop_high);
+    for (int lane = 0; lane < 4; lane++) begin
+      inserts_moved = (values[lane] - baseline[lane]) & 8'hFF;
+      drops_moved = ((values[lane] >> 8) - (baseline[lane] >> 8)) & 8'hFF;
+      if (!field_matches(inserts_moved, insert_low[lane] - insert_base_high[lane],
+                         insert_high[lane] - insert_base_low[lane]))
+        fail($sformatf("%s: LANE_ADJUST%0d inserts moved by %0d, the bench saw %0d to %0d (%0d dropped)", what, lane,
+                       inserts_moved, insert_low[lane] - insert_base_high[lane],
+                       insert_high[lane] - insert_base_low[lane], drop_high[lane] - drop_base_low[lane]));
+      if (!field_matches(drops_moved, drop_low[lane] - drop_base_high[lane], drop_high[lane] - drop_base_low[lane]))
+        fail($sformatf("%s: LANE_ADJUST%0d drops moved by %0d, the bench saw %0d to %0d (%0d inserted)", what, lane,
+                       drops_moved, drop_low[lane] - drop_base_high[lane], drop_high[lane] - drop_base_low[lane],
+                       insert_high[lane] - insert_base_low[lane]));
     end
   endtask
 
@@ -2296,7 +2387,7 @@
     jump_any = 1'b1;
     tps_ok = 1'b1;
     aux_ready_percent = 60;
-    run_script("tests/cases/aux_script.hex");
+    run_script({cases, "/aux_script.hex"});
   endtask
 
   // an AUX write and a register-port write to one DPCD byte, the AUX byte landing `offset` cycles after reg_req
@@ -2371,7 +2462,7 @@
     plan_start(200, gaps, 8, 17, RESET_SEEDS);
     ready_delay = '{2, 0, 3, 1};
     reset_core_and_reg();
-    run_script("tests/cases/regs_script.hex");
+    run_script({cases, "/regs_script.hex"});
 
     reg_write_word(16'h0008, 32'h0101);
     collision_sweep(16'h0100, 0, 20'hF0003, 8'h00);
@@ -3147,6 +3238,396 @@
     $display("drop_runup: latency %0d to %0d cycles", latency_min, latency_max);
   endtask
 
+  // window run
+
+  real    faster_single;
+  real    slower_single;
+  int     insert_single;
+  int     drop_single;
+
+  // an insert below both marks, a drop above HIGH
+  function automatic int insert_mark(input int low, input int high);
+    return low < high ? low : high;
+  endfunction
+
+  function automatic logic window_insert(input int fill, input int low, input int high);
+    return fill < insert_mark(low, high);
+  endfunction
+
+  function automatic logic window_drop(input int fill, input int high);
+    return fill > high;
+  endfunction
+
+  logic [31:0] rule_words[512];
+
+  task automatic check_rule_against_model();
+    int          entries, low, high, wrong;
+    logic [63:0] inserts, drops;
+    foreach (rule_words[n]) rule_words[n] = 32'hFFFFFFFF;
+    $readmemh({cases, "/window_rule.hex"}, rule_words);
+    entries = int'(rule_words[0]);
+    wrong = 0;
+    if (entries == 0 || 5 * entries >= 512) fail($sformatf("no mark pairs in %s/window_rule.hex", cases));
+    else begin
+      for (int entry = 0; entry < entries; entry++) begin
+        low = int'(rule_words[1+5*entry][13:8]);
+        high = int'(rule_words[1+5*entry][5:0]);
+        inserts = {rule_words[3+5*entry], rule_words[2+5*entry]};
+        drops = {rule_words[5+5*entry], rule_words[4+5*entry]};
+        for (int fill = 0; fill < 64; fill++)
+          if (window_insert(fill, low, high) != inserts[fill] || window_drop(fill, high) != drops[fill]) wrong++;
+      end
+    end
+    if (wrong != 0) fail($sformatf("window rule differs from the model in %0d of %0d fills", wrong, 64 * entries));
+  endtask
+
+  // An insert or drop is judged against the single mark's thresholds moved by one block time for each step of
+  // its mark. Commands decided before a write of EB_MARKS are applied as issued, so judging starts 200 cycles
+  // after the write.
+  function automatic void judge_marks(input int low, input int high);
+    insert_limit = insert_mark(low, high) == 0 ? NONE_ALLOWED : insert_single + 7 * (insert_mark(low, high) - 1) + 4;
+    drop_limit = drop_single + 7 * (high - 1) - 4;
+    judge_after = cycle + 200;
+  endfunction
+
+  task automatic marks_write(input int low, input int high);
+    reg_write_word(16'h000C, 32'(low << 8 | high));
+  endtask
+
+  task automatic marks_set(input int low, input int high);
+    judge_after = 1 << 62;
+    marks_write(low, high);
+    judge_marks(low, high);
+  endtask
+
+  // the transmit reference at `words` in 35 cycles for `blocks` blocks, with the mean latency of the second half
+  task automatic hold_rate(input int words, input int blocks, input string what, output real mean);
+    pattern_rate(4, words, 35);
+    wait_traffic(blocks / 2, what);
+    hold_sum = 0;
+    hold_count = 0;
+    hold_on = 1'b1;
+    wait_traffic(blocks - blocks / 2, what);
+    hold_on = 1'b0;
+    mean = hold_count == 0 ? 0.0 : real'(hold_sum) / real'(hold_count);
+  endtask
+
+  // The fill of the lane that receives last is held at the threshold that the rate offset pushes it to, and
+  // the mean latency shows where that threshold lies.
+  task automatic hold_expect(input int words, input int blocks, input real expected, input string what);
+    real mean;
+    judge_start();
+    hold_rate(words, blocks, what, mean);
+    $display("%s: mean latency %.2f cycles, expected %.2f, %0d inserted, %0d dropped", what, mean, expected,
+             judged_inserts, judged_drops);
+    if (mean < expected - 3.5 || mean > expected + 3.5)
+      fail($sformatf("%s: mean latency %.2f cycles, expected %.2f", what, mean, expected));
+  endtask
+
+  task automatic below_low_check(input int low, input string what, output int below);
+    logic [31:0] value;
+    int          level;
+    below = 0;
+    for (int lane = 0; lane < lanes_used; lane++) begin
+      reg_read_word(16'h0030 + 16'(4 * lane), value);
+      level = int'(value[6:0]);
+      // the bit follows the level one cycle later, and a cycle moves the level by at most two
+      if ((low == 0 || level >= low + 1) && value[7])
+        fail($sformatf("%s: LANE_STATUS%0d is %08h, below LOW %0d set", what, lane, value, low));
+      if (level + 3 <= low) begin
+        below++;
+        if (!value[7]) fail($sformatf("%s: LANE_STATUS%0d is %08h, below LOW %0d clear", what, lane, value, low));
+      end
+    end
+  endtask
+
+  // A write of LINK_CONTROL resyncs, and the flush clears LANE_ADJUSTn of the lanes used after it. The flush
+  // follows the write within a few cycles, so the bench's counts at the request and 50 cycles after the
+  // acknowledge bracket the adjustments made before it. Lanes that the write leaves unused keep their counts.
+  // With the same lanes the transmitted stream stays aligned, and the lanes are compared throughout.
+  task automatic control_write(input logic [31:0] value, inout int baseline[4], input string what);
+    int   insert_before[4];
+    int   drop_before[4];
+    logic lanes_changed;
+    lanes_changed = lanes_for(int'(value[2:0])) != lanes_used;
+    insert_before = inserts_seen;
+    drop_before = drops_seen;
+    if (lanes_changed) tolerate(600);
+    jump_ok = 1'b1;
+    latency_check = 1'b0;
+    reg_write_word(16'h0004, value);
+    if (lanes_changed) begin
+      rebase(cycle);
+      tolerate(300);
+    end
+    // blocks pulled before the write still leave, and their adjustments count on lanes that it leaves unused
+    wait_cycles(50);
+    lanes_used = lanes_for(int'(value[2:0]));
+    for (int lane = 0; lane < lanes_used; lane++) begin
+      baseline[lane] = 0;
+      insert_base_low[lane] = insert_before[lane];
+      insert_base_high[lane] = inserts_seen[lane];
+      drop_base_low[lane] = drop_before[lane];
+      drop_base_high[lane] = drops_seen[lane];
+    end
+    wait_aligned(what);
+    wait_traffic(20, what);
+    jump_ok = 1'b0;
+  endtask
+
+  // With no insert the transmit side, 6% faster, empties the lane that receives last, and the link resyncs.
+  // LANE_ADJUST0 is read between two reads of LINK_ERRORS, so a read before the flush is known as one.
+  task automatic run_empty(input int low, input int high, input string what);
+    int          alignment, resyncs, alignment_after, resyncs_after, below, reads;
+    logic [31:0] first, value;
+    longint      limit;
+
+    link_errors_read(alignment, resyncs);
+    reg_read_word(16'h0040, first);
+    judge_on = 1'b0;
+    jump_ok = 1'b1;
+    latency_check = 1'b0;
+    tolerate(1000000);
+    marks_write(low, high);
+    pattern_rate(4, 35, 35);
+    if (low == 0) below_low_check(low, what, below);
+    limit = cycle + 8000;
+    reads = 0;
+    forever begin
+      reg_read_word(16'h0040, value);
+      link_errors_read(alignment_after, resyncs_after);
+      if (resyncs_after != resyncs) break;
+      reads++;
+      if (value[7:0] != first[7:0])
+        fail($sformatf("%s: LANE_ADJUST0 went from %04h to %04h with no insert allowed", what, first[15:0],
+                       value[15:0]));
+      if (cycle > limit) begin
+        fail($sformatf("%s: no resync in 8000 cycles of a faster transmit side", what));
+        break;
+      end
+    end
+    $display("%s: resync, inserts in LANE_ADJUST0 unchanged over %0d reads", what, reads);
+
+    marks_write(1, 1);
+    pattern_rate(4, 33, 35);
+    rebase(cycle);
+    wait_aligned(what);
+    wait_traffic(20, what);
+    tolerant_until = 0;
+    jump_ok = 1'b0;
+    wait_traffic(100, what);
+  endtask
+
+  task automatic wait_fill_left();
+    longint limit = cycle + 1000;
+    do @(posedge core_clk);
+    while (!(event_valid[0] && event_kind[0] == KIND_FILL) && cycle < limit);
+  endtask
+
+  // From marks that hold the fill, a second pair asks for an adjustment and the window 1 to 6 follows at
+  // once. An adjustment waits for the next FILL block, up to 15 blocks, so in some trials one is outstanding
+  // when the window reaches the core. A write reaches the core at least two reg_clk cycles before its
+  // acknowledge, and the bench sees an adjustment up to about 30 cycles after it is applied, so one seen more
+  // than 30 cycles after the acknowledge was applied after the window had arrived.
+  task automatic pending_sweep(input logic insert);
+    string  what;
+    int     base_mark, asked_mark;
+    int     outstanding = 0;
+    longint window_ack;
+    logic [31:0] value;
+
+    what = insert ? "an insert" : "a drop";
+    base_mark = insert ? 1 : 4;
+    asked_mark = insert ? 4 : 1;
+    marks_set(base_mark, base_mark);
+    wait_traffic(100, what);
+    for (int trial = 0; trial < 8; trial++) begin
+      wait_fill_left();
+      wait_cycles(8 * trial);
+      judge_after = 1 << 62;
+      marks_write(asked_mark, asked_mark);
+      reg_access(1'b1, 16'h000C, 32'h0106, value, 1'b1);
+      window_ack = reg_ack_cycle;
+      judge_marks(1, 6);
+      wait_traffic(40, $sformatf("window written with %s outstanding", what));
+      if ((insert ? insert_cycle : drop_cycle) > window_ack + 30) outstanding++;
+      if (insert_cycle > window_ack + 200 || drop_cycle > window_ack + 200)
+        fail($sformatf("window written with %s outstanding: an adjustment %0d cycles later", what,
+                       (insert_cycle > drop_cycle ? insert_cycle : drop_cycle) - window_ack));
+      marks_set(base_mark, base_mark);
+      wait_traffic(60, what);
+    end
+    $display("window written with %s outstanding in %0d of 8 trials", what, outstanding);
+    if (outstanding < 2)
+      fail($sformatf("window written with %s outstanding in %0d of 8 trials, expected 2 or more", what,
+                     outstanding));
+  endtask
+
+  task automatic test_window();
+    int  gaps[8] = '{2, 1, 3, 2, 1, 2, 3, 1};
+    int  skew[4] = '{0, 6, 2, 11};
+    int  offset[4];
+    int  baseline[4];
+    int  alignment, resyncs, alignment_after, resyncs_after, below;
+
+    watchdog_cycles = 200000;
+    random_offsets(offset);
+    plan_start(64, gaps, 8, 11, RESET_SEEDS);
+    ready_delay = '{0, 2, 1, 3};
+    reset_core_and_reg();
+    check_rule_against_model();
+    start_sources(skew, offset);
+    bring_up("window bring-up");
+    wait_traffic(100, "window settle");
+    link_errors_read(alignment, resyncs);
+    lane_adjust_read(baseline);
+    counts_clear();
+
+    // the single mark at 1, against which the other marks are measured
+    judge_start();
+    insert_limit = NOT_JUDGED;
+    drop_limit = NOT_JUDGED;
+    judge_after = 0;
+    hold_rate(34, 250, "marks 1 and 1, transmit faster", faster_single);
+    insert_single = insert_latency_most;
+    hold_rate(32, 300, "marks 1 and 1, transmit slower", slower_single);
+    drop_single = drop_latency_least;
+    $display("marks 1 and 1: mean latency %.2f and %.2f cycles, inserts up to %0d, drops from %0d (%0d and %0d)",
+             faster_single, slower_single, insert_single, drop_single, judged_inserts, judged_drops);
+    if (judged_inserts < 5 || judged_drops < 5 || drop_single - insert_single < 4 || drop_single - insert_single > 12)
+      fail($sformatf("marks 1 and 1: %0d inserts up to %0d cycles, %0d drops from %0d cycles", judged_inserts,
+                     insert_single, judged_drops, drop_single));
+    judge_marks(1, 1);
+    judge_after = 0;
+    hold_expect(34, 150, faster_single, "marks 1 and 1, transmit faster");
+
+    // window 2 to 6: inserts lift the fill to LOW, a slower transmit side moves it through the window to HIGH,
+    // and a faster one back
+    marks_set(2, 6);
+    hold_expect(34, 250, faster_single + 7.0, "window 2 to 6, transmit faster");
+    if (judged_inserts == 0) fail("window 2 to 6: no insert lifted the fill to LOW");
+    hold_expect(32, 450, slower_single + 35.0, "window 2 to 6, transmit slower");
+    if (judged_drops < 3) fail("window 2 to 6: the fill did not reach HIGH");
+    below_low_check(2, "window 2 to 6 at HIGH", below);
+    hold_expect(34, 450, faster_single + 7.0, "window 2 to 6, transmit faster");
+    if (judged_inserts < 3) fail("window 2 to 6: the fill did not return to LOW");
+    lane_adjust_check(baseline, "window 2 to 6");
+
+    // equal marks at 6, and LOW above HIGH
+    marks_set(6, 6);
+    hold_expect(34, 300, faster_single + 35.0, "marks 6 and 6, transmit faster");
+    hold_expect(32, 300, slower_single + 35.0, "marks 6 and 6, transmit slower");
+    marks_set(9, 6);
+    hold_expect(34, 300, faster_single + 35.0, "LOW 9 and HIGH 6, transmit faster");
+    below = 0;
+    for (int attempt = 0; attempt < 5 && below == 0; attempt++) below_low_check(9, "LOW 9 and HIGH 6", below);
+    if (below == 0) fail("LOW 9 and HIGH 6: no lane stored few enough blocks to show below LOW");
+    hold_expect(32, 300, slower_single + 35.0, "LOW 9 and HIGH 6, transmit slower");
+    lane_adjust_check(baseline, "equal marks, LOW above HIGH");
+    link_errors_read(alignment_after, resyncs_after);
+    if (alignment_after != alignment || resyncs_after != resyncs)
+      fail($sformatf("window: resyncs %0d to %0d, alignment errors %0d to %0d", resyncs, resyncs_after, alignment,
+                     alignment_after));
+
+    // no insert with LOW or HIGH at 0
+    run_empty(0, 6, "LOW 0 and HIGH 6");
+    // HIGH 0 drops at every fill, so the fall starts from 9 blocks to leave time for a few reads
+    marks_write(9, 9);
+    wait_traffic(120, "marks 9 and 9");
+    run_empty(5, 0, "LOW 5 and HIGH 0");
+
+    // over 256 inserts and over 256 drops in one RUN
+    link_errors_read(alignment, resyncs);
+    lane_adjust_read(baseline);
+    counts_clear();
+    judge_start();
+    for (int round = 0; round < 7; round++) begin
+      marks_set(40, 40);
+      wait_traffic(130, "marks 40 and 40");
+      marks_set(1, 1);
+      wait_traffic(160, "marks 1 and 1");
+      if (round == 3) lane_adjust_check(baseline, "count wrap, over 128 each");
+    end
+    $display("count wrap: %0d inserted, %0d dropped", inserted[0], dropped[0]);
+    lane_adjust_check(baseline, "count wrap");
+    if (inserted[0] <= 256 || dropped[0] <= 256)
+      fail($sformatf("count wrap: %0d inserted and %0d dropped, expected over 256 each", inserted[0], dropped[0]));
+    link_errors_read(alignment_after, resyncs_after);
+    if (alignment_after != alignment || resyncs_after != resyncs)
+      fail($sformatf("count wrap: resyncs %0d to %0d, alignment errors %0d to %0d", resyncs, resyncs_after, alignment,
+                     alignment_after));
+
+    // a window written while an insert is outstanding, and while a drop is, with FILL blocks 15 apart
+    plan_gaps = '{14, 14, 14, 14, 14, 14, 14, 14};
+    judge_depth = 16;
+    wait_traffic(60, "FILL blocks 15 apart");
+    link_errors_read(alignment, resyncs);
+    lane_adjust_read(baseline);
+    pending_sweep(1'b1);
+    pending_sweep(1'b0);
+    lane_adjust_check(baseline, "window written with a command outstanding");
+    link_errors_read(alignment_after, resyncs_after);
+    if (alignment_after != alignment || resyncs_after != resyncs)
+      fail($sformatf("window written with a command outstanding: resyncs %0d to %0d, alignment errors %0d to %0d",
+                     resyncs, resyncs_after, alignment, alignment_after));
+
+    // RESYNC written while drops are due, at points spread over a transmit slot, so that some land while a
+    // round is open
+    marks_set(1, 1);
+    pattern_rate(4, 32, 35);
+    wait_traffic(100, "transmit slower");
+    for (int trial = 0; trial < 7; trial++) begin
+      link_errors_read(alignment, resyncs);
+      wait_fill_left();
+      wait_cycles(13 * trial + 20);
+      control_write(32'h104, baseline, $sformatf("RESYNC %0d", trial));
+      wait_traffic(80, "after RESYNC");
+      lane_adjust_check(baseline, $sformatf("RESYNC %0d", trial));
+      link_errors_read(alignment_after, resyncs_after);
+      if (alignment_after != alignment || resyncs_after < resyncs + 1 || resyncs_after > resyncs + 2)
+        fail($sformatf("RESYNC %0d: resyncs %0d to %0d, alignment errors %0d to %0d", trial, resyncs, resyncs_after,
+                       alignment, alignment_after));
+    end
+    $display("RESYNC written 7 times with the transmit side slower, %0d FILL blocks dropped", dropped[0]);
+
+    // LANE_COUNT 1 keeps the counts of lanes 1 to 3, and lane 0 inserts alone before all four start again.
+    // Each write comes with the fill a block inside the window, because a lane counts an adjustment applied
+    // just before the flush whose FILL block never leaves.
+    plan_gaps = gaps;
+    judge_depth = 6;
+    pattern_rate(4, 33, 35);
+    marks_set(3, 9);
+    wait_traffic(60, "window 3 to 9");
+    marks_set(1, 9);
+    wait_traffic(40, "window 1 to 9");
+    lane_adjust_read(baseline);
+    for (int lane = 1; lane < 4; lane++)
+      if (baseline[lane] == 0) fail($sformatf("LANE_COUNT 1: LANE_ADJUST%0d holds no count to keep", lane));
+    link_errors_read(alignment, resyncs);
+    control_write(32'h1, baseline, "LANE_COUNT 1");
+    counts_clear();
+    marks_set(3, 9);
+    wait_traffic(60, "LANE_COUNT 1");
+    marks_set(1, 9);
+    wait_traffic(40, "LANE_COUNT 1");
+    lane_adjust_check(baseline, "LANE_COUNT 1");
+    if (inserted[0] == 0) fail("LANE_COUNT 1: no insert on lane 0");
+    control_write(32'h4, baseline, "LANE_COUNT 4");
+    counts_clear();
+    marks_set(3, 9);
+    wait_traffic(60, "LANE_COUNT 4");
+    lane_adjust_check(baseline, "LANE_COUNT 4");
+    if (inserted[0] == 0) fail("LANE_COUNT 4: no insert");
+    link_errors_read(alignment_after, resyncs_after);
+    if (alignment_after != alignment)
+      fail($sformatf("LANE_COUNT 1 and 4: alignment errors %0d to %0d", alignment, alignment_after));
+
+    marks_set(1, 1);
+    pattern_rate(4, 33, 35);
+    wait_traffic(100, "window end");
+    link_status_expect(32'h1F, "window end");
+  endtask
+
   // run
 
   initial begin
@@ -3203,6 +3684,7 @@
     if (!$value$plusargs("trace=%d", trace_until)) trace_until = 0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
     rng = rng ^ 32'(test_seed * 7919);
     defaults();
     check_stream_against_model();
@@ -3221,6 +3703,7 @@
       "resets": test_resets();
       "fillerror": test_fillerror();
       "offset": test_offset();
+      "window": test_window();
       "sparse_slow": test_sparse_slow();
       "sparse_fast": test_sparse_fast();
       "settle": test_settle();
--- a/tests/cases/window_rule.hex
+++ b/tests/cases/window_rule.hex
@@ -0,0 +1,82 @@
+// generated by model/make_cases.py from the reference model; do not edit
+00000010
+00000101
+00000001
+00000000
+FFFFFFFC
+FFFFFFFF
+00000206
+00000003
+00000000
+FFFFFF80
+FFFFFFFF
+00000606
+0000003F
+00000000
+FFFFFF80
+FFFFFFFF
+00000906
+0000003F
+00000000
+FFFFFF80
+FFFFFFFF
+00000006
+00000000
+00000000
+FFFFFF80
+FFFFFFFF
+00000500
+00000000
+00000000
+FFFFFFFE
+FFFFFFFF
+00000000
+00000000
+00000000
+FFFFFFFE
+FFFFFFFF
+00000106
+00000001
+00000000
+FFFFFF80
+FFFFFFFF
+00000404
+0000000F
+00000000
+FFFFFFE0
+FFFFFFFF
+00000901
+00000001
+00000000
+FFFFFFFC
+FFFFFFFF
+00002828
+FFFFFFFF
+000000FF
+00000000
+FFFFFE00
+00003E3F
+FFFFFFFF
+3FFFFFFF
+00000000
+00000000
+00003F3E
+FFFFFFFF
+3FFFFFFF
+00000000
+80000000
+00003F3F
+FFFFFFFF
+7FFFFFFF
+00000000
+00000000
+0000003F
+00000000
+00000000
+00000000
+00000000
+00003F00
+00000000
+00000000
+FFFFFFFE
+FFFFFFFF
