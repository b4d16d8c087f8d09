# ---------------------------------------------------------------------------
# synth.tcl   Synthesis of harlech_pcp to SG13G2 cells
# ---------------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] settings.tcl]

file mkdir $flow_dir/reports

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------

read_liberty -lib $cell_lib
set sram_libs {}
foreach master $sram_masters {
    lappend sram_libs $kit/sg13g2_sram/lib/${master}_$corner.lib
    read_liberty -lib [lindex $sram_libs end]
}

read_slang -f $::env(RTL_LIST) --top $design -G BUTTERFLIES=$::env(BUTTERFLIES)
hierarchy -check -top $design

# Assertions and prints in the RTL have no cells to map to
chformal -remove
delete {t:$print}

# The clock gates are kit cells placed by the RTL, and nothing may merge them
setattr -set keep 1 t:$clock_gate

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# No state-machine recoding: the sign-off's comparison with the RTL finds no
# partner for a recoded state register, and fails all that it steers
synth -top $design -flatten -noabc -nofsm
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

dfflibmap -liberty $cell_lib
opt
setundef -zero

# The delay-oriented script meets the compute period where the stock speed
# script misses it on this kit; the buffers that it inserts are removed at
# the floorplan
set target_ps 7300
set constraints $flow_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -D $target_ps -constr $constraints -liberty $cell_lib \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

set stat_libs {}
foreach lib [concat [list $cell_lib] $sram_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $flow_dir/reports/synth_stat.txt stat {*}$stat_libs
tee -q -o $flow_dir/reports/synth_stat.json stat -json {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v.part
file rename -force $flow_dir/synth.v.part $flow_dir/synth.v
