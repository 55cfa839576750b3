#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# delay_dout.py : writes a netlist with dout one register late
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "scripts"))
from scan_flush import CELL_BODY, KEYWORDS, OUTPUT_PINS, PIN, plain  # noqa: E402

WIDTH      = 32
FLOP       = "DFFHQx4_ASAP7_75t_L"
PASS_CELLS = ("BUF", "HB", "INV")
EARLY      = "dout_early"
LATE       = "dout_late"


def drivers(text):
    driver = {}
    for match in CELL_BODY.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        if cell in KEYWORDS:
            continue
        pins = {pin.group(1): plain(pin.group(2)) for pin in PIN.finditer(match.group(3))}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, cell, pins)
    return driver


# The added flop takes the clock net of the output register that drives the
# bit, so that it sees the same edge in a zero-delay simulation.
def register_clock(driver, bit):
    net = f"dout[{bit}]"
    for _ in range(16):
        if net not in driver:
            sys.exit(f"net {net} on the way back from dout[{bit}] has no driver")
        name, cell, pins = driver[net]
        if "CLK" in pins:
            clock = pins["CLK"]
            return clock if re.fullmatch(r"[A-Za-z_][\w$]*", clock) else f"\\{clock} "
        if not cell.startswith(PASS_CELLS) or "A" not in pins:
            sys.exit(f"dout[{bit}] comes from {cell} {name}, not from a register through buffers")
        net = pins["A"]
    sys.exit(f"no register within 16 cells of dout[{bit}]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = pathlib.Path(arguments.netlist)
    if not netlist.is_file():
        sys.exit(f"no netlist {netlist}")
    text = netlist.read_text()
    for name in (EARLY, LATE):
        if name in text:
            sys.exit(f"the netlist already uses the name {name}")
    declaration = re.search(r"^\s*output\s+\[31:0\]\s+dout\s*;\s*$", text, re.M)
    if not declaration:
        sys.exit("the netlist declares no output [31:0] dout")
    end = text.find("endmodule", declaration.end())

    # one register per bit between the old driver and the port
    driver = drivers(text)
    clocks = [register_clock(driver, bit) for bit in range(WIDTH)]
    cells = []
    for bit in range(WIDTH):
        connection = f"(dout[{bit}])"
        if text.count(connection) != 1:
            sys.exit(f"dout[{bit}] is connected {text.count(connection)} times, not once")
        cells.append(f" {FLOP} {LATE}_{bit} (.CLK({clocks[bit]}),\n"
                     f"    .D({EARLY}[{bit}]),\n    .Q(dout[{bit}]));\n")

    body = text[declaration.end():end]
    for bit in range(WIDTH):
        body = body.replace(f"(dout[{bit}])", f"({EARLY}[{bit}])")
    text = (text[:declaration.end()] + f"\n wire [{WIDTH - 1}:0] {EARLY};" + body
            + "".join(cells) + text[end:])

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"delay: {WIDTH} {FLOP} between the dout drivers and the ports,"
          f" on the {len(set(clocks))} clock nets of the output registers")


if __name__ == "__main__":
    main()
