diff -ru a/rtl/bank/rdr_entitle.sv b/rtl/bank/rdr_entitle.sv
--- a/rtl/bank/rdr_entitle.sv
+++ b/rtl/bank/rdr_entitle.sv
@@ -32,6 +32,8 @@
   localparam logic [3:0] PERMISSION_SIDE = 4'd10;
   localparam logic [3:0] PERMISSION_QUANTITY = 4'd11;
   localparam logic [3:0] ZERO_QUANTITY = 4'd12;
+  localparam logic [3:0] MARKET_ORDER_SIZE = 4'd13;
+  localparam logic [3:0] MARKET_ORDER = 4'd1;
 
   logic [3:0]  input_order_type;
   logic [1:0]  input_side;
@@ -56,6 +58,7 @@
   logic       phase_lot_class_fail;
   logic       phase_quantity_fail;
   logic       zero_quantity;
+  logic       market_order_size;
   logic [3:0] way_order_type_fail;
   logic [3:0] way_side_fail;
   logic [3:0] way_quantity_fail;
@@ -72,6 +75,7 @@
   logic [3:0] check_side;
   logic [3:0] check_quantity;
   logic       check_zero_quantity;
+  logic       check_market_order_size;
 
   logic [3:0] first_way;
   logic       permission_hit;
@@ -107,6 +111,7 @@
   assign phase_lot_class_fail = !phase_lot_classes[compare_lot_class];
   assign phase_quantity_fail = compare_quantity > {8'd0, phase_quantity};
   assign zero_quantity = compare_quantity == 32'd0;
+  assign market_order_size = compare_order_type == MARKET_ORDER && |compare_quantity[31:16];
 
   // permission checks in every way
   always_comb begin
@@ -138,6 +143,7 @@
     check_side <= way_side_fail;
     check_quantity <= way_quantity_fail;
     check_zero_quantity <= zero_quantity;
+    check_market_order_size <= market_order_size;
   end
 
   // lowest matching way
@@ -175,6 +181,8 @@
       reason = PERMISSION_QUANTITY;
     end else if (check_zero_quantity) begin
       reason = ZERO_QUANTITY;
+    end else if (check_market_order_size) begin
+      reason = MARKET_ORDER_SIZE;
     end else begin
       reason = ACCEPT;
     end
@@ -194,7 +202,7 @@
     response_code <= {4{check_valid}} & reason;
   end
 
-  // codes stop at 12, so the top bit is never set
+  // codes stop at 13, so the top bit is never set
   assign response_reason = {1'b0, response_code};
 
 endmodule
