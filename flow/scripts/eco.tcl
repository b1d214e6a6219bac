# ==============================================================================
# eco.tcl
# Functional ECO on the base revision's final database
# ==============================================================================

source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/reroute.tcl
read_db $::env(BOXELDER_ECO_START)
set block [ord::get_db_block]
# The start database holds the clock trees, so the clocks are propagated and
# the port budgets count from the mean arrival, as at sign-off, and the
# repair times the new paths with the trees' skew.
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl

set results $::env(BOXELDER_ECO_RESULTS)
file mkdir $results

# A placed database has no wires, so the stage then stops after placement
# and scan. Only a routed one is routed again.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "start database: $::env(BOXELDER_ECO_START), [expr {$routed ? {routed} : {not routed}}]"

# ==============================================================================
# Patch from the two netlists
# ==============================================================================

set listing [open $run/instances.txt w]
foreach inst [$block getInsts] {
    puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing

exec python3 $root/flow/scripts/eco_patch.py \
    --base     $::env(BOXELDER_SYNTH) \
    --eco      $::env(BOXELDER_ECO_SYNTH) \
    --instances $run/instances.txt \
    --lef      $platform/lef/sky130_fd_sc_hd_merged.lef $views/$sram_master.lef \
    --liberty  $liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    --out      $run/patch.tcl \
    --report   $reports/eco_patch.txt >@ stdout
source $run/patch.tcl

# ==============================================================================
# ECO region
# ==============================================================================

lassign [lmap value $eco_region {ord::microns_to_dbu $value}] eco_x0 eco_y0 eco_x1 eco_y1

proc inside_region {box} {
    global eco_x0 eco_y0 eco_x1 eco_y1
    return [expr {[$box xMin] < $eco_x1 && [$box xMax] > $eco_x0 && [$box yMin] < $eco_y1 && [$box yMax] > $eco_y0}]
}

set blockages 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [inside_region [$blockage getBBox]]} {
        odb::dbBlockage_destroy $blockage
        incr blockages
    }
}

puts "ECO region: $blockages blockages removed"


# ==============================================================================
# New cells and registers
# ==============================================================================

set db [ord::get_db]

proc net_of {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "patch names $name, which the database does not hold"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_$pin"]
                $iterm connect $net
            }
        }
    }
    return $net
}

# Registers get their scan twin, as at scan replacement
set new_insts {}
set new_flops {}
foreach {name master connections} $eco_registers {
    regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} $master -> kind drive
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__s${kind}_$drive] $name]
    lappend new_insts $inst
    lappend new_flops $inst
}
foreach {name master connections} $eco_cells {
    lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}

# Clock pins are left for the clock tree below
set clock_references {}
foreach {name master connections} [concat $eco_registers $eco_cells] {
    set inst [$block findInst $name]
    foreach {pin reference} $connections {
        if {$pin eq "CLK" && $inst in $new_flops} {
            lappend clock_references $reference
            continue
        }
        [$inst findITerm $pin] connect [net_of $reference]
    }
}

# ==============================================================================
# Changed register inputs and dead logic
# ==============================================================================

set old_nets {}
set lost_pin_nets {}
foreach {name pin reference} $eco_rewires {
    set iterm [[$block findInst $name] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    lappend lost_pin_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [net_of $reference]
}

# A gate is dead once its output has no load. Registers, latches, clock
# gates, macros, tie cells, cells on a clock net and ports are never swept.
# Delay cells and buffers of any master are, so that none is left driving a
# net without a load: run 012's ECO left five hold buffers in front of the
# rewired slicer registers, then a clkbuf_4 of repair, and detailed routing
# stopped with DRT-0222.
set swept 0
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets end]]
    set old_nets [lrange $old_nets 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[$driver isFixed] || [[$driver getMaster] isBlock] || [regexp {__(s?df|dlx|dlr|s?dlclkp|conb)} $master]} continue
        set on_clock 0
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && [$pin_net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && $input ne $net} {
                lappend old_nets [$input getName]
                lappend lost_pin_nets [$input getName]
            }
            $iterm disconnect
        }
        puts "    swept [$driver getName] $master"
        odb::dbInst_destroy $driver
        incr swept
    }
    odb::dbNet_destroy $net
}
puts "patch: [llength $new_flops] registers, [expr {[llength $new_insts] - [llength $new_flops]}] gates added, $swept gates swept"

# ==============================================================================
# Clock leaf of the register gate
# ==============================================================================

# The new flops name the gate's output. Below it the tree has leaves, and
# the flops join the one that lies nearest to the ECO region.
set gate_net [net_of [lindex $clock_references 0]]
foreach reference $clock_references {
    if {[net_of $reference] ne $gate_net} {
        error "the new flops are clocked from more than one net"
    }
}
foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
    }
}
set enable [[$gate findITerm GATE] getNet]
puts "clock gate [$gate getName] ([[$gate getMaster] getName]), enable [$enable getName]"

