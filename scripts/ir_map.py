#!/usr/bin/env python3
# IR drop map

import csv
import glob
import math
import os
import re
import struct
import sys
import zlib

# Usage: ir_map.py VOLTAGES.csv SUPPLY_VOLTS GROUND|POWER OUT.png [PIXEL_UM]
#
# VOLTAGES.csv is sign-off's build/signoff/LEVEL/ir/NET.voltage.csv. The level
# and net are named from that path, and the feed points of every net are read
# from the sign-off scripts beside it (ir/NET.tcl), as the solver was given them.

MAP_WIDTH = 900
TEXT_SCALE = 2
TEXT_HEIGHT = 8 * TEXT_SCALE
LINE = TEXT_HEIGHT + 8
MARGIN = 16
BUMP_RADIUS = 8

# Feed boxes are in the database's units, 1000 to the um in this kit, and
# the feed points of one bump lie within 10 um of one another
DATABASE_UNITS = 1000
BUMP_SPAN = 10.0

BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
GREY = (90, 90, 90)

# 5 x 7 glyphs above the baseline and one row below it, one byte a row
# from the top, bit 4 the left column
FONT = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "+": (0x00, 0x04, 0x04, 0x1F, 0x04, 0x04, 0x00),
    ",": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    "/": (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
    "=": (0x00, 0x00, 0x1F, 0x00, 0x1F, 0x00, 0x00),
    "?": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x00, 0x04),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x0A, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "a": (0x00, 0x00, 0x0E, 0x01, 0x0F, 0x11, 0x0F),
    "b": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x1E),
    "c": (0x00, 0x00, 0x0E, 0x10, 0x10, 0x11, 0x0E),
    "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F),
    "e": (0x00, 0x00, 0x0E, 0x11, 0x1F, 0x10, 0x0E),
    "f": (0x06, 0x09, 0x08, 0x1C, 0x08, 0x08, 0x08),
    "g": (0x00, 0x00, 0x0F, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "h": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x11),
    "i": (0x04, 0x00, 0x0C, 0x04, 0x04, 0x04, 0x0E),
    "j": (0x02, 0x00, 0x06, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "k": (0x10, 0x10, 0x12, 0x14, 0x18, 0x14, 0x12),
    "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "n": (0x00, 0x00, 0x16, 0x19, 0x11, 0x11, 0x11),
    "o": (0x00, 0x00, 0x0E, 0x11, 0x11, 0x11, 0x0E),
    "p": (0x00, 0x00, 0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10),
    "q": (0x00, 0x00, 0x0F, 0x11, 0x11, 0x0F, 0x01, 0x01),
    "r": (0x00, 0x00, 0x16, 0x19, 0x10, 0x10, 0x10),
    "s": (0x00, 0x00, 0x0E, 0x10, 0x0E, 0x01, 0x1E),
    "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    "v": (0x00, 0x00, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "w": (0x00, 0x00, 0x11, 0x11, 0x15, 0x15, 0x0A),
    "x": (0x00, 0x00, 0x11, 0x0A, 0x04, 0x0A, 0x11),
    "y": (0x00, 0x00, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "z": (0x00, 0x00, 0x1F, 0x02, 0x04, 0x08, 0x1F),
}


class Picture:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.rows = [bytearray(b"\xff" * 3 * width) for _ in range(height)]

    def fill(self, left, top, right, bottom, rgb):
        left, right = max(0, int(left)), min(self.width, int(right))
        top, bottom = max(0, int(top)), min(self.height, int(bottom))
        if left >= right:
            return
        span = bytes(rgb) * (right - left)
        for line in range(top, bottom):
            self.rows[line][3 * left:3 * right] = span

    def text(self, left, top, words, rgb=BLACK, scale=TEXT_SCALE):
        for index, char in enumerate(words):
            glyph = FONT.get(char, FONT["?"])
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        x = left + (6 * index + column) * scale
                        y = top + row * scale
                        self.fill(x, y, x + scale, y + scale, rgb)

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text_width(words, scale=TEXT_SCALE):
    return (6 * len(words) - 1) * scale


def fail(message):
    sys.exit(f"ir_map: {message}")


def drop_of(volts, supply, rail):
    return supply - volts if rail == "POWER" else volts


def colour(fraction):
    # blue for no drop, through green and yellow, to red at the top of the scale
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def tick_step(span):
    # 1, 2, 2.5 or 5 times a power of ten, for about five ticks
    raw = span / 5.0
    power = 10.0 ** math.floor(math.log10(raw))
    for factor in (1.0, 2.0, 2.5, 5.0, 10.0):
        if factor * power >= raw * (1 - 1e-9):
            return factor * power


def number(value):
    return f"{round(value, 6):g}"


def read_feeds(script):
    # Take the boxes from the line that lists them, each as
    # [list "LAYER" [list X0 Y0 X1 Y1]]. The line is the sign-off tool's own,
    # so a change of its form stops the map rather than dropping the feeds.
    try:
        with open(script) as handle:
            line = next((text for text in handle if text.startswith("set ::so::sources ")), None)
    except OSError as error:
        fail(f"cannot read the feed points in {script}: {error.strerror}")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line or "")
    if not boxes:
        fail(f"no feed points in {script}")
    return [(layer, *(int(value) / DATABASE_UNITS for value in corners)) for layer, *corners in boxes]


