#!/bin/bash
set -uo pipefail
out=${1:-build/cdc_timed}
seconds=${CDC_TIMED_SECONDS:-600}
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
# configuration transfer unless a top is given, and a top that wraps another bench names both files. The status
# is 0 for a pass, 1 for a run that ended with failing classes and 2 for a run without a verdict.
bench() {
  local name=$1
  local rtl=$2
  local top=${3:-mci_cfg_cdc_timed_tb}
  local files=${4:-tests/cdc/$top.sv}
  local work=$out/$name
  local status

  mkdir -p "$work"
  printf '%s\n' "$rtl/mci_pkg.sv" "$rtl/mci_sync.sv" "$rtl/mci_reset_sync.sv" "$rtl/mci_clock_gate.sv" \
    "$rtl/mci_cfg_cdc.sv" tb/cells/sg13g2_slgcp_1.sv $files > "$work/files.f"
  timeout "$seconds" "${simulator[@]}" -f "$work/files.f" --top "$top" --seed 1 > "$work/sim.log" 2>&1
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
  grep -E '^cdc-timed: .*runt window' "$work/sim.log"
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

# THE TREE'S RTL
bench rtl rtl
if [ $? -eq 0 ]; then
  passed=$((passed + 1))
else
  echo "cdc-timed: the RTL fails the timed bench"
  failed=$((failed + 1))
fi

# WITHOUT THE ACKNOWLEDGE FILTER
# The request clears on the synchronizer output again, as in release 1.3.
bad=$out/no_filter
rm -rf "$bad"
mkdir -p "$bad"
cp -r rtl "$bad/rtl"
sed -i 's/end else if (cfg_ack_taken) begin/end else if (cfg_ack_sync) begin/' "$bad/rtl/mci_cfg_cdc.sv"
if cmp -s rtl/mci_cfg_cdc.sv "$bad/rtl/mci_cfg_cdc.sv" || grep -q 'else if (cfg_ack_taken)' "$bad/rtl/mci_cfg_cdc.sv"; then
  echo "cdc-timed: the filter could not be removed from the copy"
  failed=$((failed + 1))
else
  bench no_filter "$bad/rtl"
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "cdc-timed: the bench passes the block without the filter"
    failed=$((failed + 1))
  elif [ "$status" -eq 2 ]; then
    failed=$((failed + 1))
  elif ! grep -Eq 'cdc-timed: FAIL .*runt acknowledge ended the transfer, reset cycle 0,' "$bad/sim.log"; then
    echo "cdc-timed: the block without the filter fails, but not on the runt acknowledge"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
fi

# THE RELEASE 1.4 LAYOUT'S RESET TREE
# The same bench with the reset tree of the current layout, on the tree's RTL and without the filter
layout_files="tests/cdc/mci_cfg_cdc_timed_tb.sv tests/cdc/mci_cfg_cdc_timed_release14_tb.sv"
bench rtl_release14 rtl mci_cfg_cdc_timed_release14_tb "$layout_files"
if [ $? -eq 0 ]; then
  passed=$((passed + 1))
else
  echo "cdc-timed: the RTL fails the timed bench with the release 1.4 reset tree"
  failed=$((failed + 1))
fi
if [ -d "$out/no_filter/rtl" ] && ! grep -q 'else if (cfg_ack_taken)' "$out/no_filter/rtl/mci_cfg_cdc.sv"; then
  bench no_filter_release14 "$out/no_filter/rtl" mci_cfg_cdc_timed_release14_tb "$layout_files"
  status=$?
  if [ "$status" -eq 1 ] && grep -Eq 'cdc-timed: FAIL .*runt acknowledge ended the transfer, reset cycle 0,' \
    "$out/no_filter_release14/sim.log"; then
    passed=$((passed + 1))
  else
    echo "cdc-timed: the block without the filter is not failed on the runt with the release 1.4 reset tree"
    failed=$((failed + 1))
  fi
else
  echo "cdc-timed: no copy without the filter for the release 1.4 reset tree"
  failed=$((failed + 1))
fi

# STATUS TRANSFER ON THE TREE'S RTL
bench status_rtl rtl mci_status_cdc_timed_tb
if [ $? -eq 0 ]; then
  passed=$((passed + 1))
else
  echo "cdc-timed: the RTL fails the timed status bench"
  failed=$((failed + 1))
fi

# STATUS TRANSFER WITHOUT THE STATUS HOLD
# The core answers a status request again as soon as it leaves reset.
bad=$out/no_status_hold
rm -rf "$bad"
mkdir -p "$bad"
cp -r rtl "$bad/rtl"
sed -i "s/ & (status_hold == 3'd0);/;/" "$bad/rtl/mci_cfg_cdc.sv"
if cmp -s rtl/mci_cfg_cdc.sv "$bad/rtl/mci_cfg_cdc.sv" || grep -q "status_hold == 3'd0" "$bad/rtl/mci_cfg_cdc.sv"; then
  echo "cdc-timed: the status hold could not be removed from the copy"
  failed=$((failed + 1))
else
  bench no_status_hold "$bad/rtl" mci_status_cdc_timed_tb
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "cdc-timed: the status bench passes the block without the status hold"
    failed=$((failed + 1))
  elif [ "$status" -eq 2 ]; then
    failed=$((failed + 1))
  elif ! grep -Eq 'cdc-timed: FAIL .*snapshot changed in the pclk period before its load, core reset cycle' "$bad/sim.log"; then
    echo "cdc-timed: the block without the status hold fails, but not on a changing snapshot"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
fi

echo "cdc-timed: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
