# ==============================================================================
# macro_place.tcl
# SRAM slots, tie strips and channel blockages
# ==============================================================================

set input_db 2_2_scan_replace.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl

proc microns {value} {
    return [expr {[ord::dbu_to_microns $value]}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc add_blockage {block box soft} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
        $blockage setSoft
    }
}

# ==============================================================================
# Macros by master and name
# ==============================================================================

# Keyed by the RTL name, without the escapes of the netlist
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
}
if {[dict size $macros] != [dict size $banks]} {
    error "found [dict size $macros] instances of $sram_master, expected [dict size $banks]"
}

foreach {bank x y orientation} $slots {
    set name [dict get $banks $bank]
    if {![dict exists $macros $name]} {
        error "bank $bank: no instance $name of $sram_master"
    }
    set inst [dict get $macros $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    lassign [box_of $inst] x0 y0 x1 y1
    set offset [expr {$y1 - floor($y1 / $top_edge_pitch) * $top_edge_pitch}]
    lassign $top_edge_offset low high
    if {$offset < $low - 1e-6 || $offset > $high + 1e-6} {
        error "bank $bank: top edge $y1 is $offset um above a multiple of $top_edge_pitch um"
    }
    puts [format "%-3s %-45s %9.3f %9.3f %-5s top edge +%.2f" $bank $name $x0 $y0 $orientation $offset]

    # The LEF leaves a 0.62 um ring of met1 and met2 unobstructed inside the
    # macro's edge, which the router would use. Every pin is on met3 or met4.
    foreach layer_name {met1 met2} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] bx0 by0 bx1 by1
        odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1
    }

    # The grid drops rails and taps within the halo, so no cell may sit in
    # a row that reaches into it. The rows above and below are blocked over
    # the macro's width, on to the outline beside a tie strip, and the halo
    # beside the macro over its height.
    set hx0 [expr {$x0 - $macro_halo}]
    set hx1 [expr {$x1 + $macro_halo}]
    set outline_x [lmap {x y} $die_outline {set x}]
    if {$x0 - [tcl::mathfunc::min {*}$outline_x] <= $tie_strip_max + 1e-6} {
        set hx0 [tcl::mathfunc::min {*}$outline_x]
    }
    if {[tcl::mathfunc::max {*}$outline_x] - $x1 <= $tie_strip_max + 1e-6} {
        set hx1 [tcl::mathfunc::max {*}$outline_x]
    }
    set below [expr {floor(($y0 - $macro_halo) / $row_height) * $row_height}]
    set above [expr {ceil(($y1 + $macro_halo) / $row_height) * $row_height}]
    add_blockage $block [list $hx0 $below $hx1 $y0] 0
    add_blockage $block [list $hx0 $y1 $hx1 $above] 0
    add_blockage $block [list $hx0 $y0 $x0 $y1] 0
    add_blockage $block [list $x1 $y0 $hx1 $y1] 0
}

# ==============================================================================
# Tie strips
# ==============================================================================

# Outline edges, each {x0 y0 x1 y1}
set edges {}
for {set i 0} {$i < [llength $die_outline]} {incr i 2} {
    set xa [lindex $die_outline $i]
    set ya [lindex $die_outline [expr {$i + 1}]]
    set xb [lindex $die_outline [expr {($i + 2) % [llength $die_outline]}]]
    set yb [lindex $die_outline [expr {($i + 3) % [llength $die_outline]}]]
    lappend edges [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
}

# A macro side within tie_strip_max of the outline gets a hard blockage up to
# the outline. The tied port-1 pins on that side are reached only from it.
set strips 0
dict for {name inst} $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    foreach edge $edges {
        lassign $edge ex0 ey0 ex1 ey1
        if {$ex0 == $ex1} {
            set low [expr {max($y0, $ey0)}]
            set high [expr {min($y1, $ey1)}]
            if {$high <= $low} continue
            if {$ex0 <= $x0} {
                set gap [expr {$x0 - $ex0}]
                set strip [list $ex0 $low $x0 $high]
            } else {
                set gap [expr {$ex0 - $x1}]
                set strip [list $x1 $low $ex0 $high]
            }
        } else {
            set low [expr {max($x0, $ex0)}]
            set high [expr {min($x1, $ex1)}]
            if {$high <= $low} continue
            if {$ey0 <= $y0} {
                set gap [expr {$y0 - $ey0}]
                set strip [list $low $ey0 $high $y0]
            } else {
                set gap [expr {$ey0 - $y1}]
                set strip [list $low $y1 $high $ey0]
            }
        }
        if {$gap < 0 || $gap > $tie_strip_max + 1e-6} continue
        if {$gap < $tie_strip_min - 1e-6} {
            error "$name is $gap um from the outline, less than a tie strip"
        }
        add_blockage $block $strip 0
        incr strips
    }
}
puts "tie strips: $strips"

