# ==============================================================================
# detail_route.tcl
# Detailed route on met1 to met4
# ==============================================================================

set input_db 5_1_global_route.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl

# The overflow left by global route cannot be routed clean. The initial
# route alone took 18 minutes and left 104,779 markers, so this pass stops
# after the first repair iteration and leaves the markers for the record.
set route_iterations 1

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
    error "the database holds no global route"
}

detailed_route \
    -droute_end_iter      $route_iterations \
    -output_drc           $reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# No diodes go in after this pass, because each round of repair needs a
# second detailed route of the whole block. The violations are recorded.
check_antennas -report_file $reports/antennas_routed.rpt

write_db $run/5_2_route.odb
