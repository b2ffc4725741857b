#!/usr/bin/env bash
# Jet finder bench runs

set -u -o pipefail
cd "$(dirname "$0")/.."

# The argument names the level (jet_finder by default), whose defines come
# from its design file unless BENCH_DEFINES gives them (NAME=VALUE, space
# separated). BENCH_BUILD names another build folder, BENCH_RTL another RTL
# folder, and BENCH_VERILATOR another command that takes Verilator's options.
level=${1:-jet_finder}
if [ -n "${BENCH_DEFINES+set}" ]; then
  define_text=$BENCH_DEFINES
else
  design=designs/$level.json
  [ "$level" = jet_finder ] && design=design.json
  if [ ! -f "$design" ]; then
    echo "run_bench: FAIL: no design file $design for level $level"
    exit 1
  fi
  define_text=$(python3 -c 'import json, sys
defines = json.load(open(sys.argv[1])).get("defines") or {}
print(" ".join(f"{name}={value}" for name, value in defines.items()))' "$design") || exit 1
fi

# find the level's top and eta-bin count among its defines
read -r -a defines <<< "$define_text"
define_options=()
eta_bins=16
for define in "${defines[@]}"; do
  define_options+=("+define+$define")
  case $define in
    JET_FINDER_ETA20|JET_FINDER_ETA20=*)
      eta_bins=20
      level=jet_finder_eta20
      ;;
  esac
done
cases=tests/cases
[ "$eta_bins" = 16 ] || cases=tests/cases/eta$eta_bins
if [ ! -d "$cases" ]; then
  echo "run_bench: FAIL: no case folder $cases for $eta_bins eta bins"
  exit 1
fi

default_build=build/tb/verilator
[ "$level" = jet_finder ] || default_build=build/tb/verilator_$level
build=${BENCH_BUILD:-$default_build}
read -r -a compiler <<< "${BENCH_VERILATOR:-verilator}"
rtl=${BENCH_RTL:-rtl}
# Each case runs at a core period of 0.833 ns, or at the one that its folder's period_ns file names.
period_ns=0.833
mkdir -p "$build"

# build the bench
sources=("$rtl/jet_finder_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/jet_finder_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/jet_finder_tb.sv)

# model the kit's clock-gate cells that the RTL instantiates
: > "$build/kit_cells.sv"
for cell in $(grep -ho 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$rtl"/*.sv | sort -u); do
  cat >> "$build/kit_cells.sv" <<EOF
module $cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done
sources+=("$build/kit_cells.sv")
echo "run_bench: level $level, defines ${defines[*]:-none}, cases from $cases"
echo "run_bench: building the bench from ${#sources[@]} files, the RTL from $rtl, with ${compiler[*]}"
if ! "${compiler[@]}" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module jet_finder_tb -j 2 -Mdir "$build" -o jet_finder_tb "${define_options[@]}" "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_bench: the build failed, see $build/build.log"
  exit 1
fi

# run every case folder
# A run on the list of known misses must fail, and is not counted as a failure.
failed=0
misses=0
known_misses=$(grep -v '^#' tests/known_misses.txt | awk '{print $1}')
total_start=$(date +%s%N)
: > "$build/runs.txt"
for folder in "$cases"/*/; do
  run=$(basename "$folder")

  # Some case folders hold inputs of other tests, or another level's cases
  [ -f "$folder/stimulus.hex" ] || continue
  echo "$run" >> "$build/runs.txt"
  log="$build/$run.log"
  start=$(date +%s%N)
  # A run that needs another core period names it in its folder.
  run_period=$period_ns
  if [ -f "$folder/period_ns" ]; then
    run_period=$(grep -v '^#' "$folder/period_ns")
    if ! [[ $run_period =~ ^[0-9]+\.[0-9]+$ ]]; then
      printf "run_bench: %-16s FAIL  cannot read the core period in %speriod_ns\n" "$run" "$folder"
      failed=$((failed + 1))
      continue
    fi
  fi
  "$build/jet_finder_tb" +test="$run" +verilator+quiet +period_ns="$run_period" > "$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  # The simulator closes with lines of its own that begin with "- ".
  last=$(grep -v '^- ' "$log" | tail -n 1)
  passed=0
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=1
  fi
  if grep -qx "$run" <<< "$known_misses"; then
    if [ "$passed" -eq 1 ]; then
      printf "run_bench: %-16s FAIL  %6d ms  listed as a known miss, but it passes\n" "$run" "$milliseconds"
      failed=$((failed + 1))
    else
      printf "run_bench: %-16s known miss, fails as listed in tests/known_misses.txt\n" "$run"
      grep "BENCH FAIL" "$log" | head -n 3
      misses=$((misses + 1))
    fi
  elif [ "$passed" -eq 1 ]; then
    printf "run_bench: %-16s pass  %6d ms  %s at %s ns\n" "$run" "$milliseconds" "$(grep '^FIGURE cycles' "$log")" \
      "$run_period"
  else
    printf "run_bench: %-16s FAIL  %6d ms  see %s\n" "$run" "$milliseconds" "$log"
    grep "BENCH FAIL" "$log" | head -n 8
    failed=$((failed + 1))
  fi
done
total=$((($(date +%s%N) - total_start) / 1000000))
grep -h '^FIGURE' "$build/workload.log" 2>/dev/null | grep -v '^FIGURE cycles'
echo "run_bench: all runs took $total ms"

if [ "$failed" -ne 0 ]; then
  echo "run_bench: $failed runs failed"
  exit 1
fi
echo "run_bench: every run passed but $misses known misses"
