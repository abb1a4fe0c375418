--- a/rtl/elastic_buffer.sv
+++ b/rtl/elastic_buffer.sv
@@ -11,6 +11,7 @@
   input  logic [1:0]   adjust,
   input  logic [3:0]   adjust_seq,
   input  logic [5:0]   high_mark,
+  input  logic [5:0]   low_mark,
   output logic [131:0] read_block,
   output logic         read_valid,
   output logic         insert_request,
@@ -284,11 +285,25 @@
     end
   end
 
+  // adjustment counts
+  // An applied insert leaves the FILL block at the head and an applied drop
+  // advances by two, so the advance tells the two apart.
+  logic inserted;
+  logic dropped;
+
+  assign inserted = pull && applied && step == 2'd0;
+  assign dropped  = pull && applied && step == 2'd2;
+
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || flush) begin
       adjust_count <= '0;
-    end else if (pull && applied) begin
-      adjust_count <= adjust_count + 16'd1;
+    end else begin
+      if (inserted) begin
+        adjust_count[7:0] <= adjust_count[7:0] + 8'd1;
+      end
+      if (dropped) begin
+        adjust_count[15:8] <= adjust_count[15:8] + 8'd1;
+      end
     end
   end
 
@@ -342,7 +357,8 @@
   // leaves out the blocks that the pull takes. The fill for a drop is taken
   // two cycles earlier, which widens the range between insert and drop by
   // two cycles, so that neither adjustment lands at the threshold of the
-  // other.
+  // other. An insert needs the fill below both marks, so a low mark above the
+  // high mark acts as one equal to it.
   logic [6:0] fill_now;
   logic [6:0] fill_before [0:1];
   logic [6:0] fill;
@@ -371,7 +387,7 @@
       insert_request <= 1'b0;
       drop_request   <= 1'b0;
     end else if (returned) begin
-      insert_request <= (fill < {1'b0, high_mark});
+      insert_request <= (fill < {1'b0, low_mark}) && (fill < {1'b0, high_mark});
       drop_request   <= (drop_fill > {1'b0, high_mark});
     end
   end
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -166,6 +166,7 @@
     .adjust         (adjust),
     .adjust_seq     (adjust_seq),
     .high_mark      (high_mark),
+    .low_mark       (low_mark),
     .read_block     (eb_block),
     .read_valid     (eb_valid),
     .insert_request (eb_insert_request),
--- a/model/murphi/blocks.m
+++ b/model/murphi/blocks.m
@@ -63,6 +63,7 @@
 
 var
   high: Mark;
+  low: Mark;
   lanes: array [Lane] of LaneState;
   kinds: array [1..SKEW + 2] of Kind;
   since_align: 0..FRAME_MAX;
@@ -181,10 +182,11 @@
   outstanding := false;
 end;
 
-ruleset late: Lane; skew: Lag; mark: Mark do
-  startstate "skew and EB_MARKS.HIGH"
+ruleset late: Lane; skew: Lag; high_mark: Mark; low_mark: Mark do
+  startstate "skew and EB_MARKS"
   begin
-    high := mark;
+    high := high_mark;
+    low := low_mark;
     for l: Lane do
       lanes[l].locked := true;
       lanes[l].rx_skipped := false;
@@ -356,7 +358,7 @@
           pop_buffer(l);
           count_read(l, pulled[l].kind);
         end;
-        lanes[l].insert_request := lanes[l].level < high;
+        lanes[l].insert_request := lanes[l].level < low & lanes[l].level < high;
         lanes[l].drop_request := lanes[l].level > high;
       end;
 
