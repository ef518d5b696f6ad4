#!/bin/bash
# Four-state reset check of a layout's netlist: tests/reset/mci_reset_x_tb.sv with the kit's cell models, from X.
set -euo pipefail
netlist=$1
out_dir=${2:-build/reset_x_netlist}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out_dir"
if [ ! -s "$netlist" ]; then
  echo "reset-x: $netlist is missing or empty"
  exit 1
fi

{
  echo "-DFUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$netlist"
  echo "tests/reset/mci_reset_x_tb.sv"
} > "$out_dir/files.f"

${FOUR_STATE_SIM:?the four-state simulator command is not set} -f "$out_dir/files.f" --top mci_reset_x_tb --seed 1 \
  ${FOUR_STATE_NETLIST_OPTIONS:-} +netlist > "$out_dir/sim.log" 2>&1 || true
tail -n 8 "$out_dir/sim.log"
grep -q "RESET-X PASS" "$out_dir/sim.log"
