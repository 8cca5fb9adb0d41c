#!/usr/bin/env bash
# Datapath unit tests
# Usage: run.sh [verilator] [simulator], both when none is given.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${DP_BUILD:-$root/build/dp}
jobs=4
python=${PYTHON:-python3}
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

# Sources of each unit
sources() {
  case $1 in
    blk) echo rtl/txeq_blk.sv rtl/txeq_regfile_64x64.sv model/macros/fakeregfile_64x64.sv ;;
    eq) echo rtl/txeq_eq.sv rtl/txeq_mul_cs.sv rtl/txeq_booth_code.sv rtl/txeq_ram_64x28.sv model/macros/fakeram7_64x28.sv ;;
    rbuf) echo rtl/txeq_rbuf.sv rtl/txeq_regfile_64x64.sv model/macros/fakeregfile_64x64.sv ;;
    clip) echo rtl/txeq_clip.sv rtl/txeq_mul_cs.sv rtl/txeq_booth_code.sv ;;
    rchk) echo rtl/txeq_rchk.sv rtl/txeq_mul_cs.sv rtl/txeq_booth_code.sv ;;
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
step rsqrt_table "$python" "$here/gen_rsqrt_table.py" --check rtl/txeq_clip.sv

# Write the vectors
for unit in "${units[@]}"; do
  for points in 128 64; do
    step "vectors_${unit}_${points}" "$python" "$here/dp_vectors.py" "$unit" --points "$points" \
      --out "$build/vec/${unit}_${points}"
  done
done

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

# Run in the simulator through its hook
simulator_run() {
  local unit=$1
  local points=$2
  local params=()
  if sized "$unit"; then
    params=(FFT_POINTS=$points)
  fi
  tools/unit_sim.sh "$build/simulator/${unit}_${points}" "tb_$unit" "${params[@]}" \
    +dir="$build/vec/${unit}_${points}" "$here/tb_$unit.sv" $(sources "$unit")
}

for runner in "${runners[@]}"; do
  for unit in "${units[@]}"; do
    for points in 128 64; do
      step "${runner}_${unit}_${points}" "${runner}_run" "$unit" "$points"
    done
  done
done

if [ $failed -ne 0 ]; then
  echo "run.sh: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
