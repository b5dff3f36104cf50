#!/usr/bin/env python3
# Rotation word-length analysis

import sys
import time

import numpy as np

import runoff_model as model
import stimulus

# fixed-point error analysis after Image Processing ASIC Design Methods, section 5.3.3
FRAC_CANDIDATES = range(8, 15)
GUARD_CANDIDATES = range(0, 5)
ANGLES = np.arange(-45, 46, 3)
PHANTOMS = 8
RMS_TARGET = 0.35
RMS_LIMIT = 0.5


def rotate_double(slices, t_int, s_int):
    # same shears with exact fractions and no rounding
    masked = np.where(model.MASK, slices, 0).astype(np.float64)

    # shear 1
    n1, f1 = model.shear1_offsets(t_int)
    a, b = model.gather_column_pairs(masked, model.COLUMN_INDEX[None, :] - 8 + n1[:, None])
    first = a + (b - a) * (f1 / 65536.0)[:, None]

    # shear 2
    r, f2 = model.shear2_offsets(s_int)
    a, b = model.gather_row_pairs(first, r)
    second = a + (b - a) * (f2 / 65536.0)

    # shear 3 and output mask
    n3, f3 = model.shear3_offsets(t_int)
    a, b = model.gather_column_pairs(second, model.POSITIONS[None, :] + 8 + n3[:, None])
    third = a + (b - a) * (f3 / 65536.0)[:, None]
    return np.where(model.MASK, third, 0.0)


def main():
    start = time.time()
    frac_package = model.FRAC_BITS
    guard_package = model.GUARD_BITS
    print(f"package: TOF_TAPS {model.TOF_TAPS}, FRAC_BITS {frac_package}, GUARD_BITS {guard_package}")

    # build phantoms
    rng = np.random.default_rng(5303)
    slices = np.stack([stimulus.phantom(rng) for _ in range(PHANTOMS)])
    peaks = ", ".join(str(int(value)) for value in slices.max(axis=(1, 2)))
    print(f"phantoms: {PHANTOMS} slices, peaks {peaks}")
    print(f"angles: {ANGLES[0]} to {ANGLES[-1]} deg in steps of {ANGLES[1] - ANGLES[0]}")

    # evaluate every candidate at every angle
    pairs = [(frac, guard) for frac in FRAC_CANDIDATES for guard in GUARD_CANDIDATES]
    if (frac_package, guard_package) not in pairs:
        pairs.append((frac_package, guard_package))
    worst_rms = {pair: 0.0 for pair in pairs}
    worst_max = {pair: 0.0 for pair in pairs}
    per_angle = {pair: [] for pair in pairs}
    for degrees in ANGLES:
        t_int, s_int = model.coefficients(degrees)
        reference = rotate_double(slices, t_int, s_int)[:, model.MASK]
        first = {}
        for frac, guard in pairs:
            if frac not in first:
                first[frac] = model.shear1(slices, t_int, frac)
            second = model.shear2(first[frac], s_int, frac, guard)
            rotated = model.shear3(second, t_int, frac)[:, model.MASK]
            error = rotated / float(1 << guard) - reference
            rms = float(np.sqrt(np.mean(error ** 2)))
            per_angle[(frac, guard)].append(rms)
            worst_rms[(frac, guard)] = max(worst_rms[(frac, guard)], rms)
            worst_max[(frac, guard)] = max(worst_max[(frac, guard)], float(np.abs(error).max()))
    print(f"evaluated {len(pairs)} pairs at {len(ANGLES)} angles in {time.time() - start:.1f} s")

    # print the table
    print()
    print("rotated pixel error in LSB, worst angle rms / max over all angles")
    print("FRAC_BITS " + "".join(f"   GUARD_BITS {guard:<4d}" for guard in GUARD_CANDIDATES))
    for frac in FRAC_CANDIDATES:
        cells = "".join(f"  {worst_rms[(frac, guard)]:7.3f} / {worst_max[(frac, guard)]:6.2f}"
                        for guard in GUARD_CANDIDATES)
        print(f"{frac:9d} {cells}")

    # pick the fewest bits under the target, then the lowest rms
    passing = [pair for pair in pairs if worst_rms[pair] < RMS_TARGET]
    passing.sort(key=lambda pair: (pair[0] + pair[1], worst_rms[pair]))
    print()
    if passing:
        frac, guard = passing[0]
        print(f"fewest bits under {RMS_TARGET} LSB rms at every angle: "
              f"FRAC_BITS {frac}, GUARD_BITS {guard} ({worst_rms[(frac, guard)]:.3f} rms, "
              f"{worst_max[(frac, guard)]:.2f} max)")
    else:
        print(f"no pair stays under {RMS_TARGET} LSB rms at every angle")

    # check the package
    package = (frac_package, guard_package)
    print("package pair rms by angle: " + " ".join(f"{value:.3f}" for value in per_angle[package]))
    print(f"package pair: worst rms {worst_rms[package]:.3f}, max {worst_max[package]:.2f} LSB")
    if worst_rms[package] >= RMS_LIMIT:
        print(f"FAIL: package word lengths exceed {RMS_LIMIT} LSB rms")
        return 1
    print(f"PASS: package word lengths within {RMS_LIMIT} LSB rms ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
