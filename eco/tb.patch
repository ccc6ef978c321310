diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,7 +17,7 @@
    * - file
      - contents
    * - ``rdr_tb.sv``
-     - clocks, header driver, port monitors, APB agent, resets and the eleven
+     - clocks, header driver, port monitors, APB agent, resets and the twelve
        runs
    * - ``rdr_tb_pkg.sv``
      - hashes and way addresses, keys solved for chosen hash bits, record and
@@ -31,7 +31,7 @@
 
 The hashes come from ``rdr_hash_pkg`` and ``NUM_SEGMENTS`` from ``rdr_pkg``,
 so the bench follows the design's table size. The clock gate is simulated
-with the ASAP7 platform's sequential cell models. All eleven runs take the
+with the ASAP7 platform's sequential cell models. All twelve runs take the
 following command::
 
    tb/run.sh all
@@ -54,7 +54,7 @@
    * - ``--period NS``
      - core clock period, 0.941 by default
    * - ``TEST`` or ``all``
-     - one run by name, or all eleven in the order of the table below
+     - one run by name, or all twelve in the order of the table below
    * - ``+PLUSARG``
      - passed to the bench, for example ``+seed=N``
 
@@ -140,7 +140,10 @@
        steady window of 96 periods of 32 cycles. Hits, misses and rejects.
        Prints ``FIGURE verdicts_per_us``, ``FIGURE latency_cycles`` and the
        window's ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``, and
-       fails unless the window holds exactly 31 verdicts in 32 cycles.
+       fails unless the window holds exactly 31 verdicts in 32 cycles. One
+       header in 12 carries a quantity of 0, half of them to an open
+       instrument and permission loaded in every bank, and the run fails
+       unless every bank gives ``ZERO_QUANTITY`` on both legs.
      - Order header, Verdict, Reason codes
      -
    * - positions
@@ -150,7 +153,7 @@
      - Order header, Verdict, Hashes and ways
      -
    * - reasons
-     - Every reason from 1 to 11 and the accept, the quantity limits and
+     - Every reason from 1 to 12 and the accept, the quantity limits and
        unsigned compare, segment ``NUM_SEGMENTS`` - 1 accepted and
        ``NUM_SEGMENTS`` and 127 rejected, phase writes beyond the table
        ignored, priority where several checks fail, the lowest of two
@@ -175,9 +178,10 @@
      - DR-1, SR-1, SR-2
    * - core_reset
      - ``rst_n`` alone in mid-traffic after a flip, the first ready cycle,
-       cleared instrument, permission and phase tables, version 0 in
-       ``STATUS`` and in lookups, and ``rst_n`` asserted at 0.1, 0.3, 0.5, 0.7
-       and 0.9 of a cycle with ``hdr_valid`` high.
+       cleared instrument, permission and phase tables (also records at
+       addresses below 32 and the entry of segment 3, which the clear writes
+       first), version 0 in ``STATUS`` and in lookups, and ``rst_n`` asserted
+       at 0.1, 0.3, 0.5, 0.7 and 0.9 of a cycle with ``hdr_valid`` high.
      - Order header, Resets alone and together
      - DR-2, DR-3
    * - apb_reset
@@ -224,6 +228,19 @@
      - Tables and records, Hashes and ways, Reason codes
      -
 
+   * - zero_quantity
+     - At every bank, with both legs on that bank: a zero quantity under
+       each of codes 1 to 6 and 8 to 10, where the lower code is given, and
+       ``ZERO_QUANTITY`` where every other check passes, also with the
+       permission on the mirrored bank. A phase entry and a permission with
+       a maximum of 0 give code 12 for a zero quantity and 7 or 11 for a
+       quantity of 1. Quantities of 1, of the phase entry's maximum, of the
+       permission's maximum and of each single bit up to bit 18 are
+       accepted, and one above each maximum is rejected. Codes 7 and 11 are
+       never given with a zero quantity, because 0 is above no maximum.
+     - Reason codes
+     -
+
 Reading of the specification
 ----------------------------
 
diff -ru a/tb/rdr_tb.sv b/tb/rdr_tb.sv
--- a/tb/rdr_tb.sv
+++ b/tb/rdr_tb.sv
@@ -90,6 +90,8 @@
   longint reason_count[32];
   longint instrument_bank_count[8];
   longint permission_bank_count[8];
