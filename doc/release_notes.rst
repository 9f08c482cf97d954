===========================
Belay-SSD release notes
===========================

.. |release_commit| replace:: ``7c73319``

Release 2.0 (in development)
============================

Release 2.0 is not released. It is the next full build: release 1.1's function in ``rtl/``, a new
layout from synthesis, and a flow that routes within a 48 GB machine without swap.

Changes from release 1.1
------------------------

=================================  ============================================================
Item                               Change
=================================  ============================================================
RTL                                Release 1.0's RTL with release 1.1's SRAM clock gating
                                   applied, and a core reset alone made safe for the
                                   configuration handshake and the result port (run bench_03)
Core reset                         The core requests its configuration copy only after the
                                   acknowledge has been low for 63 ``clk`` cycles, takes the
                                   status snapshot only when its request rises, and drops
                                   ``result_valid`` from the first cycle of the reset. Release
                                   1.1 could run on a stale copy after two close core resets, read
                                   STATUS as 0 after a cut apply, and offer a result word in the
                                   first cycle of a reset
Testbench                          The ``core_reset`` run sweeps two close resets, an apply cut
                                   at each cycle, an apply behind two resets and a reset under
                                   waiting result words; every APPLIED word must come more than
                                   three ``pclk`` periods after its apply job. The ``lte`` run
                                   times two runs of six LTE candidates queued back to back
                                   against 96 cycles for each candidate that runs both stages, 65
                                   for each that stops after stage 1, plus 48 (run bench_04); the
                                   specification now gives the wait between the stages as 32
                                   cycles, as measured, not 20 to 30
Clock tree                         The nine SRAM gates are in the netlist from synthesis. The tree
                                   stage sizes each to ICGx4, places it beside its SRAM clock pin
                                   and clocks it by a buffer of its own two levels above the leaf
                                   of the register driving the SRAM's chip enable (run build_02)
Global placement                   Keeps only the second timing iteration's repair
                                   (``GPL_KEEP_OVERFLOW = 0.3``): the first one's buffering of
                                   ``scan_en`` drew a lane's registers across the die (run
                                   build_02)
Scan re-stitch                     The buffers that it leaves without a load are removed at the
                                   start of global route, not in the tree stage's session
Supply grid                        M1 and M2 rails joined every 2.16 µm, M5 straps every 4.32 µm
                                   (run route_memory_01); M6 to M9 and the bump feed unchanged
Detailed routing                   Pinned at 12 threads, started only with the memory it needs free
Timing ECO stage                   Vt swaps and net repairs with no existing cell moved, the
                                   changed nets routed around held wiring, timed again at SS and
                                   FF with every clock sink compared (``flow/eco.tcl``,
                                   ``flow/eco_route.tcl``). A clock net with a register clock
                                   pin over 60 ps is split by a buffer half way to those pins
                                   (run build_06); the result is written before extraction, which
                                   drops the patch rectangles at wire ends (run build_05)
Power check                        The port replay judges ``job_ready`` from its first rise in
                                   both the RTL run and the netlist, which may differ by a
                                   ``pclk`` period with the acknowledge's power-up value
Sign-off configuration             ``signoff/belay_ssd.toml`` judges release 2.0: IR drop with each
                                   SRAM at its own power plus 3 mW, full load at most 79.6 mW
=================================  ============================================================

Status
------

Release 2.0 has no release commit and no release run. Its layout of the current RTL is signed off
on ``main``: run build_06 (``7ec1bdd``) gave SIGNOFF PASS with 30 checks passing (setup +8.5 ps at
SS, hold +10.1 ps at FF, clock slew 51.0 ps at TT, IR 1.53%) and every own check passing (idle
7.20 mW, full load 79.41 mW in total). Its stages up to global route come from run build_04, its
detailed route from run build_05 and its timing ECO, views and sign-off from run build_06, each
with the flow's own commands.

Run build_06's sign-off ran the bench before the LTE timing test of run bench_04 was added. That
test passes on the same RTL in the bench and in the function checks of ``make ci`` (run bench_04),
but ``gatesim`` has not yet run it on the synthesized and final netlists.

Known limitations so far:

- The detailed-route peak misses its 40 GB target: 41.05 GB resident in run build_05, with no
  swap file (39.88 GB in run build_03).
- The integration notes give releases 1.0 and 1.1.
- The ``pclk`` period must not exceed 28 ``clk`` periods (25 ns), or a core reset can leave the
  core on a stale configuration copy. Only the 10 ns ``pclk`` of the testbench was simulated.
- The clock pins of four tone bank clock gates read 68 to 100 ps at TT; sign-off's clock slew
  limit counts register clock pins only.
- From random initial values the decision unit's RTL assertion "candidate pushed while a product
  is running" can fire before the synchronized core reset has a known value (run bench_04).

Release 1.1
===========

