===========================
Belay-SSD release notes
===========================

.. |release_commit| replace:: ``(set when the release is tagged)``

Release 1.0
===========

Release 1.0 is commit |release_commit|. It hands over the Belay-SSD block, the SSS and PBCH-DMRS
hypothesis detector of the cell searcher, as one flat ASAP7 hard block at 1105.92 MHz with nine
256x64 SRAM macros. This draft describes the layout of run closure_01 as judged in run
signoff_04, which is **not signed off**; the release run from an empty build folder has not run.

Contents
--------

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
Sign-off configuration             ``signoff/``, with the pending list of open misses
Own checks                         ``scripts/``: floorplan, scan shift, clock gating, SLVT share,
                                   power ratios, operand isolation, four-state reset run
Documents                          specification, interface, integration notes, design review
Run records                        ``runs/``, up to runs signoff_03 and signoff_04
Hand-off views                     ``views/``: LEF, Liberty at SS and FF, stand-alone
                                   constraints of both modes at SS and FF, from run signoff_03
=================================  ============================================================

GDS, netlist and SPEF are not kept in the repository. ``make handoff`` writes them, with the text
views, to ``build/handoff/`` from the final database, and *Belay-SSD integration notes*, section
"Delivered views", describes every view.

Measured results
----------------

The figures of run signoff_04 are given in the README's table of targets. The main ones are:

===================================  ===============================  =====================
Target                               Run signoff_04                   Status
===================================  ===============================  =====================
Setup at SS, 904.2 ps                +20.8 ps                         met
Hold at SS, TT and FF                +30.2, +18.4, +9.2 ps            met
Slew at most 0.32 ns                 0 pins over (worst 0.307 ns)     met
Clock slew at TT at most 60 ps       130.95 ps on 51 clock pins       open
Port registers within 45.2 ps of     98.1 ps at SS, 64 registers      open
the mean clock arrival
Static IR drop at most 3% per rail   0.93% on VDD, 0.91% on VSS       met
Full-load occasion within 6,400      5,992 cycles                     met
cycles
Idle power at most 15%               8.34% of full-load cell power    met
One-antenna power at most 70%        65.38% of full-load cell power   met
Flops behind clock gates, 90%        99.01%                           met
SLVT at most 32% of cells            11.52%                           met
Routing, DRC, LVS                    clean (DRC on signoff's sample   met
                                     of 113 of 561 windows)
===================================  ===============================  =====================

Known limitations
-----------------

- The block is not signed off. ``signoff`` gives SIGNOFF OPEN on run signoff_04: the clock tree
  below the tone-ingest input gate misses the clock slew limit at TT and the port-register skew
  limit at every corner. The misses stand in the pending list with their figures. A fix (the
  gate's registers gathered beside it before the tree) is in the flow and was judged at the tree
  stage and global route, but no full run has built a layout with it.
- The registers below that gate take ``tone_data`` up to 98 ps after the mean clock arrival at
  SS, which the Liberty views carry; the ingest ports' hold inside the block passes.
- A build from an empty folder does not repeat the judged layout bit for bit: the flow's
  floorplan and scan stitch ordered objects by address until after these runs.
- Detailed routing needs about 20 GB of swap on a 48 GB machine, and the ECO stage makes only
  Vt swaps there, since a repair of nets needs more memory for detailed routing.
- The SRAMs have a typical view only, with a 10% derate at every corner, so timing through them
  is an estimate. Their power is what their Liberty view states, about 3.1 mW each at full load.
