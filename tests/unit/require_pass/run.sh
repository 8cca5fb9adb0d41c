#!/usr/bin/env bash
# The pass-only gate of the release targets on written sign-off outputs:
# it passes SIGNOFF PASS alone and fails on every other ending
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# expect NAME STATUS LINES...: write the lines as a log and check the exit status
expect() {
  local name=$1 want=$2
  shift 2
  printf '%s\n' "$@" > "$work/$name.log"
  bash "$root/scripts/require_pass.sh" "$work/$name.log" > "$work/$name.out" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    echo "require_pass test: $name gives $want as it should"
  else
    echo "require_pass test: $name should $want, exit $got: $(cat "$work/$name.out")"
    failed=$((failed + 1))
  fi
}

# The verdict lines as the sign-off writes them
expect pass pass "PASS  goals        4 of 4 items passed, 0 s" \
  "SIGNOFF PASS txeq_r2: 29 passed; not applicable: lock, frozen, antenna, levels, record"
expect pass_bare pass "SIGNOFF PASS"
expect pass_blank_end pass "SIGNOFF PASS txeq: 31 passed" "" "  "
expect open fail "FAIL  goals        3 of 4 items passed, 0 s" \
  "SIGNOFF OPEN txeq_r2 (not signed off): 28 passed; open: goals"
expect partial fail "SIGNOFF PARTIAL txeq_r2 (not signed off): 2 passed; not run: lock, design"
expect fail fail "SIGNOFF FAIL txeq_r2 (not signed off): 28 passed; failed: power"
expect error fail "SIGNOFF ERROR txeq_r2: the configuration cannot be read"
expect pass_then_open fail "SIGNOFF PASS txeq_r2: 29 passed" "SIGNOFF OPEN txeq_r2 (not signed off): 28 passed"
expect pass_in_middle fail "SIGNOFF PASS txeq_r2: 29 passed" "make: *** [Makefile:1: signoff] Error 1"
expect passing_word fail "SIGNOFF PASSING txeq_r2"
expect empty fail ""
: > "$work/missing.log"; rm -f "$work/missing.log"
if bash "$root/scripts/require_pass.sh" "$work/missing.log" > /dev/null 2>&1; then
  echo "require_pass test: a missing log passed"
  failed=$((failed + 1))
else
  echo "require_pass test: a missing log fails as it should"
fi

if [ $failed -ne 0 ]; then
  echo "require_pass test: $failed cases wrong"
  exit 1
fi
echo "require_pass test: PASS"
