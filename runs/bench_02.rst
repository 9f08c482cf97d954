=========================================
Run bench_02: tests for mutant survivors
=========================================

``signoff run signoff/belay_ssd.toml -j 4 --only lock,design,bench,mutants`` on the RTL of commit
``2ca0b09`` left six survivors. Two of them change result words, and the edges case now has a test
for each. The other four change nothing at the ports, for the reasons given below. The RTL was not
changed, so the draw of mutants stayed the same, and the run was repeated with the new case.

=============================  ===========  ============  ==========================
Run                            All (26/30)  Control       Survivors
                                            (14/20)
=============================  ===========  ============  ==========================
Commit ``2ca0b09``             27/30        17/20         26, 27, 29 and 95, 99, 109
With the new edges content     29/30        17/20         29 and 95, 99, 109
=============================  ===========  ============  ==========================

The mutants check took 641 s at ``-j 4``. All twelve bench runs pass, ``FIGURE occasion_cycles``
is still 5992, and ``make cases-check`` and ``model/make_cases.py --check`` pass.

Survivors now caught
====================

Both caught mutants sit in lane 9 (group 2, lane 1), which tests the small-tone cell of the edges
case (N1 = 201). Each was first run on the mutated netlist of the earlier run, built with the bench
in a scratch folder. The committed edges case passed under both mutants, and the new one fails.

Rounding at shift 4 (27 before, caught by ``test=edges``)
   The mutant inverts bit 2 of the shift in the lane's test for shift 0 on its Q segment sums.
   Shift 4 then reads as 0, and the Q sums are truncated instead of rounded half up, which
   changes the metric wherever bit 3 of a sum is set. No NR or LTE candidate ran at shifts 4 to
   6 before, and the DMRS passes at shift 4 use lanes 0 to 7 only. The edges case now runs its
   small-tone candidate at every shift from 0 to 7. Shifts 4 to 6 run at threshold 0, so that
   the three best metrics are reported. Under the mutant the run fails at::

      ERROR 4170.704 ns: result word 21: expected 0x10a19200000046ff (SSS_HIT, tag 0x0a),
      seen 0x10a19200000045a9 (SSS_HIT, tag 0x0a)

Squarer carry (26 before, caught by ``test=edges``)
   The mutant holds one input of a carry at bit 27 of the fourth compressor level of the lane's
   squarer at 1. The compressor tree was run in Python over every magnitude, which showed that the
   mutant adds 2^28 to the segment energy exactly when \|u.I\| lies in 24,064 to 24,575 or
   26,112 to 26,623 (bits 14 to 9 equal to 101111 or 110011), whatever u.Q is. The earlier
   saturation tests give 32,767 and 32,768 only, and no reported hit of lane 9 fell into either
   range. Two occasions at the end of the edges case now carry the small-tone cell on both
   antennas, with its 8-tone segment sums in the middle of each 512-wide band of magnitude, in I
   and in Q. At shift 0 each sum is u itself, so the squarer sees all 64 patterns of bits 14 to 9
   in both components. Under the mutant the run fails at::

      ERROR 32164.872 ns: result word 199: expected 0x1581920555400000 (SSS_HIT, tag 0x58),
      seen 0x1581920575400000 (SSS_HIT, tag 0x58)

   The metric is 2^29 too large, from the two segments in the affected bands.

Survivors not visible at the ports
==================================

Each reason below was worked out from the RTL and then held as an assertion in a scratch copy of
the RTL over all twelve runs. None of them fired. Each assertion was seen to fire once its
condition was inverted or weakened.

- ``group[2].dirty`` held at its reset value (29): a disabled antenna's tone half is then loaded
  with zero on every beat instead of once. The half already holds zero whenever the flag is clear,
  so only the clock gate's activity changes. The extra load occurred 50,245 times in the twelve
  runs, always on a half that held zero. A core reset in mid-work does not help, because the reset
  sets the flag itself.
- ``group[2].dmrs3`` held at 0 (109): in groups 2 and 3 the DMRS flag chain reaches only the
  group's unused metrics flag and the shift counter's ``result_final & ~result_dmrs``. A DMRS beat
  has no enabled antenna in these groups, so ``result_final`` never rises with the flag set. This
  held at all 2,864 pass ends of group 2. The chain in the two groups without DMRS lanes is
  redundant logic.
- ``~est_wr_valid`` dropped from the estimator's ``pipeline_empty`` (95): every estimate write
  is made in the same cycle as at least one planned product, since the last RE of a run closes
  with a delay product and a symbol 3 RE always plans its frequency products. The term therefore
  never decides, which held at all 448 writes made in the drain state. The full-rate reads of the
  last estimate words from the cycle after the PHASOR part 3 word pass with the mutant.
- ``push_here`` as the condition of a decision context's LTE flag (99): the entry is clocked
  without a push only to seed or step its threshold product. At those edges ``candidate_lte``
  still comes from the candidate that the entry holds, because the sequencer starts no candidate
  while a product runs, which the decision unit asserts. This held at all 3,570 such edges,
  including the alternating NR and LTE candidates of the lte case.

These four stay listed as survivors because the equivalence proof of the mutants check does not
finish within its time.

Bench time
==========

================  ===========  ===========
Run               Before (ms)  After (ms)
================  ===========  ===========
``test=edges``    2,346        2,660
All twelve runs   16,327       16,239
================  ===========  ===========

The totals vary by about a second with the load on the machine.

Known weaknesses
================

- The squarer bands and the shift sweep reach lane 9 alone. The other lanes see the bands only
  through cross-correlation, so a like mutant in another lane's squarer can survive.
- The four survivors above are redundant or equivalent logic, and no test at the ports can
  reach them. The scratch assertions are not part of the repository.
