======================================================
Run release_04: the release run of Release 1.1 (begun)
======================================================

Run release_04 is the release run of Release 1.1, started again after run release_03 was lost
with the build cache: a clean clone of commit ``e344f13`` (the release 1.1 candidate ``9e3d5ce``
with documentation commits only after it) with an empty build folder, on a machine whose build
cache was empty, running::

   make signoff THREADS=12

which rebuilds release 1.0's layout from the RTL, runs its ECO stage, applies release 1.1's ECO
(``make eco-rtl``, ``make eco-synth``, ``make sram-gating``), writes the hand-off views of both
and signs both off side by side with the own checks. ``make handoff`` with the ECO variant's
settings and ``signoff run signoff/belay_ssd_sram_gating.toml --release`` follow as runs of their
own. A 40 GB swap file is on, since release 1.0's detailed routing needs more than the machine's
48 GB (run release_02). A watcher logs ``free`` each minute.

Status
======

The run began at 17:58. ``top`` read no steal time at its start.

At 18:10 it was in synthesis. This record is completed as the run goes; until it gives its
verdicts, release 1.1's figures in the README and the release notes are run sram_gating_02's.

Synthesis probe beside the run
==============================

Release 1.1's synthesis has 458 fewer cells than release 1.0's (sign-off's size check: 134,406
against 134,864). Beside this run, in another build folder, ``make eco-synth NUM_CORES=2`` ran
twice on the same commit: once with ``eco/sram_gating.patch`` and once with
``ECO_PATCH`` pointing at an empty patch, so that the copy of ``rtl/`` equals the released RTL.
The synthesis report's cell counts (they include the nine SRAM macros, so each is 9 above
sign-off's count):

=================================  ==============  =====================  ==================
Cells                              Release 1.0     Copy, empty patch      Copy, ECO patch
                                   (this run)
=================================  ==============  =====================  ==================
All                                134,873         134,873                134,415
Flip-flops                         19,246          19,246                 19,246
Integrated clock gates             386             386                    395
Inverters and buffers              17,668          17,668                 17,404
Majority cells and adders          9,143           9,143                  9,208
XOR and XNOR                       29,966          29,966                 29,958
=================================  ==============  =====================  ==================

With an empty patch every cell type's count equals release 1.0's, so the ECO's synthesis settings and file
order are release 1.0's and the difference comes with the patch. The patched netlist has the same
flip-flops and nine more clock gates, and 3,702 cells changed type in all (the sum of each cell
type's absolute difference), spread over 133 cell types of the arithmetic that the patch does
not touch. That is the pattern of a technology mapper whose result depends on the order in which
it meets the logic, not of lost function, which ``equiv`` would find; which synthesis step moves
was not traced.
