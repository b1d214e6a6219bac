# Boxelder-CE channel estimator and echo canceller

Boxelder-CE is the channel estimator and echo canceller of a DVB-T 8K
demodulator for fixed rooftop reception: one flat sky130hd block, `boxelder`,
with eight 512x32 SRAMs, clocked at 75 MHz. It takes each FFT symbol as a
burst of 6,817 carriers at one carrier per clock, estimates the channel at the
scattered pilots, filters each pilot position over symbols, interpolates over
frequency with a polyphase FIR, cancels the inter-carrier interference that an
echo beyond the guard interval leaves from the previous symbol, and returns
each carrier times the conjugate channel estimate with a CSI value. The
configuration arrives on an 8-bit register ring on its own clock.

![Routed layout, run 028 (the mended RTL of b75f15c, flow of 8906f5b), metal layers](runs/images/routed_028.png)

## Targets and results

Each figure names the run and the commit it comes from. The table lists the
targets of the block specification against what has been measured so far.
Run 025 is the flow of 68bc5cd from the global route to GDS: repair on
global-route parasitics, a full detailed route, one antenna pass, and one
full sign-off run on extracted parasitics (`SIGNOFF OPEN`: 22 passed, and
every miss is on the pending list with its figure). Run 025's layout is
of the RTL before the mends of b75f15c (next section). Run 027 lays out
the mended RTL with the same flow (and the antenna stage of caac9af) to
GDS and one full sign-off run (`SIGNOFF OPEN`: 22 passed). Run 028 lays
out the same RTL with the antenna repair moved into the detailed-route
stage's session (8906f5b) and gives `SIGNOFF OPEN`, 23 passed, every miss
on the pending list with its figure. Layout rows give run 028 and, where it
helps, run 027 beside it. The design is not
signed off. Rows that cite earlier runs were not measured again since.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 6,817 clocks per symbol | 6,817 (`bench_symbol_cycles`) | run 021, 5cc98b7 |
| Latency | at most 32 clocks, constant | 25 (`bench_latency_cycles`, TAPS = 6) with `dm_ready` high; stalls and gaps add to it as the interface specification's section 3.2 states | run 021, 5cc98b7 |
| Bench runs | every run passes | 12 of 12 pass on the RTL of 271a712 (ECO revision 12 of 12); on the synthesized and routed netlists of b75f15c (gatesim, 24) | 271a712; run 028, b75f15c |
| Coverage | 90% lines and branches | 99.6% lines, 98.4% branches | 271a712 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (ECO revision: the same, with its patch made again on 271a712) | 271a712 |
| Cells | about 37,000 placed | 37,779 synthesized (sign-off's size check passes under 1.5 x 37,000); 42,034 placed with taps, buffers and diodes; 439,582 um2 of cells | run 028, b75f15c |
| Core clock | 75 MHz at ss_100C_1v60, hold at ff_n40C_1v95 | setup WNS -2.250 ns at ss_100C_1v60 (221 of 9,469 endpoints, 164.9 ns in all; run 027: -2.426 ns, 213 endpoints); hold passes at every corner (+0.013 ns at ff) | run 028, 8906f5b |
| Utilization | 45% at the start | 41.24% on the placed database (own check, fails: 45% within 2 points) | run 028, b75f15c |
| Die area | at most 4,330,000 um2 | 4,315,881 um2 (2,368.24 x 1,822.4 um, 1.3:1) | run 028, b75f15c |
| Routing | met1 to met4, no violation | 243 router violations after the antenna pass's route (79 before it); 148 items in sign-off's check (27 shorts), 143 in the spine below the B/C channel's mouth; 42 antenna nets (run 027: 69 items, 72 antenna nets) | run 028, 8906f5b |
| Static IR drop | 3% per rail | 0.25% (4.56 mV), fed at the met5 strap ends | run 028, 8906f5b |
| Power | (estimate) | 128.6 mW | run 028, 8906f5b |
| DRC, LVS | clean | DRC 47 markers (41 m1.2, 2 m1.7, 4 m2.2); LVS 13 shorts, the router's (run 027: 32 and 8) | run 028, 8906f5b |
| Clocks | port skew 0.5 ns, clock slew 150 ps | port skew passes (0.287 ns); clock slew 229.63 ps at tt on 12 pins; own check fails (a dm_ready port register 0.362 ns from the clk port registers' mean at ss, limit 0.3) | run 028, 8906f5b |
| ECO | at most 150 cells added or moved | 116 added (4 flops, 64 gates, 48 buffers), 0 moved, 10 removed on run 028's final database (goal passes); frozen and equiv pass; ECO revision `SIGNOFF OPEN` (24 passed, every miss on the pending list): setup -5.013 ns at ss on 247 endpoints (run 028's ECO stage: -15.710 ns on 452) | run 029, ECO stage of 97f29ab |

## RTL freeze and the changes after it

The RTL was frozen at b83abdc. The placed standard-cell area at the freeze
was 431,966 um2, which gives the outline of the specification's section 8:
a bounding box of 2,368.24 x 1,822.4 um on the row and site grid, the L
without its south-east quarter. Every run from 009 on uses it.

Run 006's congestion report showed that the buses of four banks had to
cross one channel into the spine, so the memories were changed after the
freeze (84be99c): each macro sits in a bank slice, the banks of a group
share one bus set, the read data returns on an OR chain from the farthest
bank, and the write data of both groups and the decision read chain are
narrowed by time (specification, sections 5.2 to 5.4). Function, latency
and bench results are unchanged: bench, mutants, coverage, the four-state
check, gate-level simulation and equivalence passed again (run 010).

From run 012 synthesis maps the full adders of the multipliers'
carry-save trees to the kit's full-adder cells (`flow/synth.tcl`,
specification section 9): 37,550 cells against 55,284, 7% less cell area
and about a quarter fewer nets. The time filter and the slicer are kept
out of the extraction, which would turn their sums into ripple chains.
The RTL is unchanged; sign-off's equivalence, gate-level simulation and
bench pass on the new netlist. With less area in the same outline, the
placed utilization is 41.8%, under the 45% the outline was sized for.

