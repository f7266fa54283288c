#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PART_CHAINS = 4
PART_HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) flops, (\d+) free-running$")
TOP_HEADER = re.compile(r"^chain (\d+) on (\w+): (\d+) flops$")
RESULT = re.compile(r"^(\d+)\s+(\d+)\s+(odd|even)\s+(\d+)\s+(\d+)\s+(\d+)\s+(pass|FAIL)$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_chains(path, header, length_group):
    """Chain index to length, each length checked against the flops listed below it."""
    chains = {}
    members = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = header.match(line)
        if match:
            current = int(match.group(1))
            if current in chains:
                raise ValueError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = int(match.group(length_group))
            members[current] = 0
        elif line.startswith("  ") and current is not None:
            members[current] += 1
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    for chain, length in chains.items():
        if members[chain] != length:
            raise ValueError(f"{path}: chain {chain} names {members[chain]} flops, header says {length}")
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def expected_lengths(args):
    part = read_chains(args.part_chains, PART_HEADER, 4)
    if sorted(part) != list(range(PART_CHAINS)):
        raise ValueError(f"{args.part_chains}: chains {sorted(part)}, expected 0 to {PART_CHAINS - 1}")
    if not args.top_chains:
        return part

    # Chains 4t to 4t+3 cross partition t and hold no top flop.
    lengths = {PART_CHAINS * t + k: part[k] for t in range(args.partitions) for k in range(PART_CHAINS)}
    top = read_chains(args.top_chains, TOP_HEADER, 3)
    overlap = sorted(set(top) & set(lengths))
    if overlap:
        raise ValueError(f"{args.top_chains}: chains {overlap} belong to the partitions")
    lengths.update(top)
    if sorted(lengths) != list(range(len(lengths))):
        raise ValueError(f"chains {sorted(lengths)} are not numbered from 0 without a gap")
    return lengths


def prepare(args):
    lengths = expected_lengths(args)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(f"+scan_length{k}={n}\n" for k, n in sorted(lengths.items())))
    print(f"{len(lengths)} chains, lengths {min(lengths.values())} to {max(lengths.values())}")


def check(args):
    lengths = expected_lengths(args)
    rows = {}
    summary = None
    for line in Path(args.log).read_text(errors="replace").splitlines():
        line = line.strip()
        match = RESULT.match(line)
        if match:
            chain, length, parity, compared, wrong, unknown, result = match.groups()
            rows[int(chain)] = (int(length), parity, int(compared), int(wrong), int(unknown), result)
        match = SUMMARY.match(line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))

    problems = []
    if summary is None:
        problems.append(f"no summary line in {args.log}")
    table = ["| chain | length | parity | compared | wrong | X | result |",
             "| ---: | ---: | :---: | ---: | ---: | ---: | :---: |"]
    for chain, length in sorted(lengths.items()):
        if chain not in rows:
            problems.append(f"chain {chain}: no result in the log")
            table.append(f"| {chain} | {length} | | | | | missing |")
            continue
        seen, parity, compared, wrong, unknown, result = rows[chain]
        if seen != length:
            problems.append(f"chain {chain}: shifted as {seen} stages, listed as {length}")
        if result != "pass":
            problems.append(f"chain {chain}: {wrong} wrong and {unknown} X of {compared} bits")
        table.append(f"| {chain} | {length} | {parity} | {compared} | {wrong} | {unknown} | {result} |")
    extra = sorted(set(rows) - set(lengths))
    if extra:
        problems.append(f"results for unlisted chains {extra}")

    passed = sum(1 for chain in lengths if rows.get(chain, (0, "", 0, 0, 0, ""))[5] == "pass")
    text = "\n".join(table) + "\n\n"
    if problems:
        text += "".join(f"- {problem}\n" for problem in problems) + "\n"
    text += f"{passed} passed, {len(lengths) - passed} failed\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="chain lengths for the scan shift testbench, and its results")
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--part-chains", required=True, help="the partition's chain list")
    parser.add_argument("--top-chains", help="the top's chain list")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--log", help="simulation log (check)")
    parser.add_argument("--out", required=True, help="plusarg file (prepare) or result table (check)")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
            return 0
        if not args.log:
            parser.error("check needs --log")
        return check(args)
    except (OSError, ValueError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
