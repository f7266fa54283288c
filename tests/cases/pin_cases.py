#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from compare_pins import COMPARISONS, RULES  # noqa: E402

# A small top with the pin syntax and shapes that the router writes: A0 is
# 60 x 40 um, B0 keeps the width and is 36 um high, and its spine, with the
# east pins, sits 2 um lower.
WIDTH, A0_HEIGHT, B0_HEIGHT = 60000, 40000, 36000
EAST_SHIFT = -2000
SHAPES = {"M4": (-42, -12, 42, 12), "M6": (-35, -16, 35, 16), "M7": (-16, -35, 16, 35)}
TRACK = {"M4": 48, "M6": 64, "M7": 64}     # the kit's pitches
NORTH_PITCH = 384

# Each B0 copy breaks one rule, and only the rules listed may fail.
UNREAD = ("b0_input",) + COMPARISONS
CASES = {
    "good": (),
    "west_pin_one_track": ("west",),
    "south_pin_on_m6": ("south",),
    "north_pins_swapped": ("north_order", "north_position"),
    "north_pin_x": ("north_position",),
    "north_pin_not_lowered": ("north_position",),
    "north_pin_longer": ("north_position",),
    "west_pin_inside": ("edges", "west"),
    "east_pins_swapped": ("east",),
    "pin_missing": ("signal_set",),
    "pin_extra": ("signal_set",),
    "pin_unplaced": ("b0_input",),
    "pin_two_shapes": ("b0_input",),
    "pin_count_wrong": ("b0_input",),
    "south_pins_gone": ("signal_set", "edges", "south"),
    "die_wider": ("die",),
    "pins_section_missing": UNREAD,
    "truncated": UNREAD,
    "unreadable": UNREAD,
    "b0_missing": UNREAD,
    "a0_pins_section_missing": ("a0_input",) + COMPARISONS,
}


# PINS

def signal_pin(direction, layer, x, y):
    return {"direction": direction, "use": "SIGNAL", "special": False,
            "shapes": [(layer, SHAPES[layer])], "location": (x, y)}


def a0_pins():
    pins = {}

    def west(name, layer, y):
        pins[name] = signal_pin("INPUT", layer, -SHAPES[layer][0], y)

    west("clk", "M6", 21000)
    west("rst_n", "M6", 19000)
    for index in range(4):
        west(f"slot_dis_valid[{index}]", ("M4", "M6")[index % 2], 5000 + 432 * index)
        west(f"event_valid[{index}]", ("M4", "M6")[index % 2], 25000 + 432 * index)
    for index in range(4):
        pins[f"occ_level[{index}]"] = signal_pin("INPUT", "M7", 10000 + NORTH_PITCH * index, 35)
    north = ["reg_clk", "reg_rst_n", "reg_req", "reg_ack"] + [f"reg_addr[{index}]" for index in range(4)] + ["irq[0]"]
    for index, name in enumerate(north):
        direction = "OUTPUT" if name in ("reg_ack", "irq[0]") else "INPUT"
        pins[name] = signal_pin(direction, "M7", 28000 + NORTH_PITCH * index, A0_HEIGHT - 35)
    east = ["scan_en", "test_mode"] + [f"scan_in[{index}]" for index in range(3)] \
        + [f"scan_out[{index}]" for index in range(3)]
    for index, name in enumerate(east):
        layer = ("M4", "M6")[index % 2]
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        pins[name] = signal_pin(direction, layer, WIDTH + SHAPES[layer][0], 18000 + 192 * index)
    return pins


