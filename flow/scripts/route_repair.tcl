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

# Detours. Each repair of the global-route stage is followed by an
# incremental reroute of the nets whose cells moved, with every other net
# in place, and that reroute sends them round the channels that the first
# route had filled: the guides of E3's chain net chain_out[9] went from
# 552 um in run 032's first route to 3,257 um. A net on the worst path of
# a failing endpoint whose guides are now at least detour_min um longer
# than in the first route (route_first.guide, which the global-route stage
# writes) takes its first-route guides back and loses its wires; a pin
# that a repair moved out of them is joined to their nearest tile by a
# patch of guides (pin_patch). The detailed route then takes it within
# them. On run 032's route after this stage's sizing, two such nets
# (net13111, 1,571 um, and E1's chain_out[24], 2,082 um) took setup at ss
# from -2.700 to -2.085 ns on extracted parasitics, and the detailed route
# ended at 8 violations as before.
set detour_min  200.0
set first_guides $run/route_first.guide
if {![file exists $first_guides]} {
    error "no guides of the first global route at $first_guides"
}
set on_failing [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set on_failing [get_full_name $net] 1
        }
    }
}
foreach net $routed_nets {
    dict unset on_failing [string map {\\ {}} [$net getName]]
}
# The guide file names nets as the database does, brackets escaped
set first [dict create]
set file [open $first_guides r]
set name ""
set current ""
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$current eq ""} {
        if {$line eq "("} {
            set current [expr {[dict exists $on_failing [string map {\\ {}} $name]] ? $name : "-"}]
            set boxes {}
        } else {
            set name $line
        }
    } elseif {$line eq ")"} {
        if {$current ne "-"} {
            dict set first $current $boxes
        }
        set current ""
    } elseif {$current ne "-"} {
        if {[llength $line] != 5} {
            close $file
            error "unread guide line of $current in $first_guides: $line"
        }
        lappend boxes $line
    }
}
close $file
proc guide_length {boxes} {
    set total 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        incr total [expr {abs(($x1 - $x0) - ($y1 - $y0))}]
    }
    return $total
}
set tech [ord::get_db_tech]
set tile [expr {round(6.9 * $dbu)}]
set layer_order {li1 met1 met2 met3 met4}
# Tile of a point, as a box
proc tile_box {x y} {
    global tile
    set tx [expr {($x / $tile) * $tile}]
    set ty [expr {($y / $tile) * $tile}]
    return [list $tx $ty [expr {$tx + $tile}] [expr {$ty + $tile}]]
}
# Boxes that join the tile of a pin that lies outside a net's guides to the
# nearest tile of those guides: li1 and met1 on the pin's tile, met1 along
# the row, met2 along the column, and every layer from met1 up to the
# guide's own on the tile that they reach.
proc pin_patch {pin boxes} {
    global tile layer_order
    lassign [tile_box [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]] px0 py0 px1 py1
    set best ""
    set nearest -1
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 layer
        set tx [expr {min(max($px0, $x0), $x1 - $tile)}]
        set ty [expr {min(max($py0, $y0), $y1 - $tile)}]
        set distance [expr {abs($tx - $px0) + abs($ty - $py0)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
            set best [list $tx $ty $layer]
        }
    }
    lassign $best tx ty layer
    set patch [list [list $px0 $py0 $px1 $py1 li1] [list $px0 $py0 $px1 $py1 met1]]
    lappend patch [list [expr {min($px0, $tx)}] $py0 [expr {max($px0, $tx) + $tile}] $py1 met1]
    lappend patch [list $tx $py0 [expr {$tx + $tile}] $py1 met2]
    lappend patch [list $tx [expr {min($py0, $ty)}] [expr {$tx + $tile}] [expr {max($py0, $ty) + $tile}] met2]
    set top [lsearch $layer_order $layer]
    for {set index 1} {$index <= max($top, 2)} {incr index} {
        lappend patch [list $tx $ty [expr {$tx + $tile}] [expr {$ty + $tile}] [lindex $layer_order $index]]
    }
    return $patch
}
set given_back 0
set patched_pins 0
dict for {name boxes} $first {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set now [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set longer [expr {([guide_length $now] - [guide_length $boxes]) / double($dbu)}]
    if {$longer < $detour_min} continue
    set patches {}
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set hit 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            lappend patches {*}[pin_patch $pin $boxes]
            incr patched_pins
        }
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach box [concat $boxes $patches] {
        lassign $box x0 y0 x1 y1 layer_name
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "unknown layer $layer_name in the guides of $name"
        }
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "detour given back: $name, [format %.0f $longer] um of guides, [expr {[llength $patches] > 0}] pin patch"
    incr given_back
}
puts "routed repair: [dict size $on_failing] nets on failing paths, $given_back given their first-route guides back, $patched_pins pins joined to them"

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
