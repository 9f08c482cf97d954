=====================================================================
Run release_02: the release run from an empty build folder
=====================================================================

Run release_02 is the release run of Release 1.0: a clean clone of commit ``7c73319`` with an
empty build folder, and in it::

   SIGNOFF_RECORD=--release make signoff THREADS=12

``make signoff`` rebuilds the layout, runs the ECO stage, writes the hand-off views (the step that
``make handoff`` runs) and then runs ``signoff run signoff/belay_ssd.toml -D variant=eco
--release`` beside the own checks; ``SIGNOFF_RECORD`` passes ``--release`` to that sign-off
command. The record of figures, ``runs/signoff.csv``, is run signoff_06's, which a run of its own
wrote, as ``signoff`` requires.

The release sign-off gives **SIGNOFF PASS**, with the release-only classes ``faults`` and
``record`` among the 31 that pass, and every own check of ``make signoff`` passes. Every figure
equals run signoff_06's. The run spanned two working sessions (below): the first built every stage
from the empty folder, and its sign-off step was stopped by the end of the session with no verdict;
the second started ``make signoff`` again in the same clone at the same commit, with nothing
changed, and gave the verdict.

.. image:: release_02_final.png

How the run went
================

First invocation (11:44 to the end of the session). The machine's virtual processors lost about
20% of their time to the host (``top`` read 21.6% steal), and every stage took 1.6 to 2.2 times
as long as in runs closure_02 and release_01. The flow step (synthesis to GDS) took 413 minutes,
then the ECO stage 16, the picture 0, the views 7 (every committed view unchanged) and the own
checks floorplan 1, xprop 0, gating 0, vt 0, power 18, scan 3 and isolation 1 minutes, all passing.
Its sign-off step started at 19:01 and was still running when the session ended, which stopped
it; it left no verdict.

Second invocation (19:56 to 21:48), in the same clone at ``7c73319`` with no file changed, on the
same machine, now with under 1% steal. make kept every flow stage up to the final report and
wrote the merged GDS again (flow step 2 minutes). The ECO stage, which always runs, repeated its
log line for line (4 slew drivers and 11 setup-path cells one flavour faster, 0 nets changed).
Steps (minutes): flow 2, eco 17, picture 0, handoff 8 (every view unchanged), floorplan 1, xprop 0,
gating 0, vt 0, power 6, scan 3, isolation 0, signoff 85.

Stages of the layout
====================

Times are the flow logs' elapsed times in the first invocation. The last column compares with
runs closure_02 (synthesis to global route) and release_01 (detailed route), which ran the same
flow inputs on 12 threads on a machine that lost no processor time to its host.

==========================  ===========  =========================================  ================
Stage                       Time (min)   Result                                     Before (min)
==========================  ===========  =========================================  ================
Synthesis                   11.2                                                    7.0
Floorplan (four steps)      2.4                                                     0.6
Placement (five steps)      35.7                                                    20.5
Clock tree                  17.3         +30.9 ps setup, +15.0 ps hold, 2,464 hold  10.7
                                         buffers in the flow's view: equal to
                                         closure_02's
Global route                28.0         499 hold buffers, 0 antenna diodes         16.3
Detailed route              297.2        0 violations; 33,877 / 4,234 / 1,932 /     142
                                         61 / 6 / 6 / 0 after its passes, as in
                                         release_01; pin access 10.5, passes
                                         84.8, 105.8, 58.6 and 26.3 minutes;
                                         peak 48.9 GB resident in ``time``'s
                                         figure
Fill, final report, GDS     11.2                                                    11
==========================  ===========  =========================================  ================

The front end repeats closure_02's figures exactly and the router repeats release_01's counts
pass by pass, as expected of the same inputs on 12 threads. Router memory (a watcher logged
``free`` each minute): swap use began 45 minutes into the first pass and reached 20.5 GB in the
1st pass (release_01: 21.8 GB).

The release sign-off
====================

The sign-off log of the second invocation ends::

   PASS  faults       7 of 7 items passed, 1918 s
           note: the project is over 3 GB, so its copies lack 296 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS belay_ssd: 31 passed; not applicable: frozen, antenna, levels

``faults`` planted each of the seven faults that the configuration lists for the own checks (the
tone-ingest slot turn without its reset, bypassed clock gates, an SLVT swap, removed operand
isolation, a turned SRAM, a cut scan chain and a busy idle run) in a copy of the project and its
build, on the base layout, and each own check failed on its fault with the message and exit code
that the configuration names. ``record`` found every recorded figure
measured and within its tolerance of ``runs/signoff.csv``.

==========================================  ==============================  ==============================
Item                                        signoff_06 (run release_01)     release sign-off (release_02)
==========================================  ==============================  ==============================
Verdict                                     PASS, 30 passed                 PASS, 31 passed (with
                                                                            ``faults`` and ``record``)
Setup, ``func`` at SS, TT, FF               +21.5, +157.9, +211.8 ps        +21.5, +157.9, +211.8 ps
Setup, ``shift`` at SS                      +1,413.7 ps                     +1,413.7 ps
Hold at SS, TT, FF                          +33.4, +21.0, +9.5 ps           +33.4, +21.0, +9.5 ps
Slew over 0.32 ns                           0 (worst 295.2 ps at SS)        0 (worst 295.2 ps at SS)
Clock slew at TT (at most 60 ps)            35.4 ps                         35.4 ps
Port skew of ``clk``, SS / TT / FF          26.6 / 20.1 / 16.9 ps           26.6 / 20.1 / 16.9 ps
Clock skew, latency at SS                   82.7 ps, 407.3 ps               82.7 ps, 407.3 ps
IR drop VDD, VSS (at most 3%)               0.93%, 0.90%                    0.93%, 0.90% (6.5, 6.3 mV)
Power at TT, full load                      94.07 mW (SRAMs 28.15)          94.07 mW (SRAMs 28.15)
Wire length                                 1,056,649 um                    1,056,649 um
Placed cells, cell area                     145,470, 21,427 um2             145,470, 21,427 um2
Utilization                                 52.2%                           52.2%
DRC, LVS, routing                           pass                            pass (DRC on 113 of 561
                                                                            windows)
==========================================  ==============================  ==============================

The own checks of the second invocation give signoff_06's figures: floorplan and scan chains pass
(16 chains, 15 of 1,278 or 1,279 flops and one of 71), every chain shifts through its length,
99.01% of flops behind clock gates, 11.50% SLVT of 145,470 cells, no antenna-1 signal toggles
while disabled, no control output unknown after reset, and the workloads' power::

   Workload     Window (ns)      Annotated  Total (mW)  Cells (mW)  SRAMs (mW)     Ratio  Limit
   workload     233 to 16912       100.00%     94.0034     65.9651     28.0383   100.00%
   one_antenna  233 to 10416       100.00%     71.1972     43.1507     28.0465    65.41%    70%
   idle         233 to 5726        100.00%     33.4542      5.5191     27.9352     8.37%    15%

The layout picture above is the second invocation's ECO variant, drawn by ``make signoff``'s
picture step.

What the run leaves open
========================

- ``make signoff`` from an empty build folder did not finish within one working session on this
  machine: the first invocation needed about 7.3 hours to the sign-off step with 20% of the
  processor time lost, and the sign-off itself needs about 1.5 hours with ``--release``. On the
  machine of runs closure_02 and release_01 the same run takes about five hours.
- ``faults`` ran its copies without the 296 built files of over 1 MB that ``signoff`` leaves out
  of a project over 3 GB; each fault names the files it needs, and all seven passed.
- The weaknesses that the README lists stay as they are; this run changed no design, flow,
  constraint or check file.
