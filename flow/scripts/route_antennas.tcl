# ==============================================================================
# route_antennas.tcl
# Antenna repair on the detailed route, and the detailed route of what it
# changed
# ==============================================================================

set input_db 5_3_repair.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
source $::env(BOXELDER_ROOT)/flow/route_limits.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Passes of repair and reroute at most, and the margin under the ratio
# limit that the repair aims at, in percent. Each pass is a detailed route
# of about an hour: on a copy of run 021's routed database the first pass
# took 245 antenna nets to 29 in 62 minutes and the second to 7 in about
# 90. One pass keeps a run from the floorplan to GDS within a working day.
set antenna_passes       1
set antenna_ratio_margin 10

# The global-route stage places no diodes (its antenna repair was dropped
# after run 024), so the detailed route ends with antenna violations. The checker's count
# before and after each pass is in the log. The repair places diodes and
# changes the routes of the nets it repairs; the router then routes those
# nets again within its guides and checks the whole block.
set passes 0
set nets [check_antennas -report_file $reports/antennas_before_repair.rpt]
puts "antenna nets before repair: $nets"
while {$nets > 0 && $passes < $antenna_passes} {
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
