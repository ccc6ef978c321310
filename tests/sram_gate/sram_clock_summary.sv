module sram_clock_summary;

  final begin
    $display("SRAM clocks: %0d edges, %0d with enable or scan_en, %0d macro clock pulses, %0d errors",
             sram_clock_totals_pkg::edges, sram_clock_totals_pkg::enabled_edges, sram_clock_totals_pkg::pulses,
             sram_clock_totals_pkg::errors);
  end

endmodule

bind rdr_tb sram_clock_summary u_sram_clock_summary ();
