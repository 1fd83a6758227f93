diff -ruN a/model/edisto_model.py b/model/edisto_model.py
--- a/model/edisto_model.py	2026-12-23 06:51:51.942698013 +0000
+++ b/model/edisto_model.py	2026-12-23 06:52:03.252320419 +0000
@@ -13,6 +13,7 @@
 
 WIDTH_RANGE = (2, 320)
 HEIGHT_RANGE = (2, 240)
+LIMIT_RESET = 128
 ANCHORS = 256
 BANKS = 4
 
@@ -263,6 +264,11 @@
     return np.clip((total + (1 << (DETAIL_SHIFT - 1))) >> DETAIL_SHIFT, -128, 127)
 
 
+def limit_detail(detail, limit):
+    """Detail samples clamped to -L..+L. At L = 128 every sample passes."""
+    return np.clip(detail, -limit, limit)
+
+
 def detail_beats(detail):
     """Beats (data, tuser, tlast) of one frame, raster order, two pixels a beat."""
     beats = []
@@ -308,9 +314,10 @@
     detail_sums: np.ndarray
     detail: np.ndarray
     beats: list
+    limit: int = LIMIT_RESET
 
 
-def process_frame(tables, image, threshold):
+def process_frame(tables, image, threshold, limit=LIMIT_RESET):
     """Every stage of one frame, from an image of H rows of W pixels."""
     height = len(image)
     width = len(image[0])
@@ -348,8 +355,9 @@
             samples[y, x] = patch.samples
 
     total = detail_sums(samples, width, height)
-    detail = detail_from_sums(total)
-    return Frame(width, height, threshold, image, patches, total, detail, detail_beats(detail))
+    detail = limit_detail(detail_from_sums(total), limit)
+    return Frame(width, height, threshold, image, patches, total, detail, detail_beats(detail),
+                 limit)
 
 
 # Pixel port framing
@@ -361,6 +369,7 @@
     frame: Frame
     errors: list = field(default_factory=list)
     dropped_before: int = 0
+    limit: int = LIMIT_RESET
 
 
 @dataclass
@@ -383,13 +392,22 @@
     return (width & 0x1FF) | ((height & 0xFF) << 9) | ((threshold & 0x7FF) << 17)
 
 
-def run_stream(tables, beats, geometry, disables=(), rewrites=()):
+def decode_limit(value):
+    """DETAIL_LIMIT as stored from a write: bits 7..0, and any byte above 128 as 128."""
+    return min(value & 0xFF, LIMIT_RESET)
+
+
+def run_stream(tables, beats, geometry, disables=(), rewrites=(), limits=None):
     """Frames that complete from a pixel stream.
 
     beats are (pixel, tuser, tlast), and geometry holds one register word per tuser
-    beat. disables lists beat counts after which ENABLE is cleared and set again before
-    the next beat. rewrites are table writes made at the first of them.
+    beat. limits, if given, holds the DETAIL_LIMIT value written with each geometry
+    word, and without it every frame runs at 128. disables lists beat counts after
+    which ENABLE is cleared and set again before the next beat. rewrites are table
+    writes made at the first of them.
     """
+    if limits and len(limits) != len(geometry):
+        raise ValueError(f"{len(limits)} limit lines for {len(geometry)} geometry lines")
     tables = tables.copy()
     disables = sorted(disables)
     frames = []
@@ -413,6 +431,7 @@
             if tuser_count >= len(geometry):
                 raise ValueError(f"beat {index}: tuser without a geometry line")
             registers = decode_geometry(geometry[tuser_count])
+            limit = decode_limit(limits[tuser_count]) if limits else LIMIT_RESET
             tuser_count += 1
 
         # Waiting for a start of frame
@@ -421,7 +440,7 @@
                 dropped.append(index)
                 dropped_since += 1
                 continue
-            running = {"start": index, "geometry": registers, "pixels": [],
+            running = {"start": index, "geometry": registers, "limit": limit, "pixels": [],
                        "errors": [], "dropped": dropped_since}
             dropped_since = 0
             tuser = 0
@@ -444,9 +463,9 @@
 
         if count + 1 == width * height:
             image = [running["pixels"][row * width:(row + 1) * width] for row in range(height)]
-            frame = process_frame(tables, image, threshold)
+            frame = process_frame(tables, image, threshold, running["limit"])
             frames.append(FrameRecord(running["start"], running["geometry"], frame,
-                                      running["errors"], running["dropped"]))
+                                      running["errors"], running["dropped"], running["limit"]))
             running = None
 
     if tuser_count != len(geometry):
