#!/bin/bash
set -uo pipefail
out=${1:-build/cdc_timed/mutants}
seconds=${CDC_TIMED_SECONDS:-600}
summary='^cdc-timed: [0-9]+ trials, [0-9]+ failed in [0-9]+ classes$'
caught=0
survived=0
equivalent=0
broken=0

# The filter flop's reset value is never seen: presetn also clears the synchronizer, whose output is still 0 at
# the first pclk edge after the release, and that edge loads the flop with it.
equivalent_mutants=" seen_reset_one "

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "cdc-timed mutants: FOUR_STATE_SIM is not set"
  exit 1
fi
read -r -a simulator <<< "$FOUR_STATE_SIM"

# MUTANTS OF THE ACKNOWLEDGE FILTER
# Name, then a sed program for the transfer block
mutants=(
  seen_reset_one      "s/      cfg_ack_seen <= 1'b0;/      cfg_ack_seen <= 1'b1;/"
  taken_or            "s/assign cfg_ack_taken = cfg_ack_sync \& cfg_ack_seen;/assign cfg_ack_taken = cfg_ack_sync | cfg_ack_seen;/"
  taken_seen_alone    "s/assign cfg_ack_taken = cfg_ack_sync \& cfg_ack_seen;/assign cfg_ack_taken = cfg_ack_seen;/"
  taken_seen_inverted "s/assign cfg_ack_taken = cfg_ack_sync \& cfg_ack_seen;/assign cfg_ack_taken = cfg_ack_sync \& ~cfg_ack_seen;/"
  seen_stuck_one      "s/cfg_ack_seen <= cfg_ack_sync;/cfg_ack_seen <= 1'b1;/"
  seen_stuck_zero     "s/cfg_ack_seen <= cfg_ack_sync;/cfg_ack_seen <= 1'b0;/"
  seen_from_taken     "s/cfg_ack_seen <= cfg_ack_sync;/cfg_ack_seen <= cfg_ack_taken;/"
  clear_on_sync       "s/end else if (cfg_ack_taken) begin/end else if (cfg_ack_sync) begin/"
  seen_core_reset     "/Acknowledge filter/,/assign cfg_ack_taken/{s/negedge presetn/negedge rst_n/;s/if (!presetn)/if (!rst_n)/}"
  ready_held_high     "/Core ready/,/mci_clock_gate/s/      core_ready <= 1'b0;/      core_ready <= 1'b1;/"
  delivered_never     "s/      delivered <= 1'b1;/      delivered <= 1'b0;/"
  dropped_never       "s/      cfg_dropped <= 1'b1;/      cfg_dropped <= 1'b0;/"
  dropped_any_reset   "s/core_in_reset \& delivered/core_in_reset/"
  dropped_no_reset    "s/core_in_reset \& delivered/delivered/"
  window_none         "s/      end_window <= 2'd2;/      end_window <= 2'd0;/"
  window_one          "s/      end_window <= 2'd2;/      end_window <= 2'd1;/"
  window_three        "s/      end_window <= 2'd2;/      end_window <= 2'd3;/"
  busy_no_window      "s/ | cfg_ack_sync | end_window_busy;/ | cfg_ack_sync;/"
)

