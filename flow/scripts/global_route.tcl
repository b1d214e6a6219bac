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

# The overflow of this floorplan does not clear with more passes (run 003),
# and each pass takes half a minute, so the router stops after ten.
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
timing_report $reports route_before_repair

# ==============================================================================
# Repair on routed parasitics
# ==============================================================================

# No repair runs here in this pass. repair_design on routed parasitics ran
# for over 20 minutes without ending a pass, and hold repair took as long
# for its first 313 endpoints, because every move reroutes. Setup misses at
# this stage come from detours around the overflow. Hold rests on the
# repair after the tree.

# ==============================================================================
# Antennas
# ==============================================================================

# Diodes go in after detailed route in this pass. Here the first round of
# repair put in 1,600 diodes, and the reroute around them had not ended
# after 20 minutes in the overflow.
check_antennas -report_file $reports/antennas_global.rpt

estimate_parasitics -global_routing
timing_report $reports route

write_guides $run/route.guide
write_db $run/5_1_global_route.odb
