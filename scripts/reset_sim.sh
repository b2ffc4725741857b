#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail
cd "$(dirname "$0")/.."

usage="usage: GATE_SIMULATOR=... CELL_MODELS=... scripts/reset_sim.sh NETLIST OUT_DIR"
netlist=${1:-}
out=${2:-}
macro_models=${MACRO_MODELS:-rtl/sram_1r1w_128x64.sv}
bench=tests/reset/reset_tb.sv
time_limit=${SIM_TIME_LIMIT:-1800}
top=${SIM_TOP:-jet_finder}
read -r -a defines <<< "${SIM_DEFINES:-}"

fail() {
  echo "reset_sim: $*"
  echo "reset_sim: FAIL"
  exit 1
}

# Check the inputs
[ -n "$netlist" ] && [ -n "$out" ] || fail "$usage"
[ -n "${GATE_SIMULATOR:-}" ] || fail "GATE_SIMULATOR is not set; run this through 'make checks' or 'make checks-placed'"
[ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
for file in "$netlist" $CELL_MODELS $macro_models "$bench"; do
  [ -s "$file" ] || fail "missing input $file"
done
grep -q "^ *module  *$top *(" "$netlist" || fail "$netlist has no module $top"
mkdir -p "$out" || fail "cannot make $out"

# Reset from an all-X start
printf '%s\n' $CELL_MODELS $macro_models "$netlist" "$bench" > "$out/files.f"
echo "reset_sim: simulating $netlist in four states, log in $out/sim.log"
start=$(date +%s)
timeout "$time_limit" $GATE_SIMULATOR "${defines[@]}" --top reset_tb -f "$out/files.f" > "$out/sim.log" 2>&1
status=$?
echo "reset_sim: the simulation took $(($(date +%s) - start)) s and ended with $status"
[ "$status" -ne 124 ] || fail "the simulation ran out of its $time_limit s"

# Judge the run
grep '^reset_tb: ' "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -qx 'RESET PASS' "$out/sim.log" || grep -q 'RESET FAIL' "$out/sim.log"; then
  grep -v '^reset_tb: ' "$out/sim.log" | tail -n 10
  fail "see $out/sim.log"
fi
echo "reset_sim: PASS"
