#!/usr/bin/env python3
import argparse
import collections
import ctypes
import os
import re
import sys
import tempfile
import time

import klayout.db as db

ROUTE_TOKEN = re.compile(r"\([^()]*\)|[^\s()]+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PIN_DATATYPE, DRAWING_DATATYPE, CUT_DATATYPE = 16, 20, 44


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of every cell and macro in the DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def fail(problems):
    for problem in problems:
        print(f"gds_merge: error: {problem}")
    print(f"gds_merge: FAIL ({len(problems)} errors)")
    sys.exit(1)


def read_and_capture(layout, path, options):
    """Read a layout and return what the reader printed."""
    # The LEF/DEF reader reports a dropped via or an unknown macro only as a warning on the process's
    # own stdout, so catch it at the file descriptor.
    libc = ctypes.CDLL(None)
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile(mode="w+") as log:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            libc.fflush(None)
            for number, descriptor in enumerate(saved, start=1):
                os.dup2(descriptor, number)
                os.close(descriptor)
        log.seek(0)
        return [line for line in log.read().splitlines() if line.strip()]


def def_counts(path):
    """Components and via references of the DEF, DO arrays expanded."""
    text = open(path).read()
    components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M)[1])
    vias = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        tokens = ROUTE_TOKEN.findall(body[1] if body else "")
        # A word that follows a point or another via is a via, as in ( 100 200 ) M1M2_PR M2M3_PR.
        at, after_point, via = 0, False, None
        while at < len(tokens):
            token = tokens[at]
            if token.startswith("("):
                after_point = True
            elif token == "MASK":
                at += 1
            elif token == "DO" and via:
                vias[via] += int(tokens[at + 1]) * int(tokens[at + 3]) - 1
                at += 6
            elif token in ORIENTATIONS and via:
                pass
            elif after_point and token not in ("NEW", "RECT", "VIRTUAL", "+", ";"):
                via = token
                vias[via] += 1
            else:
                after_point, via = False, None
            at += 1
    return components, vias


def has_shapes(layout, layer):
    return any(not cell.shapes(layer).is_empty() for cell in layout.each_cell())


