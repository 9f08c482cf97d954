=============================================
Run bench_04: LTE candidate time, test added
=============================================

Every bench run compared the result words of LTE candidates with the model, but none timed them.
A candidate that ran more passes than ceil(31 / LANES) in a stage gave the same words, since its
lanes above m or x = 30 give no result, and the watchdog of the ``lte`` run allows more than
twice the case's estimated cycles. The ``lte`` run now times runs of LTE candidates against the
time that the specification gives them (*Belay-SSD specification*, section "LTE SSS candidate";
*Belay-SSD interface*, section "LTE candidate time"). The RTL is unchanged.

The test
========

Case entries of a new kind mark a timed run (``jobs.hex`` kind ``0x0A``, with the run's length and
cycle limit). At that entry the bench waits until every earlier job has completed, holds
``result_ready`` at 1, and sends the run's LTE candidates back to back. It counts the ``clk``
cycles from the acceptance of the first job to the acceptance of the last job's SSS_DONE word and
fails the run if the count is over the limit. The model (``model/belay_ssd_model.py``,
``lte_run_cycle_limit``) writes the limit into the case: 96 cycles for each candidate that runs
both stages and 65 for each whose stage 1 fails the threshold, at 16 lanes, plus 48 cycles for
the start of the first candidate and the result words of the last. The model and the bench both
refuse a timed run that holds anything but LTE candidates.

The ``lte`` case (``model/make_cases.py``) gained two runs of six candidates on the two FULL
slots of its padded and zeroed occasions, alternating between them:

======  =======================  ==========================================  =====
Run     Configuration            Candidates                                  Limit
======  =======================  ==========================================  =====
1       threshold 0, code 2,     six that run both stages, on antenna        624
        shift 4                  enables 3, 1 and 2 and N2 0, 1 and 2
2       threshold 200, code 0,   three on the planted N2 = 2 that run both   531
        shift 1                  stages, three on N2 = 0 or 1 that stop
                                 after stage 1, in turn
======  =======================  ==========================================  =====

The case grows from 150 to 184 result words. The other cases are unchanged, and ``make
cases-check`` finds the committed cases equal to the generator's output.

Before and after
================

``bash scripts/run_bench.sh lte`` with the new test, on the RTL of ``819ee89`` and on the same
RTL with one line of ``rtl/job_sequencer.sv`` changed so that an LTE stage sets its last-pass flag
at pass ``LTE_PASSES + 2`` instead of ``LTE_PASSES - 2``:

===========  =============================  ===========================================
Timed run    ``819ee89``                    With the changed line
===========  =============================  ===========================================
1            614 cycles, limit 624: pass    1,382 cycles: fail
2            486 cycles, limit 531: pass    1,062 cycles: fail
Verdict      BENCH PASS                     BENCH FAIL (2 errors)
===========  =============================  ===========================================

The changed line runs six passes in each stage instead of two, 128 more cycles for a candidate
that runs both stages and 64 more for one that stops. Before the test, the same change passed
every bench run, and it still passes every check of the result words. The error it now gives::

   ERROR 17432.384 ns: LTE timing: timed run 1 of 6 candidates took 1382 cycles, the
   specification's limit is 624

On ``819ee89`` the 38 cycles over the 576 planned in run 1 are two cycles from acceptance to the
start of the first candidate and 36 from the last beat of the last candidate's stage 2 to the
acceptance of its SSS_DONE word; in run 2, whose last candidate stops after stage 1, they are 3.
These and the wait between the stages were read from a copy of the bench that printed the
sequencer's start, pass and decision strobes; that copy is not committed, since the bench reaches
no signal inside the design. The wait measured 32 cycles in each of the 48 LTE candidates of the
``lte`` run; the specification gave "some 20 to 30 cycles" and now gives 32.

All twelve bench runs pass on ``819ee89``'s RTL with the new test (``bash scripts/run_bench.sh``,
20 s), and ``occasion_cycles`` is still 5,992.

Mutants and coverage
====================

``make signoff-function THREADS=8`` (``signoff run signoff/belay_ssd.toml -j 8 --only
lock,design,bench,mutants,coverage``) on the change, before its commit: 5 passed, bench 16 of 16
items, coverage 3 of 3, mutants 2 of 2 in 304 s (all: 29 of 30 caught, 96.7%; control: 17 of 20,
85%). The survivors are those of run bench_03_, under the same draw numbers 29, 95, 98 and 108,
for the reasons given in run bench_02_. The changed line above is not one of the draws.

.. _bench_02: bench_02.rst
.. _bench_03: bench_03.rst

Found while checking the timing under random initial values
=============================================================

The timed runs gave the same counts (614 and 486 cycles) from Verilator's random initial values
(``+verilator+rand+reset+2``) with seeds 1, 7 and 12345. With seed 999 the ``lte`` run stops at
1 ns, before any output is judged, on the decision unit's RTL assertion "candidate pushed while a
product is running". The assertion is gated only by the synchronized core reset, which starts at
a random value too. The same happens on the bench of ``819ee89``, so it does not come from this
test; seeds 5, 6, 8, 9 and 10 pass there. The netlists of ``gatesim`` carry no assertions. The
RTL is left as it is.

Not run
=======

- ``gatesim`` has not run the new test on the synthesized and final netlists: no routed database
  of the current layout was on this machine. The next ``make signoff`` runs it. Run build_06's
  sign-off ran the bench before this test.
- Only ``LANES`` = 16 was run; the model's limit follows ``LANES``, but the bench is not built at
  other lane counts.
