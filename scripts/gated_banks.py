#!/usr/bin/env python3
"""Clock-gated register banks and their RTL terms"""

import argparse
import collections
import json
import os
import re
import sys

GATE = re.compile(r"behind the clock gate ((?:[\w.]+\.)?clockgate\$_\d+)$")
INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\b(u_\w+)\s*\(((?:[^();]|\([^()]*\))*)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OPENER = re.compile(r"^\s*(?:end\s+)?(?:else\s+)?(if\s*\(.*\)|else|case\s*\(.*\)|[\w'.\s,]+:)\s*(?:begin)?\s*$")
CONSTANT = re.compile(r"^(?:'[01]|\d+'[dhbo][0-9a-fA-F_]+|\{[^}]*\}|[A-Z_][A-Z0-9_]*)$")

# Top-level reset nets and the names used for them
RESET_NAMES = {"dp_rst": "dp_rst", "dsp_rst": "dsp reset", "apb_rst": "APB reset", "dac_rst": "dac reset"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(root, design):
    """Map each module to its file, text, lines and instances"""
    modules = {}
    for path in json.load(open(os.path.join(root, design)))["files"]:
        text = strip_comments(open(os.path.join(root, path)).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = match.group(0)
            first_line = text.count("\n", 0, match.start()) + 1
            instances = {}
            for instance in INSTANCE.finditer(body):
                ports = dict(CONNECTION.findall(instance.group(3)))
                instances[instance.group(2)] = (instance.group(1), ports)
            modules[match.group(1)] = {
                "file": path,
                "lines": body.split("\n"),
                "first_line": first_line,
                "instances": instances,
            }
    return modules


def split_name(name):
    """Split a flat register name into instance path, register and index"""
    name = name.replace("/", ".")
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    parts = match.group(1).split(".")
    return parts[:-1], parts[-1], match.group(2)


def enclosing(lines, index, start):
    """Conditions that enclose line index, innermost last, read from the indentation"""
    conditions = []
    depth = len(lines[index]) - len(lines[index].lstrip())
    row = index - 1
    while row > start and depth > 0:
        line = lines[row]
        indent = len(line) - len(line.lstrip())
        stripped = line.strip()
        if stripped and indent < depth and OPENER.match(line):
            if re.match(r"^(end\s+)?else\b", stripped):
                # Walk up the chain to its first if, each earlier branch negated
                chain = [stripped]
                while row > start:
                    row -= 1
                    earlier = lines[row]
                    earlier_indent = len(earlier) - len(earlier.lstrip())
                    if earlier.strip() and earlier_indent == indent and OPENER.match(earlier):
                        chain.append(earlier.strip())
                        if re.match(r"^if\b", earlier.strip()):
                            break
                for position, text in enumerate(chain):
                    clause = re.search(r"if\s*\((.*)\)", text)
                    if clause and position == 0:
                        conditions.append(clause.group(1).strip())
                    elif clause:
                        conditions.append("!(" + clause.group(1).strip() + ")")
            elif stripped.startswith("if"):
                conditions.append(re.search(r"if\s*\((.*)\)", stripped).group(1).strip())
            elif stripped.startswith("case"):
                selector = re.search(r"case\s*\((.*)\)", stripped).group(1).strip()
                if conditions and conditions[-1].startswith("\0"):
                    conditions[-1] = f"{selector} == {conditions[-1][1:]}"
            else:
                conditions.append("\0" + re.sub(r"\s*:\s*(begin)?$", "", stripped))
            depth = indent
        row -= 1
    return list(reversed(conditions))


def assignments(module, register):
    """Each nonblocking assignment of the register in an always_ff block: line, conditions, value"""
    lines = module["lines"]
    found = []
    block_start = None
    target = re.compile(r"^\s*" + re.escape(register) + r"\b\s*(?:\[(?:[^\[\]]|\[[^\]]*\])*\]\s*)*<=\s*(.*?);")
    for index, line in enumerate(lines):
        if re.match(r"^\s*always_ff\b", line):
            block_start = index
        match = target.match(line)
        if match and block_start is not None:
            found.append((module["first_line"] + index, enclosing(lines, index, block_start), match.group(1)))
    return found


def trace(modules, path, name):
    """Follow a signal up through port connections to the top"""
    for depth in range(len(path), 0, -1):
        parent = modules_on_path(modules, path[:depth - 1])
        _, ports = modules[parent]["instances"][path[depth - 1]]
        if name not in ports:
            return name, depth
        name = ports[name]
        if not re.fullmatch(r"\w+", name):
            return name, depth - 1
    return name, 0


def modules_on_path(modules, path, top="txeq"):
    module = top
    for instance in path:
        module = modules[module]["instances"][instance][0]
    return module


def reset_source(modules, path, module, signal):
    """Name a reset term by its top-level net, following an internal flag one step back"""
    top_name, depth = trace(modules, path, signal)
    if depth == 0:
        return RESET_NAMES.get(top_name, top_name)
    setters = set()
    for _, conditions, value in assignments(module, signal):
        if value in ("1'b1", "1"):
            for term in conditions:
                if not term.startswith("!("):
                    setters.update(re.findall(r"\b\w*(?:rst|flush)\w*\b", term))
    names = []
    for setter in sorted(setters):
        setter_top, setter_depth = trace(modules, path, setter)
        names.append(RESET_NAMES.get(setter_top, setter_top) if setter_depth == 0 else setter)
    return f"{signal} (set by {' or '.join(names)})" if names else f"{signal} (internal)"


def describe(modules, path, register):
    module_name = modules_on_path(modules, path)
    module = modules[module_name]
    found = assignments(module, register)
    loads = []
    resets = []
    reset_classes = []
    for line, conditions, value in found:
        reset_terms = [term for term in conditions
                       if not term.startswith("!(") and re.search(r"\w*rst\w*|clear", term)]
        is_reset = CONSTANT.match(value) is not None and reset_terms
        text = " && ".join(f"({term})" if re.search(r"\|\||\?", term) else term for term in conditions) or "always"
        if is_reset:
            resets.append(f"{text} <= {value}")
            for term in reset_terms:
                for signal in re.findall(r"\b\w*(?:rst|clear)\w*\b", term):
                    reset_classes.append(reset_source(modules, path, module, signal))
        else:
            loads.append(text)
    return {
        "module": module_name,
        "source": f"{module['file']}:{found[0][0]}" if found else "not found",
        "load": " | ".join(dict.fromkeys(loads)) or "none",
        "reset": " | ".join(dict.fromkeys(resets)) or "none",
        "reset_class": ", ".join(dict.fromkeys(reset_classes)) or "no synchronous reset",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--syn", default="build/g125_lp/syn", help="synthesis folder with registers.tsv")
    parser.add_argument("--design", default="g125_lp/design.json")
    parser.add_argument("--root", default=".")
    parser.add_argument("--expect", type=int, default=0, help="fail unless exactly this many gates are found")
    parser.add_argument("-o", "--output", default="-")
    arguments = parser.parse_args()

    # Group the registers by their gate
    gates = collections.OrderedDict()
    cells = collections.defaultdict(set)
    with open(os.path.join(arguments.syn, "registers.tsv")) as handle:
        for row in handle:
            if row.startswith("#"):
                continue
            fields = row.rstrip("\n").split("\t")
            match = GATE.search(fields[-1]) if len(fields) >= 6 else None
            if not match:
                continue
            gate = match.group(1)
            path, register, _ = split_name(fields[0])
            key = (tuple(path), register)
            gates.setdefault(gate, collections.OrderedDict()).setdefault(key, 0)
            gates[gate][key] += 1
            cells[gate].add(fields[2].rsplit("$_", 1)[-1].rstrip("_"))
    print(f"gated_banks: {len(gates)} gates, {sum(sum(bank.values()) for bank in gates.values())} registers",
          file=sys.stderr)

    # Look up each register's assignments in the RTL
    modules = read_modules(arguments.root, arguments.design)
    output = sys.stdout if arguments.output == "-" else open(arguments.output, "w")
    columns = ["gate", "bits", "registers", "cells", "module", "source", "load enable", "reset branch", "reset"]
    print("\t".join(columns), file=output)
    unresolved = 0

    def order(gate):
        prefix, number = gate.rsplit("clockgate$_", 1)
        return prefix, int(number)

    for gate in sorted(gates, key=order):
        bank = gates[gate]
        names = []
        details = []
        for (path, register), bits in bank.items():
            names.append(f"{'.'.join(path + (register,))} ({bits})")
            try:
                details.append(describe(modules, list(path), register))
            except KeyError as error:
                details.append({"module": "?", "source": f"no instance {error}", "load": "?", "reset": "?",
                                "reset_class": "?"})
        if any(detail["source"] == "not found" or detail["module"] == "?" for detail in details):
            unresolved += 1
        merged = {key: " / ".join(dict.fromkeys(detail[key] for detail in details)) for key in details[0]}
        print("\t".join([gate, str(sum(bank.values())), ", ".join(names), ",".join(sorted(cells[gate])),
                         merged["module"], merged["source"], merged["load"], merged["reset"],
                         merged["reset_class"]]), file=output)
    if output is not sys.stdout:
        output.close()

    if unresolved:
        print(f"gated_banks: {unresolved} gates with registers not found in the RTL", file=sys.stderr)
    if arguments.expect and len(gates) != arguments.expect:
        print(f"gated_banks: FAIL {len(gates)} gates, expected {arguments.expect}", file=sys.stderr)
        return 1
    return 1 if unresolved else 0


if __name__ == "__main__":
    sys.exit(main())
