#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

# 3 x 5 glyphs, one row of three bits per line, top row first
GLYPHS = {
    " ": (0, 0, 0, 0, 0), "%": (5, 1, 2, 4, 5), "-": (0, 0, 7, 0, 0), ".": (0, 0, 0, 0, 2),
    "_": (0, 0, 0, 0, 7), ":": (0, 2, 0, 2, 0), "(": (1, 2, 2, 2, 1), ")": (4, 2, 2, 2, 4),
    "0": (7, 5, 5, 5, 7), "1": (2, 6, 2, 2, 7), "2": (7, 1, 7, 4, 7), "3": (7, 1, 3, 1, 7),
    "4": (5, 5, 7, 1, 1), "5": (7, 4, 7, 1, 7), "6": (7, 4, 7, 5, 7), "7": (7, 1, 1, 2, 2),
    "8": (7, 5, 7, 5, 7), "9": (7, 5, 7, 1, 7),
    "A": (2, 5, 7, 5, 5), "B": (6, 5, 6, 5, 6), "C": (3, 4, 4, 4, 3), "D": (6, 5, 5, 5, 6),
    "E": (7, 4, 6, 4, 7), "F": (7, 4, 6, 4, 4), "G": (3, 4, 5, 5, 3), "H": (5, 5, 7, 5, 5),
    "I": (7, 2, 2, 2, 7), "J": (1, 1, 1, 5, 2), "K": (5, 5, 6, 5, 5), "L": (4, 4, 4, 4, 7),
    "M": (5, 7, 7, 5, 5), "N": (6, 5, 5, 5, 5), "O": (2, 5, 5, 5, 2), "P": (6, 5, 6, 4, 4),
    "Q": (2, 5, 5, 6, 3), "R": (6, 5, 6, 5, 5), "S": (3, 4, 2, 1, 6), "T": (7, 2, 2, 2, 2),
    "U": (5, 5, 5, 5, 7), "V": (5, 5, 5, 5, 2), "W": (5, 5, 7, 7, 5), "X": (5, 5, 2, 5, 5),
    "Y": (5, 5, 2, 2, 2), "Z": (7, 1, 2, 4, 7),
}

# viridis at five points
COLOURS = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)

EMPTY = (225, 225, 225)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def fail(message):
    sys.exit(f"drop_map: {message}")


def read_voltages(path):
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    points = []
    with open(path, newline="") as source:
        rows = csv.reader(source)
        if next(rows, None) != header:
            fail(f"{path}: the header is not {','.join(header)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path}:{number}: not a number in {row}")
    if not points:
        fail(f"{path}: no voltages")
    points = np.array(points)
    if not np.all(np.isfinite(points)):
        fail(f"{path}: a coordinate or voltage is not finite")
    return points


def read_def(path, net):
    units = None
    die = None
    pins = []
    use = None
    with open(path) as source:
        in_pins = False
        current_net = None
        boxes = []
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    fail(f"{path}: the die area is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and words[1] == "PINS":
                break
            elif in_pins and words[0] == "-":
                match = re.search(r"\+ NET (\S+)", line)
                current_net = match.group(1) if match else None
                if current_net == net:
                    match = re.search(r"\+ USE (\S+)", line)
                    use = match.group(1) if match else use
                boxes = []
            elif in_pins and current_net == net and "LAYER" in words:
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line.partition("(")[2])]
                if len(numbers) != 4:
                    fail(f"{path}: cannot read the pin shape '{line.strip()}'")
                boxes.append(numbers)
            elif in_pins and current_net == net and ("FIXED" in words or "PLACED" in words):
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not match:
                    fail(f"{path}: cannot read the pin location '{line.strip()}'")
                if match.group(3) != "N":
                    fail(f"{path}: pin of {net} in orientation {match.group(3)}, only N is read")
                x, y = float(match.group(1)), float(match.group(2))
                pins.extend([x + box[0], y + box[1], x + box[2], y + box[3]] for box in boxes)
                boxes = []
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not pins:
        fail(f"{path}: no pin shapes of {net}")
    if use not in ("POWER", "GROUND"):
        fail(f"{path}: the pins of {net} are neither POWER nor GROUND")
    return [value / units for value in die], [[value / units for value in pin] for pin in pins], use


