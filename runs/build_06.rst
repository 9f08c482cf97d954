==========================================================
Run build_06: timing ECO with the clock slew split
==========================================================

Run build_06 is the timing ECO stage with the clock slew split (``f9c5ca4``) on run build_05's
routed base database, in a clean clone of ``f9c5ca4`` whose build folder takes run build_05's base
results as they are. It ran as ``make signoff`` runs the steps after the flow: ``make -f
flow/flow.mk eco NUM_CORES=6``, the layout picture, ``make handoff`` with the views copied into the
clone and committed (``7ec1bdd``), then ``signoff run signoff/belay_ssd.toml -D variant=eco -j 8
--record`` on ``7ec1bdd`` beside every own check. No swap file was on.

Why
===

Run build_05's ECO result passed every sign-off check but ``clocks``: five flops of
``u_tone_ingest.magnitude`` had a clock slew at TT of up to 62.9 ps against 60, on a leaf net whose
buffer stands 60 µm from them. A stronger buffer takes off only 3 ps (run build_05). The stage now
splits each clock net with a register clock pin whose slew at either of its corners exceeds 60 ps:
the slow corner's slew is the larger, so this covers the limit at TT. A new ``BUFx4`` half way
between the net's driver and those pins drives them, and their arrivals are reported and left out
of the arrival checks.

Edit and route
==============

The edit found two nets, with eight register clock pins over 60 ps at SS in the flow's view::

   eco: clock slew split of net clknet_2_1__leaf_u_tone_banks.g_channel\[3\].beat_clk: eco_clock_split_028050 at (99.22, 91.46) um drives 2 register clock pins on net eco_clock_split_net_028030
   eco: clock slew split of net clknet_2_1__leaf_u_tone_ingest.g_stage\[1\].g_entry.u_gate.gated_clk_clone_1: eco_clock_split_128051 at (99.18, 92.95) um drives 6 register clock pins on net eco_clock_split_net_128031
   eco: moved-cell check passed: the 153077 cells present before keep their places and orientations
   eco: clock network check passed: no clock cell changed its footprint, no clock net gained or lost a pin after the clock slew split
   eco: 38 cells added, 0 resized, 76 nets changed
   eco: edited fast setup WNS 204.9 TNS 0.0 hold WNS 10.2 TNS 0.0

The route session held 146,094 nets and routed the 76 changed ones, the two split clock nets among
them, to 0 violations in two passes (25, then 0)::

   eco: open and short check passed: 76 nets routed with 0 router violations (shorts, spacing and open pins of the routed nets, against held wiring too), and design_is_routed finds no net without routing
   eco: extracted slow setup WNS 15.1 TNS 0.0 hold WNS 28.6 TNS 0.0
   eco: extracted fast setup WNS 204.9 TNS 0.0 hold WNS 10.1 TNS 0.0
   eco: timing check passed: no endpoint misses that met before, and none that missed got worse (0 misses before)
   eco: clock arrival check passed: no sink moved by more than 2 ps at either corner

The arrival check leaves out the 26 pins of the split nets. On the extraction the six
``magnitude`` flops arrive 30 ps later at SS (for example 484.1 ps, was 453.8) and 11 ps later at
FF, and ``beat_data[246]`` and ``[247]`` 21 ps and 7 ps later; the other pins of the two nets moved
by at most 4.1 ps. The split costs more delay than the flow's estimate before routing (+14 to
+16 ps at SS), since the new buffer's input carries the long wire's slew.

.. image:: build_06_final.png

Sign-off
========

Sign-off ran on ``7ec1bdd`` (58 minutes, ``--record``, which renewed ``runs/signoff.csv``)::

   PASS  routing      6 of 6 items passed, 2929 s
   PASS  drc          3 of 3 items passed, 2539 s
   PASS  lvs          7 of 7 items passed, 883 s
   PASS  clocks       16 of 16 items passed, 3107 s
   PASS  slack        36 of 36 items passed, 1212 s
   SIGNOFF PASS belay_ssd: 30 passed; not applicable: frozen, antenna, levels, record

================================  =======================================================
Figure                            Run build_06
================================  =======================================================
Setup, ``func``                   +8.5 ps at SS, +131.2 at TT, +198.7 at FF
Setup, ``shift``                  +1,476.5 ps at SS
Hold                              +30.4, +20.7 and +10.1 ps at SS, TT and FF
Clock slew at TT                  51.0 ps (``u_tone_banks.beat_data[244]``), limit 60
Clock skew                        75.5 ps; port skew 68.1 ps
Data slew                         worst 0.300 ns at SS, limit 0.32
Static IR drop                    1.53% (10.74 mV)
Cells                             134,822 synthesized, 146,839 placed, 21,617.7 um2
Utilization                       52.52% of a 54,608 um2 die
Routing                           0 router violations, 0 DRC violations in the windows read
================================  =======================================================

The own checks in the same run all passed: ``floorplan-check``, ``check-xprop``, ``check-gating``
(98.98% of flops gated), ``check-vt`` (13.60% SLVT), ``check-power`` (idle 7.20 mW and full load
79.41 mW in total, the replay with 0 mismatches), ``check-scan`` (all 16 chains shift) and
``isolation``. The views changed from run build_05's in the slow Liberty model and the
constraints' clock arrivals (``7ec1bdd``); sign-off's ``rebuilt`` compared them with the build.

What was not done
=================

- The split buffer's place is half way between the driver and its flops, not read from the route.
  Its 30 ps at SS goes into the setup of paths from the six ``magnitude`` flops, which sign-off's
  ``slack`` judges with the rest.
- The clock pins of the four tone bank clock gates ``u_bank5``, ``u_bank6``, ``u_bank1`` and
  ``u_bank3`` read 99.6, 94.7, 78.4 and 68.0 ps at TT on sign-off's parasitics (OpenSTA on the
  result, outside sign-off). Sign-off's clock slew limit counts register clock pins only, and the
  split leaves clock gates alone.
- The base layout is run build_05's; its detailed-route peak of 41.05 GB stays over the 40 GB
  target.
