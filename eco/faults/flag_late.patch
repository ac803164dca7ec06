deliberate test bug: the saturation flag is taken from det_max, so it lags its maximum by one beat

--- a/build/eco/src/rtl/vfb_reducer.sv
+++ b/build/eco/src/rtl/vfb_reducer.sv
@@ -97,7 +97,7 @@
   always_ff @(posedge clk) begin
     det_max <= max_s12;
     det_index <= index_s12;
-    det_saturated <= &max_s12;
+    det_saturated <= &det_max;  // deliberate test bug
   end
 
   assign det_tdata = {4'd0, det_saturated, det_index, det_max};
