#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import gzip
import re
import sys

sys.setrecursionlimit(100000)
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^}]*?direction\s*:\s*\"?(\w+)\"?", re.M | re.S)
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_CELL = re.compile(r"^ICG")


def log(text):
    print(f"eco_cones: {text}", flush=True)


# Strip the escape of an identifier
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# Read pin directions from the Liberty files
def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = directions.setdefault(cell, {})
            for match in LIB_PIN.finditer(text, start, end):
                pins[match.group(1)] = match.group(2)
    return directions


# Read a flat structural netlist
def read_netlist(path, directions):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    ports = {}
    for match in PORT.finditer(body):
        kind, _, high, low, names = match.groups()
        for name in names.split(","):
            name = plain(name)
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
    aliases = {}
    for match in ASSIGN.finditer(body):
        aliases[plain(match.group(1))] = plain(match.group(2))
    instances = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins_text = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if cell not in directions:
            sys.exit(f"eco_cones: no Liberty pins for cell {cell} of {name}")
        pins = {}
        for pin, net in CONNECTION.findall(pins_text):
            if net.startswith("{") or net == "":
                continue
            net = plain(net)
            pins[pin] = net
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"eco_cones: cell {cell} has no pin {pin}")
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        instances[name] = (cell, pins)
    return {"ports": ports, "aliases": aliases, "instances": instances, "drivers": drivers, "loads": loads}


