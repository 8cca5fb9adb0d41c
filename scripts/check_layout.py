#!/usr/bin/env python3
"""Final layout figures of txeq"""

import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

# Placement sized the core for 54% of cells, taps and macros. The clock tree,
# hold repair and the scan_en tree add cells after that, so the final layout
# is allowed 1.5 points either way, as the placed one is.
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 1.5
# The die is the rectangle that chip integration places, so it holds the
# 1.6:1 of the plan. The core lies 2.16 um inside each die edge, which lifts
# its aspect to about 1.62, so it is held to 1.5%.
ASPECT = 1.6
DIE_ASPECT_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.015
SLVT_LIMIT_PCT = 35.0
ROW_HEIGHT = 0.27
THRESHOLD_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
THRESHOLD_OF_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def log(message):
    print(f"check_layout: {message}", flush=True)


# Read the exported settings of a make include
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# Read the size and class of every cell and macro
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and len(words) >= 2 and words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


# Read the units, die, rows and component masters of a DEF, stopping after the components
def read_def(path):
    design = {"dbu": None, "die": None, "rows": [], "masters": Counter()}
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "-" and len(words) >= 3:
                    design["masters"][words[2]] += 1
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "COMPONENTS":
                in_components = True
    return design


# Return the core as the bounding box of the rows, in um
def core_box(rows, dbu):
    boxes = []
    for words in rows:
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        boxes.append((x, y, x + count * step, y + round(ROW_HEIGHT * dbu)))
    return tuple(function(box[index] for box in boxes) / dbu
                 for index, function in ((0, min), (1, min), (2, max), (3, max)))


def main():
    parser = argparse.ArgumentParser(description="Report utilization, aspect ratio and SLVT share of the final txeq layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--outline", required=True, help="outline written for the flow (outline.mk)")
    args = parser.parse_args()

    began = time.time()
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
            log(f"FAIL {message}")

    for path in (args.def_file, args.config, args.outline):
        if not Path(path).is_file():
            log(f"FAIL {path} does not exist")
            return 1

    # Read the settings and the LEF of every threshold and macro in use
    settings = read_settings(args.config)
    settings.update(read_settings(args.outline))
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [lef_dir / f"asap7sc7p5t_28_{THRESHOLD_TAGS[vt]}_1x_220121a.lef" for vt in settings["ASAP7_USE_VT"].split()]
    lefs += [lef_dir / f"{name}.lef" for name in settings["MACRO_NAMES"].split()]
    log(f"reading {len(lefs)} LEF files")
    masters = read_lef(lefs)

    log(f"reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    if not dbu or not design["die"] or not design["rows"] or not design["masters"]:
        log("FAIL the DEF has no units, die, rows or components")
        return 1
    unknown = sorted(set(design["masters"]) - set(masters))
    if unknown:
        log(f"FAIL {len(unknown)} masters have no LEF, such as {', '.join(unknown[:3])}")
        return 1

    # Outline against the flow settings
    die = tuple(value / dbu for value in design["die"])
    wanted_die = tuple(float(value) for value in settings["DIE_AREA"].split())
    check(all(abs(value - wanted) < 0.001 for value, wanted in zip(die, wanted_die)),
          f"die {die} differs from DIE_AREA {wanted_die}")
    core = core_box(design["rows"], dbu)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    aspect = core_width / core_height
    die_aspect = (die[2] - die[0]) / (die[3] - die[1])
    log(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {die_aspect:.3f}")
    log(f"core {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.3f}")
    check(abs(die_aspect - ASPECT) <= ASPECT * DIE_ASPECT_TOLERANCE,
          f"die aspect {die_aspect:.3f}, wanted {ASPECT} within {100 * DIE_ASPECT_TOLERANCE:.1f}%")
    check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"core aspect {aspect:.3f}, wanted {ASPECT} within {100 * ASPECT_TOLERANCE:.1f}%")

    # Sort the components by LEF class
    counts = Counter()
    areas = Counter()
    logic = Counter()
    logic_area = Counter()
    for master, count in design["masters"].items():
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE SPACER":
            group = "fill and decap"
        elif kind == "CORE WELLTAP":
            group = "taps"
        else:
            group = "cells"
            suffix = THRESHOLD_OF_SUFFIX.search(master)
            threshold = {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(suffix.group(1) if suffix else "", "other")
            logic[threshold] += count
            logic_area[threshold] += count * width * height
        counts[group] += count
        areas[group] += count * width * height

    # Utilization of cells, taps and macros over the core
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area
    log(f"{'group':16s} {'count':>8s} {'area um2':>10s}")
    for group in ("cells", "taps", "macros", "fill and decap"):
        log(f"{group:16s} {counts[group]:8d} {areas[group]:10.1f}")
    log(f"utilization {utilization:.2f}% of {core_area:.1f} um2 (cells, taps and macros)")
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.2f}%, wanted {UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE} points")

    # Threshold mix of the logic cells
    total = sum(logic.values())
    for threshold in ("LVT", "RVT", "SLVT", "other"):
        if logic[threshold]:
            log(f"{threshold:5s} {logic[threshold]:7d} cells {100.0 * logic[threshold] / total:5.1f}%, "
                f"{100.0 * logic_area[threshold] / sum(logic_area.values()):5.1f}% of cell area")
    slvt = 100.0 * logic["SLVT"] / total
    check(slvt <= SLVT_LIMIT_PCT, f"SLVT share {slvt:.1f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")

    log(f"done in {time.time() - began:.1f} s")
    if failures:
        log(f"{len(failures)} checks failed")
        return 1
    log(f"utilization {utilization:.2f}%, die aspect {die_aspect:.3f}, core aspect {aspect:.3f}, SLVT {slvt:.1f}%: targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
