#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts/reset_reach.py"
SUMMARY = re.compile(r"^reset_reach: (\d+) registers? examined .*, (\d+) resets?, (\d+) findings?$", re.M)

# SYNCHRONIZER
# Two flops with asynchronous clear and the kit's scan bypass, as in the
# design's reset synchronizer. sync_n is the reset that the logic uses.
SYNCHRONIZER = """
  TIEHIx1_ASAP7_75t_L tie_high (.H(one));
  DFFASRHQNx1_ASAP7_75t_L stage0 (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(stage0_n));
  INVx1_ASAP7_75t_L stage0_invert (.A(stage0_n), .Y(stage0_q));
  DFFASRHQNx1_ASAP7_75t_L stage1 (.CLK(clk), .D(stage0_q), .RESETN(rst_n), .SETN(one), .QN(stage1_n));
  INVx1_ASAP7_75t_L stage1_invert (.A(stage1_n), .Y(stage1_q));
  INVx1_ASAP7_75t_R bypass_invert (.A(test_mode), .Y(functional));
  AO22x1_ASAP7_75t_R bypass_select (.A1(test_mode), .A2(rst_n), .B1(functional), .B2(stage1_q), .Y(sync_n));
"""

# HOLDING REGISTER
HOLDING_REGISTER = """
  INVx1_ASAP7_75t_L enable_invert (.A(enable), .Y(enable_n));
  INVx1_ASAP7_75t_L held_invert (.A(held_n), .Y(held));
  AO22x1_ASAP7_75t_L held_select (.A1(enable), .A2(data), .B1(enable_n), .B2(held), .Y(held_next));
"""

BODIES = {
    "enable_without_reset": SYNCHRONIZER + HOLDING_REGISTER + """
  AND2x2_ASAP7_75t_L enable_gate (.A(sync_n), .B(load), .Y(enable));
  DFFHQNx1_ASAP7_75t_L held_reg (.CLK(clk), .D(held_next), .QN(held_n));
  BUFx2_ASAP7_75t_L out_buffer (.A(held), .Y(out));
""",
    "enable_with_reset": SYNCHRONIZER + HOLDING_REGISTER + """
  AND2x2_ASAP7_75t_L enable_gate (.A(sync_n), .B(load), .Y(enable));
  AND2x2_ASAP7_75t_L reset_gate (.A(sync_n), .B(held_next), .Y(held_reset));
  DFFHQNx1_ASAP7_75t_L held_reg (.CLK(clk), .D(held_reset), .QN(held_n));
  BUFx2_ASAP7_75t_L out_buffer (.A(held), .Y(out));
""",
    "sampling_register": SYNCHRONIZER + """
  BUFx2_ASAP7_75t_L sample_buffer (.A(sync_n), .Y(sample_d));
  DFFHQNx1_ASAP7_75t_L held_reg (.CLK(clk), .D(sample_d), .QN(held_n));
  INVx1_ASAP7_75t_L out_invert (.A(held_n), .Y(out));
""",
    "unknown_cell": SYNCHRONIZER + """
  MYSTERYx1_ASAP7_75t_L odd_cell (.A(sync_n), .Y(odd));
  DFFHQNx1_ASAP7_75t_L held_reg (.CLK(clk), .D(odd), .QN(held_n));
  INVx1_ASAP7_75t_L out_invert (.A(held_n), .Y(out));
""",
    "clock_gate_enable": SYNCHRONIZER + """
  AND2x2_ASAP7_75t_L enable_gate (.A(sync_n), .B(load), .Y(enable));
  ICGx1_ASAP7_75t_R held_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L held_reg (.CLK(gated_clk), .D(data), .QN(held_n));
  INVx1_ASAP7_75t_L out_invert (.A(held_n), .Y(out));
""",
    "partition_reset_pin": SYNCHRONIZER + """
  block_part held_part (.clk(clk), .rst_n(sync_n), .load(load), .q(out));
""",
    "partition_reset_logic": SYNCHRONIZER + """
  AND2x2_ASAP7_75t_L enable_gate (.A(sync_n), .B(load), .Y(part_reset));
  block_part held_part (.clk(clk), .rst_n(part_reset), .load(load), .q(out));
""",
    "bad_function": SYNCHRONIZER + """
  ODDx1_TEST held_odd (.A(sync_n), .Y(odd));
  DFFHQNx1_ASAP7_75t_L held_reg (.CLK(clk), .D(odd), .QN(held_n));
  INVx1_ASAP7_75t_L out_invert (.A(held_n), .Y(out));
""",
}

