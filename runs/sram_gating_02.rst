================================================================
Run sram_gating_02: the SRAM clock gating ECO and its sign-off
================================================================

Run sram_gating_02 applies release 1.1's ECO to release 1.0's final database and signs the result
off with ``signoff/belay_ssd_sram_gating.toml``. Its first route left four shorts and a spacing
marker, which sign-off signoff_08 found; the route was fixed and run again on the same edit, and
sign-off signoff_09 judged the second route. The start database is the ECO variant's
``6_final.odb`` that the release run of release 1.0, run release_02, built from an empty folder:
the build folder of this run was a copy of that run's build folder, so no stage of release 1.0
was built again here.

.. image:: sram_gating_02_final.png

The picture is the second route's final layout; it differs from release 1.0's only by the nine
gates and the nets around them.

How the ECO ran
===============

``make sram-gating`` runs two OpenROAD sessions and then the flow's final report and GDS steps
for the variant ``sram_gating``. The swap file was off for the whole run.

The edit session (``eco/sram_gating.tcl``, 14 minutes, 3.4 GB) read the database with both
extractions, placed one gate beside each SRAM clock pin on the nearest sites that held only
fill, removed the 18 fill cells under them and connected each gate: clock from the net above the
SRAM's leaf buffer, enable from the SRAM's ``ce_in`` net, test enable from the nearest buffer of
the ``scan_en`` tree. Its checks passed before anything was routed::

   eco: enable polarity check passed: each gate's enable reaches ce_in through buffers only
   eco: u_tone_banks.u_bank1.u_macro ICGx2_ASAP7_75t_SL: arrival slow {383.86 433.98} fast {235.21 267.15},
        release 1.0 slow {386.52 437.32} fast {248.69 281.44} (estimated), -2.7 ps later, 14.3 ps earlier at worst
   eco: SRAM clock arrival check passed
   eco: 39 nets changed

The arrival check compares each SRAM clock pin's early and late arrival at SS and FF with release
1.0's, both on placement estimates, and allows 3 ps later and 40 ps earlier. Each gate's drive
and flavour were chosen from ICGx1 to ICGx5 in R, L and SL for the arrival nearest release
1.0's:

==============================  ===================  ===============  =================
SRAM                            Gate                 Latest (ps)      Earliest (ps)
==============================  ===================  ===============  =================
``u_estimate_bank``             ICGx4, SLVT          1.4 earlier      1.8 earlier
``u_bank0``                     ICGx4, SLVT          1.3 earlier      3.0 earlier
``u_bank1``                     ICGx2, SLVT          2.7 earlier      14.3 earlier
``u_bank2``                     ICGx5, LVT           1.3 earlier      1.9 earlier
``u_bank3``                     ICGx4, SLVT          1.1 earlier      4.3 earlier
``u_bank4``                     ICGx5, SLVT          0.2 later        3.1 earlier
``u_bank5``                     ICGx5, LVT           9.2 earlier      13.5 earlier
``u_bank6``                     ICGx4, SLVT          1.9 earlier      7.9 earlier
``u_bank7``                     ICGx4, SLVT          3.8 earlier      6.7 earlier
==============================  ===================  ===============  =================

The 39 changed nets are the nine gated clock nets, the seven leaf nets that lost an SRAM (two
leaves each clocked two SRAMs), the five nets above the leaves that gained a gate, the nine enable
nets and nine ``scan_en`` buffer nets.

First route
-----------

The route session (``eco/sram_gating_route.tcl``) read the edited design as DEF, held the 144,680
unchanged routed nets as special wiring with their own wiring detached, and routed the 39 nets on
8 threads: global route 11 s, detailed route 742 s with 203 violations after the first pass and
0 at the end, peak 13.9 GB resident (``time``), no swap. Every net with two or more pins was
wired afterwards. The final report and GDS steps took 11 minutes.

The make call ran in two parts. Its edit session ran under ``make sram-gating``, whose route
session was stopped by hand because it had started the route script from before the fix of run
sram_gating_01's trial 2 (it would have cleared the held nets' wiring). The route session and the
final steps then ran with the same commands as ``make sram-gating`` on the written DEF.

Sign-off signoff_07 of the first route was stopped after 22 minutes, with 20 checks passed and
none failed, to start again with ``--record``, since ``runs/signoff.csv`` held no figures of the
ECO's configuration. Sign-off signoff_08 (``--record``) passed 26 checks, among them ``frozen``,
``equiv``, ``rtl``, ``gatesim``, ``slack``, ``clocks``, ``electrical``, ``power`` and ``ir``, and
failed on two::

   FAIL  lvs          6 of 7 items passed
        fail shorts: 4 shorts: _019278_ to the inside of u_tone_banks.u_bank6.u_clock_gate.u_icg,
        net8841 to the inside of u_tone_banks.u_bank1.u_clock_gate.u_icg, _018685_ to net15353,
        clock_balance_net_78316136 to the inside of u_tone_banks.u_bank2.u_clock_gate.u_icg
   FAIL  drc          3 of 4 items passed
        fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (37.82, 149.63)

