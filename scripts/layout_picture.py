#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import tempfile
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
CORE = (130, 130, 130)
PARTITION = (30, 30, 30)
ROW = (232, 232, 226)
ROW_FLIPPED = (244, 244, 239)
CELL = (178, 190, 170)
CELL_EDGE = (80, 80, 80)
FILL_EDGE = (205, 205, 205)
SRAM = (247, 222, 170)
SRAM_EDGE = (150, 80, 0)
NET_COLOURS = {"VDD": (214, 39, 40), "VSS": (31, 95, 214)}
LISTED = (0, 150, 70)
ROUTING = (110, 110, 110)

ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_lef(paths):
    macros = {}
    sites = {}
    widths = {}
    for path in paths:
        block = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("MACRO", "SITE", "LAYER") and len(words) == 2:
                        block, name, size, kind, width = words[0], words[1], None, None, None
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == name:
                    if block == "MACRO" and size:
                        macros[name] = (size, kind or "")
                    elif block == "SITE" and size:
                        sites[name] = size
                    elif block == "LAYER" and width:
                        widths[name] = width
                    block = None
                elif words[0] == "SIZE" and size is None and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and kind is None:
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif block == "LAYER" and words[0] == "WIDTH" and width is None and len(words) == 3:
                    width = float(words[1])
    return macros, sites, widths


