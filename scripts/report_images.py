#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_images.py : placement by unit and routing congestion pictures
# ----------------------------------------------------------------------------

import argparse
import pathlib
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

MAP_COLUMNS = ["instance", "master", "kind", "x0", "y0", "x1", "y1", "unit", "unit_rule",
               "unit_shares", "domain", "domain_rule", "domain_shares"]
CONGESTION_COLUMNS = ["x0", "y0", "x1", "y1", "h_usage", "h_capacity", "v_usage", "v_capacity"]

# Units take these colours west to east; greys are kept for cells of no unit
UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
                0xbcbd22, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94, 0xf7b6d2,
                0xdbdb8d, 0x9edae5]
GREYS = {"clock": (0x707070, "clock tree"), "buffer": (0xa8a8a8, "repair and port buffers"),
         "physical": (0xe4e4e4, "fill, taps, decaps")}

# Usage in tenths of capacity, then over capacity
HEAT_COLOURS = [0xf7fbff, 0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c,
                0xbd0026, 0x800026, 0x3f007d]

WIDTH = 900
TEXT = 2.6
BLACK = 0x000000


class ImageError(Exception):
    pass


def fail(reason):
    raise ImageError(reason)


def read_table(path, columns, numeric):
    if not path.is_file():
        fail(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(columns)}: '{line[:80]}'")
        row = dict(zip(columns, fields))
        try:
            for column in numeric:
                row[column] = float(row[column])
        except ValueError:
            fail(f"{path} line {number}: unreadable number in '{line[:80]}'")
        rows.append(row)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


# ============================================================================
# Drawing
# ============================================================================

