#!/usr/bin/env python3
"""List the files that a configuration's design names and that the build folder holds.

The sign-off command reads a design's sources and bench from the paths that its design file names. A path under
the build folder (the top's patched benches) exists only once a make target has written it, so every make target
that runs the sign-off command first makes each path this script prints (make design-inputs).

    design_inputs.py DESIGN.json...     one path a line, in the order the design files name them

Fails on a design file that cannot be read, that lacks the lists of sources or of the bench's files, or that names
a path which is not a string.
"""
import json
import sys

BUILD_PREFIX = "build/"
# lists of paths in a design file; the first two must be there
LISTS = (("files",), ("bench", "files"), ("inc",), ("bench", "inc"), ("bench", "data"))
REQUIRED = LISTS[:2]


def named_paths(design, name):
    for keys in LISTS:
        node = design
        for key in keys:
            node = node.get(key) if isinstance(node, dict) else None
        if node is None:
            if keys in REQUIRED:
                raise ValueError(f"{name}: no list {'.'.join(keys)}")
            continue
        if not isinstance(node, list) or not all(isinstance(path, str) for path in node):
            raise ValueError(f"{name}: {'.'.join(keys)} is not a list of paths")
        yield from node


def main(argv):
    if not argv:
        print("usage: design_inputs.py DESIGN.json...", file=sys.stderr)
        return 2
    seen = []
    for name in argv:
        try:
            with open(name, encoding="utf-8") as handle:
                design = json.load(handle)
            paths = list(named_paths(design, name))
        except (OSError, ValueError) as error:
            print(f"design_inputs: {error}", file=sys.stderr)
            return 1
        for path in paths:
            if path.startswith(BUILD_PREFIX) and path not in seen:
                seen.append(path)
    for path in seen:
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
