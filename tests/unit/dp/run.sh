#!/usr/bin/env bash
# Datapath unit tests
# Usage: run.sh [verilator] [simulator], both when none is given.
# UNIT_RTL=DIR takes each module from DIR where it has one, UNIT_EXTREME=1 adds the extreme vectors.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${DP_BUILD:-$root/build/dp}
jobs=4
python=${PYTHON:-python3}
unit_rtl=${UNIT_RTL:-rtl}
extreme=${UNIT_EXTREME:-0}
cd "$root"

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
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "run.sh: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "run.sh: $name FAILED, last lines of $log:"
    tail -n 15 "$log"
  fi
}

# Take a module from UNIT_RTL where that folder has it
pick() {
  local name
  for name in "$@"; do
    if [ -f "$unit_rtl/$name" ]; then echo "$unit_rtl/$name"; else echo "rtl/$name"; fi
  done
}

# Sources of each unit
sources() {
  case $1 in
    blk) echo $(pick txeq_blk.sv txeq_regfile_64x64.sv) model/macros/fakeregfile_64x64.sv ;;
    eq) echo $(pick txeq_eq.sv txeq_mul_cs.sv txeq_booth_code.sv txeq_ram_64x28.sv) model/macros/fakeram7_64x28.sv ;;
    rbuf) echo $(pick txeq_rbuf.sv txeq_regfile_64x64.sv) model/macros/fakeregfile_64x64.sv ;;
    clip) echo $(pick txeq_clip.sv txeq_mul_cs.sv txeq_booth_code.sv) ;;
    rchk) echo $(pick txeq_rchk.sv txeq_mul_cs.sv txeq_booth_code.sv) ;;
  esac
}

# Units that take the transform size
sized() {
  case $1 in
    blk | eq | rbuf) return 0 ;;
    *) return 1 ;;
  esac
}

units=(blk eq rbuf clip rchk)
if [ "$unit_rtl" != rtl ]; then
  echo "run.sh: units from $unit_rtl where it has them, from rtl otherwise"
  for unit in "${units[@]}"; do
    echo "run.sh: $unit: $(sources "$unit")"
  done
fi

# Lint every unit, at both sizes where it takes one
for unit in "${units[@]}"; do
  if sized "$unit"; then
    for points in 128 64; do
      step "lint_${unit}_${points}" verilator --lint-only -Wall -GFFT_POINTS=$points \
        --top-module "txeq_$unit" $(sources "$unit")
    done
  else
    step "lint_${unit}" verilator --lint-only -Wall --top-module "txeq_$unit" $(sources "$unit")
  fi
done

# Check the reciprocal table against its generator
step rsqrt_table "$python" "$here/gen_rsqrt_table.py" --check "$(pick txeq_clip.sv)"

# Write the vectors
for unit in "${units[@]}"; do
  for points in 128 64; do
    step "vectors_${unit}_${points}" "$python" "$here/dp_vectors.py" "$unit" --points "$points" \
      --out "$build/vec/${unit}_${points}"
  done
done

# Extreme vectors, with UNIT_EXTREME=1
extreme_units=(eq rbuf clip rchk)
if [ "$extreme" = 1 ]; then
  for unit in "${extreme_units[@]}"; do
    for points in 128 64; do
      step "vectors_${unit}_${points}_extreme" "$python" "$here/dp_vectors.py" "$unit" --points "$points" \
        --extreme --out "$build/vec/${unit}_${points}_extreme"
    done
  done
fi

# Build and run in Verilator
verilator_run() {
  local unit=$1
  local points=$2
  local dir="$build/verilator/${unit}_${points}"
  local params=()
  if sized "$unit"; then
    params=(-GFFT_POINTS=$points)
  fi
  mkdir -p "$dir"
  verilator --binary --timing -j $jobs --top-module "tb_$unit" "${params[@]}" -Mdir "$dir" -o sim \
    "$here/tb_$unit.sv" $(sources "$unit") && "$dir/sim" +dir="$build/vec/${unit}_${points}"
}

# Run the Verilator build again on the extreme vectors
verilator_extreme_run() {
  local unit=$1
  local points=$2
  "$build/verilator/${unit}_${points}/sim" +dir="$build/vec/${unit}_${points}_extreme"
}

# Run in the simulator through its hook
simulator_run() {
  local unit=$1
  local points=$2
  local vectors=${3:-${unit}_${points}}
  local params=()
  if sized "$unit"; then
    params=(FFT_POINTS=$points)
  fi
  tools/unit_sim.sh "$build/simulator/$vectors" "tb_$unit" "${params[@]}" \
    +dir="$build/vec/$vectors" "$here/tb_$unit.sv" $(sources "$unit")
}

simulator_extreme_run() {
  simulator_run "$1" "$2" "${1}_${2}_extreme"
}

for runner in "${runners[@]}"; do
  for unit in "${units[@]}"; do
    for points in 128 64; do
      step "${runner}_${unit}_${points}" "${runner}_run" "$unit" "$points"
    done
  done
  if [ "$extreme" = 1 ]; then
    for unit in "${extreme_units[@]}"; do
      for points in 128 64; do
        step "${runner}_${unit}_${points}_extreme" "${runner}_extreme_run" "$unit" "$points"
      done
    done
  fi
done

if [ $failed -ne 0 ]; then
  echo "run.sh: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
