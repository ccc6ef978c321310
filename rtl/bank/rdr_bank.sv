module rdr_bank #(
  parameter int NUM_SEGMENTS = rdr_pkg::NUM_SEGMENTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         inst_req_valid,
  input  logic [7:0]   inst_req_bucket,
  input  logic [63:0]  inst_req_key,
  input  logic         inst_req_version,

  output logic         inst_rsp_valid,
  output logic         inst_rsp_hit,
  output logic [15:0]  inst_rsp_index,
  output logic [6:0]   inst_rsp_segment,
  output logic [3:0]   inst_rsp_lot_class,
  output logic [15:0]  inst_rsp_collar_low,
  output logic [15:0]  inst_rsp_collar_high,

  input  logic         perm_req_valid,
  input  logic [7:0]   perm_req_bucket,
  input  logic [15:0]  perm_req_firm,
  input  logic [6:0]   perm_req_segment,
  input  logic         perm_req_version,
  input  logic [3:0]   perm_req_order_type,
  input  logic [1:0]   perm_req_side,
  input  logic [31:0]  perm_req_quantity,
  input  logic [3:0]   perm_req_lot_class,

  output logic         perm_rsp_valid,
  output logic         perm_rsp_accept,
  output logic [4:0]   perm_rsp_reason,

  input  logic         upd_valid,
  input  logic [1:0]   upd_table,
  input  logic [1:0]   upd_way,
  input  logic [7:0]   upd_address,
  input  logic [127:0] upd_data
);

  logic         clearing;
  logic [3:0]   instrument_way;
  logic [3:0]   permission_way;
  logic         phase_write;
  logic         phase_write_version;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  logic [6:0]  phase_segment;
  logic        phase_version;
  logic [63:0] phase_entry;

  logic             compare_valid;
  logic [6:0]       compare_segment;
  logic [3:0]       way_match;
  logic [3:0][63:0] way_record;

  // chains are stitched after placement
  assign scan_out = '0;

  // update receiver and clear
  rdr_bank_update u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .update_valid   (upd_valid),
    .update_table   (upd_table),
    .update_way     (upd_way),
    .update_address (upd_address),
    .update_data    (upd_data),
    .clearing       (clearing),
    .instrument_way (instrument_way),
    .permission_way (permission_way),
    .phase_write    (phase_write),
    .phase_version  (phase_write_version),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // instrument lookup
  rdr_bank_inst u_inst (
    .clk                  (clk),
    .rst_n                (rst_n),
    .request_valid        (inst_req_valid),
    .request_bucket       (inst_req_bucket),
    .request_key          (inst_req_key),
    .request_version      (inst_req_version),
    .write_way            (instrument_way),
    .write_address        (write_address),
    .write_data           (write_data),
    .response_valid       (inst_rsp_valid),
    .response_hit         (inst_rsp_hit),
    .response_index       (inst_rsp_index),
    .response_segment     (inst_rsp_segment),
    .response_lot_class   (inst_rsp_lot_class),
    .response_collar_low  (inst_rsp_collar_low),
    .response_collar_high (inst_rsp_collar_high)
  );

  // permission lookup and checks
  rdr_bank_perm u_perm (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_valid   (perm_req_valid),
    .request_bucket  (perm_req_bucket),
    .request_firm    (perm_req_firm),
    .request_segment (perm_req_segment),
    .request_version (perm_req_version),
    .write_way       (permission_way),
    .write_address   (write_address),
    .write_data      (write_data[63:0]),
    .phase_segment   (phase_segment),
    .phase_version   (phase_version),
    .compare_valid   (compare_valid),
    .compare_segment (compare_segment),
    .way_match       (way_match),
    .way_record      (way_record)
  );

  rdr_phase_table #(
    .NUM_SEGMENTS (NUM_SEGMENTS)
  ) u_phase (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_valid   (phase_write),
    .write_segment (write_address[6:0]),
    .write_version (phase_write_version),
    .write_data    (write_data[63:0]),
    .read_segment  (phase_segment),
    .read_version  (phase_version),
    .read_data     (phase_entry)
  );

  rdr_entitle #(
    .NUM_SEGMENTS (NUM_SEGMENTS)
  ) u_entitle (
    .clk                (clk),
    .rst_n              (rst_n),
    .request_order_type (perm_req_order_type),
    .request_side       (perm_req_side),
    .request_quantity   (perm_req_quantity),
    .request_lot_class  (perm_req_lot_class),
    .compare_valid      (compare_valid),
    .compare_segment    (compare_segment),
    .way_match          (way_match),
    .way_record         (way_record),
    .phase_entry        (phase_entry),
    .response_valid     (perm_rsp_valid),
    .response_accept    (perm_rsp_accept),
    .response_reason    (perm_rsp_reason)
  );

  // the top keeps lookups out of the write slots and out of the clear
  instrument_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(inst_req_valid && upd_valid && upd_table == 2'd0));

  permission_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(perm_req_valid && upd_valid && (upd_table == 2'd1 || upd_table == 2'd2)));

  idle_while_clearing : assert property (@(posedge clk) disable iff (!rst_n)
    (inst_req_valid || perm_req_valid || upd_valid) |=> !clearing);

endmodule
