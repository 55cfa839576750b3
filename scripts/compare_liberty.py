#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_liberty.py : port arcs of two timing models of dpd, side by side
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def arcs(path):
    """{(pin, related_pin, timing_type, table): [values]} of one model"""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"LIBERTY COMPARE FAIL: cannot read {path}: {error}")
    found = {}
    pin = None
    in_timing = False
    related = ""
    kind = ""
    table = None
    depth = 0
    timing_depth = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        if re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            in_timing = True
            timing_depth = depth
            related = ""
            kind = ""
            values_seen = []
        if in_timing:
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            if match:
                kind = match.group(1)
            match = re.match(r"(\w+)\s*\(\s*[\w\"]*\s*\)\s*\{", stripped)
            if match and match.group(1) != "timing":
                table = match.group(1)
            match = re.match(r"values\s*\((.*)", stripped)
            if match:
                numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", match.group(1))
                if not numbers:
                    sys.exit(f"LIBERTY COMPARE FAIL: {path}:{number}: cannot read '{stripped}'")
                values_seen.append((table, [float(value) for value in numbers]))
        depth += stripped.count("{") - stripped.count("}")
        if in_timing and depth <= timing_depth:
            in_timing = False
            for table_name, values in values_seen:
                key = (pin, related, kind, table_name)
                if key in found:
                    found[key] = found[key] + values
                else:
                    found[key] = values
    if not found:
        sys.exit(f"LIBERTY COMPARE FAIL: {path} holds no timing arc")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--label", default="")
    options = parser.parse_args()
    old = arcs(options.old)
    new = arcs(options.new)
    missing = sorted(set(old) ^ set(new))
    for key in missing:
        side = options.old if key in old else options.new
        print(f"LIBERTY COMPARE MISS: arc {key} only in {side}")
    worst = {}
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            print(f"LIBERTY COMPARE MISS: arc {key} has {len(old[key])} values in one model, {len(new[key])} in the other")
            missing.append(key)
            continue
        change = max(abs(a - b) for a, b in zip(old[key], new[key]))
        kind = key[2]
        if kind not in worst or change > worst[kind][0]:
            worst[kind] = (change, key)
    label = f"{options.label}: " if options.label else ""
    print(f"{label}{len(old)} arcs in {options.old}, {len(new)} in {options.new}")
    for kind in sorted(worst):
        change, key = worst[kind]
        print(f"{label}{kind:24s} largest change {change:7.2f} ps  (pin {key[0]}, related {key[1] or '-'}, {key[3]})")
    if worst:
        change, key = max(worst.values())
        print(f"{label}largest change of any arc {change:.2f} ps (pin {key[0]}, {key[2]}, {key[3]})")
    if missing:
        print(f"LIBERTY COMPARE FAIL: {len(missing)} arcs differ in kind or count")
        return 1
    print("LIBERTY COMPARE DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
