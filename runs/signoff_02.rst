====================================================
Run signoff_02: first run to GDS and a full sign-off
====================================================

The run started in a clean clone of commit ``f72c1b1`` on a new machine with an empty build
folder, so every stage ran again from synthesis. Synthesis to global route ran with
``make -f flow/flow.mk flow-grt NUM_CORES=8``, and detailed routing with ``flow-route
NUM_CORES=12``. The clone took commits up to ``54dd4ff`` while the flow ran. They change the IR
drop feed points, the edges case and its record, none of which the flow reads. The RTL is that of
the freeze, commit ``22fe069``.

Against run signoff_01, the run has the 53% outline, the layer reserve of ``flow/grt_layers.tcl``
for global routing, and 25 ps of extra hold on the scan inputs in the flow's constraints.

Synthesis to global route
=========================

==============  ===========  =============================================================
Stage           Time (min)   Result
==============  ===========  =============================================================
Synthesis       7.6          same netlist size as signoff_01
Floorplan       1.8          606 rows, core 327.24 um by 163.62 um, 49% before placement
Placement       15           no failures
Clock tree      17.8         94 gates into 149 clones, 870 balancing buffers
Global route    20.5         0 overflow, 28.9% of the derated resources
==============  ===========  =============================================================

The tree stage printed::

   Clock gates split by location: 94, into 149 clones
   Clock balance round 1: target 455.3 ps, step 25.0 ps, 595 groups (342.3 to 522.1 ps), 499 early, 16 late, 716 buffers added
   Clock balance round 2: target 455.3 ps, step 22.1 ps, 595 groups (417.3 to 521.6 ps), 131 early, 105 late, 132 buffers added
   Clock balance round 3: target 455.3 ps, step 19.5 ps, 595 groups (436.5 to 521.6 ps), 22 early, 139 late, 22 buffers added
   [INFO RSZ-0046] Found 8887 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11218 hold buffers.
   worst slack max -12.20
   worst slack min -7.55

The tree stage ended 12.9 ps worse in setup than in signoff_01. The worst endpoints are clock
gate enables, whose gate is clocked about 110 ps before the registers that launch the enable.
Global routing and its repair then gave::

   Total          6475955       1873657           28.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1328882 um
   [INFO RSZ-0094] Found 48 endpoints with setup violations.
   [INFO RSZ-0046] Found 488 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 488 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

The repair took setup from -97.5 ps to +0.6 ps and hold to its 15 ps margin, in the flow's own
constraints. The layer reserve held M2 to 57.4% of its derated capacity and moved wire to M4 to
M6, as the grt2 trial of signoff_01 showed:

=====  ============  ============
Layer  Demand        Usage
=====  ============  ============
M2     387,640       57.4%
M3     539,239       44.9%
M4     491,651       39.9%
M5     185,030       14.1%
M6     252,058       25.8%
M7     18,039        1.7%
=====  ============  ============

Timing at global route, by mode
===============================

The global-route database was read in a scratch session with each mode's sign-off constraints
(``scan_en`` held by case analysis) and global-route parasitics. This is not one of the project's
checks, and its figures stand until extraction::

   func:  worst slack max -1.7    worst slack min 12.7
   shift: worst slack max 1307.1  worst slack min 8.8

The shift-mode hold miss of signoff_01 (-8.8 ps at ``scan_in[15]``) is gone: the flow now asks
for 25 ps more hold on the scan inputs. The one setup miss in ``func`` is a clock gate enable in
the tone banks, from the sequencer's DMRS flag::

   Startpoint: u_sequencer.dmrs_running$_SDFFE_PN0P_
   Endpoint: u_tone_banks.g_channel[1].g_side[1].u_address_gate.u_icg
                      459.4  459.4   clock network delay (propagated)
                      348.4 1252.6   clock network delay (propagated)
                              -1.7   slack (VIOLATED)

The flow read +0.6 ps on the same database. Detailed routing usually gains setup over global
route estimates, so this path is left to the extracted timing and, if it still misses, to an ECO.

Detailed route
==============

