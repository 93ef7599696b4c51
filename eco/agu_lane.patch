--- a/rtl/lane_coalesce.v
+++ b/rtl/lane_coalesce.v
@@ -1,4 +1,4 @@
-// Open-line table that folds load elements into line reads and closes lines on own stores.
+// Open-line table that folds load elements into line reads and closes stored or idle lines.
 module lane_coalesce #(
   parameter OPEN_LINES = 8
 ) (
@@ -51,6 +51,7 @@
   reg [5:0]             line_slot  [0:OPEN_LINES-1];
   reg [OPEN_LINES-1:0]  line_valid;                   // line is open and can be hit
   reg [OPEN_LINES-1:0]  line_held;                    // entry still owns its slot
+  reg [4:0]             line_idle  [0:OPEN_LINES-1];  // cycles since the line was opened or hit
   reg [VICTIM_BITS-1:0] victim;
 
   // Unaligned unit-stride stores leave as two writes, lower line first. The upper line
@@ -116,7 +117,9 @@
   // TABLE UPDATE
   // Every reason to close an open line is collected in line_close. A closed line keeps
   // its slot until its table position is allocated again.
-  wire [OPEN_LINES-1:0] line_close = {OPEN_LINES{store_go}} & match;
+  wire [OPEN_LINES-1:0] line_hit = {OPEN_LINES{load_go}} & match;
+  wire [OPEN_LINES-1:0] line_idle_end;
+  wire [OPEN_LINES-1:0] line_close = ({OPEN_LINES{store_go}} & match) | line_idle_end;
 
   generate
     for (line = 0; line < OPEN_LINES; line = line + 1) begin : g_line
@@ -146,6 +149,19 @@
           line_slot[line] <= alloc_slot;
         end
       end
+
+      // IDLE COUNT
+      // The count restarts at 1, so bit 4 rises in the 16th cycle without a hit and the line
+      // closes at the end of it. It needs no reset, because line_valid masks it until the
+      // position is first allocated.
+      assign line_idle_end[line] = line_valid[line] & line_idle[line][4] & ~line_hit[line];
+
+      always @(posedge clk) begin
+        if (allocate_here | line_hit[line])
+          line_idle[line] <= 5'd1;
+        else
+          line_idle[line] <= line_idle[line] + 5'd1;
+      end
     end
   endgenerate
 
