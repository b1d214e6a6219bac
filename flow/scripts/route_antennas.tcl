# ==============================================================================
# route_antennas.tcl
# Further detailed-route iterations, the antenna check after the
# detailed-route stage, and optional passes of repair and full route in a
# session of its own
# ==============================================================================

set input_db 5_3_repair.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
source $::env(BOXELDER_ROOT)/flow/route_limits.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Further iterations of the detailed route, in this session, when the
# detailed-route stage left violations. The router reads the routed
# database with its wires and works on what is unrouted or in violation;
# it does not start from a rip-up of every net (the ECO stage's route of
# run 029 began at 1,410 violations on a routed database). The stage's
# first report is kept as route_drc_first.rpt.
proc route_violations {report} {
    if {![file exists $report]} {
        error "no detailed-route report $report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}
# Iterations added when the detailed-route stage left violations. In run
# 030 the first route's last iterations went 372, 371, 370, 361, 358, 295,
# 253, 1,033 and 392, nearly all in the spine below the B/C channel's
# mouth, where the router was still making progress when it stopped.
set route_more_iterations 20
set violations [route_violations $reports/route_drc.rpt]
puts "router violations after the detailed-route stage: $violations"
file copy -force $reports/route_drc.rpt $reports/route_drc_first.rpt
if {$violations > 0 && $route_more_iterations > 0} {
    set start [clock seconds]
    detailed_route \
        -droute_end_iter      [expr {$route_more_iterations - 1}] \
        -output_drc           $reports/route_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    puts "router violations after [expr {$route_more_iterations}] more iterations: [route_violations $reports/route_drc.rpt] ([expr {[clock seconds] - $start}] s)"
}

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
