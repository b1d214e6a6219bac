==================================================================
Run 029: ECO read-back on the kept read data, repair of new nets
==================================================================

1 What ran
==========

Five ECO stages on run 028's final database (sha256 3882d2bf...), each
with ``ECO_THREADS=8`` and ``ECO_ROUTE_ITER`` 9, named probes a to e
below, with the ECO revision's sign-off (ten or twelve jobs) or part of it
after each. The base revision was not built again. ``make views`` was run
on the base revision's database and on probe d's, ``make pin-order`` on
the base revision's, and ``make eco-own`` on probe d's.

2 Read multiplexer beside the register file (probe a)
=====================================================

Run 028's ECO stage put all 107 new cells in the ECO region. Its copied
read multiplexer took 88 base nets from the register file, about 300 um
away, and the unbuffered wires gave setup -15.710 ns at ss. 88 buffers
would not fit the specification's limit of 150 cells added or moved.

The first probe kept the patch and placed each gate that feeds only the
register file's read data or the new flops' inputs at the centre of its
neighbours, near the register file (74 gates), with the slicer's 29 gates
in the region. The stage log showed the cause of the result in its global
route of the 245 changed nets::

    Total           310575         12068            3.89%             6 /  5 / 270
    [INFO GRT-0018] Total wirelength: 110448 um

The routed register file has no free tracks near x 920 um, y 900 um, so
the new nets took detours. After ten route iterations 150 of the 292
violations lay there, and the sign-off timing check (``--only
timing,electrical``) gave setup -44.536 ns at ss, with 970 fF on one new
gate's output. The legalizer also moved the four flops, which found no
row gap of their width near their clock leaf, 210 um into the region.
The probe's database was not kept.

3 Kept next read data (probe b)
===============================

The word of every net of the read multiplexer in the ECO netlist differs
from the base netlist's, because each reads t, so the patch copies the
whole multiplexer of bits 0 to 3. The patched RTL now keeps the base
registers' next read data (``read_next``, ``(* keep *)``) and ORs
THRESHOLD's term in after it, which is correct because every other
register reads zero at THRESHOLD's address. Its word matches the net that
drives each ``read_data`` flop in the database, so the patch now copies
64 gates (103 before) and sweeps 10 base gates (49 before). The ECO bench
passes (16 of 16, 34 s), and the mutants give 30 of 30 and 19 of 20 with
the same survivor as before (``hold_open`` in the ring node).

The stage placed 27 gates and the four flops in the region and 37 gates
beside the register file (largest legalizer move 27.4 um). The global
route of 133 changed nets had an overflow of 63 and 47,727 um of wire,
and the detailed route ended iteration 9 at 143 violations, 134 of them
in the base revision's spine patch and 8 at the notch's west edge. The
ECO revision's sign-off gave ``SIGNOFF OPEN``, 23 passed, with every
failure on the pending list:

================================ ==============================================
Check                            Probe b
================================ ==============================================
Cells added, removed, moved      68, 10, 0 (goal 68, at most 150)
Setup, ss_100C_1v60              -7.874 ns, 434 of 9,477 endpoints, TNS
                                 -1,371 ns, to ``null_threshold[3]``; -0.031 ns
                                 at tt_025C_1v80
Slew misses, ss                  3,178
Antenna nets                     58
Routing check, DRC, LVS          127 items, 31 markers, 13 shorts
================================ ==============================================

The worst path runs from ``u_ring_node.access_address[4]`` through the
base decode gate ``_60842_`` (nor2_4, 417 fF with the new loads) and two
new gates (o21ai_0 driving 82 fF, 4.36 ns of slew) into the flops in the
region, whose input logic lay beside the register file.

4 Repair of the new nets (probes c and d)
=========================================

The stage now removes every fill cell before placement and places fill
again after the route, and before the route it repairs the nets that
touch a new cell: every other net is marked dont-touch, ``repair_design``
and ``repair_timing -setup`` (no pin swap, cloning, buffer removal, sizing
down or threshold swap) run on placement parasitics, and a base cell that
the repair resized gets its master back. ``repair_design`` could not run
with the base cells marked dont-touch as well, because it never puts a
buffer in front of a dont-touch load::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net power[27]

In probe c the repair added 27 buffers and resized 16 new gates, and 22
base cells got their masters back (95 new cells). Setup at tt passed, but
at ss the restored base cells were the problem: the base nor2_4 ``_60842_``
drove 405 fF of wire to the new gates (3.87 ns of slew), and 433
endpoints missed. The route also left one base net that gained a new load,
``_29662_``, shorted to both rails on met1 near x 947 um, y 922 um, which
LVS shows as a fourteenth short.