+  longint zero_instrument_count[8];
+  longint zero_permission_count[8];
   logic [31:0] last_settled_tag = '0;
 
   // throughput window, counted by the monitor itself
@@ -108,6 +110,9 @@
   int unknown_symbol_percent = 0;
   int unknown_firm_percent = 0;
   int quantity_mode = 0;
+  int zero_quantity_percent = 0;
+  logic [63:0] zero_pool_symbols[$];
+  logic [15:0] zero_pool_firms[$];
   logic [31:0] next_tag = 32'd1;
   bit header_taken = 1'b0;
 
@@ -216,6 +221,14 @@
       firm = 16'(random_word());
     else
       firm = pool_firms[random_range(pool_firms.size() - 1, 0)];
+    // half of the zero quantities go to records that pass every other check
+    if (zero_quantity_percent > 0 && random_range(99, 0) < zero_quantity_percent) begin
+      if (zero_pool_symbols.size() > 0 && zero_pool_firms.size() > 0 && random_range(1, 0) == 1) begin
+        symbol = zero_pool_symbols[random_range(zero_pool_symbols.size() - 1, 0)];
+        firm = zero_pool_firms[random_range(zero_pool_firms.size() - 1, 0)];
+      end
+      return make_header(symbol, firm, 4'(random_word()), 2'(random_word()), 32'd0);
+    end
     return make_header(symbol, firm, 4'(random_word()), 2'(random_word()), random_quantity());
   endfunction
 
@@ -299,6 +312,10 @@
     instrument_bank_count[instrument_bank(message.header[63:0])]++;
     if (verdict[47:43] != REASON_INSTRUMENT_MISS && verdict[47:43] != REASON_SEGMENT_RANGE)
       permission_bank_count[permission_bank(segment_of(message), message.header[79:64])]++;
+    if (verdict[47:43] == REASON_ZERO_QUANTITY) begin
+      zero_instrument_count[instrument_bank(message.header[63:0])]++;
+      zero_permission_count[permission_bank(segment_of(message), message.header[79:64])]++;
+    end
     verdict_total++;
     last_settled_tag = message.header[159:128];
   endfunction
@@ -878,6 +895,8 @@
   task automatic test_workload();
     logic [6:0] segments[4];
     logic [15:0] firms[6];
+    logic [63:0] zero_symbols[8];
+    logic [15:0] zero_firms[8];
     logic [63:0] symbol;
     logic [127:0] record;
     int way;
@@ -889,6 +908,7 @@
     foreach (firms[i]) firms[i] = 16'(random_word());
     unknown_symbol_percent = 8;
     unknown_firm_percent = 8;
+    zero_quantity_percent = 8;
     traffic_on = 1'b1;
 
     // tables load under traffic
@@ -918,6 +938,24 @@
       end
     end
 
+    // An open instrument and permission of the first segment in every bank, so
+    // that each bank gives ZERO_QUANTITY on both legs.
+    for (int bank = 0; bank < 8; bank++) begin
+      zero_symbols[bank] = symbol_in_bank(bank);
+      write_instrument(instrument_of(zero_symbols[bank], 16'(random_word()), segments[0], 2'b11,
+                                     4'(random_range(15, 0))),
+                       model.free_way(TABLE_INSTRUMENT, zero_symbols[bank], '0, '0));
+      pool_symbols.push_back(zero_symbols[bank]);
+      zero_pool_symbols.push_back(zero_symbols[bank]);
+    end
+    for (int bank = 0; bank < 8; bank++) begin
+      zero_firms[bank] = firm_in_bank(segments[0], bank);
+      write_permission(open_permission(zero_firms[bank], segments[0], 2'b11, 19'(random_range(200000, 1000))),
+                       model.free_way(TABLE_PERMISSION, '0, segments[0], zero_firms[bank]));
+      pool_firms.push_back(zero_firms[bank]);
+      zero_pool_firms.push_back(zero_firms[bank]);
+    end
+
     // steady window of whole 32-cycle periods
     window_cycles = 96 * 32;
     @(negedge clk);
@@ -941,6 +979,12 @@
       fail("workload saw no accept or no instrument miss");
     if (verdict_total - reason_count[REASON_ACCEPT] - reason_count[REASON_INSTRUMENT_MISS] < 100)
       fail("workload saw too few rejects beyond instrument misses");
+    for (int bank = 0; bank < 8; bank++) begin
+      $display("bank %0d: %0d ZERO_QUANTITY verdicts by instrument bank, %0d by permission bank", bank,
+               zero_instrument_count[bank], zero_permission_count[bank]);
+      if (zero_instrument_count[bank] == 0 || zero_permission_count[bank] == 0)
+        fail($sformatf("workload saw no ZERO_QUANTITY verdict on a leg of bank %0d", bank));
+    end
   endtask
 
   // positions: every bank on each leg
@@ -1135,6 +1179,8 @@
     probe(symbol_open, firm_main, REASON_PERMISSION_SIDE, '0, 1'b0, 4'd0, 2'd1);
     probe(symbol_open, firm_main, REASON_PERMISSION_QUANTITY, '0, 1'b0, 4'd0, 2'd0, 32'd501);
     probe(symbol_zero, firm_main, REASON_ACCEPT, 16'h0A08, 1'b1);
+    probe(symbol_zero, firm_main, REASON_ZERO_QUANTITY, 16'h0A08, 1'b1, 4'd0, 2'd0, 32'd0);
+    probe(symbol_open, firm_high_way, REASON_ZERO_QUANTITY, 16'h0A01, 1'b1, 4'd0, 2'd0, 32'd0);
 
     // priority where several checks fail
     probe(symbol_range, firm_none, REASON_SEGMENT_RANGE, '0, 1'b0, 4'd3, 2'd2, 32'hFFFF_FFFF);
@@ -1145,6 +1191,9 @@
     probe(symbol_limited, firm_none, REASON_PHASE_QUANTITY, '0, 1'b0, 4'd4, 2'd3, 32'd5000);
     probe(symbol_open, firm_main, REASON_PERMISSION_ORDER_TYPE, '0, 1'b0, 4'd7, 2'd1, 32'd600);
     probe(symbol_open, firm_main, REASON_PERMISSION_SIDE, '0, 1'b0, 4'd6, 2'd1, 32'd600);
+    probe(random_symbol(), firm_main, REASON_INSTRUMENT_MISS, '0, 1'b0, 4'd0, 2'd0, 32'd0);
+    probe(symbol_closed, firm_none, REASON_PHASE_CLOSED, '0, 1'b0, 4'd3, 2'd2, 32'd0);
+    probe(symbol_open, firm_none, REASON_PERMISSION_MISS, '0, 1'b0, 4'd0, 2'd0, 32'd0);
 
     // lowest matching way, other version, misplaced records
     probe(symbol_two_ways, firm_none, REASON_PERMISSION_MISS, 16'h1111, 1'b1);
@@ -1173,7 +1222,7 @@
     traffic_on = 1'b0;
     wait_settled();
 
-    for (int reason = 0; reason <= REASON_PERMISSION_QUANTITY; reason++) begin
+    for (int reason = 0; reason <= REASON_ZERO_QUANTITY; reason++) begin
       $display("reason %2d: %0d verdicts", reason, reason_count[reason]);
       if (reason_count[reason] == 0) fail($sformatf("reason %0d never given", reason));
     end
@@ -1388,8 +1437,11 @@
   // core reset alone: discards, ready wait, cleared tables, version 0
   task automatic test_core_reset();
     logic [6:0] segment;
+    logic [6:0] segment_low;
     logic [63:0] symbols[8];
     logic [15:0] firms[8];
+    logic [63:0] low_symbols[8];
+    logic [15:0] low_firms[8];
     logic [63:0] symbol_current;
     logic [63:0] symbol_shadow;
     real fractions[5];
@@ -1406,6 +1458,20 @@
       write_instrument(instrument_of(symbols[bank], 16'(16'h4400 + bank), segment, 2'b11), bank % 4);
       write_permission(open_permission(firms[bank], segment, 2'b11), (bank + 1) % 4);
     end
+
+    // Records at addresses below 32 and a phase entry of a low segment, in
+    // other ways than those above. A clear that skips its first words leaves
+    // them, while every record above lies at a random address.
+    segment_low = 7'd3;
+    write_phase(segment_low, 1'b0, open_phase());
+    for (int bank = 0; bank < 8; bank++) begin
+      low_symbols[bank] = symbol_placed(bank, (bank + 2) % 4, 8'(4 * bank + 1));
+      low_firms[bank] = firm_placed(segment_low, bank, (bank + 3) % 4, 8'(4 * bank + 2));
+      write_instrument(instrument_of(low_symbols[bank], 16'(16'h4480 + bank), segment_low, 2'b11), (bank + 2) % 4);
+      write_permission(open_permission(low_firms[bank], segment_low, 2'b11), (bank + 3) % 4);
+    end
+    for (int bank = 0; bank < 8; bank++)
+      probe(low_symbols[bank], low_firms[bank], REASON_ACCEPT, 16'(16'h4480 + bank), 1'b1);
     pool_symbols.delete();
     pool_firms.delete();
     foreach (symbols[i]) pool_symbols.push_back(symbols[i]);
@@ -1424,6 +1490,12 @@
 
     // cleared tables: instruments miss, then phase closed, then permissions miss
     for (int bank = 0; bank < 8; bank++) probe(symbols[bank], firms[bank], REASON_INSTRUMENT_MISS);
+    for (int bank = 0; bank < 8; bank++) probe(low_symbols[bank], low_firms[bank], REASON_INSTRUMENT_MISS);
+    for (int bank = 0; bank < 8; bank++)
+      write_instrument(instrument_of(low_symbols[bank], 16'(16'h4490 + bank), segment_low, 2'b01), (bank + 2) % 4);
+    for (int bank = 0; bank < 8; bank++) probe(low_symbols[bank], low_firms[bank], REASON_PHASE_CLOSED);
+    write_phase(segment_low, 1'b0, open_phase());
+    for (int bank = 0; bank < 8; bank++) probe(low_symbols[bank], low_firms[bank], REASON_PERMISSION_MISS);
     for (int bank = 0; bank < 8; bank++)
       write_instrument(instrument_of(symbols[bank], 16'(16'h4410 + bank), segment, 2'b01), bank % 4);
     for (int bank = 0; bank < 8; bank++) probe(symbols[bank], firms[bank], REASON_PHASE_CLOSED);
@@ -2191,6 +2263,170 @@
     end
   endtask
 
+  // zero quantity at every bank
+
+  // Codes 7 and 11 can't be given together with a zero quantity, because 0 is
+  // above no maximum. They are probed instead at maxima of 0, where a zero
+  // quantity gives code 12 and a quantity of 1 gives 7 or 11.
+  task automatic test_zero_quantity();
+    logic [6:0] segment_open;
+    logic [6:0] segment_tight;
+    logic [6:0] segment_closed;
+    logic [6:0] segment_limited;
+    logic [6:0] segment_empty;
+    logic [6:0] segment_range;
+    logic [23:0] tight_maximum;
+    logic [18:0] open_maximum[8];
+    logic [63:0] symbol_open[8];
+    logic [63:0] symbol_tight[8];
+    logic [63:0] symbol_closed[8];
+    logic [63:0] symbol_limited[8];
+    logic [63:0] symbol_lot[8];
+    logic [63:0] symbol_empty[8];
+    logic [63:0] symbol_range[8];
+    logic [63:0] symbol_miss[8];
+    logic [15:0] firm_open[8];
+    logic [15:0] firm_empty[8];
+    logic [15:0] firm_none[8];
+    logic [15:0] firm_tight[8];
+    logic [15:0] firm_closed[8];
+    logic [15:0] firm_limited[8];
+    logic [15:0] firm_phase_empty[8];
+    logic [15:0] firm_range[8];
+    logic [15:0] index;
+    real load_pclk_ns;
+
+    load_pclk_ns = pclk_ns;
+    segment_open = 7'd20;
+    segment_tight = 7'd21;
+    segment_closed = 7'd22;
+    segment_limited = 7'd23;
+    segment_empty = 7'd24;
+    segment_range = 7'(NUM_SEGMENTS);
+    tight_maximum = 24'd4000;
+
+    // phase entries, one refusing order type 5, side 2 and lot class 6
+    write_phase(segment_open, 1'b0, open_phase());
+    write_phase(segment_tight, 1'b0, open_phase(tight_maximum));
+    write_phase(segment_closed, 1'b0, phase_entry(4'd0, 16'hFFFF, 4'hF, 16'hFFFF, 24'hFF_FFFF));
+    write_phase(segment_limited, 1'b0, phase_entry(4'd9, 16'hFFDF, 4'b1011, 16'hFFBF, 24'hFF_FFFF));
+    write_phase(segment_empty, 1'b0, open_phase(24'd0));
+
+    // instruments, both legs of each case on one bank
+    for (int b = 0; b < 8; b++) begin
+      symbol_open[b] = symbol_in_bank(b);
+      symbol_tight[b] = symbol_in_bank(b);
+      symbol_closed[b] = symbol_in_bank(b);
+      symbol_limited[b] = symbol_in_bank(b);
+      symbol_lot[b] = symbol_in_bank(b);
+      symbol_empty[b] = symbol_in_bank(b);
+      symbol_range[b] = symbol_in_bank(b);
+      symbol_miss[b] = symbol_in_bank(b);
+      index = 16'(16'hE000 + 16 * b);
+      write_instrument(instrument_of(symbol_open[b], index + 16'd0, segment_open, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_open[b], '0, '0));
+      write_instrument(instrument_of(symbol_tight[b], index + 16'd1, segment_tight, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_tight[b], '0, '0));
+      write_instrument(instrument_of(symbol_closed[b], index + 16'd2, segment_closed, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_closed[b], '0, '0));
+      write_instrument(instrument_of(symbol_limited[b], index + 16'd3, segment_limited, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_limited[b], '0, '0));
+      write_instrument(instrument_of(symbol_lot[b], index + 16'd4, segment_limited, 2'b11, 4'd6),
+                       model.free_way(TABLE_INSTRUMENT, symbol_lot[b], '0, '0));
+      write_instrument(instrument_of(symbol_empty[b], index + 16'd5, segment_empty, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_empty[b], '0, '0));
+      write_instrument(instrument_of(symbol_range[b], index + 16'd6, segment_range, 2'b11),
+                       model.free_way(TABLE_INSTRUMENT, symbol_range[b], '0, '0));
+    end
+
+    // The open permission refuses order type 9 and side 3. Its maximum lies
+    // above bit 18, so that every single-bit quantity up to there passes.
+    for (int b = 0; b < 8; b++) begin
+      firm_open[b] = firm_in_bank(segment_open, b);
+      do firm_empty[b] = firm_in_bank(segment_open, b); while (firm_empty[b] == firm_open[b]);
+      do firm_none[b] = firm_in_bank(segment_open, b);
+      while (firm_none[b] == firm_open[b] || firm_none[b] == firm_empty[b]);
+      firm_tight[b] = firm_in_bank(segment_tight, b);
+      firm_closed[b] = firm_in_bank(segment_closed, b);
+      firm_limited[b] = firm_in_bank(segment_limited, b);
+      firm_phase_empty[b] = firm_in_bank(segment_empty, b);
+      firm_range[b] = firm_in_bank(segment_range, b);
+      open_maximum[b] = 19'(300_000 + 4099 * b);
+      write_permission(permission_record(firm_open[b], segment_open, 16'hFDFF, 4'b0111, open_maximum[b], 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_open, firm_open[b]));
+      write_permission(open_permission(firm_empty[b], segment_open, 2'b11, 19'd0),
+                       model.free_way(TABLE_PERMISSION, '0, segment_open, firm_empty[b]));
+      write_permission(open_permission(firm_tight[b], segment_tight, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_tight, firm_tight[b]));
+      write_permission(open_permission(firm_closed[b], segment_closed, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_closed, firm_closed[b]));
+      write_permission(open_permission(firm_limited[b], segment_limited, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_limited, firm_limited[b]));
+      write_permission(open_permission(firm_phase_empty[b], segment_empty, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_empty, firm_phase_empty[b]));
+      write_permission(open_permission(firm_range[b], segment_range, 2'b11),
+                       model.free_way(TABLE_PERMISSION, '0, segment_range, firm_range[b]));
+    end
+
+    pclk_ns = 10.0;
+    for (int b = 0; b < 8; b++) begin
+      index = 16'(16'hE000 + 16 * b);
+
+      // a zero quantity under each lower code that can apply
+      probe(symbol_miss[b], firm_open[b], REASON_INSTRUMENT_MISS, '0, 1'b1, 4'd0, 2'd0, 32'd0);
+      probe(symbol_range[b], firm_range[b], REASON_SEGMENT_RANGE, index + 16'd6, 1'b1, 4'd0, 2'd0, 32'd0);
+      probe(symbol_closed[b], firm_closed[b], REASON_PHASE_CLOSED, index + 16'd2, 1'b1, 4'd0, 2'd0, 32'd0);
+      probe(symbol_limited[b], firm_limited[b], REASON_PHASE_ORDER_TYPE, index + 16'd3, 1'b1, 4'd5, 2'd0,
+            32'd0);
+      probe(symbol_limited[b], firm_limited[b], REASON_PHASE_SIDE, index + 16'd3, 1'b1, 4'd0, 2'd2, 32'd0);
+      probe(symbol_lot[b], firm_limited[b], REASON_PHASE_LOT_CLASS, index + 16'd4, 1'b1, 4'd0, 2'd0, 32'd0);
+      probe(symbol_open[b], firm_none[b], REASON_PERMISSION_MISS, index, 1'b1, 4'd0, 2'd0, 32'd0);
+      probe(symbol_open[b], firm_open[b], REASON_PERMISSION_ORDER_TYPE, index, 1'b1, 4'd9, 2'd0, 32'd0);
+      probe(symbol_open[b], firm_open[b], REASON_PERMISSION_SIDE, index, 1'b1, 4'd0, 2'd3, 32'd0);
+
+      // maxima of 0
+      probe(symbol_empty[b], firm_phase_empty[b], REASON_ZERO_QUANTITY, index + 16'd5, 1'b1, 4'd0, 2'd0,
+            32'd0);
+      probe(symbol_empty[b], firm_phase_empty[b], REASON_PHASE_QUANTITY, index + 16'd5, 1'b1, 4'd0, 2'd0,
+            32'd1);
+      probe(symbol_open[b], firm_empty[b], REASON_ZERO_QUANTITY, index, 1'b1, 4'd0, 2'd0, 32'd0);
+      probe(symbol_open[b], firm_empty[b], REASON_PERMISSION_QUANTITY, index, 1'b1, 4'd0, 2'd0, 32'd1);
+
+      // code 12 where every other check passes, also with the permission on the mirrored bank
+      probe(symbol_open[b], firm_open[b], REASON_ZERO_QUANTITY, index, 1'b1, 4'd15, 2'd1, 32'd0);
+      probe(symbol_tight[b], firm_tight[b], REASON_ZERO_QUANTITY, index + 16'd1, 1'b1, 4'd0, 2'd0, 32'd0);
+      probe(symbol_open[b], firm_open[7 - b], REASON_ZERO_QUANTITY, index, 1'b1, 4'd0, 2'd0, 32'd0);
+
+      // a quantity of 1 and each maximum are accepted
+      probe(symbol_open[b], firm_open[b], REASON_ACCEPT, index, 1'b1, 4'd0, 2'd0, 32'd1);
+      probe(symbol_open[b], firm_open[b], REASON_ACCEPT, index, 1'b1, 4'd0, 2'd0, {13'd0, open_maximum[b]});
+      probe(symbol_open[b], firm_open[b], REASON_PERMISSION_QUANTITY, index, 1'b1, 4'd0, 2'd0,
+            {13'd0, open_maximum[b]} + 32'd1);
+      probe(symbol_tight[b], firm_tight[b], REASON_ACCEPT, index + 16'd1, 1'b1, 4'd0, 2'd0, 32'd1);
+      probe(symbol_tight[b], firm_tight[b], REASON_ACCEPT, index + 16'd1, 1'b1, 4'd0, 2'd0,
+            {8'd0, tight_maximum});
+      probe(symbol_tight[b], firm_tight[b], REASON_PHASE_QUANTITY, index + 16'd1, 1'b1, 4'd0, 2'd0,
+            {8'd0, tight_maximum} + 32'd1);
+      probe(symbol_open[b], firm_open[7 - b], REASON_ACCEPT, index, 1'b1, 4'd0, 2'd0, 32'd1);
+
+      // every quantity bit that can pass both maxima, each after a zero quantity
+      for (int k = 0; k < 19; k++) begin
+        probe(symbol_open[b], firm_open[b], REASON_ZERO_QUANTITY, index, 1'b1, 4'd0, 2'd0, 32'd0);
+        probe(symbol_open[b], firm_open[b], REASON_ACCEPT, index, 1'b1, 4'd0, 2'd0, 32'd1 << k);
+      end
+    end
+    wait_settled();
+    pclk_ns = load_pclk_ns;
+
+    for (int b = 0; b < 8; b++) begin
+      $display("bank %0d: %0d ZERO_QUANTITY verdicts by instrument bank, %0d by permission bank", b,
+               zero_instrument_count[b], zero_permission_count[b]);
+      if (zero_instrument_count[b] != 24 || zero_permission_count[b] != 24)
+        fail($sformatf("bank %0d gave %0d and %0d ZERO_QUANTITY verdicts on its legs, expected 24 each", b,
+                       zero_instrument_count[b], zero_permission_count[b]));
+    end
+  endtask
+
   // each run in a process of its own, which keeps the simulator's generated functions small
   bit test_started = 1'b0;
   bit test_done = 1'b0;
@@ -2283,6 +2519,14 @@
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "zero_quantity") begin
+      test_zero_quantity();
+      test_done = 1'b1;
+    end
+  end
+
   // run control
   initial begin
     int seed;
@@ -2290,7 +2534,7 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     if ($value$plusargs("seed=%d", seed)) random_state = (32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9)) | 32'd1;
     if (test_name == "workload" || test_name == "resets") pclk_ns = 10.0;
-    else if (test_name == "phase" || test_name == "ways") pclk_ns = period_ns;
+    else if (test_name == "phase" || test_name == "ways" || test_name == "zero_quantity") pclk_ns = period_ns;
     else pclk_ns = 2.9 * period_ns;
     case (test_name)
       "workload": watchdog_ns = 40000.0;
@@ -2300,6 +2544,8 @@
     endcase
     foreach (staged_word_known[i]) staged_word_known[i] = 1'b0;
     foreach (reason_count[i]) reason_count[i] = 0;
+    foreach (zero_instrument_count[i]) zero_instrument_count[i] = 0;
+    foreach (zero_permission_count[i]) zero_permission_count[i] = 0;
     configured = 1'b1;
     $display("test %s: clk %0.3f ns, pclk %0.3f ns", test_name, period_ns, pclk_ns);
 
@@ -2313,7 +2559,8 @@
 
     startup();
     case (test_name)
-      "workload", "positions", "reasons", "writes", "flip", "core_reset", "apb_reset", "resets", "apb", "phase", "ways":
+      "workload", "positions", "reasons", "writes", "flip", "core_reset", "apb_reset", "resets", "apb", "phase", "ways",
+      "zero_quantity":
         test_started = 1'b1;
       default: begin
         fail($sformatf("unknown test %s", test_name));
diff -ru a/tb/rdr_tb_pkg.sv b/tb/rdr_tb_pkg.sv
--- a/tb/rdr_tb_pkg.sv
+++ b/tb/rdr_tb_pkg.sv
@@ -32,6 +32,7 @@
   localparam int REASON_PERMISSION_ORDER_TYPE = 9;
   localparam int REASON_PERMISSION_SIDE = 10;
   localparam int REASON_PERMISSION_QUANTITY = 11;
+  localparam int REASON_ZERO_QUANTITY = 12;
 
   // operations of the bench's APB agent
   localparam int OP_TRANSFER = 0;
@@ -534,6 +535,7 @@
           else if (!rights[23 + order_type]) reason = REASON_PERMISSION_ORDER_TYPE;
           else if (!rights[39 + side]) reason = REASON_PERMISSION_SIDE;
           else if (quantity > {13'd0, rights[61:43]}) reason = REASON_PERMISSION_QUANTITY;
+          else if (quantity == 32'd0) reason = REASON_ZERO_QUANTITY;
           else reason = REASON_ACCEPT;
         end
       end
diff -ru a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -7,10 +7,15 @@
 }
 
 root=$(cd "$(dirname "$0")/.." && pwd)
+# a copy of the sources under build/ has no tools/ of its own and takes the
+# project's, from the folder that the run starts in
+tools=$root/tools
+[ -d "$tools" ] || tools=$PWD/tools
+[ -x "$tools/simulate.sh" ] || { echo "tb/run.sh: no simulator scripts in $tools" >&2; exit 2; }
 build=${RDR_BENCH_BUILD:-$root/build/bench}
 simulator=default
 period=0.941
-tests=(workload positions reasons writes flip core_reset apb_reset resets apb phase ways)
+tests=(workload positions reasons writes flip core_reset apb_reset resets apb phase ways zero_quantity)
 
 while [ $# -gt 0 ]; do
   case "$1" in
@@ -62,12 +67,12 @@
 
 case "$simulator" in
   default)
-    simulate=$root/tools/simulate.sh
+    simulate=$tools/simulate.sh
     suffix=
     ;;
   verilator)
     export SIM_BUILD=$build/verilator
-    simulate=$root/tools/simulate_verilator.sh
+    simulate=$tools/simulate_verilator.sh
     suffix=.verilator
     "$simulate" --build-only "$list" rdr_tb
     ;;
