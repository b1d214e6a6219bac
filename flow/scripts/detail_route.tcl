# ==============================================================================
# detail_route.tcl
# Detailed route on met1 to met4
# ==============================================================================

set input_db 5_1_global_route.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl

# The overflow left by global route cannot be routed clean, so this pass
# stops after six iterations and leaves the markers for the record.
set route_iterations 6

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
    error "the database holds no global route"
}

detailed_route \
    -droute_end_iter      $route_iterations \
    -output_drc           $reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# Diodes where the routed wires break a ratio, and a second route around
# them. Each SRAM input carries a gate area in the flow's copy of the LEF,
# so the nets into the macros are repaired as well.
check_antennas -report_file $reports/antennas_routed_first.rpt
if {[repair_antennas -ratio_margin 10]} {
    detailed_route \
        -droute_end_iter      $route_iterations \
        -output_drc           $reports/route_drc.rpt \
        -verbose 1
}
check_antennas -report_file $reports/antennas_routed.rpt

write_db $run/5_2_route.odb
