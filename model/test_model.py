#!/usr/bin/env python3
# Reference model self-check

import math
import pathlib
import sys
import tempfile
import time
from fractions import Fraction

import numpy as np

import make_cases
import runoff_model as model
import stimulus

FB = model.FRAC_BITS
G = model.GUARD_BITS


# scalar transcriptions of the formulas

def half_chord(m):
    n = 0
    while (2 * (n + 1) - 1) ** 2 + (2 * m + 1) ** 2 < 16384:
        n += 1
    return n


def scalar_rotate(image, t_int, s_int, frac_bits=FB, guard_bits=G):
    def inside(i, j):
        return (2 * i - 127) ** 2 + (2 * j - 127) ** 2 < 16384

    def pixel(i, j):
        return int(image[j][i]) if 0 <= i <= 127 and inside(i, j) else 0

    def interp(a, b, f, shift):
        return (a * 2 ** frac_bits + (b - a) * f + 2 ** (shift - 1)) >> shift

    first = [[0] * 144 for _ in range(128)]
    for j in range(128):
        total = t_int * (2 * j - 127)
        n1, f1 = total >> 16, (total & 0xFFFF) >> (16 - frac_bits)
        for c in range(144):
            first[j][c] = interp(pixel(c - 8 + n1, j), pixel(c - 7 + n1, j), f1, frac_bits)

    second = [[0] * 144 for _ in range(128)]
    for j2 in range(128):
        for c in range(144):
            total = j2 * 65536 - s_int * (2 * c - 143)
            r, f2 = total >> 16, (total & 0xFFFF) >> (16 - frac_bits)
            a = first[r][c] if 0 <= r <= 127 else 0
            b = first[r + 1][c] if 0 <= r + 1 <= 127 else 0
            second[j2][c] = interp(a, b, f2, frac_bits - guard_bits)

    third = [[0] * 128 for _ in range(128)]
    for j2 in range(128):
        total = t_int * (2 * j2 - 127)
        n3, f3 = total >> 16, (total & 0xFFFF) >> (16 - frac_bits)
        for p in range(128):
            column = p + 8 + n3
            a = second[j2][column] if 0 <= column <= 143 else 0
            b = second[j2][column + 1] if 0 <= column + 1 <= 143 else 0
            third[j2][p] = interp(a, b, f3, frac_bits) if inside(p, j2) else 0
    return np.array(first), np.array(second), np.array(third)


def scalar_bins(rotated, weights, taps, guard_bits=G):
    half = taps >> 1
    bins = [0] * 16
    for p in range(128):
        for k in range(taps):
            if taps % 2:
                target = (p >> 3) - half + k
            else:
                target = ((p - 4) >> 3) - half + 1 + k
            if 0 <= target <= 15:
                bins[target] += (int(rotated[p]) * int(weights[p & 7][k]) + 2 ** (guard_bits + 15)) >> (guard_bits + 16)
    return bins


def slow_ratio(prompt, denominator):
    if prompt == 0 or denominator == 0:
        return 0
    value = Fraction(prompt, denominator)
    exponent = 0
    while value >= 2:
        value /= 2
        exponent += 1
    while value < 1:
        value *= 2
        exponent -= 1
    scaled = value * 2 ** 23
    mantissa = math.floor(scaled)
    rest = scaled - mantissa
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and mantissa % 2 == 1):
        mantissa += 1
    if mantissa == 2 ** 24:
        mantissa = 2 ** 23
        exponent += 1
    return ((exponent + 127) << 23) | (mantissa - 2 ** 23)


# checks

def check_mask(chord=half_chord):
    for j in range(128):
        m = j - 64 if j >= 64 else 63 - j
        width = chord(m)
        row = np.zeros(128, dtype=bool)
        row[64 - width:64 + width] = True
        assert np.array_equal(model.MASK[j], row), f"mask row {j} differs from the half chord"


def check_identity(t_int=0, s_int=0):
    rng = np.random.default_rng(1)
    slab = np.stack([stimulus.phantom(rng, garbage=True) for _ in range(4)])
    rotated = model.rotate(slab, t_int, s_int)
    expected = np.where(model.MASK, slab, 0) << G
    wrong = int(np.sum(rotated != expected))
    assert wrong == 0, f"{wrong} pixels differ from the masked input at 0 deg"


