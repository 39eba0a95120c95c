#!/usr/bin/env python3
"""Fail on negative slack of the flat run unless signoff/pending lists it under the same key."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_slack import read_pending  # noqa: E402

SESSIONS = [("func", "SS", ("setup", "hold")), ("func", "FF", ("hold",)),
            ("shift", "SS", ("setup", "hold")), ("shift", "FF", ("hold",))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+", help="one summary of the flat run a mode and corner, in ps")
    parser.add_argument("--prefix", default="flat")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = {}
    try:
        for path in args.summaries:
            figures.update(read_figures(path))
        listed = read_pending(args.pending)
    except OSError as error:
        sys.exit(f"FAIL cannot read: {error}")

    failed = False
    for mode, corner, kinds in SESSIONS:
        session = f"{args.prefix}-{mode}-{corner}"
        unannotated = figures.get(f"{session}-unannotated")
        if unannotated is None or unannotated > 0:
            print(f"FAIL {session}: {'no count of' if unannotated is None else int(unannotated)} "
                  "loaded nets without parasitics")
            failed = True
        for kind in kinds:
            key = f"{session}-{kind}"
            value = figures.get(key)
            total = figures.get(f"{key}-tns")
            if value is None or total is None:
                print(f"FAIL {key}: no figure in {', '.join(args.summaries)}")
                failed = True
            elif value < 0 and key not in listed:
                print(f"FAIL {key}: {value:.1f} ps (total {total:.1f} ps), not listed in {args.pending}")
                failed = True
            elif value < 0:
                print(f"open {key}: {value:.1f} ps (total {total:.1f} ps), listed in {args.pending}")
            elif key in listed:
                print(f"FAIL {key}: {value:.1f} ps meets, so its row in {args.pending} must go")
                failed = True
            else:
                print(f"pass {key}: {value:.1f} ps")
    sys.exit(1 if failed else 0)


def read_figures(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not re.fullmatch(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", words[1]):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            figures[words[0]] = float(words[1])
    return figures


if __name__ == "__main__":
    main()
