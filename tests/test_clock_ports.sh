#!/bin/sh
# The clock-port report must pass the final layout and fail on a far root, a heavy load, a port without its pin,
# a net without parasitics and a corner without Liberty.
build=${1:-build/flow}
signoff=${2:-build/signoff-full}
out=${3:-build/tests/clock_ports}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
mkdir -p "$out"
passed=0
failed=0

run() {
  name=$1
  def=$2
  shift 2
  python3 scripts/clock_ports.py --def "$def" --port clk --port pclk \
    --spef slow="$signoff/parasitics/slow_1p08V_125C.spef" --lib slow="$lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$@" > "$out/$name.txt" 2>&1
}

expect() {
  name=$1
  wanted=$2
  status=$3
  reason=$4
  if [ "$wanted" = pass ] && [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  elif [ "$wanted" = fail ] && [ "$status" -ne 0 ] && grep -q -- "$reason" "$out/$name.txt"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "clock ports: $name wanted $wanted${reason:+ ($reason)}, exit status $status, see $out/$name.txt"
  fi
}

run good "$build/final/mci.def" --max-distance-um 25 --max-load-pf 0.05
expect good pass $?

run far_root "$build/final/mci.def" --max-distance-um 5 --max-load-pf 0.05
expect far_root fail $? "FAIL clk: root .* um from its pin"

run heavy_load "$build/final/mci.def" --max-distance-um 25 --max-load-pf 0.01
expect heavy_load fail $? "FAIL pclk: .* pF at slow"

sed '/^    - clk + NET clk/,/;/d' "$build/final/mci.def" > "$out/no_clk_pin.def"
run no_clk_pin "$out/no_clk_pin.def" --max-distance-um 25 --max-load-pf 0.05
expect no_clk_pin fail $? "no pin clk"

sed 's/^\*D_NET \(\*[0-9]*\) /*D_NOT \1 /' "$signoff/parasitics/slow_1p08V_125C.spef" > "$out/no_nets.spef"
python3 scripts/clock_ports.py --def "$build/final/mci.def" --port clk --spef slow="$out/no_nets.spef" \
  --lib slow="$lib/sg13g2_stdcell_slow_1p08V_125C.lib" --max-distance-um 25 --max-load-pf 0.05 > "$out/no_nets.txt" 2>&1
expect no_nets fail $? "no \*D_NET for clk"

python3 scripts/clock_ports.py --def "$build/final/mci.def" --port clk \
  --spef slow="$signoff/parasitics/slow_1p08V_125C.spef" --max-distance-um 25 --max-load-pf 0.05 > "$out/no_lib.txt" 2>&1
expect no_lib fail $? "give --spef and --lib for the same corners"

echo "clock ports: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
