deliberate test bug: a half counts as weak below 2^12 in x instead of 2^13, the threshold moved down by one bit
--- a/build/eco/no_preamble/rtl/phase_estimator.sv
+++ b/build/eco/no_preamble/rtl/phase_estimator.sv
@@ -59,7 +59,7 @@
   // A half is weak below 2^13 in x, its magnitude times the CORDIC gain, so the test is a
   // NOR of the top bits. CA's result is taken in the cycle of its done, because the next
   // start loads CB into the CORDIC.
-  assign half_weak = ~|cordic_magnitude[19:13];
+  assign half_weak = ~|cordic_magnitude[19:12];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
