===============================
Belay-SSD integration notes
===============================

Belay-SSD is delivered as one flat hard block, ``belay_ssd``, of 329.40 µm by 165.78 µm with nine
SRAM macros inside. It sits in the slot between the FFT engine to the west and the PDSCH
estimator to the east, and it carries the FFT engine's symbol bus between them. The ports and
their behavior are specified in *Belay-SSD interface*, and this note gives what you must provide
around the block and what you get with it. Figures come from run signoff_06 unless another run
is named. Run signoff_06 judged the layout of run release_01 (its ECO variant), and release 1.0's
views, in ``views/`` at its release commit ``7c73319``, come from it (section "Delivered views"
says what ``views/`` on ``main`` holds). The release run of Release 1.0, run release_02, rebuilt
that layout from an empty build folder and gave the same figures and the same views.

The block is **signed off**: run signoff_06 gives SIGNOFF PASS, and so does the release run's
sign-off with ``--release``. Section "What is signed off" says what that covers and what it does
not.


Clocks
======

You provide two clocks:

- ``clk`` at 1105.92 MHz (904.2 ps) for the core and all interfaces except APB and scan,
- ``pclk`` at 100 MHz, asynchronous to ``clk``, for APB4. Its period must not exceed 28 ``clk``
  periods (25 ns), or a core reset can leave the core on a stale configuration copy
  (*Belay-SSD interface*, section "Resets").

In scan shift mode both clocks run at 10 ns with ``scan_en`` at 1. Both clock pins are on the
south edge.

Insertion delay
---------------

The block has its own clock trees. The insertion delay below is the mean arrival of the clock
at the block's registers, measured from the clock pin as the midpoint of the early and late
arrival with 5% OCV. Your tree must balance to it, so that the registers that launch and capture
the block's ports see the same edge as the block's registers. Give it to your tree builder as
the insertion delay of each clock pin of the block.

=====  ============  ============  ============
Clock  SS (ps)       TT (ps)       FF (ps)
=====  ============  ============  ============
clk    407.3         301.5         241.1
pclk   169.4         124.9         99.5
=====  ============  ============  ============

The figures are the same in ``func`` and ``shift``. The clock tree of ``clk`` has a skew of
82.7 ps over all its registers at SS. The registers on port paths lie closer to the mean, and the
largest offset of a port register from it is:

=====  ==============  ============  ============  ============  ===============
Clock  Port registers  SS (ps)       TT (ps)       FF (ps)       Limit (ps)
=====  ==============  ============  ============  ============  ===============
clk    887             26.6          20.1          16.9          45.2
pclk   46              73.5          53.3          42.0          500
=====  ==============  ============  ============  ============  ===============

The limit is 5% of the clock period, and every port register lies within it at every corner.
The tone-ingest input registers, which run signoff_04 clocked up to 98 ps after the mean, are
gathered beside their clock gate before the tree is built. The Liberty models carry the clock
network inside their arcs and take no source latency, so your tree adds its own.


Resets
======

The resets ``rst_n`` and ``presetn`` are active low and may be asserted asynchronously. Each is
synchronized inside the block in its domain and then used synchronously, so its clock must run
while it is low. Hold each one low for at least four cycles of its own clock. The reset is in
force from the second rising edge of the domain's clock after the pin falls until the second
rising edge after the pin rises.

Either reset can be asserted alone:

- A core reset alone (``rst_n``) stops tone ingest and all jobs, and restarts ingest at RE 0 of
  slot 0 with both slots free. The job queue, the jobs in flight, the result words not yet taken
  and the pending estimate reads are lost. The estimate bank keeps its words, apart from those
  that a cut DMRS estimate pass had rewritten. The symbol bus, the APB registers and ``pready``
  are not affected. After the reset the core takes a copy of the configuration by
  itself and keeps ``job_ready`` low until the copy arrives.
- An APB reset alone (``presetn``) returns THRESHOLD and SEGMENT to their reset values and holds
  ``pready``, ``prdata`` and ``pslverr`` at 0. The core keeps its configuration copy until the
  next apply job, and the core ports are not affected.

