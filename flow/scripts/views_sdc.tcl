# ==============================================================================
# views_sdc.tcl
# Constraints of one mode, resolved for the block's top
# ==============================================================================

source $::env(BOXELDER_ROOT)/flow/scripts/views_load.tcl

set mode $::env(VIEWS_MODE)

# The port budgets count from the register nearest the mean clock arrival,
# which the committed SDC finds at read time. write_sdc keeps that register
# as a plain -reference_pin, so the file needs no helper script.
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $output/boxelder_$mode.sdc

set note [open $output/notes/boxelder_$mode.sdc w]
puts $note [format "%-28s %s" boxelder_$mode.sdc "Constraints of the $mode mode, reference pins chosen at $corner, parasitics $parasitics"]
close $note
