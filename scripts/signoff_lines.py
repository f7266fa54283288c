#!/usr/bin/env python3
"""Prints the result line of every check in sign-off reports, for a run record."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True, help="first line of the output")
    parser.add_argument("--partial", action="store_true",
                        help="runs of some groups only: a PARTIAL verdict passes if no check failed")
    parser.add_argument("reports", nargs="+", help="report.json of each sign-off run")
    args = parser.parse_args()

    print(args.title)
    for path in args.reports:
        try:
            with open(path) as stream:
                report = json.load(stream)
            checks = report["checks"]
            verdict = report["verdict"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"{path}: cannot read the report ({error})")
        print()
        print(f"{report.get('name', path)}: verdict {verdict}, release {str(report.get('release')).lower()}, "
              f"not run: {', '.join(report.get('not_run', [])) or 'none'}")
        for name, check in checks.items():
            items = check.get("items", [])
            passed = sum(1 for item in items if item.get("status") == "pass")
            status = check.get("status", "?").upper()
            if status == "NA":
                status = "N/A"
            detail = f"{passed} of {len(items)} items passed" if items else ""
            if status == "N/A" and check.get("notes"):
                detail = check["notes"][0]
            print(f"{status:<5} {name:<12} {detail}".rstrip())
        failed = any(check.get("status") == "fail" for check in checks.values())
        if failed or (verdict != "PASS" and not (args.partial and verdict == "PARTIAL")):
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
