#!/usr/bin/env bash
# Whole-chip lockstep of release 3.2 against 3.1
# The dac_tail run expects 3.1 to send a DAC tail late after a dac_rst_n pulse,
# which 3.2 drops.
# LOCKSTEP_PATCH=FILE plants a fault in a copy of the 3.2 sources first.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lockstep_chip
build=${LOCKSTEP_BUILD:-$root/build/lockstep_chip}
threads=${SIM_THREADS:-1}
jobs=${LOCKSTEP_JOBS:-2}
patch_file=${LOCKSTEP_PATCH:-}
mkdir -p "$build"
build=$(realpath "$build")

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# Make 3.1's sources if they are missing
if [ ! -d "$root/build/g125_eco/src/rtl" ]; then
  echo "lockstep_chip: making 3.1's sources"
  (cd "$root" && make VARIANT=g125 g125-eco-source) || { echo "lockstep_chip: FAIL cannot make 3.1's sources"; exit 1; }
fi

# Rename 3.1's modules
rm -rf "$build/r31"
mapfile -t old_files < <(cd "$root" && design_files g125_eco/design.json)
(cd "$root" && python3 "$here/rename.py" --prefix r31_ --out "$build/r31" "${old_files[@]}") \
  || { echo "lockstep_chip: FAIL cannot rename 3.1's modules"; exit 1; }

# Take 3.2's sources, or a patched copy of them
mapfile -t new_files < <(cd "$root" && design_files g125_lp/design.json)
new_root=$root
if [ -n "$patch_file" ]; then
  patch_file=$(realpath "$patch_file")
  new_root=$build/patched
  rm -rf "$new_root"
  for name in "${new_files[@]}"; do
    mkdir -p "$new_root/$(dirname "$name")"
    cp "$root/$name" "$new_root/$name"
  done
  echo "lockstep_chip: planting $patch_file in a copy of 3.2's sources"
  patch -p1 -d "$new_root" < "$patch_file" || { echo "lockstep_chip: FAIL the patch does not apply"; exit 1; }
fi

# List the sources
files=$build/files.f
{
  for name in "${new_files[@]}"; do echo "$new_root/$name"; done
  ls "$build"/r31/*.sv "$root"/model/cells/*.sv "$root"/model/macros/*.sv
  echo "$here/lockstep_chip_tb.sv"
} > "$files"

# Tests: name, plusargs and parameters
tests=()
for name in workload dr1 dr2 dr3 dr4 framing resets scan; do tests+=("case_$name|+test=case_$name|"); done
for name in $(cd "$root/tests/cases" && ls extreme_*.hex | sed 's/\.hex$//'); do tests+=("case_$name|+test=case_$name|"); done
for seed in 1 2 3 4 5 6; do tests+=("random_$seed|+test=random +seed=$seed|"); done
tests+=("mute_clip|+test=mute_clip|" "apb_reset|+test=apb_reset|" "resets|+test=resets|")
tests+=("resets_phase|+test=resets +dac_phase_ps=530 +seed=5|" "scan_en|+test=scan_en|-G QUIET_TWIN=1")
tests+=("dac_tail|+test=dac_tail +dac_phase_ps=244|")

run_test() {
  local label=$1 plusargs=$2 options=$3 seed=1 work start status verdict
  work=$build/run/$label
  rm -rf "$work"
  mkdir -p "$work"
  ln -s "$root/tests" "$work/tests"
  case $plusargs in *+seed=*) seed=${plusargs##*+seed=}; seed=${seed%% *} ;; esac
  start=$(date +%s)
  # shellcheck disable=SC2086
  (cd "$work" && poppy sim -f "$files" --top lockstep_chip_tb --seed "$seed" --threads "$threads" $options $plusargs) \
    > "$work/sim.log" 2>&1
  status=$?
  verdict=$(grep -E '^LOCKSTEP (PASS|FAIL)' "$work/sim.log" | tail -n 1)
  if [ $status -eq 0 ] && [[ $verdict == "LOCKSTEP PASS"* ]]; then
    echo "PASS $label ($(( $(date +%s) - start )) s) ${verdict#LOCKSTEP PASS test=* }"
  else
    echo "FAIL $label ($(( $(date +%s) - start )) s, exit $status) ${verdict:-no verdict}"
    grep -m 3 -E 'MISMATCH|ERROR|Error|error' "$work/sim.log" | sed 's/^/    /'
  fi
}

echo "lockstep_chip: ${#tests[@]} tests, $jobs at a time, $threads threads each, work in $build/run"
start=$(date +%s)
results=$build/results.txt
: > "$results"
running=0
for entry in "${tests[@]}"; do
  IFS='|' read -r label plusargs options <<< "$entry"
  run_test "$label" "$plusargs" "$options" | tee -a "$results" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "lockstep_chip: $passed passed, $failed failed, $(( $(date +%s) - start )) s${patch_file:+, fault $patch_file}"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#tests[@]}" ]
