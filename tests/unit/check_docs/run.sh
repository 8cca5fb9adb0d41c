#!/usr/bin/env bash
# Docs check on planted errors
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
python=${PYTHON:-/usr/bin/python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# expect NAME STATUS FILE [TEXT]: run the check on FILE, compare the exit status and look for TEXT
expect() {
  local name=$1 want=$2 file=$3 text=${4:-}
  "$python" "$root/scripts/check_docs.py" "$file" > "$work/$name.out" 2>&1
  local got=$?
  if [ "$got" -ne "$want" ]; then
    echo "check_docs test: $name should exit $want, exit $got:"
    cat "$work/$name.out"
    failed=$((failed + 1))
  elif [ -n "$text" ] && ! grep -qF -- "$text" "$work/$name.out"; then
    echo "check_docs test: $name lacks \"$text\":"
    cat "$work/$name.out"
    failed=$((failed + 1))
  else
    echo "check_docs test: $name exits $want as it should"
  fi
}

# Copy a committed document
cp "$root/runs/r01-first-synthesis.rst" "$work/clean.rst"
expect clean 0 "$work/clean.rst" "check_docs: 1 files, 0 messages"

# Plant an undefined substitution after the title
sed '4i The planted gain is |planted|.\n' "$work/clean.rst" > "$work/substitution.rst"
expect substitution 1 "$work/substitution.rst" \
  "substitution.rst:4: (ERROR/3) Undefined substitution referenced: \"planted\"."

# Shorten the title underline, which is a warning only
sed '2s/=$//' "$work/clean.rst" > "$work/underline.rst"
expect underline 1 "$work/underline.rst" "underline.rst:2: (WARNING/2) Title underline too short."

# Drop the last cell of a list-table row
printf '%s\n' "Table" "=====" "" ".. list-table::" "" "   * - a" "     - b" "   * - c" "" > "$work/short_row.rst"
expect short_row 1 "$work/short_row.rst" "does not contain the same number of items"

expect missing 1 "$work/missing.rst" "cannot be read"

if [ $failed -ne 0 ]; then
  echo "check_docs test: $failed cases wrong"
  exit 1
fi
echo "check_docs test: PASS"
