#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_top.sh   Build and run the memory window test of the whole top
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/fabric/top
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  +define+FUNCTIONAL --top-module top_memory_tb -Mdir "$build" -o top_memory_tb \
  -f rtl/files.f \
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/models/sg13g2_slgcp_1.v \
  tests/unit/fabric/top_memory_tb.sv > "$build/build.log" 2>&1

"$build/top_memory_tb" +verilator+seed+1 | tee "$build/run.log"
grep -v "^- " "$build/run.log" | tail -n 1 | grep -qx "TOP MEMORY PASS"
