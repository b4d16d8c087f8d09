#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# lint.sh   Verilator lint of the whole design
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
butterflies="${1:-1}"

verilator --lint-only -Wall +define+FUNCTIONAL \
  --top-module harlech_pcp -GBUTTERFLIES="$butterflies" \
  tests/unit/fabric/lint.vlt \
  -f rtl/files.f \
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/models/sg13g2_slgcp_1.v
