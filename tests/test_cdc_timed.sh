#!/bin/bash
set -uo pipefail
out=${1:-build/cdc_timed}
seconds=${CDC_TIMED_SECONDS:-600}
slots=${CDC_TIMED_JOBS:-4}
summary='^cdc-timed: [0-9]+ trials, [0-9]+ failed in [0-9]+ classes$'
passed=0
failed=0

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "cdc-timed: FOUR_STATE_SIM is not set"
  exit 1
fi
read -r -a simulator <<< "$FOUR_STATE_SIM"
if ! command -v "${simulator[0]}" > /dev/null; then
  echo "cdc-timed: the simulator ${simulator[0]} is not found"
  exit 1
fi

# Runs a bench on the RTL folder given and leaves the log in the case's folder. The bench is that of the
# configuration transfer unless a top is given, and a top that wraps another bench names both files. A fifth
# argument replaces the synchronizer's source and the rest are plusargs. The status is 0 for a pass, 1 for a run
# that ended with failing classes and 2 for a run without a verdict.
bench() {
  local name=$1
  local rtl=$2
  local top=${3:-mci_cfg_cdc_timed_tb}
  local files=${4:-tests/cdc/$top.sv}
  local sync=${5:-$rtl/mci_sync.sv}
  local work=$out/$name
  local status

  mkdir -p "$work"
  printf '%s\n' "$rtl/mci_pkg.sv" "$sync" "$rtl/mci_reset_sync.sv" "$rtl/mci_clock_gate.sv" "$rtl/mci_cfg_cdc.sv" \
    tb/cells/sg13g2_slgcp_1.sv $files > "$work/files.f"
  timeout "$seconds" "${simulator[@]}" -f "$work/files.f" --top "$top" --seed 1 "${@:6}" > "$work/sim.log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "cdc-timed: $name timed out after $seconds s"
    return 2
  fi
  if ! grep -Eq "$summary" "$work/sim.log"; then
    echo "cdc-timed: $name ended with status $status and no summary line"
    tail -n 5 "$work/sim.log"
    return 2
  fi
  grep -E '^cdc-timed: .*(runt window|clk phases)' "$work/sim.log"
  grep -E '^cdc-timed: (busy for|core_ready cleared) ' "$work/sim.log"
  grep -E 'cdc-timed: FAIL' "$work/sim.log" | sed 's/^.*cdc-timed: /cdc-timed: /'
  grep -E "$summary" "$work/sim.log"
  if [ "$status" -eq 0 ] && grep -Eq '^cdc-timed: [0-9]+ trials, 0 failed' "$work/sim.log" \
    && ! grep -q 'cdc-timed: FAIL' "$work/sim.log"; then
    return 0
  fi
  if [ "$status" -eq 1 ] && grep -q 'cdc-timed: FAIL' "$work/sim.log"; then
    return 1
  fi
  echo "cdc-timed: $name ended with status $status, which does not match its summary"
  return 2
}

# A bad copy must fail, and on the line given
bad_bench() {
  local name=$1
  local line=$2
  local what=$3
  local status

  shift 3
  bench "$name" "$@"
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "cdc-timed: the bench passes $what"
    return 1
  fi
  if [ "$status" -eq 2 ]; then
    return 1
  fi
  if ! grep -Eq "cdc-timed: FAIL .*$line" "$out/$name/sim.log"; then
    echo "cdc-timed: $what fails, but not on the expected line"
    return 1
  fi
}

# A plain run of a copy that only the late or skewed runs fail, shown for the record. Any verdict will do.
plain_bench() {
  local name=$1

  bench "$@"
  case $? in
    0) echo "cdc-timed: $name passes the plain bench" ;;
    1) echo "cdc-timed: $name fails the plain bench too" ;;
    *) return 1 ;;
  esac
}

# The synchronizers named, comma-separated, must each have resolved late at least once, and no other one
synchronizers=5

