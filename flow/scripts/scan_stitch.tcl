# ==============================================================================
# scan_stitch.tcl
# Scan chains by clock domain and placement
# ==============================================================================

set input_db 3_1_fence.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl

# ==============================================================================
# Scan flops by domain
# ==============================================================================

set domain [dict create]
foreach clock {clk ring_clk} {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
        set name [[sta::sta_to_db_inst $register] getName]
        if {[dict exists $domain $name]} {
            error "$name is clocked by both clocks"
        }
        dict set domain $name $clock
    }
}

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan flop $name is clocked by neither clk nor ring_clk"
    }
    dict lappend flops [dict get $domain $name] $inst
}

# ==============================================================================
# Synchronizer first stages
# ==============================================================================

# A flop whose data comes from a flop of the other clock, or from a tie cell
# (the first stage of a reset synchronizer), must not end a chain: its output
# would reach a port through no other flop.
# Driving instance of a net, looking through buffers
proc driver_of {net} {
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set first_stages {}
foreach clock {clk ring_clk} {
    foreach inst [dict get $flops $clock] {
        set driver [driver_of [[$inst findITerm D] getNet]]
        if {$driver eq ""} continue
        set name [$driver getName]
        if {[[$driver getMaster] getName] eq $tie_master \
                || ([dict exists $domain $name] && [dict get $domain $name] ne $clock)} {
            lappend first_stages [$inst getName]
        }
    }
}
puts "synchronizer first stages: [llength $first_stages]"

# ==============================================================================
# Flops behind a clock gate
# ==============================================================================

# Most flops sit behind a clock gate, so the tree brings them in near the
# mean arrival, while flops on the bare clock come in early. A chain's last
# flop is timed against scan_out's budget, so it is taken from the gated ones
# to keep the port registers together, but never from a bank slice: their
# gates sit at the far ends of the channels, and in run 010 a chain that
# ended on a slice's capture register arrived 1.78 ns after the port
# registers' mean at ss_100C_1v60.
set gated {}
foreach inst [concat [dict get $flops clk] [dict get $flops ring_clk]] {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "" && [string match *sdlclkp* [[$driver getMaster] getName]]} {
        lappend gated [$inst getName]
    }
}
puts "flops behind a clock gate: [llength $gated]"

# ==============================================================================
# Chain order
# ==============================================================================

# Serpentine over horizontal bands, bottom to top, then cut into chains of
# equal length. The last flop of a chain is never a first stage.
proc chain_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc stitch {block chain port_index} {
    global first_stages gated
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $chain $index] getName]
        if {$name in $gated && $name ni $first_stages && ![string match u_*_memory.g_bank* $name]} {
            set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
            break
        }
    }
    while {[[lindex $chain $last] getName] in $first_stages} {
        if {$last == 0} {
            error "chain $port_index holds only synchronizer first stages"
        }
        set swap [lindex $chain $last-1]
        lset chain $last-1 [lindex $chain $last]
        lset chain $last $swap
    }

    set scan_in  [$block findBTerm "scan_in\[$port_index\]"]
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    set previous [$scan_in getNet]
    foreach inst $chain {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # The port's constant driver goes with its old net
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] eq $::tie_master} {
                $iterm disconnect
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    return $chain
}

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain domain flops "first / last"]
set index 0
foreach {clock count} [list clk $scan_chains_core ring_clk $scan_chains_ring] {
    set ordered [chain_order [dict get $flops $clock] $scan_band]
    set total [llength $ordered]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $scan_chain_max} {
        error "$total flops on $clock need chains of $length, more than $scan_chain_max"
    }
    for {set chain_index 0} {$chain_index < $count} {incr chain_index} {
        set chain [lrange $ordered [expr {$chain_index * $length}] [expr {($chain_index + 1) * $length - 1}]]
        if {![llength $chain]} {
            error "chain $index on $clock is empty"
        }
        set chain [stitch $block $chain $index]
        puts $report [format "%-6d %-9s %7d  %s / %s" $index $clock [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
}
close $report

# Buffers that drove only the scan inputs of the placeholder loops
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {__(buf|clkbuf)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}

write_db $run/3_2_scan_stitch.odb
