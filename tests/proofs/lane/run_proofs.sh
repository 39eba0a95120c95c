#!/bin/bash
# usage: run_proofs.sh OUT_DIR [PROOF ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
proof_seconds=${PROOF_SECONDS:-600}

source "$here/../common.sh"

# one proof: name, miter top, engine, induction depth, then the RTL and proof files
prove() {
  local name=$1 top=$2 engine=$3 depth=$4
  shift 4
  local files=("$@" "$root/rtl/macros/ICGx1_ASAP7_75t_R.sv")
  local script
  script=$(printf '%s\n' \
    "read_verilog -formal proof_clock.v" \
    "read_slang --top $top $(sources "${files[@]}")" \
    "prep -flatten -top $top" \
    "setundef -zero -init")
  prove_with "$name" "$depth" "$engine" "$script" "$here/../proof_clock.v" "${files[@]}"
}

rtl() {
  for file in "$@"; do
    echo "$root/rtl/$file"
  done
}

# gearbox gate open in every cycle, through its enable (mutant 96) or its test pin (mutant 10)
gearbox_open() {
  local name=$1 old=$2 new=$3
  local dir=$out/$name
  mkdir -p "$dir"
  mutant clock_gate.sv "$dir/clock_gate_mutant.sv" "module clock_gate (" "module clock_gate_mutant (" "$old" "$new"
  mutant symbol_gearbox.sv "$dir/symbol_gearbox_mutant.sv" "module symbol_gearbox" "module symbol_gearbox_mutant" \
    "clock_gate u_gate (" "clock_gate_mutant u_gate ("
  prove "$name" gearbox_miter "abc pdr" 1 $(rtl ifec_pkg.sv clock_gate.sv symbol_gearbox.sv) \
    "$dir/clock_gate_mutant.sv" "$dir/symbol_gearbox_mutant.sv" "$here/gearbox_miter.sv"
}

# gearbox enable with one term changed
gearbox_enable() {
  local name=$1 new=$2
  local dir=$out/$name
  mkdir -p "$dir"
  mutant symbol_gearbox.sv "$dir/symbol_gearbox_mutant.sv" "module symbol_gearbox" "module symbol_gearbox_mutant" \
    ".enable(valid_a | valid_b | beat_valid | (|held[HELD_STATES-1:BEAT_QUADS]))," "$new"
  prove "$name" gearbox_miter "abc pdr" 1 $(rtl ifec_pkg.sv clock_gate.sv symbol_gearbox.sv) \
    "$dir/symbol_gearbox_mutant.sv" "$here/gearbox_miter.sv"
}

# slot b's sort: below_count[0] read as 1 in entry 2's comparison with entry 0 (mutant 0)
sort_count() {
  local name=$1 depth=$2 new=$3
  local dir=$out/$name
  mkdir -p "$dir"
  mutant chase_patterns.sv "$dir/chase_patterns_mutant.sv" "module chase_patterns" "module chase_patterns_mutant" \
    "assign ahead[entry][other] = below_count[other] & (below_rel[other] <= below_rel[entry]);" "$new"
  prove "$name" sort_miter "smtbmc yices" "$depth" $(rtl ifec_pkg.sv clock_gate.sv syndrome_unit.sv lrp_sort.sv chase_patterns.sv) \
    "$dir/chase_patterns_mutant.sv" "$here/sort_miter.sv"
}

# Lane copies in DIR, which holds nothing else: unchanged, with one gate mutated only where the sign-off's
# mutant has it (99, 101), or with out_valid held in slot b's busy term (98).
lane_copy() {
  mutant ifec_lane.sv "$1/ifec_lane_mutant.sv" "module ifec_lane" "module ifec_lane_mutant"
}

lane_gate_copy() {
  local dir=$1 instance=$2 old=$3 new=$4
  mutant clock_gate.sv "$dir/clock_gate_mutant.sv" "module clock_gate (" "module clock_gate_mutant #(parameter bit SLOT_A = 1, parameter bit SLOT_B = 1) (" \
    "$old" "$new"
  mutant ifec_lane.sv "$dir/ifec_lane_mutant.sv" "module ifec_lane" "module ifec_lane_mutant" \
    "clock_gate $instance (" "clock_gate_mutant #(.SLOT_A(slot == 0), .SLOT_B(slot == 1)) $instance ("
}

m99_copy() {
  lane_gate_copy "$1" u_slot_gate "assign cell_enable = enable | ~rst_n;" \
    "assign cell_enable = enable | (SLOT_B ? 1'b1 : ~rst_n);"
}

m101_copy() {
  lane_gate_copy "$1" u_array_gate "assign cell_enable = enable | ~rst_n;" \
    "assign cell_enable = enable | ~(SLOT_A ? ~rst_n : rst_n);"
}

