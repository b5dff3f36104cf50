# Runoff-OSEM reference model

import pathlib
import re
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "runoff_pkg.sv"

SIDE = 128
COLUMNS = 144
BINS = 16
LANES = 4
VIEW_BEATS = SIDE * SIDE // 2
PAD = 64


def read_package(path=PACKAGE):
    values = {}
    pattern = re.compile(r"\s*localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                values[match.group(1)] = int(match.group(2))
    for name in ("TOF_TAPS", "FRAC_BITS", "GUARD_BITS", "T_LIMIT", "S_LIMIT"):
        if name not in values:
            raise ValueError(f"{path}: no literal localparam {name}")
    return values


PARAMETERS = read_package()
TOF_TAPS = PARAMETERS["TOF_TAPS"]
FRAC_BITS = PARAMETERS["FRAC_BITS"]
GUARD_BITS = PARAMETERS["GUARD_BITS"]
T_LIMIT = PARAMETERS["T_LIMIT"]
S_LIMIT = PARAMETERS["S_LIMIT"]

ROWS = np.arange(SIDE, dtype=np.int64)
POSITIONS = np.arange(SIDE, dtype=np.int64)
COLUMN_INDEX = np.arange(COLUMNS, dtype=np.int64)
MASK = ((2 * ROWS[None, :] - 127) ** 2 + (2 * ROWS[:, None] - 127) ** 2) < 16384


def coefficients(degrees):
    theta = np.radians(degrees)
    t_int = int(np.floor(np.tan(theta / 2) * 32768 + 0.5))
    s_int = int(np.floor(np.sin(theta) * 32768 + 0.5))
    return t_int, s_int


# shear offsets: integer part and 16-bit fraction

def shear1_offsets(t_int):
    total = t_int * (2 * ROWS - 127)
    return total >> 16, total & 0xFFFF


def shear2_offsets(s_int):
    total = ROWS[:, None] * 65536 - s_int * (2 * COLUMN_INDEX[None, :] - 143)
    return total >> 16, total & 0xFFFF


def shear3_offsets(t_int):
    return shear1_offsets(t_int)


# gathers of neighbour pairs, zero outside the array

def gather_column_pairs(image, columns):
    count, rows, width = image.shape
    padded_width = width + 2 * PAD
    padded = np.zeros((count, rows, padded_width), dtype=image.dtype)
    padded[:, :, PAD:PAD + width] = image
    flat = padded.reshape(count, -1)
    index = np.arange(rows)[:, None] * padded_width + columns + PAD
    return np.take(flat, index, axis=1), np.take(flat, index + 1, axis=1)


def gather_row_pairs(image, rows):
    count, height, width = image.shape
    padded = np.zeros((count, height + 2 * PAD, width), dtype=image.dtype)
    padded[:, PAD:PAD + height, :] = image
    flat = padded.reshape(count, -1)
    index = (rows + PAD) * width + np.arange(width)[None, :]
    return np.take(flat, index, axis=1), np.take(flat, index + width, axis=1)


def interp(a, b, fraction, shift, frac_bits):
    return ((a << frac_bits) + (b - a) * fraction + (1 << (shift - 1))) >> shift


# three shears

def shear1(slices, t_int, frac_bits=FRAC_BITS):
    masked = np.where(MASK, np.asarray(slices, dtype=np.int64), 0)
    n1, f1 = shear1_offsets(t_int)
    a, b = gather_column_pairs(masked, COLUMN_INDEX[None, :] - 8 + n1[:, None])
    return interp(a, b, (f1 >> (16 - frac_bits))[:, None], frac_bits, frac_bits)


def shear2(first, s_int, frac_bits=FRAC_BITS, guard_bits=GUARD_BITS):
    r, f2 = shear2_offsets(s_int)
    a, b = gather_row_pairs(first, r)
    return interp(a, b, f2 >> (16 - frac_bits), frac_bits - guard_bits, frac_bits)


def shear3(second, t_int, frac_bits=FRAC_BITS):
    n3, f3 = shear3_offsets(t_int)
    a, b = gather_column_pairs(second, POSITIONS[None, :] + 8 + n3[:, None])
    third = interp(a, b, (f3 >> (16 - frac_bits))[:, None], frac_bits, frac_bits)
    return np.where(MASK, third, 0)


def rotate_stages(slices, t_int, s_int, frac_bits=FRAC_BITS, guard_bits=GUARD_BITS):
    # slices[n][row][column], V and O carry guard_bits fraction bits
    slices = np.asarray(slices, dtype=np.int64)
    if slices.ndim == 2:
        slices = slices[None]
    first = shear1(slices, t_int, frac_bits)
    second = shear2(first, s_int, frac_bits, guard_bits)
    third = shear3(second, t_int, frac_bits)
    return first, second, third


def rotate(slices, t_int, s_int, frac_bits=FRAC_BITS, guard_bits=GUARD_BITS):
    return rotate_stages(slices, t_int, s_int, frac_bits, guard_bits)[2]


# TOF bins

def tap_bins(taps=TOF_TAPS):
    half = taps >> 1
    if taps % 2:
        base = (POSITIONS >> 3) - half
    else:
        base = ((POSITIONS - 4) >> 3) - half + 1
    return [base + tap for tap in range(taps)]


def tof_bins(rotated, weights, guard_bits=GUARD_BITS, taps=TOF_TAPS):
    weights = np.asarray(weights, dtype=np.int64)
    bins = np.zeros(rotated.shape[:-1] + (BINS,), dtype=np.int64)
    for tap, target in enumerate(tap_bins(taps)):
        scatter = np.zeros((SIDE, BINS), dtype=np.int64)
        inside = (target >= 0) & (target < BINS)
        scatter[POSITIONS[inside], target[inside]] = 1
        weight = weights[POSITIONS & 7, tap]
        contribution = (rotated * weight + (1 << (guard_bits + 15))) >> (guard_bits + 16)
        bins += contribution @ scatter
    return bins


# ratio, IEEE single with round to nearest even

def ratio_bits(prompt, denominator):
    prompt = np.asarray(prompt, dtype=np.int64)
    denominator = np.asarray(denominator, dtype=np.int64)
    zero = (prompt == 0) | (denominator == 0)
    p = np.where(zero, 1, prompt)
    d = np.where(zero, 1, denominator)

    # scale the quotient into [2^23, 2^24)
    p_length = np.frexp(p.astype(np.float64))[1].astype(np.int64)
    d_length = np.frexp(d.astype(np.float64))[1].astype(np.int64)
    shift = 23 + d_length - p_length
    low = ((p << np.maximum(shift, 0)) // (d << np.maximum(-shift, 0))) < (1 << 23)
    shift = shift + low

    # round the quotient to nearest even
    numerator = p << np.maximum(shift, 0)
    divisor = d << np.maximum(-shift, 0)
    quotient = numerator // divisor
    twice_rest = 2 * (numerator - quotient * divisor)
    up = (twice_rest > divisor) | ((twice_rest == divisor) & ((quotient & 1) == 1))
    quotient = quotient + up
    carry = quotient >> 24
    quotient = quotient >> carry
    exponent = 23 - shift + carry

    bits = ((exponent + 127) << 23) | (quotient - (1 << 23))
    return np.where(zero, 0, bits)


# configuration and stream

@dataclass
class Settings:
    t_int: int = 0
    s_int: int = 0
    k: int = 0
    mask: int = 0b1111
    weights: np.ndarray = field(default_factory=lambda: np.zeros((8, TOF_TAPS), dtype=np.int64))

    def lanes(self):
        return [lane for lane in range(LANES) if (self.mask >> lane) & 1]


def signed16(value):
    value = int(value) & 0xFFFF
    return value - 65536 if value & 0x8000 else value


# settings of a well-formed packet, None for a malformed one
def decode_packet(beats, taps=TOF_TAPS):
    if len(beats) != 1 + taps:
        return None
    head = beats[0]
    t_int = signed16(head[0])
    s_int = signed16(head[1])
    k = int(head[2]) & 0xF
    mask = (int(head[2]) >> 4) & 0xF
    if abs(t_int) > T_LIMIT or abs(s_int) > S_LIMIT or mask == 0:
        return None
    weights = np.array([[int(beats[1 + tap][q]) for tap in range(taps)] for q in range(8)],
                       dtype=np.int64)
    return Settings(t_int, s_int, k, mask, weights)


@dataclass
class View:
    settings: Settings
    slab: np.ndarray


def parse_stream(tuser, tlast, words, taps=TOF_TAPS):
    tuser = np.asarray(tuser, dtype=bool)
    tlast = np.asarray(tlast, dtype=bool)
    words = np.asarray(words, dtype=np.int64)
    settings = Settings()
    packet = None
    image_beats = []
    views = []
    view_settings = None

    for index in range(len(tuser)):
        if tuser[index]:
            # collect packet beats and decode at tlast
            if packet is None:
                packet = []
            packet.append(words[index])
            if tlast[index]:
                decoded = decode_packet(packet, taps)
                if decoded is not None:
                    settings = decoded
                packet = None
            continue

        # an image beat ends an open packet as malformed
        packet = None
        if not image_beats:
            view_settings = settings
        image_beats.append(index)

        # views are framed by count, and tlast is read only on packet beats
        if len(image_beats) == VIEW_BEATS:
            views.append(View(view_settings, unpack_slab(words[image_beats])))
            image_beats = []

    if image_beats:
        raise ValueError(f"stream ends inside view {len(views)}")
    return views


def unpack_slab(words):
    # beat j*64 + m holds words [2l] = pixel (2m, j), [2l+1] = pixel (2m+1, j) of slice l
    grid = words.reshape(SIDE, SIDE // 2, LANES, 2)
    return grid.transpose(2, 0, 1, 3).reshape(LANES, SIDE, SIDE)


def pack_slab(slab):
    grid = np.asarray(slab, dtype=np.int64).reshape(LANES, SIDE, SIDE // 2, 2)
    return grid.transpose(1, 2, 0, 3).reshape(VIEW_BEATS, 2 * LANES)


def view_bins(view, taps=TOF_TAPS):
    settings = view.settings
    lanes = settings.lanes()
    rotated = rotate(view.slab[lanes], settings.t_int, settings.s_int)
    return tof_bins(rotated, settings.weights, taps=taps)


# bins per lane, ratio bits and ratio tlast of a sequence of views
def run(views, prompts, additive, taps=TOF_TAPS):
    lane_bins = [[] for _ in range(LANES)]
    ratios = []
    last = []
    used = 0
    for view in views:
        lanes = view.settings.lanes()
        bins = view_bins(view, taps)
        for position, lane in enumerate(lanes):
            lane_bins[lane].append(bins[position].reshape(-1))

        # order by ray, bin and enabled lane
        ordered = bins.transpose(1, 2, 0).reshape(-1)
        count = ordered.size
        if used + count > len(prompts):
            raise ValueError("too few prompt entries")
        denominator = ordered + (np.asarray(additive[used:used + count], dtype=np.int64)
                                 << view.settings.k)
        ratios.append(ratio_bits(prompts[used:used + count], denominator))
        flags = np.zeros(count, dtype=np.int64)
        flags[-1] = 1
        last.append(flags)
        used += count

    lane_bins = [np.concatenate(item) if item else np.zeros(0, dtype=np.int64) for item in lane_bins]
    return lane_bins, np.concatenate(ratios), np.concatenate(last)