Three faults found in the frozen RTL after run 026 were mended at
b75f15c, and every layout from run 027 on is of that RTL:

- Phase 0 followed by phase 0, which a phase load gives, takes positions
  2272 and 0 one or two advances apart. The single write-back entry lost
  position 2272's word and wrote position 0's to two banks. A take that
  finds the write-back busy now waits in a second entry, and the bus
  names the target bank (specification, section 5.3).
- A burst's phase, commit, count and `STATUS.PHASE` were fixed when
  carrier 0 left the input buffer, so writes made during an output stall
  after carrier 0 was taken applied to that burst. They are now fixed at
  the transfer of carrier 0 at the port.
- A ring frame sampled in the first two ring clocks of a core reset was
  accepted. The core's ready level now clears the ring side's copy of it
  at once.

The `boundary` and `core_reset` runs hold a check for each fault, and
each check fails on the RTL of 2f7495c. The mended RTL synthesizes to
37,779 cells (37,542 before).

One more fault was mended at 271a712, after run 028: a clear that reached
the core in the clock before a burst's carrier 0 was taken started at the
same edge as that burst, which then read a stale word at position 0. The
clear now waits while a start is taken, so the burst runs whole and the
clear follows it (specification, section 4.4). The `weak` run races three
clears against a start and fails on the RTL of 9d737b7 (Test Cases,
section 4). No layout of this RTL exists yet: runs 028 and 029,
their sign-off figures and the hand-off views are of the RTL of b75f15c,
and the base revision's `equiv` and `rtl` checks would compare them with
the newer RTL.

## Status