def colour_of(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    lower = np.minimum(np.floor(position).astype(int), len(COLOURS) - 2)
    weight = (position - lower)[..., None]
    return (COLOURS[lower] * (1 - weight) + COLOURS[lower + 1] * weight).astype(np.uint8)


def draw_text(image, x, y, text, scale=2, colour=BLACK):
    for character in text.upper():
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for '{character}'")
        for row, bits in enumerate(glyph):
            for column in range(3):
                if bits & (4 >> column):
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 4 * scale
    return x


def text_width(text, scale=2):
    return len(text) * 4 * scale


def draw_box(image, left, top, right, bottom, minimum=4):
    if right - left < minimum:
        middle = (left + right) / 2
        left, right = middle - minimum / 2, middle + minimum / 2
    if bottom - top < minimum:
        middle = (top + bottom) / 2
        top, bottom = middle - minimum / 2, middle + minimum / 2
    left, top, right, bottom = (int(round(value)) for value in (left, top, right, bottom))
    image[top:bottom + 1, left:right + 1] = BLACK
    image[top + 1:bottom, left + 1:right] = WHITE


def put(image, y, x, colour):
    if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
        image[y, x] = colour


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in notes.items():
            output.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    try:
        draw()
    except OSError as error:
        fail(str(error))


def draw():
    parser = argparse.ArgumentParser(description="Colour map of the static drop of supply nets.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for the die and the supply pins")
    parser.add_argument("--ir", required=True, help="folder of the drop analysis, with NET.voltage.csv")
    parser.add_argument("--net", action="append", required=True, help="once for each net; the nets share one scale")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--run", required=True, help="name of the run that made the voltages")
    parser.add_argument("--output", required=True, help="file name with {net} in it")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--height", type=int, default=520, help="most pixels that the map may take in height")
    parser.add_argument("--bin", type=int, default=3, help="pixels a side of the squares over which the worst drop is taken")
    arguments = parser.parse_args()
    if len(arguments.net) > 1 and "{net}" not in arguments.output:
        fail("--output needs {net} when several nets are drawn")

    margin = 10
    title_height = 24
    bar_width = 14
    legend_width = 80
    maps = {}
    for net in arguments.net:
        voltages = read_voltages(f"{arguments.ir}/{net}.voltage.csv")
        die, pins, use = read_def(arguments.def_file, net)
        level = arguments.supply if use == "POWER" else 0.0
        drop = np.abs(level - voltages[:, 2]) / arguments.supply * 100.0
        maps[net] = (voltages, drop, die, pins)
    top_drop = max(drop.max() for _, drop, _, _ in maps.values())
    if top_drop <= 0:
        fail("every drop is zero")

    for net, (voltages, drop, die, pins) in maps.items():
        die_width = die[2] - die[0]
        die_height = die[3] - die[1]
        map_width = arguments.width - 2 * margin - bar_width - legend_width
        scale = min(map_width / die_width, arguments.height / die_height)
        map_width = int(round(die_width * scale))
        map_height = int(round(die_height * scale))
        title = f"{arguments.level} {net} run {arguments.run} worst {drop.max():.3f}%"
        width = max(2 * margin + map_width + bar_width + legend_width, 2 * margin + text_width(title))
        height = title_height + map_height + 2 * margin
        image = np.full((height, width, 3), 255, dtype=np.uint8)

        # worst drop per square
        columns = (map_width + arguments.bin - 1) // arguments.bin
        rows = (map_height + arguments.bin - 1) // arguments.bin
        worst = np.full((rows, columns), -1.0)
        column = np.clip(((voltages[:, 0] - die[0]) * scale // arguments.bin).astype(int), 0, columns - 1)
        row = np.clip(((die[3] - voltages[:, 1]) * scale // arguments.bin).astype(int), 0, rows - 1)
        np.maximum.at(worst, (row, column), drop)
        cells = np.where(worst[..., None] >= 0, colour_of(worst / top_drop), np.array(EMPTY, dtype=np.uint8))
        cells = np.repeat(np.repeat(cells, arguments.bin, axis=0), arguments.bin, axis=1)[:map_height, :map_width]
        left = margin
        top = title_height + margin
        image[top:top + map_height, left:left + map_width] = cells

        # die outline, supply pins, worst point
        image[top - 1, left - 1:left + map_width + 1] = BLACK
        image[top + map_height, left - 1:left + map_width + 1] = BLACK
        image[top - 1:top + map_height + 1, left - 1] = BLACK
        image[top - 1:top + map_height + 1, left + map_width] = BLACK


        for pin in pins:
            draw_box(image, left + (pin[0] - die[0]) * scale, top + (die[3] - pin[3]) * scale,
                     left + (pin[2] - die[0]) * scale, top + (die[3] - pin[1]) * scale)


        index = int(np.argmax(drop))
        x = int(round(left + (voltages[index, 0] - die[0]) * scale))
        y = int(round(top + (die[3] - voltages[index, 1]) * scale))
        for offset in range(-5, 6):
            for side in (-1, 1):
                put(image, y + side, x + offset, WHITE)
                put(image, y + offset, x + side, WHITE)
        for offset in range(-5, 6):
            put(image, y, x + offset, BLACK)
            put(image, y + offset, x, BLACK)

        # title and scale bar
        draw_text(image, margin, 6, title)

        bar_left = left + map_width + margin
        fractions = 1.0 - np.arange(map_height) / max(map_height - 1, 1)
        image[top:top + map_height, bar_left:bar_left + bar_width] = colour_of(fractions)[:, None, :]
        for fraction in (0.0, 0.5, 1.0):
            tick = int(round(top + (1.0 - fraction) * (map_height - 1)))
            image[tick, bar_left + bar_width:bar_left + bar_width + 4] = BLACK
            label_top = min(max(tick - 5, top), top + map_height - 10)
            draw_text(image, bar_left + bar_width + 6, label_top, f"{fraction * top_drop:.3f}%")

        write_png(arguments.output.format(net=net), image, {
            "Title": title,
            "Comment": f"generated by scripts/drop_map.py from {arguments.ir}/{net}.voltage.csv; "
                       f"worst drop per {arguments.bin} px square in % of {arguments.supply} V, scale shared by "
                       f"{' and '.join(arguments.net)}; boxes are the supply pins of {net}, the cross its worst point",
        })


if __name__ == "__main__":
    main()
