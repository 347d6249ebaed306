#!/usr/bin/env python3
"""Bit-true reference model of the Nashira-HIB lanes, image and readout."""

import argparse
import math
import sys
from dataclasses import dataclass

LANES = 4
VOXELS_PER_AXIS = 16
FRAME_BEATS = 2048
COUNT_MAX = 0xFFFF
MARKER_BIT = 44
Q_MIN = -(1 << 17)
Q_MAX = (1 << 17) - 1

SEED = [512 if k < 16 else math.floor(512 / math.sqrt((k + 0.5) / 16) + 0.5)
        for k in range(64)]

CONFIG_NAMES = ("RING_PITCH", "AXIAL_ORIGIN", "TOF_SCALE",
                "FOV_MIN_X", "FOV_MIN_Y", "FOV_MIN_Z",
                "VSCALE_X", "VSCALE_Y", "VSCALE_Z")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Config:
    ring_pitch: int
    axial_origin: int
    tof_scale: int
    fov_min: tuple
    vscale: tuple

    @classmethod
    def from_registers(cls, words):
        """Builds the configuration from the nine register values in order."""
        return cls(ring_pitch=words[0] & 0xFF,
                   axial_origin=signed(words[1], 16),
                   tof_scale=words[2] & 0xFFFF,
                   fov_min=tuple(signed(w, 16) for w in words[3:6]),
                   vscale=tuple(w & 0xFFFF for w in words[6:9]))

    def registers(self):
        return [self.ring_pitch, self.axial_origin & 0xFFFF, self.tof_scale,
                *(v & 0xFFFF for v in self.fov_min), *self.vscale]


@dataclass
class Event:
    crystal_a: int
    ring_a: int
    crystal_b: int
    ring_b: int
    tof: int
    marker: bool

    @classmethod
    def decode(cls, word):
        return cls(crystal_a=word & 0x1FF,
                   ring_a=(word >> 9) & 0x7F,
                   crystal_b=(word >> 16) & 0x1FF,
                   ring_b=(word >> 25) & 0x7F,
                   tof=signed(word >> 32, 12),
                   marker=bool((word >> MARKER_BIT) & 1))

    def encode(self):
        return ((self.crystal_a & 0x1FF)
                | (self.ring_a & 0x7F) << 9
                | (self.crystal_b & 0x1FF) << 16
                | (self.ring_b & 0x7F) << 25
                | (self.tof & 0xFFF) << 32
                | int(self.marker) << MARKER_BIT)


@dataclass
class LaneResult:
    """Outcome of one event, with the intermediate values for debugging."""
    dropped: bool
    voxel: tuple
    view: int
    position_a: tuple
    position_b: tuple
    length_squared: int
    shift: int
    recip: int
    distance: int
    q_raw: int
    q: int
    point: tuple
    offset: tuple
    index: tuple

    @property
    def bank(self):
        return voxel_bank(self.voxel)

    @property
    def address(self):
        return voxel_address(self.voxel)

    @property
    def q_saturated(self):
        return self.q != self.q_raw

    def code(self):
        """Expected-result field of the lane vectors."""
        if self.dropped:
            return 1 << 15
        x, y, z = self.voxel
        return self.view << 12 | z << 8 | y << 4 | x


def voxel_bank(voxel):
    x, y, z = voxel
    return (z & 1) << 2 | (y & 1) << 1 | (x & 1)


def voxel_address(voxel):
    x, y, z = voxel
    return (z >> 1) << 6 | (y >> 1) << 3 | (x >> 1)


def crystal_position(table, crystal, ring, config):
    word = table[crystal]
    x = signed(word, 16)
    y = signed(word >> 16, 16)
    z = signed(ring * config.ring_pitch + config.axial_origin, 16)
    return (x, y, z)


def reciprocal_length(length_squared):
    """Returns (R, h) with 1/L = R * 2^(h - 32)."""
    if length_squared == 0:
        shift = 16
        normalized = 0
    else:
        leading_zeros = 34 - length_squared.bit_length()
        shift = leading_zeros >> 1
        normalized = (length_squared << (2 * shift)) & ((1 << 34) - 1)

    seed = SEED[normalized >> 28]
    mantissa = normalized >> 16
    t = (mantissa * (seed * seed)) >> 18
    u = 3 * (1 << 16) - t
    recip = (seed * u) >> 10
    return recip, shift


