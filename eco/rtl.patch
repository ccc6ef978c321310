diff -ru a/rtl/bank/rdr_entitle.sv b/rtl/bank/rdr_entitle.sv
--- a/rtl/bank/rdr_entitle.sv
+++ b/rtl/bank/rdr_entitle.sv
@@ -31,6 +31,7 @@
   localparam logic [3:0] PERMISSION_ORDER_TYPE = 4'd9;
   localparam logic [3:0] PERMISSION_SIDE = 4'd10;
   localparam logic [3:0] PERMISSION_QUANTITY = 4'd11;
+  localparam logic [3:0] ZERO_QUANTITY = 4'd12;
 
   logic [3:0]  input_order_type;
   logic [1:0]  input_side;
@@ -54,6 +55,7 @@
   logic       phase_side_fail;
   logic       phase_lot_class_fail;
   logic       phase_quantity_fail;
+  logic       zero_quantity;
   logic [3:0] way_order_type_fail;
   logic [3:0] way_side_fail;
   logic [3:0] way_quantity_fail;
@@ -69,6 +71,7 @@
   logic [3:0] check_order_type;
   logic [3:0] check_side;
   logic [3:0] check_quantity;
+  logic       check_zero_quantity;
 
   logic [3:0] first_way;
   logic       permission_hit;
@@ -103,6 +106,7 @@
   assign phase_side_fail = !phase_sides[compare_side];
   assign phase_lot_class_fail = !phase_lot_classes[compare_lot_class];
   assign phase_quantity_fail = compare_quantity > {8'd0, phase_quantity};
+  assign zero_quantity = compare_quantity == 32'd0;
 
   // permission checks in every way
   always_comb begin
@@ -133,6 +137,7 @@
     check_order_type <= way_order_type_fail;
     check_side <= way_side_fail;
     check_quantity <= way_quantity_fail;
+    check_zero_quantity <= zero_quantity;
   end
 
   // lowest matching way
@@ -168,6 +173,8 @@
       reason = PERMISSION_SIDE;
     end else if (permission_quantity_fail) begin
       reason = PERMISSION_QUANTITY;
+    end else if (check_zero_quantity) begin
+      reason = ZERO_QUANTITY;
     end else begin
       reason = ACCEPT;
     end
@@ -187,7 +194,7 @@
     response_code <= {4{check_valid}} & reason;
   end
 
-  // codes stop at 11, so the top bit is never set
+  // codes stop at 12, so the top bit is never set
   assign response_reason = {1'b0, response_code};
 
 endmodule
