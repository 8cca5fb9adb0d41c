#!/usr/bin/env python3
"""Hold buffer causes"""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDFH")
CAUSES = ("scan link", "functional data", "macro input", "port", "other")
# A buffer whose chain reaches several kinds of pin counts once, under the
# first of these that applies
PRIORITY = ("scan link", "macro input", "port", "functional data", "other")


# Drop the escapes that DEF and Verilog put in names
def plain(name):
    return name.replace("\\", "").strip()


# Split a connection into single bits, a concatenation from its top bit down
def split_bits(pin, net):
    net = net.strip()
    if not net.startswith("{"):
        return {pin: plain(net)} if net else {}
    parts = [plain(part) for part in net.strip("{}").split(",")]
    top = len(parts) - 1
    return {f"{pin}[{top - index}]": part for index, part in enumerate(parts) if part and "'" not in part}


# Read the pin directions of every master in the LEF files
def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# Read the component names and masters of a DEF
def read_components(path):
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    components[plain(match.group(1))] = match.group(2)
    return components


class Netlist:
    def __init__(self, text, directions):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for kind, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = kind
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell == "module":
                continue
            name = plain(name)
            pins = {}
            for pin, net in PIN.findall(body):
                pins.update(split_bits(pin, net))
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if directions[cell].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif directions[cell].get(pin) == "INPUT":
                    self.loads[net].append((name, pin))
        # An assign joins a port to an inner net, so the port counts as a load
        # of the inner net, or the inner net as driven by the port
        for target, source in ASSIGN.findall(text):
            target, source = plain(target), plain(source)
            if self.ports.get(target) == "output":
                self.loads[source].append(("port", target))
            elif self.ports.get(source) == "input":
                self.driver[target] = ("port", source)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver.setdefault(port, ("port", port))
            elif kind == "output":
                self.loads[port].append(("port", port))

    def master(self, name):
        return self.cells[name][0] if name in self.cells else ""

    def output_net(self, name):
        cell, pins = self.cells[name]
        return pins.get("Y", "")

    # Return the pins and ports that a hold buffer's output reaches, passing
    # through the hold buffers after it
    def sinks(self, name, is_hold):
        found = []
        stack = [self.output_net(name)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load != "port" and is_hold(load):
                    stack.append(self.output_net(load))
                else:
                    found.append((load, pin))
        return found

    # Return the register, macro and port pins that a logic cell reaches
    # within a few levels, for a hold buffer that pads a gate input
    def endpoints(self, name, depth=8, limit=400):
        found = []
        seen = {name}
        level = [name]
        for _ in range(depth):
            following = []
            for cell_name in level:
                cell, pins = self.cells[cell_name]
                for pin, net in pins.items():
                    if self.driver.get(net) != (cell_name, pin):
                        continue
                    for load, load_pin in self.loads.get(net, []):
                        if load == "port" or SEQUENTIAL.match(self.master(load)) or load not in self.cells:
                            found.append((load, load_pin))
                        elif load not in seen and len(seen) < limit:
                            seen.add(load)
                            following.append(load)
            level = following
        return found

    # Return the cell or port that drives the net ahead of a chain of buffers
    def source(self, net):
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None, net
            name, pin = driver
            if name == "port" or not PASS_THROUGH.match(self.master(name)):
                return driver, net
            net = self.cells[name][1].get("A", "")
        return None, net


# Name the cause of one hold buffer from what it drives and what feeds it.
# A buffer ahead of a logic gate counts by the registers, macros and ports
# that the gate reaches within a few levels.
def classify(netlist, name, sinks, macros):
    cell, pins = netlist.cells[name]
    driver, _ = netlist.source(pins.get("A", ""))
    kinds = set()
    reached = []
    for load, pin in sinks:
        master = netlist.master(load)
        if load != "port" and not SEQUENTIAL.match(master) and master not in macros:
            reached += netlist.endpoints(load)
        else:
            reached.append((load, pin))
    for load, pin in reached:
        if load == "port":
            kinds.add("port")
            continue
        master = netlist.master(load)
        if SCAN_FLOP.match(master) and pin == "SI":
            kinds.add("scan link")
        elif master in macros:
            kinds.add("macro input")
        elif SEQUENTIAL.match(master):
            kinds.add("functional data")
        else:
            kinds.add("other")
    if driver is not None and driver[0] == "port":
        kinds.add("port")
    for cause in PRIORITY:
        if cause in kinds:
            return cause, driver
    return "other", driver


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same layout")
    parser.add_argument("--pattern", default=r"hold\d+", help="names of the hold repair buffers")
    parser.add_argument("--csv", help="write one line a hold buffer here")
    args = parser.parse_args()
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    pattern = re.compile(args.pattern)

    # Read the views
    print(f"hold_causes: reading the LEF files in {lef_dir}")
    directions = read_directions(sorted(lef_dir.glob("*.lef")))
    macros = {name for name in directions if name.startswith(("fakeram", "fakeregfile"))}
    print(f"hold_causes: reading {args.def_file}")
    components = read_components(args.def_file)
    print(f"hold_causes: reading {args.netlist}")
    netlist = Netlist(Path(args.netlist).read_text(), directions)

    # Match the hold buffers of both views
    holds = sorted(name for name in components if pattern.fullmatch(name))
    missing = [name for name in holds if name not in netlist.cells]
    if missing:
        sys.exit(f"hold_causes: {len(missing)} hold buffers of the DEF are not in the netlist, first {missing[0]}")
    unknown = sorted({components[name] for name in holds} - set(directions))
    if unknown:
        sys.exit(f"hold_causes: no LEF for {', '.join(unknown)}")
    hold_set = set(holds)
    is_hold = hold_set.__contains__
    masters = Counter(components[name] for name in holds)
    print(f"hold_causes: {len(holds)} hold buffers ({', '.join(f'{n} {m}' for m, n in masters.most_common())})")

    # Classify each buffer by the pins at the end of its hold chain
    rows = []
    causes = Counter()
    padded = defaultdict(set)
    leaves = Counter()
    for name in holds:
        sinks = netlist.sinks(name, is_hold)
        cause, driver = classify(netlist, name, sinks, macros)
        causes[cause] += 1
        input_net = netlist.cells[name][1].get("A", "")
        # The padded net is the one ahead of the whole hold chain
        head = input_net
        while netlist.driver.get(head, ("port", ""))[0] in hold_set:
            head = netlist.cells[netlist.driver[head][0]][1].get("A", "")
        padded[cause].add(head)
        link = ""
        if cause == "scan link" and driver is not None and driver[0] != "port":
            launch = netlist.cells[driver[0]][1].get("CLK", "")
            captures = {netlist.cells[load][1].get("CLK", "") for load, pin in sinks
                        if load != "port" and pin == "SI"}
            link = "same leaf" if captures == {launch} else "other leaf"
            leaves[link] += 1
        elif cause == "scan link":
            link = "from port"
            leaves[link] += 1
        source = "" if driver is None else (driver[1] if driver[0] == "port" else f"{driver[0]}/{driver[1]}")
        ends = ";".join(load if load == "port" else f"{load}/{pin}" for load, pin in sinks)
        rows.append((name, components[name], cause, link, head, source, ends))

    # Report
    print(f"hold_causes: {'cause':16s} {'buffers':>7s} {'nets':>6s}")
    for cause in CAUSES:
        print(f"hold_causes: {cause:16s} {causes[cause]:7d} {len(padded[cause]):6d}")
    print(f"hold_causes: {'total':16s} {len(holds):7d} {sum(len(nets) for nets in padded.values()):6d}")
    if leaves:
        print("hold_causes: scan link buffers by clock leaf: " +
              ", ".join(f"{kind} {count}" for kind, count in leaves.most_common()))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["buffer", "master", "cause", "leaves", "padded_net", "source", "sinks"])
            writer.writerows(rows)
        print(f"hold_causes: one line a buffer in {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
