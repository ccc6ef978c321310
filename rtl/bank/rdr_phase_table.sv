module rdr_phase_table #(
  parameter int NUM_SEGMENTS = rdr_pkg::NUM_SEGMENTS
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [6:0]  write_segment,
  input  logic        write_version,
  input  logic [63:0] write_data,

  input  logic [6:0]  read_segment,
  input  logic        read_version,
  output logic [63:0] read_data
);

  localparam int SEGMENT_BITS = $clog2(NUM_SEGMENTS);
  localparam int SLOTS = 2 ** (SEGMENT_BITS + 1);

  logic [63:0]             entries [SLOTS];
  logic                    read_in_range;
  logic [SEGMENT_BITS-1:0] read_index;

  // one clock gate an entry, so the flops need no load enable
  for (genvar segment = 0; segment < NUM_SEGMENTS; segment++) begin : g_segment
    for (genvar version = 0; version < 2; version++) begin : g_version
      logic        enable;
      logic        entry_clk;
      logic [63:0] entry;

      assign enable = write_valid && write_segment == 7'(segment) && write_version == 1'(version);

      rdr_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= write_data;
      end

      assign entries[2 * segment + version] = entry;
    end
  end

  // a table that is no power of two is padded, so no read index passes the array
  for (genvar slot = 2 * NUM_SEGMENTS; slot < SLOTS; slot++) begin : g_pad
    assign entries[slot] = '0;
  end

  // a segment past the table reads segment 0, which the range check overrides
  assign read_in_range = 32'(read_segment) < NUM_SEGMENTS;
  assign read_index = read_in_range ? read_segment[SEGMENT_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    read_data <= entries[{read_index, read_version}];
  end

endmodule
