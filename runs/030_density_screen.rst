==================================================================
Run 030: Layout of the RTL of 271a712, density screen, ECO repair
==================================================================

1 What ran
==========

The RTL of 271a712 (the mends of b75f15c and 271a712) synthesized with
the flow's settings on five threads: 37,822 cells (b75f15c: 37,779).
First a set of probes on that netlist, each in a scratch copy of the
flow with one change, from the floorplan to the clock tree and a global
route of all nets alone (pin access and ``global_route`` with the
stage's settings, no repair), on four or five threads (section 2). Then
the flow of fcaa61e to GDS (section 3), ``signoff run
signoff/boxelder.toml``, ``make own``, the ECO stage on this run's final
database and the ECO revision's sign-off (section 5).

The database of the run's stages up to the resize stage is the probe
V0's: its global placement equals the flow's own to the last byte (the
same sha256, c4ff56a5..., on three threads in the flow's build folder
and four in the probe), and the probe's fence, scan-stitch and resize
stages ran the scripts of fcaa61e less the density screen's procedure,
which only the detailed-placement stage calls. Their databases were
copied into the build folder after their content stamps had been made
from the committed files. The stages from detailed placement on ran in
the build folder on fourteen threads.

2 Placement probes
==================

Run 028's layout left 143 of the 148 items of sign-off's routing check,
45 of its 47 DRC markers and all 13 LVS shorts in the spine below the B/C
channel's mouth (x 700 to 820 um, y 1,240 to 1,410 um), on met1 and met2,
among the nets of the interpolator's window registers. In run 028 the
cells covered 52% of that window after global placement, 50% after the
fence stage and 72% after the resize stage (74% after the clock tree):
the resize stage's buffers (1,650 um2) and sized-up gates (2,750 um2 more
than placed) land there, because its long nets and the interpolator's
critical gates do. The global route did not overflow in that window.

The probes, all on the netlist of 271a712 (cell area in the window after
detailed placement; global-route overflow of the route of all nets on the
clock-tree database):

=========================================== ============ ============ ================================
Probe                                       Window cells Overflow     Note
=========================================== ============ ============ ================================
V0: flow of f442c40 unchanged               70.5%        222          placed WNS -0.528 ns, clock
                                                                      tree -0.074 ns
V1: rows of the window thinned, one in two  27.3%        -            squares just north of it, y
                                                                      1,420 to 1,460 um, at 95 to
                                                                      110%; stopped
V2: placer keeps its timing repair below    70.4%        -            the kept buffers (2,332 um2)
overflow 0.2                                                          land in the window; stopped
Screen at every legalization, whole die     -            364          the flow's own first attempt,
(75%, one site each side)                                             stopped in the detailed route
Screen at detailed placement, whole die,    -            350          most of the rise by gap g3's
85% (W1)                                                              mouth, x 300 to 600 um
Screen at detailed placement, whole die,    -            331          the same
75% (W2)
=========================================== ============ ============ ================================

The screen pads each cell of a 20 um square whose cells cover more than
the limit of its rows with one free site on either side; on V0's placement
at 75% over the whole die it padded 5,348 cells in 201 squares, and the
legalizer moved the overfull squares' cells into their neighbours. The
window's density hardly changes (70.3% against 70.5%), since few squares
exceed what the padding can hold, but no two cells of a padded square
abut. Over the whole die it raises the global-route overflow in the
south-west strip, so the flow screens only a box round the window,
x 690 to 830 um, y 1,230 to 1,420 um: 20 squares, 555 cells padded.

3 Clock tree, global and detailed route
=======================================

Detailed placement: WNS -0.528 ns, TNS -5.899 ns on placement
parasitics (V0 without the screen gave the same figures), 20 squares
screened, 555 cells padded. Clock tree: no register was left on a trunk
net, so none was moved; WNS -0.074 ns, hold +0.051 ns (placement
parasitics, 168 s).

