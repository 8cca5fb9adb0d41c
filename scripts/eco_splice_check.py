#!/usr/bin/env python3
"""Compare a metal-only ECO's DEF with the DEF that it started from."""

import argparse
import collections
import re
import sys


def read_def(path):
    """Split a DEF into its nets, its fill and the rest of its text."""
    nets = {}
    fills = collections.Counter()
    rest = []
    section = None
    name = None
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            words = line.split()
            if section is None and len(words) >= 2 and words[0] in ("NETS", "FILLS") and words[-1] == ";":
                section = words[0]
                continue
            if section is not None and words[:2] == ["END", section]:
                section = None
                continue
            if section == "FILLS":
                fills[" ".join(words)] += 1
            elif section == "NETS":
                if line.startswith("    - "):
                    name = words[1]
                    nets[name] = []
                nets[name].append(line.rstrip())
            else:
                rest.append(line.rstrip())
    return nets, fills, rest


def read_via_layers(lef_path, def_lines):
    """Map each via name to the layers that it draws on."""
    layers = {}
    name = None
    with open(lef_path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["LAYER"]:
                layers[name].add(words[1])
    for line in def_lines:
        match = re.match(r"\s*- (\S+) \+ (VIARULE|RECT)", line)
        if match:
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            layers[match.group(1)] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", line))
    return layers


def frozen_shapes(lines, frozen, via_layers):
    """List a net's wire statements and vias that touch the frozen layers."""
    text = " ".join(line.strip() for line in lines)
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", text, maxsplit=1)
    shapes = []
    if len(routing) < 2:
        return shapes
    for statement in re.split(r"\bNEW\b", routing[1]):
        statement = re.split(r" \+ ", statement)[0].strip(" ;")
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\([^)]*\)", statement)
        vias = [word for word in words[1:] if word in via_layers]
        wire = re.sub(r"\s+\S+$", "", statement) if vias else statement
        if layer in frozen and len(points) >= 1 and not (vias and len(points) == 1):
            shapes.append(wire)
        for via in vias:
            if via_layers[via] & frozen:
                shapes.append(f"{via} {points[-1] if points else ''}")
    return sorted(shapes)


def connections(lines):
    head = re.split(r"\+ ", " ".join(line.strip() for line in lines), maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias' layers")
    parser.add_argument("--frozen", default="M6 V6 M7 V5 V7", help="layers that must not change")
    parser.add_argument("--report")
    args = parser.parse_args()

    with open(args.changed) as file:
        changed = {line.strip() for line in file if line.strip()}
    frozen = set(args.frozen.split())
    print(f"check: reading {args.before} and {args.after}", flush=True)
    nets_before, fills_before, rest_before = read_def(args.before)
    nets_after, fills_after, rest_after = read_def(args.after)
    via_layers = read_via_layers(args.lef, rest_before + rest_after)
    failures = []
    lines = []

    # Every other net's text, wiring included
    unchanged = 0
    for name in sorted(set(nets_before) | set(nets_after)):
        if name in changed:
            continue
        if nets_before.get(name) != nets_after.get(name):
            failures.append(f"net {name} differs")
        else:
            unchanged += 1
    lines.append(f"unchanged nets: {unchanged} of {len(nets_after) - len(changed & set(nets_after))} identical, "
                 f"{len([f for f in failures if f.startswith('net ')])} differ")

    # Changed nets: same pins, nothing moved on the frozen layers
    for name in sorted(changed):
        before = nets_before.get(name)
        after = nets_after.get(name)
        if before is None or after is None:
            failures.append(f"changed net {name} is missing from {'before' if before is None else 'after'}")
            continue
        if connections(before) != connections(after):
            failures.append(f"changed net {name} has other pins after routing")
        frozen_before = frozen_shapes(before, frozen, via_layers)
        frozen_after = frozen_shapes(after, frozen, via_layers)
        if frozen_before != frozen_after:
            failures.append(f"changed net {name} differs on the frozen layers "
                            f"({len(frozen_before)} shapes before, {len(frozen_after)} after)")
    lines.append(f"changed nets: {len(changed)}, none with other pins or other shapes on {' '.join(sorted(frozen))}"
                 if not [f for f in failures if f.startswith("changed net")] else
                 f"changed nets: {len(changed)}, with failures")

    # Special nets, components, pins, vias and the rest of the text
    if rest_before != rest_after:
        diff = sum(1 for a, b in zip(rest_before, rest_after) if a != b) + abs(len(rest_before) - len(rest_after))
        failures.append(f"{diff} lines outside NETS and FILLS differ (special nets, components, pins or vias)")
    else:
        lines.append(f"special nets, components, pins and vias: {len(rest_before)} lines identical")

    # Fill: only taken out, and never on the frozen layers
    removed = fills_before - fills_after
    added = fills_after - fills_before
    if added:
        failures.append(f"{sum(added.values())} fill shapes added")
    by_layer = collections.Counter(fill.split()[2] for fill in removed.elements())
    for layer in sorted(by_layer):
        if layer in frozen:
            failures.append(f"{by_layer[layer]} fill shapes removed on frozen layer {layer}")
    kept = collections.Counter(fill.split()[2] for fill in fills_after.elements())
    lines.append("fill removed: " + (", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())) or "none")
                 + "; fill kept: " + ", ".join(f"{layer} {count}" for layer, count in sorted(kept.items())))
    frozen_fill = sum(count for fill, count in fills_before.items() if fill.split()[2] in frozen)
    lines.append(f"fill on {' '.join(sorted(frozen))}: {frozen_fill} shapes before, "
                 f"{sum(count for fill, count in fills_after.items() if fill.split()[2] in frozen)} after")

    for line in lines:
        print(f"check: {line}")
    for failure in failures[:50]:
        print(f"check: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check: {verdict}, {len(failures)} differences")
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines + [f"FAIL {f}" for f in failures] + [verdict]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
