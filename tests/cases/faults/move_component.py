#!/usr/bin/env python3
"""DEF component move for planted faults"""

import argparse
import re
import sys
from pathlib import Path

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description="Move one placed component of a DEF, in place")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("name", help="instance name, without the DEF escapes")
    parser.add_argument("dx", type=float, help="move in x, um")
    parser.add_argument("dy", type=float, help="move in y, um")
    args = parser.parse_args()

    path = Path(args.def_file)
    lines = path.read_text().splitlines(keepends=True)
    units = next((float(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        sys.exit(f"move_component: {path} has no UNITS line")

    # Find the component and shift its origin
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and len(words) > 1 and words[0] == "-" and words[1].replace("\\", "") == args.name:
            found = PLACEMENT.search(line)
            if not found:
                sys.exit(f"move_component: {args.name} is not placed on one line")
            x = int(found.group(2)) + round(args.dx * units)
            y = int(found.group(3)) + round(args.dy * units)
            lines[number] = line[:found.start()] + f"+ {found.group(1)} ( {x} {y} )" + line[found.end():]
            print(f"move_component: {args.name} from ({found.group(2)}, {found.group(3)}) to ({x}, {y})")
            moved += 1
    if moved != 1:
        sys.exit(f"move_component: {moved} components named {args.name}, wanted exactly one")

    path.write_text("".join(lines))


if __name__ == "__main__":
    main()
