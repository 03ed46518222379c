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


def merge(layout, top, libraries, black_boxes):
    children = set(top.called_cells())
    drawn, empty, missing = 0, [], []
    for index in sorted(children):
        cell = layout.cell(index)
        if not cell.is_ghost_cell():
            continue
        source = None
        for path, library in libraries:
            if library.has_cell(cell.name):
                source = library.cell(cell.name)
                break
        if source is not None:
            cell.copy_tree(source)
            drawn += 1
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
        cell.ghost_cell = False
    return drawn, empty, missing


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
