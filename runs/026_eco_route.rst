==================================================================
Run 026: ECO stage with the changed nets' neighbours rerouted
==================================================================

1 What ran
==========

The ECO stage of 5ceb0ba (``flow/scripts/eco.tcl``), first twice as a
test on the probe database of run 025 (section 1 of its record), on one
thread with ``ECO_ROUTE_ITER`` 5, then as ``make eco-layout
ECO_THREADS=6`` (``ECO_ROUTE_ITER`` 9) on run 025's final database
(sha256 b8e305bf...), and ``make eco-full`` on its result.

2 The stop in the detailed route (DRT-0206)
===========================================

Runs 021, 022 and 025 stopped in the ECO's detailed route with DRT-0206
(checkConnectivity) on ``_31119_``, a base net away from the ECO region.
The stage sweeps the 29 gates that its rewire leaves without a load; one
of them, ``_63245_``, is a load of ``_31119_``, and the five pins that
were no longer reached lie east of it. The swept gates' input nets and the
rewired pins' old nets keep their wires, which can run through a removed
pin or end on a rewired one. The stage now routes those 29 nets again
with the changed ones (204 nets in all). First test: the route ended
without the error (2,446, 1,184, 1,182, 1,053, 937 and 567 violations
after iterations 0 to 5). The wire of ``_31119_`` was not traced.

3 The new cells' placement
==========================

Of those 567 violations, 476 lay in a 27 by 28 um patch of the ECO region
(x 719 to 745 um, y 523 to 551 um): each new cell aimed at its placed
neighbours, hundreds of microns away, and was clamped into the region,
so the 95 cells piled up at one corner. The stage now spreads them on an
even grid, 2 um inside the region, in the order of their aims (10 columns
of up to 10). Second test: legalizer displacement 131.8 um in all (806.2
before), no new cell outside the region (5 before), and 2,002, 540, 493,
323, 145 and 92 violations after iterations 0 to 5, 1 of them in the
region and 91 the base route's own (the probe database had 124). That
test's session then stopped on a script edit made while it ran, after
the route, so it wrote no database; its route figures stand.

4 On run 025's final database
=============================

4 flops and 91 gates added, 29 gates swept, 0 moved; 0 new cells outside
the region; the flops joined ``clknet_leaf_33_u_register_file.register_clk``
and scan chain 2 after flop 511 of 556. 204 nets routed again. Detailed
route, 10 iterations: 28 violations after the last (the base route had
76). ``signoff run signoff/boxelder_eco.toml``: ``SIGNOFF FAIL``, 24
passed; failed routing, antenna, drc, slack, clocks, electrical and
record (no recorded row yet). Run again with ``--record``, which wrote the
ECO revision's rows of ``runs/signoff.csv``: the same verdict but for
record, 24 passed.

====================================== ========================================
Check or figure                        Run 026 (ECO revision)
====================================== ========================================
frozen, equiv                          pass (8 of 8, 6 of 6)
cells_added, cells_moved               95, 0 (goal ``eco_cells_changed`` 95, at
                                       most 150)
Setup, ss_100C_1v60                    -4.624 ns, 310 endpoints, TNS -205.5 ns;
                                       worst path
                                       ``u_ring_node.access_address[4]`` to
                                       ``u_register_file.read_data[2]``
                                       through the new read multiplexer
Hold                                   +0.019 ns at ff, every corner passes
LVS                                    pass
DRC                                    2 (m1.2)
Routing check                          15 met1 spacing items
Antenna nets                           68 (base: 19)
Slew misses, ss                        3,769, worst 8.199 ns at
                                       ``eco_63028_/A2``
====================================== ========================================

The ECO's setup miss is new: the register file's read data now passes
through gates in the ECO region, away from the register file (the
register gate's clock leaf driver lies 306 um from the region's centre),
on nets that no repair has sized or buffered; the stage places and routes
the ECO's cells but does not repair timing or antennas. Both are open.

5 Not checked
=============

The ECO revision's own checks (scan shift on its database) and its views
were not run on this database.
