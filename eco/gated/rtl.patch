diff -ruN a/rtl/bank/rdr_bank.sv b/rtl/bank/rdr_bank.sv
--- a/rtl/bank/rdr_bank.sv
+++ b/rtl/bank/rdr_bank.sv
@@ -53,6 +53,7 @@
   logic        phase_version;
   logic [63:0] phase_entry;
 
+  logic             lookup_valid;
   logic             compare_valid;
   logic [6:0]       compare_segment;
   logic [3:0]       way_match;
@@ -65,6 +66,7 @@
   rdr_bank_update u_update (
     .clk            (clk),
     .rst_n          (rst_n),
+    .scan_en        (scan_en),
     .update_valid   (upd_valid),
     .update_table   (upd_table),
     .update_way     (upd_way),
@@ -83,6 +85,7 @@
   rdr_bank_inst u_inst (
     .clk                  (clk),
     .rst_n                (rst_n),
+    .scan_en              (scan_en),
     .request_valid        (inst_req_valid),
     .request_bucket       (inst_req_bucket),
     .request_key          (inst_req_key),
@@ -103,6 +106,7 @@
   rdr_bank_perm u_perm (
     .clk             (clk),
     .rst_n           (rst_n),
+    .scan_en         (scan_en),
     .request_valid   (perm_req_valid),
     .request_bucket  (perm_req_bucket),
     .request_firm    (perm_req_firm),
@@ -111,6 +115,7 @@
     .write_way       (permission_way),
     .write_address   (write_address),
     .write_data      (write_data[63:0]),
+    .lookup_valid    (lookup_valid),
     .phase_segment   (phase_segment),
     .phase_version   (phase_version),
     .compare_valid   (compare_valid),
@@ -128,6 +133,7 @@
     .write_segment (write_address[6:0]),
     .write_version (phase_write_version),
     .write_data    (write_data[63:0]),
+    .read_enable   (lookup_valid),
     .read_segment  (phase_segment),
     .read_version  (phase_version),
     .read_data     (phase_entry)
@@ -138,6 +144,9 @@
   ) u_entitle (
     .clk                (clk),
     .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .request_valid      (perm_req_valid),
+    .lookup_valid       (lookup_valid),
     .request_order_type (perm_req_order_type),
     .request_side       (perm_req_side),
     .request_quantity   (perm_req_quantity),
@@ -159,6 +168,15 @@
   permission_apart : assert property (@(posedge clk) disable iff (!rst_n)
     !(perm_req_valid && upd_valid && (upd_table == 2'd1 || upd_table == 2'd2)));
 
+  // every response port is zero while its valid is low, since the top ORs
+  // the ports of all banks
+  instrument_response_zero : assert property (@(posedge clk) disable iff (!rst_n)
+    !inst_rsp_valid |-> !inst_rsp_hit && inst_rsp_index == '0 && inst_rsp_segment == '0
+      && inst_rsp_lot_class == '0 && inst_rsp_collar_low == '0 && inst_rsp_collar_high == '0);
+
+  permission_response_zero : assert property (@(posedge clk) disable iff (!rst_n)
+    !perm_rsp_valid |-> !perm_rsp_accept && perm_rsp_reason == '0);
+
   idle_while_clearing : assert property (@(posedge clk) disable iff (!rst_n)
     (inst_req_valid || perm_req_valid || upd_valid) |=> !clearing);
 
diff -ruN a/rtl/bank/rdr_bank_inst.sv b/rtl/bank/rdr_bank_inst.sv
--- a/rtl/bank/rdr_bank_inst.sv
+++ b/rtl/bank/rdr_bank_inst.sv
@@ -1,6 +1,7 @@
 module rdr_bank_inst (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic         request_valid,
   input  logic [7:0]   request_bucket,
@@ -45,6 +46,10 @@
   logic [3:0]            first_way;
   logic [FIELD_BITS-1:0] hit_fields;
 
+  logic input_clk;
+  logic compare_clk;
+  logic select_clk;
+
   // input register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -54,7 +59,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // the stages' data load only behind a valid
+  rdr_clock_gate u_input_gate (
+    .clk       (clk),
+    .enable    (request_valid),
+    .scan_en   (scan_en),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     input_bucket <= request_bucket;
     input_key <= request_key;
     input_version <= request_version;
@@ -78,6 +91,7 @@
 
     rdr_sram_256x128 u_sram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (enable),
       .write      (write_way[way]),
       .address    (address),
@@ -95,7 +109,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  rdr_clock_gate u_compare_gate (
+    .clk       (clk),
+    .enable    (input_valid),
+    .scan_en   (scan_en),
+    .gated_clk (compare_clk)
+  );
+
+  always_ff @(posedge compare_clk) begin
     compare_key <= input_key;
     compare_version <= input_version;
   end
@@ -116,8 +137,20 @@
     end
   end
 
+  // the match loads on every cycle, so that an idle cycle selects no way and
+  // the response fields stay zero
   always_ff @(posedge clk) begin
     select_match <= way_match;
+  end
+
+  rdr_clock_gate u_select_gate (
+    .clk       (clk),
+    .enable    (compare_valid),
+    .scan_en   (scan_en),
+    .gated_clk (select_clk)
+  );
+
+  always_ff @(posedge select_clk) begin
     for (int way = 0; way < 4; way++) begin
       select_fields[way] <= read_data[way][FIELD_LOW +: FIELD_BITS];
     end
diff -ruN a/rtl/bank/rdr_bank_perm.sv b/rtl/bank/rdr_bank_perm.sv
--- a/rtl/bank/rdr_bank_perm.sv
+++ b/rtl/bank/rdr_bank_perm.sv
@@ -1,6 +1,7 @@
 module rdr_bank_perm (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
 
   input  logic             request_valid,
   input  logic [7:0]       request_bucket,
@@ -12,6 +13,7 @@
   input  logic [7:0]       write_address,
   input  logic [63:0]      write_data,
 
+  output logic             lookup_valid,
   output logic [6:0]       phase_segment,
   output logic             phase_version,
 
@@ -35,6 +37,9 @@
   logic [15:0] compare_firm;
   logic        compare_version;
 
+  logic input_clk;
+  logic compare_clk;
+
   // input register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -44,7 +49,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // the stages' data load only behind a valid
+  rdr_clock_gate u_input_gate (
+    .clk       (clk),
+    .enable    (request_valid),
+    .scan_en   (scan_en),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     input_bucket <= request_bucket;
     input_firm <= request_firm;
     input_segment <= request_segment;
@@ -53,6 +66,7 @@
 
   assign input_key = {input_segment, input_firm};
 
+  assign lookup_valid = input_valid;
   assign phase_segment = input_segment;
   assign phase_version = input_version;
 
@@ -74,6 +88,7 @@
 
     rdr_sram_256x64 u_sram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (enable),
       .write      (write_way[way]),
       .address    (address),
@@ -91,7 +106,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  rdr_clock_gate u_compare_gate (
+    .clk       (clk),
+    .enable    (input_valid),
+    .scan_en   (scan_en),
+    .gated_clk (compare_clk)
+  );
+
+  always_ff @(posedge compare_clk) begin
     compare_firm <= input_firm;
     compare_segment <= input_segment;
     compare_version <= input_version;
diff -ruN a/rtl/bank/rdr_bank_update.sv b/rtl/bank/rdr_bank_update.sv
--- a/rtl/bank/rdr_bank_update.sv
+++ b/rtl/bank/rdr_bank_update.sv
@@ -1,6 +1,7 @@
 module rdr_bank_update (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic         update_valid,
   input  logic [1:0]   update_table,
@@ -29,6 +30,7 @@
 
   logic [8:0] clear_count;
   logic [3:0] way_select;
+  logic       input_clk;
 
   // input register
   always_ff @(posedge clk) begin
@@ -39,7 +41,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  rdr_clock_gate u_input_gate (
+    .clk       (clk),
+    .enable    (update_valid),
+    .scan_en   (scan_en),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     input_table <= update_table;
     input_way <= update_way;
     input_address <= update_address;
diff -ruN a/rtl/bank/rdr_entitle.sv b/rtl/bank/rdr_entitle.sv
--- a/rtl/bank/rdr_entitle.sv
+++ b/rtl/bank/rdr_entitle.sv
@@ -3,6 +3,10 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
+
+  input  logic             request_valid,
+  input  logic             lookup_valid,
 
   input  logic [3:0]       request_order_type,
   input  logic [1:0]       request_side,
@@ -85,12 +89,34 @@
   logic [3:0] reason;
   logic [3:0] response_code;
 
-  // order fields, two stages to meet the records
-  always_ff @(posedge clk) begin
+  logic input_clk;
+  logic compare_clk;
+  logic check_clk;
+
+  // order fields, two stages to meet the records, each loaded behind its
+  // lookup's valid
+  rdr_clock_gate u_input_gate (
+    .clk       (clk),
+    .enable    (request_valid),
+    .scan_en   (scan_en),
+    .gated_clk (input_clk)
+  );
+
+  rdr_clock_gate u_compare_gate (
+    .clk       (clk),
+    .enable    (lookup_valid),
+    .scan_en   (scan_en),
+    .gated_clk (compare_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     input_order_type <= request_order_type;
     input_side <= request_side;
     input_quantity <= request_quantity;
     input_lot_class <= request_lot_class;
+  end
+
+  always_ff @(posedge compare_clk) begin
     compare_order_type <= input_order_type;
     compare_side <= input_side;
     compare_quantity <= input_quantity;
@@ -131,7 +157,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // the response masks every check with check_valid
+  rdr_clock_gate u_check_gate (
+    .clk       (clk),
+    .enable    (compare_valid),
+    .scan_en   (scan_en),
+    .gated_clk (check_clk)
+  );
+
+  always_ff @(posedge check_clk) begin
     check_range <= range_fail;
     check_closed <= closed_fail;
     check_phase_order_type <= phase_order_type_fail;
diff -ruN a/rtl/bank/rdr_phase_table.sv b/rtl/bank/rdr_phase_table.sv
--- a/rtl/bank/rdr_phase_table.sv
+++ b/rtl/bank/rdr_phase_table.sv
@@ -9,6 +9,7 @@
   input  logic        write_version,
   input  logic [63:0] write_data,
 
+  input  logic        read_enable,
   input  logic [6:0]  read_segment,
   input  logic        read_version,
   output logic [63:0] read_data
@@ -20,6 +21,7 @@
   logic [63:0]             entries [SLOTS];
   logic                    read_in_range;
   logic [SEGMENT_BITS-1:0] read_index;
+  logic                    read_clk;
 
   // one clock gate an entry, so the flops need no load enable
   for (genvar segment = 0; segment < NUM_SEGMENTS; segment++) begin : g_segment
@@ -54,7 +56,14 @@
   assign read_in_range = 32'(read_segment) < NUM_SEGMENTS;
   assign read_index = read_in_range ? read_segment[SEGMENT_BITS-1:0] : '0;
 
-  always_ff @(posedge clk) begin
+  rdr_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     read_data <= entries[{read_index, read_version}];
   end
 
diff -ruN a/rtl/common/rdr_sram_256x128.sv b/rtl/common/rdr_sram_256x128.sv
--- a/rtl/common/rdr_sram_256x128.sv
+++ b/rtl/common/rdr_sram_256x128.sv
@@ -1,5 +1,6 @@
 module rdr_sram_256x128 (
   input  logic           clk,
+  input  logic           scan_en,
   input  logic           enable,
   input  logic           write,
   input  logic [7:0]   address,
@@ -7,8 +8,19 @@
   output logic [127:0] read_data
 );
 
+  logic macro_clk;
+
+  // the macro is clocked only on an access, since its clock pin costs the
+  // same energy on every edge whether ce_in is set or not
+  rdr_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ruN a/rtl/common/rdr_sram_256x64.sv b/rtl/common/rdr_sram_256x64.sv
--- a/rtl/common/rdr_sram_256x64.sv
+++ b/rtl/common/rdr_sram_256x64.sv
@@ -1,5 +1,6 @@
 module rdr_sram_256x64 (
   input  logic           clk,
+  input  logic           scan_en,
   input  logic           enable,
   input  logic           write,
   input  logic [7:0]   address,
@@ -7,8 +8,19 @@
   output logic [63:0] read_data
 );
 
+  logic macro_clk;
+
+  // the macro is clocked only on an access, since its clock pin costs the
+  // same energy on every edge whether ce_in is set or not
+  rdr_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ruN a/rtl/top/rdr.sv b/rtl/top/rdr.sv
--- a/rtl/top/rdr.sv
+++ b/rtl/top/rdr.sv
@@ -274,6 +274,7 @@
   ) u_tap0 (
     .clk                        (clk),
     .rst_n                      (rst_n),
+    .scan_en                    (scan_en),
     .bank_rst_n                 (bank_rst_n[0]),
     .hub_inst_valid             (hub_inst_valid),
     .hub_inst_bank              (hub_inst_bank),
@@ -365,6 +366,7 @@
   ) u_tap1 (
     .clk                        (clk),
     .rst_n                      (rst_n),
+    .scan_en                    (scan_en),
     .bank_rst_n                 (bank_rst_n[1]),
     .hub_inst_valid             (hub_inst_valid),
     .hub_inst_bank              (hub_inst_bank),
@@ -456,6 +458,7 @@
   ) u_tap2 (
     .clk                        (clk),
     .rst_n                      (rst_n),
+    .scan_en                    (scan_en),
     .bank_rst_n                 (bank_rst_n[2]),
     .hub_inst_valid             (hub_inst_valid),
     .hub_inst_bank              (hub_inst_bank),
@@ -547,6 +550,7 @@
   ) u_tap3 (
     .clk                        (clk),
     .rst_n                      (rst_n),
+    .scan_en                    (scan_en),
     .bank_rst_n                 (bank_rst_n[3]),
     .hub_inst_valid             (hub_inst_valid),
     .hub_inst_bank              (hub_inst_bank),
diff -ruN a/rtl/top/rdr_spine_tap.sv b/rtl/top/rdr_spine_tap.sv
--- a/rtl/top/rdr_spine_tap.sv
+++ b/rtl/top/rdr_spine_tap.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   output logic         bank_rst_n,
 
   input  logic         hub_inst_valid,
@@ -98,6 +99,9 @@
   localparam logic [1:0] PHASE_TABLE = 2'd2;
 
   logic reset_station;
+  logic inst_clk;
+  logic perm_clk;
+  logic upd_clk;
 
   // reset station, also the banks' reset. each position synchronizes the
   // core reset itself, so the banks are in reset as soon as rst_n falls, and
@@ -129,10 +133,36 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // the stations' data load only for a request or update that this
+  // position takes
+  rdr_clock_gate u_inst_gate (
+    .clk       (clk),
+    .enable    (hub_inst_valid & (hub_inst_bank[1:0] == POSITION)),
+    .scan_en   (scan_en),
+    .gated_clk (inst_clk)
+  );
+
+  rdr_clock_gate u_perm_gate (
+    .clk       (clk),
+    .enable    (hub_perm_valid & (hub_perm_bank[1:0] == POSITION)),
+    .scan_en   (scan_en),
+    .gated_clk (perm_clk)
+  );
+
+  rdr_clock_gate u_upd_gate (
+    .clk       (clk),
+    .enable    (hub_upd_valid & ((hub_upd_table == PHASE_TABLE) | (hub_upd_bank[1:0] == POSITION))),
+    .scan_en   (scan_en),
+    .gated_clk (upd_clk)
+  );
+
+  always_ff @(posedge inst_clk) begin
     inst_req_bucket <= hub_inst_bucket;
     inst_req_key <= hub_inst_key;
     inst_req_version <= hub_inst_version;
+  end
+
+  always_ff @(posedge perm_clk) begin
     perm_req_bucket <= hub_perm_bucket;
     perm_req_firm <= hub_perm_firm;
     perm_req_segment <= hub_perm_segment;
@@ -141,6 +171,9 @@
     perm_req_side <= hub_perm_side;
     perm_req_quantity <= hub_perm_quantity;
     perm_req_lot_class <= hub_perm_lot_class;
+  end
+
+  always_ff @(posedge upd_clk) begin
     upd_table <= hub_upd_table;
     upd_way <= hub_upd_way;
     upd_address <= hub_upd_address;