Closed: the specification, interface and review table (`doc/`), the
reference model, the RTL with bank slices, the testbench (with the
`boundary` and `ring_drift` runs), the floorplan at the outline of RTL
freeze, the flow to GDS, the hand-off views of both revisions (`make
views`: the base revision from run 028, the ECO revision from run 029's
ECO stage on run 028's final database), the integration notes and demapper
pin order (from run 028), and the ECO revision's patch, bench and sign-off
configuration.

The stream timing under output stalls and input gaps is given as a model
of the two buffers and the 23-place pipeline (interface specification,
section 3.2). The carrier taken in the clock after an output stall begins
waits in the second place of the input buffer, so it is delayed by the
whole stall, one clock more than the stall clocks after its own transfer.
Every bench run compares the output edge of every carrier with the model,
the `stalls` and `flags` runs and the ECO revision's threshold runs
included. At 860739b the bench passed 12 of 12 runs (latency 25 to 103
clocks in `stalls`, 25 to 625 in `flags`), the ECO revision's bench 12 of
12 (25 to 212 clocks in `threshold_stall`), and the mutants 30 of 30 and
19 of 20 in control logic. A design that holds the pipeline one clock
longer after each output stall passes the former `stalls` run and fails
the new one at symbol 0, carrier 19 (latency 58 clocks, expected 57).
Gate-level simulation and coverage were not run again.

Not closed: routing and timing. No attempt has reached a global route
without overflow at this outline, but run 021's detailed route ended
with 11 violations:

| Attempt | Run | Global-route overflow |
|---|---|---|
| First arrangement, trial outline | 006 | 25,773 |
| Sliced arrangement, slice zones open | 009 (probe 1, probe a) | 38,969, and 27,583 with lower layer adjustments |
| Slice zones striped, full pass with the clock tree | 009 (probe c), 010 | 14,450 without the tree, 16,398 with it |
| Interpolator fenced below the junction | 011 (probe f) | 113,567 |
| Full-adder netlist | 011 (probe a) | 18,713, with 13% less routing demand |
| Full-adder netlist, junction thinned, full pass | 012 | 23,963 |
| Band out, clock trees at their loads, full pass | 013 | 15,357 (10,226 without the tree) |
| Slices under their pins, column A rearranged | 014 | 3,111 |
| Half the met4 straps, 100 router passes, full pass | 015 | 1,099 |
| Port-1 SRAM clock pins at the nearest clock gate | 016 | 1,338 |
| Buffers at the gaps' mouths for nets that span two gaps | 017 | 932 |
| FFT stream, clk and rst_n at gap g3 | 018 | 912 |
| A tenth of met2 held back, clock nets on met1 to met4 | 019 | 398 |
| Placement density 0.62 (probe) | 020 | 346 |
| Placement density 0.62, to GDS | 021 | 346 |

Until run 013 the placer left most of each bank slice in the spine,
because three rows in four of each capture zone were blocked, so every
macro's full-width pins crossed its gap, and the decision buses ran up
the north spine to gap g1. The fence stage now moves each slice under its
pins after global placement (`flow/scripts/fence.tcl`), and column A holds
the D0 and D1 slices in its widest gap beside the south-west strip
(specification, sections 8.2 and 8.5): the B/C channel's mouth carries 91
nets instead of 265, and the overflow fell to 3,111 (run 014). Half the
met4 straps gave the spine a tenth more vertical tracks, at 0.26% IR
drop, and 100 router passes let nets with pins on both sides of a macro
find the way round it: 1,099 (run 015). About half of what is left lies
over the macros, most of it short nets of the D0 and D1 slices, which sit
at the same x on both sides of gap g2, and the rest in the spine's
junction. Run 016 joined each SRAM's port-1 clock pin, which carries no
timing, to the nearest clock gate instead of the far corner's leaf: no
SRAM clock net crosses a macro any more and most regions improved, but
eleven decision bus nets with loads in gaps g2 and g3 crossed D1, and the
total rose to 1,338. Run 017 gave each gap's loads of such a net a
buffer at the gap's mouth, so its tree runs through the spine: no net
crossed D1 and the total fell to 932, the lowest yet. The flow keeps both
changes. Run 018 moved the FFT stream, `clk` and `rst_n` from gap g2 to
gap g3, the column A gap with the least bank traffic: gap g2 no longer
overflowed and D1's detours fell from 163 to 52 edges, but the spine's
junction below the channel mouths lacked one or two vertical tracks in
most tiles, and its short nets detoured over D0 and E3 (912). With a
tenth of met2 held back by the global router instead of a fifth, and
clock nets on met1 to met4 instead of met3 and met4, run 019 overflowed
by 398, most of it in the tiles that straddle the upward-facing port-0
edges of E1, E3 and D2. The flow repairs on routed parasitics only at 400
overflow or less (and then also inserted diodes, until run 024), and runs
a full detailed route at 500 or less (`flow/route_limits.tcl`). Run 019's detailed route went from
36,974 violations after its first pass to 392 after twelve iterations,
and was stopped there, because its 51 remaining iterations could not end
within the time of the run. What is left lies at the mouth of gap g1 in
the spine, on met1 and met2, where the cells fill up to 83% of the area
(`runs/019_met2_reserve.rst`). A probe with the placer's target density
at 0.62 instead of 0.70 (run 020) overflowed by 346 and halved the
detailed route's violations after five iterations (1,051 against 2,115),
and the flow now uses it. Run 021 took that flow to GDS: the detailed
route ran 19 iterations (0 to 18, the bound in `flow/route_limits.tcl`)
in 90 minutes and ended with 11 violations, and sign-off finds 1 DRC
marker, 1 short and VDD in 12 pieces (`runs/021_full_route.rst`). The
global router keeps its overflow low by sending some nets far round the
macros: 98 nets have guides more than 500 um longer than their pins'
half perimeter (`flow/scripts/guide_detours.py`), among them a clock net
of the interpolator (3.9 mm for 0.9 mm) and one of the ring clock (3.0 mm
for 0.9 mm), and these detours set the hold, removal, clock slew and port
skew misses and, through E3's read chain net, the worst setup path.
Probes of a density screen at gap g1's mouth, of gaps g1 and g3 one
step wider (all of column A's gaps then within 70% of their tracks) and
of clock nets kept to met3 and met4 did not reduce the detours. Run 022 (`runs/022_clock_guides.rst`) routes the clock nets alone after
the route of all nets, and each clock net whose guide is more than 100 um
shorter that way takes it (`flow/scripts/merge_guides.py`): 21 nets, the
interpolator's advance-clock root from 3.9 to 0.9 mm. Against run 021,
hold went from -1.444 to -0.043 ns, removal and port skew pass, clock slew
fell from 1,515 to 279 ps, DRC is clean and VDD is one piece. A routed
repair stage on extracted parasitics (`flow/scripts/route_repair.tcl`)
took setup to -2.257 ns on its own estimate, but its reroute of 2,203
changed nets pushed them over the macros (414 router violations), so it
is switched off. Run 023 was the first rebuild since run 019 whose global
route (272) came under the 300 of the repair limit, and the repair's
incremental reroute stopped with GRT-0232. Run 024
(`runs/024_route_repair.rst`) found the cause, the congestion switch that
every `global_route` call sets anew, and the order of repair that ends:
the resizer works on global-route parasitics with the router outside its
incremental mode, and only the legalizer's moves are rerouted. On run
024's clock-tree database that took the global-route estimate from WNS
-5.707 ns, TNS -334.1 ns, hold -0.310 ns to -2.510 ns, -51.8 ns and
-0.035 ns, with the overflow from 272 to 423 (probe A, and the stage of
68bc5cd, which repeated it). The stage's last estimate, after the clock
nets are routed alone (WNS -0.778 ns), does not hold the signal nets on
global-route parasitics and is not quoted as one (`runs/025_detailed_route.rst`,
section 4). The antenna repair after the routed repair was dropped: its
reroute of 905 diode nets ran over 40 minutes. Run 025 detail-routed
that database (19 iterations, 124 router violations left), and a probe
judged the detailed route alone with sign-off's timing, electrical,
routing and antenna checks: setup -3.090 ns at ss on 127 endpoints (TNS
-133.3 ns), hold -0.046 ns at ff, 3,198 slew misses, against run 022's
-3.880 ns, 257 endpoints and 5,679. The worst path is still the
estimate read chain, through two nets whose guides run round the macros
(274 um of pins' half perimeter routed in 2,055 um, and 604 in 2,313).
The antenna stage, final stage and full sign-off of run 025 then ran in
the next session (record, section 7): setup -2.748 ns on 122 endpoints,
hold passing everywhere, and 4 LVS shorts and 25 DRC markers where the
router left violations. A first route with `-critical_nets_percentage 10`
gave the same figures as without it (section 8). Run 026
(`runs/026_eco_route.rst`) found why the ECO's detailed route stopped with
DRT-0206 (a swept gate's input net kept its old wire) and why most of its
violations lay in the ECO region (the new cells piled up at one corner);
with both fixed the ECO revision routed to 28 violations and signed off
with `SIGNOFF FAIL`.

Run 028 (`runs/028_antenna_in_route.rst`) rebuilt the mended RTL on a new
machine with the antenna repair in the detailed-route stage's session
(8906f5b). Its route after the repair ran without DRT-1231 and left 42
antenna nets (run 027: 72), but 243 router violations against 79 before
the repair, all but a few in the spine patch that every route since run
025 has left.

Run 029 (`runs/029_eco_readback.rst`) worked on the ECO revision alone.
Its copied read multiplexer had taken 88 register outputs into the ECO
region; the patch now keeps the base registers' next read data through
synthesis and ORs THRESHOLD in after it (64 gates copied against 103),
the read-back gates sit beside the register file, and the stage repairs
the new nets before its route (97f29ab). Setup at ss went from -15.710 ns
on 452 endpoints to -5.013 ns on 247.

Open, each with its figure in `signoff/pending` (run 028):

- Layout of the mended RTL (run 028, `SIGNOFF OPEN`, 23 passed;
  equivalence, gate-level simulation, bench, mutants, coverage,
  crossings, power, IR and record pass). The own scan-shift check passes;
  the own clock-skew check fails (0.362 ns against 0.3 ns).
- Routing: 148 items in sign-off's routing check (27 shorts), 143 in the
  spine below the B/C channel's mouth by the window gate's clock root; the
  same patch gives 45 of DRC's 47 markers and LVS's 13 shorts. The last
  violations were not fixed by a scripted ECO route on the routed
  database.
- Antennas: 42 nets after the one antenna pass (217 before it, 629
  diodes).
- Timing: setup -2.250 ns at ss (221 endpoints) on the estimate read
  chain, whose chain nets the global router sends round the macros; the
  write-back's second entry is the worst endpoint. 2,835 slew and 13
  capacitance misses at ss. Hold passes.
- Clocks: clock slew 229.63 ps at tt on 12 pins; own clock-skew check
  0.362 ns against 0.3 ns.
- Utilization 41.24% against 45% within 2 points (own check), from the
  smaller netlist in the freeze outline.
- ECO revision (run 029, the ECO stage of 97f29ab on run 028's final
  database; frozen, equivalence, bench, mutants, gate-level simulation
  and the goal pass): setup -5.013 ns at ss on 247 endpoints (the base
  revision's 221 and 26 more) through new nets beside the register file
  that the route takes round its full tracks, longer than the placement
  estimate on which the stage repairs them; 3,000 slew and 20
  capacitance misses, 53 antenna nets; 138 routing items, 36 DRC markers
  and 14 LVS shorts, the base revision's spine patch and one base net
  (`_29662_`) that the ECO route laid over both supply rails. Its rows are
  in `signoff/pending` under `boxelder_eco`. Own checks: four-state and
  scan shift pass, clock skew fails on the base revision's `dm_ready`
  port register (0.367 ns). Next: a repair of the new nets on extracted
  parasitics after the route, and a route that keeps `_29662_` off the
  rails.
- The hand-off views of both revisions, the integration notes' figures
  and the demapper pin order come from run 028 and run 029's ECO
  database; the views were checked against sign-off on the base revision
  only (integration notes, section 10).
- One control mutant survives (`hold_open` in the ring node stuck at 1). It
  could only show with a ring clock faster than `clk`, so no test within the
  specification can see it (Design Review, section 5).
- `.ci/run` on a clean clone of 17baa53 on this machine passed (10 of 10
  steps) in 1,119 s (9d737b7: 1,191 s). CI passed ceceb4f in 950 s, within the 20 minutes it
  aims at, and
  c3068cc in 1,877 s and 5778317 in 2,202 s on the slower machine of runs
  024 to 026; earlier
  machines took 1,849 to 2,242 s, most of it in global placement. The
  commits of runs 022 to 026 change only the stages after placement,
  which CI does not run.
- Run 023 (`runs/023_route_probes.rst`, bb39374): routing the failing-path
  nets alone did not shorten them; the worst path was a weak driver on a
  read-chain net (4.76 ns slew), which waited for repair on global-route
  parasitics. Run 024 (`runs/024_route_repair.rst`) makes that repair
  run (global-route estimate WNS -2.510 ns on the route of all nets), and
  run 025 (`runs/025_detailed_route.rst`) measured its detailed route at
  -3.090 ns in sign-off's timing check (probe, before the antenna stage).
- The global-route stage prints a last timing estimate after the clock
  nets are routed alone, in which the signal nets are not on global-route
  parasitics; it stays until that stage's script changes for another
  reason, since any change reruns it and every later stage.
- A layout of the RTL of 271a712 for both revisions. Six targets of run
  028 miss by more than before the mends of b75f15c, and the next layout
  must come back to at least the earlier figure: the ECO revision's setup
  (-4.624 ns on 310 endpoints in run 026; -5.013 ns on 247 in run 029),
  the own clock-skew check (0.264 ns in run 025; 0.362 ns), LVS (4 shorts;
  13), DRC (25 markers; 47), the routing check (60 items, 5 shorts; 148,
  27) and antennas (19 nets; 42). All but the first come from the spine
  patch below the B/C channel's mouth, which the placement packs to 81%
  cell density (x 700 to 820 um, y 1,240 to 1,410 um).
- Release 1.0 is not made.

The block is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (with `read_slang` built in), Verilator 5, Icarus Verilog 13 (version
12 hangs on this RTL), KLayout for the GDS, Python 3 with NumPy, and the
sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros`. `.ci/install`
checks for them and installs the Debian packages it needs.

## Use

The test command is `make ci`. It runs, in order, the model's self-checks,
the regeneration of the test cases (which must equal the committed ones),
`signoff run --only lock,design,bench`, the mutants, the coverage, the
four-state check, the flow through placement, `signoff run --early` on the
placed database, the floorplan target script and the ECO revision's bench,
and closes with a line `N passed, N failed`. The flow and the sign-off jobs
run at a pinned twelve threads (`NUM_CORES`, `JOBS`); CI's placement is
the flow's own, at that thread count.

`make signoff` rebuilds every stage from the committed files to GDS, runs
the full `signoff run` and then the project's own checks, and then the ECO
revision's bench, mutants, layout, full sign-off and own checks. In run
028 the base revision's flow took about 4 h 50 min from an empty build
folder (3 h 55 min of it in the detailed-route stage, with its antenna
pass, on fourteen threads) and its sign-off about 11 minutes on ten jobs;
it runs outside CI.

| Command | What it does |
|---|---|
| `make model` | Reference model self-checks |
| `make cases` | Regenerates `tests/cases/` and compares it with the committed files |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | The sign-off command's mutation and coverage checks |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | The flow up to synthesis, placement, clock tree, detailed route, and GDS with the results in `build/flow/results/` |
| `make early` | `signoff run --early` on the placed database |
| `make check` | Floorplan and scan targets of the placed design |
| `make full` | The full `signoff run` on the final database |
| `make own` | The project's own checks, listed below |
| `make signoff` | `final`, `full` and `own` in turn |
| `make views` | Hand-off views (GDS, abstract LEF, netlists, SPEF, Liberty and SDC) of each revision in `build/views/` |
| `make pin-order` | Regenerates the demapper pin order in `doc/` from the final database |
| `make eco` | The ECO revision: `eco/eco.patch` applied to a copy of `rtl/` and `tb/` in `build/eco` |
| `make eco-bench`, `make eco-mutants` | `signoff run --only lock,design,bench`, and the mutants, on the ECO revision |
| `make eco-layout`, `make eco-frozen`, `make eco-full` | The ECO stage on the base revision's final database, then `signoff run --only frozen,equiv`, or the full run, on the ECO revision |
| `make eco-own` | The project's own checks on the ECO revision: four-state on its RTL, scan shift and clock skew on its final database, with its sign-off verdict beside them |
| `make -C flow channels` | The channel table of the placed design (specification, section 8.7) |

The project's own checks cover what the sign-off command does not measure.
Each prints PASS or FAIL last, and each was seen to fail on a bad input that
its `--inject` option builds at run time.

| Check | Command | What it covers |
|---|---|---|
| Four-state | `make four-state` | The RTL in Icarus Verilog with the kit's SRAM and clock gate models. Both resets are held with every input known, then 1,200 clocks run with traffic on both streams and the ring. No control output (`fft_ready`, `dm_valid`, `dm_start`, `dm_pilot`, `ring_dout_valid`) may be unknown after reset, `scan_out` stays 0, and data must be known whenever its valid is high. It tests both resets together only. |
| Scan shift | `make scan-shift` | The final netlist, traced from each `scan_out` to its `scan_in` through buffers (every flop on exactly one chain of one clock, at most 600 long), then simulated in shift mode with a random pattern 100 bits longer than the longest chain. Every bit must come out after exactly the traced length. No delays, so shift timing is left to sign-off. |
| Utilization | `make utilization` | The placed database's cell area against the free area, to the specification's 45% within 2 points. |
| Clock skew | `make clock-skew` | Insertion delay and skew of the clock at the port registers of the final database, at ss_100C_1v60 (late) and ff_n40C_1v95 (early), with the extracted parasitics of the last full sign-off run, and the arrivals of the bank slices, the interpolator and the canceller beside them. A port register more than 300 ps from the mean fails. |
| Slice netlist | `make slice-netlist` | The synthesized netlist holds every bank slice's macro and every bit of its `chain_out`, each driven by one cell and loading at least one. |

Build results go to `build/`, which is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes, demapper pin order |
| `eco/` | The ECO revision's patch, its design description and how it is applied |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench |
| `model/` | Reference model and test-case generator |
| `tests/cases/` | Generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings and the physical stages |
| `signoff/` | Sign-off configuration, locked limits, IR feed points and open items |
| `verify/` | The project's own checks |
| `runs/` | Table of runs and their records |
