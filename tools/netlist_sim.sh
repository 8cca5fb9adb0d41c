#!/bin/bash
# Netlist and RTL runs in poppy
# Arguments: WORKDIR TOP TESTBENCH SOURCE [+plusargs]
# SOURCE is a netlist, or the word rtl for the sources of design.json, in
# RTL_ROOT if it is set. RTL_DESIGN names another design file in that folder.
set -euo pipefail
root=$(realpath "$(dirname "$0")/..")
mkdir -p "$1"
workdir=$(realpath "$1")
top=$2
testbench=$(realpath "$3")
source=$4
shift 4
threads=${SIM_THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
files=$workdir/files.f
options=(--top "$top" --timescale 1ps/1ps --seed 1 --threads "$threads" --build-threads "$threads"
  --cache "$workdir/cache")

# List the RTL and its cell models
if [ "$source" = rtl ]; then
  design=${RTL_DESIGN:-design.json}
  echo "netlist_sim: RTL of $design"
  python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/" + sys.argv[2]))["files"]))' \
    "${RTL_ROOT:-$root}" "$design" > "$files"
  ls "$root"/model/cells/*.sv >> "$files"
else
  # Map every cell onto its RVT name, because the kit ships RVT models only
  # and the LVT and SLVT cells have the same functions
  echo "netlist_sim: netlist $(realpath "$source")"
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$source" > "$workdir/netlist.v"
  ls "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v > "$files"
  echo "$workdir/netlist.v" >> "$files"
  options+=(-nospecify)
fi

# Add the macro models and the testbench
ls "$root"/model/macros/*.sv >> "$files"
echo "$testbench" >> "$files"

# Compile and run
echo "netlist_sim: poppy sim --top $top in $workdir"
cd "$workdir"
exec poppy sim -f "$files" "${options[@]}" "$@"
