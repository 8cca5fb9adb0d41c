#!/usr/bin/env bash
# Equivalence of a unit netlist with a reference
# Arguments: GOLDEN_DIR CANDIDATE_DIR JOB_DIR TOP ['key: value' ...]. The golden
# folder holds reference.v and libraries.txt (mutant_synth.tcl with -netlist 0,
# or lp_gated_unit_synth.tcl), the candidate folder unit.v and its stages or
# hints. Each extra argument is one line of the job and replaces the default of
# its key.
# Exit status is the checker's own: 0 equivalent, 1 not equivalent, 2 no answer.

set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: lp_unit_equiv.sh GOLDEN_DIR CANDIDATE_DIR JOB_DIR TOP ['key: value' ...]" >&2
  exit 5
fi
golden=$1
candidate=$2
job_arg=$3
top=$4
shift 4

for path in "$golden/reference.v" "$golden/libraries.txt" "$candidate/unit.v"; do
  if [ ! -f "$path" ]; then
    echo "unit_equiv: $path is missing" >&2
    exit 5
  fi
done

# Copy the inputs one folder below the working folder
# The checker refuses a path through a link and an input in its working folder.
mkdir -p "$job_arg"
job_dir=$(realpath "$job_arg")
work=$(dirname "$job_dir")
here=$(basename "$job_dir")
rm -rf "$job_dir"/{golden.v,golden.v.boxes,candidate.v,stages,equiv.*}
cp "$golden/reference.v" "$job_dir/golden.v"
if [ -f "$golden/reference.v.boxes" ]; then
  cp "$golden/reference.v.boxes" "$job_dir/golden.v.boxes"
else
  : > "$job_dir/golden.v.boxes"
fi
cp "$candidate/unit.v" "$job_dir/candidate.v"
# Take the hints of clock gating where synthesis wrote them, else the stages
hints=stages
[ -d "$candidate/hints" ] && hints=hints
if [ -d "$candidate/$hints" ]; then
  cp -al "$candidate/$hints" "$job_dir/stages"
fi

# Treat an x of the golden as a don't-care where its findings name one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\s' "$golden/reference.findings" 2>/dev/null; then
  golden_x=dont_care
fi
mapfile -t libraries < "$golden/libraries.txt"
libraries_line=$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')

# Write the defaults, then the caller's lines in their place
declare -A keys=(
  [mode]=strict
  [golden_x]=$golden_x
  [coarse_cells]=true
  [clock]="['clk']"
  [threads]=2
  [budget_wall_s]=600
)
order=(mode golden_x coarse_cells clock threads budget_wall_s)
for line in "$@"; do
  key=${line%%:*}
  value=${line#*:}
  [ -v "keys[$key]" ] || order+=("$key")
  keys[$key]=${value# }
done
if [ -d "$job_dir/stages" ]; then
  keys[hints]="['$here/stages']"
  order+=(hints)
fi
{
  echo "input_paths:"
  echo "  - ['$here/golden.v', '$here/golden.v.boxes']"
  echo "  - ['$here/candidate.v', '$here/golden.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$libraries_line]"
  for key in "${order[@]}"; do
    echo "$key: ${keys[$key]}"
  done
  echo "report_json: '$here/equiv.json'"
  echo "trace_vcd: '$here/equiv.vcd'"
} > "$job_dir/equiv.yaml"
grep -Ev '^(input_paths|  -|liberty_files|verilog_design)' "$job_dir/equiv.yaml" | sed "s/^/unit_equiv: $top job | /"

# Run the check, where only exit 0 is a pass
start=$SECONDS
(cd "$work" && eqcheck --config "$here/equiv.yaml") > "$job_dir/equiv.log" 2>&1
status=$?
grep -E 'Verdict|difference' "$job_dir/equiv.log" | tail -3 | sed "s/^/unit_equiv: /"
echo "unit_equiv: $top exit $status after $((SECONDS - start)) s, log $job_dir/equiv.log"
exit $status
