#!/usr/bin/env python3
import argparse
import dataclasses
import re
import sys
from pathlib import Path

import numpy as np

# GEOMETRY
COLUMNS = 1024
BEATS = 256
BUILD_ROWS = 1024
LANES = 4
LANE_COLUMNS = 256
ANCHORS = 65
WINDOW_COLUMNS = 512
FOOTPRINT_ROWS = 8
MAX_SAMPLE = 4095
MAX_INTEGRAL = (1 << 20) - 1
MAX_PIXEL = 65535

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "oti_pkg.sv"


def package_subpixel_bits(path=PACKAGE):
    """SUBPIXEL_BITS as the RTL package sets it."""
    match = re.search(r"localparam\s+int\s+SUBPIXEL_BITS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise RuntimeError(f"SUBPIXEL_BITS not found in {path}")
    return int(match.group(1))


SUBPIXEL_BITS = package_subpixel_bits()

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_IRQ_ENABLE = 0x00C
ADDR_ROWS = 0x010
ADDR_MASK_ROWS = 0x014
ADDR_FRAMES = 0x018
ADDR_ACC_BASE = 0x01C
ADDR_LANE_BASE = (0x020, 0x024, 0x028, 0x02C)
ADDR_H = tuple(0x040 + 4 * index for index in range(9))   # H00 H01 H02 H10 H11 H12 H20 H21 H22
ADDR_OFFSET_INDEX = 0x080
ADDR_OFFSET_LO = 0x084
ADDR_OFFSET_HI = 0x088

STATUS_FRAMING_ERR = 1 << 2
STATUS_AXI_ERR = 1 << 3
STATUS_FOOTPRINT_ERR = 1 << 4

IDENTITY = (1 << 28, 0, 0, 0, 1 << 28, 0, 0, 0, 1 << 30)


def signed(value, bits):
    """Two's complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# LAYER CONFIGURATION
@dataclasses.dataclass
class Layer:
    """Configuration of one layer (register values, H signed) and the seed of its raw pixel pattern."""

    rows: int = 1024
    mask_rows: int = 1
    frames: int = 1
    acc_base: int = 0
    lane_base: tuple = (0, 128, 384, 512)
    h: tuple = IDENTITY
    offsets: tuple = (0,) * COLUMNS
    seed: int = 0

    def check(self):
        """Raise ValueError for a configuration outside the specification's ranges."""
        if self.rows % 8 or not 8 <= self.rows <= 1024:
            raise ValueError(f"ROWS {self.rows} is not a multiple of 8 in 8..1024")
        if self.mask_rows not in (1, 2, 4, 8):
            raise ValueError(f"MASK_ROWS {self.mask_rows} is not 1, 2, 4 or 8")
        if not 1 <= self.frames <= 1023:
            raise ValueError(f"FRAMES {self.frames} is not in 1..1023")
        if self.acc_base % 64:
            raise ValueError(f"ACC_BASE {self.acc_base:#x} is not 64-byte aligned")
        for lane, base in enumerate(self.lane_base):
            if base % 8 or not 0 <= base <= 512:
                raise ValueError(f"LANE_BASE{lane} {base} is not a multiple of 8 in 0..512")
        if len(self.offsets) != COLUMNS or any(not -32768 <= value <= 32767 for value in self.offsets):
            raise ValueError("the offset table needs 1024 signed 16-bit values")
        return self


class RegisterFile:
    """Configuration registers as a sequence of APB writes leaves them."""

    def __init__(self):
        self.rows = 1024
        self.mask_rows = 1
        self.frames = 1
        self.acc_base = 0
        self.lane_base = [0, 128, 384, 512]
        self.h = list(IDENTITY)
        self.offset_index = 0
        self.offset_lo = 0
        self.offset_words = [None] * (COLUMNS // 4)

    def write(self, address, data):
        """Apply one APB write with every strobe set."""
        data &= 0xFFFFFFFF
        if address == ADDR_ROWS:
            self.rows = data & 0x7FF
        elif address == ADDR_MASK_ROWS:
            self.mask_rows = data & 0xF
        elif address == ADDR_FRAMES:
            self.frames = data & 0x3FF
        elif address == ADDR_ACC_BASE:
            self.acc_base = data & 0xFFFFFFC0
        elif address in ADDR_LANE_BASE:
            self.lane_base[ADDR_LANE_BASE.index(address)] = data & 0x3F8
        elif address in ADDR_H:
            self.h[ADDR_H.index(address)] = signed(data, 32)
        elif address == ADDR_OFFSET_INDEX:
            self.offset_index = data & 0xFF
        elif address == ADDR_OFFSET_LO:
            self.offset_lo = data
        elif address == ADDR_OFFSET_HI:
            self.offset_words[self.offset_index] = (data << 32) | self.offset_lo
            self.offset_index = (self.offset_index + 1) & 0xFF
        elif address in (ADDR_STATUS, ADDR_IRQ_ENABLE):
            pass
        else:
            raise ValueError(f"write to {address:#05x} is not a configuration write")

    def layer(self, seed=0):
        """The layer that START would run with these registers."""
        missing = [index for index, word in enumerate(self.offset_words) if word is None]
        if missing:
            raise ValueError(f"offset table words never written: {missing[:8]}")
        offsets = []
        for word in self.offset_words:
            offsets.extend(signed(word >> (16 * index), 16) for index in range(4))
        return Layer(self.rows, self.mask_rows, self.frames, self.acc_base, tuple(self.lane_base),
                     tuple(self.h), tuple(offsets), seed).check()


def layer_writes(layer):
    """APB writes (address, data) that configure a layer, offset table included."""
    writes = [(ADDR_ROWS, layer.rows), (ADDR_MASK_ROWS, layer.mask_rows),
              (ADDR_FRAMES, layer.frames), (ADDR_ACC_BASE, layer.acc_base)]
    writes += list(zip(ADDR_LANE_BASE, layer.lane_base))
    writes += [(address, value & 0xFFFFFFFF) for address, value in zip(ADDR_H, layer.h)]
    writes.append((ADDR_OFFSET_INDEX, 0))
    for word in range(COLUMNS // 4):
        values = [layer.offsets[4 * word + index] & 0xFFFF for index in range(4)]
        writes.append((ADDR_OFFSET_LO, values[0] | values[1] << 16))
        writes.append((ADDR_OFFSET_HI, values[2] | values[3] << 16))
    return writes


def read_case(path):
    """Layer of a case file of APB writes whose first line gives the seed and frame count."""
    lines = Path(path).read_text().splitlines()
    match = re.match(r"#\s*seed\s+(\d+)\s+frames\s+(\d+)", lines[0]) if lines else None
    if match is None:
        raise ValueError(f"{path}: first line is not '# seed S frames F'")
    registers = RegisterFile()
    for number, line in enumerate(lines[1:], start=2):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected 'AAA DDDDDDDD'")
        registers.write(int(fields[0], 16), int(fields[1], 16))
    layer = registers.layer(int(match.group(1)))
    if layer.frames != int(match.group(2)):
        raise ValueError(f"{path}: FRAMES {layer.frames} differs from the first line")
    return layer


# RAW PIXEL PATTERN
def raw_masked(seed, frame, mask_rows):
    """Raw masked rows of a frame of the bench pattern, an array of MASK_ROWS x 1024."""
    row = np.arange(mask_rows, dtype=np.int64)[:, None]
    column = np.arange(COLUMNS, dtype=np.int64)[None, :]
    return 256 + ((column + 5 * row + 3 * frame + seed) & 31)


def raw_active(seed, frame, rows):
    """Raw active rows of a frame of the bench pattern, an array of ROWS x 1024."""
    row = np.arange(rows, dtype=np.int64)[:, None]
    column = np.arange(COLUMNS, dtype=np.int64)[None, :]
    return ((column * 37 + row * 91 + frame * 53 + seed * 17) ^ ((column * row) >> 4)) & 0xFFF


def raw_pixel(seed, frame, row, column, masked=False):
    """One raw pixel of the bench pattern."""
    if masked:
        return 256 + ((column + 5 * row + 3 * frame + seed) & 31)
    return ((column * 37 + row * 91 + frame * 53 + seed * 17) ^ ((column * row) >> 4)) & 0xFFF


# INGRESS
def pack_beats(pixels):
    """Ingress words of pixel rows, column 4 n + i in bits [16 i + 11 : 16 i] of beat n."""
    quads = np.asarray(pixels, dtype=np.uint64).reshape(-1, BEATS, 4) & np.uint64(0xFFF)
    words = np.zeros(quads.shape[:2], dtype=np.uint64)
    for index in range(4):
        words |= quads[:, :, index] << np.uint64(16 * index)
    return words


def unpack_beats(words):
    """Raw pixel rows of ingress words, ignoring bits [16 i + 15 : 16 i + 12]."""
    words = np.asarray(words, dtype=np.uint64).reshape(-1, BEATS)
    quads = [(words >> np.uint64(16 * index)) & np.uint64(0xFFF) for index in range(4)]
    return np.stack(quads, axis=-1).reshape(words.shape[0], COLUMNS).astype(np.int64)


def pattern_beats(layer, frame):
    """Ingress beats (sof, eol, data) of one well-formed frame of the pattern."""
    pixels = np.vstack([raw_masked(layer.seed, frame, layer.mask_rows),
                        raw_active(layer.seed, frame, layer.rows)])
    for row_index, row in enumerate(pack_beats(pixels).tolist()):
        for beat, data in enumerate(row):
            yield row_index == 0 and beat == 0, beat == BEATS - 1, data


def ingress_frames(layer, beats):
    """Raw (masked, active) frames that the front end takes from a started layer's beats, and the framing-error count."""
    frame_length = (layer.mask_rows + layer.rows) * BEATS
    frames = []
    errors = 0
    current = None
    started = False
    gap_reported = False

    def finish():
        pixels = unpack_beats(current)
        frames.append((pixels[:layer.mask_rows], pixels[layer.mask_rows:]))

    for sof, eol, data in beats:
        if len(frames) == layer.frames:
            break

        # Early sof: the frame is completed with zero beats and the sof beat opens the next one.
        if current is not None and sof:
            errors += 1
            current.extend([0] * (frame_length - len(current)))
            finish()
            current = None
            if len(frames) == layer.frames:
                break

        # between frames
        if current is None:
            if not sof:
                if started and not gap_reported:
                    errors += 1
                    gap_reported = True
                continue
            current = []
            started = True
            gap_reported = False

        # row framing
        if bool(eol) != (len(current) % BEATS == BEATS - 1):
            errors += 1
        current.append(data)
        if len(current) == frame_length:
            finish()
            current = None

    return frames, errors


# BLACK LEVEL AND CORRECTION
def black_level(masked):
    """Black level (u12.4) of a frame from its raw masked pixels, rounded half up."""
    count = int(np.asarray(masked).size)
    shift = count.bit_length() - 1
    if count != 1 << shift:
        raise ValueError(f"{count} masked pixels is not a power of two")
    return (int(np.asarray(masked, dtype=np.int64).sum()) * 16 + count // 2) >> shift


def correct(raw, black, offsets):
    """Corrected u12.4 pixels, clamp((raw << 4) - black - offset[c], 0, 65535)."""
    offsets = np.asarray(offsets, dtype=np.int64)[None, :]
    return np.clip((np.asarray(raw, dtype=np.int64) << 4) - black - offsets, 0, MAX_PIXEL)


def correct_pixel(raw, black, offset):
    """One corrected u12.4 pixel."""
    return min(max((raw << 4) - black - offset, 0), MAX_PIXEL)


def corrected_frame(layer, frame):
    """Black level and corrected active pixels (ROWS x 1024) of a frame of the pattern."""
    black = black_level(raw_masked(layer.seed, frame, layer.mask_rows))
    return black, correct(raw_active(layer.seed, frame, layer.rows), black, layer.offsets)


# HOMOGRAPHY
def homography_numerators(h, x, y):
    """NU, NV (LSB 2^-28) and W (LSB 2^-38) at build position (x, y), exact for ints or int64 arrays."""
    h00, h01, h02, h10, h11, h12, h20, h21, h22 = h
    nu = h00 * x + h01 * y + (h02 << 8)
    nv = h10 * x + h11 * y + (h12 << 8)
    w = h20 * x + h21 * y + (h22 << 8)
    return nu, nv, w


def stepped_numerators(h, y, anchors):
    """NU, NV and W of the given anchors of build row y, stepped by addition as the front end does."""
    h00, h01, h02, h10, h11, h12, h20, h21, h22 = h
    nu, nv, w = h02 << 8, h12 << 8, h22 << 8
    for _ in range(y):
        nu += h01
        nv += h11
        w += h21
    values = {}
    for j in range(max(anchors) + 1):
        if j in anchors:
            values[j] = (nu, nv, w)
        nu += 16 * h00
        nv += 16 * h10
        w += 16 * h20
    return values


# RECIPROCAL
W_LOW = 1 << 37
W_HIGH = (1 << 39) - 1


def seed_entry(index):
    """Seed table entry T[i] (u1.10), 1 / (1 + (2 i + 1) / 128) rounded half up."""
    return ((1 << 18) // (129 + 2 * index) + 1) >> 1


SEED_TABLE = tuple(seed_entry(index) for index in range(64))


def reciprocal(w, table=None):
    """Reciprocal R (u1.23) and exponent E of a W value, seed plus two Newton-Raphson steps."""
    table = SEED_TABLE if table is None else table
    clamped = min(max(w, W_LOW), W_HIGH)
    if clamped >= 1 << 38:
        exponent, mantissa = 0, clamped >> 15
    else:
        exponent, mantissa = 1, clamped >> 14
    estimate = table[(mantissa >> 17) & 63] << 13
    for _ in range(2):
        product = (mantissa * estimate) >> 23
        estimate = (estimate * ((2 << 23) - product)) >> 23
    return estimate, exponent


def reciprocal_array(w, table=None):
    """Vector form of reciprocal() on an int64 array."""
    table = np.asarray(SEED_TABLE if table is None else table, dtype=np.int64)
    clamped = np.clip(w, W_LOW, W_HIGH)
    exponent = (clamped < (1 << 38)).astype(np.int64)
    mantissa = np.where(exponent == 0, clamped >> 15, clamped >> 14)
    estimate = table[(mantissa >> 17) & 63] << 13
    for _ in range(2):
        product = (mantissa * estimate) >> 23
        estimate = (estimate * ((2 << 23) - product)) >> 23
    return estimate, exponent


# ANCHORS
def anchor_coordinate(numerator, estimate, exponent, subpixel_bits=SUBPIXEL_BITS):
    """Anchor coordinate (signed COORD_W bits, S fraction bits) from NU or NV and the reciprocal."""
    truncated = min(max(numerator >> 12, -(1 << 31)), (1 << 31) - 1)
    shift = 39 - subpixel_bits - exponent
    value = (truncated * estimate + (1 << (shift - 1))) >> shift
    limit = 1 << (13 + subpixel_bits)
    return min(max(value, -limit), limit - 1)


def anchor_coordinate_array(numerator, estimate, exponent, subpixel_bits=SUBPIXEL_BITS):
    """Vector form of anchor_coordinate() on int64 arrays."""
    truncated = np.clip(numerator >> 12, -(1 << 31), (1 << 31) - 1)
    shift = 39 - subpixel_bits - exponent
    value = (truncated * estimate + (np.int64(1) << (shift - 1))) >> shift
    limit = 1 << (13 + subpixel_bits)
    return np.clip(value, -limit, limit - 1)


def anchors(layer, subpixel_bits=SUBPIXEL_BITS, table=None):
    """Anchor coordinates U and V and the W values of every build row, int64 arrays of 1024 x 65."""
    y = np.arange(BUILD_ROWS, dtype=np.int64)[:, None]
    x = 16 * np.arange(ANCHORS, dtype=np.int64)[None, :]
    nu, nv, w = homography_numerators(layer.h, x, y)
    estimate, exponent = reciprocal_array(w, table)
    u = anchor_coordinate_array(nu, estimate, exponent, subpixel_bits)
    v = anchor_coordinate_array(nv, estimate, exponent, subpixel_bits)
    return u, v, w


# FOOTPRINTS
def footprints(layer, v, subpixel_bits=SUBPIXEL_BITS):
    """Lowest and highest source row of every build row and lane within the frame (add frame * ROWS on the bus)."""
    rows = v >> subpixel_bits
    low = np.zeros((BUILD_ROWS, LANES), dtype=np.int64)
    high = np.zeros((BUILD_ROWS, LANES), dtype=np.int64)
    for lane in range(LANES):
        part = rows[:, 16 * lane:16 * lane + 17]
        low[:, lane] = np.clip(part.min(axis=1), 0, layer.rows - 1)
        high[:, lane] = np.clip(part.max(axis=1) + 1, 0, layer.rows - 1)
    return low, high


# LANE COORDINATES
def interpolate(anchor_values):
    """Coordinates of every build column (S + 4 fraction bits) between the anchors of each row."""
    column = np.arange(COLUMNS)
    left = anchor_values[:, column >> 4]
    right = anchor_values[:, (column >> 4) + 1]
    return (left << 4) + (column & 15) * (right - left)


@dataclasses.dataclass
class Geometry:
    """Anchors, footprints and the sample position and class of every build pixel of a layer."""

    u: np.ndarray
    v: np.ndarray
    w: np.ndarray
    low: np.ndarray
    high: np.ndarray
    ui: np.ndarray
    fu: np.ndarray
    vi: np.ndarray
    fv: np.ndarray
    in_frame: np.ndarray
    window_error: np.ndarray

    @property
    def accumulated(self):
        """Pixels whose samples are accumulated."""
        return self.in_frame & ~self.window_error


def geometry(layer, subpixel_bits=SUBPIXEL_BITS, table=None):
    """Sample positions of a layer and their out-of-frame and window or footprint error classes."""
    u, v, w = anchors(layer, subpixel_bits, table)
    low, high = footprints(layer, v, subpixel_bits)
    fraction = (1 << subpixel_bits) - 1
    ui_fixed = interpolate(u)
    vi_fixed = interpolate(v)
    ui = ui_fixed >> (subpixel_bits + 4)
    vi = vi_fixed >> (subpixel_bits + 4)
    fu = (ui_fixed >> 4) & fraction
    fv = (vi_fixed >> 4) & fraction

    in_frame = (ui >= 0) & (ui + 1 <= COLUMNS - 1) & (vi >= 0) & (vi + 1 <= layer.rows - 1)

    lane = np.arange(COLUMNS) // LANE_COLUMNS
    base = np.asarray(layer.lane_base, dtype=np.int64)[lane][None, :]
    row_low = low[:, lane]
    outside = (ui < base) | (ui + 1 > base + WINDOW_COLUMNS - 1)
    outside |= (vi < row_low) | (vi + 1 > row_low + FOOTPRINT_ROWS - 1)
    return Geometry(u, v, w, low, high, ui, fu, vi, fv, in_frame, in_frame & outside)


# SAMPLE AND ACCUMULATION
def bilinear(p00, p01, p10, p11, fu, fv, subpixel_bits=SUBPIXEL_BITS):
    """Bilinear sample (12 bits) of a 2 x 2 window of u12.4 pixels, rounded half up and saturated."""
    one = 1 << subpixel_bits
    total = (p00 * (one - fu) + p01 * fu) * (one - fv) + (p10 * (one - fu) + p11 * fu) * fv
    return np.minimum((total + (1 << (2 * subpixel_bits + 3))) >> (2 * subpixel_bits + 4), MAX_SAMPLE)


def bilinear_pixel(p00, p01, p10, p11, fu, fv, subpixel_bits=SUBPIXEL_BITS):
    """One bilinear sample with Python integers."""
    one = 1 << subpixel_bits
    total = (p00 * (one - fu) + p01 * fu) * (one - fv) + (p10 * (one - fu) + p11 * fu) * fv
    return min((total + (1 << (2 * subpixel_bits + 3))) >> (2 * subpixel_bits + 4), MAX_SAMPLE)


def accumulate(maximum, integral, sample):
    """Maximum and 20-bit saturating integral after one more sample."""
    return np.maximum(maximum, sample), np.minimum(integral + sample, MAX_INTEGRAL)


def pack_words(maximum, integral):
    """Frame-memory words {max[11:0], integral[19:0]}."""
    return ((np.asarray(maximum, dtype=np.uint32) << 20) | np.asarray(integral, dtype=np.uint32)).astype(np.uint32)


# LAYER
@dataclasses.dataclass
class LayerResult:
    """Frame-memory words (1024 x 1024 uint32) after every frame, with the error counts of the layer."""

    images: list
    blacks: list
    framing_errors: int
    footprint_errors: list
    geometry: Geometry

    @property
    def image(self):
        """Frame-memory words after the last frame."""
        return self.images[-1]

    @property
    def status(self):
        """Expected STATUS bits 2..4 (AXI answers OKAY)."""
        value = STATUS_FRAMING_ERR if self.framing_errors else 0
        return value | (STATUS_FOOTPRINT_ERR if any(self.footprint_errors) else 0)


def run_layer(layer, frames=None, framing_errors=0, subpixel_bits=SUBPIXEL_BITS, table=None):
    """Run a layer on the pattern, or on given raw (masked, active) frames, from zero-filled memory."""
    layout = geometry(layer, subpixel_bits, table)
    selected = layout.accumulated
    vi = layout.vi[selected]
    ui = layout.ui[selected]
    fu = layout.fu[selected]
    fv = layout.fv[selected]
    maximum = np.zeros(int(selected.sum()), dtype=np.int64)
    integral = np.zeros_like(maximum)
    words = np.zeros((BUILD_ROWS, COLUMNS), dtype=np.uint32)
    images = []
    blacks = []

    for frame in range(layer.frames):
        if frames is None:
            black, pixels = corrected_frame(layer, frame)
        else:
            black = black_level(frames[frame][0])
            pixels = correct(frames[frame][1], black, layer.offsets)
        sample = bilinear(pixels[vi, ui], pixels[vi, ui + 1], pixels[vi + 1, ui], pixels[vi + 1, ui + 1],
                          fu, fv, subpixel_bits)
        maximum, integral = accumulate(maximum, integral, sample)
        words[selected] = pack_words(maximum, integral)
        images.append(words.copy())
        blacks.append(black)

    errors_per_frame = layout.window_error.reshape(BUILD_ROWS, LANES, LANE_COLUMNS).sum(axis=(0, 2))
    footprint_errors = [int(count) * layer.frames for count in errors_per_frame]
    return LayerResult(images, blacks, framing_errors, footprint_errors, layout)


def run_stream(layer, beats, subpixel_bits=SUBPIXEL_BITS, table=None):
    """Run a layer on the frames that the front end takes from an ingress beat stream."""
    frames, errors = ingress_frames(layer, beats)
    if len(frames) != layer.frames:
        raise ValueError(f"the stream holds {len(frames)} of {layer.frames} frames")
    return run_layer(layer, frames, errors, subpixel_bits, table)


# FRAME MEMORY AND CHECKSUMS
def row_checksums(image):
    """Checksum of every build row, the sum of word(x, y) * (2 x + 1) modulo 2^32."""
    weights = 2 * np.arange(COLUMNS, dtype=np.uint64) + 1
    return ((np.asarray(image, dtype=np.uint64) * weights).sum(axis=1) & np.uint64(0xFFFFFFFF)).astype(np.uint32)


def memory_bytes(image):
    """Frame-memory contents from ACC_BASE on, pixel (x, y) as the little-endian word at 4 (1024 y + x)."""
    return np.asarray(image, dtype="<u4").tobytes()


def lane_pair_words(image, lane, pair):
    """The 256 accumulator words (64-bit ints) of a lane's row pair in drain order, address (y & 1) * 128 + k."""
    rows = np.asarray(image[2 * pair:2 * pair + 2, LANE_COLUMNS * lane:LANE_COLUMNS * (lane + 1)], dtype=np.uint64)
    return (rows[:, 0::2] | (rows[:, 1::2] << np.uint64(32))).reshape(-1).tolist()


# SCALAR PATH
def frame_black_scalar(layer, frame):
    """Black level of a frame of the pattern, summed pixel by pixel."""
    total = sum(raw_pixel(layer.seed, frame, row, column, masked=True)
                for row in range(layer.mask_rows) for column in range(COLUMNS))
    count = layer.mask_rows * COLUMNS
    return (total * 16 + count // 2) >> (count.bit_length() - 1)


def pixel_trace(layer, x, y, subpixel_bits=SUBPIXEL_BITS, table=None):
    """One build pixel of a pattern layer computed step by step with Python integers, as a dict of values."""
    lane = x // LANE_COLUMNS
    local = x % LANE_COLUMNS
    first = 16 * lane
    numerators = stepped_numerators(layer.h, y, set(range(first, first + 17)))
    anchor_u = {}
    anchor_v = {}
    for j, (nu, nv, w) in numerators.items():
        estimate, exponent = reciprocal(w, table)
        anchor_u[j] = anchor_coordinate(nu, estimate, exponent, subpixel_bits)
        anchor_v[j] = anchor_coordinate(nv, estimate, exponent, subpixel_bits)

    # footprint of the lane
    floors = [anchor_v[j] >> subpixel_bits for j in anchor_v]
    low = min(max(min(floors), 0), layer.rows - 1)
    high = min(max(max(floors) + 1, 0), layer.rows - 1)

    # interpolation
    j = first + (local >> 4)
    k = local & 15
    ui_fixed = (anchor_u[j] << 4) + k * (anchor_u[j + 1] - anchor_u[j])
    vi_fixed = (anchor_v[j] << 4) + k * (anchor_v[j + 1] - anchor_v[j])
    ui = ui_fixed >> (subpixel_bits + 4)
    vi = vi_fixed >> (subpixel_bits + 4)
    fu = (ui_fixed >> 4) & ((1 << subpixel_bits) - 1)
    fv = (vi_fixed >> 4) & ((1 << subpixel_bits) - 1)

    # classification
    base = layer.lane_base[lane]
    if ui < 0 or ui + 1 > COLUMNS - 1 or vi < 0 or vi + 1 > layer.rows - 1:
        kind = "out of frame"
    elif ui < base or ui + 1 > base + WINDOW_COLUMNS - 1 or vi < low or vi + 1 > low + FOOTPRINT_ROWS - 1:
        kind = "window error"
    else:
        kind = "accumulated"

    trace = {"x": x, "y": y, "lane": lane, "anchors": (j, j + 1), "numerators": (numerators[j], numerators[j + 1]),
             "anchor_u": (anchor_u[j], anchor_u[j + 1]), "anchor_v": (anchor_v[j], anchor_v[j + 1]),
             "footprint": (low, high), "ui": ui, "fu": fu, "vi": vi, "fv": fv, "kind": kind, "frames": []}

    # frames
    maximum = 0
    integral = 0
    for frame in range(layer.frames):
        record = {"frame": frame}
        if kind == "accumulated":
            black = frame_black_scalar(layer, frame)
            window = [correct_pixel(raw_pixel(layer.seed, frame, row, column), black, layer.offsets[column])
                      for row in (vi, vi + 1) for column in (ui, ui + 1)]
            sample = bilinear_pixel(*window, fu, fv, subpixel_bits)
            maximum = max(maximum, sample)
            integral = min(integral + sample, MAX_INTEGRAL)
            record.update(black=black, window=tuple(window), sample=sample)
        record["word"] = (maximum << 20) | integral
        trace["frames"].append(record)
    trace["word"] = trace["frames"][-1]["word"]
    return trace


# COMMAND LINE
def main(argv=None):
    """Print the row checksums of a case, its expected status, or the trace of one pixel."""
    parser = argparse.ArgumentParser(description="Bit-exact model of the layer integrator.")
    parser.add_argument("--case", required=True, help="case file of APB writes (tests/cases/NAME.cfg)")
    parser.add_argument("--status", action="store_true", help="print the expected STATUS bits 2..4 only")
    parser.add_argument("--pixel", nargs=2, type=int, metavar=("X", "Y"), help="trace one build pixel")
    arguments = parser.parse_args(argv)
    layer = read_case(arguments.case)

    if arguments.pixel:
        trace = pixel_trace(layer, *arguments.pixel)
        for key, value in trace.items():
            if key != "frames":
                print(f"{key:12} {value}")
        for record in trace["frames"]:
            print("frame        " + " ".join(f"{key}={value}" for key, value in record.items()))
        return 0

    result = run_layer(layer)
    if arguments.status:
        print(f"{result.status:08x}")
        return 0
    sys.stdout.write("".join(f"{value:08x}\n" for value in row_checksums(result.image).tolist()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
