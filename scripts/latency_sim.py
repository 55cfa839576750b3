#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# latency_sim.py : latency simulation of the final netlist
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import shutil
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_flush  # noqa: E402
from scan_flush import say  # noqa: E402

REPOSITORY = scan_flush.REPOSITORY
BENCH      = REPOSITORY / "tests/grade/latency_tb.sv"
MODELS     = REPOSITORY / "models"

LATENCY      = 82
BLANK_LENGTH = 118
SAMPLES      = 256
CLK_Q_CYCLES = 4

# Three syncs, a few, some tens and some hundreds of cycles after rst_n, each
# in another residue modulo 4 so that each meets the divider in another phase
OFFSETS = (13, 46, 303)

BENCH_LINE = re.compile(
    r"^BENCH timing (\d+) offset (\d+) clk_q (\d+) sync_out (-?\d+) first (-?\d+) measured (\d+)"
    r" min (-?\d+) max (-?\d+) wrong (\d+) gaps (\d+)$")


class LatencyError(Exception):
    pass


def fail(reason):
    raise LatencyError(reason)


# ============================================================================
# Sources
# ============================================================================

def netlist_sources(netlist, work, log):
    cells = scan_flush.netlist_cells(netlist)
    say(log, f"netlist  {netlist}, {sum(cells.values())} cells, zero-delay cell models")
    return [*scan_flush.write_models(cells, work, log), netlist]


def design_sources(design, log):
    if not design.is_file():
        fail(f"no design description {design}")
    files = [REPOSITORY / name for name in json.loads(design.read_text())["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"{design.name} names missing files: {', '.join(missing)}")
    say(log, f"design   {design}, {len(files)} RTL files")
    return [*sorted(MODELS.glob("*.sv")), *files]


# ============================================================================
# Simulation
# ============================================================================

# Unreset registers start at random values, so that only the resets make the
# outputs known.
def simulate(sources, arguments, work, log):
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    jobs = str(arguments.jobs)
    scan_flush.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                    "-j", jobs, "--build-jobs", jobs,
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                    "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                    "--top-module", "latency_tb", "-Mdir", str(objects), *map(str, sources), str(BENCH)],
                   work / "build.log", arguments.timeout)
    plusargs = [f"+half_ns={arguments.half_ns}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    plusargs += [f"+offset{index}={offset}" for index, offset in enumerate(arguments.offsets)]
    say(log, f"clock    clk_f half period {arguments.half_ns} ns, seed {arguments.seed}")
    return scan_flush.run([str(objects / "Vlatency_tb"), *plusargs], work / "simulate.log", arguments.timeout)


# ============================================================================
# Results
# ============================================================================

def judge(output, offsets, work, log):
    results = {}
    for line in output.splitlines():
        if line.startswith("BENCH ERROR"):
            fail(line[len("BENCH ERROR: "):])
        match = BENCH_LINE.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if "BENCH DONE" not in output or sorted(results) != list(range(len(offsets))):
        fail(f"simulation ended without a result for every timing, see {work / 'simulate.log'}")

    problems = []
    stretches = {}
    for index in range(len(offsets)):
        offset, longest, sync_out, first, measured, low, high, wrong, gaps = results[index]
        stretch = longest - CLK_Q_CYCLES
        found = []
        if not 0 <= stretch < CLK_Q_CYCLES:
            found.append(f"longest clk_q cycle around the sync {longest} clk_f cycles")
        elif stretch in stretches.values():
            found.append(f"meets the divider in the phase of another timing (stretch {stretch})")
        stretches[index] = stretch
        if sync_out != LATENCY:
            found.append(f"sync_out after {sync_out} cycles, specified {LATENCY}")
        if first != BLANK_LENGTH:
            found.append(f"dout starts {first} cycles after the sync, specified {BLANK_LENGTH}")
        if measured < SAMPLES:
            found.append(f"only {measured} output samples")
        if wrong or gaps:
            found.append(f"{wrong} words that are no delayed input and {gaps} blanked cycles")
        if high < 0:
            found.append("no delayed input on dout")
        elif low != high:
            found.append(f"dout latency varies from {low} to {high}")
        elif low != LATENCY:
            found.append(f"dout latency {low}, specified {LATENCY}")
        latency = "none" if high < 0 else f"{low:3d}" if low == high else f"{low}-{high}"
        say(log, f"timing {index}  sync {offset:4d} cycles after rst_n  divider stretch {stretch}"
                 f"  sync_out {sync_out:3d}  dout from {first:4d}  latency {latency}"
                 f" over {measured} samples  {'FAIL' if found else 'pass'}")
        if found:
            problems.append(f"timing {index}: {', '.join(found)}")
    if problems:
        fail("; ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--design")
    parser.add_argument("--work", required=True)
    parser.add_argument("--half-ns", type=float, required=True)
    parser.add_argument("--offsets", type=lambda text: [int(value) for value in text.split(",")], default=OFFSETS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    with open(work / "latency_sim.log", "w") as log:
        verdict = "LATENCY SIM PASS"
        try:
            if arguments.netlist:
                sources = netlist_sources(pathlib.Path(arguments.netlist), work, log)
            else:
                sources = design_sources(pathlib.Path(arguments.design), log)
            judge(simulate(sources, arguments, work, log), arguments.offsets, work, log)
        except (LatencyError, scan_flush.FlushError) as error:
            verdict = f"LATENCY SIM FAIL: {error}"
        except Exception as error:
            verdict = f"LATENCY SIM FAIL: {type(error).__name__}: {error}"
        say(log, f"run time {time.monotonic() - started:.0f} s")
        say(log, verdict)
    return 0 if verdict == "LATENCY SIM PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
