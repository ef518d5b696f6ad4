#!/bin/sh
set -u
times=$1
step=$2
shift 2
mkdir -p "$(dirname "$times")"
echo "ci: $step: $*"
start=$(date +%s)
"$@"
status=$?
seconds=$(($(date +%s) - start))
printf '%s\t%s\t%s\n' "$step" "$seconds" "$status" >> "$times"
echo "ci: $step ended with status $status after $seconds s"
exit "$status"
