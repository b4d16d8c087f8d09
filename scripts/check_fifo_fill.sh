#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_fifo_fill.sh   Framer FIFO fill at one sample in 13 cycles
# ---------------------------------------------------------------------------
# Usage: scripts/check_fifo_fill.sh [--interval CYCLES] [--pause CYCLES] [--release-pause CYCLES] [--limit ENTRIES] [--files LIST]
set -uo pipefail
cd "$(dirname "$0")/.."

check_name="FIFO fill"
source scripts/check_bench.sh

interval=13
pause=200
release_pause=200
limit=32
files=rtl/files.f
while [ $# -gt 0 ]; do
  case $1 in
    --interval) interval=$2; shift 2 ;;
    --pause)    pause=$2; shift 2 ;;
    --release-pause) release_pause=$2; shift 2 ;;
    --limit)    limit=$2; shift 2 ;;
    --files)    files=$2; shift 2 ;;
    *)          fail "unknown argument $1" ;;
  esac
done
[[ $interval =~ ^[0-9]+$ && $interval -gt 0 ]] || fail "interval $interval is not a positive number"
[[ $pause =~ ^[0-9]+$ ]] || fail "pause $pause is not a number"
[[ $release_pause =~ ^[0-9]+$ ]] || fail "release pause $release_pause is not a number"
[[ $limit =~ ^[0-9]+$ ]] || fail "limit $limit is not a number"

work=build/checks/fifo
mkdir -p "$work" || fail "cannot create $work"
need_tools verilator python3

python3 tests/checks/make_checks.py fifo "$work/stimulus.txt" --table "$work/pauses.txt" --interval "$interval" --pause "$pause" --release-pause "$release_pause" \
  >"$work/stimulus.log" 2>&1 || fail "stimulus not generated, see $work/stimulus.log"
planned=$(wc -l <"$work/pauses.txt")
[ "$planned" -gt 0 ] || fail "no pauses planned in $work/pauses.txt"

bench_sources "$files" tests/checks/fifo_monitor.sv tests/checks/pcp_check_tb.sv
build_verilator "$work" FIFO_MONITOR

# The fill and the drops are judged before the output words, because a
# dropped sample also fails the comparison with the model
timeout 600 "$work/obj/pcp_check_tb" "+stimulus=$work/stimulus.txt" +limit_us=10000 >"$work/run.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out after 600 s, see $work/run.log"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $work/run.log"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

grep -E "^(FIFO|OUTPUT|AHB)" "$work/run.log"
summary=$(grep "^FIFO peak" "$work/run.log") || fail "no FIFO summary in $work/run.log"
read -r -a fields <<<"$summary"
[ "${#fields[@]}" -eq 15 ] || fail "unparsed line: $summary"
peak=${fields[2]}
peak_cycle=${fields[5]}
full=${fields[8]}
pushed=${fields[10]}
dropped=${fields[12]}
unknown=${fields[14]}
for value in "$peak" "$full" "$pushed" "$dropped" "$unknown"; do
  [[ $value =~ ^[0-9]+$ ]] || fail "unparsed line: $summary"
done
[ "$unknown" -eq 0 ] || fail "$unknown framer cycles with unknown FIFO state"
[ "$pushed" -gt 0 ] || fail "no sample entered the FIFO"

[ "$dropped" -eq 0 ] || fail "$dropped samples dropped, FIFO peak $peak of $limit"
[ "$peak" -lt "$limit" ] || fail "FIFO peak $peak at cycle $peak_cycle reaches the limit of $limit"

# Every planned pause must have run, each at least a block after the last
done_line=$(grep "^PAUSE  [0-9]* of" "$work/run.log") || fail "no pause summary in $work/run.log"
read -r _ done _ queued _ <<<"$done_line"
[ "$done" = "$planned" ] && [ "$queued" = "$planned" ] || fail "$done of $planned pauses done"
read -r gap longest < <(awk '/^PAUSE  [0-9]+ cycles from cycle/ {
    if (count && (least == "" || $6 - finish < least)) least = $6 - finish
    if ($2 > longest) longest = $2
    finish = $6 + $2
    count++ }
  END { print (count > 1 ? least : "none"), longest + 0 }' "$work/run.log")
[[ $gap =~ ^-?[0-9]+$ && $longest =~ ^[0-9]+$ ]] || fail "pauses not parsed from $work/run.log"

[ "$gap" -ge 1000 ] || fail "pauses only $gap cycles apart"
grep -q "BENCH TIMEOUT" "$work/run.log" && fail "bench time limit reached, see $work/run.log"
grep -qx "BENCH PASS" "$work/run.log" || fail "bench reports output or bus misses, see $work/run.log"

echo "FIFO fill: PASS, peak $peak of $limit entries at one sample in $interval cycles, no sample dropped, $planned output pauses of up to $longest cycles at least $gap cycles apart, all words bit-exact with the model"
