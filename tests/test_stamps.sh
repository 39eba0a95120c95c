#!/usr/bin/env bash
# usage: tests/test_stamps.sh [TREE]    (make stamps-test)
#
# Stages are redone by the content of their inputs (flow/stamps.mk). On a copy of TREE's makefiles and
# sources (this checkout by default) and a scratch build folder, make -t stands in for the tools: it
# writes the stamps and touches the outputs of every stage that is due, so the files it touches are the
# stages a real run would redo. Needs make, bash and sha256sum; runs in a few seconds.
set -uo pipefail
shopt -s globstar nullglob

tree=$(cd "${1:-$(dirname "$0")/..}" && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/stamps-test.XXXXXX")
trap 'rm -rf "$work"' EXIT
build=$work/build
unset MAKEFLAGS MFLAGS MAKELEVEL
cp -r "$tree"/{Makefile,flow,tools,scripts,rtl,constraints} "$work"/
mkdir -p "$work"/doc
cp "$tree"/doc/pin_map.csv "$work"/doc/
mkdir -p "$build"/ifec_lane/abstract "$build"/ifec_top

targets="lane-gds lane-abstract top-gds"
failed=0

# the outputs a run redoes (relative to the build folder), one a line; it leaves them current
redone() {
  make -C "$work" --no-print-directory -t BUILD="$build" "$@" $targets | sed -n "s@^touch $build/@@p"
}

# check NAME 'OUTPUTS THAT MUST BE REDONE' 'OUTPUTS THAT MUST NOT' -- MAKE ARGUMENTS
check() {
  local name=$1 due=$2 kept=$3 out f bad=
  shift 4
  out=$(redone "$@") || bad+=" (make failed)"
  [[ $due == - ]] || for f in $due; do grep -qx "$f" <<< "$out" || bad+=" $f not redone;"; done
  for f in $kept; do grep -qx "$f" <<< "$out" && bad+=" $f redone;"; done
  if [[ $due == - && -n $out ]]; then bad+=" redone: $(echo $out)"; fi
  if [[ -n $bad ]]; then
    echo "FAIL: $name:$bad"
    failed=1
  else
    echo "ok: $name"
  fi
}

# a first run makes every output; the dates of the build are then set back, so that any later date is newer
redone > /dev/null || { echo "FAIL: the first run"; exit 1; }
touch -d 2001-01-01 "$build"/**/*.*
check "a built folder redoes nothing" - "" --

# 1. new dates and a comment in a makefile are no change of content
touch "$work"/{Makefile,flow,tools,scripts,rtl,constraints}/**
echo "# a comment" >> "$work"/flow/lane.mk
check "sources touched and a makefile's comment redo nothing" - "" --

# 2. changed content redoes its stage and the ones after it, even with an old date
echo "# changed" >> "$work"/flow/lane/place.tcl
touch -d 2000-01-01 "$work"/flow/lane/place.tcl
check "a changed lane script with an old date redoes its stage and after, and no top stage on views of the same content" \
  "ifec_lane/3_2_place.odb ifec_lane/4_cts.odb ifec_lane/6_final.odb ifec_lane/6_final.gds
   ifec_lane/abstract/ifec_lane_SS.lib" \
  "ifec_lane/1_synth.v ifec_lane/3_1_stitch.odb ifec_top/sources.f ifec_top/1_synth.v ifec_top/2_1_floorplan.odb
   ifec_top/6_final.odb ifec_top/6_final.gds" --
check "and once redone, nothing more" - "" --

# 3. a lane view of new content redoes the top from the first stage that reads it
echo "changed" >> "$build"/ifec_lane/abstract/ifec_lane_FF.lib
check "a changed fast view redoes the top from its floorplan" \
  "ifec_top/2_1_floorplan.odb ifec_top/4_cts.odb ifec_top/6_final.odb ifec_top/6_final.gds" \
  "ifec_top/1_synth.v ifec_lane/6_final.odb ifec_lane/abstract/ifec_lane_FF.lib" --
echo "changed" >> "$build"/ifec_lane/abstract/ifec_lane_SS.lib
check "a changed slow view redoes the top from its synthesis" "ifec_top/1_synth.v ifec_top/6_final.gds" \
  "ifec_lane/6_final.odb" --
echo "changed" >> "$build"/ifec_lane/6_final.gds
check "a changed lane GDS redoes the top's GDS alone" "ifec_top/6_final.gds" "ifec_top/6_final.odb" --

echo "// changed" >> "$work"/rtl/ahb_regs.sv
touch -d 2000-01-01 "$work"/rtl/ahb_regs.sv
check "changed RTL of the top redoes the top's synthesis and after, no lane stage" \
  "ifec_top/1_synth.v ifec_top/2_1_floorplan.odb ifec_top/6_final.gds" \
  "ifec_lane/1_synth.v ifec_lane/6_final.gds ifec_lane/abstract/ifec_lane.lef ifec_top/sources.f" --

# 4. make -n shows what a changed setting would redo and changes nothing
shown=$(make -C "$work" --no-print-directory -n BUILD="$build" THREADS=3 $targets)
if grep -q "LANE_STEP=2_1_floorplan" <<< "$shown"; then
  echo "ok: make -n shows the stages a changed setting redoes"
else
  echo "FAIL: make -n THREADS=3 does not show the floorplan"; failed=1
fi
check "and the next run redoes nothing" - "" --

# 5. a changed setting redoes the stages whose command it is in
check "LANE_SYNTH_EFFORT redoes the lane from synthesis, and the top only where the views change" \
  "ifec_lane/1_synth.v ifec_lane/2_1_floorplan.odb ifec_lane/6_final.gds" \
  "ifec_top/sources.f ifec_top/1_synth.v" -- LANE_SYNTH_EFFORT=medium
check "TOP_SLVT_MAX redoes the top from synthesis and no lane stage" \
  "ifec_top/1_synth.v ifec_top/3_place.odb ifec_top/6_final.gds" \
  "ifec_lane/1_synth.v ifec_lane/6_final.odb ifec_top/sources.f" -- LANE_SYNTH_EFFORT=medium TOP_SLVT_MAX=30
check "THREADS redoes every layout stage" \
  "ifec_lane/2_1_floorplan.odb ifec_lane/5_2_route.odb ifec_top/4_cts.odb" "ifec_top/sources.f" \
  -- LANE_SYNTH_EFFORT=medium TOP_SLVT_MAX=30 THREADS=3

# 6. a missing source fails the stage
rm "$work"/flow/lane/stripes.tcl
if redone > /dev/null 2>&1; then
  echo "FAIL: a missing source (flow/lane/stripes.tcl) did not fail"; failed=1
else
  echo "ok: a missing source fails"
fi

exit $failed
