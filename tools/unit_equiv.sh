#!/usr/bin/env bash
# Equivalence of a rewritten unit with its release 1.1 unit
# Arguments: GOLDEN_DIR CANDIDATE_DIR JOB_DIR [THREADS [WALL_SECONDS [MODE]]], where the first two are
# unit_synth.tcl results. The golden is the 1.1 unit's reference, the candidate the rewritten unit's netlist.

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: unit_equiv.sh GOLDEN_DIR CANDIDATE_DIR JOB_DIR [THREADS [WALL_SECONDS [MODE]]]" >&2
  exit 5
fi
threads=${4:-4}
wall=${5:-1800}
mode=${6:-settled}

# Check the inputs
for path in "$1/reference.v" "$1/reference.v.boxes" "$2/unit.v"; do
  if [ ! -f "$path" ]; then
    echo "unit_equiv: $path is missing" >&2
    exit 5
  fi
done
top=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$2/unit.v" | tail -1)
echo "unit_equiv: top $top, mode $mode"

# Copy the inputs one folder below the working folder
# The checker refuses a path through a link and an input in its working folder.
mkdir -p "$3"
job_dir=$(realpath "$3")
work=$(dirname "$job_dir")
here=$(basename "$job_dir")
rm -rf "$job_dir"/{golden.v,golden.v.boxes,candidate.v,equiv.*}
cp "$1/reference.v" "$job_dir/golden.v"
cp "$1/reference.v.boxes" "$job_dir/golden.v.boxes"
cp "$2/unit.v" "$job_dir/candidate.v"

# Treat an x of the golden as a don't-care where its findings name one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\s' "$1/reference.findings" 2>/dev/null; then
  golden_x=dont_care
fi

# List the slow corner and the macros, as synthesis reads them
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
for macro in fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28; do
  libraries+=("$lib_dir/$macro.lib")
done

# Write the job
{
  echo "input_paths:"
  echo "  - ['$here/golden.v', '$here/golden.v.boxes']"
  echo "  - ['$here/candidate.v', '$here/golden.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
  echo "mode: $mode"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: '$here/equiv.json'"
} > "$job_dir/equiv.yaml"

# Run the check, where only exit 0 is a pass
echo "unit_equiv: running $job_dir/equiv.yaml"
start=$SECONDS
set +e
(cd "$work" && eqcheck --config "$here/equiv.yaml") > "$job_dir/equiv.log" 2>&1
status=$?
set -e
tail -5 "$job_dir/equiv.log"
echo "unit_equiv: exit $status after $((SECONDS - start)) s, log $job_dir/equiv.log"
if [ $status -ne 0 ]; then
  echo "unit_equiv: FAIL $top is not proved equal to the golden" >&2
  exit 1
fi
echo "unit_equiv: PASS $top"
