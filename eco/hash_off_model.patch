Hash off (release 1.3): the reference model, its case generator and its test.

--- a/model/vac_model.py
+++ b/model/vac_model.py
@@ -49,7 +49,7 @@
         return (self.sid >> (4 * slot)) & 0xF
 
     def config_fields(self):
-        return self.data & 0x1FF
+        return self.data & 0x3FF
 
     @staticmethod
     def records_beat(slots):
@@ -64,8 +64,8 @@
         return Beat(0, keep, sid, data)
 
     @staticmethod
-    def config_beat(width_code, enables, flush):
-        return Beat(1, 0, 0, config_bits(width_code, enables, flush))
+    def config_beat(width_code, enables, flush, hash_off=0):
+        return Beat(1, 0, 0, config_bits(width_code, enables, flush, hash_off))
 
 
 def record_bits(record):
@@ -75,8 +75,8 @@
     return bits
 
 
-def config_bits(width_code, enables, flush):
-    return (width_code & 3) | ((enables & 0xF) << 4) | ((flush & 1) << 8)
+def config_bits(width_code, enables, flush, hash_off=0):
+    return (width_code & 3) | ((enables & 0xF) << 4) | ((flush & 1) << 8) | ((hash_off & 1) << 9)
 
 
 # -----------------------------------------------------------------------------
@@ -168,9 +168,9 @@
 # -----------------------------------------------------------------------------
 # Token words
 # -----------------------------------------------------------------------------
-def header(kind, lane, sid=0, position=0, width_code=0, enables=0, flush=0):
+def header(kind, lane, sid=0, position=0, width_code=0, enables=0, flush=0, hash_off=0):
     return ((kind << 29) | (lane << 27) | (sid << 23) | (position << 15)
-            | (width_code << 13) | (enables << 9) | (flush << 8))
+            | (width_code << 13) | (enables << 9) | (flush << 8) | (hash_off << 7))
 
 
 def header_fields(word):
@@ -182,7 +182,8 @@
         "width_code": (word >> 13) & 3,
         "enables": (word >> 9) & 0xF,
         "flush": (word >> 8) & 1,
-        "low": word & 0xFF,
+        "hash_off": (word >> 7) & 1,
+        "low": word & 0x7F,
     }
 
 
@@ -228,6 +229,7 @@
         self.fill = 0
         self.width_code = RESET_WIDTH_CODE
         self.enables = RESET_ENABLES
+        self.hash_off = 0
 
     def candidate(self, bucket, tag):
         entry = self.head[bucket]
@@ -259,9 +261,9 @@
         width = DELTA_WIDTHS[self.width_code]
         bucket, tag = hash_record(record, width, self.enables)
 
-        # Candidates
+        # Candidates, without the hash candidate while hash off is set
         references = []
-        position = self.candidate(bucket, tag)
+        position = None if self.hash_off else self.candidate(bucket, tag)
         if position is not None:
             references.append(position)
         if self.fill > 0:
@@ -299,11 +301,12 @@
     def configure(self, fields):
         self.width_code = fields & 3
         self.enables = (fields >> 4) & 0xF
+        self.hash_off = (fields >> 9) & 1
         flush = (fields >> 8) & 1
         if flush:
             self.write_position = 0
             self.fill = 0
-        return [header(KIND_CONFIG, self.index, 0, 0, self.width_code, self.enables, flush)]
+        return [header(KIND_CONFIG, self.index, 0, 0, self.width_code, self.enables, flush, self.hash_off)]
 
 
 # -----------------------------------------------------------------------------
@@ -419,6 +422,8 @@
         fields = header_fields(words[0])
         if fields["lane"] != self.index or fields["low"] != 0:
             raise FormatError("lane %d: bad header %08x" % (self.index, words[0]))
+        if fields["hash_off"] and fields["kind"] != KIND_CONFIG:
+            raise FormatError("lane %d: hash-off bit in a record token %08x" % (self.index, words[0]))
         if len(words) != token_length(words[0]):
             raise FormatError("lane %d: length %d for header %08x" % (self.index, len(words), words[0]))
         kind = fields["kind"]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -187,6 +187,73 @@
     return beats
 
 
