diff -ru a/model/rdr_model.py b/model/rdr_model.py
--- a/model/rdr_model.py
+++ b/model/rdr_model.py
@@ -42,6 +42,7 @@
     PERMISSION_ORDER_TYPE = 9
     PERMISSION_SIDE = 10
     PERMISSION_QUANTITY = 11
+    ZERO_QUANTITY = 12
 
 
 def read_num_segments(path=None):
@@ -276,6 +277,8 @@
             return Reason.PERMISSION_SIDE
         if header.quantity > permission.max_quantity:
             return Reason.PERMISSION_QUANTITY
+        if header.quantity == 0:
+            return Reason.ZERO_QUANTITY
         return Reason.ACCEPT
 
     def resolve(self, header, version):
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -129,8 +129,18 @@
     assert Header.unpack(header.pack()) == header
 
 
+def hash_listing():
+    # the copy of the model under build/eco/src has no doc/, so it takes the one in
+    # the working folder, which is the project's root
+    for root in (rdr.ROOT, os.getcwd()):
+        path = os.path.join(root, "doc", "hash_matrices.rst")
+        if os.path.exists(path):
+            return path
+    raise FileNotFoundError("doc/hash_matrices.rst under %s or %s" % (rdr.ROOT, os.getcwd()))
+
+
 def test_hash_masks_match_listing():
-    with open(os.path.join(rdr.ROOT, "doc", "hash_matrices.rst")) as listing:
+    with open(hash_listing()) as listing:
         masks = [int(text, 16) for text in re.findall(r"``([0-9a-f]+)``", listing.read())]
     hashes = rdr.Hashes()
     flat = hashes.symbol + sum(hashes.inst_way, []) + hashes.perm + sum(hashes.perm_way, [])
@@ -171,7 +181,7 @@
     resolver = Resolver()
     put_instrument(resolver, instrument("ACME", lot_class=2))
     phase = open_phase()
-    header = order("ACME", order_type=3, side=1, quantity=1000)
+    header = order("ACME", order_type=3, side=1, quantity=0 if 12 in failures else 1000)
     if 3 in failures:
         phase.phase = 0
     if 4 in failures:
@@ -203,7 +213,11 @@
     for size in range(len(phase_checks) + 1):
         for chosen in itertools.combinations(phase_checks, size):
             for permission_set in permission_sets:
-                yield set(chosen) | permission_set
+                failures = set(chosen) | permission_set
+                yield failures
+                # a zero quantity is never above a maximum
+                if not failures & {7, 11}:
+                    yield failures | {12}
 
 
 def test_reason_priority():
@@ -216,7 +230,7 @@
         assert verdict.accept == int(expected == 0)
         assert verdict.index == 1
         seen.add(expected)
-    assert seen == set(range(12)) - {1, 2}
+    assert seen == set(range(13)) - {1, 2}
 
 
 def test_instrument_miss():
@@ -292,6 +306,84 @@
     assert (verdict.index, verdict.reason) == (11, Reason.PHASE_CLOSED)
 
 
