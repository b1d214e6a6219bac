# ==============================================================================
# route_limits.tcl
# Limits of the routing stages, apart from settings.tcl so that a change
# reruns only the stages that read them
# ==============================================================================

# Largest global-route overflow (sum over congested edges) at which routed
# repair, antenna repair and a full detailed route go ahead. The limit
# keeps those steps off a route like run 006's (25,773), where one repair
# pass did not end in 20 minutes. Of run 018's 408 with the layer settings
# of run 019, about 250 lie in the tiles that straddle the port-0 edges of
# E1, E3 and D2, which keep one to three vertical tracks while the channel
# above them is open.
set route_overflow_max 500
