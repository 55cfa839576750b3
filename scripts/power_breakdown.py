#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : workload power by unit and clock domain
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import sys
import tomllib

TOLERANCE = 0.001
MAP_COLUMNS = ["instance", "master", "kind", "x0", "y0", "x1", "y1", "unit", "unit_rule",
               "unit_shares", "domain", "domain_rule", "domain_shares"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DOMAINS = ["clk_f", "clk_h", "clk_q", "aclk"]


class BreakdownError(Exception):
    pass


def fail(reason):
    raise BreakdownError(reason)


def read_table(path, columns):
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
        rows.append((number, fields))
    return rows


def parse_shares(path, number, text):
    shares = {}
    for item in text.split():
        label, _, weight = item.rpartition(":")
        try:
            shares[label] = float(weight)
        except ValueError:
            fail(f"{path} line {number}: unreadable share '{item}'")
    if not shares or abs(sum(shares.values()) - 1.0) > 1e-4:
        fail(f"{path} line {number}: shares '{text}' do not sum to one")
    return shares


# ============================================================================
# Inputs
# ============================================================================

def read_map(path):
    instances = {}
    for number, fields in read_table(path, MAP_COLUMNS):
        row = dict(zip(MAP_COLUMNS, fields))
        row["unit_shares"] = parse_shares(path, number, row["unit_shares"])
        row["domain_shares"] = parse_shares(path, number, row["domain_shares"])
        instances[row["instance"]] = row
    return instances


def read_power(path):
    power = []
    for number, fields in read_table(path, POWER_COLUMNS):
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: unreadable power in '{' '.join(fields)}'")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path} line {number}: the parts do not add up to the total")
        power.append((fields[0], fields[1], values))
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_macro_power(config_path):
    """Power that sign-off adds to each instance of a macro, in mW, by master."""
    added = {}
    pending = [config_path]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"no file {path}")
        try:
            config = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        includes = config.get("include", [])
        pending += [pathlib.Path(name) for name in ([includes] if isinstance(includes, str) else includes)]
        added.update(config.get("power", {}).get("macro_mw", {}))
    return added


