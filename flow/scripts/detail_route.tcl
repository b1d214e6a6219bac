# ==============================================================================
# detail_route.tcl
# Detailed route on met1 to met4
# ==============================================================================

set input_db 5_1_global_route.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
    error "the database holds no global route"
}

# A route with global overflow cannot end clean, and each repair iteration
# then takes about 20 minutes (run 006), so it stops after the first.
set iterations 64
if {[file exists $reports/congestion.rpt] && [file size $reports/congestion.rpt] > 0} {
    set iterations 1
    puts "global route overflowed: detailed route stops after iteration $iterations"
}
detailed_route \
    -droute_end_iter      $iterations \
    -output_drc           $reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

check_antennas -report_file $reports/antennas_routed.rpt

write_db $run/5_2_route.odb
