#!/usr/bin/env python3
"""Compare the total capacitance of every signal net in two SPEF files of one corner."""

import argparse
import re
import statistics
import sys

LENGTH_BUCKETS = [(0, 50), (50, 200), (200, 500), (500, 1000), (1000, None)]
CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# SPEF
# A net's total is the sum of its *CAP entries: ground capacitance plus every coupling the
# net lists, each counted whole on this net (a Miller factor of 1). The *D_NET total must agree.
def read_spef(path):
    scale = None
    names = {}
    nets = {}
    faults = []
    section = None
    net = None
    listed = 0.0
    ground = coupling = 0.0
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                unit = words[2].upper()
                if unit not in CAP_UNITS:
                    raise ParseError(f"{path}:{number}: unknown capacitance unit {words[2]}")
                scale = float(words[1]) * CAP_UNITS[unit]
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                names[head] = plain(words[1])
            elif head == "*D_NET":
                if scale is None:
                    raise ParseError(f"{path}: no *C_UNIT before the first net")
                key = words[1]
                name = names.get(key, plain(key)) if key.startswith("*") else plain(key)
                if key.startswith("*") and key not in names:
                    raise ParseError(f"{path}:{number}: net {key} is not in the name map")
                net = name
                listed = float(words[2]) * scale
                ground = coupling = 0.0
                section = "net"
            elif head == "*CAP" and net is not None:
                section = "cap"
            elif head in ("*RES", "*CONN", "*INDUC") and net is not None:
                section = "body"
            elif head == "*END" and net is not None:
                total = ground + coupling
                if abs(total - listed) > 1e-6 + 1e-3 * listed:
                    faults.append(f"{net}: *D_NET gives {listed:.6g} pF, its *CAP entries {total:.6g} pF")
                if net in nets:
                    raise ParseError(f"{path}:{number}: net {net} appears twice")
                nets[net] = (total, ground, coupling)
                net = None
                section = None
            elif section == "cap":
                if len(words) == 3:
                    ground += float(words[2]) * scale
                elif len(words) == 4:
                    coupling += float(words[3]) * scale
                else:
                    raise ParseError(f"{path}:{number}: cannot read capacitance entry: {line.strip()}")
    if net is not None:
        raise ParseError(f"{path}: net {net} has no *END")
    if faults:
        raise ParseError(f"{path}: {len(faults)} nets whose totals disagree, such as " + "; ".join(faults[:5]))
    return nets


# DEF
# Wire length per routing layer of each net, from the centre lines of its routed segments.
def read_def(path):
    wires = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                break
        else:
            raise ParseError(f"{path}: no NETS section")
        text = []
        for line in def_file:
            if line.startswith("END NETS"):
                break
            text.append(line)
    scale = None
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = float(match.group(1))
                break
    if scale is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    for statement in "".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"{path}: cannot read net statement starting {' '.join(words[:4])}")
        name = plain(words[1])
        lengths = wires.setdefault(name, {})
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = None
            if word == "(" and layer is not None:
                close = words.index(")", index)
                point = words[index + 1:close]
                if len(point) >= 2:
                    x = last[0] if point[0] == "*" and last else point[0]
                    y = last[1] if point[1] == "*" and last else point[1]
                    here = (float(x), float(y))
                    if last is not None and words[index - 1] == ")":
                        step = (abs(here[0] - last[0]) + abs(here[1] - last[1])) / scale
                        lengths[layer] = lengths.get(layer, 0.0) + step
                    last = here
                index = close + 1
                continue
            if word == "RECT" and layer is not None:
                close = words.index(")", index)
                index = close + 1
                last = None
                continue
            index += 1
    return wires


def percentile(ordered, share):
    if not ordered:
        return float("nan")
    position = share * (len(ordered) - 1)
    below = int(position)
    above = min(below + 1, len(ordered) - 1)
    return ordered[below] + (ordered[above] - ordered[below]) * (position - below)


