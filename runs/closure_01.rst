==========
closure_01
==========

Run closure_01 takes each miss of run signoff_02 to its cause and judges the fix on the saved
database of the stage that it touches: the grid on the routed placement with signoff_02's power,
the rtl check on a new floorplan netlist, the tree on signoff_02's placement, setup against the
extraction of its routed database, and the ECO stage on its final database. It is not a full
run. A full `make signoff` with all of these fixes has not run yet, so no figure below is a
sign-off figure unless it says so.

The locked limits changed before this run. The IR drop check now takes each SRAM at its own
Liberty power (about 3 mW at the core clock) with nothing added, and the die area of at most
54,700 µm² is a locked goal. The core outline is now held at the one adopted at RTL freeze
(327.24 µm by 163.62 µm), so that the grid and its feed points stay in place.

IR drop
=======

signoff_02 read 7.58% on VDD and 7.66% on VSS against 3%, with the worst pins at the tone-bank
SRAMs in the north-west::

   VDD  ir_drop_pct 7.58  ir_drop_mv 53.0
   VSS  ir_drop_pct 7.66  ir_drop_mv 53.6

``scripts/estimate_ir.tcl`` repeats the static analysis on a database, with each instance's power
from signoff_02's ``power/instances.tsv`` and sign-off's resistances, and reproduced both figures
to 0.1 mV. Making layers nearly ideal in turn split the worst VDD pin's 53.0 mV into 48.7 mV in
the feed, M9, V8 and M8, 3.6 mV from M7 to M5 and 0.8 mV below M5. The cause was the top of the
grid: 1.6 µm M8 and M9 straps at 19.2 µm (4.8 Ω/sq a rail on a 0.401 Ω/sq layer), each bump
entering at a single 1.6 µm point.

The fix widens the M8 and M9 meshes to 2.0 µm at 6.0 µm and 3.0 µm at 8.0 µm, which carry no
signals, and models each bump as the parent provides it: 50 µm checkerboard, 16 µm pad, fed into
every M9 strap of its net under the pad (``flow/bump_sources.tcl``, the specification's "Power"
section). M5 to M7 are unchanged, so no signal track is lost.

==========  ==========================  ==================  ==================  ===========
Grid        Feed                        VDD worst           VSS worst           Median
==========  ==========================  ==================  ==================  ===========
old         one point a bump            53.0 mV, 7.58%      53.6 mV, 7.66%      20.2 mV
old         16 µm pads at 50 µm         49.6 mV, 7.09%      59.6 mV, 8.51%      20.5 mV
new         16 µm pads at 50 µm         9.2 mV, 1.31%       11.1 mV, 1.59%      2.2 mV
==========  ==========================  ==================  ==================  ===========

All rows use signoff_02's power with 3 mW added to each SRAM (120.6 mW), as that run's check did.
At the SRAMs' Liberty power alone (93.6 mW) the new grid reads 5.6 mV (0.80%) on VDD; VSS was
not estimated at that power. pdngen built the new grid on signoff_02's tapcell database without
a warning and ``check_power_grid`` passed on both nets. The new V7 and V8 arrays have not been
through the DRC deck yet, and the new grid has not been routed.

Setup
=====

signoff_02 read -27.2 ps at SS on 28 endpoints, the worst from ``u_dmrs_estimator.job_offset[0]``
(75 loads) to ``estimate_rows[42]``, where the flow had read +0.6 ps at global route. On the
routed database, timing the same endpoints with the flow's placement estimate and then with
sign-off's SS extraction gives:

=============================================  ==========  ==========  ==================
Endpoint                                       Estimate    Extracted   Capture clock
=============================================  ==========  ==========  ==================
u_dmrs_estimator.smooth_a[60]                  -12.5       +32.3       395.1 to 367.8
u_dmrs_estimator.estimate_rows[112]            +13.2       -21.2       392.2 to 364.3
u_array.group[3].lane[0].energy_rows[58]       +5.8        -4.8        401.8 to 371.3
u_tone_banks...u_address_gate.u_icg/ENA        +10.1       -16.4       347.1 to 322.0
=============================================  ==========  ==========  ==================

