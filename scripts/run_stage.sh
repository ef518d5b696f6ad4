#!/bin/sh
set -u
stage=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s.%N)
seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
printf '%s\t%s\t%s\n' "$stage" "$seconds" "$status" >> "$(dirname "$log")/runtimes.tsv"
if [ "$status" -ne 0 ]; then
  tail -n 30 "$log" >&2
  echo "$stage failed with status $status, see $log" >&2
  exit "$status"
fi
# Objects that a constraint names and the design lacks are only warnings to the tools.
if grep -q -E 'STA-0363|STA-0366|STA-0471' "$log"; then
  grep -E 'STA-0363|STA-0366|STA-0471' "$log" | head -n 5 >&2
  echo "$stage: a constraint matches nothing, see $log" >&2
  exit 1
fi
echo "$stage done in $seconds s"
