#!/usr/bin/env python3
"""GDS layer removal for planted faults"""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Remove every shape of one layer from one cell of a GDS, in place")
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("layer", help="LAYER/DATATYPE, such as 50/0")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"clear_layer: {args.gds} has no cell {args.cell}")
    number, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None or cell.shapes(index).is_empty():
        sys.exit(f"clear_layer: {args.cell} has no shapes on {args.layer}")

    # Clear the layer and write the GDS back
    count = cell.shapes(index).size()
    cell.shapes(index).clear()
    layout.write(args.gds)
    print(f"clear_layer: removed {count} shapes on {args.layer} from {args.cell} in {args.gds}")


if __name__ == "__main__":
    main()
