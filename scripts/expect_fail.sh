#!/bin/sh
# ------------------------------------------------------------------------------
# expect_fail.sh : a check must miss one named target on a bad input
# ------------------------------------------------------------------------------

pattern=$1
shift
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output" | grep -E "$pattern|(PASS|FAIL) \(|BENCH|^ERROR" 

# Status 1 is a miss. Status 2 means that the check could not run, which
# proves nothing about the fault.
if [ "$status" -ne 1 ]; then
  echo "BAD INPUT NOT CAUGHT: exit status $status, expected 1"
  exit 1
fi
if ! printf '%s\n' "$output" | grep -E "$pattern" | grep -q "FAIL"; then
  echo "BAD INPUT NOT CAUGHT: no failing line matches '$pattern'"
  exit 1
fi
echo "BAD INPUT CAUGHT: $pattern"
