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
step eco_source make -s eco-source
step eco_bench verdict_ok build/ci/eco_bench.signoff.log signoff run signoff/txeq_eco.toml --only design,bench,coverage --out build/ci/signoff-eco-bench
step eco_extreme make -s extreme-sim EXTREME_DESIGN=build/eco/design.json
step r2_extreme_bench make -s r2-extreme-bench
step r2_bench verdict_ok build/ci/r2_bench.signoff.log signoff run signoff/txeq_r2.toml --only design,bench,coverage --out build/ci/signoff-r2-bench
step r2_mutants verdict_ok build/ci/r2_mutants.signoff.log signoff run signoff/txeq_r2.toml --only mutants --out build/ci/signoff-r2-mutants
step r2_extreme make -s extreme-sim
step r2_lockstep env LOCKSTEP_BUILD=$PWD/build/ci/lockstep sh tests/unit/lockstep/run.sh
step r2_fft_units env UNIT_RTL=r2/rtl UNIT_EXTREME=1 FFT_BUILD=$PWD/build/ci/fft_r2 sh tests/unit/fft/run.sh
step r2_dp_units env UNIT_RTL=r2/rtl UNIT_EXTREME=1 DP_BUILD=$PWD/build/ci/dp_r2 bash tests/unit/dp/run.sh verilator
step g125_bench verdict_ok build/ci/g125_bench.signoff.log signoff run signoff/txeq_g125.toml --only design,bench,coverage --out build/ci/signoff-g125-bench
step clip_pair env CLIP_PAIR_BUILD=$PWD/build/ci/clip_pair bash tests/unit/clip_pair/run.sh
step clkctl_sim_800 make -s clkctl-sim VARIANT=g125
step require_pass bash tests/unit/require_pass/run.sh
step g125_eco_source make -s g125-eco-source
step g125_eco_bench verdict_ok build/ci/g125_eco_bench.signoff.log signoff run signoff/txeq_g125_eco.toml --only design,bench,coverage --out build/ci/signoff-g125-eco-bench
step release_rtl env RELEASE_BUILD=$PWD/build/ci/release bash tests/unit/release/run.sh
step g125_eco_synth make -s $PWD/build/g125_eco/syn/txeq.v
step g125_eco_equiv make -s equiv-synth SYN_DIR=$PWD/build/g125_eco/syn
step docs $PYTHON scripts/check_docs.py
step docs_check bash tests/unit/check_docs/run.sh

# Release 3.0 through placement
G125=$PWD/build/flow/results/asap7/txeq/g125
step place make -s place VARIANT=g125
step equiv make -s g125-equiv
step early verdict_ok build/ci/early.signoff.log make -s early VARIANT=g125
step floorplan make -s check-floorplan VARIANT=g125
step spares python3 scripts/spare_list.py --def $G125/3_place.def --netlist $G125/3_place.v
step scan_sim make -s scan-sim VARIANT=g125 SIM_CHECK_DEF=$G125/3_place.def \
  SCAN_CHAIN_REPORT=$PWD/build/flow/reports/scan_chains_g125.txt
step reset_x_sim make -s reset-x-sim VARIANT=g125 SIM_CHECK_DEF=$G125/3_place.def \
  RTL_ROOT=$PWD RTL_DESIGN=g125/design.json
step clkctl_net_sim make -s clkctl-net-sim VARIANT=g125 SYN_DIR=$PWD/build/g125/syn \
  CLKCTL_NET_FINAL=$G125/3_place.v

# Release 3.2: benches, lockstep against 3.1, units, synthesis and equivalence, then placement
G125_LP=$PWD/build/flow/results/asap7/txeq/g125_lp
step release_bench_32 make -s release-bench-3.2
step g125_lp_bench verdict_ok build/ci/g125_lp_bench.signoff.log signoff run signoff/txeq_g125_lp.toml --only design,bench,coverage --out build/ci/signoff-g125-lp-bench
step release_rtl_32 env RELEASE_BUILD=$PWD/build/ci/release RELEASE_EXPECT=3.2 RELEASE_DESIGN=g125_lp/design.json bash tests/unit/release/run.sh
step lockstep_chip env LOCKSTEP_BUILD=$PWD/build/ci/lockstep_chip bash tests/unit/lockstep_chip/run.sh
step dac_tail env DAC_TAIL_BUILD=$PWD/build/ci/dac_tail bash tests/unit/dac_tail/run.sh
step mutants_32 env MUTANTS_32_BUILD=$PWD/build/ci/mutants_32 bash tests/unit/mutants_32/run.sh
step g125_lp_synth make -s $PWD/build/g125_lp/syn/txeq.v
step lp_units env LP_UNITS_CHIP=0 LP_UNITS_BUILD=$PWD/build/ci/lp_units bash tests/unit/lp_units/run.sh
step place_lp make -s place VARIANT=g125_lp
step early_lp verdict_ok build/ci/early_lp.signoff.log make -s early VARIANT=g125_lp
step floorplan_lp make -s check-floorplan VARIANT=g125_lp
step spares_lp python3 scripts/spare_list.py --def $G125_LP/3_place.def --netlist $G125_LP/3_place.v
step scan_sim_lp make -s scan-sim VARIANT=g125_lp SIM_CHECK_DEF=$G125_LP/3_place.def \
  SCAN_CHAIN_REPORT=$PWD/build/flow/reports/scan_chains_g125_lp.txt
step clkctl_net_sim_lp make -s clkctl-net-sim VARIANT=g125_lp SYN_DIR=$PWD/build/g125_lp/syn \
  CLKCTL_NET_FINAL=$G125_LP/3_place.v

if [ $failed -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ $failed -eq 0 ]