Over the estimate's 43 worst endpoints the extraction is 32 ps better on average, but it ranges
from 34 ps worse to 78 ps better. Capture clocks arrive about 28 ps earlier when extracted, and
data paths through long, high-fanout nets (job_offset to the estimate rows) come out slower. The
clock nets of the routed database lie mostly on M2 to M4 near their pins (13.4, 19.6 and 15.4 mm
against 7.8 mm on M5), so the flow's single clock wire estimate on M5 does not follow each
subtree. The gap is per path, not a fixed offset that one resistance setting would remove.

The fix repairs setup at the tree and at global route with a margin of 30 ps
(``SETUP_SLACK_MARGIN``), more than the 28 ps measured between the flow's last view and the
extraction, and leaves the remainder to the ECO stage, which repairs on the extraction itself.
The clock-gate enables that led at global route in signoff_02 read +57.5 ps and better once
extracted; they get the same margin.

RTL check
=========

signoff_02's rtl item left 3,499 of 19,857 registers unproved (40 differ, 3,459 without a
partner, 4 undecided). Reading ``points.txt`` and the netlist showed no functional difference:

- Yosys made ``u_decision.descriptor_base`` a memory, dropped its four constant low bits and
  renumbered the rest, so the check paired netlist bit 0 (RTL bit 4) with RTL bit 0. That gave the
  40 that differ.
- Each group's ``z_offset`` and the decision unit's ``in_mode`` were moved into read ports.
- State machines were recoded, and equal bits of one register and copies across lanes were merged
  (the sign bits of ``four_sum_i`` and ``four_sum_q``, ``reference_swap``, ``negate_count_i``).
- 42 bits of the DMRS MAC's chunk registers hold constants and were removed.

The first three have one cause, since flip-flops did not keep their registers' names. A
canonicalize hook (``flow/synth_names.tcl``) now maps register arrays to flip-flops, splits every
register into single flip-flops named after it and keeps them, and ``-nordff`` keeps registers out
of read ports.

=====================================  ======================  ======================
rtl item                               signoff_02, final       new, floorplan netlist
=====================================  ======================  ======================
Registers not proved                   3,499 of 19,857         28 of 20,082
Differ, no partner, undecided          40, 3,459, 4            0, 28, 4
Cells, flip-flops                      135,301, 18,799         135,570, 19,246
Synthesized cell area                  18,373.6 µm²            18,526.1 µm²
Floorplan setup slack                  +200.5 ps               +186.7 ps
Run time                               1,882 s                 438 s
=====================================  ======================  ======================

The 28 left were the accumulator bits fed by the 42 constant registers. These are the chunk
registers of the complex MAC (``complex_mac``), which take the sum rows of the product adder from
bit WIDTH up (bits of the product constant) and the carry rows from bit WIDTH + 1 up (zeros).
They have no reset, so synthesis replaced them with the constant, and the netlist differs from
the RTL before their first load. The RTL now passes those bits on without a register (the one RTL
change since the freeze, in the run index). With it:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Bench, 12 runs                         12 passed
signoff lock, design, bench            pass
Mutants                                29 of 30 and 17 of 20 caught, pass
Coverage                               98.9% of lines, 98.8% of branches, pass
rtl item, floorplan netlist            20,010 of 20,010 registers proved
=====================================  ==========================================

The rtl item was judged on the floorplan database's netlist (``files.odb`` pointed at it in a
scratch copy of the configuration), not on a routed layout, and equiv and gatesim were not run
on the new netlist.

Hold and the hold buffers
=========================

signoff_02 missed hold by 0.5 ps at FF on one input (``tone_data[15]`` to
``u_tone_ingest.wr_data[15]``), but the larger fault was the repair's size: after the tree 8,887
endpoints failed the flow's hold check and 11,218 hold buffers went in, 488 more at global route.
Tracing each hold buffer of signoff_02's tree database to its endpoints sorts them as follows:

==============================================  =======  =========  ==========================
Class                                           Buffers  Endpoints  Capture - launch (median)
==============================================  =======  =========  ==========================
Scan shift between chain neighbours (SI)        9,440    7,839      +1.7 ps
Input ports                                     816      343        +77.9 ps
Functional, register to register                578      467        +6.7 ps
SRAM inputs                                     293      225        -27.0 ps
``scan_in`` to the first flops                  91       16         +94.2 ps
==============================================  =======  =========  ==========================

