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

    empty, missing, counts = [], [], {}
    for cell in list(layout.each_cell()):
        name = cell.name
        if cell.cell_index() == top.cell_index() or name not in masters:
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
