--- a/model/README.rst
+++ b/model/README.rst
@@ -20,6 +20,24 @@
 
   python3 model/hib_model.py events.txt --nonzero
 
+It ends with each lane's ``EVENTS``, ``DROPPED`` and ``MARKERS`` after every
+word of the list, and the number of delayed events that the lane discarded.
+
+From release 2.1 the model also knows the delayed-coincidence filter. Bit 45
+of an event word flags a delayed-window coincidence, and with
+``DISCARD_DELAYED`` set such an event is discarded, so it makes no increment
+and counts in neither ``EVENTS`` nor ``DROPPED``. A marker counts as before,
+whatever bit 45 holds. The filter setting is the configuration file's tenth
+word (``EVENT_FILTER``, lane register index 9, of which only bit 0 is kept).
+The committed ``lane_config.hex`` has nine words, so it leaves the filter
+clear, and ``--event-filter 1`` sets it for any configuration::
+
+  python3 model/hib_model.py events.txt --nonzero --event-filter 1
+
+The model applies one setting to the whole list. A write of ``EVENT_FILTER``
+while events flow may judge the words already in a lane's ingress with either
+value, and the model does not cover that window.
+
 ``gen_vectors.py`` writes ``tests/cases/lane_table.hex``, ``lane_config.hex``
 and ``lane_events.hex`` from a fixed seed (``make vectors``). The table holds
 a ring of 504 crystals at 400 mm radius, and its last eight words hold
@@ -61,8 +79,10 @@
 ``make model-test`` runs ``test_model.py``, which checks hand-computed cases
 (the seed table, 1/L of a 400 mm line, the sign of the TOF shift, a
 zero-length line, the field-of-view example, saturation and its flags, beat
-order and the per-lane frame rule) and that the committed vectors match both the generator
-and the model.
+order, the per-lane frame rule and the delayed-coincidence filter) and that
+the committed vectors match both the generator and the model. With the filter
+set, the committed vectors must bin exactly as the same vectors without their
+64 delayed events (37 of them inside the field of view).
 
 Protocol models
 ---------------
--- a/model/hib_model.py
+++ b/model/hib_model.py
@@ -11,6 +11,7 @@
 FRAME_BEATS = 2048
 COUNT_MAX = 0xFFFF
 MARKER_BIT = 44
+DELAYED_BIT = 45
 Q_MIN = -(1 << 17)
 Q_MAX = (1 << 17) - 1
 
@@ -20,6 +21,8 @@
 CONFIG_NAMES = ("RING_PITCH", "AXIAL_ORIGIN", "TOF_SCALE",
                 "FOV_MIN_X", "FOV_MIN_Y", "FOV_MIN_Z",
                 "VSCALE_X", "VSCALE_Y", "VSCALE_Z")
+EVENT_FILTER_INDEX = 9
+DISCARD_DELAYED = 1
 
 
 def signed(value, bits):
@@ -34,15 +37,22 @@
     tof_scale: int
     fov_min: tuple
     vscale: tuple
+    event_filter: int = 0
 
     @classmethod
     def from_registers(cls, words):
-        """Builds the configuration from the nine register values in order."""
+        """Builds the configuration from the lane register values in order:
+        the nine arithmetic registers and, from release 2.1, EVENT_FILTER
+        (index 9), which reads as 0 when it is left out."""
+        if len(words) not in (EVENT_FILTER_INDEX, EVENT_FILTER_INDEX + 1):
+            raise ValueError(f"{len(words)} configuration words, expected 9 or 10")
+        event_filter = words[EVENT_FILTER_INDEX] if len(words) > EVENT_FILTER_INDEX else 0
         return cls(ring_pitch=words[0] & 0xFF,
                    axial_origin=signed(words[1], 16),
                    tof_scale=words[2] & 0xFFFF,
                    fov_min=tuple(signed(w, 16) for w in words[3:6]),
-                   vscale=tuple(w & 0xFFFF for w in words[6:9]))
+                   vscale=tuple(w & 0xFFFF for w in words[6:9]),
+                   event_filter=event_filter & DISCARD_DELAYED)
 
     def registers(self):
         return [self.ring_pitch, self.axial_origin & 0xFFFF, self.tof_scale,
@@ -57,6 +67,7 @@
     ring_b: int
     tof: int
     marker: bool
+    delayed: bool = False
 
     @classmethod
     def decode(cls, word):
@@ -65,7 +76,8 @@
                    crystal_b=(word >> 16) & 0x1FF,
                    ring_b=(word >> 25) & 0x7F,
                    tof=signed(word >> 32, 12),
-                   marker=bool((word >> MARKER_BIT) & 1))
+                   marker=bool((word >> MARKER_BIT) & 1),
+                   delayed=bool((word >> DELAYED_BIT) & 1))
 
     def encode(self):
         return ((self.crystal_a & 0x1FF)
@@ -73,7 +85,8 @@
                 | (self.crystal_b & 0x1FF) << 16
                 | (self.ring_b & 0x7F) << 25
                 | (self.tof & 0xFFF) << 32
-                | int(self.marker) << MARKER_BIT)
+                | int(self.marker) << MARKER_BIT
+                | int(self.delayed) << DELAYED_BIT)
 
 
 @dataclass
