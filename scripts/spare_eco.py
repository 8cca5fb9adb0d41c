#!/usr/bin/env python3
"""Map an ECO's gates onto spare cells"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Spare masters that can serve each function: each pin with the input it takes
MAPS = {
    "INV": [("INVx2", [("A", 0)]), ("NAND2x1", [("A", 0), ("B", 0)]), ("NOR2x1", [("A", 0), ("B", 0)])],
    "NAND2": [("NAND2x1", [("A", 0), ("B", 1)]), ("OAI21x1", [("A1", 0), ("A2", 0), ("B", 1)])],
    "NOR2": [("NOR2x1", [("A", 0), ("B", 1)]), ("AOI21x1", [("A1", 0), ("A2", 0), ("B", 1)])],
    "OAI21": [("OAI21x1", [("A1", 0), ("A2", 1), ("B", 2)])],
    "AOI21": [("AOI21x1", [("A1", 0), ("A2", 1), ("B", 2)])],
    "AO22": [("AO22x1", [("A1", 0), ("A2", 1), ("B1", 2), ("B2", 3)])],
    "XOR2": [("XOR2x1", [("A", 0), ("B", 1)])],
    "BUF": [("BUFx2", [("A", 0)])],
}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"spare_eco: FAIL {message}")
    sys.exit(1)


def read_gates(path):
    gates = {}
    order = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 4:
            name, function, inputs = words[1], words[2], words[3:]
            if function not in MAPS:
                fail(f"{path}:{number}: unknown function {function}")
            if name in gates:
                fail(f"{path}:{number}: gate {name} given twice")
            gates[name] = {"function": function, "inputs": inputs, "drives": [], "loads": []}
            order.append(name)
        elif words[0] == "drive" and len(words) == 3:
            if words[1] not in gates:
                fail(f"{path}:{number}: drive of unknown gate {words[1]}")
            gates[words[1]]["drives"].append(words[2])
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for name, gate in gates.items():
        width = 1 + max(index for _, index in MAPS[gate["function"]][0][1])
        if len(gate["inputs"]) != width:
            fail(f"gate {name}: {gate['function']} takes {width} inputs, given {len(gate['inputs'])}")
        for term in gate["inputs"]:
            if term.startswith("@"):
                if term[1:] not in gates:
                    fail(f"gate {name}: input {term} is no gate")
                gates[term[1:]]["loads"].append(name)
    for name, gate in gates.items():
        if not gate["drives"] and not gate["loads"]:
            fail(f"gate {name} drives nothing")
    return gates, order


def read_places(path):
    places = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def read_spares(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    spares = []
    for row in csv.DictReader(lines):
        spares.append({"instance": row["instance"], "master": row["master"].split("_ASAP7")[0],
                       "cell": row["master"], "x": float(row["x_um"]), "y": float(row["y_um"]),
                       "cluster": row["cluster"]})
    if not spares:
        fail(f"{path} lists no spare")
    return spares


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the start layout")
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--used", required=True, help="table of the spares taken")
    parser.add_argument("--prefix", default="eco_release", help="name prefix of the new nets")
    args = parser.parse_args()

    gates, order = read_gates(args.gates)
    places = read_places(args.def_file)
    spares = read_spares(args.spares)
    print(f"spare_eco: {len(gates)} gates, {len(spares)} spares, {len(places)} placed cells")

    # Check every named pin's instance
    for name, gate in gates.items():
        for target in gate["drives"]:
            instance = target.rsplit("/", 1)[0]
            if instance not in places:
                fail(f"gate {name} drives {target}, whose instance is not in the layout")

    # Take gates whose loads are placed, in file order, and give each the
    # free spare of a fitting master nearest the mean place of its loads
    taken = {}
    free = list(spares)
    while len(taken) < len(gates):
        ready = [name for name in order if name not in taken
                 and all(load in taken for load in gates[name]["loads"])]
        if not ready:
            fail("the gates form a loop")
        name = ready[0]
        gate = gates[name]
        points = [places[target.rsplit("/", 1)[0]] for target in gate["drives"]]
        points += [(taken[load]["x"], taken[load]["y"]) for load in gate["loads"]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        best = None
        for rank, (master, pins) in enumerate(MAPS[gate["function"]]):
            for spare in free:
                if spare["master"] != master:
                    continue
                distance = abs(spare["x"] - x) + abs(spare["y"] - y)
                key = (round(distance, 3), rank)
                if best is None or key < best[0]:
                    best = (key, spare, pins)
        if best is None:
            fail(f"no free spare can serve gate {name} ({gate['function']})")
        (distance, _), spare, pins = best
        free.remove(spare)
        taken[name] = dict(spare, pins=pins, distance=distance, target=(x, y))

    # Write the odb edits: spare inputs off their tie, outputs on new nets,
    # driven pins moved, and every net whose pins change listed
    lines = ["# Generated by scripts/spare_eco.py from " + Path(args.gates).name + ", do not edit",
             "set block [ord::get_db_block]",
             "set changed [dict create]",
             "",
             "# Create the new nets"]
    for name in order:
        net = f"{args.prefix}_{name}"
        lines.append(f"dict set changed [[odb::dbNet_create $block {tcl_name(net)}] getName] 1")
    lines.append("")
    for name in order:
        gate = gates[name]
        spare = taken[name]
        net = f"{args.prefix}_{name}"
        lines.append(f"# {name}: {gate['function']} on {spare['instance']}")
        lines.append(f"set instance [eco_inst {tcl_name(spare['instance'])}]")
        lines.append(f"set net [eco_net $block {tcl_name(net)}]")
        lines.append("eco_connect [$instance findITerm Y] $net changed")
        for pin, index in spare["pins"]:
            term = gate["inputs"][index]
            source = f"{args.prefix}_{term[1:]}" if term.startswith("@") else term
            lines.append(f"eco_connect [$instance findITerm {pin}] [eco_net $block {tcl_name(source)}] changed")
        for target in gate["drives"]:
            instance, pin = target.rsplit("/", 1)
            lines.append(f"eco_connect [[eco_inst {tcl_name(instance)}] findITerm {pin}] $net changed")
        lines.append("")
    Path(args.tcl).write_text("\n".join(lines))

    # Table of the spares taken
    with open(args.used, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["gate", "function", "instance", "master", "x_um", "y_um", "cluster", "inputs", "drives",
                         "distance_um"])
        for name in order:
            gate = gates[name]
            spare = taken[name]
            drives = gate["drives"] + [f"@{load}" for load in gate["loads"]]
            writer.writerow([name, gate["function"], spare["instance"], spare["cell"], f"{spare['x']:.3f}",
                             f"{spare['y']:.3f}", spare["cluster"], " ".join(gate["inputs"]), " ".join(drives),
                             f"{spare['distance']:.1f}"])
            print(f"spare_eco: {name:6s} {gate['function']:5s} on {spare['instance']:22s} "
                  f"{spare['distance']:5.1f} um from its loads")
    clusters = sorted({taken[name]["cluster"] for name in order})
    print(f"spare_eco: {len(gates)} gates on {len(clusters)} clusters: {' '.join(clusters)}")


if __name__ == "__main__":
    main()