Global route (1,776 s): overflow 317 on the first route, so the repair
ran under the new limit of 400; 339 after repair_design and 469 after
setup and hold repair. Estimates on global-route parasitics: WNS -3.787
ns, hold -0.354 ns before repair; -3.454 ns, TNS -173.2 ns, hold -0.033 ns
after it (run 028: -2.157 ns in repair_timing). 888 clock nets were
routed alone.

Detailed route, first route (19 iterations, fourteen threads, 1 h 49 min):
34,948, 23,304, 21,853, 7,027, 2,775, 1,770, 1,430, 1,267, 1,174, 815,
372, 371, 370, 361, 358, 295, 253, 1,033 and 392 violations after
iterations 0 to 18 (run 028: 79 at the end). Of the 392, 340 lie at
x 750 to 800 um, y 1,300 to 1,400 um and 35 more at x 700 to 750 um, inside
the screened box: 134 met1 and 78 met2 shorts, 117 met1 and 54 met2
spacing. The screen did not clear the patch; it left more there than
run 028's route without it.

The antenna pass found 228 nets (283 pins) and inserted 700 diodes; its
route started from 18,301 violations.
The route after the repair is slower than run 028's: 8,736, 7,697, 4,042,
2,868, 2,569, 2,328, 2,279, 2,223, 2,006 and 1,466 violations after
iterations 1 to 10, with iterations 8 to 10 taking about 15 minutes
each; at this commit it had not ended, so the run has no final database,
no GDS and no sign-off figures. Its first route (``5_2_route_unrepaired.odb``
in the build folder) is kept.

4 What the run decided
======================

- The density screen in the box is switched off (``screen_box`` empty).
  With it the first route left 375 violations in the box where run 028's
  first route, without it, left 79 in all. The global-route repair also
  started from a higher overflow (317 and 469 after repair, against 252
  and 429), so the two causes are not told apart.
- The repair limit of the global-route stage is 400: the repair ran from
  317 without a stop, as run 028's had run through 307 and 429.
- The clock-tree stage moves a register that the builder leaves on a
  trunk net to a leaf below it. In this run the builder left none. On run
  028's clock-tree database the same code moved two:
  ``u_stream_input.out_spare_index[12]`` (the dm_ready port register of
  the clock-skew miss) from ``clknet_3_5__leaf_clk_regs`` (seven tree
  buffers) to ``clknet_leaf_53_clk_regs``, and
  ``u_equalizer.out_index[4]`` from a net with five tree buffers.

5 ECO stage: repair on the routed database
==========================================

The ECO stage of fcaa61e reads the constraints with the clock trees
propagated and, after its detailed route, repairs on the route
(``flow/scripts/eco_repair.tcl``). The repair was tested on run 029's
ECO database (probe d of 97f29ab on run 028's final database), in a
scratch session that removed the fill, took the 116 cells that the base
database does not hold as the ECO's, ran a global route of no nets so
that the router's database callbacks had a route, and sourced the repair
on three threads:

- the slow corner extracted with the views' script: WNS -5.013 ns, TNS
  -176.0 ns, as sign-off's run 029 gave;
- ``repair_timing -setup``, sizing only, with every base cell dont-touch:
  14 sizing moves on 8 ECO cells, the resizer's estimate -3.646 ns;
- 17 nets routed again, the detailed route's 10 iterations ending at 146
  violations (run 029's ECO route: 154);
- extracted again after fill: WNS -2.798 ns, TNS -176.9 ns. The worst
  path is then a base path; the ECO's read-back paths no longer set it.

Two earlier forms of the repair failed: ``repair_design`` with dont-touch
base cells stops with RSZ-3006 (a buffer before a dont-touch load), and
with only nets marked dont-touch the resizer sized 90 base cells that had
to get their masters back, while the nets it changed fell back to
wire-load models (EST-0027) because no estimate was set under the SPEF.
The stage now sets the placement estimate before reading the SPEF. A
first test session without the empty global route stopped with signal
11 in the global router's callback (``GlobalRouter::addDirtyNet``) at the
first sizing move; in the ECO stage the global route of the changed nets
comes first.
The test session's own ECO database was not signed off, and the ECO stage
has not yet run on a layout of the RTL of 271a712.
