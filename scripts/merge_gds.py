#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py : stream a routed DEF with cell and macro GDS
# ==============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db


def read_def(def_path, technology_path, lef_paths):
    technology = db.Technology()
    technology.load(technology_path)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_paths
    lefdef.read_lef_with_def = False
    # Every cell comes in empty and gets its drawing from a GDS file below, so
    # that no LEF shape of a cell or macro ends up in the stream.
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def read_libraries(gds_paths):
    libraries = []
    for path in gds_paths:
        library = db.Layout()
        library.read(path)
        libraries.append((path, library))
    return libraries


def find_source(libraries, name):
    for path, library in libraries:
        if library.has_cell(name):
            return library.cell(name)
    return None


def flat_shapes(cell):
    layout = cell.layout()
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    return shapes


def same_drawing(cell, other):
    if cell.layout().dbu != other.layout().dbu:
        return False
    shapes, other_shapes = flat_shapes(cell), flat_shapes(other)
    if shapes.keys() != other_shapes.keys():
        return False
    return all((shapes[key] ^ other_shapes[key]).is_empty() for key in shapes)


# A hardened block's GDS holds its own cells. Its instances of library cells
# are joined by name to those of the merged layout, so that a kit cell used
# both in the block and at the top is one cell in the stream. A via of the
# block's own routing may share its name with a different via of the DEF. The
# block keeps the name, as its own GDS has it, and the DEF's via is renamed.
def draw(layout, cell, source, library_cells):
    cell.copy_shapes(source)
    children = {}
    for index in source.each_child_cell():
        child_source = source.layout().cell(index)
        name = child_source.name
        if not layout.has_cell(name):
            child = layout.create_cell(name)
            child.ghost_cell = True
        elif layout.cell(name).is_ghost_cell() or name in library_cells:
            child = layout.cell(name)
        elif same_drawing(layout.cell(name), child_source):
            child = layout.cell(name)
        else:
            clash = layout.cell(name)
            clash.name = layout.unique_cell_name(name)
            child = layout.create_cell(name)
            child.copy_tree(child_source)
        children[index] = child.cell_index()
    for instance in source.each_inst():
        array = instance.dcell_inst
        array.cell_index = children[instance.cell_index]
        cell.insert(array)


def merge(layout, top, libraries, black_boxes):
    drawn, empty, missing = set(), [], []
    pending = True
    while pending:
        pending = False
        for index in sorted(top.called_cells()):
            cell = layout.cell(index)
            if not cell.is_ghost_cell():
                continue
            pending = True
            source = find_source(libraries, cell.name)
            if source is not None:
                draw(layout, cell, source, drawn)
                drawn.add(cell.name)
            elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
            cell.ghost_cell = False
    return len(drawn), empty, missing


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the GDS of its cells.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells and macros")
    parser.add_argument("--black-box", action="append", default=[],
                        help="pattern of masters that have no GDS and stay empty")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.technology, args.lef)
    top = layout.top_cell()
    drawn, empty, missing = merge(layout, top, read_libraries(args.gds), args.black_box)

    if missing:
        print(f"merge_gds: no GDS for {len(missing)} masters: {' '.join(sorted(missing))}", file=sys.stderr)
        return 1
    for name in sorted(empty):
        print(f"merge_gds: {name} has no GDS and stays an empty black box")

    layout.write(args.output)
    print(f"merge_gds: {top.name} written to {args.output} with {drawn} masters drawn from GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
