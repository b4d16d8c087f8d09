# ---------------------------------------------------------------------------
# pdn.tcl   Power grid with TopMetal1 supply pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_checkpoint scan

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
check_supplies

set_voltage_domain -name Core -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# TopMetal1 carries the block's supply pins; TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains Core -pins $supply_layer
add_pdn_stripe  -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer $supply_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 pins (VDD!, VDDARRAY!, VSS!), which the
# core grid does not reach, so Metal5 stripes cross them and meet TopMetal1
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains Core
add_pdn_stripe  -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_layer]

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_checkpoint pdn
