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

![Routed layout, run 010, metal layers](runs/images/routed_010.png)

## Targets and results

Each figure names the run and the commit it comes from. The table lists the
targets of the block specification against what has been measured so far.
Run 010 is the sliced arrangement at the outline of RTL freeze, taken to
GDS, with one full sign-off run on extracted parasitics. The design is not
signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 6,817 clocks per symbol | 6,817 (`bench_symbol_cycles`) | run 010, 58ad202 |
| Latency | at most 32 clocks, constant | 25 (`bench_latency_cycles`, TAPS = 6) | run 010, 58ad202 |
| Bench runs | every run passes | 12 of 12 pass, on RTL and on the routed netlist (gatesim, 24) | run 010, 58ad202 |
| Coverage | 90% lines and branches | 99.6% lines, 98.4% branches | run 010, 58ad202 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | run 010, 58ad202 |
| Cells | about 37,000 placed | 55,276 synthesized, 58,146 placed with taps (57% over the estimate) | run 010, 58ad202 |
| Core clock | 75 MHz at ss_100C_1v60, hold at ff_n40C_1v95 | setup WNS -6.945 ns at ss_100C_1v60 (210 of 9,379 endpoints, TNS -619.6 ns); hold WNS -0.343 ns at ff_n40C_1v95, -0.781 ns at ss | run 010, 58ad202 |
| Utilization | 45% at the start | 43.8% (446,467 um2 of cells at sign-off) | run 010, a1acca2 |
| Die area | at most 4,330,000 um2 | 4,315,881 um2 (2,368.24 x 1,822.4 um, 1.3:1) | run 010, 58ad202 |
| Routing | met1 to met4, no violation | global-route overflow 16,398; 70,509 router markers after the first repair iteration; 451 antenna nets | run 010, 58ad202 |
| Static IR drop | 3% per rail | 0.24% (4.4 mV), fed at the met5 strap ends | run 010, 58ad202 |
| Power | (estimate) | 134.5 mW, SRAMs 81.3 mW | run 010, 58ad202 |
| DRC, LVS | clean | 21,960 DRC markers; LVS 1,832 shorts, VDD in 122 pieces | run 010, 58ad202 |
| Clocks | port skew 0.5 ns, clock slew 150 ps | port skew 1.784 ns at ss; clock slew 2,236 ps | run 010, 58ad202 |
| ECO | at most 150 cells added or moved | 85 added, 0 moved on the placed database (frozen and equiv pass); on the routed database the incremental route crashes | eco-frozen, f96d401 |

## RTL freeze and the change after it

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
check, gate-level simulation and equivalence passed again (run 010). The
change added about 2% of standard-cell area at synthesis (55,284 cells
against 53,685).

## Status

Closed: the specification, interface and review table (`doc/`), the
reference model, the RTL with bank slices, the testbench (with the
`boundary` and `ring_drift` runs), the floorplan at the outline of RTL
freeze, the flow to GDS, the hand-off views (`make views`), the integration
notes and demapper pin order, and the ECO revision's patch, bench and
sign-off configuration.

Not closed: routing. Three attempts have missed a global route without
overflow at this outline:

| Attempt | Run | Global-route overflow |
|---|---|---|
| First arrangement, trial outline | 006 | 25,773 |
| Sliced arrangement, slice zones open | 009 (probe 1, probe a) | 38,969, and 27,583 with lower layer adjustments |
| Slice zones striped, full pass with the clock tree | 009 (probe c), 010 | 14,450 without the tree, 16,398 with it |

The overflow sits in the 260 um of spine between the notch and the mouths
of gap g1 and the B/C channel, where the datapath's north-south traffic,
two estimate bus sets, the decision bus set and the interpolator meet. The
router detours over the macros and the notch, and routing, DRC, LVS,
antennas, slew and the setup misses follow from it (run 010). The next
step is to take logic out of that stretch of spine: the channels still run
at about a quarter of their area, and the interpolator could sit south of
the junction with only the window at the mouths.

Open, each with its figure in `signoff/pending` (run 010):

- Routing, DRC, LVS and antennas, as above. LVS also finds VDD in 122
  pieces, the smallest at a cell in gap g1's slice zone; not diagnosed.
- Timing: setup -6.945 ns inside the interpolator; hold -0.781 ns at ss
  and -0.343 ns at ff on slice registers into the next scan input; 10,978
  slew misses. The flow repairs on routed parasitics and inserts diodes
  only once global route has no overflow.
- Clocks: insertion delay 4.5 ns and skew 2.2 ns at ss (2.7 ns in run 006);
  the bank slices' capture registers arrive last behind their gates. Port
  skew 1.784 ns at ss and clock slew 2,236 ps. The own check finds the
  port register of `scan_out[0]` 0.707 ns early.
- Placement: two cells without a tap in run 010. The flow blocks that row
  since 4b8b05a, whose placement passes `signoff --early`; the full run has
  not been repeated.
- The placed worst path runs from `fft_valid` across gap g2 into the
  stream input's carrier count (-2.2 ns before repair, -1.3 ns after the
  tree).
- The ECO stage on run 010's routed database now hangs the four new flops
  on the register gate's leaf and stitches them into chain 3, then OpenROAD
  crashes in the incremental global route (signal 11 in
  `GlobalRouter::updateDirtyRoutes`). On the placed database the stage adds
  85 cells, moves none, and passes frozen and equiv. The ECO revision's
  layout, views and sign-off are not built.
- After an output stall that fills the input buffer, one carrier comes out
  a clock later than the stall explains, because `fft_ready` is registered
  (eco/README.rst, section 3). This contradicts the interface
  specification's section 3.2, and no bench run checks latency after such
  a stall.
- The design is 55,276 cells at synthesis against the plan's 37,000 placed
  cells; the canceller and equalizer are the excess.
- One control mutant survives (`hold_open` in the ring node stuck at 1). It
  could only show with a ring clock faster than `clk`, so no test within the
  specification can see it (Design Review, section 5).
- CI takes about 43 minutes against the 20 it aims at: a clean clone of
  53f34dd here passed all ten steps in 2,603 s at twelve threads, of which
  global placement took 1,050 s.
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
revision's bench, mutants, layout and full sign-off. The base revision
alone took about two and a half hours at twelve threads (run 010) and runs
outside CI.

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
| `make -C flow channels` | The channel table of the placed design (specification, section 8.7) |

The project's own checks cover what the sign-off command does not measure.
Each prints PASS or FAIL last, and each was seen to fail on a bad input that
its `--inject` option builds at run time.

| Check | Command | What it covers |
|---|---|---|
| Four-state | `make four-state` | The RTL in Icarus Verilog with the kit's SRAM and clock gate models. Both resets are held with every input known, then 1,200 clocks run with traffic on both streams and the ring. No control output (`fft_ready`, `dm_valid`, `dm_start`, `dm_pilot`, `ring_dout_valid`) may be unknown after reset, `scan_out` stays 0, and data must be known whenever its valid is high. It tests both resets together only. |
| Scan shift | `make scan-shift` | The final netlist, traced from each `scan_out` to its `scan_in` through buffers (every flop on exactly one chain of one clock, at most 600 long), then simulated in shift mode with a random pattern 100 bits longer than the longest chain. Every bit must come out after exactly the traced length. No delays, so shift timing is left to sign-off. |
| Utilization | `make utilization` | Standard-cell area (logic, buffers, scan flops, clock gates; no taps, fill or diodes) over the L less the macro footprints, on the placed database, against 45% within 2 points. Prints the outline that gives 45%. |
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
