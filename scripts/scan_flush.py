#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py : scan chain flush simulation on the final netlist
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
BENCH      = REPOSITORY / "tests/scan/scan_flush_tb.sv"
MODELS     = REPOSITORY / "models"
PLATFORM   = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CHAINS     = 8
SHIFT_SPAN = 3

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_FLAVOURS = {"L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

REPORT_LINE = re.compile(
    r"^chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s*$")
BENCH_LINE = re.compile(
    r"^BENCH chain (\d+) length (\d+) compared (\d+) errors (\d+) unknown (\d+)"
    r" found (-?\d+) invert ([01])$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CELL_BODY = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)")
ORDER_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(flop|lockup)\s+(\S+)\s+(\S+)\s*$")

# Cells that pass the scan bit along between two elements, input to output
PASS_CELLS = (("BUF", "A", "Y", False), ("HB", "A", "Y", False), ("INV", "A", "Y", True))
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


class FlushError(Exception):
    pass


def fail(reason):
    raise FlushError(reason)


# ============================================================================
# Chain report
# ============================================================================

def read_chains(path):
    if not path.is_file():
        fail(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            fail(f"{path.name} line {number} not understood: {line.strip()}")
        index = int(match.group(1))
        if index in chains:
            fail(f"{path.name} lists chain {index} twice")
        chains[index] = {"clock": match.group(2), "length": int(match.group(3))}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path.name} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# ============================================================================
# Stitch order
# ============================================================================

def plain(name):
    return name.replace("\\", "").strip()


def read_order(path, chains):
    if not path.is_file():
        fail(f"no stitch order {path}")
    order = {index: [] for index in chains}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ORDER_LINE.match(line)
        if not match:
            fail(f"{path.name} line {number} not understood: {line.strip()}")
        index, position = int(match.group(1)), int(match.group(2))
        if index not in order:
            fail(f"{path.name} line {number} names chain {index}, which the chain report lacks")
        if position != len(order[index]):
            fail(f"{path.name} line {number} gives position {position} of chain {index} out of turn")
        order[index].append((match.group(3), plain(match.group(5))))
    for index, elements in order.items():
        flops = sum(1 for kind, _ in elements if kind == "flop")
        if flops != chains[index]["length"]:
            fail(f"{path.name} holds {flops} flops of chain {index}, the chain report {chains[index]['length']}")
    return order


# Each chain is traced back from its scan_out port to its scan_in port
# through buffers, inverters and lockup latches, and every element must
# stand where the stitch report puts it.
def check_order(netlist, order, log):
    text = netlist.read_text()
    driver = {}
    cells = {}
    for match in CELL_BODY.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        if cell in KEYWORDS:
            continue
        pins = {pin.group(1): plain(pin.group(2)) for pin in PIN.finditer(match.group(3))}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)

    problems = []
    for index, expected in order.items():
        found = []
        net = f"scan_out[{index}]"
        inversions = 0
        steps = 0
        while net != f"scan_in[{index}]":
            steps += 1
            if len(found) > len(expected) + 1 or steps > 20 * (len(expected) + 10) or net not in driver:
                break
            name, pin = driver[net]
            cell, pins = cells[name]
            if cell.startswith("SDF") and pin == "QN":
                found.append(("flop", name))
                net = pins.get("SI", "")
            elif cell.startswith("DLL") and pin == "Q":
                found.append(("lockup", name))
                net = pins.get("D", "")
            else:
                passing = [entry for entry in PASS_CELLS if cell.startswith(entry[0]) and pin == entry[2]]
                if not passing:
                    break
                net = pins.get(passing[0][1], "")
                inversions += passing[0][3]
        found.reverse()
        if net != f"scan_in[{index}]":
            where = driver.get(net, ("no driver", ""))
            problems.append(f"chain {index} does not reach scan_in[{index}]: net {net or '(none)'} comes from"
                            f" {where[0]} {where[1]} after {len(found)} elements")
            continue
        if inversions:
            problems.append(f"chain {index} passes {inversions} inverters between its elements")
        mismatch = next((position for position, (want, have) in enumerate(zip(expected, found)) if want != have), None)
        if mismatch is None and len(found) != len(expected):
            mismatch = min(len(found), len(expected))
        lockups = sum(1 for kind, _ in found if kind == "lockup")
        if mismatch is None:
            say(log, f"order    chain {index}  {len(found) - lockups} flops and {lockups} lockup latches as stitched")
            continue
        want = " ".join(expected[mismatch]) if mismatch < len(expected) else "the chain's end"
        have = " ".join(found[mismatch]) if mismatch < len(found) else "the chain's end"
        problems.append(f"chain {index} position {mismatch} holds {have}, the stitch report gives {want}")
    if problems:
        fail("; ".join(problems))


