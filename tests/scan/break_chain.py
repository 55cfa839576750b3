#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py : writes a netlist with one broken scan chain
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN       = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)")
FIRST     = re.compile(r"^chain\s+(\d+)\s+clock\s+\S+\s+length\s+(\d+)\s+first\s+(\S+)\s")


def scan_flops(text):
    flops = {}
    for match in SCAN_FLOP.finditer(text):
        name = match.group(1).lstrip("\\")
        pins = {}
        for pin in PIN.finditer(match.group(2)):
            start = match.start(2) + pin.start(2)
            pins[pin.group(1)] = (pin.group(2), start, start + len(pin.group(2)))
        flops[name] = pins
    if not flops:
        sys.exit("no scan flops in the netlist")
    return flops


def reconnect(text, changes):
    # last span first, so that the earlier offsets stay valid
    for (net, start, end) in sorted(changes, key=lambda change: change[1], reverse=True):
        if net.startswith("\\") and text[end] != " ":
            net += " "
        text = text[:start] + net + text[end:]
    return text


# ============================================================================
# Cases
# ============================================================================

# Take SI of a flop from the flop two places up, so the flop between drops
# out of the chain and the chain is one shorter.
def skip_flop(text, flops, chains):
    driver = {pins["QN"][0]: name for name, pins in flops.items() if "QN" in pins}
    for name, pins in flops.items():
        if "SI" not in pins:
            continue
        middle = driver.get(pins["SI"][0])
        if middle is None or middle == name:
            continue
        upstream = driver.get(flops[middle].get("SI", ("",))[0])
        if upstream is None or upstream in (name, middle):
            continue
        print(f"skip: {name} takes SI from {upstream}, {middle} leaves its chain")
        _, start, end = pins["SI"]
        return reconnect(text, [(flops[upstream]["QN"][0], start, end)])
    sys.exit("no three scan flops in a row without a buffer between them")


# Swap the scan inputs of the first flops of two chains, of one length where
# the report has such a pair. Only the pattern then tells the chains apart,
# as lengths and polarity still agree.
def cross_chains(text, flops, chains):
    by_length = {}
    for index, length, first in chains:
        by_length.setdefault(length, []).append((index, first))
    pairs = [members for members in by_length.values() if len(members) > 1]
    if pairs:
        (index_a, first_a), (index_b, first_b) = pairs[0][:2]
    elif len(chains) > 1:
        (index_a, _, first_a), (index_b, _, first_b) = chains[:2]
    else:
        sys.exit("the report lists fewer than two chains")
    si_a = flops[first_a]["SI"]
    si_b = flops[first_b]["SI"]
    print(f"cross: chains {index_a} and {index_b} swap the scan inputs of {first_a} and {first_b}")
    return reconnect(text, [(si_b[0], si_a[1], si_a[2]), (si_a[0], si_b[1], si_b[2])])


# Exchange two neighbouring flops of a chain, each taking the other's place.
# Length, polarity and pattern still agree, so only the stitch order tells.
def swap_flops(text, flops, chains, order):
    chain = chains[0][0]
    elements = [element for element in order if element[0] == chain]
    for position in range(10, len(elements) - 2):
        window = elements[position:position + 3]
        if all(element[2] == "flop" for element in window):
            break
    else:
        sys.exit(f"no three flops in a row in chain {chain}")
    first, second, third = (flops[element[4]] for element in window)
    print(f"swap: chain {chain} positions {position} and {position + 1} exchange {window[0][4]} and {window[1][4]}")
    return reconnect(text, [
        (first["SI"][0], second["SI"][1], second["SI"][2]),
        (second["QN"][0], first["SI"][1], first["SI"][2]),
        (first["QN"][0], third["SI"][1], third["SI"][2]),
    ])


CASES = {"skip": skip_flop, "cross": cross_chains, "swap": swap_flops}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    chains = []
    for line in pathlib.Path(arguments.chains).read_text().splitlines():
        match = FIRST.match(line)
        if match:
            chains.append((int(match.group(1)), int(match.group(2)), match.group(3).replace("\\", "")))
    order_path = pathlib.Path(arguments.order or pathlib.Path(arguments.chains).parent / "scan_order.txt")
    order = []
    for line in order_path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and not line.startswith("#"):
            order.append((int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4].replace("\\", "")))
    if not order:
        sys.exit(f"{order_path} lists no chain elements")
    if arguments.case == "swap":
        broken = swap_flops(text, scan_flops(text), chains, order)
    else:
        broken = CASES[arguments.case](text, scan_flops(text), chains)

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(broken)


if __name__ == "__main__":
    main()
