# ==============================================================================
# route_antennas.tcl
# Antenna check after the detailed-route stage, and optional passes of
# repair and full route in a session of its own
# ==============================================================================

set input_db 5_3_repair.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
source $::env(BOXELDER_ROOT)/flow/route_limits.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The detailed-route stage repairs antennas in the router's own session
# (detail_route.tcl, antenna_passes in route_limits.tcl). This stage checks
# the result and, when fresh_passes is above 0, runs further passes in a
# session of its own: a repair and a route of every signal net anew, about
# 2 h 17 min each on 14 threads (run 027). It is 0, so the stage checks and
# passes the database on.
set fresh_passes 0

set passes 0
set nets [check_antennas -report_file $reports/antennas_stage.rpt]
puts "antenna nets after the detailed-route stage: $nets"
while {$nets > 0 && $passes < $fresh_passes} {
    incr passes
    if {![repair_antennas -ratio_margin $antenna_ratio_margin]} {
        puts "antenna pass $passes: the repair changed nothing"
        break
    }

    # The repair keeps every wire, and the router then joins the diodes to
    # them. On run 027 that route stopped in its first iteration with
    # DRT-1231 on a sink of an untouched net (the reset net of a
    # register-file flop), also when each repaired net was routed anew, and
    # went on once that net's wire was gone. Every signal net is therefore
    # routed anew within its guides.
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "antenna pass $passes: $rerouted nets routed anew"
    detailed_route \
        -droute_end_iter      $route_iterations \
        -output_drc           $reports/route_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    set nets [check_antennas]
    puts "antenna nets after pass $passes: $nets"
}
check_antennas -report_file $reports/antennas_routed.rpt

write_db $run/5_4_antenna.odb
