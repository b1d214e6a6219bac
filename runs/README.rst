==================================================================
Boxelder-CE Runs
==================================================================

1 Table of runs
===============

Each row is one run that decided something. Timing is at ss_100C_1v60 with
the func constraints, ideal clocks and placement parasitics unless the
record says otherwise. A dash marks a figure that the run did not reach.

===== ================================== ========= ============== =========== ========== ========= ====== ================ ============
Run   Purpose                            Commit    Stage reached  WNS (ns)    TNS (ns)   Hold (ns) Overfl DRC count        Cells, area
===== ================================== ========= ============== =========== ========== ========= ====== ================ ============
001   Synthesis settings and tap count   f1d74ce   synthesis      +3.87 (1)   -          -         -      -                53,685, 346,800 um2
002   Placement, ABC speed script        a6531e8   placement      -2.938      -55.4      +0.406    -      -                46,792 (3)
002   Placement, ABC area script         a6531e8   placement      -1.686      -15.3      +0.385    -      -                55,271 (3)
002   Setup repair on that placement     a6531e8   placement      +0.079      0.0        +0.383    -      -                55,273 (3)
003   First arrangement, global route    add8277   global route   -6.765      -127.8     +0.396    31,717 -                55,322 (3)
003   Second arrangement, placement      add8277   placement      -3.820      -25.6      +0.376    -      -                56,500 (3)
004   Flow of CI to placement            add8277   placement      +0.170      0.0        +0.396    -      -                55,322 (3)
005   Placement density 0.50             b76171f   global route   -6.939      -314.4     +0.383    69,995 -                -
006   First full pass, global route      478bd04   global route   -1.904      -39.6      -0.422    25,773 -                55,546, 431,966 um2 (3)
006   First full pass, sign-off run      478bd04   GDS            -3.162      -66.4      -0.632    25,773 20,838 (4)       57,365, 461,354 um2
007   Estimate bank slices, synthesis    48a3786   synthesis      -           -          -         -      -                53,229, 347,714 um2
008   Channel table, global place (5)    cfe66c0   global route   -           -          -         10,665 -                -
008   Channel table, placed (5)          05b29eb   global route   -0.252      -0.252     +0.413    22,293 -                -
009   Sliced arrangement, probe 1 (5)    84be99c   global route   -0.000 (6)  -          -         38,969 -                55,284 synthesized
009   Slice zones striped, probe c (5)   9ccbc77   global route   -0.552 (6)  -1.305     +0.394    14,450 -                -
010   Sliced arrangement, global route   a1acca2   global route   -4.943      -398.0     -0.829    16,398 -                58,146 placed
010   Sliced arrangement, sign-off run   58ad202   GDS            -6.945      -619.6     -0.781    16,398 21,960 (4)       446,467 um2
011   Interpolator fenced, probe f (5)   5013488   global route   -19.13 (7)  -2,728.7   -         113567 -                -
011   Full-adder map, probe a (5)        5013488   global route   -5.332 (6)  -122.0     +0.351    18,713 -                36,820 synthesized
012   Full-adder netlist, global route   5013488   global route   -4.177      -387.4     -2.437    23,963 -                37,550 synthesized
012   Full-adder netlist, sign-off run   5013488   GDS            -5.527      -680.0     -3.064    23,963 26,552 (4)       436,764 um2
013   Trees at their loads, probe b (5)  7bee27e   global route   -           -          -         10,226 -                -
013   Slices in gaps, probe p (5)        7bee27e   global route   -           -          -         24,110 -                -
013   Trees at their loads, global route 7bee27e   global route   -8.727      -705.0     -1.678    15,357 -                37,542 synthesized
013   Trees at their loads, sign-off run 7bee27e   GDS            -9.680      -892.4     -2.621    15,357 17,985 (4)       420,063 um2
014   Slices at pins, probe (5)          8efd45f   global route   -           -          -         17,309 -                -
014   Slices at pins but D1, D2 (5)      8efd45f   global route   -           -          -         8,344  -                -
014   Straps thinned, probe (5)          8efd45f   global route   -           -          -         8,305  -                -
014   Slices at pins, column A, route    cd2f91d   global route   -6.326      -329.5     -0.375    3,111  -                37,542 synthesized
015   Half the straps, global route      9e4210d   global route   -5.446      -315.1     -0.482    1,099  -                37,542 synthesized
015   Half the straps, sign-off run      9e4210d   GDS            -4.375      -241.4     -0.271    1,099  4,927 (4)        413,524 um2
016   Port-1 clocks at nearest gate      09889e9   global route   -5.307      -309.5     -0.457    1,338  -                37,542 synthesized
017   Mouth buffers, global route        0465b58   global route   -5.131      -292.7     -0.302    932    -                37,542 synthesized
018   FFT stream at g3, route (8)        fe9c03e   global route   -5.032      -296.1     -0.212    912    -                37,542 synthesized
018   met2 reserve 0.10, probe (9)       fe9c03e   global route   -           -          -         436    -                -
018   Both, probe (9)                    fe9c03e   global route   -           -          -         408    -                -
019   met2 reserve, clocks, route        02c85ed   global route   -4.896      -306.2     -0.252    398    -                37,542 synthesized
019   Detailed route, 12 iterations      02c85ed   detail route   -           -          -         398    392 (10)         -
020   Density 0.62, probe (11)           f71553b   detail route   -4.603      -221.1     -0.844    346    1,051 (10)       -
021   Density 0.62, global route         5cc98b7   global route   -4.603      -221.1     -0.844    346    -                37,542 synthesized
021   Density 0.62, sign-off run         5cc98b7   GDS            -4.336      -236.7     -1.444    346    1 (4)            414,384 um2
021   Density screen at g1, probe (12)   5cc98b7   global route   -3.791      -315.8     -0.367    338    -                -
021   Gaps g1, g3 wider, probe (12)      5cc98b7   detail route   -5.286      -251.6     -1.013    329    21,089 (10)      -
022   Clock nets alone, global route     b314080   global route   -3.470      -87.6      -0.754    371    -                37,542 synthesized
022   Routed repair stage, test          3a950f6   detail route   -2.257 (13) -95.9      +0.051    371    414 (10)         -
022   Clock nets alone, sign-off run     760e7dd   GDS            -3.880      -229.4     -0.043    371    0 (4)            415,820 um2
023   Rebuild, global route, repair      bb39374   global route   -5.707 (14) -334.1     -0.310    272    -                -
023   Failing-path nets alone, probe     bb39374   global route   -3.416      -64.8      -0.729    272    -                -
024   Repair in incremental mode (15)    ceceb4f   global route   -3.608 (16) -135.1     -0.310    272    -                -
024   Setup repair by sizing, probe (15) ceceb4f   global route   -3.389      -103.2     -0.054    480    -                -
024   Repair outside incr., probe (15)   ceceb4f   global route   -2.510      -51.8      -0.035    423    -                -
024   Global-route stage, clock swap     68bc5cd   global route   -0.778 (17) -4.115     -0.733    423    -                -
025   Detailed route, timing probe (18)  68bc5cd   detail route   -3.090      -133.3     -0.046    423    124 (18)         -
025   Antenna stage, sign-off run (20)   68bc5cd   GDS            -2.748      -105.5     +0.021    423    25 (4)           426,464 um2
025   Critical nets 10%, probe (21)      68bc5cd   global route   -5.707      -334.1     -0.310    272    -                -
026   ECO stage, ECO sign-off run (22)   5ceb0ba   GDS            -4.624      -205.5     +0.019    -      2 (4)            426,876 um2
025   Full reroute after repair (19)     68bc5cd   global route   -2.851      -85.6      -0.223    384    -                -
027   Mended RTL, global route (23)      b75f15c   global route   -2.829      -168.8     -0.288    429    -                37,779 synthesized
027   Mended RTL, detailed route (24)    b75f15c   detail route   -           -          -         429    79 (24)          -
027   Antenna stage, sign-off run (25)   caac9af   GDS            -2.426      -173.1     +0.014    429    32 (4)           439,582 um2
028   Antenna in route, sign-off (26)    8906f5b   GDS            -2.250      -164.9     +0.013    429    47 (4)           439,582 um2
028   ECO stage, ECO sign-off run (27)   8906f5b   GDS            -15.710     -2,374     +0.013    -      39 (4)           439,919 um2
029   ECO beside reg. file, probe a (28) e2820a2   GDS            -44.54 (29) -1,483     -         270    292 (30)         -
029   ECO kept read data, probe b (28)   e2820a2   GDS            -7.874      -1,371     +0.014    63     31 (4)           439,979 um2
029   ECO new-net repair, probe c (28)   e2820a2   GDS            -4.338      -1,310     +0.014    62     29 (4)           440,420 um2
029   ECO isolation buffers, probe d     97f29ab   GDS            -5.013      -180.7     +0.013    76     36 (4)           440,534 um2
029   ECO, region left out, probe e (28) e2820a2   GDS            -3.782 (29) -333.6     -         94     218 (30)         -
030   Mended RTL, probe V0 (31)          f442c40   global route   -0.074 (32) -0.074     +0.051    222    -                37,822 synthesized
030   Screen 85%, whole die, W1 (31)     fcaa61e   global route   -0.068 (32) -0.111     +0.050    350    -                -
030   Screen 75%, whole die, W2 (31)     fcaa61e   global route   -0.066 (32) -0.079     +0.051    331    -                -
030   Box screen, global route (33)      fcaa61e   global route   -3.454      -173.2     -0.033    469    -                37,822 synthesized
030   Box screen, first detailed route   fcaa61e   detail route   -           -          -         469    392 (34)         -
030   ECO repair on the route, test (35) fcaa61e   GDS            -2.798      -176.9     -         146    -                -
031   Hot box held back, first route(36) 0a980ff   global route   -           -          -         2,098  -                -
031   Antennas on the guides (37)        0a980ff   global route   -1.972      -231.9     -0.307    604    -                37,822 synthesized
031   Detailed route, sign-off (38)      0d15e2f   GDS            -3.087      -283.0     -0.010    604    0 (4)            432,023 um2
031   a221oi_4 left out, probe (39)      0a980ff   global route   -3.034      -178.0     +0.043    453    -                -
031   Routed sizing and hold (40)        2659274   GDS            -8.231      -882.4     +0.049    553    0 (4)            435,003 um2
031   Sized nets in their guides (40)    da1982f   GDS            -9.208      -942.4     pass (41) -      -                -
031   Hold buffers alone, sign-off (42)  7561855   GDS            -3.054      -280.3     +0.021    604    2 (4)            433,169 um2
031   ECO stage, ECO sign-off (43)       7561855   GDS            -3.093      -304.7     +0.021    -      2 (4)            434,229 um2
032   Twelve threads, sign-off (44)      436a86a   GDS            -3.875      -516.0     +0.052    489    0 (4)            432,570 um2
032   ECO stage, ECO sign-off (45)       436a86a   GDS            -3.951      -564.7     +0.056    -      0 (4)            433,625 um2
033   Sizing kept in guides, probe (46)  f7ca423   detail route   -2.700      -443.6     +0.052    -      8 (10)           -
033   First-route guides back (46)       57de2da   detail route   -2.077      -359.1     +0.052    -      14 (10)          -
033   Clean checkout, sign-off (47)      57de2da   GDS            -0.808      -20.0      +0.050    557    0 (4)            433,522 um2
033   ECO stage, ECO sign-off (48)       57de2da   GDS            -0.836      -21.7      +0.052    -      0 (4)            434,488 um2
===== ================================== ========= ============== =========== ========== ========= ====== ================ ============

