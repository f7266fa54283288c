#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
from pathlib import Path


def cases(path):
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 6:
            raise SystemExit(f"{path}: cannot read '{line}'")
        name, revision, file, text, replacement, plusargs = fields
        yield name, revision, file, text, replacement, plusargs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--simulate", required=True, help="command with {files} for the file list")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--b1-rtl", nargs="+", required=True)
    parser.add_argument("--d1-rtl", nargs="+", required=True)
    parser.add_argument("--bench", required=True, help="folder of the released bench")
    parser.add_argument("--b1-bench", required=True, help="folder of the B1 bench")
    parser.add_argument("--d1-bench", required=True, help="folder of the D1 bench")
    parser.add_argument("--sram", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    benches = {"b1": args.b1_bench, "d1": args.d1_bench}
    rtls = {"b1": args.b1_rtl, "d1": args.d1_rtl}
    failures = 0
    lines = []
    for name, revision, file, text, replacement, plusargs in cases(args.cases):
        folder = Path(args.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        if revision not in ("a0", "b1", "d1"):
            lines.append(f"{name}: revision {revision} is not a0, b1 or d1")
            failures += 1
            continue
        bench = Path(benches.get(revision, args.bench))
        rtl = rtls.get(revision, args.rtl)
        for source in ("pmu_tb.sv", "pmu_model.sv"):
            content = (bench / source).read_text()
            if source == file:
                if content.count(text) != 1:
                    lines.append(f"{name}: the text to change is not in {source} exactly once")
                    failures += 1
                    break
                content = content.replace(text, replacement)
            (folder / source).write_text(content)
        else:
            files = folder / "files.f"
            files.write_text("\n".join(["-f", args.cells, *rtl, args.sram,
                                        str(folder / "pmu_model.sv"), str(folder / "pmu_tb.sv")]) + "\n")
            command = shlex.split(args.simulate.replace("{files}", str(files))) + plusargs.split()
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=600)
            (folder / "sim.log").write_text(result.stdout)
            output = result.stdout.splitlines()
            first = next((line for line in output if line.startswith(("MISMATCH", "BENCH FAIL"))), "")
            if "BENCH PASS" in output or not first:
                lines.append(f"{name}: not caught (exit {result.returncode})")
                failures += 1
            else:
                lines.append(f"{name}: caught: {first[:240]}")
    lines.append(f"{len(lines) - failures} passed, {failures} failed")
    (Path(args.out) / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
