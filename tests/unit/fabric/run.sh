#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Build and run the fabric unit test
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/fabric/unit
seed="${1:-1}"
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module fabric_tb -Mdir "$build" -o fabric_tb \
  rtl/pcp_pkg.sv rtl/pcp_clock_gate.sv tb/models/sg13g2_slgcp_1.v rtl/pcp_sync.sv rtl/pcp_reset_sync.sv \
  rtl/pcp_handshake_source.sv rtl/pcp_handshake_destination.sv \
  rtl/pcp_ahb_slave.sv rtl/pcp_config_cdc.sv rtl/pcp_memory_cdc.sv \
  rtl/pcp_status_cdc.sv rtl/pcp_pulse_control.sv \
  tests/unit/fabric/fabric_tb.sv > "$build/build.log"

"$build/fabric_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run_$seed.log"
grep -q "^FABRIC PASS" "$build/run_$seed.log" && ! grep -q "^FABRIC FAIL" "$build/run_$seed.log"