class Design:
    def __init__(self, path, lef, routing=None, blocks=None):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.cells = []
        self.specials = []
        self.wires = []
        self.blocks = blocks or {}
        self.read(lef, routing)

    def um(self, value):
        return int(round(value * self.units))

    def read(self, lef, routing):
        macros, sites, widths = lef
        section = None
        statement = ""
        net = None
        point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
        special = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(?:\+\s*SHAPE\s+(\S+))?\s*(\(.*)")
        wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\(.*)")
        with open(self.path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    if words[1] == "SPECIALNETS" and not routing:
                        break
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.name = words[1]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        if len(numbers) != 4:
                            fail(f"{self.path}: the die area is not a rectangle")
                        self.die = db.Box(*numbers)
                    elif words[0] == "ROW":
                        if words[2] not in sites:
                            fail(f"{self.path}: no LEF size for the site {words[2]}")
                        site_width, site_height = sites[words[2]]
                        x, y = int(words[3]), int(words[4])
                        count_x, count_y = int(words[7]), int(words[9])
                        step_x, step_y = int(words[11]), int(words[12])
                        box = db.Box(x, y, x + (count_x - 1) * step_x + self.um(site_width),
                                     y + (count_y - 1) * step_y + self.um(site_height))
                        self.rows.append((box, words[5]))
                    elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if section == "COMPONENTS":
                    statement += " " + line.strip()
                    if statement.rstrip().endswith(";"):
                        self.add_cell(statement, macros)
                        statement = ""
                elif section == "SPECIALNETS":
                    if words[0] == "-":
                        net = words[1]
                    match = special.search(line)
                    if match and match.group(2) != "0":
                        points = point.findall(match.group(4))
                        if len(points) == 2:
                            box = self.segment(points, int(match.group(2)), 0)
                            self.specials.append((net, match.group(1), match.group(3) or "", box))
                elif section == "NETS" and routing and f" {routing} " in line:
                    match = wire.search(line)
                    if match and match.group(1) == routing:
                        points = point.findall(match.group(2))
                        if len(points) >= 2:
                            width = self.um(widths[routing])
                            self.wires.append(self.segment(points[:2], width, width // 2))
        if self.units is None or self.die is None:
            fail(f"{self.path}: no UNITS or DIEAREA")

    @staticmethod
    def segment(points, width, extension):
        (x1, y1), (x2, y2) = points
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = width // 2
        if y1 == y2:
            return db.Box(min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
        return db.Box(x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)

    def add_cell(self, statement, macros):
        words = statement.split()
        match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if len(words) < 3 or words[0] != "-" or not match:
            return
        name, master = words[1], words[2]
        if master in self.blocks:
            outline = self.blocks[master].die
            kind = "PARTITION"
        elif master in macros:
            (width, height), kind = macros[master]
            outline = db.Box(0, 0, self.um(width), self.um(height))
        else:
            fail(f"{self.path}: no LEF size for {master} of {name}")
        rotation = db.Trans(ORIENTATIONS[match.group(3)], 0, 0)
        turned = outline.transformed(rotation)
        place = db.Trans(db.Vector(int(match.group(1)) - turned.left, int(match.group(2)) - turned.bottom)) * rotation
        self.cells.append((name, master, kind, place, outline))

    def core(self):
        core = db.Box()
        for box, _ in self.rows:
            core += box
        return core

    def row_groups(self):
        groups = []
        for box, _ in sorted(self.rows, key=lambda row: row[0].bottom):
            if groups and box.bottom <= groups[-1].top:
                groups[-1] += box
            else:
                groups.append(db.Box(box))
        return groups


# the shapes of a level and of the partitions in it, in the level's units
class Scene:
    def __init__(self, design, strap_layers, rails, block_straps=True):
        self.design = design
        self.block_straps = block_straps
        self.strap_layers = strap_layers
        self.rails_wanted = rails
        self.rows = {"N": db.Region(), "FS": db.Region()}
        self.cells = []
        self.fillers = []
        self.srams = []
        self.partitions = []
        self.straps = {(net, layer): db.Region() for net in NET_COLOURS for layer in strap_layers}
        self.strap_boxes = []
        self.rails = {net: db.Region() for net in NET_COLOURS}
        self.wires = db.Region()
        self.cores = [design.core()]
        self.add(design, db.Trans(), "")

    def add(self, design, place, prefix):
        for box, orientation in design.rows:
            self.rows["FS" if orientation in ("FS", "S") else "N"].insert(box.transformed(place))
        for name, master, kind, cell_place, outline in design.cells:
            box = outline.transformed(place * cell_place)
            if kind == "PARTITION":
                block = design.blocks[master]
                self.partitions.append((prefix + name, box))
                self.cores.append(block.core().transformed(place * cell_place))
                self.add(block, place * cell_place, prefix + name + "/")
            elif kind.startswith("BLOCK"):
                self.srams.append((prefix + name, box))
            elif kind.startswith("CORE SPACER"):
                self.fillers.append((prefix + name, box))
            else:
                self.cells.append((prefix + name, box))
        for net, layer, shape, box in design.specials:
            if net not in NET_COLOURS or shape == "DRCFILL" or (prefix and not self.block_straps):
                continue
            if shape == "FOLLOWPIN":
                if self.rails_wanted:
                    self.rails[net].insert(box.transformed(place))
            elif layer in self.strap_layers:
                self.straps[(net, layer)].insert(box.transformed(place))
                self.strap_boxes.append((net, box.transformed(place)))
        for box in design.wires:
            self.wires.insert(box.transformed(place))


# The text generator of the database module has capitals only, and instance names are case
# sensitive, so labels are taken from the layout viewer's bitmap font as coverage masks.
class Lettering:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("LETTERING")
        self.layer = self.layout.layer(1, 0)
        self.cell.shapes(self.layer).insert(db.Text("x", db.Trans()))
        self.view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("text-color", "#000000"), ("grid-visible", "false"),
                           ("grid-show-ruler", "false"), ("text-lazy-rendering", "false"), ("text-font", "0")):
            self.view.set_config(key, value)
        self.view.show_layout(self.layout, False)
        self.view.add_missing_layers()
        self.view.max_hier()
        self.masks = {}

    def mask(self, string, font):
        if (string, font) not in self.masks:
            self.cell.shapes(self.layer).clear()
            self.cell.shapes(self.layer).insert(db.Text(string, db.Trans()))
            self.view.set_config("default-font-size", str(font))
            width, height = 16 * len(string) + 40, 48
            box = db.DBox(-0.2, -0.24, (width - 20) * 0.01, 0.24)
            data = self.view.get_pixels_with_options(width, height, 1, 1, 1, box).to_bytes()
            pixels = np.frombuffer(data[8:], dtype="<u4").reshape(height, width)
            ink = 1.0 - (pixels & 0xFF).astype(float) / 255.0
            lines = np.nonzero(ink.max(axis=1) > 0)[0]
            columns = np.nonzero(ink.max(axis=0) > 0)[0]
            if not len(lines):
                fail(f"no lettering for '{string}'")
            self.masks[(string, font)] = ink[lines[0]:lines[-1] + 1, columns[0]:columns[-1] + 1]
        return self.masks[(string, font)]


LETTERING = None


def lettering():
    global LETTERING
    if LETTERING is None:
        LETTERING = Lettering()
    return LETTERING


class Canvas:
    def __init__(self, window, step):
        self.window = window
        self.step = step
        self.columns = (window.width() + step - 1) // step
        self.lines = (window.height() + step - 1) // step
        self.image = np.full((self.lines, self.columns, 3), 255.0)

    def coverage(self, region):
        region = region & db.Region(self.window)
        if region.is_empty():
            return None
        # the rasterizer counts overlapping shapes twice, so the region is merged first
        area = region.merged().rasterize(self.window.p1, db.Vector(self.step, self.step), self.columns, self.lines)
        # quarters of a pixel are enough, and they keep the colours few and the file small
        return np.round(np.clip(np.array(area)[::-1] / float(self.step * self.step), 0.0, 1.0) * 4.0) / 4.0

    def blend(self, weight, colour, line=0, column=0):
        height, width = weight.shape
        target = self.image[line:line + height, column:column + width]
        weight = weight[:target.shape[0], :target.shape[1], None]
        target[...] = target * (1.0 - weight) + np.array(colour, dtype=float) * weight

    def paint(self, region, colour, alpha=1.0):
        cover = self.coverage(region)
        if cover is not None:
            self.blend(cover * alpha, colour)

    def outline(self, boxes, colour, pixels=1.0, alpha=1.0):
        width = max(1, int(round(pixels * self.step)))
        region = db.Region()
        for box in boxes:
            if box.width() <= 2 * width or box.height() <= 2 * width:
                region.insert(box)
                continue
            region.insert(db.Box(box.left, box.bottom, box.left + width, box.top))
            region.insert(db.Box(box.right - width, box.bottom, box.right, box.top))
            region.insert(db.Box(box.left, box.bottom, box.right, box.bottom + width))
            region.insert(db.Box(box.left, box.top - width, box.right, box.top))
        self.paint(region, colour, alpha)

    def pixel(self, point):
        return (self.lines - (point.y - self.window.bottom) / self.step, (point.x - self.window.left) / self.step)

    def text(self, string, centre, font, colour, backing=0.0, fit=None):
        mask = lettering().mask(string, font)
        height, width = mask.shape
        if fit is not None and (width > 0.92 * fit.width() / self.step or height > 0.8 * fit.height() / self.step):
            return False
        line, column = self.pixel(centre)
        line = max(0, int(round(line - height / 2)))
        column = max(0, int(round(column - width / 2)))
        if backing:
            pad = 3
            self.blend(np.full((height + 2 * pad, width + 2 * pad), backing), WHITE, max(0, line - pad), max(0, column - pad))
        self.blend(mask, colour, line, column)
        return True

    def pixels(self):
        return np.clip(np.round(self.image), 0, 255).astype(np.uint8)


def legend(items, width, notes):
    gap, swatch, font, line_height = 10, 14, 1, 22
    lines = [[]]
    used = gap
    for label, style in items:
        need = swatch + 6 + lettering().mask(label, font).shape[1] + 2 * gap
        if lines[-1] and used + need > width:
            lines.append([])
            used = gap
        lines[-1].append((label, style))
        used += need
    lines += [[(note, None)] for note in notes]
    width = max([width] + [lettering().mask(note, font).shape[1] + 2 * gap for note in notes])
    canvas = Canvas(db.Box(0, 0, width, line_height * len(lines) + gap), 1)
    for number, line in enumerate(lines):
        middle = gap // 2 + number * line_height + line_height // 2
        x = gap
        for label, style in line:
            if style is not None:
                fill, edge = style
                box = np.ones((swatch, swatch))
                if fill:
                    canvas.blend(box * fill[1], fill[0], middle - swatch // 2, x)
                if edge:
                    box[2:-2, 2:-2] = 0.0
                    canvas.blend(box, edge, middle - swatch // 2, x)
                x += swatch + 6
            mask = lettering().mask(label, font)
            canvas.blend(mask, BLACK, middle - mask.shape[0] // 2, x)
            x += mask.shape[1] + 2 * gap
    return canvas.pixels()


def write_png(path, image, notes):
    height, width, _ = image.shape
    packed = (image[..., 0].astype(np.uint32) << 16) | (image[..., 1].astype(np.uint32) << 8) | image[..., 2]
    colours, indices = np.unique(packed, return_inverse=True)
    if len(colours) <= 256:
        kind = 3
        rows = indices.reshape(height, width).astype(np.uint8)
        palette = np.stack([colours >> 16, (colours >> 8) & 0xFF, colours & 0xFF], axis=-1).astype(np.uint8).tobytes()
    else:
        kind = 2
        rows = image
    raw = b"".join(b"\x00" + rows[line].tobytes() for line in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    handle, temporary = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(path)), suffix=".png")
    try:
        with os.fdopen(handle, "wb") as output:
            output.write(b"\x89PNG\r\n\x1a\n")
            output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, kind, 0, 0, 0)))
            if kind == 3:
                output.write(chunk(b"PLTE", palette))
            for key, value in notes.items():
                output.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
            output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            output.write(chunk(b"IEND", b""))
        mask = os.umask(0)
        os.umask(mask)
        os.chmod(temporary, 0o666 & ~mask)
        os.replace(temporary, path)
    except BaseException:
        os.unlink(temporary)
        raise


def short_name(name):
    parts = [part for part in re.split(r"[/.]", name) if part != "u_macro"]
    return parts[-1] if parts else name


def paint_straps(canvas, scene, alpha, clip=None, widest=None):
    # upper layers over lower ones, the lower ones fainter
    for layer in sorted(scene.strap_layers, key=lambda layer: (layer.startswith("Top"), layer)):
        strength = alpha if layer.startswith("Top") else 0.45 * alpha
        for net, colour in NET_COLOURS.items():
            region = scene.straps[(net, layer)]
            if widest is not None:
                region = db.Region([narrowed(shape.bbox(), int(widest * canvas.step)) for shape in region.each()])
            canvas.paint(region & clip if clip is not None else region, colour, strength)


def narrowed(box, width):
    if box.width() < box.height():
        middle = box.center().x
        width = min(width, box.width())
        return db.Box(middle - width // 2, box.bottom, middle + width // 2, box.top)
    middle = box.center().y
    width = min(width, box.height())
    return db.Box(box.left, middle - width // 2, box.right, middle + width // 2)


def strap_items(alpha):
    return [(f"{net} straps", ((colour, alpha), None)) for net, colour in NET_COLOURS.items()]


def strap_note(scene, widest):
    layers = sorted(scene.strap_layers, key=lambda layer: (not layer.startswith("Top"), layer))
    drawn = f"drawn {widest:g} px wide on their centre lines" if widest else "to scale"
    own = ", the partitions' own left out" if not scene.block_straps and scene.partitions else ""
    return f"straps on {' and '.join(layers)}, {drawn}{own}"


def floorplan(scene, arguments):
    design = scene.design
    border = design.die.width() // 150
    window = design.die.enlarged(border, border)
    step = -(-window.width() // arguments.width)
    canvas = Canvas(window, step)
    canvas.paint(scene.rows["N"] + scene.rows["FS"], ROW)
    canvas.paint(db.Region([box for _, box in scene.cells]), CELL)
    if arguments.routing:
        canvas.paint(scene.wires, ROUTING, 0.25)
    canvas.paint(db.Region([box for _, box in scene.srams]), SRAM)
    paint_straps(canvas, scene, arguments.strap_alpha, widest=arguments.strap_pixels)
    canvas.outline([box for _, box in scene.srams], SRAM_EDGE, 1.5)
    canvas.outline(scene.cores, CORE, 1.0)
    canvas.outline([box for _, box in scene.partitions], PARTITION, 2.0)
    canvas.outline([design.die.enlarged(2 * step, 2 * step)], BLACK, 2.0)
    for name, box in scene.srams:
        label = short_name(name)
        for font in (1, 0):
            if canvas.text(label, box.center(), font, SRAM_EDGE, 0.8, box):
                break
    for name, box in scene.partitions:
        canvas.text(name, db.Point(box.center().x, box.bottom + 40 * step), 2, PARTITION, 0.85)
    if arguments.areas:
        names = arguments.areas.split(",")
        groups = design.row_groups()
        if len(names) != len(groups):
            fail(f"{len(names)} area names for {len(groups)} groups of rows in {design.path}")
        for name, box in zip(names, groups):
            canvas.text(name, box.center(), 1, BLACK, 0.85, box) or canvas.text(name, box.center(), 0, BLACK, 0.85)

    items = [("die", (None, BLACK)), ("core", (None, CORE))]
    if scene.partitions:
        items.append(("partition", (None, PARTITION)))
    items += [("SRAM", ((SRAM, 1.0), SRAM_EDGE)), ("rows", ((ROW, 1.0), None)), ("cells", ((CELL, 1.0), None))]
    items += strap_items(arguments.strap_alpha)
    if arguments.routing:
        items.append((arguments.routing, ((ROUTING, 0.25), None)))
    return canvas, items, [strap_note(scene, arguments.strap_pixels)]


def nearest_straps(scene, window, reach):
    grown = db.Box(window)
    for net in NET_COLOURS:
        best = None
        for strap_net, box in scene.strap_boxes:
            vertical = box.height() > box.width()
            if strap_net != net:
                continue
            if vertical and box.bottom < window.top and box.top > window.bottom:
                distance = max(box.left - window.right, window.left - box.right, 0)
            elif not vertical and box.left < window.right and box.right > window.left:
                distance = max(box.bottom - window.top, window.bottom - box.top, 0)
            else:
                continue
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, vertical, box)
        if best is None:
            print(f"no {net} strap within {reach / scene.design.units:g} um of the cells")
        elif best[1]:
            grown = db.Box(min(grown.left, best[2].left), grown.bottom, max(grown.right, best[2].right), grown.top)
        else:
            grown = db.Box(grown.left, min(grown.bottom, best[2].bottom), grown.right, max(grown.top, best[2].top))
    return grown


def close_up(scene, arguments):
    design = scene.design
    with open(arguments.cells) as source:
        wanted = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    if not wanted:
        fail(f"{arguments.cells}: no instance names")
    # DEF escapes brackets in names, and a name list may or may not
    known = {name.replace("\\", ""): box for name, box in scene.cells + scene.fillers}
    missing = [name for name in wanted if name.replace("\\", "") not in known]
    if missing:
        fail(f"{len(missing)} of {len(wanted)} instances are not in {design.path}: {', '.join(missing[:10])}")
    listed = [(name, known[name.replace("\\", "")]) for name in wanted]

    window = db.Box()
    for _, box in listed:
        window += box
    margin = design.um(arguments.margin)
    window = nearest_straps(scene, window.enlarged(margin, margin), design.um(arguments.reach))
    window = window.enlarged(design.um(2), design.um(2)) & design.die
    step = max(1, int(round(design.units / arguments.scale)), -(-window.width() // arguments.width))
    canvas = Canvas(window, step)
    clip = db.Region(window)

    canvas.paint(scene.rows["N"] & clip, ROW)
    canvas.paint(scene.rows["FS"] & clip, ROW_FLIPPED)
    others = [box for _, box in scene.cells if box.overlaps(window)]
    canvas.paint(db.Region(others), CELL, 0.6)
    canvas.outline([box for _, box in scene.fillers if box.overlaps(window)], FILL_EDGE, 1.0)
    canvas.outline(others, CELL_EDGE, 1.0)
    srams = [box for _, box in scene.srams if box.overlaps(window)]
    canvas.paint(db.Region(srams) & clip, SRAM)
    canvas.outline(srams, SRAM_EDGE, 2.0)
    if arguments.routing:
        canvas.paint(scene.wires & clip, ROUTING, 0.3)
    for net, colour in NET_COLOURS.items():
        canvas.paint(scene.rails[net] & clip, colour, 0.6)
    paint_straps(canvas, scene, arguments.strap_alpha, clip)
    canvas.paint(db.Region([box for _, box in listed]), LISTED)
    canvas.outline([box for _, box in listed], BLACK, 1.0)
    numbered = len(listed) <= arguments.key_limit
    if numbered:
        for number, (_, box) in enumerate(listed, start=1):
            canvas.text(str(number), box.center(), 1, WHITE, 0.0, box)

    items = [(f"{len(listed)} listed cells", ((LISTED, 1.0), BLACK)), ("other cells", ((CELL, 0.6), CELL_EDGE)),
             ("fill", (None, FILL_EDGE)), ("rows", ((ROW, 1.0), None))]
    if srams:
        items.append(("SRAM", ((SRAM, 1.0), SRAM_EDGE)))
    items += [(f"{net} rails", ((colour, 0.6), None)) for net, colour in NET_COLOURS.items()]
    items += strap_items(arguments.strap_alpha)
    if arguments.routing:
        items.append((arguments.routing, ((ROUTING, 0.3), None)))
    notes = [strap_note(scene, None)]
    if numbered:
        notes += [f"{number}  {name}" for number, (name, _) in enumerate(listed, start=1)]
    return canvas, items, notes


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a final layout, or a close-up of listed cells, from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a partition drawn with its contents")
    parser.add_argument("--run", required=True, help="name of the run whose layout is drawn")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000, help="most pixels across")
    parser.add_argument("--straps", default="TopMetal1,TopMetal2", help="supply layers drawn as straps")
    parser.add_argument("--strap-alpha", type=float, default=0.55)
    parser.add_argument("--strap-pixels", type=float, help="widest strap drawn, in pixels")
    parser.add_argument("--areas", help="names of the level's groups of rows, from south to north")
    parser.add_argument("--own-straps", action="store_true", help="draw the level's own straps, not its partitions'")
    parser.add_argument("--routing", help="one routing layer, drawn faintly")
    parser.add_argument("--cells", help="file of instance names, one a line; draws a close-up around them")
    parser.add_argument("--margin", type=float, default=10.0, help="close-up margin around the cells in um")
    parser.add_argument("--reach", type=float, default=100.0, help="farthest strap that the close-up takes in, in um")
    parser.add_argument("--scale", type=float, default=10.0, help="close-up pixels per um")
    parser.add_argument("--key-limit", type=int, default=24, help="most listed cells that are numbered")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        if arguments.routing and arguments.routing not in lef[2]:
            fail(f"no width of {arguments.routing} in the LEFs")
        blocks = {}
        for item in arguments.block:
            master, _, path = item.partition("=")
            blocks[master] = Design(path, lef, arguments.routing)
        design = Design(arguments.def_file, lef, arguments.routing, blocks)
        scene = Scene(design, set(arguments.straps.split(",")), bool(arguments.cells), not arguments.own_straps)
        if all(region.is_empty() for region in scene.straps.values()):
            fail(f"no straps of {' or '.join(NET_COLOURS)} on {arguments.straps}")
        if arguments.cells:
            canvas, items, notes = close_up(scene, arguments)
            what = f"{design.name} around the cells of {os.path.basename(arguments.cells)}"
        else:
            canvas, items, notes = floorplan(scene, arguments)
            what = design.name
        note = f"{what}, final DEF of run {arguments.run}"
        picture = canvas.pixels()
        key = legend(items, picture.shape[1], notes + [note])
        # a key wider than the picture, from long instance names, widens the picture with white
        picture = np.pad(picture, ((0, 0), (0, key.shape[1] - picture.shape[1]), (0, 0)), constant_values=255)
        image = np.concatenate([picture, key], axis=0)
        sources = " and ".join([arguments.def_file] + [item.partition("=")[2] for item in arguments.block])
        write_png(arguments.out, image, {"Title": note, "Comment": f"generated by scripts/layout_picture.py from {sources}"})
    except OSError as error:
        fail(str(error))
    print(f"wrote {arguments.out}, {image.shape[1]} x {image.shape[0]} pixels: {note}")


if __name__ == "__main__":
    main()
