#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Build and run the idle gate lockstep bench
# ---------------------------------------------------------------------------
# Usage: tests/unit/gates/run.sh [RTL_DIR]
set -euo pipefail
trap 'status=$?; [ "$status" -eq 0 ] || echo "gates: FAIL"; exit "$status"' EXIT

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
cd "$root"

build=$root/build/gates
here=tests/unit/gates
sram=${PDK_ROOT:?PDK_ROOT not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seeds=(1 2 3)
cycles=2000000
rm -rf "$build"
mkdir -p "$build/open"

for tool in verilator perl; do
  command -v "$tool" > /dev/null || { echo "gates: $tool not found"; exit 1; }
done
echo "gates: RTL from $rtl"

# Sources
gated=()
while read -r file; do
  [ -n "$file" ] && gated+=("$rtl/$(basename "$file")")
done < rtl/files.f

# Open copy, names suffixed and the four idle gates tied on
names=$(sed -nE 's/^\s*(module|package)\s+(\w+).*/\2/p' "${gated[@]}")
rename=$(for name in $names; do echo "s/\\b$name\\b/${name}_open/g"; done)
open=()
for file in "${gated[@]}"; do
  sed -E "$rename" "$file" > "$build/open/$(basename "$file")"
  open+=("$build/open/$(basename "$file")")
done
for unit in framer engine locator subtractor; do
  perl -0pi -e '$tied = s/(u_clock_gate\s*\([^;]*?\.enable\s*)\(clock_enable\)/$1(1'"'"'b1)/s;
                END { exit($tied == 1 ? 0 : 1) }' "$build/open/pcp_$unit.sv" \
    || { echo "gates: no idle gate enable found in pcp_$unit.sv"; exit 1; }
done

common=(
  tb/models/sg13g2_slgcp_1.v
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$here/gates_tb.sv"
)

# Builds, one and two butterflies
for butterflies in 1 2; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --timescale 1ns/1ps \
    -GBUTTERFLIES="$butterflies" --top-module gates_tb --Mdir "$build/obj$butterflies" -o gates_tb \
    "${gated[@]}" "${open[@]}" "${common[@]}" > "$build/build$butterflies.log" 2>&1 &
done
status=0
for job in $(jobs -p); do
  wait "$job" || status=1
done
for butterflies in 1 2; do
  [ -x "$build/obj$butterflies/gates_tb" ] || { tail -40 "$build/build$butterflies.log"; status=1; }
done
[ "$status" -eq 0 ] || { echo "gates: build failed"; exit 1; }

# Runs, from zero state in both copies, since hrdata, the crossings' hold
# registers and the SRAMs have no reset and would otherwise start apart
for butterflies in 1 2; do
  for seed in "${seeds[@]}"; do
    "$build/obj$butterflies/gates_tb" +verilator+seed+"$seed" +verilator+rand+reset+0 +cycles="$cycles" \
      > "$build/run_${butterflies}_$seed.log" 2>&1 &
  done
done
wait

for butterflies in 1 2; do
  for seed in "${seeds[@]}"; do
    log=$build/run_${butterflies}_$seed.log
    echo "butterflies $butterflies seed $seed"
    grep -E "^(MISS|GATE |COUNT)" "$log" | head -20 || true
    grep -qx "GATES PASS" "$log" || { tail -5 "$log"; status=1; }
  done
done

[ "$status" -eq 0 ] || exit 1
echo "gates: PASS"
