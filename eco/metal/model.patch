diff -ru a/model/rdr_model.py b/model/rdr_model.py
--- a/model/rdr_model.py
+++ b/model/rdr_model.py
@@ -43,6 +43,12 @@
     PERMISSION_SIDE = 10
     PERMISSION_QUANTITY = 11
     ZERO_QUANTITY = 12
+    MARKET_ORDER_SIZE = 13
+
+
+# a market order of MARKET_ORDER_LIMIT or more gets the last code
+ORDER_TYPE_MARKET = 1
+MARKET_ORDER_LIMIT = 1 << 16
 
 
 def read_num_segments(path=None):
@@ -279,6 +285,8 @@
             return Reason.PERMISSION_QUANTITY
         if header.quantity == 0:
             return Reason.ZERO_QUANTITY
+        if header.order_type == ORDER_TYPE_MARKET and header.quantity >= MARKET_ORDER_LIMIT:
+            return Reason.MARKET_ORDER_SIZE
         return Reason.ACCEPT
 
     def resolve(self, header, version):
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -181,11 +181,18 @@
     resolver = Resolver()
     put_instrument(resolver, instrument("ACME", lot_class=2))
     phase = open_phase()
-    header = order("ACME", order_type=3, side=1, quantity=0 if 12 in failures else 1000)
+    order_type = rdr.ORDER_TYPE_MARKET if 13 in failures else 3
+    if 12 in failures:
+        quantity = 0
+    elif 13 in failures:
+        quantity = 262144
+    else:
+        quantity = 1000
+    header = order("ACME", order_type=order_type, side=1, quantity=quantity)
     if 3 in failures:
         phase.phase = 0
     if 4 in failures:
-        phase.order_types &= ~(1 << 3)
+        phase.order_types &= ~(1 << order_type)
     if 5 in failures:
         phase.sides &= ~(1 << 1)
     if 6 in failures:
@@ -197,7 +204,7 @@
     if 8 not in failures:
         record = permission()
         if 9 in failures:
-            record.order_types &= ~(1 << 3)
+            record.order_types &= ~(1 << order_type)
         if 10 in failures:
             record.sides &= ~(1 << 1)
         if 11 in failures:
@@ -218,6 +225,8 @@
                 # a zero quantity is never above a maximum
                 if not failures & {7, 11}:
                     yield failures | {12}
+                # a market order in the range of code 13, which every other code overrides
+                yield failures | {13}
 
 
 def test_reason_priority():
@@ -230,7 +239,7 @@
         assert verdict.accept == int(expected == 0)
         assert verdict.index == 1
         seen.add(expected)
-    assert seen == set(range(13)) - {1, 2}
+    assert seen == set(range(14)) - {1, 2}
 
 
 def test_instrument_miss():
@@ -366,22 +375,107 @@
         assert resolver.resolve(order("ACME", quantity=1 << bit), 0).reason == Reason.ACCEPT
 
 
-def test_codes_stop_at_twelve():
+def test_codes_stop_at_thirteen():
     resolver = accepting_resolver()
     put_permission(resolver, permission(order_types=0x00FF, sides=0b0011, max_quantity=70000))
     put_phase(resolver, open_phase(order_types=0x0FFF, sides=0b0111, max_quantity=100000))
     seen = set()
-    for quantity in (0, 1, 69999, 70000, 70001, 99999, 100000, 100001, 1 << 31, 0xFFFFFFFF):
+    for quantity in (0, 1, 65535, 65536, 69999, 70000, 70001, 99999, 100000, 100001, 1 << 31,
+                     0xFFFFFFFF):
         for order_type in range(16):
             for side in range(4):
                 for symbol in ("ACME", "ACMX"):
                     header = order(symbol, order_type=order_type, side=side, quantity=quantity)
                     verdict = resolver.resolve(header, 0)
-                    assert verdict.reason <= Reason.ZERO_QUANTITY
+                    assert verdict.reason <= Reason.MARKET_ORDER_SIZE
                     assert verdict.accept == int(verdict.reason == 0)
                     assert (verdict.pack() >> 47) & 1 == 0
                     seen.add(verdict.reason)
