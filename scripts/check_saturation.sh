#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_saturation.sh   Same-cycle saturation counts of engine and subtractor
# ---------------------------------------------------------------------------
# Usage: scripts/check_saturation.sh [--cases DIR] [--files LIST] [--work DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

check_name="saturation"
source scripts/check_bench.sh

cases=tests/cases
files=rtl/files.f
work=build/checks/saturation
while [ $# -gt 0 ]; do
  case $1 in
    --cases) cases=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    --work)  work=$2; shift 2 ;;
    *)       fail "unknown argument $1" ;;
  esac
done

case_file=$cases/saturation.hex
[ -r "$case_file" ] || fail "$case_file missing"
mkdir -p "$work" || fail "cannot create $work"
need_tools verilator

# The testbench of the sign-off plays the case, with the monitor bound into
# the macro
bench_sources "$files" tb/harlech_pcp_tb.sv tests/checks/saturation_monitor.sv tests/checks/saturation_bind.sv
rm -rf "$work/obj"
timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  +define+FUNCTIONAL --top-module harlech_pcp_tb -Mdir "$work/obj" -o harlech_pcp_tb \
  "${sources[@]}" >"$work/build.log" 2>&1 \
  || fail "Verilator build failed, see $work/build.log"
run_bench "$work/run.log" 600 "$work/obj/harlech_pcp_tb" +test=saturation "+cases=$cases" +period_ns=7.3

# ---------------------------------------------------------------------------
# Pulses
# ---------------------------------------------------------------------------

grep "^SATURATION" "$work/run.log"

mapfile -t planned < <(grep "^// pulse " "$case_file")
mapfile -t measured < <(grep "^SATURATION pulse " "$work/run.log")
[ "${#planned[@]}" -gt 0 ] || fail "no pulse listed in $case_file"
[ "${#measured[@]}" -eq "${#planned[@]}" ] \
  || fail "${#measured[@]} pulses measured, ${#planned[@]} in $case_file"

summary=$(grep "^SATURATION pulses" "$work/run.log") || fail "no summary in $work/run.log"
read -r _ _ reported _ orphans _ malformed <<<"$summary"
[ "$reported" = "${#planned[@]}" ] || fail "summary counts $reported pulses"
[ "$orphans" = 0 ] || fail "$orphans engine counts with no pulse taken"
[ "$malformed" = 0 ] || fail "$malformed malformed records"

together_pulses=0
hold_pulses=0
beside_pulses=0
overtaken_pulses=0
results=()
for k in "${!planned[@]}"; do
  plan=${planned[$k]}
  name=$(sed -E 's|^// pulse ([^:]+):.*|\1|' <<<"$plan")
  number=$(sed -nE 's|.*, number ([0-9]+),.*|\1|p' <<<"$plan")
  [ -n "$number" ] || fail "pulse $name has no number in $case_file"

  read -r -a fields <<<"${measured[$k]}"
  [ "${#fields[@]}" -eq 25 ] || fail "unparsed line: ${measured[$k]}"
  pulse=${fields[2]}
  total=${fields[8]}
  record=${fields[10]}
  together=${fields[12]}
  beside=${fields[18]}
  overtaken=${fields[20]}
  hold=${fields[22]}
  hold_from=${fields[23]}
  hold_to=${fields[24]}
  for value in "$pulse" "$total" "$record" "$together" "$beside" "$overtaken" "$hold_from" "$hold_to"; do
    [[ $value =~ ^[0-9]+$ ]] || fail "unparsed line: ${measured[$k]}"
  done
  [ "$pulse" = "$number" ] || fail "pulse $k is number $pulse, $name is number $number"

  # The monitor's counts must be the ones that reach the record
  held=$total
  [ "$held" -gt 2047 ] && held=2047
  [ "$record" -eq "$held" ] || fail "pulse $name: record count $record, monitor counted $total"

  case $plan in
    *"engine and subtractor count in one cycle at the hold"*)
      [ "$together" -gt 0 ] || fail "pulse $name: engine and subtractor never count in one cycle"
      [ "$hold" = together ] \
        || fail "pulse $name: the count reaches 2047 with $hold alone ($hold_from to $hold_to), not in a cycle of both"
      hold_pulses=$((hold_pulses + 1))
      results+=("$name $together cycles, $hold_from to $hold_to at the hold") ;;
    *"engine and subtractor count in one cycle"*)
      [ "$together" -gt 0 ] || fail "pulse $name: engine and subtractor never count in one cycle"
      together_pulses=$((together_pulses + 1))
      results+=("$name $together cycles") ;;
    *"subtractor counts in the cycles of the next pulse's engine"*)
      [ "$beside" -gt 0 ] || fail "pulse $name: its subtractor never counts beside the next pulse's engine"
      beside_pulses=$((beside_pulses + 1))
      results+=("$name $beside cycles beside the next pulse") ;;
    *"the next pulse's engine counts before its last correction"*)
      [ "$overtaken" -gt 0 ] || fail "pulse $name: the next pulse's engine counts only after its last correction"
      overtaken_pulses=$((overtaken_pulses + 1))
      results+=("$name overtaken by $overtaken counts of the next pulse") ;;
  esac
done
[ "$together_pulses" -gt 0 ] || fail "no pulse in $case_file asks for engine and subtractor in one cycle"
[ "$hold_pulses" -gt 0 ] || fail "no pulse in $case_file asks for both at the hold"
[ "$beside_pulses" -gt 0 ] || fail "no pulse in $case_file asks for the next pulse's engine in its cycles"
[ "$overtaken_pulses" -gt 0 ] || fail "no pulse in $case_file asks for the next pulse's engine before its end"

summary=$(printf '%s, ' "${results[@]}")
echo "saturation: PASS, ${#planned[@]} pulses, counts equal to the records, ${summary%, }"
