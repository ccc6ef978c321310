module apb_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 3;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] TARGET = 12'h00c;
  localparam logic [31:0] FLIP = 32'd2;
  localparam int BUSY = 0;
  localparam int VERSION = 1;
  localparam int CORE_READY = 2;

  // The sweep step fits neither period, so the resets fall in every
  // cycle of the command crossing and at many phases of clk. A shorter
  // sweep can be given as +points=N +step_ps=N.
  int sweep_points = 40;
  int sweep_step_ps = 1700;
  real sweep_step;
  real clk_half = 0.4705;
  real period_ns;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half = period_ns / 2;
    void'($value$plusargs("points=%d", sweep_points));
    void'($value$plusargs("step_ps=%d", sweep_step_ps));
    sweep_step = sweep_step_ps / 1000.0;
  end

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hdr_ready;
  logic         verdict_valid;
  logic [95:0]  verdict_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [32:0]  scan_out;

  rdr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (1'b0),
    .hdr_ready     (hdr_ready),
    .hdr_data      ('0),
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
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  initial begin
    #0.01;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(PCLK_HALF / 3);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  int failures = 0;
  string case_name = "power_up";

  task automatic fail(input string text);
    failures++;
    $display("FAIL %0s at %0t: %0s", case_name, $realtime, text);
  endtask

  // port monitors
  always @(negedge presetn) begin
    #0.01;
    if (apb_pready !== 1'b0) fail("apb_pready not low at the fall of presetn");
  end

  always @(negedge rst_n) begin
    #0.01;
    if (hdr_ready !== 1'b0) fail("hdr_ready not low at the fall of rst_n");
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && (verdict_valid !== 1'b0 || verdict_data !== '0)) fail("verdict without a header");
  end

  always @(posedge pclk) begin
    if (presetn === 1'b1 && apb_pready === 1'b1 && $isunknown({apb_prdata, apb_pslverr}))
      fail("unknown APB response");
  end

  // apb transfers, each started one ns after a rising edge of pclk
  task automatic align();
    @(posedge pclk);
    #1;
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    align();
    apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    align();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic refused,
                                input string what);
    logic [31:0] unused;
    logic error;
    transfer(1'b1, address, data, unused, error);
    if (error !== refused)
      fail($sformatf("%s: write of %h with %h gives pslverr %b, expected %b", what, address, data, error, refused));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h refused", address));
  endtask

  task automatic wait_not_busy(input string what, output logic [31:0] status);
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[BUSY] !== 1'b0 && polls < 40);
    if (status[BUSY] !== 1'b0) fail($sformatf("%s: BUSY still reads 1 after %0d reads", what, polls));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[CORE_READY] !== 1'b1 && polls < 60);
    if (status[CORE_READY] !== 1'b1) fail("CORE_READY never reads 1");
  endtask

  // a flip that must take effect
  task automatic flip_takes_effect(input logic old_version, input string what);
    logic [31:0] status;
    write_register(COMMAND, FLIP, 1'b0, what);
    read_register(STATUS, status);
    if (status[BUSY] !== 1'b1) fail($sformatf("%s: BUSY reads 0 right after an accepted flip", what));
    wait_not_busy(what, status);
    if (status[VERSION] !== ~old_version)
      fail($sformatf("%s: VERSION reads %b after a flip from %b", what, status[VERSION], old_version));
  endtask

  // both resets at their minimum length
  task automatic core_reset();
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * 2 * clk_half);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    presetn = 1'b0;
    #(APB_RESET_CYCLES * 2 * PCLK_HALF);
    presetn = 1'b1;
    @(posedge apb_pready);
    #1;
  endtask

  logic [31:0] status;
  logic [31:0] target_value;
  logic        version;
  logic        carried_out;
  int          carried_count;
  logic        in_crossing;
  logic        in_clear;
  int          polls;
  realtime     reset_time;
  int          crossing_count = 0;

  initial begin
    // both resets from the start
    repeat (APB_RESET_CYCLES + 1) @(posedge pclk);
    #2;
    presetn = 1'b1;
    rst_n = 1'b1;
    @(posedge apb_pready);
    #1;
    wait_core_ready();
    read_register(STATUS, status);
    if (status !== 32'd4) fail($sformatf("STATUS %h after both resets, expected 00000004", status));
    version = 1'b0;

    // apb reset alone in each cycle of a flip's crossing
    carried_count = 0;
    for (int point = 0; point < sweep_points; point++) begin
      case_name = $sformatf("apb_alone[%0d]", point);
      align();
      write_register(COMMAND, FLIP, 1'b0, "flip before the APB reset");
      #(sweep_step * point);
      apb_reset();

      read_register(STATUS, status);
      if (status[BUSY] !== 1'b0) fail("BUSY reads 1 in the first transfer after the APB reset");
      if (status[CORE_READY] !== 1'b1) fail("CORE_READY reads 0 after an APB reset alone");
      carried_out = status[VERSION] !== version;
      carried_count += carried_out;
      version = status[VERSION];

      // a dropped flip must not come back in a later slot
      #(300);
      align();
      read_register(STATUS, status);
      if (status[VERSION] !== version) fail("the flip dropped by the APB reset was carried out later");

      flip_takes_effect(version, "flip after the APB reset");
      version = ~version;
    end
    $display("check apb_alone: %0d points, flip carried out at %0d, dropped at %0d",
             sweep_points, carried_count, sweep_points - carried_count);

    // core reset alone in each cycle of a flip's crossing
    for (int point = 0; point < sweep_points; point++) begin
      case_name = $sformatf("core_alone[%0d]", point);
      align();
      write_register(COMMAND, FLIP, 1'b0, "flip before the core reset");
      #(sweep_step * point);
      reset_time = $realtime;
      core_reset();

      // STATUS shows the core two or three pclk edges late, so only a read
      // with BUSY 1 that starts four cycles after the reset shows a command
      // cut short.
      align();
      in_crossing = 1'b0;
      in_clear = 1'b0;
      polls = 0;
      do begin
        read_register(STATUS, status);
        polls++;
        if (status[CORE_READY] === 1'b0) in_clear = 1'b1;
        if (status[BUSY] === 1'b1 && $realtime - reset_time > 8 * PCLK_HALF) in_crossing = 1'b1;
        else if (in_crossing && status[CORE_READY] === 1'b0)
          fail("BUSY reads 0 while CORE_READY reads 0 after a core reset during a command");
      end while (!(in_clear && status[CORE_READY] === 1'b1) && polls < 60);
      if (!in_clear) fail("CORE_READY never reads 0 after a core reset");
      crossing_count += in_crossing;
      wait_not_busy("after the core reset", status);
      if (status !== 32'd4) fail($sformatf("STATUS %h once the core is ready, expected 00000004", status));
      flip_takes_effect(1'b0, "flip after the core reset");
    end
    $display("check core_alone: %0d points, core reset in the crossing at %0d", sweep_points, crossing_count);

    // Core reset in each cycle of a flip's crossing, then an APB reset while
    // the banks clear. Once the APB reset ends, BUSY must read 0 at once even
    // though CORE_READY still reads 0.
    for (int together = 0; together < 2; together++) begin
      for (int point = 0; point < sweep_points; point++) begin
        case_name = $sformatf("%s[%0d]", together ? "both_together" : "apb_in_clear", point);
        align();
        write_register(COMMAND, FLIP, 1'b0, "flip before the core reset");
        #(sweep_step * point);
        if (together) begin
          fork
            core_reset();
            apb_reset();
          join
        end else begin
          core_reset();
          #(4 * PCLK_HALF + sweep_step);
          apb_reset();
        end

        read_register(STATUS, status);
        if (status[CORE_READY] !== 1'b0) fail("CORE_READY reads 1 right after the resets, so the case checks nothing");
        if (status[BUSY] !== 1'b0) fail("BUSY reads 1 in the first transfer after the APB reset, during the clear");
        if (status[VERSION] !== 1'b0) fail("VERSION reads 1 after a core reset");

        // staging writes are accepted during the clear, commands are not
        target_value = {8'd0, 8'(point * 7 + 3), 6'd0, 2'(point), 2'd0, 2'(point % 3), 1'b0, 3'(point)};
        write_register(TARGET, target_value, 1'b0, "TARGET write during the clear");
        read_register(TARGET, status);
        if (status !== target_value) fail($sformatf("TARGET reads %h, written %h", status, target_value));
        write_register(COMMAND, FLIP, 1'b1, "flip during the clear");

        do begin
          read_register(STATUS, status);
          if (status[BUSY] !== 1'b0) fail("BUSY reads 1 during the clear after the APB reset");
        end while (status[CORE_READY] !== 1'b1 && status[BUSY] === 1'b0);
        wait_core_ready();
        read_register(STATUS, status);
        if (status !== 32'd4) fail($sformatf("STATUS %h once the core is ready, expected 00000004", status));

        flip_takes_effect(1'b0, "flip after both resets");
      end
      $display("check %0s: %0d points", together ? "both_together" : "apb_in_clear", sweep_points);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
