# ==============================================================================
# clock_skew.tcl
# Clock arrival at every register clock pin, one corner
# ==============================================================================

source $::env(BOXELDER_ROOT)/flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/sky130hd
set views    $::env(BOXELDER_VIEWS)
set corner   $::env(SKEW_CORNER)
set side     $::env(SKEW_SIDE)
set inject   $::env(SKEW_INJECT)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $views/$sram_master.lib
read_db $::env(SKEW_ODB)
set block [ord::get_db_block]
read_sdc $::env(BOXELDER_ROOT)/constraints/func.sdc

set output [open $::env(SKEW_OUTPUT) w]

# ==============================================================================
# Registers by clock
# ==============================================================================

set clock_of    [dict create]
set clock_pin   [dict create]
set kind_of     [dict create]
set pin_of      [dict create]
foreach clock [all_clocks] {
    puts $output "clock\t[get_name $clock]\t[get_property $clock period]"
}
foreach pin [all_registers -clock_pins] {
    set name   [get_full_name $pin]
    set inst   [$pin instance]
    set master [get_property $inst ref_name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        set driver [[sta::sta_to_db_pin $pin] getNet]
        set source "open"
        if {$driver ne "NULL"} {
            set source "logic"
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_master} {
                    set source "tied"
                }
            }
        }
        puts $output "unclocked\t$name\t$master\t$source\t[join $clocks ,]"
        continue
    }
    dict set clock_of $name [lindex $clocks 0]
    dict set pin_of $name $pin
    dict set clock_pin [get_full_name $inst] $name
    dict set kind_of $name [expr {$master eq $sram_master ? "sram" : "register"}]
}

# ==============================================================================
# Port registers
# ==============================================================================

# Fanout is traced over enabled arcs only, so the ports and arcs that the
# mode holds constant (scan_en, test_mode) reach no register.
set via        [dict create]
set from_input [dict create]
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set inst [get_full_name [$pin instance]]
        if {![dict exists $clock_pin $inst]} continue
        set name [dict get $clock_pin $inst]
        if {[dict get $kind_of $name] eq "register"} {
            dict set kind_of $name port
            dict set via $name [get_full_name $port]
            dict set from_input $name 1
        }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $pin]
        if {[dict exists $kind_of $name] && [dict get $kind_of $name] eq "register"} {
            dict set kind_of $name port
            dict set via $name [get_full_name $port]
        }
    }
}

# ==============================================================================
# Injected delay
# ==============================================================================

# A chain of delay buffers is put in front of the clock pin of one input
# port register of each clock. It lives in this session only, the database file
# is never written.
if {$inject > 0} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set targets [lsort [dict keys [dict filter $from_input script {name flag} {
            expr {[dict get $clock_of $name] eq $clock}
        }]]]
        if {![llength $targets]} continue
        set target [lindex $targets 0]
        set target_pin [sta::sta_to_db_pin [dict get $pin_of $target]]
        set location [[$target_pin getInst] getLocation]
        set net [$target_pin getNet]
        $target_pin disconnect
        for {set index 0} {$index < $inject} {incr index} {
            set buffer [odb::dbInst_create $block $master skew_inject_${clock}_$index]
            set next [odb::dbNet_create $block skew_inject_${clock}_net_$index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $next
            $buffer setLocation [lindex $location 0] [lindex $location 1]
            $buffer setPlacementStatus PLACED
            set net $next
        }
        $target_pin connect $net
        puts $output "inject\t$target\t$inject"
    }
}

# ==============================================================================
# Parasitics and propagated clocks
# ==============================================================================

if {$::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ==============================================================================
# Tree levels and arrival at each clock pin
# ==============================================================================

set buffer_pattern {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp|bufinv)_\d+$}
set drivers [dict create]
set tree    [dict create]

proc driver_of {net} {
    global drivers
    if {![dict exists $drivers $net]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "" && [llength [$net getBTerms]]} {
            set driver port
        }
        dict set drivers $net $driver
    }
    return [dict get $drivers $net]
}

# Origin of the clock (port, open, a cell master) and the buffers on the way
proc trace_to_root {iterm} {
    global buffer_pattern
    set buffers {}
    for {set step 0} {$step < 200} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list open $buffers]
        }
        set driver [driver_of $net]
        if {$driver eq "port" || $driver eq ""} {
            return [list [expr {$driver eq "port" ? "port" : "open"}] $buffers]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $buffer_pattern $master]} {
            lappend buffers [$inst getName]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set iterm $input
                }
            }
        } elseif {[regexp {__s?dlclkp_} $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return [list $master $buffers]
        }
    }
    return [list loop $buffers]
}

foreach {name clock} $clock_of {
    set pin [dict get $pin_of $name]
    set edge [expr {[get_property $pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_${side}_$edge]
    lassign [trace_to_root [sta::sta_to_db_pin $pin]] origin buffers
    foreach buffer $buffers {
        dict set tree $clock $buffer 1
    }
    set port [expr {[dict exists $via $name] ? [dict get $via $name] : "-"}]
    puts $output "pin\t[dict get $kind_of $name]\t$clock\t$name\t$arrival\t[llength $buffers]\t$origin\t$port"
}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set count [expr {[dict exists $tree $clock] ? [dict size [dict get $tree $clock]] : 0}]
    puts $output "tree\t$clock\t$count"
}

puts $output "done"
close $output
