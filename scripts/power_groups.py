#!/usr/bin/env python3
import argparse
import collections
import itertools
import json
import math
import re
import sys
from pathlib import Path

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
PASSING = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|bufbuf|dlymetal\w*)_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
SEQUENTIAL = re.compile(r"__(s?df|s?dl|edf|sdlclkp)")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|fill_\d)_?\d*$")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE_FANOUT = 8
THRESHOLD_MW = 0.2

CLOCK_STAGES = [
    ("root and trunk", r"clk_\w+_(root|pad|trunk_)\d*"),
    ("taps", r"clk_\w+_tap_\d+"),
    ("clock gates", r"u_\S+\.u_gate(_clone_\d+)?"),
    ("leaves", r"clk_\w+_leaf_\d+"),
    ("SRAM feeds", r"macro_clock_(driver|tap|pad)_\d+"),
    ("delay cells", r"clk_\w+_(delay|hold_back)\d+"),
]


def fail(message):
    sys.exit(f"power_groups: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


# INPUTS
def read_instances(path):
    rows = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{line_number}: {len(fields)} fields")
            values = [number(field, f"{path}:{line_number}") for field in fields[2:]]
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-12 + 1e-5 * abs(values[3]):
                fail(f"{path}:{line_number}: the parts do not add up to total_w")
            rows[fields[0]] = (fields[1], *values)
    return rows


def read_activity(path):
    activity = {}
    setter = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    tail = False
    for line_number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = setter.match(line)
        if match and not tail:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (number(match.group(2), f"{path}:{line_number}"), number(match.group(3), f"{path}:{line_number}"))
            continue
        # The file ends with the loop that applies the table.
        if line.startswith("foreach {objects setter}"):
            tail = True
        if not tail:
            fail(f"{path}:{line_number}: unparsed line {line[:80]!r}")
    return activity


def read_groups(path):
    groups = {}
    clocks = {}
    for line_number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if match := re.match(r"GROUP (\w+) (\S+)$", line):
            groups[match.group(2)] = match.group(1)
        elif match := re.match(r"CLOCK (\S+) (\S+) (\d+)$", line):
            clocks[match.group(1)] = number(match.group(2), f"{path}:{line_number}")
        elif line != "SCRIPT FINISHED":
            fail(f"{path}:{line_number}: unparsed line {line[:80]!r}")
    return groups, clocks


def read_netlist(path):
    text = open(path).read()
    instances = {}
    body = re.search(r"^module \w+ \(.*?\);\n(.*)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path}: no module")
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(wire|input|output|inout)\b", statement):
            continue
        match = re.match(r"(\w+)\s+\\?(\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", match.group(3), re.S):
            pins[pin.group(1)] = pin.group(2).lstrip("\\").strip()
        instances[match.group(2)] = (match.group(1), pins)
    return instances


def read_functions(path):
    functions = {}
    text = open(path).read()
    for cell in re.finditer(r'^\s*cell \("(\w+)"\) \{(.*?)(?=^\s*cell \(|\Z)', text, re.S | re.M):
        for pin in re.finditer(r'pin \("(\w+)"\) \{[^{}]*?function : "([^"]+)"', cell.group(2), re.S):
            expression = pin.group(2).replace("!", "~").replace("+", "|").replace("*", "&")
            functions[(cell.group(1), pin.group(1))] = compile(f"({expression}) & 1", cell.group(1), "eval")
    return functions


def liberty_cell(path, name):
    text = open(path).read()
    start = text.find(f'cell ("{name}")')
    if start < 0:
        start = text.find(f"cell ({name})")
    if start < 0:
        fail(f"{path}: no cell {name}")
    end = text.find("\n    cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def table_values(block, kind):
    match = re.search(kind + r'\s*\("?\w*"?\)\s*\{(.*?)\}', block, re.S)
    if not match:
        return None
    rows = re.findall(r'values\s*\((.*?)\);', match.group(1), re.S)
    index = re.search(r'index_1\s*\("([^"]*)"\)', match.group(1))
    values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", rows[0])]
    return [float(value) for value in index.group(1).split(",")] if index else None, values


def interpolate(points, values, x):
    if points is None or len(values) == 1:
        return values[0]
    for (x0, y0), (x1, y1) in itertools.pairwise(zip(points, values)):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return values[-1]


# NETLIST VIEWS
class Design:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net.startswith("{"):
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def root(self, net):
        # Follows buffers and inverters back to the net's logic driver; returns (net, inverted).
        inverted = False
        for _ in range(64):
            source = self.driver.get(net)
            if not source:
                return net, inverted
            cell, pins = self.instances[source[0]]
            if PASSING.match(cell):
                net = pins["A"]
            elif INVERTING.match(cell):
                net = pins["A"]
                inverted = not inverted
            else:
                return net, inverted
        fail(f"buffer loop at {net}")


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "amux"


def bank_of(name):
    register = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", register)


def family_of(bank):
    return re.sub(r"\[\d+\]", "[*]", bank)


# REGISTER CLOCKS
def clock_source(design, name):
    net = design.instances[name][1].get("CLK")
    seen = 0
    while net in design.driver and seen < 64:
        driver, _ = design.driver[net]
        cell = design.cell(driver)
        if "sdlclkp" in cell:
            return "gated", driver
        if re.match(r"clk_\w+_leaf_\d+$", driver):
            return "ungated", driver
        net = design.instances[driver][1].get("A")
        seen += 1
    fail(f"{name}: clock pin reaches neither a leaf nor a clock gate")


# HOLD MUX ENABLES
def cone(design, functions, net, q_net, depth):
    # The logic in front of a D pin, two cells deep, as nested (function, {pin: input}) over root nets.
    root, inverted = design.root(net)
    if root == q_net:
        return ("q", inverted)
    source = design.driver.get(root)
    if depth == 0 or not source or (design.cell(source[0]), source[1]) not in functions or SEQUENTIAL.search(design.cell(source[0])):
        return ("net", root, inverted)
    cell, pins = design.instances[source[0]]
    inputs = {pin: cone(design, functions, input_net, q_net, depth - 1) for pin, input_net in pins.items() if pin not in OUTPUTS}
    return ("cell", functions[(cell, source[1])], inputs, inverted)


def leaves(node):
    if node[0] == "net":
        return {node[1]}
    if node[0] == "cell":
        return set().union(*(leaves(child) for child in node[2].values()))
    return set()


def has_q(node):
    return node[0] == "q" or (node[0] == "cell" and any(has_q(child) for child in node[2].values()))


def evaluate(node, scope, q):
    if node[0] == "q":
        return q ^ node[1]
    if node[0] == "net":
        return scope[node[1]] ^ node[2]
    values = {pin: evaluate(child, scope, q) for pin, child in node[2].items()}
    return eval(node[1], {}, values) ^ node[3]


def hold_enable(design, functions, activity, members):
    # The probability that the bank loads, from the one net whose value makes every bit hold.
    cones = []
    for name in members:
        pins = design.instances[name][1]
        node = cone(design, functions, pins["D"], pins["Q"], 2)
        if not has_q(node):
            return None
        cones.append(node)
    common = set.intersection(*(leaves(node) for node in cones))
    found = []
    for enable in sorted(common - {"1'b0", "1'b1"}):
        for hold_value in (0, 1):
            if all(holds(node, enable, hold_value) for node in cones):
                probability = net_probability(design, activity, enable)
                if probability is not None:
                    found.append(1 - probability if hold_value else probability)
    return max(found) if found else None


def holds(node, enable, hold_value):
    free = sorted(leaves(node) - {enable, "1'b0", "1'b1"})
    if len(free) > 10:
        return False
    for q in (0, 1):
        for values in itertools.product((0, 1), repeat=len(free)):
            scope = dict(zip(free, values)) | {enable: hold_value, "1'b0": 0, "1'b1": 1}
            if evaluate(node, scope, q) != q:
                return False
    return True


def net_probability(design, activity, net):
    source = design.driver.get(net)
    pins = [source] if source else []
    pins += design.loads.get(net, [])
    for name, pin in pins:
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"][1]
    return None


# TABLES
def table(title, header, rows, notes=()):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), ""]
    lines += list(notes) + ([""] if notes else [])
    lines += [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines += [rule, ""]
    print("\n".join(lines))


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def check_sum(label, parts, expected, tolerance=1e-8):
    if abs(sum(parts) - expected) > tolerance:
        fail(f"{label}: the rows add up to {sum(parts) * 1e3:.6f} mW, not {expected * 1e3:.6f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="the sign-off folder of the run")
    parser.add_argument("--run", default="release-2.0a")
    parser.add_argument("--netlist", type=Path, help="default: layout/final.v of the sign-off folder")
    parser.add_argument("--sram-lib", type=Path, required=True, help="the SRAM macro's tt Liberty view")
    parser.add_argument("--cell-lib", type=Path, required=True, help="the standard cells' tt Liberty")
    parser.add_argument("--gated", action="store_true",
                        help="the SRAM clock pins are gated: report their measured edges, not a prediction")
    args = parser.parse_args()

    folder = args.signoff
    report = json.load(open(folder / "report.json"))
    figures = report["figures"]
    rows = read_instances(folder / "power/instances.tsv")
    activity = read_activity(folder / "activity/activity.tcl")
    groups, clock_periods = read_groups(folder / "power/clocks.log")
    design = Design(read_netlist(args.netlist or folder / "layout/final.v"))
    functions = read_functions(args.cell_lib)

    # SIGN-OFF GROUPS
    # The sign-off names the clock group after the register list, so a cell listed in both is a
    # clock cell, and macros are booked apart. Everything else is combinational.
    macros = sorted(name for name, row in rows.items() if row[0] == SRAM)
    group_of = {}
    for name, row in rows.items():
        group = groups.get(name, "combinational")
        group_of[name] = "macro" if name in macros else group
    tsv_total = sum(row[4] for row in rows.values())
    fixed_total = figures["power_mw"] / 1e3 - tsv_total
    fixed = fixed_total / len(macros)
    sums = {group: sum(row[4] for name, row in rows.items() if group_of[name] == group) for group in ("clock", "sequential", "combinational", "macro")}
    sums["macro"] += fixed_total
    for group, value in sums.items():
        if abs(value * 1e3 - figures[f"{group}_power_mw"]) > 1e-6:
            fail(f"the {group} group sums to {value * 1e3:.6f} mW, report.json has {figures[f'{group}_power_mw']:.6f}")
    check_sum("groups", sums.values(), figures["power_mw"] / 1e3)
    core_period = figures["period_clk_core_ns"]

    print(f".. Generated by scripts/power_groups.py from run {args.run}. Do not edit by hand.")
    print()
    print(f"Run {args.run}: {figures['power_mw']:.3f} mW on the workload at tt, of which "
          f"{len(macros)} x {fixed * 1e3:.3f} mW is the fixed SRAM allowance added by the sign-off "
          f"and {tsv_total * 1e3:.3f} mW comes from the power table.")
    print()
    table("Sign-off groups", ["group", "instances", "mW"],
          [[group, sum(1 for name in rows if group_of[name] == group), mw(value)] for group, value in sums.items()]
          + [["total", len(rows), mw(sum(sums.values()))]])

    # SRAM CLOCK PINS
    sram = open(args.sram_lib).read()
    energy = {}
    for port in ("clk0", "clk1"):
        block = re.search(r"pin\(" + port + r"\)\{(.*?)\n    \}", sram, re.S)
        if not block:
            fail(f"{args.sram_lib}: no pin {port}")
        values = {float(value) for value in re.findall(r'(?:rise|fall)_power\(scalar\)\{\s*values\("([^"]+)"\)', block.group(1))}
        if len(values) != 1:
            fail(f"{args.sram_lib}: {port} charges {sorted(values)} pJ, depending on its pins")
        energy[port] = values.pop() * 1e-12
    sram_rows = []
    port_rows = []
    macro_parts = collections.Counter()
    for macro in macros:
        cell, internal, switching, leakage, total = rows[macro]
        edges = 0.0
        for port, select in (("clk0", "csb0"), ("clk1", "csb1")):
            rate = activity[f"{macro}.{port}"][0]
            power = rate * energy[port]
            edges += power
            duty = 1 - activity[f"{macro}.{select}"][1]
            sram_rows.append([macro, port, f"{rate / 1e6:.1f}", mw(power), f"{duty:.4f}", mw(power * (1 - duty))])
            port_rows.append((macro, port, duty, power))
        if abs(edges - internal) > 1e-9:
            fail(f"{macro}: clock edges give {edges * 1e3:.4f} mW, the table has {internal * 1e3:.4f} mW internal")
        macro_parts["clock edges"] += internal
        macro_parts["dout switching"] += switching
        macro_parts["leakage"] += leakage
        macro_parts["fixed allowance"] += fixed
    check_sum("SRAM parts", macro_parts.values(), sums["macro"])
    if args.gated:
        table("SRAM clock pins", ["macro", "pin", "edges (M/s)", "edge mW", "port duty"], [row[:5] for row in sram_rows],
              [f"The Liberty view charges {energy['clk0'] * 1e12:.4f} pJ on every clk0 and clk1 edge, whatever csb is. "
               "The port duty is 1 - P(csb = 1) on the workload. Each pin is gated by its port select."])
    else:
        table("SRAM clock pins", ["macro", "pin", "edges (M/s)", "edge mW", "port duty", "gated away mW"], sram_rows,
              [f"The Liberty view charges {energy['clk0'] * 1e12:.4f} pJ on every clk0 and clk1 edge, whatever csb is. "
               "The port duty is 1 - P(csb = 1) on the workload. The last column is what a clock gate "
               "with the port enable would remove."])
    table("SRAM group", ["part", "mW"], [[part, mw(value)] for part, value in macro_parts.items()] + [["total", mw(sums["macro"])]],
          [f"The fixed allowance is {fixed * 1e3:.3f} mW per macro, the difference between power_mw and the power table."])

    # PORT DUTY AND PREDICTION
    ports = len(port_rows)
    edge_total = sum(power for _, _, _, power in port_rows)
    mean_duty = sum(duty for _, _, duty, _ in port_rows) / ports
    saved = sum(power * (1 - duty) for _, _, duty, power in port_rows)
    if args.gated:
        print(f"Mean port duty {mean_duty:.4f}; measured edge power {mw(edge_total)} mW on {ports} gated pins.")
        print()
    else:
        print(f"Mean port duty {mean_duty:.4f}; edge power {mw(edge_total)} mW on {ports} pins. "
              f"Predicted total with a free gate on every SRAM clock pin: {figures['power_mw']:.3f} - {mw(edge_total, 2)} x (1 - {mean_duty:.4f}) "
              f"= {figures['power_mw'] - edge_total * 1e3 * (1 - mean_duty):.3f} mW.")
        if abs(saved - edge_total * (1 - mean_duty)) > 1e-8:
            fail("the per-port savings do not add up to the mean-duty figure")
        print()

    # CLOCK GATE COST
    gate_rows = []
    core_hz = 1e9 / core_period
    for size in (2, 4):
        block = liberty_cell(args.cell_lib, f"sky130_fd_sc_hd__sdlclkp_{size}")
        clock_pin = re.search(r'pin \("CLK"\) \{(.*?)\n        \}', block, re.S).group(1)
        rise = table_values(clock_pin, "rise_power")
        fall = table_values(clock_pin, "fall_power")
        slew = figures["clock_slew_ps"] / 1e3
        per_cycle = interpolate(*rise, slew) + interpolate(*fall, slew)
        gate_rows.append([f"sdlclkp_{size} (Liberty, CLK at {slew:.3f} ns)", f"{per_cycle * 1e-12 * core_hz * 1e6:.2f}"])
    existing = [(activity[f"{name}.GATE"][1], rows[name][1] + rows[name][3]) for name, row in rows.items()
                if "sdlclkp" in row[0] and activity.get(f"{name}.CLK", (0,))[0] == 2 * core_hz]
    count = len(existing)
    mean_x = sum(x for x, _ in existing) / count
    mean_y = sum(y for _, y in existing) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in existing) / sum((x - mean_x) ** 2 for x, _ in existing)
    idle_gate = mean_y - slope * mean_x
    gate_rows.append([f"sdlclkp_4 in the table ({count} on clk_core), fit at enable duty 0", f"{idle_gate * 1e6:.2f}"])
    gate_rows.append(["sdlclkp_4 in the table, extra per unit of enable duty", f"{slope * 1e6:.2f}"])
    table("Clock gate cost on clk_core", ["source", "uW"], gate_rows,
          ["Internal power and leakage of one gate whose CLK toggles every cycle. The fit is over the existing gates' enable probability."])
    gate_cost = sum(idle_gate + slope * duty for _, _, duty, _ in port_rows)
    if not args.gated:
        print(f"The {ports} SRAM gates cost {gate_cost * 1e3:.3f} mW at their port duties, so the predicted total "
              f"with gates is {figures['power_mw'] - saved * 1e3 + gate_cost * 1e3:.3f} mW.")
        print()

    # CLOCK NETWORK
    stage_of = {}
    for name in rows:
        if group_of[name] != "clock":
            continue
        stage = [label for label, pattern in CLOCK_STAGES if re.fullmatch(pattern, name)]
        if len(stage) != 1:
            fail(f"clock cell {name} ({rows[name][0]}) matches {len(stage)} stages")
        if stage[0] == "clock gates" and "sdlclkp" not in rows[name][0]:
            fail(f"clock gate {name} is a {rows[name][0]}")
        stage_of[name] = stage[0]
    stage_rows = []
    stage_sums = []
    for label, _ in CLOCK_STAGES:
        members = [rows[name] for name, stage in stage_of.items() if stage == label]
        parts = [sum(row[column] for row in members) for column in (1, 2, 3, 4)]
        stage_sums.append(parts[3])
        stage_rows.append([label, len(members), mw(parts[0]), mw(parts[1]), f"{parts[2] * 1e6:.3f}", mw(parts[3])])
    check_sum("clock stages", stage_sums, sums["clock"])
    totals = [sum(rows[name][column] for name in stage_of) for column in (1, 2, 3, 4)]
    stage_rows.append(["total", len(stage_of), mw(totals[0]), mw(totals[1]), f"{totals[2] * 1e6:.3f}", mw(totals[3])])
    table("Clock network by stage", ["stage", "cells", "internal mW", "switching mW", "leakage uW", "total mW"], stage_rows,
          ["Switching is the clock nets' own, booked to the cell that drives them, so the register and "
           "SRAM clock pin loads are in the stage above them. The clock pins' internal power stays with "
           "the registers and the macros."])

    domain_rows = []
    for domain in sorted({re.match(r"(clk_[a-z]+)_", name).group(1) for name in stage_of if re.match(r"clk_[a-z]+_", name)}):
        members = [name for name in stage_of if name.startswith(domain + "_")]
        domain_rows.append([domain, len(members), mw(sum(rows[name][4] for name in members))])
    members = [name for name in stage_of if stage_of[name] in ("clock gates", "SRAM feeds")]
    domain_rows.append(["gates and SRAM feeds", len(members), mw(sum(rows[name][4] for name in members))])
    check_sum("clock domains", [number(row[2], "domain") / 1e3 for row in domain_rows], sums["clock"], 1e-5)
    table("Clock network by domain", ["domain", "cells", "total mW"], domain_rows)

    # REGISTERS
    registers = {name: clock_source(design, name) for name in rows if group_of[name] == "sequential"}
    for name in registers:
        if not re.search(r"\$_DFFE?_\w+_$", name):
            fail(f"register {name} has no register type in its name")
    unit_rows = []
    unit_names = sorted({unit_of(name) for name in registers})
    sequential_parts = []
    for unit in unit_names:
        row = [unit]
        for kind in ("gated", "ungated"):
            members = [name for name, (source, _) in registers.items() if source == kind and unit_of(name) == unit]
            power = sum(rows[name][4] for name in members)
            sequential_parts.append(power)
            row += [len(members), mw(power)]
        unit_rows.append(row)
    check_sum("registers", sequential_parts, sums["sequential"])
    gated = [name for name, (source, _) in registers.items() if source == "gated"]
    ungated = [name for name, (source, _) in registers.items() if source == "ungated"]
    unit_rows.append(["total", len(gated), mw(sum(rows[name][4] for name in gated)),
                      len(ungated), mw(sum(rows[name][4] for name in ungated))])
    table("Registers by unit", ["unit", "gated", "gated mW", "ungated", "ungated mW"], unit_rows,
          ["A register is gated when its clock pin hangs on an sdlclkp, and ungated when it hangs on a leaf."])

    # COMBINATIONAL
    # The netlist is flat, so each cell goes to the unit whose registers, macros and gates it
    # feeds, and failing that to the unit that feeds it.
    label = {name: unit_of(name) for name in rows if group_of[name] in ("sequential", "macro")}
    label |= {name: unit_of(name) for name in rows if group_of[name] == "clock" and stage_of[name] == "clock gates"}
    special = {}
    for name, row in rows.items():
        if group_of[name] != "combinational":
            continue
        if name not in design.instances:
            if not PHYSICAL.match(row[0]):
                fail(f"{name} ({row[0]}) is in the power table but not in the netlist")
            special[name] = "fill and tap cells"
        elif re.match(r"rst_[a-z]+_", name):
            special[name] = "reset tree"
        elif row[0].startswith("sky130_fd_sc_hd__diode"):
            special[name] = "antenna diodes"
    pending = [name for name in rows if group_of[name] == "combinational" and name not in special]
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name in pending:
                if name in label:
                    continue
                votes = collections.Counter()
                for pin, net in design.instances[name][1].items():
                    if net.startswith("{") or (pin in OUTPUTS) != (direction == "loads"):
                        continue
                    if direction == "loads":
                        neighbours = [load for load, _ in design.loads.get(net, [])]
                    else:
                        neighbours = [design.driver[net][0]] if net in design.driver else []
                    votes.update(label[neighbour] for neighbour in neighbours if neighbour in label)
                if votes:
                    label[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
    # Buffer chains that reach no register and never toggle are left over from repair.
    for name in pending:
        if name not in label and rows[name][1] == 0 and rows[name][2] == 0:
            special[name] = "unconnected buffers"
    pending = [name for name in pending if name not in special]
    lost = [name for name in pending if name not in label]
    if lost:
        fail(f"{len(lost)} combinational cells reach no unit, for example {', '.join(lost[:5])}")
    combinational = collections.defaultdict(list)
    for name in pending:
        combinational[label[name]].append(name)
    for name, kind in special.items():
        combinational[kind].append(name)
    comb_rows = [[unit, len(members), mw(sum(rows[name][4] for name in members))]
                 for unit, members in sorted(combinational.items(), key=lambda item: -sum(rows[name][4] for name in item[1]))]
    check_sum("combinational", [sum(rows[name][4] for name in members) for members in combinational.values()], sums["combinational"])
    comb_rows.append(["total", sum(len(members) for members in combinational.values()), mw(sums["combinational"])])
    table("Combinational cells by unit", ["unit", "cells", "mW"], comb_rows,
          ["Repair buffers and inverters count with the unit whose registers they feed."])

    # REGISTER COST
    # A register's clock share is what it draws with its data still: the median internal power of
    # the ungated registers of its cell whose Q never toggles, and its pin's share of the leaf net.
    still = collections.defaultdict(list)
    for name in ungated:
        cell = rows[name][0]
        clock_hz = activity[f"{name}.CLK"][0]
        if activity.get(f"{name}.Q", (1,))[0] == 0:
            still[cell].append(rows[name][1] / clock_hz)
    clock_energy = {cell: sorted(values)[len(values) // 2] for cell, values in still.items()}
    leaf_share = {}
    for name, row in rows.items():
        if re.match(r"clk_\w+_(leaf|tap)_\d+$", name):
            net = design.instances[name][1]["X"]
            leaf_share[name] = row[2] / max(1, len(design.loads[net]))
    tap_share = [share for name, share in leaf_share.items() if "_tap_" in name and name.startswith("clk_core")]
    tap_share = sum(tap_share) / len(tap_share)

    # TIMER SCAN
    send_free = activity["u_packer.read_scan[0]$_DFF_PP0_.Q"][1]
    reads = activity["u_packer.read_pending[0]$_DFF_PP0_.Q"][1]
    scan_duty = reads - (1 - send_free)
    pcs = [(macro, duty) for macro, port, duty, _ in port_rows if macro.startswith("u_pcs.") and port == "clk1"]
    pcs_total = sum(duty for _, duty in pcs)
    if abs(pcs_total - reads) > 0.002:
        fail(f"u_pcs port 1 duty {pcs_total:.4f} differs from pcs_p1_en {reads:.4f}")
    edge_per_port = energy["clk1"] * 2 * core_hz
    armed = [activity[f"{name}.Q"][1] for name in rows if re.match(r"u_packer\.g_conn\[\d+\]\.armed\$", name)]
    ticks = activity["u_packer.tick_count[0]$_DFFE_PP0P_.Q"][0]
    timeout = sum(1 << bit for bit in range(16)
                  if activity[next(key for key in activity if key.startswith(f"u_packer.cu_timeout[{bit}]$") and key.endswith(".Q"))][1] > 0.5)
    scan_rows = [[macro, "csb1", f"{duty:.4f}"] for macro, duty in pcs]
    scan_rows.append(["u_packer", "pcs_p1_en", f"{reads:.4f}"])
    scan_rows.append(["u_packer", "send reads (1 - P(read_scan[0]))", f"{1 - send_free:.4f}"])
    scan_rows.append(["u_packer", "timer scan reads", f"{scan_duty:.4f}"])
    table("Partial-cell store port 1", ["instance", "signal", "duty"], scan_rows,
          [f"Edge power removed if no scan read were left: {mw(edge_per_port * scan_duty)} mW "
           f"({mw(edge_per_port, 3)} mW x {scan_duty:.4f}). Armed connections {sum(armed):.1f} on average, "
           f"{ticks / 1e6:.2f} M ticks/s ({2 * core_hz / 2 / ticks:.1f} core cycles a tick), cu_timeout {timeout} ticks."])

    packer_gated = [rows[name][4] for name in gated if name.startswith("u_packer.g_conn[")]
    packer_ungated = [rows[name][4] for name in ungated if name.startswith("u_packer.")]
    packer_cells = [rows[name][4] for name in combinational["u_packer"]]
    print(f"Per-register power in u_packer: gated g_conn registers {sum(packer_gated) / len(packer_gated) * 1e6:.2f} uW "
          f"({len(packer_gated)}), ungated registers {sum(packer_ungated) / len(packer_ungated) * 1e6:.2f} uW ({len(packer_ungated)}); "
          f"combinational cells {sum(packer_cells) / len(packer_cells) * 1e6:.2f} uW ({len(packer_cells)}).")
    print()

    # ENABLE BANKS
    banks = collections.defaultdict(list)
    for name in ungated:
        if "$_DFFE_" in name:
            banks[bank_of(name)].append(name)
    results = []
    methods = collections.Counter()
    for bank, members in banks.items():
        clock_hz = activity[f"{members[0]}.CLK"][0] / 2
        duty = hold_enable(design, functions, activity, members)
        method = "enable net"
        if duty is None:
            duty = max(activity[f"{name}.Q"][0] for name in members) / 2 / clock_hz
            method = "Q toggles"
        methods[method] += 1
        power = sum(rows[name][4] for name in members)
        clock_part = sum(clock_energy.get(rows[name][0], 0) * 2 * clock_hz + leaf_share[registers[name][1]] for name in members)
        gates = math.ceil(len(members) / GATE_FANOUT)
        cost = gates * (idle_gate + slope * duty + tap_share) * clock_hz / core_hz
        results.append((family_of(bank), bank, len(members), duty, method, power, clock_part * (1 - duty), cost))
    families = collections.defaultdict(list)
    for result in results:
        families[result[0]].append(result)
    bank_rows = []
    for family, members in families.items():
        net = sum(result[6] - result[7] for result in members)
        bits = sum(result[2] for result in members)
        duty = sum(result[3] * result[2] for result in members) / bits
        method = "/".join(sorted({result[4] for result in members}))
        bank_rows.append((net, [unit_of(family), family.split(".", 1)[-1] if family.startswith("u_") else family, len(members), bits,
                                f"{duty:.4f}", method, mw(sum(result[5] for result in members)),
                                mw(sum(result[6] for result in members)), mw(sum(result[7] for result in members)), mw(net)]))
    bank_rows.sort(key=lambda item: -item[0])
    candidates = [row for net, row in bank_rows if net * 1e3 >= THRESHOLD_MW]
    table("Ungated banks with a load enable", ["unit", "register", "banks", "bits", "duty", "duty from", "power mW", "saved mW", "gate cost mW", "net mW"],
          [row for _, row in bank_rows[:25]],
          [f"{len(banks)} banks of {sum(len(members) for members in banks.values())} registers in {len(families)} registers of the RTL; "
           f"the 25 with the largest net saving. The duty comes from the enable net for {methods['enable net']} banks and from "
           f"the busiest bit's Q toggles (a lower bound) for {methods['Q toggles']}. A gate serves up to {GATE_FANOUT} registers and "
           f"costs {idle_gate * 1e6:.2f} + {slope * 1e6:.2f} x duty uW plus {tap_share * 1e6:.2f} uW for its input on a tap net, at 100 MHz. "
           f"The saving is each register's clock share ({sum(len(v) for v in still.values())} still registers give the energy per edge) "
           f"and its pin's share of the leaf net, times 1 - duty. Hold muxes are not counted."])
    print(f"Candidates (net saving at least {THRESHOLD_MW} mW): {len(candidates)}, "
          f"{sum(number(row[9], 'net') for row in candidates):.3f} mW together.")


if __name__ == "__main__":
    main()
