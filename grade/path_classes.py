#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py : path classes at 1105.92 MHz and at the grade
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

COLUMNS = ["class", "kind", "check", "slack", "launch", "capture", "constraint", "window", "start", "end"]
KINDS = ("functional", "scan-only")
DATAPATH_CLOCKS = ("clk_f", "clk_h", "clk_q")

# Period and setup uncertainty in ps, at 1105.92 MHz and at 1228.8 MHz
CLOCKS = {
    #         period    setup    period    setup
    "clk_f": (904.224,   27.0,   813.802,   24.5),
    "clk_h": (1808.449,  54.0,   1627.604,  48.9),
    "clk_q": (3616.898, 108.0,   3255.208,  97.7),
    "aclk":  (1808.449,  54.0,   1808.449,  54.0),
}
RELEASE_PERIOD = CLOCKS["clk_f"][0]
GRADE_PERIOD = CLOCKS["clk_f"][2]

# Sign-off gives slack to 1 fs and the sessions to 0.1 ps
AGREEMENT_PS = 0.5
ESTIMATE_LIMIT_PS = 10.0
SETUP_ROLES = {"setup", "output setup", "latch setup", "recovery"}
HOLD_ROLES = {"hold", "output hold", "removal"}


class ClassError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ClassError(f"{where}: unreadable number '{text}'")


