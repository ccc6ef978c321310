--- a/rtl/top/rdr.sv
+++ b/rtl/top/rdr.sv
@@ -59,6 +59,7 @@
   logic [7:0]   target_address;
   logic [127:0] target_data;
   logic         command_ack;
+  logic         command_hold;
   logic         version;
 
   rdr_apb u_apb (
@@ -81,6 +82,7 @@
     .target_address  (target_address),
     .target_data     (target_data),
     .command_ack     (command_ack),
+    .command_hold    (command_hold),
     .core_version    (version),
     .core_ready      (core_ready)
   );
@@ -108,6 +110,7 @@
     .target_address  (target_address),
     .target_data     (target_data),
     .command_ack     (command_ack),
+    .command_hold    (command_hold),
     .version         (version),
     .upd_valid       (hub_upd_valid),
     .upd_bank        (hub_upd_bank),
--- a/rtl/top/rdr_update.sv
+++ b/rtl/top/rdr_update.sv
@@ -14,6 +14,7 @@
   input  logic [7:0]   target_address,
   input  logic [127:0] target_data,
   output logic         command_ack,
+  output logic         command_hold,
 
   output logic         version,
 
@@ -116,6 +117,20 @@
     end
   end
 
+  // the acknowledge, or a core that is not ready, in one register: it reads
+  // 1 from the command's release until the core has seen the request fall,
+  // and through every core reset and clear, and falls only one edge after
+  // core_ready has risen. The APB side ends a crossing on this bit, so a
+  // core reset can't show it an acknowledge that has fallen ahead of
+  // core-ready.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      command_hold <= 1'b1;
+    end else begin
+      command_hold <= (state_next == RELEASE) | ~core_ready;
+    end
+  end
+
   // capture register, also the hub update register
   assign capture = (state == IDLE) & request;
 
--- a/rtl/top/rdr_apb.sv
+++ b/rtl/top/rdr_apb.sv
@@ -19,6 +19,7 @@
   output logic [7:0]   target_address,
   output logic [127:0] target_data,
   input  logic         command_ack,
+  input  logic         command_hold,
   input  logic         core_version,
   input  logic         core_ready
 );
@@ -32,6 +33,7 @@
 
   logic        rst_n;
   logic        ack;
+  logic        hold;
   logic        version;
   logic        ready;
   logic        busy;
@@ -62,12 +64,12 @@
   // core status synchronizers, not reset. an apb reset lasts long enough to
   // refill them, so a status read right after it is already correct
   rdr_sync #(
-    .WIDTH (3)
+    .WIDTH (4)
   ) u_core_sync (
     .clk   (pclk),
     .rst_n (1'b1),
-    .d     ({command_ack, core_version, core_ready}),
-    .q     ({ack, version, ready})
+    .d     ({command_hold, command_ack, core_version, core_ready}),
+    .q     ({hold, ack, version, ready})
   );
 
   assign busy = command_request | command_waiting | ack;
@@ -126,8 +128,13 @@
   assign accepted = access & rst_n & apb_pwrite & ~apb_pslverr;
   assign command_write = accepted & (index == COMMAND) & (write_bit | flip_bit);
 
-  // four-phase request. after the ack falls, busy also waits for the core
-  // to be ready, because a core reset drops the ack before the clear ends
+  // four-phase request. the request falls, and the wait begins, once both
+  // the ack and the hold read 1. the wait ends on the hold, which the core
+  // keeps at 1 until it has seen the request fall and through every core
+  // reset and clear, and which falls an edge after core_ready rises; the
+  // ready term only covers the synchronizers taking those two edges apart.
+  // the ack, which a core reset drops at the edge that drops core_ready, has
+  // no part in ending the wait
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       command_request <= 1'b0;
@@ -135,12 +142,12 @@
     end else begin
       if (command_write) begin
         command_request <= 1'b1;
-      end else if (ack) begin
+      end else if (ack & hold) begin
         command_request <= 1'b0;
       end
-      if (command_request & ack) begin
+      if (command_request & ack & hold) begin
         command_waiting <= 1'b1;
-      end else if (!ack & ready) begin
+      end else if (!hold & ready) begin
         command_waiting <= 1'b0;
       end
     end
--- a/constraints/rdr_func.sdc
+++ b/constraints/rdr_func.sdc
@@ -73,11 +73,13 @@
 set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
 
 # clk to pclk crossing
-# the acknowledge and the status bits (version, core ready) each pass a
+# the hold, the acknowledge, the version and core ready each pass a
 # two-stage synchronizer of their own on pclk, and one pclk period bounds
-# each path. The APB side ends a command's wait on the acknowledge low and
-# core ready high, which a core reset drops at one edge and nothing orders,
-# so where the acknowledge is seen to fall an edge first, BUSY reads 0
-# through the reset and the clear (mended by eco/crossing)
+# each path. The APB side ends a command's crossing on the hold, one
+# register that the core keeps at 1 through a core reset and the clear and
+# drops an edge after core ready rises, read together with core ready; the
+# acknowledge and core ready, which a core reset drops at one edge, are
+# never combined. The request falls once the hold and the acknowledge, which
+# rise at one edge, both read 1.
 set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
--- a/constraints/1125/rdr_func.sdc
+++ b/constraints/1125/rdr_func.sdc
@@ -76,11 +76,13 @@
 set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
 
 # clk to pclk crossing
-# the acknowledge and the status bits (version, core ready) each pass a
+# the hold, the acknowledge, the version and core ready each pass a
 # two-stage synchronizer of their own on pclk, and one pclk period bounds
-# each path. The APB side ends a command's wait on the acknowledge low and
-# core ready high, which a core reset drops at one edge and nothing orders,
-# so where the acknowledge is seen to fall an edge first, BUSY reads 0
-# through the reset and the clear (mended by eco/crossing)
+# each path. The APB side ends a command's crossing on the hold, one
+# register that the core keeps at 1 through a core reset and the clear and
+# drops an edge after core ready rises, read together with core ready; the
+# acknowledge and core ready, which a core reset drops at one edge, are
+# never combined. The request falls once the hold and the acknowledge, which
+# rise at one edge, both read 1.
 set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
