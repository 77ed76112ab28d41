diff --git a/rtl/mf_min_length.sv b/rtl/mf_min_length.sv
index 8184344..39bb399 100644
--- a/rtl/mf_min_length.sv
+++ b/rtl/mf_min_length.sv
@@ -1,13 +1,11 @@
 // Minimum match length
 
 module mf_min_length (
-  // The distance goes unused while every distance has the same minimum.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [12:0] distance,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [3:0]  min_length
 );
 
-  assign min_length = 4'd4;
+  // Ask one byte more of a match beyond 4 KB
+  assign min_length = distance > 13'd4096 ? 4'd5 : 4'd4;
 
 endmodule
diff --git a/tb/mf_model.sv b/tb/mf_model.sv
index 5b0a420..0e46651 100644
--- a/tb/mf_model.sv
+++ b/tb/mf_model.sv
@@ -26,7 +26,7 @@ package mf_model_pkg;
 
   // The only place that knows the shortest match
   function automatic int min_match(int distance);
-    return 4;
+    return distance > 4096 ? 5 : 4;
   endfunction
 
   function automatic bit [31:0] xorshift(bit [31:0] value);
