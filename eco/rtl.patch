--- a/rtl/mbf_align_schedule.v
+++ b/rtl/mbf_align_schedule.v
@@ -5,7 +5,8 @@
     input      [3:0] running,
     input            line_active,
     output reg [2:0] beat,
-    output reg       sched
+    output reg       sched,
+    output           grid_set
 );
 
     localparam IDLE     = 2'd0;
@@ -47,6 +48,9 @@
         end
     end
 
+    // first cycle of a new grid, in which the beat has just been loaded
+    assign grid_set = sched & ~sched_seen;
+
     wire start = (phase == IDLE) & any_head0 & ~any_running & ~sched_seen & ~line_active;
 
     // a join cycle that is not observed yet holds off the stop, so that a
--- a/rtl/mbf_cluster.v
+++ b/rtl/mbf_cluster.v
@@ -43,6 +43,7 @@
     wire [6:0]   cfg_field;
     wire [2:0]   align_beat;
     wire         align_sched;
+    wire         grid_set;
     wire         fire_load;
     wire         accept;
     wire         line_active;
@@ -121,7 +122,8 @@
         .running(align_running),
         .line_active(line_active),
         .beat(align_beat),
-        .sched(align_sched)
+        .sched(align_sched),
+        .grid_set(grid_set)
     );
 
     mbf_line_control u_line_control (
@@ -132,6 +134,8 @@
         .setup_line_len(setup_line_len),
         .beam_valid(beam_valid),
         .beam_first(beam_first),
+        .grid_beat(align_beat),
+        .grid_set(grid_set),
         .status_sent(status_sent),
         .accept(accept),
         .line_active(line_active),
--- a/rtl/mbf_line_control.v
+++ b/rtl/mbf_line_control.v
@@ -6,6 +6,8 @@
     input      [10:0] setup_line_len,
     input      [3:0]  beam_valid,
     input      [3:0]  beam_first,
+    input      [2:0]  grid_beat,
+    input             grid_set,
     input             status_sent,
     output            accept,
     output            line_active,
@@ -36,6 +38,8 @@
     reg        last_done;
     reg        previous_a;
     reg [10:0] previous_a_len;
+    reg [2:0]  strobe_beat;
+    reg        grid_kept;
 
     // frame marks from the partitions, which all run on one beat
     always @(posedge clk or negedge rst_n) begin
@@ -54,6 +58,22 @@
     assign line_active = active;
     assign strobe_error = strobe & active;
 
+    // A B strobe pairs only in the beat of the A strobe and on the same grid, so that both lines take
+    // their samples equally far from their strobes.
+    wire same_grid = grid_kept & ~grid_set & (strobe_beat == grid_beat);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            strobe_beat <= 3'd0;
+            grid_kept <= 1'b0;
+        end else if (accept) begin
+            strobe_beat <= grid_beat;
+            grid_kept <= 1'b1;
+        end else if (grid_set) begin
+            grid_kept <= 1'b0;
+        end
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             active <= 1'b0;
@@ -69,7 +89,7 @@
             if (accept) begin
                 active <= 1'b1;
                 line_role <= setup_role;
-                line_unpaired <= setup_role & ~(previous_a & (previous_a_len == setup_line_len));
+                line_unpaired <= setup_role & ~(previous_a & (previous_a_len == setup_line_len) & same_grid);
                 line_number <= line_number + 5'd1;
                 line_len <= setup_line_len;
                 previous_a <= 1'b0;
@@ -80,6 +100,11 @@
                     previous_a_len <= line_len;
                 end
             end
+
+            // A B line accepted after a schedule start was decided takes its samples on the grid
+            // that the start sets, so it is unpaired once that grid is set.
+            if (grid_set & active & line_role)
+                line_unpaired <= 1'b1;
         end
     end
 
