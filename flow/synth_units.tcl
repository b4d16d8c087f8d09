# ---------------------------------------------------------------------------
# synth_units.tcl   Report-only synthesis that keeps the unit boundaries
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

# The frontend flattens unless told to keep the modules
read_slang -f $::env(RTL_LIST) --top $design -G BUTTERFLIES=$::env(BUTTERFLIES) --keep-hierarchy
hierarchy -check -top $design

chformal -remove
delete {t:$print}
setattr -set keep 1 t:$clock_gate

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# The recipe of synth.tcl without -flatten. Constants and logic no longer
# cross a unit boundary, so the total is higher than the flat synthesis.
synth -top $design -noabc -nofsm
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

dfflibmap -liberty $cell_lib
opt
setundef -zero

set target_ps 7300
set constraints $flow_dir/abc_units.constr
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
# Reports
# ---------------------------------------------------------------------------

set stat_libs {}
foreach lib [concat [list $cell_lib] $sram_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $flow_dir/reports/synth_units.txt stat -top $design {*}$stat_libs
tee -q -o $flow_dir/reports/synth_units.json stat -json -hierarchy -top $design {*}$stat_libs
