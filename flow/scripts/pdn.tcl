# ==============================================================================
# pdn.tcl
# Power grid of the L and the SRAM connections
# ==============================================================================

set input_db 2_5_pins.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl

# Supply connections
add_global_connection -net $power_net  -pin_pattern {^VPWR$}  -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$}  -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Standard cell grid. The rows and the straps follow the L, so the notch
# gets no grid.
lassign $strap_vertical   vertical_layer   vertical_width   vertical_pitch   vertical_offset
lassign $strap_horizontal horizontal_layer horizontal_width horizontal_pitch horizontal_offset
define_pdn_grid -name core -pins $horizontal_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $vertical_layer -width $vertical_width \
    -pitch $vertical_pitch -offset $vertical_offset
add_pdn_stripe -grid core -layer $horizontal_layer -width $horizontal_width \
    -pitch $horizontal_pitch -offset $horizontal_offset
add_pdn_connect -grid core -layers [list $rail_layer $vertical_layer]
add_pdn_connect -grid core -layers [list $vertical_layer $horizontal_layer]

# SRAMs: their met4 vccd1 and vssd1 pins meet the met5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers [list $vertical_layer $horizontal_layer]

pdngen

# Every rail segment and every SRAM supply pin must reach the grid
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

write_db $run/2_6_pdn.odb
