#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_scan_shift.sh   Scan shift simulation of the placed netlist
# ---------------------------------------------------------------------------
# Usage: scripts/check_scan_shift.sh [--netlist FILE] [--db ODB] [--report RPT] [--seed N]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

database=build/flow/detail_place.odb
report=build/flow/reports/scan_chains.rpt
netlist=
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --db)      database=$2; shift 2 ;;
    --report)  report=$2; shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    *)         fail "unknown argument $1" ;;
  esac
done

work=build/checks/scan
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
mkdir -p "$work" || fail "cannot create $work"

for tool in openroad iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$report" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
  [ -r "$file" ] || fail "$file missing"
done

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

if [ -z "$netlist" ]; then
  [ -r "$database" ] || fail "$database missing"
  netlist=$work/harlech_pcp.v
  rm -f "$netlist"
  CHECK_DB=$database CHECK_NETLIST=$netlist timeout 600 \
    openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl >"$work/write_netlist.log" 2>&1 \
    || fail "netlist not written, see $work/write_netlist.log"
fi
[ -s "$netlist" ] || fail "$netlist missing or empty"

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# The simulation expects the reported lengths, and the trace of the netlist
# must agree with them; both are checked, so a broken chain shows in each.
structure=pass
python3 scripts/scan_chains.py "$netlist" --report "$report" >"$work/trace.txt" 2>"$work/trace.log" \
  || structure="$(head -n 1 "$work/trace.log")"
[ -n "$structure" ] || structure="trace failed, see $work/trace.log"

plusargs=()
chains=0
while read -r index clock length _; do
  [ -z "$index" ] && continue
  [[ $index =~ ^[0-9]+$ && $length =~ ^[0-9]+$ ]] || fail "unparsed line in $report: $index $clock $length"
  case $clock in
    clk)  on_hclk=0 ;;
    hclk) on_hclk=1 ;;
    *)    fail "chain $index has clock $clock in $report" ;;
  esac
  plusargs+=("+length$index=$length" "+hclk$index=$on_hclk")
  chains=$((chains + 1))
done < <(tail -n +2 "$report")
[ "$chains" -eq 8 ] || fail "$report lists $chains chains, not 8"

# An inverter on a chain, which the trace reports, inverts the pattern
if [ "$structure" = pass ]; then
  while read -r _ index _ _ _ _ _ inverted; do
    plusargs+=("+invert$index=$inverted")
  done <"$work/trace.txt"
fi

# ---------------------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------------------

sram=$kit/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -o "$work/shift.vvp" -s scan_shift_tb \
  tests/checks/scan_shift_tb.sv "$netlist" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" >"$work/build.log" 2>&1 \
  || fail "Icarus build failed, see $work/build.log"

timeout 1800 vvp -n "$work/shift.vvp" "${plusargs[@]}" "+seed=$seed" >"$work/shift.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out, see $work/shift.log"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $work/shift.log"

grep "^SCAN" "$work/shift.log"
reported=$(grep -c "^SCAN CHAIN" "$work/shift.log")
[ "$reported" -eq 8 ] || fail "simulation reported $reported of 8 chains, see $work/shift.log"

shift_result=pass
grep -qx "SCAN PASS" "$work/shift.log" || shift_result=fail
if [ "$structure" != pass ] || [ "$shift_result" != pass ]; then
  fail "trace: $structure; shift: $shift_result (see $work/shift.log)"
fi

lengths=$(awk '/^SCAN CHAIN/ {printf "%s%s", sep, $7; sep="/"}' "$work/shift.log")
echo "scan shift: PASS, 8 chains of $lengths flops shift with no mismatch or X"
