#!/usr/bin/env bash
# Clip and recheck pair against release 2.0
# Usage: run.sh [verilator] [simulator], both when none is given.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

build=${CLIP_PAIR_BUILD:-$root/build/clip_pair}
design=${CLIP_PAIR_DESIGN:-g125/design.json}
override=${CLIP_PAIR_RTL:-}
reference=${CLIP_PAIR_REFERENCE:-r2/design.json}
depth=${CLIP_PAIR_DEPTH:-0}
cycles=${CLIP_PAIR_CYCLES:-300000}
seed=${CLIP_PAIR_SEED:-1}
sizes=${CLIP_PAIR_POINTS:-64 128}
push=${CLIP_PAIR_PUSH-push}
units=(clip rchk mul_cs booth_code)

runners=("$@")
if [ ${#runners[@]} -eq 0 ]; then
  runners=(verilator simulator)
fi

mkdir -p "$build/logs"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local log="$build/logs/$name.log"
  echo "clip_pair: $name"
  if "$@" > "$log" 2>&1 && grep -q "^clip_pair: PASS" "$log"; then
    passed=$((passed + 1))
    grep "^clip_pair: " "$log" | tail -n 9
    echo "clip_pair: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    if grep -q "^clip_pair: " "$log"; then
      grep "^clip_pair: " "$log" | tail -n 12
    else
      tail -n 10 "$log"
    fi
    echo "clip_pair: $name FAILED, log in $log"
  fi
}

# List the files that a design file names for the units
design_files() {
  python3 - "$1" "${units[@]}" <<'PY'
import json, os, sys
files = json.load(open(sys.argv[1]))["files"]
named = {os.path.basename(path): path for path in files}
for unit in sys.argv[2:]:
    name = f"txeq_{unit}.sv"
    if name not in named:
        sys.exit(f"clip_pair: {sys.argv[1]} names no {name}")
    print(named[name])
PY
}

# Take the candidate's files from its design file, or from the override folder
mapfile -t candidate < <(design_files "$design")
mapfile -t golden < <(design_files "$reference")
if [ ${#candidate[@]} -ne ${#units[@]} ] || [ ${#golden[@]} -ne ${#units[@]} ]; then
  echo "clip_pair: cannot read the sources from $design and $reference"
  echo "0 passed, 1 failed"
  exit 1
fi
for index in "${!units[@]}"; do
  if [ -n "$override" ] && [ -f "$override/txeq_${units[$index]}.sv" ]; then
    candidate[$index]=$override/txeq_${units[$index]}.sv
  fi
done
for path in "${candidate[@]}" "${golden[@]}"; do
  if [ ! -f "$path" ]; then
    echo "clip_pair: $path is missing (make eco-source writes build/eco/src)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "clip_pair: candidate ${candidate[*]}"
echo "clip_pair: reference from $reference, renamed: ${golden[*]}"

# Rename the reference units so that both pairs build into one bench
renamed=$(IFS='|'; echo "${units[*]}" | sed 's/|/\\|/g')
reference_files=()
for index in "${!units[@]}"; do
  copy=$build/txeq_${units[$index]}_ref.sv
  sed "s/\\btxeq_\\($renamed\\)\\b/txeq_\\1_ref/g" "${golden[$index]}" > "$copy"
  reference_files+=("$copy")
done

defines=()
if [ -n "$push" ]; then
  defines=(+define+CANDIDATE_PUSH="$push")
fi
sources=("$here/clip_pair_tb.sv" "${candidate[@]}" "${reference_files[@]}")
plusargs=(+cycles="$cycles" +seed="$seed")

# Build and run in Verilator
verilator_run() {
  local points=$1
  local dir=$build/verilator_$points
  verilator --binary --timing -Wno-fatal -j 4 --top-module clip_pair_tb -GPOINTS="$points" -GEXTRA_DEPTH="$depth" \
    "${defines[@]}" -Mdir "$dir" -o sim "${sources[@]}" && "$dir/sim" "${plusargs[@]}"
}

# Run in the simulator through its hook
simulator_run() {
  local points=$1
  tools/unit_sim.sh "$build/simulator_$points" clip_pair_tb POINTS="$points" EXTRA_DEPTH="$depth" \
    "${defines[@]}" "${plusargs[@]}" "${sources[@]}"
}

for runner in "${runners[@]}"; do
  for points in $sizes; do
    step "${runner}_${points}_depth_${depth}" "${runner}_run" "$points"
  done
done

if [ $failed -ne 0 ]; then
  echo "clip_pair: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