*Belay-SSD interface*, section "Resets", gives each port and state in both cases.

The tone port carries no occasion marker, and a core reset restarts ingest at RE 0 of slot 0.
Whenever you assert ``rst_n``, the tone source must also restart at an occasion boundary, so
that the first beat accepted after the reset is RE 0 of an occasion. The jobs and results lost
by the reset must be sent again.


Port timing
===========

The budgets below are the delays outside the block. They count from the clock arrival at the
block's register nearest the mean arrival (section "Insertion delay"), not from the clock pin. An input budget is
the latest time after that edge at which the signal may arrive at the pin, and an output budget
is the time that your capturing path needs before the next edge. The minimum delay outside the
block is taken as 0 for all ports. The block's timing assumes a ``BUFx4_ASAP7_75t_L`` driving
each input and a 5 fF load on each output.

==================  =================  ======  ============  =============
Interface           Ports              Edge    Input         Output
==================  =================  ======  ============  =============
Tone ingest         ``tone_*``         west    360 ps        360 ps
Symbol bus in       ``bus_in_*``       west    360 ps
Symbol bus out      ``bus_out_*``      east                  450 ps
Estimate port       ``est_*``          east    400 ps        450 ps
Jobs                ``job_*``          north   450 ps        450 ps
Results             ``result_*``       north   400 ps        400 ps
APB4                ``p*``             south   4 ns          4 ns
Scan, ``shift``     ``scan_*``         south   4 ns          4 ns
==================  =================  ======  ============  =============

APB budgets are against ``pclk``. In ``shift`` every port has 4 ns against its clock. The symbol
bus pins take the lowest 20 µm of the west and east edges, on M4 and M6. The job pins lie between
x = 177 µm and 245 µm and the result pins between 246 µm and 322 µm on the north edge.

The reset pins and the crossings between ``clk`` and ``pclk`` are bounded to one ``clk`` period
with ``set_max_delay -ignore_clock_latency`` and carry no hold check. Your paths to ``rst_n`` and
``presetn`` need no timing relation to either clock.


Symbol bus
==========

The bus passes through the block with a latency of exactly two ``clk`` cycles. A beat sampled on
``bus_in_valid`` and ``bus_in_data`` at rising edge n is sampled on ``bus_out_valid`` and
``bus_out_data`` at edge n + 2. The pipe has no backpressure and no reset, and both neighbors
build on its fixed latency. A core reset does not interrupt it, and beats presented before,
during and after a reset all appear two cycles later.

At power-up the pipe clears itself. Drive ``bus_in_valid`` to a known value from power-up, and
``bus_out_valid`` is known once ``clk`` has run for two cycles. ``bus_out_data`` is meaningful
only while ``bus_out_valid`` is 1, and it holds its last word otherwise.


Power and IR drop
=================

The block's supply pins are VDD and VSS on M9, and its mesh uses M8 and M9. Signals inside the
block use M2 to M7, and no signal goes above M7. The block is held to a static IR drop of at
most 3% per rail, measured from its M9 pins at its full-load power with each SRAM at its Liberty
power (about 3 mW). The drop in the chip grid up to those pins comes on top of it, because the
two drops add. When you share out the chip's IR-drop limit, give the block its 3% and keep the
chip grid's drop at the block pins within the remainder.

The power of the three testbench workloads, on the final netlist with extracted parasitics at
the typical corner (TT, 0.70 V, 25 °C), is:

==============  ============  ===============  ============  ====================
Workload        Total (mW)    Standard cells   SRAMs (mW)    Cells against full
                              (mW)                           load
==============  ============  ===============  ============  ====================
Full load       94.0          66.0             28.0
One antenna     71.2          43.2             28.0          65.4% (at most 70%)
Idle            33.5          5.5              27.9          8.4% (at most 15%)
==============  ============  ===============  ============  ====================