A 40 GB swap file was added to the machine before the run. Detailed routing ran on 12 threads and
converged in eight passes, 2 hours 10 minutes in all::

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1076161 um.
   Total number of vias = 1519059.
   [INFO DRT-0267] cpu time = 24:13:12, elapsed time = 02:09:48, memory = 42838.53 (MB), peak = 47793.01 (MB)
   [INFO ANT-0002] Found 0 net violations.

======  ===========  ==========  ================================
Pass    Violations   Time (min)  Note
======  ===========  ==========  ================================
0       36,381       32          signoff_01: 41,277 in 69 minutes
1       4,158        53
2       2,570        27
3       70           11
4 to 6  8            2
7       0            4
======  ===========  ==========  ================================

The layer reserve cut the first pass's violations by 12% and its time by more than half. The
router's memory again reached the machine's 47 GB at the end of the first pass, and up to 6.4 GB
went to swap during the second. Both runs used 12 threads, and whether fewer threads would lower
the peak has not been measured. M2 carries 20% of the wire and M5 to M7 23%.

Sign-off
========

``SIGNOFF_RECORD=--record make signoff`` then ran in the clone at commit ``3a200b0`` with its
default of 8 threads. The clone's commit differs from the flow's only in documents, the
configuration and the own checks. The layout step (fill, final report, extraction and GDS) took
10 minutes and ``signoff`` 51, beside the own checks. The verdict::

   SIGNOFF FAIL belay_ssd (not signed off): 9 passed; failed: gatesim, equiv, placement, macros,
   grid, routing, antenna, power, drc, lvs, corners, parasitics, clocks, goals, record; open: rtl,
   structure, crossings, ir, slack, electrical

The fifteen failed checks failed on one item each, a row of ``signoff/pending`` left from
signoff_01 that nothing failed under any more. Their own items all passed. The real misses are
the six open checks::

   fail setup/func/SS: -0.027239 ns (at least 0), u_dmrs_estimator.job_offset[0]$_DFF_P_/QN to
        u_dmrs_estimator.estimate_rows[42]$_DFF_P_/D; 28 of 38749 endpoints miss, by 0.3083 ns in all
   fail hold/func/FF: -0.000492 ns (at least 0), tone_data[15] to u_tone_ingest.wr_data[15]$_DFF_P_/D
   fail slew/func/SS: 167 pins over; worst _174893_/A 0.4365 ns (at most 0.32)
   fail drop/VDD: 7.578 % (at most 3), 53 mV at u_tone_banks.u_bank3.u_macro (70.892, 143.76)
   fail drop/VSS: 7.6571 % (at most 3), 53.6 mV at u_tone_banks.u_bank1.u_macro (21.482, 143.376)
   fail registers: 3499 of 19857 registers' next states differ from the RTL
   fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output"
   fail unread_input: 21 unread inputs not listed under [[allow]] what = "unread_input"
   fail unlisted/func: 49 crossings with no [[crossing]] entry

===============================  =================================  =====================
Figure                           signoff_02                         Limit
===============================  =================================  =====================
Setup, func, SS / TT / FF        -27.2 / +137.5 / +192.8 ps         0
Hold, func, SS / TT / FF         +8.4 / +4.8 / -0.5 ps              0
Clock skew and latency, clk, SS  81.9 ps and 403.3 ps
Routing violations, DRC markers  0 and 0 (89,710 in stock classes)
Die, core, utilization           54,608 um², 53,543 um², 52.8%      die 54,700 um² (goal)
Standard cells, macros           21,771 um², 6,320 um²
Placed and synthesized cells     153,396 and 135,301
Power, test=workload             120.6 mW, 55.1 mW in the SRAMs
IR drop, VDD / VSS               7.58% / 7.66%                      3%
===============================  =================================  =====================

The constant outputs are register bits that nothing sets (``prdata`` bits 25, 27, 29 and 31,
and bit 40 of the result word, which no word type uses), and the unread inputs are ``pprot``,
``pstrb[3:2]`` and ``pwdata[31:16]``, which the interface ignores or no register holds. The 49
crossings are the configuration handshake and the two reset pins. All are now listed in the
configuration with their reasons, and ``signoff run --only structure,crossings`` on the same
netlist then passes both checks apart from their old pending rows.

