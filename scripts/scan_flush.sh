#!/bin/bash
# Scan shift simulation of a stitched netlist: flushes a pattern through every chain listed in the chain table.
set -euo pipefail
netlist=${1:-build/flow/detail_place.v}
chains=${2:-build/flow/scan_chains.txt}
out_dir=${3:-build/scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out_dir"

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "scan: $file is missing or empty"
    exit 1
  fi
done

# Cell models from the typical Liberty; the clock gate has no function there and takes our own model.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $out_dir/cells.v"

lengths=$(awk 'NR > 1 { printf "+chain%d=%d ", $1, $3 }' "$chains")
if [ "$(echo "$lengths" | wc -w)" -ne 8 ]; then
  echo "scan: $chains does not list eight chains"
  exit 1
fi

rm -rf "$out_dir/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module mci_scan_tb \
  --Mdir "$out_dir/obj" -o scan_sim \
  "$out_dir/cells.v" tb/cells/sg13g2_slgcp_1.sv \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$netlist" tests/scan/mci_scan_tb.sv > "$out_dir/build.log" 2>&1
"$out_dir/obj/scan_sim" $lengths > "$out_dir/sim.log" 2>&1 || true
tail -n 4 "$out_dir/sim.log"
grep -q "SCAN PASS" "$out_dir/sim.log"
