--- a/rtl/ddc_frame_control.v
+++ b/rtl/ddc_frame_control.v
@@ -156,10 +156,13 @@
 
     // Write the row buffers
     // The first beat of a row writes the next buffer, because the pointer turns on that same edge.
+    // Only the first row start inside an internal row turns the pointers, and row_is_last falls at that start.
+    // A later start follows a first row that an early TLAST closed, whose buffer is never read, so it writes that buffer again.
+    wire       turn_pointers = start_taken & ~(internal_active & ~row_is_last);
     wire [3:0] capture_next = {capture_written[2:0], capture_written[3]};
     wire [2:0] reference_next = {reference_written[1:0], reference_written[2]};
-    wire [3:0] capture_target = start_taken ? capture_next : capture_written;
-    wire [2:0] reference_target = start_taken ? reference_next : reference_written;
+    wire [3:0] capture_target = turn_pointers ? capture_next : capture_written;
+    wire [2:0] reference_target = turn_pointers ? reference_next : reference_written;
 
     assign capture_write = beat_taken ? capture_target : 4'd0;
     assign reference_write = beat_taken ? reference_target : 3'd0;
@@ -264,7 +267,7 @@
             reference_row1 <= 3'd0;
             reference_row2_history <= 1'b0;
         end else begin
-            if (start_taken) begin
+            if (turn_pointers) begin
                 capture_written <= capture_next;
                 reference_written <= reference_next;
             end
--- a/design.json
+++ b/design.json
@@ -33,6 +33,7 @@
       "+test=settings",
       "+test=gaps",
       "+test=swath_end",
+      "+test=early_first",
       "+test=config",
       "+test=protocol",
       "+test=reset_mid",