The SRAM clocks run on the free ``clk``, so each SRAM draws about 3.1 mW in every workload,
idle included. ``make check-power`` writes these figures with the window of each workload
(run signoff_06, on the ECO variant's final netlist and extraction): full load from 233 to
16,912 ns, one antenna to 10,416 ns and idle to 5,726 ns, with every pin annotated. ``signoff``'s
own power figure for full load, over the same window, is 94.07 mW, with 28.15 mW in the SRAMs.

Supply feed
-----------

The block is fed from flip-chip bumps above it. Provide bumps on a 50 µm square array centred on
the die, VDD and VSS on alternate sites in a checkerboard: 7 by 3 sites, 11 VDD and 10 VSS, the
first (VDD) at (14.70, 32.89) µm from the die's lower-left corner. Each bump needs a 16 µm square
pad above the block, connected to every M9 strap of its net under it. The M9 straps are 3.0 µm
wide with one VDD and one VSS strap in each 8.0 µm, so each pad lands on two straps of its own
net. The IR drop figure holds for this feed only, and a pad that misses its straps, a sparser
array or a smaller pad raises the drop.

At the full-load workload the block draws 94.07 mW in run signoff_06's sign-off figure, or
134 mA on each rail at 0.7 V, and ``signoff`` reads a static drop of 0.93% on VDD (6.5 mV) and 0.90% on VSS (6.3 mV) with this feed. Most of the current enters near the tone banks in the
north-west. The project's own estimate (``scripts/estimate_ir.tcl``) put the busiest bumps at
about 33 mA (VDD at (64.70, 82.89) µm) and 38 mA (VSS at (64.70, 132.89) µm), and the quietest at
3 to 5 mA, on signoff_02's placement at the 120.6 mW that signoff_02 then read; the current run's
bump currents were not computed.


Scan
====

The block has full scan with synchronous resets, in 16 chains whose flops are chosen by location
and ordered along the clock tree. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. A chain does not mix ``clk`` and ``pclk`` flops and needs
no lockup latch, and no chain ends on the first stage of a synchronizer.

The lengths below are those of run signoff_06.

==================  ========  ==============  ===================================
Chains              Clock     Length (flops)  Ports
==================  ========  ==============  ===================================
2, 5, 8, 11, 14     ``clk``   1,279           ``scan_in[n]``, ``scan_out[n]``
other 0 to 13       ``clk``   1,278           ``scan_in[n]``, ``scan_out[n]``
15                  ``pclk``  71              ``scan_in[15]``, ``scan_out[15]``
==================  ========  ==============  ===================================

The scan flops (19,246 in run signoff_06) have an inverted output only, and each flop's QN feeds the next one's SI,
so the data invert at every flop. A chain of odd length returns its input inverted at
``scan_out``. The flow writes the order of each chain to ``scan_chains.txt`` beside the final
database.

Hold ``scan_en`` at 0 in functional mode, where the scan inputs are blocked and ``scan_out``
shows the state of a functional register. In ``shift`` ``scan_en`` is 1, which also opens every
clock gate. The shift constraints run both clocks at 10 ns and give every port, scan ports
included, 4 ns outside the block against its clock's mean arrival. ``scan_out`` carries no setup
check in ``func``, because it is read only in shift.


Constant and unread ports
=========================

These ports have no function in the netlist. Sign-off lists them as allowed:

=======================  ==========  ====================================================
Port                     Kind        Reason
=======================  ==========  ====================================================
``prdata[25]``,          constant 0  no register sets these bits (ID is 0x55D0_0100, and
``prdata[27]``,                      unused bits of the other registers read as 0)
``prdata[29]``,
``prdata[31]``
``result_data[40]``      constant 0  no result word type has a field in bit 40
``pprot[2:0]``           unread      APB protection is ignored
``pstrb[3:2]``,          unread      the read-write registers hold bits 15:0 at most
``pwdata[31:16]``
=======================  ==========  ====================================================

Tie the unread inputs to any level and leave the constant outputs open or unused.


Delivered views
===============

``make handoff`` writes the hand-off views of the routed block to ``build/handoff/``, with a
SHA256SUMS file. The text views are also kept in the repository under ``views/``.

====================================  ============================================  ===========
File                                  View                                          In views/
====================================  ============================================  ===========
``belay_ssd.gds``                     GDS of the routed block                       no
``belay_ssd.lef``                     LEF abstract with pins and obstructions       yes
``belay_ssd_slow.lib``,               Liberty timing models at SS and FF            yes
``belay_ssd_fast.lib``
``belay_ssd.v``                       final netlist                                 no
``belay_ssd.spef``                    extracted parasitics                          no
``belay_ssd_func_slow.sdc``,          stand-alone constraints of ``func``, one      yes
``belay_ssd_func_fast.sdc``           file for each corner
``belay_ssd_shift_slow.sdc``,         stand-alone constraints of ``shift``, one     yes
``belay_ssd_shift_fast.sdc``          file for each corner
====================================  ============================================  ===========

Each Liberty model is written in a session with its corner alone, from the stand-alone
functional constraints without the input driving cells, and with the clock source latency set
to zero.

The committed constraints count the port budgets from the register nearest the mean clock
arrival, which a procedure of the sign-off tool finds and names as the reference pin of each
delay. The stand-alone constraints are written by ``flow/handoff_sdc.tcl``, which runs that
procedure on the final database at the file's corner and writes the early and late clock arrival
at that register into the file as numbers (``early(clk)``, ``late(clk)``, ``early(pclk)`` and
``late(pclk)``, in ps). Every ``-max`` delay counts from the late arrival and every ``-min``
delay from the early one, as the reference pin does. Each file needs no other, so read the one of
the corner that you time. Both modes take the arrivals measured with the functional
constraints, because the tree is the same and every clock gate is open in shift.

Read on run signoff_02's final database at SS, the stand-alone ``func`` constraints gave the worst setup and
hold slack of every port group within 0.1 ps of the committed ones, the path from ``paddr`` to
``prdata`` included. The files keep the flow's ``SCAN_EN_FREE`` branches, which are inactive
unless that variable is set.

Release 1.0's views, in ``views/`` at its release commit ``7c73319``, were built from the ECO
variant's final database of run release_01, and sign-off's ``rebuilt`` check in run signoff_06
holds them equal to the views that its own ``make signoff`` wrote from that database. The release
run release_02 wrote every view again from its own build of the layout, unchanged, and its
``rebuilt`` check passed too. ``views/`` on ``main`` holds release 2.0's views, from run build_06,
whose Liberty models and stand-alone constraints differ from release 1.0's.

The SRAMs have a typical view only, with a 10% derate applied. Timing figures on paths through
them, in the Liberty models and in the sign-off reports alike, are therefore estimates.


What is signed off
==================

Run signoff_06 (``make signoff`` at commit ``1d4e7e8`` on the ECO variant of run release_01's
layout) gives SIGNOFF PASS: every check of the sign-off tool passes in both modes at SS, TT and
FF, and every own check of ``make signoff`` passes, with the pending list empty. Worst figures:
setup +21.5 ps at SS, hold +9.5 ps at FF, slew 0.295 ns (limit 0.32), clock slew 35.4 ps at TT
(limit 60), port registers of ``clk`` within 26.6 ps of the mean (limit 45.2), IR drop 0.93%.

The release run, run release_02 (``make signoff`` with ``--release`` at commit ``7c73319``, from
an empty build folder), gives SIGNOFF PASS with the same figures; its ``faults`` check saw each
own check fail on its planted fault, and its ``record`` check held the figures to run
signoff_06's record.

Not covered by it:

- DRC ran on a sample of 113 of the die's 561 windows of 10 µm, which the sign-off tool draws.
- The SRAMs have a typical view only, with a 10% derate at every corner, so timing and power
  through them are estimates.
- The IR drop figure holds for the bump feed in section "Supply feed" only.
- The release run spanned two working sessions: its first invocation built every stage from the
  empty build folder and was stopped in its sign-off step; the second, in the same clone at the
  same commit with no file changed, kept the stages and gave the verdict. *Belay-SSD release
  notes* say what the release contains.


Release 1.1
===========

Release 1.1 gates the clock of each SRAM with that SRAM's registered chip enable, as a functional
ECO on release 1.0's final database. Nine clock gates stand beside the SRAM clock pins, and
nothing else in the layout moved. The SRAMs then draw clock power only in the cycles in which they
are accessed, which takes the idle workload from 33.5 mW to 6.6 mW. The figures of this section
come from run sram_gating_02 and its sign-off signoff_09 (SIGNOFF PASS), which judged the ECO's
second route. Release 1.1's release run, run release_04 (``make signoff`` at ``e344f13`` from an
empty build folder, its sign-off with ``--release``: SIGNOFF PASS), gave the same figures, and
``make handoff`` in that run wrote the same views as ``views/sram_gating/`` at that commit.

