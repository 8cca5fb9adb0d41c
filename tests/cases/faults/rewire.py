#!/usr/bin/env python3
"""Netlist rewiring for planted faults"""

import argparse
import re
import sys
from pathlib import Path


# Return the span of the pin list of an instance
def instance_span(text, name):
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"rewire: {len(matches)} instances named {name}, wanted exactly one")
    return matches[0].span(1)


def pin_pattern(pin):
    return re.compile(r"\." + re.escape(pin) + r"\(\s*([^()]*?)\s*\)")


# Return the net on INSTANCE/PIN
def net_of(text, spec):
    name, _, pin = spec.rpartition("/")
    start, end = instance_span(text, name)
    found = pin_pattern(pin).search(text, start, end)
    if not found:
        sys.exit(f"rewire: {name} has no pin {pin}")
    return found.group(1)


# Put NET on INSTANCE/PIN
def reconnect(text, spec, net):
    name, _, pin = spec.rpartition("/")
    start, end = instance_span(text, name)
    body, count = pin_pattern(pin).subn(f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"rewire: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Move instance pins of a netlist onto another net, in place")
    parser.add_argument("netlist")
    parser.add_argument("source", help="INSTANCE/PIN whose net is taken, or a constant such as 1'b0")
    parser.add_argument("targets", nargs="+", metavar="INSTANCE/PIN", help="pins to move onto that net")
    args = parser.parse_args()

    # Find the net to move onto
    path = Path(args.netlist)
    text = path.read_text()
    net = args.source if "'" in args.source else net_of(text, args.source)
    print(f"rewire: {args.source} is on {net}")

    # Move each target pin
    for target in args.targets:
        print(f"rewire: {target} moves from {net_of(text, target)} to {net}")
        text = reconnect(text, target, net)

    path.write_text(text)
    print(f"rewire: {len(args.targets)} pins moved in {path}")


if __name__ == "__main__":
    main()