m98_copy() {
  mutant ifec_lane.sv "$1/ifec_lane_mutant.sv" "module ifec_lane" "module ifec_lane_mutant" \
    "valid_10 | decoded_valid[slot];" "valid_10 | 1'b1;"
}

lane_rtl() {
  rtl ifec_pkg.sv clock_gate.sv sram_2p.sv cw_gearbox.sv syndrome_unit.sv lrp_sort.sv chase_patterns.sv \
    chase_evaluator.sv candidate_select.sv word_correct.sv symbol_gearbox.sv conv_deinterleaver.sv ifec_lane.sv \
    macros/fakeregfile_128x64.sv
}

# the lane against its mutant copy, from one of the copy functions above
lane_gate() {
  local name=$1 copy=$2
  local dir=$out/$name
  mkdir -p "$dir"
  "$copy" "$dir"
  prove "$name" lane_miter "smtbmc yices" 2 $(lane_rtl) "$dir"/*.sv "$here/lane_miter.sv"
}

# The gearbox input piece takes slot b's word as valid only with slot a's, which the lane as written keeps
# through every stage; FILES replace the RTL files of the same name.
slot_order() {
  local name=$1 depth=$2
  shift 2
  local dir=$out/$name
  mkdir -p "$dir"
  lane_copy "$dir"
  local files=() file replaced
  for file in $(lane_rtl); do
    for replaced in "$@"; do
      if [ "${replaced##*/}" = "${file##*/}" ]; then
        file=$replaced
      fi
    done
    files+=("$file")
  done
  prove "$name" lane_check "smtbmc yices" "$depth" "${files[@]}" "$dir/ifec_lane_mutant.sv" "$here/lane_check.sv"
}

