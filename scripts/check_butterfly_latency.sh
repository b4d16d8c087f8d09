#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_butterfly_latency.sh   Butterfly SRAM read to write latency
# ---------------------------------------------------------------------------
# Usage: scripts/check_butterfly_latency.sh [--bound CYCLES] [--files LIST]
set -uo pipefail
cd "$(dirname "$0")/.."

check_name="butterfly latency"
source scripts/check_bench.sh

bound=10
files=rtl/files.f
while [ $# -gt 0 ]; do
  case $1 in
    --bound) bound=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    *)       fail "unknown argument $1" ;;
  esac
done
[[ $bound =~ ^[0-9]+$ ]] || fail "bound $bound is not a number"

work=build/checks/butterfly
mkdir -p "$work" || fail "cannot create $work"
need_tools verilator python3

python3 tests/checks/make_checks.py butterfly "$work/stimulus.txt" >"$work/stimulus.log" 2>&1 \
  || fail "stimulus not generated, see $work/stimulus.log"

bench_sources "$files" tests/checks/butterfly_monitor.sv tests/checks/pcp_check_tb.sv
build_verilator "$work" BUTTERFLY_MONITOR
run_bench "$work/run.log" 600 "$work/obj/pcp_check_tb" "+stimulus=$work/stimulus.txt"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# One line per pass: name, butterflies, writes, fastest and slowest
grep "^BUTTERFLY" "$work/run.log"
passes=$(awk '/^BUTTERFLY (forward|product|inverse)/ {print $2, $4, $6, $8, $10}' "$work/run.log")
[ "$(wc -l <<<"$passes")" -eq 17 ] || fail "17 passes expected in $work/run.log"

summary=$(grep "^BUTTERFLY orphans" "$work/run.log") || fail "no orphan count in $work/run.log"
read -r _ _ orphans _ _ _ malformed <<<"$summary"
[ "$orphans" = 0 ] || fail "$orphans reads have no write"
[ "$malformed" = 0 ] || fail "$malformed macro accesses fit no butterfly"

worst=0
worst_pass=
count=0
while read -r name butterflies writes fastest slowest; do
  [[ $butterflies =~ ^[0-9]+$ && $writes =~ ^[0-9]+$ && $slowest =~ ^[0-9]+$ ]] \
    || fail "unparsed figures for $name"
  [ "$butterflies" -gt 0 ] || fail "no butterfly measured in $name"
  words=2
  [ "$name" = product ] && words=1
  [ "$writes" -eq $((words * butterflies)) ] || fail "$name has $writes writes for $butterflies butterflies"
  count=$((count + butterflies))
  if [ "$slowest" -gt "$worst" ]; then
    worst=$slowest
    worst_pass=$name
  fi
done <<<"$passes"

if [ "$worst" -gt "$bound" ]; then
  fail "$worst cycles in $worst_pass, above the bound of $bound"
fi
echo "butterfly latency: PASS, $worst cycles at most (bound $bound) over $count butterflies in 17 passes"