The shift paths were the cause. Chains were stitched by location before the tree, so neighbours
sat on different gated branches: 8,987 of the buffers served flops whose clock paths part three or
more nets up, and only 45 flops on a shared leaf. The skew on those paths is small (about 2 ps), but
the 5% derate on the clock path that the two flops do not share, the 8 ps uncertainty and the
15 ps margin make a short QN-to-SI hop fail.

``flow/scan_restitch.tcl`` now re-stitches each chain after the tree and its balancing: every
chain keeps its flops, and they are ordered by a depth-first walk of the built tree, nearest
neighbour within a leaf, so that neighbours share a leaf or a close branch. A synchronizer's
second stage still follows its first, no chain ends on either, and no chain mixes ``clk`` and
``pclk``. ``scan_chains.txt`` is written again, and ``scripts/check_scan.sh`` passed on the result.
Input ports get 15 ps more hold margin in the flow's constraints.

Both tree runs below start from signoff_02's placed database, with the flow's tree stage and
placement parasitics:

==========================================  ==============  ================  ====================
Tree stage                                  signoff_02      re-stitch         re-stitch and slew
==========================================  ==============  ================  ====================
Failing hold endpoints before repair        8,887           1,493             1,496
Hold buffers                                11,218          2,397             2,400
Area of the hold repair                     +3.0%           +0.6%             +0.6%
Setup at SS, reloaded (ps)                  -65.1           -45.8             -40.7
Hold at FF, reloaded (ps)                   -7.3            met               met
Clock skew at SS, max - min (ps)            85.1            85.6              85.6
Pins over 0.32 ns at SS                     331             398               0
Run time                                    17 min 50 s     17 min 50 s       21 min 10 s
==========================================  ==============  ================  ====================

The re-stitch lengthens the shift wiring (QN to SI from 74.8 mm to 82.8 mm, longest hop from
170 µm to 324 µm), which loads functional flop outputs. The skew and insertion delay did not
change, since the tree itself is unchanged, and the clock-gate branches were not rebalanced. A
trial that moved each SRAM's clock pin one level up the tree cut the SRAM input misses from 212
to 177 but delayed every branch below it, and was dropped. The "reloaded" figures come from
re-estimating each tree database after its last detailed placement; they are not the flow's own
last figures (-12.2 ps and -7.55 ps for signoff_02).

Slew
====

Of signoff_02's 167 pins over 0.32 ns at SS, 68 are clock-gate SE pins on ``scan_en`` fan-out
nets of 57 to 67 loads, about 54 are on the ``bus_out_data`` flops, whose weak scan flops drive
about 110 µm of wire to the east edge, and the rest are long nets behind placement buffers. The
flow repaired each net to the Liberty limit and no further, and only at placement and global
route: the tree stage ran no ``repair_design``, and global route fixed 55 nets exactly to the limit
before extraction pushed them over. The flow now repairs slew and load 20% inside the limits
(``SLEW_MARGIN``, ``CAP_MARGIN``) at placement and global route, and ``flow/cts_post.tcl`` runs the
same repair after the tree. At the tree stage this left no pin over the limit at SS and 3 over
80% of it.

ECO stage
=========

The ECO's first trial on signoff_02's database spent 27 minutes in incremental global route on
one thread and was stopped in the detailed router's first pass. The cause of the global route's
time: ``detailed_placement`` was free to move every cell (153,177 cells, 1,283 µm in all), which
changed the pins of 2,988 nets, clock nets with their non-default rules among them, and
``global_route -end_incremental`` without ``-allow_congestion`` then ripped up and rerouted every
net through an overflowing gcell, up to 30 rounds::

   eco: 2988 nets to route again
   [INFO GRT-0009] rerouting 2216 nets.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_tone_banks...

The stage now reads each corner's extraction (``read_spef -corner``), locks the unchanged cells
around legalization, lets the global router clear the changed nets' wires itself, which frees
their capacity, and runs ``-end_incremental`` with ``-allow_congestion``:

