# ==============================================================================
# route_antennas.tcl
# Antenna repair on the detailed route, and further detailed-route
# iterations in a session of its own
# ==============================================================================

set input_db 5_3_repair.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
source $::env(BOXELDER_ROOT)/flow/route_limits.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The router's violations of the stage before, from its report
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
set violations [route_violations $reports/route_drc.rpt]
puts "router violations before the stage: $violations"
file copy -force $reports/route_drc.rpt $reports/route_drc_before_antennas.rpt

# Antennas are repaired on the global route (global_route.tcl), and the
# detailed route leaves some: 85 nets in run 031. The repair here places
# diodes beside the sinks of the nets that break the rule, with every wire
# kept.
set nets [check_antennas -report_file $reports/antennas_stage.rpt]
puts "antenna nets after the detailed-route stages: $nets"
set repaired 0
if {$nets > 0} {
    set repaired [repair_antennas -ratio_margin $antenna_ratio_margin]
}

# One detailed route then joins the diodes and works on the violations
# left, in this session, from the database's wires: the router takes up
# what is unrouted or in violation and does not start from a rip-up of
# every net. In run 031 it began at 1,887 violations after 418 diodes; the
# ECO stage's route of run 029 began at 1,410. On run 027 a route in a
# session of its own stopped in its first iteration with DRT-1231 on a sink
# of an untouched net; the stage stops on that error.
set route_more_iterations 20
if {$violations > 0 || $repaired} {
    set start [clock seconds]
    detailed_route \
        -droute_end_iter      [expr {$route_more_iterations - 1}] \
        -output_drc           $reports/route_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    puts "router violations after $route_more_iterations iterations: [route_violations $reports/route_drc.rpt] ([expr {[clock seconds] - $start}] s)"
}
puts "antenna nets after the stage: [check_antennas -report_file $reports/antennas_routed.rpt]"

write_db $run/5_4_antenna.odb