@@ -487,6 +506,7 @@
     rewrites: list
     disables: list
     frames: list
+    limits: list
 
 
 def read_case(directory):
@@ -505,6 +525,7 @@
         rewrites=[decode_table_line(row[0]) for row in optional("tables2.hex")],
         disables=[row[0] for row in optional("disable.hex")],
         frames=optional("frames.hex"),
+        limits=[row[0] for row in optional("limits.hex")],
     )
 
 
@@ -528,7 +549,8 @@
 
 def run_case(case):
     tables = Tables().apply(case.writes)
-    return run_stream(tables, case.beats, case.geometry, case.disables, case.rewrites)
+    return run_stream(tables, case.beats, case.geometry, case.disables, case.rewrites,
+                      case.limits or None)
 
 
 def check_case(directory):
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 06:51:51.942799995 +0000
+++ b/model/gen_cases.py	2026-12-23 07:34:26.996284247 +0000
@@ -8,6 +8,12 @@
 disabled, enables it, sends the whole stream and compares every line of expect.hex,
 except in the runs below.
 
+The folders named limit_* also hold limits.hex, one DETAIL_LIMIT value a line in two
+hexadecimal digits. Its lines go with those of geometry.hex, and the bench writes each
+value with the geometry before the tuser beat. A folder without limits.hex runs at 128
+throughout. These folders are not runs of their own. The run named below sends one
+after its own case, with the engine idle while the folder's tables are loaded.
+
 reset_core
     Frames 0 to 3 are traffic, and any of them may be cut by a core reset. After the
     last reset the bench programs the registers again, enables the engine and goes on
@@ -37,6 +43,26 @@
 idle
     The stream is empty. Only the tables are loaded.
 
+limit_values
+    Sent by arith. One 12x8 image at the limits 0, 1, 64, 127 and 128, back to back.
+    Before the clamp its detail reaches +127 and -128 and sits at least once on
+    +L, +L+1, -L and -L-1 for each of the lower limits.
+
+limit_frames
+    Sent by frames. Frames 0 to 3 are two pairs of a 32x16 frame and an 8x6 one, at
+    limits 12 and 100 and then 100 and 12. The large frame is textured at its last
+    patch, and its last output pixel lies beyond 12. The bench holds det_tready low
+    across the boundary inside each pair. The frames from 4 on share one 6x4 image and
+    alternate between limits 5 and 50. The bench places the limit write of each around
+    its tuser beat, and a frame whose tuser beat is taken after the write was issued but
+    before its response may match the lines of the frame before it instead of its own.
+
+limit_reset
+    Sent by reset_core and by reset_axi, with frames at limits 6, 128, 6 and 6.
+    reset_core cuts frame 0 with a core reset and then sends frame 1 without writing
+    the limit. reset_axi raises an AXI reset inside frame 2, and frame 3 runs on the
+    limit kept through it.
+
 The generator prints, for each case, the textured fraction (about one in four for
 quarter, one in 16 or fewer for sparse), a cycle estimate and how often each rounding, tie and saturation boundary is
 hit. For arith it tries seeds in order until every boundary is hit at least three times.
@@ -185,15 +211,20 @@
     geometry: list = field(default_factory=list)
     rewrites: list = field(default_factory=list)
     disables: list = field(default_factory=list)
+    limits: list = field(default_factory=list)
+    limited: bool = False
     note: str = ""
 
-    def frame(self, image, threshold, beats=None):
+    def frame(self, image, threshold, beats=None, limit=None):
         self.geometry.append(model.encode_geometry(len(image[0]), len(image), threshold))
         self.beats.extend(beats if beats is not None else frame_beats(image))
+        self.limits.append(model.LIMIT_RESET if limit is None else limit)
+        self.limited = self.limited or limit is not None
 
     def run(self):
         return model.run_stream(self.table_set.tables(), self.beats, self.geometry,
-                                self.disables, self.rewrites)
+                                self.disables, self.rewrites,
+                                self.limits if self.limited else None)
 
 
 # Boundary counts
