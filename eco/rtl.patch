--- a/rtl/vfb_reducer.sv
+++ b/rtl/vfb_reducer.sv
@@ -29,6 +29,7 @@
   logic [2:0]      index_s12;
   logic [7:0]      det_max;
   logic [2:0]      det_index;
+  logic            det_saturated;    // det_max is 255
 
   // CONTROL
   always_ff @(posedge clk or negedge rst_core_n) begin
@@ -96,8 +97,9 @@
   always_ff @(posedge clk) begin
     det_max <= max_s12;
     det_index <= index_s12;
+    det_saturated <= &max_s12;
   end
 
-  assign det_tdata = {5'd0, det_index, det_max};
+  assign det_tdata = {4'd0, det_saturated, det_index, det_max};
 
 endmodule
