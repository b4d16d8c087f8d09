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

# Two-state scenes, each with its cycle limit, in both engine sizes
scenes_1=(
  close_sweep:400000
  fabric_reset:400000
  one_sample_close:60000
  one_sample_missed:40000
  hold_off_full:55000
  one_sample_sweep:330000
)
scenes_2=(
  one_sample_close:60000
  one_sample_missed:40000
  one_sample_sweep:210000
)

status=0
for butterflies in 1 2; do
  obj=$build/obj_$butterflies
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    -GBUTTERFLIES="$butterflies" --top-module top_cases_tb --Mdir "$obj" -o top_cases_tb \
    "${sources[@]}" > "$build/build_$butterflies.log" 2>&1 \
    || { tail -40 "$build/build_$butterflies.log"; exit 1; }

  list=scenes_$butterflies[@]
  for item in "${!list}"; do
    scene=${item%%:*}
    log=$build/${scene}_$butterflies.log
    "$obj/top_cases_tb" "+scene=$scene" "+cases=$build/cases" "+limit=${item##*:}" \
      +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1 || true
    echo "$scene, BUTTERFLIES=$butterflies"
    grep -E "^(MISS|NOTE|TOP CASES)" "$log" | head -20 || true
    grep -qx "TOP CASES PASS" "$log" || { tail -5 "$log"; echo "$scene: FAIL"; status=1; }
  done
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