(1) Unplaced netlist, ideal wires, core reset excluded.
(3) Placed cells without taps.
(4) Sign-off DRC markers; the router's checker finds 19,174 (006), 19,306 (010), 19,223 (012), 19,064 (013), 13,348 (015), 11 (021).
(5) Global route without clock tree or repair; timing from the placement.
(6) Placement with ideal clocks.
(7) Global-route parasitics without a clock tree.
(8) The flow of fe9c03e, but with the met2 reserve at 0.20 and clock nets on met3 and met4.
(9) Global route alone on the run's clock-tree database; both is the met2 reserve and clock nets on met1 to met4.
(10) The detailed router's own violation count, after iteration 12 (019, stopped), iteration 5 (020) and iteration 2 (021's gap probe, stopped).
(11) The flow of f71553b with place_density 0.62, to five detailed-route iterations; timing on global-route parasitics.
(12) The flow of 5cc98b7 with one change, in a scratch copy; timing on global-route parasitics.
(13) The repair stage's own estimate after repair: extracted parasitics on the nets it left alone, wire-load models on those it changed; before the repair, on extracted parasitics, -4.662 ns and hold -0.041 ns. The stage is switched off in 760e7dd.
(14) Before repair; the stage stopped after repair with GRT-0232 (runs/023_route_probes.rst).
(15) Copies of the global-route stage of ceceb4f with the repair order changed, on run 024's clock-tree database; timing after repair and reroute, before the clock nets are routed alone (runs/024_route_repair.rst). The third is the order of 554825f.
(16) The resizer's view after repair_design; setup repair then stopped with GRT-0229.
(17) After setup and hold repair, reroute and the clock nets routed alone; the overflow is that after repair (runs/024_route_repair.rst, section 4). After the route of the clock nets alone the router's routes are those of the clock nets, and guides read back give no parasitics (GRT-0008), so this is not a global-route estimate of the signal nets (runs/025_detailed_route.rst, section 4); the figure on the route of all nets is the row above, -2.510 ns.
(18) The detailed route of run 024's global-route database, judged before the antenna stage by sign-off's timing checks on a scratch final stage (runs/025_detailed_route.rst); hold at ff_n40C_1v95; the DRC count is the router's after iteration 18.
(19) Probe: the global-route stage's repaired database routed again from nothing, every net, with the first route's settings; timing on global-route parasitics (runs/025_detailed_route.rst, section 5).
(20) The antenna stage (577 diodes), final stage and full sign-off of run 025's detailed route, in the next session (runs/025_detailed_route.rst, section 7); SIGNOFF OPEN with the renewed pending list; hold passes at every corner.
(21) Probe: the global-route stage's first route with -critical_nets_percentage 10; every figure equals the first route without it (runs/025_detailed_route.rst, section 8).
(22) The ECO stage with the nets that lose a pin rerouted and the new cells spread over the region, on run 025's final database; timing and DRC count are signoff run signoff/boxelder_eco.toml's (SIGNOFF FAIL); 95 cells added, 0 moved (runs/026_eco_route.rst).
(23) The flow of 2f7495c on the RTL of b75f15c, from an empty build folder; timing on global-route parasitics after repair and reroute, before the clock nets are routed alone (runs/027_mended_rtl.rst).
(24) The router's own count after iteration 18; no timing was taken on the detailed route.
(25) The antenna stage of caac9af (629 diodes, every net routed anew), the final stage and a full sign-off run (SIGNOFF OPEN, 22 passed); the router's own count after iteration 18 was 74, with 72 antenna nets (runs/027_mended_rtl.rst, sections 6 and 7).
(26) The flow of 8906f5b on the RTL of b75f15c from an empty build folder on a new machine: the antenna pass (629 diodes) and its route in the detailed-route stage's session, then a full sign-off run (SIGNOFF OPEN, 23 passed); the router's own count after the pass's iteration 18 was 243, with 42 antenna nets (runs/028_antenna_in_route.rst).
(27) The ECO stage on run 028's final database: 107 cells added, 0 moved, 49 removed; SIGNOFF FAIL, 23 passed, with frozen and equiv passing; the worst path runs through the unbuffered read multiplexer in the ECO region (runs/028_antenna_in_route.rst, section 7).
(28) Intermediate versions of the ECO stage of 97f29ab, run on run 028's final database and not committed; probe d is the committed stage (runs/029_eco_readback.rst). The overflow column is the global route of the changed nets.
(29) signoff run --only timing,electrical (probe a) or --only slack,electrical (probe e), whose hold figures were not kept.
(30) The router's own count after iteration 9, not sign-off's DRC.
(31) Scratch copies of the flow with one change, on the netlist of 271a712, from the floorplan to the clock tree on four or five threads, then a global route of all nets alone without repair (runs/030_density_screen.rst, section 2).
(32) Clock-tree database, placement parasitics.
(33) The flow of fcaa61e (screen in the box below the B/C channel's mouth, repair up to overflow 400); timing after repair and reroute on global-route parasitics; first route 317, 339 after repair_design.
(34) The router's own count after the first route's iteration 18, 375 of them in the screened box; the antenna pass (700 diodes) and its route followed (runs/030_density_screen.rst).
(35) The ECO stage's repair on the routed database (flow/scripts/eco_repair.tcl) run on run 029's ECO database; WNS and TNS by the stage's own extraction at ss_100C_1v60 with propagated clocks (-5.013 ns before it), not by sign-off; the overflow column holds the router's count after its route.
(36) The flow of fcaa61e with the screen off and part of met1 and met2 held back in the spine patch below the B/C channel's mouth; the first route's overflow, at which the repair was skipped; stopped in the detailed route (runs/031_route_repair.rst, section 3).
(37) The flow of 0a980ff from an empty build folder on a new machine: antenna repair on the global route after the repair (706 diodes, 97 jumpers); timing on global-route parasitics after the antenna repair's reroute, before the clock nets are routed alone; 456 and -1.881 ns before the antenna repair.
(38) The first detailed route (12 violations after iteration 18) and 20 more iterations in the antenna stage of 0d15e2f (9), then a full sign-off run (SIGNOFF FAIL, 22 passed); hold at ff_n40C_1v95; 85 antenna nets, routing 5 items with 1 short, LVS 1 short.
(39) A scratch copy of 0a980ff with a221oi_4 on the dont-use list, to the global route's antenna repair; timing after the repair on global-route parasitics (runs/031_route_repair.rst, section 5).
(40) The routed repair stage switched on with sizing for setup and hold buffers, on the same detailed route as (38); full sign-off runs, the second stopped before DRC and LVS; the overflow column is the global route of the 804 changed nets (runs/031_route_repair.rst, section 6).
(41) Hold passed; the run was stopped before it wrote its figures.
(42) The flow of 7561855: hold buffers alone on the route (10 buffers), then the antenna stage (418 diodes), final stage and a full sign-off run (SIGNOFF FAIL, 22 passed, the record check alone failing on the recorded setup figure of run 027 (-2.426 ns); after --record a second run gave SIGNOFF OPEN, 23 passed); 9 router violations, 7 antenna nets, routing 5 items with 1 short, LVS 1 short; own clock-skew check passes at 0.207 ns.
(43) The ECO stage on run 031's final database (134 new cells, 28 base gates swept; its repair on the routed database sized 12 ECO cells and routed 25 nets again), then signoff run signoff/boxelder_eco.toml (SIGNOFF FAIL, 23 passed, the record check alone failing on run 029's figures; after --record a second run gave SIGNOFF OPEN, 24 passed); the worst path is a base path (runs/031_route_repair.rst, section 7).
(44) The flow of 436a86a from an empty build folder on a new machine, every physical stage at twelve threads (run 031: fourteen): 113 violations after the first detailed route, 22 hold buffers and 1 delay cell on the route, 321 diodes in the antenna stage, 8 router violations after it; full sign-off (SIGNOFF FAIL, 22 passed: the record check on run 031's figures and the DRC and LVS pending rows with nothing under them; after --record and without those rows a second run gave SIGNOFF OPEN, 25 passed); routing 4 items, no short; 10 antenna nets; own clock-skew check passes at 0.197 ns (runs/032_pinned_threads.rst).
(45) The ECO stage of 436a86a (three threads) on run 032's final database (134 new cells, 28 base gates swept; its repair on the routed database sized 11 ECO cells and routed 21 nets again; 16 router violations after its last route), then signoff run signoff/boxelder_eco.toml (SIGNOFF FAIL, 23 passed: the record check on run 031's figures and the DRC and LVS pending rows with nothing under them; after --record and without those rows a second run gave SIGNOFF OPEN, 26 passed); 30 antenna nets; the worst path is a base path (runs/032_pinned_threads.rst, section 5).
(46) The routed repair stage with setup sizing added, in a scratch session on run 032's detailed route (four threads for the second): every net's guides put back after the global route of the hold buffers' nets, then five nets on failing paths given their first-route guides back; extracted parasitics of the repaired route, not sign-off (runs/033_route_detours.rst, section 3).
(47) The flow of 57de2da from a clean checkout at twelve threads, SRAM clock buffers named in order of their nets' names: 55 violations after the first detailed route, 304 gates sized and 13 hold buffers on the route, four nets given their first-route guides back, 400 diodes in the antenna stage, 10 router violations after it; full sign-off (SIGNOFF FAIL, 23 passed, the record check alone on run 032's figures; after --record a second run gave SIGNOFF OPEN, 24 passed); routing 5 items, no short; 12 antenna nets; own clock-skew check passes at 0.208 ns (runs/033_route_detours.rst).
(48) The ECO stage of 57de2da (three threads) on run 033's final database (132 new cells, 28 base gates swept; its repair on the routed database sized 1 ECO cell and routed 5 nets again; 20 router violations after its last route), then signoff run signoff/boxelder_eco.toml after --record on run 032's figures (SIGNOFF OPEN, 25 passed); 28 antenna nets; the worst path is a base path (runs/033_route_detours.rst, section 7).

