`timescale 1ns/1ps

module bank_clear_tb;

  import rdr_hash_pkg::INST_WAY_ROWS;

  localparam int CLEAR_EDGES = 256;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         inst_req_valid;
  logic [7:0]   inst_req_bucket;
  logic [63:0]  inst_req_key;
  logic         inst_req_version;
  logic         inst_rsp_valid;
  logic         inst_rsp_hit;
  logic [15:0]  inst_rsp_index;
  logic [6:0]   inst_rsp_segment;
  logic [3:0]   inst_rsp_lot_class;
  logic [15:0]  inst_rsp_collar_low;
  logic [15:0]  inst_rsp_collar_high;
  logic         perm_req_valid;
  logic [7:0]   perm_req_bucket;
  logic [15:0]  perm_req_firm;
  logic [6:0]   perm_req_segment;
  logic         perm_req_version;
  logic [3:0]   perm_req_order_type;
  logic [1:0]   perm_req_side;
  logic [31:0]  perm_req_quantity;
  logic [3:0]   perm_req_lot_class;
  logic         perm_rsp_valid;
  logic         perm_rsp_accept;
  logic [4:0]   perm_rsp_reason;
  logic         upd_valid;
  logic [1:0]   upd_table;
  logic [1:0]   upd_way;
  logic [7:0]   upd_address;
  logic [127:0] upd_data;

  rdr_bank dut (.*);

  always #0.5 clk = ~clk;

  typedef struct packed {
    int          due;
    logic        hit;
    logic [58:0] fields;
  } inst_expect_t;

  typedef struct packed {
    int         due;
    logic [4:0] reason;
  } perm_expect_t;

  inst_expect_t inst_expected [$];
  perm_expect_t perm_expected [$];

  int cycle = 0;
  int clear_edge = 0;
  int checking = 0;
  int errors = 0;
  int inst_checked = 0;
  int perm_checked = 0;

  // edges counted as the bank samples them, rst_n being driven at the falling edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) clear_edge++;
    else clear_edge = 0;
  end

  function automatic logic [7:0] inst_slot(int way, logic [7:0] bucket, logic [63:0] key);
    logic [7:0] address = bucket;
    if (way > 0) begin
      for (int i = 0; i < 8; i++) begin
        address[i] = address[i] ^ (^(key & INST_WAY_ROWS[way-1][i]));
      end
    end
    return address;
  endfunction

  function automatic logic [127:0] inst_record(logic [63:0] key, logic [15:0] index);
    return {3'b000, 2'b01, index ^ 16'h3c3c, index ^ 16'h00ff, index[3:0], 7'(index), index, key};
  endfunction

  // stimulus, driven at the falling edge
  task automatic next();
    @(negedge clk);
    inst_req_valid = 1'b0;
    perm_req_valid = 1'b0;
    upd_valid = 1'b0;
    inst_req_bucket = 8'($urandom);
    inst_req_key = {$urandom, $urandom};
    inst_req_version = 1'($urandom);
    perm_req_bucket = 8'($urandom);
    perm_req_firm = 16'($urandom);
    perm_req_segment = 7'($urandom);
    perm_req_version = 1'($urandom);
    perm_req_order_type = 4'($urandom);
    perm_req_side = 2'($urandom);
    perm_req_quantity = $urandom;
    perm_req_lot_class = 4'($urandom);
    upd_table = 2'($urandom);
    upd_way = 2'($urandom);
    upd_address = 8'($urandom);
    upd_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // the request is taken at the next rising edge, bank edge 0
  task automatic inst_lookup(logic [7:0] bucket, logic [63:0] key, logic hit, logic [127:0] record);
    inst_expect_t entry;
    entry.due = cycle + 4;
    entry.hit = hit;
    entry.fields = hit ? record[122:64] : '0;
    inst_expected.push_back(entry);
    inst_req_valid = 1'b1;
    inst_req_bucket = bucket;
    inst_req_key = key;
    inst_req_version = 1'b0;
  endtask

  task automatic perm_lookup(logic [6:0] segment, logic [4:0] reason);
    perm_expect_t entry;
    entry.due = cycle + 4;
    entry.reason = reason;
    perm_expected.push_back(entry);
    perm_req_valid = 1'b1;
    perm_req_segment = segment;
    perm_req_version = 1'b0;
  endtask

  task automatic inst_write(logic [1:0] way, logic [7:0] address, logic [127:0] record);
    upd_valid = 1'b1;
    upd_table = 2'd0;
    upd_way = way;
    upd_address = address;
    upd_data = record;
  endtask

  // reset, then stop short of the given clear edge, so that a request driven
  // next is taken at that edge
  task automatic reset_until(int edge_number);
    next();
    rst_n = 1'b0;
    checking = 0;
    repeat (3) next();
    checking = 1;
    repeat (3) next();
    rst_n = 1'b1;
    repeat (edge_number - 1) next();
    if (clear_edge != edge_number - 1) begin
      errors++;
      $display("error: clear edge %0d where %0d was due", clear_edge, edge_number - 1);
    end
  endtask

  // responses at every falling edge, from the third edge of a reset on
  always @(negedge clk) begin
    if (checking != 0) begin
      if ($isunknown({inst_rsp_valid, inst_rsp_hit, inst_rsp_index, inst_rsp_segment, inst_rsp_lot_class,
                      inst_rsp_collar_low, inst_rsp_collar_high, perm_rsp_valid, perm_rsp_accept,
                      perm_rsp_reason})) begin
        errors++;
        $display("error: edge %0d: unknown response", cycle);
      end
      if (inst_rsp_valid) begin
        if (inst_expected.size() == 0 || inst_expected[0].due != cycle) begin
          errors++;
          $display("error: edge %0d: instrument response without a request due", cycle);
        end else begin
          inst_expect_t front;
          front = inst_expected.pop_front();
          inst_checked++;
          if (inst_rsp_hit !== front.hit
              || {inst_rsp_collar_high, inst_rsp_collar_low, inst_rsp_lot_class, inst_rsp_segment, inst_rsp_index}
                 !== front.fields) begin
            errors++;
            $display("error: edge %0d: instrument response hit %b index %h, expected hit %b index %h", cycle,
                     inst_rsp_hit, inst_rsp_index, front.hit, front.fields[15:0]);
          end
        end
      end else if ({inst_rsp_hit, inst_rsp_index, inst_rsp_segment, inst_rsp_lot_class, inst_rsp_collar_low,
                    inst_rsp_collar_high} !== '0) begin
        errors++;
        $display("error: edge %0d: instrument response not zero while its valid is low", cycle);
      end
      if (perm_rsp_valid) begin
        if (perm_expected.size() == 0 || perm_expected[0].due != cycle) begin
          errors++;
          $display("error: edge %0d: permission response without a request due", cycle);
        end else begin
          perm_expect_t front;
          front = perm_expected.pop_front();
          perm_checked++;
          if (perm_rsp_reason !== front.reason || perm_rsp_accept !== (front.reason == 5'd0)) begin
            errors++;
            $display("error: edge %0d: permission reason %0d accept %b, expected reason %0d", cycle,
                     perm_rsp_reason, perm_rsp_accept, front.reason);
          end
        end
      end else if ({perm_rsp_accept, perm_rsp_reason} !== '0) begin
        errors++;
        $display("error: edge %0d: permission response not zero while its valid is low", cycle);
      end
      if (inst_expected.size() != 0 && inst_expected[0].due < cycle + 1) begin
        errors++;
        $display("error: edge %0d: instrument response missing", cycle);
        void'(inst_expected.pop_front());
      end
      if (perm_expected.size() != 0 && perm_expected[0].due < cycle + 1) begin
        errors++;
        $display("error: edge %0d: permission response missing", cycle);
        void'(perm_expected.pop_front());
      end
    end
  end

  int case_errors;
  int case_inst;
  int case_perm;
  int case_enabled;
  int case_pulses;
  int case_monitor_errors;

  // Counts are read a quarter cycle after the falling edge, at which the
  // monitors add up their pulses.
  task automatic begin_case();
    #0.25;
    case_errors = errors;
    case_inst = inst_checked;
    case_perm = perm_checked;
    case_enabled = sram_clock_totals_pkg::enabled_edges;
    case_pulses = sram_clock_totals_pkg::pulses;
    case_monitor_errors = sram_clock_totals_pkg::errors;
  endtask

  // one line a case, with the macro clock pulses of all eight SRAMs
  task automatic end_case(string name);
    int failures;
    repeat (8) next();
    #0.25;
    failures = errors - case_errors + sram_clock_totals_pkg::errors - case_monitor_errors;
    if (inst_checked - case_inst == 0 || perm_checked - case_perm == 0) begin
      failures++;
      $display("error: %s: no response was checked", name);
    end
    errors += sram_clock_totals_pkg::errors - case_monitor_errors;
    $display("%s %s: %0d instrument and %0d permission responses, macro clock pulses %0d on %0d enabled edges of the eight SRAMs, %0d errors",
             failures == 0 ? "PASS" : "FAIL", name, inst_checked - case_inst, perm_checked - case_perm,
             sram_clock_totals_pkg::pulses - case_pulses, sram_clock_totals_pkg::enabled_edges - case_enabled,
             failures);
  endtask

  initial begin
    #3000;
    $display("FAIL watchdog");
    $fatal(1);
  end

  initial begin
    string        which;
    logic [63:0]  first_key;
    logic [63:0]  second_key;
    logic [7:0]   first_bucket;
    logic [7:0]   second_bucket;
    logic [127:0] first_record;
    logic [127:0] second_record;

    first_key = 64'h4142_4344_2020_2020;
    second_key = 64'h5859_5a20_2020_2020;
    first_bucket = 8'h3d;
    second_bucket = 8'hc6;
    first_record = inst_record(first_key, 16'h0123);
    second_record = inst_record(second_key, 16'h0456);

    if (!$value$plusargs("case=%s", which)) which = "allowed";
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    next();

    // The clear still writes at the edge before its last, so a lookup there
    // is barred and only the bank's assertion judges it. The run's exit and
    // its log are read by the make target.
    if (which == "barred") begin
      reset_until(CLEAR_EDGES - 1);
      inst_lookup(first_bucket, first_key, 1'b0, '0);
      checking = 0;
      repeat (8) next();
      $display("BARRED lookup_before_last_clear_edge: instrument lookup taken at clear edge %0d", CLEAR_EDGES - 1);
      $finish;
    end

    // lookups at the last clear edge, where every table reads as cleared
    begin_case();
    reset_until(CLEAR_EDGES);
    inst_lookup(first_bucket, first_key, 1'b0, '0);
    perm_lookup(7'd5, 5'd3);
    next();
    inst_write(2'd3, inst_slot(3, first_bucket, first_key), first_record);
    perm_lookup(7'(rdr_pkg::NUM_SEGMENTS + 1), 5'd2);
    next();
    inst_lookup(first_bucket, first_key, 1'b1, first_record);
    end_case("lookup_at_last_clear_edge");

    // a write at the last clear edge and lookups at the edge after it; the
    // earlier record must be gone, because the reset clears every way again
    begin_case();
    reset_until(CLEAR_EDGES);
    inst_write(2'd1, inst_slot(1, second_bucket, second_key), second_record);
    perm_lookup(7'd9, 5'd3);
    next();
    inst_lookup(second_bucket, second_key, 1'b1, second_record);
    perm_lookup(7'd5, 5'd3);
    next();
    inst_lookup(first_bucket, first_key, 1'b0, '0);
    end_case("lookup_after_last_clear_edge");

    if (errors == 0) begin
      $display("PASS bank_clear: every case");
    end else begin
      $display("FAIL bank_clear: %0d errors", errors);
      $error("bank_clear: %0d errors", errors);
    end
    $finish;
  end

endmodule
