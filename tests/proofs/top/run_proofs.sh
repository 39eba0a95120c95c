#!/bin/bash
# usage: run_proofs.sh OUT_DIR [PROOF ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
proof_seconds=${PROOF_SECONDS:-600}

source "$here/../common.sh"

# one proof by induction: name, miter, depth, whether the SRAMs are cut out, then the RTL files and the
# proof's own files
prove() {
  local name=$1 top=$2 depth=$3 cut=$4 rtl_files=$5
  shift 5
  local files=()
  for file in $rtl_files; do
    files+=("$root/rtl/$file")
  done
  files+=("$@" "$here/../proof_clock.v")

  local blackboxes="--blackboxed-module proof_clock"
  local cut_script=""
  if [ "$cut" = cut ]; then
    blackboxes="$blackboxes --blackboxed-module fakeregfile_128x64"
    cut_script=$(printf '%s\n' "delete t:fakeregfile_128x64" "setundef -undriven -anyseq")
  fi

  local script
  script=$(printf '%s\n' \
    "read_slang $blackboxes --top $top $(sources "${files[@]}")" \
    "read_verilog -formal proof_clock.v" \
    "hierarchy -check -top $top" \
    "proc" \
    "flatten" \
    ${cut_script:+"$cut_script"} \
    "prep -top $top" \
    "setundef -zero -init")
  prove_with "$name" "$depth" "smtbmc yices" "$script" "${files[@]}"
}

# counter gate with the given enable (mutants 104 and 107 hold it open)
counter_gate() {
  local name=$1 depth=$2 enable=$3
  mkdir -p "$out/$name"
  mutant fec_counters.sv "$out/$name/fec_counters_mutant.sv" "module fec_counters (" "module fec_counters_mutant (" \
    ".enable(enable)," ".enable($enable),"
  prove "$name" counters_gate_miter "$depth" whole "ifec_pkg.sv clock_gate.sv macros/ICGx1_ASAP7_75t_R.sv fec_counters.sv" \
    "$out/$name/fec_counters_mutant.sv" "$here/counters_gate_miter.sv"
}

# symbol gearbox with one enable term changed
gearbox_gate() {
  local name=$1 depth=$2 old=$3 new=$4
  mkdir -p "$out/$name"
  mutant symbol_gearbox.sv "$out/$name/symbol_gearbox_mutant.sv" "module symbol_gearbox" "module symbol_gearbox_mutant" \
    "$old" "$new"
  prove "$name" gearbox_gate_miter "$depth" whole "ifec_pkg.sv clock_gate.sv macros/ICGx1_ASAP7_75t_R.sv symbol_gearbox.sv" \
    "$out/$name/symbol_gearbox_mutant.sv" "$here/gearbox_gate_miter.sv"
}

proof_m104() {
  counter_gate m104_counter_words_gate 4 "enable | (counter == 0)"
}

proof_m107() {
  counter_gate m107_counter_uncorr_gate 4 "enable | (counter == 2)"
}

proof_m8() {
  gearbox_gate m8_gearbox_held 4 "(|held[HELD_STATES-1:BEAT_QUADS])" "1'b1"
}

proof_deinterleaver() {
  mkdir -p "$out/deinterleaver_valid"
  prove deinterleaver_valid deinterleaver_miter 4 cut "ifec_pkg.sv macros/fakeregfile_128x64.sv sram_2p.sv conv_deinterleaver.sv" \
    "$here/deinterleaver_miter.sv"
}

# Controls are changes that do reach the outputs, which the same miters must refute. Their depth is long
# enough for a word to reach the outputs after reset.
control_counter() {
  counter_gate control_counter_shut 12 "enable & (counter != 0)"
}

control_gearbox() {
  gearbox_gate control_gearbox_valid 16 "valid_b | beat_valid |" "valid_b |"
}

proofs=${*:-m104 m107 m8 deinterleaver control_counter control_gearbox}
run_all $proofs
