#!/usr/bin/env bash
# Workload dump of the RTL

set -u -o pipefail
cd "$(dirname "$0")/.."

usage="usage: RTL_SIMULATOR=... CELL_MODELS=... scripts/rtl_workload_vcd.sh RTL_DIR VCD"
rtl=${1:-}
vcd=${2:-}
bench=tb/jet_finder_tb.sv
dump=tests/power/workload_vcd.sv
time_limit=${SIM_TIME_LIMIT:-1800}
read -r -a defines <<< "${SIM_DEFINES:-}"
cases=${SIM_CASES:-tests/cases}

fail() {
  echo "rtl_workload_vcd: $*"
  echo "rtl_workload_vcd: FAIL"
  rm -f "$vcd.new"
  exit 1
}

# Check the inputs
[ -n "$rtl" ] && [ -n "$vcd" ] || fail "$usage"
[ -n "${RTL_SIMULATOR:-}" ] || fail "RTL_SIMULATOR is not set"
[ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
[ -s "$rtl/jet_finder_pkg.sv" ] && [ -s "$rtl/jet_finder.sv" ] || fail "$rtl holds no jet_finder RTL"
for file in $CELL_MODELS "$bench" "$dump" "$cases/workload/stimulus.hex"; do
  [ -s "$file" ] || fail "missing input $file"
done
out=$(dirname "$vcd")
mkdir -p "$out" || fail "cannot make $out"

# List the sources, the package first
# The clock gates of the RTL instantiate the kit's cell, so the cell models come along.
{
  printf '%s\n' $CELL_MODELS "$rtl/jet_finder_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/jet_finder_pkg.sv" ] || echo "$file"
  done
  printf '%s\n' "$bench" "$dump"
} > "$out/rtl_workload_files.f"

# Run the workload and dump the design
echo "rtl_workload_vcd: simulating the workload on the RTL in $rtl, log in $out/rtl_workload_sim.log"
start=$(date +%s)
timeout "$time_limit" $RTL_SIMULATOR "${defines[@]}" --top jet_finder_tb --top workload_vcd -f "$out/rtl_workload_files.f" \
  +test=workload +vcd="$vcd.new" > "$out/rtl_workload_sim.log" 2>&1
status=$?
echo "rtl_workload_vcd: the simulation took $(($(date +%s) - start)) s and ended with $status"
[ "$status" -ne 124 ] || fail "the simulation ran out of its $time_limit s"

# Judge the run
grep -E '^(FIGURE|workload_vcd:) ' "$out/rtl_workload_sim.log"
if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$out/rtl_workload_sim.log" ||
   ! grep -q '^workload_vcd: dumping' "$out/rtl_workload_sim.log"; then
  tail -n 10 "$out/rtl_workload_sim.log"
  fail "see $out/rtl_workload_sim.log"
fi
[ -s "$vcd.new" ] || fail "the simulation wrote no dump"
mv "$vcd.new" "$vcd"
echo "rtl_workload_vcd: PASS, $(du -h "$vcd" | cut -f1) in $vcd"
