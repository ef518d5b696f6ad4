#!/bin/bash
set -euo pipefail
netlist=build/flow/detail_place.v
def=build/flow/detail_place.def
spef=""
clock_tree=0
# The bench's clk period and the functional constraints of the speed grade
period_ns=8.7
sdc=constraints/mci_func.sdc
threads=4
out=build/power
declare -A from=()

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --def) def=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --clock-tree) clock_tree=1; shift ;;
    --period-ns) period_ns=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --workload-from) from[workload]=$2; shift 2 ;;
    --virus-from) from[virus]=$2; shift 2 ;;
    *) echo "power: unknown option $1"; exit 2 ;;
  esac
done

runs="workload virus"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$out/design"
: > "$out/runtimes.tsv"

timed() {
  local step=$1
  local start
  start=$(date +%s.%N)
  shift
  local status=0
  "$@" || status=$?
  awk -v step="$step" -v a="$start" -v b="$(date +%s.%N)" -v status="$status" \
    'BEGIN { printf "%s\t%.1f\t%s\n", step, b - a, status }' >> "$out/runtimes.tsv"
  return $status
}

# INPUTS
# The layout files are copied first, so that both runs read the same netlist while the flow goes on writing.
for file in "$def" ${spef:+"$spef"}; do
  if [ ! -s "$file" ]; then
    echo "power: $file is missing or empty"
    exit 2
  fi
done
cp "$def" "$out/design/mci.def"
if [ -n "$spef" ]; then
  cp "$spef" "$out/design/mci.spef"
fi
{
  echo "def $def $(sha256sum < "$def" | cut -d' ' -f1)"
  if [ -n "$spef" ]; then
    echo "spef $spef $(sha256sum < "$spef" | cut -d' ' -f1)"
  fi
} > "$out/design/inputs.txt"

# SIMULATION
# Each run either simulates the netlist or takes the log and dump of an earlier run.
simulate=0
for run in $runs; do
  mkdir -p "$out/$run"
  rm -f "$out/$run"/{power.rpt,annotation.rpt,instances.tsv,clock_nets.tsv,power.log}
  if [ -n "${from[$run]:-}" ]; then
    for file in sim.log activity.vcd; do
      if [ ! -s "${from[$run]}/$file" ]; then
        echo "power: ${from[$run]}/$file is missing or empty"
        exit 2
      fi
    done
    if [ "$(realpath "${from[$run]}")" != "$(realpath "$out/$run")" ]; then
      cp "${from[$run]}/sim.log" "${from[$run]}/activity.vcd" "$out/$run/"
    fi
  else
    simulate=1
    rm -f "$out/$run/activity.vcd"
  fi
done

if [ "$simulate" -eq 1 ]; then
  if [ ! -s "$netlist" ]; then
    echo "power: $netlist is missing or empty"
    exit 2
  fi
  cp "$netlist" "$out/design/mci.v"
  echo "netlist $netlist $(sha256sum < "$netlist" | cut -d' ' -f1)" >> "$out/design/inputs.txt"

  # Cell models from the typical Liberty. The clock gate has no function there and takes the model in tb/cells.
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
    write_verilog -noattr $out/cells.v"

  sources=("$out/cells.v" tb/cells/sg13g2_slgcp_1.sv
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out/design/mci.v"
    tb/mci_tb_pkg.sv tb/mci_tb.sv tests/power/mci_power_access.sv tests/power/mci_power_tb.sv
    tests/power/mci_power.vlt tests/power/mci_power_main.cpp)

  # The model is built again only when a source has changed, since the build takes several minutes.
  # It compiles in a quarter less time at low optimization, and a run still takes seconds.
  sha256sum "${sources[@]}" > "$out/sim_sources.new"
  if [ -x "$out/obj/power_sim" ] && cmp -s "$out/sim_sources.new" "$out/sim_sources.txt"; then
    echo "power: simulation model is up to date"
  else
    rm -rf "$out/obj" "$out/sim_sources.txt"
    if ! timed sim_build verilator --cc --exe --build --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL --timescale 1ns/1ps --trace --trace-underscore --x-assign unique --x-initial unique \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --top-module mci_power_tb --Mdir "$out/obj" -o power_sim \
      "${sources[@]}" > "$out/sim_build.log" 2>&1; then
      tail -n 20 "$out/sim_build.log"
      echo "power: the simulation model did not build, see $out/sim_build.log"
      exit 2
    fi
    mv "$out/sim_sources.new" "$out/sim_sources.txt"
  fi

  # Flops and memories start from random values, so that the reset, not the simulator, sets the start state.
  # A first run of each test finds the line that the bench names for the power window, and a second dumps it.
  simulate_run() {
    local run=$1
    local options=("+test=$run" "+period_ns=$period_ns" +verilator+rand+reset+2 +verilator+seed+1)
    "$out/obj/power_sim" "${options[@]}" > "$out/$run/window.log" 2>&1 || true
    local line
    line=$(sed -n 's/^power window: line \([0-9][0-9]*\) .*/\1/p' "$out/$run/window.log")
    if [ -z "$line" ]; then
      echo "power: the $run run names no power window, see $out/$run/window.log" > "$out/$run/sim.log"
      return 1
    fi
    "$out/obj/power_sim" "${options[@]}" "+power_line=$line" "+power_vcd=$out/$run/activity.vcd" \
      > "$out/$run/sim.log" 2>&1
  }

  for run in $runs; do
    if [ -z "${from[$run]:-}" ]; then
      timed "sim_$run" simulate_run "$run" &
    fi
  done
  wait
fi

for run in $runs; do
  grep -E '^(POWER|FIGURE|BENCH)' "$out/$run/sim.log" | sed "s/^/$run: /" || true
  if ! grep -qx 'BENCH PASS' "$out/$run/sim.log" || [ ! -s "$out/$run/activity.vcd" ]; then
    echo "power: the $run run gave no pass or no dump, see $out/$run/sim.log"
    exit 2
  fi
done

# POWER
# Both runs take the same layout and parasitics, two at a time.
for run in $runs; do
  POWER_THREADS=$(( threads > 1 ? threads / 2 : 1 )) POWER_DEF=$out/design/mci.def \
    POWER_SPEF=${spef:+$out/design/mci.spef} POWER_CLOCK_TREE=$clock_tree POWER_SDC=$sdc \
    POWER_SCOPE=TOP/mci_power_tb/bench/dut POWER_VCD=$out/$run/activity.vcd POWER_OUT=$out/$run \
    timed "power_$run" openroad -no_init -exit scripts/power_report.tcl > "$out/$run/power.log" 2>&1 &
done
wait

for run in $runs; do
  if grep -q '^\[ERROR' "$out/$run/power.log" || ! grep -q '^Total' "$out/$run/power.rpt" 2>/dev/null; then
    grep '^\[ERROR\|^Error' "$out/$run/power.log" || tail -n 5 "$out/$run/power.log"
    echo "power: the $run power report is incomplete, see $out/$run/power.log"
  fi
done

# RATIO
python3 scripts/power_ratio.py --workload "$out/workload" --virus "$out/virus" --summary "$out/summary.tsv"
