module rdr_verdict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_e16,
  input  logic [31:0] tag_e16,
  input  logic [9:0]  session_e16,
  input  logic [15:0] index_e16,
  input  logic [15:0] collar_low_e16,
  input  logic [15:0] collar_high_e16,
  input  logic        perm_valid_e16,
  input  logic        perm_accept_e16,
  input  logic [4:0]  perm_reason_e16,
  output logic        verdict_valid,
  output logic [95:0] verdict_data
);

  localparam logic [4:0] INSTRUMENT_MISS = 5'd1;

  logic        accept;
  logic [4:0]  reason;
  logic [95:0] verdict;

  // only a hit sent a permission request, so its response marks the hit
  always_comb begin
    accept = perm_valid_e16 & perm_accept_e16;
    reason = perm_valid_e16 ? perm_reason_e16 : INSTRUMENT_MISS;
    verdict = {collar_high_e16, collar_low_e16, index_e16, reason, accept, session_e16, tag_e16};
  end

  // verdict register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_data <= '0;
    end else begin
      verdict_valid <= valid_e16;
      verdict_data <= valid_e16 ? verdict : '0;
    end
  end

endmodule
