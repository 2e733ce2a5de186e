--- a/model/bpc_model.py
+++ b/model/bpc_model.py
@@ -468,11 +468,9 @@
             self.errors[node] = 1
             return
         if refused:
-            if command != RING_WRITE or node == 0:
+            if command != RING_WRITE or node == 0 or length < 3 or address != REG_ERROR:
                 self.errors[node] = 1
-            elif length >= 3 and address != REG_ERROR:
-                self.errors[node] = 1
-            elif length >= 3 and packet[2] & 1:
+            elif packet[2] & 1:
                 self.errors[node] = 0
             return
         if node == 0 and command == RING_TABLE:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -918,7 +918,75 @@
 ]
 
 
-def write_eco1_case(directory, name, build, table_words, seed):
+# ECO 2 ring case
+
+SHORT_WRITE_BLOCKS = 96
+
+
+def short_write(hop, length, broadcast=False):
+    """Return the first bytes of a TABLE_ENABLE write, as a ring reset of a slice ahead leaves it."""
+    return register_write(hop, bpc.REG_TABLE_ENABLE, 0x00, broadcast)[:length]
+
+
+def clear_errors(ring):
+    for node, bit in enumerate(ring.errors):
+        if bit:
+            ring.pass_packet(register_write(node, bpc.REG_ERROR, 0x01))
+    assert error_mask([ring]) == 0
+
+
+def case_eco2_short_write(folder, table_words, rng):
+    """Register writes of 1 and 2 bytes set ERROR in their target engines, refused or not."""
+    beats = busy_stream(rng, SHORT_WRITE_BLOCKS)
+    frames = bpc.run(beats, table_words, 0xF)
+    write_stream(folder, "", beats, frames, table_words, 0xF)
+
+    # send the packets before the first check to the slice held idle
+    ring = bpc.RingSlice(table_words, 0xF)
+    script = RingScript()
+    ring.idle = True
+    packet = short_write(1, 1)
+    reply = ring.pass_packet(packet)
+    assert not reply[0] & bpc.RING_REFUSED
+    script.send(packet, reply, "register write of 1 byte to engine 0 of the idle slice")
+    script.check(error_mask([ring]), "engine 0 ERROR set by the write to the idle slice")
+    assert error_mask([ring]) == 1 << 1
+    clear_errors(ring)
+
+    # send the rest while the slice streams, so that u_ring refuses every engine write
+    ring.idle = False
+    targets = [(f"engine {engine}", engine + 1, False) for engine in range(bpc.PLANES)]
+    targets.append(("every engine", 0, True))
+    for length in (1, 2):
+        for target, hop, broadcast in targets:
+            size = f"{length} byte{'s' if length > 1 else ''}"
+            packet = short_write(hop, length, broadcast)
+            reply = ring.pass_packet(packet)
+            assert reply[0] & bpc.RING_REFUSED
+            script.send(packet, reply, f"register write of {size} to {target}, refused")
+            expected = 0b11110 if broadcast else 1 << hop
+            assert error_mask([ring]) == expected
+            script.check(expected, f"ERROR of {target} set by the refused write of {size}")
+            clear_errors(ring)
+
+    # check that a refused write of 1 to ERROR clears the bits and sets none
+    packet = register_write(0, bpc.REG_TABLE_ENABLE, 0x03, broadcast=True)
+    script.send(packet, ring.pass_packet(packet), "broadcast TABLE_ENABLE write, refused")
+    assert error_mask([ring]) == 0b11110
+    packet = register_write(0, bpc.REG_ERROR, 0x01, broadcast=True)
+    script.send(packet, ring.pass_packet(packet), "broadcast write of 1 to ERROR, refused")
+    script.check(error_mask([ring]), "no ERROR bit after the refused write of 1 to ERROR")
+    assert error_mask([ring]) == 0
+    script.write(folder)
+    return f"{len(script.checks)} checks, {len(script.checks) - 2} of them after refused short writes"
+
+
+ECO2_CASES = [
+    ("eco2_short_write", case_eco2_short_write),
+]
+
+
+def write_ring_case(directory, name, build, table_words, seed):
     folder = directory / name
     folder.mkdir(parents=True, exist_ok=True)
     note = build(folder, table_words, random.Random(seed))
@@ -933,9 +1001,10 @@
     started = time.time()
     for seed, (name, build) in enumerate(CASES, start=1):
         write_case(directory, name, build, table_words, seed)
-    for seed, (name, build) in enumerate(ECO1_CASES, start=len(CASES) + 1):
-        write_eco1_case(directory, name, build, table_words, seed)
-    print(f"all {len(CASES) + len(ECO1_CASES)} cases decode to their input, {time.time() - started:.1f} s")
+    ring_cases = ECO1_CASES + ECO2_CASES
+    for seed, (name, build) in enumerate(ring_cases, start=len(CASES) + 1):
+        write_ring_case(directory, name, build, table_words, seed)
+    print(f"all {len(CASES) + len(ring_cases)} cases decode to their input, {time.time() - started:.1f} s")
     return 0
 
 
