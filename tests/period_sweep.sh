#!/usr/bin/env bash
# Bench runs over a range of core periods

set -u -o pipefail
cd "$(dirname "$0")/.."

# SWEEP_FIRST, SWEEP_LAST and SWEEP_STEP in ps, or SWEEP_PERIODS in ns; SWEEP_JOBS periods at a time.
# The argument names the level, as for tests/run_bench.sh, which also takes BENCH_DEFINES.
level=${1:-jet_finder}
default_build=build/tb/sweep
[ "$level" = jet_finder ] || default_build=build/tb/sweep_$level
build=${BENCH_BUILD:-$default_build}
first=${SWEEP_FIRST:-750}
last=${SWEEP_LAST:-1000}
step=${SWEEP_STEP:-5}
jobs=${SWEEP_JOBS:-4}
logs="$build/sweep"

# Build the bench and run it once at the sign-off period
BENCH_BUILD="$build" bash tests/run_bench.sh "$level" || exit 1
rm -rf "$logs"
mkdir -p "$logs"

# Run every case at one period; a line a run
run_period() {
  local period_ns=$1
  local run log status last edges verdict
  while read -r run; do
    log="$logs/${run}_${period_ns}.log"
    "$build/jet_finder_tb" +test="$run" +verilator+quiet +period_ns="$period_ns" < /dev/null > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    edges=$(grep -c 'commit at the fabric edge where the core left reset, fabric cycle' "$log")
    verdict=FAIL
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      verdict=pass
    fi
    printf "%s %s %s %s\n" "$period_ns" "$run" "$verdict" "$edges"
  done < "$build/runs.txt"
}
export -f run_period
export build logs

# Sweep the periods
periods=()
if [ -n "${SWEEP_PERIODS:-}" ]; then
  read -r -a periods <<< "$SWEEP_PERIODS"
else
  for ((ps = first; ps <= last; ps += step)); do
    periods+=("$(printf '%d.%03d' $((ps / 1000)) $((ps % 1000)))")
  done
fi
echo "period_sweep: core periods ${periods[*]:0:1} to ${periods[*]: -1} ns, ${#periods[@]} in all, $jobs at a time"
printf '%s\n' "${periods[@]}" | xargs -P "$jobs" -I{} bash -c 'run_period {}' | sort > "$logs/table.txt"
expected=$(( ${#periods[@]} * $(wc -l < "$build/runs.txt") ))
if [ "$(wc -l < "$logs/table.txt")" -ne "$expected" ]; then
  echo "period_sweep: FAIL: $(wc -l < "$logs/table.txt") runs recorded, $expected expected"
  exit 1
fi

# Each case's failing periods and its edge commits
for run in $(awk '{print $2}' "$logs/table.txt" | sort -u); do
  failing=$(awk -v run="$run" '$2 == run && $3 == "FAIL" {printf "%s ", $1}' "$logs/table.txt")
  edges=$(awk -v run="$run" '$2 == run && $3 == "pass" {print $4}' "$logs/table.txt" | sort -n | uniq | tr '\n' ' ')
  printf "period_sweep: %-18s fails at: %s\n" "$run" "${failing:-none}"
  if [ "$edges" != "0 " ]; then
    printf "period_sweep: %-18s edge commits in passing runs: %s\n" "$run" "$edges"
  fi
done
echo "period_sweep: table in $logs/table.txt"
