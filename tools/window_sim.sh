#!/bin/bash
# Activity in a time window
# Arguments: WORKDIR TOP TESTBENCH SOURCE ACTIVITY FROM_PS TO_PS [+plusargs]
set -euo pipefail
root=$(realpath "$(dirname "$0")/..")
mkdir -p "$1"
workdir=$(realpath "$1")
top=$2
testbench=$3
source=$4
activity=$(realpath -m "$5")
from=$6
to=$7
shift 7
status=$workdir/status.txt
rm -f "$status" "$activity"

# Link the case files, because the testbench reads them from the current folder
ln -sfn "$root/tests" "$workdir/tests"

# Stop the run at the window end, so that the activity covers the window alone
echo "window_sim: activity of $top.dut from $from ps to $to ps into $activity"
set +e
bash "$root/tools/netlist_sim.sh" "$workdir" "$top" "$testbench" "$source" \
  --activity "$activity" --activity-scope "$top.dut" --activity-from "$from" \
  -timeout "$to" --status "$status" --status-ended "$@"
code=$?
set -e

# Pass a run that the time limit ended, and nothing else that exits nonzero
ended=$(tail -n 1 "$status" 2>/dev/null || true)
echo "window_sim: exit $code, ended by: ${ended:-no status}"
if [ "$code" -ne 0 ] && [ "$ended" = "timeout $to" ] && [ -s "$activity" ]; then
  echo "window_sim: WINDOW END $to"
  exit 0
fi
if [ "$code" -eq 0 ]; then
  echo "window_sim: the bench ended before $to ps"
fi
exit 1
