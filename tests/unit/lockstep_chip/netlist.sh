#!/usr/bin/env bash
# Routed 3.2 netlist in lockstep with 3.1's
# Usage: netlist.sh [NEW_NETLIST [OLD_NETLIST [TEST ...]]]; the workload case by default.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lockstep_chip
results=$root/build/flow/results/asap7/txeq
new=${1:-$results/g125_lp/6_final.v}
old=${2:-$results/g125_eco/6_final.v}
shift $(( $# > 2 ? 2 : $# ))
tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(case_workload)
build=${LOCKSTEP_NETLIST_BUILD:-$root/build/lockstep_chip/netlist}
threads=${SIM_THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$build"
build=$(realpath "$build")

for path in "$new" "$old"; do
  if [ ! -s "$path" ]; then
    echo "lockstep_netlist: FAIL $path is missing"
    exit 1
  fi
done

# Map every cell onto its RVT model and rename 3.1's top
echo "lockstep_netlist: 3.2 $new against 3.1 $old"
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$new" > "$build/new.v"
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /; s/^module txeq *\(/module r31_txeq (/' "$old" > "$build/old.v"
if ! grep -q '^module r31_txeq (' "$build/old.v"; then
  echo "lockstep_netlist: FAIL no module txeq in $old"
  exit 1
fi
{
  ls "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v
  echo "$build/new.v"
  echo "$build/old.v"
  ls "$root"/model/macros/*.sv
  echo "$here/lockstep_chip_tb.sv"
} > "$build/files.f"

# Run each test
failed=0
for test in "${tests[@]}"; do
  work=$build/$test
  rm -rf "$work"
  mkdir -p "$work"
  ln -s "$root/tests" "$work/tests"
  start=$(date +%s)
  (cd "$work" && poppy sim -f "$build/files.f" --top lockstep_chip_tb --timescale 1ps/1ps -nospecify --seed 1 \
    --threads "$threads" +test="$test") > "$work/sim.log" 2>&1
  status=$?
  verdict=$(grep -E '^LOCKSTEP (PASS|FAIL)' "$work/sim.log" | tail -n 1)
  if [ $status -eq 0 ] && [[ $verdict == "LOCKSTEP PASS"* ]]; then
    echo "lockstep_netlist: PASS $test ($(( $(date +%s) - start )) s) ${verdict#LOCKSTEP PASS }"
  else
    failed=$((failed + 1))
    echo "lockstep_netlist: FAIL $test (exit $status) ${verdict:-no verdict}, log in $work/sim.log"
    grep -m 3 -E 'MISMATCH|ERROR|Error|error' "$work/sim.log" | sed 's/^/    /'
  fi
done
[ $failed -eq 0 ] && echo "lockstep_netlist: PASS" || { echo "lockstep_netlist: FAIL, $failed tests"; exit 1; }