def check_geometry(sign=1):
    y, x = np.mgrid[0:128, 0:128] - 63.5
    for degrees in (30, -40, 45, 7):
        x0, y0 = 20.0, -12.0
        blob = np.rint(40000 * np.exp(-((x - x0) ** 2 + (y - y0) ** 2) / (2 * 2.5 ** 2)))
        t_int, s_int = model.coefficients(sign * degrees)
        rotated = model.rotate(blob, t_int, s_int)[0].astype(np.float64)
        centre_x = float((rotated * x).sum() / rotated.sum())
        centre_y = float((rotated * y).sum() / rotated.sum())
        theta = math.radians(degrees)
        expected_x = x0 * math.cos(theta) - y0 * math.sin(theta)
        expected_y = x0 * math.sin(theta) + y0 * math.cos(theta)
        error = math.hypot(centre_x - expected_x, centre_y - expected_y)
        assert error < 0.02, f"blob at {degrees} deg lands {error:.3f} px from the rotated position"


def check_scalar(rotate_stages=model.rotate_stages):
    rng = np.random.default_rng(2)
    image = stimulus.phantom(rng, garbage=True)
    for degrees in (45, -45, 17):
        t_int, s_int = model.coefficients(degrees)
        fast = [stage[0] for stage in rotate_stages(image, t_int, s_int)]
        slow = scalar_rotate(image, t_int, s_int)
        for name, one, other in zip(("I1", "V", "O"), fast, slow):
            wrong = int(np.sum(one != other))
            assert wrong == 0, f"{name} at {degrees} deg: {wrong} values differ from the scalar form"


def check_ratio(ratio=model.ratio_bits):
    rng = np.random.default_rng(3)
    prompts = [int(value) for value in rng.integers(0, 65536, size=20000)]
    denominators = [int(value) for value in rng.integers(0, 2 ** 32, size=15000)]
    denominators += [int(value) for value in rng.integers(0, 2 ** 24, size=4000)]
    denominators += [int(value) for value in rng.integers(0, 64, size=1000)]
    prompts += [0, 0, 65535, 65535, 1, 1]
    denominators += [0, 5, 0, 1, 2 ** 32 - 1, 1]

    # use numerators wider than 16 bits for exact ties, since a 16-bit prompt never gives one
    ties = 0
    for _ in range(3000):
        odd = 2 * int(rng.integers(2 ** 23, 2 ** 24)) + 1
        factor = int(rng.integers(1, 64))
        prompts.append(odd * factor)
        denominators.append(factor << int(rng.integers(0, 20)))
        ties += 1

    got = ratio(np.array(prompts), np.array(denominators))
    wrong = [(p, d) for p, d, bits in zip(prompts, denominators, got) if int(bits) != slow_ratio(p, d)]
    assert not wrong, f"{len(wrong)} of {len(prompts)} ratios differ, first P {wrong[0][0]} D {wrong[0][1]}"
    print(f"  {len(prompts)} ratios, {ties} exact ties")


def check_bins(tof=model.tof_bins):
    rng = np.random.default_rng(4)
    for taps in (2, 3, 4):
        rotated = rng.integers(0, 65536 << G, size=(1, 8, 128))
        weights = rng.integers(0, 65536, size=(8, taps))
        fast = tof(rotated, weights, G, taps)[0]
        for ray in range(8):
            slow = scalar_bins(rotated[0, ray], weights, taps)
            assert list(fast[ray]) == slow, f"bins of ray {ray} with {taps} taps differ"


def check_centre(tap_bins=model.tap_bins):
    assert [int(target[64]) for target in tap_bins(2)] == [7, 8], "2 taps: position 64 misses bins 7 and 8"
    assert [int(target[64]) for target in tap_bins(4)] == [6, 7, 8, 9], "4 taps: position 64 misses bins 6 to 9"
    for taps in (2, 3, 4):
        half = taps >> 1
        targets = np.array(tap_bins(taps))
        chunk = np.arange(128) >> 3
        inside = (targets.min(axis=0) >= chunk - half) & (targets.max(axis=0) <= chunk + half)
        assert inside.all(), f"{taps} taps leave the window of chunk q - {half} to q + {half}"

        # every position reaches the bins nearest to its centre
        centre = np.arange(128) + 0.5
        for p in range(128):
            distance = np.abs(8 * np.arange(-4, 20) + 4 - centre[p])
            nearest = sorted(np.arange(-4, 20)[np.argsort(distance, kind="stable")[:taps]].tolist())
            assert sorted(targets[:, p].tolist()) == nearest, f"{taps} taps: position {p} is not centred"


