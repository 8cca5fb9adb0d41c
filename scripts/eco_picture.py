#!/usr/bin/env python3
"""Layout picture with ECO cells and nets marked"""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

DIE = kdb.LayerInfo(1, 0)
CELLS = kdb.LayerInfo(2, 0)
MACROS = kdb.LayerInfo(3, 0)
MARKED = kdb.LayerInfo(10, 0)
HALOS = kdb.LayerInfo(11, 0)
WIRES = kdb.LayerInfo(20, 0)
VIAS = kdb.LayerInfo(21, 0)

# Fillers, decaps and taps only crowd the picture
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def unescape(name):
    return name.replace("\\", "")


def read_names(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        if line.strip():
            names.add(unescape(line.split()[0]))
    return names


def lef_files(items):
    files = []
    for item in items:
        path = Path(item)
        files += sorted(path.glob("*.lef")) if path.is_dir() else [path]
    return files


# Collect macro sizes and classes, and routing layer widths
def read_lefs(files):
    macros, widths, order = {}, {}, []
    for path in files:
        macro = layer = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "class": "CORE"}
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == macro:
                    macro = None
                elif words[1] == layer:
                    layer = None
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif layer and words[:2] == ["TYPE", "ROUTING"] and layer not in order:
                order.append(layer)
            elif layer and words[0] == "WIDTH" and words[-1] == ";" \
                    and len(words) == 3 and layer not in widths:
                widths[layer] = float(words[1])
    return macros, {name: widths.get(name, 0.02) for name in order}, order


# Yield whole DEF statements of one section, joined up to their semicolon
def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def component_box(statement, macros, dbu):
    match = COMPONENT.search(statement)
    if not match:
        return None
    name, master, x, y, orient = match.groups()
    if master not in macros:
        return None
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    box = kdb.Box(x, y, x + round(width / dbu), y + round(height / dbu))
    return unescape(name), master, box


