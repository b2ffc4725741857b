#!/usr/bin/env bash
# Lockstep comparison of two releases

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/compare_releases.sh [--candidate DIR] [--reference COMMIT] [--build DIR] [--jobs N]

Simulates the candidate RTL folder (default rtl) beside the reference release,
whose RTL is taken from COMMIT (default ab159ec, release 1.1) with its eco/*.patch files
applied, and runs every bench run of design.json on the pair. The bench is
driven by the candidate. Every output port of the two is compared at every
rising edge of its clock. Folders are relative to the repository's root.

The runs are built with Verilator, in two states. When COMPARE_SIMULATOR holds
a simulator's command line that compiles and runs a file list at once, each
run is compiled and run by it instead, in four states from X.
EOF
}

fail() {
  echo "compare_releases: FAIL: $*"
  exit 1
}

candidate=rtl
reference=ab159ec
build=build/compare_releases
job_limit=4
while [ $# -gt 0 ]; do
  case "$1" in
    -h | --help)
      usage
      exit 0
      ;;
    --candidate | --reference | --build | --jobs)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case "$1" in
        --candidate) candidate=$2 ;;
        --reference) reference=$2 ;;
        --build) build=$2 ;;
        --jobs) job_limit=$2 ;;
      esac
      shift 2
      ;;
    *)
      usage
      fail "unknown argument $1"
      ;;
  esac
done
[[ "$job_limit" =~ ^[1-9][0-9]*$ ]] || fail "--jobs takes a positive number, not $job_limit"

start=$(date +%s)

# pick the simulator
read -r -a simulator <<< "${COMPARE_SIMULATOR:-}"
if [ ${#simulator[@]} -gt 0 ]; then
  states=4
  tools=(git tar patch python3 timeout "${simulator[0]}")
else
  states=2
  tools=(git tar patch python3 verilator timeout)
fi
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -d "$candidate" ] || fail "the candidate folder $candidate does not exist"
[ -f design.json ] || fail "design.json is missing"
mkdir -p "$build" || fail "cannot create $build"

# read the bench settings
settings=$(python3 - <<'EOF'
import json
import shlex
with open("design.json") as handle:
    design = json.load(handle)
bench = design["bench"]
print("top=" + shlex.quote(design["top"]))
print("bench_top=" + shlex.quote(bench["top"]))
print("bench_files=(" + " ".join(shlex.quote(name) for name in bench["files"]) + ")")
print("runs=(" + " ".join(shlex.quote(entry) for entry in bench["plusargs"]) + ")")
print("period_ns=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
print("timescale=" + shlex.quote(bench.get("timescale") or "1ns/1ps"))
EOF
) || fail "cannot read the bench from design.json"
eval "$settings"
[ ${#runs[@]} -gt 0 ] || fail "design.json names no bench runs"
for file in "${bench_files[@]}"; do
  [ -f "$file" ] || fail "bench file $file is missing"
done

# check that every run has its case folder
for entry in "${runs[@]}"; do
  case_name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$entry")
  [ -n "$case_name" ] || fail "run '$entry' names no +test"
  [ -d "tests/cases/$case_name" ] || fail "run '$entry' has no folder tests/cases/$case_name"
done
for folder in tests/cases/*/; do
  case_name=$(basename "$folder")
  if ! printf '%s\n' "${runs[@]}" | grep -q -- "+test=$case_name\( \|$\)"; then
    echo "compare_releases: note: tests/cases/$case_name is not a run of design.json and is not run"
  fi
done

# extract the reference release
commit=$(git rev-parse --verify --quiet "$reference^{commit}") || fail "$reference is not a commit"
reference_tree=$build/reference
rm -rf "$reference_tree"
mkdir -p "$reference_tree"
paths=(rtl)
if git cat-file -e "$commit:eco" 2> /dev/null; then
  paths+=(eco)
fi
git archive "$commit" "${paths[@]}" | tar -x -C "$reference_tree" || fail "cannot extract ${paths[*]} of $reference"
echo "compare_releases: reference ${commit:0:7}, rtl/ with $(find "$reference_tree/rtl" -name '*.sv' | wc -l) files"

