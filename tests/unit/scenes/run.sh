#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Build and run the directed top-level scenes
# ---------------------------------------------------------------------------
# Usage: tests/unit/scenes/run.sh [RTL_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
cd "$root"

build=$root/build/scenes
here=tests/unit/scenes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$build"
mkdir -p "$build"

for tool in verilator iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "top cases: $tool not found"; exit 1; }
done

sources=()
while read -r file; do
  [ -n "$file" ] && sources+=("$rtl/$(basename "$file")")
done < rtl/files.f
sources+=(
  tb/models/sg13g2_slgcp_1.v
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$here/top_cases_tb.sv"
)
echo "top cases: RTL from $rtl"

# Vectors
python3 "$here/top_cases.py" "$build/cases" --seed 1

# Two-state scenes
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module top_cases_tb --Mdir "$build/obj" -o top_cases_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

status=0
for scene in close_sweep fabric_reset; do
  "$build/obj/top_cases_tb" "+scene=$scene" "+cases=$build/cases" +verilator+seed+1 +verilator+rand+reset+2 \
    > "$build/$scene.log" 2>&1 || true
  grep -E "^(MISS|NOTE|TOP CASES)" "$build/$scene.log" | head -20 || true
  grep -qx "TOP CASES PASS" "$build/$scene.log" || { tail -5 "$build/$scene.log"; echo "$scene: FAIL"; status=1; }
done

# Four-state scene, from power-up with every register unknown
iverilog -g2012 -gno-assertions -DFUNCTIONAL -s top_cases_tb -o "$build/top_cases_tb.vvp" \
  "${sources[@]}" > "$build/icarus_build.log" 2>&1 \
  || { tail -40 "$build/icarus_build.log"; exit 1; }
vvp -n "$build/top_cases_tb.vvp" +scene=short_window "+cases=$build/cases" +limit=30000 \
  > "$build/short_window.log" 2>&1 || true
grep -E "^(MISS|NOTE|TOP CASES)" "$build/short_window.log" | head -20 || true
grep -qx "TOP CASES PASS" "$build/short_window.log" || { tail -5 "$build/short_window.log"; echo "short_window: FAIL"; status=1; }

if [ "$status" -eq 0 ]; then
  echo "top cases: PASS"
else
  echo "top cases: FAIL"
fi
exit "$status"
