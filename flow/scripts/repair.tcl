# ==============================================================================
# repair.tcl
# Electrical, setup and hold repair of a placed design
# ==============================================================================

# The functional constraints hold scan_en at 0, which hides the short paths
# from each flop to the scan input of the next. It is released for hold
# repair so that the shift paths are repaired too; the shift mode's own
# constraints judge them at sign-off.
proc repair_all {} {
    global block tie_master setup_margin hold_margin
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
    set_case_analysis 0 [get_ports scan_en]
    legalize $block $tie_master
}
