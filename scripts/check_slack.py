#!/usr/bin/env python3
"""Fail on negative slack or router violations of a flow stage unless signoff/pending lists them."""

import argparse
import re
import sys


def read_figures(path, kinds):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not re.fullmatch(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", words[1]):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            figures[words[0]] = float(words[1])
    for kind in kinds:
        if kind not in figures:
            sys.exit(f"{path}: no {kind} figure")
    return figures


def read_pending(path):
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
    parser.add_argument("--slack", required=True, help="the stage's slack summary, in ps")
    parser.add_argument("--drc", help="the router's violation count, as 'violations N'")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        figures = read_figures(args.slack, ("setup", "hold"))
        violations = read_figures(args.drc, ("violations",))["violations"] if args.drc else None
        listed = read_pending(args.pending)
    except OSError as error:
        sys.exit(f"FAIL cannot read: {error}")
    failed = False
    if violations is not None:
        key = f"{args.level}-{args.stage}-drc"
        if violations > 0 and key not in listed:
            print(f"FAIL {key}: {violations:.0f} router violations, not listed in {args.pending}")
            failed = True
        elif violations > 0:
            print(f"open {key}: {violations:.0f} router violations, listed in {args.pending}")
        elif key in listed:
            print(f"FAIL {key}: no violation, so its row in {args.pending} must go")
            failed = True
        else:
            print(f"pass {key}: no router violation")
    for kind in ("setup", "hold"):
        key = f"{args.level}-{args.stage}-{kind}"
        value = figures[kind]
        if value < 0 and key not in listed:
            print(f"FAIL {key}: {value:.1f} ps, not listed in {args.pending}")
            failed = True
        elif value < 0:
            print(f"open {key}: {value:.1f} ps, listed in {args.pending}")
        elif key in listed:
            print(f"FAIL {key}: {value:.1f} ps meets, so its row in {args.pending} must go")
            failed = True
        else:
            print(f"pass {key}: {value:.1f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
