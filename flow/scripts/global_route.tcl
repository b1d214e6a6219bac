# ==============================================================================
# global_route.tcl
# Global route, antenna repair and routed timing repair
# ==============================================================================

set input_db     4_cts.odb
set both_corners 1
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/legalize.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/timing_report.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# ==============================================================================
# First route
# ==============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
timing_report $reports route_before_repair

# ==============================================================================
# Repair on routed parasitics
# ==============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# ==============================================================================
# Antennas
# ==============================================================================

# Each SRAM input carries a gate area in the flow's copy of the LEF, so the
# nets into the macros are repaired as well.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/antennas_global.rpt

estimate_parasitics -global_routing
timing_report $reports route

write_guides $run/route.guide
write_db $run/5_1_global_route.odb
