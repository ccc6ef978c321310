module rdr_return (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inst_rsp_valid,
  input  logic        inst_rsp_hit,
  input  logic [15:0] inst_rsp_index,
  input  logic [6:0]  inst_rsp_segment,
  input  logic [3:0]  inst_rsp_lot_class,
  input  logic [15:0] inst_rsp_collar_low,
  input  logic [15:0] inst_rsp_collar_high,
  output logic        valid_e8,
  output logic        hit_e8,
  output logic [15:0] index_e8,
  output logic [6:0]  segment_e8,
  output logic [3:0]  lot_class_e8,
  output logic [15:0] collar_low_e8,
  output logic [15:0] collar_high_e8,

  input  logic        perm_rsp_valid,
  input  logic        perm_rsp_accept,
  input  logic [4:0]  perm_rsp_reason,
  output logic        perm_valid_e16,
  output logic        perm_accept_e16,
  output logic [4:0]  perm_reason_e16
);

  // instrument return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e8 <= 1'b0;
      hit_e8 <= 1'b0;
    end else begin
      valid_e8 <= inst_rsp_valid;
      hit_e8 <= inst_rsp_hit;
    end
  end

  always_ff @(posedge clk) begin
    index_e8 <= inst_rsp_index;
    segment_e8 <= inst_rsp_segment;
    lot_class_e8 <= inst_rsp_lot_class;
    collar_low_e8 <= inst_rsp_collar_low;
    collar_high_e8 <= inst_rsp_collar_high;
  end

  // permission return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perm_valid_e16 <= 1'b0;
    end else begin
      perm_valid_e16 <= perm_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    perm_accept_e16 <= perm_rsp_accept;
    perm_reason_e16 <= perm_rsp_reason;
  end

endmodule
