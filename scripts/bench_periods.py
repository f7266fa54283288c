#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log, status):
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    failed = [line for line in lines if line.startswith("BENCH FAIL") or "$error" in line
              or line.startswith("%Error") or "Assertion failed" in line]
    passed = [line for line in lines if line == "BENCH PASS"]
    if status != 0:
        return f"exit status {status}"
    if failed:
        return failed[0][:160]
    if not passed:
        return "no BENCH PASS line"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--simulate", required=True, help="command that builds and runs the bench")
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--reg-period", default="4.0")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    runs = design["bench"]["plusargs"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    jobs = [(period, plusargs) for period in args.periods for plusargs in runs]

    def simulate(job):
        period, plusargs = job
        words = plusargs.split() + [f"+reg_period_ns={args.reg_period}", f"+period_ns={period}"]
        command = shlex.split(args.simulate) + words
        log_path = out / f"{period}.{run_name(plusargs)}.log"
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
            log, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired:
            log, status = f"time-out after {args.timeout} s\n", -1
        log_path.write_text(" ".join(shlex.quote(word) for word in command) + "\n" + log)
        return period, plusargs, judge(log, status)

    # The first run builds the simulation alone, so that the others find it.
    results = [simulate(jobs[0])]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results += list(pool.map(simulate, jobs[1:]))

    lines = []
    for period, plusargs, error in results:
        verdict = "pass" if not error else f"fail: {error}"
        lines.append(f"{period:>6} ns  {run_name(plusargs):<40} {verdict}")
    failures = sum(1 for _, _, error in results if error)
    lines.append(f"{len(results) - failures} passed, {failures} failed")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
