--- a/rtl/top/rdr.sv
+++ b/rtl/top/rdr.sv
@@ -213,7 +213,10 @@
     .collar_high_e16 (collar_high_e16)
   );
 
-  // spine, indexed by position, with index 4 closing the response chains
+  // spine, indexed by position, with index 4 closing the response chains.
+  // The tall outline splits the chain in two: position 1 closes spine A's
+  // chain into position 0 and position 3 spine B's into position 2, and the
+  // hub ORs the two chains ahead of its return register.
   logic [3:0] bank_rst_n;
   logic [4:0] chain_inst_valid;
   logic [4:0] chain_inst_hit;
@@ -392,13 +395,13 @@
     .south_inst_rsp_lot_class   (inst_rsp_lot_class[5]),
     .south_inst_rsp_collar_low  (inst_rsp_collar_low[5]),
     .south_inst_rsp_collar_high (inst_rsp_collar_high[5]),
-    .east_inst_rsp_valid        (chain_inst_valid[2]),
-    .east_inst_rsp_hit          (chain_inst_hit[2]),
-    .east_inst_rsp_index        (chain_inst_index[2]),
-    .east_inst_rsp_segment      (chain_inst_segment[2]),
-    .east_inst_rsp_lot_class    (chain_inst_lot_class[2]),
-    .east_inst_rsp_collar_low   (chain_inst_collar_low[2]),
-    .east_inst_rsp_collar_high  (chain_inst_collar_high[2]),
+    .east_inst_rsp_valid        (chain_inst_valid[4]),
+    .east_inst_rsp_hit          (chain_inst_hit[4]),
+    .east_inst_rsp_index        (chain_inst_index[4]),
+    .east_inst_rsp_segment      (chain_inst_segment[4]),
+    .east_inst_rsp_lot_class    (chain_inst_lot_class[4]),
+    .east_inst_rsp_collar_low   (chain_inst_collar_low[4]),
+    .east_inst_rsp_collar_high  (chain_inst_collar_high[4]),
     .west_inst_rsp_valid        (chain_inst_valid[1]),
     .west_inst_rsp_hit          (chain_inst_hit[1]),
     .west_inst_rsp_index        (chain_inst_index[1]),
@@ -432,9 +435,9 @@
     .south_perm_rsp_valid       (perm_rsp_valid[5]),
     .south_perm_rsp_accept      (perm_rsp_accept[5]),
     .south_perm_rsp_reason      (perm_rsp_reason[5]),
-    .east_perm_rsp_valid        (chain_perm_valid[2]),
-    .east_perm_rsp_accept       (chain_perm_accept[2]),
-    .east_perm_rsp_reason       (chain_perm_reason[2]),
+    .east_perm_rsp_valid        (chain_perm_valid[4]),
+    .east_perm_rsp_accept       (chain_perm_accept[4]),
+    .east_perm_rsp_reason       (chain_perm_reason[4]),
     .west_perm_rsp_valid        (chain_perm_valid[1]),
     .west_perm_rsp_accept       (chain_perm_accept[1]),
     .west_perm_rsp_reason       (chain_perm_reason[1]),
@@ -940,16 +943,39 @@
   logic        perm_accept_e16;
   logic [4:0]  perm_reason_e16;
 
+  // both spines' response chains, joined in the hub
+  logic        joined_inst_valid;
+  logic        joined_inst_hit;
+  logic [15:0] joined_inst_index;
+  logic [6:0]  joined_inst_segment;
+  logic [3:0]  joined_inst_lot_class;
+  logic [15:0] joined_inst_collar_low;
+  logic [15:0] joined_inst_collar_high;
+  logic        joined_perm_valid;
+  logic        joined_perm_accept;
+  logic [4:0]  joined_perm_reason;
+
+  assign joined_inst_valid = chain_inst_valid[0] | chain_inst_valid[2];
+  assign joined_inst_hit = chain_inst_hit[0] | chain_inst_hit[2];
+  assign joined_inst_index = chain_inst_index[0] | chain_inst_index[2];
+  assign joined_inst_segment = chain_inst_segment[0] | chain_inst_segment[2];
+  assign joined_inst_lot_class = chain_inst_lot_class[0] | chain_inst_lot_class[2];
+  assign joined_inst_collar_low = chain_inst_collar_low[0] | chain_inst_collar_low[2];
+  assign joined_inst_collar_high = chain_inst_collar_high[0] | chain_inst_collar_high[2];
+  assign joined_perm_valid = chain_perm_valid[0] | chain_perm_valid[2];
+  assign joined_perm_accept = chain_perm_accept[0] | chain_perm_accept[2];
+  assign joined_perm_reason = chain_perm_reason[0] | chain_perm_reason[2];
+
   rdr_return u_return (
     .clk                  (clk),
     .rst_n                (core_rst_n),
-    .inst_rsp_valid       (chain_inst_valid[0]),
-    .inst_rsp_hit         (chain_inst_hit[0]),
-    .inst_rsp_index       (chain_inst_index[0]),
-    .inst_rsp_segment     (chain_inst_segment[0]),
-    .inst_rsp_lot_class   (chain_inst_lot_class[0]),
-    .inst_rsp_collar_low  (chain_inst_collar_low[0]),
-    .inst_rsp_collar_high (chain_inst_collar_high[0]),
+    .inst_rsp_valid       (joined_inst_valid),
+    .inst_rsp_hit         (joined_inst_hit),
+    .inst_rsp_index       (joined_inst_index),
+    .inst_rsp_segment     (joined_inst_segment),
+    .inst_rsp_lot_class   (joined_inst_lot_class),
+    .inst_rsp_collar_low  (joined_inst_collar_low),
+    .inst_rsp_collar_high (joined_inst_collar_high),
     .valid_e8             (valid_e8),
     .hit_e8               (hit_e8),
     .index_e8             (index_e8),
@@ -957,9 +983,9 @@
     .lot_class_e8         (lot_class_e8),
     .collar_low_e8        (collar_low_e8),
     .collar_high_e8       (collar_high_e8),
-    .perm_rsp_valid       (chain_perm_valid[0]),
-    .perm_rsp_accept      (chain_perm_accept[0]),
-    .perm_rsp_reason      (chain_perm_reason[0]),
+    .perm_rsp_valid       (joined_perm_valid),
+    .perm_rsp_accept      (joined_perm_accept),
+    .perm_rsp_reason      (joined_perm_reason),
     .perm_valid_e16       (perm_valid_e16),
     .perm_accept_e16      (perm_accept_e16),
     .perm_reason_e16      (perm_reason_e16)
