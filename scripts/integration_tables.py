#!/usr/bin/env python3
import argparse
import json
import re
import sys

SUPPLY_VOLTS = 1.8
IR_LIMIT_PCT = 3.0
EDGES = [("south", "west to east"), ("north", "west to east"), ("west", "south to north"), ("east", "south to north")]
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def arguments():
    parser = argparse.ArgumentParser(description="Write the layout-dependent tables of the integration notes.")
    parser.add_argument("--lef", required=True, help="the hand-off abstract")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--timing", required=True, help="rows written by scripts/integration.tcl")
    parser.add_argument("--chains", required=True, help="scan chain list of the final stage")
    parser.add_argument("--run", required=True, help="name of the run, for the header")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def fail(message):
    print(f"integration_tables: error: {message}")
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def literal(text):
    return text if text in ("", "-") else f"``{text}``"


def escape(text):
    """Free text with the characters that reStructuredText reads as markup escaped."""
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"_(?=\W|$)", r"\\_", text)


def table(title, columns, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(f"{cell!s:<{width}}" for cell, width in zip(cells, widths)).rstrip()
    text = [f".. table:: {title}", "", "   " + rule, "   " + line(columns), "   " + rule]
    text += ["   " + line(row) for row in rows]
    return text + ["   " + rule, ""]


# ABSTRACT
def abstract(path):
    size, pins, pin, layer = None, {}, None, None
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *map(float, words[1:5])))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    if not size or not pins:
        fail(f"{path} has no SIZE or no pins")
    return size, pins


def edge_rows(size, pins):
    """Pins of each edge in order, with consecutive bits of one bus joined."""
    width, height = size
    found = {edge: [] for edge, _ in EDGES}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if y0 <= 0:
            found["south"].append(((x0 + x1) / 2, name, layer))
        elif y1 >= height:
            found["north"].append(((x0 + x1) / 2, name, layer))
        elif x0 <= 0:
            found["west"].append(((y0 + y1) / 2, name, layer))
        elif x1 >= width:
            found["east"].append(((y0 + y1) / 2, name, layer))
        else:
            fail(f"pin {name} is on no edge")
    rows = []
    for edge, order in EDGES:
        groups = []
        for at, name, layer in sorted(found[edge]):
            bit = BUS_BIT.match(name)
            last = groups[-1] if groups else None
            if bit and last and last["bus"] == bit[1] and last["layer"] == layer and \
                    abs(int(bit[2]) - last["bits"][-1]) == 1 and \
                    (len(last["bits"]) == 1 or int(bit[2]) - last["bits"][-1] == last["bits"][-1] - last["bits"][-2]):
                last["bits"].append(int(bit[2]))
                last["to"] = at
                continue
            groups.append({"bus": bit[1] if bit else name, "bits": [int(bit[2])] if bit else [], "layer": layer,
                           "from": at, "to": at})
        for group in groups:
            name = group["bus"]
            if len(group["bits"]) > 1:
                name += f"[{group['bits'][0]}:{group['bits'][-1]}]"
            elif group["bits"]:
                name += f"[{group['bits'][0]}]"
            rows.append([f"{edge}, {order}", literal(name), str(max(1, len(group["bits"]))),
                         f"{group['from']:.2f}", f"{group['to']:.2f}", group["layer"]])
    return rows


def strap_rows(size, pins, report):
    figures = report["figures"]
    current_ma = figures["power_mw"] / SUPPLY_VOLTS
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        found = re.match(r"drop/(\S+)", item["name"])
        value = re.search(r"([\d.]+) %.*?([\d.]+) mV", item["text"])
        if found and value:
            drops[found[1]] = (float(value[1]), float(value[2]))
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        bands = sorted({(shape[2], shape[4]) for shape in pin["shapes"]
                        if shape[1] <= 0 and shape[3] >= size[0]})
        if name not in drops:
            fail(f"the sign-off report has no IR drop for {name}")
        pitch = bands[1][0] - bands[0][0] if len(bands) > 1 else 0
        percent, millivolts = drops[name]
        rows.append([name, pin["use"].lower(), str(len(bands)), f"{bands[0][1] - bands[0][0]:.2f}", f"{pitch:.2f}",
                     f"{bands[0][0]:.2f}", f"{current_ma:.1f}", f"{current_ma / (2 * len(bands)):.2f}",
                     f"{millivolts:.1f}", f"{percent:.2f}", f"{100 * percent / IR_LIMIT_PCT:.0f}%"])
    return rows, current_ma