Probe d added a buffer (buf_4) beside each restored base cell that takes
over its new loads, and gave the repair a margin of 20% on slew and
capacitance. It added 23 repair buffers and 25 such buffers (116 new
cells). The route again ended with ``_29662_`` on the rails.

================================ ==================== ==================== ====================
Check                            Probe b              Probe c              Probe d
================================ ==================== ==================== ====================
Cells added (goal, at most 150)  68                   95                   116
Setup, ss_100C_1v60              -7.874 ns, 434       -4.338 ns, 433       -5.013 ns, 247
                                 endpoints, TNS       endpoints, TNS       endpoints, TNS
                                 -1,371 ns            -1,310 ns            -180.7 ns
Setup, tt_025C_1v80              -0.031 ns            +1.453 ns            +2.553 ns
Hold                             +0.014 ns            +0.014 ns            +0.013 ns
Slew misses, ss                  3,178                3,028                3,000
Antenna nets                     58                   59                   53
Routing items, DRC, LVS shorts   127, 31, 13          131, 29, 14          138, 36, 14
================================ ==================== ==================== ====================

The base revision has setup -2.250 ns on 221 endpoints (TNS -164.9 ns),
2,835 slew misses, 42 antenna nets, 148 routing items, 47 DRC markers and
13 LVS shorts, so probe d adds 26 failing endpoints and 165 slew misses,
and its routing and DRC counts are below the base's because its route
mends part of the spine patch. Probe d's worst path runs from
``u_ring_node.access_address[5]`` through the base inverter ``_63147_``
(429 fF), the new gate ``eco_38680_`` (o221ai_2, 345 fF, 6.54 ns of slew)
and the last gate ``eco_38711_`` (a31o_2), which drives 283 fF to
``read_data[0]``. Both new nets are far longer than their placement
estimate. The averaging counted the region's cells, at the region's
centre, among the neighbours of the gates beside the register file, which
pulled the last gates away from their flops.

Probe e left the region's cells out of the average, so that the last
gates sit at their flops. ``signoff run --only slack,electrical`` on its
database gave setup -3.782 ns at ss but on 397 endpoints (TNS -333.6 ns)
and 3,019 slew misses, and the gates, now packed closer, left 63 of the
route's 218 violations beside the register file (x 920 to 960 um, y 880
to 960 um). The stage keeps probe d's placement, and probe d's database
is the ECO revision of record.

5 ECO revision of record
========================

Probe d's stage is the committed ECO stage, with the averaging as in
probe d. ``signoff run signoff/boxelder_eco.toml --record`` on its
database wrote the ECO revision's figures into ``runs/signoff.csv`` (the
run itself printed ``SIGNOFF FAIL`` only because the pending row for the
record was then stale). Frozen (8 of 8), equivalence (6 of 6), the bench,
mutants, coverage, gate-level simulation (24 runs), crossings, placement,
power (128.4 mW), IR (0.25%) and the goal pass. The stage itself ran 33
minutes on eight threads: 4 flops and 64 gates from the patch, 10 base
gates swept, 23 repair buffers and 25 isolation buffers, 160 nets routed
again, and a detailed route of 1,410, 629, 570, 382, 249, 196, 165, 154,
154 and 154 violations in iterations 0 to 9.

``make eco-own``: four-state and scan shift pass (the four THRESHOLD
flops on chain 2, 566 flops, 101 bits checked clean). Clock skew fails on
the base revision's ``dm_ready`` port register,
``u_stream_input.out_spare_index[12]``, at 4.584 ns, 0.367 ns from the
mean of 4.951 ns at ss (limit 0.3 ns); the four THRESHOLD flops arrive at
5.003 to 5.004 ns.

``make views`` with ``ECO_RESULTS=build/flow/eco/results`` wrote the ECO
revision's views from this database (sha256 f4de2446...).

With the pending rows renewed from this run, a second full run of the ECO
revision's sign-off (twelve jobs, 12 minutes) on the same database gave
``SIGNOFF OPEN``, 24 passed, record included::

    SIGNOFF OPEN boxelder_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults

6 Not run
=========

A second build to show that the base flow repeats run 028. A repair of
the new nets on extracted parasitics after the route, and a route of the
new nets that keeps them off the rails.