@@ -518,6 +549,107 @@
     raise RuntimeError("no arith attempt hit every boundary")
 
 
+# Detail limit cases
+
+LIMIT_VALUES = [0, 1, 64, 127, 128]
+
+
+def limit_boundaries(raw):
+    """How often the unclamped detail sits on each clamp boundary of LIMIT_VALUES."""
+    values = sorted({value for limit in LIMIT_VALUES[:-1]
+                     for value in (limit, limit + 1, -limit, -limit - 1) if -128 <= value <= 127})
+    return {value: int(np.sum(raw == value)) for value in values}
+
+
+def differs(tables, image, threshold, first, second):
+    one = model.process_frame(tables, image, threshold, first)
+    other = model.process_frame(tables, image, threshold, second)
+    return not np.array_equal(one.detail, other.detail)
+
+
+def case_limit_values(tables):
+    """One image at every limit of LIMIT_VALUES, with samples on each clamp boundary,
+    +127 and -128 among them."""
+    for attempt in range(100):
+        rng = random.Random(f"edisto limit values {attempt}")
+        image = add_noise(rng, edges(12, 8, low=0, high=255), 40)
+        frame = model.process_frame(tables.tables(), image, 0)
+        hits = limit_boundaries(model.detail_from_sums(frame.detail_sums))
+        if all(count > 0 for count in hits.values()):
+            case = Case("limit_values", tables)
+            for limit in LIMIT_VALUES:
+                case.frame(image, 0, limit=limit)
+            case.note = f"seed attempt {attempt}, boundary hits " + " ".join(
+                f"{value}:{count}" for value, count in hits.items())
+            return case
+    raise RuntimeError("no limit_values attempt hit every boundary")
+
+
+def corner_image(rng, width, height, threshold):
+    """Ramp with spots, textured at its last patch."""
+    for _ in range(100):
+        image = ramp(width, height, start=rng.randint(60, 140), step_x=0.4, step_y=0.3)
+        for _ in range(width * height // 24):
+            spot(rng, image, rng.randrange(height), rng.randrange(width), 2, 70)
+        spot(rng, image, height - 2, width - 2, 2, 90)
+        if activities(image)[-1] >= threshold:
+            return image
+    raise RuntimeError("no image textured at its last patch")
+
+
+LIMIT_LOW = 12
+LIMIT_HIGH = 100
+LIMIT_TIGHT = 6
+WINDOW_LOW = 5
+WINDOW_HIGH = 50
+WINDOW_SWEEP = 14
+
+
+def case_limit_frames(tables):
+    """Two pairs of a large frame and a small one with the limit changed between them,
+    then small frames of one image for the writes around a start of frame."""
+    rng = random.Random("edisto limit frames")
+    case = Case("limit_frames", tables)
+    threshold = 40
+    for first, second in ((LIMIT_LOW, LIMIT_HIGH), (LIMIT_HIGH, LIMIT_LOW)):
+        for _ in range(100):
+            large = corner_image(rng, 32, 16, threshold)
+            small = add_noise(rng, mixed_image(rng, 8, 6), 30)
+            corner = model.process_frame(tables.tables(), large, threshold).detail[-1, -1]
+            if abs(int(corner)) > LIMIT_LOW and differs(tables.tables(), small, 0, first, second):
+                break
+        else:
+            raise RuntimeError("no pair of frames for the limit change")
+        case.frame(large, threshold, limit=first)
+        case.frame(small, 0, limit=second)
+
+    for _ in range(100):
+        image = noise(rng, 6, 4)
+        if differs(tables.tables(), image, 0, WINDOW_LOW, WINDOW_HIGH):
+            break
+    else:
+        raise RuntimeError("no window image that the two limits tell apart")
+    for index in range(3 + WINDOW_SWEEP):
+        case.frame(image, 0, limit=WINDOW_HIGH if index % 2 else WINDOW_LOW)
+    return case
+
+
+def case_limit_reset(tables):
+    """Frames at a tight limit around one at 128, each changed by the limit."""
+    rng = random.Random("edisto limit reset")
+    case = Case("limit_reset", tables)
+    for limit in (LIMIT_TIGHT, model.LIMIT_RESET, LIMIT_TIGHT, LIMIT_TIGHT):
+        for _ in range(100):
+            image = add_noise(rng, mixed_image(rng, 10, 6), 12)
+            threshold = median_activity(image)
+            if differs(tables.tables(), image, threshold, LIMIT_TIGHT, model.LIMIT_RESET):
+                break
+        else:
+            raise RuntimeError("no reset frame that the limit changes")
+        case.frame(image, threshold, limit=limit)
+    return case
+
+
 # Output
 
 def hex_lines(values, digits):
@@ -544,6 +676,8 @@
             hex_lines([(address << 32) | data for address, data in case.rewrites], 12))
     if case.disables:
         (directory / "disable.hex").write_text(hex_lines(case.disables, 8))
