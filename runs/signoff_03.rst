=====================================================================
Run signoff_03: sign-off of the closure fixes, and its re-run signoff_04
=====================================================================

Run signoff_03 is ``make signoff`` on the layout of run closure_01, which carries every fix of the
closure round. It gives SIGNOFF FAIL with one class of real misses left, the clock tree below the
tone-ingest input gate (clock slew at TT and port skew at every corner). Setup, hold, slew, IR drop
and the RTL check, which failed in run signoff_02, pass. Run signoff_04 is the same command at a
later commit, with the committed views and pending rows renewed from signoff_03 and the ECO stage
able to keep a Vt-only round.

.. image:: signoff_03_final.png

How the layout was built
========================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran in a clean clone of commit ``057b1ab``.
Its build folder was seeded with the stage results of run closure_01: synthesis to global
placement from that run's clone at ``1cfdbdd``, the tree, global route, detailed route and fill from
its clone at ``4896b31`` with ``flow/cts_pre.tcl`` as committed later in ``a05a523``. Every file
that those stages read has the same content at ``057b1ab``: ``git diff`` between the three commits
touches only the ``ci`` variant's placer step limit (not read by the ``base`` variant),
``flow/eco.tcl``, the pending rows and documents. The results were dated in their stage order, so
that make kept them, and the run itself made the GDS, the ECO stage, the hand-off views, the own
checks and ``signoff``.

closure_01 ran its stages at different thread counts: synthesis to placement and global route on
8 threads, the tree on 6 and detailed routing on 12. The seeded results lacked the scan chain
report that the tree stage writes. The tree stage was therefore run again at ``057b1ab`` from the
seeded placement on 6 threads: its database was byte-identical to the seeded one, and its chain
report was taken.

A run from an empty build folder at 12 threads was started beside it and stopped at placement, to
free the machine. Its synthesis netlist and first floorplan database were byte-identical to
closure_01's, but the macro step's database differed in 165 bytes, and a second run of that step on
8 threads differed from both. The cause is in the project's scripts: ``flow/macros.tcl`` sorts the
bus fences' members, and ``flow/scan_stitch.tcl`` the nets to delete, by their object handles,
which are addresses, so the order of group members and of object numbers changes from run to run.
A layout therefore does not repeat bit for bit from an empty build folder, and whether the routed
result differs beyond numbering has not been measured. This is open (sort by name).

Steps
=====

