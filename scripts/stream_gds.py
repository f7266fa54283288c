#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                names.add(found.group(1))
    return names


def copy_block(layout, cell, library, source, masters):
    # The block's own wires and pins are copied as they are. Its placed cells
    # become instances of the cells of the same name in the layout, which get
    # their layouts like every other. Vias and other cells of the block's
    # own stream are copied under the block's name, so that they cannot meet
    # a different cell of the same name.
    cell.clear()
    cell.copy_shapes(source)
    targets = {}
    for inst in source.each_inst():
        child = library.cell(inst.cell_index)
        target = targets.get(child.name)
        if target is None:
            if child.name in masters:
                target = layout.cell(child.name) or layout.create_cell(child.name)
            else:
                target = layout.create_cell(f"{source.name}_{child.name}")
                target.copy_tree(child)
            targets[child.name] = target
        array = inst.cell_inst.dup()
        array.cell_index = target.cell_index()
        cell.insert(array)
    return len(targets)


def read_def(def_file, technology, lef_files):
    # The layer map and the pin, label and via settings are the platform's.
    # Its LEF paths count from the DEF's folder, so the LEFs are named here
    # with whole paths, or the vias would be lost.
    tech = db.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = tech.dbu
    layout.read(str(def_file), options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--technology", required=True, type=Path, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, type=Path, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], type=Path, help="cell layouts")
    parser.add_argument("--block", action="append", default=[], type=Path,
                        help="layouts of hardened blocks, each with its top cell named as the block's LEF macro")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="macros that may stay without a layout, kept as empty cells")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.technology, args.lef)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.def_file}: expected one top cell, found {len(tops)}")
    top = tops[0]

    # CELL LAYOUTS
    # Each macro cell that the DEF places gets the content of the first
    # layout file that holds it. The placed cells stay instances.
    masters = macro_names(args.lef[1:])
    sources = []
    for path in args.gds:
        library = db.Layout()
        library.read(str(path))
        sources.append((path, library))

    # HARDENED BLOCKS
    # A block goes first, so that the cells placed in it are among those
    # that get their layouts next.
    blocks = set()
    for path in args.block:
        library = db.Layout()
        library.read(str(path))
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"{path}: database unit {library.dbu:g} um, the layout's is {layout.dbu:g} um")
        block_tops = library.top_cells()
        if len(block_tops) != 1:
            sys.exit(f"{path}: expected one top cell, found {len(block_tops)}")
        source = block_tops[0]
        cell = layout.cell(source.name)
        if cell is None or source.name not in masters:
            sys.exit(f"{path}: the design places no block {source.name}")
        cells = copy_block(layout, cell, library, source, masters)
        blocks.add(source.name)
        print(f"stream: block {source.name} from {path.name}, {cells} cells placed in it")

    empty, missing, counts = [], [], {}
    for cell in list(layout.each_cell()):
        name = cell.name
        if cell.cell_index() == top.cell_index() or name not in masters or name in blocks:
            continue
        for path, library in sources:
            if library.has_cell(name):
                cell.clear()
                cell.copy_tree(library.cell(name))
                counts[path.name] = counts.get(path.name, 0) + 1
                break
        else:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow_empty):
                empty.append(name)
            else:
                missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # A cell layout that brought its own subcells can leave them beside the
    # top, which the stream must not hold.
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            sys.exit(f"cell {cell.name} stands beside the top cell {top.name}")

    layout.write(str(args.out))
    for name, count in sorted(counts.items()):
        print(f"stream: {count} cells from {name}")
    for name in empty:
        print(f"stream: {name} has no layout and stays an empty cell")
    print(f"stream: wrote {args.out} (top {top.name}, dbu {layout.dbu:g} um)")


if __name__ == "__main__":
    main()
