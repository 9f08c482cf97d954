=====================================================================
Run release_02: the release run from an empty build folder (begun)
=====================================================================

Run release_02 is the release run of Release 1.0: a clean clone of commit ``7c73319`` with an
empty build folder, and in it::

   SIGNOFF_RECORD=--release make signoff THREADS=12

``make signoff`` rebuilds the layout, runs the ECO stage, writes the hand-off views (the step that
``make handoff`` runs) and then runs ``signoff run signoff/belay_ssd.toml -D variant=eco
--release`` beside the own checks; ``SIGNOFF_RECORD`` passes ``--release`` to that sign-off
command. The record of figures, ``runs/signoff.csv``, is run signoff_06's, which a run of its own
wrote, as ``signoff`` requires.

**The run has not ended.** It started at 11:44 on a machine whose virtual processors lost about
20% of their time to the host (``top`` read 21.6% steal), and every stage took 1.6 to 2.2 times
as long as in runs closure_02 and release_01. At the time of this record it is in detailed
routing. The release run itself (the sign-off step) has not started, so Release 1.0 stays open.

Stages so far
=============

Times are the flow logs' elapsed times. The last column compares with runs closure_02 (synthesis
to global route) and closure_01 (detailed route passes), which ran the same flow inputs on 12
threads on another machine.

==========================  ===========  =========================================  ================
Stage                       Time (min)   Result                                     Before (min)
==========================  ===========  =========================================  ================
Synthesis                   11.2                                                    7.0
Floorplan (four steps)      2.4                                                     0.6
Placement (five steps)      35.7                                                    20.5
Clock tree                  17.3         +30.9 ps setup, +15.0 ps hold, 2,464 hold  10.7
                                         buffers in the flow's view: equal to
                                         closure_02's
Global route                28.0         499 hold buffers, 0 antenna diodes         16.3
Detailed route, pin access  10.5                                                    not recorded
Detailed route, first pass  84.8         33,877 violations, equal to release_01's;  39
                                         peak 47.75 GB in the router's figure
Detailed route, 1st pass    105.8        4,234 violations; peak 47.77 GB            62
Detailed route, 2nd pass    running at                                              28
                            this record
==========================  ===========  =========================================  ================

The front end repeats closure_02's figures exactly, and the first pass of detailed routing ends
with release_01's count of violations, as expected of the same inputs on 12 threads. Router
memory (a watcher logged ``free`` each minute): swap use began at 14:32, 45 minutes into the first
pass, and reached 20.5 GB in the 1st pass (release_01: 21.8 GB).

What stays open
===============

- The rest of the run: the detailed route's later passes, fill, extraction and GDS, the ECO stage,
  the views, the own checks and the release sign-off. At the rates above, ``make signoff`` from an
  empty folder takes about 9.5 hours on this machine (front end 1.9 hours, detailed route about 5.2, the
  rest about 2.5 with sign-off), more than a working session, against about
  five on the machine of runs closure_02 and release_01.
- The run's clone and build folder lie in the machine's cache. If they remain, ``make signoff``
  started again in the same clone keeps every finished stage and goes on from the first
  unfinished one; the record will then say that the run spanned two sessions.