What changes for you
--------------------

- Ports, pins, pin order, outline and the supply pins are those of release 1.0, and the
  ``frozen`` check of the ECO's sign-off holds them equal. The interface is unchanged.
- Each gate takes its clock from the net above the SRAM's leaf buffer, and the ECO script chose
  each gate's drive and Vt flavour so that the SRAM clock arrives no later, and at most 40 ps
  earlier, than in release 1.0. The mean clock arrival that your tree must balance to is:

  =====  ============  ============  ============
  Clock  SS (ps)       TT (ps)       FF (ps)
  =====  ============  ============  ============
  clk    408.0         302.2         241.9
  pclk   169.4         124.9         99.5
  =====  ============  ============  ============

- Power and supply current at 0.7 V, on the ECO's final netlist with its extraction at the
  typical corner, over the same windows as release 1.0 (run sram_gating_02, ``make check-power``).
  SRAM figures rest on the fakeram abstract model and are estimates.

  ==============  ===========  ===========  ===========  ==============  ==============
  Workload        Total (mW)   Cells (mW)   SRAMs (mW)   Current (mA)    Release 1.0
                                                                         total (mW)
  ==============  ===========  ===========  ===========  ==============  ==============
  Full load       78.0         65.9         12.1         111             94.0
  One antenna     56.0         43.1         12.9         80              71.2
  Idle            6.6          5.4          1.2          9               33.5
  ==============  ===========  ===========  ===========  ==============  ==============

