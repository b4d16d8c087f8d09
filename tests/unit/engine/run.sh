#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Builds and runs the engine testbench
# ---------------------------------------------------------------------------
# Usage: tests/unit/engine/run.sh [BUTTERFLIES ...]   (default: 1 2)
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/engine
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
variants=("${@:-1 2}")
variants=(${variants[*]})

mkdir -p "$build"
python3 model/gen_twiddle_rom.py --check
python3 tests/unit/engine/make_cases.py "$build/cases" >/dev/null

sources=(
  rtl/pcp_pkg.sv
  rtl/pcp_clock_gate.sv
  rtl/pcp_sram_2p_256x32.sv
  rtl/pcp_sram_1p_256x64.sv
  rtl/pcp_twiddle_rom.sv
  rtl/pcp_complex_mult.sv
  rtl/pcp_butterfly.sv
  rtl/pcp_engine.sv
  rtl/pcp_framer.sv
  tb/models/sg13g2_slgcp_1.v
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/unit/engine/engine_tb.sv
)

# Lint of the owned RTL, both sizes
for butterflies in 1 2; do
  verilator --lint-only -Wall -DFUNCTIONAL -GBUTTERFLIES="$butterflies" --top-module pcp_engine \
    tests/unit/engine/lint.vlt "${sources[@]:0:10}" "${sources[@]:10:4}"
done
verilator --lint-only -Wall --top-module pcp_framer tests/unit/engine/lint.vlt \
  rtl/pcp_pkg.sv rtl/pcp_clock_gate.sv rtl/pcp_framer.sv tb/models/sg13g2_slgcp_1.v

runs=(
  "case=random hold_off=1"
  "case=random stall=30 ahb=1 seed=2 hold_off=1"
  "case=impulse"
  "case=full_scale ahb=1 seed=3"
  "case=masks stall=10 seed=4"
  "case=short"
  "case=short stall=50 ahb=1 seed=5"
  "case=framer"
  "case=framer stall=20 ahb=1 seed=6"
  "case=table"
  "case=long"
)

passed=0
failed=0
for butterflies in "${variants[@]}"; do
  obj="$build/obj_b$butterflies"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --assert --top-module engine_tb -GBUTTERFLIES="$butterflies" \
    -Mdir "$obj" -o engine_tb "${sources[@]}" >"$build/build_b$butterflies.log" 2>&1 \
    || { echo "build failed, see $build/build_b$butterflies.log"; exit 1; }

  for run in "${runs[@]}"; do
    name="b${butterflies}_${run// /_}"
    name="${name//=/-}"
    plusargs=()
    for item in $run; do
      if [[ $item == case=* ]]; then
        plusargs+=("+case=$build/cases/${item#case=}")
      else
        plusargs+=("+$item")
      fi
    done
    log="$build/$name.log"
    if timeout 600 "$obj/engine_tb" "${plusargs[@]}" >"$log" 2>&1 \
       && [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
      passed=$((passed + 1))
      echo "pass  $name  $(grep FIGURE "$log" | tr '\n' ' ')"
    else
      failed=$((failed + 1))
      echo "FAIL  $name  (see $log)"
    fi
  done
done

# Four-state runs, where the unreset data registers start unknown
iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$build/engine_tb.vvp" -s engine_tb "${sources[@]}" \
  >"$build/build_icarus.log" 2>&1 \
  || { echo "Icarus build failed, see $build/build_icarus.log"; exit 1; }

for run in "case=short stall=30 ahb=1 seed=7" "case=framer stall=10 seed=8"; do
  name="icarus_${run// /_}"
  name="${name//=/-}"
  plusargs=()
  for item in $run; do
    if [[ $item == case=* ]]; then
      plusargs+=("+case=$build/cases/${item#case=}")
    else
      plusargs+=("+$item")
    fi
  done
  log="$build/$name.log"
  if timeout 900 vvp -n "$build/engine_tb.vvp" "${plusargs[@]}" >"$log" 2>&1 \
     && [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
