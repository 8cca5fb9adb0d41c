#!/usr/bin/env bash
# Mutant benches of release 3.0
# Usage: run.sh [--mutant NAME] [TEST ...], with the tests in README.rst.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1

build=${MUTANTS_BUILD:-$root/build/mutants}
design=${MUTANTS_DESIGN:-g125/design.json}
patches=${MUTANTS_PATCHES:-$root/tests/cases/mutants}
mutant=${MUTANT:-}
seeds=${MUTANTS_SEEDS:-1 2}
run_us=${MUTANTS_RUN_US:-2000}
equivalent="ifft_write_clock rbuf_read_done apb_hold_mu_shift dsp_mu_shift_reload blk_ren_reset"

if [ "${1:-}" = "--mutant" ]; then
  mutant=${2:?run.sh: --mutant needs a name}
  shift 2
fi

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(rchk_square)
  for name in $equivalent; do
    tests+=("lockstep_$name")
  done
fi

mkdir -p "$build/logs"
passed=0
failed=0

# Record one result
result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "mutants: $2 PASS"
  else
    failed=$((failed + 1))
    echo "mutants: $2 FAIL (log in $3)"
  fi
}

# Copy the design's sources to a folder, with an optional patch applied
copy_sources() {
  local folder=$1
  local patch_file=${2:-}
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 - "$design" "$folder" <<'PY' || return 1
import json, os, shutil, sys
for path in json.load(open(sys.argv[1]))["files"]:
    if not os.path.isfile(path):
        sys.exit(f"mutants: {path} is missing (make eco-source writes build/eco/src)")
    target = os.path.join(sys.argv[2], path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copy(path, target)
PY
  if [ -n "$patch_file" ]; then
    if [ ! -f "$patch_file" ]; then
      echo "mutants: no patch $patch_file"
      return 1
    fi
    patch -s -p1 -d "$folder" < "$patch_file" || return 1
    echo "mutants: applied $(basename "$patch_file") in $folder"
  fi
}

# List a copied folder's files in the design file's order
source_list() {
  python3 - "$design" "$1" <<'PY'
import json, os, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(os.path.join(sys.argv[2], path))
PY
}

# Give every module of a copied folder the suffix _mutant
rename_modules() {
  local folder=$1
  local names
  names=$(grep -rhoE '^module txeq[a-z0-9_]*' "$folder" | awk '{print $2}' | sort -u | paste -sd'|')
  find "$folder" -name '*.sv' -exec sed -E -i "s/\\b($names)\\b/\\1_mutant/g" {} +
}

# Take the sources under test, patched when a mutant is named
candidate=$build/candidate
if [ -n "$mutant" ]; then
  copy_sources "$candidate" "$patches/$mutant.patch" || { echo "mutants: cannot make the mutant $mutant"; exit 1; }
else
  copy_sources "$candidate" || exit 1
  echo "mutants: committed sources from $design"
fi
mapfile -t candidate_files < <(source_list "$candidate")
models=(model/cells/*.sv model/macros/*.sv)

# Sweep the recheck's square at its carry boundary, in both simulators
rchk_square() {
  local files=("$candidate/r2/rtl/txeq_rchk.sv" "$candidate/r2/rtl/txeq_mul_cs.sv"
               "$candidate/build/eco/src/rtl/txeq_booth_code.sv")
  local log=$build/logs/rchk_square_verilator.log
  echo "mutants: rchk_square in Verilator"
  verilator --binary --timing -Wno-fatal -j 4 --top-module rchk_square_tb -Mdir "$build/rchk_square_verilator" \
    -o sim "$here/rchk_square_tb.sv" "${files[@]}" > "$log" 2>&1 \
    && "$build/rchk_square_verilator/sim" >> "$log" 2>&1 && grep -q "^rchk_square: PASS" "$log"
  local status=$?
  grep "^rchk_square: [0-9]" "$log"
  result $status "rchk_square (Verilator)" "$log"

  log=$build/logs/rchk_square_simulator.log
  echo "mutants: rchk_square in the simulator"
  tools/unit_sim.sh "$build/rchk_square_simulator" rchk_square_tb "$here/rchk_square_tb.sv" "${files[@]}" > "$log" 2>&1 \
    && grep -q "^rchk_square: PASS" "$log"
  status=$?
  grep "^rchk_square: [0-9]" "$log"
  result $status "rchk_square (simulator)" "$log"
}

# Run the candidate against a mutant of itself at the chip ports
lockstep() {
  local name=$1
  local work=$build/lockstep_$name
  local log=$build/logs/lockstep_${name}_build.log
  copy_sources "$work/src" "$patches/$name.patch" || { result 1 "lockstep_$name" "$work"; return; }
  rename_modules "$work/src"
  mapfile -t mutant_files < <(source_list "$work/src")

  echo "mutants: lockstep_$name, building"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 4 \
      --top-module ports_lockstep_tb -Mdir "$work/obj" -o sim "$here/ports_lockstep_tb.sv" \
      "${candidate_files[@]}" "${mutant_files[@]}" "${models[@]}" > "$log" 2>&1; then
    tail -n 5 "$log"
    result 1 "lockstep_$name" "$log"
    return
  fi

  local status=0
  for seed in $seeds; do
    log=$build/logs/lockstep_${name}_seed_$seed.log
    echo "mutants: lockstep_$name, seed $seed, $run_us us"
    "$work/obj/sim" +seed="$seed" +run_us="$run_us" > "$log" 2>&1 && grep -q "^lockstep: PASS" "$log" || status=1
    grep "^lockstep: " "$log" | tail -n 9
  done
  result $status "lockstep_$name" "$build/logs/lockstep_${name}_seed_*.log"
}

for test in "${tests[@]}"; do
  case "$test" in
    rchk_square) rchk_square ;;
    lockstep_*) lockstep "${test#lockstep_}" ;;
    *)
      echo "mutants: unknown test $test"
      failed=$((failed + 1))
      ;;
  esac
done

echo "mutants: ${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