The IR drop reads a median of 20.2 mV (2.9%) over the 362,787 nodes of VDD and up to 53 mV in
the west third of the die, where the tone-bank SRAMs and the lanes' inputs sit. East of x = 150 um
the worst drop of each 50 um by 40 um tile is 14 to 25 mV. Each bump is modelled as one point on
one M9 strap. The check draws the SRAMs' power from their Liberty view, 6.1 mW each (55.1 mW in
all), while the specification takes 3 mW an SRAM for this figure. The grid in the west needs more
straps or more feed points, which is the next floorplan change.

The RTL check's 40 differing registers are bits of the pass descriptors in the decision unit,
``descriptor_base``, whose low four bits are always written 0 (``pass_index * LANES``). A
register without reset whose input is constant may be tied off by synthesis, which would account
for them, but neither they nor the 3,459 registers without a partner have been analysed yet. The
equivalence of the final and the synthesized netlist and the gate-level simulation of all twelve
bench runs from random starts both pass.

Own checks
==========

================  ======  ====================================================================
Check             Result  Figure
================  ======  ====================================================================
floorplan         FAIL    the layer test stopped on a script fault; with it mended, all
                          eleven items pass on the final database, 52.8% utilization
xprop             PASS    no control output unknown after reset
gating            PASS
vt                PASS    15.81% of 153,396 cells SLVT (at most 32%)
power             PASS    idle 8.66%, one antenna 64.81% of full load (at most 15% and 70%)
scan              PASS    all 16 chains shift through their length
isolation         PASS    no signal of antenna 1 toggles in the window
================  ======  ====================================================================

The power check read the final netlist with the flow's extraction (``6_final.spef``) at the
typical corner, with the three bench workloads replayed as SAIF, 100% of the pins annotated.
Excerpts of its reports, in watts::

   workload     Sequential 1.850362e-02  Combinational 3.067819e-02  Clock 1.778743e-02
                Macro 2.803829e-02  Total 9.500471e-02
   one_antenna  Sequential 1.133884e-02  Combinational 1.907514e-02  Clock 1.298535e-02
                Macro 2.804652e-02  Total 7.144490e-02
   idle         Sequential 3.201062e-04  Combinational 4.193505e-04  Clock 5.060265e-03
                Macro 2.793515e-02  Total 3.373449e-02

Standard-cell power is 66.97 mW at full load, 43.40 mW with one antenna and 5.80 mW idle. The
SRAMs are left out of the ratios. ``signoff``'s own power check counts 55.1 mW in the SRAMs for
the same workload, against 28.0 mW here, which has not been explained yet.

Hand-off views
==============

``make handoff`` then ran on the final database of the run and passed. It wrote the LEF
abstract, the slow and the fast Liberty views (one session a corner, from the functional
constraints with ``scan_en`` held at 0 and no driving cell), the GDS, netlist, SPEF and both
modes' constraints, with their checksums, in about three minutes. The first run stopped on a
script fault (the flow's Liberty reader unsets a variable named ``corner``), which is mended. The
corners' views differ as they should. The clock-to-output of ``result_valid`` at the smallest
load is 615.1 ps in the slow view and 332.8 ps in the fast one.

ECO, stopped
============

``make -f flow/flow.mk eco`` then started on the run's final database and the flow's extraction,
which give the same worst setup slack as ``signoff`` (-27.2 ps, -308.3 ps in all). Its repair took
five minutes and reached::

   [INFO RSZ-0038] Inserted 241 buffers in 172 nets.
   [INFO RSZ-0032] Inserted 56 hold buffers.
   eco: 2988 nets to route again
   worst slack max 6.1
   worst slack min 10.1

These slacks read the changed nets with estimated parasitics. The incremental global route then
took 27 minutes on one thread, and the detailed route's first pass went over the whole die, at
10% after 3.5 minutes and 23.5 GB. It was stopped there, since it could not be finished and judged
within the session, so the ECO has no result yet. A round therefore costs about an hour and a half.

What did not run
================

The ECO stage past its first routing pass, and ``signoff`` on its result. The picture,
``signoff_02_final.png``, is of the final database.
