#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import re
import sys

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M7"

# DEF orientations as (x, y) of the point (x, y) after the turn
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def nm(text):
    return int(round(float(text) * 1000))


def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^[ \t]*MACRO[ \t]+(\S+)(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE in MACRO {macro.group(1)}")
    pins = {}
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", body, re.M | re.S):
        name, pin_body, closing = match.groups()
        if closing != name:
            raise ViewError(f"{path}: PIN {name} is closed by END {closing}")
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise ViewError(f"{path}: PIN {name} has an unreadable RECT: {line.strip()}")
                x1, y1, x2, y2 = (nm(word) for word in words[1:])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if not shapes:
            raise ViewError(f"{path}: PIN {name} has no shape")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    if not pins:
        raise ViewError(f"{path}: no PIN in MACRO {macro.group(1)}")
    obstruction = re.search(r"^[ \t]*OBS\b(.*?)^[ \t]*END[ \t]*$", body, re.M | re.S)
    if not obstruction:
        raise ViewError(f"{path}: no OBS section")
    blocked = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT" and layer is not None:
            blocked.setdefault(layer, []).append(tuple(nm(word) for word in words[1:5]))
    return {"name": macro.group(1), "size": (nm(size.group(1)), nm(size.group(2))), "pins": pins,
            "blocked": blocked}


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    die = None
    units = None
    pins = {}
    declared = None
    in_pins = False
    current = None
    statement = []
    with handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ViewError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                current = parse_def_pin(path, " ".join(statement))
                pins[current["name"]] = current
                statement = []
        else:
            if in_pins:
                raise ViewError(f"{path}: PINS section has no END PINS")
    if units is None:
        raise ViewError(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise ViewError(f"{path}: no DIEAREA")
    if declared is None:
        raise ViewError(f"{path}: no PINS section")
    if declared != len(pins):
        raise ViewError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    scale = 1000 / units
    die = [int(round(value * scale)) for value in die]
    if die[0] != 0 or die[1] != 0:
        raise ViewError(f"{path}: DIEAREA does not start at the origin")
    for pin in pins.values():
        pin["shapes"] = sorted((layer, *(int(round(value * scale)) for value in box))
                               for layer, *box in pin["shapes"])
    return {"size": (die[2], die[3]), "pins": pins}


def parse_def_pin(path, text):
    head = re.match(r"\s*-\s+(\S+)", text)
    if not head:
        raise ViewError(f"{path}: unreadable pin: {text.strip()[:80]}")
    name = head.group(1)
    use = re.search(r"\+\s*USE\s+(\S+)", text)
    if "POLYGON" in text:
        raise ViewError(f"{path}: pin {name} has a polygon, which this check does not read")
    shapes = []
    for port in re.split(r"\+\s*PORT\b", text)[1:] or [text]:
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        if not place:
            raise ViewError(f"{path}: pin {name} is not placed")
        x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in TURNS:
            raise ViewError(f"{path}: pin {name} has orientation {orientation}")
        for layer, *corners in re.findall(
                r"\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?(?:SPACING\s+\d+\s*|DESIGNRULEWIDTH\s+\d+\s*)?"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            x1, y1, x2, y2 = (int(value) for value in corners)
            (ax, ay), (bx, by) = TURNS[orientation](x1, y1), TURNS[orientation](x2, y2)
            shapes.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    if not shapes:
        raise ViewError(f"{path}: pin {name} has no shape")
    return {"name": name, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def edge_of(shapes, size):
    width, height = size
    edges = set()
    for layer, x1, y1, x2, y2 in shapes:
        if x1 == 0:
            edges.add("west")
        if x2 == width:
            edges.add("east")
        if y1 == 0:
            edges.add("south")
        if y2 == height:
            edges.add("north")
    return edges


def edge_order(pins, size):
    """Return {edge: [(name, layers)]} in order along each edge, and the pins on no edge"""
    order = {"west": [], "east": [], "south": [], "north": []}
    inside = []
    for name, pin in pins.items():
        edges = edge_of(pin["shapes"], size)
        layers = tuple(sorted({shape[0] for shape in pin["shapes"]}))
        if len(edges) > 1:
            raise ViewError(f"pin {name} touches the {' and '.join(sorted(edges))} edges")
        if not edges:
            inside.append(name)
            continue
        edge = edges.pop()
        along = min(shape[2] if edge in ("west", "east") else shape[1] for shape in pin["shapes"])
        order[edge].append((along, name, layers))
    return {edge: [(name, layers) for along, name, layers in sorted(items)] for edge, items in order.items()}, inside


def check_lef(arguments):
    lef = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    faults = []
    print(f"check_views: {arguments.lef} against {arguments.def_file}")

    if lef["size"] != layout["size"]:
        faults.append("SIZE %.3f BY %.3f differs from DIEAREA %.3f BY %.3f"
                      % (*(value / 1000 for value in lef["size"]), *(value / 1000 for value in layout["size"])))
    else:
        print("check_views: SIZE %.3f BY %.3f equals DIEAREA" % tuple(value / 1000 for value in lef["size"]))

    missing = sorted(set(layout["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(layout["pins"]))
    if missing:
        faults.append(f"{len(missing)} DEF pins missing from the LEF: {', '.join(missing[:8])}")
    if extra:
        faults.append(f"{len(extra)} LEF pins not in the DEF: {', '.join(extra[:8])}")

    lef_order, lef_inside = edge_order(lef["pins"], lef["size"])
    def_order, _ = edge_order(layout["pins"], layout["size"])
    for edge in ("west", "north", "east", "south"):
        if lef_order[edge] == def_order[edge]:
            if def_order[edge]:
                print(f"check_views: {edge} edge: {len(def_order[edge])} pins in the same order and layers")
            else:
                print(f"check_views: {edge} edge: no pins in either view")
            continue
        for index, (lef_pin, def_pin) in enumerate(zip(lef_order[edge], def_order[edge])):
            if lef_pin != def_pin:
                faults.append(f"{edge} edge, place {index + 1}: LEF has {lef_pin[0]} on {'/'.join(lef_pin[1])}, "
                              f"DEF has {def_pin[0]} on {'/'.join(def_pin[1])}")
                break
        else:
            faults.append(f"{edge} edge: LEF has {len(lef_order[edge])} pins, DEF has {len(def_order[edge])}")

    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        if lef["pins"][name]["shapes"] != layout["pins"][name]["shapes"]:
            faults.append(f"pin {name}: shapes differ from the DEF")
        if lef["pins"][name]["use"] != layout["pins"][name]["use"]:
            faults.append(f"pin {name}: USE {lef['pins'][name]['use']} in the LEF, {layout['pins'][name]['use']} "
                          "in the DEF")

    supplies = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        faults.append("no supply pin")
    for name in supplies:
        layers = {shape[0] for shape in lef["pins"][name]["shapes"]}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"supply pin {name} on {', '.join(sorted(layers))}, not {SUPPLY_LAYER} alone")
    if supplies:
        print(f"check_views: supply pins {', '.join(sorted(supplies))} on {SUPPLY_LAYER}")
    stray = sorted(set(lef_inside) - set(supplies))
    if stray:
        faults.append(f"{len(stray)} signal pins on no edge: {', '.join(stray[:8])}")

    width, height = lef["size"]
    for layer in ROUTING_LAYERS:
        boxes = lef["blocked"].get(layer, [])
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes):
            faults.append(f"OBS does not block {layer} over the die")
    if not any(fault.startswith("OBS") for fault in faults):
        print(f"check_views: OBS blocks {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]} over the die")

    # Keep every pin of an earlier release, in place
    if arguments.release:
        released = read_lef(arguments.release)
        kept = 0
        if released["size"] != lef["size"]:
            faults.append(f"SIZE differs from the release's in {arguments.release}")
        for name, pin in sorted(released["pins"].items()):
            if name not in lef["pins"]:
                faults.append(f"pin {name} of the release is missing")
            elif lef["pins"][name] != pin:
                faults.append(f"pin {name} differs from the release's")
            else:
                kept += 1
        if kept == len(released["pins"]):
            print(f"check_views: every one of the release's {kept} pins is kept, in the same shapes and use")

    for fault in faults:
        print(f"check_views: FAIL {fault}")
    if faults:
        return 1
    print(f"check_views: PASS {len(lef['pins'])} pins of {lef['name']} match the final DEF")
    return 0


def group_body(text, head):
    """Return the text between the braces of the first group that head matches"""
    match = re.search(head, text, re.M)
    if not match:
        return None
    start = text.index("{", match.end() - 1)
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ViewError(f"group {match.group(0).strip()} is not closed")


def check_lib(arguments):
    text = read_text(arguments.lib)
    sdc = read_text(arguments.sdc)
    clocks = re.findall(r"^\s*create_clock\s.*\[get_ports\s+\{?([^\]\}\s]+)\}?\]", sdc, re.M)
    if not clocks:
        raise ViewError(f"{arguments.sdc}: no create_clock on a port")
    faults = []
    for port in clocks:
        pin = group_body(text, r'^[ \t]*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port))
        if pin is None:
            faults.append(f"no pin {port}")
            continue
        if not re.search(r"^\s*clock\s*:\s*true\s*;", pin, re.M):
            faults.append(f"pin {port} is no clock")
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(r"timing_type\s*:\s*%s\s*;.*?cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\""
                            % kind, pin, re.S)
            if not arc:
                faults.append(f"pin {port} has no {kind} arc")
                continue
            values = [float(value) for value in arc.group(1).split(",")]
            if min(values) <= 0:
                faults.append(f"pin {port}: {kind} rises in {min(values)} ps")
            else:
                print(f"check_views: {port} {kind} {values[0]:.1f} ps at the smallest input slew")
    for fault in faults:
        print(f"check_views: FAIL {arguments.lib}: {fault}")
    if faults:
        return 1
    print(f"check_views: PASS {arguments.lib} gives the insertion of {', '.join(clocks)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="compare an abstract with the final DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--release", help="LEF of an earlier release whose pins must stay")
    lib = commands.add_parser("lib", help="check that a timing model gives each clock's insertion")
    lib.add_argument("--lib", required=True)
    lib.add_argument("--sdc", required=True)
    arguments = parser.parse_args()
    try:
        return check_lef(arguments) if arguments.command == "lef" else check_lib(arguments)
    except ViewError as error:
        print(f"check_views: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
