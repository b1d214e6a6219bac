# ==============================================================================
# floorplan.tcl
# L outline, rows and routing tracks
# ==============================================================================

source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl

read_verilog $::env(BOXELDER_SYNTH)
link_design boxelder
set block [ord::get_db_block]

# L outline
initialize_floorplan -die_area $die_outline -core_area $die_outline -site $site
source $platform/make_tracks.tcl

# The notch comes from initialize_floorplan as a hard placement blockage and
# an obstruction on every layer, and rows and grid stay out of it. Stop here
# if any of that is missing.
set notch_dbu [lmap value $notch {ord::microns_to_dbu $value}]
set covered {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch_dbu} {
        lappend covered placement
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch_dbu} {
        lappend covered [[$box getTechLayer] getName]
    }
}
foreach needed {placement met1 met2 met3 met4 met5} {
    if {$needed ni $covered} {
        error "the notch has no $needed blockage"
    }
}

# Row on the notch edge
# pdngen drops the followpin rail that lies on the notch's top edge, under
# the notch obstruction, so the row above the notch would keep only one of
# its rails there. That row is cut back to the notch's west end.
lassign $notch_dbu notch_x0 notch_y0 notch_x1 notch_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $notch_y1 || [$box xMax] <= $notch_x0} continue
    set name    [$row getName]
    set spacing [$row getSpacing]
    set site    [$row getSite]
    set orient  [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set sites [expr {($notch_x0 - $row_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
    }
    puts "row $name cut at the notch: $sites sites"
}

report_design_area
write_db $run/2_1_floorplan.odb
