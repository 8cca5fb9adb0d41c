#!/usr/bin/env bash
# DAC tail after a dac_rst_n pulse, on release 3.2
# DAC_TAIL_PATCH=FILE plants a fault in a copy of the 3.2 sources first.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${DAC_TAIL_BUILD:-$root/build/dac_tail}
patch_file=${DAC_TAIL_PATCH:-}
jobs=2
bench=$root/g125_lp/tb/txeq_dac_tail_tb.sv
mkdir -p "$build"
build=$(realpath "$build")

give_up() {
  echo "dac_tail: $1"
  echo "dac_tail: 0 passed, 1 failed"
  echo "dac_tail: FAIL"
  exit 1
}

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# Take 3.2's sources, or a patched copy of them
mapfile -t names < <(cd "$root" && design_files g125_lp/design.json)
[ ${#names[@]} -gt 0 ] || give_up "cannot read the files of g125_lp/design.json"
for name in "${names[@]}"; do
  [ -f "$root/$name" ] || give_up "$name is missing (make eco-source writes build/eco/src)"
done
source_root=$root
if [ -n "$patch_file" ]; then
  patch_file=$(realpath "$patch_file")
  source_root=$build/patched
  rm -rf "$source_root"
  for name in "${names[@]}"; do
    mkdir -p "$source_root/$(dirname "$name")"
    cp "$root/$name" "$source_root/$name"
  done
  echo "dac_tail: planting $patch_file in a copy of 3.2's sources"
  patch -p1 -d "$source_root" < "$patch_file" || give_up "the patch does not apply"
fi

# Make a copy of the top that is built at 128 points
top_name=build/eco/src/rtl/txeq.sv
[ -f "$source_root/$top_name" ] || give_up "$top_name is missing"
mkdir -p "$build/wide"
wide=$build/wide/txeq.sv
sed -E 's/^(\s*parameter\s+int\s+FFT_POINTS\s*=\s*)64\b/\1128/' "$source_root/$top_name" > "$wide"
if [ "$(diff "$source_root/$top_name" "$wide" | grep -c '^>')" -ne 1 ] || ! grep -qE 'FFT_POINTS\s*=\s*128\b' "$wide"; then
  give_up "the copy of $top_name does not default FFT_POINTS to 128"
fi

# List the sources for each size
models=("$root"/model/cells/*.sv "$root"/model/macros/*.sv)
narrow_files=()
wide_files=()
for name in "${names[@]}"; do
  narrow_files+=("$source_root/$name")
  if [ "$name" = "$top_name" ]; then wide_files+=("$wide"); else wide_files+=("$source_root/$name"); fi
done
narrow_files+=("${models[@]}" "$bench")
wide_files+=("${models[@]}" "$bench")

runs=("64 244" "64 0" "64 400" "64 700" "128 244" "128 530")

run_one() {
  local points=$1 phase=$2 label work start status verdict left bound
  label=points_${points}_phase_$phase
  work=$build/run/$label
  rm -rf "$work"
  start=$(date +%s)
  if [ "$points" -eq 64 ]; then
    "$root/tools/unit_sim.sh" "$work" txeq_dac_tail_tb "+points=$points" "+dac_phase_ps=$phase" "${narrow_files[@]}" \
      > "$work.log" 2>&1
  else
    "$root/tools/unit_sim.sh" "$work" txeq_dac_tail_tb "+points=$points" "+dac_phase_ps=$phase" "${wide_files[@]}" \
      > "$work.log" 2>&1
  fi
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work.log" | tail -n 1)
  left=$(grep -o 'words left by offset.*' "$work.log" | tail -n 1)
  bound=$(grep -o 'words that left were due.*\|no word of a first burst left.*' "$work.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$work.log"; then
    echo "PASS $label ($(( $(date +%s) - start )) s) $left, $bound"
  else
    echo "FAIL $label ($(( $(date +%s) - start )) s, exit $status) ${verdict:-no verdict}, ${left:-no table}"
    grep -m 4 '^ERROR' "$work.log" | sed 's/^/    /'
  fi
}

echo "dac_tail: ${#runs[@]} runs, $jobs at a time, work in $build/run"
mkdir -p "$build/run"
results=$build/results.txt
: > "$results"
running=0
for entry in "${runs[@]}"; do
  # shellcheck disable=SC2086
  run_one $entry | tee -a "$results" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=$(grep -c '^PASS' "$results")
failed=$(( ${#runs[@]} - passed ))
echo "dac_tail: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "dac_tail: FAIL"
  exit 1
fi
