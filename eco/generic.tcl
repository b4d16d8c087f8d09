# ---------------------------------------------------------------------------
# generic.tcl   Generic gate netlist of an RTL, for the ECO comparison
# ---------------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] .. flow settings.tcl]

read_liberty -lib $cell_lib
foreach master $sram_masters {
    read_liberty -lib $kit/sg13g2_sram/lib/${master}_$corner.lib
}

read_slang -f $::env(RTL_LIST) --top $design -G BUTTERFLIES=$::env(BUTTERFLIES)
hierarchy -check -top $design
chformal -remove
delete {t:$print}
setattr -set keep 1 t:$clock_gate

# The steps of flow/synth.tcl up to the mapping, so that registers get the
# names that they have in the mapped netlist
synth -top $design -flatten -noabc -nofsm
splitnets
yosys rename -wire {t:*DFF*}
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $::env(GENERIC_OUT)
