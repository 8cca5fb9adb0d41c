#!/usr/bin/env bash
# Equivalence of the clock-gated release 3.2 netlist with its RTL
# Arguments: SYN_DIR WORK_DIR [THREADS [WALL_SECONDS [NETLIST ['key: value' ...]]]].
# SYN_DIR is the synthesis folder of tools/synth_lp.tcl and is only read. The job
# runs on a copy in WORK_DIR/syn, so that the report and log land there.
# NETLIST, if not empty, takes the place of the synthesized txeq.v in the copy.
# Each further argument is a job line that replaces the line of its key.
# Exit status is the checker's own: 0 equivalent, 1 not equivalent, 2 no answer.

set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: lp_gated_equiv.sh SYN_DIR WORK_DIR [THREADS [WALL_SECONDS [NETLIST ['key: value' ...]]]]" >&2
  exit 5
fi
syn_dir=$(realpath "$1")
threads=${3:-2}
wall=${4:-}
netlist=${5:-}
extra=("${@:6}")

for path in "$syn_dir/equiv.yaml" "$syn_dir/txeq.v" "$syn_dir/reference.v" "$syn_dir/hints/hints.lec"; do
  if [ ! -f "$path" ]; then
    echo "gated_equiv: $path is missing" >&2
    exit 5
  fi
done

# Copy the synthesis folder below the working folder
# The checker refuses a path through a link and an input in its working folder,
# and the job writes its report beside the netlist.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/syn"
cp -r "$syn_dir" "$work/syn"
rm -f "$work/syn"/equiv.{json,log,rc}
echo "gated_equiv: copy of $syn_dir in $work/syn"
if [ -n "$netlist" ]; then
  cp "$netlist" "$work/syn/txeq.v"
  echo "gated_equiv: netlist $netlist in place of txeq.v"
fi

# Check that the job lists every clock port of the top
job=$work/syn/equiv.yaml
clocks=$(sed -n 's/^clock: *\[\(.*\)\]/\1/p' "$job" | tr -d "' " | tr ',' ' ')
missing=0
for port in $(grep -oE '^\s*input\s+\w*clk\b' "$work/syn/txeq.v" | awk '{print $2}'); do
  if [[ " $clocks " != *" $port "* ]]; then
    echo "gated_equiv: clock port $port is not in the job" >&2
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 5
echo "gated_equiv: clocks $clocks"

# Point the job at the hints folder and add the keys that hints.lec asks for
# Synthesis writes the job with the stages alone; the hints folder holds them
# and the clock gates' moves.
needed=$(sed -n 's/^# the job needs \(.*\)$/\1/p' "$work/syn/hints/hints.lec")
sed -i "s|^hints: .*|hints: ['syn/hints']|" "$job"
sed -i "s|^threads: .*|threads: $threads|" "$job"
if [ -n "$wall" ]; then
  sed -i "s|^budget_wall_s: .*|budget_wall_s: $wall|" "$job"
fi
if [ -n "$needed" ]; then
  while IFS= read -r pair; do
    key=${pair%%:*}
    sed -i "/^$key:/d" "$job"
    echo "$pair" >> "$job"
    echo "gated_equiv: added '$pair' from hints.lec"
  done <<< "$(echo "$needed" | tr ',' '\n' | sed 's/^ *//')"
fi
for pair in "${extra[@]}"; do
  key=${pair%%:*}
  sed -i "/^$key:/d" "$job"
  echo "$pair" >> "$job"
  echo "gated_equiv: added '$pair'"
done
grep -v '^liberty_files' "$job" | sed 's/^/gated_equiv: job | /'

# Run the check in the parent of the copy, where only exit 0 is a pass
start=$SECONDS
(cd "$work" && eqcheck --config syn/equiv.yaml) > "$work/syn/equiv.log" 2>&1
status=$?
echo $status > "$work/syn/equiv.rc"
grep -E 'Verdict|difference|budget' "$work/syn/equiv.log" | tail -4 | sed 's/^/gated_equiv: /'
echo "gated_equiv: exit $status after $((SECONDS - start)) s, log $work/syn/equiv.log"
exit $status
