# ==============================================================================
# eco_repair.tcl
# Setup and electrical repair of the ECO's nets on the extracted parasitics
# of its detailed route, and the detailed route of what the repair changed
# ==============================================================================
#
# Sourced by eco.tcl after the ECO's detailed route, with new_insts (the
# cells that the ECO added) and leaf (the clock leaf of the new flops) set,
# and no fill in the database. The repair before the route works on the
# placement estimate, and the route takes the new nets beside the register
# file round its full tracks, so the worst paths of the ECO revision ran
# through two of them at 345 fF and 283 fF (run 029, probe d). This pass
# times the routed database on its extracted slow-corner parasitics and
# sizes the ECO's own cells.

# The extraction runs in a session of its own (route_repair.tcl gives the
# reason), on the routed database written here.
set eco_parasitics $run/eco_repair_parasitics
file mkdir $eco_parasitics
write_db $eco_parasitics/eco_routed.odb
set ::env(VIEWS_DB)     $eco_parasitics/eco_routed.odb
set ::env(VIEWS_CORNER) ss_100C_1v60
set ::env(VIEWS_OUTPUT) $eco_parasitics
exec openroad -no_init -exit $root/flow/scripts/views_parasitics.tcl > $eco_parasitics/ss_100C_1v60.log 2>@1
estimate_parasitics -placement
read_spef $eco_parasitics/boxelder_ss_100C_1v60.spef
file delete $eco_parasitics/eco_routed.odb
puts "ECO routed, extracted:"
report_worst_slack -max -digits 3
report_tns -digits 3

set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set before [snapshot $block]
set cells_before [lindex $before 0]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
$leaf setDoNotTouch 1

# Base cells are marked dont-touch, so the repair sizes the ECO's cells
# alone. It only sizes: a buffer in front of a dont-touch load stops the
# resizer (RSZ-3006), and the new nets' loads are mostly base cells. A net
# whose driver it sizes loses its extracted parasitics and falls back to
# the placement estimate, which is set first.
set_dont_use $dont_use
repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_size_down -skip_vt_swap -skip_crit_vt_swap

$leaf setDoNotTouch 0
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend new_insts $inst
        dict set new_names $name 1
        incr added
        continue
    }
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getName] eq [lindex [dict get $cells_before $name] 0]} continue
    if {![dict exists $new_names $name]} {
        error "the routed ECO repair changed the base cell $name"
    }
    incr resized
}
puts "routed ECO repair: $added cells added, $resized ECO cells resized"

# Only the ECO cells that the repair resized move
proc eco_unresized {cells_before inst} {
    set name [$inst getName]
    return [expr {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]}]
}
legalize_only $block $tie_master [list eco_unresized $cells_before]
check_placement -verbose

set repair_changed [changed_since $block $before]
puts "routed ECO repair: [llength $repair_changed] nets to route again"
global_connect
if {[llength $repair_changed]} {
    reroute_changed $repair_changed $reports/eco_repair_congestion.rpt
    detailed_route \
        -droute_end_iter $::env(BOXELDER_ECO_ROUTE_ITERATIONS) \
        -output_drc      $reports/eco_route_drc.rpt \
        -verbose 1
}
