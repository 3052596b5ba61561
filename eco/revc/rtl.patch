--- a/rtl/fib_pkg.sv
+++ b/rtl/fib_pkg.sv
@@ -19,6 +19,7 @@
   localparam int RESULT_CLASS_BIT = 24;
   localparam int RESULT_VALID_BIT = 25;
   localparam int RESULT_PARITY_BIT = 26;
+  localparam int RESULT_RESERVED_LOW = 27;
 
   // hash matrices: row i, for output bit i, is bits [32*i+31:32*i], so the
   // last row listed is row 0
--- a/rtl/fib_hit_select.sv
+++ b/rtl/fib_hit_select.sv
@@ -33,6 +33,7 @@
   logic [PROBE_TAG_BITS-1:0] compare_tag;
   logic                      compare_class;
   logic [SLOTS-1:0]          parity_good;
+  logic [SLOTS-1:0]          word_good;
   logic [SLOTS-1:0]          slot_hit;
   logic [SLOTS-1:0]          first_hit;
   logic [NEXT_HOP_BITS-1:0]  next_hop;
@@ -82,7 +83,8 @@
 
     assign word = row_data[32*s +: 32];
     assign parity_good[s] = ~^word[RESULT_PARITY_BIT:0];
-    assign slot_hit[s] = word[RESULT_VALID_BIT] & parity_good[s] & (word[RESULT_CLASS_BIT] == compare_class) &
+    assign word_good[s] = parity_good[s] & ~|word[31:RESULT_RESERVED_LOW];
+    assign slot_hit[s] = word[RESULT_VALID_BIT] & word_good[s] & (word[RESULT_CLASS_BIT] == compare_class) &
                          upper_match[s] & (lower_match[s] | ~compare_class);
   end
 
@@ -116,7 +118,7 @@
     resp_tag <= compare_tag;
     resp_hit <= |slot_hit;
     resp_next_hop <= next_hop;
-    resp_parity_error <= ~&parity_good;
+    resp_parity_error <= ~&word_good;
   end
 
 endmodule
