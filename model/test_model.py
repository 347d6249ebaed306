#!/usr/bin/env python3
"""Hand-computed checks of the reference model and of the committed vectors."""

import math
import os
import sys
import tempfile
import unittest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(MODEL_DIR, "..", "tests", "cases")
sys.path.insert(0, MODEL_DIR)

import gen_vectors  # noqa: E402
from hib_model import (SEED, Config, Event, Image, bin_event,  # noqa: E402
                       bin_frames, crystal_position, read_hex,
                       reciprocal_length, voxel_address, voxel_bank)

MARKER = 1 << 44


def table_word(x, y):
    return (y & 0xFFFF) << 16 | (x & 0xFFFF)


def event(crystal_a, crystal_b, tof, ring_a=0, ring_b=0):
    return Event(crystal_a, ring_a, crystal_b, ring_b, tof, False).encode()


# Field of view from -256 mm with 32 mm voxels on every axis, z fixed at 0
# and one TOF bin of 1 mm.
FOV_EXAMPLE = Config(ring_pitch=0, axial_origin=0, tof_scale=32 * 256,
                     fov_min=(-8192,) * 3, vscale=(2048,) * 3)


class SeedTable(unittest.TestCase):
    def test_entries(self):
        self.assertEqual(SEED[:16], [512] * 16)
        self.assertEqual(SEED[16], 504)
        self.assertEqual(SEED[39], 326)
        self.assertEqual(SEED[63], 257)

    def test_rounding_is_exact(self):
        # floor(512 / sqrt(x) + 0.5) in integers, x = (2k + 1) / 32
        for k in range(16, 64):
            exact = (math.isqrt((1 << 25) // (2 * k + 1)) + 1) // 2
            self.assertEqual(SEED[k], exact, k)
            self.assertLess(SEED[k], 1024)


class Arithmetic(unittest.TestCase):
    def test_reciprocal_of_400_mm(self):
        # S = 12800^2: h = 3, Sn[33:28] = 39, Y0 = 326, T = 64865
        self.assertEqual(reciprocal_length(12800 ** 2), (41941, 3))

    def test_reciprocal_of_zero(self):
        self.assertEqual(reciprocal_length(0), (98304, 16))

    def test_reciprocal_accuracy(self):
        for length_squared in (1, 2, 3, 1000, 12345678, 3 * 65535 ** 2):
            recip, shift = reciprocal_length(length_squared)
            exact = 2 ** (32 - shift) / math.sqrt(length_squared)
            self.assertAlmostEqual(recip / exact, 1.0, delta=2e-3)

    def test_axial_position_wraps(self):
        config = Config(ring_pitch=255, axial_origin=32767, tof_scale=0,
                        fov_min=(0, 0, 0), vscale=(0, 0, 0))
        self.assertEqual(crystal_position([0], 0, 127, config), (0, 0, -384))
        config.axial_origin = -8636
        config.ring_pitch = 136
        self.assertEqual(crystal_position([table_word(-5, 7)], 0, 1, config),
                         (-5, 7, -8500))

    def test_tof_toward_earlier_crystal(self):
        # A at x = -200 mm, B at +200 mm, 100 mm of TOF distance
        table = [table_word(-6400, 0), table_word(6400, 0)]
        early_a = bin_event(event(0, 1, -100), table, FOV_EXAMPLE)
        self.assertEqual(early_a.distance, -3200)
        self.assertEqual(early_a.q, -16384)
        self.assertEqual(early_a.point, (-6400, 0, 0))
        self.assertEqual(early_a.voxel, (4, 8, 8))
        self.assertEqual(early_a.view, 0)
        self.assertEqual((early_a.bank, early_a.address), (0, 290))

        early_b = bin_event(event(0, 1, 100), table, FOV_EXAMPLE)
        self.assertEqual(early_b.q, 16383)
        self.assertEqual(early_b.point, (6399, 0, 0))
        self.assertEqual(early_b.voxel, (11, 8, 8))

        swapped = bin_event(event(1, 0, -100), table, FOV_EXAMPLE)
        self.assertEqual(swapped.point, (6400, 0, 0))

    def test_zero_length_line(self):
        table = [table_word(-1000, 3000)]
        for tof in (0, 2047, -2048):
            result = bin_event(event(0, 0, tof), table, FOV_EXAMPLE)
            self.assertEqual(result.length_squared, 0)
            self.assertEqual(result.shift, 16)
            self.assertEqual(result.point, (-2000, 6000, 0))
            self.assertEqual(result.voxel, (7, 10, 8))
            self.assertEqual(result.view, 0)
        self.assertTrue(result.q_saturated)

    def test_view_one(self):
        table = [table_word(0, -6400), table_word(10, 6400)]
        result = bin_event(event(0, 1, 0), table, FOV_EXAMPLE)
        self.assertEqual(result.view, 1)
        self.assertEqual(result.voxel, (8, 8, 8))

    def test_field_of_view_faces(self):
        # The point is twice the crystal position for a zero-length line
        cases = [(-8192, (0, 8, 8)), (-8193, None),
                 (8191, (15, 8, 8)), (8192, None)]
        for x, voxel in cases:
            result = bin_event(event(0, 0, 0), [table_word(x, 0)], FOV_EXAMPLE)
            self.assertEqual(result.dropped, voxel is None, x)
            if voxel:
                self.assertEqual(result.voxel, voxel)
        odd = bin_event(event(0, 1, 0),
                        [table_word(0, -8192), table_word(0, -8193)],
                        FOV_EXAMPLE)
        self.assertEqual(odd.offset[1], -1)
        self.assertTrue(odd.dropped)
        self.assertEqual(odd.code(), 0x8000)

    def test_marker_and_ignored_bits(self):
        word = event(5, 6, -3, 7, 8) | 0b101 << 45 | MARKER
        decoded = Event.decode(word)
        self.assertEqual((decoded.crystal_a, decoded.crystal_b, decoded.tof,
                          decoded.ring_a, decoded.ring_b), (5, 6, -3, 7, 8))
        self.assertTrue(decoded.marker)


class ImageAndReadout(unittest.TestCase):
    def test_bank_mapping(self):
        self.assertEqual(voxel_bank((7, 8, 7)), 5)
        self.assertEqual(voxel_address((7, 8, 7)), 227)
        central = {voxel_bank((x, y, z)) for x in (7, 8) for y in (7, 8)
                   for z in (7, 8)}
        self.assertEqual(central, set(range(8)))

    def test_saturation(self):
        image = Image()
        image.counts[Image.voxel_index(1, 2, 3)] = [65534, 7]
        for _ in range(3):
            image.add((1, 2, 3), 0)
        self.assertEqual(image.word(1, 2, 3), 7 << 16 | 65535)

    def test_beat_order(self):
        image = Image()
        image.add((3, 1, 0), 1)
        image.add((14, 15, 15), 0)
        beats = list(image.beats())
        self.assertEqual(len(beats), 2048)
        self.assertEqual(beats[9], (1 << 48, False))
        self.assertEqual(beats[2047], (1, True))
        self.assertEqual(sum(1 for data, _ in beats if data), 2)

    def test_frames_per_lane(self):
        # Lane 0's event after its marker belongs to frame 1, although lane 1
        # has not sent its marker yet.
        table = [table_word(0, 0)]
        hit = event(0, 0, 0)
        lanes = [[hit, MARKER, hit, hit], [hit, hit, MARKER], [MARKER],
                 [MARKER, hit, MARKER]]
        images = bin_frames(lanes, table, FOV_EXAMPLE)
        self.assertEqual(len(images), 1)
        self.assertEqual(images[0].word(8, 8, 8), 3)
        lanes[1].append(MARKER)
        lanes[2].append(MARKER)
        lanes[0].append(MARKER)
        images = bin_frames(lanes, table, FOV_EXAMPLE)
        self.assertEqual([i.word(8, 8, 8) for i in images], [3, 3])


class CommittedVectors(unittest.TestCase):
    def test_files_match_generator(self):
        with tempfile.TemporaryDirectory() as out:
            with open(os.devnull, "w") as quiet:
                stdout, sys.stdout = sys.stdout, quiet
                try:
                    gen_vectors.main(["--out", out])
                finally:
                    sys.stdout = stdout
            for name in ("lane_table.hex", "lane_config.hex",
                         "lane_events.hex"):
                with open(os.path.join(out, name)) as fresh, \
                        open(os.path.join(CASES_DIR, name)) as committed:
                    self.assertEqual(fresh.read(), committed.read(), name)

    def test_expected_results(self):
        table = read_hex(os.path.join(CASES_DIR, "lane_table.hex"))
        config = Config.from_registers(
            read_hex(os.path.join(CASES_DIR, "lane_config.hex")))
        lines = read_hex(os.path.join(CASES_DIR, "lane_events.hex"))
        self.assertEqual((len(table), len(lines)), (512, 1024))
        for number, line in enumerate(lines):
            word = line & ((1 << 48) - 1)
            self.assertFalse(word & MARKER)
            self.assertEqual(bin_event(word, table, config).code(), line >> 48,
                             f"event {number}")


if __name__ == "__main__":
    unittest.main()
