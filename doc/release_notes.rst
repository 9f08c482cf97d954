===========================
Belay-SSD release notes
===========================

.. |release_commit| replace:: ``7c73319``

Release 1.0
===========

Release 1.0 is commit |release_commit|. It hands over the Belay-SSD block, the SSS and PBCH-DMRS
hypothesis detector of the cell searcher, as one flat ASAP7 hard block at 1105.92 MHz with nine
256x64 SRAM macros. Its release run, run release_02, built the layout from an empty build
folder at that commit and judged it with ``signoff run --release``: **SIGNOFF PASS**, 31 checks
passing (``faults`` and ``record`` among them), with every own check passing and the pending list
empty. The figures equal those of run release_01's sign-off signoff_06, whose record
``runs/signoff.csv`` keeps. The commits after |release_commit| change only documents and run
records.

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
Sign-off configuration             ``signoff/``, with an empty pending list
Own checks                         ``scripts/``: floorplan, scan shift, clock gating, SLVT share,
                                   power ratios, operand isolation, four-state reset run
Documents                          specification, interface, integration notes, design review
Run records                        ``runs/``, up to run release_01 at the release commit;
                                   the record of the release run, run release_02, is in the
                                   commits after it
Hand-off views                     ``views/``: LEF, Liberty at SS and FF, stand-alone
                                   constraints of both modes at SS and FF, from run release_01,
                                   rebuilt unchanged by run release_02
=================================  ============================================================

GDS, netlist and SPEF are not kept in the repository. ``make handoff`` writes them, with the text
views, to ``build/handoff/`` from the final database, and *Belay-SSD integration notes*, section
"Delivered views", describes every view.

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
