#!/usr/bin/env bash
# Workload activity dump of a netlist

set -u -o pipefail
cd "$(dirname "$0")/.."

usage="usage: GATE_SIMULATOR=... CELL_MODELS=... scripts/workload_vcd.sh NETLIST VCD"
netlist=${1:-}
vcd=${2:-}
macro_models=${MACRO_MODELS:-rtl/sram_1r1w_128x64.sv}
bench=tb/jet_finder_tb.sv
dump=tests/power/workload_vcd.sv
time_limit=${SIM_TIME_LIMIT:-1800}
top=${SIM_TOP:-jet_finder}
read -r -a defines <<< "${SIM_DEFINES:-}"
cases=${SIM_CASES:-tests/cases}

fail() {
  echo "workload_vcd: $*"
  echo "workload_vcd: FAIL"
  rm -f "$vcd.new"
  exit 1
}

# Check the inputs
[ -n "$netlist" ] && [ -n "$vcd" ] || fail "$usage"
[ -n "${GATE_SIMULATOR:-}" ] || fail "GATE_SIMULATOR is not set; run this through 'make ir'"
[ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
for file in "$netlist" $CELL_MODELS $macro_models "$bench" "$dump" "$cases/workload/stimulus.hex"; do
  [ -s "$file" ] || fail "missing input $file"
done
grep -q "^ *module  *$top *(" "$netlist" || fail "$netlist has no module $top"
out=$(dirname "$vcd")
mkdir -p "$out" || fail "cannot make $out"

# Run the workload at the core clock of design.json and dump the design
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') ||
  fail "design.json gives no core clock period"
printf '%s\n' $CELL_MODELS $macro_models "$netlist" "$bench" "$dump" > "$out/workload_files.f"
echo "workload_vcd: simulating the workload on $netlist at $period_ns ns, log in $out/workload_sim.log"
start=$(date +%s)
timeout "$time_limit" $GATE_SIMULATOR "${defines[@]}" --top jet_finder_tb --top workload_vcd -f "$out/workload_files.f" \
  +test=workload +period_ns="$period_ns" +vcd="$vcd.new" > "$out/workload_sim.log" 2>&1
status=$?
echo "workload_vcd: the simulation took $(($(date +%s) - start)) s and ended with $status"
[ "$status" -ne 124 ] || fail "the simulation ran out of its $time_limit s"

# Judge the run
grep -E '^(FIGURE|workload_vcd:) ' "$out/workload_sim.log"
if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$out/workload_sim.log" ||
   ! grep -q '^workload_vcd: dumping' "$out/workload_sim.log"; then
  tail -n 10 "$out/workload_sim.log"
  fail "see $out/workload_sim.log"
fi
[ -s "$vcd.new" ] || fail "the simulation wrote no dump"
mv "$vcd.new" "$vcd"
echo "workload_vcd: PASS, $(du -h "$vcd" | cut -f1) in $vcd"
