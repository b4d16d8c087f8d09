# ---------------------------------------------------------------------------
# scan.tcl   Scan flop replacement ahead of the power grid
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_checkpoint floorplan

set block [ord::get_db_block]

# OpenROAD's scan_replace crashes once the power grid exists, so every flop
# takes its scan twin here
scan_replace

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master] || [string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
        continue
    }
    if {$master ni [dict values $scan_twins]} {
        continue
    }
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne "NULL"} {
        $enable disconnect
    }
    $enable connect $scan_enable
    incr scan_flops
}

if {[llength $plain_flops]} {
    error "scan: [llength $plain_flops] flops have no scan twin, e.g. [lrange $plain_flops 0 4]"
}
if {$scan_flops == 0} {
    error "scan: no scan flop found"
}
puts "scan: $scan_flops flops replaced, scan enable connected"

save_checkpoint scan
