# ==============================================================================
# tapcell.tcl
# Well taps and the tie cells of the SRAM pins
# ==============================================================================

set input_db 2_3_macro_place.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl

# ==============================================================================
# Taps
# ==============================================================================

# tapcell leaves rows under soft blockages without taps, but the legalizer
# still puts port and repair buffers there. The channels' soft blockages are
# lifted for it and put back.
set soft_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach box $soft_boxes {
    [odb::dbBlockage_create $block {*}$box] setSoft
}

# ==============================================================================
# Tie cells
# ==============================================================================

# One tie cell for each load, placed next to it
set_placement_padding -masters $tie_master -left 1 -right 1
repair_tie_fanout -separation 5 $tie_master/HI
repair_tie_fanout -separation 5 $tie_master/LO

# The tie cell of each SRAM input is fixed just outside its pin, in the tie
# strip or the channel, on a legal site clear of the taps.
set db         [ord::get_db]
set tie        [$db findMaster $tie_master]
set site_width [[$tie getSite] getWidth]
set tie_width  [$tie getWidth]
set row_height [$tie getHeight]
set clearance  [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]

# Rows, and the x spans of fixed cells, by row origin
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_spot {row_y x} {
    global occupied rows tie_width site_width
    if {![dict exists $rows $row_y]} {
        return ""
    }
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set left [expr {$x + $step * $tie_width}]
        set right [expr {$left + $tie_width}]
        set orient ""
        foreach row [dict get $rows $row_y] {
            lassign $row row_x0 row_x1 row_orient
            if {$left >= $row_x0 && $right <= $row_x1} {
                set orient $row_orient
            }
        }
        if {$orient eq ""} continue
        # The tie cell keeps one free site on each side, as its placement
        # padding asks, so the legalizer's padding check holds for it. Tie
        # cells already placed are recorded with their padding.
        set clash 0
        set padded_left [expr {$left - $site_width}]
        set padded_right [expr {$right + $site_width}]
        if {[dict exists $occupied $row_y]} {
            foreach span [dict get $occupied $row_y] {
                if {$padded_left < [lindex $span 1] && $padded_right > [lindex $span 0]} {
                    set clash 1
                    break
                }
            }
        }
        if {!$clash} {
            return [list $left $orient]
        }
    }
    return ""
}

set first_row  [[lindex [$block getRows] 0] getBBox]
set x_origin   [$first_row xMin]
set y_origin   [$first_row yMin]
set ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set macro_box [$inst getBBox]
    foreach {bank name} $banks {
        if {$name eq [string map {\\ {}} [$inst getName]]} break
    }

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set tie_inst ""
        foreach candidate [$net getITerms] {
            if {[[$candidate getInst] getMaster] eq $tie && [$candidate isOutputSignal]} {
                set tie_inst [$candidate getInst]
            }
        }
        if {$tie_inst eq ""} continue
        if {[llength [$net getITerms]] != 2} {
            error "the tie cell of [$inst getName]/[[$iterm getMTerm] getName] has other loads"
        }

        # Spot just outside the pin, on the side that the pin is on. Above or
        # below the macro, the tie takes the first whole row clear of the
        # halo, because the grid drops the rails inside the halo.
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set halo [ord::microns_to_dbu $macro_halo]
        set shifts {0 1 -1 2 -2}
        if {[$pin xMin] <= [$macro_box xMin]} {
            set x [expr {[$macro_box xMin] - $clearance - $tie_width}]
            set row_y [expr {$y_origin + int(floor(double($py - $y_origin) / $row_height)) * $row_height}]
        } elseif {[$pin xMax] >= [$macro_box xMax]} {
            set x [expr {[$macro_box xMax] + $clearance}]
            set row_y [expr {$y_origin + int(floor(double($py - $y_origin) / $row_height)) * $row_height}]
        } elseif {[$pin yMin] <= [$macro_box yMin]} {
            set x [expr {$px - $tie_width / 2}]
            set row_y [expr {$y_origin + int(floor(double([$macro_box yMin] - $halo - $row_height - $y_origin) / $row_height)) * $row_height}]
            set shifts {0 -1 -2}
        } else {
            set x [expr {$px - $tie_width / 2}]
            set row_y [expr {$y_origin + int(ceil(double([$macro_box yMax] + $halo - $y_origin) / $row_height)) * $row_height}]
            set shifts {0 1 2}
        }
        set x [expr {$x_origin + round(double($x - $x_origin) / $site_width) * $site_width}]

        set spot ""
        foreach shift $shifts {
            set spot [free_spot [expr {$row_y + $shift * $row_height}] $x]
            if {$spot ne ""} {
                set row_y [expr {$row_y + $shift * $row_height}]
                break
            }
        }
        if {$spot eq ""} {
            error "no room for the tie cell of [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lassign $spot left orient

        $tie_inst rename tie_${bank}_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]
        $tie_inst setOrient $orient
        $tie_inst setLocation $left $row_y
        $tie_inst setPlacementStatus FIRM
        dict lappend occupied $row_y [list [expr {$left - $site_width}] [expr {$left + $tie_width + $site_width}]]
        incr ties
    }
}
puts "SRAM tie cells: $ties"

# ==============================================================================
# Taps beside the strip tie cells
# ==============================================================================