+    if case.limited:
+        (directory / "limits.hex").write_text(hex_lines(case.limits, 2))
 
 
 README = """\
@@ -583,6 +717,7 @@
 
 def build_cases():
     standard = sparse_tables(random.Random("edisto standard tables"))
+    arith = case_arith()
     return [
         case_workload(standard),
         case_idle(standard),
@@ -595,7 +730,10 @@
         case_reset("reset_axi", standard, 3),
         case_tables(),
         case_framing(standard),
-        case_arith(),
+        arith,
+        case_limit_values(arith.table_set),
+        case_limit_frames(standard),
+        case_limit_reset(standard),
     ]
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 06:51:51.942865727 +0000
+++ b/model/test_model.py	2026-12-23 07:27:02.501888390 +0000
@@ -242,5 +242,47 @@
         self.assertEqual(result.frames[0].frame.image, [[5, 6], [7, 8]])
 
 
+class Limits(unittest.TestCase):
+
+    detail = np.array([-128, -127, -65, -64, -2, -1, 0, 1, 2, 64, 65, 127])
+
+    def test_clamp(self):
+        self.assertEqual(model.limit_detail(self.detail, 0).tolist(), [0] * 12)
+        self.assertEqual(model.limit_detail(self.detail, 1).tolist(),
+                         [-1, -1, -1, -1, -1, -1, 0, 1, 1, 1, 1, 1])
+        self.assertEqual(model.limit_detail(self.detail, 64).tolist(),
+                         [-64, -64, -64, -64, -2, -1, 0, 1, 2, 64, 64, 64])
+        self.assertEqual(model.limit_detail(self.detail, 127).tolist(),
+                         [-127, -127, -65, -64, -2, -1, 0, 1, 2, 64, 65, 127])
+        self.assertEqual(model.limit_detail(self.detail, 128).tolist(), self.detail.tolist())
+
+    def test_register_rule(self):
+        self.assertEqual(model.decode_limit(200), 128)
+        self.assertEqual(model.decode_limit(0x100), 0)
+        self.assertEqual(model.decode_limit(0x180), 128)
+        self.assertEqual(model.decode_limit(0x80), 128)
+        self.assertEqual(model.decode_limit(0x7F), 127)
+        self.assertEqual(model.decode_limit(0xFFFFFF05), 5)
+
+    def test_zero_limit_keeps_marks(self):
+        frame = model.process_frame(small_tables(), [[0, 64], [0, 64]], 192, 0)
+        self.assertTrue((frame.detail == 0).all())
+        values = [model.beat_value(beat) for beat in frame.beats]
+        self.assertEqual(values, [0x10000, 0x20000, 0x00000, 0x20000,
+                                  0x00000, 0x20000, 0x00000, 0x20000])
+
+    def test_limit_per_frame(self):
+        beats = [(0, 1, 0), (64, 0, 1), (0, 0, 0), (64, 0, 1)] * 2
+        geometry = [model.encode_geometry(2, 2, 192)] * 2
+        result = model.run_stream(small_tables(), beats, geometry, limits=[0, 0x80])
+        self.assertEqual([record.limit for record in result.frames], [0, 128])
+        self.assertTrue((result.frames[0].frame.detail == 0).all())
+        self.assertTrue((result.frames[1].frame.detail == 1).all())
+        result = model.run_stream(small_tables(), beats, geometry)
+        self.assertTrue(all((record.frame.detail == 1).all() for record in result.frames))
+        with self.assertRaises(ValueError):
+            model.run_stream(small_tables(), beats, geometry, limits=[0])
+
+
 if __name__ == "__main__":
     unittest.main()
