module rdr_spine_tap #(
  parameter logic [1:0] POSITION = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         bank_rst_n,

  input  logic         hub_inst_valid,
  input  logic [2:0]   hub_inst_bank,
  input  logic [7:0]   hub_inst_bucket,
  input  logic [63:0]  hub_inst_key,
  input  logic         hub_inst_version,
  output logic         north_inst_req_valid,
  output logic         south_inst_req_valid,
  output logic [7:0]   inst_req_bucket,
  output logic [63:0]  inst_req_key,
  output logic         inst_req_version,

  input  logic         north_inst_rsp_valid,
  input  logic         north_inst_rsp_hit,
  input  logic [15:0]  north_inst_rsp_index,
  input  logic [6:0]   north_inst_rsp_segment,
  input  logic [3:0]   north_inst_rsp_lot_class,
  input  logic [15:0]  north_inst_rsp_collar_low,
  input  logic [15:0]  north_inst_rsp_collar_high,
  input  logic         south_inst_rsp_valid,
  input  logic         south_inst_rsp_hit,
  input  logic [15:0]  south_inst_rsp_index,
  input  logic [6:0]   south_inst_rsp_segment,
  input  logic [3:0]   south_inst_rsp_lot_class,
  input  logic [15:0]  south_inst_rsp_collar_low,
  input  logic [15:0]  south_inst_rsp_collar_high,
  input  logic         east_inst_rsp_valid,
  input  logic         east_inst_rsp_hit,
  input  logic [15:0]  east_inst_rsp_index,
  input  logic [6:0]   east_inst_rsp_segment,
  input  logic [3:0]   east_inst_rsp_lot_class,
  input  logic [15:0]  east_inst_rsp_collar_low,
  input  logic [15:0]  east_inst_rsp_collar_high,
  output logic         west_inst_rsp_valid,
  output logic         west_inst_rsp_hit,
  output logic [15:0]  west_inst_rsp_index,
  output logic [6:0]   west_inst_rsp_segment,
  output logic [3:0]   west_inst_rsp_lot_class,
  output logic [15:0]  west_inst_rsp_collar_low,
  output logic [15:0]  west_inst_rsp_collar_high,

  input  logic         hub_perm_valid,
  input  logic [2:0]   hub_perm_bank,
  input  logic [7:0]   hub_perm_bucket,
  input  logic [15:0]  hub_perm_firm,
  input  logic [6:0]   hub_perm_segment,
  input  logic         hub_perm_version,
  input  logic [3:0]   hub_perm_order_type,
  input  logic [1:0]   hub_perm_side,
  input  logic [31:0]  hub_perm_quantity,
  input  logic [3:0]   hub_perm_lot_class,
  output logic         north_perm_req_valid,
  output logic         south_perm_req_valid,
  output logic [7:0]   perm_req_bucket,
  output logic [15:0]  perm_req_firm,
  output logic [6:0]   perm_req_segment,
  output logic         perm_req_version,
  output logic [3:0]   perm_req_order_type,
  output logic [1:0]   perm_req_side,
  output logic [31:0]  perm_req_quantity,
  output logic [3:0]   perm_req_lot_class,

  input  logic         north_perm_rsp_valid,
  input  logic         north_perm_rsp_accept,
  input  logic [4:0]   north_perm_rsp_reason,
  input  logic         south_perm_rsp_valid,
  input  logic         south_perm_rsp_accept,
  input  logic [4:0]   south_perm_rsp_reason,
  input  logic         east_perm_rsp_valid,
  input  logic         east_perm_rsp_accept,
  input  logic [4:0]   east_perm_rsp_reason,
  output logic         west_perm_rsp_valid,
  output logic         west_perm_rsp_accept,
  output logic [4:0]   west_perm_rsp_reason,

  input  logic         hub_upd_valid,
  input  logic [2:0]   hub_upd_bank,
  input  logic [1:0]   hub_upd_table,
  input  logic [1:0]   hub_upd_way,
  input  logic [7:0]   hub_upd_address,
  input  logic [127:0] hub_upd_data,
  output logic         north_upd_valid,
  output logic         south_upd_valid,
  output logic [1:0]   upd_table,
  output logic [1:0]   upd_way,
  output logic [7:0]   upd_address,
  output logic [127:0] upd_data
);

  localparam logic [2:0] NORTH_BANK = {1'b0, POSITION};
  localparam logic [2:0] SOUTH_BANK = {1'b1, POSITION};
  localparam logic [1:0] PHASE_TABLE = 2'd2;

  logic reset_station;

  // reset station, also the banks' reset. each position synchronizes the
  // core reset itself, so the banks are in reset as soon as rst_n falls, and
  // they leave it at the same edge as the hub
  rdr_reset_sync u_reset_station (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (reset_station)
  );

  assign bank_rst_n = reset_station;

  // request and update stations
  always_ff @(posedge clk) begin
    if (!reset_station) begin
      north_inst_req_valid <= 1'b0;
      south_inst_req_valid <= 1'b0;
      north_perm_req_valid <= 1'b0;
      south_perm_req_valid <= 1'b0;
      north_upd_valid <= 1'b0;
      south_upd_valid <= 1'b0;
    end else begin
      north_inst_req_valid <= hub_inst_valid & (hub_inst_bank == NORTH_BANK);
      south_inst_req_valid <= hub_inst_valid & (hub_inst_bank == SOUTH_BANK);
      north_perm_req_valid <= hub_perm_valid & (hub_perm_bank == NORTH_BANK);
      south_perm_req_valid <= hub_perm_valid & (hub_perm_bank == SOUTH_BANK);
      north_upd_valid <= hub_upd_valid & ((hub_upd_table == PHASE_TABLE) | (hub_upd_bank == NORTH_BANK));
      south_upd_valid <= hub_upd_valid & ((hub_upd_table == PHASE_TABLE) | (hub_upd_bank == SOUTH_BANK));
    end
  end

  always_ff @(posedge clk) begin
    inst_req_bucket <= hub_inst_bucket;
    inst_req_key <= hub_inst_key;
    inst_req_version <= hub_inst_version;
    perm_req_bucket <= hub_perm_bucket;
    perm_req_firm <= hub_perm_firm;
    perm_req_segment <= hub_perm_segment;
    perm_req_version <= hub_perm_version;
    perm_req_order_type <= hub_perm_order_type;
    perm_req_side <= hub_perm_side;
    perm_req_quantity <= hub_perm_quantity;
    perm_req_lot_class <= hub_perm_lot_class;
    upd_table <= hub_upd_table;
    upd_way <= hub_upd_way;
    upd_address <= hub_upd_address;
    upd_data <= hub_upd_data;
  end

  // return stations, both banks drive zeros while idle
  logic        inst_valid;
  logic        inst_hit;
  logic [15:0] inst_index;
  logic [6:0]  inst_segment;
  logic [3:0]  inst_lot_class;
  logic [15:0] inst_collar_low;
  logic [15:0] inst_collar_high;
  logic        perm_valid;
  logic        perm_accept;
  logic [4:0]  perm_reason;

  always_ff @(posedge clk) begin
    if (!reset_station) begin
      inst_valid <= 1'b0;
      inst_hit <= 1'b0;
      perm_valid <= 1'b0;
    end else begin
      inst_valid <= north_inst_rsp_valid | south_inst_rsp_valid;
      inst_hit <= north_inst_rsp_hit | south_inst_rsp_hit;
      perm_valid <= north_perm_rsp_valid | south_perm_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    inst_index <= north_inst_rsp_index | south_inst_rsp_index;
    inst_segment <= north_inst_rsp_segment | south_inst_rsp_segment;
    inst_lot_class <= north_inst_rsp_lot_class | south_inst_rsp_lot_class;
    inst_collar_low <= north_inst_rsp_collar_low | south_inst_rsp_collar_low;
    inst_collar_high <= north_inst_rsp_collar_high | south_inst_rsp_collar_high;
    perm_accept <= north_perm_rsp_accept | south_perm_rsp_accept;
    perm_reason <= north_perm_rsp_reason | south_perm_rsp_reason;
  end

  // response chain toward the hub, one or2 per position
  assign west_inst_rsp_valid = inst_valid | east_inst_rsp_valid;
  assign west_inst_rsp_hit = inst_hit | east_inst_rsp_hit;
  assign west_inst_rsp_index = inst_index | east_inst_rsp_index;
  assign west_inst_rsp_segment = inst_segment | east_inst_rsp_segment;
  assign west_inst_rsp_lot_class = inst_lot_class | east_inst_rsp_lot_class;
  assign west_inst_rsp_collar_low = inst_collar_low | east_inst_rsp_collar_low;
  assign west_inst_rsp_collar_high = inst_collar_high | east_inst_rsp_collar_high;
  assign west_perm_rsp_valid = perm_valid | east_perm_rsp_valid;
  assign west_perm_rsp_accept = perm_accept | east_perm_rsp_accept;
  assign west_perm_rsp_reason = perm_reason | east_perm_rsp_reason;

endmodule
