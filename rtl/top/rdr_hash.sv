module rdr_hash
  import rdr_hash_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        valid_e0,
  input  logic [63:0] symbol_e0,
  input  logic        version_e0,
  output logic        inst_valid,
  output logic [2:0]  inst_bank,
  output logic [7:0]  inst_bucket,
  output logic [63:0] inst_key,
  output logic        inst_version,

  input  logic        valid_e8,
  input  logic        hit_e8,
  input  logic [6:0]  segment_e8,
  input  logic [3:0]  lot_class_e8,
  input  logic [15:0] firm_e8,
  input  logic [3:0]  order_type_e8,
  input  logic [1:0]  side_e8,
  input  logic [31:0] quantity_e8,
  input  logic        version_e8,
  output logic        perm_valid,
  output logic [2:0]  perm_bank,
  output logic [7:0]  perm_bucket,
  output logic [15:0] perm_firm,
  output logic [6:0]  perm_segment,
  output logic        perm_version,
  output logic [3:0]  perm_order_type,
  output logic [1:0]  perm_side,
  output logic [31:0] perm_quantity,
  output logic [3:0]  perm_lot_class
);

  logic [10:0] symbol_hash;
  logic [10:0] perm_hash;
  logic [22:0] perm_key;

  // symbol hash
  always_comb begin
    for (int row = 0; row < 11; row++) begin
      symbol_hash[row] = ^(symbol_e0 & SYMBOL_ROWS[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_valid <= 1'b0;
    end else begin
      inst_valid <= valid_e0;
    end
  end

  always_ff @(posedge clk) begin
    inst_bank <= symbol_hash[10:8];
    inst_bucket <= symbol_hash[7:0];
    inst_key <= symbol_e0;
    inst_version <= version_e0;
  end

  // permission hash
  assign perm_key = {segment_e8, firm_e8};

  always_comb begin
    for (int row = 0; row < 11; row++) begin
      perm_hash[row] = ^(perm_key & PERM_ROWS[row]);
    end
  end

  // a miss keeps its slot with the request valid low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perm_valid <= 1'b0;
    end else begin
      perm_valid <= valid_e8 & hit_e8;
    end
  end

  always_ff @(posedge clk) begin
    perm_bank <= perm_hash[10:8];
    perm_bucket <= perm_hash[7:0];
    perm_firm <= firm_e8;
    perm_segment <= segment_e8;
    perm_version <= version_e8;
    perm_order_type <= order_type_e8;
    perm_side <= side_e8;
    perm_quantity <= quantity_e8;
    perm_lot_class <= lot_class_e8;
  end

endmodule