def read_signoff_total(path):
    if not path.is_file():
        fail(f"no file {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["power_mw"]), float(figures.get("macro_power_mw", "nan"))
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power_mw figure ({error})")


# ============================================================================
# Sums
# ============================================================================

def add(table, label, column, value):
    table.setdefault(label, {}).setdefault(column, 0.0)
    table[label][column] += value


def breakdown(power, instances, macro_power):
    units = {}
    domains = {}
    missing = []
    for name, cell, (internal, switching, leakage, total) in power:
        row = instances.get(name)
        if row is None:
            missing.append(name)
            add(units, "unattributed", "total", total * 1e3)
            add(domains, "unattributed", "total", total * 1e3)
            continue
        if row["master"] != cell:
            fail(f"{name} is {cell} in the power table but {row['master']} in the unit map")
        kind = row["kind"]
        milliwatts = {"internal": internal * 1e3, "switching": switching * 1e3, "leakage": leakage * 1e3}
        total_mw = total * 1e3
        if kind == "macro":
            extra = macro_power.get(cell)
            if extra is None:
                fail(f"macro {name} ({cell}) has no added power in the sign-off configuration")
            milliwatts["added"] = extra
            total_mw += extra
        column = {"macro": "ram", "clock": "clock"}.get(kind, "logic")

        add(units, row["unit"], "cells", 1)
        for unit, share in row["unit_shares"].items():
            add(units, unit, column, total_mw * share)
            add(units, unit, "total", total_mw * share)

        domain_shares = {"RAM macros": 1.0} if kind == "macro" else row["domain_shares"]
        for domain, share in domain_shares.items():
            for part, value in milliwatts.items():
                add(domains, domain, part, value * share)
            add(domains, domain, "total", total_mw * share)
            if kind == "clock":
                add(domains, domain, "clock", total_mw * share)
    return units, domains, missing


# ============================================================================
# Report
# ============================================================================

def unit_lines(units, total):
    lines = [f"{'Unit':<24}{'Cells':>8}{'Logic':>10}{'Clock':>10}{'RAM':>10}{'Total':>10}{'Share':>8}",
             f"{'':<24}{'':>8}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'%':>8}"]
    order = sorted((label for label in units if label not in ("physical", "unattributed")),
                   key=lambda label: -units[label]["total"])
    for label in order + ["physical", "unattributed"]:
        row = units.get(label, {})
        ram = row.get("ram", 0.0)
        name = {"physical": "fill, taps, decaps"}.get(label, label)
        lines.append(f"{name:<24}{int(row.get('cells', 0)):>8}{row.get('logic', 0.0):>10.3f}"
                     f"{row.get('clock', 0.0):>10.3f}{ram:>9.3f}{'*' if ram else ' '}"
                     f"{row.get('total', 0.0):>10.3f}{100 * row.get('total', 0.0) / total:>8.1f}")
    lines.append(f"{'Total':<24}{sum(int(row.get('cells', 0)) for row in units.values()):>8}"
                 f"{sum(row.get('logic', 0.0) for row in units.values()):>10.3f}"
                 f"{sum(row.get('clock', 0.0) for row in units.values()):>10.3f}"
                 f"{sum(row.get('ram', 0.0) for row in units.values()):>9.3f}*"
                 f"{total:>10.3f}{100.0:>8.1f}")
    return lines


def domain_lines(domains, total):
    parts = ["internal", "switching", "leakage", "added", "total", "clock"]
    lines = [f"{'Domain':<24}{'Internal':>10}{'Switching':>11}{'Leakage':>10}{'Added':>10}{'Total':>10}{'Share':>8}"
             f"{'Clock tree':>12}",
             f"{'':<24}{'mW':>10}{'mW':>11}{'mW':>10}{'mW':>10}{'mW':>10}{'%':>8}{'mW':>12}"]
    others = sorted(label for label in domains if label not in DOMAINS + ["RAM macros", "physical", "unattributed"])
    for label in DOMAINS + others + ["RAM macros", "physical", "unattributed"] + ["Total"]:
        if label == "Total":
            row = {part: sum(item.get(part, 0.0) for item in domains.values()) for part in parts}
        else:
            row = domains.get(label, {})
        name = {"physical": "fill, taps, decaps", "RAM macros": "RAM macros (clk_h) *"}.get(label, label)
        lines.append(f"{name:<24}{row.get('internal', 0.0):>10.3f}{row.get('switching', 0.0):>11.3f}"
                     f"{row.get('leakage', 0.0):>10.3f}{row.get('added', 0.0):>10.3f}{row.get('total', 0.0):>10.3f}"
                     f"{100 * row.get('total', 0.0) / total:>8.1f}{row.get('clock', 0.0):>12.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, type=pathlib.Path, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, type=pathlib.Path, help="sign-off's report.json")
    parser.add_argument("--map", required=True, type=pathlib.Path, help="unit map from unit_map.tcl")
    parser.add_argument("--config", required=True, type=pathlib.Path, help="sign-off configuration")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        macro_power = read_macro_power(arguments.config)
        signoff_total, signoff_macros = read_signoff_total(arguments.report)
        instances = read_map(arguments.map)
        power = read_power(arguments.power)
        units, domains, missing = breakdown(power, instances, macro_power)
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1

    unit_total = sum(row.get("total", 0.0) for row in units.values())
    domain_total = sum(row.get("total", 0.0) for row in domains.values())
    ram_total = sum(row.get("ram", 0.0) for row in units.values())
    lines = [
        f"Power at the workload by unit and by clock domain, written by scripts/power_breakdown.py (make power-breakdown)",
        f"Per-instance power: {arguments.power}; total checked against power_mw in {arguments.report}",
        "",
        "Registers, RAMs and cells named after a unit belong to that unit. Every other cell (synthesized",
        "logic, repair and hold buffers, clock tree cells) is shared among the units of the registers and",
        "RAM pins that its output reaches through logic and buffers, in proportion to their number; clock",
        "tree cells thus go by the net they drive, dummy clock loads by the net they load. Cells that reach",
        "no register go by the registers that drive them, and the few left by the nearest named register.",
        "Registers belong to the clock at their clock pin and clock tree cells to the clock they pass;",
        "other cells are shared among the clocks of the registers they reach, as above. The domains come",
        "from an openroad session on the final database with the functional constraints.",
        "* RAM power is an estimate: the RAM models have one typical-only view, and sign-off adds the",
        "  configured power of each macro (the Added column) to what their Liberty gives.",
        "",
    ]
    lines += unit_lines(units, unit_total) + [""] + domain_lines(domains, domain_total) + [""]
    lines.append(f"Sign-off power_mw {signoff_total:.3f} mW (macros {signoff_macros:.3f} mW); "
                 f"by unit {unit_total:.3f} mW, by domain {domain_total:.3f} mW (RAM {ram_total:.3f} mW)")

    failures = []
    if missing:
        failures.append(f"{len(missing)} instances are not in the unit map, first {missing[0]}")
    for table, label in ((units, "unit"), (domains, "domain")):
        if "unattributed" in table:
            count = int(table.get("unattributed", {}).get("cells", 0))
            failures.append(f"power left unattributed by {label} ({count} cells)")
    for total, label in ((unit_total, "unit"), (domain_total, "domain")):
        if abs(total - signoff_total) > TOLERANCE * signoff_total:
            failures.append(f"the {label} total {total:.3f} mW is not sign-off's {signoff_total:.3f} mW within 0.1%")

    lines += [f"POWER BREAKDOWN FAIL: {failure}" for failure in failures]
    lines.append("POWER BREAKDOWN FAIL" if failures else "POWER BREAKDOWN PASS")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
