==========================================================
Run build_04: the layout of the mended core reset RTL
==========================================================

Run build_04 builds the layout of the RTL with the core reset mend of ``0d38200`` (run
bench_03), in a clean clone of that commit with an empty build folder, on a machine whose build
cache was empty. It ran the flow step of ``make signoff`` on its own::

   make -f flow/flow.mk flow-finish FLOW_VARIANT=base NUM_CORES=12

so that the timing ECO stage, whose route session was changed after ``0d38200`` (commit
``d8a9491``), could be run from the newer checkout once the flow had finished. No swap file was
on. Run bench_03's function sign-off (mutants at ``-j 3``) ran beside its placement and tree
stage; nothing else ran beside its detailed route.

Stages
======

Times are the flow logs' elapsed times. This machine took about 1.7 times as long as the one of
run build_03 for every stage (``top`` showed 3% steal), so the run did not reach the timing ECO
stage within the working session and its detailed route was stopped.

======================  ==========  ====================================================  ========
Stage                   Time (min)  Result                                                build_03
======================  ==========  ====================================================  ========
Synthesis               9.0         134,831 cells, 24,644 µm² (134,406 cells before the   5.8
                                    mend)
Floorplan (four steps)  1.7                                                               1.2
Placement (five steps)  29.5                                                              13.7
Clock tree              17.4        worst slack -12.85 ps setup, +15.00 ps hold after     9.9
                                    repair; 2,321 hold buffers
Global route            20.3        0 overflow, 1,368,866 µm; 61 unloaded buffers         11.5
                                    removed; 223 hold buffers
Detailed route          stopped     31,436 violations after the first pass (66.4 min),    96.3
                                    2,929 after the first optimization pass (106.2 min);
                                    stopped at 20% of the second optimization pass, 3 h
                                    17 min in; peak 39.51 GB in the router's log, no
                                    swap
======================  ==========  ====================================================  ========

The tree stage's repair ended at ``u_sequencer.buffer_entry[7].u_entry_gate.u_icg_clone_1/ENA``,
the sequencer's result FIFO entry gates, which run build_01 saw at global route too. The global
route repair printed, as its last line::

   final |       0 |     141 |       44 |      2 |    18 |    +0.0% |   -9.780 |   -86953.2 |      -51.0 |     30 | u_sequencer.buffer_entry\[7\].u_entry_gate.u_icg_clone_1/ENA

``flow/route_memory.tcl`` found 45.9 GB available against the 40 GB it asks for, and pinned the
router at 12 threads. The router's passes left about as many violations as run build_03's
(30,205 and 2,865), but each took about 1.7 times as long, and the second optimization pass
would have ended about an hour after the working session had to land. The run was stopped there,
so it left no routed database. The router's own peak, 39.51 GB, is 0.57 GB above run build_03's
(38.94 GB in the same log); the resident peak that ``time`` reports at the end of the stage was
not reached.

What was not done
=================

- The timing ECO stage with the route session of ``d8a9491``, which reads the edit as a database
  instead of DEF, has not run on a layout yet, so the fix for the damaged wiring of run build_03
  is untested.
- Detailed routing did not finish, so no routed database, sign-off or views of the mended RTL
  exist. The run's databases up to global route stay in its build folder outside the checkout,
  which a later session may not find.
- No sign-off of this layout was run, and no views of release 2.0 are committed.