# a lane copy's gates against the terms that the gate pieces take as given, with the pipeline modules cut out
gate_terms() {
  local name=$1 copy=$2
  local dir=$out/$name
  mkdir -p "$dir"
  "$copy" "$dir"
  local cut="syndrome_unit lrp_sort chase_patterns chase_evaluator candidate_select word_correct cw_gearbox
    symbol_gearbox conv_deinterleaver"
  local files=($(rtl ifec_pkg.sv clock_gate.sv macros/ICGx1_ASAP7_75t_R.sv sram_2p.sv \
    macros/fakeregfile_128x64.sv))
  local module
  for module in $cut; do
    files+=("$root/rtl/$module.sv")
  done
  files+=("$dir"/*.sv "$here/lane_check.sv")

  local script
  script=$(printf '%s\n' \
    "read_verilog -formal proof_clock.v" \
    "read_slang $(printf -- '--blackboxed-module %s ' $cut)-G CUT=1 --top lane_check $(sources "${files[@]}")" \
    "prep -flatten -top lane_check" \
    "delete $(printf 't:%s ' $cut)" \
    "setundef -undriven -anyseq" \
    "setundef -zero -init")
  prove_with "$name" 1 "smtbmc yices" "$script" "$here/../proof_clock.v" "${files[@]}"
}

# one pipeline module twice, each copy behind its own gate that opens at least while the module's
# valid terms are set; name, miter, engine, depth, then the module's files
gate_piece() {
  local name=$1 top=$2 engine=$3 depth=$4
  shift 4
  mkdir -p "$out/$name"
  prove "$name" "$top" "$engine" "$depth" $(rtl ifec_pkg.sv) "$@" "$here/gate_pair.svh" "$here/gate_pair.sv" \
    "$here/$top.sv"
}

proof_syndrome_gate() {
  gate_piece syndrome_gate syndrome_gate_miter "abc pdr" 1 $(rtl syndrome_unit.sv)
}

# runs only when named: k-induction decides it in four to eight minutes, and abc pdr did not within ten
proof_sort_gate() {
  gate_piece sort_gate sort_gate_miter "smtbmc yices" 4 $(rtl lrp_sort.sv)
}

proof_patterns_gate() {
  gate_piece patterns_gate patterns_gate_miter "abc pdr" 1 $(rtl chase_patterns.sv)
}

# The lane's stage 8 text goes into the miter's array_stage as written; name, depth, then OLD and NEW
# pairs to change it. k-induction is used because the evaluators' lookup shifts leave x bits past the
# vector's end, which the AIG model for abc pdr refuses. No syndrome reaches them.
array_piece() {
  local name=$1 depth=$2
  shift 2
  local dir=$out/$name
  mkdir -p "$dir"
  perl -ne 'print if /stage 8: evaluator array/ .. /u_candidate_select \(/' "$root/rtl/ifec_lane.sv" | sed '$d' \
    > "$dir/array_stage_body.svh"
  if ! grep -q "valid_8 <= valid_7;" "$dir/array_stage_body.svh"; then
    echo "$name: stage 8 not found in rtl/ifec_lane.sv" >&2
    echo "$name ERROR" >> "$out/results.txt"
    return
  fi
  substitute "$dir/array_stage_body.svh" "$@"
  prove "$name" array_gate_miter "smtbmc yices" "$depth" $(rtl ifec_pkg.sv chase_evaluator.sv) \
    "$dir/array_stage_body.svh" "$here/gate_pair.svh" "$here/gate_pair.sv" "$here/array_gate_miter.sv"
}

proof_array_gate() {
  array_piece array_gate 2
}

proof_select_gate() {
  gate_piece select_gate select_gate_miter "abc pdr" 1 $(rtl candidate_select.sv)
}

proof_correct_gate() {
  gate_piece correct_gate correct_gate_miter "abc pdr" 1 $(rtl word_correct.sv)
}

# the symbol gearbox reads each slot's word only under its valid
proof_gearbox_input() {
  mkdir -p "$out/gearbox_input"
  prove gearbox_input gearbox_input_miter "abc pdr" 1 $(rtl ifec_pkg.sv clock_gate.sv symbol_gearbox.sv) \
    "$here/gearbox_input_miter.sv"
}

proof_m99() {
  lane_gate m99_slot_gate_reset m99_copy
}

proof_m101() {
  lane_gate m101_array_gate_reset m101_copy
}

proof_slot_order() {
  slot_order slot_order 2
}

proof_terms_lane() {
  gate_terms terms_lane lane_copy
}

proof_terms_m98() {
  gate_terms terms_m98 m98_copy
}

proof_terms_m99() {
  gate_terms terms_m99 m99_copy
}

proof_terms_m101() {
  gate_terms terms_m101 m101_copy
}

proof_m10() {
  gearbox_open m10_gearbox_test_pin ".SE(test_enable)," ".SE(1'b1),"
}

proof_m96() {
  gearbox_open m96_gearbox_enable "assign cell_enable = enable | ~rst_n;" "assign cell_enable = 1'b1;"
}

proof_m105() {
  gearbox_enable m105_gearbox_held ".enable(valid_a | valid_b | beat_valid | 1'b0),"
}

proof_m0() {
  sort_count m0_sort_count 4 \
    "assign ahead[entry][other] = (below_count[other] | (entry == 2 && other == 0)) & (below_rel[other] <= below_rel[entry]);"
}

# controls: changes that do reach the outputs, which the same miters must refute
control_gearbox() {
  gearbox_enable control_gearbox_valid ".enable(valid_a | valid_b | (|held[HELD_STATES-1:BEAT_QUADS])),"
}

# a sort or selector whose busy misses a stage lets slot b's gate close on a word in flight
control_sort_busy() {
  local dir=$out/control_sort_busy
  mkdir -p "$dir"
  mutant lrp_sort.sv "$dir/lrp_sort.sv" "assign busy = valid_4 | valid_5;" "assign busy = valid_4;"
  gate_piece control_sort_busy sort_gate_miter "abc pdr" 1 "$dir/lrp_sort.sv"
}

control_select_busy() {
  local dir=$out/control_select_busy
  mkdir -p "$dir"
  mutant candidate_select.sv "$dir/candidate_select.sv" "assign busy = valid_9;" "assign busy = 1'b0;"
  gate_piece control_select_busy select_gate_miter "abc pdr" 1 "$dir/candidate_select.sv"
}

# a stage 8 that keeps its valid after the word has left loads the evaluators under a valid flag
control_array_valid() {
  array_piece control_array_valid 6 "valid_8 <= valid_7;" "valid_8 <= valid_7 | valid_8;"
}

# an array gate without valid_7 would shut on a word between the patterns and stage 8
terms_array_copy() {
  mutant ifec_lane.sv "$1/ifec_lane_mutant.sv" "module ifec_lane" "module ifec_lane_mutant" \
    ".enable(valid_6 | valid_7 | valid_8)," ".enable(valid_6 | valid_8),"
}

control_terms() {
  gate_terms control_terms_array terms_array_copy
}

# a codeword gearbox that drops slot a's word in the beat that also completes slot b's
control_slot_order() {
  local dir=$out/control_slot_order
  mkdir -p "$dir"
  mutant cw_gearbox.sv "$dir/cw_gearbox.sv" "valid_a <= accept;" "valid_a <= accept & (beat_phase != 2'd3);"
  slot_order control_slot_order 12 "$dir/cw_gearbox.sv"
}

control_sort() {
  sort_count control_sort_order 14 "assign ahead[entry][other] = below_count[other] & (below_rel[other] < below_rel[entry]);"
}

# The whole-lane miters (m99, m101) run only when named. Their induction step did not finish within
# 25 minutes, so they are not counted as proofs. The sort's piece runs only when named as well.
proofs=${*:-m0 m10 m96 m105 syndrome_gate patterns_gate array_gate select_gate correct_gate gearbox_input \
  slot_order terms_lane terms_m98 terms_m99 terms_m101 \
  control_gearbox control_sort control_sort_busy control_select_busy control_array_valid control_slot_order \
  control_terms}
run_all $proofs