set centre_x [expr {($eco_x0 + $eco_x1) / 2}]
set centre_y [expr {($eco_y0 + $eco_y1) / 2}]
set leaf ""
set leaf_distance 0
set pending [list $gate_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {__(clkbuf|clkinv|buf|inv)_} $master]} {
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {!$sinks} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}

set leaf_x 0
set leaf_y 0
set leaf_sinks 0
foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr leaf_x $x
        incr leaf_y $y
        incr leaf_sinks
    }
}
set leaf_x [expr {$leaf_x / $leaf_sinks}]
set leaf_y [expr {$leaf_y / $leaf_sinks}]
foreach inst $new_flops {
    [$inst findITerm CLK] connect $leaf
}
puts "clock leaf [$leaf getName], driver [format %.1f [ord::dbu_to_microns $leaf_distance]] um from the ECO region's centre"

# ==============================================================================
# Cells beside the register file
# ==============================================================================

# New gates that feed only the register file's read data or the new flops'
# inputs are placed beside the register file, and the flops go with the
# slicer's gates into the ECO region. Run 028 put every new cell in the
# region, about 300 um from the register outputs that its copied read
# multiplexer took, and the unbuffered wires gave 1,228 fF on one register
# output and setup -15.7 ns at ss.
proc new_cone {iterms} {
    global new_insts new_flops
    set cone {}
    while {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        set iterms [lrange $iterms 1 end]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {![$other isOutputSignal] || $driver ni $new_insts || $driver in $new_flops || $driver in $cone} continue
            lappend cone $driver
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend iterms $input
                }
            }
        }
    }
    return $cone
}

set readback_pattern {u_register_file.*}
set readback_pins {}
set region_pins {}
foreach {name pin reference} $eco_rewires {
    set iterm [[$block findInst $name] findITerm $pin]
    if {[string match $readback_pattern $name]} {
        lappend readback_pins $iterm
    } else {
        lappend region_pins $iterm
    }
}
foreach inst $new_flops {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
            lappend readback_pins $iterm
        }
    }
}
set region_cells [new_cone $region_pins]
set beside_cells {}
foreach inst [new_cone $readback_pins] {
    if {$inst ni $region_cells} {
        lappend beside_cells $inst
    }
}

puts "new cells: [llength $region_cells] gates and [llength $new_flops] flops in the ECO region,\
 [llength $beside_cells] gates beside the register file"
foreach inst $new_insts {
    if {$inst ni $region_cells && $inst ni $beside_cells} {
        lappend region_cells $inst
    }
}

# ==============================================================================
# Placement
# ==============================================================================

# Positions of the cells beside the register file are found by averaging
# over their neighbours, with placed cells fixed and the region's cells at
# its centre, so that chains of new gates line up between their ends. With
# the region's cells left out, run 029's probe e packed them closer and its
# route left 63 violations among them.
set position [dict create]
foreach inst $region_cells {
    dict set position $inst [list $centre_x $centre_y]
}
foreach inst $beside_cells {
    dict set position $inst [list $leaf_x $leaf_y]
}
proc neighbour_centre {inst position} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 50} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $position $peer]} {
                lassign [dict get $position $peer] x y
            } else {
                lassign [$peer getLocation] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        return [dict get $position $inst]
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $beside_cells {
        dict set position $inst [neighbour_centre $inst $position]
    }
}

# Every fill cell is taken out, so that new and repair cells find free
# sites beside their neighbours, and fill is placed again after the route.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "fill cells removed: $fillers"