# apply the release's patches in order
shopt -s nullglob
patches=("$reference_tree"/eco/*.patch)
shopt -u nullglob
for patch_file in "${patches[@]}"; do
  if ! patch -p1 -d "$reference_tree" --batch --forward --no-backup-if-mismatch --reject-file=- \
      < "$patch_file" > "$build/patch.log" 2>&1; then
    cat "$build/patch.log"
    fail "$(basename "$patch_file") does not apply to rtl/ of $reference"
  fi
  echo "compare_releases: applied $(basename "$patch_file"): $(grep -c '^patching file' "$build/patch.log") files"
done
[ ${#patches[@]} -gt 0 ] || echo "compare_releases: $reference has no eco/*.patch, its rtl/ is the reference"

# rename both designs and write the wrapper
sources=$build/sources
rm -rf "$sources"
python3 scripts/compare_releases.py --reference "$reference_tree/rtl" --candidate "$candidate" \
  --bench "${bench_files[0]}" --top "$top" --out "$sources" || fail "cannot write the lockstep sources"

# build the two-state simulation
binary=$build/obj/$bench_top
build_seconds=300
rm -f "$binary"
if [ "$states" = 2 ]; then
  echo "compare_releases: building $bench_top with both designs, log $build/build.log"
  if ! timeout "$build_seconds" verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench_top" -j "$job_limit" -Mdir "$build/obj" -o "$bench_top" \
      -f "$sources/sources.f" "${bench_files[@]}" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    fail "the build failed or took over $build_seconds s"
  fi
  [ -x "$binary" ] || fail "the build wrote no $binary"
  echo "compare_releases: built in $(($(date +%s) - start)) s"
else
  echo "compare_releases: four states from X, every run compiled and run by: ${simulator[*]}"
fi

# run the bench runs, a few at a time
# A four-state run compiles the sources first, so it gets longer.
logs=$build/runs
run_seconds=60
[ "$states" = 2 ] || run_seconds=180
rm -rf "$logs"
mkdir -p "$logs"
run_name() {
  sed -e 's/^+//' -e 's/ +/,/g' <<< "$1"
}

run_log() {
  echo "$logs/$(run_name "$1" | tr -c 'A-Za-z0-9_.,=\n' '_').log"
}

run_one() {
  local entry=$1
  local log=$2
  local begin
  local status
  begin=$(date +%s%N)
  # an entry can hold several plusargs
  if [ "$states" = 2 ]; then
    timeout "$run_seconds" "$binary" $entry +verilator+quiet "+period_ns=$period_ns" > "$log" 2>&1
  else
    timeout "$run_seconds" "${simulator[@]}" --top "$bench_top" --timescale "$timescale" -f "$sources/sources.f" \
      "${bench_files[@]}" $entry "+period_ns=$period_ns" > "$log" 2>&1
  fi
  status=$?
  echo "$status" > "$log.status"
  echo "$((($(date +%s%N) - begin) / 1000000))" > "$log.milliseconds"
  echo "compare_releases: $(run_name "$entry") finished, exit status $status"
}

echo "compare_releases: running ${#runs[@]} bench runs, $job_limit at a time"
for entry in "${runs[@]}"; do
  while [ "$(jobs -r -p | wc -l)" -ge "$job_limit" ]; do
    wait -n
  done
  run_one "$entry" "$(run_log "$entry")" &
done
wait

# group the outputs into classes by the word before their first underscore
wrapper=$sources/${top}_lockstep.sv
mapfile -t classes < <(sed -n 's/.*"lockstep: \([A-Za-z0-9_]*\) at [A-Za-z0-9_]*: compared from cycle .*/\1/p' "$wrapper" |
  sed 's/_.*//' | awk '!seen[$0]++')
