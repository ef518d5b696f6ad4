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

echo "cdc-timed mutants: $caught caught, $survived survived, $equivalent equivalent, $broken without a verdict"
[ "$survived" -eq 0 ] && [ "$broken" -eq 0 ]
