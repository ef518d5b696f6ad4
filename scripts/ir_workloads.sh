#!/bin/bash
set -euo pipefail
tool=""
db=""
spef=""
vcd=""
scope=TOP/mci_power_tb/bench/dut
threads=4
scale_pct=1.6
max_without=-1
out=""
report_only=0

while [ $# -gt 0 ]; do
  case $1 in
    --tool) tool=$2; shift 2 ;;
    --db) db=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --vcd) vcd=$2; shift 2 ;;
    --scope) scope=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --scale-pct) scale_pct=$2; shift 2 ;;
    --max-without) max_without=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --report-only) report_only=1; shift ;;
    *) echo "ir workloads: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "ir workloads: FAIL: $*" >&2
  exit 2
}

# INPUTS
[ -n "$tool" ] || fail "no --tool given"
[ -n "$out" ] || fail "no --out given"
[ -n "$db" ] || fail "no --db given"
[ -n "$vcd" ] || fail "no --vcd given"
for file in "$db" "$vcd" ${spef:+"$spef"}; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$out"
rm -f "$out"/{summary.tsv,inputs.txt,ir_report.txt,ir_report.out,clock_cells.txt,clock_cells_drop.tsv,VDD.png,VSS.png}
for file in "$db" "$vcd" ${spef:+"$spef"}; do
  echo "$file $(sha256sum < "$file" | cut -d' ' -f1)"
done > "$out/inputs.txt"

# DROP
# ir_report.py ends with 1 on a drop over the limits and still writes its report. Status 2 is a failed analysis.
status=0
python3 scripts/ir_report.py --tool "$tool" --db "$db" ${spef:+--spef "$spef"} --vcd "$vcd" --scope "$scope" \
  --full-scale-pct "$scale_pct" --threads "$threads" --out "$out" > "$out/ir_report.out" 2>&1 || status=$?
if [ "$status" -gt 1 ] || [ ! -s "$out/ir_report.txt" ]; then
  cat "$out/ir_report.out" >&2
  fail "the IR analysis ended with status $status, see $out/ir_report.out"
fi

# CLOCK CELLS
clock_limit=1.2
status=0
python3 scripts/clock_buffer_drop.py --ir "$out" --limit-pct "$clock_limit" --out "$out/clock_cells_drop.tsv" \
  > "$out/clock_cells.txt" 2>&1 || status=$?
if [ "$status" -gt 1 ] || [ ! -s "$out/clock_cells_drop.tsv" ]; then
  cat "$out/clock_cells.txt" >&2
  fail "the clock cell drop ended with status $status, see $out/clock_cells.txt"
fi

# SUMMARY
# Every figure is read back from the reports, and a line that does not parse fails the run. Pins that the dump
# does not name get an activity that the tool assumes, so --max-without bounds their count.
if ! awk -v out="$out" -v limit="$clock_limit" -v max_without="$max_without" -F'\t' '
  function number(text) {
    return text ~ /^-?[0-9]+(\.[0-9]+)?$/
  }
  function stop(message) {
    print "ir workloads: FAIL: " message > "/dev/stderr"
    failed = 1
    exit 1
  }
  FILENAME ~ /ir_report\.txt$/ {
    words = split($0, word, " ")
    if (FNR == 1) {
      if (word[1] != "power" || !number(word[2]) || word[3] != "mW") stop("no power in " FILENAME)
      power = word[2]
    } else if ($0 ~ /^activity from /) {
      if (!match($0, /: [0-9]+ pins from the dump, [0-9]+ pins without$/)) stop("unparsable line in " FILENAME)
      split(substr($0, RSTART + 2), count, " ")
      from_dump = count[1]
      without = count[6]
    } else if (word[1] == "VDD" || word[1] == "VSS") {
      if (words != 10 || !number(word[2]) || !number(word[3]) || !number(word[8]) ||
          (word[10] != "pass" && word[10] != "FAIL")) stop("unparsable line in " FILENAME ": " $0)
      worst_mv[word[1]] = word[2]
      worst_pct[word[1]] = word[3]
      scaled_pct[word[1]] = word[8]
      worst_at[word[1]] = word[7]
      rail_result[word[1]] = word[10]
    }
    next
  }
  FNR == 1 {
    if ($0 != "instance\tmaster\tx_um\ty_um\tvdd_drop_pct\tvss_rise_pct") stop("header of " FILENAME)
    next
  }
  {
    if (NF != 6 || !number($5) || !number($6)) stop("unparsable line in " FILENAME ": " $0)
    cells++
    if ($5 + 0 > clock_pct["VDD"] + 0) clock_pct["VDD"] = $5 + 0
    if ($6 + 0 > clock_pct["VSS"] + 0) clock_pct["VSS"] = $6 + 0
    over["VDD"] += $5 + 0 > limit + 0
    over["VSS"] += $6 + 0 > limit + 0
  }
  END {
    if (failed) exit 1
    if (power == "" || from_dump == "" || cells == 0)
      stop("the reports in " out " lack the power, the dump or the clock cells")
    if (max_without + 0 >= 0 && without + 0 > max_without + 0)
      stop(without " pins have no activity from the dump, see " out "/annotation.txt")
    print "rail\tpower_mw\tpins_from_dump\tpins_without\tworst_mv\tworst_pct\tscaled_1.25x_pct\tworst_at\tmap\t" \
      "clock_cells\tclock_worst_pct\tclock_over_" limit "_pct\trail_result\tclock_result" > out "/summary.tsv"
    for (rail_index = 1; rail_index <= 2; rail_index++) {
      rail = rail_index == 1 ? "VDD" : "VSS"
      if (!(rail in worst_mv)) stop("no " rail " line in " out "/ir_report.txt")
      printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%d\t%.3f\t%d\t%s\t%s\n", rail, power, from_dump, without,
        worst_mv[rail], worst_pct[rail], scaled_pct[rail], worst_at[rail], out "/" rail ".png", cells,
        clock_pct[rail], over[rail], rail_result[rail], over[rail] ? "FAIL" : "pass" > out "/summary.tsv"
    }
  }
' "$out/ir_report.txt" "$out/clock_cells_drop.tsv"; then
  rm -f "$out/summary.tsv"
  fail "the figures in $out could not be read"
fi
for rail in VDD VSS; do
  head -c 8 "$out/$rail.png" | grep -q PNG || fail "no $rail map in $out"
done
column -t -s "$(printf '\t')" "$out/summary.tsv"

if grep -q 'FAIL' <(cut -f 13,14 "$out/summary.tsv"); then
  if [ "$report_only" -eq 1 ]; then
    echo "ir workloads: over a limit, reported only"
    exit 0
  fi
  echo "ir workloads: over a limit"
  exit 1
fi
