==================================================================
Run 023: Clean rebuild to global route, and two global-route probes
==================================================================

1 What ran
==========

The flow of bb39374 from synthesis to the global route on a new build
folder, floorplan to clock tree on 12 threads (global placement 372 s,
resize 167 s, clock tree 121 s). Nothing was detailed-routed, and no
sign-off run was made.

2 Global route with repair
==========================

The global route of all nets overflowed by 272 (run 022: 371; the
placement was made on 12 threads, run 022's on 10), WNS -5.707 ns, TNS
-334.1 ns, hold -0.310 ns on global-route parasitics. That is under the
300 of ``route_repair_overflow_max``, so the stage ran repair for the
first time since that limit was set. repair_design and repair_timing took
about 30 minutes, and ``global_route -end_incremental`` then stopped with
GRT-0232 (routing congestion too high). A second attempt with
``-allow_congestion`` on that command stopped the same way. The limit is
now 200 (``flow/route_limits.tcl``), so the stage again skips the repair as
in run 022, and the repair's reroute stays open.

3 Probe: failing-path nets routed alone
=======================================

A copy of the stage with the repair skipped (4 threads): after the clock
swap WNS -3.266 ns, TNS -82.5 ns, hold -0.754 ns (107 failing endpoints).
The 549 signal nets on those paths were then routed alone, as the clock
nets are. Only one of them came out more than 100 um shorter (net11993,
718 to 580 um); with all 549 on their lone routes WNS was -3.416 ns and
TNS -64.8 ns. The read-chain nets do not detour for want of room, so
routing them alone is dropped.

The worst path shows the cause instead: ``_39953_`` (nor2_1) drives 168 fF
into E4's chain buffer ``g_bit[9]`` with a 4.76 ns slew and 3.7 ns of
delay. That is an electrical miss that repair_design on global-route
parasitics fixes, and it is the class of run 022's 5,679 slew misses.
The fix is the repair of section 2, once its reroute ends.

The router also printed GRT-0008 at read_guides: parasitics are not
estimated from guides read in. The timing after the clock swap in run 022
and here is therefore that of every clock net on its lone route, not of
the merged guides alone.

4 Not checked
=============

No detailed route, antenna stage, GDS or sign-off run; the figures of run
022 stand for those.
