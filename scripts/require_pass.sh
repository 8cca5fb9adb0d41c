#!/usr/bin/env bash
# Pass only on SIGNOFF PASS: read a sign-off run's output and fail unless its
# verdict, the last line that is not blank, is SIGNOFF PASS. The
# sign-off returns success for SIGNOFF OPEN and SIGNOFF PARTIAL too, which a
# released build must not take as a pass.
# Usage: require_pass.sh LOG
set -uo pipefail

log=${1:?usage: require_pass.sh LOG}
if [ ! -s "$log" ]; then
  echo "require_pass: no sign-off output in $log"
  exit 1
fi
verdict=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1 | sed 's/[[:space:]]*$//')
# The verdict line reads "SIGNOFF PASS NAME: N passed; ..."
if ! [[ $verdict =~ ^SIGNOFF\ PASS(\ |$) ]]; then
  echo "require_pass: the verdict in $log is '$verdict', and a released build needs SIGNOFF PASS"
  exit 1
fi
echo "require_pass: $verdict"
