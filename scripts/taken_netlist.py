#!/usr/bin/env python3
"""Copies a gate-level netlist with every spare cell that a patch takes renamed from spare_ to taken_.

The scan chain trace knows a spare register by its name alone and holds it off every chain with tied inputs. A
register that a metal-only change put on a chain is no spare any more, and under its new name the trace counts it
as a scan flop that must sit on exactly one chain.

Exit status 0 means every spare that the patch names was found once and renamed, 1 that one was not, and 2 that
an input could not be read.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import InputError, read_patch  # noqa: E402

SPARE = re.compile(r"^spare_(g\d{2}_(?!tie)\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="gate-level patch: instance, pin, net")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        patch = read_patch(arguments.patch)
        text = Path(arguments.netlist).read_text()
    except (OSError, InputError) as error:
        print(f"taken_netlist: cannot read: {error}", file=sys.stderr)
        return 2

    faults = []
    taken = sorted({instance for instance, _, _ in patch if instance.startswith("spare_")})
    for name in taken:
        found = SPARE.match(name)
        if not found:
            faults.append(f"{name} is no spare cell that a change can take")
            continue
        declaration = re.compile(rf"^(\s*\w+\s+)\\?{re.escape(name)}(\s*\()", re.M)
        count = len(declaration.findall(text))
        if count != 1:
            faults.append(f"{name} is declared {count} times in {arguments.netlist}")
            continue
        renamed = f"taken_{found.group(1)}"
        if re.search(rf"\b{re.escape(renamed)}\b", text):
            faults.append(f"{renamed} is already a name in {arguments.netlist}")
            continue
        text = declaration.sub(rf"\g<1>{renamed}\g<2>", text)
        print(f"taken_netlist: {name} renamed {renamed}")

    Path(arguments.out).unlink(missing_ok=True)
    if faults:
        for fault in faults:
            print(f"taken_netlist: {fault}")
        return 1
    Path(arguments.out).write_text(text)
    print(f"taken_netlist: {len(taken)} spare cells of {arguments.patch} taken in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
