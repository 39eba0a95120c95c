#!/bin/bash
# usage: run_proof.sh OUT_DIR [PROOF ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
proof_seconds=${PROOF_SECONDS:-120}

source "$here/../common.sh"

width=3
depth=120

# next-state netlist of one copy of the handshake in DIR and the model that holds its state
skewed_model() {
  local dir=$1 source=$2
  yosys -q -l "$dir/netlist.log" -p "
    read_slang -G WIDTH=$width --top cdc_handshake $source $root/rtl/sync_2ff.sv
    hierarchy -check -top cdc_handshake
    proc
    flatten
    opt_expr -mux_undef
    opt_clean
    check -assert
    write_json $dir/netlist.json"
  python3 "$here/skew_model.py" "$dir/netlist.json" --clock src_clk --reset src_rst_n \
    --next-state "$dir/cdc_handshake_next.json" --model "$dir/cdc_handshake_skewed.v"
}

model_script() {
  local skew=$1 gap_min=$2 gap_max=$3
  printf '%s\n' \
    "read_json cdc_handshake_next.json" \
    "read_verilog -formal -sv cdc_handshake_skewed.v handshake_check.sv" \
    "chparam -set WIDTH $width -set SKEW $skew -set CORE_GAP_MIN $gap_min -set CORE_GAP_MAX $gap_max handshake_check" \
    "prep -flatten -top handshake_check"
}

# one proof by induction: name, RTL copy, skew on (1) or off (0), fewest and most ticks between core edges
prove() {
  local name=$1 source=$2 skew=$3 gap_min=$4 gap_max=$5
  local dir=$out/$name
  mkdir -p "$dir"
  skewed_model "$dir" "$source"
  prove_with "$name" "$depth" "smtbmc yices" "$(model_script "$skew" "$gap_min" "$gap_max")" \
    "$dir/cdc_handshake_next.json" "$dir/cdc_handshake_skewed.v" "$here/handshake_check.sv"
}

# copy with the launch reading the reset pin, as before the registered copy was added
pin_copy() {
  local dir=$out/$1
  mkdir -p "$dir"
  mutant cdc_handshake.sv "$dir/cdc_handshake.sv" "running &&" "src_rst_n &&"
}

# hclk rises every 6 ticks and core_clk 2 or 3 ticks after its own previous rise, so the core runs at 2 to 3
# times hclk, which covers the 1,475 MHz grade (2.95). fast_core allows 1 to 3 ticks (2 to 6 times) to cover
# the 1,600 MHz grade (3.2).
proof_fixed() {
  prove fixed "$root/rtl/cdc_handshake.sv" 1 2 3
}

proof_fast_core() {
  prove fast_core "$root/rtl/cdc_handshake.sv" 1 1 3
}

# The launch sees one value of the reset, so without skew the pin copy passes too, which is why a zero-delay
# simulation does not show the fault.
proof_pin_without_skew() {
  pin_copy pin_without_skew
  prove pin_without_skew "$out/pin_without_skew/cdc_handshake.sv" 0 2 3
}

# Not in the default list, because a core at 1 to 2 times hclk is slower than either grade. It fails on the
# present RTL: when running keeps 1 at the landing edge while the request is cleared, the next edge starts a
# load of the data while a slow receiver has yet to take the cleared request.
proof_slow_core() {
  prove slow_core "$root/rtl/cdc_handshake.sv" 1 3 6
}

# cover run: a request raised at the landing edge reaches the receiver, so the proofs are not vacuous
proof_escape_taken() {
  local name=escape_taken
  local dir=$out/$name
  mkdir -p "$dir"
  skewed_model "$dir" "$root/rtl/cdc_handshake.sv"
  {
    echo "[options]"
    echo "mode cover"
    echo "multiclock on"
    echo "depth $depth"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    model_script 1 2 3
    echo
    echo "[files]"
    printf '%s\n' "$dir/cdc_handshake_next.json" "$dir/cdc_handshake_skewed.v" "$here/handshake_check.sv"
  } > "$dir/$name.sby"

  local status=0
  (cd "$dir" && timeout "$proof_seconds" sby -f "$name.sby" > "$dir/sby.log" 2>&1) || status=$?
  verdict "$name" "$dir" "$status"
}

control_pin() {
  pin_copy control_pin
  prove control_pin "$out/control_pin/cdc_handshake.sv" 1 2 3
}

proofs=${*:-fixed fast_core control_pin pin_without_skew escape_taken}
status=0
run_all $proofs || status=1

# a refuted control must leave its counterexample
for name in $proofs; do
  case $name in
    control_*)
      trace=$out/$name/$name/engine_0/trace.vcd
      if [ -f "$trace" ]; then
        echo "$name: counterexample in $trace"
      else
        echo "$name: no counterexample"
        status=1
      fi
      ;;
  esac
done
exit $status
