#!/usr/bin/env bash
# usage: tests/test_design_inputs.sh [TREE]    (make design-inputs-test)
#
# The sign-off command reads each design's sources and bench from the paths its design file names, and a path under
# the build folder exists only once make has written it. On a copy of TREE's makefiles, scripts, benches and
# designs (this checkout by default) with an empty build folder:
#   1. make design-inputs writes every build-folder path that the configurations' designs name;
#   2. every make target whose recipe runs the sign-off command other than --early (which reads no bench) has
#      design-inputs among its prerequisites, as make's own database lists them;
#   3. make design-inputs fails on a design that names a build-folder file no rule makes, and on a design file
#      without a bench.
# Needs make, bash and python3; runs in a few seconds.
set -uo pipefail

tree=$(cd "${1:-$(dirname "$0")/..}" && pwd)
cases=$(cd "$(dirname "$0")" && pwd)/cases/design_inputs
work=$(mktemp -d "${TMPDIR:-/tmp}/design-inputs-test.XXXXXX")
trap 'rm -rf "$work"' EXIT
unset MAKEFLAGS MFLAGS MAKELEVEL
for part in Makefile flow tools scripts rtl constraints tb eco designs signoff doc; do
  [ -e "$tree/$part" ] && cp -r "$tree/$part" "$work"/
done
failed=0
fail() { echo "design-inputs-test: FAIL: $*"; failed=1; }

# 1. the inputs are made in an empty build folder
if ! make -C "$work" --no-print-directory design-inputs > "$work/made.log" 2>&1; then
  cat "$work/made.log"; fail "make design-inputs failed in an empty build folder"
fi
inputs=$(cd "$work" && python3 scripts/design_inputs.py designs/ifec_lane.json designs/ifec_top.json \
  designs/ifec_lane_1600.json designs/ifec_top_1600.json) || fail "scripts/design_inputs.py failed"
[ -n "$inputs" ] || fail "the designs name no build-folder file, where the top's bench is one"
for path in $inputs; do
  if [ -s "$work/$path" ]; then echo "design-inputs-test: made $path"; else fail "$path was not made"; fi
done

# 2. each target that runs the sign-off command on a design makes them first
make -C "$work" --no-print-directory -pq help > "$work/database.txt" 2>/dev/null
[ -s "$work/database.txt" ] || fail "make printed no database"
python3 - "$work/database.txt" <<'PY' || fail "a target runs the sign-off command without design-inputs"
import re, sys
rules, target, recipe = {}, None, []
for line in open(sys.argv[1], encoding="utf-8", errors="replace"):
    if line.startswith("\t"):
        if target:
            rules[target][1].append(line)
        continue
    found = re.match(r"^([A-Za-z0-9_.%/$()-]+):(?!=)\s*(.*)$", line.rstrip("\n"))
    if found and not line.startswith("#"):
        target = found.group(1)
        rules.setdefault(target, [set(), []])[0].update(found.group(2).split("|")[0].split())
    elif not line.strip():
        target = None
checked, missing = 0, []
for name, (prerequisites, lines) in sorted(rules.items()):
    runs = [line for line in lines if re.search(r"\$\(SIGNOFF\)\s+run\b", line) and "--early" not in line]
    if runs:
        checked += 1
        state = "has" if "design-inputs" in prerequisites else "LACKS"
        print(f"design-inputs-test: {name} runs the sign-off command and {state} design-inputs")
        if "design-inputs" not in prerequisites:
            missing.append(name)
if checked == 0:
    print("design-inputs-test: no target runs the sign-off command")
    sys.exit(1)
sys.exit(1 if missing else 0)
PY

# 3. bad designs fail
bad_case() {  # NAME 'MESSAGE IT MUST FAIL WITH'
  if make -C "$work" --no-print-directory design-inputs SIGNOFF_DESIGNS="$cases/$1.json" > "$work/bad.log" 2>&1; then
    fail "make design-inputs passed on $1.json"
  elif grep -qF "$2" "$work/bad.log"; then
    echo "design-inputs-test: $1.json fails: $(grep -m 1 -F "$2" "$work/bad.log")"
  else
    cat "$work/bad.log"; fail "$1.json failed without '$2'"
  fi
}
bad_case unmade_bench "No rule to make target 'build/bench/unmade_tb.sv'"
bad_case no_bench "no list bench.files"

[ "$failed" -eq 0 ] && echo "design-inputs-test: PASS"
exit "$failed"
