# ==============================================================================
# load.tcl
# Libraries, settings and database of a flow stage
# ==============================================================================

source $::env(BOXELDER_ROOT)/flow/settings.tcl

set root     $::env(BOXELDER_ROOT)
set run      $::env(BOXELDER_RUN)
set views    $::env(BOXELDER_VIEWS)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set reports  [file dirname $run]/reports/$::env(ARRANGEMENT)
file mkdir $reports

if {$::env(ARRANGEMENT) ni {sliced}} {
    error "ARRANGEMENT must be sliced, not $::env(ARRANGEMENT)"
}
set slots        [set slots_$::env(ARRANGEMENT)]
set pins_north   [set pins_north_$::env(ARRANGEMENT)]

# Technology, cells and SRAM
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef

# Placement is judged at ss_100C_1v60 alone. From the clock tree on, hold
# is repaired at ff_n40C_1v95 in the same session. The SRAM has only its
# typical view, which both corners take.
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {[info exists both_corners] && $both_corners} {
    define_corners slow fast
    read_liberty -corner slow $liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner slow $views/$sram_master.lib
    read_liberty -corner fast $liberty_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner fast $views/${sram_master}_fast.lib
} else {
    read_liberty $liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $views/$sram_master.lib
}

# Database of the previous stage
if {[info exists input_db]} {
    read_db $run/$input_db
    set block [ord::get_db_block]
}
