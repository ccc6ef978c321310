package sram_clock_totals_pkg;

  // sums over every bound monitor, for benches that do not name the wrappers
  int edges = 0;
  int enabled_edges = 0;
  int pulses = 0;
  int errors = 0;

endpackage

module sram_clock_monitor (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic macro_clk
);

  int edges = 0;
  int enabled_edges = 0;
  int pulses = 0;
  int errors = 0;
  logic expect_pulse = 1'b0;
  logic known = 1'b0;
  int cycle_pulses = 0;

  // sampled at the edge, as the gate's latch holds it
  always @(posedge clk) begin
    known = !$isunknown({enable, scan_en});
    expect_pulse = enable || scan_en;
    if (known) begin
      edges++;
      sram_clock_totals_pkg::edges++;
      if (expect_pulse) begin
        enabled_edges++;
        sram_clock_totals_pkg::enabled_edges++;
      end
    end
  end

  always @(posedge macro_clk) cycle_pulses++;

  // one pulse in exactly the cycles that start with enable or scan_en set
  always @(negedge clk) begin
    if (known && cycle_pulses != 0 && !expect_pulse) begin
      errors++;
      sram_clock_totals_pkg::errors++;
      if (errors <= 4) $error("%m: edge %0d: macro clock pulsed with enable and scan_en low", edges);
    end
    if (known && cycle_pulses == 0 && expect_pulse) begin
      errors++;
      sram_clock_totals_pkg::errors++;
      if (errors <= 4) $error("%m: edge %0d: enable or scan_en high without a macro clock pulse", edges);
    end
    if (known && cycle_pulses > 1) begin
      errors++;
      sram_clock_totals_pkg::errors++;
      if (errors <= 4) $error("%m: edge %0d: %0d macro clock pulses in one cycle", edges, cycle_pulses);
    end
    if (known) begin
      pulses += cycle_pulses;
      sram_clock_totals_pkg::pulses += cycle_pulses;
    end
    cycle_pulses = 0;
  end

endmodule

bind rdr_sram_256x128 sram_clock_monitor u_clock_monitor (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (enable),
  .macro_clk (u_macro.clk)
);

bind rdr_sram_256x64 sram_clock_monitor u_clock_monitor (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (enable),
  .macro_clk (u_macro.clk)
);
