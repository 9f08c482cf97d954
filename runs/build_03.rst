===================================================================
Run build_03: the first ``make signoff`` of release 2.0 (candidate)
===================================================================

Run build_03 is the first run of ``make signoff`` for release 2.0: a clean clone of ``main`` in a
folder of its own with an empty build folder, started at commit ``cabfab6`` and run as::

   make signoff THREADS=12 SIGNOFF_RECORD=--record

At 06:43, during its global placement, the clone was moved forward to ``7380972``, whose only
change to the flow is the SRAM clock tap of the tree stage (``flow/cts_post.tcl``, run
build_02), which no stage before the tree reads; its tree stage and everything after ran at
``7380972``. Run build_02's tree-stage test (``tapT``, 4 threads) ran beside its synthesis and
placement, and the tests of CI beside its placement and tree stage (14 minutes); run build_02's
detailed route was stopped before it started. No swap file was on.

Its flow passed. Its timing ECO stage stopped with an OpenROAD error, so ``make signoff`` judged
the layout without the ECO (variant ``base``); the fix and the ECO stage run again on this run's
layout are below.

Stages
======

Times are the flow logs' elapsed times; the last column gives run build_01's ``gridc`` figures
where they compare.

==========================  ===========  ================================================  ===========
Stage                       Time (min)   Result                                            build_01
==========================  ===========  ================================================  ===========
Synthesis                   5.8          netlist and database equal to build_01's
Floorplan (four steps)      1.2          database equal to build_01's
Placement (five steps)      13.7         ``3_3`` and ``3_5`` equal to build_02's
                                         ``gplB`` (placed at 6 threads there)
Clock tree                  9.9          database equal to build_02's ``tapT``; setup
                                         -19.0 ps, 2,034 hold buffers
Global route                11.5         0 overflow, 1,298,811 µm; setup +19.4 ps          13.2 min
                                         (``u_decision.u_seed_gate.u_icg_clone_2``),
                                         hold +15.0 ps; 14 unloaded buffers removed
Detailed route              96.3         0 violations; 30,205 / 2,865 / 1,129 / 23 /       95.6 min
                                         7 / 7 / 0 after its passes; peak 39.88 GB
                                         resident (``time``), 38.94 GB in the
                                         router's own log, no swap
Fill, final report, GDS     4.4
Flow step of make signoff   149
==========================  ===========  ================================================  ===========

``flow/route_memory.tcl`` found 45.5 GB available against the 40 GB it asks for, and pinned the
router at 12 threads. The peak meets the 40 GB target by 0.12 GB, as run build_01's did by 0.11
GB: the router's memory is set by the die and the grid, not by this placement.

