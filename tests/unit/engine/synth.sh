#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# synth.sh   Trial synthesis of the engine and framer
# ---------------------------------------------------------------------------
# Usage: tests/unit/engine/synth.sh [BUTTERFLIES ...]   (default: 1 2)
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/engine
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$build"

# The duplicated multiplier operands carry keep on their variables only, so
# keep is copied to the flip-flops that drive them before opt_merge runs.
map="
  chformal -remove
  setattr -set keep 1 a:keep %ci1 c:* %i
  synth -top TOP
  dfflibmap -liberty $cells
  abc -liberty $cells -D 7300
  opt_clean
  stat -liberty $cells
"

libraries="
  read_liberty -lib $cells
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
"

for butterflies in ${*:-1 2}; do
  log=$build/synth_engine_b$butterflies.log
  yosys -l "$log" -q -p "
    $libraries
    read_slang -G BUTTERFLIES=$butterflies --top pcp_engine \
      rtl/pcp_pkg.sv rtl/pcp_clock_gate.sv rtl/pcp_sram_2p_256x32.sv rtl/pcp_sram_1p_256x64.sv \
      rtl/pcp_twiddle_rom.sv rtl/pcp_complex_mult.sv rtl/pcp_butterfly.sv rtl/pcp_engine.sv
    ${map//TOP/pcp_engine}
  " >/dev/null
  echo "pcp_engine BUTTERFLIES=$butterflies: $(grep -m1 -E '^ +[0-9]+ +\S+ cells' "$log" | awk '{print $1}') cells," \
       "$(grep -m1 -E '^ +[0-9]+ +\S+ +sg13g2_dfrbpq_1' "$log" | awk '{print $1}') flip-flops"
done

log=$build/synth_framer.log
yosys -l "$log" -q -p "
  $libraries
  read_slang --top pcp_framer rtl/pcp_pkg.sv rtl/pcp_clock_gate.sv rtl/pcp_framer.sv
  ${map//TOP/pcp_framer}
" >/dev/null
echo "pcp_framer: $(grep -m1 -E '^ +[0-9]+ +\S+ cells' "$log" | awk '{print $1}') cells," \
     "$(grep -m1 -E '^ +[0-9]+ +\S+ +sg13g2_dfrbpq_1' "$log" | awk '{print $1}') flip-flops"
