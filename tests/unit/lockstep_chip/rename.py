#!/usr/bin/env python3
"""Renamed copy of a release's RTL"""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with every module they define given a prefix")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="folder for the renamed files")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Collect the modules that these files define
    texts = {Path(name): Path(name).read_text() for name in args.files}
    modules = sorted({m for text in texts.values() for m in MODULE.findall(text)})
    if not modules:
        sys.exit("rename: no module found")
    names = "|".join(map(re.escape, modules))

    # Rename definitions, end labels and instantiations, and leave other identifiers alone.
    # An instantiation is the module name followed by a parameter list or an instance name.
    definition = re.compile(rf"\b(module\s+|endmodule\s*:\s*)({names})\b")
    instance = re.compile(rf"(?<![\w$.`])({names})\b(?=\s*(#|[A-Za-z_]\w*\s*[(\[]))")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total = 0
    for path, text in texts.items():
        text, defined = definition.subn(lambda m: m.group(1) + args.prefix + m.group(2), text)
        text, used = instance.subn(lambda m: args.prefix + m.group(1), text)
        total += defined + used
        (out / (args.prefix + path.name)).write_text(text)

    # Check that no instantiation of an old name is left
    left = re.compile(rf"^\s*({names})\s*(#|[A-Za-z_]\w*\s*[(\[])", re.M)
    for path in out.glob(args.prefix + "*.sv"):
        for match in left.finditer(path.read_text()):
            sys.exit(f"rename: {path.name} still instantiates {match.group(1)}")
    print(f"rename: {len(modules)} modules, {total} names given the prefix {args.prefix} in {out}")


if __name__ == "__main__":
    main()
