=====================================================
Run build_02: second development build of release 2.0
=====================================================

The second build of release 2.0's RTL (commit ``0e5df85``'s RTL, the same synthesis and floorplan
as run build_01's ``gridc`` variant, whose files were copied), after two changes to the flow:

- Global placement keeps the timing-driven repair of its second timing iteration only
  (``GPL_KEEP_OVERFLOW = 0.3`` in ``flow/config.mk``).
- The buffers that the scan re-stitch leaves without a load are removed at the start of the
  global-route stage (``flow/unloaded_buffers.tcl``, sourced by ``flow/global_route_pre.tcl``),
  not in the tree stage's own session.

Each variant below started from a copy of ``gridc``'s files up to the placed I/O pins
(``3_2_place_iop.odb``). The variants differ only in the setting named; global placement ran on
6 threads, the tree stage and everything after it on 12.

Why a lane's registers left their lane
======================================

In run build_01 global placement left the ``metric_sum`` registers of lane 3 of group 1 along a
line from x = 248 µm to the die's west edge (x = 3 µm), bits 14 to 29 of them, while bits 0 to 13
and 30 to 39 lay between x = 247 and 273 µm. The skip-I/O placement that the scan stitch reads had the same
registers within x = 261 to 283 µm. Reading the nets of each stray register on the global
placement database showed the cause: the scan-enable pin of each one sat on a net of 19 to 47
scan enables built by the placer's timing-driven repair, whose other flops belonged to distant
units (bit 15 at x = 99 µm with flops of lane 2 of group 3 at x = 81 to 92 µm; bit 14 at x = 173
µm with flops of lane 2 of group 2 at x = 232 to 260 µm; bit 10 with flops of the DMRS estimator
at x = 300 µm). The placer's log gives when those nets were made::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 144, overflow: 0.627, keep resizer changes at: 1, HPWL: 359276942

At an overflow of 0.63 the cells are still heaped near the die's centre, and the repair that this
iteration keeps buffers ``scan_en`` into groups of flops that lie together only in that heap.
Each group then holds its flops together while the spreading pulls them apart, and a lane's bit
slice, which joins the rest of its lane only through its carry and its neighbouring bits, is
drawn out along them. Release 1.0's layout came from the same settings; its placement was not
read for this.

