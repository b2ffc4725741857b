#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail
cd "$(dirname "$0")/.."

usage="usage: GATE_SIMULATOR=... CELL_MODELS=... scripts/scan_shift.sh NETLIST OUT_DIR"
netlist=${1:-}
out=${2:-}
macro_models=${MACRO_MODELS:-rtl/sram_1r1w_128x64.sv}
scan_sdc=${SCAN_SDC:-constraints/jet_finder_scan.sdc}
bench=tests/scan/scan_shift_tb.sv
time_limit=${SIM_TIME_LIMIT:-1800}
top=${SIM_TOP:-jet_finder}
read -r -a defines <<< "${SIM_DEFINES:-}"

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

# Check the inputs
[ -n "$netlist" ] && [ -n "$out" ] || fail "$usage"
[ -n "${GATE_SIMULATOR:-}" ] || fail "GATE_SIMULATOR is not set; run this through 'make checks' or 'make checks-placed'"
[ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
for file in "$netlist" $CELL_MODELS $macro_models "$scan_sdc" "$bench"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$out" || fail "cannot make $out"

# Trace the chains
echo "scan_shift: tracing the chains of $netlist"
python3 scripts/scan_chains.py "$netlist" --top "$top" --scan-sdc "$scan_sdc" --report "$out/chains.rpt" \
  --plusargs "$out/chains.args" || fail "the chains of $netlist do not trace, see $out/chains.rpt"

# Shift through every chain
printf '%s\n' $CELL_MODELS $macro_models "$netlist" "$bench" > "$out/files.f"
echo "scan_shift: simulating, log in $out/sim.log"
start=$(date +%s)
timeout "$time_limit" $GATE_SIMULATOR "${defines[@]}" --top scan_shift_tb -f "$out/files.f" $(cat "$out/chains.args") \
  > "$out/sim.log" 2>&1
status=$?
echo "scan_shift: the simulation took $(($(date +%s) - start)) s and ended with $status"
[ "$status" -ne 124 ] || fail "the simulation ran out of its $time_limit s"

# Judge the run
grep -E '^scan_shift_tb: chain +[0-9]+ length' "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -qx 'SCAN PASS' "$out/sim.log" || grep -q 'SCAN FAIL' "$out/sim.log"; then
  tail -n 20 "$out/sim.log" | grep -v '^scan_shift_tb: chain'
  fail "see $out/sim.log"
fi
echo "scan_shift: PASS"
