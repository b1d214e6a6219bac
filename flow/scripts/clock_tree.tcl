# ==============================================================================
# clock_tree.tcl
# Clock trees, port budgets and timing repair
# ==============================================================================

set input_db    3_place.odb
set both_corners 1
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/legalize.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/repair.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/timing_report.tcl
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# ==============================================================================
# Trees of clk and ring_clk
# ==============================================================================

# The builder puts macro clock pins on a tree of their own and clocked the
# SRAMs well before the registers that read them. Their pins come off the
# clock before the tree is built and go onto the leaf net that clocks their
# capture register's gate afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Gated branches are balanced by level against the free ones; without it
# the shallow gated branches arrived 2.7 ns apart from the rest (run 006).
repair_clock_inverters
clock_tree_synthesis \
    -root_buf        $clock_root_buffer \
    -buf_list        $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -obstruction_aware \
    -repair_clock_nets

# The builder can leave a register on a trunk net of the tree, beside two
# or more of its buffers, where it is clocked one or more levels early. In
# run 028 u_stream_input.out_spare_index[12], a dm_ready port register, hung
# on clknet_3_5__leaf_clk_regs with seven buffers and arrived 0.362 ns
# before the port registers' mean at ss (limit 0.300 ns). Such a register
# joins the leaf below that trunk, through the builder's non-inverting
# buffers, whose driver lies nearest to it, so its clock and gating stay
# the same.
proc tree_buffer {inst} {
    return [string match clkbuf_* [$inst getName]]
}
proc leaves_below {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set below 0
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [tree_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
                incr below
            }
        }
        if {!$below && $current ne $net} {
            lappend leaves $current
        }
    }
    return $leaves
}
set trunk_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_buffer $inst]} {
            incr buffers
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?df} [[$inst getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {$buffers < 2 || ![llength $registers]} continue
    set leaves [leaves_below $net]
    if {![llength $leaves]} {
        error "no leaf below the trunk net [$net getName]"
    }
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $nearest} {
                set best $leaf
                set nearest $distance
            }
        }
        $iterm disconnect
        $iterm connect $best
        puts "trunk sink [[$iterm getInst] getName] from [$net getName] ($buffers tree buffers) to [$best getName]"
        incr trunk_sinks
    }
}
puts "registers moved from a trunk net to a leaf: $trunk_sinks"

# The builder's buffers stand where its H-tree put them, off the macros at
# the die's edges; they move to their loads, and the trees are balanced
# again by delay cells at the branch inputs (clock_embed.tcl). The SRAM
# clock pins are still off the tree, so that each joins its capture gate's
# input behind any delay that the gate gets.
source $::env(BOXELDER_ROOT)/flow/scripts/clock_embed.tcl
set clock_balance_tolerance 0.10
set clock_balance_passes    10
set clock_sram_buffer       sky130_fd_sc_hd__clkbuf_8
set_propagated_clock [all_clocks]
embed_clock_trees $block
remove_delay_buffers $block
legalize $block $tie_master
balance_clock_branches $block $clock_balance_tolerance $clock_balance_passes

# Each SRAM's capture register sits behind a clock gate; the gate's clock
# input is the leaf that the SRAM joins.
# The capture register's gate sits above the tree's own buffers. The SRAM
# must see every edge, so it joins the gate's input, never its output.
proc gate_input {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set gate_clock [$cell findITerm CLK]
        if {$gate_clock ne "NULL"} {
            return [$gate_clock getNet]
        }
        if {![regexp {__(clkbuf|buf|clkinv|inv)} [[$cell getMaster] getName]]} break
        set net [[$cell findITerm A] getNet]
    }
    error "no clock gate above [$net getName]"
}

