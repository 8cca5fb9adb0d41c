#!/usr/bin/env python3
"""Top-level testbench that reads a named case file"""

import argparse
import sys
from pathlib import Path

# Each edit is made exactly once, or the testbench has changed and the
# generator must be read again
EDITS = [
    ("  string test;\n",
     "  string test;\n  string case_file;\n"),
    ("      default: return test;\n",
     "      default: return case_file != \"\" ? case_file : test;\n"),
    ("    if (!$value$plusargs(\"test=%s\", test)) test = \"workload\";\n",
     "    if (!$value$plusargs(\"test=%s\", test)) test = \"workload\";\n"
     "    if (!$value$plusargs(\"case=%s\", case_file)) case_file = \"\";\n"),
]


def main():
    parser = argparse.ArgumentParser(description="Let the testbench's runs read tests/cases/NAME.hex for +case=NAME")
    parser.add_argument("--bench", required=True, help="the release 1.1 testbench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Apply each edit once
    text = Path(args.bench).read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"extreme_bench: {old.strip()!r} appears {count} times in {args.bench}")
        text = text.replace(old, new)

    # Write the bench with a first line that names its source
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"// Written by scripts/extreme_bench.py from {args.bench}\n" + text)
    print(f"extreme_bench: wrote {out}, the testbench with +case=NAME")


if __name__ == "__main__":
    main()
