#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys
import time

UNIT_PERIODS = ("1.0", "0.909")
BENCH_TESTS = ("wrap_write", "ecc_forward")
# Core periods of the sign-off benches of each lineage: A0 and B0 run the
# released bench at 1.0 ns, B1 its own at 1.0 ns and C0 and D0 B1's at
# 0.909 ns, D1 its own at 0.909 ns.
BENCH_PERIODS = {"a0": ("1.0",), "b1": ("1.0", "0.909"), "d1": ("0.909",)}
SEEDS = {"wrap_write": 5, "ecc_forward": 6}


def patched(source, patch, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(["patch", "--quiet", "--fuzz=0", "--no-backup-if-mismatch",
                             "--reject-file=-", "-o", "-", str(source), str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"{patch} does not apply to {source}: {result.stderr}")
    target.write_text(result.stdout)
    return target


def unit_verdict(log, status):
    lines = [line for line in log.splitlines() if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    if not lines:
        return "no result"
    failed = int(lines[-1].split()[2])
    if failed == 0 and status == 0:
        return "pass"
    if failed > 0:
        return "fail"
    return "no result"


def bench_verdict(log, status):
    if "BENCH FAIL" in log:
        return "fail"
    if re.search(r"^BENCH PASS$", log, re.M):
        return "pass" if status == 0 else "no result"
    return "no result"


def run_case(case, simulate, out):
    folder = out / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    files = folder / "files.f"
    files.write_text("\n".join(case["files"]) + "\n")
    command = simulate.format(files=files, top=case["top"]) + " " + " ".join(case["plusargs"])
    start = time.time()
    result = subprocess.run(shlex.split(command), capture_output=True, text=True)
    log = result.stdout + result.stderr
    (folder / "sim.log").write_text(f"{command}\n{log}")
    judge = unit_verdict if case["kind"] == "unit" else bench_verdict
    seen = judge(log, result.returncode)
    ok = seen == case["expect"]
    return case["name"], case["expect"], seen, ok, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="the released RTL files")
    parser.add_argument("--access", nargs=3, required=True, metavar=("A0", "B1", "D1"),
                        help="pmu_access of each lineage")
    parser.add_argument("--bench", nargs=3, required=True, metavar=("A0", "B1", "D1"),
                        help="the bench folders of each lineage, as MODEL:BENCH")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    repair = pathlib.Path("tests/repair")
    rtl = {pathlib.Path(path).name: pathlib.Path(path) for path in args.rtl}
    for name in ("pmu_access.sv", "pmu_regport.sv", "pmu_fold_bank.sv", "pmu_sync.sv"):
        if name not in rtl:
            raise SystemExit(f"no {name} among the RTL files")

    cases = []

    # UNIT TESTS OF THE RESET REPAIRS
    for lineage, access in zip(("a0", "b1", "d1"), args.access):
        before = patched(access, repair / "premend_access.patch", out / "sources" / lineage / "pmu_access.sv")
        for state, source, expect in (("mended", pathlib.Path(access), "pass"), ("premend", before, "fail")):
            for period in UNIT_PERIODS:
                cases.append(dict(name=f"access_split_{lineage}_{state}_{period}", kind="unit", expect=expect,
                                  top="access_split_tb",
                                  files=[str(rtl["pmu_sync.sv"]), str(source), str(repair / "access_split_tb.sv")],
                                  plusargs=[f"+period_ns={period}"]))
    regport_before = patched(rtl["pmu_regport.sv"], repair / "premend_regport.patch",
                             out / "sources" / "pmu_regport.sv")
    for state, source, expect in (("mended", rtl["pmu_regport.sv"], "pass"), ("premend", regport_before, "fail")):
        cases.append(dict(name=f"regport_hold_{state}", kind="unit", expect=expect, top="regport_hold_tb",
                          files=[str(rtl["pmu_sync.sv"]), str(source), str(repair / "regport_hold_tb.sv")],
                          plusargs=[]))

    # BENCH TESTS OF THE FOLD BANK REPAIRS
    bank_before = patched(rtl["pmu_fold_bank.sv"], repair / "premend_fold_bank.patch",
                          out / "sources" / "pmu_fold_bank.sv")
    for lineage, access, bench in zip(("a0", "b1", "d1"), args.access, args.bench):
        model, testbench = bench.split(":")
        for state, bank, expect in (("mended", rtl["pmu_fold_bank.sv"], "pass"), ("premend", bank_before, "fail")):
            sources = [str(path) for name, path in sorted(rtl.items())
                       if name not in ("pmu_access.sv", "pmu_fold_bank.sv")]
            files = ["-f " + args.cells, *sources, access, str(bank), args.sram, model, testbench,
                     f"+incdir+{repair}"]
            for period in BENCH_PERIODS[lineage]:
                for test in BENCH_TESTS:
                    cases.append(dict(name=f"{test}_{lineage}_{state}_{period}", kind="bench", expect=expect,
                                      top="pmu_tb", files=files,
                                      plusargs=[f"+test={test}", f"+seed={SEEDS[test]}", f"+period_ns={period}"]))

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(lambda case: run_case(case, args.simulate, out), cases):
            results.append(result)
            name, expect, seen, ok, seconds = result
            print(f"{'pass' if ok else 'FAIL'}  {name:34s} expected {expect:5s} seen {seen:9s} {seconds:6.1f} s",
                  flush=True)

    failed = sum(1 for result in results if not result[3])
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
