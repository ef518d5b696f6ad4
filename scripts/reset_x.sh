#!/bin/bash
# Four-state reset check: runs tests/reset/mci_reset_x_tb.sv on the RTL in the folder given (default rtl).
set -euo pipefail
rtl_dir=${1:-rtl}
out_dir=${2:-build/reset_x}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out_dir"

{
  echo "-DFUNCTIONAL"
  ls "$rtl_dir"/*_pkg.sv
  ls "$rtl_dir"/*.sv | grep -v '_pkg.sv$'
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "tb/cells/sg13g2_slgcp_1.sv"
  echo "tests/reset/mci_reset_x_tb.sv"
} > "$out_dir/files.f"

${FOUR_STATE_SIM:?the four-state simulator command is not set} -f "$out_dir/files.f" --top mci_reset_x_tb --seed 1 > "$out_dir/sim.log" 2>&1 || true
tail -n 8 "$out_dir/sim.log"
grep -q "RESET-X PASS" "$out_dir/sim.log"