# TIMING
def timing_rows(path):
    clocks, ports, notes = {}, {}, []
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[(fields[1], fields[2], fields[3])] = fields[4:]
        elif fields[0] == "port":
            ports[(fields[1], fields[2], fields[3])] = fields[4:]
        elif fields[0] == "note":
            notes.append(fields[1])
    if not clocks or not ports:
        fail(f"{path} holds no clock or port rows")
    return clocks, ports, notes


def main():
    options = arguments()
    size, pins = abstract(options.lef)
    try:
        report = json.loads(read(options.report))
    except json.JSONDecodeError as error:
        fail(f"{options.report}: {error}")
    clocks, ports, notes = timing_rows(options.timing)
    chains = [line.split() for line in read(options.chains).splitlines() if line.strip()]
    figures = report["figures"]
    slow, fast = "ss_100C_1v60", "ff_n40C_1v95"
    text = [f".. Generated by scripts/integration_tables.py (make integration-doc) from run {options.run}.", ""]

    text += table("Outline", ["", "Width (um)", "Height (um)", "Area (mm²)"], [
        ["die", f"{size[0]:,.2f}", f"{size[1]:,.2f}", f"{size[0] * size[1] / 1e6:.3f}"],
        ["core", f"{figures['core_width_um']:,.2f}", f"{figures['core_height_um']:,.2f}",
         f"{figures['core_width_um'] * figures['core_height_um'] / 1e6:.3f}"]])

    text += table("Signal pins in order along each edge (centres in um)",
                  ["Edge", "Pins", "Count", "From", "To", "Layer"], edge_rows(size, pins))

    rows = []
    for clock in ("clk_core", "clk_cell", "clk_pkt", "clk_ring"):
        slow_row = clocks.get(("func", slow, clock))
        fast_row = clocks.get(("func", fast, clock))
        if not slow_row or not fast_row:
            fail(f"no latency of {clock}")
        rows.append([clock, slow_row[0], *slow_row[1:], *fast_row[1:],
                     f"{figures[f'clock_arrival_{clock}_func_{slow}_ns']:.3f}",
                     f"{figures[f'clock_arrival_{clock}_func_{fast}_ns']:.3f}"])
    text += table("Insertion delay from the clock port to the registers (ns)",
                  ["Clock", "Registers", "Mean ss", "Min ss", "Max ss", "Mean ff", "Min ff", "Max ff",
                   "Sign-off ss", "Sign-off ff"], rows)

    rows, paths = [], []
    for interface in ("cell_in", "cell_out", "pkt_in", "pkt_out", "ring_in", "ring_out", "scan_in", "scan_out", "resets"):
        cells = [interface]
        for mode, corner in (("func", slow), ("func", fast), ("shift", slow), ("shift", fast)):
            found = ports.get((mode, corner, interface))
            if not found:
                fail(f"no port slack of {interface} in {mode} at {corner}")
            cells.append(found[1])
            if mode == "func" and found[1] != "-":
                paths.append([interface, "setup" if corner == slow else "hold", literal(found[2]), literal(found[3])])
        rows.append(cells)
    text += table("Worst port slack (ns), setup at ss_100C_1v60 and hold at ff_n40C_1v95",
                  ["Interface", "Setup func", "Hold func", "Setup shift", "Hold shift"], rows)
    text += table("Worst port paths in func mode", ["Interface", "Check", "Startpoint", "Endpoint"], paths)

    text += table("Scan chains", ["Chain", "Clock", "Flops", "Input", "Output"],
                  [[chain, clock, f"{int(length):,}", literal(f"scan_in[{chain}]"), literal(f"scan_out[{chain}]")]
                   for chain, clock, length in chains])

    rows, current_ma = strap_rows(size, pins, report)
    text += table(f"Supply straps on met5 and static IR drop at {figures['power_mw']:.1f} mW",
                  ["Net", "Use", "Straps", "Width (um)", "Pitch (um)", "First at y (um)", "Current (mA)",
                   "Per strap end (mA)", "Drop (mV)", "Drop (%)", "Share of 3%"], rows)

    rows = []
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        failed = [item for item in check["items"] if item["status"] != "pass"]
        for item in failed or [{"name": "", "text": "; ".join(check.get("notes", []))}]:
            finding = re.sub(r";? see /\S+", "", item["text"])
            rows.append([name, check["status"], literal(item["name"]), escape(finding)])
    text += [f"Sign-off verdict of run {options.run}: {report['verdict']}.", ""]
    if rows:
        text += table("Checks that did not pass", ["Check", "State", "Item", "Finding"], rows)
    for note in notes:
        text += [f"Note from the timing sessions: {escape(note)}", ""]

    with open(options.out, "w") as out:
        out.write("\n".join(text).rstrip() + "\n")
    print(f"integration_tables: wrote {options.out}")


if __name__ == "__main__":
    main()
