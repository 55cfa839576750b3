# ----------------------------------------------------------------------------
# floorplan_image.py : RAMs, units and pins drawn from a DEF
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import pathlib
import re
import statistics
import sys

import klayout.db as db

from report_images import BLACK, GREYS, TEXT, UNIT_COLOURS, Canvas, ImageError, fail, macro_label

WIDTH          = 900
MACRO_FILL     = 0xfff4c8
EDGE           = 0.45
TICK           = 2.6
PIN_WIDTH      = 0.18
CLUSTER_GAP    = 5.0
CHARACTER      = 0.85
LEGEND_COLUMNS = 4
GREY_LABELS    = {"clock": "clock tree", "buffer": "hold and repair buffers", "physical": "fill, taps, decaps"}

# Interfaces by port name, in legend order
INTERFACES = [
    ("stream in",         re.compile(r"din|sync_in"),              0x0047ab),
    ("stream out",        re.compile(r"dout|sync_out"),            0xc8102e),
    ("AXI4-Lite",         re.compile(r"s_axi_\w+"),                0x00875a),
    ("clocks and resets", re.compile(r"clk_f|aclk|rst_n|aresetn"), 0x000000),
    ("scan",              re.compile(r"scan_\w+"),                 0x8a2be2),
]

PHYSICAL_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)")
UNIT_NAME       = re.compile(r"(u_[A-Za-z0-9_]+)\.")
SYNTHESIZED     = re.compile(r"_[0-9]+_|eco[0-9]*_cell_[0-9]+")
SIDES           = {"W": "west", "E": "east", "N": "north", "S": "south"}


# ============================================================================
# LEF and DEF
# ============================================================================

