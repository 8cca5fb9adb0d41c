#!/usr/bin/env python3
"""Print the clip reciprocal square-root table as a SystemVerilog case body.

With --check FILE, confirm that FILE holds exactly this table.
"""

import argparse
import math
import sys

FIRST = 64
ENTRIES = 192
INDENT = " " * 6


def table_lines():
    lines = []
    for u in range(FIRST, FIRST + ENTRIES):
        value = round(2 ** 19 / math.sqrt(u + 0.5))
        lines.append(f"{INDENT}8'd{u}: rsqrt = 16'd{value};")
    lines.append(f"{INDENT}default: rsqrt = 16'd0;")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="FILE")
    args = parser.parse_args()
    lines = table_lines()
    if not args.check:
        print("\n".join(lines))
        return 0
    with open(args.check) as handle:
        text = handle.read()
    if "\n".join(lines) + "\n" not in text:
        print(f"gen_rsqrt_table: {args.check} does not hold the generated table")
        return 1
    print(f"gen_rsqrt_table: {args.check} holds the generated table ({ENTRIES} entries)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