The placer keeps a timing iteration's repair only below the overflow that ``GPL_KEEP_OVERFLOW``
gives (``-keep_resize_below_overflow``, 1 by default, so both iterations were kept). Two settings
were placed, each then resized and legalized by the flow and timed by ``make place-report``
(ideal clocks, placement parasitics, before the tree stage's repair):

==========================  ================  ================  ================
Figure                      build_01 (kept    ``gplA``: kept    ``gplB``: kept
                            at both, 1)       at neither, 0     below 0.3
==========================  ================  ================  ================
Lane 3 of group 1,          3 to 273 µm       271 to 305 µm     268 to 305 µm
``metric_sum`` x range
Widest x range of a lane's  270 µm            127 µm            143 µm
``metric_sum`` and
``result`` registers
Sum of those ranges over    915 µm            598 µm            629 µm
the 16 lanes
Overflowed routing tiles    2,292 (1.37%)     1,363 (0.81%)     1,363 (0.81%)
(placer's estimate)
Setup WNS / TNS at SS,      -302.2 ps /       -1,285.7 ps /     -130.2 ps /
placed                      -6.00 ns          -6,098 ns         -3.66 ns
Placed cells, area          137,199,          138,233,          136,296,
                            20,178 µm²        20,684 µm²        20,084 µm²
==========================  ================  ================  ================

Kept at neither iteration (``gplA``), the lanes stay whole, but the flow's own ``repair_design``
after global placement then buffered ``scan_en`` as one chain of eleven BUFx16f cells, 853 ps
from the pin to the last scan enable, which no later stage would undo. Kept below 0.3
(``gplB``), only the second iteration's repair stays (overflow 0.195, on a nearly spread
placement): the lanes stay whole and the scan-enable tree is built from groups that lie
together. ``gplB``'s setting is in the flow; its worst placed endpoints are in the tone ingest
(-130.2 ps) and the antenna sums (-112.9 ps), which the tree stage's repair closes (below), and
no lane result path is among them.

Unloaded shift buffers
======================

The tree stage of ``gplB`` re-stitched the chains and left 14 buffers that had fed only scan
inputs without a load; its ``repair_design`` and ``repair_timing`` ran with them in place. The
global-route stage's first attempt removed them with a script that also took every buffer or
inverter without an output net, which are the tree's 1,543 dummy loads (``clkload*``); that
attempt was stopped in detailed routing and its results deleted. The script now leaves cells
without an output net and cells on clock nets alone, and the second attempt removed the 14
(``Unloaded buffers: 14 removed``). Whether the tree stage's ORD-2018 of run build_01's
``gridc3`` placement is gone with this was not tried on that placement.

Tree stage and global route
===========================

The flow's own view (functional constraints with ``scan_en`` free), after each stage's repair,
which aims at +30 ps of setup and +15 ps of hold:

==============  ==================  =======================================================
Stage           Setup WNS           Worst endpoint and notes
==============  ==================  =======================================================
Tree            -18.4 ps, 4         ``u_tone_ingest.ready_flag``; 2,938 hold buffers, hold
                endpoints           +15.0 ps; 14 unloaded shift buffers
Global route    +15.3 ps            ``u_tone_ingest.ready_flag``; 0 overflow, 1,300,309 µm;
                                    hold +15.0 ps
==============  ==================  =======================================================

Run build_01's ``gridc`` reached -150.1 ps after the tree and -37.5 ps after global route, at
lane 3 of group 1's results. The tone-ingest path of ``gplB`` starts at the ``tone_valid`` input
(360 ps after the mean clock arrival, the port budget), crosses an AND2 and an AND5 whose output
drives a long wire, and ends at ``ready_flag``, whose clock comes through five balancing
buffers.

The SRAM clocks, at SS on placement parasitics before the balancing, arrive 398.0 to 432.2 ps
(``gridc``: 397.8 to 428.0 ps), each one gate delay of 59.7 to 64.0 ps after its leaf, as in run
build_01. The balancing's target is 455.5 ps (``gridc``: 453.1 ps).

SRAM clock tap
==============

Run build_01 tried three ways of hanging the SRAM clock gates on the tree and kept the leaf, one
gate delay late. A fourth was measured on ``gplB``'s built tree (``4_cts.odb``, placement
parasitics, SS), with each gate clocked by a BUFx4 of its own, driven from the net one or two
buffer levels above the gate's leaf and placed at the buffer that this net drives towards the
leaf (a probe session, not the flow):

=====================  ===========================  =========================================
Tap                    SRAM clocks                  Register clock pins (19,246)
=====================  ===========================  =========================================
On the leaf (flow)     394.8 to 429.9 ps            as built
One level up           398.4 to 438.2 ps            largest change -7.3 ps, 544 over 2 ps
Two levels up          351.7 to 382.5 ps            largest change -6.3 ps, 1,432 over 2 ps
=====================  ===========================  =========================================

One level gains nothing, since the new buffer costs what the leaf buffer did. Two levels bring
each SRAM clock 30 to 52 ps earlier; the registers move earlier by at most 6.3 ps, as the leaves
lose the gates' pins, and the balancing after it evens them out. The upper nets take one more
input pin each, close to their load buffers. ``flow/cts_post.tcl`` now taps two levels up. The
tree stage run with it on ``gplB``'s placement (variant ``tapT``) gave:

=============================  ===================================  ==============================
Figure                         On the leaf (``gplB``)               Two levels up (``tapT``)
=============================  ===================================  ==============================
SRAM clocks, before balancing  398.0 to 432.2 ps                    351.6 to 382.6 ps
SRAM clock after its leaf      +59.7 to +64.0 ps                    +4.5 to +39.3 ps
Balancing target               455.5 ps                             456.2 ps
Setup after the stage's        -18.4 ps (``ready_flag``)            -19.0 ps (``ready_flag``)
repair
Hold buffers of the stage      2,938                                2,034
=============================  ===================================  ==============================

So each SRAM clock now comes 4.5 to 39.3 ps after the leaf of its chip-enable register, near
where release 1.0's SRAM clock pins were, and about 74 to 105 ps before the balanced registers.
Banks 6 and 7 are the latest (+31.5 and +39.3 ps): their tap net lies about 75 µm from their
gates.
