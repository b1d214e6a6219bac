# ==============================================================================
# overflow.tcl
# Total overflow of the global router's congestion report
# ==============================================================================

# Sum of the overflow of every congested edge in the report that the global
# route wrote, 0 when the report is empty. An unreadable entry is an error.
proc route_overflow {report} {
    if {![file exists $report]} {
        error "no congestion report at $report"
    }
    set file [open $report r]
    set total 0
    set entries 0
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr entries
        } elseif {[string match "*comment:*" $line]} {
            if {![regexp {overflow:(\d+)} $line -> value]} {
                close $file
                error "unread congestion entry: $line"
            }
            incr total $value
        }
    }
    close $file
    if {$entries > 0 && $total == 0} {
        error "$entries congestion entries but no overflow read from $report"
    }
    return $total
}