@@ -114,6 +127,27 @@
         return self.view << 12 | z << 8 | y << 4 | x
 
 
+@dataclass
+class LaneCounters:
+    """EVENTS (every admitted event, dropped ones included), DROPPED and
+    MARKERS of one lane, and the delayed events that it discarded."""
+    events: int = 0
+    dropped: int = 0
+    markers: int = 0
+    discarded: int = 0
+
+
+def is_marker(word):
+    return bool((word >> MARKER_BIT) & 1)
+
+
+def discarded(word, config):
+    """A delayed event word that DISCARD_DELAYED keeps out of the image.
+    Markers are never discarded, whatever bit 45 holds."""
+    return (bool(config.event_filter & DISCARD_DELAYED)
+            and bool((word >> DELAYED_BIT) & 1) and not is_marker(word))
+
+
 def voxel_bank(voxel):
     x, y, z = voxel
     return (z & 1) << 2 | (y & 1) << 1 | (x & 1)
@@ -233,15 +267,18 @@
     An event counts in the frame of the markers that its own lane sent before
     it. Frame f is drained once every lane has sent f + 1 markers, so events
     after the last common marker are left out. FRAMES is f + 1 after frame
-    f's last beat, counted from the core reset.
+    f's last beat, counted from the core reset. With DISCARD_DELAYED set, a
+    delayed event makes no increment.
     """
     images = []
     for words in lane_words:
         frame = 0
         for word in words:
-            if (word >> MARKER_BIT) & 1:
+            if is_marker(word):
                 frame += 1
                 continue
+            if discarded(word, config):
+                continue
             result = bin_event(word, table, config)
             if result.dropped:
                 continue
@@ -249,13 +286,29 @@
                 images.append(Image())
             images[frame].add(result.voxel, result.view)
 
-    drained = min(sum((w >> MARKER_BIT) & 1 for w in words)
-                  for words in lane_words)
+    drained = min(sum(is_marker(w) for w in words) for words in lane_words)
     while len(images) < drained:
         images.append(Image())
     return images[:drained]
 
 
+def lane_counters(lane_words, table, config):
+    """The lane counters after every word of the lists has been admitted."""
+    counters = []
+    for words in lane_words:
+        counter = LaneCounters()
+        for word in words:
+            if is_marker(word):
+                counter.markers += 1
+            elif discarded(word, config):
+                counter.discarded += 1
+            else:
+                counter.events += 1
+                counter.dropped += bin_event(word, table, config).dropped
+        counters.append(counter)
+    return counters
+
+
 def read_hex(path):
     values = []
     with open(path) as handle:
@@ -282,24 +335,33 @@
 def main(argv=None):
     parser = argparse.ArgumentParser(
         description="Print the readout beats of the frames that an event list "
-                    "drains, and SATURATED after each frame.")
+                    "drains, SATURATED after each frame and the lane counters.")
     parser.add_argument("events",
                         help="event list, one 'LANE WORD' per line, WORD in hex")
     parser.add_argument("--table", default="tests/cases/lane_table.hex")
     parser.add_argument("--config", default="tests/cases/lane_config.hex")
+    parser.add_argument("--event-filter", type=lambda text: int(text, 0),
+                        help="EVENT_FILTER, in place of the configuration's "
+                             "tenth word (1 sets DISCARD_DELAYED)")
     parser.add_argument("--nonzero", action="store_true",
                         help="print only the beats that hold a count")
     args = parser.parse_args(argv)
 
     table = read_hex(args.table)
     config = Config.from_registers(read_hex(args.config))
-    images = bin_frames(read_lane_words(args.events), table, config)
+    if args.event_filter is not None:
+        config.event_filter = args.event_filter & DISCARD_DELAYED
+    lane_words = read_lane_words(args.events)
+    images = bin_frames(lane_words, table, config)
 
     for frame, image in enumerate(images):
         for beat, (data, last) in enumerate(image.beats()):
             if data or not args.nonzero or last:
                 print(f"{frame} {beat:4d} {data:016x} {int(last)}")
         print(f"{frame} SATURATED {image.saturated(frame + 1):08x}")
+    for lane, counter in enumerate(lane_counters(lane_words, table, config)):
+        print(f"lane {lane} EVENTS {counter.events} DROPPED {counter.dropped} "
+              f"MARKERS {counter.markers} discarded {counter.discarded}")
     return 0
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Hand-computed checks of the reference model and of the committed vectors."""
 