def malformed_kinds():
    return {
        "short": make_cases.malformed_short,
        "long": make_cases.malformed_long,
        "t range": lambda case, wrong: make_cases.malformed_field(case, wrong, 0, model.T_LIMIT + 1),
        "-t range": lambda case, wrong: make_cases.malformed_field(case, wrong, 0, -model.T_LIMIT - 1),
        "s range": lambda case, wrong: make_cases.malformed_field(case, wrong, 1, model.S_LIMIT + 1),
        "-s range": lambda case, wrong: make_cases.malformed_field(case, wrong, 1, -model.S_LIMIT - 1),
        "mask 0": make_cases.malformed_mask,
        "split": make_cases.malformed_split,
        "open": make_cases.malformed_open,
    }


def settings_of(views):
    return [(view.settings.t_int, view.settings.s_int, view.settings.k, view.settings.mask,
             view.settings.weights.tolist()) for view in views]


def parse(case):
    tuser = [beat[0] for beat in case.beats]
    tlast = [beat[1] for beat in case.beats]
    words = np.stack([beat[2] for beat in case.beats])
    return model.parse_stream(tuser, tlast, words)


def check_packets(kinds=None):
    kinds = kinds or malformed_kinds()
    blank = np.zeros((4, 128, 128), dtype=np.int64)
    case = make_cases.Case("packets", 5)
    first = case.settings(20, 3, 0b0110)
    second = case.settings(-33, 11, 0b1000)
    wrong = case.settings(41, 9, 0b0101)
    edge = model.Settings(-model.T_LIMIT, model.S_LIMIT, 15, 0b0001, second.weights)

    # defaults, then a packet, a view without one, a packet inside a view, the last of two
    case.view(blank)
    case.packet(first)
    case.view(blank)
    case.view(blank, inserts={100: lambda: case.packet(second)})
    case.view(blank)
    case.packet(wrong)
    case.packet(edge)
    case.view(blank)
    got = settings_of(parse(case))
    expected = settings_of([model.View(model.Settings(), blank)] +
                           [model.View(item, blank) for item in (first, first, second, edge)])
    for number, (one, other) in enumerate(zip(got, expected)):
        assert one == other, f"view {number} has the wrong settings"

    # malformed packets between views and inside views
    for name, send in kinds.items():
        for inside in (False, True):
            case = make_cases.Case("malformed", 6)
            case.packet(first)
            if inside:
                case.view(blank, inserts={4000: lambda: send(case, wrong)})
            else:
                case.view(blank)
                send(case, wrong)
            case.view(blank)
            got = settings_of(parse(case))
            place = "inside a view" if inside else "between views"
            assert got == settings_of([model.View(first, blank)] * 2), \
                f"malformed packet ({name}) {place} changed the settings"


def check_framing(parse_stream=model.parse_stream):
    # tlast early, late, missing or doubled in a view moves no view
    rng = np.random.default_rng(8)
    slabs = [rng.integers(0, 65536, size=(4, 128, 128)) for _ in range(4)]
    placements = {
        "in place": [(8191,), (8191,), (8191,), (8191,)],
        "misplaced": [(100,), (), (100, 8191), ()],
    }
    parsed = {}
    for name, lasts in placements.items():
        case = make_cases.Case("framing", 9)
        case.packet(case.settings(30, 2, 0b1111))
        for slab, last in zip(slabs, lasts):
            case.view(slab, last=last)
        tuser = [beat[0] for beat in case.beats]
        tlast = [beat[1] for beat in case.beats]
        words = np.stack([beat[2] for beat in case.beats])
        try:
            parsed[name] = parse_stream(tuser, tlast, words)
        except ValueError as error:
            raise AssertionError(f"tlast {name}: {error}")
    for name, views in parsed.items():
        assert len(views) == len(slabs), f"tlast {name}: {len(views)} views"
        for number, (view, slab) in enumerate(zip(views, slabs)):
            assert np.array_equal(view.slab, slab), f"tlast {name}: view {number} holds other beats"


