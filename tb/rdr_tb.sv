module rdr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rdr_pkg::NUM_SEGMENTS;
  import rdr_tb_pkg::*;

  localparam int CORE_UNKNOWN = 0;
  localparam int CORE_RESET = 1;
  localparam int CORE_CLEARING = 2;
  localparam int CORE_RUNNING = 3;

  localparam int APB_UNKNOWN = 0;
  localparam int APB_RESET = 1;
  localparam int APB_RELEASING = 2;
  localparam int APB_READY = 3;

  // first sampled ready edge after rst_n rises: release at edge 2 or 3, plus 274
  localparam int READY_EDGE_FIRST = 276;
  localparam int READY_EDGE_LAST = 277;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [159:0] hdr_data = '0;
  logic verdict_valid;
  logic [95:0] verdict_data;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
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

  // run settings
  string test_name = "workload";
  real period_ns = 0.941;
  real pclk_ns = 10.0;
  real watchdog_ns = 100000.0;
  bit configured = 1'b0;
  int error_count = 0;

  // model and scoreboard state
  tb_model model = new();
  tb_message outstanding[$];
  longint edge_count = 0;
  longint slot_index = 0;
  int core_state = CORE_UNKNOWN;
  longint edges_after_reset = 0;
  longint ready_edge = 0;
  bit checking = 1'b0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  longint verdict_total = 0;
  longint discarded_total = 0;
  longint first_cycle_accepts = 0;
  longint reason_count[32];
  longint instrument_bank_count[8];
  longint permission_bank_count[8];
  logic [31:0] last_settled_tag = '0;

  // throughput window, counted by the monitor itself
  longint window_start_edge = -1;
  longint window_end_edge = -1;
  longint window_verdicts = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;

  // traffic
  logic [31:0] random_state = 32'h2545_F491;
  logic [159:0] send_queue[$];
  bit traffic_on = 1'b0;
  logic [63:0] pool_symbols[$];
  logic [15:0] pool_firms[$];
  int unknown_symbol_percent = 0;
  int unknown_firm_percent = 0;
  int quantity_mode = 0;
  logic [31:0] next_tag = 32'd1;
  bit header_taken = 1'b0;

  // apb side state
  int apb_state = APB_UNKNOWN;
  int apb_edges_after_reset = 0;
  realtime apb_idle_time = -1.0;
  longint apb_last_slot = 0;
  logic [31:0] staged_target = '0;
  bit staged_target_known = 1'b0;
  logic [31:0] staged_words[4];
  bit staged_word_known[4];

  // quantities around the limits used in the tables
  localparam logic [31:0] QUANTITY_EDGES[23] = '{32'd0, 32'd1, 32'd10, 32'd99, 32'd100, 32'd101, 32'd200, 32'd499,
                                    32'd500, 32'd501, 32'd999, 32'd1000, 32'd1001, 32'd50000,
                                    32'd50001, 32'd65535, 32'd65536, 32'd524287, 32'd524288,
                                    32'hFF_FFFF, 32'h100_0000, 32'h8000_0000, 32'hFFFF_FFFF};

  // clocks
  initial begin
    int high_ps;
    int low_ps;
    wait (configured);
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // the period is read again in every cycle, since a run may change it
  initial begin
    int high_ps;
    int low_ps;
    wait (configured);
    // start off the core clock's grid
    #0.337;
    forever begin
      high_ps = $rtoi(pclk_ns * 1000.0 + 0.5) / 2;
      low_ps = $rtoi(pclk_ns * 1000.0 + 0.5) - high_ps;
      pclk = 1'b1;
      #(high_ps / 1000.0);
      pclk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 30)
      $display("error: %s (%0.3f ns, clk edge %0d)", text, $realtime, edge_count);
    if (error_count == 30) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // one generator for every process, so that +seed moves all of them
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned high, int unsigned low = 0);
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic logic [63:0] random_symbol();
    return {random_word(), random_word()};
  endfunction

  function automatic logic [159:0] make_header(logic [63:0] symbol, logic [15:0] firm,
                                               logic [3:0] order_type, logic [1:0] side,
                                               logic [31:0] quantity);
    logic [159:0] header;
    header = order_header(symbol, firm, order_type, side, quantity, 10'(random_word()), next_tag);
    next_tag++;
    return header;
  endfunction

  function automatic logic [31:0] random_quantity();
    int pick;
    pick = random_range(99, 0);
    if (quantity_mode == 1) return random_range(400, 0);
    if (quantity_mode == 2) return QUANTITY_EDGES[random_range(22, 0)];
    if (pick < 55) return random_range(999, 0);
    if (pick < 80) return random_range(99999, 0);
    if (pick < 95) return random_range(1 << 20, 0);
    return random_word();
  endfunction

  function automatic logic [159:0] next_header();
    logic [63:0] symbol;
    logic [15:0] firm;
    if (pool_symbols.size() == 0 || random_range(99, 0) < unknown_symbol_percent)
      symbol = random_symbol();
    else
      symbol = pool_symbols[random_range(pool_symbols.size() - 1, 0)];
    if (pool_firms.size() == 0 || random_range(99, 0) < unknown_firm_percent)
      firm = 16'(random_word());
    else
      firm = pool_firms[random_range(pool_firms.size() - 1, 0)];
    return make_header(symbol, firm, 4'(random_word()), 2'(random_word()), random_quantity());
  endfunction

  // header driver, away from the rising edge
  always @(negedge clk) begin
    if (!hdr_valid || header_taken) begin
      if (send_queue.size() > 0) begin
        hdr_valid = 1'b1;
        hdr_data = send_queue.pop_front();
      end else if (traffic_on) begin
        hdr_valid = 1'b1;
        hdr_data = next_header();
      end else begin
        hdr_valid = 1'b0;
        hdr_data = {random_word(), random_word(), random_word(), random_word(), random_word()};
      end
    end
    header_taken = 1'b0;
  end

  function automatic logic [6:0] segment_of(tb_message message);
    logic [127:0] record;
    logic [63:0] symbol;
    int bank;
    symbol = message.header[63:0];
    bank = instrument_bank(symbol);
    for (int w = 0; w < 4; w++) begin
      record = model.instrument[bank][w][instrument_address(w, symbol)];
      if (record[63:0] == symbol && record[123 + message.version]) return record[86:80];
    end
    return 7'd0;
  endfunction

  function automatic void check_verdict(tb_message message, logic [95:0] verdict);
    int latency;
    bit old_match;
    bit new_match;
    logic [95:0] expected;

    latency = int'(edge_count - 1 - message.accept_edge);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("verdict of tag %08h at edge %0d after its accept edge, not %0d",
                     message.header[159:128], latency, LATENCY));

    if (message.pending == null) begin
      expected = message.expect_old;
      if (verdict !== expected)
        fail($sformatf("verdict mismatch for %s (version %0d, accepted at edge %0d)\n  got      %s\n  expected %s",
                       describe_header(message.header), message.version, message.accept_edge,
                       describe_verdict(verdict), describe_verdict(expected)));
    end else begin
      old_match = (verdict === message.expect_old);
      new_match = (verdict === message.expect_new);
      if (!old_match && !new_match) begin
        fail($sformatf("verdict matches neither side of %s for %s (accepted at edge %0d)\n  got      %s\n  before   %s\n  after    %s",
                       message.pending.name, describe_header(message.header), message.accept_edge,
                       describe_verdict(verdict), describe_verdict(message.expect_old),
                       describe_verdict(message.expect_new)));
      end else if (old_match && !new_match) begin
        message.pending.saw_old(message.slot);
      end else if (new_match && !old_match) begin
        message.pending.saw_new(message.slot);
      end
      if (!message.pending.feasible() && !message.pending.conflict) begin
        message.pending.conflict = 1'b1;
        if (message.pending.high > message.pending.closure && message.pending.low > message.pending.closure)
          fail($sformatf("%s took effect after STATUS.BUSY read 0: tag %08h accepted at edge %0d (slot %0d) saw the %s table, BUSY read 0 in slot %0d, earlier messages bound the switch to slots %0d..%0d",
                         message.pending.name, message.header[159:128], message.accept_edge, message.slot,
                         old_match ? "old" : "new", message.pending.closure, message.pending.low,
                         message.pending.high));
        else
          fail($sformatf("%s: tag %08h accepted at edge %0d (slot %0d) saw the %s table, but earlier messages put the switch in slots %0d..%0d",
                         message.pending.name, message.header[159:128], message.accept_edge, message.slot,
                         old_match ? "old" : "new", message.pending.low, message.pending.high));
      end
    end

    reason_count[verdict[47:43]]++;
    instrument_bank_count[instrument_bank(message.header[63:0])]++;
    if (verdict[47:43] != REASON_INSTRUMENT_MISS && verdict[47:43] != REASON_SEGMENT_RANGE)
      permission_bank_count[permission_bank(segment_of(message), message.header[79:64])]++;
    verdict_total++;
    last_settled_tag = message.header[159:128];
  endfunction

  function automatic void accept_header();
    tb_message message;
    message = new();
    message.accept_edge = edge_count;
    message.slot = slot_index;
    message.header = hdr_data;
    message.version = model.version;
    message.expect_old = model.resolve(hdr_data, model.version, null);
    message.pending = model.pending;
    if (message.pending != null) begin
      if (message.pending.flip) message.expect_new = model.resolve(hdr_data, !model.version, null);
      else message.expect_new = model.resolve(hdr_data, model.version, message.pending);
    end
    outstanding.push_back(message);
  endfunction

  // core port monitor
  always @(posedge clk) begin
    bit expected_ready;
    edge_count++;

    // verdict port
    if (checking) begin
      if (verdict_valid === 1'b1) begin
        if (outstanding.size() == 0)
          fail($sformatf("verdict with no header outstanding: %s", describe_verdict(verdict_data)));
        else
          check_verdict(outstanding.pop_front(), verdict_data);
        if (edge_count >= window_start_edge && edge_count < window_end_edge) window_verdicts++;
      end else begin
        if (verdict_valid !== 1'b0) fail("verdict_valid is unknown");
        if (verdict_data !== '0) fail($sformatf("verdict_data %h while verdict_valid is low", verdict_data));
        while (outstanding.size() > 0 && edge_count > outstanding[0].accept_edge + LATENCY + 9) begin
          fail($sformatf("no verdict for tag %08h accepted at edge %0d",
                         outstanding[0].header[159:128], outstanding[0].accept_edge));
          last_settled_tag = outstanding[0].header[159:128];
          void'(outstanding.pop_front());
        end
      end
    end
    if (edge_count == window_start_edge) window_start_time = $realtime;
    if (edge_count == window_end_edge) window_end_time = $realtime;

    // reset and ready pattern
    if (rst_n === 1'b0) begin
      if (core_state != CORE_RESET) begin
        // first edge with rst_n low: every verdict due later is discarded
        discarded_total += outstanding.size();
        while (outstanding.size() > 0) begin
          last_settled_tag = outstanding[0].header[159:128];
          void'(outstanding.pop_front());
        end
        core_state = CORE_RESET;
      end
      checking = 1'b1;
      if (hdr_ready !== 1'b0) fail("hdr_ready high at an edge with rst_n low");
    end else begin
      case (core_state)
        CORE_RESET: begin
          core_state = CORE_CLEARING;
          edges_after_reset = 1;
          if (hdr_ready !== 1'b0) fail("hdr_ready high at the first edge after rst_n rose");
        end
        CORE_CLEARING: begin
          edges_after_reset++;
          if (hdr_ready === 1'b1) begin
            if (edges_after_reset < READY_EDGE_FIRST)
              fail($sformatf("hdr_ready high at edge %0d after rst_n rose, before edge %0d",
                             edges_after_reset, READY_EDGE_FIRST));
            core_state = CORE_RUNNING;
            ready_edge = edge_count;
          end else if (hdr_ready !== 1'b0) begin
            fail("hdr_ready unknown while the banks clear");
          end else if (edges_after_reset == READY_EDGE_LAST) begin
            fail($sformatf("hdr_ready still low at edge %0d after rst_n rose", READY_EDGE_LAST));
          end
        end
        CORE_RUNNING: begin
          expected_ready = ((edge_count - ready_edge) % 32) != 31;
          if (hdr_ready !== expected_ready)
            fail($sformatf("hdr_ready %b at edge %0d of the 32-cycle pattern, expected %b",
                           hdr_ready, (edge_count - ready_edge) % 32, expected_ready));
          if (!expected_ready) slot_index++;
        end
        default: ;
      endcase
    end

    // header port
    if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
      header_taken = 1'b1;
      if (core_state != CORE_RUNNING) begin
        fail("header taken while the core is not ready");
      end else begin
        if (edge_count == ready_edge) first_cycle_accepts++;
        accept_header();
      end
    end
  end

  // apb ready monitor
  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_state = APB_RESET;
      if (apb_pready !== 1'b0) fail("apb_pready high at a pclk edge with presetn low");
    end else begin
      case (apb_state)
        APB_RESET: begin
          apb_state = APB_RELEASING;
          apb_edges_after_reset = 1;
          if (apb_pready !== 1'b0) fail("apb_pready high at the first pclk edge after presetn rose");
        end
        APB_RELEASING: begin
          apb_edges_after_reset++;
          if (apb_pready === 1'b1) begin
            if (apb_edges_after_reset < 3)
              fail($sformatf("apb_pready high at pclk edge %0d after presetn rose", apb_edges_after_reset));
            apb_state = APB_READY;
          end else if (apb_edges_after_reset >= 4) begin
            fail("apb_pready still low at pclk edge 4 after presetn rose");
            apb_state = APB_READY;
          end
        end
        APB_READY: begin
          if (apb_pready !== 1'b1) fail("apb_pready low while the APB side is out of reset");
        end
        default: ;
      endcase
    end
  end

  // apb agent: every transfer is made by this one process, so that the
  // simulator builds the transfer code once instead of at every call site
  apb_operation apb_queue[$];
  int apb_issued = 0;
  int apb_finished = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit completed);
    int waits;
    if ($realtime != apb_idle_time) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random_word();
    @(negedge pclk);
    apb_penable = 1'b1;
    completed = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    waits = 0;
    while (!completed && waits < 8) begin
      @(posedge pclk);
      if (presetn === 1'b0) break;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_last_slot = slot_index;
      end else begin
        waits++;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
    apb_idle_time = $realtime;
    if (!completed && presetn === 1'b1)
      fail($sformatf("APB transfer to %03h not completed", address));
  endtask

  // one transfer with its expected response; refused is 1, 0, or -1 for either
  task automatic agent_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                input int refused, output logic [31:0] rdata);
    bit slverr;
    bit completed;
    apb_transfer(write, address, wdata, rdata, slverr, completed);
    if (completed && refused >= 0 && slverr !== 1'(refused))
      fail($sformatf("%s %03h: apb_pslverr %b, expected %0d", write ? "write to" : "read of", address,
                     slverr, refused));
    if (completed && !write && refused == 1 && rdata !== '0)
      fail($sformatf("refused read of %03h returned %08h", address, rdata));
    if (completed && !write && address == ADDRESS_STATUS && rdata[31:3] !== '0)
      fail($sformatf("STATUS reads %08h, bits 31:3 set", rdata));
  endtask

  function automatic void close_command(tb_command command);
    if (command == null || command.cancelled) return;
    command.closure = apb_last_slot;
    if (!command.feasible() && !command.conflict) begin
      command.conflict = 1'b1;
      fail($sformatf("%s: a message accepted after BUSY fell (slot %0d) saw the old table",
                     command.name, command.closure));
    end
    if (!command.may_vanish) begin
      model.apply(command);
      if (model.pending == command) model.pending = null;
    end
  endfunction

  initial begin : apb_agent
    apb_operation operation;
    logic [31:0] target;
    logic [31:0] value;
    logic [11:0] addresses[$];
    logic [31:0] words[$];
    int polls;
    forever begin
      wait (apb_issued > apb_finished);
      operation = apb_queue.pop_front();

      // staging writes
      if ((operation.kind == OP_STAGE || operation.kind == OP_COMMIT) && !operation.command.flip) begin
        addresses.delete();
        words.delete();
        target = {8'd0, 8'(operation.command.address), 6'd0, 2'(operation.command.way), 2'd0,
                  2'(operation.command.table_id), 1'b0, 3'(operation.command.bank)};
        if (!staged_target_known || staged_target !== target) begin
          addresses.push_back(ADDRESS_TARGET);
          words.push_back(target);
          staged_target = target;
          staged_target_known = 1'b1;
        end
        for (int i = 0; i < 4; i++) begin
          if (operation.command.table_id != TABLE_INSTRUMENT && i >= 2) break;
          value = operation.command.data[32*i +: 32];
          if (!staged_word_known[i] || staged_words[i] !== value) begin
            addresses.push_back(ADDRESS_DATA0 + 12'(4 * i));
            words.push_back(value);
            staged_words[i] = value;
            staged_word_known[i] = 1'b1;
          end
        end
        foreach (addresses[i]) agent_transfer(1'b1, addresses[i], words[i], 0, value);
      end

      // command
      if (operation.kind == OP_ISSUE || operation.kind == OP_COMMIT) begin
        if (model.pending != null && !model.pending.cancelled)
          fail($sformatf("bench: %s issued while %s is unresolved", operation.command.name,
                         model.pending.name));
        // the command counts as pending from before its access edge, since a
        // design may place it within a few core cycles of that edge
        if (operation.refused != 1) begin
          operation.command.low = slot_index + 1;
          model.pending = operation.command;
        end
        agent_transfer(1'b1, ADDRESS_COMMAND, operation.command.flip ? 32'd2 : 32'd1, operation.refused,
                       value);
      end

      // wait for BUSY to fall, or for a ready core
      if (operation.kind == OP_FINISH || operation.kind == OP_COMMIT || operation.kind == OP_WAIT_IDLE ||
          operation.kind == OP_WAIT_READY) begin
        polls = 0;
        do begin
          agent_transfer(1'b0, ADDRESS_STATUS, '0, 0, value);
          polls++;
        end while ((value[0] || (operation.kind == OP_WAIT_READY && !value[2])) && polls < 400);
        operation.result = polls;
        if (value[0]) fail("STATUS.BUSY did not fall");
        if (operation.kind == OP_WAIT_READY && !value[2]) fail("STATUS.CORE_READY did not rise");
      end
      if (operation.kind == OP_FINISH || operation.kind == OP_COMMIT) begin
        close_command(operation.command);
        if (operation.command.flip && !operation.command.may_vanish && !operation.command.cancelled) begin
          agent_transfer(1'b0, ADDRESS_STATUS, '0, 0, value);
          if (value[1] !== model.version)
            fail($sformatf("STATUS.VERSION reads %0d after %s, expected %0d", value[1],
                           operation.command.name, model.version));
        end
      end

      // single transfers
      if (operation.kind == OP_TRANSFER) begin
        agent_transfer(operation.write, operation.address, operation.data, operation.refused, value);
        operation.result = value;
        if (!operation.write && (value & operation.mask) !== (operation.data & operation.mask))
          fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", operation.address,
                         value, operation.data, operation.mask));
      end
      apb_finished++;
    end
  end

  task automatic apb_do(apb_operation operation);
    int ticket;
    apb_queue.push_back(operation);
    apb_issued++;
    ticket = apb_issued;
    wait (apb_finished >= ticket);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int refused = 0);
    apb_operation operation;
    operation = new(OP_TRANSFER);
    operation.write = 1'b1;
    operation.address = address;
    operation.data = data;
    operation.refused = refused;
    apb_do(operation);
  endtask

  // a read with its expected value under a mask (mask 0 checks nothing)
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input int refused = 0,
                          input logic [31:0] expected = '0, input logic [31:0] mask = '0);
    apb_operation operation;
    operation = new(OP_TRANSFER);
    operation.address = address;
    operation.refused = refused;
    operation.data = expected;
    operation.mask = mask;
    apb_do(operation);
    data = operation.result;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    apb_read(address, value, 0, expected, mask);
  endtask

  task automatic read_status(output bit busy, output bit version, output bit core_ready);
    logic [31:0] status;
    apb_read(ADDRESS_STATUS, status);
    busy = status[0];
    version = status[1];
    core_ready = status[2];
  endtask

  task automatic command_step(int kind, tb_command command, int refused = 0);
    apb_operation operation;
    operation = new(kind);
    operation.command = command;
    operation.refused = refused;
    apb_do(operation);
  endtask

  task automatic stage(tb_command command);
    command_step(OP_STAGE, command);
  endtask

  task automatic issue_command(tb_command command, int refused = 0);
    command_step(OP_ISSUE, command, refused);
  endtask

  task automatic finish_command(tb_command command);
    command_step(OP_FINISH, command);
  endtask

  task automatic wait_not_busy();
    command_step(OP_WAIT_IDLE, null);
  endtask

  task automatic wait_apb_ready();
    command_step(OP_WAIT_READY, null);
  endtask

  task automatic write_slot(string name, int table_id, int bank, int way, int address, logic [127:0] data);
    tb_command command;
    command = new(name, 1'b0, table_id, bank, way, address, data);
    command_step(OP_COMMIT, command);
  endtask

  function automatic tb_command instrument_command(string name, logic [127:0] record, int way);
    tb_command command;
    command = new(name, 1'b0, TABLE_INSTRUMENT, instrument_bank(record[63:0]), way,
                  int'(instrument_address(way, record[63:0])), record);
    return command;
  endfunction

  task automatic write_instrument(logic [127:0] record, int way);
    command_step(OP_COMMIT, instrument_command($sformatf("instrument write %016h way %0d", record[63:0], way),
                                               record, way));
  endtask

  task automatic write_permission(logic [63:0] record, int way);
    write_slot($sformatf("permission write %02h/%04h way %0d", record[22:16], record[15:0], way),
               TABLE_PERMISSION, permission_bank(record[22:16], record[15:0]), way,
               int'(permission_address(way, record[22:16], record[15:0])), {64'(random_word()), record});
  endtask

  task automatic write_phase(int segment, bit entry_version, logic [63:0] entry);
    write_slot($sformatf("phase write segment %0d version %0d", segment, entry_version), TABLE_PHASE,
               random_range(7, 0), entry_version, segment, {64'(random_word()), entry});
  endtask

  task automatic flip_epoch();
    tb_command command;
    command = new($sformatf("flip to version %0d", !model.version), 1'b1);
    command_step(OP_COMMIT, command);
  endtask

  // messages and verdicts
  task automatic send(logic [159:0] header);
    send_queue.push_back(header);
  endtask

  task automatic wait_settled();
    logic [31:0] target;
    int waited;
    target = next_tag - 1;
    waited = 0;
    while (last_settled_tag < target && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (last_settled_tag < target) fail($sformatf("tag %08h never settled", target));
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    @(posedge clk);
    while (core_state != CORE_RUNNING && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (core_state != CORE_RUNNING) fail("core never became ready");
  endtask

  // check the model itself before trusting a scenario
  function automatic void expect_model(logic [159:0] header, int reason, logic [15:0] index = '0,
                                       bit check_index = 1'b0);
    logic [95:0] verdict;
    verdict = model.resolve(header, model.version, null);
    if (verdict[47:43] != reason || (check_index && verdict[63:48] != index))
      fail($sformatf("bench model gives %s for %s, scenario expects reason %0d index %04h",
                     describe_verdict(verdict), describe_header(header), reason, index));
  endfunction

  task automatic probe(logic [63:0] symbol, logic [15:0] firm, int reason, logic [15:0] index = '0,
                       bit check_index = 1'b0, logic [3:0] order_type = 4'd0, logic [1:0] side = 2'd0,
                       logic [31:0] quantity = 32'd1);
    logic [159:0] header;
    header = make_header(symbol, firm, order_type, side, quantity);
    expect_model(header, reason, index, check_index);
    send(header);
  endtask

  // resets
  task automatic core_reset(real fraction, int cycles);
    @(posedge clk);
    #(fraction * period_ns);
    core_reset_now(cycles);
  endtask

  task automatic core_reset_now(int cycles);
    rst_n = 1'b0;
    model.clear();
    #0.001;
    if (hdr_ready !== 1'b0) fail("hdr_ready still high after rst_n fell");
    #(cycles * period_ns - 0.001);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_now(int cycles);
    int waits;
    presetn = 1'b0;
    if (model.pending != null) model.pending.may_vanish = 1'b1;
    #0.001;
    if (apb_pready !== 1'b0) fail("apb_pready still high after presetn fell");
    #(cycles * pclk_ns - 0.001);
    presetn = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 6);
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #(0.3 * pclk_ns);
    apb_reset_now(cycles);
  endtask

  // a transfer whose setup phase is the first pclk cycle after the release
  task automatic apb_reset_then_access(int cycles, bit write, logic [11:0] address, logic [31:0] wdata,
                                       output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    #(0.3 * pclk_ns);
    presetn = 1'b0;
    if (model.pending != null) model.pending.may_vanish = 1'b1;
    #0.001;
    if (apb_pready !== 1'b0) fail("apb_pready still high after presetn fell");
    #(cycles * pclk_ns - 0.001);
    @(negedge pclk);
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 8);
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1) fail("apb_pready low in the first access after the release");
    if (apb_pslverr !== 1'b0) fail("first access after the APB reset refused");
    rdata = apb_prdata;
    apb_last_slot = slot_index;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_time = $realtime;
  endtask

  // startup: both resets at their minimum lengths from whatever state the simulator gives
  task automatic startup();
    fork
      begin
        #(0.3 * period_ns);
        core_reset_now(4);
      end
      begin
        @(posedge pclk);
        #(0.3 * pclk_ns);
        apb_reset_now(3);
      end
    join
    staged_target_known = 1'b0;
    foreach (staged_word_known[i]) staged_word_known[i] = 1'b0;
    wait_core_ready();
    wait_apb_ready();
    expect_register(ADDRESS_STATUS, 32'h4);
  endtask

  // key search through the hashes
  function automatic logic [63:0] symbol_in_bank(int bank);
    logic [63:0] symbol;
    do symbol = random_symbol(); while (instrument_bank(symbol) != bank);
    return symbol;
  endfunction

  function automatic logic [63:0] symbol_at(int bank, int way, logic [7:0] address);
    logic [63:0] symbol;
    do symbol = random_symbol();
    while (instrument_bank(symbol) != bank || instrument_address(way, symbol) != address);
    return symbol;
  endfunction

  function automatic logic [15:0] firm_in_bank(logic [6:0] segment, int bank);
    logic [15:0] firm;
    do firm = 16'(random_word()); while (permission_bank(segment, firm) != bank);
    return firm;
  endfunction

  function automatic logic [127:0] instrument_of(logic [63:0] symbol, logic [15:0] index,
                                                 logic [6:0] segment, logic [1:0] live,
                                                 logic [3:0] lot_class = 4'd1);
    return instrument_record(symbol, index, segment, lot_class, 16'(random_word()), 16'(random_word()), live);
  endfunction

  function automatic logic [63:0] open_phase(logic [23:0] maximum = 24'hFF_FFFF);
    return phase_entry(4'd1, 16'hFFFF, 4'hF, 16'hFFFF, maximum);
  endfunction

  function automatic logic [63:0] open_permission(logic [15:0] firm, logic [6:0] segment,
                                                  logic [1:0] live, logic [18:0] maximum = 19'h7FFFF);
    return permission_record(firm, segment, 16'hFFFF, 4'hF, maximum, live);
  endfunction

  // workload: full-rate traffic over all banks, throughput and latency figures
  task automatic test_workload();
    logic [6:0] segments[4];
    logic [15:0] firms[6];
    logic [63:0] symbol;
    logic [127:0] record;
    int way;
    real rate;
    real expected_rate;
    longint window_cycles;

    segments = '{7'd3, 7'd17, 7'd40, 7'(NUM_SEGMENTS - 1)};
    foreach (firms[i]) firms[i] = 16'(random_word());
    unknown_symbol_percent = 8;
    unknown_firm_percent = 8;
    traffic_on = 1'b1;

    // tables load under traffic
    write_phase(segments[0], 1'b0, open_phase(24'd1_000_000));
    write_phase(segments[1], 1'b0, phase_entry(4'd2, 16'hFF0F, 4'hF, 16'hFFFF, 24'hFF_FFFF));
    write_phase(segments[2], 1'b0, phase_entry(4'd3, 16'hFFFF, 4'b0111, 16'h00FF, 24'd50_000));
    write_phase(segments[3], 1'b0, phase_entry(4'd0, 16'hFFFF, 4'hF, 16'hFFFF, 24'hFF_FFFF));
    write_phase(segments[3], 1'b1, open_phase());

    foreach (firms[i]) pool_firms.push_back(firms[i]);
    for (int bank = 0; bank < 8; bank++) begin
      for (int i = 0; i < 2; i++) begin
        symbol = symbol_in_bank(bank);
        record = instrument_record(symbol, 16'(random_word()), segments[random_range(2, 0) + i],
                                   4'(random_range(15, 0)), 16'(random_word()), 16'(random_word()), 2'b11);
        way = (2 * bank + i) % 4;
        write_instrument(record, way);
        pool_symbols.push_back(symbol);
      end
    end
    for (int s = 0; s < 3; s++) begin
      foreach (firms[i]) begin
        if ((i + s) % 3 == 2) continue;
        way = model.free_way(TABLE_PERMISSION, '0, segments[s], firms[i], i);
        write_permission(permission_record(firms[i], segments[s], 16'hFFFF ^ (16'h1 << i), 4'hF ^ 4'(1 << s),
                                           19'(random_range(200000, 1000)), 2'b11), way);
      end
    end

    // steady window of whole 32-cycle periods
    window_cycles = 96 * 32;
    @(negedge clk);
    window_start_edge = edge_count + 33;
    window_end_edge = window_start_edge + window_cycles;
    wait (edge_count >= window_end_edge + 1);
    traffic_on = 1'b0;
    wait_settled();

    rate = window_verdicts * 1000.0 / (window_end_time - window_start_time);
    expected_rate = 31.0 / 32.0 * 1000.0 / period_ns;
    $display("FIGURE verdicts_per_us %0.1f", rate);
    $display("FIGURE window_start_ns %0.3f", window_start_time);
    $display("FIGURE window_end_ns %0.3f", window_end_time);
    if (window_verdicts != window_cycles / 32 * 31)
      fail($sformatf("%0d verdicts in %0d cycles, expected %0d", window_verdicts, window_cycles,
                     window_cycles / 32 * 31));
    if (rate < expected_rate * 0.999)
      fail($sformatf("%0.1f verdicts per us, below 31/32 of the clock (%0.1f)", rate, expected_rate));
    if (reason_count[REASON_ACCEPT] == 0 || reason_count[REASON_INSTRUMENT_MISS] == 0)
      fail("workload saw no accept or no instrument miss");
    if (verdict_total - reason_count[REASON_ACCEPT] - reason_count[REASON_INSTRUMENT_MISS] < 100)
      fail("workload saw too few rejects beyond instrument misses");
  endtask

  // positions: every bank on each leg
  task automatic test_positions();
    logic [6:0] segment;
    logic [63:0] symbols[8];
    logic [15:0] firms[8];

    segment = 7'd5;
    traffic_on = 1'b1;
    quantity_mode = 1;
    write_phase(segment, 1'b0, open_phase());
    for (int bank = 0; bank < 8; bank++) begin
      symbols[bank] = symbol_in_bank(bank);
      write_instrument(instrument_of(symbols[bank], 16'(16'h0100 + bank), segment, 2'b11), bank % 4);
    end
    for (int bank = 0; bank < 8; bank++) begin
      firms[bank] = firm_in_bank(segment, bank);
      write_permission(open_permission(firms[bank], segment, 2'b11), (bank + 1) % 4);
    end

    foreach (instrument_bank_count[i]) instrument_bank_count[i] = 0;
    foreach (permission_bank_count[i]) permission_bank_count[i] = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < 8; bank++) begin
        pool_symbols = '{symbols[bank]};
        pool_firms = '{firms[pass == 0 ? bank : 7 - bank]};
        repeat (96) @(negedge clk);
      end
    end
    traffic_on = 1'b0;
    wait_settled();

    for (int bank = 0; bank < 8; bank++) begin
      $display("bank %0d: %0d instrument lookups, %0d permission lookups", bank,
               instrument_bank_count[bank], permission_bank_count[bank]);
      if (instrument_bank_count[bank] < 180 || permission_bank_count[bank] < 180)
        fail($sformatf("bank %0d saw too few lookups on a leg", bank));
    end
  endtask

  // reasons: every reject reason, priorities, ways and versions
  task automatic test_reasons();
    logic [6:0] segment_open;
    logic [6:0] segment_closed;
    logic [6:0] segment_limited;
    logic [6:0] segment_last;
    logic [6:0] segment_zero;
    logic [15:0] firm_main;
    logic [15:0] firm_low_way;
    logic [15:0] firm_high_way;
    logic [15:0] firm_other_version;
    logic [15:0] firm_misplaced;
    logic [15:0] firm_none;
    logic [15:0] firm_near;
    logic [63:0] symbol_near;
    logic [63:0] symbol_open;
    logic [63:0] symbol_closed;
    logic [63:0] symbol_lot;
    logic [63:0] symbol_limited;
    logic [63:0] symbol_last;
    logic [63:0] symbol_range;
    logic [63:0] symbol_range_high;
    logic [63:0] symbol_zero;
    logic [63:0] symbol_two_ways;
    logic [63:0] symbol_two_ways_low;
    logic [63:0] symbol_other_version;
    logic [63:0] symbol_misplaced;
    logic [63:0] shared[6];
    logic [63:0] symbol;
    int bank;
    int way;

    segment_open = 7'd9;
    segment_closed = 7'd10;
    segment_limited = 7'd11;
    segment_last = 7'(NUM_SEGMENTS - 1);
    segment_zero = 7'd0;
    firm_main = 16'h1001;
    firm_low_way = 16'h2002;
    firm_high_way = 16'h3003;
    firm_other_version = 16'h4004;
    firm_misplaced = 16'h5005;
    firm_none = 16'h9009;

    // phase entries, with a closed copy in the other version and one past the table
    write_phase(segment_open, 1'b0, open_phase(24'd65535));
    write_phase(segment_open, 1'b1, phase_entry(4'd0, 16'h0000, 4'h0, 16'h0000, 24'd0));
    write_phase(segment_closed, 1'b0, phase_entry(4'd0, 16'hFFFF, 4'hF, 16'hFFFF, 24'hFF_FFFF));
    write_phase(segment_limited, 1'b0, phase_entry(4'd5, 16'hFFF7, 4'b1011, 16'hFFDF, 24'd1000));
    write_phase(segment_last, 1'b0, open_phase());
    write_phase(segment_zero, 1'b0, open_phase());
    write_phase(NUM_SEGMENTS, 1'b0, phase_entry(4'd0, 16'h0000, 4'h0, 16'h0000, 24'd0));
    if (64 + segment_zero >= NUM_SEGMENTS) write_phase(64 + segment_zero, 1'b0, phase_entry(4'd0, 16'h0, 4'h0, 16'h0, 24'd0));
    if (64 + segment_open >= NUM_SEGMENTS) write_phase(64 + segment_open, 1'b0, phase_entry(4'd0, 16'h0, 4'h0, 16'h0, 24'd0));
    write_phase(127, 1'b0, phase_entry(4'd0, 16'h0000, 4'h0, 16'h0000, 24'd0));

    // instruments, one per rule
    symbol_open = symbol_in_bank(0);
    symbol_closed = symbol_in_bank(1);
    symbol_lot = symbol_in_bank(2);
    symbol_limited = symbol_in_bank(3);
    symbol_last = symbol_in_bank(4);
    symbol_range = symbol_in_bank(5);
    symbol_range_high = symbol_in_bank(6);
    symbol_zero = symbol_in_bank(7);
    write_instrument(instrument_of(symbol_open, 16'h0A01, segment_open, 2'b11, 4'd1), 0);
    write_instrument(instrument_of(symbol_closed, 16'h0A02, segment_closed, 2'b11), 1);
    write_instrument(instrument_of(symbol_lot, 16'h0A03, segment_limited, 2'b11, 4'd5), 2);
    write_instrument(instrument_of(symbol_limited, 16'h0A04, segment_limited, 2'b11, 4'd2), 3);
    write_instrument(instrument_of(symbol_last, 16'h0A05, segment_last, 2'b11), 0);
    write_instrument(instrument_of(symbol_range, 16'h0A06, 7'(NUM_SEGMENTS), 2'b11), 1);
    write_instrument(instrument_of(symbol_range_high, 16'h0A07, 7'd127, 2'b11), 2);
    write_instrument(instrument_of(symbol_zero, 16'h0A08, segment_zero, 2'b11), 3);

    // permissions
    write_permission(permission_record(firm_main, segment_open, 16'hFF7F, 4'b1101, 19'd500, 2'b11), 0);
    write_permission(open_permission(firm_main, segment_limited, 2'b11), 1);
    write_permission(open_permission(firm_main, segment_last, 2'b11), 2);
    write_permission(open_permission(firm_main, segment_zero, 2'b11), 3);
    write_permission(open_permission(firm_main, segment_closed, 2'b11), 0);

    // two matching ways, lowest wins, in both tables
    symbol_two_ways = symbol_in_bank(2);
    symbol_two_ways_low = symbol_in_bank(6);
    write_instrument(instrument_of(symbol_two_ways, 16'h1111, segment_open, 2'b11), 1);
    write_instrument(instrument_of(symbol_two_ways, 16'h3333, segment_open, 2'b11), 3);
    write_instrument(instrument_of(symbol_two_ways_low, 16'hA002, segment_open, 2'b11), 2);
    write_instrument(instrument_of(symbol_two_ways_low, 16'hA000, segment_open, 2'b11), 0);
    write_permission(open_permission(firm_low_way, segment_open, 2'b11, 19'd100), 0);
    write_permission(open_permission(firm_low_way, segment_open, 2'b11, 19'd500000), 2);
    write_permission(open_permission(firm_high_way, segment_open, 2'b11, 19'd500000), 1);
    write_permission(open_permission(firm_high_way, segment_open, 2'b11, 19'd10), 3);

    // live only in the other version
    symbol_other_version = symbol_in_bank(3);
    write_instrument(instrument_of(symbol_other_version, 16'h0B01, segment_open, 2'b10), 0);
    write_permission(open_permission(firm_other_version, segment_open, 2'b10), 1);

    // a record at another way's address never matches
    do symbol_misplaced = symbol_in_bank(4);
    while (instrument_address(2, symbol_misplaced) == instrument_address(0, symbol_misplaced));
    write_slot("misplaced instrument", TABLE_INSTRUMENT, 4, 2, int'(instrument_address(0, symbol_misplaced)),
               instrument_of(symbol_misplaced, 16'h0C01, segment_open, 2'b11));
    while (permission_address(1, segment_open, firm_misplaced) == permission_address(0, segment_open, firm_misplaced))
      firm_misplaced++;
    write_slot("misplaced permission", TABLE_PERMISSION, permission_bank(segment_open, firm_misplaced), 1,
               int'(permission_address(0, segment_open, firm_misplaced)),
               {64'd0, open_permission(firm_misplaced, segment_open, 2'b11)});

    // keys that differ in one field or bit, placed in the slots that a lookup reads
    symbol_near = symbol_in_bank(6);
    write_slot("instrument key differing in bit 63", TABLE_INSTRUMENT, 6, 0, int'(instrument_address(0, symbol_near)),
               instrument_of(symbol_near ^ (64'd1 << 63), 16'h0C02, segment_open, 2'b11));
    write_slot("instrument key differing in bit 0", TABLE_INSTRUMENT, 6, 3, int'(instrument_address(3, symbol_near)),
               instrument_of(symbol_near ^ 64'd1, 16'h0C03, segment_open, 2'b11));
    firm_near = 16'h6006;
    write_slot("permission of another segment", TABLE_PERMISSION, permission_bank(segment_open, firm_near), 0,
               int'(permission_address(0, segment_open, firm_near)),
               {64'd0, open_permission(firm_near, segment_limited, 2'b11)});
    write_slot("permission of another firm", TABLE_PERMISSION, permission_bank(segment_open, firm_near), 2,
               int'(permission_address(2, segment_open, firm_near)),
               {64'd0, open_permission(firm_near ^ 16'h8000, segment_open, 2'b11)});

    // six symbols on one way-0 bucket, placed through the per-way addresses
    bank = 5;
    shared[0] = symbol_in_bank(bank);
    for (int i = 1; i < 6; i++) shared[i] = symbol_at(bank, 0, instrument_address(0, shared[0]));
    write_permission(open_permission(firm_main, 7'd12, 2'b11), 1);
    write_phase(12, 1'b0, open_phase());
    for (int i = 0; i < 6; i++) begin
      way = model.free_way(TABLE_INSTRUMENT, shared[i], '0, '0, i == 0 ? 0 : 1 + (i - 1) % 3);
      if (i > 0 && way == 0) fail("bench: a shared-bucket symbol was placed in way 0");
      write_instrument(instrument_of(shared[i], 16'(16'h0D00 + i), 7'd12, 2'b11), way);
    end

    // directed checks, one reason at a time
    probe(symbol_open, firm_main, REASON_ACCEPT, 16'h0A01, 1'b1, 4'd0, 2'd0, 32'd500);
    probe(random_symbol(), firm_main, REASON_INSTRUMENT_MISS);
    probe(symbol_range, firm_main, REASON_SEGMENT_RANGE, 16'h0A06, 1'b1);
    probe(symbol_range_high, firm_none, REASON_SEGMENT_RANGE, 16'h0A07, 1'b1);
    probe(symbol_last, firm_main, REASON_ACCEPT, 16'h0A05, 1'b1);
    probe(symbol_closed, firm_main, REASON_PHASE_CLOSED);
    probe(symbol_limited, firm_main, REASON_PHASE_ORDER_TYPE, '0, 1'b0, 4'd3);
    probe(symbol_limited, firm_main, REASON_PHASE_SIDE, '0, 1'b0, 4'd0, 2'd2);
    probe(symbol_lot, firm_main, REASON_PHASE_LOT_CLASS);
    probe(symbol_limited, firm_main, REASON_ACCEPT, '0, 1'b0, 4'd0, 2'd0, 32'd1000);
    probe(symbol_limited, firm_main, REASON_PHASE_QUANTITY, '0, 1'b0, 4'd0, 2'd0, 32'd1001);
    probe(symbol_open, firm_main, REASON_PHASE_QUANTITY, '0, 1'b0, 4'd0, 2'd0, 32'h8000_0000);
    probe(symbol_open, firm_none, REASON_PERMISSION_MISS);
    probe(symbol_open, firm_main, REASON_PERMISSION_ORDER_TYPE, '0, 1'b0, 4'd7);
    probe(symbol_open, firm_main, REASON_PERMISSION_SIDE, '0, 1'b0, 4'd0, 2'd1);
    probe(symbol_open, firm_main, REASON_PERMISSION_QUANTITY, '0, 1'b0, 4'd0, 2'd0, 32'd501);
    probe(symbol_zero, firm_main, REASON_ACCEPT, 16'h0A08, 1'b1);

    // priority where several checks fail
    probe(symbol_range, firm_none, REASON_SEGMENT_RANGE, '0, 1'b0, 4'd3, 2'd2, 32'hFFFF_FFFF);
    probe(symbol_closed, firm_none, REASON_PHASE_CLOSED, '0, 1'b0, 4'd3, 2'd2, 32'hFFFF_FFFF);
    probe(symbol_lot, firm_none, REASON_PHASE_ORDER_TYPE, '0, 1'b0, 4'd3, 2'd2, 32'd5000);
    probe(symbol_lot, firm_none, REASON_PHASE_SIDE, '0, 1'b0, 4'd4, 2'd2, 32'd5000);
    probe(symbol_lot, firm_none, REASON_PHASE_LOT_CLASS, '0, 1'b0, 4'd4, 2'd3, 32'd5000);
    probe(symbol_limited, firm_none, REASON_PHASE_QUANTITY, '0, 1'b0, 4'd4, 2'd3, 32'd5000);
    probe(symbol_open, firm_main, REASON_PERMISSION_ORDER_TYPE, '0, 1'b0, 4'd7, 2'd1, 32'd600);
    probe(symbol_open, firm_main, REASON_PERMISSION_SIDE, '0, 1'b0, 4'd6, 2'd1, 32'd600);

    // lowest matching way, other version, misplaced records
    probe(symbol_two_ways, firm_none, REASON_PERMISSION_MISS, 16'h1111, 1'b1);
    probe(symbol_two_ways_low, firm_none, REASON_PERMISSION_MISS, 16'hA000, 1'b1);
    probe(symbol_open, firm_low_way, REASON_PERMISSION_QUANTITY, '0, 1'b0, 4'd0, 2'd0, 32'd200);
    probe(symbol_open, firm_high_way, REASON_ACCEPT, '0, 1'b0, 4'd0, 2'd0, 32'd200);
    probe(symbol_other_version, firm_main, REASON_INSTRUMENT_MISS);
    probe(symbol_open, firm_other_version, REASON_PERMISSION_MISS);
    probe(symbol_misplaced, firm_main, REASON_INSTRUMENT_MISS);
    probe(symbol_open, firm_misplaced, REASON_PERMISSION_MISS);
    probe(symbol_near, firm_main, REASON_INSTRUMENT_MISS);
    probe(symbol_open, firm_near, REASON_PERMISSION_MISS);
    for (int i = 0; i < 6; i++) probe(shared[i], firm_main, REASON_ACCEPT, 16'(16'h0D00 + i), 1'b1);
    wait_settled();

    // random orders over the same tables
    pool_symbols = '{symbol_open, symbol_closed, symbol_lot, symbol_limited, symbol_last, symbol_range,
                     symbol_range_high, symbol_zero, symbol_two_ways, symbol_two_ways_low,
                     symbol_other_version, symbol_misplaced, symbol_near, shared[0], shared[3], shared[5]};
    pool_firms = '{firm_main, firm_low_way, firm_high_way, firm_other_version, firm_misplaced, firm_near,
                   firm_none};
    unknown_symbol_percent = 5;
    quantity_mode = 2;
    traffic_on = 1'b1;
    repeat (800) @(negedge clk);
    traffic_on = 1'b0;
    wait_settled();

    for (int reason = 0; reason <= REASON_PERMISSION_QUANTITY; reason++) begin
      $display("reason %2d: %0d verdicts", reason, reason_count[reason]);
      if (reason_count[reason] == 0) fail($sformatf("reason %0d never given", reason));
    end
  endtask

  // writes: every table and both versions under full-rate traffic
  task automatic test_writes();
    logic [6:0] segment_a;
    logic [6:0] segment_b;
    logic [15:0] firm_a;
    logic [15:0] firm_b;
    logic [15:0] firm_c;
    logic [63:0] symbol_base;
    logic [63:0] symbol_new;
    logic [63:0] symbol_late;
    logic [63:0] symbol_shadow;
    bit current;

    segment_a = 7'd21;
    segment_b = 7'd22;
    firm_a = 16'h0A0A;
    firm_b = 16'h0B0B;
    firm_c = 16'h0C0C;
    symbol_base = symbol_in_bank(6);
    symbol_new = symbol_in_bank(1);
    symbol_late = symbol_in_bank(3);
    symbol_shadow = symbol_in_bank(7);

    pool_symbols = '{symbol_base, symbol_new, symbol_late, symbol_shadow};
    pool_firms = '{firm_a, firm_b, firm_c};
    unknown_symbol_percent = 5;
    traffic_on = 1'b1;

    write_phase(segment_a, 1'b0, open_phase(24'd100_000));
    write_instrument(instrument_of(symbol_base, 16'h6001, segment_a, 2'b11), 0);
    write_permission(open_permission(firm_a, segment_a, 2'b11), 0);

    // version 0 current: insert, grant, tighten, delete, move
    write_instrument(instrument_of(symbol_new, 16'h1001, segment_a, 2'b11), 1);
    write_permission(permission_record(firm_b, segment_a, 16'h00FF, 4'hF, 19'd300000, 2'b11), 2);
    write_phase(segment_a, 1'b0, open_phase(24'd500));
    write_instrument(instrument_of(symbol_new, 16'h1001, segment_a, 2'b00), 1);
    write_instrument(instrument_of(symbol_new, 16'h1003, segment_a, 2'b11), 3);
    write_permission(permission_record(firm_b, segment_a, 16'h00FF, 4'h0, 19'd300000, 2'b11), 2);
    write_instrument(instrument_of(symbol_late, 16'h3001, segment_b, 2'b11), 2);
    write_phase(segment_b, 1'b0, open_phase(24'd2000));
    write_permission(open_permission(firm_c, segment_b, 2'b11), 3);

    // shadow writes change nothing that version 0 reads
    write_instrument(instrument_of(symbol_shadow, 16'h7001, segment_a, 2'b10), 0);
    write_permission(permission_record(firm_c, segment_a, 16'h0F0F, 4'h3, 19'd50, 2'b10), 1);
    write_phase(segment_a, 1'b1, phase_entry(4'd7, 16'hFFFF, 4'hF, 16'hFFFF, 24'd900));
    write_phase(segment_b, 1'b1, phase_entry(4'd7, 16'h0FFF, 4'hF, 16'hFFFF, 24'd900));
    flip_epoch();

    // version 1 current: the same kinds of writes again
    current = model.version;
    write_instrument(instrument_of(symbol_new, 16'h1002, segment_a, 2'(1 << current)), 2);
    write_instrument(instrument_of(symbol_new, 16'h1003, segment_a, 2'(1 << !current)), 3);
    write_permission(open_permission(firm_a, segment_b, 2'(1 << current), 19'd40), 0);
    write_phase(segment_b, current, phase_entry(4'd1, 16'hFFFF, 4'hC, 16'hFFFF, 24'd900));
    write_phase(segment_a, current, open_phase(24'd300));
    write_instrument(instrument_of(symbol_base, 16'h6001, segment_a, 2'(1 << !current)), 0);
    write_permission(permission_record(firm_c, segment_a, 16'hFFFF, 4'hF, 19'd1000, 2'b11), 1);

    traffic_on = 1'b0;
    wait_settled();
  endtask

  // replace a current record: stage the copy in a free way, then clear the old shadow bit
  task automatic replace_instrument(logic [63:0] symbol, int old_way, logic [15:0] index,
                                    logic [6:0] segment, output int new_way);
    logic [127:0] old_record;
    bit shadow;
    shadow = !model.version;
    old_record = model.instrument[instrument_bank(symbol)][old_way][instrument_address(old_way, symbol)];
    new_way = model.free_way(TABLE_INSTRUMENT, symbol, '0, '0);
    if (new_way < 0) begin
      fail($sformatf("bench: no free way for %016h", symbol));
      return;
    end
    write_instrument(instrument_of(symbol, index, segment, 2'(1 << shadow)), new_way);
    old_record[123 + shadow] = 1'b0;
    write_instrument(old_record, old_way);
  endtask

  // carry a record into the next epoch by setting the new shadow bit only
  task automatic carry_instrument(logic [63:0] symbol, int way);
    logic [127:0] record;
    record = model.instrument[instrument_bank(symbol)][way][instrument_address(way, symbol)];
    record[123 + !model.version] = 1'b1;
    write_instrument(record, way);
  endtask

  task automatic clear_instrument(logic [63:0] symbol, int way);
    logic [127:0] record;
    record = model.instrument[instrument_bank(symbol)][way][instrument_address(way, symbol)];
    record[124:123] = 2'b00;
    write_instrument(record, way);
  endtask

  // flip: version switch under traffic, replacements and carry-forward
  task automatic test_flip();
    logic [6:0] segment;
    logic [15:0] firm;
    logic [63:0] symbol_versioned;
    logic [63:0] symbol_lower;
    logic [63:0] symbol_full;
    logic [63:0] symbol_neighbour_1;
    logic [63:0] symbol_neighbour_2;
    logic [63:0] symbol_a;
    logic [63:0] symbol_b;
    logic [63:0] shared[4];
    int shared_way[4];
    int new_way;
    int way_a2;
    int way_b2;
    int bank;

    segment = 7'd30;
    firm = 16'h0F0F;
    traffic_on = 1'b1;
    unknown_symbol_percent = 3;
    pool_firms = '{firm};
    quantity_mode = 1;

    write_phase(segment, 1'b0, open_phase(24'd300));
    write_phase(segment, 1'b1, open_phase(24'd200));
    for (int b = 0; b < 8; b++) begin
      firm = firm_in_bank(segment, b);
      pool_firms.push_back(firm);
      write_permission(open_permission(firm, segment, 2'b11), b % 4);
    end
    firm = pool_firms[1];

    // one symbol with a different record in each version
    symbol_versioned = symbol_in_bank(2);
    write_instrument(instrument_of(symbol_versioned, 16'h0100, segment, 2'b01), 0);
    write_instrument(instrument_of(symbol_versioned, 16'h0101, segment, 2'b10), 1);

    // replacement cases: old copy in a lower way, and a bucket with three live records
    symbol_lower = symbol_in_bank(4);
    write_instrument(instrument_of(symbol_lower, 16'h00A0, segment, 2'b11), 0);
    symbol_full = symbol_in_bank(5);
    symbol_neighbour_1 = symbol_at(5, 1, instrument_address(1, symbol_full));
    symbol_neighbour_2 = symbol_at(5, 2, instrument_address(2, symbol_full));
    write_instrument(instrument_of(symbol_full, 16'h00F0, segment, 2'b11), 0);
    write_instrument(instrument_of(symbol_neighbour_1, 16'h00F1, segment, 2'b11), 1);
    write_instrument(instrument_of(symbol_neighbour_2, 16'h00F2, segment, 2'b11), 2);

    // four symbols on one way-0 bucket
    bank = 7;
    shared[0] = symbol_in_bank(bank);
    for (int i = 1; i < 4; i++) shared[i] = symbol_at(bank, 0, instrument_address(0, shared[0]));
    for (int i = 0; i < 4; i++) begin
      shared_way[i] = model.free_way(TABLE_INSTRUMENT, shared[i], '0, '0, i);
      write_instrument(instrument_of(shared[i], 16'(16'h0E00 + i), segment, 2'b11), shared_way[i]);
    end

    pool_symbols = '{symbol_versioned, symbol_lower, symbol_full, symbol_neighbour_1, symbol_neighbour_2,
                     shared[0], shared[1], shared[2], shared[3]};

    // plain flips under traffic
    probe(symbol_versioned, firm, REASON_ACCEPT, 16'h0100, 1'b1);
    flip_epoch();
    probe(symbol_versioned, firm, REASON_ACCEPT, 16'h0101, 1'b1);
    flip_epoch();
    probe(symbol_versioned, firm, REASON_ACCEPT, 16'h0100, 1'b1);

    // replacements staged in the shadow version, all in one epoch
    replace_instrument(symbol_lower, 0, 16'h00A2, segment, new_way);
    if (new_way <= 0) fail($sformatf("bench: lower-way replacement went to way %0d", new_way));
    replace_instrument(symbol_full, 0, 16'h00F3, segment, new_way);
    if (new_way != 3) fail($sformatf("bench: full-bucket replacement went to way %0d", new_way));
    for (int i = 0; i < 4; i++) begin
      replace_instrument(shared[i], shared_way[i], 16'(16'h0E10 + i), segment, new_way);
      shared_way[i] = new_way;
    end
    probe(symbol_lower, firm, REASON_ACCEPT, 16'h00A0, 1'b1);
    probe(symbol_full, firm, REASON_ACCEPT, 16'h00F0, 1'b1);
    flip_epoch();
    probe(symbol_lower, firm, REASON_ACCEPT, 16'h00A2, 1'b1);
    probe(symbol_full, firm, REASON_ACCEPT, 16'h00F3, 1'b1);
    probe(symbol_neighbour_1, firm, REASON_ACCEPT, 16'h00F1, 1'b1);
    probe(symbol_neighbour_2, firm, REASON_ACCEPT, 16'h00F2, 1'b1);
    for (int i = 0; i < 4; i++) probe(shared[i], firm, REASON_ACCEPT, 16'(16'h0E10 + i), 1'b1);
    wait_settled();

    // carry forward across two epochs
    symbol_a = symbol_in_bank(0);
    symbol_b = symbol_in_bank(3);
    pool_symbols = '{symbol_a, symbol_b, symbol_versioned, symbol_lower, shared[0], shared[2]};
    write_instrument(instrument_of(symbol_a, 16'h0A01, segment, 2'b11), 0);
    write_instrument(instrument_of(symbol_b, 16'h0B01, segment, 2'b11), 0);
    replace_instrument(symbol_a, 0, 16'h0A02, segment, way_a2);
    flip_epoch();
    probe(symbol_a, firm, REASON_ACCEPT, 16'h0A02, 1'b1);
    probe(symbol_b, firm, REASON_ACCEPT, 16'h0B01, 1'b1);
    carry_instrument(symbol_a, way_a2);
    clear_instrument(symbol_a, 0);
    replace_instrument(symbol_b, 0, 16'h0B02, segment, way_b2);
    flip_epoch();
    probe(symbol_a, firm, REASON_ACCEPT, 16'h0A02, 1'b1);
    probe(symbol_b, firm, REASON_ACCEPT, 16'h0B02, 1'b1);
    probe(symbol_lower, firm, REASON_ACCEPT, 16'h00A2, 1'b1);
    probe(symbol_versioned, firm, REASON_ACCEPT, model.version ? 16'h0101 : 16'h0100, 1'b1);
    for (int i = 0; i < 4; i++) probe(shared[i], firm, REASON_ACCEPT, 16'(16'h0E10 + i), 1'b1);
    traffic_on = 1'b0;
    wait_settled();
  endtask

  // core reset alone: discards, ready wait, cleared tables, version 0
  task automatic test_core_reset();
    logic [6:0] segment;
    logic [63:0] symbols[8];
    logic [15:0] firms[8];
    logic [63:0] symbol_current;
    logic [63:0] symbol_shadow;
    real fractions[5];

    segment = 7'd44;
    traffic_on = 1'b1;
    quantity_mode = 1;
    unknown_symbol_percent = 0;
    write_phase(segment, 1'b0, open_phase());
    write_phase(segment, 1'b1, open_phase());
    for (int bank = 0; bank < 8; bank++) begin
      symbols[bank] = symbol_in_bank(bank);
      firms[bank] = firm_in_bank(segment, bank);
      write_instrument(instrument_of(symbols[bank], 16'(16'h4400 + bank), segment, 2'b11), bank % 4);
      write_permission(open_permission(firms[bank], segment, 2'b11), (bank + 1) % 4);
    end
    pool_symbols.delete();
    pool_firms.delete();
    foreach (symbols[i]) pool_symbols.push_back(symbols[i]);
    foreach (firms[i]) pool_firms.push_back(firms[i]);
    flip_epoch();
    repeat (64) @(negedge clk);

    // mid-traffic, after a flip
    first_cycle_accepts = 0;
    core_reset(0.5, 4);
    wait_core_ready();
    wait_apb_ready();
    expect_register(ADDRESS_STATUS, 32'h4);
    if (first_cycle_accepts != 1) fail("no header taken in the first ready cycle after the core reset");
    repeat (64) @(negedge clk);

    // cleared tables: instruments miss, then phase closed, then permissions miss
    for (int bank = 0; bank < 8; bank++) probe(symbols[bank], firms[bank], REASON_INSTRUMENT_MISS);
    for (int bank = 0; bank < 8; bank++)
      write_instrument(instrument_of(symbols[bank], 16'(16'h4410 + bank), segment, 2'b01), bank % 4);
    for (int bank = 0; bank < 8; bank++) probe(symbols[bank], firms[bank], REASON_PHASE_CLOSED);
    write_phase(segment, 1'b0, open_phase());
    for (int bank = 0; bank < 8; bank++) probe(symbols[bank], firms[bank], REASON_PERMISSION_MISS);
    write_phase(segment, 1'b1, open_phase());
    for (int bank = 0; bank < 8; bank++) write_permission(open_permission(firms[bank], segment, 2'b11), bank % 4);

    // version 0 in the datapath
    symbol_current = symbol_in_bank(2);
    symbol_shadow = symbol_in_bank(6);
    write_instrument(instrument_of(symbol_current, 16'h4501, segment, 2'b01), 1);
    write_instrument(instrument_of(symbol_shadow, 16'h4502, segment, 2'b10), 1);
    probe(symbol_current, firms[0], REASON_ACCEPT, 16'h4501, 1'b1);
    probe(symbol_shadow, firms[0], REASON_INSTRUMENT_MISS);
    pool_symbols.push_back(symbol_current);
    pool_symbols.push_back(symbol_shadow);
    repeat (64) @(negedge clk);

    // reset asserted at points spread over one clock cycle
    fractions = '{0.1, 0.3, 0.5, 0.7, 0.9};
    foreach (fractions[i]) begin
      if (i > 0) begin
        write_phase(segment, 1'b0, open_phase());
        write_instrument(instrument_of(symbols[i], 16'(16'h4600 + i), segment, 2'b01), 0);
        write_permission(open_permission(firms[i], segment, 2'b01), 0);
      end
      repeat (40) @(negedge clk);
      first_cycle_accepts = 0;
      core_reset(fractions[i], 4 + i);
      wait_core_ready();
      if (first_cycle_accepts != 1) fail("no header taken in the first ready cycle after the core reset");
      wait_apb_ready();
    end
    traffic_on = 1'b0;
    wait_settled();
    if (discarded_total == 0) fail("no message was in flight at any core reset");
  endtask

  // apb reset alone: traffic unaffected, the core keeps its version
  task automatic test_apb_reset();
    logic [127:0] record;
    logic [6:0] segment;
    logic [15:0] firm;
    logic [63:0] symbol_versioned;
    logic [63:0] symbol_written;
    logic [31:0] value;
    tb_command command;
    bit busy;
    bit version;
    bit core_ready;

    segment = 7'd50;
    firm = firm_in_bank(segment, 5);
    traffic_on = 1'b1;
    quantity_mode = 1;
    pool_firms = '{firm};
    write_phase(segment, 1'b0, open_phase());
    write_phase(segment, 1'b1, open_phase());
    write_permission(open_permission(firm, segment, 2'b11), 2);
    symbol_versioned = symbol_in_bank(1);
    symbol_written = symbol_in_bank(6);
    write_instrument(instrument_of(symbol_versioned, 16'h5000, segment, 2'b01), 0);
    write_instrument(instrument_of(symbol_versioned, 16'h5001, segment, 2'b10), 2);
    pool_symbols = '{symbol_versioned, symbol_written};

    // after a flip, mid-traffic, with a read in the first cycle after release
    flip_epoch();
    apb_reset_then_access(3, 1'b0, ADDRESS_ID, '0, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h in the first access after the APB reset", value));
    read_status(busy, version, core_ready);
    if (version !== model.version || !core_ready || busy)
      fail($sformatf("STATUS after the APB reset: busy %b version %b core_ready %b", busy, version, core_ready));
    probe(symbol_versioned, firm, REASON_ACCEPT, 16'h5001, 1'b1);

    // staging registers keep their values, and a write in the first cycle takes effect
    expect_register(ADDRESS_TARGET, staged_target, TARGET_FIELDS);
    expect_register(ADDRESS_DATA0, staged_words[0]);
    expect_register(ADDRESS_DATA0 + 12'h4, staged_words[1]);
    apb_reset_then_access(3, 1'b1, ADDRESS_DATA0 + 12'h8, 32'hC0DE_5AFE, value);
    staged_words[2] = 32'hC0DE_5AFE;
    expect_register(ADDRESS_DATA0 + 12'h8, 32'hC0DE_5AFE);

    // a transfer cut by the reset in its setup phase changes nothing
    fork
      apb_write(ADDRESS_DATA0 + 12'hC, 32'h0BAD_0BAD, -1);
      begin
        @(negedge pclk);
        #(0.2 * pclk_ns);
        apb_reset_now(3);
      end
    join
    expect_register(ADDRESS_DATA0 + 12'hC, staged_words[3]);

    // commands caught in the crossing: all or nothing
    for (int k = 0; k < 12; k++) begin
      record = instrument_of(symbol_written, 16'(16'h5100 + k), segment, 2'(1 << model.version));
      command = instrument_command($sformatf("instrument write cut by APB reset %0d", k), record, 0);
      stage(command);
      issue_command(command);
      repeat (k) @(posedge pclk);
      apb_reset(3);
      resolve_vanishing(command, symbol_written, firm);

      command = new($sformatf("flip cut by APB reset %0d", k), 1'b1);
      issue_command(command);
      repeat (k) @(posedge pclk);
      apb_reset(3);
      resolve_vanishing(command, symbol_versioned, firm);
    end

    // the crossing works again
    write_instrument(instrument_of(symbol_written, 16'h5200, segment, 2'(1 << model.version)), 1);
    flip_epoch();
    probe(symbol_versioned, firm, REASON_ACCEPT, model.version ? 16'h5001 : 16'h5000, 1'b1);
    traffic_on = 1'b0;
    wait_settled();
  endtask

  // after a reset cut a command: wait for the crossing, then find out from a lookup
  task automatic resolve_vanishing(tb_command command, logic [63:0] symbol, logic [15:0] firm);
    bit busy;
    bit version;
    bit core_ready;
    wait_not_busy();
    close_command(command);
    send(make_header(symbol, firm, 4'd0, 2'd0, 32'd1));
    wait_settled();
    if (command.cancelled) return;

    // a command seen as dropped stays pending for three more slots, so that a late one is caught
    if (!command.applied()) begin
      if (!command.vanished())
        fail($sformatf("bench: %s could not be resolved (slots %0d..%0d, BUSY read 0 in slot %0d)",
                       command.name, command.low, command.high, command.closure));
      repeat (96) @(negedge clk);
      send(make_header(symbol, firm, 4'd0, 2'd0, 32'd1));
      wait_settled();
    end
    if (command.applied()) model.apply(command);
    if (model.pending == command) model.pending = null;
    read_status(busy, version, core_ready);
    if (version !== model.version)
      fail($sformatf("STATUS.VERSION %0d after %s, lookups show version %0d", version, command.name, model.version));
    if (busy || !core_ready) fail($sformatf("STATUS busy %b core_ready %b after %s", busy, core_ready, command.name));
  endtask

  // count pclk cycles from the command to BUSY falling
  task automatic measure_crossing(tb_command command, output int cycles);
    realtime start;
    issue_command(command);
    start = $realtime;
    wait_not_busy();
    cycles = $rtoi(($realtime - start) / pclk_ns);
    close_command(command);
  endtask

  // resets at their minimum lengths, and at every pclk cycle of a crossing
  task automatic test_resets();
    logic [127:0] record;
    logic [6:0] segment;
    logic [15:0] firm;
    logic [63:0] symbol_written;
    logic [63:0] symbol_versioned;
    tb_command command;
    int write_cycles;
    int flip_cycles;

    segment = 7'd60;
    firm = firm_in_bank(segment, 3);
    symbol_written = symbol_in_bank(4);
    symbol_versioned = symbol_in_bank(0);
    traffic_on = 1'b1;
    quantity_mode = 1;
    pool_symbols = '{symbol_written, symbol_versioned};
    pool_firms = '{firm};

    // alone and together at the minimum lengths
    write_phase(segment, 1'b0, open_phase());
    write_instrument(instrument_of(symbol_written, 16'h6000, segment, 2'b11), 0);
    flip_epoch();
    core_reset(0.4, 4);
    wait_core_ready();
    wait_apb_ready();
    expect_register(ADDRESS_STATUS, 32'h4);
    probe(symbol_written, firm, REASON_INSTRUMENT_MISS);
    write_phase(segment, 1'b0, open_phase());
    write_instrument(instrument_of(symbol_written, 16'h6001, segment, 2'b01), 0);
    write_instrument(instrument_of(symbol_versioned, 16'h6100, segment, 2'b01), 0);
    write_instrument(instrument_of(symbol_versioned, 16'h6101, segment, 2'b10), 1);
    write_phase(segment, 1'b1, open_phase());
    flip_epoch();
    apb_reset(3);
    wait_apb_ready();
    expect_register(ADDRESS_STATUS, 32'h6);
    probe(symbol_versioned, firm, REASON_PERMISSION_MISS, 16'h6101, 1'b1);
    fork
      core_reset(0.6, 4);
      apb_reset(3);
    join
    wait_core_ready();
    wait_apb_ready();
    expect_register(ADDRESS_STATUS, 32'h4);
    probe(symbol_versioned, firm, REASON_INSTRUMENT_MISS);
    wait_settled();

    // crossing lengths
    record = instrument_of(symbol_written, 16'h6200, segment, 2'b01);
    command = instrument_command("timed instrument write", record, 0);
    stage(command);
    measure_crossing(command, write_cycles);
    command = new("timed flip", 1'b1);
    measure_crossing(command, flip_cycles);
    $display("crossing: write %0d pclk cycles, flip %0d pclk cycles", write_cycles, flip_cycles);
    write_instrument(instrument_of(symbol_versioned, 16'h6300, segment, 2'b01), 0);
    write_instrument(instrument_of(symbol_versioned, 16'h6301, segment, 2'b10), 1);

    // core reset at each cycle of a write's crossing: the write never lands
    for (int k = 0; k <= write_cycles + 1; k++) begin
      record = instrument_of(symbol_written, 16'(16'h6400 + k), segment, 2'b01);
      command = instrument_command($sformatf("write cut by core reset %0d", k), record, 2);
      stage(command);
      issue_command(command);
      repeat (k) @(posedge pclk);
      @(negedge clk);
      core_reset_now(4);
      wait_core_ready();
      wait_apb_ready();
      expect_register(ADDRESS_STATUS, 32'h4);
      probe(symbol_written, firm, REASON_INSTRUMENT_MISS);
      wait_settled();
    end

    // core reset at each cycle of a flip's crossing: version 0 afterwards
    for (int k = 0; k <= flip_cycles + 1; k++) begin
      command = new($sformatf("flip cut by core reset %0d", k), 1'b1);
      issue_command(command);
      repeat (k) @(posedge pclk);
      @(negedge clk);
      core_reset_now(4);
      wait_core_ready();
      wait_apb_ready();
      expect_register(ADDRESS_STATUS, 32'h4);
      expect_register(ADDRESS_STATUS, 32'h4);
    end
    write_phase(segment, 1'b0, open_phase());
    write_phase(segment, 1'b1, open_phase());
    write_instrument(instrument_of(symbol_versioned, 16'h6500, segment, 2'b01), 0);
    write_instrument(instrument_of(symbol_versioned, 16'h6501, segment, 2'b10), 1);
    probe(symbol_versioned, firm, REASON_PERMISSION_MISS, 16'h6500, 1'b1);

    // apb reset at each cycle of a crossing: all or nothing
    for (int k = 0; k <= write_cycles + 1; k++) begin
      record = instrument_of(symbol_written, 16'(16'h6600 + k), segment, 2'(1 << model.version));
      command = instrument_command($sformatf("write cut by APB reset %0d", k), record, 3);
      stage(command);
      issue_command(command);
      repeat (k) @(posedge pclk);
      apb_reset(3);
      resolve_vanishing(command, symbol_written, firm);
    end
    for (int k = 0; k <= flip_cycles + 1; k++) begin
      command = new($sformatf("flip cut by APB reset %0d", k), 1'b1);
      issue_command(command);
      repeat (k) @(posedge pclk);
      apb_reset(3);
      resolve_vanishing(command, symbol_versioned, firm);
    end

    // both together in the middle of a crossing
    record = instrument_of(symbol_written, 16'h6700, segment, 2'b11);
    command = instrument_command("write cut by both resets", record, 1);
    stage(command);
    issue_command(command);
    repeat (write_cycles / 2) @(posedge pclk);
    fork
      begin
        @(negedge clk);
        core_reset_now(4);
      end
      apb_reset(3);
    join
    wait_core_ready();
    wait_apb_ready();
    expect_register(ADDRESS_STATUS, 32'h4);
    probe(symbol_written, firm, REASON_INSTRUMENT_MISS);
    traffic_on = 1'b0;
    wait_settled();
  endtask

  // apb register map and refusals
  task automatic test_apb();
    logic [6:0] segment;
    logic [15:0] firm;
    logic [63:0] symbol;
    logic [63:0] symbol_other;
    logic [127:0] record;
    logic [31:0] value;
    logic [31:0] patterns[4];
    logic [11:0] unmapped[7];
    tb_command command;
    bit busy;
    bit version;
    bit core_ready;
    int polls;

    segment = 7'd33;
    firm = firm_in_bank(segment, 6);
    symbol = symbol_in_bank(5);
    symbol_other = symbol_in_bank(2);
    traffic_on = 1'b1;
    quantity_mode = 1;
    pool_symbols = '{symbol, symbol_other};
    pool_firms = '{firm};

    // identity and status after reset
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_STATUS, 32'h4);
    apb_read(ADDRESS_COMMAND, value, -1);
    if (value !== '0) fail($sformatf("COMMAND reads %08h", value));

    // read back of the staging registers
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    foreach (patterns[p]) begin
      apb_write(ADDRESS_TARGET, patterns[p]);
      for (int i = 0; i < 4; i++) apb_write(ADDRESS_DATA0 + 12'(4 * i), patterns[p] ^ (32'h1111_1111 * i));
      expect_register(ADDRESS_TARGET, patterns[p], TARGET_FIELDS);
      for (int i = 0; i < 4; i++) expect_register(ADDRESS_DATA0 + 12'(4 * i), patterns[p] ^ (32'h1111_1111 * i));
    end
    staged_target = patterns[3];
    staged_target_known = 1'b1;
    for (int i = 0; i < 4; i++) begin
      staged_words[i] = patterns[3] ^ (32'h1111_1111 * i);
      staged_word_known[i] = 1'b1;
    end

    // read-only registers refuse writes and keep their values
    apb_write(ADDRESS_ID, 32'h0, 1'b1);
    apb_write(ADDRESS_ID, ~ID_VALUE, 1'b1);
    apb_write(ADDRESS_STATUS, 32'h7, 1'b1);
    apb_write(ADDRESS_STATUS, 32'h0, 1'b1);
    expect_register(ADDRESS_STATUS, 32'h4);
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_TARGET, staged_target, TARGET_FIELDS);
    for (int i = 0; i < 4; i++) expect_register(ADDRESS_DATA0 + 12'(4 * i), staged_words[i]);

    // tables for the effects below
    write_phase(segment, 1'b0, open_phase());
    write_phase(segment, 1'b1, open_phase());
    write_permission(open_permission(firm, segment, 2'b11), 0);
    write_instrument(instrument_of(symbol, 16'h3300, segment, 2'b01), 0);
    write_instrument(instrument_of(symbol, 16'h3301, segment, 2'b10), 1);

    // unmapped addresses
    unmapped = '{12'h020, 12'h03C, 12'h100, 12'h410, 12'h808, 12'hFFC, 12'h011};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      apb_write(unmapped[i], 32'h0000_0001, 1'b1);
    end
    apb_write(12'h808, 32'h0000_0002, 1'b1);
    expect_register(ADDRESS_STATUS, {29'd0, 1'b1, model.version, 1'b0});
    expect_register(ADDRESS_DATA0, staged_words[0]);
    expect_register(ADDRESS_TARGET, staged_target, TARGET_FIELDS);

    // both command bits, table 3, and an empty command
    apb_write(ADDRESS_COMMAND, 32'h3, 1'b1);
    apb_write(ADDRESS_TARGET, {8'd0, 8'h5A, 6'd0, 2'd1, 2'd0, 2'd3, 1'b0, 3'd2});
    staged_target_known = 1'b0;
    apb_write(ADDRESS_COMMAND, 32'h1, 1'b1);
    apb_write(ADDRESS_COMMAND, 32'h0, 1'b0);
    wait_not_busy();
    expect_register(ADDRESS_STATUS, {29'd0, 1'b1, model.version, 1'b0});
    probe(symbol, firm, REASON_ACCEPT, model.version ? 16'h3301 : 16'h3300, 1'b1);

    // refusals while busy, one per command so that BUSY is certainly still high
    record = instrument_of(symbol_other, 16'h3400, segment, 2'b11);
    command = instrument_command("write with TARGET written while busy", record, 2);
    stage(command);
    issue_command(command);
    apb_write(ADDRESS_TARGET, 32'h0000_0001, 1'b1);
    expect_register(ADDRESS_TARGET, staged_target, TARGET_FIELDS);
    finish_command(command);

    record = instrument_of(symbol_other, 16'h3401, segment, 2'b11);
    command = instrument_command("write with DATA0 written while busy", record, 2);
    stage(command);
    issue_command(command);
    apb_write(ADDRESS_DATA0, ~record[31:0], 1'b1);
    expect_register(ADDRESS_DATA0, record[31:0]);
    finish_command(command);

    record = instrument_of(symbol_other, 16'h3402, segment, 2'b11);
    command = instrument_command("write with DATA3 written while busy", record, 2);
    stage(command);
    issue_command(command);
    apb_write(ADDRESS_DATA0 + 12'hC, ~record[127:96], 1'b1);
    read_status(busy, version, core_ready);
    if (!busy) fail("STATUS.BUSY low two transfers after a command");
    finish_command(command);
    expect_register(ADDRESS_DATA0 + 12'hC, record[127:96]);
    probe(symbol_other, firm, REASON_ACCEPT, 16'h3402, 1'b1);

    record = instrument_of(symbol_other, 16'h3403, segment, 2'b11);
    command = instrument_command("write with a flip refused while busy", record, 2);
    stage(command);
    issue_command(command);
    apb_write(ADDRESS_COMMAND, 32'h2, 1'b1);
    finish_command(command);
    expect_register(ADDRESS_STATUS, {29'd0, 1'b1, model.version, 1'b0});

    command = new("flip with a write refused while busy", 1'b1);
    issue_command(command);
    apb_write(ADDRESS_COMMAND, 32'h1, 1'b1);
    finish_command(command);
    probe(symbol, firm, REASON_ACCEPT, model.version ? 16'h3301 : 16'h3300, 1'b1);
    probe(symbol_other, firm, REASON_ACCEPT, 16'h3403, 1'b1);
    wait_settled();

    // refused while the core is in reset and while it clears
    record = instrument_of(symbol_other, 16'h3500, segment, 2'b11);
    fork
      begin
        @(negedge clk);
        core_reset_now(80);
      end
      begin
        polls = 0;
        do begin
          read_status(busy, version, core_ready);
          polls++;
        end while (core_ready && polls < 40);
        if (core_ready) fail("STATUS.CORE_READY still 1 while rst_n is low");
        stage(instrument_command("instrument write refused in reset", record, 0));
        apb_write(ADDRESS_COMMAND, 32'h1, 1'b1);
        apb_write(ADDRESS_COMMAND, 32'h2, 1'b1);
      end
    join
    repeat (8) @(posedge clk);
    expect_register(ADDRESS_STATUS, 32'h0);
    apb_write(ADDRESS_COMMAND, 32'h1, 1'b1);
    wait_core_ready();
    wait_apb_ready();
    expect_register(ADDRESS_STATUS, 32'h4);
    probe(symbol_other, firm, REASON_INSTRUMENT_MISS);
    wait_settled();

    // a command after all that still works, and STATUS shows BUSY and VERSION
    write_phase(segment, 1'b1, open_phase());
    command = new("flip after the refusals", 1'b1);
    issue_command(command);
    read_status(busy, version, core_ready);
    if (!busy) fail("STATUS.BUSY low right after a flip command");
    finish_command(command);
    expect_register(ADDRESS_STATUS, 32'h6);
    traffic_on = 1'b0;
    wait_settled();
  endtask

  // keys placed by elimination, checked against the bench's own hashes
  function automatic logic [63:0] symbol_placed(int bank, int way, logic [7:0] address, logic [7:0] offset = '0,
                                                bit offset_fixed = 1'b0);
    logic [63:0] symbol;
    bit solved;
    symbol = solve_symbol(random_symbol(), bank, way, address, offset, offset_fixed, solved);
    if (!solved || instrument_bank(symbol) != bank || instrument_address(way, symbol) != address)
      fail($sformatf("bench: no symbol at bank %0d way %0d address %02h", bank, way, address));
    return symbol;
  endfunction

  function automatic logic [15:0] firm_placed(logic [6:0] segment, int bank, int way, logic [7:0] address);
    logic [15:0] firm;
    bit solved;
    firm = solve_firm(16'(random_word()), segment, bank, way, address, solved);
    if (!solved || permission_bank(segment, firm) != bank || permission_address(way, segment, firm) != address)
      fail($sformatf("bench: no firm of segment %0d at bank %0d way %0d address %02h", segment, bank, way,
                     address));
    return firm;
  endfunction

  // phase: every entry of both versions written twice and read back through every bank

  // lot class of the two instruments of a segment, complemented 16 segments
  // higher so that two records in one way of one bank differ in every bit
  function automatic logic [3:0] phase_lot_class(int segment, int set);
    logic [3:0] lot_class;
    lot_class = 4'(segment) ^ ((segment / 16) % 2 == 1 ? 4'hF : 4'h0);
    return set == 1 ? lot_class ^ 4'h9 : lot_class;
  endfunction

  function automatic int phase_order_type_bit(int segment, bit entry_version);
    return (7 * (2 * segment + int'(entry_version)) + 3) % 16;
  endfunction

  function automatic int phase_side_bit(int segment, bit entry_version);
    int entry_index;
    entry_index = 2 * segment + int'(entry_version);
    return (entry_index + entry_index / 4) % 4;
  endfunction

  // maxima differ between all entries of both passes
  function automatic logic [23:0] phase_maximum(int segment, bit entry_version, bit pass);
    logic [23:0] maximum;
    maximum = ((24'(2 * segment + int'(entry_version)) * 24'h00_9E37) ^ 24'h35_A5C3) & 24'h7F_FFFF;
    return pass ? ~maximum : maximum;
  endfunction

  // The second pass writes the complement of the first, so every bit that a
  // probe reads holds 0 in one pass and 1 in the other. Only the lot classes of
  // the segment's two instruments are fixed, with the pass's own instrument
  // allowed and the other one refused.
  function automatic logic [63:0] phase_pattern(int segment, bit entry_version, bit pass);
    int entry_index;
    logic [15:0] order_types;
    logic [3:0] sides;
    logic [15:0] lot_classes;
    entry_index = 2 * segment + int'(entry_version);
    order_types = 16'h1 << phase_order_type_bit(segment, entry_version);
    sides = 4'h1 << phase_side_bit(segment, entry_version);
    lot_classes = (16'(entry_index) * 16'h03B1) ^ 16'hA5C6;
    if (pass) begin
      lot_classes = ~lot_classes;
    end else begin
      order_types = ~order_types;
      sides = ~sides;
    end
    lot_classes[phase_lot_class(segment, int'(pass))] = 1'b1;
    lot_classes[phase_lot_class(segment, int'(!pass))] = 1'b0;
    return phase_entry(4'h1 << ((entry_index + 2 * int'(pass)) % 4), order_types, sides, lot_classes,
                       phase_maximum(segment, entry_version, pass));
  endfunction

  // one entry read through one bank; bank 0 gets every order type and side
  task automatic probe_entry(logic [63:0] symbol, logic [63:0] symbol_refused, logic [15:0] firm,
                             int segment, bit entry_version, bit pass, int bank);
    logic [63:0] entry;
    logic [3:0] order_type;
    logic [1:0] side;
    logic [31:0] maximum;
    int order_type_bit;
    int side_bit;

    entry = phase_pattern(segment, entry_version, pass);
    order_type_bit = phase_order_type_bit(segment, entry_version);
    side_bit = phase_side_bit(segment, entry_version);
    order_type = 4'(pass ? order_type_bit : order_type_bit + 1 + bank);
    side = 2'(pass ? side_bit : side_bit + 1 + bank % 3);
    maximum = {8'd0, entry[63:40]};

    if (bank == 0) begin
      for (int t = 0; t < 16; t++)
        probe(symbol, firm, entry[4 + t] ? REASON_PERMISSION_MISS : REASON_PHASE_ORDER_TYPE, '0, 1'b0,
              4'(t), side, maximum);
      for (int s = 0; s < 4; s++) begin
        if (2'(s) == side) continue;
        probe(symbol, firm, entry[20 + s] ? REASON_PERMISSION_MISS : REASON_PHASE_SIDE, '0, 1'b0,
              order_type, 2'(s), maximum);
      end
    end else begin
      probe(symbol, firm, REASON_PERMISSION_MISS, '0, 1'b0, order_type, side, maximum);
    end
    probe(symbol, firm, REASON_PHASE_QUANTITY, '0, 1'b0, order_type, side, maximum + 1);
    probe(symbol_refused, firm, REASON_PHASE_LOT_CLASS, '0, 1'b0, order_type, side, maximum);
  endtask

  task automatic test_phase();
    logic [63:0] symbols[NUM_SEGMENTS][2];
    logic [15:0] firms[NUM_SEGMENTS][8];
    logic [47:0] fields[8][4];
    logic [47:0] pattern;
    int bank;
    int way;
    bit entry_version;
    real load_pclk_ns;

    // The probes need no APB transfer, and pclk runs slowly while they are
    // sent, because every clock edge costs simulation time.
    load_pclk_ns = pclk_ns;

    // first pass, segments upwards and version 0 first
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      write_phase(s, 1'b0, phase_pattern(s, 1'b0, 1'b0));
      write_phase(s, 1'b1, phase_pattern(s, 1'b1, 1'b0));
    end

    // Two instruments a segment, written after the entries. Each stands at an
    // address whose bits 6:0 and way bit 0 name one phase entry, so that an
    // entry which loads from the idle update bus is overwritten. Segments 16
    // apart share a way and differ in one address bit.
    foreach (fields[b, w]) fields[b][w] = {random_word(), 16'(random_word())};
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      for (int set = 0; set < 2; set++) begin
        bank = s % 8;
        way = set + 2 * ((s / 8) % 2);
        pattern = ((s / 16) % 2 == 1) ? ~fields[bank][way] : fields[bank][way];
        symbols[s][set] = symbol_placed(bank, way, {1'b0, 7'(s)});
        write_instrument(instrument_record(symbols[s][set], pattern[15:0], 7'(s), phase_lot_class(s, set),
                                           pattern[31:16], pattern[47:32], 2'b11), way);
      end
      for (int b = 0; b < 8; b++) firms[s][b] = firm_in_bank(7'(s), b);
    end

    // read back in the current version, flip, and read the other
    for (int i = 0; i < 2; i++) begin
      entry_version = 1'(i);
      if (i == 1) flip_epoch();
      pclk_ns = 10.0;
      for (int s = 0; s < NUM_SEGMENTS; s++)
        for (int b = 0; b < 8; b++)
          probe_entry(symbols[s][0], symbols[s][1], firms[s][b], s, entry_version, 1'b0, b);
      wait_settled();
      pclk_ns = load_pclk_ns;
    end

    // second pass, complemented, segments downwards and version 1 first
    for (int s = NUM_SEGMENTS - 1; s >= 0; s--) begin
      write_phase(s, 1'b1, phase_pattern(s, 1'b1, 1'b1));
      write_phase(s, 1'b0, phase_pattern(s, 1'b0, 1'b1));
    end
    for (int i = 0; i < 2; i++) begin
      entry_version = 1'(1 - i);
      if (i == 1) flip_epoch();
      pclk_ns = 10.0;
      for (int s = 0; s < NUM_SEGMENTS; s++)
        for (int b = 0; b < 8; b++)
          probe_entry(symbols[s][1], symbols[s][0], firms[s][b], s, entry_version, 1'b1, b);
      wait_settled();
      pclk_ns = load_pclk_ns;
    end
  endtask

  // ways: records in every way of every bank in both tables, in both versions

  // every order type and side against one permission record, and its quantity limit
  task automatic probe_permission(logic [63:0] symbol, logic [15:0] firm, logic [15:0] index,
                                  logic [63:0] record);
    int order_type;
    int side;
    logic [31:0] maximum;

    order_type = 0;
    while (!record[23 + order_type]) order_type++;
    side = 0;
    while (!record[39 + side]) side++;
    maximum = {13'd0, record[61:43]};

    for (int t = 0; t < 16; t++)
      probe(symbol, firm, record[23 + t] ? REASON_ACCEPT : REASON_PERMISSION_ORDER_TYPE, index, 1'b1, 4'(t),
            2'(side), maximum);
    for (int s = 0; s < 4; s++) begin
      if (s == side) continue;
      probe(symbol, firm, record[39 + s] ? REASON_ACCEPT : REASON_PERMISSION_SIDE, index, 1'b1,
            4'(order_type), 2'(s), maximum);
    end
    probe(symbol, firm, REASON_PERMISSION_QUANTITY, index, 1'b1, 4'(order_type), 2'(side), maximum + 1);
  endtask

  // Two records of every way lie at complementary addresses, and seven more on
  // a path between them that flips one address bit at a time. A stuck address
  // bit of the SRAM joins two neighbours into one word and loses a record.
  function automatic logic [7:0] path_address(logic [7:0] start, int step);
    return start ^ 8'((2 << step) - 1);
  endfunction

  task automatic test_ways();
    logic [6:0] segments[2];
    logic [63:0] symbols[8][4][2];
    logic [15:0] firms[8][4][2];
    logic [15:0] indexes[8][4][2];
    logic [63:0] permissions[8][4][2];
    logic [63:0] path_symbols[8][4][7];
    logic [15:0] path_indexes[8][4][7];
    logic [15:0] path_firms[8][4][7];
    logic [63:0] carriers[2];
    logic [47:0] fields;
    logic [3:0] lot_class;
    logic [7:0] address;
    logic [7:0] offset;
    logic [15:0] order_types;
    logic [3:0] sides;
    logic [18:0] maximum;
    int mask;
    real load_pclk_ns;

    load_pclk_ns = pclk_ns;

    // two open segments that differ in every bit the table's size uses
    mask = (1 << $clog2(NUM_SEGMENTS)) - 1;
    segments[0] = 7'(mask - (NUM_SEGMENTS - 1));
    segments[1] = 7'(NUM_SEGMENTS - 1);
    foreach (segments[i]) begin
      write_phase(segments[i], 1'b0, open_phase());
      write_phase(segments[i], 1'b1, open_phase());
    end

    // Instruments first and permissions after, because a permission write
    // launches later in the reserved slot, and an instrument write right after
    // it would miss the next slot.
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 4; w++) begin
        symbols[b][w][0] = symbol_in_bank(b);
        address = instrument_address(w, symbols[b][w][0]);
        offset = address ^ instrument_address(0, symbols[b][w][0]);
        symbols[b][w][1] = symbol_placed(b, w, ~address, ~offset, 1'b1);
        fields = {random_word(), 16'(random_word())};
        lot_class = 4'(random_word());
        indexes[b][w][0] = fields[15:0];
        indexes[b][w][1] = ~fields[15:0];
        write_instrument(instrument_record(symbols[b][w][0], fields[15:0], segments[0], lot_class, fields[31:16],
                                           fields[47:32], 2'b01), w);
        write_instrument(instrument_record(symbols[b][w][1], ~fields[15:0], segments[1], ~lot_class,
                                           ~fields[31:16], ~fields[47:32], 2'b10), w);
        for (int k = 0; k < 7; k++) begin
          path_symbols[b][w][k] = symbol_placed(b, w, path_address(address, k));
          path_indexes[b][w][k] = 16'(random_word());
          write_instrument(instrument_of(path_symbols[b][w][k], path_indexes[b][w][k], segments[0], 2'b11), w);
        end
      end
    end

    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 4; w++) begin
        address = 8'(random_word());
        firms[b][w][0] = firm_placed(segments[0], b, w, address);
        firms[b][w][1] = firm_placed(segments[1], b, w, ~address);
        order_types = 16'h1 << random_range(15, 0);
        sides = 4'h1 << random_range(3, 0);
        maximum = 19'(random_range(19'h3_FFFE, 1));
        permissions[b][w][0] = permission_record(firms[b][w][0], segments[0], ~order_types, ~sides, maximum,
                                                 2'b01);
        permissions[b][w][1] = permission_record(firms[b][w][1], segments[1], order_types, sides, ~maximum,
                                                 2'b10);
        write_permission(permissions[b][w][0], w);
        write_permission(permissions[b][w][1], w);
        for (int k = 0; k < 7; k++) begin
          path_firms[b][w][k] = firm_placed(segments[0], b, w, path_address(address, k));
          write_permission(open_permission(path_firms[b][w][k], segments[0], 2'b11), w);
        end
      end
    end

    // instruments live in both versions, to look up each permission where it is not live
    foreach (carriers[i]) begin
      carriers[i] = symbol_in_bank(int'(random_range(7, 0)));
      write_instrument(instrument_of(carriers[i], 16'(16'hCA00 + i), segments[i], 2'b11),
                       model.free_way(TABLE_INSTRUMENT, carriers[i], '0, '0));
    end

    // version 0 reads the first record of every pair and the paths, version 1 the second record
    for (int i = 0; i < 2; i++) begin
      if (i == 1) flip_epoch();
      pclk_ns = 10.0;
      for (int b = 0; b < 8; b++) begin
        for (int w = 0; w < 4; w++) begin
          probe_permission(symbols[b][w][i], firms[b][w][i], indexes[b][w][i], permissions[b][w][i]);
          probe(symbols[b][w][1 - i], firms[b][w][1 - i], REASON_INSTRUMENT_MISS);
          probe(carriers[1 - i], firms[b][w][1 - i], REASON_PERMISSION_MISS);
          if (i == 0) begin
            for (int k = 0; k < 7; k++)
              probe(path_symbols[b][w][k], path_firms[b][w][k], REASON_ACCEPT, path_indexes[b][w][k], 1'b1);
          end
        end
      end
      wait_settled();
      pclk_ns = load_pclk_ns;
    end
  endtask

  // each run in a process of its own, which keeps the simulator's generated functions small
  bit test_started = 1'b0;
  bit test_done = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "positions") begin
      test_positions();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reasons") begin
      test_reasons();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "writes") begin
      test_writes();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "flip") begin
      test_flip();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apb") begin
      test_apb();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "phase") begin
      test_phase();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ways") begin
      test_ways();
      test_done = 1'b1;
    end
  end

  // run control
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) random_state = (32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9)) | 32'd1;
    if (test_name == "workload" || test_name == "resets") pclk_ns = 10.0;
    else if (test_name == "phase" || test_name == "ways") pclk_ns = period_ns;
    else pclk_ns = 2.9 * period_ns;
    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "resets": watchdog_ns = 80000.0;
      "phase", "ways": watchdog_ns = 60000.0;
      default: watchdog_ns = 30000.0;
    endcase
    foreach (staged_word_known[i]) staged_word_known[i] = 1'b0;
    foreach (reason_count[i]) reason_count[i] = 0;
    configured = 1'b1;
    $display("test %s: clk %0.3f ns, pclk %0.3f ns", test_name, period_ns, pclk_ns);

    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, watchdog_ns);
        $finish;
      end
    join_none

    startup();
    case (test_name)
      "workload", "positions", "reasons", "writes", "flip", "core_reset", "apb_reset", "resets", "apb", "phase", "ways":
        test_started = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1'b1;
      end
    endcase
    wait (test_done);

    repeat (40) @(posedge clk);
    if (outstanding.size() != 0) fail($sformatf("%0d verdicts still outstanding", outstanding.size()));
    if (latency_max != latency_min) fail($sformatf("latency varied from %0d to %0d", latency_min, latency_max));
    if (test_name == "workload") $display("FIGURE latency_cycles %0d", latency_max);
    $display("%s: %0d verdicts checked, %0d discarded by resets, %0d errors", test_name, verdict_total,
             discarded_total, error_count);
    if (verdict_total == 0) fail("no verdict was checked");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
