#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_gate_activity.sh   Gated-clock edges against bank loads, workload
# ---------------------------------------------------------------------------
# Usage: scripts/check_gate_activity.sh [--cases DIR] [--files LIST] [--work DIR] [--binds FILE]
set -uo pipefail
cd "$(dirname "$0")/.."

check_name="gate_activity"
source scripts/check_bench.sh

cases=tests/cases
files=rtl/files.f
work=build/checks/gate_activity
binds=tests/checks/gate_activity_bind.sv
while [ $# -gt 0 ]; do
  case $1 in
    --cases) cases=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    --work)  work=$2; shift 2 ;;
    --binds) binds=$2; shift 2 ;;
    *)       fail "unknown argument $1" ;;
  esac
done

case_file=$cases/workload.hex
[ -r "$case_file" ] || fail "$case_file missing"
[ -r "$binds" ] || fail "$binds missing"
mkdir -p "$work" || fail "cannot create $work"
need_tools verilator

# ---------------------------------------------------------------------------
# Gates of the bind file
# ---------------------------------------------------------------------------

bind_count=$(grep -c "^bind harlech_pcp gate_activity_monitor" "$binds")
mapfile -t gates < <(sed -nE 's|^ *\.NAME *\("([^"]+)"\).*|\1|p' "$binds")
[ "$bind_count" -gt 0 ] || fail "no gate bound in $binds"
[ "${#gates[@]}" -eq "$bind_count" ] || fail "$bind_count binds in $binds, ${#gates[@]} names"
[ "$(printf '%s\n' "${gates[@]}" | sort -u | wc -l)" -eq "$bind_count" ] \
  || fail "a gate name appears twice in $binds"

# ---------------------------------------------------------------------------
# Workload with the monitors bound into the macro
# ---------------------------------------------------------------------------

bench_sources "$files" tb/harlech_pcp_tb.sv tests/checks/gate_activity_monitor.sv "$binds"
rm -rf "$work/obj"
timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  +define+FUNCTIONAL --top-module harlech_pcp_tb -Mdir "$work/obj" -o harlech_pcp_tb \
  "${sources[@]}" >"$work/build.log" 2>&1 \
  || fail "Verilator build failed, see $work/build.log"
run_bench "$work/run.log" 1200 "$work/obj/harlech_pcp_tb" +test=workload "+cases=$cases" +period_ns=7.3

# ---------------------------------------------------------------------------
# Gate lines
# ---------------------------------------------------------------------------

grep "^GATE" "$work/run.log"

mapfile -t lines < <(grep "^GATE" "$work/run.log")
[ "${#lines[@]}" -eq "$bind_count" ] || fail "${#lines[@]} gate lines, $bind_count gates bound"

pattern='^GATE ([^ ]+) cycles ([0-9]+) loads ([0-9]+) edges ([0-9]+) extra ([0-9]+) missed ([0-9]+) unknown ([0-9]+)$'
problems=()
shares=()
for gate in "${gates[@]}"; do
  mapfile -t found < <(printf '%s\n' "${lines[@]}" | awk -v name="$gate" '$2 == name')
  [ "${#found[@]}" -eq 1 ] || fail "${#found[@]} lines for $gate"
  [[ ${found[0]} =~ $pattern ]] || fail "unparsed line: ${found[0]}"
  cycles=${BASH_REMATCH[2]}
  loads=${BASH_REMATCH[3]}
  edges=${BASH_REMATCH[4]}
  extra=${BASH_REMATCH[5]}
  missed=${BASH_REMATCH[6]}
  unknown=${BASH_REMATCH[7]}

  [ "$cycles" -gt 0 ] || fail "$gate counted no cycle"
  [ "$extra" -eq 0 ] || problems+=("$gate $extra gated edges in cycles without load")
  [ "$missed" -eq 0 ] || problems+=("$gate $missed loads without a gated edge")
  [ "$unknown" -eq 0 ] || problems+=("$gate $unknown cycles with the load unknown")
  [ "$edges" -eq $((loads - missed + extra)) ] \
    || problems+=("$gate $edges edges, $loads loads, $missed missed, $extra extra do not add up")
  shares+=("$gate $(awk -v l="$loads" -v c="$cycles" 'BEGIN { printf "%.1f", 100 * l / c }') % of $cycles cycles")
done

if [ "${#problems[@]}" -gt 0 ]; then
  summary=$(printf '%s, ' "${problems[@]}")
  fail "${summary%, }"
fi

summary=$(printf '%s, ' "${shares[@]}")
echo "gate_activity: PASS, $bind_count gates, no gated edge without load and no load without edge, load share ${summary%, }"
