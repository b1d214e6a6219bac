# ==============================================================================
# views_parasitics.tcl
# Extracted parasitics of one corner
# ==============================================================================

source $::env(BOXELDER_ROOT)/flow/settings.tcl

set output $::env(VIEWS_OUTPUT)
set corner $::env(VIEWS_CORNER)
set rules  [dict get $extraction_rules $corner]

read_db $::env(VIEWS_DB)

# The platform's technology LEF gives via3 and via4 a tenth and less of the
# kit's resistance per cut. The kit's values are set before extraction, as
# the sign-off command sets them, so that the SPEF matches the one it times.
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $output/boxelder_$corner.spef

file mkdir $output/notes
set note [open $output/notes/boxelder_$corner.spef w]
puts $note [format "%-28s %s" boxelder_$corner.spef "Parasitics at $corner, OpenRCX with the kit's $rules rules and via resistances"]
close $note