Determinism: each stage that run build_02 had built from the same inputs gave the same database
here (the flow logs' checksums of ``2_1``, ``2_4``, ``3_1``, ``3_3``, ``3_5`` and ``4_1``), global
placement at 12 threads as at 6, the tree stage at 12 threads as at 4.

Timing ECO stage
================

The stage read the routed database at its extraction::

   eco: before slow setup WNS 20.1 TNS 0.0 hold WNS 24.8 TNS 0.0
   eco: before fast setup WNS 208.2 TNS 0.0 hold WNS 5.8 TNS 0.0
   eco: slew pass sped up 2 drivers; 0 pins on clock nets are left to the tree stage:
   eco: setup pass 1 picked no paths
   eco: hold pass 1 picked 8 paths with slack 5.79 to 9.95 ps
   eco: Vt swaps 6 cells, 37 slew misses within 5%

and then stopped in its slew repair, 3 minutes in::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_array.group\[2\].antennas1\[0\]$_DFF_P_/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net20918

The stage held every clock sink (each flop) through its slew and setup repair, and the resizer
stops rather than skips when a net that it splits feeds a held cell. The slew misses are on
scan-enable nets, whose loads are flops. The stage now frees the sinks for its slew repair and
holds them for its setup repair only (commit ``fca8247``); a resize of a sink is still undone.

The sign-off of ``make signoff``, on the layout without the ECO
================================================================

``make signoff`` then judged the ``base`` variant: picture, views (5 minutes), the sign-off (25
minutes on 8 threads, with ``--record``) beside every own check. Its summary::

   signoff verdict: FAIL
   SIGNOFF FAIL belay_ssd (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, record

and every own check passed: floorplan, xprop, gating, vt, power (full load 77.71 mW, idle 6.78
mW, ratios 8.57% and 65.43%), scan and isolation. The two failures:

- ``electrical``: 39 pins over the 0.32 ns slew limit at SS (23 at TT, 28 at FF), every one a
  scan-enable pin, worst ``u_array.group[2].lane[0].u_lane.antenna[0].four_sum_i[27]$_DFF_P_/SE``
  at 0.347 ns. They are the misses that the ECO stage was repairing when it stopped.
- ``rebuilt``: ``views/`` held release 1.0's views. The LEF built from this layout equals release
  1.0's (pins, outline and obstructions unchanged); the Liberty and constraint views differ.

``lock`` was not applicable because the clone's folder has no lock beside it; ``record`` wrote
the figures into the clone's ``runs/signoff.csv`` without comparing them.

==========================================  ============================  =========================
Figure                                      Release 1.1 (run release_04)  This run, without the ECO
==========================================  ============================  =========================
Setup ``func`` SS / TT / FF (ps)            +21.5 / +157.3 / +211.1       +20.1 / +158.3 / +210.0
Setup ``shift`` at SS (ps)                  +1,413.7                      +1,296.1
Hold, both modes, SS / TT / FF (ps)         +27.3 / +13.2 / +0.2          +29.6 / +20.4 / +8.2
Clock-pin slew at TT (ps)                   35.1                          41.3
Skew, latency at SS (ps)                    82.7, 408.0                   76.1, 401.0
Mean arrival ``clk`` SS / TT / FF (ps)      408.0 / 302.2 / 241.9         401.0 / 296.7 / 237.2
Mean arrival ``pclk`` SS / TT / FF (ps)     169.4 / 124.9 / 99.5          152.8 / 113.2 / 91.0
Static IR drop, SRAMs at own power + 3 mW   1.20% (8.39 mV)               1.62% (11.35 mV)
``full_load_power_mw`` (limit 79.6 mW)      78.02 (own check)             77.70
Synthesized, placed cells                   134,406, 145,479              134,406, 145,440
Cell area, utilization                      21,430 µm², 52.17%            21,425 µm², 52.16%
Wire length                                 1,056,773 µm                  1,051,075 µm
==========================================  ============================  =========================

The ECO stage again, on this run's layout
=========================================

With the fix, the ECO stage ran from the ``main`` checkout on this run's routed ``base``
database (``make -f flow/flow.mk eco NUM_CORES=12 ECO_SOURCE_DIR=<this run's base results>
ECO_VARIANT=eco_c``, commit ``fca8247``, 18 minutes beside this run's sign-off). Its log::

   eco: Vt swaps 6 cells, 37 slew misses within 5%
   eco: vt_swapped fast setup WNS 208.2 TNS 0.0 hold WNS 8.2 TNS 0.0
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: repaired fast setup WNS 208.2 TNS 0.0 hold WNS 10.3 TNS 0.0
   eco: 0 cells resized in place, 0 resizes undone (clock sinks, or no free sites beside the cell):
   eco: moved-cell check passed: the 151716 cells present before keep their places and orientations
   eco: clock network check passed: no clock cell changed its footprint, no clock net gained or lost a pin
   eco: 3 cells added, 0 resized, 6 nets changed
   eco: 144726 nets held as they are; 0 nets cross a new or resized cell and are routed again with the changed ones:
   eco: detail_routed VmHWM:	 8925864 kB
   eco: open and short check passed: 6 nets routed with 0 router violations (shorts, spacing and open pins of the routed nets, against held wiring too), and design_is_routed finds no net without routing
   eco: extracted slow setup WNS 20.1 TNS 0.0 hold WNS 29.6 TNS 0.0
   eco: extracted fast setup WNS 208.2 TNS 0.0 hold WNS 10.3 TNS 0.0
   eco: timing check passed: no endpoint misses that met before, and none that missed got worse (0 misses before)
   eco: clock arrival check passed: no sink moved by more than 2 ps at either corner

The figures are the flow's own view (15 ps of hold margin carried by the scan inputs aside). The
repair's one slew buffer splits the scan-enable net whose pins sign-off read over the limit. The
router's four passes over the 6 nets left 17, 2, 10 and 0 violations, in 8.9 GB.

``make handoff FLOW_VARIANT=eco_c`` then wrote the views of this result (6 minutes). The mean
``clk`` arrival is 401.0 ps at SS and 237.2 ps at FF, as in the ``base`` views, but the register
nearest the mean changed, so the constraint views name other numbers than ``base``'s, and the
LEF has release 1.0's lines with the supply pins first (``base``'s LEF equals release 1.0's).
Since the sign-off below found this result's wiring damaged, these views were not committed;
``views/`` keeps release 1.0's.

.. image:: build_03_final.png

Development sign-off of the ECO result
======================================

``signoff run signoff/belay_ssd.toml -D variant=eco_c -j 12 --out build/signoff/build_03_eco
--record --only ...`` (33 minutes, every group but ``coverage``, ``mutants``, ``rtl`` and
``faults``, which do not read the layout and passed in ``make signoff`` above)::

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 146.496 7.749 um, ...
   FAIL  drc          2 of 7 items passed
           fail rule/V1.M2.EN.2: 33643 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 1376 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  routing      5 of 21 items passed
           fail rules/Min_Area/M2: 21772 in .../routing/violations.txt ...
           fail rules/Corner_Spacing/M3: 6301 in .../routing/violations.txt ...
   SIGNOFF FAIL belay_ssd (not signed off): 23 passed; failed: routing, drc, lvs

``electrical`` passes (the ECO's slew buffer took the 39 scan-enable pins under the limit), and
so do ``slack`` (setup +20.1 / +158.0 / +209.7 ps, hold +29.6 / +21.1 / +10.8 ps at SS / TT /
FF), ``clocks``, ``ir`` (1.62%), ``power`` (full load 77.70 mW), ``gatesim``, ``equiv`` and
``rebuilt`` (against views written from it). The own checks on it all pass (floorplan, gating
99.01%, SLVT 11.36%, scan, power: full load 77.71 mW, idle 6.78 mW, ratios 8.57% and 65.43%).

Cause, read in the DEFs: the ECO's route session reads the edit session's DEF
(``5_4_eco_edit.def``) into a new database, so every net's wiring is encoded again by the DEF
reader. The final DEF then writes each net as joined paths through its vias, with the router's
zero-extension end pieces inside them (net ``_003496_``: ``( 128820 * ) ( 128817 * 0 )`` at the
end of a path), where the base DEF has each piece as a segment of its own (``NEW M2 ( 128817
92223 0 ) ( 128820 * )``). The wire ends then lose their extensions, in the database that
``routing`` reads as well as in the GDS (21 "Joining path" warnings in the GDS merge, none in
the base's), which gives the enclosure, minimum-area and corner-spacing counts. The stage's own
checks look at connectivity and the router's violations on the changed nets only, so none of
them saw it. Release 1.1's ECO used the same method and passed ``drc`` and ``lvs``; why it was
spared was not read. The fix to try is to read the edit session's database (``write_db``) in the
route session and take only the patch rectangles from the DEF; it was not made in this run.

What was not done
=================

- The ECO stage was not fixed for the damaged wiring, so ``make signoff`` still cannot give a
  signed-off ECO result, and no views of release 2.0 are committed.
- ``make signoff``'s own record (``--record``) of the ``base`` layout is committed as
  ``runs/signoff.csv``; the development sign-off's record of ``eco_c`` was not kept.
- The release run and the integration notes of release 2.0 were not made.
