#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

TOKEN = re.compile(r"\(|\)|[^\s()]+")
FLIPS = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0}


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="Antenna ratio of the routed wire on each SRAM input, against the input's own gate area.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with layers, vias and antenna rules")
    parser.add_argument("--macro-lef", required=True, help="macro LEF whose input pins carry ANTENNAGATEAREA")
    parser.add_argument("--show", type=int, default=10, help="inputs listed besides the misses, highest ratio first")
    return parser.parse_args()


def lef_statements(path):
    try:
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    return [line.split() for line in text.splitlines() if line.split()]


# TECHNOLOGY LEF
def read_tech(path):
    layers = []
    vias = {}
    block = None
    for words in lef_statements(path):
        if words[0] == "LAYER" and block is None and len(words) == 2:
            block = {"kind": "layer", "name": words[1], "type": None, "width": 0.0, "thickness": 0.0,
                     "side_ratio": None}
        elif words[0] == "VIA" and block is None and len(words) >= 2:
            block = {"kind": "via", "name": words[1], "shapes": [], "layer": None}
        elif words[0] == "VIARULE" and block is None:
            block = {"kind": "skip", "name": words[1]}
        elif block and words[0] == "END" and len(words) == 2 and words[1] == block["name"]:
            if block["kind"] == "layer" and block["type"] in ("ROUTING", "CUT"):
                layers.append(block)
            elif block["kind"] == "via":
                vias[block["name"]] = block["shapes"]
            block = None
        elif block and block["kind"] == "layer":
            if words[0] == "TYPE":
                block["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) >= 2 and block["width"] == 0.0:
                block["width"] = float(words[1])
            elif words[0] == "THICKNESS":
                block["thickness"] = float(words[1])
            elif words[0] == "ANTENNASIDEAREARATIO":
                block["side_ratio"] = float(words[1])
            elif words[0] == "ANTENNADIFFSIDEAREARATIO" and block["side_ratio"] is None:
                # With no diode credited, the ratio allowed is the curve's value at no diffusion.
                values = [float(word) for word in words[1:] if re.fullmatch(r"[-0-9.eE]+", word)]
                block["side_ratio"] = values[1] if words[1] == "PWL" else values[0]
        elif block and block["kind"] == "via":
            if words[0] == "LAYER":
                block["layer"] = words[1]
            elif words[0] == "RECT" and block["layer"]:
                block["shapes"].append((block["layer"], [float(word) for word in words[1:5]]))
    if not layers:
        raise CannotRun(f"{path}: no routing or cut layers")
    return layers, vias


# MACRO LEF
def read_macros(path):
    macros = {}
    macro = pin = None
    layer = None
    for words in lef_statements(path):
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "gate_area": 0.0, "shapes": []}
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            if pin["direction"] == "INPUT" and pin["gate_area"] > 0:
                macro["pins"][pin["name"]] = pin
            pin = None
        elif pin is not None:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "ANTENNAGATEAREA":
                pin["gate_area"] += float(words[1])
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, [float(word) for word in words[1:5]]))
        elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
            macro = None
    macros = {name: macro for name, macro in macros.items() if macro["pins"]}
    if not macros:
        raise CannotRun(f"{path}: no macro input carries ANTENNAGATEAREA")
    return macros


# DEF
def read_def(path, macros):
    units = None
    generated = {}
    rules = {}
    instances = {}
    nets = []
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "NETS", "NONDEFAULTRULES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text)
                if found and found.group(2) in macros:
                    name, master, x, y, orient = found.groups()
                    instances[name] = (master, int(x), int(y), orient)
            elif section == "VIAS":
                generated.update(read_generated_via(text))
            elif section == "NONDEFAULTRULES":
                found = re.match(r"\s*-\s+(\S+)", text)
                if found:
                    rules[found.group(1)] = {layer: int(width) for layer, width in
                                             re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text)}
            elif section == "NETS":
                head = text.split("+", 1)[0]
                if any(instance in head for instance in instances):
                    nets.append(text)
    if units is None:
        raise CannotRun(f"{path}: no UNITS")
    if not instances:
        raise CannotRun(f"{path}: no instance of {', '.join(sorted(macros))}")
    return units, generated, rules, instances, nets


