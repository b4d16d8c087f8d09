#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_surface_loop.sh   Last window gate to first corrected gate latency
# ---------------------------------------------------------------------------
# Usage: scripts/check_surface_loop.sh [--bound CYCLES] [--files LIST]
set -uo pipefail
cd "$(dirname "$0")/.."

check_name="surface loop"
source scripts/check_bench.sh

bound=13
files=rtl/files.f
while [ $# -gt 0 ]; do
  case $1 in
    --bound) bound=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    *)       fail "unknown argument $1" ;;
  esac
done
[[ $bound =~ ^[0-9]+$ ]] || fail "bound $bound is not a number"

work=build/checks/surface
mkdir -p "$work" || fail "cannot create $work"
need_tools verilator python3

python3 tests/checks/make_checks.py surface "$work/stimulus.txt" --table "$work/cases.txt" \
  >"$work/stimulus.log" 2>&1 || fail "stimulus not generated, see $work/stimulus.log"

bench_sources "$files" tests/checks/surface_monitor.sv tests/checks/pcp_check_tb.sv
build_verilator "$work" SURFACE_MONITOR
run_bench "$work/run.log" 600 "$work/obj/pcp_check_tb" "+stimulus=$work/stimulus.txt"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

grep -E "^(SURFACE|TRAFFIC|OUTPUT)" "$work/run.log"

# The template traffic must span the decision of its case to count
traffic_start=$(awk '/^TRAFFIC  start/ {gsub(",", "", $5); print $5}' "$work/run.log")
traffic_end=$(awk '/^TRAFFIC  end/ {print $5}' "$work/run.log")
[[ $traffic_start =~ ^[0-9]+$ && $traffic_end =~ ^[0-9]+$ ]] || fail "no template traffic seen"

worst=0
cases=0
moved_hold=100
while read -r pulse name window_start window_length peak; do
  line=$(grep "^SURFACE pulse $pulse " "$work/run.log") || fail "case $name (pulse $pulse) not measured"
  read -r -a fields <<<"$line"
  [ "${#fields[@]}" -eq 29 ] || fail "unparsed line: $line"
  [ "${fields[4]}" = "$window_start" ] && [ "${fields[6]}" = "$window_length" ] && [ "${fields[8]}" = "$peak" ] \
    || fail "case $name: window ${fields[4]}+${fields[6]} peak ${fields[8]}, planned $window_start+$window_length peak $peak"
  accepted=${fields[14]}
  sent=${fields[19]}
  latency=${fields[21]}
  requests=${fields[24]}
  held=${fields[28]}
  for value in "$accepted" "$sent" "$latency" "$requests" "$held"; do
    [[ $value =~ ^[0-9]+$ ]] || fail "unparsed line: $line"
  done

  # The moved peak must make the locator release the held gates before it
  # takes the last window gate, or the case proves nothing
  if [ "$name" = moved ] && [ "$held" -lt "$moved_hold" ]; then
    fail "case moved holds its last window gate for $held cycles, less than $moved_hold"
  fi

  if [ "$name" = ahb ] && { [ "$traffic_start" -ge "$accepted" ] || [ "$traffic_end" -le "$sent" ] || [ "$requests" -eq 0 ]; }; then
    fail "template traffic from cycle $traffic_start to $traffic_end misses the decision at $accepted to $sent"
  fi
  [ "$latency" -gt "$worst" ] && worst=$latency
  [ "$latency" -gt "$bound" ] && fail "case $name takes $latency cycles, above the bound of $bound"
  cases=$((cases + 1))
done <"$work/cases.txt"
[ "$cases" -eq 5 ] || fail "$cases of 5 cases in $work/cases.txt"

echo "surface loop: PASS, $worst cycles at most (bound $bound) in $cases cases, all words bit-exact with the model"
