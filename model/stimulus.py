# Test image and kernel generators

import math

import numpy as np

SIDE = 128
CENTRE = (SIDE - 1) / 2


def field_of_view():
    index = np.arange(SIDE)
    radius2 = (2 * index[None, :] - 127) ** 2 + (2 * index[:, None] - 127) ** 2
    return radius2 < 16384


def blur(image, sigma):
    radius = int(3 * sigma)
    kernel = np.exp(-0.5 * (np.arange(-radius, radius + 1) / sigma) ** 2)
    kernel /= kernel.sum()
    padded = np.pad(image, radius)
    rows = sum(weight * padded[:, shift:shift + SIDE] for shift, weight in enumerate(kernel))
    return sum(weight * rows[shift:shift + SIDE, :] for shift, weight in enumerate(kernel))


def ellipse(x, y, centre_x, centre_y, axis_a, axis_b, angle):
    cosine = math.cos(angle)
    sine = math.sin(angle)
    u = (x - centre_x) * cosine + (y - centre_y) * sine
    v = -(x - centre_x) * sine + (y - centre_y) * cosine
    return (u / axis_a) ** 2 + (v / axis_b) ** 2 < 1.0


def phantom(rng, peak=None, garbage=False):
    y, x = np.mgrid[0:SIDE, 0:SIDE] - CENTRE
    image = np.zeros((SIDE, SIDE))

    # body outline
    body_a = rng.uniform(46, 60)
    body_b = rng.uniform(36, 58)
    body_angle = rng.uniform(0, math.pi)
    image[ellipse(x, y, 0, 0, body_a, body_b, body_angle)] = 1.0

    # organs inside the body
    for _ in range(rng.integers(3, 7)):
        radius = rng.uniform(0, 0.6)
        direction = rng.uniform(0, 2 * math.pi)
        centre_x = radius * body_a * math.cos(direction)
        centre_y = radius * body_b * math.sin(direction)
        axis_a = rng.uniform(4, 20)
        axis_b = rng.uniform(4, 20)
        level = rng.uniform(-0.6, 1.5)
        image[ellipse(x, y, centre_x, centre_y, axis_a, axis_b, rng.uniform(0, math.pi))] += level
    image = np.clip(image, 0.0, None)

    # blur by about 2 pixels
    image = blur(image, 2.0)

    # sharp features: small disks, a bar and single hot pixels, left unblurred
    for _ in range(rng.integers(2, 5)):
        centre_x, centre_y = rng.uniform(-35, 35, size=2)
        radius = rng.uniform(1.0, 4.0)
        image[(x - centre_x) ** 2 + (y - centre_y) ** 2 < radius ** 2] += rng.uniform(0.3, 1.0)
    bar_x, bar_y = rng.integers(-30, 30, size=2)
    image[(np.abs(x - bar_x) < 1) & (np.abs(y - bar_y) < 8)] += rng.uniform(0.3, 1.0)
    for _ in range(2):
        column, row = rng.integers(34, 94, size=2)
        image[row, column] += rng.uniform(0.5, 1.0)

    # scale to the peak
    if peak is None:
        peak = rng.uniform(40000, 60000)
    image = np.rint(image * (peak / image.max())).astype(np.int64)

    # fill the outside with nonzero values the input mask must remove
    if garbage:
        outside = ~field_of_view()
        image[outside] = rng.integers(1, 65536, size=int(outside.sum()))
    return image


def tof_weights(taps, sigma, shift=0.0):
    half = taps >> 1
    weights = np.zeros((8, taps), dtype=np.int64)
    for position in range(8):
        centre = position + 0.5 + shift
        for tap in range(taps):
            if taps % 2:
                bin_index = (position >> 3) - half + tap
            else:
                bin_index = ((position - 4) >> 3) - half + 1 + tap
            low = (8 * bin_index - centre) / (sigma * math.sqrt(2))
            high = (8 * bin_index + 8 - centre) / (sigma * math.sqrt(2))
            mass = 0.5 * (math.erf(high) - math.erf(low))
            weights[position, tap] = min(65535, int(math.floor(mass * 65536)))
    return weights