[ ${#classes[@]} -gt 0 ] || fail "cannot read the compared ports from $wrapper"

print_row() {
  printf '%-20s  %-10s  %9s  %8s  %11s' "$1" "$2" "$3" "$4" "$5"
  shift 5
  while [ $# -gt 1 ]; do
    printf '  %7s' "$1"
    shift
  done
  printf '  %6s\n' "$1"
}

# judge every run
echo
echo "compare_releases: under each port class (${classes[*]}), the edge from which all its ports were compared"
print_row run bench clk_core clk_fab differences "${classes[@]}" ms
failed=()
core_total=0
fabric_total=0
first_seen=""
for entry in "${runs[@]}"; do
  name=$(run_name "$entry")
  log=$(run_log "$entry")
  status=$(cat "$log.status" 2> /dev/null || echo missing)
  milliseconds=$(cat "$log.milliseconds" 2> /dev/null || echo -)
  last=$(grep -v -e '^lockstep: ' -e '^- ' "$log" | tail -n 1)
  bench=FAIL
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    bench=PASS
  fi

  # The wrapper prints its counts from a final block, which a stopped run never reaches.
  summary=$(sed -n 's/^lockstep: compared \([0-9]*\) clk_core cycles and \([0-9]*\) clk_fab cycles, \([0-9]*\) differences$/\1 \2 \3/p' "$log")
  printed=$(grep -c '^lockstep: difference ' "$log")
  if [ -n "$summary" ]; then
    read -r core fabric differences <<< "$summary"
    # A port whose reference value was never known is compared from cycle -1.
    read -r -a firsts <<< "$(sed -n 's/^lockstep: \(\S*\) at \(clk_core\|clk_fab\): compared from cycle \(-\?[0-9]*\),.*/\1 \3/p' "$log" |
      awk -v classes="${classes[*]}" '
        { sub(/_.*/, "", $1); if (!($1 in top) || $2 < 0 || (top[$1] >= 0 && $2 > top[$1])) top[$1] = $2 }
        END {
          count = split(classes, names, " ")
          for (i = 1; i <= count; i++)
            printf "%s ", !(names[i] in top) ? "missing" : top[names[i]] < 0 ? "never" : top[names[i]]
        }')"
  else
    core=-
    fabric=-
    differences=">=$printed"
    firsts=()
    for class in "${classes[@]}"; do
      firsts+=(-)
    done
  fi
  print_row "$name" "BENCH $bench" "$core" "$fabric" "$differences" "${firsts[@]}" "$milliseconds"

  # say why a run failed
  reason=""
  if [ "$status" = 124 ]; then
    reason="timed out after $run_seconds s"
  elif [ "$bench" = FAIL ]; then
    reason="bench: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
  fi
  late=""
  for index in "${!classes[@]}"; do
    [ "${firsts[$index]}" = 1 ] || late="$late${late:+,}${classes[$index]} ${firsts[$index]}"
  done
  if [ -z "$summary" ]; then
    reason="${reason:+$reason; }no comparison summary, the run stopped before its end"
  elif [ "$differences" != 0 ]; then
    reason="${reason:+$reason; }differences: $differences"
  elif [[ " ${firsts[*]} " == *" missing "* ]]; then
    reason="${reason:+$reason; }the log has no first compared cycle of a port class"
  elif [[ " ${firsts[*]} " == *" never "* ]]; then
    reason="${reason:+$reason; }a port's reference value was never known, so it was never compared"
  elif [ -n "$late" ]; then
    first_seen="$first_seen $name($late)"
  fi
  if [ -n "$reason" ]; then
    failed+=("$name")
    echo "  $reason"
    grep -m 5 '^lockstep: difference ' "$log" | sed 's/^/  /'
  else
    core_total=$((core_total + core))
    fabric_total=$((fabric_total + fabric))
  fi
done
echo

# Every port is compared from the first edge at which the reference's value has
# no X or Z bit. The two-state simulator starts every variable at zero.
if [ "$states" = 4 ]; then
  echo "compare_releases: in four states every port is compared from the first edge at which the reference's value" \
    "has no X or Z bit. From there on a candidate bit that is X or Z where the reference's is known is a difference."
elif [ -n "$first_seen" ]; then
  echo "compare_releases: runs where a port was compared from a later edge than the first:$first_seen"
else
  echo "compare_releases: every port was compared from the first edge of its clock. Power-up X is left out" \
    "until the reference's value is known, which in this two-state simulator is at once."
fi
echo "compare_releases: logs in $logs, $(($(date +%s) - start)) s in all"
if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of ${#runs[@]} runs in $states states: ${failed[*]}"
fi
echo "compare_releases: PASS, ${#runs[@]} runs in $states states, $core_total clk_core and $fabric_total clk_fab cycles" \
  "compared, no difference"
