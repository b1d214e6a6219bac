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

![Routed layout, run 006, metal layers](runs/images/routed_006.png)

## Targets and results

Each figure names the run and the commit it comes from. The table lists the
targets of the block specification against what has been measured so far.
Run 006 is the first full pass to GDS on the trial outline. Its sign-off
figures come from extracted parasitics.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 6,817 clocks per symbol | 6,817 (`bench_symbol_cycles`) | bench, b83abdc |
| Latency | at most 32 clocks, constant | 25 (`bench_latency_cycles`, TAPS = 6) | bench, b83abdc |
| Bench runs | every run passes | 12 of 12 pass | bench, dab13bb |
| Coverage | 90% lines and branches | 99.6% lines, 98.3% branches | coverage, dab13bb |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | mutants, dab13bb |
| Cells | about 37,000 placed | 53,677 synthesized, 55,546 placed without taps (50% over the estimate) | run 006, 478bd04 |
| Core clock | 75 MHz at ss_100C_1v60, hold at ff_n40C_1v95 | setup WNS -3.162 ns at ss_100C_1v60 (79 of 9,046 endpoints), hold WNS -0.277 ns at ff_n40C_1v95 and -0.632 ns at ss, extracted | run 006, 478bd04 |
| Utilization | 45% at the start | 41.0% on the trial outline (431,966 um2 of cells over 1,053,692 um2) | run 006, 478bd04 |
| Outline at RTL freeze | 45% utilization, box 1.3:1 | 2,368.4 x 1,821.9 um, 4,314,975 um2 (derived, not yet built) | run 006, 478bd04 |
| Routing | met1 to met4, no violation | global-route overflow 25,773; 19,174 router markers and 363 antenna nets after one repair iteration | run 006, 478bd04 |
| Static IR drop | 3% per rail | 0.30% (5.4 mV), fed at the met5 strap ends, SRAMs at 6 mW | run 006, 478bd04 |
| DRC, LVS | clean | 20,838 DRC markers; LVS 1,664 shorts, VDD in 78 pieces | run 006, 478bd04 |
| ECO | at most 150 cells added or moved | layout not built; the ECO RTL passes its bench (12 of 12 runs) and mutants (30 of 30, 19 of 20) | eco-bench, eco-mutants, a2b4a9a |

## RTL freeze

The RTL is frozen at b83abdc. Later RTL changes need a reason from a
report, a review or a failing test. The last change before the freeze tied
each SRAM's port-1 clock to port 0, because check_setup listed the tied-low
clock pins as unclocked register pins.

The placed standard-cell area at the freeze is 431,966 um2 (logic, port and
repair buffers, scan flops and clock gates, no taps), and the eight macros
take 2,276,308 um2. At 45% utilization the L needs 3,236,231 um2, which is a
bounding box of 2,368.4 x 1,821.9 um (4,314,975 um2) at 1.3:1. Its north
half, 910.9 um, holds the two macro rows (833.1 um) with a 40 um channel
and two tie strips of about 19 um. The outline is derived and not yet
built; run 006 uses the trial outline.

## Status

Closed: the specification, interface and review table (`doc/`), the
bit-accurate reference model (`model/`), the full RTL at TAPS = 6 with all
eight macros, the self-checking testbench, the flow from synthesis to GDS
and one full sign-off run (run 006). The design is not signed off: the full
run's verdict was `SIGNOFF FAIL`, with 22 checks passed and routing,
antenna, drc, lvs, slack, clocks and electrical failed.

Open, each with its figure in `signoff/pending`:

- Routing: the trial outline's inter-row channel (53 um) cannot carry the
  buses of the four eastern banks into the spine. Global route overflows by
  25,773, detailed route stopped after one repair iteration with 19,174
  markers, and DRC (20,838), LVS (1,664 shorts) and antennas (363 nets)
  follow from it. The floorplan is to be reworked at the outline of RTL
  freeze, which keeps the same 910 um north half.
- Timing: setup -3.162 ns from bank 4's capture registers to the
  interpolator window; hold -0.632 ns at ss_100C_1v60 on capture-to-scan
  paths; 2,400 slew misses. Neither was repaired on routed parasitics.
- Clocks: port-register skew 0.869 ns against 0.5 ns, and the end of scan
  chain 2 is 0.668 ns early (own clock-skew check); clock slew 1,419 ps on
  rerouted branches.
- Utilization 41.0% on the trial outline against 45% (own check).
- `scan_en` is buffered as a chain up to 50 buffers deep, which no check
  judges. A fanout limit in the placement repair would make it a tree.
- The design is 53,677 cells at synthesis against the plan's 37,000 placed
  cells (run 001); the canceller and equalizer are the excess.
- One control mutant survives (`hold_open` in the ring node stuck at 1). It
  could only show with a ring clock faster than `clk`, so no test within the
  specification can see it (Design Review, section 5).
- The functional ECO (the null threshold) is a patch in `eco/` with its
  model, cases, bench runs and sign-off configuration. Its layout is not
  built: the ECO stage on the routed database is not written yet.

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
placed database, and the floorplan target script, and closes with a line
`N passed, N failed`.

`make signoff` rebuilds every stage from the committed files to GDS, runs
the full `signoff run` and then the project's own checks. It takes about
three hours at eight threads and runs outside CI.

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

The project's own checks cover what the sign-off command does not measure.
Each prints PASS or FAIL last, and each was seen to fail on a bad input that
its `--inject` option builds at run time.

| Check | Command | What it covers |
|---|---|---|
| Four-state | `make four-state` | The RTL in Icarus Verilog with the kit's SRAM and clock gate models. Both resets are held with every input known, then 1,200 clocks run with traffic on both streams and the ring. No control output (`fft_ready`, `dm_valid`, `dm_start`, `dm_pilot`, `ring_dout_valid`) may be unknown after reset, `scan_out` stays 0, and data must be known whenever its valid is high. It tests both resets together only. |
| Scan shift | `make scan-shift` | The final netlist, traced from each `scan_out` to its `scan_in` through buffers (every flop on exactly one chain of one clock, at most 600 long), then simulated in shift mode with a random pattern 100 bits longer than the longest chain. Every bit must come out after exactly the traced length. No delays, so shift timing is left to sign-off. |
| Utilization | `make utilization` | Standard-cell area (logic, buffers, scan flops, clock gates; no taps, fill or diodes) over the L less the macro footprints, on the placed database, against 45% within 2 points. Prints the outline that gives 45%. |
| Clock skew | `make clock-skew` | Insertion delay and skew of the clock at the port registers of the final database, at ss_100C_1v60 (late) and ff_n40C_1v95 (early), with the extracted parasitics of the last full sign-off run. A port register more than 2% of the period or 300 ps from the mean fails. |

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
