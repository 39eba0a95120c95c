# shared by the runners of tests/proofs/lane and tests/proofs/top; each sets here, root and out first

# FILE with each OLD text replaced by NEW; every OLD must occur exactly once
substitute() {
  local target=$1
  shift
  while [ $# -ge 2 ]; do
    local count
    count=$(OLD="$1" perl -0ne 'print scalar(() = /\Q$ENV{OLD}\E/g)' "$target")
    if [ "$count" != 1 ]; then
      echo "$target: '$1' occurs $count times" >&2
      return 1
    fi
    OLD="$1" NEW="$2" perl -0pi -e 's/\Q$ENV{OLD}\E/$ENV{NEW}/' "$target"
    shift 2
  done
}

# copy of one RTL file with each OLD text replaced by NEW
mutant() {
  local source=$1 target=$2
  shift 2
  cp "$root/rtl/$source" "$target"
  substitute "$target" "$@"
}

# base names of the SystemVerilog sources among FILES, for read_slang
sources() {
  local file names=()
  for file in "$@"; do
    case $file in
      *.sv) names+=("${file##*/}") ;;
    esac
  done
  echo "${names[*]}"
}

# one proof in out/NAME: depth, engine and yosys script, then the files; runs sby and logs its verdict
prove_with() {
  local name=$1 depth=$2 engine=$3 script=$4
  shift 4
  local dir=$out/$name
  {
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    echo "depth $depth"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "$script"
    echo
    echo "[files]"
    printf '%s\n' "$@"
  } > "$dir/$name.sby"

  local status=0
  (cd "$dir" && timeout "$proof_seconds" sby -f "$name.sby" > "$dir/sby.log" 2>&1) || status=$?
  verdict "$name" "$dir" "$status"
}

# verdict of one sby run in DIR (TIMEOUT when its time limit ended it), logged to results.txt
verdict() {
  local name=$1 dir=$2 status=$3
  local result=ERROR
  if [ "$status" = 124 ]; then
    result=TIMEOUT
  elif [ -f "$dir/$name/status" ]; then
    result=$(awk '{print $1; exit}' "$dir/$name/status")
  fi
  local seconds
  seconds=$(grep -o 'Elapsed clock time.*' "$dir/sby.log" | head -n 1 | sed 's/.*(\([0-9]*\))$/\1/' || true)
  echo "$name: $result in ${seconds:-?} s"
  echo "$name $result" >> "$out/results.txt"
}

# runs the named proofs and controls; every proof must pass and every control must be refuted
run_all() {
  rm -f "$out/results.txt"
  for proof in "$@"; do
    case $proof in
      control_*) "$proof" ;;
      *) "proof_$proof" ;;
    esac
  done

  local failed=0 name result expected
  while read -r name result; do
    case $name in
      control_*) expected=FAIL ;;
      *) expected=PASS ;;
    esac
    if [ "$result" != "$expected" ]; then
      echo "$name: $result, expected $expected"
      failed=1
    fi
  done < "$out/results.txt"
  return $failed
}
