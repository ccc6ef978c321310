`timescale 1ns/1ps

module bank_smoke_tb #(
  parameter int NUM_SEGMENTS = rdr_pkg::NUM_SEGMENTS
);

  import rdr_hash_pkg::INST_WAY_ROWS;
  import rdr_hash_pkg::PERM_WAY_ROWS;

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

  rdr_bank #(
    .NUM_SEGMENTS (NUM_SEGMENTS)
  ) dut (.*);

  always #0.5 clk = ~clk;

  // reference state
  logic [127:0] inst_table [4][256];
  logic [63:0]  perm_table [4][256];
  logic [63:0]  phase_table [128][2];

  typedef struct packed {
    logic [31:0] due;
    logic        hit;
    logic [58:0] fields;
  } inst_expect_t;

  typedef struct packed {
    logic [31:0] due;
    logic [4:0]  reason;
  } perm_expect_t;

  inst_expect_t inst_expected [$];
  perm_expect_t perm_expected [$];

  int cycle = 0;
  int errors = 0;
  int checking = 0;
  int reason_seen [12];
  int two_way_hits = 0;
  int inst_checked = 0;
  int perm_checked = 0;

  logic [63:0] keys [16];
  logic [7:0]  buckets [16];
  logic [15:0] firms [8];
  logic [6:0]  segments [8];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [7:0] inst_slot(int way, logic [7:0] bucket, logic [63:0] key);
    logic [7:0] address = bucket;
    if (way > 0) begin
      for (int i = 0; i < 8; i++) begin
        address[i] = address[i] ^ (^(key & INST_WAY_ROWS[way-1][i]));
      end
    end
    return address;
  endfunction

  function automatic logic [7:0] perm_slot(int way, logic [7:0] bucket, logic [22:0] key);
    logic [7:0] address = bucket;
    if (way > 0) begin
      for (int i = 0; i < 8; i++) begin
        address[i] = address[i] ^ (^(key & PERM_WAY_ROWS[way-1][i]));
      end
    end
    return address;
  endfunction

  function automatic logic [4:0] expected_reason(logic [7:0] bucket, logic [15:0] firm, logic [6:0] segment,
                                                 logic version, logic [3:0] order_type, logic [1:0] side,
                                                 logic [31:0] quantity, logic [3:0] lot_class);
    logic [63:0] phase;
    logic [63:0] record;
    if (int'(segment) >= NUM_SEGMENTS) return 5'd2;
    phase = phase_table[segment][version];
    if (phase[3:0] == 4'd0) return 5'd3;
    if (!phase[4 + int'(order_type)]) return 5'd4;
    if (!phase[20 + int'(side)]) return 5'd5;
    if (!phase[24 + int'(lot_class)]) return 5'd6;
    if (quantity > {8'd0, phase[63:40]}) return 5'd7;
    for (int way = 0; way < 4; way++) begin
      record = perm_table[way][perm_slot(way, bucket, {segment, firm})];
      if (record[22:0] == {segment, firm} && record[62 + int'(version)]) begin
        if (!record[23 + int'(order_type)]) return 5'd9;
        if (!record[39 + int'(side)]) return 5'd10;
        if (quantity > {13'd0, record[61:43]}) return 5'd11;
        return 5'd0;
      end
    end
    return 5'd8;
  endfunction

  // stimulus, driven at the falling edge
  task automatic idle();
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

  task automatic next();
    @(negedge clk);
    idle();
  endtask

  task automatic inst_lookup(logic [7:0] bucket, logic [63:0] key, logic version);
    inst_expect_t expect_entry;
    logic [127:0] record;
    int match_count = 0;
    expect_entry = '0;
    expect_entry.due = 32'(cycle + 4);
    for (int way = 0; way < 4; way++) begin
      record = inst_table[way][inst_slot(way, bucket, key)];
      if (record[63:0] == key && record[123 + int'(version)]) begin
        match_count++;
        if (!expect_entry.hit) begin
          expect_entry.hit = 1'b1;
          expect_entry.fields = record[122:64];
        end
      end
    end
    if (match_count > 1) two_way_hits++;
    inst_expected.push_back(expect_entry);
    inst_req_valid = 1'b1;
    inst_req_bucket = bucket;
    inst_req_key = key;
    inst_req_version = version;
  endtask

  task automatic perm_lookup(logic [7:0] bucket, logic [15:0] firm, logic [6:0] segment, logic version,
                             logic [3:0] order_type, logic [1:0] side, logic [31:0] quantity, logic [3:0] lot_class);
    perm_expect_t expect_entry;
    expect_entry.due = 32'(cycle + 4);
    expect_entry.reason = expected_reason(bucket, firm, segment, version, order_type, side, quantity, lot_class);
    reason_seen[int'(expect_entry.reason)]++;
    perm_expected.push_back(expect_entry);
    perm_req_valid = 1'b1;
    perm_req_bucket = bucket;
    perm_req_firm = firm;
    perm_req_segment = segment;
    perm_req_version = version;
    perm_req_order_type = order_type;
    perm_req_side = side;
    perm_req_quantity = quantity;
    perm_req_lot_class = lot_class;
  endtask

  task automatic write(logic [1:0] table_code, logic [1:0] way, logic [7:0] address, logic [127:0] data);
    upd_valid = 1'b1;
    upd_table = table_code;
    upd_way = way;
    upd_address = address;
    upd_data = data;
    case (table_code)
      2'd0: inst_table[way][address] = data;
      2'd1: perm_table[way][address] = data[63:0];
      default: begin
        if (int'(address[6:0]) < NUM_SEGMENTS) phase_table[address[6:0]][way[0]] = data[63:0];
      end
    endcase
  endtask

  function automatic logic [127:0] inst_record(logic [63:0] key, logic [15:0] index, logic [6:0] segment,
                                               logic [1:0] live);
    return {3'b000, live, index ^ 16'h5a5a, index ^ 16'h0ff0, index[3:0], segment, index, key};
  endfunction

  function automatic logic [63:0] perm_record(logic [15:0] firm, logic [6:0] segment, logic [15:0] order_types,
                                              logic [3:0] sides, logic [18:0] quantity, logic [1:0] live);
    return {live, quantity, sides, order_types, segment, firm};
  endfunction

  function automatic logic [63:0] phase_entry(logic [3:0] code, logic [15:0] order_types, logic [3:0] sides,
                                              logic [15:0] lot_classes, logic [23:0] quantity);
    return {quantity, lot_classes, sides, order_types, code};
  endfunction

  // response checks at every falling edge
  always @(negedge clk) begin
    if (checking != 0) begin
      if ($isunknown({inst_rsp_valid, inst_rsp_hit, inst_rsp_index, inst_rsp_segment, inst_rsp_lot_class,
                      inst_rsp_collar_low, inst_rsp_collar_high, perm_rsp_valid, perm_rsp_accept, perm_rsp_reason,
                      scan_out})) begin
        errors++;
        $display("ERROR cycle %0d: unknown output", cycle);
      end
      if (inst_rsp_valid) begin
        inst_expect_t front;
        if (inst_expected.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: instrument response without request", cycle);
        end else begin
          front = inst_expected.pop_front();
          inst_checked++;
          if (front.due != 32'(cycle) || inst_rsp_hit != front.hit
              || {inst_rsp_collar_high, inst_rsp_collar_low, inst_rsp_lot_class, inst_rsp_segment, inst_rsp_index}
                 != front.fields) begin
            errors++;
            $display("ERROR cycle %0d: instrument response due %0d hit %0b/%0b index %h/%h", cycle, front.due,
                     inst_rsp_hit, front.hit, inst_rsp_index, front.fields[15:0]);
          end
        end
      end else if ({inst_rsp_hit, inst_rsp_index, inst_rsp_segment, inst_rsp_lot_class, inst_rsp_collar_low,
                    inst_rsp_collar_high} != '0) begin
        errors++;
        $display("ERROR cycle %0d: instrument response not zero while invalid", cycle);
      end
      if (perm_rsp_valid) begin
        perm_expect_t front;
        if (perm_expected.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: permission response without request", cycle);
        end else begin
          front = perm_expected.pop_front();
          perm_checked++;
          if (front.due != 32'(cycle) || perm_rsp_reason != front.reason || perm_rsp_accept != (front.reason == 5'd0)) begin
            errors++;
            $display("ERROR cycle %0d: permission response due %0d reason %0d/%0d accept %0b", cycle, front.due,
                     perm_rsp_reason, front.reason, perm_rsp_accept);
          end
        end
      end else if ({perm_rsp_accept, perm_rsp_reason} != '0) begin
        errors++;
        $display("ERROR cycle %0d: permission response not zero while invalid", cycle);
      end
      if (inst_expected.size() != 0 && inst_expected[0].due < 32'(cycle + 1)) begin
        errors++;
        $display("ERROR cycle %0d: instrument response missing", cycle);
        void'(inst_expected.pop_front());
      end
      if (perm_expected.size() != 0 && perm_expected[0].due < 32'(cycle + 1)) begin
        errors++;
        $display("ERROR cycle %0d: permission response missing", cycle);
        void'(perm_expected.pop_front());
      end
    end
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  initial begin
    logic [1:0]  way;
    logic [6:0]  segment;
    logic [63:0] key;
    logic [31:0] quantity;
    int          pick;
    int          table_choice;

    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    idle();
    for (int i = 0; i < 16; i++) begin
      keys[i] = {$urandom, $urandom};
      buckets[i] = 8'($urandom);
    end
    for (int i = 0; i < 8; i++) begin
      firms[i] = 16'($urandom);
      segments[i] = 7'(i * 9);
    end
    segments[7] = 7'(NUM_SEGMENTS + 3);
    for (int way = 0; way < 4; way++) begin
      for (int address = 0; address < 256; address++) begin
        inst_table[way][address] = '0;
        perm_table[way][address] = '0;
      end
    end
    for (int segment = 0; segment < 128; segment++) begin
      phase_table[segment][0] = '0;
      phase_table[segment][1] = '0;
    end

    // reset and clear
    repeat (5) next();
    rst_n = 1'b1;
    checking = 1;
    repeat (258) next();

    // everything misses or is closed after the clear
    for (int i = 0; i < 8; i++) begin
      inst_lookup(buckets[i], keys[i], 1'(i));
      perm_lookup(8'($urandom), firms[i], segments[i], 1'(i), 4'd0, 2'd0, 32'd1, 4'd0);
      next();
    end

    // instrument records: key 0 only in version 0, key 1 in two ways, key 2 in way 3 only in version 1
    write(2'd0, 2'd0, inst_slot(0, buckets[0], keys[0]), inst_record(keys[0], 16'h1000, 7'd9, 2'b01));
    next();
    write(2'd0, 2'd1, inst_slot(1, buckets[1], keys[1]), inst_record(keys[1], 16'h1101, 7'd18, 2'b11));
    next();
    write(2'd0, 2'd3, inst_slot(3, buckets[1], keys[1]), inst_record(keys[1], 16'h1103, 7'd27, 2'b11));
    next();
    write(2'd0, 2'd3, inst_slot(3, buckets[2], keys[2]), inst_record(keys[2], 16'h1203, 7'd36, 2'b10));
    next();
    write(2'd0, 2'd2, inst_slot(2, buckets[2], keys[2]), inst_record(keys[2] ^ 64'd1, 16'h1202, 7'd36, 2'b11));
    next();
    for (int i = 0; i < 3; i++) begin
      inst_lookup(buckets[i], keys[i], 1'b0);
      next();
      inst_lookup(buckets[i], keys[i], 1'b1);
      next();
    end
    inst_lookup(buckets[2], keys[2] ^ 64'd1, 1'b0);
    next();

    // phase entries that fail in each phase check, segment 0 open in version 0 only
    write(2'd2, 2'd0, 8'(segments[0]), 128'(phase_entry(4'd1, 16'hffff, 4'hf, 16'hffff, 24'd5000)));
    next();
    write(2'd2, 2'd0, 8'(segments[1]), 128'(phase_entry(4'd2, 16'hfffe, 4'hf, 16'hffff, 24'hffffff)));
    next();
    write(2'd2, 2'd0, 8'(segments[2]), 128'(phase_entry(4'd3, 16'hffff, 4'he, 16'hffff, 24'hffffff)));
    next();
    write(2'd2, 2'd0, 8'(segments[3]), 128'(phase_entry(4'd4, 16'hffff, 4'hf, 16'hfffe, 24'hffffff)));
    next();
    write(2'd2, 2'd1, 8'(segments[0]), 128'(phase_entry(4'd0, 16'hffff, 4'hf, 16'hffff, 24'hffffff)));
    next();

    // a segment past the table is ignored, not folded onto a lower one
    write(2'd2, 2'd0, 8'(NUM_SEGMENTS + int'(segments[4])), 128'(phase_entry(4'd5, 16'hffff, 4'hf, 16'hffff, 24'hffffff)));
    next();

    // permission records of firm 0 in segment 0, with a shadowed copy in a lower way
    write(2'd1, 2'd0, perm_slot(0, 8'd7, {segments[0], firms[0]}),
          128'(perm_record(firms[0], segments[0], 16'h00ff, 4'h3, 19'd3000, 2'b10)));
    next();
    write(2'd1, 2'd2, perm_slot(2, 8'd7, {segments[0], firms[0]}),
          128'(perm_record(firms[0], segments[0], 16'h00fe, 4'h3, 19'd3000, 2'b01)));
    next();
    write(2'd1, 2'd3, perm_slot(3, 8'd7, {segments[0], firms[0]}),
          128'(perm_record(firms[0], segments[0], 16'hffff, 4'hf, 19'h7ffff, 2'b01)));
    next();

    // every reason code
    perm_lookup(8'd7, firms[0], segments[0], 1'b0, 4'd1, 2'd1, 32'd3000, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[7], 1'b0, 4'd1, 2'd1, 32'd3000, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[0], 1'b1, 4'd1, 2'd1, 32'd3000, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[1], 1'b0, 4'd0, 2'd1, 32'd3000, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[2], 1'b0, 4'd1, 2'd0, 32'd3000, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[3], 1'b0, 4'd1, 2'd1, 32'd3000, 4'd0);
    next();
    perm_lookup(8'd7, firms[0], segments[0], 1'b0, 4'd1, 2'd1, 32'd5001, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[4], 1'b0, 4'd1, 2'd1, 32'd1, 4'd2);
    next();
    perm_lookup(8'd7, firms[1], segments[0], 1'b0, 4'd1, 2'd1, 32'd1, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[0], 1'b0, 4'd0, 2'd1, 32'd1, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[0], 1'b0, 4'd1, 2'd2, 32'd1, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[0], 1'b0, 4'd1, 2'd1, 32'd3001, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[0], 1'b0, 4'd1, 2'd1, 32'd2999, 4'd2);
    next();
    perm_lookup(8'd7, firms[0], segments[0], 1'b0, 4'd1, 2'd1, 32'd5000, 4'd2);
    next();

    // quantities past the 19-bit and 24-bit maxima
    write(2'd1, 2'd1, perm_slot(1, 8'd9, {segments[1], firms[2]}),
          128'(perm_record(firms[2], segments[1], 16'hffff, 4'hf, 19'h7ffff, 2'b11)));
    next();
    perm_lookup(8'd9, firms[2], segments[1], 1'b0, 4'd1, 2'd3, 32'h0007ffff, 4'd15);
    next();
    perm_lookup(8'd9, firms[2], segments[1], 1'b0, 4'd1, 2'd3, 32'h00080000, 4'd15);
    next();
    perm_lookup(8'd9, firms[2], segments[1], 1'b0, 4'd1, 2'd3, 32'h01000000, 4'd15);
    next();

    // mixed traffic every cycle
    for (int step = 0; step < 3000; step++) begin
      table_choice = ($urandom % 8 == 0) ? int'($urandom % 3) : 3;
      if (table_choice == 0) begin
        pick = int'($urandom % 16);
        key = ($urandom % 4 == 0) ? keys[(pick + 1) % 16] : keys[pick];
        way = 2'($urandom);
        write(2'd0, way, inst_slot(int'(way), buckets[pick], keys[pick]),
              inst_record(key, 16'($urandom), segments[$urandom % 8], 2'($urandom)));
      end else if (table_choice == 1) begin
        pick = int'($urandom % 8);
        way = 2'($urandom);
        segment = segments[$urandom % 8];
        write(2'd1, way, perm_slot(int'(way), 8'(pick), {segment, firms[pick]}),
              128'(perm_record(firms[pick], segment, ($urandom % 2 == 0) ? 16'($urandom) : 16'hffff,
                               ($urandom % 2 == 0) ? 4'($urandom) : 4'hf, 19'($urandom % 8192), 2'($urandom))));
      end else if (table_choice == 2) begin
        pick = int'($urandom % 8);
        write(2'd2, 2'($urandom), 8'(segments[pick]), 128'(phase_entry(4'($urandom % 3), ~16'($urandom % 2),
              ~4'($urandom % 2), ~16'($urandom % 3), 24'($urandom % 16384))));
      end
      if (table_choice != 0 && $urandom % 4 != 0) begin
        pick = int'($urandom % 16);
        inst_lookup(buckets[pick], ($urandom % 8 == 0) ? keys[(pick + 3) % 16] : keys[pick], 1'($urandom));
      end
      if (table_choice == 0 || table_choice == 3) begin
        if ($urandom % 4 != 0) begin
          pick = int'($urandom % 8);
          quantity = ($urandom % 16 == 0) ? $urandom : $urandom % 16384;
          perm_lookup(8'(pick), ($urandom % 8 == 0) ? firms[(pick + 1) % 8] : firms[pick], segments[$urandom % 8],
                      1'($urandom), 4'($urandom), 2'($urandom), quantity, 4'($urandom));
        end
      end
      next();
    end

    repeat (8) next();
    for (int code = 0; code < 12; code++) begin
      if (code != 1 && reason_seen[code] == 0) begin
        errors++;
        $display("ERROR reason %0d never produced", code);
      end
    end
    if (two_way_hits == 0) begin
      errors++;
      $display("ERROR no lookup matched two ways");
    end
    if (inst_expected.size() != 0 || perm_expected.size() != 0) begin
      errors++;
      $display("ERROR responses outstanding at the end");
    end
    $display("FIGURE inst_responses %0d", inst_checked);
    $display("FIGURE perm_responses %0d", perm_checked);
    $display("FIGURE two_way_hits %0d", two_way_hits);
    for (int code = 0; code < 12; code++) begin
      $display("FIGURE reason_%0d %0d", code, reason_seen[code]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
