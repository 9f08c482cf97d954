===========================
Belay-SSD release notes
===========================

.. |release_commit| replace:: ``(set when the release is tagged)``

Release 1.0
===========

Release 1.0 is commit |release_commit|. It hands over the Belay-SSD block, the SSS and PBCH-DMRS
hypothesis detector of the cell searcher, as one flat ASAP7 hard block at 1105.92 MHz with nine
256x64 SRAM macros. The layout is that of run signoff_02, and it is **not signed off**.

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
Run records                        ``runs/``, up to run signoff_02
Hand-off views                     ``views/``: LEF, Liberty at SS and FF, stand-alone
                                   constraints of both modes at SS and FF
=================================  ============================================================

GDS, netlist and SPEF are not kept in the repository. ``make handoff`` writes them, with the text
views, to ``build/handoff/`` from the final database, and *Belay-SSD integration notes*, section
"Delivered views", describes every view.

Measured results
----------------

The figures of run signoff_02 are given in the README's table of targets. The main ones are:

===================================  ===============================  =====================
Target                               Run signoff_02                   Status
===================================  ===============================  =====================
Setup at SS, 904.2 ps                -27.2 ps on 28 endpoints         open
Hold at SS, TT and FF                -0.5 ps at FF on one input       open
Slew at most 0.32 ns                 167 pins over at SS              open
Static IR drop at most 3% per rail   7.58% on VDD, 7.66% on VSS       open
Full-load occasion within 6,400      5,992 cycles                     met
cycles
Idle power at most 15%               8.66% of full-load cell power    met
One-antenna power at most 70%        64.81% of full-load cell power   met
Flops behind clock gates, 90%        98.97%                           met
SLVT at most 32% of cells            15.81%                           met
Routing, DRC, LVS, antennas          clean                            met
===================================  ===============================  =====================

Known limitations
-----------------

- The block is not signed off. ``signoff`` gives SIGNOFF FAIL on run signoff_02, and every open
  miss stands in the pending list with its figure.
- Setup misses by 27.2 ps at SS and hold by 0.5 ps at FF on ``tone_data[15]``, and 167 pins
  exceed the slew limit at SS. The ECO stage repairs them on the routed database, but it has not
  run to its end and ``make signoff`` does not call it yet.
- Static IR drop is 7.58% on VDD and 7.66% on VSS against 3%, with the worst drop among the
  tone-bank SRAMs in the west third of the die. The flow now builds a denser M8 and M9 mesh fed
  by bump pads, which the project's own estimate puts at 1.31% and 1.59% on the placement of run
  signoff_02, but no run has built it yet.
- The comparison of the final netlist with the RTL finds 3,499 of 19,857 registers that differ or
  have no partner. They have not been analysed yet. The equivalence of the final and the
  synthesized netlist and the gate-level simulations pass.
- The SRAMs have a typical view only, with a 10% derate at every corner, so timing through them
  is an estimate. Their power is what their Liberty view states, about 3.1 mW each at full load.
- The feed model of the supply and the current of each feed point are not given yet.
