#!/usr/bin/env bash
# RELEASE register tests
# Usage: run.sh [NETLIST]. Without a netlist the tests run on the RTL of RELEASE_DESIGN.
# RELEASE_EXPECT=3.0 expects the RELEASE tests to fail and the others to pass.
# RELEASE_EXPECT=3.2 runs a copy of the bench that expects 0x04E2_0302.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tb/release_tb.sv
design=${RELEASE_DESIGN:-g125_eco/design.json}
netlist=${1:-${RELEASE_NETLIST:-}}
expect=${RELEASE_EXPECT:-3.1}
build=${RELEASE_BUILD:-$root/build/release}
tests=${RELEASE_TESTS:-idle resets traffic apb_reset neighbours readback}
cd "$root" || exit 1

# Pick the source and check that it is there
if [ -n "$netlist" ]; then
  netlist=$(realpath "$netlist") || exit 1
  source=$netlist
  work=$build/netlist_$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
  echo "release: netlist $netlist"
else
  source=rtl
  label=$(dirname "$design")
  [ "$label" = . ] && label=top
  work=$build/rtl_${label//\//_}
  missing=$(python3 -c 'import json, os, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not os.path.exists(f)))' "$design") || exit 1
  if [ -n "$missing" ]; then
    echo "release: missing sources of $design: $missing"
    echo "release: make them first (make g125-eco-source for release 3.1)"
    exit 1
  fi
  echo "release: RTL of $design"
fi
case "$expect" in
  3.1) echo "release: every test must pass" ;;
  3.2) echo "release: every test must pass, with RELEASE at 0x04E2_0302" ;;
  3.0) echo "release: the RELEASE tests must fail and neighbours and readback pass, as on release 3.0" ;;
  *) echo "release: RELEASE_EXPECT must be 3.2, 3.1 or 3.0"; exit 1 ;;
esac
mkdir -p "$work"

# Make the 3.2 copy of the bench, which differs only in the value it expects
if [ "$expect" = 3.2 ]; then
  work=${work}_3.2
  mkdir -p "$work"
  sed "s/RELEASE_VALUE = 32'h04E2_0301;/RELEASE_VALUE = 32'h04E2_0302;/" "$bench" > "$work/release_tb.sv"
  if ! grep -q "RELEASE_VALUE = 32'h04E2_0302;" "$work/release_tb.sv"; then
    echo "release: FAIL, the bench's RELEASE_VALUE line was not found"
    exit 1
  fi
  bench=$work/release_tb.sv
fi

# Run each test in its own simulation, one thread each
unexpected=0
for test in $tests; do
  log=$work/$test.log
  start=$(date +%s.%N)
  SIM_THREADS=1 RTL_DESIGN=$design bash "$root/tools/netlist_sim.sh" "$work/sim" txeq_release_tb "$bench" "$source" \
    +test="$test" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  line=$(grep -E "^release_tb: $test (PASS|FAIL)" "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$line" = "release_tb: $test PASS" ]; then
    result=PASS
  else
    result=FAIL
  fi
  want=PASS
  if [ "$expect" = 3.0 ] && [ "$test" != neighbours ] && [ "$test" != readback ]; then want=FAIL; fi
  if [ $result = $want ]; then verdict="as expected"; else verdict="UNEXPECTED"; unexpected=$((unexpected + 1)); fi
  printf 'release: %-10s %s, exit %d, %.1f s, %s (%s)\n' "$test" "$result" "$status" "$seconds" "$verdict" "$log"
  grep -m 3 "ERROR" "$log" | sed 's/^/    /'
done

if [ $unexpected -ne 0 ]; then
  echo "release: FAIL, $unexpected tests ended otherwise than release $expect requires"
  exit 1
fi
echo "release: PASS, every test ended as release $expect requires"
