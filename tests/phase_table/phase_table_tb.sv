`timescale 1ns/1ps

module phase_table_tb;

  localparam int NUM_SEGMENTS = rdr_pkg::NUM_SEGMENTS;
  localparam logic [15:0] FIRM = 16'h3c5a;
  localparam logic [18:0] PERMISSION_MAXIMUM = 19'h7ffff;
  localparam logic [15:0] OTHER_FIRM = 16'h3c50;

  // check groups, fields first
  localparam int PHASE_CODE = 0;
  localparam int ORDER_TYPES = 1;
  localparam int SIDES = 2;
  localparam int LOT_CLASSES = 3;
  localparam int MAXIMUM = 4;
  localparam int CLEAR = 5;
  localparam int READBACK = 6;
  localparam int OTHER_WRITES = 7;
  localparam int GROUPS = 8;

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

  real half_period = 0.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  typedef struct packed {
    logic [3:0]  order_type;
    logic [1:0]  side;
    logic [3:0]  lot_class;
    logic [31:0] quantity;
  } order_t;

  typedef struct {
    int          due;
    int          segment;
    int          version;
    int          group;
    logic [63:0] entry;
    order_t      order;
    logic [4:0]  reason;
    string       write_text;
    logic [63:0] written;
  } lookup_t;

  logic [63:0] phase_table [NUM_SEGMENTS][2];
  lookup_t     pending [$];

  int cycle = 0;
  int checking = 0;
  int errors = 0;
  int port_errors = 0;

  // results by group and by entry
  int          lookups [GROUPS];
  int          mismatches [GROUPS];
  bit          seen [NUM_SEGMENTS][2][64][2];
  int          entry_mismatches [NUM_SEGMENTS][2];
  logic [63:0] suspects [NUM_SEGMENTS][2];
  logic [63:0] acted_one [NUM_SEGMENTS][2];
  logic [63:0] acted_zero [NUM_SEGMENTS][2];
  int          other_writes = 0;
  int          exposed [NUM_SEGMENTS][2];
  int          overwrites [NUM_SEGMENTS][2];

  always @(posedge clk) cycle <= cycle + 1;

  // entry layout
  function automatic int group_of(int index);
    if (index < 4) return PHASE_CODE;
    if (index < 20) return ORDER_TYPES;
    if (index < 24) return SIDES;
    if (index < 40) return LOT_CLASSES;
    return MAXIMUM;
  endfunction

  function automatic int field_low(int group);
    case (group)
      PHASE_CODE: return 0;
      ORDER_TYPES: return 4;
      SIDES: return 20;
      LOT_CLASSES: return 24;
      default: return 40;
    endcase
  endfunction

  function automatic int field_width(int group);
    case (group)
      PHASE_CODE: return 4;
      ORDER_TYPES: return 16;
      SIDES: return 4;
      LOT_CLASSES: return 16;
      default: return 24;
    endcase
  endfunction

  function automatic string group_name(int group);
    case (group)
      PHASE_CODE: return "phase code";
      ORDER_TYPES: return "order-type mask";
      SIDES: return "side mask";
      LOT_CLASSES: return "lot-class mask";
      MAXIMUM: return "maximum quantity";
      CLEAR: return "cleared entries";
      OTHER_WRITES: return "other-table writes";
      default: return "readback";
    endcase
  endfunction

  function automatic string bit_name(int index);
    int group = group_of(index);
    return $sformatf("%s bit %0d", group_name(group), index - field_low(group));
  endfunction

  // reason for an order in a segment below NUM_SEGMENTS, whose permission
  // record allows every order type and side
  function automatic logic [4:0] expected_reason(logic [63:0] entry, order_t order);
    if (entry[3:0] == 4'd0) return 5'd3;
    if (!entry[4 + int'(order.order_type)]) return 5'd4;
    if (!entry[20 + int'(order.side)]) return 5'd5;
    if (!entry[24 + int'(order.lot_class)]) return 5'd6;
    if (order.quantity > {8'd0, entry[63:40]}) return 5'd7;
    if (order.quantity > {13'd0, PERMISSION_MAXIMUM}) return 5'd11;
    if (order.quantity == 32'd0) return 5'd12;
    if (order.order_type == 4'd1 && order.quantity[31:16] != 16'd0) return 5'd13;
    return 5'd0;
  endfunction

  function automatic string order_text(order_t order);
    return $sformatf("order type %0d, side %0d, lot class %0d, quantity %0d", order.order_type, order.side,
                     order.lot_class, order.quantity);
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

  // bits 127:64 of a phase write carry no record
  task automatic phase_write(int segment, int version, logic [63:0] entry);
    upd_valid = 1'b1;
    upd_table = 2'd2;
    upd_way = 2'(version);
    upd_address = 8'(segment);
    upd_data = {$urandom, $urandom, entry};
    phase_table[segment][version] = entry;
  endtask

  task automatic record_write(logic [1:0] target_table, int address, int way, logic [63:0] record);
    upd_valid = 1'b1;
    upd_table = target_table;
    upd_way = 2'(way);
    upd_address = 8'(address);
    upd_data = {$urandom, $urandom, record};
    other_writes++;
  endtask

  task automatic permission_write(int segment);
    upd_valid = 1'b1;
    upd_table = 2'd1;
    upd_way = 2'd0;
    upd_address = 8'(segment);
    upd_data = {$urandom, $urandom, 2'b11, PERMISSION_MAXIMUM, 4'hf, 16'hffff, 7'(segment), FIRM};
  endtask

  // each segment's permission record stands in way 0 at the segment's own
  // address, so that address is the lookup's bucket
  task automatic lookup(int segment, int version, order_t order, int group, string write_text = "",
                        logic [63:0] written = '0);
    lookup_t item;
    item.due = cycle + 4;
    item.segment = segment;
    item.version = version;
    item.group = group;
    item.entry = phase_table[segment][version];
    item.order = order;
    item.reason = expected_reason(item.entry, order);
    item.write_text = write_text;
    item.written = written;
    if (write_text != "" && expected_reason(written, order) != item.reason) exposed[segment][version]++;
    pending.push_back(item);
    lookups[group]++;
    perm_req_valid = 1'b1;
    perm_req_bucket = 8'(segment);
    perm_req_firm = FIRM;
    perm_req_segment = 7'(segment);
    perm_req_version = 1'(version);
    perm_req_order_type = order.order_type;
    perm_req_side = order.side;
    perm_req_quantity = order.quantity;
    perm_req_lot_class = order.lot_class;
  endtask

  function automatic order_t random_order();
    order_t order;
    order.order_type = 4'($urandom);
    order.side = 2'($urandom);
    order.lot_class = 4'($urandom);
    order.quantity = $urandom;
    return order;
  endfunction

  function automatic int set_bit(logic [15:0] mask, int width);
    int start = int'($urandom % width);
    for (int step = 0; step < width; step++) begin
      if (mask[(start + step) % width]) return (start + step) % width;
    end
    return start;
  endfunction

  // an order that passes every check but the one on bit target
  function automatic order_t aimed_order(logic [63:0] entry, int target);
    order_t order;
    logic [23:0] maximum = entry[63:40];
    int group = group_of(target);
    int offset = target - field_low(group);
    order.order_type = 4'(set_bit(entry[19:4], 16));
    order.side = 2'(set_bit(16'(entry[23:20]), 4));
    order.lot_class = 4'(set_bit(entry[39:24], 16));
    order.quantity = (maximum == 24'd0) ? 32'd1 : 32'd1 + 32'($urandom % ((maximum < 24'd1000) ? maximum : 24'd1000));
    case (group)
      ORDER_TYPES: order.order_type = 4'(offset);
      SIDES: order.side = 2'(offset);
      LOT_CLASSES: order.lot_class = 4'(offset);
      MAXIMUM: order.quantity = entry[target] ? 32'(maximum) : 32'(maximum | (24'd1 << offset));
      default: ;
    endcase
    return order;
  endfunction

  // passing fields around a walking one or zero
  function automatic logic [63:0] walking_entry(int target, logic one);
    int group = group_of(target);
    int offset = target - field_low(group);
    logic [23:0] field = one ? (24'd1 << offset) : ~(24'd1 << offset);
    logic [63:0] entry = '1;
    for (int index = 0; index < field_width(group); index++) begin
      entry[field_low(group) + index] = field[index];
    end
    return entry;
  endfunction

  // a bit explains a mismatch when its flip alone gives the reason seen, and
  // an entry's suspects are the bits that explain all of its mismatches
  task automatic report_mismatch(lookup_t item);
    logic [63:0] explaining = '0;
    int          count = 0;
    int          named = 0;
    for (int index = 0; index < 64; index++) begin
      if (expected_reason(item.entry ^ (64'd1 << index), item.order) == perm_rsp_reason) begin
        explaining[index] = 1'b1;
        count++;
        named = index;
      end
    end
    entry_mismatches[item.segment][item.version]++;
    suspects[item.segment][item.version] &= explaining;
    acted_one[item.segment][item.version] |= explaining & ~item.entry;
    acted_zero[item.segment][item.version] |= explaining & item.entry;
    if (item.write_text != "" && expected_reason(item.written, item.order) == perm_rsp_reason) begin
      overwrites[item.segment][item.version]++;
      $display("ERROR segment %0d version %0d %s: reason %0d, expected %0d (%s), as if the entry held the write's bits 63:0",
               item.segment, item.version, item.write_text, perm_rsp_reason, item.reason, order_text(item.order));
    end else if (count == 1) begin
      $display("ERROR segment %0d version %0d bit %0d (%s) acts as %0d, written as %0d: reason %0d, expected %0d (%s)",
               item.segment, item.version, named, bit_name(named), !item.entry[named], item.entry[named],
               perm_rsp_reason, item.reason, order_text(item.order));
    end else begin
      $display("ERROR segment %0d version %0d entry %h: reason %0d, expected %0d (%s), %s", item.segment,
               item.version, item.entry, perm_rsp_reason, item.reason, order_text(item.order),
               (count == 0) ? "which no single bit explains" : $sformatf("explained by any of %0d bits", count));
    end
  endtask

  // a bit is seen to act when its flip would have changed a reason that matched
  task automatic mark_seen(lookup_t item);
    for (int index = 0; index < 64; index++) begin
      if (expected_reason(item.entry ^ (64'd1 << index), item.order) != item.reason) begin
        seen[item.segment][item.version][index][item.entry[index]] = 1'b1;
      end
    end
  endtask

  // response checks at every falling edge
  always @(negedge clk) begin
    if (checking != 0) begin
      if ($isunknown({inst_rsp_valid, inst_rsp_hit, inst_rsp_index, inst_rsp_segment, inst_rsp_lot_class,
                      inst_rsp_collar_low, inst_rsp_collar_high, perm_rsp_valid, perm_rsp_accept, perm_rsp_reason,
                      scan_out})) begin
        port_errors++;
        $display("ERROR cycle %0d: unknown output", cycle);
      end
      if (inst_rsp_valid || {inst_rsp_hit, inst_rsp_index, inst_rsp_segment, inst_rsp_lot_class, inst_rsp_collar_low,
                             inst_rsp_collar_high} != '0) begin
        port_errors++;
        $display("ERROR cycle %0d: instrument response with no lookup", cycle);
      end
      if (perm_rsp_valid) begin
        lookup_t item;
        if (pending.size() == 0) begin
          port_errors++;
          $display("ERROR cycle %0d: permission response with no lookup", cycle);
        end else begin
          item = pending.pop_front();
          if (item.due != cycle) begin
            port_errors++;
            $display("ERROR cycle %0d: response of segment %0d version %0d due at cycle %0d", cycle, item.segment,
                     item.version, item.due);
          end else if (perm_rsp_reason != item.reason || perm_rsp_accept != (item.reason == 5'd0)) begin
            mismatches[item.group]++;
            errors++;
            report_mismatch(item);
          end else begin
            mark_seen(item);
          end
        end
      end else if ({perm_rsp_accept, perm_rsp_reason} != '0) begin
        port_errors++;
        $display("ERROR cycle %0d: permission response not zero while invalid", cycle);
      end
      if (pending.size() != 0 && pending[0].due < cycle + 1) begin
        port_errors++;
        $display("ERROR cycle %0d: response of segment %0d version %0d missing", cycle, pending[0].segment,
                 pending[0].version);
        void'(pending.pop_front());
      end
    end
  end

  initial begin
    wait (cycle == 100000);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $fatal(1);
  end

  initial begin
    int          seed;
    order_t      order;
    logic [63:0] entry;
    logic [23:0] maximum;
    int          group;
    int          offset;
    int          neighbour;
    int          total;
    int          counted;
    int          listed;
    int          slot;
    int          count;
    int          suspect_count;
    int          target_segment;
    int          target_version;
    int          variant;
    int          address;
    int          way;
    string       write_text;
    logic [63:0] written;
    order_t      at_maximum;
    order_t      above_maximum;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    idle();
    for (int segment = 0; segment < NUM_SEGMENTS; segment++) begin
      for (int version = 0; version < 2; version++) begin
        phase_table[segment][version] = '0;
        entry_mismatches[segment][version] = 0;
        suspects[segment][version] = '1;
        acted_one[segment][version] = '0;
        acted_zero[segment][version] = '0;
        exposed[segment][version] = 0;
        overwrites[segment][version] = 0;
      end
    end

    // reset, then the first lookups at the last edge of the clear
    repeat (5) next();
    rst_n = 1'b1;
    checking = 1;
    repeat (255) next();

    // every entry is closed after the clear
    for (int segment = 0; segment < NUM_SEGMENTS; segment++) begin
      for (int version = 0; version < 2; version++) begin
        lookup(segment, version, random_order(), CLEAR);
        next();
      end
    end

    // one permission record for each segment, live in both versions
    for (int segment = 0; segment < NUM_SEGMENTS; segment++) begin
      permission_write(segment);
      next();
    end

    // walking ones and zeros through every entry
    for (int segment = 0; segment < NUM_SEGMENTS; segment++) begin
      for (int version = 0; version < 2; version++) begin
        entry = '1;
        entry[3:0] = 4'd0;
        phase_write(segment, version, entry);
        next();
        lookup(segment, version, aimed_order(entry, 0), PHASE_CODE);
        next();

        for (int target = 0; target < 64; target++) begin
          group = group_of(target);
          offset = target - field_low(group);
          neighbour = field_low(group) + (offset + 1) % field_width(group);
          for (int one = 1; one >= 0; one--) begin
            entry = walking_entry(target, 1'(one));
            phase_write(segment, version, entry);
            next();
            lookup(segment, version, aimed_order(entry, target), group);
            next();
            lookup(segment, version, aimed_order(entry, neighbour), group);
            next();
          end
        end
      end
    end

    // a distinct maximum in every entry shows a write that also lands in
    // another entry, and both write orders are run because the victim's own
    // write hides it when it comes later
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < 2 * NUM_SEGMENTS; step++) begin
        slot = (pass == 0) ? step : 2 * NUM_SEGMENTS - 1 - step;
        maximum = 24'(1000 + 4 * slot + 2 * pass);
        phase_write(slot / 2, slot % 2, {maximum, 16'hffff, 4'hf, 16'hffff, 4'(1 + slot % 15)});
        next();
      end
      for (slot = 0; slot < 2 * NUM_SEGMENTS; slot++) begin
        entry = phase_table[slot / 2][slot % 2];
        order = aimed_order(entry, 40);
        order.quantity = 32'(entry[63:40]);
        lookup(slot / 2, slot % 2, order, READBACK);
        next();
        order.quantity = order.quantity + 32'd1;
        lookup(slot / 2, slot % 2, order, READBACK);
        next();
      end
    end

    // An instrument and a permission write follow each phase write, at the
    // entry's segment and version. The update stage holds their address and
    // way afterwards, so only the table select keeps the entry as it was.
    for (slot = 0; slot < 2 * NUM_SEGMENTS; slot++) begin
      target_segment = slot / 2;
      target_version = slot % 2;
      variant = target_segment % 4;
      maximum = 24'(3000 + 2 * slot);
      entry = {maximum, 16'hffff, 4'hf, 16'hffff, 4'(1 + slot % 15)};
      phase_write(target_segment, target_version, entry);
      next();

      at_maximum = aimed_order(entry, 40);
      at_maximum.quantity = 32'(maximum);
      above_maximum = at_maximum;
      above_maximum.quantity = at_maximum.quantity + 32'd1;

      // instrument record with a lower maximum in bits 63:0
      address = target_segment + 128 * (variant % 2);
      way = target_version + 2 * (variant / 2);
      written = {maximum - 24'd1, 16'hffff, 4'hf, 16'hffff, 4'hf};
      record_write(2'd0, address, way, written);
      lookup(target_segment, target_version, at_maximum, OTHER_WRITES,
             $sformatf("at the edge of the instrument write to address %0d way %0d", address, way), written);
      next();
      write_text = $sformatf("after the instrument write to address %0d way %0d", address, way);
      lookup(target_segment, target_version, at_maximum, OTHER_WRITES, write_text, written);
      next();
      lookup(target_segment, target_version, above_maximum, OTHER_WRITES, write_text, written);
      next();

      // permission record of another firm, whose bits 3:0 close the entry
      // and whose way in the segment's own bucket is never way 0
      address = target_segment + 128 * (variant / 2);
      way = target_version + 2 * ((variant / 2 == 0) ? 1 : variant % 2);
      written = {2'b11, 19'(maximum), 4'hf, 16'hffff, 7'(target_segment), OTHER_FIRM};
      record_write(2'd1, address, way, written);
      next();
      write_text = $sformatf("after the permission write to address %0d way %0d", address, way);
      lookup(target_segment, target_version, at_maximum, OTHER_WRITES, write_text, written);
      next();
      lookup(target_segment, target_version, above_maximum, OTHER_WRITES, write_text, written);
      next();
    end

    repeat (8) next();
    if (pending.size() != 0) begin
      port_errors++;
      $display("ERROR %0d responses outstanding at the end", pending.size());
    end

    // entries with mismatches
    for (int segment = 0; segment < NUM_SEGMENTS; segment++) begin
      for (int version = 0; version < 2; version++) begin
        if (overwrites[segment][version] != 0) begin
          $display("ERROR segment %0d version %0d written by instrument or permission writes: %0d lookups read their bits 63:0",
                   segment, version, overwrites[segment][version]);
        end
        if (entry_mismatches[segment][version] != 0) begin
          count = entry_mismatches[segment][version];
          suspect_count = $countones(suspects[segment][version]);
          offset = $clog2(suspects[segment][version]);
          if (suspect_count == 1) begin
            $display("ERROR segment %0d version %0d: %0d mismatch%s, all explained by bit %0d (%s) %s", segment,
                     version, count, (count == 1) ? "" : "es", offset, bit_name(offset),
                     !acted_one[segment][version][offset] ? "stuck at 0"
                     : !acted_zero[segment][version][offset] ? "stuck at 1" : "inverted");
          end else begin
            $display("ERROR segment %0d version %0d: %0d mismatch%s, %s", segment, version, count,
                     (count == 1) ? "" : "es", (suspect_count == 0) ? "which no single bit explains"
                     : $sformatf("explained by any of %0d bits", suspect_count));
          end
        end
      end
    end

    // one line for each check group
    for (int group_index = 0; group_index < GROUPS; group_index++) begin
      if (group_index <= MAXIMUM) begin
        total = 0;
        counted = 0;
        for (int segment = 0; segment < NUM_SEGMENTS; segment++) begin
          for (int version = 0; version < 2; version++) begin
            for (int index = field_low(group_index); index < field_low(group_index) + field_width(group_index);
                 index++) begin
              for (int value = 0; value < 2; value++) begin
                total++;
                if (seen[segment][version][index][value]) counted++;
              end
            end
          end
        end
        $display("check %s: %0d lookups, %0d mismatches, %0d of %0d bit values seen to act", group_name(group_index),
                 lookups[group_index], mismatches[group_index], counted, total);
        if (counted != total) begin
          errors++;
          listed = 0;
          for (int segment = 0; segment < NUM_SEGMENTS; segment++) begin
            for (int version = 0; version < 2; version++) begin
              for (int index = field_low(group_index); index < field_low(group_index) + field_width(group_index);
                   index++) begin
                for (int value = 0; value < 2; value++) begin
                  if (!seen[segment][version][index][value] && listed < 8) begin
                    $display("ERROR segment %0d version %0d bit %0d (%s) never seen to act at %0d", segment,
                             version, index, bit_name(index), value);
                    listed++;
                  end
                end
              end
            end
          end
        end
      end else if (group_index == OTHER_WRITES) begin
        counted = 0;
        for (int segment = 0; segment < NUM_SEGMENTS; segment++) begin
          for (int version = 0; version < 2; version++) begin
            if (exposed[segment][version] != 0) counted++;
          end
        end
        $display("check %s: %0d writes, %0d lookups, %0d mismatches, %0d of %0d entries with a lookup that the writes would change",
                 group_name(group_index), other_writes, lookups[group_index], mismatches[group_index], counted,
                 2 * NUM_SEGMENTS);
        if (counted != 2 * NUM_SEGMENTS) errors++;
      end else begin
        $display("check %s: %0d lookups, %0d mismatches", group_name(group_index), lookups[group_index],
                 mismatches[group_index]);
      end
    end
    $display("check response ports: %0d errors", port_errors);

    errors += port_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