def group_bumps(points):
    # Join feed points near one another, since a bump lands on two or three
    # straps of its rail with three points on each
    bumps = []
    for x, y in points:
        near = [bump for bump in bumps if any(abs(x - u) <= BUMP_SPAN and abs(y - v) <= BUMP_SPAN for u, v in bump)]
        merged = [(x, y)]
        for bump in near:
            merged.extend(bump)
            bumps.remove(bump)
        bumps.append(merged)
    return [(sum(u for u, _ in bump) / len(bump), sum(v for _, v in bump) / len(bump)) for bump in bumps]


def ring(picture, centre_x, centre_y, radius, shape):
    # Draw a white outline with a black edge, to show on every colour
    for colour_of_ring, inner, outer in ((BLACK, radius - 3, radius + 1), (WHITE, radius - 2, radius)):
        for dy in range(-outer, outer + 1):
            for dx in range(-outer, outer + 1):
                distance = max(abs(dx), abs(dy)) if shape == "square" else round(math.hypot(dx, dy))
                if inner <= distance <= outer:
                    picture.fill(centre_x + dx, centre_y + dy, centre_x + dx + 1, centre_y + dy + 1, colour_of_ring)


def arrow(picture, tip_x, tip_y, direction, rgb=GREY, size=6):
    # Draw a triangle that points at the map from the margin
    for step in range(size + 1):
        half = step * 2 // 3
        if direction in ("right", "left"):
            x = tip_x - step if direction == "right" else tip_x + step
            picture.fill(x, tip_y - half, x + 1, tip_y + half + 1, rgb)
        else:
            y = tip_y - step if direction == "down" else tip_y + step
            picture.fill(tip_x - half, y, tip_x + half + 1, y + 1, rgb)


