#!/usr/bin/env python3
import argparse
import math
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UNITS = 1000

# A top of the real structure at a fifth of the size: partitions of 20 x 10 um,
# a 20 um west column, a 5.4 um spine, 6 um channels and an 8 um east margin.
EDGE = 1080
WEST = 20000
PART_WIDTH, PART_HEIGHT = 20000, 10000
CHANNEL = 6000
SPINE = 5400
EAST = 8000
CORE_WIDTH = WEST + 4 * PART_WIDTH + 3 * CHANNEL + EAST
CORE_HEIGHT = 2 * PART_HEIGHT + SPINE
DIE = (CORE_WIDTH + 2 * EDGE, CORE_HEIGHT + 2 * EDGE)
HALO = 540
ROW, SITE = 270, 54
SPINE_Y = EDGE + PART_HEIGHT + SPINE // 2

# Each mutation breaks one rule, and only that check may fail.
MUTATIONS = {
    "good": None,
    "north_row_r0": "macro_orientation",
    "cell_in_halo": "keepouts",
    "missing_halo": "halos",
    "slot_pin_high": "pin_sides",
    "wide_channel": "channels",
    "broken_chain": "scan_chains",
    "synchronizer_split": "scan_chains",
    "crossed_partition_chain": "scan_chains",
    "pin_on_m8": "routing_layers",
}