-    assert seen == {0, 1, 4, 5, 7, 9, 10, 11, 12}
+    assert seen == {0, 1, 4, 5, 7, 9, 10, 11, 12, 13}
+
+
+# market order size
+
+def market(symbol="ACME", quantity=65536, **fields):
+    return order(symbol, order_type=rdr.ORDER_TYPE_MARKET, quantity=quantity, **fields)
+
+
+def test_market_order_size_rejected():
+    verdict = accepting_resolver().resolve(market(), 0)
+    assert verdict == rdr.Verdict(tag=0xCAFE, session=7, accept=0, reason=Reason.MARKET_ORDER_SIZE,
+                                  index=1, collar_low=100, collar_high=200)
+    assert int(Reason.MARKET_ORDER_SIZE) == 13
+    assert rdr.ORDER_TYPE_MARKET == 1
+
+
+def test_market_order_bound():
+    # permission maximum 524,287 under a phase maximum above it
+    resolver = accepting_resolver()
+    expected = {1: Reason.ACCEPT, 65535: Reason.ACCEPT, 65536: Reason.MARKET_ORDER_SIZE,
+                131071: Reason.MARKET_ORDER_SIZE, 131072: Reason.MARKET_ORDER_SIZE,
+                262144: Reason.MARKET_ORDER_SIZE, 524287: Reason.MARKET_ORDER_SIZE,
+                524288: Reason.PERMISSION_QUANTITY}
+    for quantity, reason in expected.items():
+        assert resolver.resolve(market(quantity=quantity), 0).reason == reason, quantity
+
+    # bits 16 to 18 each decide alone, and bits 19 to 31 are above a maximum
+    for bit in range(16, 32):
+        if bit < 19:
+            reason = Reason.MARKET_ORDER_SIZE
+        elif bit < 24:
+            reason = Reason.PERMISSION_QUANTITY
+        else:
+            reason = Reason.PHASE_QUANTITY
+        assert resolver.resolve(market(quantity=1 << bit), 0).reason == reason, bit
+
+
+def test_only_order_type_one_is_a_market_order():
+    resolver = accepting_resolver()
+    for quantity in (65536, 262144, 524287):
+        for order_type in range(16):
+            for side in range(4):
+                header = order("ACME", order_type=order_type, side=side, quantity=quantity)
+                expected = Reason.MARKET_ORDER_SIZE if order_type == 1 else Reason.ACCEPT
+                assert resolver.resolve(header, 0).reason == expected, (order_type, quantity)
+    # order types one bit away from 1
+    for order_type in (0, 3, 5, 9):
+        assert resolver.resolve(order("ACME", order_type=order_type, quantity=65536), 0).accept == 1
+
+
+def test_market_order_under_lower_codes():
+    resolver = accepting_resolver()
+    assert resolver.resolve(market("ACMX"), 0).reason == Reason.INSTRUMENT_MISS
+
+    resolver = Resolver()
+    segment = resolver.num_segments
+    put_instrument(resolver, instrument("RANGE", segment=segment))
+    put_permission(resolver, permission(segment=segment))
+    assert resolver.resolve(market("RANGE"), 0).reason == Reason.SEGMENT_RANGE
+
+    for code in range(3, 12):
+        resolver, header = build_failing({code, 13})
+        assert (header.order_type, header.quantity) == (1, 262144)
+        verdict = resolver.resolve(header, 0)
+        assert (verdict.reason, verdict.accept) == (code, 0)
+
+    # code 12 can't meet code 13, because its quantity is 0
+    verdict = accepting_resolver().resolve(market(quantity=0), 0)
+    assert verdict.reason == Reason.ZERO_QUANTITY
+
+
+def test_market_order_under_tighter_maxima():
+    for phase_maximum, permission_maximum, above in ((100000, (1 << 19) - 1, Reason.PHASE_QUANTITY),
+                                                     ((1 << 24) - 1, 200000, Reason.PERMISSION_QUANTITY),
+                                                     (65535, (1 << 19) - 1, Reason.PHASE_QUANTITY),
+                                                     ((1 << 24) - 1, 65535, Reason.PERMISSION_QUANTITY)):
+        resolver = Resolver()
+        put_instrument(resolver, instrument("ACME"))
+        put_phase(resolver, open_phase(max_quantity=phase_maximum))
+        put_permission(resolver, permission(max_quantity=permission_maximum))
+        binding = min(phase_maximum, permission_maximum)
+        at_maximum = Reason.MARKET_ORDER_SIZE if binding >= 65536 else Reason.ACCEPT
+        assert resolver.resolve(market(quantity=binding), 0).reason == at_maximum
+        assert resolver.resolve(market(quantity=binding + 1), 0).reason == above
 
 
 # front end timing
@@ -451,6 +545,32 @@
         assert (verdict.reason, verdict.accept) == (expected, int(expected == 0))
 
 
+def test_market_order_at_latency():
+    model = ready_model()
+    model.write(TABLE_INSTRUMENT, *slot_of(model, "ACME"), instrument("ACME"))
+    model.write(TABLE_PHASE, 0, 0, SEGMENT, open_phase())
+    bank, addresses = model.hashes.permission_slots(SEGMENT, FIRM)
+    model.write(TABLE_PERMISSION, bank, 0, addresses[0], permission())
+    run(model, 32 * 4)
+
+    accepted = {}
+    verdicts = []
+    tag = 0
+    for _ in range(32 * 4):
+        result = model.step(market(quantity=65535 + tag % 2, tag=tag))
+        if result.accepted:
+            accepted[tag] = model.edge
+            tag += 1
+        if result.verdict is not None:
+            verdicts.append((model.edge, result.verdict))
+
+    assert len(verdicts) > 90
+    for edge, verdict in verdicts:
+        assert edge - accepted[verdict.tag] == rdr.LATENCY
+        expected = Reason.MARKET_ORDER_SIZE if verdict.tag % 2 else Reason.ACCEPT
+        assert (verdict.reason, verdict.accept) == (expected, int(expected == 0))
+
+
 def test_write_ordered_by_slot():
     model = ready_model()
     model.write(TABLE_PHASE, 0, 0, SEGMENT, open_phase())
