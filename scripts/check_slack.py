#!/usr/bin/env python3
"""Fail when a flow stage's worst slack is negative and signoff/pending does not list it."""
import argparse
import re
import sys

LINE = re.compile(r"^worst slack (max|min) (-?[0-9.]+)\s*$")


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            if not line.startswith("worst slack"):
                continue
            match = LINE.match(line)
            if not match:
                raise SystemExit(f"{path}: unparsed line: {line}")
            slacks[match.group(1)] = float(match.group(2))
    if "max" not in slacks:
        raise SystemExit(f"{path}: no 'worst slack max' line")
    return slacks


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--hold", action="store_true", help="judge hold too (after the clock tree)")
    args = parser.parse_args()

    slacks = read_slacks(args.report)
    listed = pending_keys(args.pending)
    failed = False
    kinds = [("max", "setup")] + ([("min", "hold")] if args.hold else [])
    for side, name in kinds:
        if side not in slacks:
            print(f"{args.report}: no 'worst slack {side}' line")
            failed = True
            continue
        key = f"flow_{name}_{args.level}_{args.stage}"
        slack = slacks[side]
        if slack >= 0:
            print(f"{key}: {slack:+.1f} ps")
        elif key in listed:
            print(f"{key}: {slack:+.1f} ps, listed in {args.pending}")
        else:
            print(f"{key}: {slack:+.1f} ps, negative and not listed in {args.pending}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
