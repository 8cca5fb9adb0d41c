#!/usr/bin/env python3
"""Outline of txeq"""

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

UTILIZATION = 0.54
ASPECT = 1.6
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# Keep eight rows between the die edge and the core, clear for the pins
MARGIN = 2.16

# Taps stand 50 um apart in a row, staggered by 25 um from row to row, with
# an end cap at each end of the row
TAP_SPACING = 50.0

# Plain flops and the scan flop that replaces each of them
SCAN_TWIN = re.compile(r"^DFFHQN(x[123])_ASAP7_75t_(\w+)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


# Read the exported settings of a make include
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip().replace("$$", "$")
    return settings


# Read the size of every cell and macro
def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Count the instances of each known master, keeping their names
def read_netlist(path, sizes):
    masters = Counter()
    names = {}
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) in sizes:
            master = match.group(1)
            masters[master] += 1
            names.setdefault(master, []).append(match.group(2).lstrip("\\"))
    return masters, names


# Round a length to a grid
def snap(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser(description="Size the txeq core from the synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--out", required=True, help="make include to write")
    args = parser.parse_args()

    # Find the LEF files of the thresholds and macros in use
    settings = read_settings(args.config)
    macros = settings["MACRO_NAMES"].split()
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    thresholds = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    lefs = [lef_dir / f"asap7sc7p5t_28_{thresholds[vt]}_1x_220121a.lef" for vt in settings["ASAP7_USE_VT"].split()]
    lefs += [lef_dir / f"{name}.lef" for name in macros]

    # Read the cell sizes and the netlist
    print(f"floorplan: reading {len(lefs)} LEF files")
    sizes = read_lef_sizes(lefs)
    print(f"floorplan: reading {args.netlist}")
    masters, names = read_netlist(args.netlist, sizes)
    if not masters:
        sys.exit(f"floorplan: no known cells in {args.netlist}")

    # Add up cells and macros
    macro_area = 0.0
    cell_area = 0.0
    macro_count = 0
    for master, count in masters.items():
        width, height = sizes[master]
        if master in macros:
            macro_area += width * height * count
            macro_count += count
        else:
            cell_area += width * height * count
    cell_count = sum(masters.values()) - macro_count

    # Add what the swap to scan flops costs
    skip = re.compile(settings["SCAN_SKIP"])
    scan_area = 0.0
    scan_count = 0
    for master, count in masters.items():
        twin = SCAN_TWIN.match(master)
        if not twin:
            continue
        scan_master = f"SDFH{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        kept = [name for name in names[master] if not skip.search(name)]
        plain_width, plain_height = sizes[master]
        scan_width, scan_height = sizes[scan_master]
        scan_area += (scan_width * scan_height - plain_width * plain_height) * len(kept)
        scan_count += len(kept)

    # Solve for the core, taps included, since they depend on the outline
    tap_width, tap_height = sizes[f"TAPCELL_ASAP7_75t_{thresholds[settings['ASAP7_USE_VT'].split()[0]]}"]
    tap_area = 0.0
    for _ in range(5):
        core_area = (cell_area + scan_area + tap_area + macro_area) / UTILIZATION
        width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH)
        height = snap(width / ASPECT, ROW_HEIGHT)
        rows = round(height / ROW_HEIGHT)
        tap_area = rows * (math.ceil(width / TAP_SPACING) + 2) * tap_width * tap_height

    # Take the frozen outline where the settings give one
    # The synthesized area leaves out the clock tree and repair, which added
    # about 3% of area in the first full pass, so the outline for 54% at the
    # routed layout is fixed from that pass.
    frozen = settings.get("CORE_FROZEN", "").split()
    if frozen:
        estimate = (width, height)
        width, height = (float(value) for value in frozen)
        rows = round(height / ROW_HEIGHT)
        tap_area = rows * (math.ceil(width / TAP_SPACING) + 2) * tap_width * tap_height
        print(f"floorplan: frozen core {width:.3f} x {height:.3f} um in place of "
              f"{estimate[0]:.3f} x {estimate[1]:.3f} um")

    # Report and write the outline
    used = cell_area + scan_area + tap_area + macro_area
    print(f"floorplan: {cell_count} cells, {cell_area:.1f} um2")
    print(f"floorplan: {scan_count} flops to swap, {scan_area:.1f} um2 more")
    print(f"floorplan: taps about {tap_area:.1f} um2, {macro_count} macros {macro_area:.1f} um2")
    print(f"floorplan: core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}, "
          f"utilization {100 * used / (width * height):.1f}%")

    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    die = (0.0, 0.0, width + 2 * MARGIN, height + 2 * MARGIN)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        out.write("# Outline from the synthesized netlist\n")
        out.write(f"# {cell_count} cells {cell_area:.1f} um2, scan {scan_area:.1f} um2, "
                  f"taps {tap_area:.1f} um2, macros {macro_area:.1f} um2\n")
        out.write("export DIE_AREA = " + " ".join(f"{value:.3f}" for value in die) + "\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()
