#!/usr/bin/env bash
# Mutant tests of release 3.1
# Usage: run.sh [--mutant NAME] [TEST ...]. MUTANT=NAME does the same as --mutant.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1

design=${MUTANTS_31_DESIGN:-g125_eco/design.json}
patches=${MUTANTS_31_PATCHES:-$root/tests/cases/mutants_31}
build=${MUTANTS_31_BUILD:-$root/build/mutants_31}
seeds=${MUTANTS_31_SEEDS:-1 2 3 4}
run_us=${MUTANTS_31_RUN_US:-1000}
mutant=${MUTANT:-}

if [ "${1:-}" = "--mutant" ]; then
  mutant=${2:?run.sh: --mutant needs a patch name}
  shift 2
fi

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(mute_priming unmute_cut regs_rules lockstep_hold_clip_base_toggle)
fi

mkdir -p "$build/logs"
passed=0
failed=0

# Record one result
result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "mutants_31: $2 PASS"
  else
    failed=$((failed + 1))
    echo "mutants_31: $2 FAIL (log in $3)"
  fi
}

# Copy the design file and its sources to a folder, with an optional patch applied
copy_sources() {
  local folder=$1
  local patch_file=${2:-}
  rm -rf "$folder"
  mkdir -p "$folder/$(dirname "$design")"
  cp "$design" "$folder/$design" || return 1
  python3 - "$design" "$folder" <<'PY' || return 1
import json, os, shutil, sys
for path in json.load(open(sys.argv[1]))["files"]:
    if not os.path.isfile(path):
        sys.exit(f"mutants_31: {path} is missing (make g125-eco-source writes build/g125_eco/src)")
    target = os.path.join(sys.argv[2], path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copy(path, target)
PY
  if [ -n "$patch_file" ]; then
    if [ ! -f "$patch_file" ]; then
      echo "mutants_31: no patch $patch_file"
      return 1
    fi
    patch -s -p1 -d "$folder" < "$patch_file" || return 1
    echo "mutants_31: applied $(basename "$patch_file") in $folder"
  fi
}

# List the register block's sources of a copied folder
regs_files() {
  python3 - "$design" "$1" <<'PY'
import json, os, sys
for path in json.load(open(sys.argv[1]))["files"]:
    if os.path.basename(path) in ("txeq_sync.sv", "txeq_regs_apb.sv", "txeq_regs_dsp.sv", "txeq_regs.sv"):
        print(os.path.join(sys.argv[2], path))
PY
}

# Take the sources under test, patched when a mutant is named
candidate=$build/candidate
if [ -n "$mutant" ]; then
  copy_sources "$candidate" "$patches/$mutant.patch" || { echo "mutants_31: cannot make the mutant $mutant"; exit 1; }
else
  copy_sources "$candidate" || exit 1
  echo "mutants_31: committed sources of $design"
fi
mapfile -t candidate_regs < <(regs_files "$candidate")

# Run the register bench once and pass only on its PASS line
regs_bench() {
  local name=$1
  local test=$2
  shift 2
  local log=$build/logs/$name.log
  echo "mutants_31: $name (+test=$test $*)"
  tools/unit_sim.sh "$build/regs_sim" txeq_regs_mutants_tb +test="$test" "$@" \
    "${candidate_regs[@]}" "$here/regs_tb.sv" > "$log" 2>&1 \
    && grep -q "^regs_tb: $test PASS" "$log"
  local status=$?
  grep -m 3 "^regs_tb: ERROR" "$log" | sed 's/^/    /'
  return $status
}

# Run one test of the chip bench
chip_bench() {
  local test=$1
  local log=$build/logs/$test.log
  echo "mutants_31: $test, chip RTL at 800 ps"
  SIM_THREADS=1 RTL_ROOT=$candidate RTL_DESIGN=$design tools/netlist_sim.sh "$build/chip_sim" \
    txeq_mute_mutants_tb "$here/mute_tb.sv" rtl +test="$test" > "$log" 2>&1 \
    && grep -q "^mute_tb: $test PASS" "$log"
  local status=$?
  grep "^mute_tb: unmute cut" "$log" | sed 's/^/    /'
  grep -m 3 "^mute_tb: ERROR" "$log" | sed 's/^/    /'
  result $status "$test" "$log"
}

# Register rules at the interface clocks: directed cases, then random runs
regs_rules() {
  local status=0
  regs_bench regs_rules_clip_base clip_base || status=1
  regs_bench regs_rules_back_to_back back_to_back || status=1
  regs_bench regs_rules_apb_reset apb_reset_swap || status=1
  regs_bench regs_rules_reload_window reload_window || status=1
  for seed in $seeds; do
    regs_bench "regs_rules_random_$seed" random +seed="$seed" +run_us="$run_us" +dsp_phase_ps=$((seed * 173 % 800)) || status=1
    regs_bench "regs_rules_random_${seed}_889" random +seed="$seed" +run_us="$run_us" +dsp_period_ps=889 \
      +dsp_phase_ps=$((seed * 97 % 889)) || status=1
  done
  result $status regs_rules "$build/logs/regs_rules_*.log"
}

# Run the candidate's register block against a mutant of itself
lockstep() {
  local name=$1
  local work=$build/lockstep_$name
  copy_sources "$work/src" "$patches/$name.patch" || { result 1 "lockstep_$name" "$work"; return; }
  mapfile -t mutant_regs < <(regs_files "$work/src")
  sed -E -i 's/\b(txeq_sync|txeq_regs_apb|txeq_regs_dsp|txeq_regs)\b/\1_mutant/g' "${mutant_regs[@]}"

  local status=0
  local log
  for seed in $seeds; do
    for period in 800 889; do
      log=$build/logs/lockstep_${name}_${seed}_$period.log
      echo "mutants_31: lockstep_$name, seed $seed, dsp_clk $period ps, $run_us us"
      tools/unit_sim.sh "$work/sim" txeq_regs_lockstep_tb +seed="$seed" +run_us="$run_us" +dsp_period_ps="$period" \
        "${candidate_regs[@]}" "${mutant_regs[@]}" "$here/regs_lockstep_tb.sv" > "$log" 2>&1 \
        && grep -q "^lockstep: PASS" "$log" || status=1
      grep -E "^lockstep: ([0-9]|DIFFERENCE)" "$log" | head -n 4 | sed 's/^/    /'
    done
  done
  result $status "lockstep_$name" "$build/logs/lockstep_${name}_*.log"
}

for test in "${tests[@]}"; do
  case "$test" in
    mute_priming | unmute_cut) chip_bench "$test" ;;
    regs_rules) regs_rules ;;

    # Outside the interface rules, and left out of the default list
    clip_base_slow_dsp)
      regs_bench clip_base_slow_dsp clip_base +dsp_period_ps=6000
      result $? clip_base_slow_dsp "$build/logs/clip_base_slow_dsp.log" ;;
    back_to_back_slow_dsp)
      regs_bench back_to_back_slow_dsp back_to_back +dsp_period_ps=40000
      result $? back_to_back_slow_dsp "$build/logs/back_to_back_slow_dsp.log" ;;
    apb_reset_short)
      regs_bench apb_reset_short apb_reset_swap +reset_cycles=2
      result $? apb_reset_short "$build/logs/apb_reset_short.log" ;;

    lockstep_*) lockstep "${test#lockstep_}" ;;
    *)
      echo "mutants_31: unknown test $test"
      failed=$((failed + 1))
      ;;
  esac
done

echo "mutants_31: $passed passed, $failed failed"
[ $failed -eq 0 ]