def read_lef(paths):
    """Size, class and output pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macro = masters.setdefault(name, {"size": None, "class": "", "outputs": set()})
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                    macro["outputs"].add(pin)
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return masters


def statements(lines, end):
    """The statements of one DEF section, each as the list of its lines."""
    statement = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            return
        if stripped.startswith("- "):
            statement = []
        statement.append(stripped)
        if stripped.endswith(";"):
            yield statement


def read_def(path):
    design = {"die": None, "components": [], "pins": [], "nets": []}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = db.DBox(*numbers[:4])
            elif words[0] == "COMPONENTS":
                for statement in statements(lines, "END COMPONENTS"):
                    design["components"].append(component(" ".join(statement), scale))
            elif words[0] == "PINS":
                for statement in statements(lines, "END PINS"):
                    design["pins"].append(pin(" ".join(statement), scale))
            elif words[0] == "NETS":
                for statement in statements(lines, "END NETS"):
                    design["nets"].append(net(statement))
    if design["die"] is None or not design["components"]:
        fail(f"{path} holds no die area or no components")
    return design


def component(text, scale):
    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        fail(f"unplaced or unreadable component: '{text[:80]}'")
    name, master, x, y, orient = match.groups()
    return {"name": name.replace("\\", ""), "master": master, "x": int(x) / scale, "y": int(y) / scale,
            "turned": orient in ("E", "W", "FE", "FW")}


def pin(text, scale):
    name = text.split()[1]
    use = re.search(r"\+ USE (\w+)", text)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    return {"name": name, "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(1)) / scale if place else None, "y": int(place.group(2)) / scale if place else None}


def net(lines):
    """Connections and use of a net; the wiring after them is skipped."""
    header = []
    for line in lines:
        if line.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW")):
            break
        header.append(line)
    text = " ".join(header)
    use = re.search(r"\+ USE (\w+)", text)
    connections = [(instance.replace("\\", ""), terminal)
                   for instance, terminal in re.findall(r"\( (\S+) (\S+) \)", text) if instance != "PIN"]
    return {"use": use.group(1) if use else "SIGNAL", "connections": connections}


# ============================================================================
# Units
# ============================================================================

def classify(design, masters):
    """Kind and unit of every component."""
    clocked = set()
    for item in design["nets"]:
        if item["use"] == "CLOCK":
            clocked.update(instance for instance, _ in item["connections"])

    for cell in design["components"]:
        master = masters.get(cell["master"])
        if master is None or master["size"] is None:
            fail(f"no LEF size for {cell['master']} of {cell['name']}")
        width, height = master["size"]
        if cell["turned"]:
            width, height = height, width
        cell["box"] = (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)

        name = cell["name"]
        unit = UNIT_NAME.match(name)
        cell["unit"] = unit.group(1) if unit else "scan_chains" if name.startswith("scan_lockup_") else None
        cell["named"] = cell["unit"] is not None
        if master["class"] == "BLOCK":
            cell["kind"] = "macro"
        elif PHYSICAL_MASTER.match(cell["master"]):
            cell["kind"] = "physical"
        elif cell["unit"]:
            cell["kind"] = "unit"
        elif name in clocked:
            cell["kind"] = "clock"
        elif SYNTHESIZED.fullmatch(name):
            cell["kind"] = "logic"
        else:
            cell["kind"] = "buffer"


def attribute(design, masters):
    """Synthesized logic takes the unit that most of the cells it drives
    belong to, through any depth of unnamed logic and buffers."""
    cells = {cell["name"]: cell for cell in design["components"]}
    sinks = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for item in design["nets"]:
        if item["use"] != "SIGNAL":
            continue
        outputs = [instance for instance, terminal in item["connections"]
                   if instance in cells and terminal in masters[cells[instance]["master"]]["outputs"]]
        inputs = [instance for instance, terminal in item["connections"]
                  if instance in cells and terminal not in masters[cells[instance]["master"]]["outputs"]]
        for driver in outputs:
            sinks[driver].extend(inputs)
        for sink in inputs:
            drivers[sink].extend(outputs)

    units = {name: cell["unit"] for name, cell in cells.items() if cell["unit"]}
    open_cells = [name for name, cell in cells.items() if cell["kind"] in ("logic", "buffer")]

    # Backwards from the named cells, one level of logic a pass, then
    # forwards for cells that drive none of them
    for neighbours in (sinks, drivers):
        while True:
            found = {}
            for name in open_cells:
                if name in units:
                    continue
                votes = collections.Counter(units[other] for other in neighbours[name] if other in units)
                if votes:
                    found[name] = max(sorted(votes), key=votes.get)
            if not found:
                break
            units.update(found)

    for name in open_cells:
        if cells[name]["kind"] == "logic" and name in units:
            cells[name]["unit"] = units[name]
            cells[name]["kind"] = "unit"


# ============================================================================
# Picture
# ============================================================================

def frame_box(canvas, layer, x0, y0, x1, y1, width):
    canvas.box(layer, x0, y0, x1, y0 + width)
    canvas.box(layer, x0, y1 - width, x1, y1)
    canvas.box(layer, x0, y0, x0 + width, y1)
    canvas.box(layer, x1 - width, y0, x1, y1)


def draw_cells(canvas, cells, units):
    grey_layers = {kind: canvas.layer(colour) for kind, (colour, _) in GREYS.items()}
    unit_layers = {unit: canvas.layer(colour) for unit, colour in zip(units, UNIT_COLOURS)}
    for cell in cells:
        if cell["kind"] == "unit":
            layer = unit_layers[cell["unit"]]
        else:
            layer = grey_layers[cell["kind"] if cell["kind"] in GREYS else "buffer"]
        canvas.box(layer, *cell["box"])
    return [(unit_layers[unit], unit) for unit in units] + \
           [(grey_layers[kind], GREY_LABELS[kind]) for kind in GREYS]


def draw_macros(canvas, macros, layer, ink):
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        canvas.box(layer, x0, y0, x1, y1)
        frame_box(canvas, ink, x0, y0, x1, y1, EDGE)
        label = macro_label(macro["name"])
        height = min(TEXT * 0.9, 0.9 * max(x1 - x0, y1 - y0) / (0.8 * len(label)))
        canvas.text(ink, label, (x0 + x1) / 2, (y0 + y1) / 2, height, vertical=y1 - y0 > x1 - x0, centred=True)
    return [(layer, "RAM macro")]


def pin_groups(pins, die):
    """Signal pins by interface, side and cluster along the side."""
    groups = collections.defaultdict(list)
    for item in pins:
        if item["use"] in ("POWER", "GROUND"):
            continue
        if item["x"] is None:
            fail(f"pin {item['name']} is not placed")
        base = re.sub(r"\[\d+\]$", "", item["name"])
        interface = next((label for label, pattern, _ in INTERFACES if pattern.fullmatch(base)), None)
        if interface is None:
            fail(f"pin {item['name']} belongs to no interface")
        distances = {"W": item["x"] - die.left, "E": die.right - item["x"],
                     "S": item["y"] - die.bottom, "N": die.top - item["y"]}
        side = min(distances, key=distances.get)
        along = item["y"] if side in "WE" else item["x"]
        groups[(interface, side)].append((along, item["name"], base))

    clusters = []
    for (interface, side), members in groups.items():
        members.sort()
        cluster = [members[0]]
        for member in members[1:]:
            if member[0] - cluster[-1][0] > CLUSTER_GAP:
                clusters.append((interface, side, cluster))
                cluster = []
            cluster.append(member)
        clusters.append((interface, side, cluster))
    return clusters


def cluster_label(members):
    if len(members) <= 2:
        return ", ".join(name for _, name, _ in members)
    bases = list(dict.fromkeys(base for _, _, base in members))
    if len(bases) > 6:
        return os.path.commonprefix(bases) + "*"
    return ", ".join(bases)


def draw_pins(canvas, pins, die):
    """Pins as ticks out of the die edge, each cluster named in the colour
    of its interface. Labels that would overlap go one row further out."""

    # Clock pins sit between the scan pins, so the first interfaces are
    # drawn on top
    layers = {label: canvas.layer(colour) for label, _, colour in reversed(INTERFACES)}
    rows = collections.defaultdict(list)
    sides = collections.defaultdict(set)
    for interface, side, members in sorted(pin_groups(pins, die), key=lambda group: group[2][0][0]):
        layer = layers[interface]
        sides[interface].add(SIDES[side])
        for along, _, _ in members:
            if side == "W":
                canvas.box(layer, die.left - TICK, along - PIN_WIDTH, die.left, along + PIN_WIDTH)
            elif side == "E":
                canvas.box(layer, die.right, along - PIN_WIDTH, die.right + TICK, along + PIN_WIDTH)
            elif side == "S":
                canvas.box(layer, along - PIN_WIDTH, die.bottom - TICK, along + PIN_WIDTH, die.bottom)
            else:
                canvas.box(layer, along - PIN_WIDTH, die.top, along + PIN_WIDTH, die.top + TICK)

        label = cluster_label(members)
        centre = (members[0][0] + members[-1][0]) / 2
        half = len(label) * TEXT * CHARACTER / 2
        row = 0
        while any(centre - half < end and start < centre + half for start, end in rows[(side, row)]):
            row += 1
        rows[(side, row)].append((centre - half - 1.0, centre + half + 1.0))
        offset = TICK + 2.0 + row * TEXT * 1.3
        if side == "W":
            canvas.text(layer, label, die.left - offset, centre, TEXT, vertical=True, centred=True)
        elif side == "E":
            canvas.text(layer, label, die.right + offset, centre, TEXT, vertical=True, centred=True)
        elif side == "S":
            canvas.text(layer, label, centre, die.bottom - offset, TEXT, centred=True)
        else:
            canvas.text(layer, label, centre, die.top + offset, TEXT, centred=True)

    depth = {side: 1 + max(row for (where, row) in rows if where == side) for side, _ in rows}
    margins = {side: TICK + 2.0 + depth.get(side, 0) * TEXT * 1.3 for side in "WENS"}
    entries = [(layers[label], f"{label}, {' and '.join(sorted(sides[label]))}")
               for label, _, _ in INTERFACES if label in sides]
    return entries, margins


def draw(design, run, out, width):
    die = design["die"]
    cells = [cell for cell in design["components"] if cell["kind"] != "macro"]
    macros = [cell for cell in design["components"] if cell["kind"] == "macro"]

    # Units west to east by the mean place of their named cells
    places = collections.defaultdict(list)
    for cell in cells:
        if cell["named"]:
            places[cell["unit"]].append((cell["box"][0] + cell["box"][2]) / 2)
    units = sorted(places, key=lambda unit: statistics.mean(places[unit]))
    if len(units) > len(UNIT_COLOURS):
        fail(f"{len(units)} units but only {len(UNIT_COLOURS)} colours")

    # Later layers are drawn over earlier ones
    canvas = Canvas()
    entries = draw_cells(canvas, cells, units)
    macro_layer = canvas.layer(MACRO_FILL)
    ink = canvas.layer(BLACK)
    entries += draw_macros(canvas, macros, macro_layer, ink)
    frame_box(canvas, ink, die.left, die.bottom, die.right, die.top, EDGE)
    pin_entries, margins = draw_pins(canvas, design["pins"], die)
    entries += pin_entries

    # Title and legend
    top = die.top + margins["N"] + 1.0
    canvas.text(ink, f"{run}: floorplan, cells by unit, RAMs and pins", die.left, top, TEXT * 1.3)
    per_column = -(-len(entries) // LEGEND_COLUMNS)
    start = die.bottom - margins["S"] - 3.0
    x = die.left
    for first in range(0, len(entries), per_column):
        column = entries[first:first + per_column]
        for index, (layer, label) in enumerate(column):
            y = start - index * TEXT * 1.7
            canvas.box(layer, x, y, x + TEXT * 1.6, y + TEXT)
            frame_box(canvas, ink, x, y, x + TEXT * 1.6, y + TEXT, 0.2)
            canvas.text(ink, label, x + TEXT * 2.2, y)
        x += TEXT * 4.5 + max(len(label) for _, label in column) * TEXT * CHARACTER
    bottom = start - per_column * TEXT * 1.7 - 1.0
    note = f"Die {die.width():.1f} x {die.height():.1f} um. Unnamed logic goes with the unit of the cells that it drives."
    canvas.text(ink, note, die.left, bottom)

    box = db.DBox(die.left - margins["W"] - 2.0, bottom - 2.0, die.right + margins["E"] + 2.0, top + TEXT * 1.6)
    pixels = canvas.render(box, width)
    out.parent.mkdir(parents=True, exist_ok=True)
    pixels.write_png(str(out))
    kinds = collections.Counter(cell["kind"] for cell in cells)
    print(f"FLOORPLAN IMAGE: {len(units)} units, {len(macros)} RAMs, " +
          ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"FLOORPLAN IMAGE: wrote {out}, {pixels.width()} x {pixels.height()} px, {out.stat().st_size} bytes")


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--run", help="name of the run in the title, by default the DEF's folder")
    parser.add_argument("--width", type=int, default=WIDTH)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    try:
        if not arguments.def_file.is_file():
            fail(f"no file {arguments.def_file}")
        masters = read_lef(sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))))
        design = read_def(arguments.def_file)
        classify(design, masters)
        attribute(design, masters)
        draw(design, arguments.run or arguments.def_file.absolute().parent.name, arguments.out, arguments.width)
    except ImageError as error:
        print(f"FLOORPLAN IMAGE FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