def summary_row(label, ratios):
    ordered = sorted(ratios)
    if not ordered:
        return [label, "0"] + ["-"] * 8
    return [label, str(len(ordered))] + ["%.3f" % value for value in (
        ordered[0], percentile(ordered, 0.05), percentile(ordered, 0.25), statistics.median(ordered),
        percentile(ordered, 0.75), percentile(ordered, 0.95), percentile(ordered, 0.99), ordered[-1])]


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def bucket_of(length):
    for low, high in LENGTH_BUCKETS:
        if high is None or length < high:
            return f">{low}" if high is None else f"{low}-{high}" if low else f"<{high}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="SPEF of the layout flow")
    parser.add_argument("signoff", help="SPEF of sign-off, same layout and corner")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for lengths and layers")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--nets", help="per-net table (TSV)")
    options = parser.parse_args()

    try:
        flow = read_spef(options.flow)
        signoff = read_spef(options.signoff)
        wires = read_def(options.def_file)
    except (ParseError, ValueError, IndexError) as error:
        print(f"spef_compare: {error}", file=sys.stderr)
        return 2

    # MATCHING
    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    no_wires = sorted(name for name in set(flow) | set(signoff) if name not in wires)
    faults = []
    if only_flow:
        faults.append(f"{len(only_flow)} nets only in {options.flow}, such as {', '.join(only_flow[:5])}")
    if only_signoff:
        faults.append(f"{len(only_signoff)} nets only in {options.signoff}, such as {', '.join(only_signoff[:5])}")
    if no_wires:
        faults.append(f"{len(no_wires)} nets missing from {options.def_file}, such as {', '.join(no_wires[:5])}")

    # RATIOS
    # Sign-off over flow. A net whose flow total is zero while sign-off's is not cannot be given
    # a ratio and fails the run; nets at zero in both are counted.
    both_zero = []
    records = []
    for name in sorted(set(flow) & set(signoff)):
        flow_total, flow_ground, flow_coupling = flow[name]
        signoff_total, signoff_ground, signoff_coupling = signoff[name]
        if flow_total == 0.0 and signoff_total == 0.0:
            both_zero.append(name)
            continue
        if flow_total == 0.0:
            faults.append(f"net {name} has no capacitance in the flow's SPEF and {signoff_total:.4g} pF in sign-off's")
            continue
        lengths = wires.get(name, {})
        length = sum(lengths.values())
        layer = max(lengths, key=lengths.get) if length > 0 else "none"
        records.append((name, flow_total, signoff_total, flow_coupling, signoff_coupling, length, layer))
    if faults:
        for fault in faults:
            print(f"spef_compare: {fault}", file=sys.stderr)
        return 1

    counted = records
    ratios = [record[2] / record[1] for record in counted]
    header = ["nets", "count", "min", "p5", "p25", "median", "p75", "p95", "p99", "max"]

    lines = [f"Generated by scripts/spef_compare.py from {options.flow} (flow) and {options.signoff} "
             f"(sign-off), with lengths and layers from {options.def_file}.", ""]
    lines.append(f"Nets in both files: {len(records) + len(both_zero)}. Nets in only one file: 0. "
                 f"Nets with no capacitance in either: {len(both_zero)}.")
    lines.append("Total capacitance is ground plus every coupling the net lists, each counted whole. "
                 "Ratios are sign-off over flow.")
    lines.append("")
    flow_sum = sum(record[1] for record in counted)
    signoff_sum = sum(record[2] for record in counted)
    flow_coupling = sum(record[3] for record in counted)
    signoff_coupling = sum(record[4] for record in counted)
    lines.append(f"Sum over these nets: flow {flow_sum:.3f} pF ({flow_coupling:.3f} pF coupling), "
                 f"sign-off {signoff_sum:.3f} pF ({signoff_coupling:.3f} pF coupling), ratio {signoff_sum / flow_sum:.3f}.")
    lines.append("")

    lines.append("All nets")
    lines.append(table([summary_row("all", ratios)], header))
    lines.append("")

    lines.append("By layer of the longest wire")
    rows = []
    for layer in sorted({record[6] for record in counted}):
        rows.append(summary_row(layer, [record[2] / record[1] for record in counted if record[6] == layer]))
    lines.append(table(rows, ["layer"] + header[1:]))
    lines.append("")

    lines.append("By routed length (um)")
    rows = []
    for low, high in LENGTH_BUCKETS:
        label = bucket_of(low)
        rows.append(summary_row(label, [record[2] / record[1] for record in counted if bucket_of(record[5]) == label]))
    lines.append(table(rows, ["length"] + header[1:]))
    lines.append("")

    lines.append("Largest ratios")
    worst = sorted(counted, key=lambda record: record[2] / record[1], reverse=True)[:10]
    rows = [[record[0], "%.1f" % record[5], record[6], "%.5f" % record[1], "%.5f" % record[2],
             "%.3f" % (record[2] / record[1])] for record in worst]
    lines.append(table(rows, ["net", "length", "layer", "flow pF", "sign-off pF", "ratio"]))
    lines.append("")

    with open(options.out, "w") as report:
        report.write("\n".join(lines))
    print("\n".join(lines))

    if options.nets:
        with open(options.nets, "w") as per_net:
            per_net.write(f"# Generated by scripts/spef_compare.py from {options.flow} and {options.signoff}\n")
            per_net.write("net\tflow_pf\tsignoff_pf\tflow_coupling_pf\tsignoff_coupling_pf\tlength_um\tlayer\tratio\n")
            for record in records:
                per_net.write("%s\t%.6g\t%.6g\t%.6g\t%.6g\t%.2f\t%s\t%.4f\n" % (record + (record[2] / record[1],)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
