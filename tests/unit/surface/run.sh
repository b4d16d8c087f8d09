#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Lint, build and run the surface unit testbench
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/surface
seed=${1:-1}
random_pulses=${2:-40}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=tests/unit/surface
cd "$root"

models=(
  tb/models/sg13g2_slgcp_1.v
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
units=(
  rtl/pcp_pkg.sv
  rtl/pcp_clock_gate.sv
  rtl/pcp_sram_2p_256x32.sv
  rtl/pcp_sram_1p_256x32.sv
  rtl/pcp_locator.sv
  rtl/pcp_subtractor.sv
)

# Lint
verilator --lint-only -Wall +define+FUNCTIONAL "$here/lint.vlt" "${units[@]}" "${models[@]}" \
  --top-module pcp_locator
verilator --lint-only -Wall +define+FUNCTIONAL "$here/lint.vlt" "${units[@]}" "${models[@]}" \
  --top-module pcp_subtractor

# Vectors
python3 "$here/surface_cases.py" "$build/cases_$seed" --seed "$seed" --random "$random_pulses"

# Build and run
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module surface_tb --Mdir "$build/obj" -o surface_tb \
  "${units[@]}" "${models[@]}" "$here/surface_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
"$build/obj/surface_tb" "+cases=$build/cases_$seed" "+seed=$seed" > "$build/run_$seed.log"
grep -v "^- " "$build/run_$seed.log"
grep -v "^- " "$build/run_$seed.log" | tail -1 | grep -qx "BENCH PASS"

# Four-state run of the same vectors
iverilog -g2012 -DFUNCTIONAL -s surface_tb -o "$build/surface_tb.vvp" \
  "${units[@]}" "${models[@]}" "$here/surface_tb.sv" 2> "$build/icarus.log"
vvp -n "$build/surface_tb.vvp" "+cases=$build/cases_$seed" "+seed=$seed" > "$build/icarus_$seed.log"
grep -E "^(BENCH|pulses)" "$build/icarus_$seed.log"
grep -v "\$finish" "$build/icarus_$seed.log" | tail -1 | grep -qx "BENCH PASS"
