=====================================================================
Run build_05: detailed route and timing ECO of the mended RTL
=====================================================================

Run build_05 continues the layout of the RTL with the core reset mend, in a clean clone of
``3f8d2e3`` (12 threads, no swap file). It starts from run build_04's global-route database,
which was kept in that run's build folder outside the checkout. Between ``0d38200``, which run
build_04 built, and ``3f8d2e3`` the RTL changed by one comment in ``apb_registers.sv`` and the
flow only in the timing ECO stage (``d8a9491``). Synthesis of ``3f8d2e3`` (``make -f
flow/flow.mk synth`` in a separate build folder) gave a netlist, constraints and memory list
equal to run build_04's byte for byte (``1_2_yosys.v`` SHA-256 ``154c1b78...``), so the
stages up to global route were not run again. The clone's build folder was given run build_04's
results up to global route, and the rest ran as the flow's own steps (``flow-do-5_2_route``,
``flow-do-5_3_fillcell``, ``flow-do-5_route``, ``flow-do-5_route.sdc``, ``flow-do-finish``,
``flow-do-gds``), then ``make -f flow/flow.mk eco NUM_CORES=12`` as ``make signoff`` runs it.
Nothing else ran beside the detailed route.

Detailed route
==============

``flow/route_memory.tcl`` found 45.6 GB available and pinned the router at 12 threads. The route
ended with 0 violations after 276 minutes, about 2.9 times run build_03's 96.3 minutes.

====================  ==========  ==========  =====================================
Pass                  Violations  Time (min)  Run build_03
====================  ==========  ==========  =====================================
First                 31,436      76.1        30,205
Optimization 1        2,929       110.3       2,865
Optimization 2        1,481       46.8        1,129
Optimization 3        29          20.9        23
Optimizations 4 to 6  4, 4, 0     2.5         7, 7, 0
====================  ==========  ==========  =====================================

The first pass gave run build_04's count exactly, from the same database at the same thread
count. The wire length is 1,113,940 µm. The router's own log gives a peak of 40,084 MB, and the
step's ``time`` line::

   Elapsed time: 4:35:51[h:]min:sec. CPU time: user 183614.01 sys 1719.72 (1119%). Peak memory: 41046372KB.

The resident peak, 41.05 GB, misses the 40 GB target by 1.05 GB (run build_03: 39.88 GB on the
RTL before the mend). No swap file was on and the route did not fail, but the margin that run
build_03 left is gone. Run build_04 reached 39.51 GB in the router's log at the same point of the
same route where this run read 40.08 GB, so the peak also varies from run to run by about 0.6 GB.

.. image:: build_05_final.png

Timing ECO stage
================

The edit session read the routed database at its extraction and passed every one of its checks::

   eco: before slow setup WNS 15.1 TNS 0.0 hold WNS 22.8 TNS 0.0
   eco: before fast setup WNS 204.9 TNS 0.0 hold WNS 2.0 TNS 0.0
   eco: slew pass sped up 7 drivers; 0 pins on clock nets are left to the tree stage:
   eco: hold pass 1 picked 74 paths with slack 1.97 to 10.00 ps
   eco: Vt swaps 39 cells, 0 slew misses within 5%
   eco: moved-cell check passed: the 153077 cells present before keep their places and orientations
   eco: clock network check passed: no clock cell changed its footprint, no clock net gained or lost a pin
   eco: 36 cells added, 0 resized, 73 nets changed
   eco: edited fast setup WNS 204.9 TNS 0.0 hold WNS 10.2 TNS 0.0

It wrote the edit as a database (``5_4_eco_edit.odb``), as ``d8a9491`` made it. The route
session read that database, held 146,095 nets as they were and routed the 73 changed ones to 0
violations in two passes (21, then 0; 8.9 GB), and then stopped with a segmentation fault while the router
wrote its result back into the database::

   [INFO DRT-0199]   Number of violations = 0.
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The stage therefore failed and left no ECO database. Read from DEF, as in run build_03, the
edit carried no access points; read as a database it carries the 21,811 that the base route
stored. A trial route session (a copy of ``flow/eco_route.tcl`` that destroys the block's stored
access points before ``detailed_route``, run on the same edit into a variant of its own, 12
threads) passed every check of the session::

   eco: clearing 21811 access points of the routed database
   eco: open and short check passed: 73 nets routed with 0 router violations (shorts, spacing and open pins of the routed nets, against held wiring too), and design_is_routed finds no net without routing
   eco: extracted slow setup WNS 15.1 TNS 0.0 hold WNS 28.6 TNS 0.0
   eco: extracted fast setup WNS 204.9 TNS 0.0 hold WNS 10.2 TNS 0.0
   eco: timing check passed: no endpoint misses that met before, and none that missed got worse (0 misses before)
   eco: clock arrival check passed: no sink moved by more than 2 ps at either corner

The same commands went into ``flow/eco_route.tcl`` after the trial. The trial's result had no
final report, GDS, views or sign-off within the working session.

What was not done
=================

- No complete ECO result, views or sign-off of the mended RTL exist. Whether reading the edit as
  a database keeps the wire ends that run build_03's ECO result lost is for sign-off's
  ``routing``, ``drc`` and ``lvs`` to show, and they were not run. The base layout misses the
  hold margin at FF that the stage repairs (+2.0 ps in the flow's view against its 10 ps) and
  was not judged by sign-off.
- ``make eco`` with the committed route session has not run end to end.
- The run's databases stay in its build folder outside the checkout, which a later session may
  not find.
