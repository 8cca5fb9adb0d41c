#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs."""

import argparse
import sys


class DefError(Exception):
    pass


def read_statements(path, section, required=True):
    """Yield the statements of one DEF section, each as a list of words."""
    count = None
    words = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if count is None:
                head = line.split()
                if len(head) == 3 and head[0] == section and head[2] == ";":
                    count = int(head[1])
                    found = 0
                continue
            if line.split()[:2] == ["END", section]:
                if words:
                    raise DefError(f"{path}:{number}: statement left open before END {section}")
                if found != count:
                    raise DefError(f"{path}: {section} declares {count} statements and holds {found}")
                return
            for word in line.split():
                if word == ";":
                    if not words or words[0] != "-":
                        raise DefError(f"{path}:{number}: {section} statement without '- name'")
                    found += 1
                    yield words
                    words = []
                else:
                    words.append(word)
    if count is None:
        if required:
            raise DefError(f"{path}: no {section} section")
        return
    raise DefError(f"{path}: {section} has no END line")


def parse_net(words):
    """Return the name, connections, routing segments and properties of a net statement."""
    name = words[1]
    position = 2
    connections = []
    while position < len(words) and words[position] == "(":
        try:
            close = words.index(")", position)
        except ValueError:
            raise DefError(f"net {name}: connection without ')'")
        connections.append(" ".join(words[position + 1:close]))
        position = close + 1

    # Group the rest into '+ KEY ...' properties, with wiring split at NEW
    segments = []
    properties = []
    group = None
    wiring = False
    for word in words[position:]:
        if word == "+":
            group = []
            properties.append(group)
            wiring = False
            continue
        if group is None:
            raise DefError(f"net {name}: '{word}' outside any '+' property")
        if not group and word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            properties.pop()
            group = [word]
            segments.append(group)
            wiring = True
            continue
        if wiring and word == "NEW":
            group = []
            segments.append(group)
            continue
        group.append(word)
    if segments and segments[0] and segments[0][0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        segments[0] = segments[0][1:]
    return name, sorted(connections), sorted(expand(segment) for segment in segments), properties


def expand(segment):
    """Write a wiring segment with every '*' replaced by the previous point's value."""
    words = []
    last = [None, None]
    index = 0
    while index < len(segment):
        word = segment[index]
        if word == "(" and index + 3 < len(segment) and segment[index + 3] == ")":
            point = segment[index + 1:index + 3]
            for axis in (0, 1):
                if point[axis] == "*":
                    if last[axis] is None:
                        raise DefError(f"'*' with no previous point in {' '.join(segment)}")
                    point[axis] = last[axis]
            last = list(point)
            words.append(f"( {point[0]} {point[1]} )")
            index += 4
            continue
        if word == "(" and index + 4 < len(segment) and segment[index + 4] == ")":
            # a point with an extension value
            point = segment[index + 1:index + 4]
            for axis in (0, 1):
                if point[axis] == "*":
                    point[axis] = last[axis]
            last = point[:2]
            words.append(f"( {' '.join(point)} )")
            index += 5
            continue
        words.append(word)
        index += 1
    return " ".join(words)


def read_nets(path, section):
    nets = {}
    for words in read_statements(path, section):
        name, connections, segments, properties = parse_net(words)
        if name in nets:
            raise DefError(f"{path}: {section} names {name} twice")
        nets[name] = (connections, segments, properties)
    return nets


def read_fills(path):
    """Read the FILLS section as one pseudo-net for each layer, as the sign-off's frozen check does."""
    fills = {}
    for words in read_statements(path, "FILLS", required=False):
        if len(words) < 3 or words[1] not in ("LAYER", "VIA"):
            raise DefError(f"{path}: cannot read the fill '{' '.join(words)}'")
        shapes = fills.setdefault(f"fill/{words[2]}", ([], [], []))[1]
        shapes.append(" ".join(words[3:]))
    return {name: (connections, sorted(shapes), properties) for name, (connections, shapes, properties) in fills.items()}


def read_list(path):
    names = set()
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if line:
                names.update(line.split())
    if not names:
        raise DefError(f"{path}: the list names no net")
    return names


def compare(before, after):
    """Return (name, what differs) for every net that is not the same in both."""
    rows = []
    for name in sorted(set(before) | set(after)):
        if name not in before:
            rows.append((name, "added"))
            continue
        if name not in after:
            rows.append((name, "removed"))
            continue
        old, new = before[name], after[name]
        kinds = []
        if old[0] != new[0]:
            kinds.append("connections")
        if old[1] != new[1]:
            old_segments, new_segments = set(old[1]), set(new[1])
            kinds.append(f"routing -{len(old_segments - new_segments)} +{len(new_segments - old_segments)}")
        if old[2] != new[2]:
            kinds.append("properties")
        if kinds:
            rows.append((name, ", ".join(kinds)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--list", help="nets expected to change, one or more a line")
    parser.add_argument("--special", action="store_true", help="also compare SPECIALNETS")
    parser.add_argument("--show", metavar="NET", action="append", default=[],
                        help="print the segments of NET that differ")
    arguments = parser.parse_args()

    try:
        expected = read_list(arguments.list) if arguments.list else None
        sections = ["NETS"] + (["SPECIALNETS"] if arguments.special else []) + ["FILLS"]
        unexpected = 0
        for section in sections:
            print(f"rerouted_nets: reading {section} of {arguments.before}", flush=True)
            read = read_fills if section == "FILLS" else lambda path: read_nets(path, section)
            before = read(arguments.before)
            print(f"rerouted_nets: reading {section} of {arguments.after}", flush=True)
            after = read(arguments.after)
            rows = compare(before, after)
            print(f"rerouted_nets: {section}: {len(before)} before, {len(after)} after, {len(rows)} differ")
            for name, kinds in rows:
                mark = ""
                if expected is not None and name not in expected:
                    mark = "  NOT ON LIST"
                    unexpected += 1
                print(f"  {name}: {kinds}{mark}")
            if expected is not None and section == "NETS":
                missing = sorted(expected - {name for name, _ in rows})
                print(f"rerouted_nets: {len(missing)} listed nets unchanged" + (": " + " ".join(missing) if missing else ""))
            for name in arguments.show:
                if name in before and name in after:
                    old, new = set(before[name][1]), set(after[name][1])
                    print(f"rerouted_nets: {name} connections before: {' | '.join(before[name][0])}")
                    print(f"rerouted_nets: {name} connections after:  {' | '.join(after[name][0])}")
                    for segment in sorted(old - new):
                        print(f"  - {segment}")
                    for segment in sorted(new - old):
                        print(f"  + {segment}")
        if expected is not None:
            print(f"rerouted_nets: {unexpected} differing nets not on the list")
    except (OSError, DefError, ValueError) as error:
        print(f"rerouted_nets: FAIL {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
