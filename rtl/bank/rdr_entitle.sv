module rdr_entitle #(
  parameter int NUM_SEGMENTS = rdr_pkg::NUM_SEGMENTS
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       request_order_type,
  input  logic [1:0]       request_side,
  input  logic [31:0]      request_quantity,
  input  logic [3:0]       request_lot_class,

  input  logic             compare_valid,
  input  logic [6:0]       compare_segment,
  input  logic [3:0]       way_match,
  input  logic [3:0][63:0] way_record,
  input  logic [63:0]      phase_entry,

  output logic             response_valid,
  output logic             response_accept,
  output logic [4:0]       response_reason
);

  localparam logic [3:0] ACCEPT = 4'd0;
  localparam logic [3:0] SEGMENT_RANGE = 4'd2;
  localparam logic [3:0] PHASE_CLOSED = 4'd3;
  localparam logic [3:0] PHASE_ORDER_TYPE = 4'd4;
  localparam logic [3:0] PHASE_SIDE = 4'd5;
  localparam logic [3:0] PHASE_LOT_CLASS = 4'd6;
  localparam logic [3:0] PHASE_QUANTITY = 4'd7;
  localparam logic [3:0] PERMISSION_MISS = 4'd8;
  localparam logic [3:0] PERMISSION_ORDER_TYPE = 4'd9;
  localparam logic [3:0] PERMISSION_SIDE = 4'd10;
  localparam logic [3:0] PERMISSION_QUANTITY = 4'd11;

  logic [3:0]  input_order_type;
  logic [1:0]  input_side;
  logic [31:0] input_quantity;
  logic [3:0]  input_lot_class;

  logic [3:0]  compare_order_type;
  logic [1:0]  compare_side;
  logic [31:0] compare_quantity;
  logic [3:0]  compare_lot_class;

  logic [3:0]  phase_code;
  logic [15:0] phase_order_types;
  logic [3:0]  phase_sides;
  logic [15:0] phase_lot_classes;
  logic [23:0] phase_quantity;

  logic       range_fail;
  logic       closed_fail;
  logic       phase_order_type_fail;
  logic       phase_side_fail;
  logic       phase_lot_class_fail;
  logic       phase_quantity_fail;
  logic [3:0] way_order_type_fail;
  logic [3:0] way_side_fail;
  logic [3:0] way_quantity_fail;

  logic       check_valid;
  logic       check_range;
  logic       check_closed;
  logic       check_phase_order_type;
  logic       check_phase_side;
  logic       check_phase_lot_class;
  logic       check_phase_quantity;
  logic [3:0] check_match;
  logic [3:0] check_order_type;
  logic [3:0] check_side;
  logic [3:0] check_quantity;

  logic [3:0] first_way;
  logic       permission_hit;
  logic       permission_order_type_fail;
  logic       permission_side_fail;
  logic       permission_quantity_fail;
  logic [3:0] reason;
  logic [3:0] response_code;

  // order fields, two stages to meet the records
  always_ff @(posedge clk) begin
    input_order_type <= request_order_type;
    input_side <= request_side;
    input_quantity <= request_quantity;
    input_lot_class <= request_lot_class;
    compare_order_type <= input_order_type;
    compare_side <= input_side;
    compare_quantity <= input_quantity;
    compare_lot_class <= input_lot_class;
  end

  // phase checks
  assign phase_code = phase_entry[3:0];
  assign phase_order_types = phase_entry[19:4];
  assign phase_sides = phase_entry[23:20];
  assign phase_lot_classes = phase_entry[39:24];
  assign phase_quantity = phase_entry[63:40];

  assign range_fail = 32'(compare_segment) >= NUM_SEGMENTS;
  assign closed_fail = phase_code == 4'd0;
  assign phase_order_type_fail = !phase_order_types[compare_order_type];
  assign phase_side_fail = !phase_sides[compare_side];
  assign phase_lot_class_fail = !phase_lot_classes[compare_lot_class];
  assign phase_quantity_fail = compare_quantity > {8'd0, phase_quantity};

  // permission checks in every way
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_order_type_fail[way] = !way_record[way][23 + int'(compare_order_type)];
      way_side_fail[way] = !way_record[way][39 + int'(compare_side)];
      way_quantity_fail[way] = compare_quantity > {13'd0, way_record[way][61:43]};
    end
  end

  // check register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_range <= range_fail;
    check_closed <= closed_fail;
    check_phase_order_type <= phase_order_type_fail;
    check_phase_side <= phase_side_fail;
    check_phase_lot_class <= phase_lot_class_fail;
    check_phase_quantity <= phase_quantity_fail;
    check_match <= way_match;
    check_order_type <= way_order_type_fail;
    check_side <= way_side_fail;
    check_quantity <= way_quantity_fail;
  end

  // lowest matching way
  assign first_way[0] = check_match[0];
  assign first_way[1] = check_match[1] & ~check_match[0];
  assign first_way[2] = check_match[2] & ~|check_match[1:0];
  assign first_way[3] = check_match[3] & ~|check_match[2:0];

  assign permission_hit = |check_match;
  assign permission_order_type_fail = |(first_way & check_order_type);
  assign permission_side_fail = |(first_way & check_side);
  assign permission_quantity_fail = |(first_way & check_quantity);

  // lowest code that applies
  always_comb begin
    if (check_range) begin
      reason = SEGMENT_RANGE;
    end else if (check_closed) begin
      reason = PHASE_CLOSED;
    end else if (check_phase_order_type) begin
      reason = PHASE_ORDER_TYPE;
    end else if (check_phase_side) begin
      reason = PHASE_SIDE;
    end else if (check_phase_lot_class) begin
      reason = PHASE_LOT_CLASS;
    end else if (check_phase_quantity) begin
      reason = PHASE_QUANTITY;
    end else if (!permission_hit) begin
      reason = PERMISSION_MISS;
    end else if (permission_order_type_fail) begin
      reason = PERMISSION_ORDER_TYPE;
    end else if (permission_side_fail) begin
      reason = PERMISSION_SIDE;
    end else if (permission_quantity_fail) begin
      reason = PERMISSION_QUANTITY;
    end else begin
      reason = ACCEPT;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_accept <= check_valid && reason == ACCEPT;
    response_code <= {4{check_valid}} & reason;
  end

  // codes stop at 11, so the top bit is never set
  assign response_reason = {1'b0, response_code};

endmodule
