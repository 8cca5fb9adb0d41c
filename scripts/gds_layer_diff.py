#!/usr/bin/env python3
"""Shapes that differ between two layouts, by layer"""

import argparse
import sys

import klayout.db as db

LAYERS = [("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45),
          ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85),
          ("M9", 90)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the start")
    parser.add_argument("--after", required=True, help="GDS of the change")
    parser.add_argument("--frozen", default="", help="layers that must not differ, comma separated")
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args()

    # Read both layouts and take their top cells flat
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"gds_layer_diff: FAIL {path} has {len(tops)} top cells")
        layouts.append((layout, tops[0]))
        print(f"gds_layer_diff: read {path}, top cell {tops[0].name}")

    # Compare each layer's shapes, polygon by polygon, and by area
    rows = []
    for name, number in LAYERS:
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(number, 0)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            regions.append(region)
        before, after = regions
        before_polygons = set(str(polygon) for polygon in before.each())
        after_polygons = set(str(polygon) for polygon in after.each())
        rows.append((name, len(before_polygons), len(after_polygons), len(before_polygons - after_polygons),
                     len(after_polygons - before_polygons), (before ^ after).area() / 1e6))

    # Report, and fail on a change in a frozen layer
    frozen = {layer for layer in args.frozen.split(",") if layer}
    lines = ["layer\tshapes_before\tshapes_after\tremoved\tadded\txor_um2"]
    failed = []
    for name, count_before, count_after, removed, added, area in rows:
        lines.append(f"{name}\t{count_before}\t{count_after}\t{removed}\t{added}\t{area:.4f}")
        if name in frozen and (removed or added or area):
            failed.append(name)
    print("\n".join(lines))
    changed = [row[0] for row in rows if row[3] or row[4] or row[5]]
    print(f"gds_layer_diff: layers changed: {' '.join(changed) or 'none'}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if failed:
        print(f"gds_layer_diff: FAIL frozen layers changed: {' '.join(failed)}")
        sys.exit(1)
    print("gds_layer_diff: pass" + (f", frozen layers {' '.join(sorted(frozen))} unchanged" if frozen else ""))


if __name__ == "__main__":
    main()
