--- a/rtl/kvlc_codebook.sv
+++ b/rtl/kvlc_codebook.sv
@@ -46,7 +46,7 @@
     end
   end
 
-  // Classes by magnitude 1, 2-3, 4-7, 8-15 and above, here on magnitude minus one
+  // Classes by magnitude 1, 2-3, 4-7, 8-15, 16-31 and above, here on magnitude minus one
   always_comb begin
     if (class_value == 17'd0) begin
       level_k_next = 3'd0;
@@ -56,8 +56,10 @@
       level_k_next = 3'd2;
     end else if (class_value < 17'd15) begin
       level_k_next = 3'd3;
-    end else begin
+    end else if (class_value < 17'd31) begin
       level_k_next = 3'd4;
+    end else begin
+      level_k_next = 3'd5;
     end
   end
 
--- a/tb/kvlc_model.sv
+++ b/tb/kvlc_model.sv
@@ -101,8 +101,10 @@
       k = 2;
     else if (previous_magnitude <= 15)
       k = 3;
-    else
+    else if (previous_magnitude <= 31)
       k = 4;
+    else
+      k = 5;
   endfunction
 
   function automatic int bit_length(longint unsigned value);
--- a/tb/kvlc_tb.sv
+++ b/tb/kvlc_tb.sv
@@ -233,10 +233,11 @@
 
   // KNOWN-ANSWER CASES
 
-  localparam int CASE_COUNT = 4;
+  localparam int CASE_COUNT = 8;
   localparam int SLICE_BYTES_MAX = 6272;
 
-  string case_names [CASE_COUNT] = '{"all_zero", "dc_steps", "ac_pairs", "whole_beats"};
+  string case_names [CASE_COUNT] = '{"all_zero", "dc_steps", "ac_pairs", "whole_beats",
+                                     "rev2_boundary", "rev2_hold", "rev2_component_start", "rev2_escape"};
   string case_folder = "tests/cases";
   byte unsigned case_bytes [CASE_COUNT][$];
   int known_slices [$];        // case of each slice sent, in order
