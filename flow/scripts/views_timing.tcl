# ==============================================================================
# views_timing.tcl
# Liberty timing model of one corner, functional mode
# ==============================================================================

source $::env(BOXELDER_ROOT)/flow/scripts/views_load.tcl

# write_timing_model counts the driving cell of the clock port into every
# arc, so the model is made from a copy of the SDC without set_driving_cell.
set handle [open $root/constraints/func.sdc]
set constraints [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set model_sdc $output/work/func_$corner.sdc
file mkdir [file dirname $model_sdc]
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc

write_timing_model -library_name boxelder_$corner -cell_name boxelder $output/boxelder_$corner.lib

set note [open $output/notes/boxelder_$corner.lib w]
puts $note [format "%-28s %s" boxelder_$corner.lib "Timing model at $corner, func mode, parasitics $parasitics"]
close $note
