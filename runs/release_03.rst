==============================================================
Run release_03: the release run of Release 1.1 (stopped, lost)
==============================================================

Run release_03 is the release run of Release 1.1: a clean clone of commit ``9e3d5ce`` with an
empty build folder, on a machine whose build cache was empty (no stage of earlier runs was
kept), running::

   make signoff THREADS=12

which rebuilds release 1.0's layout from the RTL, runs its ECO stage, applies release 1.1's ECO
(``make eco-rtl``, ``make eco-synth``, ``make sram-gating``), writes the hand-off views of both
and signs both off side by side with the own checks. ``make handoff`` with the ECO variant's
settings and ``signoff run signoff/belay_ssd_sram_gating.toml --release`` follow as runs of their
own. A 40 GB swap file was on, since release 1.0's detailed routing needs more than the machine's
48 GB (run release_02).

Outcome
=======

The run began at 14:14. Beside it, a dry run of CI on a clean clone of the same commit with an
empty home folder passed (``ci: 7 passed, 0 failed``, 26.5 minutes, slower than its usual 20 to
25 since it shared the machine with this run's synthesis and placement). Stage times so far (flow
logs' elapsed times): synthesis 9.6 minutes (release_01's machine: 7.0), floorplan 2.0 (0.6),
the first global placement 3.1, pin placement 0.5, global placement 25.7, resizing 2.1 and
detailed placement 2.4 (placement 33.9 minutes in all; release_01's machine: 20.5), clock tree
15.3 (10.7) with 2,464 hold buffers in the flow's view, as in runs closure_02 and release_02, and
global route 25.2 (16.3) with 499 hold buffers, as in run release_02. Detailed routing began at
15:45; at 16:35 it was in its first pass with 45.0 GB in use and no swap yet. The session's end
stopped it there, with no verdict.

The next working session's machine came up with an empty build cache: the run's clone and its
stage results were gone, so the run could not be continued. Run release_04 starts the release run
again from a clean clone and an empty build folder. Run release_03 decided nothing about release
1.1; its stage times and hold-buffer counts are kept here as a repeat of release_02's front end.

Nothing of this run judged release 1.1.
