diff -ruN a/model/rdo_model.py b/model/rdo_model.py
--- a/model/rdo_model.py
+++ b/model/rdo_model.py
@@ -17,6 +17,8 @@
 ID_RANGE       = 1 << 16
 COUNTER_LIMIT  = 0xFFFF
 SLOT_RANGE     = range(4, 17)
+ALMOST_FULL    = 0x0C0
+LEVEL_RANGE    = range(0, 512)
 
 # ---------------------------------------------------------------- frame codes
 
@@ -78,6 +80,13 @@
     return depth - sum(stop_margin().values())
 
 
+def most_words_held(truncation=False, depth=SRAM_DEPTH):
+    # The marker comes out of the spare words, and nothing follows it.
+    margin = stop_margin()
+    held = stop_level(depth) + sum(margin.values()) - margin["spare"]
+    return held + 1 if truncation else held
+
+
 def count_width(depth=SRAM_DEPTH):
     return depth.bit_length()
 
@@ -94,10 +103,16 @@
 
 # ---------------------------------------------------------------- records
 
+# A strobe launched before a CONTROL write is acknowledged may be read in
+# either mode, region by region.
+EITHER = "either"
+
+
 @dataclass
 class Strobe:
     hits: dict = field(default_factory=dict)
     held: int = 0
+    truncation: object = None
 
 
 @dataclass
@@ -113,22 +128,26 @@
     regions: dict = field(default_factory=dict)
     flags: int = 0
     defined: bool = True
+    truncatable: frozenset = frozenset()
 
     def words(self, rng=None):
         # The order of a region's words is free, so the model keeps them
         # sorted and a testbench compares them as a set. rng shuffles them
-        # to stand for any legal order.
+        # to stand for any legal order. A marker stays last.
         if not self.defined:
             raise ValueError(f"frame {self.id:#06x} follows a lost strobe and has no defined words")
         stream = [STROBE_HEADER, self.id]
         for region in sorted(self.regions):
-            words = sorted(self.regions[region])
-            if not words:
+            words = sorted(word for word in self.regions[region] if word != TRUNCATION)
+            marker = TRUNCATION in self.regions[region]
+            if not words and not marker:
                 continue
             if rng is not None:
                 rng.shuffle(words)
             stream.append(REGION_HEADER | region << 12)
             stream.extend(words)
+            if marker:
+                stream.append(TRUNCATION)
         stream.append(TRAILER | self.flags)
         return stream
 
@@ -233,6 +252,30 @@
         words.sort()
 
 
+def truncation_outcome(mode, almost_full):
+    # A region holds at most 252 words before its marker, so a level above
+    # that is never reached.
+    if not mode or almost_full > most_words_held():
+        return "never"
+    if mode != EITHER and almost_full == 0:
+        return "always"
+    return "free"
+
+
+def apply_truncation(frame, outcome, held, almost_full):
+    if outcome == "always":
+        frame.regions = {region: [TRUNCATION] for region in range(REGIONS)}
+        frame.flags |= FLAG_TRUNCATED
+        return
+
+    # With no other strobe held the buffers start empty, so a region whose
+    # strobe has fewer words than the level cannot reach it.
+    if outcome == "free":
+        frame.truncatable = frozenset(
+            region for region in range(REGIONS)
+            if held > 0 or len(frame.regions.get(region, ())) >= almost_full)
+
+
 def column_registers(columns):
     registers = [0] * REGIONS
     for column in columns:
@@ -241,7 +284,7 @@
     return registers
 
 
-def run(strobes, masks=None, mask_events=(), strobe_slots=8):
+def run(strobes, masks=None, mask_events=(), strobe_slots=8, truncation=False, almost_full=ALMOST_FULL):
     """Frames of one run from rst_n on.
 
     strobes holds every strobe sent to the matrix, lost ones included. Each
@@ -249,7 +292,14 @@
     the number of slots whose trailer has not been sent when it arrives.
     masks are the MASK0-7 values written before the first strobe, and a
     MaskEvent sets one more mask bit before the given read of a column.
+
+    truncation is CONTROL bit 0 and almost_full the ALMOST_FULL register,
+    both written before the first strobe. A strobe's own truncation, when
+    given, overrides the run's mode: True, False or EITHER for a strobe
+    launched before the acknowledge of a CONTROL write.
     """