# Repair may have put wire buffers between a read data pin and its flop.
proc capture_leaf {inst} {
    set nets [list [[$inst findITerm dout0\[0\]] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $inst || ![$load isInputSignal]} continue
                set clock_pin [$cell findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    return [gate_input [$clock_pin getNet]]
                }
                if {[regexp {__(buf|clkbuf)_} [[$cell getMaster] getName]]} {
                    lappend next [[$cell findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# The clock port that a net's buffers lead up to, or "" behind a gate
proc clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL" || ![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+)_} [[$cell getMaster] getName]]} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Ungated clk nets at the clock gates' inputs, with a gate's location
set gate_inputs {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [clock_source $net] eq "clk"} {
        lassign [centre_of $inst] x y
        lappend gate_inputs [list $net $x $y]
    }
}

# Port 1 of every SRAM is never enabled (csb1 is tied high), so clk1 needs
# the clock only to match the netlist. It joins the ungated clk net at the
# nearest clock gate, because clk0's leaf lies at the macro's far corner and
# that net crossed the macro in run 015's global route.
foreach iterm $sram_clock_pins {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "clk1"} {
        set pin [$iterm getBBox]
        set best ""
        set nearest 1e18
        foreach entry $gate_inputs {
            lassign $entry net x y
            set distance [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $net
            }
        }
        set leaf $best
    } else {
        set leaf [capture_leaf $inst]
    }
    if {$leaf eq ""} {
        error "no clock net found for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $leaf
    puts "[$inst getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}
# The pins joined by odb after the balance's estimate leave the estimator
# inconsistent (EST-0104) until it runs again.
estimate_parasitics -placement
# A gate's input behind a balance delay cell is driven by that weak cell;
# with the SRAM's clock pins on it as well, the gate's registers came 1.8
# ns late. The pins get a buffer of their own there.
# The nets are taken in order of name: in order of their handles, which
# follow the memory layout of the session, the buffers' names went to
# other nets in another build folder, and the global route then ended
# otherwise (first route overflow 329 from one build folder, 325 from
# another, with the same files and thread count).
set sram_buffers 0
foreach name [lsort -unique [lmap iterm $sram_clock_pins {[$iterm getNet] getName}]] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_balance_* [[$driver getInst] getName]]} continue
    # One get_pins a name: a list of names reaches the timer with its
    # brackets escaped twice (STA-0363).
    set pins {}
    foreach iterm $sram_clock_pins {
        if {[$iterm getNet] eq $net} {
            lappend pins {*}[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $pins] == 0} {
        error "no SRAM clock pin found on [$net getName]"
    }
    set box [[$driver getInst] getBBox]
    insert_buffer -buffer_cell $clock_sram_buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clock_sram_$sram_buffers -net_name clock_sram_net_$sram_buffers
    incr sram_buffers
}
puts "SRAM clock pins buffered behind a balance delay cell: $sram_buffers nets"
# insert_buffer leaves the new cells' supply pins open, and global_connect
# skips a dont-touch cell, so they are joined first.
global_connect
# Timing repair removed those buffers again (RSZ-0059) and put the pins back
# on the delay cells, so every cell that the balance added is kept.
set kept 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_(balance|sram)_} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "balance and SRAM clock cells kept from repair: $kept"
repair_clock_nets
set_propagated_clock [all_clocks]

# A strong buffer at each clock pin, because the port's own driver cannot
# carry the wire to the root of the tree in the middle of the die. It goes in
# after the tree, since the tree builder skips a net that has a buffer.
foreach clock_port {clk ring_clk} {
    set box [[$block findBTerm $clock_port] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inward [expr {$pin_y > [lindex $die_outline end] - 1 ? {0 -30} : {30 0}}]
    insert_buffer -buffer_cell $clock_port_buffer -net $clock_port \
        -location [list [expr {$pin_x + [lindex $inward 0]}] [expr {$pin_y + [lindex $inward 1]}]] \
        -buffer_name ${clock_port}_port_buffer
}

# ==============================================================================
# Port budgets against the built tree
# ==============================================================================

# The budgets count from the mean arrival at the registers, which the tree
# has only now fixed, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

estimate_parasitics -placement
legalize $block $tie_master
estimate_parasitics -placement
report_clock_skew -digits 3
timing_report $reports cts_before_repair

# ==============================================================================
# Setup and hold repair
# ==============================================================================

repair_all
estimate_parasitics -placement
check_placement -verbose
report_clock_skew -digits 3
timing_report $reports cts

report_design_area
write_db $run/4_cts.odb
