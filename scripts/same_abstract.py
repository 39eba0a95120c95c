#!/usr/bin/env python3
"""Two LEF abstracts of one block are the same: every pin with the same text, and the rest of the file equal.
The order of the pins may differ, since a database read from DEF lists the supply pins first."""

import argparse
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)


def parts(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"same_abstract: {path}: {error.strerror}")
    pins = {}
    for match in PIN.finditer(text):
        if match.group(1) in pins:
            sys.exit(f"same_abstract: {path}: pin {match.group(1)} is written twice")
        pins[match.group(1)] = match.group(0)
    if not pins:
        sys.exit(f"same_abstract: {path}: no PIN")
    return pins, PIN.sub("", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first_pins, first_rest = parts(arguments.first)
    second_pins, second_rest = parts(arguments.second)

    faults = [f"pin {name} only in {arguments.first}" for name in sorted(set(first_pins) - set(second_pins))]
    faults += [f"pin {name} only in {arguments.second}" for name in sorted(set(second_pins) - set(first_pins))]
    faults += [f"pin {name} differs" for name in sorted(set(first_pins) & set(second_pins))
               if first_pins[name] != second_pins[name]]
    if first_rest != second_rest:
        faults.append("the text outside the pins differs (size, obstructions or header)")
    for fault in faults[:20]:
        print(f"same_abstract: {fault}")
    if faults:
        print(f"same_abstract: FAIL, {len(faults)} differences")
        return 1
    print(f"same_abstract: PASS, {len(first_pins)} pins and the obstructions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
