#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# The outline is sized for 54% with scan flops and taps. Placement adds the
# scan_en tree and the repair buffers, so 1.5 points are allowed either way.
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.5

# Fill and decap of a routed layout, which utilization leaves out
SPACERS = ("FILLER", "DECAP")

# The die holds the plan's 1.6:1; the core, 2.16 um inside each die edge,
# comes to about 1.62 and is held to 1.5%.
ASPECT = 1.6
DIE_ASPECT_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.015
ROW_HEIGHT = 0.27
FLUSH_TOLERANCE = 0.1
CLOCK_PIN_GAP = 1.0
CHAIN_SPREAD = 0.05
CHAINS = {"dsp_clk": 14, "dac_clk": 1, "pclk": 1}
ALLOWED_LAYERS = [f"M{index}" for index in range(1, 8)]
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|TIE)")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")

# Pin sides by port name
PIN_SIDES = [
    (r"s_axis_\w+", "west"),
    (r"dac_(i|q)|dac_valid|dac_clk|dac_rst_n", "east"),
    (r"apb_\w+|pclk|test_mode|scan_en|scan_in|scan_out|dsp_rst_n|dsp_clk|scan_clk", "north"),
]
# Keep the DAC port to the north half of the east edge
NORTH_HALF = re.compile(r"^(dac_i|dac_q|dac_valid|dac_clk)(\[|$)")


# Collect and print failed checks
class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
            print(f"check_floorplan: FAIL {message}")
        return condition


# Read the exported settings of a make include
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip().replace("$$", "$")
    return settings


# Read cell sizes, pin directions and the signal pin shapes of each master
def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    pin_boxes = defaultdict(list)
    for path in paths:
        macro = pin = use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin, use = words[1], "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use in ("SIGNAL", "CLOCK"):
                pin_boxes[macro].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return sizes, directions, pin_boxes


# Join DEF lines into statements that end in a semicolon
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


# Drop the escapes that DEF puts before brackets
def unescape(name):
    return name.replace("\\", "")


# Read the sections of a placed DEF that the checks need
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "regions": {}, "layers": set(),
              "rows": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append(stripped)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
                    section = words[0]
                    body = []
            elif stripped.startswith(f"END {section}"):
                parse_section(design, section, body)
                section = None
            else:
                body.append(stripped)
    return design


# Parse the statements of one DEF section into the design
def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) if placed else 0,
                "y": int(placed.group(3)) if placed else 0,
                "orient": placed.group(4) if placed else "N",
            }
        elif section == "PINS":
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            layers = re.findall(r"\+ LAYER (\w+)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            design["pins"][name] = {
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "layers": layers,
                "direction": direction.group(1) if direction else "",
                "net": unescape(net.group(1)) if net else name,
                "special": "+ SPECIAL" in statement,
            }
            design["layers"].update(layers)
        elif section == "NETS":
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
            design["nets"][name] = [(unescape(inst), unescape(pin)) for inst, pin in connections]
        elif section == "SPECIALNETS":
            design["layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        elif section == "BLOCKAGES":
            corners = re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
            rect = [int(value) for value in corners[0] + corners[1]]
            partial = re.search(r"PARTIAL ([\d.]+)", statement)
            if "PLACEMENT" in statement:
                design["blockages"].append((rect, float(partial.group(1)) if partial else 100.0))
        elif section == "REGIONS":
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[2:]))]
            design["regions"][name] = tuple(numbers[:4])


# Return the core as the bounding box of the rows
def core_box(design):
    row_height = round(ROW_HEIGHT * design["dbu"])
    left = bottom = None
    right = top = None
    for row in design["rows"]:
        words = row.split()
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = x + count * step if right is None else max(right, x + count * step)
        top = y + row_height if top is None else max(top, y + row_height)
    return left, bottom, right, top


# Return the placed box of a component in database units
def placed_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


# Find the side of a macro, in its own frame, that holds its signal pins
def pin_side(boxes, size):
    width, height = size
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for x1, y1, x2, y2 in boxes:
        edges["west"] += x1 <= 0.001
        edges["east"] += x2 >= width - 0.001
        edges["south"] += y1 <= 0.001
        edges["north"] += y2 >= height - 0.001
    return max(edges, key=edges.get)


# Turn a side of a macro by its DEF orientation
def turn_side(side, orient):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orient in ("FN", "S"):
        side = flip_x.get(side, side)
    if orient in ("FS", "S"):
        side = flip_y.get(side, side)
    return side


