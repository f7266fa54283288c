#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import component_box, core_box, pin_box, read_def, read_lef, signal_pins  # noqa: E402

HEIGHT_RATIO = 0.94
MAX_UTILIZATION = 0.48
MIN_CHANNEL_UM = 5.0                # the B0 channel that the A0 width is set for
ROW_UM = 0.27
SITE_UM = 0.054


def grid_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def grid_down(value, step):
    return math.floor(value / step + 1e-6) * step


def main():
    parser = argparse.ArgumentParser(description="Derives the B0 outline from the A0 floorplan and checks its targets.")
    parser.add_argument("--top-def", required=True, help="A0 floorplan of the top")
    parser.add_argument("--partition-def", required=True, help="placed partition, for its placed area")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()

    macros = {}
    for lef in args.lef:
        read_lef(lef, macros)
    top = read_def(args.top_def)
    partition = read_def(args.partition_def)
    units = top.units

    # A0
    die_width = (top.die[2] - top.die[0]) / units
    die_height = (top.die[3] - top.die[1]) / units
    core = [value / units for value in core_box(top, macros)]
    parts = sorted((c for c in top.components.values() if c.master == "pmu_part"), key=lambda c: c.name)
    if len(parts) != 8:
        raise SystemExit(f"expected 8 partitions in {args.top_def}, found {len(parts)}")
    boxes = {c.name: [value / units for value in component_box(c, macros, units)] for c in parts}
    width = macros["pmu_part"].width
    height = macros["pmu_part"].height
    south = [boxes[f"u_part{index}"] for index in range(4)]
    north = [boxes[f"u_part{index}"] for index in range(4, 8)]
    spine = north[0][1] - south[0][3]
    bottom_margin = south[0][1] - top.die[1] / units
    top_margin = top.die[3] / units - north[0][3]
    west_column = south[0][0] - core[0]
    east_margin = core[2] - south[3][2]
    channels = [right[0] - left[2] for left, right in zip(south, south[1:])]

    missing = sorted({c.master for c in partition.components.values()} - macros.keys())
    if missing:
        raise SystemExit(f"no LEF for {', '.join(missing[:5])}")
    placed = sum(macros[c.master].width * macros[c.master].height for c in partition.components.values())
    partition_core = [value / partition.units for value in core_box(partition, macros)]
    partition_core_area = (partition_core[2] - partition_core[0]) * (partition_core[3] - partition_core[1])
    core_margin_x = width - (partition_core[2] - partition_core[0])
    core_margin_y = height - (partition_core[3] - partition_core[1])

    # B0
    b0_die_height = grid_down(HEIGHT_RATIO * die_height, ROW_UM)
    b0_height = grid_down((b0_die_height - bottom_margin - top_margin - spine) / 2, ROW_UM)
    b0_core_height = b0_height - core_margin_y
    b0_core_width = grid_up(placed / MAX_UTILIZATION / b0_core_height, SITE_UM)
    b0_width = b0_core_width + core_margin_x
    b0_utilization = placed / (b0_core_width * b0_core_height)
    b0_channel = (core[2] - core[0] - west_column - east_margin - 4 * b0_width) / 3

    # PINS
    pins = signal_pins(top)
    west_high = [name for name, pin in pins.items()
                 if pin["location"] and pin_box(pin)[0] <= top.die[0] and pin_box(pin)[3] / units > b0_die_height]
    b0_spine = (bottom_margin + b0_height, bottom_margin + b0_height + spine)
    spine_pins = {name: pin_box(pins[name]) for name in ("clk", "rst_n") if name in pins}
    off_spine = [name for name, box in spine_pins.items()
                 if not (b0_spine[0] <= box[1] / units and box[3] / units <= b0_spine[1])]

    rows = [
        ("A0 die", f"{die_width:.3f} x {die_height:.3f} um", True),
        ("A0 partition", f"{width:.3f} x {height:.3f} um, placed {placed:.0f} um2, "
                         f"utilization {100 * placed / partition_core_area:.1f}%", True),
        ("A0 spine, channels", f"{spine:.3f} um, {min(channels):.3f} to {max(channels):.3f} um", True),
        ("B0 die", f"{die_width:.3f} x {b0_die_height:.3f} um "
                   f"({100 * b0_die_height / die_height:.1f}% of A0 height, at most {100 * HEIGHT_RATIO:.0f}%)",
         b0_die_height <= HEIGHT_RATIO * die_height + 1e-9),
        ("B0 partition", f"{b0_width:.3f} x {b0_height:.3f} um ({100 * (b0_width / width - 1):+.1f}% wide), "
                         f"utilization {100 * b0_utilization:.1f}% (at most {100 * MAX_UTILIZATION:.0f}%)",
         b0_utilization <= MAX_UTILIZATION + 1e-9),
        ("B0 channels", f"{b0_channel:.3f} um (at least {MIN_CHANNEL_UM:g})", b0_channel >= MIN_CHANNEL_UM),
        ("B0 west pins", f"{len(west_high)} west pins above the B0 die"
                         + (f": {', '.join(sorted(west_high)[:4])}" if west_high else ""), not west_high),
        ("B0 clock and reset pins", f"clk and rst_n within the B0 spine {b0_spine[0]:.2f} to {b0_spine[1]:.2f} um"
                                    if not off_spine and len(spine_pins) == 2 else
                                    f"outside the B0 spine: {', '.join(off_spine) or 'pins missing'}",
         not off_spine and len(spine_pins) == 2),
    ]
    lines = [f"{'PASS' if passed else 'FAIL'} {name}: {detail}" for name, detail, passed in rows]
    failed = sum(1 for *_, passed in rows if not passed)
    lines.append(f"{len(rows) - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
