# ==============================================================================
# route_limits.tcl
# Limits of the routing stages, apart from settings.tcl so that a change
# reruns only the stages that read them
# ==============================================================================

# Largest global-route overflow (sum over congested edges) at which routed
# repair goes ahead. Each repair move reroutes its nets
# incrementally, through the overflow. In run 006 (25,773) one repair pass
# did not end in 20 minutes, and at run 019's 398 repair_design was still
# in its first pass after 30 minutes, in the global router's maze route.
# Run 023 (bb39374) reached 272 from a placement on 12 threads: repair ran
# for 30 minutes and its incremental reroute stopped with GRT-0232, because
# the -start_incremental call had switched the router's congestion
# allowance off. The stage now passes -allow_congestion to every call and
# repairs outside the incremental mode (run 024). Run 028's repair started
# at 252 and went through 307 and 429 without a stop, and run 030's global
# route, of a placement that differed from a probe's only in 555 cells of
# the spine, overflowed by 317 where the probe's had 222, most of the
# difference by gap g3's mouth, far from the change; the limit is 400.
set route_repair_overflow_max 400

# Largest global-route overflow at which the detailed route runs all its
# iterations. Of run 018's 408 with the layer settings of run 019, about
# 250 lie in the tiles that straddle the port-0 edges of E1, E3 and D2,
# which keep one to three vertical tracks while the channel above them is
# open. The antenna repair at the end of the global-route stage adds its
# diodes' reroute to the overflow (in run 031's first attempt 2,098 to
# 2,419), so the limit stands above the repair limit by more than that.
set route_overflow_max 700

# Last iteration of a full detailed route; the router counts from 0, so
# this is 19 iterations. The router's own limit is 64, but run 019's
# iterations 6 to 12 took 6.5 to 20.6 minutes each on one or two threads,
# in the workers at gap g1's mouth, so a run of 64 does not fit a working
# day. Run 021's 19 iterations took 90 minutes and left 11 violations. The
# markers left are in route_drc.rpt and in sign-off's routing figures.
set route_iterations 18

# Antenna passes of the detailed-route stage at most, each a repair and a
# route in the router's session, and the margin under the ratio limit that
# each antenna repair aims at, in percent. The global-route stage repairs
# antennas on the guides before the detailed route (global_route.tcl), so
# the detailed-route stage makes no pass of its own. A pass there is not a
# short one: the router starts again from a rip-up of every net, and in
# run 028 it started from 15,720 violations and ran all 19 iterations in
# 2 h 05 min on 14 threads (the first route took 1 h 49 min), taking 217
# antenna nets to 42.
set antenna_passes       0
set antenna_ratio_margin 10
