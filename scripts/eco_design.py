#!/usr/bin/env python3
"""Design file of the ECO's patched copy"""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file inside the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Point the RTL and the bench at the copy, and keep the rest at the root
    design = json.loads(Path(args.design).read_text())
    design["files"] = [f"{args.prefix}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{args.prefix}/{name}" for name in design["bench"]["files"]]
    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            raise SystemExit(f"eco_design: {name} is missing from the copy")
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {args.out} with {len(design['files'])} sources from {args.prefix}")


if __name__ == "__main__":
    main()
