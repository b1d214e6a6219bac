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

![Routed layout, run 033 (the RTL of 271a712, flow of 57de2da), metal layers](runs/images/routed_033.png)

## Targets and results

Each figure names the run and the commit it comes from. The table lists the
targets of the block specification against what has been measured so far.
The layout of record is run 033: the flow of 57de2da on the RTL of
record, 271a712, from a clean checkout at the pinned thread counts, to GDS
and full sign-off on extracted parasitics. The base revision's first
sign-off run failed on its record check alone, which held run 032's
figures; after the pending list was renewed and `--record` written, a
second full run gave `SIGNOFF OPEN` (24 passed; the lock check has
nothing to compare in a checkout outside the project's workspace), every
miss on the pending list with its figure. The ECO revision's layout and
sign-off followed on run 033's final database (`SIGNOFF OPEN`, 25
passed). The design is not signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 6,817 clocks per symbol | 6,817 (`bench_symbol_cycles`) | run 021, 5cc98b7 |
| Latency | at most 32 clocks, constant | 25 (`bench_latency_cycles`, TAPS = 6) with `dm_ready` high; stalls and gaps add to it as the interface specification's section 3.2 states | run 021, 5cc98b7 |
| Bench runs | every run passes | 12 of 12 pass on the RTL of 271a712 (ECO revision 12 of 12); on its synthesized and routed netlists (gatesim, 24) | run 033, 57de2da |
| Coverage | 90% lines and branches | 99.6% lines, 98.4% branches | run 033, 271a712 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (ECO revision: the same) | run 033, 271a712 |
| Cells | about 37,000 placed | 37,822 synthesized (sign-off's size check passes: 35,572 logic cells under 1.5 x 37,000); 41,987 placed with taps, buffers and diodes; 433,522 um2 of cells | run 033, 57de2da |
| Core clock | 75 MHz at ss_100C_1v60, hold at ff_n40C_1v95 | setup WNS -0.808 ns at ss_100C_1v60 (46 of 9,469 endpoints, 20.0 ns in all) on the estimate read chain (Status); tt +2.590 ns, ff +2.833 ns; hold passes at every corner (+0.050 ns at ff) | run 033, 57de2da |
| Utilization | 45% at the start | 41.05% on the placed database (own check, fails: 45% within 2 points) | run 033, 57de2da |
| Die area | at most 4,330,000 um2 | 4,315,881 um2 (2,368.24 x 1,822.4 um, 1.3:1) | run 033, 57de2da |
| Routing | met1 to met4, no violation | 10 router violations after the antenna stage; 5 items in sign-off's check, all met1 spacing at the notch's west edge, no short; 12 antenna nets | run 033, 57de2da |
| Static IR drop | 3% per rail | 0.25% (4.55 mV), fed at the met5 strap ends | run 033, 57de2da |
| Power | (estimate) | 128.7 mW | run 033, 57de2da |
| DRC, LVS | clean | DRC 0 markers; LVS clean (SRAMs as black boxes) | run 033, 57de2da |
| Clocks | port skew 0.5 ns, clock slew 150 ps | port skew passes (0.188 ns); own check passes (largest deviation 0.208 ns from the clk port registers' mean at ss, limit 0.3); clock slew 265.63 ps at tt on 24 pins (Status) | run 033, 57de2da |
| ECO | at most 150 cells added or moved | 132 new cells on run 033's final database (4 flops and 74 gates of the patch, 28 repair cells, 26 isolation buffers) and 28 base gates swept; sign-off counts 132 cells changed (goal passes); frozen and equiv pass; ECO revision `SIGNOFF OPEN`, 25 passed: setup -0.836 ns at ss on 52 endpoints, a base path; hold +0.052 ns at ff; DRC and LVS clean; own checks pass | run 033, 57de2da |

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

The RTL of record is that of 271a712: 37,822 cells synthesized. Its
layout is run 033, whose sign-off ran the bench, mutants, coverage,
equivalence and gate-level simulation on it.

## Status

Closed: the specification, interface and review table (`doc/`), the
reference model, the RTL with bank slices, the testbench, the floorplan
at the outline of RTL freeze, the flow to GDS of both revisions, the
integration notes and demapper pin order, and the ECO revision's patch,
bench and sign-off configuration.

The stream timing under output stalls and input gaps is given as a model
of the two buffers and the 23-place pipeline (interface specification,
section 3.2); every bench run compares the output edge of every carrier
with it.

The flow's stages are described in the specification, section 8.10, and
the ECO stage in `eco/README.rst`, section 6. How each setting came to be
is in the runs table and records (`runs/README.rst`).

Open, each with its figure and cause in `signoff/pending`:

- Base revision (run 033, `SIGNOFF OPEN`, 24 passed). Setup misses by
  0.808 ns at ss on 46 endpoints, on the path from the estimate memory's
  bank select through the read chain of all four column B and C banks
  and the arithmetic after it; no net on it is over 200 fF. Before the
  mends of b75f15c the miss was -2.748 ns (run 025), and in run 032
  -3.875 ns, where the global-route stage's incremental reroutes after
  each repair had sent chain nets round the filled B/C channel (E3's
  `chain_out[9]`: 552 um of guides in the first route, 3,257 um after
  the repairs). The routed repair now sizes gates on the extracted
  route and gives such nets on failing paths their first-route guides
  back (specification, section 8.10; `runs/033_route_detours.rst`).
  Clock slew is 265.63 ps at tt on 24 pins: a leaf net of the ring
  clock's tree runs from its buffer at y 982 um to the ring_dout
  registers at the north edge, 884 um of pins in y. Also open: 3,310
  slew and 2 capacitance misses at ss (94 and 1 at tt, 21 and 1 at ff);
  routing 5 items, all met1 spacing at the notch's west edge, no short;
  12 antenna nets; utilization 41.05% against 45% within 2 points (own
  check), from the smaller netlist in the freeze outline. Hold passes at
  every corner; DRC and LVS are clean.
- ECO revision (run 033: the ECO stage of 57de2da on run 033's final
  database, `SIGNOFF OPEN`, 25 passed after its record was renewed;
  frozen, equivalence, bench, mutants, coverage, gate-level simulation,
  DRC, LVS and the goal pass): setup -0.836 ns at ss on 52 endpoints,
  the base revision's read-chain path; 3,488 slew and 7 capacitance
  misses at ss, the worst on an ECO net (`eco_38548_` drives 301 fF);
  28 antenna nets (the stage repairs none); the base revision's routing
  items and clock slew. Own checks: four-state, scan shift and clock skew
  pass (largest deviation 0.203 ns at ss). Its rows are in
  `signoff/pending` under `boxelder_eco`.
- The hand-off views (`make views`) and the integration notes' sign-off
  comparison are of run 028's layout (the RTL of b75f15c); they were not
  made again from runs 032 and 033. The demapper pin order was made again
  from run 033's final database and is unchanged but for its sha256.
- One control mutant survives (`hold_open` in the ring node stuck at 1). It
  could only show with a ring clock faster than `clk`, so no test within the
  specification can see it (Design Review, section 5).
- The global-route stage prints a last timing estimate after the clock
  nets are routed alone, in which the signal nets are not on global-route
  parasitics; it is not quoted as one.
- Release 1.0 is not made.

`.ci/run` on a clean clone of 8191dd6 on this machine, with an empty
HOME and the ECO stage running beside it for most of the run, passed its 10
steps in 1,064 s, within the 20 minutes it aims at. The commits after it
change only records, the pending list and documents.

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
033 the stages of the base revision's flow took about 3 h 43 min in all
on twelve threads, with probes running beside them (global route 36
min, detailed route 62 min, routed repair 80 min, antenna stage 28 min),
and its sign-off about 14 minutes on eight jobs; it runs outside CI.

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
| Utilization | 45% at the start | 41.05% on the placed database (own check, fails: 45% within 2 points) | run 033, 57de2da |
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
