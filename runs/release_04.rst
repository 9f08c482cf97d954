==============================================
Run release_04: the release run of Release 1.1
==============================================

Run release_04 is the release run of Release 1.1, started again after run release_03 was lost
with the build cache: a clean clone of commit ``e344f13`` (the release 1.1 candidate ``9e3d5ce``
with documentation commits only after it) with an empty build folder, on a machine whose build
cache was empty, running::

   make signoff THREADS=12

which rebuilds release 1.0's layout from the RTL, runs its ECO stage, applies release 1.1's ECO
(``make eco-rtl``, ``make eco-synth``, ``make sram-gating``), writes the hand-off views of both
and signs both off side by side with the own checks; from its second invocation on, release
1.1's sign-off in it ran with ``--release``. ``make handoff`` with the ECO variant's settings
followed. A 40 GB swap file is on, since release 1.0's detailed routing needs more than the machine's
48 GB (run release_02). A watcher logs ``free`` each minute.

The release sign-off gives **SIGNOFF PASS** on ``signoff/belay_ssd_sram_gating.toml`` with
``--release`` (32 checks passing, ``faults`` and ``record`` among them; antenna and levels not
applicable), release 1.0's sign-off in the same ``make signoff`` gives **SIGNOFF PASS** (31
passing), every own check of both results passes, and every figure equals the recorded sign-offs'
(signoff_06 for release 1.0, signoff_09 for release 1.1). The release sign-off ran inside ``make
signoff`` rather than as a command after ``make handoff``; the next section says why.

.. image:: release_04_final.png

How the run went
================

First invocation (17:58 to 20:49): ``make signoff THREADS=12`` built release 1.0's layout from the
empty folder; ``top`` read no steal time. Its flow step passed after 171 minutes. Runs release_02
and release_03 had shown that the whole sequence planned for release 1.1's release run (``make signoff``, then
``make handoff``, then ``signoff run signoff/belay_ssd_sram_gating.toml --release``) takes longer
from an empty folder than one working session may run before it lands, and the build cache has
not outlived a session twice in a row. So, as release 1.0's release run did with
``SIGNOFF_RECORD=--release``, the release sign-off of release 1.1 was put into ``make signoff``:
a script waited for the flow step to pass, stopped ``make signoff`` within a minute of its ECO stage's start
(which always starts afresh from the base layout), and started, in the same clone at the same
commit with no file changed::

   SIGNOFF_RECORD_GATING=--release make signoff THREADS=12

Second invocation (from 20:49): make kept every flow stage (flow step 1 minute), then ran release
1.0's ECO stage (11 minutes), picture, views (6 minutes, every committed view of release 1.0
unchanged) and release 1.1's steps.

Release 1.1's steps (minutes): patch 0, synthesis 6, the ECO (``make sram-gating``: edit
session, route of the 39 changed nets and the 17 that cross a new gate, final report and GDS) 22,
picture 0, views 5. The ECO's log repeats run sram_gating_02's: the polarity check passed, every
SRAM clock arrives at most 0.2 ps later and at most 14.3 ps earlier than in release 1.0 (arrival
check passed),
18 fill cells removed under the gates, 144,663 nets held, the route's peak 17.4 GB resident, with swap at
1 MB or less by the watcher, every net with two or more pins wired, 0 router violations. Then both sign-offs
ran side by side on 6 threads each (release 1.0's 47 minutes, release 1.1's 67), beside the own
checks of both results (floorplan 1, xprop 0, gating 0, vt 0, power 13 and 11, scan 2 and 2,
isolation 0 minutes), all passing. ``make signoff`` ended at 22:51; its summary gives both
verdicts as PASS.

Last, in the same clone::

   make handoff FLOW_VARIANT=sram_gating HANDOFF_OUT=build/handoff_sram_gating \
     HANDOFF_VIEWS=views/sram_gating THREADS=4

wrote the views again (22:52 to 22:58), with the mean clock arrivals of 408.0 ps at SS and
241.9 ps at FF for ``clk``, and ended::

   handoff: views/sram_gating/belay_ssd.lef unchanged
   handoff: views/sram_gating/belay_ssd_slow.lib unchanged
   handoff: views/sram_gating/belay_ssd_fast.lib unchanged
   handoff: views/sram_gating/belay_ssd_func_slow.sdc unchanged
   handoff: views/sram_gating/belay_ssd_func_fast.sdc unchanged
   handoff: views/sram_gating/belay_ssd_shift_slow.sdc unchanged
   handoff: views/sram_gating/belay_ssd_shift_fast.sdc unchanged
   handoff: PASS