Release 1.1 is released at commit ``e344f13``. Its release run, run release_04, ran ``make
signoff`` in a clean clone of that commit with an empty build folder: release 1.0 rebuilt and
signed off (**SIGNOFF PASS**), release 1.1's ECO applied to its final database and release 1.1's
sign-off with ``--release`` giving **SIGNOFF PASS** on ``signoff/belay_ssd_sram_gating.toml``
(32 checks passing), with every own check passing on both results; ``make handoff`` for the ECO
variant followed. Every figure equals sign-off signoff_09's (run sram_gating_02). It gates the clock of each of the nine SRAMs with that SRAM's
registered chip enable, as a functional ECO on release 1.0's final database, so that an SRAM draws
clock power only in the cycles in which it is accessed. Ports, registers, scan chains, latency and
throughput are those of release 1.0, and nothing of release 1.0's layout moved.

Contents
--------

The items below are at ``e344f13``. ``eco/``, ``make eco-rtl``, ``make sram-gating``,
``signoff/belay_ssd_sram_gating.toml`` and ``views/sram_gating/`` exist only there, not on ``main``.

=================================  ============================================================
Item                               Content
=================================  ============================================================
RTL change                         ``eco/sram_gating.patch``, applied by ``make eco-rtl`` to a
                                   copy of ``rtl/``; ``rtl/``, ``tb/`` and ``tests/cases/`` are
                                   release 1.0's and unchanged
ECO scripts                        ``eco/sram_gating.tcl`` (gates, polarity and arrival checks)
                                   and ``eco/sram_gating_route.tcl`` (route of the changed
                                   nets), run by ``make sram-gating``
Sign-off configuration             ``signoff/belay_ssd_sram_gating.toml``, with the locked
                                   limits of release 1.0, a ``[frozen]`` table and the ECO's
                                   own targets
Hand-off views                     ``views/sram_gating/``: LEF, Liberty at SS and FF,
                                   stand-alone constraints of both modes at SS and FF
Run records                        runs sram_gating_01 (route memory) and sram_gating_02 (the
                                   ECO and its sign-off)
=================================  ============================================================

Measured results
----------------

=================================================  ==========================  ==========================
Target (specification)                             Release 1.0 (release_02)    Release 1.1 (release_04)
=================================================  ==========================  ==========================
Setup slack at SS, ``func`` / ``shift`` (ps)       +21.5 / +1,413.7            +21.5 / +1,413.7
Hold slack at SS / TT / FF, both modes (ps)        +33.4 / +21.0 / +9.5        +27.3 / +13.2 / +0.2
Worst slew (limit 0.32 ns)                         0.295 ns                    0.295 ns
Clock-pin slew at TT (limit 60 ps)                 35.4 ps                     35.1 ps
``clk`` port registers from the mean, SS (limit    26.6 ps                     25.8 ps
45.2 ps)
Static IR drop VDD / VSS (limit 3%)                0.93% / 0.90%               1.05% / 1.20%
Full-load power, typical, extracted (own check)    94.00 mW                    78.02 mW
Idle power (own check; 1.1 limit 10 mW)            33.45 mW                    6.57 mW
Idle / one-antenna ratio (limits 15% / 70%)        8.37% / 65.41%              8.21% / 65.39%
Placed cells, cell area                            145,470, 21,427 um²         145,479, 21,430 um²
Router violations, ``drc``, ``lvs``                0, pass, pass               0, pass, pass
Bench occasion (limit 6,400 cycles)                5,992 cycles                5,992 cycles
=================================================  ==========================  ==========================

Release 1.1's figures come from its release run, run release_04 (each equal to sign-off
signoff_09's); release 1.0's from its release run, run release_02 (run release_04 gave the same).

Known limitations
-----------------

- Release 1.1's release sign-off ran inside ``make signoff`` (``SIGNOFF_RECORD_GATING=--release``,
  set when the run was restarted after its flow step), after ``make signoff`` had written the
  views with the script and settings of ``make handoff``; ``make handoff`` ran after it. The
  stand-alone ``signoff run signoff/belay_ssd_sram_gating.toml --release`` after ``make handoff``
  was not run, since that order does not finish within one working session from an empty build
  folder.
- The ECO script's arrival check works on placement estimates; sign-off judges the extracted
  layout.
- The testbench cannot see the gating: a gate with its enable tied high passes every bench run.
  The own power check's idle-total bar and ``equiv`` see it.