# ==============================================================================
# Channel blockages
# ==============================================================================

# Soft blockages over channels narrower than soft_channel_max keep the global
# placer out of the channel mouths, except in front of the port-0 pins where
# the bank slices sit.
set channels 0
foreach first [dict keys $macros] {
    foreach second [dict keys $macros] {
        if {[string compare $first $second] >= 0} continue
        lassign [box_of [dict get $macros $first]] ax0 ay0 ax1 ay1
        lassign [box_of [dict get $macros $second]] bx0 by0 bx1 by1

        set x_overlap [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
        set y_overlap [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
        if {[lindex $y_overlap 1] > [lindex $y_overlap 0]} {
            set axis x
            set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set channel [list [expr {min($ax1, $bx1)}] [lindex $y_overlap 0] [expr {max($ax0, $bx0)}] [lindex $y_overlap 1]]
        } elseif {[lindex $x_overlap 1] > [lindex $x_overlap 0]} {
            set axis y
            set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
            set channel [list [lindex $x_overlap 0] [expr {min($ay1, $by1)}] [lindex $x_overlap 1] [expr {max($ay0, $by0)}]]
        } else {
            continue
        }
        if {$gap >= $soft_channel_max} continue
        if {$gap < $channel_min - 1e-6} {
            error "$first and $second leave a channel of $gap um"
        }
        lassign $channel cx0 cy0 cx1 cy1

        # Port-0 pins that open into this channel, as a span along it
        set zones {}
        foreach name [list $first $second] {
            set along {}
            foreach iterm [[dict get $macros $name] getITerms] {
                if {![regexp {^(din0|dout0|addr0|wmask0)} [[$iterm getMTerm] getName]]} continue
                set pin [$iterm getBBox]
                lassign [list [microns [$pin xMin]] [microns [$pin yMin]] [microns [$pin xMax]] [microns [$pin yMax]]] px0 py0 px1 py1
                if {$px1 < $cx0 - 0.01 || $px0 > $cx1 + 0.01 || $py1 < $cy0 - 0.01 || $py0 > $cy1 + 0.01} continue
                if {$axis eq "y"} {
                    lappend along $px0 $px1
                } else {
                    lappend along $py0 $py1
                }
            }
            if {[llength $along]} {
                lappend zones [list [expr {[tcl::mathfunc::min {*}$along] - $capture_margin}] \
                                    [expr {[tcl::mathfunc::max {*}$along] + $capture_margin}]]
            }
        }

        # Channel pieces outside the capture zones
        set pieces [expr {$axis eq "y" ? [list [list $cx0 $cx1]] : [list [list $cy0 $cy1]]}]
        foreach zone $zones {
            lassign $zone zone_low zone_high
            set cut {}
            foreach piece $pieces {
                lassign $piece low high
                if {$zone_high <= $low || $zone_low >= $high} {
                    lappend cut $piece
                    continue
                }
                if {$zone_low > $low} {
                    lappend cut [list $low $zone_low]
                }
                if {$zone_high < $high} {
                    lappend cut [list $zone_high $high]
                }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lassign $piece low high
            if {$axis eq "y"} {
                add_blockage $block [list $low $cy0 $high $cy1] 1
            } else {
                add_blockage $block [list $cx0 $low $cx1 $high] 1
            }
            incr channels
        }
        # The slices need about a tenth of their zone. Hard blockages on all
        # but every slice_rows_free-th row keep the spine's own logic out,
        # which otherwise filled the zones at the channel mouths and doubled
        # the nets that cross them.
        foreach zone $zones {
            lassign $zone zone_low zone_high
            if {$axis eq "y"} {
                set zx0 [expr {max($zone_low, $cx0)}]
                set zx1 [expr {min($zone_high, $cx1)}]
                set zy0 $cy0
                set zy1 $cy1
            } else {
                set zx0 $cx0
                set zx1 $cx1
                set zy0 [expr {max($zone_low, $cy0)}]
                set zy1 [expr {min($zone_high, $cy1)}]
            }
            set row 0
            for {set y [expr {ceil($zy0 / $row_height) * $row_height}]} {$y + $row_height <= $zy1 + 1e-6} {set y [expr {$y + $row_height}]} {
                if {[incr row] % $slice_rows_free != 0} {
                    add_blockage $block [list $zx0 $y $zx1 [expr {$y + $row_height}]] 0
                }
            }
        }
        puts [format "channel %s / %s: %.2f um, %d capture zones" $first $second $gap [llength $zones]]
    }
}
puts "channel blockages: $channels"

write_db $run/2_3_macro_place.odb