so every committed view of release 1.1 equals this run's, and the clone's checkout stayed clean.

Why the release sign-off ran inside ``make signoff``: the planned order, ``make signoff``, then
``make handoff``, then ``signoff run signoff/belay_ssd_sram_gating.toml --release`` as a command
of its own, needs about an hour more than this did, which would have taken the run past the time
a working session may run before it lands, with no build folder known to survive into the next
session. ``make signoff`` already writes release 1.1's views with the same script and settings as
``make handoff`` before its sign-offs start, so the release sign-off judged views written from
this run's layout, and ``make handoff`` ran after it to show that it writes the same views. The
stand-alone ``signoff run ... --release`` command after ``make handoff`` was not run.

Stages of release 1.0's layout
==============================

Times are the flow logs' elapsed times. The last column gives run release_02's, whose machine
lost about 20% of its processor time to the host.

==========================  ===========  =========================================  ================
Stage                       Time (min)   Result                                     release_02 (min)
==========================  ===========  =========================================  ================
Synthesis                   5.1          134,873 cells in the synthesis report      11.2
Floorplan (four steps)      1.2                                                     2.4
Placement (five steps)      14.4                                                    35.7
Clock tree                  7.8          2,464 hold buffers, as in release_02       17.3
Global route                12.7         499 hold buffers, as in release_02         28.0
Detailed route              115.5        0 violations; 33,877 / 4,234 / 1,932 /     297.2
                                         61 / 6 / 6 / 0 after its passes, as in
                                         release_01 and release_02; peak 48.95 GB
                                         resident in ``time``'s figure
Fill, final report, GDS     8.4                                                     11.2
==========================  ===========  =========================================  ================

The router repeated release_02's counts pass by pass. Detailed routing began at 18:43; swap use
began at 19:04, in its first pass, and reached 21.5 GB (the watcher's figure at 19:58).

The release sign-off
====================

The sign-off log of release 1.1 ends::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS belay_ssd_sram_gating: 32 passed; not applicable: antenna, levels

and release 1.0's::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS belay_ssd: 31 passed; not applicable: frozen, antenna, levels

``frozen`` reads 9 cells added and 55 nets routed again (18 changes allowed to the clock tree).
``record`` found every recorded figure within its tolerance; the table shows they are equal.

===============================================  ========================  ========================
Figure                                           Release 1.0 (this run;    Release 1.1 (this run's
                                                 signoff_06 the same)      release sign-off;
                                                                           signoff_09 the same)
===============================================  ========================  ========================
Setup slack ``func``, SS / TT / FF (ps)          +21.5 / +157.9 / +211.8   +21.5 / +157.3 / +211.1
Setup slack ``shift`` at SS (ps)                 +1,413.7                  +1,413.7
Hold slack, both modes, SS / TT / FF (ps)        +33.4 / +21.0 / +9.5      +27.3 / +13.2 / +0.2
Clock-pin slew at TT (ps)                        35.4                      35.1
Skew, latency at SS (ps)                         82.7, 407.3               82.7, 408.0
Mean arrival ``clk`` SS / TT / FF (ps)           407.3 / 301.5 / 241.1     408.0 / 302.2 / 241.9
Static IR drop (worst rail)                      0.93% (6.5 mV)            1.20% (8.39 mV)
``power_mw`` (sign-off, full load)               94.07                     105.02, of which 27 mW
                                                                           is the 3 mW per SRAM
                                                                           added for IR
Synthesized, placed cells                        134,864, 145,470          134,406, 145,479
Cell area, utilization                           21,427 um², 52.16%        21,430 um², 52.17%
Wire length                                      1,056,649 um              1,056,773 um
Router violations, ``drc``, ``lvs``              0, pass, pass             0, pass, pass
Mutants, control mutants                         96.7%, 85.0%              96.7%, 85.0%
===============================================  ========================  ========================

The own power check (typical corner, extracted, SRAMs from the fakeram model, estimates)::

   Release 1.0
   Workload     Window (ns)      Annotated  Total (mW)  Cells (mW)  SRAMs (mW)     Ratio  Limit
   workload     233 to 16912       100.00%     94.0034     65.9651     28.0383   100.00%
   one_antenna  233 to 10416       100.00%     71.1972     43.1507     28.0465    65.41%    70%
   idle         233 to 5726        100.00%     33.4542      5.5191     27.9352     8.37%    15%

   Release 1.1
   workload     233 to 16912       100.00%     78.0241     65.9273     12.0968   100.00%
   one_antenna  233 to 10416       100.00%     55.9641     43.1127     12.8513    65.39%    70%
   idle         233 to 5726        100.00%      6.5714      5.4113      1.1601     8.21%    15%

Release 1.1's idle total, 6.57 mW, is within its 10 mW bar (``check_power: idle draws 6.5714 mW
in total, at most 10 mW``).

