diff --git a/model/bpc_model.py b/model/bpc_model.py
index 933738f..217346d 100644
--- a/model/bpc_model.py
+++ b/model/bpc_model.py
@@ -291,26 +291,30 @@ class Slice:
     after a core reset.
     """
 
-    def __init__(self, table_words, table_enable):
+    def __init__(self, table_words, table_enable, engine_tables=None, engine_enables=None):
         self.table_words = list(table_words)
         self.table_enable = table_enable
+        self.engine_tables = [list(words) for words in engine_tables or [table_words] * PLANES]
+        self.engine_enables = list(engine_enables or [table_enable] * PLANES)
         self.engines = [Engine() for _ in range(PLANES)]
 
     def core_reset(self):
         self.table_enable = 0
+        self.engine_enables = [0] * PLANES
         for engine in self.engines:
             engine.reset()
 
     def block(self, beats, fmt, first, last, block_index):
         planes = split_planes(beats + [0] * (BEATS_PER_BLOCK - len(beats)))
         results = []
-        for engine, plane_bytes in zip(self.engines, planes):
+        for engine, plane_bytes, table_words, table_enable in zip(
+                self.engines, planes, self.engine_tables, self.engine_enables):
             tokens = engine.search(plane_bytes, first)
-            mode, bits = choose_table(tokens, self.table_words, self.table_enable)
+            mode, bits = choose_table(tokens, table_words, table_enable)
             if mode == RAW_MODE:
                 words = raw_words(plane_bytes)
             else:
-                words = pack(tokens, self.table_words, mode).words()
+                words = pack(tokens, table_words, mode).words()
             results.append(PlaneResult(tokens, mode, bits, words))
         value_count = len(beats) * LANES_PER_BEAT * (2 if fmt == BF16 else 1)
         return Frame(value_count, fmt, int(first), int(last), block_index, results)
@@ -352,15 +356,203 @@ def split_streams(input_beats):
     return streams
 
 
-def run(input_beats, table_words, table_enable):
+def run(input_beats, table_words, table_enable, engine_tables=None, engine_enables=None):
     """Return the frames that a fresh slice sends for the given input beats."""
-    bpc = Slice(table_words, table_enable)
+    bpc = Slice(table_words, table_enable, engine_tables, engine_enables)
     frames = []
     for fmt, beats in split_streams(input_beats):
         frames += bpc.stream(fmt, beats)
     return frames
 
 
+# Register ring
+
+RING_WRITE = 0
+RING_READ = 1
+RING_TABLE = 2
+RING_RESERVED = 3
+RING_BROADCAST = 0x10
+RING_REFUSED = 0x20
+RING_NODES = 5
+SLICE_HOPS = 5
+
+REG_CONTROL = 0x00
+REG_STATUS = 0x01
+REG_ERROR = 0x02
+REG_TABLE_ENABLE = 0x00
+
+
+def ring_header(command, hop=0, broadcast=False):
+    return command << 6 | int(broadcast) << 4 | hop & 0xF
+
+
+def chain_hop(slice_number, node):
+    """Return the hop that reaches a node (0 for u_ring, e+1 for engine e) of a slice on a chain."""
+    return (SLICE_HOPS * slice_number + node) & 0xF
+
+
+class RingSlice:
+    """The register ring of one slice as seen from ring_in and ring_out.
+
+    A packet passes u_ring, engines 0 to 3 and u_ring again. Every write
+    reaches the core domain, so the model holds no handshake timing. `idle`
+    is STATUS.idle as u_ring sees it, `core_up` is false during a core reset,
+    and `released` gives u_ring's refusal rule before ECO 1, which refuses
+    every write that is not for u_ring itself.
+    """
+
+    def __init__(self, table_words, table_enable, released=False):
+        self.released = released
+        self.idle = False
+        self.core_up = True
+        self.control = 0
+        self.guard = False
+        self.errors = [0] * RING_NODES
+        self.tables = [list(table_words) for _ in range(PLANES)]
+        self.table_enable = [table_enable] * PLANES
+
+    def ring_reset(self):
+        self.errors = [0] * RING_NODES
+        self.guard = False
+
+    def core_reset(self):
+        self.control = 0
+        self.table_enable = [0] * PLANES
+
+    def own_engine_write(self, command, hop, broadcast):
+        if command not in (RING_WRITE, RING_TABLE):
+            return False
+        if self.released:
+            return broadcast or hop != 0
+        return broadcast or 1 <= hop <= PLANES
+
+    def pass_packet(self, packet):
+        """Return the packet that leaves ring_out, and apply what its target takes."""
+        out = bytearray(packet)
+        if not out:
+            return bytes(out)
+        header = out[0]
+        hop = header & 0xF
+        broadcast = bool(header & RING_BROADCAST)
+        refused = bool(header & RING_REFUSED)
+        command = header >> 6
+
+        # decide refusal and the hold guard at u_ring
+        engine_write = self.own_engine_write(command, hop, broadcast)
+        refuse = engine_write and not self.idle
+        if refuse:
+            header |= RING_REFUSED
+        if engine_write and not refuse and not refused:
+            self.guard = True
+
+        # pass u_ring and the four engines on the first pass
+        for node in range(RING_NODES):
+            if node == 0:
+                target = not broadcast and hop == 0
+            else:
+                target = broadcast or hop == 0
+            if target:
+                self.take(node, out, bool(header & RING_REFUSED) if node else refused, command)
+            if not broadcast:
+                hop = (hop - 1) & 0xF
+        out[0] = header & ~0xF | hop if not broadcast else header
+        return bytes(out)
+
+    def take(self, node, packet, refused, command):
+        """Apply a packet at its target node, putting a read value in byte 2."""
+        length = len(packet)
+        address = packet[1] if length > 1 else 0
+
+        # header errors
+        if command == RING_RESERVED:
+            self.errors[node] = 1
+            return
+        if refused:
+            if command != RING_WRITE or node == 0:
+                self.errors[node] = 1
+            elif length >= 3 and address != REG_ERROR:
+                self.errors[node] = 1
+            elif length >= 3 and packet[2] & 1:
+                self.errors[node] = 0
+            return
+        if node == 0 and command == RING_TABLE:
+            self.errors[node] = 1
+            return
+        if length < 3:
+            self.errors[node] = 1
+            return
+
+        # reads
+        if command == RING_READ:
+            packet[2] = self.read(node, address)
+            return
+
+        # register writes
+        data = packet[2]
+        if command == RING_WRITE:
+            if address == REG_ERROR:
+                if data & 1:
+                    self.errors[node] = 0
+            elif node == 0 and address == REG_CONTROL:
+                if self.core_up:
+                    self.control = data & 1
+                else:
+                    self.errors[node] = 1
+            elif node > 0 and address == REG_TABLE_ENABLE:
+                if self.core_up:
+                    self.table_enable[node - 1] = data & 0xF
+                else:
+                    self.errors[node] = 1
+            else:
+                self.errors[node] = 1
+            return
+
+        # table writes, whole words only
+        payload = packet[2:]
+        for word in range(len(payload) // 8):
+            if not self.core_up:
+                self.errors[node] = 1
+                continue
+            symbol = (address + word) & 0xFF
+            self.tables[node - 1][symbol] = int.from_bytes(payload[8 * word:8 * word + 8], "little")
+        if len(payload) % 8:
+            self.errors[node] = 1
+
+    def read(self, node, address):
+        if address == REG_ERROR:
+            return self.errors[node]
+        if node == 0 and address == REG_CONTROL:
+            return self.control
+        if node == 0 and address == REG_STATUS:
+            return (self.control | self.guard) << 1 | int(self.idle)
+        if node > 0 and address == REG_TABLE_ENABLE:
+            return self.table_enable[node - 1]
+        return 0
+
+    def frames(self, input_beats):
+        """Return the frames that the slice sends for a stream started after a core reset."""
+        bpc = Slice(self.tables[0], self.table_enable[0], self.tables, self.table_enable)
+        frames = []
+        for fmt, beats in split_streams(input_beats):
+            frames += bpc.stream(fmt, beats)
+        return frames
+
+
+def chain_pass(chain, packet, cut=None):
+    """Pass a packet through a chain of slices and return the packet on every link.
+
+    Link k is ring_out of slice k. cut = (k, n) ends the packet after its
+    first n bytes on link k, as a ring reset of slice k does.
+    """
+    links = []
+    for number, ring in enumerate(chain):
+        packet = ring.pass_packet(packet)
+        if cut is not None and cut[0] == number:
+            packet = packet[:cut[1]]
+        links.append(packet)
+    return links
+
+
 # Decoder
 
 class BitReader:
@@ -419,9 +611,13 @@ def decode_payload(words, bits, codes, history):
         raise ValueError("payload padding is not zero")
 
 
-def decode(output_beats, table_words):
-    """Return [(format, [tdata])] streams decoded from (tlast, tdata) beats."""
-    codes = [decode_table(table_words, table) for table in range(4)]
+def decode(output_beats, table_words, plane_tables=None):
+    """Return [(format, [tdata])] streams decoded from (tlast, tdata) beats.
+
+    plane_tables gives each engine's own code-table words, where they differ.
+    """
+    plane_codes = [[decode_table(words, table) for table in range(4)]
+                   for words in plane_tables or [table_words] * PLANES]
     histories = [bytearray() for _ in range(PLANES)]
     streams = []
     expected_index = 0
@@ -467,7 +663,7 @@ def decode(output_beats, table_words):
                 for word in words:
                     history += word.to_bytes(8, "little")
             elif mode < 4:
-                decode_payload(words, bits, codes[mode], history)
+                decode_payload(words, bits, plane_codes[plane][mode], history)
             else:
                 raise ValueError(f"bad mode {mode}")
             planes.append(history[-BLOCK_BYTES:])
@@ -486,7 +682,13 @@ def decode(output_beats, table_words):
 # Case files
 
 def read_hex(path):
-    return [int(line.split()[0], 16) for line in Path(path).read_text().splitlines() if line.strip()]
+    """Return the first value of every line, skipping blank lines and // comments."""
+    values = []
+    for line in Path(path).read_text().splitlines():
+        text = line.split("//")[0].strip()
+        if text:
+            values.append(int(text.split()[0], 16))
+    return values
 
 
 def read_case(case_dir):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 31f992a..cae7f03 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -591,6 +591,340 @@ def write_case(directory, name, build, table_words, seed):
         print(f"{'':17s} {note}")
 
 