def main():
    parser = argparse.ArgumentParser(description="Hold the placed txeq layout to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    args = parser.parse_args()

    failures = Failures()
    settings = read_settings(args.config)
    macros = settings["MACRO_NAMES"].split()
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    thresholds = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    lefs = [lef_dir / f"asap7sc7p5t_28_{thresholds[vt]}_1x_220121a.lef" for vt in settings["ASAP7_USE_VT"].split()]
    lefs += [lef_dir / f"{name}.lef" for name in macros]
    print(f"check_floorplan: reading {len(lefs)} LEF files")
    sizes, directions, pin_boxes = read_lef(lefs)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    failures.check(components, "the DEF holds no components")
    unknown = sorted({item["master"] for item in components.values()} - set(sizes))
    if not failures.check(not unknown, f"masters without a LEF: {', '.join(unknown[:5])}"):
        return report(failures)

    # Outline and utilization over the core, with cells, taps and macros
    core = core_box(design)
    die = design["die"]
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    aspect = core_width / core_height
    used = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in components.values()
               if not item["master"].startswith(SPACERS))
    utilization = 100.0 * used / (core_width * core_height)
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    die_aspect = die_width / die_height
    print(f"check_floorplan: die {die_width:.3f} x {die_height:.3f} um, aspect {die_aspect:.3f}")
    print(f"check_floorplan: core {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.3f}, "
          f"utilization {utilization:.1f}%")
    failures.check(abs(die_aspect - ASPECT) <= ASPECT * DIE_ASPECT_TOLERANCE,
                   f"die aspect {die_aspect:.3f}, wanted {ASPECT} within {100 * DIE_ASPECT_TOLERANCE:.1f}%")
    failures.check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                   f"core aspect {aspect:.3f}, wanted {ASPECT} within {100 * ASPECT_TOLERANCE:.1f}%")
    failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.1f}%, wanted {UTILIZATION}% within {UTILIZATION_TOLERANCE} points")

    # Pins by edge
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    reach = round(1.0 * dbu)
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            failures.check(False, f"pin {name} is not placed")
            continue
        if pin["x"] - die[0] <= reach:
            side = "west"
        elif die[2] - pin["x"] <= reach:
            side = "east"
        elif die[3] - pin["y"] <= reach:
            side = "north"
        else:
            side = "south"
        pin["side"] = side
        wanted = [edge for pattern, edge in PIN_SIDES if re.fullmatch(f"(?:{pattern})" + r"(\[\d+\])?", name)]
        if failures.check(wanted, f"pin {name} has no side in the plan"):
            failures.check(side == wanted[0], f"pin {name} is on the {side} edge, wanted {wanted[0]}")
        if NORTH_HALF.match(name):
            failures.check(pin["y"] >= middle_y, f"pin {name} is not on the north half of the east edge")
    print(f"check_floorplan: {len(signal_pins)} signal pins on their edges")

    # Clock pins: dsp_clk beside scan_clk at the middle of the north edge, dac_clk north on the east edge
    north = sorted((pin["x"], name) for name, pin in signal_pins.items() if pin.get("side") == "north")
    order = [name for _, name in north]
    if failures.check("dsp_clk" in order and "scan_clk" in order, "dsp_clk or scan_clk is not on the north edge"):
        gap = abs(signal_pins["dsp_clk"]["x"] - signal_pins["scan_clk"]["x"]) / dbu
        failures.check(abs(order.index("dsp_clk") - order.index("scan_clk")) == 1 and gap <= CLOCK_PIN_GAP,
                       f"dsp_clk and scan_clk are not side by side ({gap:.3f} um apart)")
        centre = (signal_pins["dsp_clk"]["x"] + signal_pins["scan_clk"]["x"]) / 2
        failures.check(abs(centre - middle_x) <= CLOCK_PIN_GAP * dbu,
                       f"dsp_clk and scan_clk sit {(centre - middle_x) / dbu:.2f} um off the middle")
    east = [name for _, name in sorted((-pin["y"], name) for name, pin in signal_pins.items()
                                       if pin.get("side") == "east")]
    failures.check(east and east[0] == "dac_clk", "dac_clk is not the northernmost pin of the east edge")

    # Macros: flush with a core edge, turned so that the M4 rails stay
    # horizontal, and with their pins facing the core
    macro_boxes = {}
    for name, item in sorted(components.items()):
        if item["master"] not in macros:
            continue
        box = placed_box(item, sizes, dbu)
        macro_boxes[name] = box
        failures.check(item["status"] in ("FIXED", "FIRM", "COVER"), f"macro {name} is not fixed")
        failures.check(item["orient"] in ORIENTATIONS, f"macro {name} is turned {item['orient']}")
        gaps = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1],
                "north": core[3] - box[3]}
        flush = [edge for edge, gap in gaps.items() if abs(gap) <= FLUSH_TOLERANCE * dbu]
        failures.check(flush, f"macro {name} touches no core edge")
        side = turn_side(pin_side(pin_boxes[item["master"]], sizes[item["master"]]), item["orient"])
        failures.check(side not in flush, f"macro {name} has its pins on the {side} side, against the core edge")
        failures.check(gaps[side] >= 14.0 * dbu,
                       f"macro {name} has only {gaps[side] / dbu:.1f} um of core in front of its pins")
        print(f"check_floorplan: macro {name} {ORIENTATIONS.get(item['orient'], item['orient'])} "
              f"flush {'/'.join(flush) or 'nowhere'}, pins facing {side}")
    failures.check(len(macro_boxes) == 11, f"{len(macro_boxes)} macros, wanted 11")

    # Keep-outs: no cell in a macro's row halo, and the hold buffer strips by
    # the tap memories kept under their density
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    cells = {name: placed_box(item, sizes, dbu) for name, item in components.items()
             if item["master"] not in macros and not item["master"].startswith(("TAPCELL",) + SPACERS)}
    intruders = [name for name, box in cells.items() for macro in macro_boxes.values()
                 if box[0] < macro[2] + halo_x and box[2] > macro[0] - halo_x
                 and box[1] < macro[3] + halo_y and box[3] > macro[1] - halo_y]
    failures.check(not intruders, f"{len(intruders)} cells inside a macro halo, such as {intruders[:1]}")
    partial = [(rect, density) for rect, density in design["blockages"] if density < 100.0]
    taps = sum(1 for item in components.values() if item["master"].startswith("fakeram"))
    failures.check(len(partial) >= taps, "the hold buffer strips by the tap memories are missing")
    for rect, density in partial:
        area = sum(max(0, min(box[2], rect[2]) - max(box[0], rect[0])) * max(0, min(box[3], rect[3]) - max(box[1], rect[1]))
                   for box in cells.values())
        filled = 100.0 * area / ((rect[2] - rect[0]) * (rect[3] - rect[1]))
        print(f"check_floorplan: strip at {rect[0] / dbu:.1f} um is {filled:.0f}% full, limit {density:.0f}%")
        failures.check(filled <= density + 10.0, f"strip at {rect[0] / dbu:.1f} um is {filled:.0f}% full")

    # Routing and supply layers from M1 to M7, supply pins on M7
    layer_range = [settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")]
    failures.check(all(layer in ALLOWED_LAYERS for layer in layer_range) and layer_range[1] == "M7",
                   f"routing layers {layer_range[0]} to {layer_range[1]}, wanted within M1 to M7 and up to M7")
    high = sorted(layer for layer in design["layers"] if layer not in ALLOWED_LAYERS)
    failures.check(not high, f"shapes on {', '.join(high)}, above M7")
    supply_layers = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    failures.check(supply_layers == {"M7"}, f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}")

    # Connections of every net, by instance pin
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_ports = defaultdict(list)
    for name, net in port_net.items():
        net_ports[net].append(name)

    clock_memo = {}

    def clock_ports(net):
        if net in clock_memo:
            return clock_memo[net]
        clock_memo[net] = set()
        ports = {name for name in net_ports[net] if design["pins"][name]["direction"] == "INPUT"}
        for inst, pin in design["nets"].get(net, []):
            master = components[inst]["master"] if inst in components else ""
            if directions[master].get(pin) != "OUTPUT" or SEQUENTIAL.match(master):
                continue
            for input_pin, direction in directions[master].items():
                if direction != "INPUT" or (master.startswith("ICG") and input_pin != "CLK"):
                    continue
                if (inst, input_pin) in pin_net:
                    ports |= clock_ports(pin_net[(inst, input_pin)])
        clock_memo[net] = ports
        return ports

    def next_scan_pins(net):
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [("port", name) for name in net_ports[current] if name.startswith("scan_out")]
            for inst, pin in design["nets"].get(current, []):
                master = components.get(inst, {}).get("master", "")
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", inst))
                elif (PASS_THROUGH.match(master) or (inst.startswith("scan_out_gate_") and pin == "A")) \
                        and directions[master].get(pin) == "INPUT":
                    output = [name for name, direction in directions[master].items() if direction == "OUTPUT"]
                    if output and (inst, output[0]) in pin_net:
                        stack.append(pin_net[(inst, output[0])])
        return found

    # Trace each chain from its scan_in to its scan_out
    skip = re.compile(settings["SCAN_SKIP"])
    chains = {}
    in_chain = set()
    for index in range(sum(CHAINS.values())):
        name = f"scan_in[{index}]"
        if not failures.check(name in port_net, f"no port {name}"):
            continue
        flops = []
        ending = None
        net = port_net[name]
        while True:
            found = next_scan_pins(net)
            if len(found) != 1:
                failures.check(False, f"chain {index} branches or stops after {len(flops)} flops: {found[:3]}")
                break
            kind, item = found[0]
            if kind == "port":
                ending = item
                break
            if item in in_chain:
                failures.check(False, f"chain {index} runs into {item} a second time")
                break
            flops.append(item)
            in_chain.add(item)
            net = pin_net.get((item, "QN"))
            if net is None:
                failures.check(False, f"chain {index} stops at {item}, whose QN is open")
                break
        failures.check(ending == f"scan_out[{index}]", f"chain {index} ends at {ending}, not scan_out[{index}]")
        domains = set()
        for flop in flops:
            roots = clock_ports(pin_net.get((flop, "CLK"), "")) & set(CHAINS)
            failures.check(len(roots) == 1, f"{flop} in chain {index} has clocks {sorted(roots)}")
            domains |= roots
        failures.check(len(domains) == 1, f"chain {index} crosses domains {sorted(domains)}")
        left_out = [flop for flop in flops if skip.search(flop)]
        failures.check(not left_out, f"chain {index} holds clock control or synchronizer flops: {left_out[:3]}")
        if flops:
            failures.check(not re.search(r"[./]stage1(\[|\$|$)", flops[-1]),
                           f"chain {index} ends on a synchronizer's first stage {flops[-1]}")
        domain = next(iter(domains)) if len(domains) == 1 else "mixed"
        chains[index] = (domain, len(flops))
        print(f"check_floorplan: chain {index:2d} {domain:8s} {len(flops):5d} flops")

    # Lengths by domain
    for domain, count in CHAINS.items():
        lengths = [length for chain_domain, length in chains.values() if chain_domain == domain]
        failures.check(len(lengths) == count, f"{len(lengths)} chains on {domain}, wanted {count}")
        if len(lengths) > 1:
            spread = (max(lengths) - min(lengths)) / max(lengths)
            failures.check(spread <= CHAIN_SPREAD,
                           f"{domain} chains run from {min(lengths)} to {max(lengths)} flops, "
                           f"{100 * spread:.1f}% apart")
    orphans = [name for name, item in components.items() if SCAN_FLOP.match(item["master"]) and name not in in_chain]
    failures.check(not orphans, f"{len(orphans)} scan flops are in no chain, such as {orphans[:2]}")
    skipped = [name for name, item in components.items() if item["master"].startswith("DFF") and skip.search(name)]
    print(f"check_floorplan: {len(in_chain)} flops in chains, {len(skipped)} clock control and synchronizer "
          f"flops left out")

    # Clock controllers by their clock pins
    for region, pin in (("dsp_clock_control", "dsp_clk"), ("dac_clock_control", "dac_clk")):
        box = design["regions"].get(region)
        if failures.check(box is not None, f"no region {region}") and pin in signal_pins:
            x, y = signal_pins[pin]["x"], signal_pins[pin]["y"]
            distance = max(box[0] - x, x - box[2], 0) + max(box[1] - y, y - box[3], 0)
            failures.check(distance <= 20.0 * dbu, f"region {region} lies {distance / dbu:.1f} um from {pin}")

    return report(failures)


# Print the verdict and return the exit code
def report(failures):
    if failures.items:
        print(f"check_floorplan: {len(failures.items)} checks failed")
        return 1
    print("check_floorplan: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