=====================================  ====================  ====================
ECO on signoff_02's database           First trial           Now
=====================================  ====================  ====================
Setup at SS after repair (ps)          +6.1                  +6.1
Hold at FF after repair (ps)           +10.1                 +10.0
Slew misses found (20% margin)         not counted           214, 1 load
Nets to route again                    2,988                 763
Incremental global route               27 min, stopped       seconds, 536 nets
Repair to global route                 about 35 min          6 min 5 s, 7.5 GB
=====================================  ====================  ====================

These slacks are the ECO session's own, on the extraction with no wire parasitics on new or
changed nets. The detailed route did not finish in any attempt. Its first pass builds and checks
every worker of the die even when only 800 nets are open: with the unchanged nets left as routed
nets, pin access took 12 minutes and the first pass stopped on a pin of an unchanged net without
an access point (DRT-1231, as in the first trial); with them held as special wiring, pin access
took 7 minutes and the first pass reached 20% in 2.6 minutes, but the router's memory grew by
about 1.1 GB for each percent of the die and passed 29 GB. The stage therefore checks the free
memory before detailed routing (``ECO_ROUTE_MEMORY_GB``, 48 GB, the base route's peak) and fails
without it, and ``make signoff`` then judges the base layout and says so in its summary. When the
repair changes no net, the stage keeps the routed wiring and writes its database at once.

Clock-gate enables
==================

The first front-end run with all of the fixes above (commit ``1cfdbdd``: synthesis, floorplan and
placement at ``ce698de``, the tree and global route at ``1cfdbdd``) ended the tree stage at
-111.4 ps after repair (-296.9 ps before), with the worst endpoint the enable of the tone-ingest
input gate::

   tone_valid (in)                           823.6
   place14537/Y (BUFx12f_ASAP7_75t_SL)        979.2
   _236527_/Y (AND2x4_ASAP7_75t_SL)          1062.7
   wire16298/Y (BUFx16f_ASAP7_75t_SL)        1217.5
   u_tone_ingest.u_input_gate.u_icg/ENA      1249.2   required 1142.4   slack -106.8

The input delay of ``tone_valid`` takes 360 ps from the mean clock arrival, and the gate is clocked
137 ps before it. Now that synthesis keeps the copies that the RTL makes of the ingest registers,
the gate's registers spread across the die, and the tree stage split it into eight clones, up to
x = 272 µm. The enable's AND gate was placed among them, so even the clone beside the pin got
430 ps of enable wire. The tree stage now keeps a gate whole when its enable comes from an input
port through a few gates (seven gates in this netlist: ``tone_valid``, ``bus_in_valid``,
``job_valid``, ``est_req_valid``, ``result_ready`` and ``paddr``), so that the gate stays by its
enable's logic and the tree carries the gated clock to the registers. On the same placement:

==========================================  ======================  ======================
Tree stage, closure_01's placement          Gates split             Port-fed gates whole
==========================================  ======================  ======================
Setup at SS after repair, flow (ps)         -111.4                  +3.3
Hold at FF after repair, flow (ps)          +15.0                   +15.0
Setup and hold, reloaded (ps)               not read                +5.2, +11.0
Hold buffers                                2,750                   3,144
Slew and load misses at SS                  not read                0
==========================================  ======================  ======================

The global route of the first tree gave 0 overflow and 27.4% usage (signoff_02: 28.9%). M5 to M7
kept their capacity under the new grid (1,309,530, 976,083 and 1,080,158 against 1,309,530,
976,083 and 1,081,061 in signoff_02).

A first round of the ECO now repairs by Vt swaps alone, which keep every wire: the L, R and SL
flavours of each of the 212 cells used have equal footprints and pin shapes (2,652 pin pairs
compared), and the changed-net test compares pin shapes instead of cell names. Setup is repaired
by ``repair_timing -sequence vt_swap``, and fast-corner hold misses by slowing the cells on their
paths one flavour where setup keeps its margin. If this round meets every margin, nothing is routed
again. On signoff_02's database it took setup from -27.2 ps to +6.1 ps with 18 swaps, but hold at
FF only from -18.8 ps to -14.3 ps (147 swaps) and it left 1,984 pins within 20% of the slew
limit, so the full repair followed and the stage stopped at the memory check. The hold misses left
are input ports through one input buffer (``tone_data[15]`` to ``u_tone_ingest.wr_data[15]``),
under the flow's constraints, which take the inputs' early arrival 15 ps before sign-off's, plus
the ECO's 10 ps margin; only inserted delay covers them.

Front end with all fixes
========================

Synthesis, floorplan and placement ran at commit ``ce698de`` (RTL of ``27e5e0b``) in a clean
clone, and the tree and global route at ``a05a523`` on that placement, with 8 threads:

===========================  ==============================  ==============================
Stage                        signoff_02                      closure_01
===========================  ==============================  ==============================
Synthesis                    135,301 cells, 18,799 flops     19,246 flops kept by name
Floorplan                    derived outline, 52.8%          adopted outline, 53.1%
Placement (global)           15 min                          15 min
Tree: setup, hold (flow)     -12.2, -7.55 ps                 +3.3, +15.0 ps
Tree: hold buffers           11,218                          3,144
Tree stage time              17 min 48 s                     10 min 4 s
Global route overflow        0, 28.9% used                   0, 27.4% used
Global route: setup, hold    +0.6, +15.0 ps (flow)           +5.2, +10.8 ps (reloaded)
Hold buffers in all          11,706                          3,384
Cells after global route     152,390                         151,455
===========================  ==============================  ==============================

signoff's rtl item on the global-route database of this run (``files.odb`` pointed at it in a
scratch copy of the configuration) passed all six of its items in 179 s: 20,011 of 20,011
registers' next states, 424 of 424 outputs, 19,245 registers' clocks and resets and 675 macro
inputs proved equal to the RTL, compared with ``scan_en`` at 0.

