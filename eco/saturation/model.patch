--- a/model/README.rst
+++ b/model/README.rst
@@ -12,8 +12,11 @@
 by step in integers, and keeps every intermediate value of an event for
 debugging. On top of the lane it adds the image (4,096 voxels of two 16-bit
 saturating counts), the frame rule (an event counts in the frame of the markers
-that its own lane sent before it) and the readout beat order. Given an event
-list with one ``LANE WORD`` per line, it prints the drained beats::
+that its own lane sent before it) and the readout beat order. From release
+1.1 each image also keeps the frame's saturation flags. Given an event list
+with one ``LANE WORD`` per line, it prints the drained beats, and after each
+frame the value of ``SATURATED`` that software reads once its last beat is
+taken::
 
   python3 model/hib_model.py events.txt --nonzero
 
@@ -57,8 +60,8 @@
 
 ``make model-test`` runs ``test_model.py``, which checks hand-computed cases
 (the seed table, 1/L of a 400 mm line, the sign of the TOF shift, a
-zero-length line, the field-of-view example, saturation, beat order and the
-per-lane frame rule) and that the committed vectors match both the generator
+zero-length line, the field-of-view example, saturation and its flags, beat
+order and the per-lane frame rule) and that the committed vectors match both the generator
 and the model.
 
 Protocol models
--- a/model/hib_model.py
+++ b/model/hib_model.py
@@ -187,18 +187,30 @@
 
 
 class Image:
-    """One frame of 4096 voxels with a saturating count per view."""
+    """One frame of 4096 voxels with a saturating count per view, and the
+    frame's saturation flags, bit 8 * view + bank."""
 
     def __init__(self):
         self.counts = [[0, 0] for _ in range(VOXELS_PER_AXIS ** 3)]
+        self.flags = 0
 
     @staticmethod
     def voxel_index(x, y, z):
         return (z * VOXELS_PER_AXIS + y) * VOXELS_PER_AXIS + x
 
-    def add(self, voxel, view):
+    def add(self, voxel, view, hits=1):
+        """Adds one increment of a number of hits, as the bank does for hits
+        that it folds."""
         count = self.counts[self.voxel_index(*voxel)]
-        count[view] = min(count[view] + 1, COUNT_MAX)
+        total = count[view] + hits
+        if total > COUNT_MAX:
+            self.flags |= 1 << (8 * view + voxel_bank(voxel))
+        count[view] = min(total, COUNT_MAX)
+
+    def saturated(self, frames):
+        """SATURATED after the frame's last beat, with FRAMES as it then
+        stands."""
+        return (frames & 0xFFFF) << 16 | self.flags
 
     def word(self, x, y, z):
         view0, view1 = self.counts[self.voxel_index(x, y, z)]
@@ -220,7 +232,8 @@
 
     An event counts in the frame of the markers that its own lane sent before
     it. Frame f is drained once every lane has sent f + 1 markers, so events
-    after the last common marker are left out.
+    after the last common marker are left out. FRAMES is f + 1 after frame
+    f's last beat, counted from the core reset.
     """
     images = []
     for words in lane_words:
@@ -269,7 +282,7 @@
 def main(argv=None):
     parser = argparse.ArgumentParser(
         description="Print the readout beats of the frames that an event list "
-                    "drains.")
+                    "drains, and SATURATED after each frame.")
     parser.add_argument("events",
                         help="event list, one 'LANE WORD' per line, WORD in hex")
     parser.add_argument("--table", default="tests/cases/lane_table.hex")
@@ -286,6 +299,7 @@
         for beat, (data, last) in enumerate(image.beats()):
             if data or not args.nonzero or last:
                 print(f"{frame} {beat:4d} {data:016x} {int(last)}")
+        print(f"{frame} SATURATED {image.saturated(frame + 1):08x}")
     return 0
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -173,6 +173,66 @@
         self.assertEqual([i.word(8, 8, 8) for i in images], [3, 3])
 
 
+class SaturationStatus(unittest.TestCase):
+    def test_exact_count_sets_nothing(self):
+        image = Image()
+        image.counts[Image.voxel_index(1, 2, 3)] = [65534, 0]
+        image.add((1, 2, 3), 0)
+        self.assertEqual(image.word(1, 2, 3), 65535)
+        self.assertEqual(image.flags, 0)
+        image.add((1, 2, 3), 0)
+        self.assertEqual(image.word(1, 2, 3), 65535)
+        self.assertEqual(image.flags, 1 << voxel_bank((1, 2, 3)))
+
+    def test_example_of_bank_5(self):
+        # View 0 at 65530 takes 8 folded hits, view 1 ends at 65535 exactly
+        voxel = (5, 4, 3)
+        self.assertEqual(voxel_bank(voxel), 5)
+        image = Image()
+        image.counts[Image.voxel_index(*voxel)] = [65530, 65532]
+        image.add(voxel, 0, 8)
+        image.add(voxel, 1, 3)
+        self.assertEqual(image.word(*voxel), 0xFFFF_FFFF)
+        self.assertEqual(image.saturated(1), 0x0001_0020)
+
+    def test_views_apart(self):
+        # Design review E5: the same word read back, either view clipped
+        for clipped in (0, 1):
+            image = Image()
+            for view in (0, 1):
+                image.add((4, 5, 2), view, 65535 + (view == clipped))
+            self.assertEqual(image.word(4, 5, 2), 0xFFFF_FFFF)
+            self.assertEqual(image.flags, 1 << (8 * clipped + 2))
+
+    def test_folding_does_not_matter(self):
+        folded = Image()
+        single = Image()
+        for hits in (40000, 25000, 536):
+            folded.add((7, 8, 7), 1, hits)
+        for _ in range(65536):
+            single.add((7, 8, 7), 1)
+        self.assertEqual(folded.flags, single.flags)
+        self.assertEqual(folded.flags, 1 << (8 + 5))
+
+    def test_frame_number_is_low_half(self):
+        image = Image()
+        image.add((0, 0, 0), 0, 70000)
+        self.assertEqual(image.saturated(42), 0x002A_0001)
+        self.assertEqual(image.saturated(0x1_0003), 0x0003_0001)
+
+    def test_flags_per_frame(self):
+        # 65536 hits clip the first frame only; the second frame counts on
+        # from zero
+        table = [table_word(0, 0)]
+        hit = event(0, 0, 0)
+        lanes = [[hit] * 16384 + [MARKER] + [hit] * 16384 + [MARKER]
+                 for _ in range(4)]
+        images = bin_frames(lanes, table, FOV_EXAMPLE)
+        self.assertEqual([i.word(8, 8, 8) for i in images], [65535, 65535])
+        self.assertEqual([i.saturated(f + 1) for f, i in enumerate(images)],
+                         [0x0001_0001, 0x0002_0001])
+
+
 class CommittedVectors(unittest.TestCase):
     def test_files_match_generator(self):
         with tempfile.TemporaryDirectory() as out:
