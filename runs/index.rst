====
Runs
====

Each row is one run of the flow on the full design. Slack is at the slow corner with 5% OCV and the
specification's uncertainty; at global placement it uses placement parasitics and ideal clocks, and it
comes before any timing repair. Records of the runs that decided something are linked in the first
column.

=================  ===========  ==============  ========  ========  =========  ========  =======  ==========
Run                RTL          Stage           WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC      Area (um²)
=================  ===========  ==============  ========  ========  =========  ========  =======  ==========
place_01_          e2fe0d0      global place    -379.2    -133.9    -13.4      not run   not run  20,816
place_02_          b446ac8      global place    -186.8    -12.6     -16.2      not run   not run  19,947
place_02_          b446ac8      placed, repair  -1.5      -0.007    -16.2      not run   not run  19,950
cts_01_            b446ac8      clock tree      -56.7     not read  -179.5     not run   not run  +4.8%
signoff_01_        22fe069      clock tree      +0.7      0         +3.7       not run   not run  not read
signoff_01_        22fe069      global route    +0.8      0         +15.0      0         not run  not read
signoff_02_        22fe069      clock tree      -12.2     not read  -7.6       not run   not run  not read
signoff_02_        22fe069      global route    +0.6      0         +15.0      0         not run  not read
signoff_02_        22fe069      sign-off        -27.2     -0.308    -0.5       0         0        21,771
closure_01_        27e5e0b      clock tree      +3.3      0         +15.0      not run   not run  not read
closure_01_        27e5e0b      global route    +5.2      0         +10.8      0         not run  21,520
closure_01_        27e5e0b      detailed route  not read  not read  not read   0         0        not read
signoff_03_        27e5e0b      sign-off        +20.8     0         +9.2       0         0        21,337
signoff_03_        27e5e0b      tree, trial B   -72.3     not read  +15.0      not run   not run  not read
signoff_03_        27e5e0b      sign-off (04)   +20.8     0         +9.2       0         0        21,337
signoff_03_        27e5e0b      tree, trial E   +30.6     not read  +15.0      not run   not run  not read
signoff_03_        27e5e0b      GRT, trial E    +31.6     0         +14.0      0         not run  27,892
closure_02_        27e5e0b      clock tree      +30.9     0         +15.0      not run   not run  not read
closure_02_        27e5e0b      global route    +31.4     0         +11.3      0         not run  27,930
release_01_        27e5e0b      detailed route  not read  not read  not read   0         0        not read
release_01_        27e5e0b      sign-off (05)   +18.6     0         +9.5       0         0        21,427
release_01_        27e5e0b      sign-off (06)   +21.5     0         +9.5       0         0        21,427
release_02_        27e5e0b      clock tree      +30.9     0         +15.0      not run   not run  not read
release_02_        27e5e0b      detailed route  not read  not read  not read   0         0        not read
release_02_        27e5e0b      sign-off (rel)  +21.5     0         +9.5       0         0        21,427
sram_gating_01_    ECO 32fd49b  route trial 3   not read  not read  not read   0         0        not read
sram_gating_02_    ECO 32fd49b  sign-off (08)   not read  not read  not read   0         fail     not read
sram_gating_02_    ECO 03fc707  sign-off (09)   +21.5     0         +0.2       0         0        21,430
release_03_        27e5e0b      stopped, lost   not read  not read  not read   not run   not run  not read
release_04_        27e5e0b      detailed route  not read  not read  not read   0         0        not read
release_04_        27e5e0b      sign-off (1.0)  +21.5     0         +9.5       0         0        21,427
release_04_        ECO e51a225  sign-off (rel)  +21.5     0         +0.2       0         0        21,430
route_memory_01_   0e5df85      route trials    not read  not read  not read   0         not run  not read
build_01_          0e5df85      clock tree (1)  -29.1     -0.130    +15.0      not run   not run  not read
build_01_          0e5df85      GRT (1)         -29.5     -0.109    +15.0      0         not run  not read
build_01_          0e5df85      clock tree (C)  -150.1    -0.820    +15.0      not run   not run  not read
build_01_          0e5df85      GRT (C)         -37.5     -0.104    +15.0      0         not run  not read
build_01_          0e5df85      detailed route  not read  not read  not read   0         0        not read
build_01_          0e5df85      sign-off (dev)  -30.5     -0.088    +0.8       0         0        21,568
build_02_          0e5df85      placed (1)      -302.2    -6.004    -22.7      not run   not run  20,178
build_02_          0e5df85      placed (gplB)   -130.2    -3.663    -22.6      not run   not run  20,084
build_02_          0e5df85      clock tree      -18.4     -0.018    +15.0      not run   not run  not read
build_02_          0e5df85      global route    +15.3     0         +15.0      0         not run  not read
build_03_          0e5df85      clock tree      -19.0     -0.019    +15.0      not run   not run  not read
build_03_          0e5df85      global route    +19.4     0         +15.0      0         not run  not read
build_03_          0e5df85      detailed route  not read  not read  not read   0         0        not read
build_03_          0e5df85      sign-off, base  +20.1     0         +8.2       0         0        21,425
build_03_          0e5df85      sign-off, ECO   +20.1     0         +10.8      0         fail     21,426
build_04_          0d38200      clock tree      -12.9     not read  +15.0      not run   not run  not read
build_04_          0d38200      global route    not read  not read  +15.0      0         not run  not read
build_04_          0d38200      detailed route  not read  not read  not read   0         stopped  not read
build_05_          3f8d2e3      detailed route  +15.1     0         +2.0       0         0        not read
build_05_          ECO 8d4064c  sign-off, ECO   not read  not read  not read   0         fail     not read
build_05_          ECO 3a28745  sign-off, ECO   +8.7      0         +10.3      0         0        21,618
build_06_          ECO 7ec1bdd  sign-off, ECO   +8.5      0         +10.1      0         0        21,618
=================  ===========  ==============  ========  ========  =========  ========  =======  ==========

.. _place_01: place_01.rst
.. _place_02: place_02.rst
.. _cts_01: cts_01.rst
.. _route_memory_01: route_memory_01.rst
.. _build_01: build_01.rst
.. _build_02: build_02.rst
.. _build_03: build_03.rst
.. _build_04: build_04.rst
.. _build_05: build_05.rst
.. _build_06: build_06.rst
.. _signoff_01: signoff_01.rst
.. _signoff_02: signoff_02.rst

The tree and global-route rows read the flow's own constraints, in which hold carries a 15 ps
margin and the scan inputs 25 ps more. The sign-off row is ``signoff``'s, on the extracted final
database, with setup at SS and hold at FF. Area counts standard cells without taps, except in the
sign-off row, which gives ``signoff``'s cell area. Overflow and DRC are not reported before global routing; the closure_01
detailed-route row gives the router's own count of violations.
In the build_01 rows, (1) is release 1.0's supply grid and (C) the grid adopted in run
route_memory_01; the sign-off row judged grid C's routed layout without the timing ECO stage.
In the build_02 rows, placed (1) is build_01's grid C placement and placed (gplB) the placement
that keeps only the second timing iteration's repair; both are timed by ``make place-report``
before any repair after global placement, hold at FF.
Run build_04 is the flow of the RTL with the core reset mend (``0d38200``). Its global-route row
gives the hold repair's last figure; the setup slack of that stage was not read. Its detailed
route was stopped in the second optimization pass, with 2,929 violations left by the first.
Run build_05 routed run build_04's global-route database, whose netlist equals the synthesis of
``3f8d2e3``. Its detailed-route row gives the timing ECO stage's reading of the extraction, setup
at SS and hold at FF. Its first ECO row (``8d4064c``) is the sign-off of the ECO result written after
extraction, stopped once ``drc`` and ``lvs`` had failed; its second (``3a28745``) the result written
before extraction, SIGNOFF FAIL on ``clocks`` alone. Run build_06 is the ECO stage with the clock slew
split on run build_05's routed database.
Run bench_01_ records the bench, mutants and coverage, run bench_02_ the tests added for the
survivors of the mutants run on the RTL of ``22fe069``, run bench_03_ the core reset tests
that failed before the mend of ``0d38200``, and run bench_04_ the LTE candidate timing test, which
fails on a sequencer that runs extra LTE passes.

.. _bench_01: bench_01.rst
.. _bench_02: bench_02.rst
.. _bench_03: bench_03.rst
.. _bench_04: bench_04.rst

