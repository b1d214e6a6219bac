# ==============================================================================
# global_place.tcl
# Timing and routability driven global placement
# ==============================================================================

set input_db 2_6_pdn.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl

set_dont_use $dont_use
set_placement_padding -masters $tie_master -left 1 -right 1

# Synthesis buffers go, so that repair buffers from placement instead. The
# buffers of the timing-driven passes are not kept: placed at Steiner points,
# many of them land over the macros and the notch.
# The read chains end each bank slice in kit buffers that keep the chain
# nets named, and those buffers stay.
set chain_nets [get_nets -quiet {u_*_memory.g_bank*.u_slice.chain_out*}]
if {[llength $chain_nets] == 0} {
    error "no read chain nets found"
}
set_dont_touch $chain_nets
remove_buffers
unset_dont_touch $chain_nets
global_placement -timing_driven -routability_driven -density $place_density \
    -overflow $place_overflow -keep_resize_below_overflow 0

report_design_area
write_db $run/3_1_global_place.odb