class Canvas:
    """A layout of coloured boxes and text, rendered by a headless KLayout view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.layers = []

    def layer(self, colour, filled=True):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, filled))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, height=TEXT, vertical=False, centred=False):
        text = db.DText(string, db.DTrans(1 if vertical else 0, False, db.DVector(x, y)))
        text.size = height
        if centred:
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def render(self, box, width=WIDTH):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, colour, filled in self.layers:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if filled else 1
            properties.width = 0 if filled else 1
            view.insert_layer(view.end_layers(), properties)
        height = int(width * box.height() / box.width()) + 1
        view.zoom_box(box)
        return view.get_pixels_with_options(width, height, 0, 1, 0.0, box)


def write_png(pixels, path):
    path.parent.mkdir(parents=True, exist_ok=True)
    pixels.write_png(str(path))
    print(f"REPORT IMAGES: wrote {path}, {pixels.width()} x {pixels.height()} px, {path.stat().st_size} bytes")


def stack(upper, lower):
    """The two pictures one above the other, on white."""
    width = max(upper.width(), lower.width())
    joined = lay.PixelBuffer(width, upper.height() + lower.height())
    joined.fill(0xffffffff)
    for y in range(upper.height()):
        for x in range(upper.width()):
            joined.set_pixel(x, y, upper.pixel(x, y))
    for y in range(lower.height()):
        for x in range(lower.width()):
            joined.set_pixel(x, upper.height() + y, lower.pixel(x, y))
    return joined


def macro_label(name):
    parts = [part for part in name.split(".") if part not in ("u_macro", "u_engine")]
    return ".".join(parts[-2:])


def draw_macros(canvas, rows, frame, lettering):
    for row in rows:
        if row["kind"] != "macro":
            continue
        x0, y0, x1, y1 = row["x0"], row["y0"], row["x1"], row["y1"]
        canvas.box(frame, x0, y0, x1, y1)
        vertical = y1 - y0 > x1 - x0
        label = macro_label(row["instance"])
        height = min(TEXT * 0.85, 0.9 * max(x1 - x0, y1 - y0) / (0.8 * len(label)))
        canvas.text(lettering, label, (x0 + x1) / 2, (y0 + y1) / 2, height, vertical=vertical, centred=True)


def die_box(rows):
    return db.DBox(min(row["x0"] for row in rows), min(row["y0"] for row in rows),
                   max(row["x1"] for row in rows), max(row["y1"] for row in rows))


def draw_frame(canvas, frame, die):
    canvas.box(frame, die.left, die.bottom, die.right, die.top)


# ============================================================================
# Placement by unit
# ============================================================================

def placement(arguments):
    rows = read_table(arguments.map, MAP_COLUMNS, ("x0", "y0", "x1", "y1"))
    die = die_box(rows)

    # Units west to east by the mean place of their registers
    places = {}
    for row in rows:
        if row["kind"] == "register" and row["unit_rule"] == "name":
            places.setdefault(row["unit"], []).append(((row["x0"] + row["x1"]) / 2, (row["y0"] + row["y1"]) / 2))
    if not places:
        fail(f"{arguments.map} names no register of any unit")
    units = sorted(places, key=lambda unit: statistics.mean(x for x, _ in places[unit]))
    if len(units) > len(UNIT_COLOURS):
        fail(f"{len(units)} units but only {len(UNIT_COLOURS)} colours")

    canvas = Canvas()
    grey_layers = {kind: canvas.layer(colour) for kind, (colour, _) in GREYS.items()}
    unit_layers = {unit: canvas.layer(colour) for unit, colour in zip(units, UNIT_COLOURS)}
    frame = canvas.layer(BLACK, filled=False)
    lettering = canvas.layer(BLACK)

    # Cells of a unit in its colour; clock tree and repair cells that no
    # name puts in a unit, and fill, in grey
    cells = {unit: [] for unit in units}
    for row in rows:
        kind = row["kind"]
        if kind == "macro":
            continue
        if kind in GREYS and row["unit_rule"] != "name":
            layer = grey_layers[kind]
        elif row["unit"] in unit_layers:
            layer = unit_layers[row["unit"]]
            cells[row["unit"]].append(row)
        else:
            fail(f"{row['instance']} has no unit ({row['unit']})")
        canvas.box(layer, row["x0"], row["y0"], row["x1"], row["y1"])
    draw_macros(canvas, rows, frame, lettering)
    draw_frame(canvas, frame, die)

    # Title and legend
    canvas.text(lettering, f"{arguments.run}: final placement by unit", die.left, die.top + 2.0, TEXT * 1.3)
    entries = [(unit_layers[unit], unit) for unit in units] + \
              [(grey_layers[kind], label) for kind, (_, label) in GREYS.items()]
    columns = 4
    column_width = die.width() / columns
    per_column = -(-len(entries) // columns)
    for index, (layer, label) in enumerate(entries):
        x = die.left + (index // per_column) * column_width
        y = die.bottom - 6.0 - (index % per_column) * (TEXT * 1.7)
        canvas.box(layer, x, y, x + TEXT * 1.6, y + TEXT)
        canvas.box(frame, x, y, x + TEXT * 1.6, y + TEXT)
        canvas.text(lettering, label, x + TEXT * 2.2, y)
    note = "Logic goes with the unit of the registers it drives; RAMs are outlined."
    canvas.text(lettering, note, die.left, die.bottom - 6.0 - per_column * TEXT * 1.7 - 1.0)
    bottom = die.bottom - 6.0 - per_column * TEXT * 1.7 - 3.0

    box = db.DBox(die.left - 2, bottom, die.right + 2, die.top + 6.5)
    write_png(canvas.render(box), arguments.out)

    # Where each unit lies, for the floorplan text
    lines = [f"Unit places on {arguments.map}: cells by majority unit, x and y in um from the lower left corner of the die",
             f"{'Unit':<22}{'Cells':>8}{'x 10%':>8}{'x mean':>8}{'x 90%':>8}{'y 10%':>8}{'y mean':>8}{'y 90%':>8}"]
    for unit in units:
        xs = sorted((row["x0"] + row["x1"]) / 2 for row in cells[unit])
        ys = sorted((row["y0"] + row["y1"]) / 2 for row in cells[unit])
        decile = lambda values, fraction: values[int(fraction * (len(values) - 1))]
        lines.append(f"{unit:<22}{len(xs):>8}{decile(xs, 0.1):>8.1f}{statistics.mean(xs):>8.1f}{decile(xs, 0.9):>8.1f}"
                     f"{decile(ys, 0.1):>8.1f}{statistics.mean(ys):>8.1f}{decile(ys, 0.9):>8.1f}")
    for row in rows:
        if row["kind"] == "macro":
            lines.append(f"macro {row['instance']:<56} x {row['x0']:6.1f} to {row['x1']:6.1f}, y {row['y0']:6.1f} to {row['y1']:6.1f}")
    if arguments.places:
        arguments.places.write_text("\n".join(lines) + "\n")
        print(f"REPORT IMAGES: wrote {arguments.places}")
    print("\n".join(lines))


# ============================================================================
# Routing congestion
# ============================================================================

def congestion(arguments):
    gcells = read_table(arguments.congestion, CONGESTION_COLUMNS, CONGESTION_COLUMNS)
    rows = read_table(arguments.map, MAP_COLUMNS, ("x0", "y0", "x1", "y1"))
    if not arguments.routed.is_file():
        fail(f"no file {arguments.routed}")
    routed = lay.PixelBuffer.read_png(str(arguments.routed))
    die = die_box(gcells)

    canvas = Canvas()
    heat_layers = [canvas.layer(colour) for colour in HEAT_COLOURS]
    blocked = canvas.layer(GREYS["physical"][0])
    frame = canvas.layer(BLACK, filled=False)
    lettering = canvas.layer(BLACK)

    # The RAMs block the lower layers, so their gcells are left out
    macros = [db.DBox(row["x0"], row["y0"], row["x1"], row["y1"]) for row in rows if row["kind"] == "macro"]
    for macro in macros:
        canvas.box(blocked, macro.left, macro.bottom, macro.right, macro.top)

    # The larger of the horizontal and the vertical usage over capacity
    worst = {"h": 0.0, "v": 0.0}
    counts = {"shown": 0, "full": 0, "over": 0}
    for gcell in gcells:
        centre = db.DPoint((gcell["x0"] + gcell["x1"]) / 2, (gcell["y0"] + gcell["y1"]) / 2)
        if any(macro.contains(centre) for macro in macros):
            continue
        ratios = []
        for direction in "hv":
            capacity = gcell[f"{direction}_capacity"]
            usage = gcell[f"{direction}_usage"]
            if capacity > 0:
                ratios.append(usage / capacity)
                worst[direction] = max(worst[direction], usage / capacity)
            elif usage > 0:
                ratios.append(2.0)
        if not ratios:
            continue
        ratio = max(ratios)
        counts["shown"] += 1
        counts["full"] += ratio >= 0.9
        counts["over"] += ratio > 1.0
        band = len(HEAT_COLOURS) - 1 if ratio > 1.0 else min(int(ratio * 10), 9)
        canvas.box(heat_layers[band], gcell["x0"], gcell["y0"], gcell["x1"], gcell["y1"])
    if not counts["shown"]:
        fail(f"{arguments.congestion} has no gcell with routing capacity outside the RAMs")
    draw_macros(canvas, rows, frame, lettering)
    draw_frame(canvas, frame, die)

    # Title, scale and the routed layout below
    canvas.text(lettering, f"{arguments.run}: usage over capacity per gcell after global routing, worse direction",
                die.left, die.top + 2.0, TEXT * 1.1)
    scale_y = die.bottom - 7.0
    for band, layer in enumerate(heat_layers):
        x = die.left + band * 12.0
        canvas.box(layer, x, scale_y, x + 12.0, scale_y + 3.0)
        label = "over" if band == len(heat_layers) - 1 else f"{band * 10}%"
        canvas.text(lettering, label, x, scale_y - TEXT - 1.0)
    canvas.box(frame, die.left, scale_y, die.left + 12.0 * len(heat_layers), scale_y + 3.0)
    summary = (f"Outside the RAMs: peak {100 * worst['h']:.0f}% horizontal, {100 * worst['v']:.0f}% vertical, "
               f"{counts['full']} of {counts['shown']} gcells at 90% or more, {counts['over']} over")
    canvas.text(lettering, summary, die.left, scale_y - 2 * TEXT - 3.0)
    canvas.text(lettering, "Routed layout, M2 to M7", die.left, scale_y - 3 * TEXT - 7.0)
    bottom = scale_y - 3 * TEXT - 8.0

    box = db.DBox(die.left - 2, bottom, die.right + 2, die.top + 6.5)
    heat = canvas.render(box, routed.width())
    write_png(stack(heat, routed), arguments.out)
    print(f"REPORT IMAGES: {summary}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("placement")
    units.add_argument("--map", required=True, type=pathlib.Path)
    units.add_argument("--run", required=True, help="name of the run in the title")
    units.add_argument("--out", required=True, type=pathlib.Path)
    units.add_argument("--places", type=pathlib.Path)
    heat = commands.add_parser("congestion")
    heat.add_argument("--congestion", required=True, type=pathlib.Path)
    heat.add_argument("--map", required=True, type=pathlib.Path)
    heat.add_argument("--routed", required=True, type=pathlib.Path)
    heat.add_argument("--run", required=True, help="name of the run in the title")
    heat.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        {"placement": placement, "congestion": congestion}[arguments.command](arguments)
    except ImageError as error:
        print(f"REPORT IMAGES FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
