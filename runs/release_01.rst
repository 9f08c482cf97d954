=====================================================================
Run release_01: the layout of the current flow, and its sign-off
=====================================================================

Run release_01 builds the layout of the current flow (the tree-stage fix for the tone-ingest input
gate included) and runs ``make signoff`` on it in a clean clone. Its first sign-off (signoff_05)
passed ``clocks``, the class that runs signoff_03 and signoff_04 missed, and failed on two faults of
the ECO stage, which were fixed; the second (signoff_06) judged the layout with the fixed ECO stage.
Run signoff_06 gives **SIGNOFF PASS**, with every own check passing and the pending list empty.
The release run (``signoff run --release``) did not run.

.. image:: release_01_final.png

How the layout was built
========================

The build folder began empty in run closure_02: a clean clone of ``9a38c91`` took synthesis to
global route with ``make -f flow/flow.mk flow-grt NUM_CORES=12`` in 60 minutes. This run pulled
that clone to ``6583654``, whose difference from ``9a38c91`` touches only the README and
``runs/``, so make kept every stage result, and ran ``make signoff THREADS=12`` in the same folder.
The layout is therefore one build of the flow from an empty folder on 12 threads, in two steps;
``make signoff`` itself did not start from an empty folder.

==================  ===========  ==============================================================
Stage               Time (min)   Result
==================  ===========  ==============================================================
Synthesis to        60           run closure_02 (synthesis 7.0, floorplan 0.6, placement 20.5,
global route                     tree 10.7, global route 16.3)
Detailed route      150          ``detailed_route`` 142 minutes; 33,877 violations after the
                                 first pass, 61 after the fourth, 0 at the end; 26 h 10 min of
                                 CPU on 12 threads
Fill, final report  11           final report 7.5 minutes (the flow step: 161 minutes in all)
and GDS
ECO stage           13           Vt swaps only (below)
Hand-off views      6 to 7       the views of the ECO variant
==================  ===========  ==============================================================

Router memory: the router's resident size grew from 4.7 GB after track assignment to 47.2 GB at
80% of its first pass; its peak was 47.7 GB, the machine's memory, with up to 21.8 GB in swap (a
watcher logged ``free`` each minute). The profile repeats run closure_01's to within 0.1 GB, so the
router still needs the swap file on this 48 GB machine.

Sign-off signoff_05: clocks pass, two ECO faults
================================================