+# ECO 1 ring cases
+
+ECO1_FOLDERS = ["eco1_pass", "eco1_guard", "eco1_chain_load", "eco1_chain_ring_reset", "eco1_chain_core_reset"]
+GENERATED = "// written by model/gen_cases.py\n"
+SHORT_CODES = range(0x40, 0x44)
+LOADED_SLICE = 2
+LOADED_ENGINE = 1
+CHAIN_SLICES = 3
+
+
+def short_code_word(table_words, symbol):
+    """Return symbol's word with a 4-bit table 3 code in the space that table 3 leaves free."""
+    length, code = 4, reverse_bits(12 + symbol - SHORT_CODES[0], 4)
+    word = table_words[symbol] & ~(0xFFFF << 48)
+    return word | (length << 12 | code) << 48
+
+
+def prefix_free(table_words, table):
+    codes = []
+    for word in table_words:
+        length, code = bpc.table_entry(word, table)
+        if bpc.codable(length):
+            codes.append((length, code & ((1 << length) - 1)))
+    for length, code in codes:
+        for other_length, other_code in codes:
+            if (length, code) != (other_length, other_code) and length <= other_length \
+                    and other_code & ((1 << length) - 1) == code:
+                return False
+    return True
+
+
+def write_packet(packet):
+    packet = bytes(packet)
+    return " ".join(f"{value:02x}" for value in [len(packet) >> 8, len(packet) & 0xFF, *packet])
+
+
+def register_write(hop, address, data, broadcast=False):
+    return bytes([bpc.ring_header(bpc.RING_WRITE, hop, broadcast), address, data])
+
+
+def register_read(hop, address):
+    return bytes([bpc.ring_header(bpc.RING_READ, hop), address, 0])
+
+
+def table_write(hop, symbol, words, broadcast=False):
+    payload = b"".join(word.to_bytes(8, "little") for word in words)
+    return bytes([bpc.ring_header(bpc.RING_TABLE, hop, broadcast), symbol]) + payload
+
+
+class RingScript:
+    """Packets sent on ring_in, the packets expected back, and the values expected at each check."""
+
+    def __init__(self):
+        self.lines = []
+        self.replies = []
+        self.checks = []
+
+    def send(self, packet, reply, note):
+        self.lines.append(f"{write_packet(packet)} // {note}")
+        self.replies.append(f"{write_packet(reply)} // {note}")
+
+    def check(self, value, note):
+        self.lines.append(f"{write_packet(b'')} // check {len(self.checks)}: {note}")
+        self.replies.append(f"{write_packet(b'')} // check {len(self.checks)}")
+        self.checks.append(f"{value:04x} // {note}")
+
+    def write(self, folder):
+        (folder / "ring.hex").write_text(GENERATED + "".join(line + "\n" for line in self.lines))
+        (folder / "ring_out.hex").write_text(GENERATED + "".join(line + "\n" for line in self.replies))
+        (folder / "checks.hex").write_text(GENERATED + "".join(line + "\n" for line in self.checks))
+
+
+def error_mask(chain):
+    mask = 0
+    for number, ring in enumerate(chain):
+        for node, bit in enumerate(ring.errors):
+            mask |= bit << (bpc.RING_NODES * number + node)
+    return mask
+
+
+def write_stream(folder, prefix, input_beats, frames, table_words, table_enable, plane_tables=None):
+    output_beats = [beat for frame in frames for beat in frame.beats()]
+
+    # decode the frames and compare with the input
+    decoded = bpc.decode(output_beats, table_words, plane_tables)
+    if decoded != bpc.split_streams(input_beats):
+        raise RuntimeError(f"{folder.name}: {prefix}output.hex does not decode to its input")
+    (folder / f"{prefix}input.hex").write_text(
+        GENERATED + hex_lines((tuser << 129 | tlast << 128 | data for tuser, tlast, data in input_beats), 33))
+    (folder / f"{prefix}output.hex").write_text(
+        GENERATED + hex_lines((tlast << 128 | data for tlast, data in output_beats), 33))
+    (folder / f"{prefix}tables.hex").write_text(GENERATED + hex_lines(table_words, 16))
+    meta = [len(input_beats), len(output_beats), table_enable, len(frames)]
+    (folder / f"{prefix}meta.hex").write_text(GENERATED + hex_lines(meta, 8))
+    return output_beats
+
+
+def loaded_stream(rng, blocks):
+    """Return a stream whose plane 1 is coded with table 3 and leans on the symbols given short codes."""
+    planes = [Plane(rng) for _ in range(4)]
+    leaning = EXPONENT + list(SHORT_CODES) * 6
+    for block in range(blocks):
+        for number, plane in enumerate(planes):
+            if number == LOADED_ENGINE and block % 2 == 0:
+                plane.fresh(256, leaning)
+            elif number == LOADED_ENGINE:
+                plane.small(256)
+            else:
+                mixed_block(plane, TABLE_KINDS[(block + number) % len(TABLE_KINDS)])
+    return stream(bpc.FP32, planes_to_beats(planes))
+
+
+def busy_stream(rng, blocks):
+    planes = [Plane(rng) for _ in range(4)]
+    for plane in planes:
+        plane.matches(256 * blocks)
+    return stream(bpc.FP32, planes_to_beats(planes))
+
+
+def differs(a, b):
+    return [beat for frame in a for beat in frame.beats()] != [beat for frame in b for beat in frame.beats()]
+
+
+def case_eco1_pass(folder, table_words, rng):
+    """One busy slice: writes with hop 5 to 15 pass, writes with hop 1 to 4 and broadcasts are refused."""
+    beats = busy_stream(rng, 48)
+    frames = bpc.run(beats, table_words, 0xF)
+    write_stream(folder, "", beats, frames, table_words, 0xF)
+
+    ring = bpc.RingSlice(table_words, 0xF)
+    script = RingScript()
+    other = table_words[0x61] ^ 0xFFFF
+    for hop in range(5, 16):
+        packet = register_write(hop, bpc.REG_TABLE_ENABLE, 0x03)
+        script.send(packet, ring.pass_packet(packet), f"register write, hop {hop}, passes")
+        packet = table_write(hop, 0x61, [other])
+        script.send(packet, ring.pass_packet(packet), f"table write, hop {hop}, passes")
+    assert error_mask([ring]) == 0 and not ring.guard
+    script.check(error_mask([ring]), "no ERROR bit after writes with hop 5 to 15")
+
+    for hop in range(1, 5):
+        packet = register_write(hop, bpc.REG_TABLE_ENABLE, 0x03)
+        script.send(packet, ring.pass_packet(packet), f"register write, hop {hop}, refused")
+        packet = table_write(hop, 0x61, [other])
+        script.send(packet, ring.pass_packet(packet), f"table write, hop {hop}, refused")
+    packet = register_write(0, bpc.REG_TABLE_ENABLE, 0x03, broadcast=True)
+    script.send(packet, ring.pass_packet(packet), "broadcast register write, refused")
+    packet = table_write(0, 0x61, [other], broadcast=True)
+    script.send(packet, ring.pass_packet(packet), "broadcast table write, refused")
+    assert ring.tables == [table_words] * 4 and ring.table_enable == [0xF] * 4
+    script.check(error_mask([ring]), "every engine ERROR set by the refused writes")
+    script.write(folder)
+    return f"{len(script.replies) - 2} packets, errors {script.checks[-1].split()[0]}"
+
+
+def case_eco1_guard(folder, table_words, rng):
+    """One idle slice: only a write with hop 1 to 4 keeps hold in force after CONTROL.hold clears."""
+    beats = busy_stream(rng, 4)
+    frames = bpc.run(beats, table_words, 0xF)
+    write_stream(folder, "", beats, frames, table_words, 0xF)
+
+    script = RingScript()
+    other = table_words[0x61] ^ 0xFFFF
+    packets = []
+    for hop in (5, 9, 12, 15):
+        packets.append((register_write(hop, bpc.REG_TABLE_ENABLE, 0x03), f"register write, hop {hop}"))
+        packets.append((table_write(hop, 0x61, [other]), f"table write, hop {hop}"))
+    packets.append((register_write(1, bpc.REG_TABLE_ENABLE, 0x0F), "register write, hop 1"))
+    for packet, note in packets:
+        ring = bpc.RingSlice(table_words, 0xF)
+        ring.idle = True
+        script.send(packet, ring.pass_packet(packet), note)
+        status = 0x03 if ring.guard else 0x00
+        script.check(status, f"STATUS right after hold clears, {note}")
+    script.write(folder)
+    return f"{len(packets)} writes to an idle slice, guard after the last only"
+
+
+def chain_start(table_words):
+    chain = [bpc.RingSlice(table_words, 0xF) for _ in range(CHAIN_SLICES)]
+    chain[LOADED_SLICE].idle = True
+    return chain
+
+
+def write_chain_streams(folder, table_words, rng, chain, slice_two_beats, busy_blocks=24):
+    busy = busy_stream(rng, busy_blocks)
+    busy_frames = bpc.run(busy, table_words, 0xF)
+    write_stream(folder, "busy_", busy, busy_frames, table_words, 0xF)
+    frames = chain[LOADED_SLICE].frames(slice_two_beats)
+    write_stream(folder, "", slice_two_beats, frames, table_words, 0xF, chain[LOADED_SLICE].tables)
+    return frames
+
+
+def case_eco1_chain_load(folder, table_words, rng):
+    """Three slices: a table write to slice 2 passes the busy slices 0 and 1, writes to slice 0 are refused."""
+    chain = chain_start(table_words)
+    script = RingScript()
+    hop = bpc.chain_hop(LOADED_SLICE, LOADED_ENGINE + 1)
+    words = [short_code_word(table_words, symbol) for symbol in SHORT_CODES]
+    packet = table_write(hop, SHORT_CODES[0], words)
+    script.send(packet, bpc.chain_pass(chain, packet)[-1], f"table write to slice 2 engine 1, hop {hop}")
+    assert chain[LOADED_SLICE].tables[LOADED_ENGINE][SHORT_CODES[0]] == words[0]
+
+    packet = register_write(1, bpc.REG_TABLE_ENABLE, 0x01)
+    script.send(packet, bpc.chain_pass(chain, packet)[-1], "register write to slice 0 engine 0, refused")
+    packet = table_write(3, 0x40, [table_words[0x40] & ~(0xFFFF << 48)])
+    script.send(packet, bpc.chain_pass(chain, packet)[-1], "table write to slice 0 engine 2, refused")
+    script.check(error_mask(chain), "ERROR of every node of the chain")
+
+    beats = loaded_stream(rng, 4)
+    frames = write_chain_streams(folder, table_words, rng, chain, beats)
+    assert prefix_free(chain[LOADED_SLICE].tables[LOADED_ENGINE], 3)
+    assert differs(frames, bpc.run(beats, table_words, 0xF)), "the new codes change no frame"
+    script.write(folder)
+    return f"slice 2 frames differ from the released tables, errors {error_mask(chain):04x}"
+
+
+def case_eco1_chain_ring_reset(folder, table_words, rng):
+    """Two ring resets of slice 1, each cutting a table write to slice 2."""
+    chain = chain_start(table_words)
+    script = RingScript()
+    hop = bpc.chain_hop(LOADED_SLICE, LOADED_ENGINE + 1)
+    words = [short_code_word(table_words, symbol) for symbol in SHORT_CODES]
+
+    # cut after the header, the symbol, one whole word and three bytes
+    packet = table_write(hop, SHORT_CODES[0], words[:2])
+    cut = 2 + 8 + 3
+    script.send(packet, bpc.chain_pass(chain, packet, cut=(1, cut))[-1], f"table write cut at byte {cut}")
+    chain[1].ring_reset()
+
+    # dropped whole by slice 1, which has not yet seen its input low
+    late = table_write(hop, SHORT_CODES[2], [words[2]])
+    script.send(late, b"", "table write in the first cycle after the ring reset, dropped")
+    packet = register_write(hop, bpc.REG_TABLE_ENABLE, 0x08)
+    script.send(packet, bpc.chain_pass(chain, packet)[-1], "TABLE_ENABLE write to slice 2 engine 1")
+    script.check(error_mask(chain), "ERROR of every node of the chain")
+    first_errors = error_mask(chain)
+
+    # clear the ERROR bits, as the testbench does after each check
+    for number, ring in enumerate(chain):
+        for node, bit in enumerate(ring.errors):
+            if bit:
+                bpc.chain_pass(chain, register_write(bpc.chain_hop(number, node), bpc.REG_ERROR, 0x01))
+    assert error_mask(chain) == 0
+    loaded = chain[LOADED_SLICE]
+    tables_before = copy.deepcopy(loaded.tables)
+
+    # cut after the header, the symbol and three data bytes, so no whole word arrives
+    packet = table_write(hop, SHORT_CODES[3], [words[3]])
+    short_cut = 2 + 3
+    script.send(packet, bpc.chain_pass(chain, packet, cut=(1, short_cut))[-1],
+                f"table write cut at byte {short_cut}")
+    chain[1].ring_reset()
+    assert loaded.tables == tables_before, "the short write changes a table"
+    assert error_mask(chain) == 1 << bpc.RING_NODES * LOADED_SLICE + LOADED_ENGINE + 1
+
+    # dropped whole, as after the first reset
+    late = register_write(hop, bpc.REG_TABLE_ENABLE, 0x00)
+    script.send(late, b"", "TABLE_ENABLE write in the first cycle after the second ring reset, dropped")
+    script.check(error_mask(chain), "ERROR of every node of the chain after the short write")
+
+    # keep slices 0 and 1 streaming through both ring resets and the checks between them
+    beats = loaded_stream(rng, 4)
+    frames = write_chain_streams(folder, table_words, rng, chain, beats, busy_blocks=192)
+    assert loaded.tables[LOADED_ENGINE][SHORT_CODES[0]] == words[0]
+    assert loaded.tables[LOADED_ENGINE][SHORT_CODES[1]] == table_words[SHORT_CODES[1]]
+    assert prefix_free(loaded.tables[LOADED_ENGINE], 3)
+
+    # each write taken or dropped must show in the frames
+    for symbol in SHORT_CODES[1:]:
+        other = copy.deepcopy(loaded)
+        other.tables[LOADED_ENGINE][symbol] = words[symbol - SHORT_CODES[0]]
+        assert differs(frames, other.frames(beats)), f"taking symbol {symbol:02x} changes no frame"
+    other = copy.deepcopy(loaded)
+    other.tables[LOADED_ENGINE][SHORT_CODES[0]] = table_words[SHORT_CODES[0]]
+    assert differs(frames, other.frames(beats)), "the first word changes no frame"
+    other = copy.deepcopy(loaded)
+    other.table_enable[LOADED_ENGINE] = 0xF
+    assert differs(frames, other.frames(beats)), "TABLE_ENABLE changes no frame"
+    other = copy.deepcopy(loaded)
+    other.table_enable[LOADED_ENGINE] = 0x0
+    assert differs(frames, other.frames(beats)), "the late TABLE_ENABLE write changes no frame"
+    script.write(folder)
+    return f"cuts at bytes {cut} and {short_cut}, one word taken, errors {first_errors:04x} and {error_mask(chain):04x}"
+
+
+def case_eco1_chain_core_reset(folder, table_words, rng):
+    """A core reset of slice 1 with writes to slice 2 passing through it."""
+    chain = chain_start(table_words)
+    script = RingScript()
+    hop = bpc.chain_hop(LOADED_SLICE, LOADED_ENGINE + 1)
+    words = [short_code_word(table_words, symbol) for symbol in SHORT_CODES]
+
+    # pass slice 1 during its core reset, and in the first ring cycle after it
+    chain[1].core_up = False
+    packet = table_write(hop, SHORT_CODES[0], words[:2])
+    script.send(packet, bpc.chain_pass(chain, packet)[-1], "table write during slice 1 core reset")
+    chain[1].core_up = True
+    chain[1].core_reset()
+    packet = register_write(hop, bpc.REG_TABLE_ENABLE, 0x08)
+    script.send(packet, bpc.chain_pass(chain, packet)[-1], "TABLE_ENABLE write in the first cycle after it")
+    script.check(error_mask(chain), "ERROR of every node of the chain")
+
+    beats = loaded_stream(rng, 4)
+    frames = write_chain_streams(folder, table_words, rng, chain, beats)
+    other = copy.deepcopy(chain[LOADED_SLICE])
+    other.tables[LOADED_ENGINE] = list(table_words)
+    other.table_enable[LOADED_ENGINE] = 0xF
+    assert differs(frames, other.frames(beats)), "the writes change no frame"
+
+    # slice 1 after its reset: a short stream, every block raw
+    after = busy_stream(rng, 2)
+    after_frames = bpc.run(after, table_words, 0x0)
+    write_stream(folder, "after_", after, after_frames, table_words, 0x0)
+    script.write(folder)
+    return f"two writes taken by slice 2, errors {error_mask(chain):04x}"
+
+
+ECO1_CASES = [
+    ("eco1_pass", case_eco1_pass),
+    ("eco1_guard", case_eco1_guard),
+    ("eco1_chain_load", case_eco1_chain_load),
+    ("eco1_chain_ring_reset", case_eco1_chain_ring_reset),
+    ("eco1_chain_core_reset", case_eco1_chain_core_reset),
+]
+
+
+def write_eco1_case(directory, name, build, table_words, seed):
+    folder = directory / name
+    folder.mkdir(parents=True, exist_ok=True)
+    note = build(folder, table_words, random.Random(seed))
+    print(f"{name:22s} {note}")
+
+
 def main(arguments):
     directory = Path(arguments[0]) if arguments else Path(__file__).resolve().parent.parent / "tests" / "cases"
     table_words = code_tables()
@@ -599,7 +933,9 @@ def main(arguments):
     started = time.time()
     for seed, (name, build) in enumerate(CASES, start=1):
         write_case(directory, name, build, table_words, seed)
-    print(f"all {len(CASES)} cases decode to their input, {time.time() - started:.1f} s")
+    for seed, (name, build) in enumerate(ECO1_CASES, start=len(CASES) + 1):
+        write_eco1_case(directory, name, build, table_words, seed)
+    print(f"all {len(CASES) + len(ECO1_CASES)} cases decode to their input, {time.time() - started:.1f} s")
     return 0
 
 
