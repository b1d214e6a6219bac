# ==============================================================================
# synth.tcl
# Synthesis of boxelder: OpenROAD-flow-scripts' synth.tcl, with the
# full-adder extraction kept off the time filter
# ==============================================================================
#
# The stock adder map (extract_fa, then the kit's full and half adders)
# finds a full adder wherever three inputs give a sum and a majority, and
# so turns every adder into a ripple chain of full adders, the time
# filter's Kogge-Stone adder included: 10 full adders in series, -7.7 ns at
# ss_100C_1v60 before any wire (run 011). The time filter is kept as a
# module until the extraction has run on the top alone, and is flattened
# then, so that ABC maps its adder as written.
#
# Yosys commands reach Tcl through its unknown handler, so these two
# procedures take the calls that synth.tcl makes.

set ::kept_modules {time_filter$* slicer$*}

proc hierarchy {args} {
    yosys hierarchy {*}$args
    if {![info exists ::kept_set]} {
        set ::kept_set 1
        yosys setattr -mod -set keep_hierarchy 1 {*}$::kept_modules
        set found [yosys tee -q -s result.string select -list-mod {*}$::kept_modules]
        if {[llength $found] != [llength $::kept_modules]} {
            error "kept modules: found '$found' for $::kept_modules"
        }
        puts "kept until full-adder extraction: $found"
    }
}

proc extract_fa {args} {
    yosys extract_fa {*}$args $::env(DESIGN_NAME)
    yosys setattr -mod -unset keep_hierarchy {*}$::kept_modules
    yosys flatten
}

source $::env(SCRIPTS_DIR)/synth.tcl
