==================================================================
Run 027: Layout of the mended RTL
==================================================================

1 What ran
==========

The flow of 2f7495c on the RTL of b75f15c, from synthesis on, in an
empty build folder: synthesis on five threads, the physical stages on six
threads to placement, ten for the clock tree and the global route, and
twelve from the detailed route on. The flow's scripts and settings are
those of run 025; only the RTL changed. The mends are described in the
commit message of b75f15c and in the specification, sections 4.1, 5.3
and 6.2.

2 Function
==========

The following table gives the function checks on the mended RTL.

================================ ==================================== ==========================
Check                            Result                               Command
================================ ==================================== ==========================
Bench                            12 of 12 runs pass, 18.1 s of        ``make bench``
                                 simulation
Mutants                          30 of 30, 19 of 20 control           ``make mutants``
                                 (``hold_open`` survives, as before)
Coverage                         99.6% lines, 98.4% branches          ``make coverage``
Four-state                       passes                               ``make four-state``
ECO bench                        12 of 12 runs pass                   ``make eco-bench``
ECO mutants                      30 of 30, 19 of 20 control           ``make eco-mutants``
Crossings (sign-off)             6 of 6 items pass on the placed      ``signoff run --only
                                 database                             crossings``
Size (sign-off)                  37,779 cells, within 1.5 x 37,000    ``signoff run --only size``
================================ ==================================== ==========================

The crossings check first failed on the new structure (``core_ready``
into the reset pins of its ring-side synchronizer, no entry), and passes
with a ``reset`` entry for ``u_stream_input.core_ready``.

Each new bench check fails on the RTL of 2f7495c: the ``boundary`` run
with ``BENCH FAIL SYMBOL_COUNT reads 1 while the start of symbol 1
waits, expected 2``, and the ``core_reset`` run with ``BENCH FAIL write
sampled at ring edge 1 after rst_n fell answered 01``. The write-back
fault was shown on a copy of the bench without the held starts (symbol
4, carrier 3 wrong). A gap of two clocks between two phase-0 bursts does
not fail on the old RTL: the old single entry served takes three
advances apart.

The worst cases of specification section 5.3 come from a probe
simulation of the mended RTL outside the repository, which forced each
burst's phase, ran every pair of phases with gaps of 0 to 10 clocks and
phase 0 after phase 0 under random output stalls (5, 20 and 50% of the
clocks), and compared every write with the word and address taken. No
write was lost, misdirected or overtaken, and no take found both
entries in use.

3 Synthesis, placement and clock tree
=====================================

The following table gives the stages up to the clock tree against run
025, whose stages up to the global route were run in run 024.

======================= ===================== =====================
Figure                  Run 024/025           Run 027
======================= ===================== =====================
Synthesized cells       37,542                37,779
Placed utilization      40.78%                41.24%
Placement WNS (ss)      -                     -1.351 ns
Clock tree WNS (ss)     -                     -1.503 ns
Clock tree hold         -                     +0.049 ns
======================= ===================== =====================

