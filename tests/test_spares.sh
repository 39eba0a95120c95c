#!/usr/bin/env bash
# usage: tests/test_spares.sh FOLDER    (make spares-cases)
#
# The cases of tests/cases/spares/make_cases.py are written into FOLDER. Every check must pass the undamaged
# designs and fail each damaged one at its own item. The commands and kit files come from the environment
# (PYTHON, PNR, TECH_LEF, CELL_LEFS, CELL_MODELS).
set -uo pipefail

out=${1:?usage: tests/test_spares.sh FOLDER}
cd "$(dirname "$0")/.." || exit 1
for variable in PYTHON PNR TECH_LEF CELL_LEFS CELL_MODELS; do
  [[ -n ${!variable:-} ]] || { echo "test_spares: $variable is not set"; exit 1; }
done
read -r -a python <<< "$PYTHON"
read -r -a pnr <<< "$PNR"
read -r -a cell_lefs <<< "$CELL_LEFS"
read -r -a cell_models <<< "$CELL_MODELS"

rm -rf "$out"
mkdir -p "$out"
"${python[@]}" tests/cases/spares/make_cases.py --lef "${cell_lefs[@]}" --lane-mix flow/lane/spare_mix.txt \
  --top-mix flow/top/spare_mix.txt --out "$out" || { echo "test_spares: the cases were not written"; exit 1; }

# one check on one case, its output in the case's folder
run() {
  local check=$1 level=$2 name=$3
  local folder=$out/$level/$name
  local taken=()
  [[ -f $folder/patch.txt ]] && taken=(--taken "$folder/patch.txt")
  case $check in
    spares)
      "${python[@]}" scripts/check_spares.py --level "ifec_$level" --placed "$folder/placed.def" \
        --final "$folder/final.def" --lef "$TECH_LEF" "${cell_lefs[@]}" --mix "flow/$level/spare_mix.txt" \
        --list "$folder/spares.tsv" "${taken[@]}" ;;
    floorplan)
      "${python[@]}" scripts/check_floorplan.py --def "$folder/placed.def" --lef "$TECH_LEF" "${cell_lefs[@]}" \
        --flow flow/lane --only scan ;;
    top)
      TOP_INPUT=$folder/placed.def TOP_CHECK_SCOPE=scan TECH_LEF=$TECH_LEF CELL_LEFS=$CELL_LEFS \
        "${pnr[@]}" scripts/check_top_floorplan.tcl ;;
    chains)
      "${python[@]}" scripts/scan_chains.py --netlist "$folder/netlist.v" --cells "${cell_models[@]}" \
        --top "spare_case_$level" --plusargs "$folder/chains.f" --report "$folder/chains.txt" ;;
    taken)
      "${python[@]}" scripts/taken_netlist.py --patch "$folder/patch.txt" --netlist "$folder/netlist.v" \
        --out "$folder/taken.v" &&
        "${python[@]}" scripts/scan_chains.py --netlist "$folder/taken.v" --cells "${cell_models[@]}" \
          --top "spare_case_$level" --plusargs "$folder/chains.f" --report "$folder/chains.txt" ;;
  esac > "$folder/$check.log" 2>&1
}

# A damaged case must end with status 1 and print a line that matches PATTERN; on the checks that mark each
# item, that line must be the only one that fails.
failed=0
expect() {
  local check=$1 level=$2 name=$3 pattern=$4
  local log=$out/$level/$name/$check.log status failures
  run "$check" "$level" "$name"
  status=$?
  if [[ $pattern == pass ]]; then
    if [[ $status -eq 0 ]]; then
      echo "ok    $check passes $level/$name"
    else
      tail -n 20 "$log"
      echo "FAIL  $check fails the undamaged $level/$name (status $status)"
      failed=1
    fi
    return
  fi
  failures=$(grep -c "^FAIL  " "$log")
  if [[ $status -eq 1 ]] && grep -qE "$pattern" "$log" \
      && [[ $check == chains || $check == taken || $failures -eq 1 ]]; then
    echo "ok    $check fails $level/$name: $(grep -m 1 -E "$pattern" "$log")"
  else
    tail -n 20 "$log"
    echo "FAIL  $check on $level/$name: status $status, $failures failing items, '$pattern' wanted"
    failed=1
  fi
}

expect spares lane good pass
expect spares top good pass
expect spares lane missing_cell "^FAIL  groups: "
expect spares lane lost_group "^FAIL  placement: "
expect spares lane out_of_reach "^FAIL  reach: "
expect spares lane untied_input "^FAIL  ties: "
expect spares lane driven_output "^FAIL  ties: "
expect spares lane stray_name "^FAIL  names: "
expect spares top taken pass
expect spares top taken_unpatched "^FAIL  ties: "
expect spares top taken_unlisted "spare_g01_inv_0 A on bus_reg_2_q, not spare_g01_lo"
expect spares top taken_not_spare "spare_g00_nand2_1 is no spare cell of a group"
expect spares top taken_miswired "spare_g00_nand2_0 B on bus_reg_1_q, not on bus_reg_2_q as the patch has it"

expect floorplan lane good pass
expect floorplan lane spare_on_chain "^FAIL  .*spare registers .*spare_g00_reg_0 on a chain"
expect floorplan lane spare_untied "^FAIL  .*spare registers .*spare_g01_reg_0 D not on a tie net"
expect floorplan lane register_off_chain "^FAIL  63 of 64 scan flops on a chain, not reg_c6_5"

expect top top good pass
expect top top spare_on_chain "^FAIL  .*spare registers .*spare_g00_reg_0 on a chain"
expect top top spare_untied "^FAIL  .*spare registers .*spare_g01_reg_0 CLK not on a tie net"
expect top top register_off_chain "^FAIL  19 of 20 scan flops on the top's two chains"

expect chains lane good pass
expect chains lane spare_on_chain "spare register spare_g00_reg_0 on chain 3"
expect chains lane spare_untied "spare register spare_g01_reg_0 pin D not on a tie net"
expect chains lane register_off_chain "^63 places on chains for 64 scan flops"
expect chains top good pass
expect chains top spare_on_chain "spare register spare_g00_reg_0 on chain 0"
expect chains top spare_untied "spare register spare_g01_reg_0 pin CLK not on a tie net"
expect chains top register_off_chain "^19 places on chains for 20 scan flops"
expect taken top taken_on_chain pass
expect taken top taken_other_register "spare register spare_g00_reg_0 on chain 0"
expect taken top taken_missing "spare_g05_reg_0 is declared 0 times"

if [[ $failed -ne 0 ]]; then
  echo "test_spares: FAIL"
  exit 1
fi
echo "test_spares: every check passes the undamaged cases and fails each damaged one at its item"
