#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts merged in."""
import argparse
import collections
import os
import sys
import time

import klayout.db as db

DEF_KEYWORDS = {"(", ")", "NEW", "+", ";", "-", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP"}


class FlowError(Exception):
    pass


def read_lefs(paths):
    """Macro names, cut layers and the cuts of each fixed via, by cut layer."""
    macros, cut_layers, vias = set(), set(), {}
    block = None
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name = words[0], words[0]
                elif words[0] in ("MACRO", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    block, name, layer = words[0], words[1], None
                    if block == "MACRO":
                        macros.add(name)
                    if block == "VIA":
                        vias[name] = collections.Counter()
                continue
            if words[0] == "END" and words[1:2] == [name]:
                block = None
            elif block == "LAYER" and words[:2] == ["TYPE", "CUT"]:
                cut_layers.add(name)
            elif block == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif block == "VIA" and words[0] in ("RECT", "POLYGON"):
                vias[name][layer] += 1
    for counts in vias.values():
        for layer in list(counts):
            if layer not in cut_layers:
                del counts[layer]
    return macros, cut_layers, vias


def def_sections(path):
    """The design's name, and the words of the VIAS, NETS and SPECIALNETS sections."""
    sections = {"VIAS": [], "NETS": [], "SPECIALNETS": []}
    design, current = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] in sections:
                    current = sections[words[0]]
                continue
            if words[0] == "END" and words[1:2] and words[1] in sections:
                current = None
                continue
            current.extend(words)
    if design is None:
        raise FlowError(f"{path} has no DESIGN line")
    return design, sections


def def_vias(words, cut_layers):
    """The cuts of each via that the DEF's VIAS section defines, by cut layer."""
    vias = {}
    for statement in " ".join(words).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        cuts = collections.Counter()
        rows, columns, cut = 1, 1, None
        for index, token in enumerate(tokens):
            if token in ("RECT", "POLYGON") and tokens[index + 1] in cut_layers:
                cuts[tokens[index + 1]] += 1
            elif token == "LAYERS":
                cut = tokens[index + 2]
            elif token == "ROWCOL":
                rows, columns = int(tokens[index + 1]), int(tokens[index + 2])
        if cut is not None:
            cuts[cut] += rows * columns
        vias[tokens[1]] = cuts
    return vias


def via_cuts(words, vias):
    """Via references that follow a point in routing, and their cuts by layer."""
    references, cuts = 0, collections.Counter()
    unknown = set()
    index = 0
    while index < len(words) - 1:
        if words[index] != ")":
            index += 1
            continue
        index += 1
        if words[index] == "MASK":
            index += 2
        name = words[index]
        if name in DEF_KEYWORDS or name.lstrip("-").isdigit():
            continue
        copies = 1
        if words[index + 1:index + 2] == ["DO"]:
            copies = int(words[index + 2]) * int(words[index + 4])
        if name not in vias:
            unknown.add(name)
            continue
        references += copies
        for layer, count in vias[name].items():
            cuts[layer] += copies * count
    if unknown:
        raise FlowError(f"the DEF places vias that no LEF and not its VIAS section define: {', '.join(sorted(unknown))}")
    return references, cuts


def layer_index(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def stream(args, problems):
    started = time.time()
    macros, cut_layers, lef_via_cuts = read_lefs(args.lef)
    design, sections = def_sections(args.def_file)
    vias = {**lef_via_cuts, **def_vias(sections["VIAS"], cut_layers)}
    signal_vias, signal_cuts = via_cuts(sections["NETS"], vias)
    special_vias, special_cuts = via_cuts(sections["SPECIALNETS"], vias)

    # READ THE DEF
    # The LEFs are given by absolute path. The technology file names them
    # relative to the DEF's folder, and a DEF read from elsewhere then loses
    # its vias with only a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    # Placement blockages and regions would land on layers that no mask has.
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(design):
        raise FlowError(f"the DEF gave no cell {design}")
    top = layout.cell(design)
    outline = layer_index(layout, "DIEAREA")

    # CELL LAYOUTS
    # Every cell is read with its LEF view, which is then dropped, so that it
    # holds exactly the kit's layout. The SRAMs have no layout in the kit and
    # keep only their outline. With no metal drawn, sign-off takes them as
    # black boxes, from their LEF pins.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for name in placed:
        cell = layout.cell(name)
        if name in args.abstract:
            for index in layout.layer_indexes():
                if index != outline:
                    cell.clear(index)
        elif name in macros:
            cell.clear()
        elif not name.startswith("VIA_"):
            problems.append(f"cell {name} is in the DEF but in no LEF")
    dbu = layout.dbu
    for path in args.gds:
        layout.read(path)
        if abs(layout.dbu - dbu) > 1e-12:
            raise FlowError(f"{path} has a unit of {layout.dbu} um, the DEF was read at {dbu} um")
    for cell in list(layout.top_cells()):
        if cell.name != design:
            layout.prune_cell(cell.cell_index(), -1)

    # CHECK THE CELLS
    abstracts = []
    for name in sorted(placed & macros):
        cell = layout.cell(name)
        drawn = [index for index in layout.layer_indexes() if index != outline and not cell.shapes(index).is_empty()]
        if name in args.abstract:
            if drawn or cell.child_instances():
                problems.append(f"macro {name} is listed as a black box but a GDS gave it a layout")
            elif cell.shapes(outline).is_empty():
                problems.append(f"macro {name} has no outline from its LEF")
            else:
                abstracts.append(name)
        elif cell.bbox().empty():
            problems.append(f"cell {name} has no GDS")
    unnamed = [str(layout.get_info(index)) for index in layout.layer_indexes() if layout.get_info(index).layer < 0]
    if unnamed:
        problems.append(f"layers without a GDS number: {', '.join(unnamed)}")

    # CHECK THE VIAS
    # Cut shapes outside the cells must match, layer by layer, the cuts of
    # the vias that the DEF places on its nets and supply nets.
    store = db.DeepShapeStore()
    cells = [layout.cell(name).cell_index() for name in placed & macros]
    print(f"{design}: {signal_vias} signal vias and {special_vias} supply vias in the DEF")
    print(f"{'layer':<6} {'signal cuts':>12} {'supply cuts':>12} {'GDS cuts':>12}")
    for layer in sorted(cut_layers, key=lambda name: (len(name), name)):
        index = layer_index(layout, layer)
        found = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(cells)
            found = db.Region(shapes, store).count()
        expected = signal_cuts[layer] + special_cuts[layer]
        if expected or found:
            print(f"{layer:<6} {signal_cuts[layer]:>12} {special_cuts[layer]:>12} {found:>12}")
        if found != expected:
            problems.append(f"{layer} has {found} cut shapes in the GDS, the DEF's vias make {expected}")
    if args.routed and not signal_vias:
        problems.append("the DEF has no signal vias, but a routed design was expected")

    print(f"black boxes (outline only, no GDS in the kit): {', '.join(abstracts) or 'none'}")
    labels = sum(db.Texts(top.shapes(index)).count() for index in layout.layer_indexes())
    print(f"{len(placed & macros)} cell masters, {labels} pin labels, read and merged in {time.time() - started:.1f} s")
    if problems:
        return
    # The library name would otherwise be that of the last cell file read.
    layout.add_meta_info(db.LayoutMetaInfo("libname", design))
    options = technology.save_layout_options
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.write_context_info = False
    layout.write(args.gds_file, options)
    print(f"wrote {args.gds_file}, {os.path.getsize(args.gds_file) / 1e6:.1f} MB, in {time.time() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--abstract", action="append", default=[], metavar="MACRO",
                        help="a macro that has no GDS and stays a black box")
    parser.add_argument("--routed", action="store_true", help="fail unless the DEF has signal vias")
    parser.add_argument("--expect-fail", action="append", default=None, metavar="TEXT",
                        help="pass only if the stream fails with a message holding TEXT")
    args = parser.parse_args()

    problems = []
    try:
        stream(args, problems)
    except (FlowError, OSError, RuntimeError, ValueError) as error:
        problems.append(str(error))
    for problem in problems:
        print(f"  fail: {problem}")
    if args.expect_fail is not None:
        missing = [text for text in args.expect_fail if not any(text in problem for problem in problems)]
        if missing or not problems:
            print(f"GDS TEST FAIL: the bad case was not caught: {missing or 'no failure'}")
            return 1
        print(f"GDS TEST PASS: the bad case fails on {len(problems)} items")
        return 0
    if problems:
        if os.path.exists(args.gds_file):
            os.remove(args.gds_file)
        print(f"GDS FAIL: {len(problems)} problems, no GDS written")
        return 1
    print("GDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
