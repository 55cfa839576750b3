#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py : worst setup and hold slack by path class
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

COLUMNS = ["class", "slack", "launch", "capture", "startpoint", "endpoint", "risk"]


class ClassError(Exception):
    pass


def read_classes(path):
    if not path.is_file():
        raise ClassError(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ClassError(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ClassError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["slack"]:
            try:
                float(row["slack"])
            except ValueError:
                raise ClassError(f"{path} line {number}: unreadable slack '{row['slack']}'")
        rows[row["class"]] = row
    if not rows:
        raise ClassError(f"{path} holds no class")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, type=pathlib.Path, help="classes of the slow session")
    parser.add_argument("--hold", required=True, type=pathlib.Path, help="classes of the fast session")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        setup = read_classes(arguments.setup)
        hold = read_classes(arguments.hold)
        if list(setup) != list(hold):
            raise ClassError(f"{arguments.setup} and {arguments.hold} list different classes")
    except ClassError as error:
        print(f"PATH CLASSES FAIL: {error}")
        return 1

    lines = [
        "Worst slack by path class, written by scripts/path_classes.py (make path-report)",
        "Setup in func at SS and hold in func at FF, in ps; the paths are in paths_func_SS.txt and paths_func_FF.txt.",
        "A register class counts paths between registers and RAMs only. 'no path' means that the class",
        "has no check of that kind, such as hold on a bounded crossing or an asynchronous reset.",
        "",
        f"{'Class':<28}{'Setup SS':>10}{'Hold FF':>10}   Known risk",
    ]
    for name in setup:
        risks = [f"{row['risk']} ({check})" for row, check in ((setup[name], "setup"), (hold[name], "hold")) if row["risk"]]
        values = [row["slack"] or "no path" for row in (setup[name], hold[name])]
        lines.append(f"{name:<28}{values[0]:>10}{values[1]:>10}   {', '.join(risks)}".rstrip())
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
