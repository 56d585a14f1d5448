--- a/rtl/dfe_step_ctrl.sv
+++ b/rtl/dfe_step_ctrl.sv
@@ -47,6 +47,10 @@
   logic [1:0] class_next;
   logic [3:0] table_shift;
   logic [REGIONS-1:0][4:0] region_shift;
+  logic [REGIONS-1:0][3:0] requested_shift;
+
+  // Shifts below 2 make the update loop unstable, so none is applied
+  localparam logic [3:0] STEP_SHIFT_FLOOR = 4'd2;
 
   // Register the inputs that cross from the hub. Every step below then runs
   // a cycle later than the slot start it follows, and the step shifts still
@@ -137,6 +141,17 @@
     end
   end
 
+  // Select the automatic or the fixed shift
+  always_comb begin
+    for (int region = 0; region < REGIONS; region++) begin
+      if (cfg_step_auto) begin
+        requested_shift[region] = region_shift[region][3:0] | {4{region_shift[region][4]}};
+      end else begin
+        requested_shift[region] = cfg_step_fixed;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       step_class <= 2'd0;
@@ -151,10 +166,10 @@
         lock <= lock_pending;
       end
       for (int region = 0; region < REGIONS; region++) begin
-        if (cfg_step_auto) begin
-          step_shift[region] <= region_shift[region][3:0] | {4{region_shift[region][4]}};
+        if (requested_shift[region] < STEP_SHIFT_FLOOR) begin
+          step_shift[region] <= STEP_SHIFT_FLOOR;
         end else begin
-          step_shift[region] <= cfg_step_fixed;
+          step_shift[region] <= requested_shift[region];
         end
       end
     end
