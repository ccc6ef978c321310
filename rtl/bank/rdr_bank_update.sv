module rdr_bank_update (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         update_valid,
  input  logic [1:0]   update_table,
  input  logic [1:0]   update_way,
  input  logic [7:0]   update_address,
  input  logic [127:0] update_data,

  output logic         clearing,
  output logic [3:0]   instrument_way,
  output logic [3:0]   permission_way,
  output logic         phase_write,
  output logic         phase_version,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  localparam logic [1:0] INSTRUMENT_TABLE = 2'd0;
  localparam logic [1:0] PERMISSION_TABLE = 2'd1;
  localparam logic [1:0] PHASE_TABLE = 2'd2;

  logic         input_valid;
  logic [1:0]   input_table;
  logic [1:0]   input_way;
  logic [7:0]   input_address;
  logic [127:0] input_data;

  logic [8:0] clear_count;
  logic [3:0] way_select;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_table <= update_table;
    input_way <= update_way;
    input_address <= update_address;
    input_data <= update_data;
  end

  // clear sequence, one address a cycle until bit 8 sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clearing = !clear_count[8];

  // write port, shared by the clear
  always_comb begin
    way_select = '0;
    way_select[input_way] = 1'b1;
  end

  assign instrument_way = {4{clearing}} | ({4{input_valid && input_table == INSTRUMENT_TABLE}} & way_select);
  assign permission_way = {4{clearing}} | ({4{input_valid && input_table == PERMISSION_TABLE}} & way_select);
  assign phase_write = clearing || (input_valid && input_table == PHASE_TABLE);

  // the clear walks segments in address bits 6:0 and versions in bit 7
  assign write_address = clearing ? clear_count[7:0] : input_address;
  assign phase_version = clearing ? clear_count[7] : input_way[0];
  assign write_data = {128{!clearing}} & input_data;

endmodule
