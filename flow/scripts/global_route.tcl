# ==============================================================================
# global_route.tcl
# Global route, routed timing repair and clock nets routed alone
# ==============================================================================

set input_db     4_cts.odb
set both_corners 1
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/legalize.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/repair.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/timing_report.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# ==============================================================================
# First route
# ==============================================================================

# The tree's non-default rules are taken off. With them the router relaxes
# a few clock nets at a time and starts its passes over for each.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Most of the overflow left is nets whose pins lie in two gaps on either
# side of a macro: their tree crosses the macro, and the detour through the
# spine lies outside the box that the router searches at first. The box
# grows with each pass. On run 014's clock-tree database, with run 015's
# straps, 100 passes left 1,438 overflowing edges against 1,808 after 30.
file delete -force $reports/congestion.rpt
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $reports/congestion.rpt
# The router writes the report only when some edge overflows
if {![file exists $reports/congestion.rpt]} {
    close [open $reports/congestion.rpt w]
}
write_guides $run/route_first.guide
estimate_parasitics -global_routing
timing_report $reports route_before_repair

# ==============================================================================
# Repair on routed parasitics
# ==============================================================================

# Every move reroutes its nets incrementally, through the overflow, so the
# repairs wait for a route with little overflow
# (route_repair_overflow_max).
source $::env(BOXELDER_ROOT)/flow/scripts/overflow.tcl
source $::env(BOXELDER_ROOT)/flow/route_limits.tcl
set overflow [route_overflow $reports/congestion.rpt]
puts "global route overflow: $overflow (at most $route_repair_overflow_max for repair)"

# Legalizes the repaired cells, reroutes the nets that moved, and reports
# the overflow and timing of the route under the name given.
proc legalize_and_reroute {stage} {
    global block tie_master reports
    file delete $reports/congestion.rpt
    global_route -start_incremental -allow_congestion
    legalize $block $tie_master
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $reports/congestion.rpt
    if {![file exists $reports/congestion.rpt]} {
        close [open $reports/congestion.rpt w]
    }
    puts "$stage: global route overflow [route_overflow $reports/congestion.rpt]"
    estimate_parasitics -global_routing
    timing_report $reports $stage
}

if {$overflow <= $route_repair_overflow_max} {
    # The resizer repairs on global-route parasitics with the router outside
    # its incremental mode, and the legalizer's moves after each repair are
    # rerouted incrementally. Every global_route call sets the router's
    # congestion switch anew, the incremental ones too, so each passes
    # -allow_congestion: without it the reroute stops at GRT-0232 where an
    # edge overflows (run 023). With the whole repair inside the incremental
    # mode, setup repair's reroutes stopped at GRT-0229 (an edge's usage at
    # 65535) after 39 minutes (run 024).
    #
    # In the incremental mode the router writes its congestion report under
    # the name of the first route's, whatever the call names, so the first
    # report is kept aside and congestion.rpt is the route after repair; an
    # incremental route without overflow writes none.
    file copy -force $reports/congestion.rpt $reports/congestion_before_repair.rpt
    repair_design
    legalize_and_reroute route_after_repair_design

    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
    set_case_analysis 0 [get_ports scan_en]
    legalize_and_reroute route_after_repair
} else {
    puts "global route overflow over $route_repair_overflow_max: routed repair skipped"
}

# Antenna repair on the global route, so that the one detailed route
# places its wires with the diodes in place. The repair after the detailed
# route restarts the router from a rip-up of every net: in run 028 that
# second route took 2 h 05 min on fourteen threads after a first one of
# 1 h 49 min. The repair checks the guides' wires, places a diode beside
# each sink that it protects and reroutes those nets incrementally, through
# the overflow (run 024, at an overflow of 423, placed 905 diodes and spent
# over 40 minutes in that reroute). The diodes are then legalized with the
# repaired cells' rules and their nets rerouted once more.
set diodes_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *diode*]]
check_antennas -report_file $reports/antennas_global_before_repair.rpt
set start [clock seconds]
repair_antennas -ratio_margin $antenna_ratio_margin -allow_congestion
set diodes_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *diode*]]
puts "antenna repair on the global route: [expr {$diodes_after - $diodes_before}] diodes in [expr {[clock seconds] - $start}] s"
legalize_and_reroute route_after_antennas
check_antennas -report_file $reports/antennas_global.rpt

# ==============================================================================
# Clock nets from a route of their own
# ==============================================================================

# In the route of all nets the router sends some clock nets far round the
# macros to clear the channels for the signals: in run 021 the interpolator's
# advance-clock root took a 3.9 mm guide for 0.9 mm of pins, which set the
# hold, removal, port-skew and clock-slew misses. Routed alone, every clock
# net of that clock tree stayed within 424 um of its pins' half perimeter.
# The clock nets are routed again alone, and a net whose guide is more than
# clock_guide_gain um shorter that way takes that guide; the detailed router
# then makes room for it. The route of the clock nets alone writes no
# congestion report, since it ends without overflow, but the first one's is
# kept aside so that none can replace it.
set clock_guide_gain 100
file copy -force $reports/congestion.rpt $run/congestion_all.rpt
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        grt::add_net_to_route $net
        incr clock_nets
    }
}
puts "clock nets routed alone: $clock_nets"
write_guides $run/route_all.guide
global_route -congestion_iterations 100 -allow_congestion
write_guides $run/route_clock.guide
file copy -force $run/congestion_all.rpt $reports/congestion.rpt
exec python3 $root/flow/scripts/merge_guides.py \
    --full $run/route_all.guide --clock $run/route_clock.guide \
    --gain $clock_guide_gain --out $run/route_merged.guide >@ stdout
read_guides $run/route_merged.guide

estimate_parasitics -global_routing
timing_report $reports route

write_guides $run/route.guide
write_db $run/5_1_global_route.odb
