=======================================================================
Run closure_02: the current flow's front end from an empty build folder
=======================================================================

The run took commit ``9a38c91`` in a clean clone with an empty build folder through global route,
with ``make -f flow/flow.mk flow-grt NUM_CORES=12``, in 60 minutes. It is the first run with a
repeatable floorplan, the tone-ingest registers gathered beside their clock gate before the tree,
and the earlier clock for late gates whose enable comes from a port (run signoff_03, "Tree stage
fix: attempts", E). Detailed routing, sign-off and the own checks did not run in this session.

==============  ===========  ===============================================================
Stage           Time (min)   Result
==============  ===========  ===============================================================
Synthesis       7.0          netlist byte-identical to closure_01's
Floorplan       0.6          (first step; the floorplan repeats byte for byte, signoff_03)
Placement       20.5         global placement 14.9 minutes, no failures
Clock tree      10.7         +30.9 ps setup, +15.0 ps hold, 2,464 hold buffers (flow's view)
Global route    16.3         0 overflow, 28.39% of the derated resources, 0 antenna nets
==============  ===========  ===============================================================

The tree stage printed::

   Tone ingest input stage: 82 registers gathered beside the input clock gate at (256.986, 120.15) um
   Clock gate u_symbol_bus_pipe.u_stage1_gate.u_icg moved up 1 levels: registers 31.5 ps after the
   target, 47.7 ps gained by the tree as built, enable slack 226.8 ps before and 177.9 ps after,
   ahead of repair
   worst slack max 30.87
   worst slack min 15.00

A scratch script (not a project check) read the tree-stage database at SS with placement
parasitics: mean arrival 432.1 ps, tone-ingest registers at 449.0 to 474.7 ps (42.6 ps after the
mean at most, against sign-off's 45.2 ps for port registers), and no clock pin over 60 ps of slew
(worst 46.2 ps; sign-off's limit is at TT). The global-route database, re-timed the same way,
reads +31.4 ps setup and +11.3 ps hold with 2,963 hold buffers in all and 151,746 cells (27,930 um2
with taps, 52%).

The figures stand until extraction. The port-register offset leaves 2.6 ps at this estimate,
which is the figure to watch in the sign-off of this layout.