2 Records
=========

Each run has a record in this folder, named after its number: the first
synthesis and the tap count (001), the first placements (002) and the two
floorplan arrangements (003), the placement density (005), the first
full pass to GDS and sign-off (006), the synthesis of the estimate bank
slices (007), the channel table and tie strips at the outline of RTL
freeze (008), the global-route probes of the sliced arrangement (009),
the sliced arrangement's pass to GDS and sign-off (010), the probes of an
interpolator fence and of the full-adder map (011), and the full-adder
netlist's pass to GDS and sign-off (012), the clock trees moved to
their loads with its pass to GDS, sign-off and global-route probes (013),
the bank slices placed under their pins with column A rearranged
(014), half the met4 straps with its pass to GDS and sign-off (015), and
the SRAMs' port-1 clock pins joined at the nearest clock gate (016), and
buffers at the gaps' mouths for nets that span two gaps (017), and the
FFT stream moved to gap g3 with the probes of the router's reserve (018),
a tenth of met2 held back with clock nets on met1 to met4 (019), the
placement density of 0.62 (020), and its pass to GDS and sign-off with
the first full detailed route, the detours of the global route and the
probes of a density screen and wider gaps (021), and the clock nets on
guides of their own with the routed repair test and the antenna pass,
to GDS and sign-off (022), the clean rebuild to the global route with
the probe of failing-path nets routed alone (023), and the order of
repair on global-route parasitics (024), and the detailed route of that
repair with its timing probe, antenna stage and sign-off (025), and the
ECO stage's reroute of the nets that lose a pin (026), and the layout of
the RTL mended at b75f15c (027), the antenna pass in the detailed-route
stage (028), the ECO read-back beside the register file (029), and the
placement probes, density screen and ECO repair on the routed database
with the first layout of the RTL of 271a712 (030), and that RTL's layout
to GDS with antennas repaired on the guides and on the route, the
repair on the detailed route and both revisions' sign-off (031), and the
same layout at a pinned twelve threads with delay cells after the routed
hold repair, both revisions signed off (032), and the routed repair's
sizing with every net's guides kept and failing nets' first-route guides
given back, with the clean layout and sign-off (033).
Run 004 is the flow as CI runs it,
from a clean checkout at eight threads; its figures come from the flow's
own placement report and the floorplan target script, and need no record
of their own.
