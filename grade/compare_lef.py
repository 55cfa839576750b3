#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py : block abstract compared with a reference LEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(reason):
    print(f"LEF CHECK FAIL: {reason}")
    sys.exit(1)


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    header = {}
    pins = {}
    order = []
    obstructions = []
    section = None
    layer = None
    for number, raw in enumerate(body.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if section is None:
            if keyword in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                header[keyword] = " ".join(words[1:])
            elif keyword == "PIN":
                section = words[1]
                order.append(section)
                pins[section] = {"DIRECTION": None, "USE": None, "shapes": []}
            elif keyword == "OBS":
                section = "OBS"
            else:
                fail(f"{path}: cannot read '{line}' in macro {name}")
        elif section == "OBS":
            if keyword == "END":
                section = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                obstructions.append((layer, tuple(float(value) for value in words[1:5])))
            else:
                fail(f"{path}: cannot read '{line}' in the obstructions")
        else:
            pin = pins[section]
            if keyword == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword] = words[1]
            elif keyword in ("PORT", "END"):
                continue
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            else:
                fail(f"{path}: cannot read '{line}' in pin {section}")
    if section is not None:
        fail(f"{path}: section {section} has no end")
    return {"name": name, "header": header, "pins": pins, "order": order, "obstructions": obstructions}


def move_pin(path, pin, out):
    text = open(path).read()
    pattern = re.compile(r"(  PIN " + re.escape(pin) + r"\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", re.S)
    match = pattern.search(text)
    if not match:
        fail(f"{path} has no pin {pin}")
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    moved = f"{match.group(1)}{x0:g} {y0 + 0.144:g} {x1:g} {y1 + 0.144:g}"
    open(out, "w").write(text[: match.start()] + moved + text[match.end():])
    print(f"moved pin {pin} by 0.144 um north in {out}")


def compare(reference_path, lef_path):
    reference = read_lef(reference_path)
    lef = read_lef(lef_path)
    misses = []
    if reference["name"] != lef["name"]:
        misses.append(f"macro {lef['name']}, reference {reference['name']}")
    for key in sorted(set(reference["header"]) | set(lef["header"])):
        if reference["header"].get(key) != lef["header"].get(key):
            misses.append(f"{key} {lef['header'].get(key)}, reference {reference['header'].get(key)}")
    if reference["order"] != lef["order"]:
        misses.append("pin order differs")
    for pin in reference["order"]:
        if pin not in lef["pins"]:
            misses.append(f"pin {pin} is missing")
            continue
        for key in ("DIRECTION", "USE", "SHAPE"):
            if reference["pins"][pin].get(key) != lef["pins"][pin].get(key):
                misses.append(f"pin {pin} {key} {lef['pins'][pin].get(key)}, reference {reference['pins'][pin].get(key)}")
        if reference["pins"][pin]["shapes"] != lef["pins"][pin]["shapes"]:
            misses.append(f"pin {pin} shapes {lef['pins'][pin]['shapes']}, reference {reference['pins'][pin]['shapes']}")
    for pin in lef["order"]:
        if pin not in reference["pins"]:
            misses.append(f"pin {pin} is not in the reference")
    if reference["obstructions"] != lef["obstructions"]:
        misses.append(f"obstructions differ ({len(lef['obstructions'])} shapes, reference {len(reference['obstructions'])})")
    print(f"reference {reference_path}: {len(reference['order'])} pins, {len(reference['obstructions'])} obstruction shapes, "
          f"size {reference['header'].get('SIZE')}")
    print(f"compared  {lef_path}: {len(lef['order'])} pins, {len(lef['obstructions'])} obstruction shapes, "
          f"size {lef['header'].get('SIZE')}")
    for miss in misses:
        print(f"LEF MISS: {miss}")
    if misses:
        fail(f"{len(misses)} differences from the reference")
    print("LEF CHECK PASS: outline, pins, pin order and obstructions equal the reference")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--move-pin")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.move_pin:
        if not arguments.out:
            fail("--move-pin needs --out")
        move_pin(arguments.lef, arguments.move_pin, arguments.out)
    elif arguments.reference:
        compare(arguments.reference, arguments.lef)
    else:
        fail("give --reference or --move-pin")


if __name__ == "__main__":
    main()