Three held wires crossed a new gate's own M2 shapes. A gate was placed on sites that held only
fill, but wires of other nets ran over them, and the router does not judge two fixed objects
against each other. The fourth short and the M4 marker lie beside the bank 5 gate, where new
wires met held wiring that the router had not seen: the held copies carried the wire paths and
vias but not the wires' patch rectangles, which the wire path walk of the database does not
return (247,035 patches on 103,943 nets). ``_018685_`` also crosses that gate. Run signoff_08 was
stopped in its ``routing`` check once the second route was ready, so its ``routing``, ``goals``,
``faults`` and ``record`` checks gave no result and it wrote no record.

Second route
------------

The route session now reads each net's patch rectangles from the DEF (``eco/def_patches.py``)
and holds them with the rest of the wiring, and it routes again every net whose wiring crosses a
new gate on M1 or M2. On the same edit (copied to the variant ``sram_gating_b``, so that signoff_08
could finish on the first route's files) 17 nets crossed a gate and were routed with the 39
changed ones: detailed route 1,213 s on 8 threads (beside signoff_08), 314 violations after the
first pass and 0 at the end, peak 17.4 GB resident, no swap, every net wired.

Sign-off signoff_09
-------------------

``signoff run signoff/belay_ssd_sram_gating.toml -D variant=sram_gating_b -j 12 --record`` on the
second route (06:22 to 07:51, 89 minutes) gave::

   SIGNOFF PASS belay_ssd_sram_gating: 31 passed; not applicable: antenna, levels, record

``faults`` caught 3 of its 3 faults, and ``--record`` wrote the configuration's rows into
``runs/signoff.csv``. Its figures beside release 1.0's (run release_02's release sign-off):

===============================================  ========================  ========================
Figure                                           Release 1.0               Release 1.1 (signoff_09)
===============================================  ========================  ========================
Setup slack ``func``, SS / TT / FF (ps)          +21.5 / +157.9 / +211.8   +21.5 / +157.3 / +211.1
Setup slack ``shift`` (ps)                       +1,413.7                  +1,413.7
Hold slack, both modes, SS / TT / FF (ps)        +33.4 / +21.0 / +9.5      +27.3 / +13.2 / +0.2
Worst slew (ns), pins over 0.32 ns               0.295, 0                  0.2952, 0
Clock-pin slew at TT (ps)                        35.4                      35.1
Port registers of ``clk`` from the mean,         26.6 / 20.1 / 16.9        25.8 / 19.4 / 16.2
SS / TT / FF (ps)
Skew, latency at SS (ps)                         82.7, 407.3               82.7, 408.0
Mean arrival ``clk`` SS / TT / FF (ps)           not changed by 1.1        408.0 / 302.2 / 241.9
Mean arrival ``pclk`` SS / TT / FF (ps)          not changed by 1.1        169.4 / 124.9 / 99.5
Static IR drop VDD / VSS                         0.93% / 0.90%             1.05% (7.32 mV) /
                                                                           1.20% (8.39 mV)
SRAM power assumed for IR                        3.1 mW each (Liberty)     4.35 mW each (Liberty
                                                                           at the workload plus
                                                                           3 mW)
``power_mw`` (sign-off, full load)               94.07                     105.02, of which 27 mW
                                                                           is the 3 mW per SRAM
                                                                           added for IR; 78.02
                                                                           without it
Placed cells, cell area (um²), utilization       145,470, 21,427, 52.2%    145,479, 21,430, 52.17%
Wire length (um)                                 1,056,650                 1,056,773
Router violations, ``drc``, ``lvs``              0, pass, pass             0, pass, pass
Synthesized cells                                134,864                   134,406
``frozen``: cells added, resized, removed,       not applicable            9, 0, 0, 0, 55
moved, nets rerouted
Bench occasion, coverage, mutants                5,992 cycles; 98.9% /     the same
                                                 98.8%; 29/30, 17/20
===============================================  ========================  ========================

Hold at FF is +0.2 ps: it passes, with almost no margin. Release 1.0 had +9.5 ps there; the
worst hold path of release 1.1 was not traced to a cause in this run, and the README lists it.
``frozen`` counts 55 rerouted nets; the route session routed the 39 changed nets and the 17 that
crossed a gate, and which net the two counts differ by was not looked up.


Own checks
==========

On the second route's final database and the patched RTL: floorplan and scan chains pass, every
chain shifts through its length, 99.01% of flops behind clock gates, 11.51% SLVT of 145,479
cells, no antenna-1 signal toggles while disabled, no control output unknown after reset, and the
workloads' power (typical corner, extracted, over release 1.0's windows; SRAM figures rest on the
fakeram abstract model and are estimates)::

   Workload     Window (ns)      Annotated  Total (mW)  Cells (mW)  SRAMs (mW)     Ratio  Limit
   workload     233 to 16912       100.00%     78.0241     65.9273     12.0968   100.00%
   one_antenna  233 to 10416       100.00%     55.9641     43.1127     12.8513    65.39%    70%
   idle         233 to 5726        100.00%      6.5714      5.4113      1.1601     8.21%    15%
   check_power: idle draws 6.5714 mW in total, at most 10 mW

The first route gave the same figures to within 0.001 mW. Against release 1.0 (run release_02),
idle falls from 33.45 to 6.57 mW and full load from 94.00 to 78.02 mW; the standard cells draw
the same to within 0.1 mW, and the SRAMs' 27.9 mW at idle is now their leakage, 1.16 mW. The
idle-total bar was seen to fail on release 1.0's result, with the same check and
``POWER_IDLE_TOTAL_MAX_MW=10``::

   check_power: idle draws 33.4542 mW in total, above 10 mW
