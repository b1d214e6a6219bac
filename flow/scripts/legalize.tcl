# ==============================================================================
# legalize.tcl
# Detailed placement that first rescues stranded cells
# ==============================================================================

# Global placement and repair leave some cells over a macro, in a tie strip or
# in the notch, where the nearest free site can lie behind a macro, far from
# their logic. Each is first moved to the centre of the cells that it
# connects to. A cell whose connections are all stranded too can still be far
# from a free site, so the legalizer may move a cell anywhere on the die.
proc legalize {block tie_master} {
    set blocked {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set stranded [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [centre_of $inst] x y
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                dict set stranded [$inst getName] $inst
                break
            }
        }
    }

    set moved 0
    dict for {name inst} $stranded {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 50} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {[dict exists $stranded [$peer getName]] || [[$peer getMaster] isBlock]} continue
                lassign [centre_of $peer] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            incr moved
        }
    }
    puts "stranded cells: [dict size $stranded], moved to their connections: $moved"

    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement -max_displacement {2400 1850}
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Density screen of the detailed placement. In the box screen_box, a cell
# whose square of screen_bin um holds cells over more than screen_limit of
# its row area is given screen_padding free sites on each side, so that the
# legalizer leaves the router room between the cells there and spreads the
# densest squares into their neighbours. In run 028, 143 of the 148 items of
# sign-off's routing check, 45 of its 47 DRC markers and its 13 LVS shorts
# lay in that box, on met1 and met2 among the interpolator's window
# registers, where the cells covered 81% of the area; the global route did
# not overflow there. Over the whole die, a screen at 75% or 85% raised the
# global-route overflow from 222 to 331 or 350 (run 030), in the south-west
# strip by gap g3's mouth. Inside the box it did not clear the patch
# either (run 030), so it is switched off in the settings.
proc density_screen {block} {
    global screen_box screen_bin screen_limit screen_padding
    if {![llength $screen_box]} {
        puts "density screen: off"
        return
    }
    lassign [lmap value $screen_box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set bin [ord::microns_to_dbu $screen_bin]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
        set left [$box xMin]
        while {$left < [$box xMax]} {
            set right [expr {min([$box xMax], ($left / $bin + 1) * $bin)}]
            dict incr rows "[expr {$left / $bin}],$y" [expr {($right - $left) * [$box dy]}]
            set left $right
        }
    }
    set cells [dict create]
    set area [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set key "[expr {$x / $bin}],[expr {$y / $bin}]"
        dict lappend cells $key $inst
        dict incr area $key [expr {[$master getWidth] * [$master getHeight]}]
    }
    set padded 0
    set squares 0
    dict for {key used} $area {
        if {![dict exists $rows $key] || $used <= $screen_limit * [dict get $rows $key]} continue
        incr squares
        foreach inst [dict get $cells $key] {
            if {[$inst isFixed]} continue
            dpl::set_padding_inst $inst $screen_padding $screen_padding
            incr padded
        }
    }
    puts "density screen: $squares squares over [expr {round(100 * $screen_limit)}]% of their rows, $padded cells padded"
}