Global route's repair did not reach the 30 ps setup margin (139 endpoints under it, RSZ-0062),
so the margin was met only in part. Detailed routing started from this database on 12 threads.

Detailed route
==============

Detailed routing of the new front end ran from the global-route database on 12 threads and
converged to no violation in eight passes, in 2 h 35 min with pin access, against 2 h 10 min for
signoff_02. The antenna check after it found no violation. Each pass that matters ended with
fewer violations than signoff_02's:

==========================  ======================  ============================
Pass                        signoff_02              closure_01
==========================  ======================  ============================
First (0th)                 36,381                  33,647 (39 min)
1st                         4,158                   3,564 (62 min)
2nd                         2,570                   1,867 (28 min)
3rd                         70                      56 (13 min)
4th to 7th                  11, 8, 8, 0             3, 3, 0 and done
==========================  ======================  ============================

The router's memory reached 47.7 GB in its own figure (48.8 GB peak resident in ``time -v``)
within the first pass, the whole of the machine's memory, and about 20 GB more went to swap,
which slowed the 1st pass. Fewer hold buffers did not bring the peak down. The new grid has
995,000 V8 cuts and 170,000 V7 cuts against 60,000 and 45,000 before, out of 6.4 million supply
cuts in all (4.65 million of them V1 on the rails, as before); whether the router's memory
follows them was not measured. The router therefore still needs swap on a 48 GB machine, and
bringing its peak under the machine's memory stays open.

The flow's final stage then filled the layout and extracted it with OpenRCX (``6_final.spef``).
Timing that extraction with sign-off's functional constraints (``scan_en`` held at 0, no flow
margins), both corners in one session, gives:

==================  ==========  ==========
Corner              Setup (ps)  Hold (ps)
==================  ==========  ==========
slow                +20.8       +30.2
fast                +225.8      +9.2
==================  ==========  ==========

The worst setup endpoint is ``u_dmrs_estimator.estimate_rows[127]``, the worst hold endpoint
``u_tone_ingest.g_resolve[0].g_piece[2].value[0]``, and no pin is over the slew limit at the slow
corner. These are the project's own figures on the flow's extraction, not sign-off's: ``signoff``
extracts again with its own via resistances, and in run signoff_02 it was not compared with the
flow's extraction. The flow's final report also ran its own static drop, with vectorless activity
at the slow corner (263 mW) and every M9 strap as a feed: 34.1 mV (5.42%), against 40.0 mV (6.35%)
at 272 mW in signoff_02. It is not the sign-off feed or workload, and it is listed here as read.

Not run in this round: ``signoff`` on the new layout, its GDS, the ECO on it and the own checks on
it. The picture is the routed database, drawn by ``make flow-picture``.

.. image:: closure_01_routed.png
   :width: 100%

