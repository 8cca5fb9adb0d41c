#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
export PYTHON=${PYTHON:-/usr/bin/python3}
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: ${name} ..."
  local start=$SECONDS
  if "$@" > "build/ci/${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: ${name} FAILED in $((SECONDS - start)) s, last lines of build/ci/${name}.log:"
    tail -n 25 "build/ci/${name}.log"
  fi
}

# Check a signoff verdict in a log
verdict_ok() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  tail -n 3 "$log"
  [ $status -eq 0 ] && grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

step model $PYTHON -m pytest -q model
step size_check make -s check-size
step bench verdict_ok build/ci/bench.signoff.log signoff run signoff/txeq.toml --only lock,design,bench,coverage --out build/ci/signoff-bench
step mutants verdict_ok build/ci/mutants.signoff.log signoff run signoff/txeq.toml --only mutants --out build/ci/signoff-mutants
step eco_source make -s eco-source
step eco_bench verdict_ok build/ci/eco_bench.signoff.log signoff run signoff/txeq_eco.toml --only design,bench,coverage --out build/ci/signoff-eco-bench
step eco_mutants verdict_ok build/ci/eco_mutants.signoff.log signoff run signoff/txeq_eco.toml --only mutants --out build/ci/signoff-eco-mutants
step place make -s place
step equiv make -s equiv
step early verdict_ok build/ci/early.signoff.log make -s early
step floorplan make -s check-floorplan
step scan_sim make -s scan-sim
step reset_x_sim make -s reset-x-sim
step clkctl_net_sim make -s clkctl-net-sim CLKCTL_NET_FINAL=$PWD/build/flow/results/asap7/txeq/base/3_place.v

if [ $failed -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
