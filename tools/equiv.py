import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

EXITS = {
    1: "not equivalent",
    2: "no answer, which counts as a failure",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the checker could not run",
}
FINDINGS_OF_NOTE = {"x", "z", "undriven", "full_case", "parallel_case", "latch", "stop"}


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--drop-cell", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    return parser.parse_args()


def fail(message):
    print(f"equivalence: {message}", file=sys.stderr)
    sys.exit(1)


def run(words, cwd=None):
    print(" ".join(words), flush=True)
    return subprocess.run(words, cwd=cwd).returncode


# REFERENCE
def write_reference(args, folder):
    words = ["gatesyn", "ref", "--top", args.top, "-o", str(folder / "ref.v"),
             "--findings", str(folder / "findings.txt"), "--threads", str(args.threads)]
    for library in args.lib:
        words += ["--lib", library]
    for port in args.remove_port:
        words += ["--remove-port", port]
    if run(words + args.rtl):
        fail("the reference could not be written")
    for line in (folder / "findings.txt").read_text().splitlines():
        kind = line.split(maxsplit=1)[0] if line.strip() else ""
        if kind in FINDINGS_OF_NOTE:
            print(f"reference finding: {line}")


# CANDIDATE
# The scan outputs become inner wires of the copy, and cells without pins,
# such as taps, are taken out, so that the checker has nothing to drop.
def write_candidate(args, source, target):
    text = source.read_text()
    match = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"module {args.top} not found in {source}")
    header = match.group(1)
    for port in args.remove_port:
        names = [name.strip() for name in header.split(",")]
        if names.count(port) != 1:
            fail(f"port {port} not found in the header of {args.top}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
    text = text[:match.start(1)] + header + text[match.end(1):]
    for port in args.remove_port:
        pattern = rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;"
        text, count = re.subn(pattern, rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in {source}")
    dropped = 0
    for cell in args.drop_cell:
        pattern = rf"^\s*{re.escape(cell)}\s+\S+\s*\(\s*\)\s*;\s*\n"
        text, count = re.subn(pattern, "", text, flags=re.M)
        dropped += count
    if re.search(rf"^\s*({'|'.join(map(re.escape, args.drop_cell))})\s", text, re.M):
        fail("a dropped cell has pins in the netlist")
    target.write_text(text)
    print(f"candidate: {len(args.remove_port)} ports made inner, {dropped} cells without pins taken out")


# JOB
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args, work):
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {quoted(args.clock)}",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


def main():
    args = parse()
    # The checker refuses paths through a link and inputs in its own folder.
    work = Path(os.path.realpath(args.work))
    result = Path(args.result)
    result.unlink(missing_ok=True)
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    write_reference(args, inputs)
    write_candidate(args, Path(args.netlist), inputs / "net.v")
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
    write_job(args, work)

    code = run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if code:
        fail(f"exit {code}: {EXITS.get(code, 'unknown exit')}")
    verdict = ""
    for line in (work / "check.log").read_text().splitlines():
        if "Verdict:" in line:
            verdict = line[line.index("Verdict:"):]
    if not verdict.startswith("Verdict: EQUIVALENT"):
        fail("exit 0 without a verdict of equivalence in the log")
    result.write_text(verdict + "\n")
    print(f"equivalence: {args.top} {verdict}")


if __name__ == "__main__":
    main()