def cross(picture, centre_x, centre_y, reach=9, gap=3):
    # Draw four white arms with a black edge, open in the middle
    for rgb, width, inner, outer in ((BLACK, 1, gap - 1, reach + 1), (WHITE, 0, gap, reach)):
        picture.fill(centre_x - outer, centre_y - width, centre_x - inner + 1, centre_y + width + 1, rgb)
        picture.fill(centre_x + inner, centre_y - width, centre_x + outer + 1, centre_y + width + 1, rgb)
        picture.fill(centre_x - width, centre_y - outer, centre_x + width + 1, centre_y - inner + 1, rgb)
        picture.fill(centre_x - width, centre_y + inner, centre_x + width + 1, centre_y + outer + 1, rgb)


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: ir_map.py VOLTAGES.csv SUPPLY_VOLTS GROUND|POWER OUT.png [PIXEL_UM]")
    source, rail, target = sys.argv[1], sys.argv[3], sys.argv[4]
    try:
        supply = float(sys.argv[2])
        pixel = float(sys.argv[5]) if len(sys.argv) > 5 else 1.0
    except ValueError:
        fail("SUPPLY_VOLTS and PIXEL_UM must be numbers")
    if rail not in ("POWER", "GROUND") or supply <= 0 or pixel <= 0:
        fail("the rail must be POWER or GROUND, the supply and pixel size above zero")

    # Name the level and net from sign-off's path
    ir_folder = os.path.dirname(os.path.abspath(source))
    net = os.path.basename(source)
    if not net.endswith(".voltage.csv") or os.path.basename(ir_folder) != "ir":
        fail(f"{source} is not a sign-off pin voltage table (LEVEL/ir/NET.voltage.csv)")
    net = net[:-len(".voltage.csv")]
    level = os.path.basename(os.path.dirname(ir_folder))

    # Read the voltage of every pin
    print(f"ir_map: reading {source}")
    points = []
    try:
        with open(source, newline="") as table:
            for row in csv.DictReader(table):
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{source} is not a pin voltage table: {error!r} in row {len(points) + 2}")
    if not points:
        fail(f"no voltages in {source}")

    # Keep the worst drop in each cell
    width = int(max(x for x, _, _ in points) / pixel) + 1
    height = int(max(y for _, y, _ in points) / pixel) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, volts in points:
        column, line = int(x / pixel), height - 1 - int(y / pixel)
        drop = drop_of(volts, supply, rail)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
    largest_x, largest_y, largest_volts = max(points, key=lambda point: drop_of(point[2], supply, rail))
    largest = drop_of(largest_volts, supply, rail)

    # Read the feed points of every net; a net other than this one is taken
    # as a power net when its first pin stands above half the supply
    feeds = {}
    for table_path in sorted(glob.glob(os.path.join(ir_folder, "*.voltage.csv"))):
        other = os.path.basename(table_path)[:-len(".voltage.csv")]
        kind = rail
        if other != net:
            try:
                with open(table_path, newline="") as table:
                    kind = "POWER" if float(next(csv.DictReader(table))["Voltage"]) > supply / 2 else "GROUND"
            except (OSError, StopIteration, KeyError, TypeError, ValueError):
                fail(f"cannot tell the rail of {other} from {table_path}")
        feeds[other] = (kind, read_feeds(os.path.join(ir_folder, other + ".tcl")))
    order = sorted(feeds, key=lambda name: (feeds[name][0] != "POWER", name))

    # Sort the feeds into bumps (small boxes) and block pins (straps)
    map_width_um, map_height_um = width * pixel, height * pixel
    bumps, straps = {}, {}
    for name in order:
        kind, boxes = feeds[name]
        for layer, x0, y0, x1, y1 in boxes:
            if not (-BUMP_SPAN <= x0 and x1 <= map_width_um + BUMP_SPAN and -BUMP_SPAN <= y0 and y1 <= map_height_um + BUMP_SPAN):
                fail(f"a feed box of {name} on {layer} lies outside the {map_width_um:g} x {map_height_um:g} um of pins")
            if max(x1 - x0, y1 - y0) <= BUMP_SPAN:
                bumps.setdefault((name, layer), []).append(((x0 + x1) / 2, (y0 + y1) / 2))
            else:
                straps.setdefault((name, layer), []).append((x0, y0, x1, y1))
    bumps = {key: group_bumps(points_of_net) for key, points_of_net in bumps.items()}

    # Choose the scale: round ticks in mV and, apart, in % of the supply
    largest_mv = max(largest * 1000.0, 0.001)
    step_mv = tick_step(largest_mv)
    top_mv = step_mv * math.ceil(largest_mv / step_mv - 1e-9)
    top_pct = top_mv / (supply * 1000.0) * 100.0
    step_pct = tick_step(top_pct)

    # Name the feed marks for the legend
    legend = []
    for (name, layer), centres in bumps.items():
        legend.append(("bump", name, f"{name} bump ({len(centres)}, on {layer})"))
    for (name, layer), boxes in straps.items():
        across = boxes[0][2] - boxes[0][0] >= boxes[0][3] - boxes[0][1]
        side = ("left" if across else "top") if feeds[name][0] == "POWER" else ("right" if across else "bottom")
        legend.append(("pin", name, f"{name} pin ({len(boxes)}, on {layer}), at the {side}"))
    legend.append(("worst", net, "worst pin"))
    legend_width = sum(2 * BUMP_RADIUS + 8 + text_width(label) + 28 for _, _, label in legend)

    # Lay out the title, the map, the scale and the legend
    zoom = max(1, math.ceil(MAP_WIDTH / width))
    title = f"{level}, rail {net}: static IR drop"
    subtitle = (f"worst {largest * 1000:.2f} mV ({100 * largest / supply:.2f}% of {supply:.2f} V) "
                f"at {largest_x:.1f}, {largest_y:.1f} um")
    notes = []
    if not bumps:
        layers = sorted({layer for _, layer in straps})
        notes.append(f"No bumps: fed at its {', '.join(layers)} pins, marked at the edges")
    footer = (f"Each {pixel:g} um cell shows its worst pin, black where none lies. "
              f"Map 0 to {map_width_um:g} um by 0 to {map_height_um:g} um.")
    gutter = 12 if straps else 0
    map_left = MARGIN + gutter
    map_top = MARGIN + LINE * (2 + len(notes)) + 6 + gutter
    map_right, map_bottom = map_left + width * zoom, map_top + height * zoom
    scale_top = map_bottom + gutter + 18
    bar_top = scale_top + LINE
    bar_bottom = bar_top + 18
    legend_top = bar_bottom + LINE + 18
    footer_top = legend_top + LINE + 8
    canvas_width = MARGIN + max(map_right + gutter - MARGIN, legend_width,
                                *(text_width(words) for words in [title, subtitle, footer] + notes)) + MARGIN
    picture = Picture(canvas_width, footer_top + LINE + MARGIN)

    # Write the title lines
    picture.text(MARGIN, MARGIN, title)
    picture.text(MARGIN, MARGIN + LINE, subtitle)
    for index, note in enumerate(notes):
        picture.text(MARGIN, MARGIN + LINE * (2 + index), note)

    # Paint the cells, black where no pin lies
    for line, drops in enumerate(worst):
        row = bytearray()
        for drop in drops:
            row += bytes(BLACK if drop is None else colour(drop * 1000.0 / top_mv)) * zoom
        for repeat in range(zoom):
            picture.rows[map_top + line * zoom + repeat][3 * map_left:3 * map_right] = row

    # Mark the bumps, a square for a power net and a circle for a ground net
    to_x = lambda x: int(round(map_left + x / pixel * zoom))
    to_y = lambda y: int(round(map_top + (height - y / pixel) * zoom))
    for (name, layer), centres in bumps.items():
        for x, y in centres:
            ring(picture, to_x(x), to_y(y), BUMP_RADIUS, "square" if feeds[name][0] == "POWER" else "circle")

    # Mark the pins at the map's edges, a power net's on the left (or top)
    # and a ground net's on the right (or bottom): the two lie too close
    # together to be told apart on one side
    for (name, layer), boxes in straps.items():
        power = feeds[name][0] == "POWER"
        for x0, y0, x1, y1 in boxes:
            across = x1 - x0 >= y1 - y0
            middle_x, middle_y = to_x((x0 + x1) / 2), to_y((y0 + y1) / 2)
            if across and power:
                arrow(picture, map_left - 2, middle_y, "right")
            elif across:
                arrow(picture, map_right + 1, middle_y, "left")
            elif power:
                arrow(picture, middle_x, map_top - 2, "down")
            else:
                arrow(picture, middle_x, map_bottom + 1, "up")

    # Mark the worst pin, which is often a single macro pin
    cross(picture, to_x(largest_x), to_y(largest_y))

    # Draw the colour bar with mV ticks above and % ticks below
    bar_left = map_left
    bar_right = max(bar_left + 300, map_right - text_width(f"% of {supply:.2f} V") - 16)
    bar_span = bar_right - bar_left
    for x in range(bar_span):
        picture.fill(bar_left + x, bar_top, bar_left + x + 1, bar_bottom, colour(x / (bar_span - 1)))
    for count in range(int(round(top_mv / step_mv)) + 1):
        x = bar_left + round(count * step_mv / top_mv * (bar_span - 1))
        label = number(count * step_mv)
        picture.fill(x, bar_top - 5, x + 1, bar_top, BLACK)
        picture.text(min(max(MARGIN, x - text_width(label) // 2), bar_right - text_width(label)), scale_top, label)
    for count in range(int(top_pct / step_pct + 1e-9) + 1):
        x = bar_left + round(count * step_pct / top_pct * (bar_span - 1))
        label = number(count * step_pct)
        picture.fill(x, bar_bottom, x + 1, bar_bottom + 5, BLACK)
        picture.text(min(max(MARGIN, x - text_width(label) // 2), bar_right - text_width(label)), bar_bottom + 8, label)
    picture.text(bar_right + 16, scale_top, "mV drop")
    picture.text(bar_right + 16, bar_bottom + 8, f"% of {supply:.2f} V")

    # Write the legend
    x = MARGIN
    centre_y = legend_top + 7 * TEXT_SCALE // 2
    for mark, name, label in legend:
        power = feeds[name][0] == "POWER"
        if mark == "bump":
            ring(picture, x + BUMP_RADIUS, centre_y, BUMP_RADIUS, "square" if power else "circle")
        elif mark == "pin":
            arrow(picture, x + BUMP_RADIUS + 3, centre_y, "right" if power else "left")
        else:
            cross(picture, x + BUMP_RADIUS, centre_y)
        picture.text(x + 2 * BUMP_RADIUS + 8, legend_top, label)
        x += 2 * BUMP_RADIUS + 8 + text_width(label) + 28
    picture.text(MARGIN, footer_top, footer, GREY)

    try:
        picture.save(target)
    except OSError as error:
        fail(f"cannot write {target}: {error.strerror}")
    print(f"ir_map: {level} {net}, {len(points)} pins, worst drop {largest * 1000:.2f} mV "
          f"({100 * largest / supply:.3f}%), scale to {number(top_mv)} mV, "
          f"{sum(len(centres) for centres in bumps.values())} bumps, "
          f"{sum(len(boxes) for boxes in straps.values())} pins, {picture.width} x {picture.height} pixels to {target}")


if __name__ == "__main__":
    main()
