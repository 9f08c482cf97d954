==========================================================================
Run sram_gating_01: memory trial of the SRAM clock gating ECO's route
==========================================================================

Release 1.0's detailed route peaked at the machine's 47.7 GB with about 22 GB in swap, so its
timing ECO made Vt swaps only. Before the SRAM clock gating ECO ran in full, one gate
(``u_tone_banks.u_bank1``, the SRAM with the latest clock) was inserted on release 1.0's final
database and its five changed nets were routed, on 4 threads, with the swap file switched off
(``swapoff``; ``swapon --show`` empty) and ``/usr/bin/time -v`` around each make call. The command is
``make sram-gating-trial`` (variant ``sram_gating_trial``). The trial ran three times, and each
run changed the method.

================  ==================================  ==========  ================================
Trial             Route method                        Peak (GB)   Outcome
================  ==================================  ==========  ================================
1                 detailed route in the edit          9.66        0 violations, then a
                  session, from the database, every               segmentation fault as the router
                  other net held as special wiring                wrote its result
2                 route session read from DEF,        6.74        0 violations; the script's
                  same holding                                    wiring check stopped the run:
                                                                  every held net had lost its
                                                                  wiring
3                 as trial 2, with each held net's    6.54        0 violations, every net wired,
                  own wiring detached during the                  5.5 minutes for the session
                  route and attached again after
================  ==================================  ==========  ================================

Peak is the largest resident size that ``time`` gives for the make call (the router's own peak
line in trial 3: 6.5 GB).

Trial 1 stopped in the router's write-back::

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The database carries release 1.0's pin access points. The ECO therefore writes the edited design as
DEF and routes in a session of its own that reads it (``eco/sram_gating_route.tcl``).

Trial 2 routed the five nets (43 violations after the first pass, 0 at the end) and then stopped
on its own check::

   Error: sram_gating_route.tcl, 107 eco: 144706 nets have lost their wiring: {bus_in_data[0]} ...

The detailed router had cleared the regular wiring of the nets that were held as special wiring.
The route session now detaches each held net's wiring before the route and attaches it again
afterwards (``dbWire::detach`` and ``attach``), and trial 3 passed. Trial 2 is the case in which
the wiring check was seen to fail on a real fault.

A fourth trial ran the route session again after run sram_gating_02 had added the wires' patch
rectangles to the held wiring and the rerouting of nets that cross a new gate: two nets crossed the
gate and were routed with the five changed ones, 69 violations after the first pass and 0 at the
end, every net wired, peak 7.4 GB.

Choice
======

The route of a few nets needs 6.5 GB on 4 threads. The ECO routes its 39 changed nets in the
same way on 8 threads, which leaves room beside it on the 48 GB machine; its routes peaked at
13.9 GB and 17.4 GB (run sram_gating_02).
