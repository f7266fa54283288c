#!/usr/bin/env python3

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in section.group(2).split("\n    - ")[0:]:
        entry = entry.strip().lstrip("- ")
        if not entry:
            continue
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not (layer and place and direction):
            sys.exit(f"pin_order: pin {name} has no layer, place or direction")
        x, y = (int(value) / scale for value in place.groups())
        pins.append((name, direction.group(1), layer.group(1), x, y))
    if len(pins) + text[section.start():section.end()].count("USE POWER") \
            + text[section.start():section.end()].count("USE GROUND") != int(section.group(1)):
        sys.exit("pin_order: pin count does not match the PINS header")
    return box, pins


def edge_of(box, x, y):
    left, bottom, right, top = box
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    box, pins = read_pins(args.def_file)
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(box, x, y)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name, direction, layer, x, y))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
    with open(args.out, "w") as out:
        out.write(f"# pin order of {args.def_file}, die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um,"
                  f" written by scripts/pin_order.py\n")
        out.write("edge\tindex\tpin\tdirection\tlayer\tx_um\ty_um\n")
        index = {}
        for edge, along, name, direction, layer, x, y in rows:
            index[edge] = index.get(edge, -1) + 1
            out.write(f"{edge}\t{index[edge]}\t{name}\t{direction}\t{layer}\t{x:.3f}\t{y:.3f}\n")
    print(f"pin_order: {len(rows)} pins, " + ", ".join(f"{edge} {count + 1}" for edge, count in index.items()))


if __name__ == "__main__":
    main()
