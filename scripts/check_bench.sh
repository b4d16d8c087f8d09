# ---------------------------------------------------------------------------
# check_bench.sh   Build and run steps shared by the RTL check scripts
# ---------------------------------------------------------------------------
# Sourced by the check scripts, which set check_name first.

kit_sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sram_models=(
  "$kit_sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit_sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit_sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

fail() {
  echo "$check_name: FAIL, $*"
  exit 1
}

need_tools() {
  local tool
  for tool in "$@"; do
    command -v "$tool" >/dev/null || fail "$tool not found"
  done
}

# $1 file list of the RTL, then the bench's own files; every file must exist
bench_sources() {
  local list=$1
  shift
  [ -r "$list" ] || fail "$list missing"
  rtl_sources=()
  local file
  while read -r file; do
    [ -n "$file" ] && rtl_sources+=("$file")
  done < "$list"
  [ "${#rtl_sources[@]}" -gt 0 ] || fail "$list lists no files"
  sources=("${rtl_sources[@]}" "${sram_models[@]}" tb/models/sg13g2_slgcp_1.v "$@")
  for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "$file missing"
  done
}

# $1 work folder, further arguments are defines; uses sources
build_verilator() {
  local work=$1
  shift
  local defines=()
  local define
  for define in "$@"; do
    defines+=("+define+$define")
  done
  rm -rf "$work/obj"
  timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    +define+FUNCTIONAL "${defines[@]}" --top-module pcp_check_tb -Mdir "$work/obj" -o pcp_check_tb \
    "${sources[@]}" >"$work/build.log" 2>&1 \
    || fail "Verilator build failed, see $work/build.log"
}

# $1 log, $2 time limit in seconds, then the command
run_bench() {
  local log=$1
  local seconds=$2
  shift 2
  timeout "$seconds" "$@" >"$log" 2>&1
  local status=$?
  [ "$status" -eq 124 ] && fail "simulation timed out after $seconds s, see $log"
  [ "$status" -eq 0 ] || fail "simulation exited with $status, see $log"
  grep -q "BENCH TIMEOUT" "$log" && fail "bench time limit reached, see $log"
  grep -qx "BENCH PASS" "$log" || fail "bench reports output or bus misses, see $log"
}
