===============================
Belay-SSD integration notes
===============================

Belay-SSD is delivered as one flat hard block, ``belay_ssd``, of 333.72 µm by 167.94 µm in the
current floorplan (the outline is fixed at RTL freeze), with nine SRAM macros inside. It sits in the slot between the FFT engine to the
west and the PDSCH estimator to the east, and it carries the FFT engine's symbol bus between
them. The ports and their behavior are specified in *Belay-SSD interface*.


Clocks and resets
=================

You provide two clocks:

- ``clk`` at 1105.92 MHz (904.2 ps) for the core and all interfaces except APB and scan,
- ``pclk`` at 100 MHz, asynchronous to ``clk``, for APB4.

In scan shift mode both clocks run at 10 ns with ``scan_en`` at 1. Both clock pins are on the
south edge. The block's clock insertion delay is given in its Liberty model. Port budgets are
referred to the mean clock arrival inside the block, and your tree must balance the block's
insertion delay against the registers that launch and capture its ports.

The resets ``rst_n`` and ``presetn`` are active low and may be asserted asynchronously. Each is
synchronized inside the block in its domain and then used synchronously. Its clock must
therefore run while it is low. Hold each one low for at least four cycles of its own clock.
Either reset may be asserted alone, and the interface specification states what each does to the
ports.


Port timing
===========

The budgets below are the delays outside the block, against the mean clock arrival in ``func``
mode. An input budget is the latest time after the clock edge at which the signal may arrive at
the pin, and an output budget is the time that your capturing path needs before the next edge.
The minimum delay outside the block is taken as 0 for all ports. The block's timing assumes a
``BUFx4_ASAP7_75t_L`` driving each input and a 5 fF load on each output.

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

APB budgets are against ``pclk``. The symbol bus pins take the lowest 20 µm of the west and
east edges, on M4 and M6. The job pins lie between x = 125 µm and 175 µm and the result pins
between 175 µm and 230 µm on the north edge.


Tone source after a core reset
==============================

The tone port carries no occasion marker, and a core reset restarts ingest at RE 0 of slot 0.
Whenever you assert ``rst_n``, the tone source must also restart at an occasion boundary, so
that the first beat accepted after the reset is RE 0 of an occasion. The jobs and results lost by
the reset must be sent again. A reset of ``presetn`` alone does not affect ingest.


Symbol bus
==========

The bus passes through the block with a latency of exactly two ``clk`` cycles, with no
backpressure and no reset. Both neighbors build on that fixed latency. A core reset does not
interrupt it.

At power-up the pipe clears itself. Drive ``bus_in_valid`` to a known value from power-up, and
``bus_out_valid`` is known once ``clk`` has run for two cycles. ``bus_out_data`` is meaningful
only while ``bus_out_valid`` is 1, and it holds its last word otherwise.


Power and IR drop
=================

The block's supply pins are on M9, and its mesh uses M8 and M9. Signals inside the block use
M2 to M7. The block meets a static IR drop of at most 3% per rail, measured from its M9 pins at
its full-load power with 3 mW for each SRAM. The drop in the chip grid up to those pins comes on
top of it, because the two drops add. When you share out the chip's IR-drop limit, give the
block its 3% and keep the chip grid's drop at the block pins within the remainder.

The block's power targets (idle and one-antenna power against full load, clock gating and
operand isolation) are measured on its final netlist with the activity of the testbench
workloads.


Scan
====

The scan ports are on the south edge: ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``,
one input and one output per chain. The block has full scan with synchronous resets, in 16
chains stitched by location. A chain does not mix ``clk`` and ``pclk`` flops and needs no
lockup latch. Hold ``scan_en`` at 0 in functional mode. In shift it also opens all clock gates.


Delivered views
===============

``make handoff`` writes the hand-off views of the routed block to ``build/handoff/``, with a
SHA256SUMS file:

- GDS of the routed block (``belay_ssd.gds``),
- LEF abstract with pins and obstructions (``belay_ssd.lef``),
- Liberty timing models for the slow and the fast corner (``belay_ssd_slow.lib``,
  ``belay_ssd_fast.lib``), each written in a session with that corner alone, from the
  functional constraints without the input driving cells, and with the clock source latency set
  to zero, so that your top adds its own,
- the final netlist (``belay_ssd.v``),
- SPEF of the extracted parasitics (``belay_ssd.spef``),
- SDC constraints for the ``func`` and ``shift`` modes.

The SDC files take their port budgets from the mean clock arrival at the block's registers with
a procedure that the sign-off tool provides. Give your own equivalent, or the arrival figures of
the run, where that tool is not installed. Run signoff_02 measured these mean arrivals:

=====  ========  ========  ========
Clock  SS (ps)   TT (ps)   FF (ps)
=====  ========  ========  ========
clk    403.3     298.0     237.8
pclk   149.4     110.9     89.1
=====  ========  ========  ========

The SRAMs have a typical view only, with a 10% derate applied. Timing figures on paths through
them, in the Liberty model and in the sign-off reports alike, are therefore estimates.
