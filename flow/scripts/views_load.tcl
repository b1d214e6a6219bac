# ==============================================================================
# views_load.tcl
# Final database, one corner's libraries and parasitics
# ==============================================================================

source $::env(BOXELDER_ROOT)/flow/settings.tcl

set root   $::env(BOXELDER_ROOT)
set output $::env(VIEWS_OUTPUT)
file mkdir $output/notes

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# One corner a session. With several loaded, the fast timing model takes
# the slow clock-to-output, which hides hold misses at the top. The SRAM
# has only its typical view, which every corner takes.
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $::env(BOXELDER_VIEWS)/$sram_master.lib

    set spef $output/boxelder_$corner.spef
    if {[file exists $spef]} {
        read_spef $spef
        set parasitics "extracted, [file tail $spef]"
    } else {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        estimate_parasitics -placement
        set parasitics "the flow's placement estimate, no SPEF"
    }
}
