module rdr_bank_perm (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request_valid,
  input  logic [7:0]       request_bucket,
  input  logic [15:0]      request_firm,
  input  logic [6:0]       request_segment,
  input  logic             request_version,

  input  logic [3:0]       write_way,
  input  logic [7:0]       write_address,
  input  logic [63:0]      write_data,

  output logic [6:0]       phase_segment,
  output logic             phase_version,

  output logic             compare_valid,
  output logic [6:0]       compare_segment,
  output logic [3:0]       way_match,
  output logic [3:0][63:0] way_record
);

  import rdr_hash_pkg::PERM_WAY_ROWS;

  logic        input_valid;
  logic [7:0]  input_bucket;
  logic [15:0] input_firm;
  logic [6:0]  input_segment;
  logic        input_version;
  logic [22:0] input_key;

  logic [7:0] lookup_address [4];

  logic [15:0] compare_firm;
  logic        compare_version;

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
    input_firm <= request_firm;
    input_segment <= request_segment;
    input_version <= request_version;
  end

  assign input_key = {input_segment, input_firm};

  assign phase_segment = input_segment;
  assign phase_version = input_version;

  // way addresses and ways
  assign lookup_address[0] = input_bucket;

  for (genvar way = 1; way < 4; way++) begin : g_offset
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign lookup_address[way][bit_index] = input_bucket[bit_index] ^ (^(input_key & PERM_WAY_ROWS[way-1][bit_index]));
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic       enable;
    logic [7:0] address;

    assign enable = input_valid | write_way[way];
    assign address = write_way[way] ? write_address : lookup_address[way];

    rdr_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write_way[way]),
      .address    (address),
      .write_data (write_data),
      .read_data  (way_record[way])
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
    compare_firm <= input_firm;
    compare_segment <= input_segment;
    compare_version <= input_version;
  end

  // read data is unknown from an idle way, so the valid gates the match
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_match[way] = compare_valid && way_record[way][22:0] == {compare_segment, compare_firm} && way_record[way][62 + int'(compare_version)];
    end
  end

endmodule