Synthesis probe beside the run
==============================

Release 1.1's synthesis has 458 fewer cells than release 1.0's (sign-off's size check: 134,406
against 134,864). Beside this run, in another build folder, ``make eco-synth NUM_CORES=2`` ran
twice on the same commit: once with ``eco/sram_gating.patch`` and once with
``ECO_PATCH`` pointing at an empty patch, so that the copy of ``rtl/`` equals the released RTL.
The synthesis report's cell counts (they include the nine SRAM macros, so each is 9 above
sign-off's count):

=================================  ==============  =====================  ==================
Cells                              Release 1.0     Copy, empty patch      Copy, ECO patch
                                   (this run)
=================================  ==============  =====================  ==================
All                                134,873         134,873                134,415
Flip-flops                         19,246          19,246                 19,246
Integrated clock gates             386             386                    395
Inverters and buffers              17,668          17,668                 17,404
Majority cells and adders          9,143           9,143                  9,208
XOR and XNOR                       29,966          29,966                 29,958
=================================  ==============  =====================  ==================

With an empty patch every cell type's count equals release 1.0's, so the ECO's synthesis settings and file
order are release 1.0's and the difference comes with the patch. The patched netlist has the same
flip-flops and nine more clock gates, and 3,702 cells changed type in all (the sum of each cell
type's absolute difference), spread over 133 cell types of the arithmetic that the patch does
not touch. That is the pattern of a technology mapper whose result depends on the order in which
it meets the logic, not of lost function, which ``equiv`` would find; which synthesis step moves
was not traced.

Hold probe of release 1.1 at FF
===============================

Sign-off signoff_09 gave release 1.1 a hold slack of +0.2 ps at FF, against release 1.0's +9.5 ps.
``make hold-paths`` (``flow/hold_paths.tcl``: the functional constraints as sign-off holds them,
the flow's extraction, paths from registers and macros only) traced it on copies of this run's
final databases of release 1.0 (variant ``base``) and release 1.1 (variant ``sram_gating``), at FF:

=========================================  ========================  ========================
Worst hold slack at FF (ps)                Release 1.0 (``base``)    Release 1.1
=========================================  ========================  ========================
Between registers                          +9.52                     +0.17
Into SRAM inputs                           +12.44 (``wd_in[31]``,    +5.91 (``ce_in``, bank 4)
                                           bank 1)
From SRAM outputs                          +123.54                   +117.66
At clock gate enables                      +54.24                    +54.24
=========================================  ========================  ========================

Release 1.1's worst path starts at ``u_tone_banks.beat_data[5]`` and ends at
``u_array.group[3].antenna[0].tone_half[5]``, whose clock comes through ``clkbuf_leaf_34_clk``,
one of the eight loads of the clock net ``clknet_4_4__leaf_clk``. The ECO took the clock of the
gates of banks 0 and 4 from that net, so the net gained two pins (the gates' ``CLK``) and was
routed again with the other changed nets. A second probe read the arrival at the leaf buffer:

==========================================  ==================  ==================
Clock arrival at FF, rise, early / late     Release 1.0         Release 1.1
(ps)
==========================================  ==================  ==================
``clkbuf_4_4__f_clk/Y`` (the net's driver)  141.63 / 159.30     141.65 / 159.34
``clkbuf_leaf_34_clk/A``                    178.14 / 202.40     186.48 / 213.37
``clkbuf_leaf_34_clk/Y``                    205.33 / 233.73     215.23 / 246.70
==========================================  ==================  ==================

The registers behind ``clkbuf_leaf_34_clk`` now take the clock 13.0 ps later in the late view, and
a hold check's capture edge takes the late arrival, so hold paths into them lost that margin; the
tone-bank to correlator path, which had about 9 ps in release 1.0, is left with +0.17 ps. The
ECO script's arrival check (review item E3) compares the arrival at each SRAM clock pin with
release 1.0's; it does not look at the other sinks of the clock nets that it changes, and so it
passed this. The probe reads the flow's extraction; sign-off's own figure for this run's layout is in the
release sign-off's table above. No fix was made: the block meets its hold target and the
release candidate stays as signed off.
