#!/usr/bin/env python3
"""Drop the reset term from one clock gate's enable in a synthesized netlist"""

import argparse
import re
import sys

CELL = re.compile(r"^  (\w+) (\\?\S+)\s*\(\n((?:    \..*\n)+?)  \);", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", default="u_rchk.clockgate$_1")
    parser.add_argument("--reset", default="dp_rst", help="register or input port that is the reset term")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = {}
    driver = {}
    for match in CELL.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins, match)
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                driver[pins[pin]] = name

    # Find the gate's enable and the OR cell behind it
    if arguments.gate not in cells:
        sys.exit(f"drop_bank_reset: no gate {arguments.gate}")
    _, gate_pins, gate_match = cells[arguments.gate]
    enable = gate_pins["ENA"]
    or_name = driver.get(enable)
    or_type, or_pins, _ = cells[or_name]
    if not or_type.startswith("OR2"):
        sys.exit(f"drop_bank_reset: the enable of {arguments.gate} comes from {or_type}, not an OR2")

    # Tell the reset input from the load input by walking back through inverters and buffers
    def reaches_reset(net):
        for _ in range(4):
            if net == arguments.reset:
                return True
            name = driver.get(net)
            if name is None:
                return False
            if arguments.reset in name and cells[name][0].startswith("DFF"):
                return True
            cell_type, pins, _ = cells[name]
            if not re.match(r"(INV|BUF)", cell_type):
                return False
            net = pins["A"]
        return False

    inputs = [or_pins["A"], or_pins["B"]]
    resets = [net for net in inputs if reaches_reset(net)]
    if len(resets) != 1:
        sys.exit(f"drop_bank_reset: {or_name} has {len(resets)} inputs from {arguments.reset}")
    load = inputs[1 - inputs.index(resets[0])]

    # Rewire the gate's enable to the load term alone
    # An escaped name ends at a space, so it keeps one before the bracket.
    wire = f"{load} " if load.startswith("\\") else load
    body = re.sub(r"\.ENA\([^()]*\)", lambda _: f".ENA({wire})", gate_match.group(0))
    if body == gate_match.group(0):
        sys.exit("drop_bank_reset: the enable pin was not rewritten")
    text = text[:gate_match.start()] + body + text[gate_match.end():]
    open(arguments.output, "w").write(text)
    print(f"drop_bank_reset: {arguments.gate} enable {enable} ({or_type} {or_name} of {resets[0]} and {load}) "
          f"now {load}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