+# zero quantity
+
+def test_zero_quantity_rejected():
+    verdict = accepting_resolver().resolve(order("ACME", quantity=0), 0)
+    assert verdict == rdr.Verdict(tag=0xCAFE, session=7, accept=0, reason=Reason.ZERO_QUANTITY,
+                                  index=1, collar_low=100, collar_high=200)
+    assert int(Reason.ZERO_QUANTITY) == 12
+
+
+def test_zero_quantity_under_lower_codes():
+    resolver = accepting_resolver()
+    verdict = resolver.resolve(order("ACMX", quantity=0), 0)
+    assert (verdict.reason, verdict.index) == (Reason.INSTRUMENT_MISS, 0)
+
+    resolver = Resolver()
+    segment = resolver.num_segments
+    put_instrument(resolver, instrument("RANGE", segment=segment))
+    put_permission(resolver, permission(segment=segment))
+    assert resolver.resolve(order("RANGE", quantity=0), 0).reason == Reason.SEGMENT_RANGE
+
+    for code in (3, 4, 5, 6, 8, 9, 10):
+        resolver, header = build_failing({code, 12})
+        assert header.quantity == 0
+        verdict = resolver.resolve(header, 0)
+        assert (verdict.reason, verdict.accept) == (code, 0)
+
+
+def test_zero_quantity_never_above_a_maximum():
+    # codes 7 and 11 can't be given with a zero quantity, not even at a maximum of 0
+    for phase_maximum, permission_maximum, above in ((0, (1 << 19) - 1, Reason.PHASE_QUANTITY),
+                                                     ((1 << 24) - 1, 0, Reason.PERMISSION_QUANTITY),
+                                                     (0, 0, Reason.PHASE_QUANTITY)):
+        resolver = Resolver()
+        put_instrument(resolver, instrument("ACME"))
+        put_phase(resolver, open_phase(max_quantity=phase_maximum))
+        put_permission(resolver, permission(max_quantity=permission_maximum))
+        assert resolver.resolve(order("ACME", quantity=0), 0).reason == Reason.ZERO_QUANTITY
+        assert resolver.resolve(order("ACME", quantity=1), 0).reason == above
+
+
+def test_quantities_at_one_and_at_each_maximum():
+    for phase_maximum, permission_maximum in ((1000, (1 << 19) - 1), ((1 << 24) - 1, 500),
+                                              ((1 << 24) - 1, (1 << 19) - 1), (1, 1)):
+        resolver = Resolver()
+        put_instrument(resolver, instrument("ACME"))
+        put_phase(resolver, open_phase(max_quantity=phase_maximum))
+        put_permission(resolver, permission(max_quantity=permission_maximum))
+        binding = min(phase_maximum, permission_maximum)
+        above = (Reason.PHASE_QUANTITY if phase_maximum <= permission_maximum
+                 else Reason.PERMISSION_QUANTITY)
+        for quantity in (1, binding):
+            verdict = resolver.resolve(order("ACME", quantity=quantity), 0)
+            assert (verdict.reason, verdict.accept) == (Reason.ACCEPT, 1), quantity
+        assert resolver.resolve(order("ACME", quantity=binding + 1), 0).reason == above
+
+    resolver = accepting_resolver()
+    for bit in range(19):
+        assert resolver.resolve(order("ACME", quantity=1 << bit), 0).reason == Reason.ACCEPT
+
+
+def test_codes_stop_at_twelve():
+    resolver = accepting_resolver()
+    put_permission(resolver, permission(order_types=0x00FF, sides=0b0011, max_quantity=70000))
+    put_phase(resolver, open_phase(order_types=0x0FFF, sides=0b0111, max_quantity=100000))
+    seen = set()
+    for quantity in (0, 1, 69999, 70000, 70001, 99999, 100000, 100001, 1 << 31, 0xFFFFFFFF):
+        for order_type in range(16):
+            for side in range(4):
+                for symbol in ("ACME", "ACMX"):
+                    header = order(symbol, order_type=order_type, side=side, quantity=quantity)
+                    verdict = resolver.resolve(header, 0)
+                    assert verdict.reason <= Reason.ZERO_QUANTITY
+                    assert verdict.accept == int(verdict.reason == 0)
+                    assert (verdict.pack() >> 47) & 1 == 0
+                    seen.add(verdict.reason)
+    assert seen == {0, 1, 4, 5, 7, 9, 10, 11, 12}
+
+
 # front end timing
 
 def test_ready_after_reset_and_slot_pattern():
@@ -333,6 +425,32 @@
         assert verdict.accept == 1
 
 
+def test_zero_quantity_at_latency():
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
+        result = model.step(order("ACME", quantity=tag % 3, tag=tag))
+        if result.accepted:
+            accepted[tag] = model.edge
+            tag += 1
+        if result.verdict is not None:
+            verdicts.append((model.edge, result.verdict))
+
+    assert len(verdicts) > 90
+    for edge, verdict in verdicts:
+        assert edge - accepted[verdict.tag] == rdr.LATENCY
+        expected = Reason.ZERO_QUANTITY if verdict.tag % 3 == 0 else Reason.ACCEPT
+        assert (verdict.reason, verdict.accept) == (expected, int(expected == 0))
+
+
 def test_write_ordered_by_slot():
     model = ready_model()
     model.write(TABLE_PHASE, 0, 0, SEGMENT, open_phase())
