deliberate test bug: the flag is set when either half is weak instead of both
--- a/build/eco/no_preamble/rtl/phase_estimator.sv
+++ b/build/eco/no_preamble/rtl/phase_estimator.sv
@@ -69,7 +69,7 @@
       if (!second) begin
         ca_weak <= half_weak;
       end else begin
-        no_preamble <= ca_weak & half_weak;
+        no_preamble <= ca_weak | half_weak;
       end
     end
   end
