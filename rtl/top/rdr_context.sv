module rdr_context (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] firm_e0,
  input  logic [3:0]  order_type_e0,
  input  logic [1:0]  side_e0,
  input  logic [31:0] quantity_e0,
  input  logic [9:0]  session_e0,
  input  logic [31:0] tag_e0,
  input  logic        version_e1,

  input  logic        valid_e8,
  input  logic [15:0] index_e8,
  input  logic [15:0] collar_low_e8,
  input  logic [15:0] collar_high_e8,

  output logic [15:0] firm_e8,
  output logic [3:0]  order_type_e8,
  output logic [1:0]  side_e8,
  output logic [31:0] quantity_e8,
  output logic        version_e8,

  output logic        valid_e16,
  output logic [9:0]  session_e16,
  output logic [31:0] tag_e16,
  output logic [15:0] index_e16,
  output logic [15:0] collar_low_e16,
  output logic [15:0] collar_high_e16
);

  // order fields, e1 to e8
  logic [7:0][53:0] order_line;

  always_ff @(posedge clk) begin
    order_line[0] <= {firm_e0, order_type_e0, side_e0, quantity_e0};
    for (int stage = 1; stage < 8; stage++) begin
      order_line[stage] <= order_line[stage-1];
    end
  end

  assign {firm_e8, order_type_e8, side_e8, quantity_e8} = order_line[7];

  // version, e2 to e8
  logic [6:0] version_line;

  always_ff @(posedge clk) begin
    version_line <= {version_line[5:0], version_e1};
  end

  assign version_e8 = version_line[6];

  // tag and session, e1 to e16
  logic [15:0][41:0] header_line;

  always_ff @(posedge clk) begin
    header_line[0] <= {session_e0, tag_e0};
    for (int stage = 1; stage < 16; stage++) begin
      header_line[stage] <= header_line[stage-1];
    end
  end

  assign {session_e16, tag_e16} = header_line[15];

  // instrument result, e9 to e16
  logic [7:0]       valid_line;
  logic [7:0][47:0] result_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[6:0], valid_e8};
    end
  end

  always_ff @(posedge clk) begin
    result_line[0] <= {index_e8, collar_low_e8, collar_high_e8};
    for (int stage = 1; stage < 8; stage++) begin
      result_line[stage] <= result_line[stage-1];
    end
  end

  assign valid_e16 = valid_line[7];
  assign {index_e16, collar_low_e16, collar_high_e16} = result_line[7];

endmodule
