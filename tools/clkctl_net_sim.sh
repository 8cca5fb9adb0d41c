#!/bin/bash
# Clock controller simulation on a netlist
# Arguments: NETLIST [WORKDIR]
set -uo pipefail
root=$(realpath "$(dirname "$0")/..")
netlist=${1:?netlist missing}
workdir=${2:-$root/build/clknet/run}
mkdir -p "$workdir"

# CLKCTL_NET_BENCH names another bench with the module clkctl_net_tb (the
# 800 ps copy), relative to the project root
bench=${CLKCTL_NET_BENCH:-tb/clkctl_net_tb.sv}
case $bench in
  /*) ;;
  *) bench=$root/$bench ;;
esac
log=$workdir/clkctl_net.log

# Refuse a missing netlist rather than pass without a run
if [ ! -s "$netlist" ]; then
  echo "clkctl_net_sim: no netlist at $netlist"
  echo "BENCH FAIL" > "$log"
  exit 1
fi

# Run the bench through the netlist runner
echo "clkctl_net_sim: poppy on $(realpath "$netlist"), bench $bench, log in $log"
start=$SECONDS
SIM_THREADS=${SIM_THREADS:-4} bash "$root/tools/netlist_sim.sh" "$workdir" clkctl_net_tb \
  "$bench" "$netlist" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

# Show the progress lines and judge by the exit status and the verdict
grep '^clkctl_net: \|^  \|^BENCH' "$log"
if [ "$status" -eq 0 ] && tail -n 5 "$log" | grep -q '^BENCH PASS'; then
  echo "clkctl_net_sim: passed in ${seconds} s"
  exit 0
fi
echo "clkctl_net_sim: FAILED (exit ${status}) in ${seconds} s, last lines of ${log}:"
tail -n 15 "$log"
exit 1
