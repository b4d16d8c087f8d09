# ---------------------------------------------------------------------------
# floorplan.tcl   Outline, macro rows, keep-outs and pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
package require json

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_libraries
read_verilog $flow_dir/synth.v
link_design $design
read_constraints constraints/$design.flow.sdc
check_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Cell area is taken from the synthesis report without the buffers that ABC
# adds, since those are removed below and would inflate the utilization
set file [open $flow_dir/reports/synth_stat.json]
set stat [json::json2dict [read $file]]
close $file
set cells_by_type [dict get $stat modules "\\$design" num_cells_by_type]

set cell_area    0.0
set logic_cells  0
set abc_buffers  0
dict for {type count} $cells_by_type {
    set master [$db findMaster $type]
    if {$master eq "NULL"} {
        error "floorplan: synthesis reports $type, which no LEF defines"
    }
    if {[$master isBlock]} {
        continue
    }
    if {[string match sg13g2_buf_* $type]} {
        incr abc_buffers $count
        continue
    }
    incr logic_cells $count
    set cell_area [expr {$cell_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Macros found by master and instance name
set macro_area    0.0
set placed_macros {}
set macro_orient  {}
set row_macros    {}
set row_width     {south 0.0 middle 0.0 north 0.0}
foreach {pattern master row orient} $macro_rows {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master &&
            [regexp "(^|\[./\])${pattern}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $pattern of $master matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    dict set placed_macros $pattern $inst
    dict set macro_orient  $pattern $orient
    dict lappend row_macros $row $pattern
    set width  [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    dict set row_width $row [expr {[dict get $row_width $row] + $width}]
    set macro_area [expr {$macro_area + $width * $height}]
}
set all_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr all_macros
    }
}
if {$all_macros != [dict size $placed_macros]} {
    error "floorplan: the netlist holds $all_macros macros, the rows plan [dict size $placed_macros]"
}

# The widest row, with its channel or gap and a free end on each side, sets
# the least core width
set least_width 0.0
dict for {row width} $row_width {
    set separation [expr {$row eq "middle" ? $middle_channel : $macro_gap}]
    set count [llength [dict get $row_macros $row]]
    set width [expr {$width + ($count - 1) * $separation + 2 * $row_end_space}]
    set least_width [expr {max($least_width, $width)}]
}

# The outline is fixed, so the synthesized area sets only the utilization.
# The die must still hold the core and its margins, and the core the widest
# macro row, on whole sites and rows.
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set sites   [expr {$core_width / $site_width}]
set rows    [expr {$core_height / $row_height}]
if {abs($core_x1 + $die_margin_x - $die_width) > 1e-6 || abs($core_y1 + $die_margin_y - $die_height) > 1e-6} {
    error "outline: a die of $die_width x $die_height um does not hold a core of $core_width x $core_height um and its margins"
}
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "outline: a core of $core_width x $core_height um is not whole sites and rows"
}
if {$least_width > $core_width} {
    error "outline: the widest macro row needs [format %.2f $least_width] um, the core is $core_width um"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "outline: $logic_cells logic cells of [format %.0f $cell_area] um2, $abc_buffers ABC buffers left out"
puts "outline: [dict size $placed_macros] macros of [format %.0f $macro_area] um2"
puts "outline: least core width [format %.2f $least_width] um from the widest macro row"
puts "outline: fixed core [format %.2f $core_width] x [format %.2f $core_height] um,\
      aspect [format %.3f [expr {$core_width / $core_height}]],\
      utilization [format %.1f [expr {100 * $utilization}]]% against [format %.0f [expr {100 * $target_utilization}]]%"
puts "outline: fixed die [format %.2f $die_width] x [format %.2f $die_height] um,\
      [format %.0f [expr {$die_width * $die_height}]] um2"

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer $routing_tracks {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $supply_layer

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------

proc snap {value grid {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc macro_height {row} {
    set height 0.0
    foreach pattern [dict get $::row_macros $row] {
        set height [expr {max($height, [um [[[dict get $::placed_macros $pattern] getMaster] getHeight]])}]
    }
    return $height
}

set south_top    [expr {$core_y0 + [macro_height south]}]
set north_bottom [expr {$core_y1 - [macro_height north]}]
set band_space   [expr {$north_bottom - $south_top - [macro_height middle]}]
set middle_y     [snap [expr {$south_top + $band_a_share * $band_space}] $row_height $core_y0]

# Each row is packed against the east end, so the work banks line up across
# band A and the free ends of the south and north rows lie to the west
foreach row {south middle north} {
    set separation [expr {$row eq "middle" ? $middle_channel : $macro_gap}]
    set east [expr {$core_x1 - $row_end_space}]
    foreach pattern [lreverse [dict get $row_macros $row]] {
        set inst   [dict get $placed_macros $pattern]
        set width  [um [[$inst getMaster] getWidth]]
        set height [um [[$inst getMaster] getHeight]]
        set x [snap [expr {$east - $width}] $site_width $core_x0]
        if {$x + $width > $east} {
            set x [expr {$x - $site_width}]
        }
        switch $row {
            south  { set y $core_y0 }
            middle { set y $middle_y }
            north  { set y [snap [expr {$core_y1 - $height}] $manufacturing_grid] }
        }
        set orient [dict get $macro_orient $pattern]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        puts "macros: $pattern at ([format %.2f $x], [format %.2f $y]) $orient"
        set east [expr {$x - $separation}]
    }
}
check_macros

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Slivers of row beside a macro are too narrow for logic and for a strap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Soft blockages keep logic out of the channels between macros of a row and
# out of their mouths, which the routes through the channels need
proc box_of {pattern} {
    set box [[dict get $::placed_macros $pattern] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach row {south middle north} {
    set patterns [dict get $row_macros $row]
    for {set i 1} {$i < [llength $patterns]} {incr i} {
        lassign [box_of [lindex $patterns [expr {$i - 1}]]] west_x0 west_y0 west_x1 west_y1
        lassign [box_of [lindex $patterns $i]] east_x0 east_y0 east_x1 east_y1
        set y0 [expr {max($core_y0, min($west_y0, $east_y0) - $channel_mouth)}]
        set y1 [expr {min($core_y1, max($west_y1, $east_y1) + $channel_mouth)}]
        set blockage [odb::dbBlockage_create $block \
            [expr {round($west_x1 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($east_x0 * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
        puts "keep-outs: soft blockage in the $row row from [format %.2f $west_x1] to [format %.2f $east_x0] um"
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Samples enter band A from the west, gates leave band B to the east, the AHB
# enters above the free west part of the north row, and scan uses the free
# west end of the south edge
lassign [box_of [lindex [dict get $row_macros south] 0]]  south_x0
lassign [box_of [lindex [dict get $row_macros north] 0]]  north_x0
lassign [box_of [lindex [dict get $row_macros middle] 0]] - middle_y0 - middle_y1

set pin_regions [dict create \
    west   left:[format %.2f [expr {$south_top + $macro_halo}]]-[format %.2f [expr {$middle_y0 - $macro_halo}]] \
    east   right:[format %.2f [expr {$middle_y1 + $macro_halo}]]-[format %.2f [expr {$north_bottom - $macro_halo}]] \
    north  top:0-[format %.2f [expr {$north_x0 - $macro_halo}]] \
    south  bottom:0-[format %.2f $south_x0]]

set assigned {}
dict for {side patterns} $pin_sides {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches the $side side"
    }
    lappend assigned {*}$names
    set_io_pin_constraint -pin_names $names -region [dict get $pin_regions $side]
    puts "pins: [llength $names] ports on the $side side, [dict get $pin_regions $side]"
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $assigned [$bterm getName]] < 0} {
        error "pins: [$bterm getName] has no side"
    }
}
if {[llength $assigned] != [llength [lsort -unique $assigned]]} {
    error "pins: a port matches more than one side"
}

place_pins -hor_layers $pin_layer_x -ver_layers $pin_layer_y -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Netlist clean-up
# ---------------------------------------------------------------------------

# Ties are split per load before the ABC buffers go, since one tie can drive
# several buffers
repair_tie_fanout [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
remove_buffers

save_checkpoint floorplan
