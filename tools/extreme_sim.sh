#!/bin/bash
# Extreme cases through the workload run of the top-level testbench
# Arguments: DESIGN_FILE WORKDIR [CASE...]. The testbench runs only the case
# names that it knows and reads tests/cases/NAME.hex from the folder it runs
# in, so each case is copied to tests/cases/workload.hex in a folder of its own.
set -uo pipefail
root=$(realpath "$(dirname "$0")/..")
design=$1
mkdir -p "$2"
workdir=$(realpath "$2")
shift 2
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  mapfile -t cases < <(cd "$root/tests/cases" && ls extreme_*.hex 2>/dev/null | sed 's/\.hex$//')
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "extreme_sim: no extreme case in tests/cases"
  exit 1
fi
threads=${SIM_THREADS:-4}

# List the design, the cell and macro models and the testbench
files=$workdir/files.f
(cd "$root" && python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))
print("\n".join(d["files"] + d["bench"]["files"]))' "$design") | while read -r name; do
  case $name in
    /*) echo "$name" ;;
    *) realpath "$root/$name" ;;
  esac
done > "$files" || { echo "extreme_sim: cannot read $design"; exit 1; }
ls "$root"/model/cells/*.sv "$root"/model/macros/*.sv >> "$files"
echo "extreme_sim: $design, ${#cases[@]} cases, work in $workdir"

# Run each case from its own folder
failed=()
for name in "${cases[@]}"; do
  run=$workdir/$name
  rm -rf "$run"
  mkdir -p "$run/tests/cases"
  if [ ! -f "$root/tests/cases/$name.hex" ]; then
    echo "extreme_sim: $name: no file tests/cases/$name.hex"
    failed+=("$name")
    continue
  fi
  cp "$root/tests/cases/$name.hex" "$run/tests/cases/workload.hex"
  (cd "$run" && poppy sim -f "$files" --top txeq_tb --seed 1 --threads "$threads" +test=workload) > "$run/sim.log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$run/sim.log" | tail -1)
  echo "extreme_sim: $name: ${verdict:-no verdict} (exit $status)"
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$run/sim.log"; then
    grep -m 5 '^ERROR' "$run/sim.log"
    failed+=("$name")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "extreme_sim: failed: ${failed[*]}"
  exit 1
fi
echo "extreme_sim: every case passed"
