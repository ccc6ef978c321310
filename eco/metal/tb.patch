diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,8 +17,8 @@
    * - file
      - contents
    * - ``rdr_tb.sv``
-     - clocks, header driver, port monitors, APB agent, resets and the twelve
-       runs
+     - clocks, header driver, port monitors, APB agent, resets and the
+       thirteen runs
    * - ``rdr_tb_pkg.sv``
      - hashes and way addresses, keys solved for chosen hash bits, record and
        header layouts, the table and verdict model, and the classes for
@@ -31,7 +31,7 @@
 
 The hashes come from ``rdr_hash_pkg`` and ``NUM_SEGMENTS`` from ``rdr_pkg``,
 so the bench follows the design's table size. The clock gate is simulated
-with the ASAP7 platform's sequential cell models. All twelve runs take the
+with the ASAP7 platform's sequential cell models. All thirteen runs take the
 following command::
 
    tb/run.sh all
@@ -54,10 +54,18 @@
    * - ``--period NS``
      - core clock period, 0.941 by default
    * - ``TEST`` or ``all``
-     - one run by name, or all twelve in the order of the table below
+     - one run by name, several joined by ``+`` (``zero_quantity+market_order_size``),
+       or all thirteen in the order of the table below
    * - ``+PLUSARG``
      - passed to the bench, for example ``+seed=N``
 
+Runs joined by ``+`` follow each other in one simulation, from one reset,
+with the watchdogs of all of them. Each run sets the ``pclk`` period of its
+own when its turn comes. The design files under ``designs/`` list
+``zero_quantity`` and ``market_order_size`` as one such entry, because the
+sign-off command takes twelve bench runs at most. An unknown name anywhere
+in the list fails the simulation before any of its runs starts.
+
 The file list, the logs (``NAME.log``, or ``NAME.verilator.log`` for
 Verilator) and the Verilator build go to ``RDR_BENCH_BUILD``, which is
 ``build/bench`` by default. The sign-off command builds and runs the bench in
@@ -143,7 +151,11 @@
        fails unless the window holds exactly 31 verdicts in 32 cycles. One
        header in 12 carries a quantity of 0, half of them to an open
        instrument and permission loaded in every bank, and the run fails
-       unless every bank gives ``ZERO_QUANTITY`` on both legs.
+       unless every bank gives ``ZERO_QUANTITY`` on both legs. One header in
+       nine is a market order with a quantity on either side of 65,536, half
+       of them to the same instruments and to permissions with a maximum of
+       524,287, and every bank must give ``MARKET_ORDER_SIZE`` on both legs.
+       Each bank's latency on each leg is printed and must be 17 cycles.
      - Order header, Verdict, Reason codes
      -
    * - positions
@@ -153,7 +165,7 @@
      - Order header, Verdict, Hashes and ways
      -
    * - reasons
-     - Every reason from 1 to 12 and the accept, the quantity limits and
+     - Every reason from 1 to 13 and the accept, the quantity limits and
        unsigned compare, segment ``NUM_SEGMENTS`` - 1 accepted and
        ``NUM_SEGMENTS`` and 127 rejected, phase writes beyond the table
        ignored, priority where several checks fail, the lowest of two
@@ -241,6 +253,22 @@
      - Reason codes
      -
 
+   * - market_order_size
+     - At every bank, with both legs on that bank: market orders (order type
+       1) of 1 and 65,535 accepted and of 65,536, 131,072 and 262,144 (each of
+       quantity bits 16 to 18 alone), 131,071 and 524,287 rejected with
+       ``MARKET_ORDER_SIZE``, under a permission maximum of 524,287 and an
+       open phase entry. 524,288 and every single bit from 19 to 31 give code
+       11, or 7 from bit 24 on. Order types 0, 2, 3, 5, 9 and 15 are accepted
+       at 65,536 and 524,287, and type 1 is rejected on every side. A market
+       order at either end of the range that fails each check from 1 to 12
+       gets that check's code, with phase and permission maxima of 100,000 and
+       200,000 at both sides of their limits, and the permission on the
+       mirrored bank. The run expects exactly 18 ``MARKET_ORDER_SIZE``
+       verdicts on each leg of each bank.
+     - Reason codes
+     -
+
 Reading of the specification
 ----------------------------
 
diff -ru a/tb/rdr_tb.sv b/tb/rdr_tb.sv
--- a/tb/rdr_tb.sv
+++ b/tb/rdr_tb.sv
@@ -92,6 +92,12 @@
   longint permission_bank_count[8];
   longint zero_instrument_count[8];
   longint zero_permission_count[8];
+  longint market_instrument_count[8];
+  longint market_permission_count[8];
+  int instrument_latency_min[8];
+  int instrument_latency_max[8];
+  int permission_latency_min[8];
+  int permission_latency_max[8];
   logic [31:0] last_settled_tag = '0;
 
   // throughput window, counted by the monitor itself