The placed picture is ``runs/images/placed_027.png`` (``flow/scripts/layout_image.py``
on the placement's DEF). The stage times were 61 s for synthesis, 448 s for global placement,
218 s for the resize stage and 139 s for the clock tree. ``make early``
and ``make check`` pass on the placed database, and the utilization check
fails as before (45% within 2 points).

4 Global route
==============

The first route overflowed by 252 (run 024: 272). Repair on global-route
parasitics took the estimate from WNS -5.050 ns, TNS -471.5 ns to
-2.829 ns and -168.8 ns, hold -0.288 ns, with the overflow at 429 (run
024: -2.510 ns, -51.8 ns, -0.035 ns and 423). The worst endpoint before
repair was ``u_estimate_memory.wait_re[12]``, the new second entry of the
write-back, which takes the time filter's output beside the first entry,
at the end of the estimate read chain that sets the worst path. Repair
moved the worst endpoint to the canceller (``cancelled_im[4]``, -2.157 ns
in repair_timing). The stage took 39 minutes.

5 Detailed route
================

The detailed route ran all 19 iterations (0 to 18) in 1 h 55 min on
twelve threads. The following table gives its violations against run 025.

========= =========== =========== ========= =========== ===========
Iteration Run 025     Run 027     Iteration Run 025     Run 027
========= =========== =========== ========= =========== ===========
0         35,563      37,598      10        346         453
1         22,826      23,600      11        229         292
2         22,382      22,835      12        196         265
3         7,800       7,789       13        196         225
4         3,233       3,645       14        147         225
5         1,928       2,218       15        146         177
6         1,474       1,861       16        124         158
7         1,068       1,628       17        143         166
8         748         1,463       18        124         79
9         628         1,167
========= =========== =========== ========= =========== ===========

The 79 violations are 38 met1 and 3 other spacing items, 29 met1 and 8
met2 shorts, and 1 mcon cut spacing. 63 lie at x 700 to 900 um, y 1,200
to 1,400 um (the spine below the B/C channel's mouth) and 15 at x 1,100
to 1,200 um, y 600 to 900 um (the notch's west edge), the places of run
025. Wire 2,082.4 mm (met1 635 mm, met2 817 mm, met3 391 mm, met4 240 mm;
run 025: 2,036.2 mm). 217 antenna nets before the antenna stage (run
025: 195).

6 Antenna stage
===============

The antenna stage's repair put 629 diodes on the nets of 252 violations
(217 antenna nets before it). Its detailed route, which joins the diodes
to the wires of the detailed route, stopped in iteration 0 with::

    [ERROR DRT-1231] Pin u_register_file.coeff\[69\]$_DFFE_PN0P_/RESET_B does not have access point

The flop's reset net (``net13578``, 24 reset pins and its buffer) has no
diode, and no cell near the flop was moved or added by the repair. The
stop is repeatable from a fresh session on the repaired database, and it
came again when the stage routed every repaired net anew. With the wire
of ``net13578`` destroyed as well, a probe's route passed iterations 0
and 1 (5,040 and 1,117 violations). Which other pins would have stopped
a longer route was not found, so the stage now routes every signal net
anew within its guides after the repair (45,952 nets): the same route
as the detailed-route stage, with the diodes in place. It passed
iteration 0 at 36,152 violations.

The stage's route ran all 19 iterations on fourteen threads in 2 h 17 min
(the whole stage 2 h 17 min). The following table gives its violations.

========= =========== ========= =========== ========= ===========
Iteration Violations  Iteration Violations  Iteration Violations
========= =========== ========= =========== ========= ===========
0         36,152      7         1,797       14        256
1         24,238      8         1,573       15        236
2         23,121      9         1,124       16        128
3         8,240       10        607         17        276
4         3,534       11        355         18        74
5         2,297       12        323
6         2,010       13        263
========= =========== ========= =========== ========= ===========

The 74 violations are 33 met1, 2 met2 and 2 met4 spacing items, 31 met1,
4 met2 and 1 met3 shorts, and 1 mcon cut spacing: 62 at x 700 to 800 um,
y 1,200 to 1,400 um and 10 at x 1,100 to 1,200 um, y 600 to 900 um, the
places of run 025 and of this run's detailed route. 72 antenna nets are
left (run 025: 19 after one pass on its own route; here the route after
the repair is a new one, so the diodes were placed for another route).
Wire 2,057.5 mm. The final stage took 19 s.

7 Sign-off
==========

``signoff run signoff/boxelder.toml --record`` (12 jobs, 15 minutes) on
the final database gave ``SIGNOFF OPEN``, 22 passed. Equivalence,
gate-level simulation (24 runs), bench, mutants, coverage, crossings,
power and IR pass. The following table gives the figures against run 025.

================================ ============================== ==============================
Check                            Run 025 (RTL before the mends) Run 027 (mended RTL)
================================ ============================== ==============================
Setup, ss_100C_1v60              -2.748 ns, 122 endpoints,      -2.426 ns, 213 endpoints,
                                 TNS -105.5 ns                  TNS -173.1 ns
Hold                             +0.021 ns                      +0.014 ns at ff
Clock slew                       281.05 ps at tt, 11 pins       225.85 ps at tt, 12 pins
Port skew                        passes                         passes, 0.286 ns
Slew / capacitance misses, ss    3,147 / 8                      2,882 / 10
Routing check                    60 items, 5 shorts             69 items, 13 shorts
Antenna nets                     19                             72
DRC markers                      25                             32
LVS                              4 shorts                       8 shorts
Power, IR drop                   127.9 mW, 0.25%                128.6 mW, 0.25%
Cell area                        426,464 um2                    439,582 um2
================================ ============================== ==============================

The worst setup path runs from ``u_pilot_extractor.position_2`` through
the estimate read chain to ``u_estimate_memory.wait_re[13]``, the
write-back's new second entry, which loads the time filter's output
beside the first entry. 62 of the 69 routing items lie at x 690 to 830
um, y 1,250 to 1,410 um, 5 at the notch's west edge and 2 on met4 at y
943.78 um; 30 of the 32 DRC markers and all 8 LVS shorts lie in the same
spine patch. The pending list was renewed from this run.

8 Own layout checks
===================

The routed picture is ``runs/images/routed_027.png``
(``flow/scripts/gds_image.py`` on the final GDS). ``make scan-shift``
passes on the final database: every chain shifts its traced length (the
longest 598 bits), with no wrong or unknown bit. ``make clock-skew``
fails: at ss_100C_1v60 the ``dm_ready`` port register
``u_stream_input.out_spare_index[12]`` arrives at 4.573 ns, 0.359 ns from
the mean of 4.932 ns, against 0.3 ns (run 025: 0.264 ns). The ring
clock's port registers lie within 0.114 ns. ``make utilization`` fails
at 41.24%.

9 Not run
=========

The ECO stage on this database, and with it the ECO revision's layout,
sign-off and own layout checks. ``make views`` on this database.