``make signoff`` at ``6583654`` built the ECO variant and its views; its sign-off step could not
pass ``rebuilt`` with the committed views (from run closure_01's layout), so it was stopped by hand
once the views were written. The views were committed (``3bd0348``) with the pending list emptied,
after a scratch session (not a project check) read the base layout with its extraction at SS as
sign-off's mean-arrival procedure does: mean clock arrival 407.3 ps, the registers on port paths
within 36.5 ps of it (limit 45.2), the tone-ingest registers at 390.8 to 419.5 ps, and no clock pin
over 60 ps of slew at SS (worst 47.7 ps).

``make signoff`` then ran again at ``3bd0348`` with ``SIGNOFF_RECORD="--record --release"``: make
kept every stage, the ECO stage and the views came out equal to the first invocation's, and every
own check passed, but ``signoff`` refused the two flags together ("CI and releases compare figures
with the record; write it in a run of your own"). Its sign-off command line without ``--release``
was then run by hand on the same build (signoff_05)::

   SIGNOFF FAIL belay_ssd (not signed off): 26 passed; failed: routing, lvs, parasitics, electrical;
   not applicable: frozen, antenna, levels, record

``clocks`` passed all 16 items: clock slew at TT worst 35.4 ps (limit 60), port skew within the
limit at every corner (signoff_04: 98.1 ps at SS on 64 registers), skew 82.7 ps and latency
407.3 ps on ``clk`` at SS. Setup +18.6 ps at SS, hold +9.5 ps at FF, IR drop 0.93%, DRC and the
other checks passed. The four failures had two causes, both in the ECO stage:

- ``routing``, ``lvs`` and ``parasitics``: five nets without wiring, all five the nets of
  ``_176523_``, the one cell that the ECO's ``repair_timing -sequence vt_swap`` swapped. With the
  incremental global route running, repair_timing had the global router route the swapped cell's
  nets again, which cleared their wires, and the stage, finding no net changed, did not route.
- ``electrical``: two pins over the 320 ps slew limit at SS, ``_168900_/B`` (331.7 ps) and
  ``_168903_/B`` (322.5 ps), each driven by a NAND2x1 in R flavour from the high-fanout
  ``net12222``. The stage counted 199 pins within 20% of the limit and, with no memory to route a
  repair of nets, kept its Vt round, which repaired no slew.

The fix (``flow/eco.tcl``, ``cd4855c`` and ``95b0cfd``): the Vt round swaps cells directly, which
keeps every net's wiring and extracted parasitics; it first speeds up by one flavour the driver of
each pin within 5% of its slew limit, then every combinational cell on a path within the setup
margin at SS, leaving the clock network alone; and the stage stops with an error if any net has no
wiring. Two trials on a copy of the build folder: the first, which also swapped the clock
buffers on those paths, moved the mean clock arrival at SS by 17 ps and was corrected; the second
swapped 4 drivers and 11 path cells, left no net open, and read setup +21.5 ps at SS and hold
+2.0 ps at FF in the flow's view (the flow's constraints ask 15 ps more of input hold than
sign-off's).

Sign-off signoff_06: SIGNOFF PASS
=================================

``make signoff THREADS=12 SIGNOFF_RECORD=--record`` ran in the same clone, started at ``95b0cfd``
(the fixed ECO stage). The views of the fixed stage's result were written on the copy of the build
folder by ``make handoff`` (``FLOW_VARIANT=eco``) and committed as ``1d4e7e8``, which changes only
``views/``; that commit was pulled into the clone during the run's ECO stage, so its hand-off and
sign-off steps ran at ``1d4e7e8``. make kept every stage, the ECO stage's log equals the trial's
line for line, and ``runs/signoff.csv`` was written by this run. Steps (minutes): flow 1, eco 14,
picture 0, handoff 7 (every view unchanged against the commit), floorplan 2, xprop 0, gating 0,
vt 0, power 15, scan 3, isolation 0, signoff 48. The verdict::

   SIGNOFF PASS belay_ssd: 30 passed; not applicable: frozen, antenna, levels, record

==========================================  ==============================  ==============================
Item                                        signoff_05 (first ECO)          signoff_06 (fixed ECO)
==========================================  ==============================  ==============================
Setup, ``func`` at SS, TT, FF               +18.6, +157.3, +212.1 ps        +21.5, +157.9, +211.8 ps
Setup, ``shift`` at SS                      +1,413.7 ps                     +1,413.7 ps
Hold at SS, TT, FF                          +33.4, +21.0, +9.5 ps           +33.4, +21.0, +9.5 ps
Slew over 0.32 ns at SS                     2 pins (331.7 ps)               0 (worst 295.2 ps)
Nets without wiring                         5                               0
Clock slew at TT (at most 60 ps)            35.4 ps                         35.4 ps
Port skew of ``clk``, SS / TT / FF          26.6 / 20.1 / 16.9 ps           26.6 / 20.1 / 16.9 ps
Clock skew, latency at SS                   82.7 ps, 407.3 ps               82.7 ps, 407.3 ps
IR drop VDD, VSS (at most 3%)               0.93%, 0.90%                    0.93%, 0.90% (6.5, 6.3 mV)
Power at TT, full load                      94.06 mW (SRAMs 28.15)          94.07 mW (SRAMs 28.15)
Wire length                                 1,056,441 um                    1,056,649 um
Placed cells, cell area                     145,470, 21,427 um2             145,470, 21,427 um2
Utilization                                 52.2%                           52.2%
DRC, LVS, routing                           DRC pass; LVS, routing fail     pass
==========================================  ==============================  ==============================

DRC ran on 113 of the die's 561 windows; 112,656 markers lie in 17 rules that stock blocks break
too and are not judged. The own checks of signoff_06: floorplan and scan chains pass (16 chains,
15 of 1,278 or 1,279 flops and one of 71), every chain shifts through its length, 99.01% of flops
behind clock gates, 11.50% SLVT of 145,470 cells, no antenna-1 signal toggles while disabled, no
control output unknown after reset, and the workloads' power::

   Workload     Window (ns)      Annotated  Total (mW)  Cells (mW)  SRAMs (mW)     Ratio  Limit
   workload     233 to 16912       100.00%     94.0034     65.9651     28.0383   100.00%
   one_antenna  233 to 10416       100.00%     71.1972     43.1507     28.0465    65.41%    70%
   idle         233 to 5726        100.00%     33.4542      5.5191     27.9352     8.37%    15%

Sign-off power and the own check
================================

Run signoff_04 read 1.5% less standard-cell power in ``signoff`` than in the own check. A scratch
comparison of both tools' per-instance power on signoff_04's layout (same extraction, same
netlist) traced it to the activity window: ``signoff`` averaged toggle rates over the whole bench
run (17,107 ns, reset and drain included), the own check over the workload's busy window (233 to
16,912 ns). Data nets in the correlator array toggled 2.5% more often in the window
(17,107 / 16,679 = 1.026), clock nets the same. The configuration now gives ``signoff`` the same
window (``from_ns`` and ``to_ns`` name the bench's ``window_start_ns`` and ``window_end_ns``
figures): signoff_06 reads 94.07 mW (SRAMs 28.15 mW) against the own check's 94.00 mW (28.04 mW).
The 0.11 mW left in the SRAMs is switching power on their read-data outputs, which ``signoff``
counts with its copy of the SRAM Liberty view, whose read arc is combinational, and the own check,
with the kit's view and its rising-edge arc, reports as zero; the two views differ in that arc
only, and swapping the view in the own check was not tried.

