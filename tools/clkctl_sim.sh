#!/bin/bash
# Clock controller simulation
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

# CLKCTL_DESIGN takes the controller and its cells from the files that a
# design file names (g125/design.json, say) in place of rtl/, CLKCTL_RTL swaps
# in another controller source, for checking the bench itself, and
# CLKCTL_BENCH names another bench with the module clkctl_tb (the 800 ps copy)
build=${CLKTB_BUILD:-$root/build/clktb}
mkdir -p "$build"
units=(txeq_clkctl txeq_clock_gate txeq_clock_mux txeq_reset_sync txeq_sync)
if [ -n "${CLKCTL_DESIGN:-}" ]; then
  echo "clkctl_sim: controller sources from ${CLKCTL_DESIGN}"
  mapfile -t unit_sources < <(python3 -c '
import json, os, sys
files = json.load(open(sys.argv[1]))["files"]
named = {os.path.basename(path)[:-3]: path for path in files if path.endswith(".sv")}
missing = [unit for unit in sys.argv[2:] if unit not in named]
if missing:
    sys.exit("clkctl_sim: the design file names no " + ", ".join(missing))
print("\n".join(named[unit] for unit in sys.argv[2:]))' "$CLKCTL_DESIGN" "${units[@]}")
  if [ ${#unit_sources[@]} -ne ${#units[@]} ]; then
    echo "clkctl_sim: cannot take the controller sources from ${CLKCTL_DESIGN}"
    exit 1
  fi
else
  unit_sources=("${units[@]/#/rtl/}")
  unit_sources=("${unit_sources[@]/%/.sv}")
fi
clkctl_rtl=$(realpath "${CLKCTL_RTL:-${unit_sources[0]}}")
bench=$(realpath "${CLKCTL_BENCH:-tb/clkctl_tb.sv}")

sources=("$clkctl_rtl")
for source in "${unit_sources[@]:1}"; do
  sources+=("$(realpath "$source")")
done
sources+=(
  "$root/model/cells/ICGx2_ASAP7_75t_SL.sv"
  "$root/model/cells/AO22x2_ASAP7_75t_SL.sv"
  "$bench"
)
failed=()

# Judge one run by its exit status and its last verdict line
verdict() {
  local name=$1
  local status=$2
  local log=$3
  local seconds=$4
  if [ "$status" -eq 0 ] && tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    echo "clkctl_sim: ${name} passed in ${seconds} s"
  else
    echo "clkctl_sim: ${name} FAILED (exit ${status}) in ${seconds} s, last lines of ${log}:"
    tail -n 15 "$log"
    failed+=("$name")
  fi
}

echo "clkctl_sim: controller source ${clkctl_rtl}"
echo "clkctl_sim: bench ${bench}"

# Build and run in Verilator
echo "clkctl_sim: verilator build"
start=$SECONDS
rm -rf "$build/verilator"
if ! command -v verilator > /dev/null; then
  echo "clkctl_sim: verilator not found" > "$build/verilator.log"
  status=127
elif ! verilator --binary --timing -j 2 --timescale 1ps/1fs -Wno-fatal -Wno-ZERODLY \
    --top-module clkctl_tb -Mdir "$build/verilator" -o clkctl_tb \
    "${sources[@]}" > "$build/verilator_build.log" 2>&1; then
  tail -n 30 "$build/verilator_build.log" > "$build/verilator.log"
  status=1
else
  echo "clkctl_sim: verilator run"
  "$build/verilator/clkctl_tb" > "$build/verilator.log" 2>&1
  status=$?
fi
verdict verilator "$status" "$build/verilator.log" $((SECONDS - start))

# Compile and run in the simulator
echo "clkctl_sim: poppy sim"
start=$SECONDS
mkdir -p "$build/poppy"
if ! command -v poppy > /dev/null; then
  echo "clkctl_sim: poppy not found" > "$build/poppy.log"
  status=127
else
  (cd "$build/poppy" && poppy sim --top clkctl_tb --timescale 1ps/1fs --threads 1 --build-threads 2 \
    --cache "$build/poppy/cache" "${sources[@]}") > "$build/poppy.log" 2>&1
  status=$?
fi
verdict poppy "$status" "$build/poppy.log" $((SECONDS - start))

if [ ${#failed[@]} -ne 0 ]; then
  echo "clkctl_sim: failed runs: ${failed[*]}"
  exit 1
fi
echo "clkctl_sim: both simulators report BENCH PASS"
