=====================================
Run signoff_01: first full sign-off
=====================================

``make signoff`` ran in a clean clone of commit ``ea09dbc``, with ``THREADS=12`` and
``SIGNOFF_RECORD=--record``. Synthesis and placement ran at that commit (``make flow-place``).
Before the tree stage started, the clone was brought to commit ``2ca0b09``, which changes only
the tree scripts (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, ``flow/clock_balance.tcl``,
``flow/config.mk``) and adds ``make signoff``. The RTL of the run is that of commit ``22fe069``.

Placement
=========

Synthesis gave the same size as run place_02, since only one line of the sequencer changed. The
floorplan script printed::

   616 rows: 332.64 um by 166.32 um
   Design area 26252 um^2 47% utilization.

``make floorplan-check`` on the placed database passed every item (outline, pins, macros, layers,
supply pins and connections, 16 scan chains of 1,248 or 1,249 flops and one of 71 on ``pclk``),
and ``signoff run --early`` passed placement, exceptions, constrained and sdc.

Clock tree
==========

The tree stage took 24 minutes. The clock gates were split by location before the tree, the tree
was built with the gates as ordinary sinks, and the subtrees below the gates were balanced after
it::

   Clock gates split by location: 95, into 137 clones
   Clock balance round 1: target 456.9 ps, step 25.0 ps, 577 groups (337.9 to 496.8 ps), 481 early, 10 late, 680 buffers added
   Clock balance round 2: target 456.9 ps, step 22.2 ps, 577 groups (418.0 to 496.8 ps), 177 early, 103 late, 178 buffers added
   Clock balance round 3: target 456.9 ps, step 19.7 ps, 577 groups (439.0 to 496.8 ps), 25 early, 153 late, 25 buffers added
   [INFO RSZ-0099] Repairing 144 out of 144 (100.00%) violating endpoints...
   [INFO RSZ-0046] Found 9341 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10947 hold buffers.
   worst slack max 0.66
   worst slack min 3.68

Hold is repaired to a 15 ps margin, so the warning means that some endpoints end between 0 and
15 ps. Against run cts_01:

=======================================  =====================  ====================
Figure (after the tree stage)            cts_01                 signoff_01
=======================================  =====================  ====================
Setup worst slack, slow corner           -56.7 ps               +0.7 ps
Hold worst slack, fast corner            -179.5 ps              +3.7 ps
Hold buffers                             15,861                 10,947
Balancing buffers                        none                   883
Hold endpoints below 15 ps               9,527                  9,341
=======================================  =====================  ====================

Global route
============

Global routing on M2 to M7 found no overflow, with 24.5% of the derated resources used. Pin
access took 13 of the stage's 37 minutes::

   Total          7222174       1770021           24.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1260287 um
   [INFO RSZ-0094] Found 124 endpoints with setup violations.
   [INFO RSZ-0046] Found 656 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 661 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

The repair after global routing took setup from -35.7 ps (124 endpoints) to +0.8 ps and hold to
the 15 ps margin, on global-route parasitics.

Detailed route, stopped
=======================

Detailed routing ran on 12 threads. Its first pass took 69 minutes and ended with 41,277
violations, most of them on M2, while M5 to M7 carried 12% of the wire::

   [INFO DRT-0199]   Number of violations = 41277.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1952      0    440      0    355      0     15      0      2      0      0
   Metal Spacing       73    965      0   2498      0    719      0    194      0     14      0      0
   Recheck             26   7011      0   4445      0   1244      0    170      0     24      0      1
   Short                0   4060    129   1254     45    701     53    209      9     89      2      1
   eolKeepOut           0  10626      0   1415      0   1574      0     66      0      9      0      0
   [INFO DRT-0267] cpu time = 12:33:38, elapsed time = 01:08:49, memory = 45618.47 (MB), peak = 47688.53 (MB)
   Total wire length on LAYER M2 = 309472 um.
   Total wire length on LAYER M3 = 367798 um.
   Total wire length on LAYER M4 = 229137 um.
   Total wire length on LAYER M5 = 44242 um.
   Total wire length on LAYER M6 = 74163 um.
   Total wire length on LAYER M7 = 3385 um.

The router's memory reached the machine's 47 GB and went into swap, and the second pass had done
10% after 10 minutes. At that rate the route would not have ended within the session, so it was
stopped there. The run therefore has no routed database, no GDS and no sign-off result, and the
own checks that read the final database did not run.

