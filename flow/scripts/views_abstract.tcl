# ==============================================================================
# views_abstract.tcl
# Abstract LEF and netlists of the final database
# ==============================================================================

source $::env(BOXELDER_ROOT)/flow/scripts/views_load.tcl

# Netlists
write_verilog -include_pwr_gnd $output/boxelder_pg.v
write_verilog -remove_cells [concat $fill_masters $tap_master] $output/boxelder.v

# Abstract, every occupied layer covered
set abstract $output/work/boxelder_cover.lef
file mkdir [file dirname $abstract]
write_abstract_lef -bloat_occupied_layers $abstract

# The cover is the bounding box and would take the notch, which belongs to
# the deinterleaver's memories. Each layer's cover is replaced by the L cut
# into rectangles, one per horizontal slab. The kit's technology LEF has no
# OVERLAP layer, so SIZE stays the bounding box.
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [list [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]]
}

set levels [lsort -real -unique [lmap point $outline {lindex $point 1}]]
set rectangles {}
foreach y0 [lrange $levels 0 end-1] y1 [lrange $levels 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    foreach first [lrange $outline 0 end-1] second [lrange $outline 1 end] {
        lassign $first xa ya
        lassign $second xb yb
        if {$xa == $xb && ($ya - $middle) * ($yb - $middle) < 0} {
            lappend crossings $xa
        }
    }
    foreach {x0 x1} [lsort -real $crossings] {
        lappend rectangles [format "     RECT  %g %g %g %g ;" $x0 $y0 $x1 $y1]
    }
}

set handle [open $abstract]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
    error "no OBS section in $abstract"
}
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text $start end]]
set lines [list [string range $text 0 $start-1] "  OBS"]
foreach {match layer} $layers {
    lappend lines "    LAYER $layer ;" {*}$rectangles
}
lappend lines "  END" "END [$block getName]" "END LIBRARY"

set handle [open $output/boxelder.lef w]
puts $handle [join $lines \n]
close $handle

set note [open $output/notes/boxelder.lef w]
puts $note [format "%-28s %s" boxelder.lef "Abstract with pins, every occupied layer covered over the L, notch free"]
close $note
set note [open $output/notes/boxelder.v w]
puts $note [format "%-28s %s" boxelder.v "Netlist without supply pins, filler or tap cells"]
puts $note [format "%-28s %s" boxelder_pg.v "Netlist with supply pins and every cell"]
close $note