- Hold at FF is +0.2 ps, against +9.5 ps in release 1.0: the target is met with almost no
  margin, and a parent timing the block flat at FF may read hold misses inside it. The cause
  (run release_04's record): the clock net from which the gates of banks 0 and 4 take their
  clock was routed again with two more pins, and a leaf clock buffer on it now clocks its
  registers 13.0 ps later at FF; the ECO's arrival check looks at the SRAM clock pins only.
- SRAM power figures rest on the fakeram abstract model and are estimates. The static IR drop is
  judged with 3 mW added to each SRAM's own power.
- Release 1.0's limitations below hold for release 1.1 too, since its layout is release 1.0's.

Release 1.0
===========

Release 1.0 is commit |release_commit|. It hands over the Belay-SSD block, the SSS and PBCH-DMRS
hypothesis detector of the cell searcher, as one flat ASAP7 hard block at 1105.92 MHz with nine
256x64 SRAM macros. Its release run, run release_02, built the layout from an empty build
folder at that commit and judged it with ``signoff run --release``: **SIGNOFF PASS**, 31 checks
passing (``faults`` and ``record`` among them), with every own check passing and the pending list
empty. The figures equal those of run release_01's sign-off signoff_06, whose record
``runs/signoff.csv`` keeps.

Contents
--------

The items below are at |release_commit|.

=================================  ============================================================
Item                               Content
=================================  ============================================================
RTL                                ``rtl/``, frozen at ``22fe069`` with one recorded change
                                   (``27e5e0b``), 16 lanes
Testbench                          ``tb/``, twelve runs, with the full-load, one-antenna and
                                   idle workloads that give the power figures
Reference model and cases          ``model/`` and ``tests/cases/``
Constraints                        ``constraints/``, ``func`` and ``shift`` modes
Layout flow                        ``flow/``, synthesis to GDS with the ECO stage
Sign-off configuration             ``signoff/``, with an empty pending list
Own checks                         ``scripts/``: floorplan, scan shift, clock gating, SLVT share,
                                   power ratios, operand isolation, four-state reset run
Documents                          specification, interface, integration notes, design review
Run records                        ``runs/``, up to run release_01 at the release commit;
                                   the record of the release run, run release_02, is in the
                                   commits after it
Hand-off views                     ``views/`` at |release_commit|: LEF, Liberty at SS and FF,
                                   stand-alone constraints of both modes at SS and FF, from run
                                   release_01, rebuilt unchanged by run release_02. ``views/``
                                   on ``main`` holds release 2.0's
=================================  ============================================================

GDS, netlist and SPEF are not kept in the repository. ``make handoff`` at |release_commit| writes
them, with the text views, to ``build/handoff/`` from release 1.0's final database, and
*Belay-SSD integration notes*, section "Delivered views", describes every view.

Measured results
----------------

The README's table of targets gives every figure of the release run; each equals run
signoff_06's. The main ones are:

===================================  ===============================  =====================
Target                               Release run (release_02)         Status
===================================  ===============================  =====================
Setup at SS, 904.2 ps                +21.5 ps                         met
Hold at SS, TT and FF                +33.4, +21.0, +9.5 ps            met
Slew at most 0.32 ns                 0 pins over (worst 0.295 ns)     met
Clock slew at TT at most 60 ps       35.4 ps                          met
Port registers within 45.2 ps of     26.6 ps at SS, 20.1 at TT,       met
the mean clock arrival               16.9 at FF
Static IR drop at most 3% per rail   0.93% on VDD, 0.90% on VSS       met
Full-load occasion within 6,400      5,992 cycles                     met
cycles
Idle power at most 15%               8.37% of full-load cell power    met
One-antenna power at most 70%        65.41% of full-load cell power   met
Flops behind clock gates, 90%        99.01%                           met
SLVT at most 32% of cells            11.50%                           met
Routing, DRC, LVS                    clean (DRC on signoff's sample   met
                                     of 113 of 561 windows)
===================================  ===============================  =====================

Known limitations
-----------------

- The block is signed off (SIGNOFF PASS in run signoff_06 and in the release run), with the
  coverage stated in *Belay-SSD integration notes*, section "What is signed off".
- A core reset alone is not safe for the configuration handshake (found by the tests of run
  bench_03, mended in release 2.0). After two core resets close together, or a core reset during
  an apply job, the core can run on a configuration copy older than the shadow with no APPLIED
  word to show it, and STATUS can read 0 or be captured while it changes. ``result_valid`` stays
  1 in the first cycle of a core reset, so a word can be taken then. Apply a configuration again
  after every core reset, and do not take a result word while ``rst_n`` is low.
- The release run spanned two working sessions: ``make signoff`` from the empty build folder
  built every stage in the first, whose end stopped its sign-off step with no verdict; started
  again in the same clone at the same commit with no file changed, it kept the stages, ran the
  ECO stage, the views and the own checks again with the same results, and gave the verdict. On a
  machine that lost 20% of its processor time to its host, ``make signoff`` from an empty build
  folder needs at least 8.7 hours, more than one working session.
- Detailed routing needs about 22 GB of swap on a 48 GB machine (peak 47.7 GB resident), and the
  ECO stage makes only Vt swaps there, since a repair of nets needs more memory for detailed
  routing.
- The SRAMs have a typical view only, with a 10% derate at every corner, so timing through them
  is an estimate. Their power is what their Liberty view states, about 3.1 mW each at full load.
- ``signoff`` runs DRC on a sample of 113 of the die's 561 windows.
