#!/usr/bin/env python3
"""Netlist cell swap for planted faults"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Give one instance of a netlist another library cell, in place")
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("cell", help="new library cell, with the same pins")
    args = parser.parse_args()

    # Find the instance and give it the new cell
    path = Path(args.netlist)
    text = path.read_text()
    pattern = re.compile(r"^(\s*)(\w+)(\s+\\?" + re.escape(args.instance) + r"\s+\()", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"swap_master: {len(matches)} instances named {args.instance}, wanted exactly one")

    found = matches[0]
    print(f"swap_master: {args.instance} from {found.group(2)} to {args.cell}")
    path.write_text(text[:found.start(2)] + args.cell + text[found.end(2):])


if __name__ == "__main__":
    main()
