===========================================
Run bench_03: core reset alone, tests added
===========================================

A core reset alone could leave the core on a configuration older than the shadow. After the
reset the core raised its request for a copy as soon as the synchronized acknowledge was low.
The ``pclk`` side could still be answering the request that the reset had withdrawn, since it
sees a request up to about three ``pclk`` periods after it rises. Its late acknowledge and the
holding copy frozen before the new request were then taken as the answer to the new request, and
because the two requests overlapped at ``pclk``, the new one was never seen to rise. The status
snapshot was also reloaded in every cycle of a core reset, so STATUS read 0 after a cut apply,
and the snapshot could change while the ``pclk`` side captured it. Separately, ``result_valid``
stayed 1 in the first cycle of a core reset, so a word could be taken while the reset was in
force.

The mend (commit ``0d38200``) makes the core wait after a core reset until the acknowledge has
been low for 63 ``clk`` cycles before it raises its request, loads the status snapshot only when
a request rises, and gates ``result_valid`` with the synchronized core reset. The wait covers a
late answer to the withdrawn request, which can rise up to two ``pclk`` periods after that
request fell, while the ``pclk`` period is at most 28 ``clk`` periods. The interface states that
limit in section "Resets".

Tests
=====

The ``core_reset`` run gained four sweeps after its mid-traffic reset (commit ``5d9a473``), with
the expected words from the model. The bench keeps its twelve runs.

======================  ====================================================  ======
Sweep                   Driven and checked                                    Points
======================  ====================================================  ======
Two close resets        Two four-cycle resets, the second swept in steps of   17
                        4 cycles over the copy that the first requested,
                        with THRESHOLD written in its last cycle. The NR
                        candidate after them must give three hits at
                        THRESHOLD 0 and none at 0xFFFF, as the shadow holds
                        after the second reset.
Cut apply               An apply job cut by a core reset 0 to 72 cycles       73
                        after acceptance. STATUS read in the reset must
                        equal the last snapshot or the cut apply's own, and
                        after every eighth cut an LTE candidate must show
                        the threshold written in the reset.
Apply after two resets  An apply job 0, 3 or 6 cycles after ``job_ready``     42
                        rises behind two resets 14 to 20 cycles apart. Its
                        APPLIED values are checked, APPLIED must come more
                        than three ``pclk`` periods after acceptance, and
                        STATUS after APPLIED must equal the apply's own
                        snapshot.
Result port             A core reset while ERROR words wait on the port or    12
                        stream from it. ``result_valid`` must be 0, and no
                        word taken, at rising edges 3 to 6 after ``rst_n``
                        falls.
======================  ====================================================  ======

Every APPLIED word of every run must also come more than three ``pclk`` periods after its apply
job was accepted. A drain or register access directly behind an accepted job now waits until the
scoreboard has counted that job, so the idle run's window ends at 5,806 ns instead of 5,746 ns.

Before and after
================

``make bench`` with the new tests on the RTL of ``84251ef`` (before the mend) and of
``0d38200``:

========================  =================================  ==============================
Run                       ``84251ef``                        ``0d38200``
========================  =================================  ==============================
Bench                     11 passed, 1 failed (core_reset)   12 passed, core_reset 4.5 s
Two close resets          stale threshold at second-reset    pass
                          gaps of 21 and 25 cycles
Cut apply                 STATUS 0x00000000 in the reset     pass
                          for cuts 8 to 27
Apply after two resets    7 APPLIED words 16 to 19 ns after  pass
                          acceptance, 3 STATUS reads of 0
Result port               all 12 points fail                 pass
``occasion_cycles``       5,992                              5,992
========================  =================================  ==============================

The first failure on ``84251ef``::

   ERROR 12790.344 ns: result word 36: expected 0x21200c007932a48d (SSS_DONE, tag 0x12),
   seen 0x11229200de32093c (SSS_HIT, tag 0x12)

and, with ``+error_limit=100000``, 92 errors in all, for example::

   STATUS read during a core reset returned 0x00000000, expected the last snapshot 0x00000132
   or the cut apply job's own 0x00010132
   result port: result_valid 1 at rising edge 3 after rst_n fell, where the core reset is in force

After the mend ``job_ready`` rises 131 cycles after a lone core reset ends (65 before).

Not tested
==========

- A torn or metastable STATUS cannot show in a simulation without delays. The cut-apply sweep
  checks only that STATUS is exactly one of the two snapshots.
- A short reset that ends just after a write, cutting an apply, is not swept, because a STATUS
  read in the reset needs a reset of two or more ``pclk`` periods. The two-reset sweep exercises
  the same late acknowledge.
- The configuration after a cut apply is checked after every eighth cut only, to keep the run
  short.
- Only the bench's clock pair (0.9042 ns and 10 ns) and ``LANES`` = 16 were run. The limit of 28
  ``clk`` periods and ``LANES`` = 24 are not exercised.

Mutants and coverage
====================

``signoff run signoff/belay_ssd.toml -j 3 --only lock,design,bench,mutants,coverage`` on commit
``5d9a473`` (the mended RTL with the new tests): 5 passed, bench 16 of 16 items, coverage 3 of 3,
mutants 2 of 2 in 749 s. The survivors are the four of run bench_02_, under new draw numbers: 29
(``group[2].dirty``), 95 (``pipeline_empty``), 98 (the decision context's LTE flag, 99 before) and
108 (``group[2].dmrs3``, 109 before). None of them changes a port, for the reasons given there.

.. _bench_02: bench_02.rst
