#!/usr/bin/env bash
# Placed netlist equivalence

set -euo pipefail

if [ $# -ne 6 ] && [ $# -ne 7 ]; then
  echo "usage: equiv_place.sh ROOT NETLIST JOB_DIR STAGES FFT_POINTS THREADS [DESIGN_FILE]" >&2
  exit 5
fi
root=$(realpath "$1")
netlist=$2
points=$5
threads=$6
design=${7:-design.json}

# Check the inputs
for path in "$netlist" "$root/$design" "$4"; do
  if [ ! -e "$path" ]; then
    echo "equiv: $path is missing" >&2
    exit 5
  fi
done
netlist=$(realpath "$netlist")
stages=$(realpath "$4")

# Resolve the job folder
# eqcheck refuses a path through a link and an input in its working folder, so
# it runs in the real parent of the job folder and reads everything below it.
mkdir -p "$3"
job_dir=$(realpath "$3")
work=$(dirname "$job_dir")
here=$(basename "$job_dir")
rm -rf "$job_dir"/{reference.*,placed.v,stages,equiv.*}
echo "equiv: netlist $netlist"
echo "equiv: job in $job_dir"

# Collect the slow corner and the macro views, as synthesis reads them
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
lib_args=()
for library in "${libraries[@]}"; do
  lib_args+=(--lib "$library")
done

# Write the reference without scan_out
# The RTL ties scan_out to 0 and the layout drives it from the chain ends, so
# the port leaves both sides of the check.
mapfile -t sources < <(cd "$root" && python3 -c \
  'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
echo "equiv: reference of ${#sources[@]} source files at FFT_POINTS=$points"
(cd "$root" && gatesyn ref --top txeq -G "FFT_POINTS=$points" \
  "${lib_args[@]}" \
  --remove-port scan_out --findings "$job_dir/reference.findings" \
  -o "$job_dir/reference.v" "${sources[@]}") > "$job_dir/reference.log" 2>&1 || {
  tail -20 "$job_dir/reference.log"
  echo "equiv: FAIL the reference could not be written" >&2
  exit 4
}

# Treat an x of the RTL as a don't-care where the findings name one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\s' "$job_dir/reference.findings"; then
  golden_x=dont_care
fi
echo "equiv: golden_x $golden_x"

# Copy the netlist with scan_out turned into an internal wire
python3 - "$netlist" "$job_dir/placed.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+txeq\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equiv: the netlist has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("equiv: scan_out is declared %d times as a 16-bit output" % count)
open(sys.argv[2], "w").write(text)
EOF
echo "equiv: netlist copied with scan_out as a wire"

# Link the synthesis stages in as hints
cp -al "$stages" "$job_dir/stages"

# Write the job
# The wall budget is 20 minutes. A pass takes under a minute, and a netlist with
# one gate changed ended with no answer after 14 minutes.
# Hold scan_en at 0 so that every scan flop loads D. test_mode is left free
# because the clock muxes and reset bypasses that it drives are in both designs.
job=$job_dir/equiv.yaml
{
  echo "input_paths:"
  echo "  - ['$here/reference.v', '$here/reference.v.boxes']"
  echo "  - ['$here/placed.v', '$here/reference.v.boxes']"
  echo "verilog_design1_top: 'txeq'"
  echo "verilog_design2_top: 'txeq'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['dsp_clk', 'dac_clk', 'pclk', 'scan_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['$here/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1200"
  echo "report_json: '$here/equiv.json'"
} > "$job"

# Run the check, where only exit 0 is a pass
echo "equiv: running $job"
start=$SECONDS
set +e
(cd "$work" && eqcheck --config "$here/equiv.yaml") > "$job_dir/equiv.log" 2>&1
status=$?
set -e
grep -E 'Verdict|difference' "$job_dir/equiv.log" | tail -5 || true
echo "equiv: exit $status after $((SECONDS - start)) s, log $job_dir/equiv.log"
if [ $status -ne 0 ]; then
  echo "equiv: FAIL the placed netlist is not proved equal to the RTL" >&2
  exit 1
fi
echo "equiv: PASS"