+def hash_off(generator):
+    beats = []
+    a = (0x00010000, 0x00020000, 0x00030000, 0x00040000)
+    b = (0x00050000, 0x00060000, 0x00070000, 0x00080000)
+    fillers = [random_record(generator) for _ in range(4)]
+
+    def record(sid, value):
+        beats.append(vac.Beat.records_beat([(sid, value)]))
+
+    # Hash off behind a record that finds its candidate, then a repeat
+    beats.append(vac.Beat.config_beat(3, 0xF, 0))
+    record(0, a)
+    record(0, b)
+    record(0, fillers[0])
+    record(0, a)
+    beats.append(vac.Beat.config_beat(3, 0xF, 0, 1))
+    record(0, b)
+    record(0, offset(a, (5, -5, 0, 0)))
+    record(0, offset(a, (5, -5, 0, 1)))
+
+    # Flush with hash off, so no previous record either
+    beats.append(vac.Beat.config_beat(2, 0xF, 1, 1))
+    record(0, a)
+    record(0, a)
+    record(0, offset(a, (3, 0, 0, 0)))
+
+    # Hash off in the other lanes, which the flush left empty
+    for sid in (1, 2, 3):
+        record(sid, a)
+        record(sid, fillers[sid])
+        record(sid, a)
+
+    # Hash on again finds the records inserted while it was off
+    record(0, b)
+    record(0, fillers[1])
+    beats.append(vac.Beat.config_beat(2, 0xF, 0, 0))
+    record(0, b)
+    record(0, a)
+    record(0, offset(fillers[1], (7, 0, 0, 0)))
+
+    # Random traffic with hash off in some configurations
+    last = {sid: random_record(generator) for sid in range(8)}
+    width = 8
+    for _ in range(400):
+        if generator.random() < 0.06:
+            width_code = generator.randrange(4)
+            width = vac.DELTA_WIDTHS[width_code]
+            beats.append(vac.Beat.config_beat(width_code, 0xF, generator.random() < 0.2,
+                                              generator.random() < 0.5))
+            continue
+        slots = []
+        for lane in ((0, 1) if generator.randrange(2) else (2, 3)):
+            sid = lane + 4 * generator.randrange(2)
+            choice = generator.randrange(3)
+            if choice == 0:
+                value = random_record(generator)
+            elif choice == 1 or width == 0:
+                value = last[generator.randrange(8) & ~3 | lane]
+            else:
+                limit = 1 << (width - 1)
+                value = offset(last[sid], [generator.randrange(-limit, limit) for _ in range(4)])
+            last[sid] = value
+            slots.append((sid, value))
+        beats.append(vac.Beat.records_beat(slots))
+    return beats
+
+
 CASES = {
     "exact_stream": exact_stream,
     "mixed_sizes": mixed_sizes,
@@ -197,6 +264,12 @@
     "random": random_traffic,
 }
 
+# Cases added after release 1.2 draw the seeds after the first seven, so the
+# earlier files stay as they were.
+LATER_CASES = {
+    "hash_off": hash_off,
+}
+
 
 # -----------------------------------------------------------------------------
 # Output
@@ -218,7 +291,7 @@
     arguments = parser.parse_args(argv)
 
     os.makedirs(arguments.directory, exist_ok=True)
-    for number, (name, build) in enumerate(sorted(CASES.items())):
+    for number, (name, build) in enumerate(sorted(CASES.items()) + sorted(LATER_CASES.items())):
         generator = random.Random(arguments.seed * 1000 + number)
         write_case(arguments.directory, name, build(generator))
     return 0
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -87,7 +87,7 @@
         for name in names:
             with open(os.path.join(directory, name)) as fresh, open(os.path.join(CASES, name)) as kept:
                 assert fresh.read() == kept.read(), name
-    for name in gen_cases.CASES:
+    for name in list(gen_cases.CASES) + list(gen_cases.LATER_CASES):
         beats = vac.read_beats(os.path.join(CASES, name + ".vec"))
         assert vac.read_tokens(os.path.join(CASES, name + ".tok")) == round_trip(beats)
 