+import io
 import math
 import os
 import sys
@@ -13,10 +14,12 @@
 
 import gen_vectors  # noqa: E402
 from hib_model import (SEED, Config, Event, Image, bin_event,  # noqa: E402
-                       bin_frames, crystal_position, read_hex,
-                       reciprocal_length, voxel_address, voxel_bank)
+                       bin_frames, crystal_position, discarded, lane_counters,
+                       main, read_hex, reciprocal_length, voxel_address,
+                       voxel_bank)
 
 MARKER = 1 << 44
+DELAYED = 1 << 45
 
 
 def table_word(x, y):
@@ -233,6 +236,118 @@
                          [0x0001_0001, 0x0002_0001])
 
 
+class DelayedFilter(unittest.TestCase):
+    FILTERED = Config(ring_pitch=0, axial_origin=0, tof_scale=32 * 256,
+                      fov_min=(-8192,) * 3, vscale=(2048,) * 3, event_filter=1)
+
+    def test_bit_45_decoded(self):
+        word = event(5, 6, -3) | DELAYED
+        self.assertTrue(Event.decode(word).delayed)
+        self.assertEqual(Event.decode(word).encode(), word)
+        self.assertFalse(Event.decode(event(5, 6, -3) | 0b110 << 45).delayed)
+
+    def test_only_delayed_events_are_discarded(self):
+        self.assertTrue(discarded(event(0, 0, 0) | DELAYED, self.FILTERED))
+        self.assertFalse(discarded(event(0, 0, 0) | 0b110 << 45, self.FILTERED))
+        self.assertFalse(discarded(MARKER | DELAYED, self.FILTERED))
+        self.assertFalse(discarded(event(0, 0, 0) | DELAYED, FOV_EXAMPLE))
+
+    def test_filter_clear_ignores_bits_47_to_45(self):
+        table = [table_word(0, 0), table_word(-6400, 0)]
+        plain = [[event(0, 0, 0), event(1, 1, 0), MARKER]] * 4
+        flagged = [[event(0, 0, 0) | DELAYED, event(1, 1, 0) | 0b111 << 45,
+                    MARKER | DELAYED]] * 4
+        self.assertEqual(bin_frames(plain, table, FOV_EXAMPLE)[0].counts,
+                         bin_frames(flagged, table, FOV_EXAMPLE)[0].counts)
+
+    def test_discard_keeps_frames(self):
+        # The delayed marker still ends lane 0's frame, so the prompt event
+        # after it counts in frame 1
+        table = [table_word(0, 0)]
+        hit = event(0, 0, 0)
+        lanes = [[hit, hit | DELAYED, MARKER | DELAYED, hit, MARKER]] + \
+                [[hit | DELAYED, MARKER, MARKER]] * 3
+        images = bin_frames(lanes, table, self.FILTERED)
+        self.assertEqual([i.word(8, 8, 8) for i in images], [1, 1])
+
+    def test_counters(self):
+        # A delayed event outside the field of view counts in neither
+        # EVENTS nor DROPPED
+        table = [table_word(0, 0), table_word(-8193, 0)]
+        lanes = [[event(0, 0, 0), event(1, 1, 0), event(0, 0, 0) | DELAYED,
+                  event(1, 1, 0) | DELAYED, MARKER | DELAYED], [], [], []]
+        counters = lane_counters(lanes, table, self.FILTERED)
+        self.assertEqual((counters[0].events, counters[0].dropped,
+                          counters[0].markers, counters[0].discarded),
+                         (2, 1, 1, 2))
+        counters = lane_counters(lanes, table, FOV_EXAMPLE)
+        self.assertEqual((counters[0].events, counters[0].dropped,
+                          counters[0].markers, counters[0].discarded),
+                         (4, 2, 1, 0))
+
+    def test_register_word(self):
+        words = FOV_EXAMPLE.registers()
+        self.assertEqual(len(words), 9)
+        self.assertEqual(Config.from_registers(words).event_filter, 0)
+        self.assertEqual(Config.from_registers(words + [0xFFFF_FFFF]).event_filter, 1)
+        self.assertEqual(Config.from_registers(words + [0xFFFF_FFFE]).event_filter, 0)
+        with self.assertRaises(ValueError):
+            Config.from_registers(words[:8])
+
+    def test_committed_vectors_filtered(self):
+        # The vectors with the filter set bin as the same vectors without
+        # their delayed events
+        table = read_hex(os.path.join(CASES_DIR, "lane_table.hex"))
+        config = Config.from_registers(
+            read_hex(os.path.join(CASES_DIR, "lane_config.hex")))
+        words = [line & ((1 << 48) - 1) for line in
+                 read_hex(os.path.join(CASES_DIR, "lane_events.hex"))]
+        lanes = [words[lane::4] + [MARKER] for lane in range(4)]
+        prompt = [[w for w in lane if not w & DELAYED or w & MARKER]
+                  for lane in lanes]
+        config.event_filter = 1
+        filtered = bin_frames(lanes, table, config)
+        config.event_filter = 0
+        self.assertEqual(filtered[0].counts,
+                         bin_frames(prompt, table, config)[0].counts)
+        self.assertNotEqual(filtered[0].counts,
+                            bin_frames(lanes, table, config)[0].counts)
+        config.event_filter = 1
+        counters = lane_counters(lanes, table, config)
+        self.assertEqual(sum(c.discarded for c in counters),
+                         sum(1 for w in words if w & DELAYED))
+        self.assertEqual(sum(c.events + c.discarded for c in counters), 1024)
+
+    def test_command_line(self):
+        with tempfile.TemporaryDirectory() as folder:
+            events = os.path.join(folder, "events.txt")
+            config = os.path.join(folder, "config.hex")
+            with open(events, "w") as handle:
+                for lane in range(4):
+                    print(f"{lane} {event(0, 0, 0) | DELAYED:012x}", file=handle)
+                    print(f"{lane} {MARKER | DELAYED:012x}", file=handle)
+            with open(os.path.join(folder, "table.hex"), "w") as handle:
+                print("00000000", file=handle)
+            with open(config, "w") as handle:
+                for word in FOV_EXAMPLE.registers() + [1]:
+                    print(f"{word:04x}", file=handle)
+            outputs = []
+            for options in ([], ["--event-filter", "0"]):
+                stdout, sys.stdout = sys.stdout, io.StringIO()
+                try:
+                    main([events, "--table", os.path.join(folder, "table.hex"),
+                          "--config", config, "--nonzero"] + options)
+                    outputs.append(sys.stdout.getvalue().splitlines())
+                finally:
+                    sys.stdout = stdout
+        # The tenth configuration word sets the filter, and the option
+        # clears it again; voxel (8, 8, 8) is the even word of beat 1092
+        self.assertEqual(outputs[0][:2], ["0 2047 0000000000000000 1", "0 SATURATED 00010000"])
+        self.assertIn("lane 0 EVENTS 0 DROPPED 0 MARKERS 1 discarded 1", outputs[0])
+        self.assertIn("0 1092 0000000000000004 0", outputs[1])
+        self.assertIn("lane 3 EVENTS 1 DROPPED 0 MARKERS 1 discarded 0", outputs[1])
+
+
 class CommittedVectors(unittest.TestCase):
     def test_files_match_generator(self):
         with tempfile.TemporaryDirectory() as out:
