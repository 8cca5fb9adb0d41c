#!/usr/bin/env python3
"""Metal density check"""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as kdb

LAYER_BLOCK = re.compile(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
NUMBER = r"([0-9.]+)"


# Return {layer: (minimum %, maximum %, window um, step um)} from a LEF
def read_rules(lef):
    rules = {}
    for name, body in LAYER_BLOCK.findall(Path(lef).read_text()):
        values = {}
        for key in ("MINIMUMDENSITY", "MAXIMUMDENSITY", "DENSITYCHECKSTEP"):
            match = re.search(rf"^\s*{key}\s+{NUMBER}\s*;", body, re.M)
            if match:
                values[key] = float(match.group(1))
        window = re.search(rf"^\s*DENSITYCHECKWINDOW\s+{NUMBER}\s+{NUMBER}\s*;", body, re.M)
        if not values and not window:
            continue
        if len(values) != 3 or not window:
            sys.exit(f"check_density: layer {name} has an incomplete density rule in {lef}")
        if window.group(1) != window.group(2):
            sys.exit(f"check_density: layer {name} has a window that is not square")
        rules[name] = (values["MINIMUMDENSITY"], values["MAXIMUMDENSITY"], float(window.group(1)),
                       values["DENSITYCHECKSTEP"])
    return rules


# Return (GDS layer, datatype) of each layer name in the layer file's map
def read_layer_map(lyt):
    text = Path(lyt).read_text()
    pairs = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        pairs.setdefault(name, (int(layer), int(datatype)))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF with the density rules")
    parser.add_argument("--layers", required=True, help="KLayout layer file with the GDS layer map")
    parser.add_argument("--skip", action="append", default=[], metavar="LAYER=REASON",
                        help="leave a ruled layer out, with the reason printed")
    args = parser.parse_args()
    started = time.time()

    rules = read_rules(args.lef)
    layer_map = read_layer_map(args.layers)
    print(f"check_density: {len(rules)} layers with density rules in {args.lef}")
    for item in args.skip:
        name, _, reason = item.partition("=")
        if name not in rules or not reason:
            sys.exit(f"check_density: --skip {item} names no ruled layer or gives no reason")
        del rules[name]
        print(f"check_density: {name}: left out, {reason}")
    if not rules:
        sys.exit("check_density: no density rule left, nothing to check")

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    print(f"check_density: {args.gds}, top cell {top.name}, die {die.width():.3f} x {die.height():.3f} um")

    # Measure every window of each ruled layer
    failures = 0
    for name, (lowest, highest, window, step) in sorted(rules.items()):
        if name not in layer_map:
            sys.exit(f"check_density: layer {name} is not in the layer map of {args.layers}")
        index = layout.find_layer(*layer_map[name])
        if index is None:
            print(f"check_density: {name}: no shapes in the GDS")
            failures += 1
            continue
        region = kdb.Region(top.begin_shapes_rec(index)).merged()
        if die.width() < window or die.height() < window:
            sys.exit(f"check_density: the die is smaller than the {window} um window of {name}")
        densities = []
        x = die.left
        while x + window <= die.right + 1e-6:
            y = die.bottom
            while y + window <= die.top + 1e-6:
                box = kdb.DBox(x, y, x + window, y + window).to_itype(layout.dbu)
                area = (region & kdb.Region(box)).area() * layout.dbu ** 2
                densities.append((100.0 * area / window ** 2, x, y))
                y += step
            x += step
        low = [item for item in densities if item[0] < lowest]
        high = [item for item in densities if item[0] > highest]
        least = min(densities)
        most = max(densities)
        verdict = "pass" if not low and not high else "FAIL"
        print(f"check_density: {name}: {len(densities)} windows of {window:g} um, {least[0]:.1f}% to {most[0]:.1f}% "
              f"(limits {lowest:g}% to {highest:g}%), {len(low)} under, {len(high)} over: {verdict}")
        if low:
            print(f"check_density: {name}: thinnest window at ({least[1]:.1f}, {least[2]:.1f}) um")
        if high:
            print(f"check_density: {name}: densest window at ({most[1]:.1f}, {most[2]:.1f}) um")
        if verdict != "pass":
            failures += 1

    print(f"check_density: done in {time.time() - started:.1f} s")
    if failures:
        sys.exit(f"check_density: FAIL, {failures} layers outside their density limits")
    print("check_density: every ruled layer within its density limits")


if __name__ == "__main__":
    main()
