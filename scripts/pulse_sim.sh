#!/usr/bin/env bash
# Fabric reset pulses between two fabric edges, on the RTL

set -u -o pipefail
cd "$(dirname "$0")/.."

usage="usage: RTL_SIMULATOR=... CELL_MODELS=... scripts/pulse_sim.sh RTL_DIR OUT_DIR"
rtl=${1:-}
out=${2:-}
bench=tests/reset/fabric_pulse_tb.sv
time_limit=${SIM_TIME_LIMIT:-1800}
read -r -a defines <<< "${SIM_DEFINES:-}"

fail() {
  echo "pulse_sim: $*"
  echo "pulse_sim: FAIL"
  exit 1
}

# Check the inputs
[ -n "$rtl" ] && [ -n "$out" ] || fail "$usage"
[ -n "${RTL_SIMULATOR:-}" ] || fail "RTL_SIMULATOR is not set; run this through 'make check-fabric-pulse'"
[ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
[ -s "$rtl/jet_finder_pkg.sv" ] && [ -s "$rtl/jet_finder.sv" ] || fail "$rtl holds no jet_finder RTL"
for file in $CELL_MODELS "$bench"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$out" || fail "cannot make $out"

# List the sources, the package first; the clock gates instantiate the kit's cell
{
  printf '%s\n' $CELL_MODELS "$rtl/jet_finder_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/jet_finder_pkg.sv" ] || echo "$file"
  done
  echo "$bench"
} > "$out/files.f"

echo "pulse_sim: simulating the RTL in $rtl, log in $out/sim.log"
start=$(date +%s)
timeout "$time_limit" $RTL_SIMULATOR "${defines[@]}" --top fabric_pulse_tb -f "$out/files.f" > "$out/sim.log" 2>&1
status=$?
echo "pulse_sim: the simulation took $(($(date +%s) - start)) s and ended with $status"
[ "$status" -ne 124 ] || fail "the simulation ran out of its $time_limit s"

# Judge the run
grep '^fabric_pulse_tb: ' "$out/sim.log"
# An assertion of the RTL that fails reports an error and lets the run go on, so any error fails it.
if [ "$status" -ne 0 ] || ! grep -qx 'PULSE PASS' "$out/sim.log" || grep -q 'PULSE FAIL' "$out/sim.log" ||
   grep -qiE '^(%?error|fatal)' "$out/sim.log"; then
  grep -v '^fabric_pulse_tb: ' "$out/sim.log" | tail -n 10
  fail "see $out/sim.log"
fi
echo "pulse_sim: PASS"
