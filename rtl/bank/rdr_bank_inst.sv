module rdr_bank_inst (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request_valid,
  input  logic [7:0]   request_bucket,
  input  logic [63:0]  request_key,
  input  logic         request_version,

  input  logic [3:0]   write_way,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  output logic         response_valid,
  output logic         response_hit,
  output logic [15:0]  response_index,
  output logic [6:0]   response_segment,
  output logic [3:0]   response_lot_class,
  output logic [15:0]  response_collar_low,
  output logic [15:0]  response_collar_high
);

  import rdr_hash_pkg::INST_WAY_ROWS;

  // record fields from index to collar high, bits 122:64
  localparam int FIELD_LOW = 64;
  localparam int FIELD_BITS = 59;

  logic        input_valid;
  logic [7:0]  input_bucket;
  logic [63:0] input_key;
  logic        input_version;

  logic [7:0]   lookup_address [4];
  logic [127:0] read_data [4];

  logic        compare_valid;
  logic [63:0] compare_key;
  logic        compare_version;
  logic [3:0]  way_match;

  logic                  select_valid;
  logic [3:0]            select_match;
  logic [FIELD_BITS-1:0] select_fields [4];
  logic [3:0]            first_way;
  logic [FIELD_BITS-1:0] hit_fields;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_bucket <= request_bucket;
    input_key <= request_key;
    input_version <= request_version;
  end

  // way addresses and ways
  assign lookup_address[0] = input_bucket;

  for (genvar way = 1; way < 4; way++) begin : g_offset
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign lookup_address[way][bit_index] = input_bucket[bit_index] ^ (^(input_key & INST_WAY_ROWS[way-1][bit_index]));
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic       enable;
    logic [7:0] address;

    assign enable = input_valid | write_way[way];
    assign address = write_way[way] ? write_address : lookup_address[way];

    rdr_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write_way[way]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[way])
    );
  end

  // compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_key <= input_key;
    compare_version <= input_version;
  end

  // read data is unknown from an idle way, so the valid gates the match
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_match[way] = compare_valid && read_data[way][63:0] == compare_key && read_data[way][123 + int'(compare_version)];
    end
  end

  // select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_match <= way_match;
    for (int way = 0; way < 4; way++) begin
      select_fields[way] <= read_data[way][FIELD_LOW +: FIELD_BITS];
    end
  end

  // lowest matching way
  assign first_way[0] = select_match[0];
  assign first_way[1] = select_match[1] & ~select_match[0];
  assign first_way[2] = select_match[2] & ~|select_match[1:0];
  assign first_way[3] = select_match[3] & ~|select_match[2:0];

  always_comb begin
    hit_fields = '0;
    for (int way = 0; way < 4; way++) begin
      hit_fields = hit_fields | ({FIELD_BITS{first_way[way]}} & select_fields[way]);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_hit <= |select_match;
    response_index <= hit_fields[15:0];
    response_segment <= hit_fields[22:16];
    response_lot_class <= hit_fields[26:23];
    response_collar_low <= hit_fields[42:27];
    response_collar_high <= hit_fields[58:43];
  end

endmodule