def read_classes(path, check):
    if not path.is_file():
        raise ClassError(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ClassError(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path} line {line_number}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ClassError(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["kind"] not in KINDS or row["check"] != check:
            raise ClassError(f"{where}: kind '{row['kind']}' and check '{row['check']}' are not a {check} row")
        if (row["class"], row["kind"]) in rows:
            raise ClassError(f"{where}: class '{row['class']}' is listed twice as {row['kind']}")
        if row["slack"]:
            row["slack"] = number(row["slack"], where)
            row["window"] = number(row["window"], where)
            if row["constraint"] not in ("clock", "max_delay"):
                raise ClassError(f"{where}: unknown constraint '{row['constraint']}'")
        elif any(row[column] for column in COLUMNS[4:]):
            raise ClassError(f"{where}: a row without slack names a path")
        else:
            row["slack"] = None
        rows[(row["class"], row["kind"])] = row
    if not rows:
        raise ClassError(f"{path} holds no class")
    return rows


# Shift-only paths, marked as the sessions mark them
def is_scan_only(start, end):
    if start.startswith(("scan_lockup_", "scan_in[")) or start in ("scan_en", "scan_mode"):
        return True
    if "/" not in end:
        return end.startswith("scan_out[")
    return end.startswith("scan_lockup_") or end.endswith("/SI")


# Sign-off's lines: slack SIDE ROLE IS_PORT SLACK_NS ENDPOINT STARTPOINT
def read_signoff(path, side):
    if not path.is_file():
        raise ClassError(f"no file {path}")
    roles = SETUP_ROLES if side == "max" else HOLD_ROLES
    endpoints = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ClassError(f"{path} does not close with its end line")
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        where = f"{path} line {line_number}"
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise ClassError(f"{where}: not a slack line of seven fields")
        if fields[1] != side:
            continue
        if fields[2] not in roles:
            raise ClassError(f"{where}: unknown {side} role '{fields[2]}'")
        slack = number(fields[4], where) * 1000.0
        endpoint, start = fields[5], fields[6]
        if endpoint not in endpoints or slack < endpoints[endpoint][0]:
            endpoints[endpoint] = (slack, start)
    functional = [(slack, start, end) for end, (slack, start) in endpoints.items() if not is_scan_only(start, end)]
    internal = [path for path in functional if "/" in path[1] and "/" in path[2]]
    if not internal:
        raise ClassError(f"{path} holds no functional {side} slack between registers")
    return endpoints, min(functional), min(internal)


# ============================================================================
# Shrink of a class
# ============================================================================

# Slack that a release 1.3 path loses at the grade, in ps
def shrink(row, where):
    window, launch, capture = row["window"], row["launch"], row["capture"]
    if row["constraint"] == "max_delay":
        if abs(window - RELEASE_PERIOD) < 0.05:
            return RELEASE_PERIOD - GRADE_PERIOD
        if abs(window - CLOCKS["aclk"][0]) < 0.05:
            return 0.0
        raise ClassError(f"{where}: bound {window} ps is neither a clk_f nor an aclk period")
    if launch in DATAPATH_CLOCKS and capture in DATAPATH_CLOCKS:
        ratio = GRADE_PERIOD / RELEASE_PERIOD
        half_periods = window / (RELEASE_PERIOD / 2)
    elif launch == "aclk" and capture == "aclk":
        ratio = 1.0
        half_periods = window / (CLOCKS["aclk"][0] / 2)
    else:
        raise ClassError(f"{where}: a clocked path from {launch} to {capture} has no known window")
    if abs(half_periods - round(half_periods)) > 0.001:
        raise ClassError(f"{where}: window {window} ps is no whole number of half periods")
    _, release_setup, _, grade_setup = CLOCKS[capture]
    return window * (1.0 - ratio) - (release_setup - grade_setup)


# ============================================================================
# Table
# ============================================================================

def value(number_or_none):
    return "no path" if number_or_none is None else f"{number_or_none:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Path classes at 1105.92 MHz and at the 1228.8 MHz grade")
    parser.add_argument("--run", required=True, help="name of the sign-off run whose parasitics were read")
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--classes", required=True, type=pathlib.Path, help="folder of the four session tables")
    parser.add_argument("--release-signoff", required=True, type=pathlib.Path, help="release 1.3's timing/func")
    parser.add_argument("--grade-signoff", required=True, type=pathlib.Path, help="the grade's timing/func")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        lines = build_table(arguments)
    except ClassError as error:
        print(f"PATH CLASSES FAIL: {error}")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def build_table(arguments):
    tables = {}
    for rate in ("1105", "1228"):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            tables[rate, check] = read_classes(arguments.classes / f"classes_{rate}_{corner}.tsv", check)
    names = list(dict.fromkeys(name for name, _ in tables["1105", "setup"]))
    for key, table in tables.items():
        if list(dict.fromkeys(name for name, _ in table)) != names:
            raise ClassError(f"the {key[0]} {key[1]} session lists other classes than the 1105 setup session")

    # Each rate's own clk_f window shows that its session read its own SDC
    for rate, period in (("1105", RELEASE_PERIOD), ("1228", GRADE_PERIOD)):
        row = tables[rate, "setup"].get(("clk_f to clk_f", "functional"))
        if row is None or row["slack"] is None or abs(row["window"] - period) > 0.05:
            raise ClassError(f"the {rate} setup session's clk_f to clk_f window is not {period} ps")

    # Every session against sign-off: the worst functional slack, the worst
    # between registers, and each row at its endpoint
    for rate, folder in (("1105", arguments.release_signoff), ("1228", arguments.grade_signoff)):
        for corner, check, side in (("SS", "setup", "max"), ("FF", "hold", "min")):
            endpoints, worst, worst_internal = read_signoff(folder / corner / "sta.tsv", side)
            rows = [row for row in tables[rate, check].values()
                    if row["kind"] == "functional" and row["slack"] is not None]
            internal = [row for row in rows if "/" in row["start"] and "/" in row["end"]]
            for title, theirs, ours in (("functional", worst, rows), ("register", worst_internal, internal)):
                best = min(ours, key=lambda row: row["slack"])
                if abs(best["slack"] - theirs[0]) > AGREEMENT_PS:
                    raise ClassError(f"{rate} {check}: worst {title} slack {best['slack']:.1f} ps ({best['end']}) "
                                     f"but sign-off's is {theirs[0]:.1f} ps ({theirs[2]})")
            for row in tables[rate, check].values():
                if row["slack"] is None:
                    continue
                if row["end"] not in endpoints:
                    raise ClassError(f"{rate} {check}: sign-off has no slack at {row['end']}")
                slack, start = endpoints[row["end"]]
                apart = slack - row["slack"]
                if apart > AGREEMENT_PS or (start == row["start"] and abs(apart) > AGREEMENT_PS):
                    raise ClassError(f"{rate} {check}: {row['end']} has {row['slack']:.1f} ps here "
                                     f"and {slack:.1f} ps in sign-off")

    # A class without any path keeps one row, a kind without a path in any
    # session none
    keys = []
    for name in names:
        found = [kind for kind in KINDS
                 if any((row := table.get((name, kind))) and row["slack"] is not None for table in tables.values())]
        keys += [(name, kind) for kind in found or ["functional"]]

    lines = [
        f"Path classes at 1105.92 MHz (release 1.3) and 1228.8 MHz (grade), written by grade/path_classes.py "
        f"(make grade-path-classes)",
        f"Run {arguments.run}: database {arguments.database}, parasitics {arguments.parasitics}, "
        f"sessions of grade/path_classes.tcl; func mode, setup at SS and hold at FF, slack in ps",
        "",
    ]
    header = (f"{'Class':<24}{'Kind':<11}{'Clocks':<14}{'Setup':>8}{'Shrink':>8}{'Estimate':>9}"
              f"{'Setup':>8}{'Diff':>7}{'Hold':>8}{'Hold':>8}  Flag")
    lines.append(header)
    lines.append(f"{'':<49}{'1105.92':>8}{'':>17}{'1228.8':>8}{'':>7}{'1105.92':>8}{'1228.8':>8}")
    moved_holds = []
    for name, kind in keys:
        release, grade, release_hold, grade_hold = (
            tables[key].get((name, kind))
            for key in (("1105", "setup"), ("1228", "setup"), ("1105", "hold"), ("1228", "hold")))
        release_slack = release["slack"] if release else None
        grade_slack = grade["slack"] if grade else None
        clocks = f"{release['launch']}>{release['capture']}" if release_slack is not None else ""
        shrink_text = estimate_text = difference_text = ""
        flags = []
        if release_slack is not None:
            loss = shrink(release, f"1105 setup, {name} ({kind})")
            estimate = release_slack - loss
            shrink_text, estimate_text = f"{loss:.1f}", f"{estimate:.1f}"
            if grade_slack is not None:
                difference = grade_slack - estimate
                difference_text = f"{difference:+.1f}"
                if abs(difference) > ESTIMATE_LIMIT_PS:
                    flags.append("off estimate")
        if grade_slack is not None and grade_slack < 0:
            flags.append("NEGATIVE")
        holds = [row["slack"] if row else None for row in (release_hold, grade_hold)]
        if None not in holds and abs(holds[0] - holds[1]) > 0.05:
            flags.append("hold moved")
            moved_holds.append((name, kind))
        lines.append(f"{name:<24}{kind:<11}{clocks:<14}{value(release_slack):>8}{shrink_text:>8}{estimate_text:>9}"
                     f"{value(grade_slack):>8}{difference_text:>7}{value(holds[0]):>8}{value(holds[1]):>8}"
                     f"  {', '.join(flags)}".rstrip())

    negative = [f"{name} ({kind})" for name, kind in keys
                if (row := tables["1228", "setup"].get((name, kind))) and row["slack"] is not None and row["slack"] < 0]
    lines += [
        "",
        "Shrink is the loss of the 1105.92 MHz path's own window at the grade less the drop in its capture clock's",
        "setup uncertainty, or the loss of a set_max_delay bound of one clk_f period. Estimate is the 1105.92 MHz",
        "slack less the shrink, Diff the grade's slack less the estimate. Classes overlap, and scan-only paths",
        "(out of a lockup latch or a scan input, into a lockup latch, an SI pin or a scan output) have rows of",
        "their own. 'no path' means no check of that kind, such as hold on a bounded crossing.",
        "Grade slack below zero: " + (", ".join(negative) if negative else "none") + ".",
    ]
    moved = [tables["1228", "hold"][key] for key in keys if key in moved_holds]
    if moved and all(row["start"].startswith("scan_lockup_") for row in moved):
        lines.append("Hold moved only out of lockup latches, which launch on the falling edge, half a period")
        lines.append("from the capture edge.")
    elif moved:
        lines.append("Hold moved at " + ", ".join(row["end"] for row in moved) + ".")
    for check in ("setup", "hold"):
        lines += ["", f"Worst {check} path of each row"]
        for name, kind in keys:
            paths = [(label, tables[rate, check].get((name, kind)))
                     for rate, label in (("1105", "1105.92"), ("1228", "1228.8"))]
            paths = [(label, row) for label, row in paths if row and row["slack"] is not None]
            ends = {(row["start"], row["end"]) for _, row in paths}
            if len(paths) == 2 and len(ends) == 1:
                paths = [("both", paths[1][1])]
            for label, row in paths:
                lines.append(f"{name + ', ' + kind:<36}{label:<8}{row['start']} -> {row['end']}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
