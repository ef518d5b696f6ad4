#!/bin/bash
set -u
runs=${POWER_RUNS:-build/power}
out=${1:-build/tests/power}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

run() {
  wanted=$1
  name=$2
  shift 2
  "$@" > "$out/$name.txt" 2>&1
  status=$?
  if [ "$status" -eq "$wanted" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name ended with status $status, not $wanted (see $out/$name.txt)"
  fi
}

for run in workload virus; do
  for file in sim.log activity.vcd power.rpt annotation.rpt instances.tsv clock_nets.tsv; do
    if [ ! -s "$runs/$run/$file" ]; then
      echo "power tests: $runs/$run/$file is missing, run make power-ratio first"
      exit 1
    fi
  done
done

# Copies of the reports, one fault each
copy() {
  mkdir -p "$out/$1"
  for run in workload virus; do
    mkdir -p "$out/$1/$run"
    cp "$runs/$run"/{sim.log,power.rpt,annotation.rpt,instances.tsv,clock_nets.tsv} "$out/$1/$run/"
  done
}

copy no_total
sed -i '/^Total/d' "$out/no_total/virus/power.rpt"
copy bad_group
sed -i 's/^\(Combinational *\)[0-9.e+-]*/\1oops/' "$out/bad_group/workload/power.rpt"
copy bad_instance
echo "broken line" >> "$out/bad_instance/virus/instances.tsv"
copy unannotated
sed -i 's/^unannotated .*/unannotated     12/' "$out/unannotated/virus/annotation.rpt"
copy no_clock_nets
rm "$out/no_clock_nets/workload/clock_nets.tsv"
copy no_window
sed -i '/^POWER WINDOW/d' "$out/no_window/workload/sim.log"
copy no_pass
sed -i '/^BENCH PASS/d' "$out/no_pass/virus/sim.log"
mkdir -p "$out/no_dump"
cp "$runs/virus/sim.log" "$out/no_dump/"

# REPORTS
check() {
  python3 scripts/power_ratio.py --workload "$1" --virus "$2"
}
run 0 placed check "$runs/workload" "$runs/virus"
run 1 swapped check "$runs/virus" "$runs/workload"
run 2 no_total check "$out/no_total/workload" "$out/no_total/virus"
run 2 bad_group check "$out/bad_group/workload" "$out/bad_group/virus"
run 2 bad_instance check "$out/bad_instance/workload" "$out/bad_instance/virus"
run 2 unannotated check "$out/unannotated/workload" "$out/unannotated/virus"
run 2 no_clock_nets check "$out/no_clock_nets/workload" "$out/no_clock_nets/virus"
run 2 no_window check "$out/no_window/workload" "$out/no_window/virus"
run 2 no_pass check "$out/no_pass/workload" "$out/no_pass/virus"
run 2 no_folder check "$out/none" "$runs/virus"

# WHOLE CHECK
# The workload's dump given for both runs must give a ratio of 1 and fail.
run 1 workload_twice scripts/power_ratio.sh --def "$runs/design/mci.def" --workload-from "$runs/workload" \
  --virus-from "$runs/workload" --out "$out/twice"
if ! grep -qx 'virus_ratio 1.000' "$out/workload_twice.txt"; then
  failed=$((failed + 1))
  echo "workload_twice did not print virus_ratio 1.000 (see $out/workload_twice.txt)"
fi
run 2 no_dump scripts/power_ratio.sh --def "$runs/design/mci.def" --workload-from "$runs/workload" \
  --virus-from "$out/no_dump" --out "$out/no_dump_run"
run 2 no_def scripts/power_ratio.sh --def "$out/none.def" --out "$out/no_def_run"

echo "power tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
