#!/usr/bin/env python3
import argparse
import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
BIN_UM = 2.7                            # ten rows
MARGIN = 12
LEGEND_ROW = 22
TEXT_PX = 13
BACKGROUND = (245, 245, 245)

COLOURS = {
    "macro": (52, 101, 164), "block": (186, 189, 182), "outline": (46, 52, 54), "signal": (0, 0, 0),
    "M5": (78, 154, 6), "M6": (6, 152, 154), "M7": (117, 80, 123), "M8": (117, 80, 123), "M9": (78, 154, 6),
}
DENSITY_RAMP = [(0.0, (255, 255, 229)), (0.25, (254, 227, 145)), (0.5, (254, 153, 41)), (0.75, (217, 95, 14)),
                (1.0, (127, 39, 4))]
OVERFLOW_CLASSES = [(1, 2, (254, 217, 118)), (2, 4, (253, 141, 60)), (4, 8, (227, 26, 28)), (8, None, (128, 0, 38))]


# LAYOUT FROM DEF
# Vias, pins, fill and decap are left out. Special wiring goes to datatype 100, so power straps and signal wires
# stay apart.
# LEFs beside the DEF are not read, because a block's abstract there would clash with the one given.
class Level:
    def __init__(self, path, lefs):
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.read_lef_with_def = False
        config.macro_resolution_mode = 1
        config.routing_datatype = 0
        config.special_routing_datatype = 100
        config.produce_cell_outlines = True
        for switch in ("via_geometry", "pins", "lef_pins", "obstructions", "labels", "lef_labels", "blockages"):
            setattr(config, "produce_" + switch, False)
        config.lef_files = ([os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")]
                            + sorted(glob.glob(os.path.join(KIT, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
                            + sorted(glob.glob(os.path.join(KIT, "lef", "fake*.lef")))
                            + [os.path.abspath(lef) for lef in lefs])
        self.layout = db.Layout()
        self.layout.read(path, options)
        self.top = self.layout.top_cell()
        self.die = self.region("OUTLINE", 0).bbox()
        if self.die.empty():
            sys.exit(f"picture: {path} has no die area")

        self.cells, self.macros, self.blocks = db.Region(), db.Region(), []
        for instance in self.top.each_inst():
            name = instance.cell.name
            if name.startswith("VIA") or re.match(r"(FILLER|DECAP)", name):
                continue
            box = instance.bbox()
            if box.empty():
                sys.exit(f"picture: no LEF gives the size of {name} (a block's abstract goes in with --lef)")
            if "_ASAP7_75t_" in name:
                self.cells.insert(box)
            elif name.startswith("fake"):
                self.macros.insert(box)
            else:
                self.blocks.append((instance.property(1) or name, box))

    def region(self, layer, datatype):
        region = db.Region()
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.name == layer and info.datatype == datatype:
                region.insert(self.top.shapes(index))
        return region


# RASTER
class Canvas:
    def __init__(self, die, width):
        self.die = die
        self.scale = int(numpy.ceil(die.width() / (width - 2 * MARGIN)))
        self.columns = int(numpy.ceil(die.width() / self.scale))
        self.rows = int(numpy.ceil(die.height() / self.scale))
        self.image = numpy.full((self.rows + 2 * MARGIN, width, 3), 255.0)

    # Share of each pixel (or coarser bin) that the region covers, top row first
    def coverage(self, region, pixel=None):
        step = int(round(pixel or self.scale))
        columns = int(numpy.ceil(self.die.width() / step))
        rows = int(numpy.ceil(self.die.height() / step))
        origin = db.Point(self.die.left, self.die.top - rows * step)
        area = region.rasterize(origin, db.Vector(step, step), db.Vector(step, step), columns, rows)
        return numpy.flipud(numpy.array(area)) / float(step * step)

    def paint(self, share, colour, opacity=1.0):
        share = share[:self.rows, :self.columns]
        alpha = numpy.clip(share, 0.0, 1.0)[:, :, None] * opacity
        window = self.image[MARGIN:MARGIN + share.shape[0], MARGIN:MARGIN + share.shape[1]]
        window[:] = window * (1 - alpha) + numpy.array(colour, dtype=float) * alpha

    def fill(self, region, colour, opacity=1.0):
        self.paint(self.coverage(region), colour, opacity)

    def frame(self, region, colour, width_px=1.0):
        self.fill(region - region.sized(-int(round(width_px * self.scale))), colour)

    def stamp(self, mask, x, y, colour):
        window = self.image[y:y + mask.shape[0], x:x + mask.shape[1]]
        mask = mask[:window.shape[0], :window.shape[1], None]
        window[:] = window * (1 - mask) + numpy.array(colour, dtype=float) * mask

    # Text from KLayout's stroke font, rasterized with its edges shaded; returns the width in pixels
    def text(self, string, x, y, colour=(0, 0, 0), height=TEXT_PX):
        generator = db.TextGenerator.default_generator()
        glyphs = generator.text(string, 0.001, 1.0)
        step = int(generator.height() / height)
        columns = int(glyphs.bbox().width() / step) + 4
        area = glyphs.rasterize(db.Point(0, -step), db.Vector(step, step), db.Vector(step, step), columns, height + 2)
        self.stamp(numpy.clip(numpy.flipud(numpy.array(area)) / step ** 2, 0, 1), x, y - height - 2, colour)
        return columns

    def at(self, point):
        return (MARGIN + int((point.x - self.die.left) / self.scale),
                MARGIN + int((self.die.top - point.y) / self.scale))

    def write(self, path):
        pixels = numpy.clip(self.image, 0, 255).astype(numpy.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in pixels)
        chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + \
            struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                      + chunk(b"IEND", b""))


def ramp(value, stops):
    value = numpy.clip(value, 0.0, 1.0)
    positions = [stop for stop, _ in stops]
    return numpy.stack([numpy.interp(value, positions, [colour[channel] for _, colour in stops])
                        for channel in range(3)], axis=-1)


def hatch(rows, columns):
    return numpy.add.outer(numpy.arange(rows), numpy.arange(columns)) % 4 == 0


# LEGEND
# Title lines, then entries left to right, wrapped at the picture's width
def legend(canvas, titles, entries):
    y = canvas.image.shape[0] - MARGIN
    rows = []
    x = canvas.image.shape[1]
    for kind, value, label in entries:
        width = 32 + 10 * len(label) + (160 if kind == "ramp" else 0)
        if x + width > canvas.image.shape[1] - MARGIN:
            rows.append([])
            x = MARGIN
        rows[-1].append((kind, value, label))
        x += width + 24
    canvas.image = numpy.concatenate([canvas.image, numpy.full(
        ((len(titles) + len(rows)) * LEGEND_ROW, canvas.image.shape[1], 3), 255.0)])
    for title in titles:
        y += LEGEND_ROW
        canvas.text(title, MARGIN, y)
    for row in rows:
        x, y = MARGIN, y + LEGEND_ROW
        for kind, value, label in row:
            if kind == "ramp":
                x += canvas.text("0%", x, y) + 4
                canvas.image[y - 12:y, x:x + 120] = ramp(numpy.linspace(0, 1, 120), value)[None, :, :]
                x += 124 + canvas.text("100%", x + 124, y) + 4
            elif kind == "hatch":
                canvas.stamp(hatch(12, 26) * 0.9, x, y - 12, value)
                x += 32
            else:
                canvas.image[y - 12:y, x:x + 26] = COLOURS["outline"]
                canvas.image[y - 11:y - 1, x + 1:x + 25] = value
                x += 32
            x += canvas.text(label, x, y) + 24


# Macros and hardened blocks, drawn at an opacity and listed with the colour that they take over the background
def draw_outlines(canvas, level, opacity, under):
    entries = []
    swatch = lambda colour: tuple(under[channel] + (colour[channel] - under[channel]) * opacity for channel in range(3))
    if not level.macros.is_empty():
        canvas.fill(level.macros, COLOURS["macro"], opacity)
        canvas.frame(level.macros, COLOURS["outline"])
        entries.append(("swatch", swatch(COLOURS["macro"]), "macro"))
    for name, box in level.blocks:
        canvas.fill(db.Region(box), COLOURS["block"], opacity)
        canvas.frame(db.Region(box), COLOURS["outline"], 1.5)
    if level.blocks:
        entries.append(("swatch", swatch(COLOURS["block"]), "hardened slice (abstract)"))
    return entries


def label_blocks(canvas, level):
    for name, box in level.blocks:
        x, y = canvas.at(box.center())
        canvas.text(name, x - 5 * len(name), y + 8, COLOURS["outline"], TEXT_PX + 3)


# LAYOUT PICTURE
def layout_picture(arguments, level, canvas):
    # Standard-cell area (taps included) per bin, drawn at pixel size
    bin_dbu = BIN_UM / level.layout.dbu
    density = canvas.coverage(level.cells, bin_dbu)
    rows = numpy.minimum((numpy.arange(canvas.rows) * canvas.scale / bin_dbu).astype(int), density.shape[0] - 1)
    columns = numpy.minimum((numpy.arange(canvas.columns) * canvas.scale / bin_dbu).astype(int),
                            density.shape[1] - 1)
    canvas.image[MARGIN:MARGIN + canvas.rows, MARGIN:MARGIN + canvas.columns] = ramp(density[rows][:, columns],
                                                                                    DENSITY_RAMP)
    entries = [("ramp", DENSITY_RAMP, f"standard-cell area per {BIN_UM:g} um bin")]

    # Wire area per pixel, stretched between its 5th and 99th percentile, is drawn as a diagonal hatch that darkens
    # with the routing, so that the cell density stays readable between its lines
    if arguments.signal:
        wires = sum(canvas.coverage(level.region(layer, 0))[:canvas.rows, :canvas.columns]
                    for layer in arguments.signal)
        if not numpy.any(wires > 0):
            sys.exit(f"picture: {arguments.def_file} has no signal wiring on {' '.join(arguments.signal)}")
        low, high = numpy.percentile(wires[wires > 0], [5, 99])
        canvas.paint(hatch(canvas.rows, canvas.columns) * (wires - low) / (high - low), COLOURS["signal"], 0.9)
        entries.append(("hatch", COLOURS["signal"],
                        f"signal wires {arguments.signal[0]}-{arguments.signal[-1]}, darker where denser"))

    entries += draw_outlines(canvas, level, 0.9, (255, 255, 255))
    for layer in arguments.power:
        straps = level.region(layer, 100)
        if straps.is_empty():
            sys.exit(f"picture: {arguments.def_file} has no special wiring on {layer}")
        canvas.fill(straps, COLOURS[layer], 0.65)
        entries.append(("swatch", COLOURS[layer], f"{layer} power strap"))
    canvas.frame(db.Region(level.die), COLOURS["outline"])
    label_blocks(canvas, level)
    legend(canvas, [arguments.title], entries)


# CONGESTION PICTURE
# global_route writes one item per direction for each gcell with overflow, in the text format of the detailed
# router's violation reports, and writes no file when no overflow is left
def read_congestion(path):
    with open(path) as report:
        text = report.read()
    pattern = re.compile(r"violation type: (Horizontal|Vertical) congestion\s+srcs:[^\n]*\s+comment: capacity:(\d+) "
                         r"usage:(\d+) overflow:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    items = [(found.group(1), int(found.group(4)), tuple(float(value) for value in found.groups()[4:]))
             for found in pattern.finditer(text)]
    if not items or text.count("violation type:") != len(items):
        sys.exit(f"picture: {path} holds {text.count('violation type:')} items, {len(items)} of them read")
    return items


def congestion_picture(arguments, level, canvas):
    items = read_congestion(arguments.report)
    canvas.fill(db.Region(level.die), BACKGROUND)
    entries = draw_outlines(canvas, level, 0.4, BACKGROUND)

    overflow = {}
    for direction, count, box in items:
        key = tuple(int(round(value / level.layout.dbu)) for value in box)
        overflow[key] = overflow.get(key, 0) + count
    for low, high, colour in OVERFLOW_CLASSES:
        region = db.Region()
        for box, count in overflow.items():
            if count >= low and (high is None or count < high):
                region.insert(db.Box(*box))
        canvas.fill(region, colour)
        label = f"overflow {low}+" if high is None else f"overflow {low}" if high == low + 1 else \
            f"overflow {low}-{high - 1}"
        entries.append(("swatch", colour, label))
    canvas.frame(db.Region(level.die), COLOURS["outline"])
    label_blocks(canvas, level)

    horizontal = sum(count for direction, count, _ in items if direction == "Horizontal")
    vertical = sum(count for direction, count, _ in items if direction == "Vertical")
    summary = f"{len(overflow)} gcells with overflow, total {horizontal} horizontal and {vertical} vertical"
    legend(canvas, [arguments.title, summary], entries)


def main():
    parser = argparse.ArgumentParser(description="Layout and congestion pictures for the README and the run records")
    parser.add_argument("kind", choices=["layout", "congestion"])
    parser.add_argument("def_file", metavar="DEF", help="DEF of the level (for congestion, its floorplan)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", required=True, help="first legend line, naming the run and stage")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a block that the DEF places")
    parser.add_argument("--power", nargs="*", default=[], help="power strap layers")
    parser.add_argument("--signal", nargs="*", default=[], help="signal routing layers")
    parser.add_argument("--report", help="congestion report of global_route")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()
    if arguments.kind == "congestion" and not (arguments.report and os.path.exists(arguments.report)):
        sys.exit(f"picture: no congestion report {arguments.report} (global_route writes none without overflow)")

    level = Level(arguments.def_file, arguments.lef)
    canvas = Canvas(level.die, arguments.width)
    (layout_picture if arguments.kind == "layout" else congestion_picture)(arguments, level, canvas)
    canvas.write(arguments.png)


if __name__ == "__main__":
    main()
