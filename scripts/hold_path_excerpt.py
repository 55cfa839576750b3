#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_path_excerpt.py : worst hold path of each mode from a sign-off run
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("run")
    parser.add_argument("out")
    parser.add_argument("--corner", default="FF")
    options = parser.parse_args()
    lines = [
        f"Worst hold path of each mode at {options.corner}, run {options.run}, from sign-off's",
        f"report timing/MODE/{options.corner}/hold.rpt in {options.signoff_out}; times in ns.",
        "Written by scripts/hold_path_excerpt.py. Paths into a RAM pin rest on the RAM's",
        "typical-only timing view and are estimates.",
    ]
    for mode in ("func", "shift"):
        path = f"{options.signoff_out}/timing/{mode}/{options.corner}/hold.rpt"
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"EXCERPT FAIL: {error}")
        worst = None
        for block in re.split(r"\n(?=Startpoint: )", text):
            match = re.search(r"(-?\d+\.\d+)\s+slack", block)
            if match and (worst is None or float(match.group(1)) < worst[0]):
                worst = (float(match.group(1)), block)
        if worst is None:
            sys.exit(f"EXCERPT FAIL: {path} holds no path with a slack")
        lines += ["", f"==== mode {mode}, corner {options.corner}, worst hold slack {worst[0] * 1000:.2f} ps ====",
                  worst[1].rstrip()]
    with open(options.out, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
