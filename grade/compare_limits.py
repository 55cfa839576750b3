#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_limits.py : grade limits against the locked limits
# ----------------------------------------------------------------------------

import argparse
import math
import sys
import tomllib

GRADE_MHZ = 1228.8
BASE_MHZ  = 1105.92

# The only figures the grade may change
CHANGED = {
    "power.macro_mw.fakeram_256x64",
    "power.macro_mw.fakeregfile_64x64",
    "timing.clock[clk_f].period_ns",
    "timing.clock[clk_f].uncertainty_ns",
    "timing.clock[clk_h].period_ns",
    "timing.clock[clk_h].uncertainty_ns",
    "timing.clock[clk_q].period_ns",
    "timing.clock[clk_q].uncertainty_ns",
    "goal[bench_throughput_msps].min",
}


def fail(reason):
    print(f"LIMITS CHECK FAIL: {reason}")
    sys.exit(1)


def read(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# Keys as dotted paths; entries of a list of tables by their name or figure
def flatten(value, prefix, out):
    if isinstance(value, dict):
        for key, item in value.items():
            flatten(item, f"{prefix}.{key}" if prefix else key, out)
    elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
        for index, item in enumerate(value):
            label = item.get("name", item.get("figure", index))
            if isinstance(label, str) and "modes" in item and label == "*":
                label = f"*:{','.join(item['modes'])}"
            key = f"{prefix}[{label}]"
            if key in out or any(name.startswith(key + ".") for name in out):
                fail(f"two entries {key}")
            flatten(item, key, out)
    else:
        out[prefix] = value
    return out


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--locked", required=True)
    parser.add_argument("--grade", required=True)
    arguments = parser.parse_args()
    locked = flatten(read(arguments.locked), "", {})
    grade = flatten(read(arguments.grade), "", {})
    misses = []

    for key in sorted(set(locked) | set(grade)):
        before = locked.get(key, "(absent)")
        after = grade.get(key, "(absent)")
        if key in CHANGED:
            if before == after:
                misses.append(f"{key} is the locked {before}, not the grade's")
            else:
                print(f"changed  {key:40s} {before!s:>18} -> {after}")
        elif before != after:
            misses.append(f"{key} is {after}, locked {before}")

    # The grade's own figures
    period = {}
    for clock, ratio in (("clk_f", 1), ("clk_h", 2), ("clk_q", 4)):
        exact = ratio * 1000.0 / GRADE_MHZ
        value = grade.get(f"timing.clock[{clock}].period_ns")
        if not isinstance(value, (int, float)) or abs(value - exact) > 0.5e-6:
            misses.append(f"timing.clock[{clock}].period_ns {value}, grade {exact:.6f}")
            continue
        period[clock] = value
        uncertainty = grade.get(f"timing.clock[{clock}].uncertainty_ns")
        least = round_up(0.03 * exact * 1e4, 1) / 1e4
        if not isinstance(uncertainty, list) or len(uncertainty) != 2 or uncertainty[1] < least - 1e-12:
            misses.append(f"timing.clock[{clock}].uncertainty_ns {uncertainty}, setup under 3% rounded up ({least})")
        else:
            print(f"clock    {clock}: period {value} ns, setup uncertainty {uncertainty[1]} ns, 3% rounded up {least:.4f} ns")
    for macro in ("fakeram_256x64", "fakeregfile_64x64"):
        key = f"power.macro_mw.{macro}"
        least = round_up(locked.get(key, 0) * GRADE_MHZ / BASE_MHZ * 100, 1) / 100
        if not isinstance(grade.get(key), (int, float)) or grade[key] < least - 1e-9:
            misses.append(f"{key} {grade.get(key)}, scaled to the clock {least}")
    throughput = grade.get("goal[bench_throughput_msps].min")
    if not isinstance(throughput, (int, float)) or throughput < GRADE_MHZ:
        misses.append(f"goal[bench_throughput_msps].min {throughput}, grade {GRADE_MHZ}")

    for miss in misses:
        print(f"LIMITS MISS: {miss}")
    if misses:
        fail(f"{len(misses)} differences not allowed for the grade")
    print(f"LIMITS CHECK PASS: {len(locked)} locked figures, {len(CHANGED)} changed for the grade, the rest equal")


if __name__ == "__main__":
    main()