# ============================================================================
# Netlist cells
# ============================================================================

def netlist_cells(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    if not re.search(r"^\s*module\s+dpd\b", text, re.M):
        fail(f"{path} holds no module dpd")
    counts = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        counts[cell] = counts.get(cell, 0) + 1
    if not counts:
        fail(f"{path} holds no cell instances")
    return counts


# ============================================================================
# Cell models
# ============================================================================

def liberty_files():
    files = []
    for flavour in LIBERTY_FLAVOURS.values():
        for group in LIBERTY_GROUPS:
            found = sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {flavour} TT Liberty file, found {len(found)}")
            files.append(found[0])
    return files


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    return modules


def liberty_cell(files, cell):
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({cell})")
        if start >= 0:
            following = text.find("\n  cell (", start + 1)
            return text[start:following if following > 0 else len(text)]
    return None


def physical_only(cell):
    for lef in sorted((PLATFORM / "lef").glob("asap7sc7p5t_*_1x_*.lef")):
        text = lef.read_text()
        match = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
        if match:
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(1), re.M | re.S)
            return all(re.search(r"USE\s+(POWER|GROUND)", body) for _, body in pins)
    return False


ICG_MODEL = """module {cell} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_models(cells, work, log):
    files = liberty_files()
    kit_text = work / "kit_cells.v"
    commands = "read_liberty -ignore_miss_func " + " ".join(str(path) for path in files)
    commands += f"; write_verilog -noattr {kit_text}"
    run(["yosys", "-q", "-p", commands], work / "yosys.log", 300)
    kit = split_modules(kit_text.read_text())

    # project models, one module per file
    project = {}
    for path in sorted(MODELS.glob("*.sv")):
        for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.M):
            project[name] = path

    # The kit Liberty gives the logic cells. The clock gates carry no function
    # there and the RAMs are macros, so those come from the project's models.
    chosen_kit = []
    chosen_project = set()
    generated = []
    sources = {"kit Liberty": 0, "project models": 0, "kit clock gates": 0, "physical only": 0}
    for cell in sorted(cells):
        if cell == "dpd":
            continue
        if cell in kit:
            chosen_kit.append(kit[cell])
            sources["kit Liberty"] += 1
        elif cell in project:
            chosen_project.add(project[cell])
            sources["project models"] += 1
        elif (body := liberty_cell(files, cell)) and "clock_gating_integrated_cell : latch_posedge_precontrol" in body:
            generated.append(ICG_MODEL.format(cell=cell))
            sources["kit clock gates"] += 1
        elif physical_only(cell):
            generated.append(f"module {cell} ();\nendmodule\n")
            sources["physical only"] += 1
        else:
            fail(f"no simulation model for cell {cell}")

    cell_file = work / "cells.v"
    cell_file.write_text("\n".join(chosen_kit + generated))
    summary = ", ".join(f"{count} {source}" for source, count in sources.items() if count)
    say(log, f"models   {summary}")
    return [cell_file] + sorted(chosen_project)


# ============================================================================
# Tools
# ============================================================================

def say(log, line):
    print(line, flush=True)
    log.write(line + "\n")
    log.flush()


# A tool that runs too long is stopped with its whole process group, since
# verilator leaves make and the compiler running otherwise.
def run(command, output, timeout):
    try:
        with open(output, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                returncode = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                fail(f"{command[0]} timed out after {timeout} s, see {output}")
    except OSError as error:
        fail(f"{command[0]} cannot run: {error}")
    if returncode != 0:
        tail = output.read_text().strip().splitlines()[-3:]
        fail(f"{command[0]} exited with {returncode}: {' | '.join(tail)}")
    return output.read_text()


def simulate_verilator(sources, plusargs, work, arguments):
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)

    # The C++ is built at -O0. That takes a third of the default build time,
    # and the flush still runs in under a second.
    jobs = str(arguments.jobs)
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
         "-j", jobs, "--build-jobs", jobs,
         "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--top-module", "scan_flush_tb", "-Mdir", str(objects), *sources],
        work / "build.log", arguments.timeout)
    return run([str(objects / "Vscan_flush_tb"), *plusargs], work / "simulate.log", arguments.timeout)


def simulate_icarus(sources, plusargs, work, arguments):
    simulation = work / "scan_flush.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_flush_tb", *sources],
        work / "build.log", arguments.timeout)
    return run(["vvp", "-n", str(simulation), *plusargs], work / "simulate.log", arguments.timeout)


# ============================================================================
# Flush
# ============================================================================

def flush(arguments, log):
    started = time.monotonic()
    netlist = pathlib.Path(arguments.netlist)
    report = pathlib.Path(arguments.chains) if arguments.chains else netlist.parent / "reports/scan_chains.txt"
    work = pathlib.Path(arguments.work)

    chains = read_chains(report)
    cells = netlist_cells(netlist)
    lengths = [chains[index]["length"] for index in range(CHAINS)]

    # the chains must hold every scan flop
    scan_flops = sum(count for cell, count in cells.items() if cell.startswith("SDF"))
    other_flops = {cell: count for cell, count in cells.items() if re.match(r"^(DFF|DHL)", cell)}
    others = ", ".join(f"{count} {cell}" for cell, count in sorted(other_flops.items())) or "none"
    say(log, f"netlist  {netlist}, {sum(cells.values())} cells, {scan_flops} scan flops, off chains: {others}")
    say(log, f"report   {report}, {len(chains)} chains, {sum(lengths)} flops")
    if scan_flops == 0:
        fail("netlist has no scan flops")
    if sum(lengths) != scan_flops:
        fail(f"chain report holds {sum(lengths)} flops, netlist has {scan_flops} scan flops")

    # The broken-chain cases of the simulation leave the order check out
    if arguments.no_order:
        say(log, "order    not checked (--no-order)")
    else:
        order_report = pathlib.Path(arguments.order) if arguments.order else report.parent / "scan_order.txt"
        check_order(netlist, read_order(order_report, chains), log)

    sources = write_models(cells, work, log)

    # Two lengths of the longest chain are compared after it has filled
    cycles = SHIFT_SPAN * max(lengths)
    plusargs = [f"+cycles={cycles}"] + [f"+length{index}={length}" for index, length in enumerate(lengths)]
    sources = [*map(str, sources), str(netlist), str(BENCH)]
    if arguments.simulator == "verilator":
        output = simulate_verilator(sources, plusargs, work, arguments)
    else:
        output = simulate_icarus(sources, plusargs, work, arguments)

    results = {}
    for line in output.splitlines():
        if line.startswith("BENCH ERROR"):
            fail(line[len("BENCH ERROR: "):])
        match = BENCH_LINE.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if "BENCH DONE" not in output or sorted(results) != list(range(CHAINS)):
        fail(f"simulation ended without a result for every chain, see {work / 'simulate.log'}")

    # per chain summary
    problems = []
    for index in range(CHAINS):
        length, compared, errors, unknown, found, invert = results[index]
        chain = chains[index]
        if length != chain["length"]:
            fail(f"bench ran chain {index} with length {length}, report gives {chain['length']}")
        good = errors == 0 and unknown == 0 and found == length
        polarity = "inverting" if invert else "direct"
        returned = f"{found:5d}  {polarity:<9}" if found >= 0 else f"{'none':>5}  {'':<9}"
        unknown_text = f"{unknown:5d}" if arguments.simulator == "icarus" else f"{'-':>5}"
        say(log, f"chain {index}  clock {chain['clock']:<6}  length {length:5d}  compared {compared:5d}"
                 f"  errors {errors:5d}  unknown {unknown_text}  returns after {returned}"
                 f"  {'pass' if good else 'FAIL'}")
        if good:
            continue
        if found < 0:
            problems.append(f"chain {index} never gives back its pattern")
        elif found != length:
            problems.append(f"chain {index} gives back its pattern after {found} cycles, not {length}")
        elif invert != length % 2:
            problems.append(f"chain {index} gives back its pattern {polarity}, against {length} inverting flops")
        elif unknown:
            problems.append(f"chain {index} shifts out {unknown} unknown bits")
        else:
            problems.append(f"chain {index} has {errors} wrong bits")

    say(log, f"run time {time.monotonic() - started:.0f} s")
    if problems:
        fail("; ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--order")
    parser.add_argument("--no-order", action="store_true")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "scan_flush.log", "w") as log:
        try:
            flush(arguments, log)
        except FlushError as error:
            say(log, f"SCAN FLUSH FAIL: {error}")
            return 1
        except Exception as error:
            say(log, f"SCAN FLUSH FAIL: {type(error).__name__}: {error}")
            return 1
        say(log, "SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
