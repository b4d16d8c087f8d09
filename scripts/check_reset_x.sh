#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_reset_x.sh   Four-state reset simulation of the RTL top
# ---------------------------------------------------------------------------
# Usage: scripts/check_reset_x.sh [--reset-hclk CYCLES] [--files LIST]
set -uo pipefail
cd "$(dirname "$0")/.."

check_name="reset X"
source scripts/check_bench.sh

reset_hclk=16
files=rtl/files.f
while [ $# -gt 0 ]; do
  case $1 in
    --reset-hclk) reset_hclk=$2; shift 2 ;;
    --files)      files=$2; shift 2 ;;
    *)            fail "unknown argument $1" ;;
  esac
done
[[ $reset_hclk =~ ^[0-9]+$ ]] || fail "reset length $reset_hclk is not a number"

work=build/checks/reset
mkdir -p "$work" || fail "cannot create $work"
need_tools iverilog vvp python3

python3 tests/checks/make_checks.py reset "$work/stimulus.txt" >"$work/stimulus.log" 2>&1 \
  || fail "stimulus not generated, see $work/stimulus.log"

[ -r "$files" ] || fail "$files missing"

bench_sources "$files" tests/checks/reset_x_monitor.sv tests/checks/pcp_check_tb.sv
iverilog -g2012 -gno-assertions -DFUNCTIONAL -DRESET_MONITOR -o "$work/pcp_check_tb.vvp" -s pcp_check_tb \
  "${sources[@]}" >"$work/build.log" 2>&1 || fail "Icarus build failed, see $work/build.log"

run_bench "$work/run.log" 900 vvp -n "$work/pcp_check_tb.vvp" "+stimulus=$work/stimulus.txt" "+reset_hclk=$reset_hclk"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

grep -E "^(XCHECK|OUTPUT|AHB)" "$work/run.log"
summary=$(grep "^XCHECK compute samples" "$work/run.log") || fail "no X summary in $work/run.log"
read -r _ _ _ compute _ _ fabric _ unknown <<<"$summary"
[[ $compute =~ ^[0-9]+$ && $fabric =~ ^[0-9]+$ && $unknown =~ ^[0-9]+$ ]] || fail "unparsed line: $summary"
[ "$compute" -ge 400 ] && [ "$fabric" -ge 400 ] || fail "only $compute compute and $fabric fabric samples"
[ "$unknown" -eq 0 ] || fail "$unknown samples of a control output are X or Z"

echo "reset X: PASS, no X or Z on the six control outputs in $compute compute and $fabric fabric samples after resets of $reset_hclk hclk cycles"