def partition_lef():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO pmu_part", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {PART_WIDTH / UNITS} BY {PART_HEIGHT / UNITS} ;"]
    pins = [("clk", "INPUT"), ("scan_en", "INPUT")]
    pins += [(f"scan_in[{chain}]", "INPUT") for chain in range(4)]
    pins += [(f"scan_out[{chain}]", "OUTPUT") for chain in range(4)]
    for index, (name, direction) in enumerate(pins):
        x = 2.012 + 0.432 * index
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", "      LAYER M5 ;",
                  f"        RECT {x - 0.012:.3f} {PART_HEIGHT / UNITS - 0.3:.3f} {x + 0.012:.3f} {PART_HEIGHT / UNITS} ;",
                  "    END", f"  END {name}"]
    for name, use, y in (("VDD", "POWER", 2.0), ("VSS", "GROUND", 6.0)):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;",
                  f"        RECT 0.5 {y} {PART_WIDTH / UNITS - 0.5} {y + 0.544} ;", "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M5 ;", f"      RECT 0 0 {PART_WIDTH / UNITS} {PART_HEIGHT / UNITS - 0.4} ;",
              "  END", "END pmu_part", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def top_def(mutation):
    components, pins, nets = [], [], {}

    def connect(net, *terminals):
        nets.setdefault(net, []).extend(terminals)

    # PARTITIONS
    for column in range(4):
        x = EDGE + WEST + column * (PART_WIDTH + CHANNEL)
        if mutation == "wide_channel" and column == 3:
            x += 5000
        for index, y, orient in ((column, EDGE, "N"), (column + 4, EDGE + PART_HEIGHT + SPINE, "FS")):
            if mutation == "north_row_r0" and index == 5:
                orient = "N"
            halo = "" if mutation == "missing_halo" and index == 2 else f" + HALO {HALO} {HALO} {HALO} {HALO}"
            components.append(f"- u_part{index} pmu_part + FIXED ( {x} {y} ) {orient}{halo} ;")
            connect("clk", (f"u_part{index}", "clk"))
            connect("scan_en", (f"u_part{index}", "scan_en"))

    # TOP CELLS
    flops = [("c32a", "clk"), ("c32b", "clk"), ("c33a", "clk"), ("c33b", "clk"), ("c34a", "clk"), ("c34b", "clk"),
             ("u_regport.u_done_sync.meta$_SDFF_PP0_", "reg_clk"), ("u_regport.u_done_sync.q$_SDFF_PP0_", "reg_clk")]
    row_y = EDGE + math.ceil((PART_HEIGHT + HALO) / ROW) * ROW
    for index, (name, clock) in enumerate(flops):
        x, y = EDGE + WEST + 2160 * index, row_y
        if mutation == "cell_in_halo" and name == "c32a":
            x, y = EDGE + WEST + PART_WIDTH + 108, EDGE + 10 * ROW
        components.append(f"- {name} SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;")
        connect(clock, (name, "CLK"))
        connect("scan_en", (name, "SE"))
    components.append(f"- buffer34 BUFx2_ASAP7_75t_L + PLACED ( {EDGE + WEST + 2160 * 8} {row_y} ) N ;")
    components.append(f"- tap0 TAPCELL_ASAP7_75t_L + FIXED ( {EDGE} {row_y} ) N ;")

    # SCAN CHAINS
    connect("scan_in_32", ("PIN", "scan_in[32]"), ("c32a", "SI"))
    connect("chain_32", ("c32a", "QN"), ("c32b", "SI"))
    connect("scan_out_32", ("c32b", "QN"), ("PIN", "scan_out[32]"))
    connect("scan_in_33", ("PIN", "scan_in[33]"), ("c33a", "SI"))
    if mutation == "broken_chain":
        connect("chain_33", ("c33a", "QN"))
        connect("loose_33", ("c33b", "SI"))
    else:
        connect("chain_33", ("c33a", "QN"), ("c33b", "SI"))
    connect("scan_out_33", ("c33b", "QN"), ("PIN", "scan_out[33]"))
    connect("scan_in_34", ("PIN", "scan_in[34]"), ("c34a", "SI"))
    connect("chain_34", ("c34a", "QN"), ("buffer34", "A"))
    connect("chain_34_buffered", ("buffer34", "Y"), ("c34b", "SI"))
    connect("scan_out_34", ("c34b", "QN"), ("PIN", "scan_out[34]"))
    first, second = "u_regport.u_done_sync.meta$_SDFF_PP0_", "u_regport.u_done_sync.q$_SDFF_PP0_"
    if mutation == "synchronizer_split":
        first, second = second, first
    connect("scan_in_35", ("PIN", "scan_in[35]"), (first, "SI"))
    connect("chain_35", (first, "QN"), (second, "SI"))
    connect("scan_out_35", (second, "QN"), ("PIN", "scan_out[35]"))
    for chain in range(32):
        part, local = divmod(chain, 4)
        if mutation == "crossed_partition_chain" and chain in (5, 6):
            local = 3 - local
        connect(f"scan_in_{chain}", ("PIN", f"scan_in[{chain}]"), (f"u_part{part}", f"scan_in[{local}]"))
        connect(f"scan_out_{chain}", (f"u_part{part}", f"scan_out[{chain % 4}]"), ("PIN", f"scan_out[{chain}]"))

    # PINS
    def pin(name, direction, layer, x, y, edge):
        depth, half = 100, 16
        rect = {"west": (0, -half, depth, half), "east": (-depth, -half, 0, half),
                "south": (-half, 0, half, depth), "north": (-half, -depth, half, 0)}[edge]
        chain_end = name.startswith(("scan_in[", "scan_out["))
        net = name.replace("[", "_").replace("]", "") if chain_end else name
        if not chain_end:
            connect(net, ("PIN", name))
        pins.append(f"- {name} + NET {net} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER {layer} "
                    f"( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} ) + FIXED ( {x} {y} ) N ;")

    slot_y = DIE[1] - 500 if mutation == "slot_pin_high" else EDGE + 3000
    pin("clk", "INPUT", "M6", 0, SPINE_Y + 500, "west")
    pin("rst_n", "INPUT", "M6", 0, SPINE_Y - 500, "west")
    pin("slot_dis_valid[0]", "INPUT", "M4", 0, slot_y, "west")
    pin("event_valid[0]", "INPUT", "M4", 0, EDGE + PART_HEIGHT + SPINE + 3000, "west")
    pin("occ_level[0]", "INPUT", "M7", DIE[0] // 2, 0, "south")
    for index, name in enumerate(("reg_clk", "reg_rst_n", "reg_req", "reg_ack", "irq[0]")):
        layer = "M8" if mutation == "pin_on_m8" and name == "irq[0]" else "M7"
        direction = "OUTPUT" if name in ("reg_ack", "irq[0]") else "INPUT"
        pin(name, direction, layer, DIE[0] // 2 + 640 * index, DIE[1], "north")
    east = ["scan_en", "test_mode"] + [f"scan_in[{chain}]" for chain in range(36)] \
        + [f"scan_out[{chain}]" for chain in range(36)]
    for index, name in enumerate(east):
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        pin(name, direction, "M4" if index % 2 else "M6", DIE[0], SPINE_Y - 2400 + 64 * index, "east")

    rows = [f"ROW ROW_{index} asap7sc7p5t {EDGE} {EDGE + ROW * index} {'FS' if index % 2 else 'N'} "
            f"DO {CORE_WIDTH // SITE} BY 1 STEP {SITE} 0 ;" for index in range(CORE_HEIGHT // ROW)]
    lines = [f"# Made by tests/cases/floorplan_cases.py, case {mutation or 'good'}.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pmu_top ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;", *rows,
             f"COMPONENTS {len(components)} ;", *(f"    {line}" for line in components), "END COMPONENTS",
             f"PINS {len(pins)} ;", *(f"    {line}" for line in pins), "END PINS",
             f"NETS {len(nets)} ;"]
    for net, terminals in nets.items():
        joined = " ".join(f"( {instance} {terminal.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} )"
                          if instance != "PIN" else f"( PIN {terminal} )" for instance, terminal in terminals)
        lines.append(f"    - {net} {joined} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def results(output):
    found = {}
    for line in output.splitlines():
        words = line.split(maxsplit=2)
        if len(words) >= 2 and words[0] in ("PASS", "FAIL") and words[1].endswith(":"):
            found[words[1][:-1]] = words[0]
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes small top floorplans, one clean and the rest each "
                                                 "with one broken rule, and runs the floorplan check on each.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF files of the kit")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lef = out / "pmu_part.lef"
    lef.write_text(partition_lef())
    passed = failed = 0
    for name, expected in MUTATIONS.items():
        def_file = out / f"{name}.def"
        def_file.write_text(top_def(None if name == "good" else name))
        run = subprocess.run(
            [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--level", "top", "--def", str(def_file),
             *[word for path in args.lef for word in ("--lef", path)], "--lef", str(lef),
             "--settings", str(ROOT / "flow/pmu_top/setup.tcl"),
             "--limits", str(ROOT / "signoff/pmu_top.limits.toml")],
            capture_output=True, text=True)
        (out / f"{name}.txt").write_text(run.stdout + run.stderr)
        verdicts = results(run.stdout)
        failing = sorted(check for check, verdict in verdicts.items() if verdict == "FAIL")
        wanted = [expected] if expected else []
        right = failing == wanted and run.returncode == (1 if expected else 0) and len(verdicts) >= 8
        if right:
            passed += 1
        else:
            failed += 1
        outcome = f"fails {', '.join(failing)}" if failing else "passes"
        print(f"{'ok' if right else 'WRONG'} {name}: {outcome} (exit {run.returncode}), "
              f"{'expected to fail ' + expected if expected else 'expected to pass'}")
        if not right:
            sys.stdout.write(run.stdout + run.stderr)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
