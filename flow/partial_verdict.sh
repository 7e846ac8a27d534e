#!/bin/bash
# Verdict of a sign-off run on a few checks
#
# Usage: flow/partial_verdict.sh OUTPUT CHECKS
# OUTPUT is what `signoff run --only CHECKS` printed, CHECKS a comma-separated
# list. Such a run ends in SIGNOFF PARTIAL, never PASS, so this passes only
# when every named check has its PASS line and no check failed.

set -uo pipefail
output=$1
checks=$2
if [[ ! -s $output ]]; then
  echo "partial_verdict: FAIL, $output is missing or empty"
  exit 1
fi
if ! grep -q "^SIGNOFF " "$output"; then
  echo "partial_verdict: FAIL, $output has no SIGNOFF line"
  exit 1
fi
status=0
for check in ${checks//,/ }; do
  if grep -q "^PASS  *$check " "$output"; then
    echo "partial_verdict: $check passed"
  else
    echo "partial_verdict: FAIL, $check has no PASS line"
    status=1
  fi
done
if grep -q "^FAIL" "$output"; then
  echo "partial_verdict: FAIL, $(grep -c '^FAIL' "$output") checks failed"
  status=1
fi
exit $status
