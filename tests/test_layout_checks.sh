#!/bin/sh
set -u
build=${1:-build/flow}
out=${2:-build/tests}
mkdir -p "$out"
passed=0
failed=0

run_checks() {
  script=$out/layout_checks_$1.tcl
  cat > "$script" <<TCL
source flow/settings.tcl
source flow/libraries.tcl
read_db $build/clock_tree.odb
set ::clock_tree_built 1
read_sdc constraints/mci_func.sdc
source \$platform/setRC.tcl
estimate_parasitics -placement
source scripts/check_trees.tcl
source scripts/macro_clocks.tcl
$2
TCL
  FLOW_THREADS=${FLOW_THREADS:-6} FLOW_CORNERS="slow fast" ${LAYOUT:?the layout command is not set} "$script" > "$out/layout_checks_$1.log" 2>&1
}

expect() {
  name=$1
  wanted=$2
  status=$3
  if { [ "$wanted" = pass ] && [ "$status" -eq 0 ]; } || { [ "$wanted" = fail ] && [ "$status" -ne 0 ]; }; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name: wanted $wanted, exit status $status, see $out/layout_checks_$name.log"
  fi
}

run_checks tree_pass "check_tree clk 8; check_tree scan_en 8"
expect tree_pass pass $?
run_checks tree_fail "check_tree clk 4"
expect tree_fail fail $?
run_checks macro_clocks_pass "report_macro_clocks $out/macro_clocks_pass.txt 0.15"
expect macro_clocks_pass pass $?
run_checks macro_clocks_fail "report_macro_clocks $out/macro_clocks_fail.txt 0.001"
expect macro_clocks_fail fail $?

# Spare flops are the only registers without a clock; a real one cut from its tree must be found.
unclocked='source scripts/unclocked_registers.tcl
set found [unclocked_registers $spare_prefix]
if {[llength $found]} { error "unclocked: $found" }'
run_checks unclocked_pass "$unclocked"
expect unclocked_pass pass $?
run_checks unclocked_fail 'foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell && ![string match ${spare_prefix}_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
'"$unclocked"
expect unclocked_fail fail $?

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
$PYTHON_EXE scripts/write_gds.py --def "$build/final/mci.def" --tech "$platform/sg13g2.lyt" \
  --lef "$platform/lef/sg13g2_tech.lef" --lef "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" \
  --lef "$kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
  --lef "$kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
  --gds "$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds" --out "$out/no_macros.gds" > "$out/layout_checks_gds_fail.log" 2>&1
expect gds_fail fail $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
