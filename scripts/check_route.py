#!/usr/bin/env python3
"""Fail when a routing stage left router or antenna violations that signoff/pending does not list.

Reads the stage's route.txt ("router_violations N", "antenna_violations N", and the count before
the router's markers were mended). Every line must parse and both counts must be present; a
nonzero count passes only where signoff/pending lists route_<level>_<kind>.
"""
import argparse
import re
import sys

LINE = re.compile(r"^(router_violations|router_violations_before_mending|antenna_violations) (\d+)$")
JUDGED = ("router_violations", "antenna_violations")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    counts = {}
    with open(args.report) as report:
        for line in report:
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                raise SystemExit(f"{args.report}: unparsed line: {line}")
            counts[match.group(1)] = int(match.group(2))
    listed = set()
    with open(args.pending) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                listed.add(line.split()[0])

    failed = False
    for kind in JUDGED:
        if kind not in counts:
            print(f"{args.report}: no '{kind}' line")
            failed = True
            continue
        key = f"route_{args.level}_{kind}"
        if counts[kind] == 0:
            print(f"{key}: 0")
        elif key in listed:
            print(f"{key}: {counts[kind]}, listed in {args.pending}")
        else:
            print(f"{key}: {counts[kind]}, not listed in {args.pending}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
