module rdr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [159:0] hdr_data,
  output logic         verdict_valid,
  output logic [95:0]  verdict_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [32:0]  scan_in,
  output logic [32:0]  scan_out
);

  // core reset
  logic core_rst_n;

  rdr_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  // ingress
  logic         valid_e0;
  logic [159:0] data_e0;
  logic         core_ready;
  logic         slot_ingress;
  logic         slot_permission;

  rdr_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .ingress_valid   (valid_e0),
    .ingress_data    (data_e0),
    .core_ready      (core_ready),
    .slot_ingress    (slot_ingress),
    .slot_permission (slot_permission)
  );

  // apb and commands
  logic         command_request;
  logic         command_flip;
  logic [2:0]   target_bank;
  logic [1:0]   target_table;
  logic [1:0]   target_way;
  logic [7:0]   target_address;
  logic [127:0] target_data;
  logic         command_ack;
  logic         version;

  rdr_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .command_request (command_request),
    .command_flip    (command_flip),
    .target_bank     (target_bank),
    .target_table    (target_table),
    .target_way      (target_way),
    .target_address  (target_address),
    .target_data     (target_data),
    .command_ack     (command_ack),
    .core_version    (version),
    .core_ready      (core_ready)
  );

  // update leg and version
  logic         hub_upd_valid;
  logic [2:0]   hub_upd_bank;
  logic [1:0]   hub_upd_table;
  logic [1:0]   hub_upd_way;
  logic [7:0]   hub_upd_address;
  logic [127:0] hub_upd_data;

  rdr_update u_update (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .slot_ingress    (slot_ingress),
    .slot_permission (slot_permission),
    .command_request (command_request),
    .command_flip    (command_flip),
    .target_bank     (target_bank),
    .target_table    (target_table),
    .target_way      (target_way),
    .target_address  (target_address),
    .target_data     (target_data),
    .command_ack     (command_ack),
    .version         (version),
    .upd_valid       (hub_upd_valid),
    .upd_bank        (hub_upd_bank),
    .upd_table       (hub_upd_table),
    .upd_way         (hub_upd_way),
    .upd_address     (hub_upd_address),
    .upd_data        (hub_upd_data)
  );

  // hashes
  logic         hub_inst_valid;
  logic [2:0]   hub_inst_bank;
  logic [7:0]   hub_inst_bucket;
  logic [63:0]  hub_inst_key;
  logic         hub_inst_version;
  logic         hub_perm_valid;
  logic [2:0]   hub_perm_bank;
  logic [7:0]   hub_perm_bucket;
  logic [15:0]  hub_perm_firm;
  logic [6:0]   hub_perm_segment;
  logic         hub_perm_version;
  logic [3:0]   hub_perm_order_type;
  logic [1:0]   hub_perm_side;
  logic [31:0]  hub_perm_quantity;
  logic [3:0]   hub_perm_lot_class;
  logic         valid_e8;
  logic         hit_e8;
  logic [15:0]  index_e8;
  logic [6:0]   segment_e8;
  logic [3:0]   lot_class_e8;
  logic [15:0]  collar_low_e8;
  logic [15:0]  collar_high_e8;
  logic [15:0]  firm_e8;
  logic [3:0]   order_type_e8;
  logic [1:0]   side_e8;
  logic [31:0]  quantity_e8;
  logic         version_e8;

  rdr_hash u_hash (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .valid_e0        (valid_e0),
    .symbol_e0       (data_e0[63:0]),
    .version_e0      (version),
    .inst_valid      (hub_inst_valid),
    .inst_bank       (hub_inst_bank),
    .inst_bucket     (hub_inst_bucket),
    .inst_key        (hub_inst_key),
    .inst_version    (hub_inst_version),
    .valid_e8        (valid_e8),
    .hit_e8          (hit_e8),
    .segment_e8      (segment_e8),
    .lot_class_e8    (lot_class_e8),
    .firm_e8         (firm_e8),
    .order_type_e8   (order_type_e8),
    .side_e8         (side_e8),
    .quantity_e8     (quantity_e8),
    .version_e8      (version_e8),
    .perm_valid      (hub_perm_valid),
    .perm_bank       (hub_perm_bank),
    .perm_bucket     (hub_perm_bucket),
    .perm_firm       (hub_perm_firm),
    .perm_segment    (hub_perm_segment),
    .perm_version    (hub_perm_version),
    .perm_order_type (hub_perm_order_type),
    .perm_side       (hub_perm_side),
    .perm_quantity   (hub_perm_quantity),
    .perm_lot_class  (hub_perm_lot_class)
  );

  // context lines
  logic         valid_e16;
  logic [9:0]   session_e16;
  logic [31:0]  tag_e16;
  logic [15:0]  index_e16;
  logic [15:0]  collar_low_e16;
  logic [15:0]  collar_high_e16;

  rdr_context u_context (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .firm_e0         (data_e0[79:64]),
    .order_type_e0   (data_e0[83:80]),
    .side_e0         (data_e0[85:84]),
    .quantity_e0     (data_e0[117:86]),
    .session_e0      (data_e0[127:118]),
    .tag_e0          (data_e0[159:128]),
    .version_e1      (hub_inst_version),
    .valid_e8        (valid_e8),
    .index_e8        (index_e8),
    .collar_low_e8   (collar_low_e8),
    .collar_high_e8  (collar_high_e8),
    .firm_e8         (firm_e8),
    .order_type_e8   (order_type_e8),
    .side_e8         (side_e8),
    .quantity_e8     (quantity_e8),
    .version_e8      (version_e8),
    .valid_e16       (valid_e16),
    .session_e16     (session_e16),
    .tag_e16         (tag_e16),
    .index_e16       (index_e16),
    .collar_low_e16  (collar_low_e16),
    .collar_high_e16 (collar_high_e16)
  );

  // spine, indexed by position, with index 4 closing the response chains
  logic [3:0] bank_rst_n;
  logic [4:0] chain_inst_valid;
  logic [4:0] chain_inst_hit;
  logic [4:0][15:0] chain_inst_index;
  logic [4:0][6:0] chain_inst_segment;
  logic [4:0][3:0] chain_inst_lot_class;
  logic [4:0][15:0] chain_inst_collar_low;
  logic [4:0][15:0] chain_inst_collar_high;
  logic [4:0] chain_perm_valid;
  logic [4:0] chain_perm_accept;
  logic [4:0][4:0] chain_perm_reason;

  // bank ports, indexed by bank or, where both banks of a position share
  // one station register, by position
  logic [7:0] inst_req_valid;
  logic [3:0][7:0] inst_req_bucket;
  logic [3:0][63:0] inst_req_key;
  logic [3:0] inst_req_version;
  logic [7:0] inst_rsp_valid;
  logic [7:0] inst_rsp_hit;
  logic [7:0][15:0] inst_rsp_index;
  logic [7:0][6:0] inst_rsp_segment;
  logic [7:0][3:0] inst_rsp_lot_class;
  logic [7:0][15:0] inst_rsp_collar_low;
  logic [7:0][15:0] inst_rsp_collar_high;
  logic [7:0] perm_req_valid;
  logic [3:0][7:0] perm_req_bucket;
  logic [3:0][15:0] perm_req_firm;
  logic [3:0][6:0] perm_req_segment;
  logic [3:0] perm_req_version;
  logic [3:0][3:0] perm_req_order_type;
  logic [3:0][1:0] perm_req_side;
  logic [3:0][31:0] perm_req_quantity;
  logic [3:0][3:0] perm_req_lot_class;
  logic [7:0] perm_rsp_valid;
  logic [7:0] perm_rsp_accept;
  logic [7:0][4:0] perm_rsp_reason;
  logic [7:0] upd_valid;
  logic [3:0][1:0] upd_table;
  logic [3:0][1:0] upd_way;
  logic [3:0][7:0] upd_address;
  logic [3:0][127:0] upd_data;

  assign chain_inst_valid[4] = 1'b0;
  assign chain_inst_hit[4] = '0;
  assign chain_inst_index[4] = '0;
  assign chain_inst_segment[4] = '0;
  assign chain_inst_lot_class[4] = '0;
  assign chain_inst_collar_low[4] = '0;
  assign chain_inst_collar_high[4] = '0;
  assign chain_perm_valid[4] = 1'b0;
  assign chain_perm_accept[4] = '0;
  assign chain_perm_reason[4] = '0;

  // spine position 0
  rdr_spine_tap #(
    .POSITION (2'd0)
  ) u_tap0 (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .bank_rst_n                 (bank_rst_n[0]),
    .hub_inst_valid             (hub_inst_valid),
    .hub_inst_bank              (hub_inst_bank),
    .hub_inst_bucket            (hub_inst_bucket),
    .hub_inst_key               (hub_inst_key),
    .hub_inst_version           (hub_inst_version),
    .north_inst_req_valid       (inst_req_valid[0]),
    .south_inst_req_valid       (inst_req_valid[4]),
    .inst_req_bucket            (inst_req_bucket[0]),
    .inst_req_key               (inst_req_key[0]),
    .inst_req_version           (inst_req_version[0]),
    .north_inst_rsp_valid       (inst_rsp_valid[0]),
    .north_inst_rsp_hit         (inst_rsp_hit[0]),
    .north_inst_rsp_index       (inst_rsp_index[0]),
    .north_inst_rsp_segment     (inst_rsp_segment[0]),
    .north_inst_rsp_lot_class   (inst_rsp_lot_class[0]),
    .north_inst_rsp_collar_low  (inst_rsp_collar_low[0]),
    .north_inst_rsp_collar_high (inst_rsp_collar_high[0]),
    .south_inst_rsp_valid       (inst_rsp_valid[4]),
    .south_inst_rsp_hit         (inst_rsp_hit[4]),
    .south_inst_rsp_index       (inst_rsp_index[4]),
    .south_inst_rsp_segment     (inst_rsp_segment[4]),
    .south_inst_rsp_lot_class   (inst_rsp_lot_class[4]),
    .south_inst_rsp_collar_low  (inst_rsp_collar_low[4]),
    .south_inst_rsp_collar_high (inst_rsp_collar_high[4]),
    .east_inst_rsp_valid        (chain_inst_valid[1]),
    .east_inst_rsp_hit          (chain_inst_hit[1]),
    .east_inst_rsp_index        (chain_inst_index[1]),
    .east_inst_rsp_segment      (chain_inst_segment[1]),
    .east_inst_rsp_lot_class    (chain_inst_lot_class[1]),
    .east_inst_rsp_collar_low   (chain_inst_collar_low[1]),
    .east_inst_rsp_collar_high  (chain_inst_collar_high[1]),
    .west_inst_rsp_valid        (chain_inst_valid[0]),
    .west_inst_rsp_hit          (chain_inst_hit[0]),
    .west_inst_rsp_index        (chain_inst_index[0]),
    .west_inst_rsp_segment      (chain_inst_segment[0]),
    .west_inst_rsp_lot_class    (chain_inst_lot_class[0]),
    .west_inst_rsp_collar_low   (chain_inst_collar_low[0]),
    .west_inst_rsp_collar_high  (chain_inst_collar_high[0]),
    .hub_perm_valid             (hub_perm_valid),
    .hub_perm_bank              (hub_perm_bank),
    .hub_perm_bucket            (hub_perm_bucket),
    .hub_perm_firm              (hub_perm_firm),
    .hub_perm_segment           (hub_perm_segment),
    .hub_perm_version           (hub_perm_version),
    .hub_perm_order_type        (hub_perm_order_type),
    .hub_perm_side              (hub_perm_side),
    .hub_perm_quantity          (hub_perm_quantity),
    .hub_perm_lot_class         (hub_perm_lot_class),
    .north_perm_req_valid       (perm_req_valid[0]),
    .south_perm_req_valid       (perm_req_valid[4]),
    .perm_req_bucket            (perm_req_bucket[0]),
    .perm_req_firm              (perm_req_firm[0]),
    .perm_req_segment           (perm_req_segment[0]),
    .perm_req_version           (perm_req_version[0]),
    .perm_req_order_type        (perm_req_order_type[0]),
    .perm_req_side              (perm_req_side[0]),
    .perm_req_quantity          (perm_req_quantity[0]),
    .perm_req_lot_class         (perm_req_lot_class[0]),
    .north_perm_rsp_valid       (perm_rsp_valid[0]),
    .north_perm_rsp_accept      (perm_rsp_accept[0]),
    .north_perm_rsp_reason      (perm_rsp_reason[0]),
    .south_perm_rsp_valid       (perm_rsp_valid[4]),
    .south_perm_rsp_accept      (perm_rsp_accept[4]),
    .south_perm_rsp_reason      (perm_rsp_reason[4]),
    .east_perm_rsp_valid        (chain_perm_valid[1]),
    .east_perm_rsp_accept       (chain_perm_accept[1]),
    .east_perm_rsp_reason       (chain_perm_reason[1]),
    .west_perm_rsp_valid        (chain_perm_valid[0]),
    .west_perm_rsp_accept       (chain_perm_accept[0]),
    .west_perm_rsp_reason       (chain_perm_reason[0]),
    .hub_upd_valid              (hub_upd_valid),
    .hub_upd_bank               (hub_upd_bank),
    .hub_upd_table              (hub_upd_table),
    .hub_upd_way                (hub_upd_way),
    .hub_upd_address            (hub_upd_address),
    .hub_upd_data               (hub_upd_data),
    .north_upd_valid            (upd_valid[0]),
    .south_upd_valid            (upd_valid[4]),
    .upd_table                  (upd_table[0]),
    .upd_way                    (upd_way[0]),
    .upd_address                (upd_address[0]),
    .upd_data                   (upd_data[0])
  );

  // spine position 1
  rdr_spine_tap #(
    .POSITION (2'd1)
  ) u_tap1 (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .bank_rst_n                 (bank_rst_n[1]),
    .hub_inst_valid             (hub_inst_valid),
    .hub_inst_bank              (hub_inst_bank),
    .hub_inst_bucket            (hub_inst_bucket),
    .hub_inst_key               (hub_inst_key),
    .hub_inst_version           (hub_inst_version),
    .north_inst_req_valid       (inst_req_valid[1]),
    .south_inst_req_valid       (inst_req_valid[5]),
    .inst_req_bucket            (inst_req_bucket[1]),
    .inst_req_key               (inst_req_key[1]),
    .inst_req_version           (inst_req_version[1]),
    .north_inst_rsp_valid       (inst_rsp_valid[1]),
    .north_inst_rsp_hit         (inst_rsp_hit[1]),
    .north_inst_rsp_index       (inst_rsp_index[1]),
    .north_inst_rsp_segment     (inst_rsp_segment[1]),
    .north_inst_rsp_lot_class   (inst_rsp_lot_class[1]),
    .north_inst_rsp_collar_low  (inst_rsp_collar_low[1]),
    .north_inst_rsp_collar_high (inst_rsp_collar_high[1]),
    .south_inst_rsp_valid       (inst_rsp_valid[5]),
    .south_inst_rsp_hit         (inst_rsp_hit[5]),
    .south_inst_rsp_index       (inst_rsp_index[5]),
    .south_inst_rsp_segment     (inst_rsp_segment[5]),
    .south_inst_rsp_lot_class   (inst_rsp_lot_class[5]),
    .south_inst_rsp_collar_low  (inst_rsp_collar_low[5]),
    .south_inst_rsp_collar_high (inst_rsp_collar_high[5]),
    .east_inst_rsp_valid        (chain_inst_valid[2]),
    .east_inst_rsp_hit          (chain_inst_hit[2]),
    .east_inst_rsp_index        (chain_inst_index[2]),
    .east_inst_rsp_segment      (chain_inst_segment[2]),
    .east_inst_rsp_lot_class    (chain_inst_lot_class[2]),
    .east_inst_rsp_collar_low   (chain_inst_collar_low[2]),
    .east_inst_rsp_collar_high  (chain_inst_collar_high[2]),
    .west_inst_rsp_valid        (chain_inst_valid[1]),
    .west_inst_rsp_hit          (chain_inst_hit[1]),
    .west_inst_rsp_index        (chain_inst_index[1]),
    .west_inst_rsp_segment      (chain_inst_segment[1]),
    .west_inst_rsp_lot_class    (chain_inst_lot_class[1]),
    .west_inst_rsp_collar_low   (chain_inst_collar_low[1]),
    .west_inst_rsp_collar_high  (chain_inst_collar_high[1]),
    .hub_perm_valid             (hub_perm_valid),
    .hub_perm_bank              (hub_perm_bank),
    .hub_perm_bucket            (hub_perm_bucket),
    .hub_perm_firm              (hub_perm_firm),
    .hub_perm_segment           (hub_perm_segment),
    .hub_perm_version           (hub_perm_version),
    .hub_perm_order_type        (hub_perm_order_type),
    .hub_perm_side              (hub_perm_side),
    .hub_perm_quantity          (hub_perm_quantity),
    .hub_perm_lot_class         (hub_perm_lot_class),
    .north_perm_req_valid       (perm_req_valid[1]),
    .south_perm_req_valid       (perm_req_valid[5]),
    .perm_req_bucket            (perm_req_bucket[1]),
    .perm_req_firm              (perm_req_firm[1]),
    .perm_req_segment           (perm_req_segment[1]),
    .perm_req_version           (perm_req_version[1]),
    .perm_req_order_type        (perm_req_order_type[1]),
    .perm_req_side              (perm_req_side[1]),
    .perm_req_quantity          (perm_req_quantity[1]),
    .perm_req_lot_class         (perm_req_lot_class[1]),
    .north_perm_rsp_valid       (perm_rsp_valid[1]),
    .north_perm_rsp_accept      (perm_rsp_accept[1]),
    .north_perm_rsp_reason      (perm_rsp_reason[1]),
    .south_perm_rsp_valid       (perm_rsp_valid[5]),
    .south_perm_rsp_accept      (perm_rsp_accept[5]),
    .south_perm_rsp_reason      (perm_rsp_reason[5]),
    .east_perm_rsp_valid        (chain_perm_valid[2]),
    .east_perm_rsp_accept       (chain_perm_accept[2]),
    .east_perm_rsp_reason       (chain_perm_reason[2]),
    .west_perm_rsp_valid        (chain_perm_valid[1]),
    .west_perm_rsp_accept       (chain_perm_accept[1]),
    .west_perm_rsp_reason       (chain_perm_reason[1]),
    .hub_upd_valid              (hub_upd_valid),
    .hub_upd_bank               (hub_upd_bank),
    .hub_upd_table              (hub_upd_table),
    .hub_upd_way                (hub_upd_way),
    .hub_upd_address            (hub_upd_address),
    .hub_upd_data               (hub_upd_data),
    .north_upd_valid            (upd_valid[1]),
    .south_upd_valid            (upd_valid[5]),
    .upd_table                  (upd_table[1]),
    .upd_way                    (upd_way[1]),
    .upd_address                (upd_address[1]),
    .upd_data                   (upd_data[1])
  );

  // spine position 2
  rdr_spine_tap #(
    .POSITION (2'd2)
  ) u_tap2 (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .bank_rst_n                 (bank_rst_n[2]),
    .hub_inst_valid             (hub_inst_valid),
    .hub_inst_bank              (hub_inst_bank),
    .hub_inst_bucket            (hub_inst_bucket),
    .hub_inst_key               (hub_inst_key),
    .hub_inst_version           (hub_inst_version),
    .north_inst_req_valid       (inst_req_valid[2]),
    .south_inst_req_valid       (inst_req_valid[6]),
    .inst_req_bucket            (inst_req_bucket[2]),
    .inst_req_key               (inst_req_key[2]),
    .inst_req_version           (inst_req_version[2]),
    .north_inst_rsp_valid       (inst_rsp_valid[2]),
    .north_inst_rsp_hit         (inst_rsp_hit[2]),
    .north_inst_rsp_index       (inst_rsp_index[2]),
    .north_inst_rsp_segment     (inst_rsp_segment[2]),
    .north_inst_rsp_lot_class   (inst_rsp_lot_class[2]),
    .north_inst_rsp_collar_low  (inst_rsp_collar_low[2]),
    .north_inst_rsp_collar_high (inst_rsp_collar_high[2]),
    .south_inst_rsp_valid       (inst_rsp_valid[6]),
    .south_inst_rsp_hit         (inst_rsp_hit[6]),
    .south_inst_rsp_index       (inst_rsp_index[6]),
    .south_inst_rsp_segment     (inst_rsp_segment[6]),
    .south_inst_rsp_lot_class   (inst_rsp_lot_class[6]),
    .south_inst_rsp_collar_low  (inst_rsp_collar_low[6]),
    .south_inst_rsp_collar_high (inst_rsp_collar_high[6]),
    .east_inst_rsp_valid        (chain_inst_valid[3]),
    .east_inst_rsp_hit          (chain_inst_hit[3]),
    .east_inst_rsp_index        (chain_inst_index[3]),
    .east_inst_rsp_segment      (chain_inst_segment[3]),
    .east_inst_rsp_lot_class    (chain_inst_lot_class[3]),
    .east_inst_rsp_collar_low   (chain_inst_collar_low[3]),
    .east_inst_rsp_collar_high  (chain_inst_collar_high[3]),
    .west_inst_rsp_valid        (chain_inst_valid[2]),
    .west_inst_rsp_hit          (chain_inst_hit[2]),
    .west_inst_rsp_index        (chain_inst_index[2]),
    .west_inst_rsp_segment      (chain_inst_segment[2]),
    .west_inst_rsp_lot_class    (chain_inst_lot_class[2]),
    .west_inst_rsp_collar_low   (chain_inst_collar_low[2]),
    .west_inst_rsp_collar_high  (chain_inst_collar_high[2]),
    .hub_perm_valid             (hub_perm_valid),
    .hub_perm_bank              (hub_perm_bank),
    .hub_perm_bucket            (hub_perm_bucket),
    .hub_perm_firm              (hub_perm_firm),
    .hub_perm_segment           (hub_perm_segment),
    .hub_perm_version           (hub_perm_version),
    .hub_perm_order_type        (hub_perm_order_type),
    .hub_perm_side              (hub_perm_side),
    .hub_perm_quantity          (hub_perm_quantity),
    .hub_perm_lot_class         (hub_perm_lot_class),
    .north_perm_req_valid       (perm_req_valid[2]),
    .south_perm_req_valid       (perm_req_valid[6]),
    .perm_req_bucket            (perm_req_bucket[2]),
    .perm_req_firm              (perm_req_firm[2]),
    .perm_req_segment           (perm_req_segment[2]),
    .perm_req_version           (perm_req_version[2]),
    .perm_req_order_type        (perm_req_order_type[2]),
    .perm_req_side              (perm_req_side[2]),
    .perm_req_quantity          (perm_req_quantity[2]),
    .perm_req_lot_class         (perm_req_lot_class[2]),
    .north_perm_rsp_valid       (perm_rsp_valid[2]),
    .north_perm_rsp_accept      (perm_rsp_accept[2]),
    .north_perm_rsp_reason      (perm_rsp_reason[2]),
    .south_perm_rsp_valid       (perm_rsp_valid[6]),
    .south_perm_rsp_accept      (perm_rsp_accept[6]),
    .south_perm_rsp_reason      (perm_rsp_reason[6]),
    .east_perm_rsp_valid        (chain_perm_valid[3]),
    .east_perm_rsp_accept       (chain_perm_accept[3]),
    .east_perm_rsp_reason       (chain_perm_reason[3]),
    .west_perm_rsp_valid        (chain_perm_valid[2]),
    .west_perm_rsp_accept       (chain_perm_accept[2]),
    .west_perm_rsp_reason       (chain_perm_reason[2]),
    .hub_upd_valid              (hub_upd_valid),
    .hub_upd_bank               (hub_upd_bank),
    .hub_upd_table              (hub_upd_table),
    .hub_upd_way                (hub_upd_way),
    .hub_upd_address            (hub_upd_address),
    .hub_upd_data               (hub_upd_data),
    .north_upd_valid            (upd_valid[2]),
    .south_upd_valid            (upd_valid[6]),
    .upd_table                  (upd_table[2]),
    .upd_way                    (upd_way[2]),
    .upd_address                (upd_address[2]),
    .upd_data                   (upd_data[2])
  );

  // spine position 3
  rdr_spine_tap #(
    .POSITION (2'd3)
  ) u_tap3 (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .bank_rst_n                 (bank_rst_n[3]),
    .hub_inst_valid             (hub_inst_valid),
    .hub_inst_bank              (hub_inst_bank),
    .hub_inst_bucket            (hub_inst_bucket),
    .hub_inst_key               (hub_inst_key),
    .hub_inst_version           (hub_inst_version),
    .north_inst_req_valid       (inst_req_valid[3]),
    .south_inst_req_valid       (inst_req_valid[7]),
    .inst_req_bucket            (inst_req_bucket[3]),
    .inst_req_key               (inst_req_key[3]),
    .inst_req_version           (inst_req_version[3]),
    .north_inst_rsp_valid       (inst_rsp_valid[3]),
    .north_inst_rsp_hit         (inst_rsp_hit[3]),
    .north_inst_rsp_index       (inst_rsp_index[3]),
    .north_inst_rsp_segment     (inst_rsp_segment[3]),
    .north_inst_rsp_lot_class   (inst_rsp_lot_class[3]),
    .north_inst_rsp_collar_low  (inst_rsp_collar_low[3]),
    .north_inst_rsp_collar_high (inst_rsp_collar_high[3]),
    .south_inst_rsp_valid       (inst_rsp_valid[7]),
    .south_inst_rsp_hit         (inst_rsp_hit[7]),
    .south_inst_rsp_index       (inst_rsp_index[7]),
    .south_inst_rsp_segment     (inst_rsp_segment[7]),
    .south_inst_rsp_lot_class   (inst_rsp_lot_class[7]),
    .south_inst_rsp_collar_low  (inst_rsp_collar_low[7]),
    .south_inst_rsp_collar_high (inst_rsp_collar_high[7]),
    .east_inst_rsp_valid        (chain_inst_valid[4]),
    .east_inst_rsp_hit          (chain_inst_hit[4]),
    .east_inst_rsp_index        (chain_inst_index[4]),
    .east_inst_rsp_segment      (chain_inst_segment[4]),
    .east_inst_rsp_lot_class    (chain_inst_lot_class[4]),
    .east_inst_rsp_collar_low   (chain_inst_collar_low[4]),
    .east_inst_rsp_collar_high  (chain_inst_collar_high[4]),
    .west_inst_rsp_valid        (chain_inst_valid[3]),
    .west_inst_rsp_hit          (chain_inst_hit[3]),
    .west_inst_rsp_index        (chain_inst_index[3]),
    .west_inst_rsp_segment      (chain_inst_segment[3]),
    .west_inst_rsp_lot_class    (chain_inst_lot_class[3]),
    .west_inst_rsp_collar_low   (chain_inst_collar_low[3]),
    .west_inst_rsp_collar_high  (chain_inst_collar_high[3]),
    .hub_perm_valid             (hub_perm_valid),
    .hub_perm_bank              (hub_perm_bank),
    .hub_perm_bucket            (hub_perm_bucket),
    .hub_perm_firm              (hub_perm_firm),
    .hub_perm_segment           (hub_perm_segment),
    .hub_perm_version           (hub_perm_version),
    .hub_perm_order_type        (hub_perm_order_type),
    .hub_perm_side              (hub_perm_side),
    .hub_perm_quantity          (hub_perm_quantity),
    .hub_perm_lot_class         (hub_perm_lot_class),
    .north_perm_req_valid       (perm_req_valid[3]),
    .south_perm_req_valid       (perm_req_valid[7]),
    .perm_req_bucket            (perm_req_bucket[3]),
    .perm_req_firm              (perm_req_firm[3]),
    .perm_req_segment           (perm_req_segment[3]),
    .perm_req_version           (perm_req_version[3]),
    .perm_req_order_type        (perm_req_order_type[3]),
    .perm_req_side              (perm_req_side[3]),
    .perm_req_quantity          (perm_req_quantity[3]),
    .perm_req_lot_class         (perm_req_lot_class[3]),
    .north_perm_rsp_valid       (perm_rsp_valid[3]),
    .north_perm_rsp_accept      (perm_rsp_accept[3]),
    .north_perm_rsp_reason      (perm_rsp_reason[3]),
    .south_perm_rsp_valid       (perm_rsp_valid[7]),
    .south_perm_rsp_accept      (perm_rsp_accept[7]),
    .south_perm_rsp_reason      (perm_rsp_reason[7]),
    .east_perm_rsp_valid        (chain_perm_valid[4]),
    .east_perm_rsp_accept       (chain_perm_accept[4]),
    .east_perm_rsp_reason       (chain_perm_reason[4]),
    .west_perm_rsp_valid        (chain_perm_valid[3]),
    .west_perm_rsp_accept       (chain_perm_accept[3]),
    .west_perm_rsp_reason       (chain_perm_reason[3]),
    .hub_upd_valid              (hub_upd_valid),
    .hub_upd_bank               (hub_upd_bank),
    .hub_upd_table              (hub_upd_table),
    .hub_upd_way                (hub_upd_way),
    .hub_upd_address            (hub_upd_address),
    .hub_upd_data               (hub_upd_data),
    .north_upd_valid            (upd_valid[3]),
    .south_upd_valid            (upd_valid[7]),
    .upd_table                  (upd_table[3]),
    .upd_way                    (upd_way[3]),
    .upd_address                (upd_address[3]),
    .upd_data                   (upd_data[3])
  );

  // bank 0
  rdr_bank u_bank_n0 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0]),
    .inst_req_valid       (inst_req_valid[0]),
    .inst_req_bucket      (inst_req_bucket[0]),
    .inst_req_key         (inst_req_key[0]),
    .inst_req_version     (inst_req_version[0]),
    .inst_rsp_valid       (inst_rsp_valid[0]),
    .inst_rsp_hit         (inst_rsp_hit[0]),
    .inst_rsp_index       (inst_rsp_index[0]),
    .inst_rsp_segment     (inst_rsp_segment[0]),
    .inst_rsp_lot_class   (inst_rsp_lot_class[0]),
    .inst_rsp_collar_low  (inst_rsp_collar_low[0]),
    .inst_rsp_collar_high (inst_rsp_collar_high[0]),
    .perm_req_valid       (perm_req_valid[0]),
    .perm_req_bucket      (perm_req_bucket[0]),
    .perm_req_firm        (perm_req_firm[0]),
    .perm_req_segment     (perm_req_segment[0]),
    .perm_req_version     (perm_req_version[0]),
    .perm_req_order_type  (perm_req_order_type[0]),
    .perm_req_side        (perm_req_side[0]),
    .perm_req_quantity    (perm_req_quantity[0]),
    .perm_req_lot_class   (perm_req_lot_class[0]),
    .perm_rsp_valid       (perm_rsp_valid[0]),
    .perm_rsp_accept      (perm_rsp_accept[0]),
    .perm_rsp_reason      (perm_rsp_reason[0]),
    .upd_valid            (upd_valid[0]),
    .upd_table            (upd_table[0]),
    .upd_way              (upd_way[0]),
    .upd_address          (upd_address[0]),
    .upd_data             (upd_data[0])
  );

  // bank 1
  rdr_bank u_bank_n1 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .inst_req_valid       (inst_req_valid[1]),
    .inst_req_bucket      (inst_req_bucket[1]),
    .inst_req_key         (inst_req_key[1]),
    .inst_req_version     (inst_req_version[1]),
    .inst_rsp_valid       (inst_rsp_valid[1]),
    .inst_rsp_hit         (inst_rsp_hit[1]),
    .inst_rsp_index       (inst_rsp_index[1]),
    .inst_rsp_segment     (inst_rsp_segment[1]),
    .inst_rsp_lot_class   (inst_rsp_lot_class[1]),
    .inst_rsp_collar_low  (inst_rsp_collar_low[1]),
    .inst_rsp_collar_high (inst_rsp_collar_high[1]),
    .perm_req_valid       (perm_req_valid[1]),
    .perm_req_bucket      (perm_req_bucket[1]),
    .perm_req_firm        (perm_req_firm[1]),
    .perm_req_segment     (perm_req_segment[1]),
    .perm_req_version     (perm_req_version[1]),
    .perm_req_order_type  (perm_req_order_type[1]),
    .perm_req_side        (perm_req_side[1]),
    .perm_req_quantity    (perm_req_quantity[1]),
    .perm_req_lot_class   (perm_req_lot_class[1]),
    .perm_rsp_valid       (perm_rsp_valid[1]),
    .perm_rsp_accept      (perm_rsp_accept[1]),
    .perm_rsp_reason      (perm_rsp_reason[1]),
    .upd_valid            (upd_valid[1]),
    .upd_table            (upd_table[1]),
    .upd_way              (upd_way[1]),
    .upd_address          (upd_address[1]),
    .upd_data             (upd_data[1])
  );

  // bank 2
  rdr_bank u_bank_n2 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .inst_req_valid       (inst_req_valid[2]),
    .inst_req_bucket      (inst_req_bucket[2]),
    .inst_req_key         (inst_req_key[2]),
    .inst_req_version     (inst_req_version[2]),
    .inst_rsp_valid       (inst_rsp_valid[2]),
    .inst_rsp_hit         (inst_rsp_hit[2]),
    .inst_rsp_index       (inst_rsp_index[2]),
    .inst_rsp_segment     (inst_rsp_segment[2]),
    .inst_rsp_lot_class   (inst_rsp_lot_class[2]),
    .inst_rsp_collar_low  (inst_rsp_collar_low[2]),
    .inst_rsp_collar_high (inst_rsp_collar_high[2]),
    .perm_req_valid       (perm_req_valid[2]),
    .perm_req_bucket      (perm_req_bucket[2]),
    .perm_req_firm        (perm_req_firm[2]),
    .perm_req_segment     (perm_req_segment[2]),
    .perm_req_version     (perm_req_version[2]),
    .perm_req_order_type  (perm_req_order_type[2]),
    .perm_req_side        (perm_req_side[2]),
    .perm_req_quantity    (perm_req_quantity[2]),
    .perm_req_lot_class   (perm_req_lot_class[2]),
    .perm_rsp_valid       (perm_rsp_valid[2]),
    .perm_rsp_accept      (perm_rsp_accept[2]),
    .perm_rsp_reason      (perm_rsp_reason[2]),
    .upd_valid            (upd_valid[2]),
    .upd_table            (upd_table[2]),
    .upd_way              (upd_way[2]),
    .upd_address          (upd_address[2]),
    .upd_data             (upd_data[2])
  );

  // bank 3
  rdr_bank u_bank_n3 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .inst_req_valid       (inst_req_valid[3]),
    .inst_req_bucket      (inst_req_bucket[3]),
    .inst_req_key         (inst_req_key[3]),
    .inst_req_version     (inst_req_version[3]),
    .inst_rsp_valid       (inst_rsp_valid[3]),
    .inst_rsp_hit         (inst_rsp_hit[3]),
    .inst_rsp_index       (inst_rsp_index[3]),
    .inst_rsp_segment     (inst_rsp_segment[3]),
    .inst_rsp_lot_class   (inst_rsp_lot_class[3]),
    .inst_rsp_collar_low  (inst_rsp_collar_low[3]),
    .inst_rsp_collar_high (inst_rsp_collar_high[3]),
    .perm_req_valid       (perm_req_valid[3]),
    .perm_req_bucket      (perm_req_bucket[3]),
    .perm_req_firm        (perm_req_firm[3]),
    .perm_req_segment     (perm_req_segment[3]),
    .perm_req_version     (perm_req_version[3]),
    .perm_req_order_type  (perm_req_order_type[3]),
    .perm_req_side        (perm_req_side[3]),
    .perm_req_quantity    (perm_req_quantity[3]),
    .perm_req_lot_class   (perm_req_lot_class[3]),
    .perm_rsp_valid       (perm_rsp_valid[3]),
    .perm_rsp_accept      (perm_rsp_accept[3]),
    .perm_rsp_reason      (perm_rsp_reason[3]),
    .upd_valid            (upd_valid[3]),
    .upd_table            (upd_table[3]),
    .upd_way              (upd_way[3]),
    .upd_address          (upd_address[3]),
    .upd_data             (upd_data[3])
  );

  // bank 4
  rdr_bank u_bank_s0 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16]),
    .inst_req_valid       (inst_req_valid[4]),
    .inst_req_bucket      (inst_req_bucket[0]),
    .inst_req_key         (inst_req_key[0]),
    .inst_req_version     (inst_req_version[0]),
    .inst_rsp_valid       (inst_rsp_valid[4]),
    .inst_rsp_hit         (inst_rsp_hit[4]),
    .inst_rsp_index       (inst_rsp_index[4]),
    .inst_rsp_segment     (inst_rsp_segment[4]),
    .inst_rsp_lot_class   (inst_rsp_lot_class[4]),
    .inst_rsp_collar_low  (inst_rsp_collar_low[4]),
    .inst_rsp_collar_high (inst_rsp_collar_high[4]),
    .perm_req_valid       (perm_req_valid[4]),
    .perm_req_bucket      (perm_req_bucket[0]),
    .perm_req_firm        (perm_req_firm[0]),
    .perm_req_segment     (perm_req_segment[0]),
    .perm_req_version     (perm_req_version[0]),
    .perm_req_order_type  (perm_req_order_type[0]),
    .perm_req_side        (perm_req_side[0]),
    .perm_req_quantity    (perm_req_quantity[0]),
    .perm_req_lot_class   (perm_req_lot_class[0]),
    .perm_rsp_valid       (perm_rsp_valid[4]),
    .perm_rsp_accept      (perm_rsp_accept[4]),
    .perm_rsp_reason      (perm_rsp_reason[4]),
    .upd_valid            (upd_valid[4]),
    .upd_table            (upd_table[0]),
    .upd_way              (upd_way[0]),
    .upd_address          (upd_address[0]),
    .upd_data             (upd_data[0])
  );

  // bank 5
  rdr_bank u_bank_s1 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:20]),
    .scan_out             (scan_out[23:20]),
    .inst_req_valid       (inst_req_valid[5]),
    .inst_req_bucket      (inst_req_bucket[1]),
    .inst_req_key         (inst_req_key[1]),
    .inst_req_version     (inst_req_version[1]),
    .inst_rsp_valid       (inst_rsp_valid[5]),
    .inst_rsp_hit         (inst_rsp_hit[5]),
    .inst_rsp_index       (inst_rsp_index[5]),
    .inst_rsp_segment     (inst_rsp_segment[5]),
    .inst_rsp_lot_class   (inst_rsp_lot_class[5]),
    .inst_rsp_collar_low  (inst_rsp_collar_low[5]),
    .inst_rsp_collar_high (inst_rsp_collar_high[5]),
    .perm_req_valid       (perm_req_valid[5]),
    .perm_req_bucket      (perm_req_bucket[1]),
    .perm_req_firm        (perm_req_firm[1]),
    .perm_req_segment     (perm_req_segment[1]),
    .perm_req_version     (perm_req_version[1]),
    .perm_req_order_type  (perm_req_order_type[1]),
    .perm_req_side        (perm_req_side[1]),
    .perm_req_quantity    (perm_req_quantity[1]),
    .perm_req_lot_class   (perm_req_lot_class[1]),
    .perm_rsp_valid       (perm_rsp_valid[5]),
    .perm_rsp_accept      (perm_rsp_accept[5]),
    .perm_rsp_reason      (perm_rsp_reason[5]),
    .upd_valid            (upd_valid[5]),
    .upd_table            (upd_table[1]),
    .upd_way              (upd_way[1]),
    .upd_address          (upd_address[1]),
    .upd_data             (upd_data[1])
  );

  // bank 6
  rdr_bank u_bank_s2 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[27:24]),
    .scan_out             (scan_out[27:24]),
    .inst_req_valid       (inst_req_valid[6]),
    .inst_req_bucket      (inst_req_bucket[2]),
    .inst_req_key         (inst_req_key[2]),
    .inst_req_version     (inst_req_version[2]),
    .inst_rsp_valid       (inst_rsp_valid[6]),
    .inst_rsp_hit         (inst_rsp_hit[6]),
    .inst_rsp_index       (inst_rsp_index[6]),
    .inst_rsp_segment     (inst_rsp_segment[6]),
    .inst_rsp_lot_class   (inst_rsp_lot_class[6]),
    .inst_rsp_collar_low  (inst_rsp_collar_low[6]),
    .inst_rsp_collar_high (inst_rsp_collar_high[6]),
    .perm_req_valid       (perm_req_valid[6]),
    .perm_req_bucket      (perm_req_bucket[2]),
    .perm_req_firm        (perm_req_firm[2]),
    .perm_req_segment     (perm_req_segment[2]),
    .perm_req_version     (perm_req_version[2]),
    .perm_req_order_type  (perm_req_order_type[2]),
    .perm_req_side        (perm_req_side[2]),
    .perm_req_quantity    (perm_req_quantity[2]),
    .perm_req_lot_class   (perm_req_lot_class[2]),
    .perm_rsp_valid       (perm_rsp_valid[6]),
    .perm_rsp_accept      (perm_rsp_accept[6]),
    .perm_rsp_reason      (perm_rsp_reason[6]),
    .upd_valid            (upd_valid[6]),
    .upd_table            (upd_table[2]),
    .upd_way              (upd_way[2]),
    .upd_address          (upd_address[2]),
    .upd_data             (upd_data[2])
  );

  // bank 7
  rdr_bank u_bank_s3 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:28]),
    .scan_out             (scan_out[31:28]),
    .inst_req_valid       (inst_req_valid[7]),
    .inst_req_bucket      (inst_req_bucket[3]),
    .inst_req_key         (inst_req_key[3]),
    .inst_req_version     (inst_req_version[3]),
    .inst_rsp_valid       (inst_rsp_valid[7]),
    .inst_rsp_hit         (inst_rsp_hit[7]),
    .inst_rsp_index       (inst_rsp_index[7]),
    .inst_rsp_segment     (inst_rsp_segment[7]),
    .inst_rsp_lot_class   (inst_rsp_lot_class[7]),
    .inst_rsp_collar_low  (inst_rsp_collar_low[7]),
    .inst_rsp_collar_high (inst_rsp_collar_high[7]),
    .perm_req_valid       (perm_req_valid[7]),
    .perm_req_bucket      (perm_req_bucket[3]),
    .perm_req_firm        (perm_req_firm[3]),
    .perm_req_segment     (perm_req_segment[3]),
    .perm_req_version     (perm_req_version[3]),
    .perm_req_order_type  (perm_req_order_type[3]),
    .perm_req_side        (perm_req_side[3]),
    .perm_req_quantity    (perm_req_quantity[3]),
    .perm_req_lot_class   (perm_req_lot_class[3]),
    .perm_rsp_valid       (perm_rsp_valid[7]),
    .perm_rsp_accept      (perm_rsp_accept[7]),
    .perm_rsp_reason      (perm_rsp_reason[7]),
    .upd_valid            (upd_valid[7]),
    .upd_table            (upd_table[3]),
    .upd_way              (upd_way[3]),
    .upd_address          (upd_address[3]),
    .upd_data             (upd_data[3])
  );

  // chains are stitched after placement
  assign scan_out[32] = 1'b0;

  // return registers
  logic        perm_valid_e16;
  logic        perm_accept_e16;
  logic [4:0]  perm_reason_e16;

  rdr_return u_return (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .inst_rsp_valid       (chain_inst_valid[0]),
    .inst_rsp_hit         (chain_inst_hit[0]),
    .inst_rsp_index       (chain_inst_index[0]),
    .inst_rsp_segment     (chain_inst_segment[0]),
    .inst_rsp_lot_class   (chain_inst_lot_class[0]),
    .inst_rsp_collar_low  (chain_inst_collar_low[0]),
    .inst_rsp_collar_high (chain_inst_collar_high[0]),
    .valid_e8             (valid_e8),
    .hit_e8               (hit_e8),
    .index_e8             (index_e8),
    .segment_e8           (segment_e8),
    .lot_class_e8         (lot_class_e8),
    .collar_low_e8        (collar_low_e8),
    .collar_high_e8       (collar_high_e8),
    .perm_rsp_valid       (chain_perm_valid[0]),
    .perm_rsp_accept      (chain_perm_accept[0]),
    .perm_rsp_reason      (chain_perm_reason[0]),
    .perm_valid_e16       (perm_valid_e16),
    .perm_accept_e16      (perm_accept_e16),
    .perm_reason_e16      (perm_reason_e16)
  );

  // verdict
  rdr_verdict u_verdict (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .valid_e16       (valid_e16),
    .tag_e16         (tag_e16),
    .session_e16     (session_e16),
    .index_e16       (index_e16),
    .collar_low_e16  (collar_low_e16),
    .collar_high_e16 (collar_high_e16),
    .perm_valid_e16  (perm_valid_e16),
    .perm_accept_e16 (perm_accept_e16),
    .perm_reason_e16 (perm_reason_e16),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data)
  );

endmodule
