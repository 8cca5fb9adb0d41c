#!/usr/bin/env python3
"""Hand-off constraints with plain port budgets"""

import argparse
import re
import sys
from pathlib import Path

MEAN_ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$")
DELAY = re.compile(r"^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(.*)$")
BOUND = re.compile(r"(?<!\S)-(max|min)\s+(\$\w+|-?[0-9.]+)(?!\S)")
NUMBER = re.compile(r"^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$")


def fail(message):
    sys.exit(f"views_sdc: {message}")


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        clock, pin, early, late = line.split("\t")
        arrivals[clock] = (pin, float(early), float(late))
    return arrivals


# Input budgets count from the register's late arrival for -max and its early
# one for -min. The timer checks an output's setup against the register's
# early arrival and its hold against the late one, so output budgets go the
# other way round. A plain number cannot carry the reconvergence credit that
# the outputs take against the register, so they lose it.
def plain_delay(direction, bound, value, early, late):
    if direction == "input":
        return value + (late if bound == "max" else early)
    return value - (early if bound == "max" else late)


def arrival_comment(clock, pin, early, late, directions):
    late_uses = [use for direction, use in (("input", "input -max"), ("output", "output -min"))
                 if direction in directions]
    early_uses = [use for direction, use in (("input", "input -min"), ("output", "output -max"))
                  if direction in directions]
    return [
        f"# Counted from the {clock} arrival at {pin}, the register nearest the mean,",
        f"# {late:.1f} ps late ({', '.join(late_uses)}) and {early:.1f} ps early ({', '.join(early_uses)}) "
        f"after the {clock} port at SS",
    ]


# Rewrite one paragraph, or return None where nothing of it is left
def rewrite(paragraph, budgets, arrivals, numbers):
    lines = []
    sourced = False
    for line in paragraph:
        found = NUMBER.match(line)
        if found:
            numbers[found.group(1)] = float(found.group(2))
        if re.match(r"^\s*source\b", line):
            sourced = True
            continue
        found = MEAN_ARRIVAL.match(line)
        if found:
            budgets[found.group(1)] = found.group(2)
            continue
        lines.append(line)
    if sourced and all(line.lstrip().startswith("#") for line in lines):
        return None

    # Name the arrival above the first budget of each clock
    directions = {}
    for line in lines:
        found = DELAY.match(line)
        if found:
            directions.setdefault(found.group(3), set()).add(found.group(2))
    written = []
    commented = set()
    for line in lines:
        found = DELAY.match(line)
        if not found:
            written.append(line)
            continue
        indent, direction, variable, rest = found.groups()
        if variable not in budgets:
            fail(f"${variable} holds no at_mean_arrival result: {line.strip()}")
        clock = budgets[variable]
        if clock not in arrivals:
            fail(f"no arrival of {clock} was measured")
        pin, early, late = arrivals[clock]
        bounds = BOUND.findall(rest)
        if len(bounds) != 1:
            fail(f"a budget needs exactly one -max or -min value: {line.strip()}")
        bound, value = bounds[0]
        if value.startswith("$"):
            # A budget held in a plain number set earlier in the file
            if value[1:] not in numbers:
                fail(f"{value} is not set to a number before: {line.strip()}")
            value = numbers[value[1:]]
        if variable not in commented:
            written.extend(indent + text for text in arrival_comment(clock, pin, early, late, directions[variable]))
            commented.add(variable)
        delay = plain_delay(direction, bound, float(value), early, late)
        if abs(delay) < 0.05:
            delay = 0.0
        rest = BOUND.sub(f"-{bound} {delay:.1f}", rest, count=1)
        written.append(f"{indent}set_{direction}_delay -clock {clock} {rest}")
    return written


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints with the port budgets as plain numbers")
    parser.add_argument("--sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--arrivals", required=True, help="clock, register pin, early and late arrival in ps")
    parser.add_argument("--source", required=True, help="source commit of the layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Split the constraints into paragraphs
    arrivals = read_arrivals(args.arrivals)
    text = Path(args.sdc).read_text()
    paragraphs = [block.splitlines() for block in re.split(r"\n\s*\n", text.strip("\n"))]

    # Rewrite every paragraph after the title
    title = paragraphs[0]
    if len(title) != 1 or not title[0].startswith("#"):
        fail(f"{args.sdc} does not begin with a title line")
    budgets = {}
    numbers = {}
    origin = Path(args.sdc)
    kept = [title + [f"# Written by make views from {origin.parent.name}/{origin.name} and the routed layout, "
                     f"source commit {args.source}"]]
    for paragraph in paragraphs[1:]:
        written = rewrite(paragraph, budgets, arrivals, numbers)
        if written is not None:
            kept.append(written)

    # Refuse anything that still needs the sign-off tool's procedures
    result = "\n\n".join("\n".join(paragraph) for paragraph in kept) + "\n"
    for pattern in (r"^\s*source\b", r"at_mean_arrival|mean_clock_arrival", r"\{\*\}\$", r"-reference_pin"):
        found = re.search(pattern, result, re.M)
        if found:
            line = result[result.rfind("\n", 0, found.start()) + 1:result.find("\n", found.start())]
            fail(f"the written constraints still hold: {line.strip()}")
    Path(args.out).write_text(result)
    print(f"views_sdc: wrote {args.out} with {len(budgets)} clock arrivals")


if __name__ == "__main__":
    main()
