#!/bin/bash
# Activity runs in poppy
# Arguments: WORKDIR TOP TESTBENCH SOURCE ACTIVITY FROM_PS [+plusargs]
# SOURCE is a netlist or the word rtl. ACTIVITY is the SAIF file to write,
# counted from FROM_PS on, for the instance dut of TOP.
set -euo pipefail
root=$(realpath "$(dirname "$0")/..")
mkdir -p "$1"
workdir=$(realpath "$1")
top=$2
testbench=$3
source=$4
activity=$(realpath -m "$5")
from=$6
shift 6

# Link the case files, because the testbench reads them from the current folder
ln -sfn "$root/tests" "$workdir/tests"

echo "power_sim: activity of $top.dut from $from ps into $activity"
exec bash "$root/tools/netlist_sim.sh" "$workdir" "$top" "$testbench" "$source" \
  --activity "$activity" --activity-scope "$top.dut" --activity-from "$from" "$@"