+    if almost_full not in LEVEL_RANGE:
+        raise ValueError(f"ALMOST_FULL {almost_full} is not 9 bits")
     slots = slot_count(strobe_slots)
     masks = list(masks) if masks is not None else [0] * REGIONS
     limits = check_inputs(strobes, masks, mask_events)
@@ -296,6 +346,8 @@
             masked.update(limits[index])
         else:
             read_strobe(strobe.hits, limits[index], masked, faulty, frame)
+            mode = truncation if strobe.truncation is None else strobe.truncation
+            apply_truncation(frame, truncation_outcome(mode, almost_full), held, almost_full)
         frames.append(frame)
 
     status = Status(strobe_count=accepted % ID_RANGE,
@@ -316,12 +368,15 @@
     return stream
 
 
-def decode(words):
+def decode(words, truncation=False):
+    """Frames of a word stream. truncation accepts the ECO revision's
+    marker, as the last word of a region, and trailer flag 14."""
     codes = frame_codes()
     frames = []
     frame = None
     region = None
     id_next = False
+    marked = False
 
     for position, word in enumerate(words):
         where = f"word {position} ({word:#06x})"
@@ -342,14 +397,19 @@
 
         code = word & 0xFFF
         if code == TRAILER:
-            if word & (FLAG_TRUNCATED | FLAG_RESERVED):
+            reserved = FLAG_RESERVED if truncation else FLAG_TRUNCATED | FLAG_RESERVED
+            if word & reserved:
                 raise FrameError(f"{where} is a trailer with a reserved flag")
             if region is not None and not frame.regions[region]:
                 raise FrameError(f"{where} ends region {region}, which has no words")
+            if bool(word & FLAG_TRUNCATED) != marked:
+                raise FrameError(f"{where} has flag 14 {'clear' if marked else 'set'}, "
+                                 f"but {'a' if marked else 'no'} region ends with the marker")
             frame.flags = word & 0xF000
             frames.append(frame)
             frame = None
             region = None
+            marked = False
             continue
 
         if code == REGION_HEADER:
@@ -364,6 +424,12 @@
             frame.regions[region] = []
             continue
 
+        if region is not None and frame.regions[region][-1:] == [TRUNCATION]:
+            raise FrameError(f"{where} follows the truncation marker of region {region}")
+        if truncation and word == TRUNCATION and region is not None:
+            frame.regions[region].append(word)
+            marked = True
+            continue
         if word in codes:
             raise FrameError(f"{where} is a frame code inside a frame")
         if region is None:
@@ -390,12 +456,22 @@
                 problems.append(f"{label}: lost flag missing")
             continue
 
-        if want.flags != got.flags:
+        got_flags = got.flags & ~FLAG_TRUNCATED if want.truncatable else got.flags
+        if want.flags != got_flags:
             problems.append(f"{label}: flags {got.flags >> 12:#x}, expected {want.flags >> 12:#x}")
 
         for region in sorted(set(want.regions) | set(got.regions)):
             want_words = Counter(want.regions.get(region, ()))
-            got_words = Counter(got.regions.get(region, ()))
+            got_list = list(got.regions.get(region, ()))
+
+            # a truncated part keeps some of the words, then the marker
+            if region in want.truncatable and got_list[-1:] == [TRUNCATION]:
+                extra = sorted((Counter(got_list[:-1]) - want_words).elements())
+                if extra:
+                    problems.append(f"{label}: region {region} keeps extra {', '.join(f'{w:#06x}' for w in extra)}")
+                continue
+
+            got_words = Counter(got_list)
             missing = sorted((want_words - got_words).elements())
             extra = sorted((got_words - want_words).elements())
             if missing:
@@ -416,17 +492,21 @@
     for item in data["strobes"]:
         hits = {int(column): [number(address) for address in reads]
                 for column, reads in item.get("hits", {}).items()}
-        strobes.append(Strobe(hits=hits, held=item.get("held", 0)))
+        strobes.append(Strobe(hits=hits, held=item.get("held", 0), truncation=item.get("truncation")))
 
     return {
         "strobes":      strobes,
         "masks":        [number(value) for value in data.get("masks", [0] * REGIONS)],
         "mask_events":  [MaskEvent(**event) for event in data.get("mask_events", [])],
         "strobe_slots": data.get("strobe_slots", 8),
+        "truncation":   data.get("truncation", False),
+        "almost_full":  number(data.get("almost_full", ALMOST_FULL)),
     }
 
 
 def frame_record(frame):
+    if frame.defined and frame.truncatable:
+        return {"words": [f"0x{word:04X}" for word in frame.words()], "truncatable": sorted(frame.truncatable)}
     if frame.defined:
         return {"words": [f"0x{word:04X}" for word in frame.words()]}
     words = [STROBE_HEADER, frame.id, TRAILER | FLAG_LOST]
diff -ruN a/tests/cases/bad/marker_below_level.json b/tests/cases/bad/marker_below_level.json
--- a/tests/cases/bad/marker_below_level.json
+++ b/tests/cases/bad/marker_below_level.json
@@ -0,0 +1,16 @@
+{
+ "defect": "region 0 of frame 0 is truncated, though its strobe found the buffers empty and has fewer words than ALMOST_FULL",
+ "reject": "compare",
+ "frame": 0,
+ "input": {
+  "truncation": true,
+  "strobes": [
+   {"hits": {"0": [0, 2, 9]}}
+  ]
+ },
+ "expected": {
+  "frames": [
+   {"words": ["0x0FFD", "0x0000", "0x0FFE", "0x0002", "0x0FFA", "0x4FFF"]}
+  ]
+ }
+}
diff -ruN a/tests/cases/bad/marker_without_flag.json b/tests/cases/bad/marker_without_flag.json
--- a/tests/cases/bad/marker_without_flag.json
+++ b/tests/cases/bad/marker_without_flag.json
@@ -0,0 +1,17 @@
+{
+ "defect": "region 0 of frame 0 ends with the marker, but its trailer lacks flag 14",
+ "reject": "decoder",
+ "frame": 0,
+ "input": {
+  "truncation": true,
+  "almost_full": 0,
+  "strobes": [
+   {"hits": {"0": [0]}}
+  ]
+ },
+ "expected": {
+  "frames": [
+   {"words": ["0x0FFD", "0x0000", "0x0FFE", "0x0FFA", "0x0FFF"]}
+  ]
+ }
+}
diff -ruN a/tests/cases/bad/truncated_extra_word.json b/tests/cases/bad/truncated_extra_word.json
--- a/tests/cases/bad/truncated_extra_word.json
+++ b/tests/cases/bad/truncated_extra_word.json
@@ -0,0 +1,18 @@
+{
+ "defect": "the truncated region 0 of frame 1 keeps a word that its strobe never had",
+ "reject": "compare",
+ "frame": 1,
+ "input": {
+  "truncation": true,
+  "strobes": [
+   {"hits": {"0": [0, 2, 9]}},
+   {"hits": {"0": [4, 30]}, "held": 1}
+  ]
+ },
+ "expected": {
+  "frames": [
+   {"words": ["0x0FFD", "0x0000", "0x0FFE", "0x0002", "0x0024", "0x0FFF"]},
+   {"words": ["0x0FFD", "0x0001", "0x0FFE", "0x0079", "0x0FFA", "0x4FFF"]}
+  ]
+ }
+}
diff -ruN a/tests/cases/truncation_at_start.json b/tests/cases/truncation_at_start.json
--- a/tests/cases/truncation_at_start.json
+++ b/tests/cases/truncation_at_start.json
@@ -0,0 +1,23 @@
+{
+ "input": {
+  "truncation": true,
+  "almost_full": 0,
+  "masks": ["0x0000", "0x0000", "0x0000", "0x0000", "0x0000", "0x0000", "0x0000", "0xFFFF"],
+  "strobes": [
+   {"hits": {"3": [10, 11], "20": [5, 5]}},
+   {"hits": {"3": [40]}, "held": 1}
+  ]
+ },
+ "expected": {
+  "frames": [
+   {"words": ["0x0FFD", "0x0000", "0x0FFE", "0x0FFA", "0x1FFE", "0x0FFA", "0x2FFE", "0x0FFA", "0x3FFE", "0x0FFA",
+              "0x4FFE", "0x0FFA", "0x5FFE", "0x0FFA", "0x6FFE", "0x0FFA", "0x7FFE", "0x0FFA", "0x6FFF"]},
+   {"words": ["0x0FFD", "0x0001", "0x0FFE", "0x0FFA", "0x1FFE", "0x0FFA", "0x2FFE", "0x0FFA", "0x3FFE", "0x0FFA",
+              "0x4FFE", "0x0FFA", "0x5FFE", "0x0FFA", "0x6FFE", "0x0FFA", "0x7FFE", "0x0FFA", "0x4FFF"]}
+  ],
+  "status": {
+   "fault": ["0x0000", "0x0010", "0x0000", "0x0000", "0x0000", "0x0000", "0x0000", "0x0000"],
+   "lost": false
+  }
+ }
+}
diff -ruN a/tests/cases/truncation_below_level.json b/tests/cases/truncation_below_level.json
--- a/tests/cases/truncation_below_level.json
+++ b/tests/cases/truncation_below_level.json
@@ -0,0 +1,15 @@
+{
+ "input": {
+  "truncation": true,
+  "strobes": [
+   {"hits": {"0": [0, 2, 9], "17": [1021, 1022, 1023]}},
+   {"hits": {"0": [4]}, "held": 1}
+  ]
+ },
+ "expected": {
+  "frames": [
+   {"words": ["0x0FFD", "0x0000", "0x0FFE", "0x0002", "0x0024", "0x1FFE", "0x1FF7", "0x0FFF"]},
+   {"words": ["0x0FFD", "0x0001", "0x0FFE", "0x0010", "0x0FFF"], "truncatable": [0, 1, 2, 3, 4, 5, 6, 7]}
+  ]
+ }
+}
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -30,6 +30,11 @@
     return [f"{value:#06x}" for value in values]
 
 
+def truncation_allowed(case):
+    data = case["input"]
+    return bool(data.get("truncation")) or any(item.get("truncation") for item in data["strobes"])
+
+
 # ---------------------------------------------------------------- hand cases
 
 @pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
@@ -47,8 +52,9 @@
         else:
             assert frame.defined
             assert hexes(frame.words()) == hexes(want)
+            assert sorted(frame.truncatable) == record.get("truncatable", [])
 
-    decoded = rdo_model.decode(stream)
+    decoded = rdo_model.decode(stream, truncation=truncation_allowed(case))
     assert rdo_model.compare(result.frames, decoded) == []
 
     if "outcomes" in expected:
@@ -69,12 +75,13 @@
 def test_bad_case_is_rejected(path):
     case, result, records, stream = load(path)
 
+    truncation = truncation_allowed(case)
     if case["reject"] == "decoder":
         with pytest.raises(rdo_model.FrameError):
-            rdo_model.decode(stream)
+            rdo_model.decode(stream, truncation=truncation)
         return
 
-    problems = rdo_model.compare(result.frames, rdo_model.decode(stream))
+    problems = rdo_model.compare(result.frames, rdo_model.decode(stream, truncation=truncation))
     assert problems, f"comparison accepted a wrong frame: {case['defect']}"
     assert all(problem.startswith(f"frame {case['frame']}:") for problem in problems), problems
 
@@ -172,7 +179,7 @@
     return reads
 
 
-def random_run(rng):
+def random_inputs(rng):
     strobe_slots = rng.choice([4, 8, 16])
     count = rng.randint(1, 16)
     strobes = []
@@ -187,7 +194,11 @@
     masks = [rng.getrandbits(16) if rng.random() < 0.2 else 0 for _ in range(rdo_model.REGIONS)]
     events = [rdo_model.MaskEvent(rng.randrange(count), column, rng.randint(0, 4))
               for column in rng.sample(range(rdo_model.COLUMNS), rng.randint(0, 6))]
-    return rdo_model.run(strobes, masks, events, strobe_slots)
+    return strobes, masks, events, strobe_slots
+
+
+def random_run(rng):
+    return rdo_model.run(*random_inputs(rng))
 
 
 def stand_in_words(rng, frame):
@@ -238,3 +249,146 @@
     assert rdo_model.slot_count(8) == 9
     assert rdo_model.count_bits(8) == 648
     assert [rdo_model.slot_count(slots) for slots in (4, 16)] == [5, 17]
+
+
+# ---------------------------------------------------------------- truncation mode
+
+def truncated_words(rng, frame):
+    # One legal outcome: each region that may truncate keeps some of its
+    # words and ends with the marker, or is sent complete.
+    words = [rdo_model.STROBE_HEADER, frame.id]
+    marked = False
+    for region in range(rdo_model.REGIONS):
+        part = sorted(frame.regions.get(region, ()))
+        if region in frame.truncatable and rng.random() < 0.5:
+            part = rng.sample(part, rng.randint(0, len(part))) + [rdo_model.TRUNCATION]
+            marked = True
+        if part:
+            words.append(rdo_model.REGION_HEADER | region << 12)
+            words.extend(part)
+    words.append(rdo_model.TRAILER | frame.flags | (rdo_model.FLAG_TRUNCATED if marked else 0))
+    return words
+
+
+def test_truncation_off_matches_base():
+    rng = random.Random(100)
+    for _ in range(20):
+        state = rng.getstate()
+        base = random_run(rng)
+        rng.setstate(state)
+        strobes, masks, events, slots = random_inputs(rng)
+        for mode, level in ((False, rdo_model.ALMOST_FULL), (True, 253), (True, 257), (True, 511)):
+            result = rdo_model.run(strobes, masks, events, slots, truncation=mode, almost_full=level)
+            assert [frame.words() if frame.defined else frame.flags for frame in result.frames] == \
+                   [frame.words() if frame.defined else frame.flags for frame in base.frames]
+            assert all(not frame.truncatable for frame in result.frames)
+            assert result.status == base.status
+
+
+def test_truncation_at_start_sends_markers_alone():
+    strobes = [rdo_model.Strobe({5: [1, 2, 3]}), rdo_model.Strobe({}, held=1)]
+    result = rdo_model.run(strobes, truncation=True, almost_full=0)
+
+    for frame in result.frames:
+        words = frame.words()
+        assert len(words) == 19
+        assert words[-1] == rdo_model.TRAILER | rdo_model.FLAG_TRUNCATED
+        assert words[2:-1] == [word for region in range(rdo_model.REGIONS)
+                               for word in (rdo_model.REGION_HEADER | region << 12, rdo_model.TRUNCATION)]
+
+    decoded = rdo_model.decode(rdo_model.frames_to_words(result.frames), truncation=True)
+    assert rdo_model.compare(result.frames, decoded) == []
+
+
+def test_empty_buffers_keep_small_strobes_whole():
+    level = 3
+    strobes = [rdo_model.Strobe({0: [0, 10], 16: [0, 10, 20]}),
+               rdo_model.Strobe({0: [0, 10]}, held=1)]
+    result = rdo_model.run(strobes, truncation=True, almost_full=level)
+
+    assert result.frames[0].truncatable == frozenset({1})
+    assert result.frames[1].truncatable == frozenset(range(rdo_model.REGIONS))
+
+
+def test_mode_change_leaves_held_strobes_free():
+    strobes = [rdo_model.Strobe({0: [0]}, truncation=rdo_model.EITHER),
+               rdo_model.Strobe({0: [0]}, held=1, truncation=rdo_model.EITHER),
+               rdo_model.Strobe({0: [0]}, held=1)]
+    result = rdo_model.run(strobes, truncation=False, almost_full=0)
+
+    assert result.frames[0].truncatable == frozenset(range(rdo_model.REGIONS))
+    assert result.frames[1].truncatable == frozenset(range(rdo_model.REGIONS))
+    assert not result.frames[2].truncatable
+    assert result.frames[2].flags == 0
+
+
+def test_fault_and_truncation_flags_together():
+    strobes = [rdo_model.Strobe({33: [8, 8]})]
+    result = rdo_model.run(strobes, truncation=True, almost_full=0)
+
+    assert result.frames[0].flags == rdo_model.FLAG_FAULT | rdo_model.FLAG_TRUNCATED
+    assert result.status.fault[2] == 0x0002
+
+
+TRUNCATION_MALFORMED = {
+    "word after the marker":   [0x0FFD, 0x0000, 0x0FFE, 0x0FFA, 0x0004, 0x4FFF],
+    "two markers":             [0x0FFD, 0x0000, 0x0FFE, 0x0FFA, 0x0FFA, 0x4FFF],
+    "marker without flag":     [0x0FFD, 0x0000, 0x0FFE, 0x0004, 0x0FFA, 0x0FFF],
+    "flag without marker":     [0x0FFD, 0x0000, 0x0FFE, 0x0004, 0x4FFF],
+    "marker outside a region": [0x0FFD, 0x0000, 0x0FFA, 0x4FFF],
+    "reserved flag":           [0x0FFD, 0x0000, 0x8FFF],
+}
+
+
+@pytest.mark.parametrize("words", TRUNCATION_MALFORMED.values(), ids=TRUNCATION_MALFORMED.keys())
+def test_truncation_decoder_rejects(words):
+    with pytest.raises(rdo_model.FrameError):
+        rdo_model.decode(words, truncation=True)
+
+
+def test_truncated_region_as_its_only_word():
+    frames = rdo_model.decode([0x0FFD, 0x0007, 0x2FFE, 0x0FFA, 0x5FFE, 0x1008, 0x4FFF], truncation=True)
+    assert frames[0].regions == {2: [rdo_model.TRUNCATION], 5: [0x1008]}
+    assert frames[0].flags == rdo_model.FLAG_TRUNCATED
+
+
+def test_marker_room():
+    assert rdo_model.most_words_held() == 252
+    assert rdo_model.most_words_held(truncation=True) == 253
+    assert rdo_model.most_words_held(truncation=True) <= rdo_model.SRAM_DEPTH
+    assert rdo_model.most_words_held(truncation=True) < 1 << rdo_model.count_width()
+
+
+def test_almost_full_is_nine_bits():
+    with pytest.raises(ValueError):
+        rdo_model.run([rdo_model.Strobe()], truncation=True, almost_full=512)
+
+
+@pytest.mark.parametrize("seed", range(40))
+def test_truncation_round_trip(seed):
+    rng = random.Random(1000 + seed)
+    strobes, masks, events, slots = random_inputs(rng)
+    level = rng.choice([0, 1, 4, rdo_model.ALMOST_FULL, 252, 253, 256, 300])
+    result = rdo_model.run(strobes, masks, events, slots, truncation=True, almost_full=level)
+
+    stream = []
+    for frame in result.frames:
+        stream += truncated_words(rng, frame) if frame.defined else stand_in_words(rng, frame)
+
+    decoded = rdo_model.decode(stream, truncation=True)
+    assert rdo_model.compare(result.frames, decoded) == []
+
+    # the marker of a truncated part cannot be left out
+    cut = [word for word in stream if word != rdo_model.TRUNCATION]
+    if cut != stream:
+        with pytest.raises(rdo_model.FrameError):
+            rdo_model.decode(cut, truncation=True)
+
+
+def test_truncation_boundary_follows_room():
+    # 252 is the most a region holds before a marker, so 252 can truncate
+    # and 253 cannot.
+    strobes = [rdo_model.Strobe({0: [0]}), rdo_model.Strobe({0: [0]}, held=1)]
+    held_level = rdo_model.most_words_held()
+    assert rdo_model.run(strobes, truncation=True, almost_full=held_level).frames[1].truncatable
+    assert not rdo_model.run(strobes, truncation=True, almost_full=held_level + 1).frames[1].truncatable
