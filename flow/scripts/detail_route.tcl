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

# A route with heavy global overflow cannot end clean, and each repair
# iteration then takes about 20 minutes (run 006), so it stops after the
# first. The global-route stage's report is read again here.
source $::env(BOXELDER_ROOT)/flow/scripts/overflow.tcl
source $::env(BOXELDER_ROOT)/flow/route_limits.tcl
set overflow [route_overflow $reports/congestion.rpt]
set iterations $route_iterations
if {$overflow > $route_overflow_max} {
    set iterations 1
    puts "global route overflow $overflow over $route_overflow_max: detailed route stops after iteration $iterations"
}
detailed_route \
    -droute_end_iter      $iterations \
    -output_drc           $reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# Antennas are repaired on the global route (global_route.tcl). A further
# repair here places diodes and has the router, which still holds its
# design, route again with every wire kept and the diodes in place, for
# antenna_passes passes (route_limits.tcl). That route starts again from a
# rip-up of every net; antenna_passes is 0. The route before any such
# pass is kept as 5_2_route_unrepaired.odb.
write_db $run/5_2_route_unrepaired.odb
set passes 0
set nets [check_antennas -report_file $reports/antennas_before_repair.rpt]
puts "antenna nets before repair: $nets"
while {$nets > 0 && $passes < $antenna_passes} {
    incr passes
    set start [clock seconds]
    if {![repair_antennas -ratio_margin $antenna_ratio_margin]} {
        puts "antenna pass $passes: the repair changed nothing"
        break
    }
    detailed_route \
        -droute_end_iter      $iterations \
        -output_drc           $reports/route_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    set nets [check_antennas]
    puts "antenna nets after pass $passes: $nets ([expr {[clock seconds] - $start}] s)"
}
check_antennas -report_file $reports/antennas_routed.rpt

write_db $run/5_2_route.odb