def read_generated_via(text):
    name = re.match(r"\s*-\s+(\S+)", text)
    if not name or "+ VIARULE" not in text:
        return {}
    numbers = lambda key: [int(value) for value in re.search(rf"\+\s+{key}\s+((?:-?\d+\s*)+)", text).group(1).split()]
    bottom, cut, top = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text).groups()
    cut_x, cut_y = numbers("CUTSIZE")
    space_x, space_y = numbers("CUTSPACING")
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE")
    rows, columns = numbers("ROWCOL") if "ROWCOL" in text else (1, 1)
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = [(bottom, [-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y]),
              (top, [-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y])]
    for row in range(rows):
        for column in range(columns):
            x = -half_x + column * (cut_x + space_x)
            y = -half_y + row * (cut_y + space_y)
            shapes.append((cut, [x, y, x + cut_x, y + cut_y]))
    return {name.group(1): shapes}


def net_shapes(text, units, widths, vias, generated):
    # Yields (layer, Box in DEF units) for each wire, patch and via of one net.
    routing = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)
    if len(routing) < 2:
        return
    tokens = ["ROUTED"] + TOKEN.findall(routing[1].split(";")[0])
    index = 0
    layer = None
    last = None
    jump = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "+":
            # Anything after the routing, such as SOURCE or USE, ends it.
            if tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            return
        elif token == "TAPER":
            index += 1
        elif token == "VIRTUAL":
            jump = True
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            yield layer, db.Box(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
            index += 7
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            width = widths[layer]
            extension = int(values[2]) if len(values) > 2 else width // 2
            if last is not None and not jump:
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                if x1 == x2:
                    yield layer, db.Box(x1 - width // 2, y1 - extension, x2 + width // 2, y2 + extension)
                else:
                    yield layer, db.Box(x1 - extension, y1 - width // 2, x2 + extension, y2 + width // 2)
            last = (x, y)
            jump = False
            index = end + 1
        else:
            shapes = generated.get(token)
            if shapes is None and token in vias:
                shapes = [(name, [round(value * units) for value in box]) for name, box in vias[token]]
            if shapes is None:
                raise CannotRun(f"unknown via or keyword {token}")
            for via_layer, (x1, y1, x2, y2) in shapes:
                yield via_layer, db.Box(int(last[0] + x1), int(last[1] + y1), int(last[0] + x2), int(last[1] + y2))
            index += 1


def pin_boxes(pin, placement, macro, units):
    master, x, y, orient = placement
    if orient not in FLIPS:
        raise CannotRun(f"orientation {orient} of a macro is not handled")
    width, height = (round(value * units) for value in macro["size"])
    flip = db.Trans(FLIPS[orient], 0, 0)
    outline = flip * db.Box(0, 0, width, height)
    move = db.Trans(x - outline.left, y - outline.bottom) * flip
    return [(layer, move * db.Box(*(round(value * units) for value in box))) for layer, box in pin["shapes"]]


# CONNECTIVITY
def components(shapes, layers, top_index):
    # Merged polygons of the layers up to top_index, joined where a cut touches both of its metals.
    index_of = {layer["name"]: position for position, layer in enumerate(layers)}
    polygons = []
    for layer, region in shapes.items():
        if index_of[layer] <= top_index:
            polygons.extend((layer, polygon) for polygon in region.each_merged())
    parent = list(range(len(polygons)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    regions = [db.Region(polygon) for layer, polygon in polygons]
    for cut_node, (layer, polygon) in enumerate(polygons):
        position = index_of[layer]
        if layers[position]["type"] != "CUT":
            continue
        for node, (other_layer, other) in enumerate(polygons):
            if abs(index_of[other_layer] - position) != 1 or not other.bbox().overlaps(polygon.bbox()):
                continue
            if not (regions[node] & regions[cut_node]).is_empty():
                parent[root(node)] = root(cut_node)
    return polygons, regions, root


def judge(pin, boxes, shapes, layers, units, cache):
    # One row for each routing layer at or above the pin's own: the metal of that layer joined to
    # the pin through that layer and those below, against the pin's gate area alone.
    index_of = {layer["name"]: position for position, layer in enumerate(layers)}
    pin_index = min(index_of[layer] for layer, box in boxes)
    rows = []
    for position in range(pin_index, len(layers)):
        layer = layers[position]
        if layer["type"] != "ROUTING" or layer["name"] not in shapes:
            continue
        if position not in cache:
            cache[position] = components(shapes, layers, position)
        polygons, regions, root = cache[position]
        roots = set()
        for pin_layer, box in boxes:
            if index_of[pin_layer] > position:
                continue
            for node, (node_layer, polygon) in enumerate(polygons):
                if node_layer == pin_layer and polygon.bbox().touches(box) and \
                        regions[node].interacting(db.Region(box)).count():
                    roots.add(root(node))
        area = perimeter = 0
        for node, (node_layer, polygon) in enumerate(polygons):
            if node_layer == layer["name"] and root(node) in roots:
                area += polygon.area()
                perimeter += polygon.perimeter()
        if not roots:
            continue
        side_area = perimeter / units * layer["thickness"]
        rows.append({"layer": layer["name"], "area": area / units ** 2, "side_area": side_area,
                     "ratio": side_area / pin["gate_area"], "limit": layer["side_ratio"]})
    return rows


def main():
    args = arguments()
    try:
        layers, vias = read_tech(args.tech_lef)
        macros = read_macros(args.macro_lef)
        units, generated, rules, instances, nets = read_def(args.def_file, macros)
        default_widths = {layer["name"]: round(layer["width"] * units) for layer in layers}

        results = []
        seen = set()
        for text in nets:
            name = re.match(r"\s*-\s+(\S+)", text).group(1)
            rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", text)
            widths = dict(default_widths, **(rules.get(rule.group(1), {}) if rule else {}))
            shapes = {}
            cache = {}
            for layer, box in net_shapes(text, units, widths, vias, generated):
                if layer not in default_widths:
                    raise CannotRun(f"net {name}: layer {layer} is not in the technology LEF")
                shapes.setdefault(layer, db.Region()).insert(box)
            for instance, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]):
                if instance not in instances:
                    continue
                macro = macros[instances[instance][0]]
                pin = macro["pins"].get(pin_name)
                if pin is None:
                    continue
                seen.add((instance, pin_name))
                rows = judge(pin, pin_boxes(pin, instances[instance], macro, units), shapes, layers, units, cache)
                if not rows:
                    results.append({"pin": f"{instance}/{pin_name}", "net": name, "layer": "-", "area": 0.0,
                                    "side_area": 0.0, "ratio": float("inf"), "limit": 0.0,
                                    "note": "no wire reaches the pin"})
                for row in rows:
                    results.append(dict(row, pin=f"{instance}/{pin_name}", net=name, note=""))
    except CannotRun as error:
        print(f"sram_antenna: cannot run: {error}")
        return 2

    # An input without a net carries no wire. It is counted here and left to the netlist checks.
    expected = {(instance, pin) for instance, placement in instances.items() for pin in macros[placement[0]]["pins"]}
    unconnected = len(expected - seen)

    # REPORT
    misses = [row for row in results if row["ratio"] > row["limit"]]
    results.sort(key=lambda row: -row["ratio"])
    listed = misses + [row for row in results if row not in misses][:args.show]
    print(f"{'input':58} {'net':22} {'layer':6} {'area um2':>9} {'side um2':>9} {'ratio':>9} {'limit':>7}  state")
    for row in sorted(listed, key=lambda row: -row["ratio"]):
        state = "MISS" if row in misses else "ok"
        print(f"{row['pin']:58} {row['net']:22} {row['layer']:6} {row['area']:9.3f} {row['side_area']:9.3f} "
              f"{row['ratio']:9.2f} {row['limit']:7.2f}  {state} {row['note']}".rstrip())
    gate_areas = sorted({pin["gate_area"] for macro in macros.values() for pin in macro["pins"].values()})
    print(f"sram_antenna: {len(expected)} inputs on {len(instances)} macros, gate area "
          f"{', '.join(f'{area:g}' for area in gate_areas)} um2 from the macro LEF, no diode credited; "
          f"{unconnected} without a net; {len(misses)} over the limit")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