# Turn one net's routing into paths, patches and via squares
def net_shapes(statement, widths, order, dbu):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    paths, patches, vias = [], [], []
    index, wiring = 0, False
    layer, points = None, []

    def flush():
        if layer in widths and len(points) >= 2:
            width = round(widths[layer] / dbu)
            path = [kdb.Point(x, y) for x, y in points]
            paths.append(kdb.Path(path, width, width // 2, width // 2))

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            flush()
            points = []
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            wiring = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
            index += 3 if keyword == "SHIELD" else 2
            if wiring:
                layer = tokens[index]
                index += 1
            continue
        if not wiring or token == ";":
            index += 1
            continue
        if token == "NEW":
            flush()
            layer, points = tokens[index + 1], []
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            last = points[-1] if points else (0, 0)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            left, bottom, right, top = (int(v) for v in tokens[index + 2:close])
            x, y = points.pop() if points else (0, 0)
            patches.append(kdb.Box(x + left, y + bottom, x + right, y + top))
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token in ("TAPER", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        elif token == "VIRTUAL":
            flush()
            points = []
            index += 1
        else:
            # Draw a via on the last point, twice as wide as its wider metal to stand out
            if points and layer in widths:
                above = order[order.index(layer) + 1] if layer != order[-1] else layer
                half = round(max(widths[layer], widths[above]) / dbu)
                x, y = points[-1]
                vias.append(kdb.Box(x - half, y - half, x + half, y + half))
            index += 1
    flush()
    return paths, patches, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed and routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or folders")
    parser.add_argument("--cells", help="instance names to fill, one a line")
    parser.add_argument("--nets", help="net names whose wires to draw, one a line")
    parser.add_argument("--area", help='zoom window "x0 y0 x1 y1" in um')
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--size", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--macro-names", action="store_true", help="label the macros")
    args = parser.parse_args()
    start = time.time()

    wanted_cells = read_names(args.cells) if args.cells else set()
    wanted_nets = read_names(args.nets) if args.nets else set()
    macros, widths, order = read_lefs(lef_files(args.lef))
    print(f"eco_picture: {len(macros)} macros and {len(order)} routing layers from LEF")

    layout = kdb.Layout()
    top = layout.create_cell("picture")
    layers = {info: layout.layer(info) for info in (DIE, CELLS, MACROS, MARKED, HALOS, WIRES, VIAS)}
    found_cells, found_nets, macro_boxes, marked_boxes = set(), {}, [], []
    cell_region = kdb.Region()
    die = kdb.Box()

    # Read the DEF sections that matter
    with open(args.def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout.dbu = 1 / float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                die = kdb.Box(*numbers[:4])
                top.shapes(layers[DIE]).insert(die)
            elif words[0] == "COMPONENTS":
                for statement in statements(lines, "END COMPONENTS"):
                    placed = component_box(statement, macros, layout.dbu)
                    if not placed:
                        continue
                    name, master, box = placed
                    kind = macros[master]["class"]
                    if name in wanted_cells:
                        found_cells.add(name)
                        marked_boxes.append(box)
                    elif kind == "BLOCK":
                        macro_boxes.append((name, box))
                    elif not kind.startswith(SKIPPED_CLASSES):
                        cell_region.insert(box)
            elif words[0] == "NETS":
                for line in lines:
                    if line.startswith("END NETS"):
                        break
                    words = line.split()
                    if words[:1] != ["-"] or unescape(words[1]) not in wanted_nets:
                        continue
                    text = [line]
                    while not text[-1].rstrip().endswith(";"):
                        text.append(next(lines))
                    found_nets[unescape(words[1])] = " ".join(text)
    print(f"eco_picture: DEF read in {time.time() - start:.1f} s")

    # Place the shapes on made-up layers
    dbu = layout.dbu
    top.shapes(layers[CELLS]).insert(cell_region)
    for name, box in macro_boxes:
        top.shapes(layers[MACROS]).insert(box)
        if not args.macro_names:
            continue
        text = kdb.Text(name, kdb.Trans(box.center()))
        text.halign, text.valign = kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignCenter
        top.shapes(layers[MACROS]).insert(text)
    if args.area:
        x0, y0, x1, y1 = (float(v) for v in args.area.split())
        window = kdb.DBox(x0, y0, x1, y1)
    else:
        outline = die if not die.empty() else top.bbox()
        window = outline.to_dtype(dbu).enlarged(outline.width() * dbu * 0.01)

    # Ring every marked cell so it stays visible when smaller than a pixel
    halo = round(window.width() / 90 / dbu)
    for box in marked_boxes:
        top.shapes(layers[MARKED]).insert(box)
        ring = kdb.Box(box.center(), box.center()).enlarged(halo // 2)
        top.shapes(layers[HALOS]).insert(ring + box.enlarged(round(0.2 / dbu)))
    unrouted = []
    for name, statement in found_nets.items():
        paths, patches, vias = net_shapes(statement, widths, order, dbu)
        if not paths and not vias:
            unrouted.append(name)
        for shape in paths + patches:
            top.shapes(layers[WIRES]).insert(shape)
        for box in vias:
            top.shapes(layers[VIAS]).insert(box)

    # Report what was found
    print(f"eco_picture: {len(found_cells)} of {len(wanted_cells)} cells placed, "
          f"{len(found_nets) - len(unrouted)} of {len(wanted_nets)} nets routed")
    for name in sorted(wanted_cells - found_cells):
        print(f"eco_picture: cell {name} not in DEF")
    for name in sorted(wanted_nets - set(found_nets)):
        print(f"eco_picture: net {name} not in DEF")
    for name in sorted(unrouted):
        print(f"eco_picture: net {name} has no wiring")

    # Set up the view, which paints later layers over earlier ones
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [
        (DIE, None, "#000000", 2),
        (CELLS, "#ececec", "#dcdcdc", 1),
        (MACROS, "#f4f4f4", "#707070", 2),
        (MARKED, "#ff2020", "#a00000", 1),
        (WIRES, "#2080ff", "#0050ff", 2),
        (VIAS, "#0050ff", "#0030c0", 2),
        (HALOS, None, "#d01010", 2),
    ]
    for info, fill, frame, width in styles:
        node = klay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = int(frame[1:], 16)
        node.width = width
        if fill:
            node.fill_color = int(fill[1:], 16)
            node.dither_pattern = 0
        else:
            node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(window)

    # Render at the window's aspect ratio
    height = max(1, round(args.size * window.height() / window.width()))
    view.save_image_with_options(args.out, args.size, height, 0, 1, 0, window, False)
    print(f"eco_picture: wrote {args.out} ({args.size} x {height}) in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
