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
