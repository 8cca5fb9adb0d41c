#!/usr/bin/env python3
"""Design rule windows checked by sign-off runs"""

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

import klayout.db as kdb


# Return a window's centre in um, to the micron. The clip keeps whole
# shapes and cells that cross it, so each layer's extent reaches past the
# window on some side, and the median of the extents' centres stands for it.
def window_box(path, extents=False):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        extent = top.dbbox_per_layer(layer)
        if extent.empty() or extent == die:
            continue
        xs.append(extent.center().x)
        ys.append(extent.center().y)
    if not xs:
        sys.exit(f"drc_windows: {path} holds no shape")
    centre = round(statistics.median(xs)), round(statistics.median(ys))
    if not extents:
        return centre

    # Two sparse windows near a macro can share a centre, so every layer's
    # extent is kept with it to tell them apart
    layers = sorted((layout.get_info(layer).to_s(), top.bbox_per_layer(layer).to_s())
                    for layer in layout.layer_indexes())
    return centre, tuple(layers)


def place(key):
    return key[0] if isinstance(key[0], tuple) else key


def clips(folder):
    windows = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not windows:
        sys.exit(f"drc_windows: no window clips in {folder}")
    return windows


# List each stopped run's windows, without its report
def probe(runs, extents):
    seen = set()
    for folder in map(Path, runs):
        boxes = [window_box(path, extents) for path in clips(folder)]
        if len(set(boxes)) != len(boxes):
            sys.exit(f"drc_windows: {folder} has two windows with one box")
        new = set(boxes) - seen
        seen.update(boxes)
        places = " ".join("{},{}".format(*place(box)) for box in boxes)
        print(f"drc_windows: {folder.parent.name}: {len(boxes)} windows, {len(new)} not seen before: {places}", flush=True)
    print(f"drc_windows: {len(seen)} distinct windows in {len(runs)} probes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--probe", action="store_true",
                        help="list the windows of runs stopped once their clips were written")
    parser.add_argument("--extents", action="store_true",
                        help="tell windows apart by their layers' extents as well as their centres")
    args = parser.parse_args()
    if args.probe:
        probe(args.runs, args.extents)
        return

    # Collect each run's windows and markers
    seen = {}
    total = 0
    for folder in args.runs:
        folder = Path(folder)
        windows = clips(folder)
        report = folder.parent / "report.json"
        if not report.is_file():
            sys.exit(f"drc_windows: no report.json beside {folder}")
        check = json.loads(report.read_text())["checks"].get("drc")
        if not check or "drc_violations" not in check["figures"]:
            sys.exit(f"drc_windows: {report} has no drc figures")
        violations = check["figures"]["drc_violations"]["value"]
        markers = check["figures"].get("drc_stock_markers", {}).get("value")
        boxes = [window_box(path, args.extents) for path in windows]
        if len(set(boxes)) != len(boxes):
            sys.exit(f"drc_windows: {folder} has two windows with one box")
        new = [box for box in boxes if box not in seen]
        for box in boxes:
            seen.setdefault(box, folder.parent.name)
        total += len(boxes)
        print(f"drc_windows: {folder.parent.name}: {check['status']}, {len(boxes)} windows, {len(new)} not checked "
              f"before, {violations} violations, {markers} markers of rules that stock blocks break")
    print(f"drc_windows: {len(seen)} distinct windows in {len(args.runs)} runs ({total} window runs)")


if __name__ == "__main__":
    main()