foreach inst $beside_cells {
    lassign [dict get $position $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The region cells aim at the centre of their placed neighbours and are
# spread over the region in that order: sorted by aim into columns by x,
# and each column by y, one slot each on an even grid held eco_margin um
# inside the region's edge, because the legalizer takes the nearest free
# site and that can lie outside. The neighbours lie hundreds of microns
# away, so with each cell put at its aim clamped into the region the 95
# cells of the test on run 025's probe database piled up at one corner of
# it, and 476 of the 567 router violations left after the ECO's six
# iterations lay in a 27 by 28 um patch there. Every other cell is locked,
# so the legalizer moves new cells only.
set eco_margin [ord::microns_to_dbu 2.0]
set aims {}
foreach inst $region_cells {
    lassign [neighbour_centre $inst $position] x y
    lappend aims [list $inst $x $y]
}
set width  [expr {$eco_x1 - $eco_x0 - 2 * $eco_margin}]
set height [expr {$eco_y1 - $eco_y0 - 2 * $eco_margin}]
set cells  [llength $aims]
set columns [expr {max(1, int(ceil(sqrt(double($cells) * $width / $height))))}]
set per_column [expr {int(ceil(double($cells) / $columns))}]
set by_x [lsort -integer -index 1 $aims]
for {set column 0} {$column < $columns} {incr column} {
    set group [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set slot 0
    foreach aim [lsort -integer -index 2 $group] {
        set x [expr {$eco_x0 + $eco_margin + int(($column + 0.5) * $width / $columns)}]
        set y [expr {$eco_y0 + $eco_margin + int(($slot + 0.5) * $height / $per_column)}]
        [lindex $aim 0] setLocation $x $y
        [lindex $aim 0] setPlacementStatus PLACED
        incr slot
    }
}
puts "region cells spread on $columns columns of up to $per_column"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set outside 0
foreach inst $region_cells {
    set box [$inst getBBox]
    if {[$box xMin] < $eco_x0 || [$box xMax] > $eco_x1 || [$box yMin] < $eco_y0 || [$box yMax] > $eco_y1} {
        incr outside
    }
}
set displacement 0
foreach inst $beside_cells {
    lassign [dict get $position $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "region cells outside the ECO region: $outside"
puts "largest move of a cell beside the register file: [format %.1f [ord::dbu_to_microns $displacement]] um"

# ==============================================================================
# Scan enable leaf
# ==============================================================================

# After buffer_ports the scan_en port drives only its input buffer, and the
# flops hang on the tree below it. The new flops join the leaf whose driver
# lies nearest to them and that stays within max_fanout with them added.
set flops_x 0
set flops_y 0
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    incr flops_x $x
    incr flops_y $y
}
set flops_x [expr {$flops_x / [llength $new_flops]}]
set flops_y [expr {$flops_y / [llength $new_flops]}]

set tree_buffers {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$}
set scan_leaf ""
set scan_leaf_loads 0
set scan_leaf_distance 0
set scan_leaves 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        incr loads
        set load [$iterm getInst]
        if {[regexp $tree_buffers [[$load getMaster] getName]]} {
            set output [[$load findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr sinks
        }
    }
    if {$driver eq "" || !$sinks} continue
    incr scan_leaves
    if {$loads + [llength $new_flops] > $max_fanout} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
    if {$scan_leaf eq "" || $distance < $scan_leaf_distance} {
        set scan_leaf $net
        set scan_leaf_driver $driver
        set scan_leaf_loads $loads
        set scan_leaf_distance $distance
    }
}
if {$scan_leaf eq ""} {
    error "none of the $scan_leaves leaves of the scan_en tree has room for [llength $new_flops] more loads under a fanout of $max_fanout"
}
foreach inst $new_flops {
    [$inst findITerm SCE] connect $scan_leaf
}
puts "scan enable leaf [$scan_leaf getName] of $scan_leaves, driver [$scan_leaf_driver getName]\
 [format %.1f [ord::dbu_to_microns $scan_leaf_distance]] um from the new flops,\
 fanout $scan_leaf_loads to [expr {$scan_leaf_loads + [llength $new_flops]}] of $max_fanout"

# ==============================================================================
# Scan chain
# ==============================================================================

# Chains are traced from their scan input through scan data pins and the
# repair buffers, which can also drive functional loads.
proc trace_chain {net} {
    set chain {}
    while {$net ne "NULL"} {
        set next ""
        set nets [list $net]
        while {$next eq "" && [llength $nets]} {
            set current [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    set next [list $inst $iterm]
                    break
                }
                if {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[[lindex $next 0] findITerm Q] getNet]
    }
    return $chain
}

set best ""
for {set index 0} {$index < $scan_chains_core} {incr index} {
    set chain [trace_chain [[$block findBTerm "scan_in\[$index\]"] getNet]]
    if {[llength $chain] + [llength $new_flops] > $scan_chain_max} continue
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        lassign [[lindex $chain $position 0] getLocation] x y
        set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index $position [llength $chain] $chain]
        }
    }
}
if {$best eq ""} {
    error "no core chain has room for [llength $new_flops] more flops"
}
lassign $best distance index position length chain

# The new flops go in after the nearest chain flop
set after [lindex $chain $position 0]
set entry [lindex $chain $position+1 1]
set previous [[$after findITerm Q] getNet]
set old_scan_net [$entry getNet]
$entry disconnect
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set scan_input [$inst findITerm SCD]
    $scan_input connect $previous
    set previous [net_of [list pin [$inst getName] Q]]
}
$entry connect $previous

# Buffers left without a load on the old scan path
while {$old_scan_net ne [[$after findITerm Q] getNet] && [llength [$old_scan_net getITerms]] == 1} {
    set driver [[lindex [$old_scan_net getITerms] 0] getInst]
    if {![regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_} [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_scan_net
    set old_scan_net $input
}
puts "scan: [llength $new_flops] flops into chain $index after [$after getName] (flop [expr {$position + 1}] of $length),\
 [format %.1f [ord::dbu_to_microns $distance]] um from the new flops"

# ==============================================================================
# Repair of the new nets
# ==============================================================================

# The new gates' nets run between the register file, the ring node and the
# region. Only nets that touch a new cell are buffered, so every other net
# is marked dont-touch for the repair. Base cells cannot be marked as well,
# since a buffer is never put in front of a dont-touch load (RSZ-3006), so
# any base cell that the repair resizes gets its master back afterwards and
# keeps its place. Run 028's stage repaired nothing and left 3,607 slew
# misses.
source $root/flow/scripts/legalize.tcl
set repair_nets [dict create]
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && $net ne $leaf} {
            dict set repair_nets [$net getName] 1
        }
    }
}
set existing [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set existing [$inst getName] [$inst getMaster]
    }
}
foreach net [$block getNets] {
    if {![dict exists $repair_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# The wires of the new nets are routed round the register file's crowded
# tracks, longer than the placement estimate, so the repair keeps a margin.
set_dont_use $dont_use
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down \
    -skip_vt_swap -skip_crit_vt_swap

set repair_cells 0
set restored {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name]} {
        if {[$inst getMaster] ne [dict get $existing $name]} {
            $inst swapMaster [dict get $existing $name]
            lappend restored $inst
        }
    } elseif {![dict exists $new_names $name]} {
        lappend new_insts $inst
        incr repair_cells
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# A base cell that the repair wanted larger hands its new loads to a buffer
# beside it instead. In the test without this, a base nor2_4 drove 405 fF
# of wire to the new gates at ss, with 3.9 ns of slew.
set isolation_buffer sky130_fd_sc_hd__buf_4
set isolated 0
foreach inst $restored {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set far_loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm && [$load getInst] in $new_insts} {
                lappend far_loads $load
            }
        }
        if {![llength $far_loads]} continue
        set buffer [odb::dbInst_create $block [$db findMaster $isolation_buffer] eco_isolation_buffer_$isolated]
        set buffered [odb::dbNet_create $block eco_isolated_$isolated]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        foreach load $far_loads {
            $load disconnect
            $load connect $buffered
        }
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        incr isolated
    }
}
puts "repair cells added: $repair_cells, base cells given their master back: [llength $restored],\
 isolation buffers: $isolated, new cells in all: [llength $new_insts]"

