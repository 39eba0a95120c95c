#!/usr/bin/env python3
"""Copies the hand-off views of both levels into one folder and writes their manifest."""

import argparse
import datetime
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
# file extension, and what joins the corner or mode to the level's name
STORED_NAMES = {"gds": ("gds", "."), "lef": ("lef", "."), "lib": ("lib", "_"), "netlist": ("v", "."),
                "spef": ("spef", "."), "sdc": ("sdc", ".")}
REGISTER_FILE = "fakeregfile_128x64"
SPARE_COLUMNS = ("level", "group", "instance", "cell", "x_um", "y_um")
TAKEN_COLUMN = "taken_by"
SPARE_FILE = "spare_cells.tsv"
SPARE_NOTE = ("spare cells of both levels as scripts/check_spares.py listed them once they passed: level, group, "
              "instance, cell and placement point in um in the level's own frame, and, where a revision took "
              "spares, the revision that took each (- for a free one); the lane's rows stand for each of its four "
              "instances")
SDC_NOTE = ("SIGNOFF_MODE set to {corner} in its first line; it sources /opt/signoff/sdc.tcl, whose at_mean_arrival "
            "takes as reference the register nearest the mean clock arrival of the layout that it is read with")
NOTES = {
    ("ifec_lane", "gds"): f"routed lane, the {REGISTER_FILE} instances left empty as the kit has no layout for them",
    ("ifec_top", "gds"): "merged top: its own cells and the four ifec_lane instances from the lane's GDS, "
                         f"the {REGISTER_FILE} instances left empty",
    ("ifec_lane", "lef"): "abstract of the routed lane, obstructions over every layer that it uses; "
                          "geometry only, which does not rest on any timing view",
    ("ifec_top", "lef"): "abstract of the routed top with its four lanes, obstructions over every layer that it uses",
    ("ifec_lane", "lib"): "ESTIMATE: timing model of the routed lane on its extracted parasitics, written without "
                          f"derates; {REGISTER_FILE} has a typical Liberty only, which stands in at this corner, "
                          "while the lane's own sign-off derates it 10% either way",
    ("ifec_lane", "netlist"): "routed gate netlist, fillers and taps left out",
    ("ifec_top", "netlist"): "routed gate netlist with ifec_lane as a black box, fillers and taps left out",
    ("ifec_lane", "spef"): "the one extraction of the routed lane; the kit has one rule set, which serves the slow "
                           "and the fast corner",
    ("ifec_top", "spef"): "top nets only, each ifec_lane instance takes the lane's SPEF; the kit has one rule set, "
                          "so the slow and fast files hold the same extraction",
    ("ifec_lane", "sdc"): SDC_NOTE,
    ("ifec_top", "sdc"): SDC_NOTE,
}


class GatherError(Exception):
    pass


def checkout_state():
    def git(*arguments):
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
        if result.returncode:
            raise GatherError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
        return result.stdout.strip()

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    return commit, bool(changed)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse_view(text):
    parts = text.split(":", 3)
    if len(parts) != 4:
        raise GatherError(f"'{text}' is not level:kind:corner:path")
    level, kind, corner, path = parts
    if kind == "spares" and level in ("ifec_lane", "ifec_top") and corner == "-":
        return level, kind, corner, Path(path)
    if kind not in STORED_NAMES:
        raise GatherError(f"'{text}': no kind {kind}")
    if (level, kind) not in NOTES:
        raise GatherError(f"'{text}': no note for {kind} of {level}")
    if kind == "sdc" and corner not in MODES:
        raise GatherError(f"'{text}': no mode {corner}")
    return level, kind, corner, Path(path)


