#!/usr/bin/env bash
# Mutant tests of release 3.2
# Usage: run.sh [--mutant NAME] [TEST ...]. MUTANT=NAME does the same as --mutant.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1

design=${MUTANTS_32_DESIGN:-g125_lp/design.json}
patches=${MUTANTS_32_PATCHES:-$root/tests/cases/mutants_32}
build=$(realpath -m "${MUTANTS_32_BUILD:-$root/build/mutants_32}")
seeds=${MUTANTS_32_SEEDS:-1 2 3}
mutant=${MUTANT:-}

if [ "${1:-}" = "--mutant" ]; then
  mutant=${2:?run.sh: --mutant needs a patch name}
  shift 2
fi

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(regs_handshake blk_macro_clock mute_priming macro_clock)
fi

mkdir -p "$build/logs"
passed=0
failed=0

# Record one result
result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "mutants_32: $2 PASS"
  else
    failed=$((failed + 1))
    echo "mutants_32: $2 FAIL (log in $3)"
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
        sys.exit(f"mutants_32: {path} is missing (make VARIANT=g125 g125-eco-source writes build/eco/src)")
    target = os.path.join(sys.argv[2], path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copy(path, target)
PY
  if [ -n "$patch_file" ]; then
    if [ ! -f "$patch_file" ]; then
      echo "mutants_32: no patch $patch_file"
      return 1
    fi
    patch -s -p1 -d "$folder" < "$patch_file" || return 1
    echo "mutants_32: applied $(basename "$patch_file") in $folder"
  fi
}

# List sources of a copied folder by file name
sources_named() {
  local folder=$1
  shift
  python3 - "$design" "$folder" "$@" <<'PY'
import json, os, sys
for path in json.load(open(sys.argv[1]))["files"]:
    if os.path.basename(path) in sys.argv[3:]:
        print(os.path.join(sys.argv[2], path))
PY
}

# Take the sources under test, patched when a mutant is named
candidate=$build/candidate
if [ -n "$mutant" ]; then
  copy_sources "$candidate" "$patches/$mutant.patch" || { echo "mutants_32: cannot make the mutant $mutant"; exit 1; }
else
  copy_sources "$candidate" || exit 1
  echo "mutants_32: committed sources of $design"
fi

# Count the macro clock edges of the three wrappers against their accesses
macro_clock() {
  local wrappers
  mapfile -t wrappers < <(sources_named "$candidate" txeq_regfile_64x64.sv txeq_regfile_32x46.sv txeq_ram_64x28.sv)
  local status=0
  local log
  for seed in $seeds; do
    log=$build/logs/macro_clock_$seed.log
    echo "mutants_32: macro_clock, seed $seed"
    tools/unit_sim.sh "$build/macro_clock_sim" macro_clock_tb +seed="$seed" "${wrappers[@]}" \
      model/cells/ICGx1_ASAP7_75t_SL.sv model/macros/fakeregfile_64x64.sv model/macros/fakeregfile_32x46.sv \
      model/macros/fakeram7_64x28.sv "$here/macro_clock_tb.sv" > "$log" 2>&1 \
      && grep -q "^macro_clock_tb: PASS" "$log" || status=1
    grep -m 3 -E "^macro_clock_tb: (EDGES|WRONG READ)" "$log" | sed 's/^/    /'
  done
  result $status macro_clock "$build/logs/macro_clock_*.log"
}

# Run the register block under reloads at 800 ps and 889 ps, each seed at its own dsp_clk phase
regs_handshake() {
  local regs
  mapfile -t regs < <(sources_named "$candidate" txeq_sync.sv txeq_regs_apb.sv txeq_regs_dsp.sv txeq_regs.sv)
  local status=0
  local log
  for seed in $seeds; do
    for period in 800 889; do
      log=$build/logs/regs_handshake_${seed}_$period.log
      echo "mutants_32: regs_handshake, seed $seed, dsp_clk $period ps"
      tools/unit_sim.sh "$build/regs_handshake_sim" regs_handshake_tb +seed="$seed" +dsp_period_ps="$period" \
        +dsp_phase_ps=$((seed * 173 % period)) "${regs[@]}" "$here/regs_handshake_tb.sv" > "$log" 2>&1 \
        && grep -q "^regs_handshake_tb: PASS" "$log" || status=1
      grep -m 3 "^regs_handshake_tb: ERROR" "$log" | sed 's/^/    /'
    done
  done
  result $status regs_handshake "$build/logs/regs_handshake_*.log"
}

# Count the macro clock edges of the block builder against the accesses it needs
blk_macro_clock() {
  local units
  mapfile -t units < <(sources_named "$candidate" txeq_regfile_64x64.sv txeq_blk.sv)
  local status=0
  local log
  for seed in $seeds; do
    log=$build/logs/blk_macro_clock_$seed.log
    echo "mutants_32: blk_macro_clock, seed $seed"
    tools/unit_sim.sh "$build/blk_macro_clock_sim" blk_macro_clock_tb +seed="$seed" "${units[@]}" \
      model/cells/ICGx1_ASAP7_75t_SL.sv model/macros/fakeregfile_64x64.sv "$here/blk_macro_clock_tb.sv" > "$log" 2>&1 \
      && grep -q "^blk_macro_clock_tb: PASS" "$log" || status=1
    grep -m 3 "^blk_macro_clock_tb: EDGES" "$log" | sed 's/^/    /'
    grep "held reset" "$log" | sed 's/^/    /'
  done
  result $status blk_macro_clock "$build/logs/blk_macro_clock_*.log"
}

# Mute priming on the chip RTL, with the bench of release 3.1 on these sources
mute_priming() {
  local log=$build/logs/mute_priming.log
  local mutant_option=()
  [ -n "$mutant" ] && mutant_option=(--mutant "$mutant")
  echo "mutants_32: mute_priming, chip RTL at 800 ps"
  MUTANTS_31_DESIGN=$design MUTANTS_31_PATCHES=$patches MUTANTS_31_BUILD=$build/mute_priming \
    tests/unit/mutants_31/run.sh "${mutant_option[@]}" mute_priming > "$log" 2>&1
  local status=$?
  grep -m 3 "^    mute_tb: ERROR" "$log"
  result $status mute_priming "$log"
}

for test in "${tests[@]}"; do
  case "$test" in
    macro_clock) macro_clock ;;
    regs_handshake) regs_handshake ;;
    blk_macro_clock) blk_macro_clock ;;
    mute_priming) mute_priming ;;
    *)
      echo "mutants_32: unknown test $test"
      failed=$((failed + 1))
      ;;
  esac
done

echo "mutants_32: $passed passed, $failed failed"
[ $failed -eq 0 ]
