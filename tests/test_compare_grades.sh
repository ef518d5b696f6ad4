#!/bin/bash
# The grade comparison passes on two layouts that differ only inside, and fails on a moved pin, macro or clock root,
# a changed supply grid, a changed spare cell, an unbalanced scan chain and a DEF without its sections.
set -uo pipefail
out=${1:-build/tests/compare_grades}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# A small DEF in the form of the flow's final one
write_def() {
  cat > "$1" <<'EOF'
VERSION 5.8 ;
DESIGN mci ;
DIEAREA ( 0 0 ) ( 2908800 1818000 ) ;
COMPONENTS 5 ;
    - u_fetch_next.u_row0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) N ;
    - clk_root14789 sg13g2_buf_16 + SOURCE TIMING + FIXED ( 10080 1107540 ) N ;
    - pclk_root14790 sg13g2_buf_16 + SOURCE TIMING + FIXED ( 986880 11340 ) N ;
    - spare_channel_0_inv_0 sg13g2_inv_1 + FIXED ( 363840 245700 ) N ;
    - _123_ sg13g2_nand2_1 + PLACED ( 500000 600000 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1107540 ) N ;
    - pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2908440 900000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 2114930 1395380 ) ( 2894460 1395380 ) ;
END SPECIALNETS
END DESIGN
EOF
}

write_chains() {
  printf 'chain\tclock\tflops\tfirst\tlast\n' > "$1"
  for chain in 0 1 2 3 4 5 6; do printf '%s\tclk\t1002\ta\tb\n' "$chain" >> "$1"; done
  printf '7\tpclk\t275\ta\tb\n' >> "$1"
}

# start_case NAME: a base and a grade copy that differ only in a cell inside
start_case() {
  mkdir -p "$out/$1"
  write_def "$out/$1/base.def"
  write_def "$out/$1/grade.def"
  sed -i 's/_123_ sg13g2_nand2_1 + PLACED ( 500000 600000 ) FS/_123_ sg13g2_nand2_2 + PLACED ( 700000 800000 ) N/' "$out/$1/grade.def"
  write_chains "$out/$1/base_chains.txt"
  write_chains "$out/$1/grade_chains.txt"
}

check() {
  local dir=$out/$1
  python3 scripts/compare_grades.py --base "$dir/base.def" --grade "$dir/grade.def" \
    --base-chains "$dir/base_chains.txt" --grade-chains "$dir/grade_chains.txt" > "$dir/out.txt" 2>&1
  local status=$?
  if [ "$2" = pass ] && [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  elif [ "$2" = fail ] && [ "$status" -ne 0 ] && grep -qF -- "$3" "$dir/out.txt"; then
    passed=$((passed + 1))
  else
    echo "compare grades test $1: expected $2, status $status"
    cat "$dir/out.txt"
    failed=$((failed + 1))
  fi
}

start_case good
check good pass

start_case pin
sed -i 's/+ PLACED ( 2908440 900000 ) N/+ PLACED ( 2908440 901000 ) N/' "$out/pin/grade.def"
check pin fail "FAIL  pins: 1 differ, first pix_valid"

start_case macro
sed -i 's/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) N/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS/' "$out/macro/grade.def"
check macro fail "FAIL  macros: 1 differ"

start_case root
sed -i 's/pclk_root14790 sg13g2_buf_16 + SOURCE TIMING + FIXED ( 986880 11340 )/pclk_root14791 sg13g2_buf_16 + SOURCE TIMING + FIXED ( 990000 11340 )/' "$out/root/grade.def"
check root fail "FAIL  clock roots"

start_case grid
sed -i 's/( 2114930 1395380 ) ( 2894460 1395380 )/( 2114930 1375380 ) ( 2894460 1375380 )/' "$out/grid/grade.def"
check grid fail "FAIL  supply grid"

start_case spare
sed -i 's/spare_channel_0_inv_0 sg13g2_inv_1/spare_channel_0_inv_0 sg13g2_inv_2/' "$out/spare/grade.def"
check spare fail "FAIL  spare cells: 1 differ, first spare_channel_0_inv_0"

start_case chain
sed -i 's/^3\tclk\t1002/3\tclk\t1010/' "$out/chain/grade_chains.txt"
check chain fail "FAIL  scan chains"

start_case no_pins
sed -i '/^PINS/,/^END PINS/d' "$out/no_pins/grade.def"
check no_pins fail "has no PINS section"

start_case no_chains
rm "$out/no_chains/grade_chains.txt"
check no_chains fail "can't read"

echo "compare grades test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
