# ==============================================================================
# route_limits.tcl
# Limits of the routing stages, apart from settings.tcl so that a change
# reruns only the stages that read them
# ==============================================================================

# Largest global-route overflow (sum over congested edges) at which routed
# repair, antenna repair and a full detailed route go ahead.
set route_overflow_max 300