def bin_event(word, table, config):
    """Runs the lane arithmetic on one event word that is not a marker."""
    event = Event.decode(word)
    a = crystal_position(table, event.crystal_a, event.ring_a, config)
    b = crystal_position(table, event.crystal_b, event.ring_b, config)

    # Geometry
    s = [a[i] + b[i] for i in range(3)]
    d = [b[i] - a[i] for i in range(3)]
    length_squared = sum(di * di for di in d)

    recip, shift = reciprocal_length(length_squared)

    # TOF shift
    distance = (event.tof * config.tof_scale) >> 8
    q_raw = (distance * recip) >> (16 - shift)
    q = min(max(q_raw, Q_MIN), Q_MAX)
    point = [s[i] + ((q * d[i]) >> 15) for i in range(3)]

    # Quantizer
    offset = [point[i] - 2 * config.fov_min[i] for i in range(3)]
    index = [(e * config.vscale[i]) >> 22 if e >= 0 else -1
             for i, e in enumerate(offset)]
    dropped = any(v < 0 or v >= VOXELS_PER_AXIS for v in index)
    view = 0 if abs(d[0]) >= abs(d[1]) else 1

    return LaneResult(dropped=dropped,
                      voxel=(0, 0, 0) if dropped else tuple(index),
                      view=0 if dropped else view,
                      position_a=a, position_b=b,
                      length_squared=length_squared, shift=shift,
                      recip=recip, distance=distance, q_raw=q_raw, q=q,
                      point=tuple(point), offset=tuple(offset),
                      index=tuple(index))


class Image:
    """One frame of 4096 voxels with a saturating count per view."""

    def __init__(self):
        self.counts = [[0, 0] for _ in range(VOXELS_PER_AXIS ** 3)]

    @staticmethod
    def voxel_index(x, y, z):
        return (z * VOXELS_PER_AXIS + y) * VOXELS_PER_AXIS + x

    def add(self, voxel, view):
        count = self.counts[self.voxel_index(*voxel)]
        count[view] = min(count[view] + 1, COUNT_MAX)

    def word(self, x, y, z):
        view0, view1 = self.counts[self.voxel_index(x, y, z)]
        return view1 << 16 | view0

    def beats(self):
        """Yields (ro_data, ro_last) in drain order."""
        for k in range(FRAME_BEATS):
            x = 2 * (k % 8)
            y = (k >> 3) % 16
            z = k >> 7
            data = self.word(x + 1, y, z) << 32 | self.word(x, y, z)
            yield data, k == FRAME_BEATS - 1


def bin_frames(lane_words, table, config):
    """Bins the word lists of the lanes and returns the images of the drained
    frames.

    An event counts in the frame of the markers that its own lane sent before
    it. Frame f is drained once every lane has sent f + 1 markers, so events
    after the last common marker are left out.
    """
    images = []
    for words in lane_words:
        frame = 0
        for word in words:
            if (word >> MARKER_BIT) & 1:
                frame += 1
                continue
            result = bin_event(word, table, config)
            if result.dropped:
                continue
            while len(images) <= frame:
                images.append(Image())
            images[frame].add(result.voxel, result.view)

    drained = min(sum((w >> MARKER_BIT) & 1 for w in words)
                  for words in lane_words)
    while len(images) < drained:
        images.append(Image())
    return images[:drained]


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_lane_words(path):
    """Reads an event list with one 'LANE WORD' or 'WORD' (lane 0) per line."""
    lane_words = [[] for _ in range(LANES)]
    with open(path) as handle:
        for line in handle:
            fields = line.split("//")[0].split("#")[0].split()
            if not fields:
                continue
            lane = int(fields[0]) if len(fields) > 1 else 0
            lane_words[lane].append(int(fields[-1], 16) & ((1 << 48) - 1))
    return lane_words


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Print the readout beats of the frames that an event list "
                    "drains.")
    parser.add_argument("events",
                        help="event list, one 'LANE WORD' per line, WORD in hex")
    parser.add_argument("--table", default="tests/cases/lane_table.hex")
    parser.add_argument("--config", default="tests/cases/lane_config.hex")
    parser.add_argument("--nonzero", action="store_true",
                        help="print only the beats that hold a count")
    args = parser.parse_args(argv)

    table = read_hex(args.table)
    config = Config.from_registers(read_hex(args.config))
    images = bin_frames(read_lane_words(args.events), table, config)

    for frame, image in enumerate(images):
        for beat, (data, last) in enumerate(image.beats()):
            if data or not args.nonzero or last:
                print(f"{frame} {beat:4d} {data:016x} {int(last)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