def check_layout(pack=model.pack_slab):
    rng = np.random.default_rng(7)
    slab = rng.integers(0, 65536, size=(4, 128, 128))
    words = pack(slab)
    assert np.array_equal(model.unpack_slab(words), slab), "pack and unpack disagree"
    for beat in (0, 1, 63, 64, 4097, 8191):
        row, column = beat // 64, 2 * (beat % 64)
        data = sum(int(word) << (16 * index) for index, word in enumerate(words[beat]))
        for lane in range(4):
            low = (data >> (32 * lane)) & 0xFFFF
            high = (data >> (32 * lane + 16)) & 0xFFFF
            assert (low, high) == (slab[lane, row, column], slab[lane, row, column + 1]), \
                f"beat {beat} lane {lane} holds the wrong pixels"


def read_hex(path):
    with open(path) as source:
        return [line.strip() for line in source]


def check_files(folder=None):
    with tempfile.TemporaryDirectory() as scratch:
        if folder is None:
            folder = pathlib.Path(scratch) / "config"
            make_cases.generate("config", folder)
        folder = pathlib.Path(folder)

        # formats and counts
        image = read_hex(folder / "img.hex")
        prompts = read_hex(folder / "prm.hex")
        ratios = read_hex(folder / "rat.hex")
        beats, prompt_count, ratio_count = (int(value) for value in (folder / "count.txt").read_text().split())
        assert (len(image), len(prompts), len(ratios)) == (beats, prompt_count, ratio_count), "count.txt is wrong"
        assert all(len(line) == 33 and line[0] in "0123" for line in image), "img.hex line format"
        assert all(len(line) == 9 and line[0] in "01" for line in prompts + ratios), "prm.hex or rat.hex format"

        # recompute every ratio from the lane bins, prompts and view settings
        views = [line.split() for line in read_hex(folder / "views.txt")[1:]]
        bins = {lane: read_hex(folder / f"bin{lane}.hex") for lane in range(4) if (folder / f"bin{lane}.hex").exists()}
        cursor = {lane: 0 for lane in bins}
        index = 0
        for _, _, _, k, mask in views:
            lanes = [lane for lane in range(4) if mask[3 - lane] == "1"]
            offsets = {lane: cursor[lane] for lane in lanes}
            for ray in range(128):
                for number in range(16):
                    for lane in lanes:
                        value = int(bins[lane][offsets[lane] + 16 * ray + number], 16)
                        entry = int(prompts[index], 16)
                        denominator = value + (((entry >> 16) & 0xFFFF) << int(k))
                        expected = slow_ratio(entry & 0xFFFF, denominator)
                        last = int(ray == 127 and number == 15 and lane == lanes[-1])
                        assert ratios[index] == f"{last:x}{expected:08x}", f"ratio {index} is wrong"
                        index += 1
            for lane in lanes:
                cursor[lane] += 2048
        assert index == len(ratios), "rat.hex has extra lines"
        assert all(cursor[lane] == len(bins[lane]) for lane in bins), "bin files have extra lines"


CHECKS = [
    ("input and output mask", check_mask),
    ("identity at 0 deg", check_identity),
    ("rotation direction", check_geometry),
    ("vector model against scalar formulas", check_scalar),
    ("ratio rounding", check_ratio),
    ("TOF bins", check_bins),
    ("even taps centred", check_centre),
    ("configuration packets", check_packets),
    ("views framed by count", check_framing),
    ("image beat layout", check_layout),
    ("case files", check_files),
]


def main():
    print(f"TOF_TAPS {model.TOF_TAPS}, FRAC_BITS {FB}, GUARD_BITS {G}")
    passed = 0
    failed = 0
    for name, check in CHECKS:
        start = time.time()
        try:
            check()
        except AssertionError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        print(f"ok   {name} ({time.time() - start:.1f} s)")
        passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
