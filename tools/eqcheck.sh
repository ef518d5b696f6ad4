#!/bin/sh
set -eu
out=$1
netlist=$2
stages=$3
shift 3
threads=${EQCHECK_THREADS:-4}
wall=${EQCHECK_WALL_S:-600}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

for file in "$netlist" "$stages/hints.lec" "$stages/ladder.txt" "$@"; do
  if [ ! -f "$file" ]; then
    echo "eqcheck: missing input $file" >&2
    exit 1
  fi
done

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/verdict.txt"
mkdir -p "$work/in"

# REFERENCE
gatesyn ref --top mci --threads "$threads" \
  --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
  --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { cat "$work/ref.log" >&2; echo "eqcheck: the reference could not be written" >&2; exit 1; }

# NETLIST AND HINTS
# The scan outputs carry the chains, which the RTL ties low, so they are compared on neither side.
python3 scripts/remove_ports.py "$netlist" "$work/in/net.v" scan_out
cp -R "$stages" "$work/in/stages"

# JOB
sed -e '/^#/d' -e "s|@KIT@|$kit|g" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" tools/eqcheck_job.yaml.in \
  > "$work/job.yaml"

# PROOF
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(($(date +%s) - start))
verdict=$(grep -h 'Verdict:' eqcheck.out | tail -n 1 | sed 's/.*Verdict: //')
if [ -z "$verdict" ]; then
  verdict="none printed"
fi
echo "eqcheck: exit $status after $seconds s, verdict $verdict"
if [ "$status" -ne 0 ]; then
  grep -h 'diagnosis:' eqcheck.out | sed 's/.*diagnosis: /eqcheck: /' | head -n 12 >&2
  echo "eqcheck: see $work/eqcheck.out and $work/report.json" >&2
  exit "$status"
fi
printf 'netlist %s\nexit %s\nseconds %s\nverdict %s\n' "$netlist" "$status" "$seconds" "$verdict" > verdict.txt
