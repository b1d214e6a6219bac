# ==============================================================================
# final.tcl
# Fill, supply connections and the final views
# ==============================================================================

set input_db     5_4_antenna.odb
set both_corners 1
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/timing_report.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl

# The hard blockages of the tie strips and the ECO region are cut round
# the fixed tie cells and taps, row by row. Kept empty, they broke the
# n-well: one-site slivers beside each tie cell gave 227 nwell.2a markers
# in run 015, and in run 021 the 2.3 um between tie_D2_addr1_0 and its tap
# left that tie cell's n-well without a tap (VDD in 12 pieces in LVS). No
# cell is placed after this stage but the ECO's, and the ECO stage clears
# the fill of its region, so every hard blockage of one row or less is
# removed and filler covers the rows. The macros' halos and the notch are
# taller and stay.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set opened 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box yMax] - [$box yMin] <= $row_height} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
puts "blockages of one row or less removed before fill: $opened"
filler_placement $fill_masters
global_connect
check_placement -verbose

# Database and DEF before extraction, which drops the router's patches
write_db      $run/6_final.odb
write_def     $run/6_final.def
write_verilog $run/6_final.v

estimate_parasitics -placement
report_clock_skew -digits 3
timing_report $reports final
report_design_area