Two causes are fixed for the next run. The global router kept a flat 25% of every layer in
reserve, so it left M2 crowded and the upper layers empty. ``flow/grt_layers.tcl`` now reserves
55% of M2, 40% of M3, 25% of M4 and 15% above. Each routing thread holds its own work area, so
the next run routes on 8 threads, to keep the router in memory. How much that saves has not been
measured.

The reserve was judged at global route, on the database of the tree stage, in the ``grt2``
variant. It moved a third of the M2 demand to M4 to M7, with 0.5% more wire and no overflow:

=====  ==================  ==================
Layer  Demand, flat 25%    Demand, grt2
=====  ==================  ==================
M2     588,406 (46.3%)     397,728 (56.6%)
M3     602,124 (37.5%)     539,353 (43.3%)
M4     357,120 (27.9%)     476,504 (37.3%)
M5     86,252 (7.2%)       156,272 (11.5%)
M6     130,438 (14.8%)     196,968 (19.6%)
M7     5,681 (0.6%)        8,914 (0.8%)
=====  ==================  ==================

The percentages are of each layer's capacity after the reserve. Whether this brings the first
detailed pass down enough has not been run yet.

Timing at global route, by mode
===============================

A script of the session read the global-route database with the sign-off constraints of each mode
(``scan_en`` held by case analysis) and global-route parasitics. It is not one of the project's
checks, and its figures stand until extraction::

   func:  worst slack max 0.3    worst slack min 12.1
   shift: worst slack max 1473.9 worst slack min -9.5

The one shift-mode miss is the first flop of the ``pclk`` chain, a synchronizer's first stage,
fed straight from ``scan_in[15]`` through one input buffer::

   Startpoint: scan_in[15] (input port clocked by pclk)
   Endpoint: u_apb_reset_sync.u_sync.stage1_q$_DFF_P_
                -8.8   slack (VIOLATED)

The flow repairs hold with the functional constraints and ``scan_en`` free, and this path met its
15 ps margin there; why it reads 24 ps worse in the shift mode has not been found yet. One
candidate: with ``scan_en`` held at 1, OpenSTA passes no edge through the clock gates, so the mean
``pclk`` arrival from which the input budget counts is taken over the free registers alone. The
path needs one hold buffer, by ECO or by a shift-mode hold repair in the flow.

Area and the outline
====================

At global route the block holds 159,849 cells with taps, 21,940 µm² of standard cells and
6,320 µm² of macros, 51.1% of the 55,325 µm² core. Detailed routing adds no cells apart from fill.
The 2:1 core at 53% is 53,321 µm² (326.56 µm by 163.28 µm), in a die of 54,384 µm². Layout
grew the synthesized and scan-swapped cells by 10.2%, against the 15% that the floorplan allowed,
so the floorplan now allows 10% and sign-off holds the die to 54,700 µm².

Power of the three workloads
============================

``make check-power`` ran on a copy of the run's post-tree database (``4_cts.odb``), with the
three bench workloads replayed into the netlist in Verilator, activity read as SAIF (100% of the
pins annotated), the typical corner and placement parasitics, since there is no extraction yet.
It passed: idle at 7.97% and one antenna at 64.94% of the full-load standard-cell power, against
15% and 70%. The SRAMs, about 28 mW in every workload, are left out of the ratios. Excerpts of the
reports, in watts::

   workload      Sequential 1.865925e-02  Combinational 2.969080e-02  Clock 1.564981e-02
                 Macro 2.803829e-02  Total 9.203722e-02
   one_antenna   Sequential 1.135960e-02  Combinational 1.883173e-02  Clock 1.136915e-02
                 Macro 2.804652e-02  Total 6.960708e-02
   idle          Sequential 3.201078e-04  Combinational 4.167129e-04  Clock 4.364997e-03
                 Macro 2.793515e-02  Total 3.303666e-02

Standard-cell power is 64.00 mW at full load, 41.56 mW with one antenna and 5.10 mW idle. The
specification measures these on the final netlist with extracted parasitics, so the figures stand
until the routed run.

What did not run
================

Detailed routing past its first pass, fill, the final database, netlist, GDS and extraction, the
full ``signoff`` run in both modes, the own checks on the final database (``make signoff`` runs
them beside ``signoff``), ``make handoff``, the IR drop, and the power reports on the final
netlist.
The layout picture, ``signoff_01_placed.png``, is of the placed database.