- The static IR drop is still judged with each SRAM at 3 mW or more: sign-off adds 3 mW to each
  SRAM's own power, so its full-load figure for the drop is the block's power plus 27 mW (105.0
  mW, about 4.35 mW for each SRAM). With the bump feed of section "Supply feed", sign-off
  signoff_09 read 1.05% on VDD (7.32 mV) and 1.20% on VSS (8.39 mV).
- Hold: sign-off signoff_09 reads +27.3, +13.2 and +0.2 ps of hold slack at SS, TT and FF in both
  modes (release 1.0: +33.4, +21.0 and +9.5 ps). The block meets its hold target with almost no
  margin at FF, so a parent that times the block flat, where hold inside a block can read a few
  picoseconds worse than alone, may see hold misses inside it at FF; time it flat at FF before
  tape-out.
- Scan: each new gate has ``scan_en`` as its test enable, as every other gate of the block. In
  ``shift`` every SRAM clock therefore runs in every cycle, as in release 1.0, and the SRAMs'
  contents are not kept through a scan shift. The gates add no scan flop and no port.

The views of release 1.1 are in ``views/sram_gating/`` at its release commit ``e344f13``, from the
ECO's final database of run sram_gating_02; ``make handoff`` with ``FLOW_VARIANT=sram_gating``,
``HANDOFF_OUT=build/handoff_sram_gating`` and ``HANDOFF_VIEWS=views/sram_gating`` writes them there
and runs only at that commit. Release 1.0's views are in ``views/`` at ``7c73319``.