settled_late() {
  local name=$1
  local log=$out/$name/sim.log
  local instance
  local count

  if [ "$(grep -c '^cdc-timed: settling ' "$log")" -ne "$synchronizers" ]; then
    echo "cdc-timed: $name reports $(grep -c '^cdc-timed: settling ' "$log") synchronizers, not $synchronizers"
    return 1
  fi
  if [ "$(grep -Ec '^cdc-timed: settling [^ ]+: late,' "$log")" -ne "$(tr ',' '\n' <<< "$2" | wc -l)" ]; then
    echo "cdc-timed: $name has other synchronizers settling late than $2"
    return 1
  fi
  for instance in ${2//,/ }; do
    count=$(sed -En "s/^cdc-timed: settling [^ ]+\.$instance: late, .* ([0-9]+) resolved late$/\1/p" "$log")
    if [ -z "$count" ] || [ "$count" -eq 0 ]; then
      echo "cdc-timed: $name: $instance never settled late"
      return 1
    fi
    echo "cdc-timed: $name: $instance settled late at $count edges"
  done
}

# A run with the synchronizers named settling late must pass, and each of them must have settled late
late_bench() {
  local name=$1
  local syncs=$2

  shift 2
  bench "$name" "$@" "+sync_late=$syncs" || return 1
  settled_late "$name" "$syncs"
}

# A bad copy that the plain bench passes must fail a run with late synchronizers, on the line given
bad_late_bench() {
  local name=$1
  local syncs=$2
  local line=$3
  local what=$4

  shift 4
  bad_bench "$name" "$line" "$what" "$@" "+sync_late=$syncs" || return 1
  settled_late "$name" "$syncs"
}

# CASES
# Cases run in the background, CDC_TIMED_JOBS (4) at a time. Each leaves its report, exit status and time in its own
# folder, and the reports are printed in the order the cases were started.
cases=()

start_case() {
  local name=$1

  shift
  while [ "$(jobs -pr | wc -l)" -ge "$slots" ]; do
    wait -n
  done
  mkdir -p "$out/$name"
  rm -f "$out/$name/report.txt" "$out/$name/case_status" "$out/$name/case_seconds"
  cases+=("$name")
  (
    begin=$SECONDS
    "$@" > "$out/$name/report.txt" 2>&1
    echo $? > "$out/$name/case_status"
    echo $((SECONDS - begin)) > "$out/$name/case_seconds"
  ) &
}

# BAD COPIES
# The configuration request clears on the synchronizer output again, as in release 1.3.
no_filter_ready=0
rm -rf "$out/no_filter"
mkdir -p "$out/no_filter"
cp -r rtl "$out/no_filter/rtl"
sed -i 's/end else if (cfg_ack_taken) begin/end else if (cfg_ack_sync) begin/' "$out/no_filter/rtl/mci_cfg_cdc.sv"
if cmp -s rtl/mci_cfg_cdc.sv "$out/no_filter/rtl/mci_cfg_cdc.sv" \
  || grep -q 'else if (cfg_ack_taken)' "$out/no_filter/rtl/mci_cfg_cdc.sv"; then
  echo "cdc-timed: the filter could not be removed from the copy"
  failed=$((failed + 2))
else
  no_filter_ready=1
fi

# The core answers a status request again as soon as it leaves reset.
no_status_hold_ready=0
rm -rf "$out/no_status_hold"
mkdir -p "$out/no_status_hold"
cp -r rtl "$out/no_status_hold/rtl"
sed -i "s/ & (status_hold == 3'd0);/;/" "$out/no_status_hold/rtl/mci_cfg_cdc.sv"
if cmp -s rtl/mci_cfg_cdc.sv "$out/no_status_hold/rtl/mci_cfg_cdc.sv" \
  || grep -q "status_hold == 3'd0" "$out/no_status_hold/rtl/mci_cfg_cdc.sv"; then
  echo "cdc-timed: the status hold could not be removed from the copy"
  failed=$((failed + 1))
else
  no_status_hold_ready=1
fi

# DROPPED takes the core reset only in the first pclk cycle that the APB side sees it.
reset_first_cycle_ready=0
rm -rf "$out/reset_first_cycle"
mkdir -p "$out/reset_first_cycle"
cp -r rtl "$out/reset_first_cycle/rtl"
cat > "$out/reset_first_cycle/ready_before.sv" << 'EOF'

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= core_ready_sync;
    end
  end
EOF
sed -i -e 's/^  logic        core_in_reset;/&\n  logic        ready_before;/' \
  -e 's/assign core_in_reset = ~core_ready_sync;/assign core_in_reset = ~core_ready_sync \& ready_before;/' \
  -e "/^  assign core_in_reset = /r $out/reset_first_cycle/ready_before.sv" "$out/reset_first_cycle/rtl/mci_cfg_cdc.sv"
if grep -q 'core_in_reset = ~core_ready_sync & ready_before;' "$out/reset_first_cycle/rtl/mci_cfg_cdc.sv"; then
  reset_first_cycle_ready=1
else
  echo "cdc-timed: the copy that takes the core reset in its first cycle only could not be made"
  failed=$((failed + 3))
fi

# The core answers status requests three cycles after its reset instead of seven.
status_hold_three_ready=0
rm -rf "$out/status_hold_three"
mkdir -p "$out/status_hold_three"
cp -r rtl "$out/status_hold_three/rtl"
sed -i "s/status_hold <= 3'd7;/status_hold <= 3'd3;/" "$out/status_hold_three/rtl/mci_cfg_cdc.sv"
if grep -q "status_hold <= 3'd3;" "$out/status_hold_three/rtl/mci_cfg_cdc.sv"; then
  status_hold_three_ready=1
else
  echo "cdc-timed: the status hold could not be shortened in the copy"
  failed=$((failed + 2))
fi

# The APB side sees the core reset through two more flops, so DROPPED sets two pclk cycles later.
dropped_late_ready=0
rm -rf "$out/dropped_late"
mkdir -p "$out/dropped_late"
cp -r rtl "$out/dropped_late/rtl"
cat > "$out/dropped_late/ready_late.sv" << 'EOF'
  logic        core_ready_late;

  mci_sync u_core_ready_late (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (core_ready_sync),
    .sync_out (core_ready_late)
  );

  assign core_in_reset = ~core_ready_late;
EOF
sed -i -e "/^  assign core_in_reset = ~core_ready_sync;/r $out/dropped_late/ready_late.sv" \
  -e '/^  assign core_in_reset = ~core_ready_sync;/d' "$out/dropped_late/rtl/mci_cfg_cdc.sv"
if grep -q 'assign core_in_reset = ~core_ready_late;' "$out/dropped_late/rtl/mci_cfg_cdc.sv"; then
  dropped_late_ready=1
else
  echo "cdc-timed: the copy that sees the core reset two cycles late could not be made"
  failed=$((failed + 1))
fi

# The acknowledge filter takes cfg_ack straight from the core side, past its synchronizer.
filter_unsynchronized_ready=0
rm -rf "$out/filter_unsynchronized"
mkdir -p "$out/filter_unsynchronized"
cp -r rtl "$out/filter_unsynchronized/rtl"
sed -i 's/cfg_ack_seen <= cfg_ack_sync;/cfg_ack_seen <= cfg_ack;/' "$out/filter_unsynchronized/rtl/mci_cfg_cdc.sv"
if grep -q 'cfg_ack_seen <= cfg_ack;' "$out/filter_unsynchronized/rtl/mci_cfg_cdc.sv"; then
  filter_unsynchronized_ready=1
else
  echo "cdc-timed: the copy with an unsynchronized filter could not be made"
  failed=$((failed + 1))
fi

# STATUS TRANSFER
# Longest first, so the four slots stay full
status_files=tests/cdc/mci_status_cdc_timed_tb.sv
start_case status_double_slow bench status_double_slow rtl mci_status_cdc_timed_double_slow_tb \
  "$status_files tests/cdc/mci_status_cdc_timed_double_slow_tb.sv"
start_case status_double_fast bench status_double_fast rtl mci_status_cdc_timed_double_fast_tb \
  "$status_files tests/cdc/mci_status_cdc_timed_double_fast_tb.sv"
start_case status_rtl bench status_rtl rtl mci_status_cdc_timed_tb
start_case status_both bench status_both rtl mci_status_cdc_timed_both_tb \
  "$status_files tests/cdc/mci_status_cdc_timed_both_tb.sv"
start_case status_round2 bench status_round2 rtl mci_status_cdc_timed_round2_tb \
  "$status_files tests/cdc/mci_status_cdc_timed_round2_tb.sv"
if [ "$no_status_hold_ready" -eq 1 ]; then
  start_case no_status_hold bad_bench no_status_hold \
    'snapshot changed in the pclk period before its load, core reset cycle' 'the block without the status hold' \
    "$out/no_status_hold/rtl" mci_status_cdc_timed_tb
fi

# CONFIGURATION TRANSFER
# Release 1.2's reset tree, then the release 1.4 layout's
start_case rtl bench rtl rtl
if [ "$no_filter_ready" -eq 1 ]; then
  start_case no_filter bad_bench no_filter 'runt acknowledge ended the transfer, reset cycle 0,' \
    'the block without the filter' "$out/no_filter/rtl"
fi
layout_files="tests/cdc/mci_cfg_cdc_timed_tb.sv tests/cdc/mci_cfg_cdc_timed_release14_tb.sv"
start_case rtl_release14 bench rtl_release14 rtl mci_cfg_cdc_timed_release14_tb "$layout_files"
if [ "$no_filter_ready" -eq 1 ]; then
  start_case no_filter_release14 bad_bench no_filter_release14 'runt acknowledge ended the transfer, reset cycle 0,' \
    'the block without the filter, with the release 1.4 reset tree,' "$out/no_filter/rtl" \
    mci_cfg_cdc_timed_release14_tb "$layout_files"
fi

# LATE SETTLING
# A late synchronizer takes the value its input had 0.5 ns before each edge. The configuration bench allows BUSY up
# to 12 cycles in these runs. The status bench never commits, so the configuration request's synchronizers see no
# change there.
settling=tests/cdc/mci_sync_settling.sv
every_sync=u_cfg_req_sync,u_cfg_ack_sync,u_core_ready_sync,u_status_req_sync,u_status_ack_sync
status_syncs=u_status_req_sync,u_status_ack_sync,u_core_ready_sync
late_cases=(
  late_all                  mci_cfg_cdc_timed_tb           tests/cdc/mci_cfg_cdc_timed_tb.sv $every_sync
  late_all_release14        mci_cfg_cdc_timed_release14_tb "$layout_files"                  $every_sync
  status_late_all           mci_status_cdc_timed_tb        "$status_files"                  $status_syncs
  status_late_status_req    mci_status_cdc_timed_tb        "$status_files"                  u_status_req_sync
  status_late_status_ack    mci_status_cdc_timed_tb        "$status_files"                  u_status_ack_sync
  late_cfg_req              mci_cfg_cdc_timed_tb           tests/cdc/mci_cfg_cdc_timed_tb.sv u_cfg_req_sync
  late_cfg_ack              mci_cfg_cdc_timed_tb           tests/cdc/mci_cfg_cdc_timed_tb.sv u_cfg_ack_sync
  late_core_ready           mci_cfg_cdc_timed_tb           tests/cdc/mci_cfg_cdc_timed_tb.sv u_core_ready_sync
  late_cfg_req_release14    mci_cfg_cdc_timed_release14_tb "$layout_files"                  u_cfg_req_sync
  late_cfg_ack_release14    mci_cfg_cdc_timed_release14_tb "$layout_files"                  u_cfg_ack_sync
  late_core_ready_release14 mci_cfg_cdc_timed_release14_tb "$layout_files"                  u_core_ready_sync
)
for ((index = 0; index < ${#late_cases[@]}; index += 4)); do
  start_case "${late_cases[index]}" late_bench "${late_cases[index]}" "${late_cases[index + 3]}" rtl \
    "${late_cases[index + 1]}" "${late_cases[index + 2]}" "$settling"
done

# SKEW BETWEEN CORE_READY AND CFG_ACK
# core_ready clears 0, 1.0 and -0.7 ns after cfg_ack, from a reset net of its own, and the two skews run with the
# release 1.4 reset tree too.
skew_files="$layout_files tests/cdc/mci_cfg_cdc_timed_skew_tb.sv"
for skew in none late early late_release14 early_release14; do
  start_case "skew_$skew" bench "skew_$skew" rtl "mci_cfg_cdc_timed_skew_${skew}_tb" "$skew_files"
done

# COPIES THAT ONLY LATE OR SKEWED RUNS FAIL
# DROPPED taken in the first cycle only holds in the plain run, where the APB side never sees the core reset
# before the cut acknowledge. A late cfg_ack synchronizer and core_ready cleared 0.7 ns early must both fail it.
if [ "$reset_first_cycle_ready" -eq 1 ]; then
  start_case reset_first_cycle_late_cfg_ack bad_late_bench reset_first_cycle_late_cfg_ack u_cfg_ack_sync \
    'commit cleared by the core reset and not reported, reset cycle' 'DROPPED taken in the first cycle only' \
    "$out/reset_first_cycle/rtl" mci_cfg_cdc_timed_tb tests/cdc/mci_cfg_cdc_timed_tb.sv "$settling"
  start_case reset_first_cycle_skew_early bad_bench reset_first_cycle_skew_early \
    'commit cleared by the core reset and not reported, reset cycle' \
    'DROPPED taken in the first cycle only, with core_ready cleared early,' "$out/reset_first_cycle/rtl" \
    mci_cfg_cdc_timed_skew_early_tb "$skew_files"
  start_case reset_first_cycle plain_bench reset_first_cycle "$out/reset_first_cycle/rtl"
fi

# With both status synchronizers settling late, a capture lands in the pclk period before a load.
if [ "$status_hold_three_ready" -eq 1 ]; then
  start_case status_hold_three_late bad_late_bench status_hold_three_late "$status_syncs" \
    'snapshot changed in the pclk period before its load, core reset' 'a status hold of three cycles' \
    "$out/status_hold_three/rtl" mci_status_cdc_timed_tb "$status_files" "$settling"
  start_case status_hold_three plain_bench status_hold_three "$out/status_hold_three/rtl" mci_status_cdc_timed_tb
fi

# DROPPED two pclk cycles late
if [ "$dropped_late_ready" -eq 1 ]; then
  start_case dropped_late bad_bench dropped_late 'dropped set later than four pclk cycles after the core reset' \
    'DROPPED set two cycles late' "$out/dropped_late/rtl"
fi

# Filter fed past the synchronizer
if [ "$filter_unsynchronized_ready" -eq 1 ]; then
  start_case filter_unsynchronized bad_bench filter_unsynchronized \
    'request cleared before two successive samples of the acknowledge had passed the filter' \
    'the filter fed past its synchronizer' "$out/filter_unsynchronized/rtl"
fi

# The age check against a bound of five pclk cycles, which every status round exceeds
start_case status_age_bound bad_bench status_age_bound 'status copy older than 5 pclk cycles at its next load' \
  'an age bound shorter than a status round' rtl mci_status_cdc_timed_age_tb \
  "$status_files tests/cdc/mci_status_cdc_timed_age_tb.sv"

wait

for name in "${cases[@]}"; do
  cat "$out/$name/report.txt"
  if [ "$(cat "$out/$name/case_status" 2> /dev/null)" = 0 ]; then
    echo "cdc-timed: case $name passed in $(cat "$out/$name/case_seconds") s"
    passed=$((passed + 1))
  else
    echo "cdc-timed: case $name failed"
    failed=$((failed + 1))
  fi
done

echo "cdc-timed: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