def store(out, level, kind, corner, source):
    if not source.is_file():
        raise GatherError(f"{source}: no such file")
    extension, joint = STORED_NAMES[kind]
    target = out / level / (level + ("" if corner == "-" else joint + corner) + "." + extension)
    if target.exists():
        raise GatherError(f"{target} is named twice")
    target.parent.mkdir(parents=True, exist_ok=True)
    if kind == "sdc":
        # The SDC takes ::SIGNOFF_MODE ahead of its default and of the environment.
        target.write_text(f"set ::SIGNOFF_MODE {corner}\n" + source.read_text())
    else:
        shutil.copyfile(source, target)
    return target


def join_spares(out, lists):
    """One spare list from each level's, whose header and level column are held to what the check writes. A list
    of a revision that took spares has a taken_by column, which the joined list then gives every level."""
    levels = [level for level, _ in lists]
    if len(set(levels)) != len(levels):
        raise GatherError(f"spare lists: a level is named twice in {', '.join(levels)}")
    tables = []
    for level, source in lists:
        if not source.is_file():
            raise GatherError(f"{source}: no such file")
        rows = source.read_text().splitlines()
        header = rows[0].split("\t") if rows else []
        if header not in (list(SPARE_COLUMNS), list(SPARE_COLUMNS) + [TAKEN_COLUMN]):
            raise GatherError(f"{source}: no spare list header ({' '.join(SPARE_COLUMNS)} [{TAKEN_COLUMN}])")
        for row in rows[1:]:
            fields = row.split("\t")
            if len(fields) != len(header) or fields[0] != level:
                raise GatherError(f"{source}: '{row}' is no row of a spare of {level}")
        tables.append((len(header) > len(SPARE_COLUMNS), rows[1:]))
    taken = any(has_taken for has_taken, _ in tables)
    lines = ["\t".join(SPARE_COLUMNS + ((TAKEN_COLUMN,) if taken else ()))]
    for has_taken, rows in tables:
        lines += [row if has_taken or not taken else row + "\t-" for row in rows]
    target = out / SPARE_FILE
    if target.exists():
        raise GatherError(f"{target} is named twice")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="the run that made the views")
    parser.add_argument("--view", action="append", required=True, help="level:kind:corner:path, corner - for none")
    args = parser.parse_args()

    out = Path(args.out)
    try:
        commit, dirty = checkout_state()
        rows = []
        spare_lists = []
        for text in args.view:
            level, kind, corner, source = parse_view(text)
            if kind == "spares":
                spare_lists.append((level, source))
                continue
            target = store(out, level, kind, corner, source)
            note = NOTES[(level, kind)].format(corner=corner)
            rows.append((str(target.relative_to(out)), level, kind, corner, sha256(target), target.stat().st_size,
                         f"{note}; from {source}"))
        if spare_lists:
            target = join_spares(out, spare_lists)
            sources = " and ".join(str(source) for _, source in spare_lists)
            rows.append((SPARE_FILE, "both", "spares", "-", sha256(target), target.stat().st_size,
                         f"{SPARE_NOTE}; from {sources}"))
    except (GatherError, OSError) as error:
        print(f"gather_views: {error}", file=sys.stderr)
        return 1

    width = max(len(row[0]) for row in rows)
    when = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "# hand-off views of ifec_top and ifec_lane, written by scripts/gather_views.py (make handoff)",
        f"run       {args.run}",
        f"commit    {commit} ({'tree dirty' if dirty else 'tree clean'}), the checkout that gathered the views",
        f"gathered  {when}",
        "modes     each SDC is one mode (func or shift), fixed by its first line; the committed file takes it "
        "from the Tcl variable SIGNOFF_MODE, then the environment variable, and defaults to func",
        "",
        f"{'file':<{width}}  {'level':<9}  {'kind':<7}  {'corner':<6}  {'sha256':<64}  {'bytes':>11}  note",
    ]
    for path, level, kind, corner, digest, size, note in rows:
        lines.append(f"{path:<{width}}  {level:<9}  {kind:<7}  {corner:<6}  {digest}  {size:>11}  {note}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"gather_views: {len(rows)} views in {out}, manifest {out / 'manifest.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
