#!/usr/bin/env python3

import argparse
import re
import sys

# DEF orientations as (x, y) -> (x', y') about the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
SHAPE = re.compile(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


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
    supplies = 0
    for entry in section.group(2).split("\n    - "):
        entry = entry.strip().lstrip("- ")
        if not entry:
            continue
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            supplies += 1
            continue
        shapes = SHAPE.findall(entry)
        place = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not (shapes and place and direction):
            sys.exit(f"pin_order: pin {name} has no layer, place or direction")
        if len(shapes) != 1 or len(place) != 1:
            sys.exit(f"pin_order: pin {name} has {len(shapes)} shapes in {len(place)} places, one of each is handled")
        layer, *corners = shapes[0]
        x, y, orientation = place[0]
        if orientation not in ORIENTATIONS:
            sys.exit(f"pin_order: pin {name} has the orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        left, bottom = turn(int(corners[0]), int(corners[1]))
        right, top = turn(int(corners[2]), int(corners[3]))
        left, right = sorted((left, right))
        bottom, top = sorted((bottom, top))
        pins.append({
            "name": name, "direction": direction.group(1), "layer": layer,
            "x": (int(x) + (left + right) / 2) / scale, "y": (int(y) + (bottom + top) / 2) / scale,
            "width": (right - left) / scale, "height": (top - bottom) / scale,
        })
    if len(pins) + supplies != int(section.group(1)):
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
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for pin in pins:
        pin["edge"] = edge_of(box, pin["x"], pin["y"])
        pin["along"] = pin["y"] if pin["edge"] in ("west", "east") else pin["x"]
    pins.sort(key=lambda pin: (order[pin["edge"]], pin["along"], pin["name"]))

    # Each edge counts from its south or west end. Coordinates are the centre
    # of the pin's shape, width and height its extent along x and y.
    index = {}
    with open(args.out, "w") as out:
        out.write(f"# pin order of {args.def_file}, die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um,"
                  f" written by scripts/pin_order.py\n")
        out.write("edge\tindex\tpin\tdirection\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for pin in pins:
            index[pin["edge"]] = index.get(pin["edge"], -1) + 1
            out.write(f"{pin['edge']}\t{index[pin['edge']]}\t{pin['name']}\t{pin['direction']}\t{pin['layer']}\t"
                      f"{pin['x']:.3f}\t{pin['y']:.3f}\t{pin['width']:.3f}\t{pin['height']:.3f}\n")
    print(f"pin_order: {len(pins)} pins, " + ", ".join(f"{edge} {count + 1}" for edge, count in index.items()))


if __name__ == "__main__":
    main()
