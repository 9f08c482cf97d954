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

Squarers and rounding of every lane
===================================

The squarer bands and the shift sweep above reached lane 9 alone, and a like mutant in another lane
could survive. The two band occasions at the end of the edges case are therefore replaced by eleven
that reach every lane. Each occasion carries three NR cells of one sector ID in three different
lanes, and every lane has two cells over the eleven occasions (32 cells, two in the last occasion).
As before, the 8-tone segment sum of a cell in segment j of antenna a lies in band 4j + 2a + p in I
and in band 63 minus that in Q, where p tells a lane's first cell from its second. The offset within
the band is now drawn between 8 and 503, which varies the low bits of the magnitude as well. The tones of
a segment are the least-norm solution for the three sums at once, rounded half up in exact
fractions. Rounding moves a sum by at most 4, and the exact arithmetic keeps the case the same on
every machine.

At threshold 0, segment code 0 and shift 0 the three planted cells are the three hits, and the
generator draws the cells and the sector ID again until they are. The first six occasions hold a
cell of every lane and run again at shifts 4, 5 and 6, where the three hits are again the planted
cells.

The generator then checks the case with the model, over the reported hits of the edges case. Every
lane must show all 64 patterns of bits 14 to 9 of \|u\| at shift 0, in I and in Q. At each of
shifts 4 to 6, truncation in place of rounding, in I alone and in Q alone, must change a reported
metric of every lane. Otherwise the generator stops with an error, as it did with the last occasion
left out (lanes 1 and 6 lack bands) and with the shifts run on five occasions only (lane 3 lacks
rounding). Applied to the case before this change, the check finds all bands in lane 9 alone, and
rounding at shifts 4 to 6 in lanes 4, 7, 9 and 12 only.

The edges case now holds 32 occasions instead of 23, and the testbench's tone memory is raised from
24 to 32 occasions to hold them. The first 21 occasions and their jobs are unchanged. ``make cases-check`` and
``model/check_model.py`` pass, and ``signoff run signoff/belay_ssd.toml --only lock,design,bench``
passes all twelve runs with ``FIGURE occasion_cycles`` still 5992.

Like mutants in other lanes
---------------------------

Each mutant below was written into a scratch copy of the RTL and run with ``scripts/run_bench.sh``
on the cases before and after this change. The mutants of lanes 12 and 13 were also run with
``signoff run --only design,bench``, which gave the same verdicts and the ERROR lines below. The
carry mutant is the one of survivor 26 (bit 27 of the fourth compressor level), and the
rounding mutant makes the lane read shift 4 as shift 0 on its Q sums, as survivor 27 did.

=================================  ======================  =========================================
Mutant                             Cases before            Cases after
=================================  ======================  =========================================
Lane 12, squarer carry             12 of 12 runs pass      ``test=edges`` fails
Lane 13, shift 4 read as 0 on Q    12 of 12 runs pass      ``test=edges`` fails
Lane 3, squarer carry              ``test=edges`` fails    ``test=edges`` fails
Lane 3, shift 4 read as 0 on Q     ``test=dmrs`` fails     ``test=dmrs`` and ``test=edges`` fail
Lane 9, squarer carry (26)         ``test=edges`` fails    ``test=edges`` fails
=================================  ======================  =========================================

Lane 3 was reached by chance before. The third hit of a saturation occasion (N1 = 323) has
\|u.I\| in band 101111, and the DMRS passes at shift 4 use lanes 0 to 7. With the new case the
two mutants of lanes 12 and 13 fail at::

   ERROR 48950.344 ns: result word 326: expected 0x18f0f80556c77b23 (SSS_HIT, tag 0x8f),
   seen 0x18f0f80576c77b23 (SSS_HIT, tag 0x8f)

   ERROR 37751.592 ns: result word 242: expected 0x16a45a0005550f7f (SSS_HIT, tag 0x6a),
   seen 0x16a45a0005550ae1 (SSS_HIT, tag 0x6a)

The first is N1 = 124 at shift 0, whose metric is 2^29 too large, from two segments in the
affected bands. The second is N1 = 45 at shift 4, whose metric is 1,182 too small. The mutants
check was not run on this change.

Time of the twelve runs
-----------------------

The twelve runs were timed with ``scripts/run_bench.sh -k``, the build before and after this
change run one after the other:

================  ===========  ===========
Run               Before (ms)  After (ms)
================  ===========  ===========
``test=edges``    1,490        3,008
All twelve runs   10,937       13,199
================  ===========  ===========

A second pair gave 1,687 and 3,430 ms for the edges run and 12,488 and 13,317 ms in all. The edges
run now simulates 51 µs instead of 32 µs.

Known weaknesses
================

- Over the NR hits of all cases, shifts 1, 3 and 7 show their rounding in a few lanes only (shift
  1 in lanes 3, 4, 6, 8, 10 and 14, shift 3 in lanes 3, 5, 8 and 10, shift 7 in lanes 10, 11 and
  13). Shift 2 reaches every lane.
- The bands are covered in I and in Q separately. From the second compressor level on, the squarer
  mixes I and Q rows, and each segment pairs band b in I with band 63 minus b in Q, so a mutant
  that needs another pair of bands can survive. The nine low bits take drawn values, not all of them.
- LTE and DMRS hits are not counted in the generator's check.
- The four survivors above are redundant or equivalent logic, and no test at the ports can
  reach them. The scratch assertions are not part of the repository.
