# ==============================================================================
# reroute.tcl
# Global route of the nets that an edit of a routed database changed
# ==============================================================================

# Each changed net loses its wires. A global route of a database that holds
# detailed wires routes only the nets without wires and counts the others'
# wires as used tracks, so the changed nets get new guides and nothing else
# moves: on run 021's routed database it routed the two nets of a test edit
# and left the rest as they were. The incremental mode, started on the routed
# database, took up no existing net and rerouted only new ones, so a changed
# net kept its old guide.
proc reroute_changed {nets report} {
    global signal_layers clock_layers layer_adjustment
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_iterations 100 -allow_congestion -verbose \
        -congestion_report_file $report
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
