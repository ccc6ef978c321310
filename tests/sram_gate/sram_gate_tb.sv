`timescale 1ns/1ps

module sram_gate_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;
  logic [127:0] wide_data;
  logic [63:0]  narrow_data;

  rdr_sram_256x128 u_wide (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (wide_data)
  );

  rdr_sram_256x64 u_narrow (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (narrow_data)
  );

  always #0.5 clk = ~clk;

  // words as written
  logic [127:0] stored [256];
  bit           written [256];

  int errors = 0;
  int failed_tests = 0;
  string test_name;
  int test_errors;
  int start_edges;
  int start_enabled;
  int start_wide_pulses;
  int start_narrow_pulses;
  int start_monitor_errors;

  // stimulus, driven at the falling edge
  task automatic idle();
    @(negedge clk);
    enable = 1'b0;
    write = 1'($urandom);
    address = 8'($urandom);
    write_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic write_word(logic [7:0] where, logic [127:0] data);
    @(negedge clk);
    enable = 1'b1;
    write = 1'b1;
    address = where;
    write_data = data;
    stored[where] = data;
    written[where] = 1'b1;
  endtask

  task automatic read_word(logic [7:0] where);
    @(negedge clk);
    enable = 1'b1;
    write = 1'b0;
    address = where;
    write_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // read data of the access at the last rising edge
  task automatic check_read(logic [7:0] where);
    if (!written[where]) begin
      test_errors++;
      $display("error: %s: address %0d read before it was written", test_name, where);
    end else begin
      if (wide_data !== stored[where]) begin
        test_errors++;
        $display("error: %s: 256x128 address %0d read %h, expected %h", test_name, where, wide_data, stored[where]);
      end
      if (narrow_data !== stored[where][63:0]) begin
        test_errors++;
        $display("error: %s: 256x64 address %0d read %h, expected %h", test_name, where, narrow_data,
                 stored[where][63:0]);
      end
    end
  endtask

  // Counts are read a quarter cycle after the falling edge, at which the
  // monitors add up their pulses.
  task automatic begin_test(string name);
    @(negedge clk);
    #0.25;
    test_name = name;
    test_errors = 0;
    start_edges = u_wide.u_clock_monitor.edges;
    start_enabled = u_wide.u_clock_monitor.enabled_edges;
    start_wide_pulses = u_wide.u_clock_monitor.pulses;
    start_narrow_pulses = u_narrow.u_clock_monitor.pulses;
    start_monitor_errors = u_wide.u_clock_monitor.errors + u_narrow.u_clock_monitor.errors;
  endtask

  // one line a test, with the pulse counts of both macros
  task automatic end_test();
    int edges;
    int enabled;
    int wide_pulses;
    int narrow_pulses;
    int monitor_errors;
    idle();
    #0.25;
    edges = u_wide.u_clock_monitor.edges - start_edges;
    enabled = u_wide.u_clock_monitor.enabled_edges - start_enabled;
    wide_pulses = u_wide.u_clock_monitor.pulses - start_wide_pulses;
    narrow_pulses = u_narrow.u_clock_monitor.pulses - start_narrow_pulses;
    monitor_errors = u_wide.u_clock_monitor.errors + u_narrow.u_clock_monitor.errors - start_monitor_errors;
    if (wide_pulses != enabled || narrow_pulses != enabled) begin
      test_errors++;
      $display("error: %s: %0d macro clock pulses (256x128) and %0d (256x64) on %0d enabled edges", test_name,
               wide_pulses, narrow_pulses, enabled);
    end
    test_errors += monitor_errors;
    errors += test_errors;
    if (test_errors != 0) failed_tests++;
    $display("%s %s: %0d edges, %0d with enable or scan_en, macro clock pulses %0d (256x128) %0d (256x64), %0d errors",
             test_errors == 0 ? "PASS" : "FAIL", test_name, edges, enabled, wide_pulses, narrow_pulses,
             test_errors);
  endtask

  initial begin
    #5000;
    $display("FAIL watchdog");
    $fatal(1);
  end

  initial begin
    logic [7:0] addresses [8];
    logic [7:0] where;

    for (int i = 0; i < 256; i++) written[i] = 1'b0;
    repeat (4) idle();

    // a read after a long idle stretch
    begin_test("idle_read");
    for (int i = 0; i < 4; i++) write_word(8'(16 + i), {$urandom, $urandom, $urandom, $urandom});
    repeat (200) idle();
    read_word(8'd18);
    idle();
    check_read(8'd18);
    end_test();

    // reads of different addresses on consecutive edges
    begin_test("back_to_back_reads");
    for (int i = 0; i < 8; i++) begin
      addresses[i] = 8'(37 * i + 5);
      write_word(addresses[i], {$urandom, $urandom, $urandom, $urandom});
    end
    idle();
    read_word(addresses[0]);
    for (int i = 1; i < 8; i++) begin
      read_word(addresses[i]);
      check_read(addresses[i - 1]);
    end
    idle();
    check_read(addresses[7]);
    end_test();

    // a write at one edge and a read of its address at the next
    begin_test("write_then_read");
    for (int i = 0; i < 8; i++) begin
      where = 8'($urandom);
      write_word(where, {$urandom, $urandom, $urandom, $urandom});
      write_word(where, {$urandom, $urandom, $urandom, $urandom});
      read_word(where);
      idle();
      check_read(where);
      repeat (i) idle();
    end
    end_test();

    // shift mode clocks the macro at every edge, once also where enable is
    // set, and with enable low it writes nothing
    begin_test("shift_clocks");
    @(negedge clk);
    scan_en = 1'b1;
    repeat (20) idle();
    read_word(8'd17);
    read_word(8'd19);
    check_read(8'd17);
    idle();
    check_read(8'd19);
    repeat (20) idle();
    @(negedge clk);
    scan_en = 1'b0;
    read_word(8'd16);
    idle();
    check_read(8'd16);
    end_test();

    if (errors == 0) begin
      $display("PASS sram_gate: every test");
    end else begin
      $display("FAIL sram_gate: %0d of 4 tests", failed_tests);
      $error("sram_gate: %0d errors", errors);
    end
    $finish;
  end

endmodule
