# ==============================================================================
# reroute.tcl
# Global route of the nets that an edit of a routed database changed
# ==============================================================================

# Each changed net loses its wires. A global route of a database that holds
# detailed wires routes only the nets without wires and counts the others'
# wires as used tracks, so the changed nets get new guides and nothing else
# moves: on run 021's routed database it routed the two nets of a test edit
# and left the rest as they were. The incremental mode, started on the routed
# database, took up no existing net and rerouted only new ones, so a changed
# net kept its old guide.
proc reroute_changed {nets report} {
    global signal_layers clock_layers layer_adjustment
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_iterations 100 -allow_congestion -verbose \
        -congestion_report_file $report
}
