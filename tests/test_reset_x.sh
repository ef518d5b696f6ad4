#!/bin/bash
# The four-state reset check must pass on the RTL and fail on a copy whose output valid register has no reset.
set -uo pipefail
passed=0
failed=0

if scripts/reset_x.sh rtl build/reset_x > /dev/null; then
  passed=$((passed + 1))
else
  echo "reset-x: the RTL fails the check"
  failed=$((failed + 1))
fi

bad=build/reset_x_bad
rm -rf "$bad"
mkdir -p "$bad"
cp -r rtl "$bad/rtl"
if ! patch -s -d "$bad" -p1 < tests/cases/reset_x_unreset.patch; then
  echo "reset-x: the deliberate bug does not apply"
  failed=$((failed + 1))
elif scripts/reset_x.sh "$bad/rtl" "$bad/out" > /dev/null; then
  echo "reset-x: the check passes a register without reset"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "reset-x: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
