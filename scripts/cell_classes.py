#!/usr/bin/env python3
"""Cells of a txeq netlist by unit and class"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

UNITS = ["u_blk", "u_fft", "u_eq", "u_ifft", "u_rbuf", "u_clip", "u_rchk"]
CLASSES = ["registers", "adders", "logic", "buffers", "clock", "fill"]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")

# Names the layout flow gives the cells of the clock trees and their delays
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|macro_clock_buffer|\w+_delay_|cts)")


# Return the class of a cell from its master and name
def classify(master, name):
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp")):
        return "fill"
    if master.startswith(("ICG", "CKINV")) or CLOCK_NAME.match(name):
        return "clock"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if master.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
        return "adders"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffers"
    return "logic"


# Return the unit of an instance from its flat name
def unit_of(name):
    name = name.lstrip("\\")
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return "rest"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist by unit and class")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for the area of each master")
    args = parser.parse_args()

    # Read the cell sizes
    sizes = {}
    for path in args.lef:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = float(words[1]) * float(words[3])

    # Count the instances of the kit's cells
    counts = Counter()
    areas = Counter()
    seen = 0
    for line in Path(args.netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or "_ASAP7_75t_" not in match.group(1):
            continue
        master, name = match.groups()
        name = name.lstrip("\\")
        kind = classify(master, name)
        unit = unit_of(name)
        counts[unit, kind] += 1
        areas[unit, kind] += sizes.get(master, 0.0)
        seen += 1
    if seen == 0:
        sys.exit(f"cell_classes: no kit cell in {args.netlist}")

    # Print the table, fill aside
    kinds = [kind for kind in CLASSES if kind != "fill"]
    print(f"cell_classes: {args.netlist}")
    print(f"{'unit':8s}" + "".join(f"{kind:>11s}" for kind in kinds) + f"{'cells':>9s}{'area um2':>11s}")
    for unit in UNITS + ["rest", "total"]:
        if unit == "total":
            row = [sum(counts[other, kind] for other in UNITS + ["rest"]) for kind in kinds]
            area = sum(areas[other, kind] for other in UNITS + ["rest"] for kind in kinds)
        else:
            row = [counts[unit, kind] for kind in kinds]
            area = sum(areas[unit, kind] for kind in kinds)
        print(f"{unit:8s}" + "".join(f"{count:11d}" for count in row) + f"{sum(row):9d}{area:11.1f}")


if __name__ == "__main__":
    main()
