#!/usr/bin/env bash
# Equivalence of a design scope with its mutant
# Arguments: GOLDEN_DIR CANDIDATE_DIR JOB_DIR, where both folders come from mutant_synth.tcl.
# Settings from the environment: EQUIV_TOP, EQUIV_CLOCKS, EQUIV_MODE (settled or reset),
# EQUIV_RESET (port=value list), EQUIV_RESET_CYCLES, EQUIV_WALL, EQUIV_THREADS, EQUIV_UNSET.
# Registers that no reset sets power up at a fixed unknown value and run through the reset by
# default. chosen_after_reset lets the checker pick them after the reset, which frees the
# synchronizer stages that a long reset flushes and so finds runs that the chip cannot make.

set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: mutant_equiv.sh GOLDEN_DIR CANDIDATE_DIR JOB_DIR" >&2
  exit 5
fi
top=${EQUIV_TOP:?mutant_equiv: EQUIV_TOP is not set}
clocks=${EQUIV_CLOCKS:-clk}
mode=${EQUIV_MODE:-settled}
reset=${EQUIV_RESET:-}
reset_cycles=${EQUIV_RESET_CYCLES:-2}
wall=${EQUIV_WALL:-900}
threads=${EQUIV_THREADS:-4}
unset_registers=${EQUIV_UNSET:-fixed}

# Check the inputs
for path in "$1/reference.v" "$1/libraries.txt" "$2/unit.v"; do
  if [ ! -f "$path" ]; then
    echo "mutant_equiv: $path is missing" >&2
    exit 5
  fi
done

# Copy the inputs one folder below the working folder
# The checker refuses a path through a link and an input in its working folder.
mkdir -p "$3"
job_dir=$(realpath "$3")
work=$(dirname "$job_dir")
here=$(basename "$job_dir")
rm -rf "$job_dir"/{golden.v,golden.v.boxes,candidate.v,stages,equiv.*}
cp "$1/reference.v" "$job_dir/golden.v"
if [ -f "$1/reference.v.boxes" ]; then
  cp "$1/reference.v.boxes" "$job_dir/golden.v.boxes"
else
  : > "$job_dir/golden.v.boxes"
fi
cp "$2/unit.v" "$job_dir/candidate.v"
if [ -d "$2/stages" ]; then
  cp -al "$2/stages" "$job_dir/stages"
fi

# Treat an x of the golden as a don't-care where its findings name one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\s' "$1/reference.findings" 2>/dev/null; then
  golden_x=dont_care
fi

quote_list() {
  printf "'%s', " "$@" | sed 's/, $//'
}
mapfile -t libraries < "$1/libraries.txt"
read -r -a clock_list <<< "$clocks"

# Write the job
{
  echo "input_paths:"
  echo "  - ['$here/golden.v', '$here/golden.v.boxes']"
  echo "  - ['$here/candidate.v', '$here/golden.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(quote_list "${libraries[@]}")]"
  echo "mode: $mode"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(quote_list "${clock_list[@]}")]"
  if [ ${#clock_list[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "unset_registers: $unset_registers"
  if [ -n "$reset" ]; then
    echo "reset: {$(echo "$reset" | sed 's/ \+/, /g; s/=/: /g')}"
    echo "reset_cycles: $reset_cycles"
  fi
  if [ -d "$job_dir/stages" ]; then
    echo "hints: ['$here/stages']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: '$here/equiv.json'"
  echo "trace_vcd: '$here/equiv.vcd'"
} > "$job_dir/equiv.yaml"

# Run the check, where only exit 0 is a pass
echo "mutant_equiv: $top, mode $mode, clocks $clocks, wall $wall s"
start=$SECONDS
(cd "$work" && eqcheck --config "$here/equiv.yaml") > "$job_dir/equiv.log" 2>&1
status=$?
echo "mutant_equiv: exit $status after $((SECONDS - start)) s, log $job_dir/equiv.log"
exit $status
