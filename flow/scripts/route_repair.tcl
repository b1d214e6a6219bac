# ==============================================================================
# route_repair.tcl
# Hold repair on extracted parasitics of the detailed
# route, and the detailed route of what it changed
# ==============================================================================

set input_db     5_2_route.odb
set both_corners 1
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl

# The repair sizes gates up for setup and places hold buffers; it builds
# no buffer tree. In run 022 the full repair (repair_design, setup and
# hold) took setup from -4.662 to -2.257 ns and hold from -0.041 to
# +0.051 ns on its own estimate, but its global route of the 2,203 changed
# nets, with every other net's wires counted as used, overflowed by 1,636
# and put 322 guide boxes of 38 nets over the macros and 38 of 6 nets into
# the notch; its detailed route ended at 414 violations, 205 of them
# shorts with the macros and 130 with obstructions (24 before the repair).
# Sizing keeps every net's pins, and hold buffers change few nets, so the
# detailed route that follows starts from the routed database's wires and
# keeps each net whose pins are unchanged within its old guides.
set route_repair 1
if {!$route_repair} {
    puts "routed repair switched off: the detailed route is passed on"
    write_db $run/5_3_repair.odb
    exit
}
source $::env(BOXELDER_ROOT)/flow/scripts/timing_report.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/reroute.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/legalize.tcl
source $::env(BOXELDER_ROOT)/flow/route_limits.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# The repair of the global-route stage waits for an overflow of at most
# route_repair_overflow_max, which runs 019 to 022 did not reach: each move
# there reroutes its nets through the overflow (run 019: repair_design still
# in its first pass after 30 minutes; on run 021's global route, with three
# congestion iterations for each reroute, still in its first pass after 18).
# Outside the incremental mode the resizer could not build its trees from
# guides read back from their file (RSZ-0074). This stage repairs on the
# detailed route instead: each corner's parasitics are extracted with the
# kit's rules; the nets that the resizer changes have no extracted
# parasitics, and it falls back to wire-load models for them (EST-0027).
# The changed nets are then routed again in one global route of those nets
# and one detailed route.

# ==============================================================================
# Extracted parasitics, slow and fast
# ==============================================================================

# The extraction runs in sessions of its own, one a corner, with the views'
# script: extracted in this session, the routed wires came back re-encoded,
# and the detailed router then stopped on them (DRT-1010, non-orthogonal
# wires, on a copy of run 021's routed database).
set parasitics $run/repair_parasitics
file mkdir $parasitics
foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    set ::env(VIEWS_DB)     $run/$input_db
    set ::env(VIEWS_CORNER) $name
    set ::env(VIEWS_OUTPUT) $parasitics
    exec openroad -no_init -exit $root/flow/scripts/views_parasitics.tcl > $parasitics/$name.log 2>@1
    read_spef -corner $corner $parasitics/boxelder_$name.spef
}
timing_report $reports route_extracted

# ==============================================================================
# Repair
# ==============================================================================

# What each cell and net was before the repair, so that the nets it
# touches can be found afterwards
set before [snapshot $block]
set cells_before [lindex $before 0]

# The resizer's moves call the global router's callbacks, which need a
# route in this session: without one the first sizing move stopped with
# signal 11 in GlobalRouter::addDirtyNet. A global route of a database
# whose nets all hold wires routes none of them.
reroute_changed {} $reports/congestion_route_repair_start.rpt

# Setup is repaired by sizing gates up alone, on the extracted
# parasitics: no buffer, pin swap, clone or removal, so every net keeps
# its pins and its guides (below). Each sizing move marks the gate's nets
# for the global router, whose next call routes them again round the other
# nets' wires: in run 031, with no guide kept back, net12844 (229 um of
# pins' half perimeter) went from 690 um of guide boxes to 8,974 um and
# sign-off gave -9.208 ns. The detours that set the setup miss come from
# the global-route stage, where each repair's incremental reroute sends
# nets whose cells moved round the channels that the first route had
# filled: in run 032 E3's chain net chain_out[9] had 552 um of guides in
# the first route and 3,257 um after the repairs, and 34 nets were routed
# more than 1 mm longer than their pins' half perimeter, most of them
# estimate read-chain nets. Sizing here gives their drivers the strength
# for the wires they have.
repair_timing -setup -setup_margin $setup_margin -sequence sizeup \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp
timing_report $reports route_sized

# The functional constraints hold scan_en at 0, which hides the short paths
# from each flop to the scan input of the next; it is released for hold
# repair, as in the clock-tree stage.
unset_case_analysis [get_ports scan_en]
# The margin, the flow's hold_margin, covers what the antenna stage's
# diodes and route, and the resizer's estimate on the nets that the repair
# changes, take from hold after this repair.
set route_hold_margin $hold_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0.0