# Name a register without the suffix that synthesis appends
def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def is_flop(cell):
    return bool(FLOP.match(cell))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", required=True, help="pattern of flops that stay out of the scan chains")
    parser.add_argument("--out", required=True, help="edit script to write")
    args = parser.parse_args()

    directions = read_directions([Path(path) for path in args.liberty])
    log(f"{len(directions)} cells with pin directions")
    old = read_netlist(args.old, directions)
    new = read_netlist(args.new, directions)
    log(f"old netlist {len(old['instances'])} instances, new netlist {len(new['instances'])} instances")

    # Match the registers by name
    old_flops = {register_key(name): name for name, (cell, _) in old["instances"].items() if is_flop(cell)}
    new_flops = {register_key(name): name for name, (cell, _) in new["instances"].items() if is_flop(cell)}
    released = read_netlist(args.released, directions)
    released_flops = {register_key(name) for name, (cell, _) in released["instances"].items() if is_flop(cell)}
    added = sorted(key for key in new_flops if key not in released_flops)
    dropped = sorted(key for key in released_flops if key not in new_flops)
    if dropped:
        sys.exit(f"eco_cones: registers of the release missing from the new netlist: {', '.join(dropped[:10])}")
    unplaced = sorted(key for key in new_flops if key not in added and key not in old_flops)
    log(f"{len(added)} new registers, {len(unplaced)} released registers that the layout removed as unloaded")

    # Follow a new-netlist net back to its sources, collecting the gates
    def resolve(net):
        seen = set()
        while net in new["aliases"] and net not in seen:
            seen.add(net)
            net = new["aliases"][net]
        return net

    def cone(net, gates, sources):
        net = resolve(net)
        if net in ("1'b0", "1'b1"):
            sources.add(net)
            return
        if net in new["ports"]:
            sources.add(net)
            return
        driver = new["drivers"].get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} of the new netlist has no driver")
        name, _ = driver
        cell, pins = new["instances"][name]
        if is_flop(cell) or CLOCK_CELL.match(cell) or cell.startswith("fake"):
            sources.add(net)
            return
        if name in gates:
            return
        gates.add(name)
        for pin, input_net in pins.items():
            if directions[cell][pin] != "output":
                cone(input_net, gates, sources)

    # Find the registers whose cone reaches a new register
    added_nets = set()
    for key in added:
        cell, pins = new["instances"][new_flops[key]]
        added_nets.update(net for pin, net in pins.items() if directions[cell][pin] == "output")
    reaches = {}

    def reaches_added(start):
        stack = [resolve(start)]
        order = []
        while stack:
            net = stack.pop()
            if net in reaches:
                continue
            driver = new["drivers"].get(net)
            if net in added_nets:
                reaches[net] = True
                continue
            if driver is None:
                reaches[net] = False
                continue
            cell, pins = new["instances"][driver[0]]
            if is_flop(cell) or CLOCK_CELL.match(cell) or cell.startswith("fake"):
                reaches[net] = False
                continue
            inputs = [resolve(input_net) for pin, input_net in pins.items() if directions[cell][pin] != "output"]
            pending = [input_net for input_net in inputs if input_net not in reaches]
            if pending:
                stack.append(net)
                stack.extend(pending)
            else:
                reaches[net] = any(reaches[input_net] for input_net in inputs)
        return reaches[resolve(start)]

    targets = list(added)
    for key, name in sorted(new_flops.items()):
        if key in added or key not in old_flops:
            continue
        cell, pins = new["instances"][name]
        if any(reaches_added(net) for pin, net in pins.items() if directions[cell][pin] != "output" and pin != "CLK"):
            targets.append(key)
    changed = [key for key in targets if key not in added]
    log(f"{len(changed)} released registers with new cones: {', '.join(changed)}")

    # Collect every target's cone
    gates, sources = set(), set()
    for key in targets:
        cell, pins = new["instances"][new_flops[key]]
        cone(pins["D"], gates, sources)
    log(f"{len(gates)} gates in the cones, {len(sources)} source nets")

    # Map the new netlist's source nets to released nets, where the released
    # layout still holds them unbuffered
    def old_net(net):
        if net in new["ports"]:
            return ("port", net)
        name, pin = new["drivers"][net]
        cell, _ = new["instances"][name]
        if is_flop(cell):
            key = register_key(name)
            if key in added:
                return None
            old_name = old_flops[key]
        else:
            old_name = name
        if old_name not in old["instances"]:
            return None
        return old["instances"][old_name][1].get(pin)

    # Reuse a released gate of the same function on the same released nets
    # instead of copying it, working up from the sources
    old_gates = {}
    for name, (cell, pins) in old["instances"].items():
        if is_flop(cell) or CLOCK_CELL.match(cell) or cell.startswith("fake"):
            continue
        outputs = [pin for pin in pins if directions[cell][pin] == "output"]
        if len(outputs) != 1:
            continue
        inputs = tuple(sorted((pin, net) for pin, net in pins.items() if pin not in outputs))
        old_gates.setdefault((function(cell), inputs), (name, outputs[0], pins[outputs[0]]))
    mapped = {net: old_net(net) for net in sources}
    reused = {}
    changed_map = True
    while changed_map:
        changed_map = False
        for name in sorted(gates):
            if name in reused:
                continue
            cell, pins = new["instances"][name]
            outputs = [pin for pin in pins if directions[cell][pin] == "output"]
            if len(outputs) != 1:
                continue
            inputs = []
            for pin, net in sorted(pins.items()):
                if pin in outputs:
                    continue
                net = resolve(net)
                target = mapped.get(net)
                if target is None or isinstance(target, tuple):
                    break
                inputs.append((pin, target))
            else:
                match = old_gates.get((function(cell), tuple(inputs)))
                if match:
                    reused[name] = match
                    mapped[resolve(pins[outputs[0]])] = match[2]
                    changed_map = True
    log(f"{len(reused)} gates of the cones already stand in the released layout and are reused")

    # Copy the rest, taking reused gates as sources
    copied, sources = set(), set()

    def copy_cone(net):
        net = resolve(net)
        if net in ("1'b0", "1'b1") or net in new["ports"]:
            sources.add(net)
            return
        name, _ = new["drivers"][net]
        cell, pins = new["instances"][name]
        if is_flop(cell) or CLOCK_CELL.match(cell) or cell.startswith("fake") or name in reused:
            sources.add(net)
            return
        if name in copied:
            return
        copied.add(name)
        for pin, input_net in pins.items():
            if directions[cell][pin] != "output":
                copy_cone(input_net)

    for key in targets:
        cell, pins = new["instances"][new_flops[key]]
        copy_cone(pins["D"])
    gates = copied
    log(f"{len(gates)} gates to copy, {len(sources)} source nets")

    # Map each source net to a pin or port of the released layout
    def source_ref(net):
        if net in ("1'b0", "1'b1"):
            return f"tie {net[-1]}"
        if net in new["ports"]:
            return f"port {net}"
        name, pin = new["drivers"][net]
        cell, _ = new["instances"][name]
        if name in reused:
            old_name, old_pin, _ = reused[name]
            return f"pin {old_name} {old_pin}"
        if is_flop(cell):
            key = register_key(name)
            if key in added:
                return f"new {net}"
            return f"pin {old_flops[key]} {pin}"
        if name not in old["instances"]:
            sys.exit(f"eco_cones: source {name} of the cones is not in the released layout")
        return f"pin {name} {pin}"

    lines = ["# Edits of the functional ECO, written by scripts/eco_cones.py", ""]
    skip = re.compile(args.skip)
    clock_nets = {}

    # Add the new registers, with a released register of the same clock as reference
    lines.append("# New registers: name, cell, scan or not, reference register")
    for key in added:
        name = new_flops[key]
        cell, pins = new["instances"][name]
        clock = resolve(pins["CLK"])
        clock_nets[key] = clock
        peers = [register_key(load) for load, pin in new["loads"].get(clock, []) if pin == "CLK"]
        peers = [peer for peer in peers if peer in old_flops and not skip.search(peer)]
        if not peers:
            sys.exit(f"eco_cones: no released scan register shares the clock of {key}")
        reference = max(sorted(peers), key=lambda peer: len(re_common(peer, key)))
        scan = 0 if skip.search(key) else 1
        lines.append(f"eco_register {{{name}}} {cell} {scan} {{{old_flops[reference]}}}")
    lines.append("")
    lines.append("# Outputs of the new registers")
    for key in added:
        name = new_flops[key]
        cell, pins = new["instances"][name]
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] == "output":
                lines.append(f"eco_output {{{name}}} {pin} {{{resolve(net)}}}")
    lines.append("")

    # Collect the loads of the gates and of the register inputs
    gate_loads = []
    for name in sorted(gates):
        cell, pins = new["instances"][name]
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] != "output":
                gate_loads.append((name, pin, resolve(net)))
    register_loads = []
    for key in targets:
        cell, pins = new["instances"][new_flops[key]]
        register = new_flops[key] if key in added else old_flops[key]
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] != "output" and pin != "CLK":
                register_loads.append((register, pin, resolve(net)))

    # Give each released net that feeds two or more new loads a buffer of
    # its own, so that the released driver sees one new load only
    loaders = {}
    for name, _, net in gate_loads + register_loads:
        if net in sources and not source_ref(net).startswith("new"):
            loaders.setdefault(net, set()).add(name)
    counts = {net: len(names) for net, names in loaders.items()}
    fanout = {net: f"fanout_{index}" for index, net in enumerate(sorted(net for net, count in counts.items()
                                                                      if count >= 2))}

    def reference(net):
        if net in fanout:
            return f"new {{{fanout[net]}_net}}"
        if net in sources:
            return wrap(source_ref(net))
        return f"new {{{net}}}"

    lines.append("# Gates of the cones, and buffers in front of released nets")
    for name in sorted(gates):
        cell, pins = new["instances"][name]
        lines.append(f"eco_gate {{{name}}} {cell}")
    for net, name in sorted(fanout.items(), key=lambda item: item[1]):
        cell = "BUFx4_ASAP7_75t_R" if counts[net] > 4 else "BUFx2_ASAP7_75t_R"
        lines.append(f"eco_gate {{{name}}} {cell}")
    lines.append("")
    lines.append("# Connections: instance, pin, net")
    for name in sorted(gates):
        cell, pins = new["instances"][name]
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] == "output":
                lines.append(f"eco_connect {{{name}}} {pin} new {{{resolve(net)}}}")
    for name, pin, net in gate_loads:
        lines.append(f"eco_connect {{{name}}} {pin} {reference(net)}")
    for net, name in sorted(fanout.items(), key=lambda item: item[1]):
        lines.append(f"eco_connect {{{name}}} A {wrap(source_ref(net))}")
        lines.append(f"eco_connect {{{name}}} Y new {{{name}_net}}")
    lines.append("")

    # Drive each target's D pin
    lines.append("# Register inputs")
    for register, pin, net in register_loads:
        lines.append(f"eco_input {{{register}}} {pin} {reference(net)}")
    lines.append("")
    lines.append(f"# {len(added)} registers added, {len(changed)} released registers rewired, {len(gates)} gates, "
                 f"{len(fanout)} buffers")
    Path(args.out).write_text("\n".join(lines) + "\n")
    log(f"{len(fanout)} released nets get a buffer in front of their new loads")
    log(f"wrote {args.out}")


# Name a cell's function without its drive and threshold
def function(cell):
    return re.sub(r"x[p0-9]+[a-z]?_ASAP7_75t_\w+$", "", cell)


def re_common(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


# Brace the name in a reference for Tcl
def wrap(reference):
    kind, _, rest = reference.partition(" ")
    if kind == "pin":
        name, pin = rest.rsplit(" ", 1)
        if not name.startswith("{"):
            name = "{" + name + "}"
        return f"pin {name} {pin}"
    if kind in ("port", "new") and not rest.startswith("{"):
        return f"{kind} {{{rest}}}"
    return reference


if __name__ == "__main__":
    main()
