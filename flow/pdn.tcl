source $::env(PROJECT_ROOT)/flow/plan.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL KEEP-OUTS
# The pin channels take no straps. pdngen routes around obstructions, so each channel gets one on M5, M6
# and M7 while the grid is built, and flow/pdn_open.tcl removes them again so that signals can use those
# layers.
set ::channel_keep_outs {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach layer {M5 M6 M7} {
        lappend ::channel_keep_outs [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and macros, and a mesh on M8 and M9 whose M9 straps
# are the block's supply pins. M6 and M8 both run east to west, so sparse M7 straps join them and leave
# M7 to signals otherwise.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays break the cut spacing of V6 and V8, so the cuts are set apart by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 stripes under the core grid's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}