# The resizer takes back a hold buffer after which its driver's slew rises
# by more than a fifth. A flop whose output drives a scan input in the next
# row has a few femtofarads of extracted wire, and the new net's estimate
# doubles it: the interpolator's middle_rows[26] to write_part[13]/SCD of
# the estimate memory kept -0.002 ns that way (slew 0.048 ns, 0.082 ns with
# the buffer). Each endpoint still under the margin with setup slack to
# spare gets a delay cell in front of it here; one with too little setup
# slack is left and printed.
set hold_cell      sky130_fd_sc_hd__dlygate4sd3_1
set hold_setup_min 2.0
set hold_fixed     0
# Names and slacks first: a timing update frees the path objects
set hold_left {}
foreach path [find_timing_paths -path_delay min -slack_max $route_hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_left [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set dbu [$block getDbUnitsPerMicron]
foreach {name slack} $hold_left {
    if {[llength [get_ports -quiet $name]]} {
        puts "hold left at port $name: $slack ns"
        continue
    }
    set load  [get_pins $name]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $load] 0] slack]
    if {$setup eq "" || $setup < $hold_setup_min} {
        puts "hold left at $name: $slack ns, setup slack $setup ns"
        continue
    }
    set inst [[sta::sta_to_db_pin $load] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $load] -load_pins $load \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold_cell
    puts "hold cell before $name: $slack ns, setup slack $setup ns"
    incr hold_fixed
}
puts "routed repair: $hold_fixed delay cells placed after the resizer's repair"
set_case_analysis 0 [get_ports scan_en]
# Extracted parasitics on the nets that the repair left alone, and the
# resizer's estimate on those it changed
timing_report $reports route_repaired

# New and resized cells are legalized; every other cell is locked
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr new_cells
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
proc unchanged_cell {cells_before inst} {
    set name [$inst getName]
    return [expr {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]}]
}
legalize_only $block $tie_master [list unchanged_cell $cells_before]
check_placement -verbose
puts "routed repair: $new_cells cells added, $resized resized, $removed removed"
set moves {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$moved > 0} {
        lappend moves $moved
    }
}
puts "routed repair: [llength $moves] cells moved by the legalizer, at most [lindex [lsort -real -decreasing [concat $moves 0]] 0] um"

set changed [changed_since $block $before]
puts "routed repair: [llength $changed] nets to route again"

# A global route on the routed database counts every other net's wires as
# used tracks and sends the nets it routes far round: on run 031's route
# one net that a sizing move touched went from 21 guide boxes to 80 when
# routed alone, and in the reroute of all 804 changed nets, net12844 (229
# um of pins' half perimeter) went from 690 um of guides to 10,175 um and
# 993 fF, which set a setup miss of -8.231 ns. A net whose pins are the
# same as before (a gate of it was sized or moved) therefore keeps its
# guides and loses only its wires, and the detailed route takes it within
# them. Only the nets that the hold buffers made or split are routed
# globally; every other net keeps its guides (reroute.tcl).
global_connect
set kept_nets {}
set routed_nets {}
lassign $before cells_before nets_before
foreach net $changed {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]
        && [llength [$net getGuides]] > 0} {
        lappend kept_nets $net
    } else {
        lappend routed_nets $net
    }
}
puts "routed repair: [llength $kept_nets] nets kept in their guides, [llength $routed_nets] routed globally"
reroute_changed $routed_nets $reports/congestion_route_repair.rpt
foreach net $kept_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# On a copy of run 021's routed database the detailed route stopped in its
# second iteration with DRT-1231 (pin _66603_/B without an access point), on
# a cell that the repair had not touched. The sign-off command's closing
# notes give the cure: the nets of such pins lose their wires too, and the
# route runs again. The router's messages are copied to a file so that the
# pins can be read back; any other error, or a fourth stop, ends the stage.
set route_tries 4
for {set try 1} {1} {incr try} {
    set messages $run/route_repair_try$try.log
    utl::teeFileBegin $messages
    set failed [catch {
        detailed_route \
            -droute_end_iter      $route_iterations \
            -output_drc           $reports/route_drc.rpt \
            -drc_report_iter_step 5 \
            -verbose 1
    } result]
    utl::teeFileEnd
    if {!$failed} break
    set file [open $messages r]
    set text [read $file]
    close $file
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]
    if {$result ne "DRT-1231" || ![llength $pins] || $try >= $route_tries} {
        error "detailed route, try $try: $result"
    }
    set nets {}
    foreach {match inst_name pin_name} $pins {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "DRT-1231 names $inst_name, which the database does not hold"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
    puts "detailed route, try $try: [expr {[llength $pins] / 3}] pins without access; their [llength $nets] nets are routed again"
    reroute_changed $nets $reports/congestion_route_repair_try$try.rpt
}

write_db $run/5_3_repair.odb