============  ======  ===========  =========================================================
Step          Status  Time (min)   Note
============  ======  ===========  =========================================================
flow          pass    2            GDS merge only; the other stages were kept
eco           fail    6            stopped at its memory check (47 GB machine, 48 GB asked)
picture       pass    0
handoff       pass    7            views differ from the committed ones (signoff_02's)
floorplan     pass    2
xprop         pass    0
gating        pass    0
vt            pass    0            11.52% SLVT of 145,179 cells
power         pass    17
scan          pass    3
isolation     pass    1
signoff       fail    58           beside the own checks
============  ======  ===========  =========================================================

The verdict::

   SIGNOFF FAIL belay_ssd (not signed off): 25 passed; failed: ir, slack, clocks, electrical,
   rebuilt; not applicable: frozen, antenna, levels, record

Four of the five failed checks failed only on their own pending row, which nothing failed under
any more (``ir``, ``slack``, ``electrical``), or on the committed views, which came from
signoff_02's layout (``rebuilt``). The real misses are in ``clocks``::

   fail port_skew/func/SS/clk: 0.0981 ns (at most 0.04521), u_tone_ingest.wr_data[4]$_DFF_P_/CLK
        at 0.4983, mean 0.4002; 64 of 887 port registers over
   fail slew/func/TT: 130.95 ps (at most 60), u_tone_ingest.wr_data[4]$_DFF_P_/CLK; 51 of 19246 pins over
   fail port_skew/func/TT/clk: 0.083453 ns (at most 0.04521), ...; 50 of 887 port registers over
   fail port_skew/func/FF/clk: 0.076389 ns (at most 0.04521), ...; 50 of 887 port registers over
   fail slew/shift/TT: 130.95 ps (at most 60), ...; 51 of 19246 pins over

The classes of signoff_02
=========================

All figures are ``signoff``'s (signoff_02 at ``22fe069``/``3a200b0``, signoff_03 at ``057b1ab``).

======================================  ============================  ============================
Item                                    signoff_02                    signoff_03
======================================  ============================  ============================
Setup, ``func`` at SS                   -27.2 ps (28 endpoints)       +20.8 ps
Setup at TT and FF                      +137.5 and +192.8 ps          +163.3 and +217.2 ps
Hold at SS, TT, FF                      +8.4, +4.8, -0.5 ps           +30.2, +18.4, +9.2 ps
Slew over 0.32 ns (SS, TT, FF)          167, 10, 15 pins              0, 0, 0 (worst 0.307 ns, FF)
IR drop VDD, VSS (at most 3%)           7.58%, 7.66%                  0.93%, 0.91% (6.5 mV)
RTL check                               3,499 of 19,857 differ        pass
Power at TT, full load                  120.6 mW (SRAMs 55.1)         92.6 mW (SRAMs 28.1)
Clock slew at TT (at most 60 ps)        pass                          130.95 ps, 51 pins
Port skew of ``clk`` (at most 45.2 ps)  pass                          98.1 ps at SS, 64 registers
Clock skew, latency at SS               81.9 ps, 403.3 ps             118.0 ps, 400.2 ps
Wire length                             1,076,161 um                  1,020,380 um
Placed cells                            153,396                       145,179
DRC, LVS, routing                       pass                          pass
======================================  ============================  ============================

The SRAM power now agrees with the own power check (3.13 mW an SRAM in ``signoff``, 3.104 mW from
Liberty in ``make check-power``), since the limits no longer add a figure on top.

The new miss: the tone-ingest input gate
========================================

Cause, read on the final database with the sign-off constraints at SS (a scratch session, not a
project check): run closure_01 kept ``u_tone_ingest.u_input_gate`` whole, since its enable comes
from ``tone_valid`` (``flow/cts_pre.tcl``). Its 82 registers, the write data and address towards
the eight tone banks, lie between x = 7 and 272 um, and the tree builder gave them one subtree of an
ICGx1 and four buffer levels whose leaf nets span up to 160 um::

   gate clock pin 319.7 ps, registers 474.5 to 531.7 ps, mean of all registers 400.2 ps,
   enable setup slack +116.8 ps

The registers of every other gate arrive at most 51.6 ps after the mean. The kept-whole gate fixed the
enable's timing (-107 ps at the tree stage when its clones stood beside their registers, run
closure_01) and moved the cost into the clock. The fix goes to the tree stage (section "Tree stage
fix" below) and needs a new full run.

The ECO stage
=============

The stage read the extraction at both corners. Its Vt round slowed two input buffers (``input393``
and ``input399``, L to R) for the fast-corner hold of ``tone_data`` inputs in the flow's own
constraints, which ask for 15 ps more than sign-off's: FF hold in that view went from -1.4 to
+0.3 ps. 299 pins stayed within 20% of the slew limit, so the stage went on to a repair of nets,
whose detailed route needs more memory than the machine has, and it stopped at its memory check.
``make signoff`` then judged the base layout.

``flow/eco.tcl`` now decides before that repair: on a machine with less memory than
``ECO_ROUTE_MEMORY_GB``, the Vt round's result, which changes no wire, is kept and judged. On
signoff_03's database the stage then wrote the ECO variant in 6 minutes, and its final report and
GDS followed; the hand-off views of that variant are byte-identical to the base layout's.

Router memory
=============

Detailed routing of closure_01 grew from 4.5 GB after pin access to 33 GB a fifth of the way into
its first pass, and reached the machine's 47 GB at the end of it. The router is built statically
with glibc's allocator, so one arena for each thread keeps freed memory. A trial on closure_01's
global-route database with ``MALLOC_ARENA_MAX=2`` and 12 threads took 40 minutes for pin access
(3 h 18 min of CPU) against 4 minutes (49 min of CPU) in closure_01, at the same 2.3 GB; its
watcher stopped it before the first pass, so its effect on the peak was not measured. A limit that
slows pin access tenfold is no fix. The peak stays open.

Tree stage fix: attempts
========================

Each attempt ran the tree stage, or placement and the tree, on closure_01's saved databases in a
scratch clone, and was judged there. Attempt E is in the flow; the others are not.

A. Clones beside the gate. ``flow/cts_pre.tcl`` split the input gate by tile like the other gates,
   but left the seven clones at the gate, where the enable's logic is. The tree builder then moved
   the gate and each clone with more than one register to the centre of its registers (it had
   moved the kept-whole gate of closure_01 from (257.9, 120.2) to (139.7, 115.3) um as well). The
   three clones with one register each were skipped by the tree builder (CTS-0041) and lost
   their clock pin, and the scan re-stitch stopped on their registers (FLW-0052). Rejected.

B. Kept whole, gate clocked earlier. ``flow/clock_balance.tcl`` moved the clock pin of a late gate
   whose enable comes from a port up the tree, here two levels for 93.7 ps of the 90.7 ps by which
   its registers were late. The enable's setup slack before repair went from -95.2 to -173.8 ps,
   and the tree stage ended at -72.3 ps setup after repair (RSZ-0062). The enable's logic stands
   250 um east of the ``tone_valid`` pin, beside ``u_tone_ingest.ready_flag``, so the port's
   path crosses the die before it reaches the gate. Rejected.

C. The input stage held in the ingest strip. ``flow/macros.tcl`` put the gate, its 82 registers,
   the enable's logic up to four gates back and ``ready_flag`` (87 cells) in an inclusive region
   of the 10 um strip between the west edge and the tone banks, beside the tone pins, with B's
   earlier gate clock. Global placement diverged (GPL-0307) with the stock step limit.
   Placement diverged again with the step limit of 1.02 that the ``ci`` variant takes. Rejected
   for now: the region's size and kind (inclusive, 10 um wide) are the next thing to vary, at
   placement.

D. The input stage moved into the ingest strip before the tree. ``flow/cts_pre.tcl`` moved the
   same cells (92 by then, the placement buffers of the enable's paths included) from closure_01's
   placement into the strip and legalized them, with B's earlier gate clock. The gate's registers
   came 30.6 ps after the target instead of 90.7 ps, and B moved the gate up one level. But the
   enable's logic is shared: ``job_ready``, ``tone_ready``, the job queue gate's enable and the
   sequencer's state, which it also feeds, moved west with it, and the tree stage ended at
   -127.9 ps setup after repair (``job_ready`` -170.2 ps, ``tone_ready`` -156.4 ps in a re-timing
   of its database). Rejected.

E. The registers gathered beside the gate. ``flow/ingest_move.tcl``, sourced by
   ``flow/cts_pre.tcl`` before the tree, moves only the 82 registers that the input gate clocks to
   the gate, which placement had put beside the enable's logic at (257.9, 120.2) um, and legalizes
   them there; B's earlier gate clock stays in ``flow/clock_balance.tcl``, and on this placement it
   moved only the symbol bus's input gate (38.3 ps late, one level, 48.1 ps). The registers' data
   nets to the ``tone_data`` pins and to the banks grow, and those paths have the period's time.
   Judged on closure_01's placement (8 threads, then global route on 8):

   ===============================================  ======================  ======================
   Tree stage and global route                      closure_01              Attempt E
   ===============================================  ======================  ======================
   Setup after the tree's repair (flow, SS)         +3.3 ps                 +30.6 ps
   Hold after the tree's repair (flow, FF)          +15.0 ps                +15.0 ps
   Hold buffers at the tree                         3,144                   1,846
   Tone-ingest registers, arrival at SS             446.3 to 573.0 ps       445.3 to 474.8 ps
   Mean arrival of all registers at SS              432.6 ps                429.9 ps
   Clock pins over 60 ps of slew at SS              59 (worst 159.0 ps)     0 (worst 45.2 ps)
   Global route overflow, usage                     0, 27.4%                0, 28.4%
   Setup and hold at global route, re-timed         +5.2 ps, +10.8 ps       +31.6 ps, +14.0 ps
   Hold buffers in all, cells                       3,384, 151,455          2,448, 151,212
   ===============================================  ======================  ======================

   The arrivals and slews are read with placement parasitics at SS by a scratch script (not a
   project check), so they stand until extraction; the clock slew limit is sign-off's at TT, where
   slews are lower. The latest tone-ingest register lies 44.9 ps after the mean against a limit of
   45.2 ps at this estimate, which leaves no margin: the next full run decides. Taken into the
   flow.

The class stays in ``signoff/pending`` with signoff_03's figures until a full run with attempt E
judges it. The attempts show where its cause lay: the enable's logic and the registers that the
gate clocks were placed on opposite sides of the die, so that either the gate clock or the enable
had to cross it. A and B kept that placement; C and D moved the enable's side, which is shared;
E moves the registers, which only the gate clocks.

Run signoff_04
==============

At commit ``4815e96`` the views were renewed from signoff_03's hand-off build, the pending rows of
the classes that signoff_03 passed were removed and the clock rows added, and ``flow/eco.tcl``
keeps a Vt-only round on this machine. ``git pull`` in the same clone brought these commits, none
of which a layout stage reads, and ``SIGNOFF_RECORD=--record make signoff THREADS=8`` ran again:

============  ======  ===========  =========================================================
Step          Status  Time (min)   Note
============  ======  ===========  =========================================================
flow          pass    1            GDS merge only
eco           pass    15           Vt round kept: ``input393`` and ``input399`` L to R; final
                                   report, extraction and GDS of the ``eco`` variant
picture       pass    0
handoff       pass    7            views equal to the committed ones
floorplan     pass    1
xprop         pass    0
gating        pass    0            99.01% of flops gated
vt            pass    0            11.52% SLVT of 145,179 cells
power         pass    15           idle 8.34%, one antenna 65.38%
scan          pass    3            16 chains shift through their length
isolation     pass    0
signoff       pass    50           verdict OPEN
============  ======  ===========  =========================================================

::

   SIGNOFF OPEN belay_ssd (not signed off): 29 passed; open: clocks; not applicable: frozen,
   antenna, levels, record
   make signoff: every step passed

The ECO variant's two swaps changed no ``signoff`` figure at the printed precision, and its
hand-off views are byte-identical to the base layout's. ``--record`` left ``runs/signoff.csv`` as
signoff_03 had written it.

Power of the three workloads (``make check-power``, ECO variant's final netlist, extracted
parasitics, TT, 0.70 V, 25 C)::

   Workload     Window (ns)      Annotated  Total (mW)  Cells (mW)  SRAMs (mW)     Ratio  Limit
   workload     233 to 16912       100.00%     93.8971     65.8588     28.0383   100.00%
   one_antenna  233 to 10416       100.00%     71.1042     43.0577     28.0465    65.38%    70%
   idle         233 to 5726        100.00%     33.4269      5.4917     27.9352     8.34%    15%
   SRAM Liberty: 1.345 pJ a clock edge and 0.1289 mW leakage give 3.1039 mW for each SRAM

``signoff`` reads 92.55 mW for full load with 28.15 mW in the SRAMs; the own check's 93.90 mW
differs by 1.5%, all of it in the standard cells (65.86 against 64.40 mW), and the SRAMs agree to
0.4%. The standard-cell difference was not traced further.

Repeatability
=============

The two sorts that ordered objects by address were replaced after these runs: ``flow/macros.tcl``
now takes the bus fences' members in the order of their names, and ``flow/scan_stitch.tcl``
deletes the old scan-out nets in the order of the chains. Two runs of the floorplan stage from
closure_01's synthesis database then gave byte-identical databases, and so did two runs of the
first global placement step, which stitches the chains, from that floorplan (8 threads each). The change alters the
floorplan database's member order against closure_01's, so the next full run rebuilds the layout
from the floorplan; signoff_03 and signoff_04 judged closure_01's layout.
