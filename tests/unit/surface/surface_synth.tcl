# ---------------------------------------------------------------------------
# surface_synth.tcl   Trial synthesis of one surface unit
# ---------------------------------------------------------------------------
# TOP=pcp_locator yosys -c tests/unit/surface/surface_synth.tcl

yosys -import

set top     $::env(TOP)
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells   $library/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $cells
read_liberty -lib $library/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $library/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_slang rtl/pcp_pkg.sv rtl/pcp_clock_gate.sv rtl/pcp_sram_2p_256x32.sv rtl/pcp_sram_1p_256x32.sv \
  rtl/pcp_locator.sv rtl/pcp_subtractor.sv --top $top

synth -top $top -flatten -booth
dfflibmap -liberty $cells
abc -liberty $cells -D 7300
opt_clean
stat -liberty $cells
write_verilog -noattr build/surface/${top}_netlist.v