# tapcell leaves the 6.9 um row pieces of the west and east strips without a
# tap, so a tie cell there would sit in an untapped well. Each such tie cell
# gets a tap of its own on the same row piece, one padding site away.
set tap        [$db findMaster $tap_master]
set tap_width  [$tap getWidth]
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}

set strip_taps 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie || ![$inst isFixed]} continue
    set box [$inst getBBox]
    set row_y [$box yMin]
    foreach row [dict get $rows $row_y] {
        lassign $row row_x0 row_x1 row_orient
        if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1} break
    }
    set has_tap 0
    if {[dict exists $tapped $row_y]} {
        foreach x [dict get $tapped $row_y] {
            if {$x >= $row_x0 && $x < $row_x1} {
                set has_tap 1
            }
        }
    }
    if {$has_tap} continue

    set left [expr {[$box xMin] - $site_width - $tap_width}]
    if {$left < $row_x0} {
        set left [expr {[$box xMax] + $site_width}]
    }
    if {$left + $tap_width > $row_x1} {
        error "no room for a tap beside [$inst getName]"
    }
    set tap_inst [odb::dbInst_create $block $tap tap_[$inst getName]]
    $tap_inst setOrient $row_orient
    $tap_inst setLocation $left $row_y
    $tap_inst setPlacementStatus LOCKED
    dict lappend tapped $row_y $left
    dict lappend occupied $row_y [list $left [expr {$left + $tap_width}]]
    incr strip_taps
}
puts "strip taps: $strip_taps"

# ==============================================================================
# Tie strips around their fixed cells
# ==============================================================================

# The legalizer counts a fixed cell under a hard blockage as off its row, so
# each tie strip is rebuilt as hard blockages that leave out exactly its tie
# cells and taps, row by row.
set notch_dbu [lmap value $notch {ord::microns_to_dbu $value}]
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        lappend fixed_cells $inst
    }
}
set pieces 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$strip eq $notch_dbu} continue
    lassign $strip x0 y0 x1 y1

    set holes [dict create]
    foreach inst $fixed_cells {
        set cell [$inst getBBox]
        if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
        dict lappend holes [$cell yMin] [list [$cell xMin] [$cell xMax] [$cell yMax]]
    }
    odb::dbBlockage_destroy $blockage

    # Bands between rows that hold fixed cells stay whole
    set band_start $y0
    foreach row_y [lsort -integer [dict keys $holes]] {
        set spans [lsort -integer -index 0 [dict get $holes $row_y]]
        set row_top [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 2}]]
        set low [expr {max($row_y, $y0)}]
        set high [expr {min($row_top, $y1)}]
        if {$low > $band_start} {
            odb::dbBlockage_create $block $x0 $band_start $x1 $low
            incr pieces
        }
        set left $x0
        foreach span $spans {
            lassign $span cell_x0 cell_x1
            if {$cell_x0 > $left} {
                odb::dbBlockage_create $block $left $low [expr {min($cell_x0, $x1)}] $high
                incr pieces
            }
            set left [expr {max($left, $cell_x1)}]
        }
        if {$left < $x1} {
            odb::dbBlockage_create $block $left $low $x1 $high
            incr pieces
        }
        set band_start $high
    }
    if {$band_start < $y1} {
        odb::dbBlockage_create $block $x0 $band_start $x1 $y1
        incr pieces
    }
}
puts "tie strip blockages: $pieces"

# The legalizer does not keep the padding of a fixed cell clear, so the site
# on each side of every SRAM tie cell is blocked outright.
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie || ![$inst isFixed]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $site_width}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]
}

# ==============================================================================
# ECO region and thinned bands
# ==============================================================================

# Blocks all but every rows_free-th row of the box {x0 y0 x1 y1} in dbu,
# where a row meets it, and returns the number of rows blocked. The blockage of a row leaves out its
# taps, because the legalizer counts a fixed cell under a hard blockage as
# off its row.
proc thin_rows {x0 y0 x1 y1 rows_free} {
    global block tap_master
    set taps_by_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set blocked 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set index [expr {([$box yMin] - $y0) / [$box dy]}]
        if {$index % $rows_free == 0} continue
        set right [expr {min($x1, [$box xMax])}]
        set left [expr {max($x0, [$box xMin])}]
        set taps [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
        foreach tap [lsort -integer -index 0 $taps] {
            lassign $tap tap_x0 tap_x1
            if {$tap_x0 > $left} {
                odb::dbBlockage_create $block $left [$box yMin] $tap_x0 [$box yMax]
            }
            set left [expr {max($left, $tap_x1)}]
        }
        if {$left < $right} {
            odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]
        }
        incr blocked
    }
    return $blocked
}

lassign [lmap value $eco_region {ord::microns_to_dbu $value}] eco_x0 eco_y0 eco_x1 eco_y1
set eco_blocked [thin_rows $eco_x0 $eco_y0 $eco_x1 $eco_y1 $eco_rows_free]
foreach {band rows_free} $thinned_bands {
    lassign [lmap value $band {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set blocked [thin_rows $x0 $y0 $x1 $y1 $rows_free]
    if {$blocked == 0} {
        error "thinned band $band holds no row"
    }
    puts "thinned band $band: $blocked rows blocked, one in $rows_free free"
}
if {$eco_blocked == 0} {
    error "the ECO region holds no row"
}
puts "ECO region: $eco_blocked rows blocked"

write_db $run/2_4_tapcell.odb
