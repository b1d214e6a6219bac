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
The layout of record is run 028: the flow of 8906f5b on the RTL of
b75f15c, to GDS and one full sign-off run on extracted parasitics
(`SIGNOFF OPEN`, 23 passed, every miss on the pending list with its
figure). The RTL of record, 271a712, has no complete layout yet (run 030,
Status). The design is not signed off.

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

Changes after the freeze:

- 84be99c: each macro sits in a bank slice, the banks of a group share
  one bus set, the read data returns on an OR chain from the farthest
  bank, and the write data of both groups and the decision read chain are
  narrowed by time (specification, sections 5.2 to 5.4). Function and
  latency are unchanged.
- From run 012 synthesis maps the full adders of the multipliers'
  carry-save trees to the kit's full-adder cells (`flow/synth.tcl`,
  specification section 9). The time filter and the slicer are kept out
  of the extraction. The RTL is unchanged.
- b75f15c: the write-back has a second entry for takes one advance apart
  (specification, section 5.3); a burst's phase, commit, count and
  `STATUS.PHASE` are fixed at the transfer of its carrier 0 at the port
  (section 4.1); the ring side's copy of the core-ready level clears at
  once in a core reset (section 6.2). The `boundary` and `core_reset`
  runs check them.
- 271a712: a COMMAND clear waits while a start is taken, so the burst
  whose carrier 0 is taken at the clear's edge runs whole and the clear
  follows it (section 4.4). The `weak` run checks it.

The RTL of record is that of 271a712: 37,822 cells synthesized. The bench,
mutants and coverage were run on it (Targets and results); equivalence
and gate-level simulation run in the sign-off of its first layout.

## Status

Closed: the specification, interface and review table (`doc/`), the
reference model, the RTL with bank slices, the testbench, the floorplan
at the outline of RTL freeze, the flow to GDS, the hand-off views of both
revisions (`make views`, from run 028 and run 029's ECO database), the
integration notes and demapper pin order (run 028), and the ECO
revision's patch, bench and sign-off configuration.

The stream timing under output stalls and input gaps is given as a model
of the two buffers and the 23-place pipeline (interface specification,
section 3.2); every bench run compares the output edge of every carrier
with it.

The flow's stages are described in the specification, section 8.10, and
the ECO stage in `eco/README.rst`, section 6. How each setting came to be
is in the runs table and records (`runs/README.rst`).

Open, each with its figure and cause in `signoff/pending` (run 028 and 029):

- Layout of the RTL of 271a712. Run 030 (the flow of fcaa61e) reached
  the detailed route's antenna pass, whose route had not ended at this
  commit; its first route ended at 392 violations, 375 of them in
  the spine below the B/C channel's mouth, against run 028's 79. Until a
  layout of this RTL is signed off, the layout of record is run 028, of
  the RTL of b75f15c, and its sign-off figures, views, integration notes
  and pending rows are of that RTL; a base sign-off run on the present
  RTL would compare them with the newer RTL (`equiv` and `rtl`).
- Six targets of run 028 miss by more than before the mends of b75f15c,
  and the next layout must come back at least to the earlier figure: the
  ECO revision's setup (-4.624 ns on 310 endpoints in run 026; -5.013 ns
  on 247 in run 029), the own clock-skew check (0.264 ns in run 025;
  0.362 ns), LVS (4 shorts; 13), DRC (25 markers; 47), the routing check
  (60 items, 5 shorts; 148, 27) and antennas (19 nets; 42). All but the
  first and the clock skew come from the spine patch below the B/C
  channel's mouth (x 700 to 820 um, y 1,240 to 1,410 um), where the
  resize stage's buffers and sized gates take the cells from 50% to 72%
  of the area. The density screen of fcaa61e in that box did not clear it
  (run 030, section 3) and is switched off (`screen_box` empty). The
  clock-skew miss came from a register left on a trunk net of the tree,
  which the clock-tree stage now moves to a leaf (fcaa61e); the ECO
  revision's setup miss came from new nets that the route takes round the
  register file, which the ECO stage now repairs on the routed database
  (fcaa61e: -5.013 ns to -2.798 ns on run 029's database, by the stage's
  own extraction, not by sign-off).
- Run 028's other misses (`SIGNOFF OPEN`, 23 passed; equivalence,
  gate-level simulation, bench, mutants, coverage, crossings, power, IR
  and record pass): setup -2.250 ns at ss on 221 endpoints, on the
  estimate read chain, whose chain nets the global router sends round the
  macros; 2,835 slew and 13 capacitance misses at ss; clock slew
  229.63 ps at tt on 12 pins; utilization 41.24% against 45% within 2
  points (own check), from the smaller netlist in the freeze outline.
  Hold passes.
- ECO revision of record: run 029 (the ECO stage of 97f29ab on run 028's
  final database, `SIGNOFF OPEN`, 24 passed; frozen, equivalence, bench,
  mutants, gate-level simulation and the goal pass): setup -5.013 ns at
  ss on 247 endpoints; 3,000 slew and 20 capacitance misses; 53 antenna
  nets; 138 routing items, 36 DRC markers and 14 LVS shorts, the base
  revision's spine patch and one base net (`_29662_`) that the ECO route
  laid over both supply rails. Own checks: four-state and scan shift
  pass, clock skew fails on the base revision's `dm_ready` port register
  (0.367 ns). Its rows are in `signoff/pending` under `boxelder_eco`.
- The hand-off views were checked against sign-off on the base revision
  only (integration notes, section 10).
- One control mutant survives (`hold_open` in the ring node stuck at 1). It
  could only show with a ring clock faster than `clk`, so no test within the
  specification can see it (Design Review, section 5).
- The global-route stage prints a last timing estimate after the clock
  nets are routed alone, in which the signal nets are not on global-route
  parasitics; it is not quoted as one.
- Release 1.0 is not made.

`.ci/run` on a clean clone of 69e92d4 on this machine passed its 10 steps
in 1,058 s (fcaa61e: 1,214 s), within the 20 minutes it aims at.

No script or patch of an earlier ECO or metal change is kept: the ECO
revision's patch (`eco/eco.patch`) is the functional ECO itself and is
made again on each layout.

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
