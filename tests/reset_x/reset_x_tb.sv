module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 3;
  // Counted from the rise of rst_n, the release is at edge 3 at the latest
  // and hdr_ready is first high 274 edges later. By then every bank has
  // cleared its tables, and the scan outputs are checked from that edge on.
  localparam int READY_EDGE = 277;
  localparam int RUN_CYCLES = READY_EDGE + 64;

  // ports, inputs known and resets unknown at the start
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [159:0] hdr_data = '0;
  logic verdict_valid;
  logic [95:0] verdict_data;
  logic pclk = 1'b0;
  logic presetn = 1'bx;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [32:0] scan_in = '0;
  logic [32:0] scan_out;

  rdr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  real period_ns = 0.941;
  real pclk_ns = 10.0;
  initial forever #(period_ns / 2) clk = ~clk;
  initial begin
    #(pclk_ns / 4);
    forever #(pclk_ns / 2) pclk = ~pclk;
  end

  // resets
  // With +skip_reset the resets go from unknown straight to inactive, which
  // the check must catch.
  bit skip_reset;
  int core_edges;
  bit core_asserted;
  bit apb_asserted;
  bit core_sampled;
  bit apb_sampled;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    repeat (3) @(negedge clk);
    if (!skip_reset) rst_n = 1'b0;
    #0.05;
    core_asserted = 1'b1;
    check_core();
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    @(negedge pclk);
    if (!skip_reset) presetn = 1'b0;
    #0.05;
    apb_asserted = 1'b1;
    check_apb();
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
  end

  always @(posedge clk) begin
    if (core_asserted) core_sampled = 1'b1;
    if (rst_n === 1'b1) core_edges++;
  end

  always @(posedge pclk) if (apb_asserted) apb_sampled = 1'b1;

  // checks, a quarter cycle after each rising edge
  int errors;
  int reported;

  task automatic report(string name, bit unknown, string value);
    if (unknown) begin
      errors++;
      if (reported < 10) begin
        reported++;
        $display("%0.3f ns: %s is %s", $realtime, name, value);
      end
    end
  endtask

  task automatic check_core();
    if (core_asserted) report("hdr_ready", $isunknown(hdr_ready), $sformatf("%b", hdr_ready));
    if (core_sampled) report("verdict_valid", $isunknown(verdict_valid), $sformatf("%b", verdict_valid));
    if (core_edges >= READY_EDGE) report("scan_out[31:0]", $isunknown(scan_out[31:0]), $sformatf("%b", scan_out[31:0]));
  endtask

  task automatic check_apb();
    if (apb_asserted) report("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
    if (apb_sampled) report("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
    if (core_edges >= READY_EDGE) report("scan_out[32]", $isunknown(scan_out[32]), $sformatf("%b", scan_out[32]));
  endtask

  always @(posedge clk) begin
    #(period_ns / 4);
    check_core();
  end

  always @(posedge pclk) begin
    #(pclk_ns / 4);
    check_apb();
  end

  initial begin
    wait (core_edges == RUN_CYCLES);
    #1;
    $display("reset x: %0d unknown samples, hdr_ready %b, verdict_valid %b, apb_pready %b, apb_pslverr %b, scan_out %b",
             errors, hdr_ready, verdict_valid, apb_pready, apb_pslverr, scan_out);
    if (errors != 0) $error("RESET X FAIL");
    else $display("RESET X PASS");
    $finish;
  end

endmodule
