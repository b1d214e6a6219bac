# ==============================================================================
# detail_place.tcl
# Legal placement and the placed timing reports
# ==============================================================================

set input_db 3_3_resize.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/legalize.tcl

density_screen $block
legalize $block $tie_master
optimize_mirroring
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

estimate_parasitics -placement
source $::env(BOXELDER_ROOT)/flow/scripts/timing_report.tcl
timing_report $reports place

# The database keeps the routing layers from here on. They are set after
# global placement, because its routability mode diverged (GPL-0305) when
# it saw met1 to met4 alone.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

report_design_area
write_db $run/3_place.odb
write_def $run/3_place.def