def supply_pin(height):
    # Two straps of the grid, which B0 shortens with the die.
    length = height - 4000
    return {"direction": "INOUT", "use": "POWER", "special": True, "location": (WIDTH - 3000, height // 2),
            "shapes": [("M7", (-272, -length // 2, 272, length // 2)),
                       ("M7", (-10272, -length // 2, -9728, length // 2))]}


def b0_pins():
    pins = {}
    for name, pin in a0_pins().items():
        x, y = pin["location"]
        if y == A0_HEIGHT - 35:
            y = B0_HEIGHT - 35
        elif x > WIDTH // 2:
            y += EAST_SHIFT
        pins[name] = dict(pin, location=(x, y))
    return pins


def moved(pin, dx=0, dy=0):
    x, y = pin["location"]
    return dict(pin, location=(x + dx, y + dy))


def mutate(case, pins):
    """The B0 pins and die width of a case."""
    width = WIDTH
    if case == "west_pin_one_track":
        pins["slot_dis_valid[0]"] = moved(pins["slot_dis_valid[0]"], dy=TRACK["M4"])
    elif case == "south_pin_on_m6":
        pins["occ_level[1]"] = dict(pins["occ_level[1]"], shapes=[("M6", SHAPES["M7"])])
    elif case == "north_pins_swapped":
        first, second = pins["reg_req"], pins["reg_ack"]
        pins["reg_req"], pins["reg_ack"] = (dict(first, location=second["location"]),
                                            dict(second, location=first["location"]))
    elif case == "north_pin_x":
        pins["reg_addr[1]"] = moved(pins["reg_addr[1]"], dx=TRACK["M7"])
    elif case == "north_pin_not_lowered":
        pins["irq[0]"] = moved(pins["irq[0]"], dy=A0_HEIGHT - B0_HEIGHT)
    elif case == "north_pin_longer":
        pins["reg_rst_n"] = dict(pins["reg_rst_n"], shapes=[("M7", (-16, -70, 16, 0))])
    elif case == "west_pin_inside":
        pins["event_valid[2]"] = moved(pins["event_valid[2]"], dx=2000)
    elif case == "east_pins_swapped":
        first, second = pins["scan_in[0]"], pins["scan_in[1]"]
        pins["scan_in[0]"] = dict(first, location=(first["location"][0], second["location"][1]))
        pins["scan_in[1]"] = dict(second, location=(second["location"][0], first["location"][1]))
    elif case == "pin_missing":
        del pins["event_valid[1]"]
    elif case == "pin_extra":
        pins["event_valid[4]"] = signal_pin("INPUT", "M4", 42, 25000 + 432 * 4)
    elif case == "pin_unplaced":
        pins["reg_clk"] = dict(pins["reg_clk"], location=None)
    elif case == "pin_two_shapes":
        layer, rect = pins["clk"]["shapes"][0]
        pins["clk"] = dict(pins["clk"], shapes=[(layer, rect), ("M4", SHAPES["M4"])])
    elif case == "south_pins_gone":
        for name in [name for name in pins if name.startswith("occ_level")]:
            del pins[name]
    elif case == "die_wider":
        width += 1080
        for name, pin in pins.items():
            if pin["location"][0] > WIDTH // 2 and pin["location"][1] != B0_HEIGHT - 35:
                pins[name] = moved(pin, dx=1080)
    return pins, width


# DEF

def def_text(case, level, pins, width, height, declared=None):
    lines = [f"# Made by tests/cases/pin_cases.py, case {case}, {level}.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pmu_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
             f"PINS {len(pins) if declared is None else declared} ;"]
    for name, pin in pins.items():
        special = " + SPECIAL" if pin["special"] else ""
        block = [f"    - {name} + NET {name}{special} + DIRECTION {pin['direction']} + USE {pin['use']}", "      + PORT"]
        block += [f"        + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )"
                  for layer, rect in pin["shapes"]]
        if pin["location"]:
            block.append(f"        + FIXED ( {pin['location'][0]} {pin['location'][1]} ) N")
        block[-1] += " ;"
        lines += block
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write_case(case, folder):
    a0 = dict(a0_pins(), VDD=supply_pin(A0_HEIGHT))
    a0_text = def_text(case, "A0", a0, WIDTH, A0_HEIGHT)
    pins, width = mutate(case, b0_pins())
    pins["VDD"] = supply_pin(B0_HEIGHT)
    declared = len(pins) + 1 if case == "pin_count_wrong" else None
    b0_text = def_text(case, "B0", pins, width, B0_HEIGHT, declared)

    if case == "pins_section_missing":
        b0_text = b0_text[:b0_text.index("PINS ")] + "END DESIGN\n"
    elif case == "truncated":
        b0_text = b0_text[:b0_text.index("- reg_req")]
    elif case == "a0_pins_section_missing":
        a0_text = a0_text[:a0_text.index("PINS ")] + "END DESIGN\n"

    folder.mkdir(parents=True, exist_ok=True)
    a0_def, b0_def = folder / "a0.def", folder / "b0.def"
    a0_def.write_text(a0_text)
    b0_def.unlink(missing_ok=True)
    if case == "unreadable":
        b0_def.write_bytes(bytes(range(256)) * 8)
    elif case != "b0_missing":
        b0_def.write_text(b0_text)
    return a0_def, b0_def


# RUN

def results(output):
    found = {}
    for line in output.splitlines():
        words = line.split(maxsplit=2)
        if len(words) >= 2 and words[0] in ("PASS", "FAIL") and words[1].endswith(":"):
            found[words[1][:-1]] = words[0]
    return found


def named(rules):
    rules = sorted(rules)
    if set(COMPARISONS) <= set(rules):
        rules = [rule for rule in rules if rule not in COMPARISONS] + [f"all {len(COMPARISONS)} comparisons"]
    return ", ".join(rules)


def main():
    parser = argparse.ArgumentParser(description="Writes small A0 and B0 top DEFs, one good pair and B0 copies "
                                                 "that each break one pin rule, and compares each pair.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    passed = failed = 0
    for case, expected in CASES.items():
        a0_def, b0_def = write_case(case, out / case)
        run = subprocess.run([sys.executable, str(ROOT / "scripts/compare_pins.py"), "--a0", str(a0_def),
                              "--b0", str(b0_def), "--report", str(out / case / "report.txt")],
                             capture_output=True, text=True)
        (out / case / "output.txt").write_text(run.stdout + run.stderr)
        verdicts = results(run.stdout)
        failing = sorted(rule for rule, verdict in verdicts.items() if verdict == "FAIL")
        summary = f"{len(RULES) - len(failing)} passed, {len(failing)} failed"
        right = (failing == sorted(expected) and set(verdicts) == set(RULES)
                 and run.returncode == (1 if expected else 0) and summary in run.stdout.splitlines())
        if right:
            passed += 1
        else:
            failed += 1
        outcome = f"fails {named(failing)}" if failing else "passes"
        print(f"{'ok' if right else 'WRONG'} {case}: {outcome} (exit {run.returncode}), "
              f"{'expected to fail ' + named(expected) if expected else 'expected to pass'}")
        if not right:
            sys.stdout.write(run.stdout + run.stderr)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