def main():
    start = time.time()
    args = arguments()
    problems = [f"{path} not found" for path in [args.def_file, args.lyt, *args.lef, *args.gds] if not os.path.isfile(path)]
    if problems:
        fail(problems)

    # A failed run must leave no GDS behind for the checks to pick up.
    if os.path.exists(args.out):
        os.remove(args.out)

    # READER SETTINGS
    # LEFs are named here with full paths. The .lyt's own list counts from the DEF's folder, and a DEF
    # streamed from elsewhere then loses its vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.map_file = ""
    layer_map = {}
    for name, layer, datatype in re.findall(r"^'?([\w.]+) : (\d+)/(\d+)'?$", config.layer_map.to_string(), re.M):
        layer_map[name] = (int(layer), int(datatype))
    via_prefix = config.via_cellname_prefix

    # DEF
    layout = db.Layout()
    try:
        problems += [f"reading the DEF: {line}" for line in read_and_capture(layout, args.def_file, options)]
    except RuntimeError as error:
        fail([f"reading the DEF: {error}"])
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(problems + [f"the DEF gave {len(tops)} top cells: {', '.join(cell.name for cell in tops)}"])
    top = tops[0]

    # LAYERS
    # Blockages and regions are not mask shapes. The reader puts placement blockages on a made-up layer
    # number, and the .lyt maps mcon.blockage onto the contact layer, so all of them are deleted here.
    for index, info in list(zip(layout.layer_indexes(), layout.layer_infos())):
        if info.name in (config.placement_blockage_layer, config.region_layer) or info.name.endswith(config.blockages_suffix):
            layout.delete_layer(index)
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if has_shapes(layout, index) and layer_map.get(info.name) != (info.layer, info.datatype):
            problems.append(f"layer {info} is not in the layer map of {args.lyt}")

    # VIAS AND CELLS
    def_components, def_vias = def_counts(args.def_file)
    placed_vias, placed = collections.Counter(), collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(via_prefix):
            placed_vias[name[len(via_prefix):]] += instance.cell_inst.size()
        else:
            placed[name] += instance.cell_inst.size()
    for via, count in sorted(def_vias.items()):
        if placed_vias[via] != count:
            problems.append(f"via {via}: {count} in the DEF, {placed_vias[via]} in the layout")
    for via in placed_vias:
        cell = layout.cell(via_prefix + via)
        if not any(info.datatype == CUT_DATATYPE and not cell.shapes(index).is_empty()
                   for index, info in zip(layout.layer_indexes(), layout.layer_infos())):
            problems.append(f"via {via} has no cut shape")
    if sum(placed.values()) != def_components:
        problems.append(f"{def_components} components in the DEF, {sum(placed.values())} cells in the layout")

    # CELL LAYOUTS
    libraries = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries[path] = {cell.name for cell in library.each_cell()}
    provided = set().union(*libraries.values())
    problems += [f"no layout for {name} in any --gds file" for name in sorted(set(placed) - provided)]
    clashes = provided & ({cell.name for cell in layout.each_cell()} - set(placed))
    problems += [f"{name} of a --gds file clashes with a cell made from the DEF" for name in sorted(clashes)]
    if problems:
        fail(problems)

    # The LEF views are replaced whole, so that each cell is exactly the kit's.
    for name in placed:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(cell.cell_index(), -1)
    for cell in layout.each_cell():
        if cell.bbox().empty() or cell.is_ghost_cell():
            problems.append(f"{cell.name} is empty after the merge")
    if problems:
        fail(problems)

    # PIN SHAPES AS METAL
    # The DEF's block pins come out on the pin purpose alone. Copy them to drawing so that the pins
    # are metal for DRC and LVS as well.
    copied = 0
    for index, info in list(zip(layout.layer_indexes(), layout.layer_infos())):
        if info.datatype == PIN_DATATYPE and not top.shapes(index).is_empty():
            drawing = layout.layer(info.layer, DRAWING_DATATYPE)
            top.shapes(drawing).insert(top.shapes(index), db.Shapes.SRegions)
            copied += top.shapes(index).size()

    # WRITE
    save = technology.save_layout_options
    save.format = "GDS2"
    save.write_context_info = False
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".part"
    layout.write(partial, save)
    os.replace(partial, args.out)

    # SUMMARY FROM THE WRITTEN FILE
    written = db.Layout()
    written.read(args.out)
    top = written.cell(top.name)
    masters = set(placed)
    empty = [cell.name for cell in written.each_cell() if cell.bbox().empty()]
    print(f"gds_merge: top cell {top.name}, {len(written.top_cells())} top cells, {written.cells()} cells in the file")
    print(f"gds_merge: {sum(placed.values())} cells placed from {len(masters)} masters")
    for path, names in libraries.items():
        used = masters & names
        print(f"gds_merge: {os.path.basename(path)}: {sum(placed[name] for name in used)} cells of {len(used)} masters")
    print(f"gds_merge: {len(empty)} empty cells")
    print(f"gds_merge: {sum(placed_vias.values())} vias from {len(placed_vias)} via cells, {copied} pin shapes copied to drawing")
    for name, (layer, datatype) in sorted(layer_map.items(), key=lambda entry: entry[1]):
        if datatype == CUT_DATATYPE and name.startswith(("mcon", "via")) and name.endswith(".drawing"):
            shapes = top.begin_shapes_rec(written.layer(layer, datatype))
            shapes.unselect_cells([written.cell(master).cell_index() for master in masters])
            print(f"gds_merge: {name} {layer}/{datatype}: {sum(1 for _ in shapes.each())} cuts outside the cells")
    print(f"gds_merge: wrote {args.out} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