BLOCK = """module block_part (clk, rst_n, load, q);
  input clk;
  input rst_n;
  input load;
  output q;
endmodule
"""

BAD_LIBERTY = """library (odd_cells) {
  cell (ODDx1_TEST) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A ** (A"; }
  }
}
"""

HELD = ["--case", "test_mode=0"]
PARTITION = ["--block", "{out}/block_part.v"]

# CASES
# name, netlist body, further options, expected outcome, register named in the output
CASES = [
    ("enable_without_reset", "enable_without_reset", HELD, "finding", "held_reg"),
    ("enable_with_reset", "enable_with_reset", HELD, "reset", "held_reg"),
    ("sampling_register", "sampling_register", HELD, "sampled", "held_reg"),
    ("sampling_register_bypass_free", "sampling_register", [], "reset", "held_reg"),
    ("unknown_cell", "unknown_cell", HELD, "error", "MYSTERYx1_ASAP7_75t_L"),
    ("clock_gate_enable", "clock_gate_enable", HELD, "finding", "held_gate"),
    ("partition_sampled_input", "partition_reset_pin", HELD + PARTITION + ["--sampled-input", "block_part:rst_n"],
     "sampled", "held_part/rst_n"),
    ("partition_sampled_input_bypass_free", "partition_reset_pin",
     PARTITION + ["--sampled-input", "block_part:rst_n"], "finding", "held_part/rst_n"),
    ("partition_input", "partition_reset_pin", HELD + PARTITION, "finding", "held_part/rst_n"),
    ("partition_sampled_input_logic", "partition_reset_logic",
     HELD + PARTITION + ["--sampled-input", "block_part:rst_n"], "finding", "held_part/rst_n"),
    ("bad_function", "bad_function", HELD + ["--liberty", "{out}/odd_cells.lib"], "error", "ODDx1_TEST"),
    ("missing_reset_port", "sampling_register", ["--reset", "no_such_reset"] + HELD, "error", "no_such_reset"),
]


def netlist(body):
    return ("module reach_case (clk, rst_n, test_mode, load, data, out);\n"
            "  input clk;\n  input rst_n;\n  input test_mode;\n  input load;\n  input data;\n  output out;\n"
            + body + "endmodule\n")


def outcome_of(status, text, register):
    """What the run reported about the register: finding, reset, sampled, pass, error or unclear."""
    summary = SUMMARY.search(text)
    if status == 1 and "ERROR" in text and not summary:
        return "error" if register in text else "error elsewhere"
    if not summary:
        return "unclear"
    findings = int(summary.group(3))
    if status == 1 and findings and re.search(rf"^FINDING .*{re.escape(register)}", text, re.M):
        return "finding"
    if status == 0 and not findings:
        for verdict in ("reset", "sampled"):
            if re.search(rf"^  {verdict} {re.escape(register)}:", text, re.M):
                return verdict
        return "pass"
    return "unclear"


def main():
    parser = argparse.ArgumentParser(
        description="Small netlists on which the reset reach check must give a known answer")
    parser.add_argument("--out", required=True, help="scratch folder for the netlists and logs")
    parser.add_argument("--kit-dir", help="folder of the kit's Liberty files, passed on to the check")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    (out / "block_part.v").write_text(BLOCK)
    (out / "odd_cells.lib").write_text(BAD_LIBERTY)

    passed = failed = 0
    for name, body, options, expected, register in CASES:
        path = out / f"{name}.v"
        path.write_text(netlist(BODIES[body]))
        words = [word.format(out=out) for word in options]
        if "--reset" not in words:
            words = ["--reset", "rst_n"] + words
        if args.kit_dir:
            words += ["--kit-dir", args.kit_dir]
        command = [sys.executable, str(CHECK), str(path), "--list-passes"] + words
        run = subprocess.run(command, capture_output=True, text=True, timeout=300)
        text = run.stdout + run.stderr
        (out / f"{name}.log").write_text(" ".join(command) + "\n" + text)
        got = outcome_of(run.returncode, text, register)
        if got == expected:
            passed += 1
            print(f"{name}: {got} on {register}, as expected")
        else:
            failed += 1
            print(f"{name}: expected {expected} on {register}, got {got} (exit {run.returncode}), "
                  f"see {out / (name + '.log')}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
