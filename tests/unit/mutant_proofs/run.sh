#!/usr/bin/env bash
# Equivalence proofs of the surviving mutants
# Usage: run.sh [NAME ...], with the names of jobs.txt; all jobs but the planted one by default.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1

build=${MUTANT_PROOFS_BUILD:-$root/build/mutant_proofs}
design=${MUTANT_PROOFS_DESIGN:-g125/design.json}
jobs=$here/jobs.txt
expected=$here/expected.txt
threads=${MUTANT_PROOFS_THREADS:-4}
mkdir -p "$build"

names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  mapfile -t names < <(awk '!/^#/ && NF && $1 !~ /^planted/ {print $1}' "$jobs")
fi

# Copy the design's sources to a folder, with an optional patch applied
copy_sources() {
  local folder=$1
  local patch_file=${2:-}
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 - "$design" "$folder" <<'PY' || return 1
import json, os, shutil, sys
for path in json.load(open(sys.argv[1]))["files"]:
    if not os.path.isfile(path):
        sys.exit(f"mutant_proofs: {path} is missing")
    target = os.path.join(sys.argv[2], path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copy(path, target)
PY
  if [ -n "$patch_file" ]; then
    patch -s -p1 -d "$folder" < "$patch_file" || return 1
  fi
}

# List a copied folder's sources, the valid-beat views and, if asked, the macro models
source_list() {
  python3 - "$design" "$1" <<'PY'
import json, os, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(os.path.join(sys.argv[2], path))
PY
  echo "$here/valid_masks.sv"
  if [ "$2" = model ]; then
    ls "$root"/model/macros/*.sv
  fi
}

verdict_of() {
  case $1 in
    0) echo PROVED ;;
    1) echo DISPROVED ;;
    2) echo UNDECIDED ;;
    *) echo "ERROR($1)" ;;
  esac
}

matched=0
mismatched=0
for name in "${names[@]}"; do
  row=$(awk -v name="$name" '$1 == name' "$jobs")
  if [ -z "$row" ]; then
    echo "mutant_proofs: no job $name in $jobs"
    mismatched=$((mismatched + 1))
    continue
  fi
  read -r _ patch top clocks mode resets cycles wall macros <<< "$row"
  work=$build/$name
  log=$work/run.log
  mkdir -p "$work"
  echo "mutant_proofs: $name on $top, building"

  # Build the golden reference and the mutant netlist
  status=0
  copy_sources "$work/golden_src" && copy_sources "$work/mutant_src" "$root/$patch" || status=5
  if [ $status -eq 0 ]; then
    mapfile -t golden_files < <(source_list "$work/golden_src" "$macros")
    mapfile -t mutant_files < <(source_list "$work/mutant_src" "$macros")
    models=0
    [ "$macros" = model ] && models=1
    parameters=()
    [ "$top" = txeq_ifft ] && parameters=(-parameters FFT_POINTS=64)
    common=(-top "$top" -clocks "${clocks//,/ }" -threads "$threads" -models $models "${parameters[@]}")
    gatesyn tools/mutant_synth.tcl "${common[@]}" -netlist 0 -out "$work/golden" \
      -files "${golden_files[*]}" > "$work/golden.log" 2>&1 || status=5
    gatesyn tools/mutant_synth.tcl "${common[@]}" -netlist 1 -out "$work/mutant" \
      -files "${mutant_files[*]}" > "$work/mutant.log" 2>&1 || status=5
  fi

  # Prove the mutant equal to the golden
  if [ $status -eq 0 ]; then
    echo "mutant_proofs: $name, checking (wall $wall s)"
    EQUIV_TOP=$top EQUIV_CLOCKS=${clocks//,/ } EQUIV_MODE=$mode EQUIV_RESET=${resets//,/ } \
      EQUIV_RESET_CYCLES=$cycles EQUIV_WALL=$wall EQUIV_THREADS=$threads \
      tools/mutant_equiv.sh "$work/golden" "$work/mutant" "$work/job" > "$log" 2>&1
    status=$?
  else
    echo "mutant_proofs: $name could not be built, see $work/*.log"
  fi

  verdict=$(verdict_of $status)
  want=$(awk -v name="$name" '$1 == name {print $2}' "$expected" 2>/dev/null)
  line=$(grep -E 'Verdict|verdict|equivalent|difference' "$work/job/equiv.log" 2>/dev/null | tail -1)
  if [ "$verdict" = "$want" ]; then
    matched=$((matched + 1))
    echo "mutant_proofs: $name $verdict as expected | $line"
  else
    mismatched=$((mismatched + 1))
    echo "mutant_proofs: $name $verdict, expected ${want:-nothing} | $line"
  fi
done

echo "mutant_proofs: ${matched} passed, ${mismatched} failed"
[ $mismatched -eq 0 ]