proc eco_base_cell {new_insts inst} {
    return [expr {$inst ni $new_insts}]
}
legalize_only $block $tie_master [list eco_base_cell $new_insts]
check_placement -verbose

# ==============================================================================
# Incremental route
# ==============================================================================

# Every net with a new pin loses its wires and is routed again
set changed_nets {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $changed_nets} {
            lappend changed_nets $net
        }
    }
}
foreach {name pin reference} $eco_rewires {
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {$net ni $changed_nets} {
        lappend changed_nets $net
    }
}
foreach net [list [$entry getNet] $old_scan_net $scan_leaf] {
    if {$net ni $changed_nets} {
        lappend changed_nets $net
    }
}
# A net that kept its other loads after a rewire or a sweep lost a pin. Its
# wire can run through the removed pin's shape, as a route may use a pin of
# its own net, so removing the cell splits the wire; it also leaves a stub on
# the rewired pin, now another net's. Such nets are routed again too. Runs
# 021, 022 and 025 stopped with DRT-0206 (checkConnectivity) on _31119_,
# whose load _63245_ the sweep removes; five of its pins, east of that
# cell, were no longer reached, as a wire through the removed pin would
# leave them (the wire itself was not traced). With these nets routed
# again, the test on run 025's probe database ended its route without the
# error.
set lost 0
foreach name [lsort -unique $lost_pin_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $changed_nets} {
        lappend changed_nets $net
        incr lost
    }
}
puts "nets that lost a pin: $lost"
puts "nets to route: [llength $changed_nets]"

global_connect
if {$routed} {
    # The changed nets are routed again alone (reroute.tcl). Up to run 021
    # the ECO used the router's incremental mode, which left a changed net
    # its old guide; that is the likely cause, not confirmed, of the 6,036
    # violations that run 021's ECO route started from.
    reroute_changed $changed_nets $reports/eco_congestion.rpt
    detailed_route \
        -droute_end_iter $::env(BOXELDER_ECO_ROUTE_ITERATIONS) \
        -output_drc      $reports/eco_route_drc.rpt \
        -verbose 1
    source $root/flow/scripts/eco_repair.tcl
    filler_placement -prefix ECO_FILL_ $fill_masters
    global_connect
} else {
    puts "placed start database: routing and fill skipped"
}

# ==============================================================================
# Results
# ==============================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v