The repaired row is from ``flow/report_repaired.tcl`` on a copy of the placed database. The
closure_01 global-route row re-times the global-route database with placement parasitics, since
the flow's own last report of that stage is not written, and its area includes the taps.

.. _closure_01: closure_01.rst
.. _signoff_03: signoff_03.rst
.. _closure_02: closure_02.rst
.. _release_01: release_01.rst
.. _release_02: release_02.rst
.. _sram_gating_01: sram_gating_01.rst
.. _sram_gating_02: sram_gating_02.rst
.. _release_03: release_03.rst
.. _release_04: release_04.rst

Runs signoff_03 and signoff_04 (row "sign-off (04)") judged the layout of run closure_01, the
second on its ECO variant; both are recorded in signoff_03_. The "tree, trial B" row is the tree
stage of a trial on closure_01's placement that clocks the tone-ingest input gate earlier; it was
rejected. The "trial E" rows gather that gate's registers beside it before the tree, on the same
placement; that change is in the flow, and its global-route row re-times the database with
placement parasitics, area with taps. Run closure_02 is the current flow's front end from an
empty build folder, and its global-route row is read the same way.
Run release_01 routed closure_02's layout and signed it off twice: signoff_05 on the first ECO
stage's result, which had left five nets without wiring and two pins over the slew limit (SIGNOFF
FAIL), and signoff_06 on the fixed ECO stage's result. Its detailed-route row gives the router's
own count of violations.
Run release_02 is the release run from an empty build folder at ``7c73319``; its tree row is the
flow's own report, equal to closure_02's, its detailed-route row the router's own count, and its
"sign-off (rel)" row the release sign-off (``--release``, SIGNOFF PASS), whose figures equal
signoff_06's. The run spanned two working sessions; its record says how.
Run sram_gating_02 applied release 1.1's ECO (RTL column: the commit of the ECO scripts) to
release 1.0's final database of run release_02. Its "sign-off (08)" row judged the first route
and failed on four shorts and one M4 spacing marker (it was stopped in its ``routing`` check, so
its other rows were not read); the "sign-off (09)" row judged the second route: SIGNOFF PASS.
The route-trial row of run sram_gating_01 is its third trial, the one that chose the route method.
Run release_03 is the release run of release 1.1 from an empty build folder at ``9e3d5ce``; its
record says how far it got before its build folder was lost between sessions. Run release_04
is the release run of release 1.1 from an empty build folder at ``e344f13``: its detailed-route
row is the router's own count, its "sign-off (1.0)" row release 1.0's sign-off in the same ``make
signoff`` (SIGNOFF PASS, signoff_06's figures), and its "sign-off (rel)" row release 1.1's release
sign-off (``--release``, SIGNOFF PASS, signoff_09's figures).

RTL freeze
==========

The RTL is frozen at commit ``22fe069``, the RTL of run signoff_01. An RTL change after it needs a
reason from a report, a review or a failing test, which is recorded here with the change.

The RTL changed three times after the freeze:

- The DMRS estimator's complex MAC (``complex_mac``) no longer registers the bits of its chunk
  rows that the product adder fixes to constants, the sum rows from bit WIDTH up and the carry
  rows from bit WIDTH + 1 up. It passes them on without a register and registers only the varying
  bits (``g_sum`` and ``g_carry``), so the function after the first load is unchanged. The reason
  is the rtl check of run signoff_02: synthesis replaced these unreset flip-flops with their
  constants, so the check found no partner for 42 of them and left 28 accumulator bits unproved.
  With the change the bench passes 12 of 12 runs, mutants and coverage pass, and the rtl check on
  the floorplan netlist proves 20,010 of 20,010 registers (run closure_01_).
- Release 1.1's SRAM clock gating, applied to ``rtl/`` for release 2.0 (``0e5df85``): each SRAM's
  clock is gated by its registered chip enable. The reason is the idle power of release 1.0.
- A core reset alone (``0d38200``): the core raises its configuration request only after the
  acknowledge has been low for 63 cycles, loads the status snapshot only when that request rises,
  and gates ``result_valid`` with the synchronized core reset. The reason is the failing tests of
  run bench_03_: a stale configuration after two close resets, STATUS 0 after a cut apply, and a
  result word offered in the first cycle of a reset.

