==================================================================
Run 011: Interpolator fence and full-adder synthesis probes
==================================================================

1 Purpose
=========

Run 010's global route overflowed by 16,398, and 261 nets made 13,109 of
its overflowing edges by detouring over the macros, where the capacity is
zero. Those nets ran up and down the north spine, most of them inside the
frequency interpolator, which the placer had spread over the spine's full
height (its registers and the cells around them from y = 311 to 1,808 um,
in a spine 245 um wide). This run tried two ways of taking that demand out
of the spine, each judged by a global route: a placement fence for the
interpolator (probe f), and a netlist with fewer cells and nets (probe a).
Both were run on the flow of this record's commit with the floorplan of
run 010, at four threads (f) and ten (a), without routed repair.

2 Probe f: the interpolator fenced
==================================

``flow/scripts/fence.tcl`` labels every cell with the unit that most of its
neighbours carry (registers keep their unit's name in the flat netlist),
packs the interpolator's 15,955 cells (100,292 um2) row by row into the box
{700 555 1176 911.2}, in their order from run 010's first global placement,
fixes them, and places the rest again around them.

Three versions of the second placement did not serve and were stopped:

- OpenROAD's own region for the fence: the global placer set the region a
  target density of -0.10 (GPL-0302), having counted the whole die's fixed
  area against the region.
- Continuing from the first placement (-skip_initial_place), or placing
  again around fenced cells that overlapped: the wire length grew tenfold
  near an overflow of 0.6, and overflow stayed above 0.75 for 2,000
  iterations. With -timing_driven the virtual repair read a worst slack of
  -32 ns first.
- Legalizing the fenced cells before the second placement: the legalizer
  also moves the cells without a location, and ran for six minutes on the
  overlaps.

The version kept (row packing, no legalizer, second placement not timing
driven) placed in 139 s. Its global route::

    met1            183803        185021          100.66%            14 /  2 / 42181
    met2            179775        204298          113.64%             2 / 15 / 54223
    met3            165171        110918           67.15%             9 /  1 / 10043
    met4             97555         64998           66.63%             1 /  9 / 7120
    Total           626304        565235           90.25%            26 / 27 / 113567

Total wire length 5,463,475 um (run 010: 3,963 mm). The overflow sits
inside the fence, over 1,000 per 100 um square: at 59% density the
interpolator's own wiring does not fit its box. Spread over the spine in
run 010 it ran at about 45%. A larger fence would leave the rest of the
logic at over 70% in what remains. The fence is therefore not used
(``placement_fences`` is empty); the stage stays in the flow as a pass-through
that names no unit.

3 Probe a: the full-adder map
=============================

The flow had left ORFS's adder map off since run 001, because it ripples
every adder. With it on (``ADDER_MAP_FILE``), the multipliers' carry-save
trees map to the kit's full and half adders:

============================== ========= ============== ==================================
Synthesis                      Cells     Area (um2)     Worst setup, unplaced, ideal (ns)
============================== ========= ============== ==================================
Area script (run 010)          55,284    354,181        estimate path met
Area script, adder map         36,820    330,808        -5.43, estimate path (1)
Speed script, adder map        35,344    340,848        not read
Area script, adder map, time   37,513    330,295        -10.0 at a clock gate's enable
filter and slicer kept out (2)                          (unbuffered, as in run 010); next
                                                        +0.08 (canceller)
============================== ========= ============== ==================================

(1) Ten full adders in series in the time filter's sum, 1.06 ns each: the
    extraction matches a full adder wherever three inputs give a sum and a
    majority, so it takes a written sum's carry chain too.
(2) ``flow/synth.tcl``, at two threads; 37,550 cells and 330,729 um2 at
    five (section 5).

Area is the standard-cell area, the chip area less eight macros of
284,511 um2, as in run 001.

The probe of the second row placed with WNS -5.332 ns (that ripple) and
routed globally with::

    met1            169276        108050           63.83%             3 /  1 / 6117
    met2            179775        129639           72.11%             1 /  6 / 9932
    met3            165171         72328           43.79%             4 /  1 / 1352
    met4             97555         41837           42.89%             2 /  4 / 1312
    Total           611777        351854           57.51%            10 / 12 / 18713

The demand fell from 405,024 to 351,854 (13%), but the overflow did not:
325 nets still detoured over the macros (15,462 edges), and the spine's own
vertical overflow was 1,371 against run 010's 1,363. Of those 1,371, about
1,200 lie between y = 1,250 and 1,450 um, the stretch of spine between the
mouths of gap g1 and the B/C channel, where the buses that turn in from
both channels meet the spine's north-south traffic.

4 Decisions
===========

- Synthesis keeps the adder map, through ``flow/synth.tcl``: ORFS's
  synth.tcl, whose full-adder extraction runs on the top alone while the
  time filter and the slicer are kept as modules; they are flattened
  afterwards and ABC maps their adders as written. 37,550 cells, against
  the plan's 37,000.
- In the spine between y = 1,250 and 1,460 um two rows in three are
  blocked (``thinned_bands``), so that the junction keeps its tracks for
  the traffic that passes it.
- The routing stages read the overflow from the congestion report
  (``flow/scripts/overflow.tcl``); routed repair, antenna repair and a full
  detailed route go ahead up to ``route_overflow_max`` (300).

Run 012 takes these to GDS.

5 Also found
============

- Synthesis depends on the number of threads that ORFS is given: 37,513
  cells at two, 37,550 at five (identical netlists at five on a second
  run). The flow now synthesizes at a fixed five threads.
- The ECO stage on run 010's routed database no longer crashes in the
  incremental global route: started after every edit, with each changed
  net marked by taking one pin off and back on, it passed
  ``global_route -end_incremental`` and went on into detailed routing
  (stopped there, since that database's route is not clean).
- A scan chain that ended on a bank slice's capture register made run
  010's port-skew miss (1.784 ns at ss_100C_1v60); chains no longer end on
  a slice register.

6 Not checked
=============

The probes' timing is from global-route parasitics without a clock tree,
and probe f's second placement was not timing driven. The speed-script
netlist with the adder map was not placed.
