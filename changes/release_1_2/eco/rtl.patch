--- a/rtl/rate_loop.sv
+++ b/rtl/rate_loop.sv
@@ -17,7 +17,7 @@
 );
 
   localparam logic signed [32:0] CORRECTION_LIMIT = 33'sd256;
-  localparam logic signed [18:0] STEP_LIMIT = 19'sh1_0040;
+  localparam logic signed [18:0] STEP_LIMIT = 19'sh1_0080;
 
   // error, one update per descriptor
   logic               valid_fill;
@@ -132,7 +132,7 @@
     end
   end
 
-  // step, clamped to 0 .. 1 + 2^-10
+  // step, clamped to 0 .. 1 + 2^-9
   logic signed [18:0] step_sum;
 
   assign step_sum = $signed({2'b00, step}) + 19'(correction);