@@ -116,6 +116,69 @@
     ]
 
 
+def test_hash_off_tokens():
+    a = (0x3F8CA2E1, 0x41200F7B, 0xC0D3E411, 0x40490FDB)
+    b = (0x12345678, 0x9ABCDEF0, 0x0F1E2D3C, 0x4B5A6978)
+    c = (0xDEADBEEF, 0x0BADF00D, 0x8BADF00D, 0xFEEDFACE)
+    beats = [vac.Beat.config_beat(3, 0xF, 0)]
+    for record in (a, b, c, a, c):
+        beats.append(vac.Beat.records_beat([(0, record)]))
+    beats.append(vac.Beat.config_beat(3, 0xF, 0, 1))
+    for record in (a, gen_cases.offset(b, (2, 0, 0, 0)), c):
+        beats.append(vac.Beat.records_beat([(0, record)]))
+    beats.append(vac.Beat.config_beat(3, 0xF, 0, 0))
+    beats.append(vac.Beat.records_beat([(0, gen_cases.offset(b, (2, 0, 0, 0)))]))
+    beats.append(vac.Beat.records_beat([(0, gen_cases.offset(a, (0, 1, 0, 0)))]))
+    tokens = vac.compress(beats)[0]
+    assert [t[0] for t in tokens] == [
+        0x80007E00,
+        0x20000000, 0x20000000, 0x20000000,
+        0x40000000,
+        0x40010000,
+        0x80007E80,
+        0x20000000, 0x20000000, 0x20000000,
+        0x80007E00,
+        0x40030000,
+        0x6002E000,
+    ]
+    # without hash off, b moved would have been near b at position 1
+    assert vac.compress(beats[:6] + beats[8:9])[0][-1][0] == 0x6000E000
+    assert tokens[-1][1:] == [0x00010000, 0x00000000]
+
+
+def test_hash_off_keeps_previous_rules():
+    a = (0x1000, 0x2000, 0x3000, 0x4000)
+    beats = [vac.Beat.config_beat(1, 0xF, 1, 1)]
+    for record in (a, a, gen_cases.offset(a, (-8, 7, 0, 0))):
+        beats.append(vac.Beat.records_beat([(4, record)]))
+    tokens = vac.compress(beats)[0]
+    assert tokens == [
+        [0x80003F80],
+        [0x22000000, 0x1000, 0x2000, 0x3000, 0x4000],
+        [0x42000000],
+        [0x6200A000, 0x00000078],
+    ]
+
+
+def test_hash_off_round_trip():
+    generator = random.Random(23)
+    beats = gen_cases.hash_off(generator)
+    streams = round_trip(beats, [1, 3, 0])
+    configs = [t[0] for tokens in streams for t in tokens if t[0] >> 29 == vac.KIND_CONFIG]
+    assert any(word >> 7 & 1 for word in configs)
+    assert not all(word >> 7 & 1 for word in configs)
+
+
+def test_config_fields_and_hash_off_bit():
+    beat = vac.Beat(1, 0, 0, (1 << 256) - 1)
+    assert beat.config_fields() == 0x3FF
+    assert vac.header_fields(vac.header(vac.KIND_CONFIG, 2, 0, 0, 1, 0xF, 1, 1))["hash_off"] == 1
+    decoder = vac.LaneDecoder(0)
+    decoder.decode([vac.header(vac.KIND_CONFIG, 0, 0, 0, 0, 0xF, 0, 1)])
+    expect_format_error(lambda: decoder.decode([vac.header(vac.KIND_LITERAL, 0, 0, 0, 0, 0, 0, 1), 1, 2, 3, 4]))
+    expect_format_error(lambda: decoder.decode([vac.header(vac.KIND_CONFIG, 0) | 0x40]))
+
+
 def test_hash_and_masking():
     record = (0x12345678, 0x9ABCDEF0, 0x0F1E2D3C, 0x4B5A6978)
     x = 0x12345678 ^ vac.rotl32(0x9ABCDEF0, 5) ^ vac.rotl32(0x0F1E2D3C, 11) ^ vac.rotl32(0x4B5A6978, 17)
