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

ECO result with the access points removed, and its sign-off
===========================================================

In the next working session the clone was made again at ``1ed5628`` (which holds
``flow/eco_route.tcl`` with the access points removed) over the same build folder, and the stage ran
as ``make signoff`` runs it: ``make -f flow/flow.mk eco NUM_CORES=12`` (34 minutes), the layout
picture, ``make handoff`` with the views copied into the clone, and ``signoff run
signoff/belay_ssd.toml -D variant=eco -j 8 --record`` beside the own checks. The edit and the route
session gave the trial's figures to the digit (73 nets routed to 0 violations; setup +15.1 ps at SS,
hold +10.2 ps at FF). The views came out with the LEF abstract equal to release 1.0's and the Liberty
models and constraints renewed, and were committed as ``8d4064c``, on which sign-off ran.

Sign-off passed ``lock``, ``rebuilt``, ``size``, ``structure``, ``bench``, ``design``,
``placement``, ``grid``, ``equiv``, ``coverage``, ``mutants``, ``crossings``, ``rtl``,
``macros``, ``gatesim``, ``parasitics``, ``electrical``, ``slack``, ``power``, ``corners``,
``constrained``, ``exceptions``, ``sdc`` and ``ir``, and failed three checks::

   FAIL  lvs          6 of 7 items passed, 706 s
           fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 108.876 6.525 um, ...
   FAIL  drc          2 of 9 items passed, 2050 s
           fail rule/V1.M2.EN.2: 34462 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 1619 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           (and M2.S.6 188, V1.S.3 10, M4.S.2 2, M2.S.2 1, with gds/wires as above)
   FAIL  clocks       14 of 16 items passed, 3300 s
           fail slew/func/TT: 62.917 ps (at most 60), u_tone_ingest.magnitude[27]$_DFF_P_/CLK; 5 of 19252 pins over

It was stopped in its ``routing`` check after 67 minutes, once these had failed, so it wrote no
report and no record. Of the own checks, ``floorplan-check``, ``check-xprop``, ``check-gating``
(98.98% of flops gated), ``check-vt`` (13.60% SLVT), ``check-scan`` and ``isolation`` passed, and
``check-power`` failed: its port replay into the netlist found 11 mismatches in each workload.

Three causes were found, each by reading the result:

- **drc and lvs.** ``signoff run -D variant=base --only drc,lvs`` on the base layout passed both
  (113 of 561 windows, as for the ECO result), so the ECO stage made the faults. The ECO result's
  DEF was 95.6 MB against the base's 174.0 MB, and its nets had lost the patch rectangles at their
  wire ends. The route session wrote its database after ``extract_parasitics``, and extraction
  orders each net's wiring into connected paths in the database itself: on the base database, net
  ``_000000_`` had 6 patch rectangles before ``extract_parasitics`` and none after. The flow's final
  report writes its database before it extracts. The route session now does the same, and gives
  the result its final name only once its checks pass (``64ffd4d``).
- **check-power.** The replay drives the RTL run's port activity into the netlist and compares the
  core outputs. ``job_ready`` first rose one ``pclk`` period later in the netlist. Until the
  ``pclk`` side's reset reaches it, the handshake's acknowledge keeps its power-up value: 0 in the
  RTL run, and 1 in the netlist's cell models, where the flop's output inverter gives the net. The
  core's 63-cycle wait then began at 30 ns instead of 13 ns. This is no fault of the netlist: the
  RTL leaves the power-up value open, and the core waits for the acknowledge whatever it is. The
  replay now judges ``job_ready`` from the first cycle at which it is 1 in both runs, and fails if
  the two first rises lie more than 30 ``clk`` cycles apart or if it never rises (``607119b``). A
  build of the new replay on this netlist passed the idle and one-antenna recordings (first rises
  at ``clk`` edges 146 and 157, 0 mismatches), and failed a recording whose first ``job_ready``
  rise was moved 36 ns earlier (the 30-cycle limit) and one with a result word changed (a
  mismatch at 252.3 ns).
- **clocks.** The five pins over the limit, and a sixth at 57.3 ps, are flops of
  ``u_tone_ingest.magnitude`` on the leaf net of one clone of a tone ingest clock gate. Its
  ``BUFx12`` driver stands at (111, 77) um and the flops at (87 to 88, 98 to 115) um, with 14.6 fF
  of wire. On sign-off's TT parasitics the slew is 16.9 ps at the buffer's output and 62.9 ps at the
  far flop; with the buffer replaced by a ``BUFx24`` (OpenSTA's ``replace_cell`` on the same
  parasitics) it is 59.6 ps, and with six other buffers 59.9 to 64.9 ps. The wire, not the
  driver, sets the slew. Run build_06 splits such nets in the ECO stage.

Second ECO result and its sign-off
==================================

With ``64ffd4d`` and ``607119b`` the stage ran again in the same clone at ``3a28745``, again as
``make signoff`` runs it (``make eco`` 29 minutes, handoff 8, sign-off 56). The route session gave
the same figures as before, and its database now keeps the patch rectangles (final DEF 174.1 MB).
The views came out equal to those of ``8d4064c``, so none were committed. Sign-off (``--record``)
gave::

   SIGNOFF FAIL belay_ssd (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record
   FAIL  clocks       14 of 16 items passed, 3040 s
           fail slew/func/TT: 62.917 ps (at most 60), u_tone_ingest.magnitude[27]$_DFF_P_/CLK; 5 of 19252 pins over

``routing`` (0 router violations), ``drc`` (0 violations in the windows read) and ``lvs`` passed.
Its figures: setup +8.7 ps in ``func`` at SS (+131.1 at TT, +198.2 at FF; ``shift`` +1,476.5 at
SS), hold +30.4, +20.7 and +10.3 ps at SS, TT and FF, clock skew 75.5 ps, static IR drop 1.53%
(10.74 mV), 146,837 placed cells, 134,822 synthesized, cell area 21,617.5 um2. Every own check
passed, ``check-power`` with 7.20 mW idle and 79.41 mW at full load in total. This is the first
result of the mended RTL with every check but ``clocks`` passing.

What was not done
=================

- The clock slew at TT misses the limit at five flops; run build_06 splits their clock net.
- The first ECO result's sign-off was stopped before its ``routing``, ``timing`` and ``activity``
  checks and wrote no record. The base layout was judged only by ``drc`` and ``lvs``.
- The run's databases stay in its build folder outside the checkout, which a later session may
  not find.
