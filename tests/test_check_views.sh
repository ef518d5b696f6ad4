#!/bin/bash
# The view check must pass on the written views and fail on each broken copy below.
set -uo pipefail
views=${1:-build/flow/views}
def=${2:-build/flow/final/mci.def}
sdc=${3:-build/flow/views_work/mci_func_views.sdc}
out=${4:-build/tests/views}
slow=mci_slow_1p08V_125C.lib
typ=mci_typ_1p20V_25C.lib
fast=mci_fast_1p32V_m40C.lib
slow_spef=mci_slow_1p08V_125C.spef
typ_spef=mci_typ_1p20V_25C.spef
fast_spef=mci_fast_1p32V_m40C.spef
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# CASES
# Each case is a folder of links to the good views, with one file replaced, and may name other inputs.
make_case() {
  mkdir -p "$out/$1"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$out/$1/$(basename "$file")"
  done
}

replace() {
  rm "$out/$1/$2"
  cat > "$out/$1/$2"
}

run_check() {
  name=$1
  wanted=$2
  rtl=${3:-rtl/mci.sv}
  constraints=${4:-$sdc}
  python3 scripts/check_views.py --rtl "$rtl" --settings flow/settings.tcl --def "$def" --sdc "$constraints" \
    --views "$out/$name" --lib slow="$out/$name/$slow" --lib typ="$out/$name/$typ" --lib fast="$out/$name/$fast" \
    --spef slow="$out/$name/$slow_spef" --spef typ="$out/$name/$typ_spef" --spef fast="$out/$name/$fast_spef" \
    > "$out/$name.txt" 2>&1
  status=$?
  if { [ "$wanted" = pass ] && [ "$status" -eq 0 ]; } || { [ "$wanted" = fail ] && [ "$status" -ne 0 ]; }; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "views: $name wanted $wanted, exit status $status, see $out/$name.txt"
  fi
}

make_case good
run_check good pass

make_case lef_pin_missing
awk '/^  PIN pix_valid$/ { skip = 1 } !skip { print } /^  END pix_valid$/ { skip = 0 }' "$views/mci.lef" |
  replace lef_pin_missing mci.lef
run_check lef_pin_missing fail

make_case lef_direction
awk '/^  PIN pix_valid$/ { pin = 1 } pin && /DIRECTION/ { sub(/OUTPUT/, "INPUT"); pin = 0 } { print }' \
  "$views/mci.lef" | replace lef_direction mci.lef
run_check lef_direction fail

make_case lef_tap_missing
awk '/^  PIN VSS$/ { pin = 1 } pin && /^    PORT$/ && !done { skip = 1 } !skip { print }
  skip && /^    END$/ { skip = 0; done = 1 }' "$views/mci.lef" | replace lef_tap_missing mci.lef
run_check lef_tap_missing fail

make_case lib_bus_width
sed '/^  type ("row0_data") {$/,/^  }$/ { s/bit_width : 64;/bit_width : 63;/; s/bit_from : 63;/bit_from : 62;/ }' \
  "$views/$slow" | replace lib_bus_width "$slow"
run_check lib_bus_width fail

make_case lib_direction
awk '/pin\("vec_ready"\)/ { pin = 1 } pin && /direction : output;/ { sub(/output/, "input"); pin = 0 } { print }' \
  "$views/$typ" | replace lib_direction "$typ"
run_check lib_direction fail

make_case lib_output_arc
awk '/pin\("pready"\)/ { pin = 1 } /pin\("presetn"\)/ { pin = 0 } pin { sub(/timing_type : rising_edge;/, "timing_type : combinational;") } { print }' \
  "$views/$fast" | replace lib_output_arc "$fast"
run_check lib_output_arc fail

# The slow view under the fast corner's name and conditions stands for a fast view that took the slow timing.
make_case lib_fast_slow_timing
sed -e 's/nom_temperature : 125.0;/nom_temperature : -40.0;/' -e 's/nom_voltage : 1.08;/nom_voltage : 1.32;/' \
  "$views/$slow" | replace lib_fast_slow_timing "$fast"
run_check lib_fast_slow_timing fail

make_case sdc_output_delay
grep -v 'get_ports {pix_valid}\]$' "$views/mci.sdc" | grep -v '^set_load .*{pix_valid}' | replace sdc_output_delay mci.sdc
run_check sdc_output_delay fail

make_case sdc_library
sed 's/^set_driving_cell /set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C /' "$views/mci.sdc" |
  replace sdc_library mci.sdc
run_check sdc_library fail

make_case spef_missing
rm "$out/spef_missing/$typ_spef"
run_check spef_missing fail

# The fast corner's parasitics with the slow corner's capacitance.
make_case spef_fast_scale
sed '1,40s/^\*C_UNIT .*/*C_UNIT 1.12 PF/' "$views/$fast_spef" | replace spef_fast_scale "$fast_spef"
run_check spef_fast_scale fail

make_case driving_cell
run_check driving_cell fail rtl/mci.sv constraints/mci_func.sdc

make_case rtl_unparsed
sed 's/^  input  logic        rst_n,$/  input  logic        rst_n, input logic spare_in,/' rtl/mci.sv > "$out/rtl_unparsed.sv"
run_check rtl_unparsed fail "$out/rtl_unparsed.sv"

# OpenSTA must read the good constraints of both modes at the fast corner alone, and not those that name the slow
# library.
run_sdc() {
  name=$1
  wanted=$2
  sdc=${3:-mci.sdc}
  VIEWS=$out/$name VIEW_SDC=$sdc VIEW_CORNER=fast sta -no_splash -exit scripts/check_view_sdc.tcl > "$out/${name}_sta.txt" 2>&1
  status=$?
  if { [ "$wanted" = pass ] && [ "$status" -eq 0 ]; } || { [ "$wanted" = fail ] && [ "$status" -ne 0 ]; }; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "views: OpenSTA on $name wanted $wanted, exit status $status, see $out/${name}_sta.txt"
  fi
}
run_sdc good pass
run_sdc good pass mci_shift.sdc
run_sdc sdc_library fail

# A pin moved off the edge stops the pin order, and the abstract no longer matches the DEF.
sed '/^    - clk + NET clk /,/PLACED/ s/PLACED ( 360 /PLACED ( 5360 /' "$def" > "$out/pin_inside.def"
if python3 scripts/pin_order.py --def "$out/pin_inside.def" --out "$out/pin_inside.rst" > "$out/pin_order.txt" 2>&1; then
  failed=$((failed + 1))
  echo "views: the pin order passes a DEF with clk off the edge, see $out/pin_order.txt"
else
  passed=$((passed + 1))
fi

echo "views: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
