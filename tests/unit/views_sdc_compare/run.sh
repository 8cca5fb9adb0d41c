#!/usr/bin/env bash
# SDC view comparison on planted faults
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
layout=${VIEW_SOURCE_DIR:-$root/build/flow/results/asap7/txeq/g125}
view=${VIEW_SDC:-$root/build/views/sdc/txeq_func.sdc}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
compare="python3 $root/scripts/views_sdc_compare.py"

# expect NAME fail|pass: run the comparison on the tables in $work/NAME
expect() {
  local name=$1 want=$2
  $compare --work "$work/$name" --modes func > "$work/$name.out" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -eq 1 ]; }; then
    echo "views_sdc_compare test: $name gives $want as it should"
  else
    echo "views_sdc_compare test: $name should $want, exit $got"
    cat "$work/$name.out"
    failed=$((failed + 1))
  fi
}

# table NAME SET LINES...: write one table with its header
table() {
  local name=$1 set=$2
  shift 2
  mkdir -p "$work/$name"
  printf 'port\tdirection\tsetup\thold\n' > "$work/$name/txeq_func_$set.tsv"
  printf '%s\n' "$@" >> "$work/$name/txeq_func_$set.tsv"
}

# Check the rules on written tables
echo "views_sdc_compare test: rules on written tables"
base=("a[0]	input	100.000	20.000" "y[0]	output	300.000	40.000" "r	input	-	-")
table same constraints "${base[@]}"
table same view "${base[@]}"
expect same pass
table rounding constraints "${base[@]}"
table rounding view "a[0]	input	100.050	19.950" "y[0]	output	300.050	40.000" "r	input	-	-"
expect rounding pass
table pessimistic_output constraints "${base[@]}"
table pessimistic_output view "a[0]	input	100.000	20.000" "y[0]	output	270.000	10.000" "r	input	-	-"
expect pessimistic_output pass
table pessimistic_input constraints "${base[@]}"
table pessimistic_input view "a[0]	input	99.000	20.000" "y[0]	output	300.000	40.000" "r	input	-	-"
expect pessimistic_input fail
table optimistic_output constraints "${base[@]}"
table optimistic_output view "a[0]	input	100.000	20.000" "y[0]	output	300.000	40.100" "r	input	-	-"
expect optimistic_output fail
table timed_once constraints "${base[@]}"
table timed_once view "a[0]	input	100.000	20.000" "y[0]	output	300.000	40.000" "r	input	5.000	-"
expect timed_once fail
table listed_once constraints "${base[@]}"
table listed_once view "a[0]	input	100.000	20.000" "y[0]	output	300.000	40.000"
expect listed_once fail
table unparsed constraints "${base[@]}"
table unparsed view "a[0]	input	100.000	20.000" "y[0]	output	300.000 40.000" "r	input	-	-"
expect unparsed fail
table missing constraints "${base[@]}"
expect missing fail

# Plant an optimistic input delay into a copy of the view
# The first -max input delay is made 50 ps smaller, so its ports arrive
# 50 ps early and their setup slack reads 50 ps too high.
echo "views_sdc_compare test: timing $view with one input delay 50 ps smaller"
for file in "$view" "$layout/6_final.def" "$layout/6_final.spef"; do
  test -f "$file" || { echo "views_sdc_compare test: $file is missing, run make views first"; exit 1; }
done
mkdir -p "$work/planted"
awk '!done && /^set_input_delay .* -max [0-9.]+ / {
  for (i = 1; i < NF; i++) if ($i == "-max") { $(i + 1) = sprintf("%.1f", $(i + 1) - 50); break }
  done = 1 } { print }' "$view" > "$work/planted/txeq_func.sdc"
planted=$(diff "$view" "$work/planted/txeq_func.sdc" | grep -c '^>')
if [ "$planted" -ne 1 ]; then
  echo "views_sdc_compare test: the fault changed $planted lines of the view, not one"
  exit 1
fi
diff "$view" "$work/planted/txeq_func.sdc" | sed 's/^/  /'

# Time the planted view and the mode's constraints, two sessions at once
for set in view constraints; do
  sdc=$work/planted/txeq_func.sdc
  [ $set = constraints ] && sdc=$root/constraints/g125/txeq_func.sdc
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config_g125.mk" \
    WORK_HOME="$work/flow_$set" FLOW_VARIANT=g125 NUM_CORES=4 OPENROAD_EXE=openroad run \
    RUN_SCRIPT="$root/flow/views_sdc_compare.tcl" RUN_LOG_NAME_STEM=views_sdc_compare_$set \
    VIEW_DEF="$layout/6_final.def" VIEW_SPEF="$layout/6_final.spef" VIEW_TIMED_SDC="$sdc" \
    VIEW_PORT_SLACKS="$work/planted/txeq_func_$set.tsv" VIEW_LIBERTY_DIR="$work/flow_$set/liberty" \
    > "$work/planted_$set.log" 2>&1 &
done
wait
for set in view constraints; do
  if ! grep -q "^views_sdc_compare: .* timed ports" "$work/planted_$set.log"; then
    echo "views_sdc_compare test: timing under the $set failed"
    tail -20 "$work/planted_$set.log"
    exit 1
  fi
done

# Expect a failure that names the planted ports' setup slack
expect planted fail
if grep -Eq 'FAIL func: \S+ setup slack differs by \+(49|50|51)\.' "$work/planted.out"; then
  echo "views_sdc_compare test: the planted fault is named"
  grep -E 'FAIL func: \S+ setup slack differs by \+(49|50|51)\.' "$work/planted.out" | head -3
else
  echo "views_sdc_compare test: no finding names a setup slack 50 ps too high"
  failed=$((failed + 1))
fi

if [ $failed -ne 0 ]; then
  echo "views_sdc_compare test: $failed cases wrong"
  exit 1
fi
echo "views_sdc_compare test: PASS"
