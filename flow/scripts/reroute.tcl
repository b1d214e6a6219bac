# ==============================================================================
# reroute.tcl
# Global route of the nets that an edit of a routed database changed
# ==============================================================================

# Each changed net loses its wires. A global route of a database that holds
# detailed wires routes only the nets without wires and counts the others'
# wires as used tracks, so the changed nets get new guides: on run 021's
# routed database it routed the two nets of a test edit and left the rest
# as they were. The incremental mode, started on the routed database, took
# up no existing net and rerouted only new ones, so a changed net kept its
# old guide. The router also routes again every net that a resizer move
# in the session marked, moves that were tried and taken back among them,
# and writes their guides: in a trial of the routed repair on run 032's
# route, E2's chain net chain_out[15], whose cells the repair left as
# they were, went from 48 um of pins' half perimeter to 2,400 um of
# detailed route. So every other net that has guides keeps them: they are
# saved before the route and put back after it, and the detailed route
# takes each such net, if it lost its wires, within its old guides.
proc reroute_changed {nets report} {
    global block signal_layers clock_layers layer_adjustment
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set routed [dict create]
    foreach net $nets {
        dict set routed [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set saved [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} continue
        set guides [guide_list $net]
        if {[llength $guides]} {
            dict set saved [$net getName] $guides
        }
    }
    global_route -congestion_iterations 100 -allow_congestion -verbose \
        -congestion_report_file $report
    set put_back 0
    dict for {name guides} $saved {
        set net [$block findNet $name]
        if {[guide_list $net] eq $guides} continue
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach entry $guides {
            lassign $entry layer via_layer x0 y0 x1 y1 congested jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
        incr put_back
    }
    puts "reroute: [llength $nets] nets routed, guides of $put_back other nets put back"
}

# Guides of a net, each as layer, via layer, box and flags
proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}

# Pins of a net, by instance and pin name
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Master, location and orientation of a cell
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Each cell's state and each signal net's pins, before an edit
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

# Nets to route again after an edit: new nets, nets whose pins changed, and
# nets with a cell that moved or changed master
proc changed_since {block before} {
    lassign $before cells nets
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![dict exists $cells [$inst getName]] || [cell_state $inst] ne [dict get $cells [$inst getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            lappend changed $net
        }
    }
    return $changed
}

# Legalizes the cells for which keep_cell (a command prefix, given the
# instance) returns 0, with the legalizer of legalize.tcl; every other
# placed cell is locked meanwhile.
proc legalize_only {block tie_master keep_cell} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [{*}$keep_cell $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize $block $tie_master
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
