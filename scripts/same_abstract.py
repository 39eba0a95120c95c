#!/usr/bin/env python3
"""Two LEF abstracts of one block are the same: every pin with the same text, and the rest of the file equal.
The order of the pins may differ, since a database read from DEF lists the supply pins first."""

import argparse
import difflib
import re
import sys

from lefdef import ViewError, lef_pin, lef_tokens

PIN = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)
OBS = re.compile(r"^[ \t]*OBS[ \t]*\n.*?^[ \t]*END[ \t]*\n", re.M | re.S)
REQUIRED = ("MACRO", "CLASS", "SIZE")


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


def frame(path, rest):
    """Lines outside the pins and obstructions, with comments and spacing taken out."""
    lines = []
    for line in OBS.sub("", rest).splitlines():
        words = line.split("#", 1)[0].split()
        if words:
            lines.append(" ".join(words))
    for line in lines:
        if line.split()[0] in ("PIN", "OBS", "PORT", "LAYER", "RECT", "POLYGON"):
            sys.exit(f"same_abstract: {path}: cannot read '{line}' outside the pins and obstructions")
    for keyword in REQUIRED:
        found = [line for line in lines if line.split()[0] == keyword]
        if len(found) != 1:
            sys.exit(f"same_abstract: {path}: {len(found)} {keyword} lines, one expected")
    return lines


def read_pin(path, name, text):
    tokens = lef_tokens(text, path)
    try:
        tokens.next()
        tokens.next()
        return lef_pin(tokens, name)
    except ViewError as error:
        sys.exit(f"same_abstract: {error}")


def rectangle(shape):
    layer, box = shape
    return f"{layer} ({box[0]:g} {box[1]:g}) ({box[2]:g} {box[3]:g})"


def pin_change(name, first_path, first_text, second_path, second_text):
    first = read_pin(first_path, name, first_text)
    second = read_pin(second_path, name, second_text)
    first_layers = sorted({shape[0] for shape in first.shapes})
    second_layers = sorted({shape[0] for shape in second.shapes})
    if first_layers != second_layers:
        return f"pin {name} is on another layer: {' '.join(first_layers)} in {first_path}, " \
               f"{' '.join(second_layers)} in {second_path}"
    if len(first.shapes) != len(second.shapes):
        return f"pin {name} has {len(first.shapes)} shapes in {first_path}, {len(second.shapes)} in {second_path}"

    first_shapes = sorted(first.shapes)
    second_shapes = sorted(second.shapes)
    for old, new in zip(first_shapes, second_shapes):
        old_size = (round(old[1][2] - old[1][0], 6), round(old[1][3] - old[1][1], 6))
        new_size = (round(new[1][2] - new[1][0], 6), round(new[1][3] - new[1][1], 6))
        if old_size != new_size:
            return f"pin {name} is resized: {rectangle(old)} in {first_path}, {rectangle(new)} in {second_path}"
    for old, new in zip(first_shapes, second_shapes):
        if old != new:
            return f"pin {name} is moved: {rectangle(old)} in {first_path}, {rectangle(new)} in {second_path}"

    if (first.direction, first.use) != (second.direction, second.use):
        return f"pin {name} is {first.direction} {first.use} in {first_path}, " \
               f"{second.direction} {second.use} in {second_path}"
    return f"pin {name} has the same shapes but another text"


def compare_pins_only(first_path, second_path):
    first_pins, first_rest = parts(first_path)
    second_pins, second_rest = parts(second_path)
    first_frame = frame(first_path, first_rest)
    second_frame = frame(second_path, second_rest)

    faults = [f"pin {name} is missing from {second_path}" for name in sorted(set(first_pins) - set(second_pins))]
    faults += [f"pin {name} is added in {second_path}" for name in sorted(set(second_pins) - set(first_pins))]
    faults += [pin_change(name, first_path, first_pins[name], second_path, second_pins[name])
               for name in sorted(set(first_pins) & set(second_pins)) if first_pins[name] != second_pins[name]]

    # outside the pins
    matcher = difflib.SequenceMatcher(None, first_frame, second_frame, autojunk=False)
    for kind, first_start, first_end, second_start, second_end in matcher.get_opcodes():
        if kind == "equal":
            continue
        old = "; ".join(first_frame[first_start:first_end]) or "nothing"
        new = "; ".join(second_frame[second_start:second_end]) or "nothing"
        faults.append(f"outside the pins: '{old}' in {first_path}, '{new}' in {second_path}")

    for fault in faults[:20]:
        print(f"same_abstract: {fault}")
    if faults:
        plural = "" if len(faults) == 1 else "s"
        print(f"same_abstract: FAIL, {len(faults)} difference{plural} outside the obstructions")
        return 1
    print(f"same_abstract: PASS, {len(first_pins)} pins and the lines outside the obstructions equal, "
          "obstructions not compared")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--pins-only", action="store_true",
                        help="let the obstructions differ, and compare the pins and every other line")
    arguments = parser.parse_args()
    if arguments.pins_only:
        return compare_pins_only(arguments.first, arguments.second)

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