for ((index = 0; index < ${#mutants[@]}; index += 2)); do
  name=${mutants[index]}
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  sed -i "${mutants[index + 1]}" "$work/rtl/mci_cfg_cdc.sv"
  if cmp -s rtl/mci_cfg_cdc.sv "$work/rtl/mci_cfg_cdc.sv"; then
    echo "cdc-timed mutant $name: the change does not apply"
    broken=$((broken + 1))
    continue
  fi
  diff -u rtl/mci_cfg_cdc.sv "$work/rtl/mci_cfg_cdc.sv" > "$work/change.diff"
  printf '%s\n' "$work/rtl/mci_pkg.sv" "$work/rtl/mci_sync.sv" "$work/rtl/mci_reset_sync.sv" \
    "$work/rtl/mci_clock_gate.sv" "$work/rtl/mci_cfg_cdc.sv" tb/cells/sg13g2_slgcp_1.sv \
    tests/cdc/mci_cfg_cdc_timed_tb.sv > "$work/files.f"
  timeout "$seconds" "${simulator[@]}" -f "$work/files.f" --top mci_cfg_cdc_timed_tb --seed 1 > "$work/sim.log" 2>&1
  status=$?
  if ! grep -Eq "$summary" "$work/sim.log" || [ "$status" -gt 1 ]; then
    echo "cdc-timed mutant $name: no verdict, status $status"
    broken=$((broken + 1))
  elif [ "$status" -eq 1 ] && grep -q 'cdc-timed: FAIL' "$work/sim.log"; then
    echo "cdc-timed mutant $name: caught, $(grep -c 'cdc-timed: FAIL' "$work/sim.log") classes," \
      "first: $(grep -m 1 'cdc-timed: FAIL' "$work/sim.log" | sed 's/^.*cdc-timed: FAIL //')"
    caught=$((caught + 1))
  elif [ "$status" -eq 0 ] && [[ $equivalent_mutants == *" $name "* ]]; then
    echo "cdc-timed mutant $name: survived, equivalent"
    equivalent=$((equivalent + 1))
  elif [ "$status" -eq 0 ]; then
    echo "cdc-timed mutant $name: survived, $(grep -E "$summary" "$work/sim.log")"
    survived=$((survived + 1))
  else
    echo "cdc-timed mutant $name: no verdict, status $status without a failing class"
    broken=$((broken + 1))
  fi
done

# MUTANTS OF THE STATUS TRANSFER
# Name, then a sed program for the transfer block
status_mutants=(
  request_reset_one                "/Status request/,/u_status_ack_sync/{/if (!presetn) begin/{n;s/status_req <= 1'b0;/status_req <= 1'b1;/}}"
  request_no_clear                 "/end else if (status_ack_sync) begin/{n;s/status_req <= 1'b0;/status_req <= 1'b1;/}"
  request_clear_unsynchronized     "s/end else if (status_ack_sync) begin/end else if (status_ack) begin/"
  request_clear_inverted           "s/end else if (status_ack_sync) begin/end else if (!status_ack_sync) begin/"
  request_no_startup               "/Status request/,/u_status_ack_sync/s/end else if (!startup_busy) begin/end else begin/"
  request_startup_inverted         "/Status request/,/u_status_ack_sync/s/end else if (!startup_busy) begin/end else if (startup_busy) begin/"
  request_never_set                "/Status request/,/u_status_ack_sync/{/end else if (!startup_busy) begin/{n;s/status_req <= 1'b1;/status_req <= 1'b0;/}}"
  ack_sync_core_clock              "/u_status_ack_sync/,/);/s/\.clk      (pclk)/.clk      (clk)/"
  ack_sync_core_reset              "/u_status_ack_sync/,/);/s/\.rst_n    (presetn)/.rst_n    (rst_n)/"
  ack_sync_from_request            "/u_status_ack_sync/,/);/s/\.async_in (status_ack)/.async_in (status_req)/"
  load_unsynchronized              "s/assign status_load = status_req & status_ack_sync;/assign status_load = status_req \& status_ack;/"
  load_without_request             "s/assign status_load = status_req & status_ack_sync;/assign status_load = status_ack_sync;/"
  load_without_acknowledge         "s/assign status_load = status_req & status_ack_sync;/assign status_load = status_req;/"
  load_or                          "s/assign status_load = status_req & status_ack_sync;/assign status_load = status_req | status_ack_sync;/"
  hold_six                         "s/      status_hold <= 3'd7;/      status_hold <= 3'd6;/"
  hold_five                        "s/      status_hold <= 3'd7;/      status_hold <= 3'd5;/"
  hold_four                        "s/      status_hold <= 3'd7;/      status_hold <= 3'd4;/"
  hold_three                       "s/      status_hold <= 3'd7;/      status_hold <= 3'd3;/"
  hold_two                         "s/      status_hold <= 3'd7;/      status_hold <= 3'd2;/"
  hold_one                         "s/      status_hold <= 3'd7;/      status_hold <= 3'd1;/"
  hold_stuck                       "s/      status_hold <= status_hold - 3'd1;/      status_hold <= status_hold;/"
  hold_wraps                       "s/    end else if (status_hold != 3'd0) begin/    end else begin/"
  hold_apb_reset                   "/Status hold after core reset/,/Status snapshot/{s/negedge rst_n/negedge presetn/;s/if (!rst_n)/if (!presetn)/}"
  capture_unsynchronized           "s/assign status_capture = status_req_sync & /assign status_capture = status_req \& /"
  capture_ignores_acknowledge      "s/assign status_capture = status_req_sync & ~status_ack & /assign status_capture = status_req_sync \& /"
  capture_no_hold                  "s/ & (status_hold == 3'd0);/;/"
  capture_hold_inverted            "s/(status_hold == 3'd0);/(status_hold != 3'd0);/"
  request_sync_apb_clock           "/u_status_req_sync/,/);/s/\.clk      (clk)/.clk      (pclk)/"
  request_sync_apb_reset           "/u_status_req_sync/,/);/s/\.rst_n    (rst_n)/.rst_n    (presetn)/"
  acknowledge_reset_one            "/Status snapshot/,/u_snapshot_gate/{/if (!rst_n) begin/{n;s/status_ack <= 1'b0;/status_ack <= 1'b1;/}}"
  acknowledge_never_set            "/end else if (status_capture) begin/{n;s/status_ack <= 1'b1;/status_ack <= 1'b0;/}"
  acknowledge_never_cleared        "/end else if (!status_req_sync) begin/{n;s/status_ack <= 1'b0;/status_ack <= 1'b1;/}"
  acknowledge_clear_unsynchronized "s/end else if (!status_req_sync) begin/end else if (!status_req) begin/"
  acknowledge_clear_always         "s/end else if (!status_req_sync) begin/end else begin/"
  snapshot_on_request              "/u_snapshot_gate/,/);/s/\.enable    (status_capture)/.enable    (status_req_sync)/"
  snapshot_every_cycle             "/u_snapshot_gate/,/);/s/\.enable    (status_capture)/.enable    (1'b1)/"
  snapshot_on_acknowledge          "/u_snapshot_gate/,/);/s/\.enable    (status_capture)/.enable    (status_ack)/"
)

# Known survivors. None is equivalent, and no check written from the interface and the plan fails them.
# request_no_startup: presetn holds the APB side in reset for at least three pclk cycles at the block, and the
#   core clears its acknowledge at most three clk edges after the request falls, so the synchronizer samples only
#   a low acknowledge after the release. Without the gate the first request comes three pclk cycles sooner and
#   starts an ordinary round, so only the time of the first load after presetn changes.
# hold_four to hold_six: four cycles are enough in every modelled case, two core resets in one trial included.
#   The old request has fallen before the core can take it again, so the rest is margin that no modelled timing
#   uses. hold_three is caught only there, at the slow corner's longest runt.
# hold_wraps: the core then takes a request only in one clk cycle of eight, which makes a round up to seven clk
#   cycles longer. The copy still follows well inside the interface's bound of 40 pclk cycles.

# Each status mutant runs through the status benches in turn until one fails it, and writes its verdict to its
# folder. Up to four run at a time.
status_benches=(
  mci_status_cdc_timed_tb
  mci_status_cdc_timed_round2_tb
  mci_status_cdc_timed_both_tb
  mci_status_cdc_timed_double_slow_tb
  mci_status_cdc_timed_double_fast_tb
)

run_status_mutant() {
  local name=$1
  local work=$out/$name
  local top
  local status
  local log

  for top in "${status_benches[@]}"; do
    log=$work/$top.log
    printf '%s\n' "$work/rtl/mci_pkg.sv" "$work/rtl/mci_sync.sv" "$work/rtl/mci_reset_sync.sv" \
      "$work/rtl/mci_clock_gate.sv" "$work/rtl/mci_cfg_cdc.sv" tb/cells/sg13g2_slgcp_1.sv \
      tests/cdc/mci_status_cdc_timed_tb.sv > "$work/$top.f"
    if [ "$top" != mci_status_cdc_timed_tb ]; then
      echo "tests/cdc/$top.sv" >> "$work/$top.f"
    fi
    timeout "$seconds" "${simulator[@]}" -f "$work/$top.f" --top "$top" --seed 1 > "$log" 2>&1
    status=$?
    if ! grep -Eq "$summary" "$log" || [ "$status" -gt 1 ]; then
      echo "no verdict from $top, status $status" > "$work/verdict"
      return
    fi
    if [ "$status" -eq 1 ] && grep -q 'cdc-timed: FAIL' "$log"; then
      echo "caught by $top, $(grep -c 'cdc-timed: FAIL' "$log") classes," \
        "first: $(grep -m 1 'cdc-timed: FAIL' "$log" | sed 's/^.*cdc-timed: FAIL //')" > "$work/verdict"
      return
    fi
    if [ "$status" -ne 0 ]; then
      echo "no verdict from $top, status $status without a failing class" > "$work/verdict"
      return
    fi
  done
  echo "survived all ${#status_benches[@]} status benches" > "$work/verdict"
}

started=()
for ((index = 0; index < ${#status_mutants[@]}; index += 2)); do
  name=${status_mutants[index]}
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  sed -i "${status_mutants[index + 1]}" "$work/rtl/mci_cfg_cdc.sv"
  if cmp -s rtl/mci_cfg_cdc.sv "$work/rtl/mci_cfg_cdc.sv"; then
    echo "cdc-timed mutant $name: the change does not apply"
    broken=$((broken + 1))
    continue
  fi
  diff -u rtl/mci_cfg_cdc.sv "$work/rtl/mci_cfg_cdc.sv" > "$work/change.diff"
  while [ "$(jobs -pr | wc -l)" -ge 4 ]; do
    wait -n
  done
  started+=("$name")
  run_status_mutant "$name" &
done
wait

for name in "${started[@]}"; do
  verdict=$(cat "$out/$name/verdict" 2> /dev/null)
  echo "cdc-timed mutant $name: ${verdict:-no verdict written}"
  case $verdict in
    caught*)
      caught=$((caught + 1))
      ;;
    survived*)
      survived=$((survived + 1))
      ;;
    *)
      broken=$((broken + 1))
      ;;
  esac
done

echo "cdc-timed mutants: $caught caught, $survived survived, $equivalent equivalent, $broken without a verdict"
[ "$survived" -eq 0 ] && [ "$broken" -eq 0 ]