@@ -113,6 +119,9 @@
   int zero_quantity_percent = 0;
   logic [63:0] zero_pool_symbols[$];
   logic [15:0] zero_pool_firms[$];
+  int market_order_percent = 0;
+  logic [63:0] market_pool_symbols[$];
+  logic [15:0] market_pool_firms[$];
   logic [31:0] next_tag = 32'd1;
   bit header_taken = 1'b0;
 
@@ -210,6 +219,18 @@
     return random_word();
   endfunction
 
+  // market order quantities on both sides of the size bound
+  function automatic logic [31:0] market_quantity();
+    case (random_range(5, 0))
+      0: return MARKET_ORDER_LIMIT - 32'd1;
+      1: return MARKET_ORDER_LIMIT;
+      2: return random_range(65_535, 1);
+      3: return random_range(524_287, 65_536);
+      4: return 32'd524_287;
+      default: return random_range(1 << 20, 524_288);
+    endcase
+  endfunction
+
   function automatic logic [159:0] next_header();
     logic [63:0] symbol;
     logic [15:0] firm;
@@ -229,6 +250,14 @@
       end
       return make_header(symbol, firm, 4'(random_word()), 2'(random_word()), 32'd0);
     end
+    // half of the market orders too
+    if (market_order_percent > 0 && random_range(99, 0) < market_order_percent) begin
+      if (market_pool_symbols.size() > 0 && market_pool_firms.size() > 0 && random_range(1, 0) == 1) begin
+        symbol = market_pool_symbols[random_range(market_pool_symbols.size() - 1, 0)];
+        firm = market_pool_firms[random_range(market_pool_firms.size() - 1, 0)];
+      end
+      return make_header(symbol, firm, ORDER_TYPE_MARKET, 2'(random_word()), market_quantity());
+    end
     return make_header(symbol, firm, 4'(random_word()), 2'(random_word()), random_quantity());
   endfunction
 
@@ -267,6 +296,8 @@
     bit old_match;
     bit new_match;
     logic [95:0] expected;
+    int instrument_leg;
+    int permission_leg;
 
     latency = int'(edge_count - 1 - message.accept_edge);
     if (latency < latency_min) latency_min = latency;
@@ -309,13 +340,24 @@
     end
 
     reason_count[verdict[47:43]]++;
-    instrument_bank_count[instrument_bank(message.header[63:0])]++;
-    if (verdict[47:43] != REASON_INSTRUMENT_MISS && verdict[47:43] != REASON_SEGMENT_RANGE)
-      permission_bank_count[permission_bank(segment_of(message), message.header[79:64])]++;
+    instrument_leg = instrument_bank(message.header[63:0]);
+    instrument_bank_count[instrument_leg]++;
+    if (latency < instrument_latency_min[instrument_leg]) instrument_latency_min[instrument_leg] = latency;
+    if (latency > instrument_latency_max[instrument_leg]) instrument_latency_max[instrument_leg] = latency;
+    if (verdict[47:43] != REASON_INSTRUMENT_MISS && verdict[47:43] != REASON_SEGMENT_RANGE) begin
+      permission_leg = permission_bank(segment_of(message), message.header[79:64]);
+      permission_bank_count[permission_leg]++;
+      if (latency < permission_latency_min[permission_leg]) permission_latency_min[permission_leg] = latency;
+      if (latency > permission_latency_max[permission_leg]) permission_latency_max[permission_leg] = latency;
+    end
     if (verdict[47:43] == REASON_ZERO_QUANTITY) begin
       zero_instrument_count[instrument_bank(message.header[63:0])]++;
       zero_permission_count[permission_bank(segment_of(message), message.header[79:64])]++;
     end
+    if (verdict[47:43] == REASON_MARKET_ORDER_SIZE) begin
+      market_instrument_count[instrument_leg]++;
+      market_permission_count[permission_leg]++;
+    end
     verdict_total++;
     last_settled_tag = message.header[159:128];
   endfunction
@@ -897,6 +939,7 @@
     logic [15:0] firms[6];
     logic [63:0] zero_symbols[8];
     logic [15:0] zero_firms[8];
+    logic [15:0] market_firms[8];
     logic [63:0] symbol;
     logic [127:0] record;
     int way;
@@ -909,6 +952,7 @@
     unknown_symbol_percent = 8;
     unknown_firm_percent = 8;
     zero_quantity_percent = 8;
+    market_order_percent = 12;
     traffic_on = 1'b1;
 
     // tables load under traffic
@@ -956,6 +1000,18 @@
       zero_pool_firms.push_back(zero_firms[bank]);
     end
 
+    // Open permissions of the same segment whose maximum of 524,287 is the
+    // highest quantity that can give MARKET_ORDER_SIZE. Market orders to them
+    // and to the instruments above pass every check but the size bound.
+    for (int bank = 0; bank < 8; bank++) begin
+      do market_firms[bank] = firm_in_bank(segments[0], bank); while (market_firms[bank] == zero_firms[bank]);
+      write_permission(open_permission(market_firms[bank], segments[0], 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segments[0], market_firms[bank]));
+      pool_firms.push_back(market_firms[bank]);
+      market_pool_firms.push_back(market_firms[bank]);
+      market_pool_symbols.push_back(zero_symbols[bank]);
+    end
+
     // steady window of whole 32-cycle periods
     window_cycles = 96 * 32;
     @(negedge clk);
@@ -984,6 +1040,16 @@
                zero_instrument_count[bank], zero_permission_count[bank]);
       if (zero_instrument_count[bank] == 0 || zero_permission_count[bank] == 0)
         fail($sformatf("workload saw no ZERO_QUANTITY verdict on a leg of bank %0d", bank));
+      $display("bank %0d: %0d MARKET_ORDER_SIZE verdicts by instrument bank, %0d by permission bank", bank,
+               market_instrument_count[bank], market_permission_count[bank]);
+      if (market_instrument_count[bank] == 0 || market_permission_count[bank] == 0)
+        fail($sformatf("workload saw no MARKET_ORDER_SIZE verdict on a leg of bank %0d", bank));
+      $display("bank %0d: latency %0d to %0d cycles by instrument bank, %0d to %0d by permission bank", bank,
+               instrument_latency_min[bank], instrument_latency_max[bank], permission_latency_min[bank],
+               permission_latency_max[bank]);
+      if (instrument_latency_min[bank] != LATENCY || instrument_latency_max[bank] != LATENCY ||
+          permission_latency_min[bank] != LATENCY || permission_latency_max[bank] != LATENCY)
+        fail($sformatf("latency of bank %0d is not %0d cycles on both legs", bank, LATENCY));
     end
   endtask
 
@@ -1181,6 +1247,8 @@
     probe(symbol_zero, firm_main, REASON_ACCEPT, 16'h0A08, 1'b1);
     probe(symbol_zero, firm_main, REASON_ZERO_QUANTITY, 16'h0A08, 1'b1, 4'd0, 2'd0, 32'd0);
     probe(symbol_open, firm_high_way, REASON_ZERO_QUANTITY, 16'h0A01, 1'b1, 4'd0, 2'd0, 32'd0);
+    probe(symbol_last, firm_main, REASON_MARKET_ORDER_SIZE, 16'h0A05, 1'b1, ORDER_TYPE_MARKET, 2'd0, 32'd65_536);
+    probe(symbol_last, firm_main, REASON_ACCEPT, 16'h0A05, 1'b1, ORDER_TYPE_MARKET, 2'd0, 32'd65_535);
 
     // priority where several checks fail
     probe(symbol_range, firm_none, REASON_SEGMENT_RANGE, '0, 1'b0, 4'd3, 2'd2, 32'hFFFF_FFFF);
@@ -1194,6 +1262,8 @@
     probe(random_symbol(), firm_main, REASON_INSTRUMENT_MISS, '0, 1'b0, 4'd0, 2'd0, 32'd0);
     probe(symbol_closed, firm_none, REASON_PHASE_CLOSED, '0, 1'b0, 4'd3, 2'd2, 32'd0);
     probe(symbol_open, firm_none, REASON_PERMISSION_MISS, '0, 1'b0, 4'd0, 2'd0, 32'd0);
+    probe(symbol_open, firm_main, REASON_PHASE_QUANTITY, '0, 1'b0, ORDER_TYPE_MARKET, 2'd0, 32'd65_536);
+    probe(symbol_last, firm_main, REASON_PERMISSION_QUANTITY, '0, 1'b0, ORDER_TYPE_MARKET, 2'd0, 32'd524_288);
 
     // lowest matching way, other version, misplaced records
     probe(symbol_two_ways, firm_none, REASON_PERMISSION_MISS, 16'h1111, 1'b1);
@@ -1222,7 +1292,7 @@
     traffic_on = 1'b0;
     wait_settled();
 
-    for (int reason = 0; reason <= REASON_ZERO_QUANTITY; reason++) begin
+    for (int reason = 0; reason <= REASON_MARKET_ORDER_SIZE; reason++) begin
       $display("reason %2d: %0d verdicts", reason, reason_count[reason]);
       if (reason_count[reason] == 0) fail($sformatf("reason %0d never given", reason));
     end
@@ -2128,6 +2198,12 @@
 
   // ways: records in every way of every bank in both tables, in both versions
 
+  // the reason of an order that passes every check from 1 to 12
+  function automatic int passed_reason(logic [3:0] order_type, logic [31:0] quantity);
+    if (order_type == ORDER_TYPE_MARKET && quantity >= MARKET_ORDER_LIMIT) return REASON_MARKET_ORDER_SIZE;
+    return REASON_ACCEPT;
+  endfunction
+
   // every order type and side against one permission record, and its quantity limit
   task automatic probe_permission(logic [63:0] symbol, logic [15:0] firm, logic [15:0] index,
                                   logic [63:0] record);
@@ -2142,12 +2218,12 @@
     maximum = {13'd0, record[61:43]};
 
     for (int t = 0; t < 16; t++)
-      probe(symbol, firm, record[23 + t] ? REASON_ACCEPT : REASON_PERMISSION_ORDER_TYPE, index, 1'b1, 4'(t),
-            2'(side), maximum);
+      probe(symbol, firm, record[23 + t] ? passed_reason(4'(t), maximum) : REASON_PERMISSION_ORDER_TYPE, index,
+            1'b1, 4'(t), 2'(side), maximum);
     for (int s = 0; s < 4; s++) begin
       if (s == side) continue;
-      probe(symbol, firm, record[39 + s] ? REASON_ACCEPT : REASON_PERMISSION_SIDE, index, 1'b1,
-            4'(order_type), 2'(s), maximum);
+      probe(symbol, firm, record[39 + s] ? passed_reason(4'(order_type), maximum) : REASON_PERMISSION_SIDE, index,
+            1'b1, 4'(order_type), 2'(s), maximum);
     end
     probe(symbol, firm, REASON_PERMISSION_QUANTITY, index, 1'b1, 4'(order_type), 2'(side), maximum + 1);
   endtask
@@ -2427,126 +2503,459 @@
     end
   endtask
 
+  // market order size at every bank
+
+  // a firm of the bank and segment that is none of the chosen ones
+  function automatic logic [15:0] firm_apart(logic [6:0] segment, int bank, logic [15:0] chosen[$]);
+    logic [15:0] firm;
+    bit taken;
+    do begin
+      firm = firm_in_bank(segment, bank);
+      taken = 1'b0;
+      foreach (chosen[i]) if (chosen[i] == firm) taken = 1'b1;
+    end while (taken);
+    return firm;
+  endfunction
+
+  // A market order that fails a check from 1 to 12 carries a quantity in the
+  // range of code 13, so that the lower code must win over it. The open
+  // permission's maximum of 524,287 is the highest quantity that can reach
+  // code 13, under a phase maximum above it.
+  task automatic test_market_order_size();
+    logic [6:0] segment_open;
+    logic [6:0] segment_type;
+    logic [6:0] segment_limited;
+    logic [6:0] segment_closed;
+    logic [6:0] segment_tight;
+    logic [6:0] segment_range;
+    logic [63:0] symbol_open[8];
+    logic [63:0] symbol_type[8];
+    logic [63:0] symbol_limited[8];
+    logic [63:0] symbol_lot[8];
+    logic [63:0] symbol_closed[8];
+    logic [63:0] symbol_tight[8];
+    logic [63:0] symbol_range[8];
+    logic [63:0] symbol_miss[8];
+    logic [15:0] firm_open[8];
+    logic [15:0] firm_type[8];
+    logic [15:0] firm_side[8];
+    logic [15:0] firm_tight[8];
+    logic [15:0] firm_none[8];
+    logic [15:0] firm_phase_type[8];
+    logic [15:0] firm_limited[8];
+    logic [15:0] firm_closed[8];
+    logic [15:0] firm_phase_tight[8];
+    logic [15:0] firm_range[8];
+    logic [15:0] chosen[$];
+    logic [3:0] other_types[6];
+    logic [31:0] in_range[2];
+    logic [31:0] quantity;
+    logic [15:0] index;
+    real load_pclk_ns;
+
+    load_pclk_ns = pclk_ns;
+    segment_open = 7'd25;
+    segment_type = 7'd26;
+    segment_limited = 7'd27;
+    segment_closed = 7'd28;
+    segment_tight = 7'd29;
+    segment_range = 7'(NUM_SEGMENTS);
+    other_types = '{4'd0, 4'd2, 4'd15, 4'd3, 4'd5, 4'd9};
+    in_range = '{32'd65_536, 32'd524_287};
+    foreach (market_instrument_count[i]) market_instrument_count[i] = 0;
+    foreach (market_permission_count[i]) market_permission_count[i] = 0;
+
+    // phase entries: open, refusing order type 1, refusing side 2 and lot
+    // class 6, closed, and a maximum of 100,000
+    write_phase(segment_open, 1'b0, open_phase());
+    write_phase(segment_type, 1'b0, phase_entry(4'd1, 16'hFFFD, 4'hF, 16'hFFFF, 24'hFF_FFFF));
+    write_phase(segment_limited, 1'b0, phase_entry(4'd6, 16'hFFFF, 4'b1011, 16'hFFBF, 24'hFF_FFFF));
+    write_phase(segment_closed, 1'b0, phase_entry(4'd0, 16'hFFFF, 4'hF, 16'hFFFF, 24'hFF_FFFF));
+    write_phase(segment_tight, 1'b0, open_phase(24'd100_000));
+
+    // instruments, both legs of each case on one bank
+    for (int b = 0; b < 8; b++) begin
+      symbol_open[b] = symbol_in_bank(b);
+      symbol_type[b] = symbol_in_bank(b);
+      symbol_limited[b] = symbol_in_bank(b);
+      symbol_lot[b] = symbol_in_bank(b);
+      symbol_closed[b] = symbol_in_bank(b);
+      symbol_tight[b] = symbol_in_bank(b);
+      symbol_range[b] = symbol_in_bank(b);
+      symbol_miss[b] = symbol_in_bank(b);
+      index = 16'(16'hC000 + 16 * b);
+      write_instrument(instrument_of(symbol_open[b], index + 16'd0, segment_open, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_open[b], '0, '0));
+      write_instrument(instrument_of(symbol_type[b], index + 16'd1, segment_type, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_type[b], '0, '0));
+      write_instrument(instrument_of(symbol_limited[b], index + 16'd2, segment_limited, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_limited[b], '0, '0));
+      write_instrument(instrument_of(symbol_lot[b], index + 16'd3, segment_limited, 2'b11, 4'd6),
+                       model.free_way(TABLE_INSTRUMENT, symbol_lot[b], '0, '0));
+      write_instrument(instrument_of(symbol_closed[b], index + 16'd4, segment_closed, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_closed[b], '0, '0));
+      write_instrument(instrument_of(symbol_tight[b], index + 16'd5, segment_tight, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_tight[b], '0, '0));
+      write_instrument(instrument_of(symbol_range[b], index + 16'd6, segment_range, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_range[b], '0, '0));
+    end
+
+    // permissions of the open segment: open, refusing order type 1, refusing
+    // side 3, a maximum of 200,000, and a firm with none
+    for (int b = 0; b < 8; b++) begin
+      chosen.delete();
+      firm_open[b] = firm_apart(segment_open, b, chosen);
+      chosen.push_back(firm_open[b]);
+      firm_type[b] = firm_apart(segment_open, b, chosen);
+      chosen.push_back(firm_type[b]);
+      firm_side[b] = firm_apart(segment_open, b, chosen);
+      chosen.push_back(firm_side[b]);
+      firm_tight[b] = firm_apart(segment_open, b, chosen);
+      chosen.push_back(firm_tight[b]);
+      firm_none[b] = firm_apart(segment_open, b, chosen);
+      firm_phase_type[b] = firm_in_bank(segment_type, b);
+      firm_limited[b] = firm_in_bank(segment_limited, b);
+      firm_closed[b] = firm_in_bank(segment_closed, b);
+      firm_phase_tight[b] = firm_in_bank(segment_tight, b);
+      firm_range[b] = firm_in_bank(segment_range, b);
+      write_permission(open_permission(firm_open[b], segment_open, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_open, firm_open[b]));
+      write_permission(permission_record(firm_type[b], segment_open, 16'hFFFD, 4'hF, 19'h7_FFFF, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_open, firm_type[b]));
+      write_permission(permission_record(firm_side[b], segment_open, 16'hFFFF, 4'b0111, 19'h7_FFFF, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_open, firm_side[b]));
+      write_permission(open_permission(firm_tight[b], segment_open, 2'b11, 19'd200_000),
+                       model.free_way(TABLE_PERMISSION, '0, segment_open, firm_tight[b]));
+      write_permission(open_permission(firm_phase_type[b], segment_type, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_type, firm_phase_type[b]));
+      write_permission(open_permission(firm_limited[b], segment_limited, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_limited, firm_limited[b]));
+      write_permission(open_permission(firm_closed[b], segment_closed, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_closed, firm_closed[b]));
+      write_permission(open_permission(firm_phase_tight[b], segment_tight, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_tight, firm_phase_tight[b]));
+      write_permission(open_permission(firm_range[b], segment_range, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_range, firm_range[b]));
+    end
+
+    pclk_ns = 10.0;
+    for (int b = 0; b < 8; b++) begin
+      index = 16'(16'hC000 + 16 * b);
+
+      // the bound, with each of quantity bits 16 to 18 alone after one below it
+      probe(symbol_open[b], firm_open[b], REASON_ACCEPT, index, 1'b1, ORDER_TYPE_MARKET, 2'd0, 32'd1);
+      for (int k = 16; k < 19; k++) begin
+        probe(symbol_open[b], firm_open[b], REASON_ACCEPT, index, 1'b1, ORDER_TYPE_MARKET, 2'd0, 32'd65_535);
+        probe(symbol_open[b], firm_open[b], REASON_MARKET_ORDER_SIZE, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+              32'd1 << k);
+      end
+      probe(symbol_open[b], firm_open[b], REASON_MARKET_ORDER_SIZE, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+            32'd131_071);
+      probe(symbol_open[b], firm_open[b], REASON_MARKET_ORDER_SIZE, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+            32'd524_287);
+      probe(symbol_open[b], firm_open[b], REASON_PERMISSION_QUANTITY, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+            32'd524_288);
+
+      // quantity bits 19 to 31 lie above the permission's maximum, and from
+      // bit 24 on above the phase entry's too
+      for (int k = 19; k < 32; k++)
+        probe(symbol_open[b], firm_open[b], k < 24 ? REASON_PERMISSION_QUANTITY : REASON_PHASE_QUANTITY, index,
+              1'b1, ORDER_TYPE_MARKET, 2'd0, 32'd1 << k);
+
+      // only order type 1 is a market order, on every side
+      foreach (other_types[i]) begin
+        probe(symbol_open[b], firm_open[b], REASON_ACCEPT, index, 1'b1, other_types[i], 2'd0, 32'd65_536);
+        probe(symbol_open[b], firm_open[b], REASON_ACCEPT, index, 1'b1, other_types[i], 2'd1, 32'd524_287);
+      end
+      for (int side = 0; side < 4; side++)
+        probe(symbol_open[b], firm_open[b], REASON_MARKET_ORDER_SIZE, index, 1'b1, ORDER_TYPE_MARKET, 2'(side),
+              32'd262_144);
+
+      // each lower code wins, at both ends of the range
+      foreach (in_range[i]) begin
+        quantity = in_range[i];
+        probe(symbol_miss[b], firm_open[b], REASON_INSTRUMENT_MISS, '0, 1'b1, ORDER_TYPE_MARKET, 2'd0, quantity);
+        probe(symbol_range[b], firm_range[b], REASON_SEGMENT_RANGE, index + 16'd6, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+              quantity);
+        probe(symbol_closed[b], firm_closed[b], REASON_PHASE_CLOSED, index + 16'd4, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+              quantity);
+        probe(symbol_type[b], firm_phase_type[b], REASON_PHASE_ORDER_TYPE, index + 16'd1, 1'b1, ORDER_TYPE_MARKET,
+              2'd0, quantity);
+        probe(symbol_type[b], firm_phase_type[b], REASON_ACCEPT, index + 16'd1, 1'b1, 4'd0, 2'd0, quantity);
+        probe(symbol_limited[b], firm_limited[b], REASON_PHASE_SIDE, index + 16'd2, 1'b1, ORDER_TYPE_MARKET, 2'd2,
+              quantity);
+        probe(symbol_limited[b], firm_limited[b], REASON_MARKET_ORDER_SIZE, index + 16'd2, 1'b1, ORDER_TYPE_MARKET,
+              2'd0, quantity);
+        probe(symbol_lot[b], firm_limited[b], REASON_PHASE_LOT_CLASS, index + 16'd3, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+              quantity);
+        probe(symbol_open[b], firm_none[b], REASON_PERMISSION_MISS, index, 1'b1, ORDER_TYPE_MARKET, 2'd0, quantity);
+        probe(symbol_open[b], firm_type[b], REASON_PERMISSION_ORDER_TYPE, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+              quantity);
+        probe(symbol_open[b], firm_type[b], REASON_ACCEPT, index, 1'b1, 4'd0, 2'd0, quantity);
+        probe(symbol_open[b], firm_side[b], REASON_PERMISSION_SIDE, index, 1'b1, ORDER_TYPE_MARKET, 2'd3, quantity);
+        probe(symbol_open[b], firm_side[b], REASON_MARKET_ORDER_SIZE, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+              quantity);
+      end
+
+      // the phase and permission maxima between the bound and 524,287
+      probe(symbol_tight[b], firm_phase_tight[b], REASON_MARKET_ORDER_SIZE, index + 16'd5, 1'b1, ORDER_TYPE_MARKET,
+            2'd0, 32'd65_536);
+      probe(symbol_tight[b], firm_phase_tight[b], REASON_MARKET_ORDER_SIZE, index + 16'd5, 1'b1, ORDER_TYPE_MARKET,
+            2'd0, 32'd100_000);
+      probe(symbol_tight[b], firm_phase_tight[b], REASON_PHASE_QUANTITY, index + 16'd5, 1'b1, ORDER_TYPE_MARKET,
+            2'd0, 32'd100_001);
+      probe(symbol_tight[b], firm_phase_tight[b], REASON_PHASE_QUANTITY, index + 16'd5, 1'b1, ORDER_TYPE_MARKET,
+            2'd0, 32'd262_144);
+      probe(symbol_open[b], firm_tight[b], REASON_MARKET_ORDER_SIZE, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+            32'd131_072);
+      probe(symbol_open[b], firm_tight[b], REASON_MARKET_ORDER_SIZE, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+            32'd200_000);
+      probe(symbol_open[b], firm_tight[b], REASON_PERMISSION_QUANTITY, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+            32'd200_001);
+      probe(symbol_open[b], firm_tight[b], REASON_PERMISSION_QUANTITY, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+            32'd262_144);
+
+      // code 12 can't meet code 13, since its quantity is 0
+      probe(symbol_open[b], firm_open[b], REASON_ZERO_QUANTITY, index, 1'b1, ORDER_TYPE_MARKET, 2'd0, 32'd0);
+
+      // the permission on the mirrored bank
+      probe(symbol_open[b], firm_open[7 - b], REASON_MARKET_ORDER_SIZE, index, 1'b1, ORDER_TYPE_MARKET, 2'd0,
+            32'd65_536);
+      probe(symbol_open[b], firm_open[7 - b], REASON_ACCEPT, index, 1'b1, ORDER_TYPE_MARKET, 2'd0, 32'd65_535);
+    end
+    wait_settled();
+    pclk_ns = load_pclk_ns;
+
+    for (int b = 0; b < 8; b++) begin
+      $display("bank %0d: %0d MARKET_ORDER_SIZE verdicts by instrument bank, %0d by permission bank", b,
+               market_instrument_count[b], market_permission_count[b]);
+      if (market_instrument_count[b] != 18 || market_permission_count[b] != 18)
+        fail($sformatf("bank %0d gave %0d and %0d MARKET_ORDER_SIZE verdicts on its legs, expected 18 each", b,
+                       market_instrument_count[b], market_permission_count[b]));
+    end
+  endtask
+
   // each run in a process of its own, which keeps the simulator's generated functions small
+  // A run list such as +test=zero_quantity+market_order_size runs its runs
+  // one after the other in one simulation, each in its turn, because the
+  // sign-off command takes twelve bench runs at most.
+  string run_names[$];
+  int run_turn = 0;
   bit test_started = 1'b0;
-  bit test_done = 1'b0;
+
+  function automatic int turn_of(string name);
+    foreach (run_names[i]) if (run_names[i] == name) return i;
+    return -1;
+  endfunction
+
+  function automatic bit known_run(string name);
+    case (name)
+      "workload", "positions", "reasons", "writes", "flip", "core_reset", "apb_reset", "resets", "apb", "phase", "ways",
+      "zero_quantity", "market_order_size":
+        return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic real run_pclk_ns(string name);
+    if (name == "workload" || name == "resets") return 10.0;
+    if (name == "phase" || name == "ways" || name == "zero_quantity" || name == "market_order_size") return period_ns;
+    return 2.9 * period_ns;
+  endfunction
+
+  function automatic real run_watchdog_ns(string name);
+    case (name)
+      "workload": return 40000.0;
+      "resets": return 80000.0;
+      "phase", "ways": return 60000.0;
+      default: return 30000.0;
+    endcase
+  endfunction
+
+  function automatic void end_turn();
+    run_turn++;
+    if (run_turn < run_names.size()) pclk_ns = run_pclk_ns(run_names[run_turn]);
+  endfunction
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "workload") begin
+    turn = turn_of("workload");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_workload();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "positions") begin
+    turn = turn_of("positions");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_positions();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "reasons") begin
+    turn = turn_of("reasons");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_reasons();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "writes") begin
+    turn = turn_of("writes");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_writes();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "flip") begin
+    turn = turn_of("flip");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_flip();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "core_reset") begin
+    turn = turn_of("core_reset");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_core_reset();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "apb_reset") begin
+    turn = turn_of("apb_reset");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_apb_reset();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "resets") begin
+    turn = turn_of("resets");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_resets();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "apb") begin
+    turn = turn_of("apb");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_apb();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "phase") begin
+    turn = turn_of("phase");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_phase();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "ways") begin
+    turn = turn_of("ways");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_ways();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
   initial begin
+    int turn;
     wait (test_started);
-    if (test_name == "zero_quantity") begin
+    turn = turn_of("zero_quantity");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
       test_zero_quantity();
-      test_done = 1'b1;
+      end_turn();
     end
   end
 
-  // run control
+  initial begin
+    int turn;
+    wait (test_started);
+    turn = turn_of("market_order_size");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
+      test_market_order_size();
+      end_turn();
+    end
+  end
+
+  // Run settings and counters are set in a process of their own, because a
+  // coverage build in Verilator splits a long run-control process across
+  // functions and then loses the handle of the fork in startup.
   initial begin
     int seed;
+    int start;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", period_ns));
     if ($value$plusargs("seed=%d", seed)) random_state = (32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9)) | 32'd1;
-    if (test_name == "workload" || test_name == "resets") pclk_ns = 10.0;
-    else if (test_name == "phase" || test_name == "ways" || test_name == "zero_quantity") pclk_ns = period_ns;
-    else pclk_ns = 2.9 * period_ns;
-    case (test_name)
-      "workload": watchdog_ns = 40000.0;
-      "resets": watchdog_ns = 80000.0;
-      "phase", "ways": watchdog_ns = 60000.0;
-      default: watchdog_ns = 30000.0;
-    endcase
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.getc(i) == "+") begin
+        run_names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    pclk_ns = run_pclk_ns(run_names[0]);
+    watchdog_ns = 0.0;
+    foreach (run_names[i]) watchdog_ns += run_watchdog_ns(run_names[i]);
     foreach (staged_word_known[i]) staged_word_known[i] = 1'b0;
     foreach (reason_count[i]) reason_count[i] = 0;
     foreach (zero_instrument_count[i]) zero_instrument_count[i] = 0;
     foreach (zero_permission_count[i]) zero_permission_count[i] = 0;
+    foreach (market_instrument_count[i]) market_instrument_count[i] = 0;
+    foreach (market_permission_count[i]) market_permission_count[i] = 0;
+    foreach (instrument_latency_min[i]) instrument_latency_min[i] = 1 << 30;
+    foreach (instrument_latency_max[i]) instrument_latency_max[i] = -1;
+    foreach (permission_latency_min[i]) permission_latency_min[i] = 1 << 30;
+    foreach (permission_latency_max[i]) permission_latency_max[i] = -1;
     configured = 1'b1;
+  end
+
+  // run control
+  initial begin
+    bit runnable;
+    wait (configured);
     $display("test %s: clk %0.3f ns, pclk %0.3f ns", test_name, period_ns, pclk_ns);
 
     fork
@@ -2558,21 +2967,22 @@
     join_none
 
     startup();
-    case (test_name)
-      "workload", "positions", "reasons", "writes", "flip", "core_reset", "apb_reset", "resets", "apb", "phase", "ways",
-      "zero_quantity":
-        test_started = 1'b1;
-      default: begin
-        fail($sformatf("unknown test %s", test_name));
-        test_done = 1'b1;
+    runnable = 1'b1;
+    foreach (run_names[i]) begin
+      if (!known_run(run_names[i])) begin
+        fail($sformatf("unknown test %s", run_names[i]));
+        runnable = 1'b0;
       end
-    endcase
-    wait (test_done);
+    end
+    if (runnable) begin
+      test_started = 1'b1;
+      wait (run_turn == run_names.size());
+    end
 
     repeat (40) @(posedge clk);
     if (outstanding.size() != 0) fail($sformatf("%0d verdicts still outstanding", outstanding.size()));
     if (latency_max != latency_min) fail($sformatf("latency varied from %0d to %0d", latency_min, latency_max));
-    if (test_name == "workload") $display("FIGURE latency_cycles %0d", latency_max);
+    if (turn_of("workload") >= 0) $display("FIGURE latency_cycles %0d", latency_max);
     $display("%s: %0d verdicts checked, %0d discarded by resets, %0d errors", test_name, verdict_total,
              discarded_total, error_count);
     if (verdict_total == 0) fail("no verdict was checked");
diff -ru a/tb/rdr_tb_pkg.sv b/tb/rdr_tb_pkg.sv
--- a/tb/rdr_tb_pkg.sv
+++ b/tb/rdr_tb_pkg.sv
@@ -33,6 +33,11 @@
   localparam int REASON_PERMISSION_SIDE = 10;
   localparam int REASON_PERMISSION_QUANTITY = 11;
   localparam int REASON_ZERO_QUANTITY = 12;
+  localparam int REASON_MARKET_ORDER_SIZE = 13;
+
+  // a market order of this quantity or more is refused by the last check
+  localparam logic [3:0] ORDER_TYPE_MARKET = 4'd1;
+  localparam logic [31:0] MARKET_ORDER_LIMIT = 32'd65_536;
 
   // operations of the bench's APB agent
   localparam int OP_TRANSFER = 0;
@@ -536,6 +541,8 @@
           else if (!rights[39 + side]) reason = REASON_PERMISSION_SIDE;
           else if (quantity > {13'd0, rights[61:43]}) reason = REASON_PERMISSION_QUANTITY;
           else if (quantity == 32'd0) reason = REASON_ZERO_QUANTITY;
+          else if (order_type == ORDER_TYPE_MARKET && quantity >= MARKET_ORDER_LIMIT)
+            reason = REASON_MARKET_ORDER_SIZE;
           else reason = REASON_ACCEPT;
         end
       end
diff -ru a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -15,7 +15,7 @@
 build=${RDR_BENCH_BUILD:-$root/build/bench}
 simulator=default
 period=0.941
-tests=(workload positions reasons writes flip core_reset apb_reset resets apb phase ways zero_quantity)
+tests=(workload positions reasons writes flip core_reset apb_reset resets apb phase ways zero_quantity market_order_size)
 
 while [ $# -gt 0 ]; do
   case "$1" in
