module top_smoke_tb;

  import rdr_hash_pkg::*;

  localparam real CLK_HALF = 0.4705;
  localparam real PCLK_HALF = 5.0;

  localparam logic [63:0] SYMBOL = 64'h4142_4344_2e50_4100;
  localparam logic [63:0] OTHER_SYMBOL = 64'h5858_5858_2e50_4100;
  localparam logic [15:0] FIRM = 16'h0123;
  localparam logic [15:0] OTHER_FIRM = 16'h0456;
  localparam logic [6:0]  SEGMENT = 7'd5;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [159:0] hdr_data = '0;
  logic         verdict_valid;
  logic [95:0]  verdict_data;
  logic         pclk = 1'b0;
  logic         presetn;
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
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  int cycle = 0;
  int failures = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, text);
  endtask

  // hashes
  function automatic logic [10:0] symbol_hash(input logic [63:0] symbol);
    for (int row = 0; row < 11; row++) symbol_hash[row] = ^(symbol & SYMBOL_ROWS[row]);
  endfunction

  function automatic logic [10:0] perm_hash(input logic [22:0] key);
    for (int row = 0; row < 11; row++) perm_hash[row] = ^(key & PERM_ROWS[row]);
  endfunction

  function automatic logic [7:0] way_offset(input logic [63:0] symbol, input int way);
    for (int row = 0; row < 8; row++) way_offset[row] = ^(symbol & INST_WAY_ROWS[way-1][row]);
  endfunction

  // header traffic and expected verdicts
  typedef struct {
    int          accepted;
    logic [95:0] verdict;
  } expect_t;

  logic [159:0] send_queue [$];
  logic [95:0]  result_queue [$];
  expect_t      expect_queue [$];
  bit           check_verdicts = 1'b1;
  bit           started = 1'b0;
  int           accept_count = 0;

  function automatic logic [159:0] header(input logic [63:0] symbol, input logic [15:0] firm,
                                          input logic [31:0] quantity, input logic [31:0] tag);
    return {tag, 10'h2a5, quantity, 2'd1, 4'd3, firm, symbol};
  endfunction

  function automatic logic [95:0] verdict(input logic [31:0] tag, input logic accept, input logic [4:0] reason,
                                          input logic [15:0] index, input logic [15:0] low, input logic [15:0] high);
    return {high, low, index, reason, accept, 10'h2a5, tag};
  endfunction

  // headers are driven at the falling edge, and one is taken at the next
  // rising edge when ready is high now
  always @(negedge clk) begin
    if (send_queue.size() != 0) begin
      hdr_valid <= 1'b1;
      hdr_data <= send_queue[0];
      if (hdr_ready) begin
        expect_queue.push_back('{accepted: cycle + 1, verdict: result_queue.pop_front()});
        void'(send_queue.pop_front());
        accept_count++;
      end
    end else begin
      hdr_valid <= 1'b0;
      hdr_data <= '0;
    end
    if (!started) begin
      // outputs are judged once the first reset has acted
    end else if (verdict_valid) begin
      expect_t item;
      if (expect_queue.size() == 0) begin
        fail("verdict without a header");
      end else begin
        item = expect_queue.pop_front();
        if (cycle - item.accepted != 17) fail($sformatf("latency %0d", cycle - item.accepted));
        if (check_verdicts && verdict_data != item.verdict)
          fail($sformatf("verdict %h, expected %h", verdict_data, item.verdict));
      end
    end else if (verdict_data != '0) begin
      fail("verdict data not zero while idle");
    end
  end

  task automatic send(input logic [159:0] value, input logic [95:0] result);
    send_queue.push_back(value);
    result_queue.push_back(result);
  endtask

  task automatic drain();
    while (send_queue.size() != 0 || expect_queue.size() != 0) @(negedge clk);
  endtask

  // apb
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do @(negedge pclk); while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic refused);
    logic [31:0] unused;
    logic error;
    apb(1'b1, address, data, unused, error);
    if (error !== refused) fail($sformatf("write %h: pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb(1'b0, address, 32'd0, data, error);
    if (error) fail($sformatf("read %h refused", address));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(12'h004, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0]) fail("busy stays high");
  endtask

  task automatic commit(input logic [2:0] bank, input logic [1:0] table_id, input logic [1:0] way,
                        input logic [7:0] address, input logic [127:0] record);
    apb_write(12'h00c, {8'd0, address, 6'd0, way, 2'd0, table_id, 1'b0, bank}, 1'b0);
    for (int word = 0; word < 4; word++) apb_write(12'h010 + 12'(4 * word), record[32*word +: 32], 1'b0);
    apb_write(12'h008, 32'd1, 1'b0);
    wait_idle();
  endtask

  task automatic flip();
    apb_write(12'h008, 32'd2, 1'b0);
    wait_idle();
  endtask

  // under a stream of one header, the verdict changes once, between the two
  // messages around one reserved slot
  task automatic watch_switch(input logic [63:0] symbol, input int count);
    int previous_accept = -1;
    int switches = 0;
    logic [5:0] previous = 'x;
    check_verdicts = 1'b0;
    for (int item = 0; item < count; item++) send(header(symbol, FIRM, 32'd1, 32'(item)), '0);
    while (send_queue.size() != 0 || expect_queue.size() != 0) begin
      @(negedge clk);
      if (verdict_valid) begin
        if (previous_accept >= 0 && verdict_data[47:42] != previous) begin
          switches++;
          if (cycle - 17 - previous_accept != 2) fail($sformatf("switch gap %0d", cycle - 17 - previous_accept));
        end
        previous = verdict_data[47:42];
        previous_accept = cycle - 17;
      end
    end
    if (switches != 1) fail($sformatf("%0d switches", switches));
    check_verdicts = 1'b1;
  endtask

  // records

  logic [10:0]  symbol_place;
  logic [10:0]  perm_place;
  logic [127:0] instrument;
  logic [63:0]  permission;
  logic [63:0]  phase_entry;
  logic [31:0]  read_value;
  int           rise_edge;
  int           first_ready;
  int           low_count;
  int           start_cycle;

  localparam int CORE_RESET_DELAYS [5] = '{0, 7, 19, 31, 43};
  localparam int RESET_DELAYS [6] = '{0, 9, 23, 41, 66, 97};

  initial begin
    // both resets from time 0, released mid-cycle
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #3;
    presetn = 1'b1;
    @(negedge clk);
    started = 1'b1;
    rst_n = 1'b1;
    rise_edge = cycle;
    first_ready = 0;
    while (first_ready == 0) begin
      @(negedge clk);
      if (hdr_ready) first_ready = cycle - rise_edge;
      if (cycle - rise_edge > 400) begin
        fail("hdr_ready never rises");
        first_ready = -1;
      end
    end
    if ($isunknown({hdr_ready, verdict_valid, verdict_data, apb_pready, apb_pslverr, apb_prdata, scan_out}))
      fail("unknown output after reset");

    // release at the 2nd edge after the rise, ready after the 273rd edge after it
    if (first_ready != 275) fail($sformatf("hdr_ready first high %0d edges after the rise", first_ready));

    // ready pattern, 31 of 32
    low_count = 0;
    for (int step = 0; step < 320; step++) begin
      @(negedge clk);
      if (!hdr_ready) begin
        low_count++;
        if ((cycle - rise_edge - 275) % 32 != 31) fail("ready low out of its slot");
      end
    end
    if (low_count != 10) fail($sformatf("ready low %0d times in 320 cycles", low_count));

    // status and identity
    apb_read(12'h000, read_value);
    if (read_value != 32'h5244_5201) fail("id");
    apb_read(12'h004, read_value);
    if (read_value != 32'd4) fail($sformatf("status %h after reset", read_value));
    apb_read(12'h008, read_value);
    if (read_value != 32'd0) fail("command reads nonzero");
    apb_write(12'h020, 32'd0, 1'b1);
    apb_write(12'h00e, 32'd0, 1'b1);
    apb_write(12'h008, 32'd3, 1'b1);

    // refused table 3
    apb_write(12'h00c, 32'h0000_0030, 1'b0);
    apb_write(12'h008, 32'd1, 1'b1);

    // records in the shadow version
    symbol_place = symbol_hash(SYMBOL);
    perm_place = perm_hash({SEGMENT, FIRM});
    instrument = '0;
    instrument[63:0] = SYMBOL;
    instrument[79:64] = 16'h1234;
    instrument[86:80] = SEGMENT;
    instrument[90:87] = 4'd2;
    instrument[106:91] = 16'h0100;
    instrument[122:107] = 16'h0200;
    instrument[124] = 1'b1;
    permission = '0;
    permission[15:0] = FIRM;
    permission[22:16] = SEGMENT;
    permission[38:23] = 16'hffff;
    permission[42:39] = 4'hf;
    permission[61:43] = 19'h0ffff;
    permission[63] = 1'b1;
    phase_entry = '0;
    phase_entry[3:0] = 4'd1;
    phase_entry[19:4] = 16'hffff;
    phase_entry[23:20] = 4'hf;
    phase_entry[39:24] = 16'hffff;
    phase_entry[63:40] = 24'hffffff;
    $display("symbol bank %0d bucket %0d, permission bank %0d bucket %0d",
             symbol_place[10:8], symbol_place[7:0], perm_place[10:8], perm_place[7:0]);
    commit(symbol_place[10:8], 2'd0, 2'd0, symbol_place[7:0], instrument);
    commit(perm_place[10:8], 2'd1, 2'd0, perm_place[7:0], {64'd0, permission});
    commit(3'd0, 2'd2, 2'd1, {1'b0, SEGMENT}, {64'd0, phase_entry});

    // still version 0, so a miss
    send(header(SYMBOL, FIRM, 32'd10, 32'h1), verdict(32'h1, 1'b0, 5'd1, 16'd0, 16'd0, 16'd0));
    drain();

    // flip to version 1
    flip();
    apb_read(12'h004, read_value);
    if (read_value != 32'd6) fail($sformatf("status %h after flip", read_value));
    send(header(SYMBOL, FIRM, 32'd10, 32'h2), verdict(32'h2, 1'b1, 5'd0, 16'h1234, 16'h0100, 16'h0200));
    send(header(SYMBOL, OTHER_FIRM, 32'd10, 32'h3), verdict(32'h3, 1'b0, 5'd8, 16'h1234, 16'h0100, 16'h0200));
    send(header(OTHER_SYMBOL, FIRM, 32'd10, 32'h4), verdict(32'h4, 1'b0, 5'd1, 16'd0, 16'd0, 16'd0));
    send(header(SYMBOL, FIRM, 32'h10000, 32'h5), verdict(32'h5, 1'b0, 5'd11, 16'h1234, 16'h0100, 16'h0200));
    drain();

    // sustained traffic
    accept_count = 0;
    for (int item = 0; item < 620; item++) begin
      send(header(SYMBOL, FIRM, 32'd1, 32'(item + 100)), verdict(32'(item + 100), 1'b1, 5'd0, 16'h1234, 16'h0100, 16'h0200));
    end
    start_cycle = cycle;
    drain();
    $display("620 headers in %0d cycles", cycle - start_cycle - 18);
    if (cycle - start_cycle - 18 > 641) fail("throughput below 31 in 32");

    // misses spread over all banks
    begin
      automatic bit [7:0] banks_seen = '0;
      for (int item = 0; item < 200; item++) begin
        automatic logic [63:0] symbol = {$urandom(), $urandom()};
        banks_seen[symbol_hash(symbol)[10:8]] = 1'b1;
        send(header(symbol, FIRM, 32'd1, 32'(item + 1000)), verdict(32'(item + 1000), 1'b0, 5'd1, 16'd0, 16'd0, 16'd0));
      end
      drain();
      if (banks_seen != 8'hff) fail("not every bank reached");
    end

    // status read right after an apb reset
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2;
    presetn = 1'b1;
    @(posedge apb_pready);
    apb_read(12'h004, read_value);
    if (read_value != 32'd6) fail($sformatf("status %h after apb reset", read_value));

    // flip back under traffic: one switch, at a reserved slot
    fork
      flip();
      watch_switch(SYMBOL, 400);
    join
    apb_read(12'h004, read_value);
    if (read_value != 32'd4) fail($sformatf("status %h after second flip", read_value));

    // core reset alone
    send(header(SYMBOL, FIRM, 32'd1, 32'h77), '0);
    repeat (3) @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (hdr_ready) fail("hdr_ready high in reset");
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    expect_queue.delete();
    repeat (40) @(negedge clk);
    apb_read(12'h004, read_value);
    if (read_value[2]) fail("core ready during clear");
    repeat (300) @(negedge clk);
    apb_read(12'h004, read_value);
    if (read_value != 32'd4) fail($sformatf("status %h after core reset", read_value));
    send(header(SYMBOL, FIRM, 32'd1, 32'h78), verdict(32'h78, 1'b0, 5'd1, 16'd0, 16'd0, 16'd0));
    drain();

    // writes in the current version take effect at one reserved slot
    instrument[124:123] = 2'b01;
    permission[63:62] = 2'b01;
    fork
      commit(symbol_place[10:8], 2'd0, 2'd2, symbol_place[7:0] ^ way_offset(SYMBOL, 2), instrument);
      watch_switch(SYMBOL, 300);
    join
    fork
      commit(3'd0, 2'd2, 2'd0, {1'b0, SEGMENT}, {64'd0, phase_entry});
      watch_switch(SYMBOL, 300);
    join
    fork
      commit(perm_place[10:8], 2'd1, 2'd0, perm_place[7:0], {64'd0, permission});
      watch_switch(SYMBOL, 300);
    join
    send(header(SYMBOL, FIRM, 32'd1, 32'h79), verdict(32'h79, 1'b1, 5'd0, 16'h1234, 16'h0100, 16'h0200));
    drain();

    // core reset during a command, with delays shorter than the quickest
    // command. busy must hold until the core is ready
    foreach (CORE_RESET_DELAYS[step]) begin
      automatic logic [31:0] status;
      apb_write(12'h008, 32'd2, 1'b0);
      #(CORE_RESET_DELAYS[step]);
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      #0.3;
      rst_n = 1'b1;
      do begin
        apb_read(12'h004, status);
        if (!status[2] && !status[0]) fail($sformatf("busy fell before core ready, delay %0d", CORE_RESET_DELAYS[step]));
      end while (status[2:0] != 3'b100);
    end

    // apb reset during a command, then a flip that must not be lost
    foreach (RESET_DELAYS[step]) begin
      automatic logic [31:0] status;
      automatic logic [31:0] unused;
      automatic logic error;
      apb_read(12'h004, status);
      apb_write(12'h00c, {8'd0, 8'd9, 6'd0, 2'd3, 2'd0, 2'd0, 1'b0, 3'd6}, 1'b0);
      apb_write(12'h008, 32'd1, 1'b0);
      #(RESET_DELAYS[step]);
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #2;
      presetn = 1'b1;
      @(posedge apb_pready);
      do apb(1'b1, 12'h008, 32'd2, unused, error); while (error);
      wait_idle();
      #300;
      apb_read(12'h004, read_value);
      if (read_value[1] == status[1]) fail($sformatf("flip after apb reset lost, delay %0d", RESET_DELAYS[step]));
    end

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
