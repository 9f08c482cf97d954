# Belay-SSD

Belay-SSD is the SSS and PBCH-DMRS hypothesis detector of the cell searcher in an LTE/NR handset
modem. For each PSS candidate it tests every SSS cell-group hypothesis by non-coherent partial
correlation over 16 lanes, keeps the best three, and for NR picks the SSB index from the eight
PBCH-DMRS hypotheses and writes smoothed channel estimates and two phasors. It also carries the
FFT engine's 256-bit symbol bus through two register stages. The block is hardened flat on ASAP7
with OpenROAD-flow-scripts at 1105.92 MHz, with nine 256x64 SRAM macros.

![Final layout of run release_02, the release run of Release 1.0](runs/release_02_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/index.rst).

## Status

**Release 1.0 is released and signed off.** Run [release_02](runs/release_02.rst), the release
run, ran `SIGNOFF_RECORD=--release make signoff THREADS=12` in a clean clone of commit `7c73319`
with an empty build folder: it built the layout from the RTL, ran the ECO stage, wrote the
hand-off views (`make handoff`'s step; every committed view unchanged) and ran `signoff run
signoff/belay_ssd.toml -D variant=eco --release` beside the own checks. The release sign-off gives
**SIGNOFF PASS**: 31 checks pass, `faults` and `record` among them, and none fails (frozen,
antenna and levels are not applicable). Every own check of `make signoff` passed, the pending
list is empty, and every figure equals the recorded sign-off signoff_06's. The run spanned two
working sessions: the first invocation built every stage and its sign-off step was stopped by the
end of the session with no verdict; the second, in the same clone at the same commit with no
file changed, kept the stages, ran the ECO stage, views and own checks again with the same
results, and gave the verdict. The release notes name `7c73319` as the release commit.

**Release 1.1 adds SRAM clock gating and is released and signed off.** It is a functional ECO on release
1.0's final database: the RTL change is `eco/sram_gating.patch`, which make applies to a copy of
`rtl/` (`make eco-rtl`, `make eco-synth`), and `eco/sram_gating.tcl` with
`eco/sram_gating_route.tcl` (`make sram-gating`) place one clock gate beside each SRAM clock pin
and route its 39 changed nets, with nothing of release 1.0 moved. Its release run,
[release_04](runs/release_04.rst), ran `make signoff THREADS=12` in a clean clone of commit
`e344f13` with an empty build folder, with `SIGNOFF_RECORD_GATING=--release` from its second
invocation on: it rebuilt release 1.0's layout from the RTL (0 router violations), ran release
1.0's ECO stage, applied release 1.1's ECO, wrote the views of both and signed both off side by
side beside every own check. Release 1.1's release sign-off gives **SIGNOFF PASS** (32 checks
passing, `faults` and `record` among them; antenna and levels not applicable), release 1.0's
sign-off in the same run **SIGNOFF PASS** (31 passing), and every own check of both results
passes; every figure equals the recorded sign-offs' (signoff_06 and signoff_09). `make handoff`
for the ECO variant ran after it in the same clone. The release sign-off ran inside `make
signoff` instead of as a command of its own after `make handoff`, because that order would not
have finished within one working session (the run's record says so plainly). Idle power falls
from 33.45 mW to 6.57 mW, full load from 94.00 mW to 78.02 mW (own power check, typical corner).
Run [sram_gating_01](runs/sram_gating_01.rst) measured the route's memory first (6.5 GB for one
gate's nets), and run [sram_gating_02](runs/sram_gating_02.rst) made and recorded the first
sign-off (signoff_09). The release notes name `e344f13` as release 1.1's release commit.

The layout of release 1.0 is the current flow's: run closure_02 took an empty build folder through
global route, and run release_01 continued from its stage results through detailed route (0
violations), the ECO stage, the views and sign-off signoff_06 (SIGNOFF PASS, written to
`runs/signoff.csv` with `--record`). Run release_02 rebuilt the same layout from an empty folder,
stage by stage with the same figures, and run release_04 rebuilt it once more, as part of
release 1.1's release run, again with the same figures.

Closed: specification, interface and review documents; bit-exact model and cases; full RTL at 16
lanes, frozen at `22fe069` with the one recorded change since; the self-checking bench with mutants
and coverage in CI; constraints for both modes; floorplan, power grid, scan, routing on M2 to M7,
GDS, DRC and LVS; setup, hold, slew and the clock tree at every corner; `make signoff` with every
own check passing; `make handoff` with stand-alone constraints and the views committed from the
signed-off layout, which `signoff`'s `rebuilt` check holds equal; power reports of the three
workloads; integration notes; release 1.0's release run with `--release`. For release 1.1: its
release run (run release_04, `--release`, SIGNOFF PASS); the
RTL patch and its function checks (bench, mutants, coverage on the patched copy), the ECO script
with its polarity, arrival and wiring checks and their faults, the recorded sign-off, the views
in `views/sram_gating/`, power reports, integration and release notes, and the review items E1
to E5.

Open, and known weaknesses:
- Release 1.1's release sign-off ran inside `make signoff` (`SIGNOFF_RECORD_GATING=--release`),
  after `make signoff` had written release 1.1's views with the script and settings of `make
  handoff`; `make handoff` then ran on its own. The order planned for the release run,
  `make signoff`, then `make handoff`, then `signoff run signoff/belay_ssd_sram_gating.toml
  --release` as a command of its own, was not run: from an empty build folder it takes about an
  hour more than a working session leaves, and build folders have not outlived sessions. The run
  was also started as a plain `make signoff` and restarted with that setting once its flow step
  had passed (make kept every flow stage).
- Release 1.1's hold slack at FF is +0.2 ps (release 1.0: +9.5 ps). It meets the target with
  almost no margin, so a parent that times the block flat at FF may read hold misses inside it.
  `make hold-paths` traced it (run release_04's record): the ECO took the clock of the gates of
  banks 0 and 4 from the clock net `clknet_4_4__leaf_clk` and routed that net again with two more
  pins, and the leaf buffer `clkbuf_leaf_34_clk` behind it now clocks its registers 13.0 ps later
  (late view, FF), which takes that margin from the tone-bank to correlator hold paths into them.
  The ECO script's arrival check looks at the SRAM clock pins only, not at the other sinks of the
  clock nets it changes, so it passed this; no fix was made.
- The ECO's arrival check compares SRAM clock arrivals on placement estimates, not on extraction;
  sign-off then judges the extracted layout.
- The bench, mutants and coverage cannot see the gating itself: a gate whose enable is tied high
  behaves as release 1.0 and passes them. The own power check's idle-total bar sees it (it fails at
  33.45 mW on release 1.0's layout), and so does `equiv`; the fault that bypasses the nine gates
  (`ungated_srams`) runs only with `--release`.
- With gated clocks the fakeram model holds its read data through cycles without an access, where
  release 1.0 read unknown data, so a read in a wrong cycle now shows only if the held value
  differs.
- Synthesis of the patched RTL gives 458 fewer cells than release 1.0's synthesis, with the same
  flops; `equiv` proves the ECO's netlist against it. A probe beside run release_04 (record there)
  synthesized the copy with an empty patch and got release 1.0's count of every cell type, so the flow
  settings are the same and the difference comes with the patch; the patched netlist has the nine
  new gates and 3,702 cells of changed type in logic the patch does not touch (inverters and
  buffers -264, majority cells +65), which looks like the mapper's order-dependent results rather
  than lost function. Which step of synthesis moves was not traced.
- The ECO's route holds the unchanged nets as special wiring. In this OpenROAD the detailed router
  clears the wiring of such nets as it writes its result, and the database's wire path walk does
  not return patch rectangles, so the route script detaches the wiring during the route and reads
  the patches from the DEF (run sram_gating_02).
- `make signoff` from an empty build folder does not finish within one eight-hour working session
  on a machine that loses processor time to its host: run release_02 needed about 7.3 hours to its
  sign-off step with 20% of the time lost, and the sign-off with `--release` 85 minutes more. On
  a machine without that loss it takes about five hours: run release_04, both releases with both
  sign-offs, ran from 17:58 to 22:51 (detailed routing 115.5 minutes).
- Router memory: detailed routing peaks at the machine's 47.7 GB (48.9 GB in `time`'s figure in
  run release_02) and used up to 21.8 GB of swap, so `make signoff` from an empty build folder
  needs a swap file on this 48 GB machine.
- The ECO stage cannot reroute nets on this machine (memory), so it makes Vt swaps only.
- The ECO stage's hold pass passes its margin to `find_timing_paths` in seconds where the timer
  takes picoseconds, so it looks only at paths whose hold slack is below about zero rather than
  below 10 ps; in the released layout it slowed no cell (hold +2.0 ps at FF in the flow's view,
  +9.5 ps in sign-off). Its swap of a cell to the next faster flavour is written out twice (in
  the slew pass and the setup pass), which the duplicate finder reports. Neither was changed after the
  release run.
- The SRAMs' power differs by 0.11 mW between `signoff` (28.15 mW) and the own check (28.04 mW):
  the read-data outputs' switching power, counted through the combinational read arc of
  `signoff`'s copy of the SRAM Liberty view and not through the kit's rising-edge arc; the kit's
  view in the own check was not swapped to test this.
- The hand-off constraint generator reads the arrival through the sign-off tool's
  `mean_clock_arrival` and `at_mean_arrival` procedures, which the committed constraints use, so
  `make handoff` needs the installed `signoff`.
- The tree stage's clock balancing (`flow/clock_balance.tcl`) passes `-net` with `-load_pins` to
  `insert_buffer`, and OpenROAD warns 595 times in run release_02 (RSZ-0069) that it ignores
  `-net` for a single load pin; the call was left as it is.
- Bench inputs change on the falling clock edge (run bench_01 says why), and four mutant
  survivors (29, 95, 99 and 109) are not visible at the ports (run bench_02).
- `signoff` runs DRC on a sample of 113 of the die's 561 windows.

## Targets and measured results

Release 1.0's figures come from its release run [release_02](runs/release_02.rst) (`make signoff`
with `--release` at commit `7c73319` from an empty build folder, on the ECO variant of its
layout); each equals the recorded sign-off signoff_06's (run [release_01](runs/release_01.rst)).
Release 1.1's come from its release run [release_04](runs/release_04.rst) (`make signoff` at
commit `e344f13` from an empty build folder, release 1.1's sign-off with `--release`) and the own
checks on the same layout; each equals the recorded sign-off signoff_09's (run
[sram_gating_02](runs/sram_gating_02.rst)). Release 1.0's figures in that run equal them too. [bench_02](runs/bench_02.rst) explains the
mutant survivors.

| Target (specification) | Release 1.0 | Release 1.1 | Where |
|---|---|---|---|
| Core clock 1105.92 MHz (904.2 ps), setup at SS with 5% OCV and 27 ps uncertainty | +21.5 ps in `func` at SS (+157.9 ps at TT, +211.8 ps at FF); `shift` +1,413.7 ps | +21.5 ps in `func` at SS (+157.3 ps at TT, +211.1 ps at FF); `shift` +1,413.7 ps | `signoff`, slack |
| Hold at SS, TT and FF, 8 ps uncertainty | +33.4, +21.0 and +9.5 ps in both modes | +27.3, +13.2 and **+0.2 ps** in both modes (FF has almost no margin) | `signoff`, slack |
| Slew at most 0.32 ns | 0 pins over (worst 0.295 ns at SS) | 0 pins over (worst 0.295 ns at SS) | `signoff`, electrical |
| Clock tree: clock slew at TT at most 60 ps, port registers within 5% of the period (45.2 ps) from the mean | clock-pin slew 35.4 ps at TT; port registers of `clk` within 26.6, 20.1 and 16.9 ps at SS, TT and FF; skew 82.7 ps, latency 407.3 ps at SS | clock-pin slew 35.1 ps at TT; port registers of `clk` within 25.8, 19.4 and 16.2 ps; skew 82.7 ps, latency 408.0 ps at SS | `signoff`, clocks |
| Routing on M2 to M7 | 0 overflow, 0 router violations; `routing`, `drc` (113 of 561 windows) and `lvs` pass | 0 router violations after the ECO route; `routing`, `drc` (113 of 561 windows) and `lvs` pass | `signoff` |
| Static IR drop at most 3% per rail, 3 mW per SRAM | 0.93% on VDD and 0.90% on VSS, SRAMs at their Liberty power (3.1 mW each) | 1.05% on VDD (7.32 mV) and 1.20% on VSS (8.39 mV), each SRAM at its Liberty power under the workload plus 3 mW (4.35 mW each) | `signoff`, ir |
| Full-load occasion within 6,400 cycles | 5,992 cycles | 5,992 cycles (bench on the patched RTL and both netlists) | bench `test=workload` |
| About 48,000 placed cells (plan) | 134,864 synthesized, 145,470 placed; planned size corrected (specification, "Size") | 134,406 synthesized (patched RTL), 145,479 placed | `signoff`, size |
| 53% utilization, 2:1 core, die at most 54,700 um2 | 52.2% of a 327.24 x 163.62 um core; die 54,608 um2 | 52.17%, same core and die | `signoff`, goals; `make floorplan-check` |
| Nine 256x64 SRAMs, pin sides, bus band, layers, supply pins on M9 | pass | pass (frozen: ports, pins, pin order, outline, placement and clock tree unchanged but for the nine gates) | `make floorplan-check`, `signoff`, frozen |
| Full scan, 16 chains | 16 chains, every chain shifts through its length | same, on the ECO's netlist | `make check-scan` |
| At least 90% of flops behind clock gates | 99.01% | 99.01% | `make check-gating` |
| SLVT at most 32% of cells | 11.50% of 145,470 cells | 11.51% of 145,479 cells | `make check-vt` |
| Disabled antenna's datapath does not toggle; no control output unknown after reset | pass | pass, on the patched RTL | `make isolation`, `make check-xprop` |
| Idle at most 15%, one antenna at most 70% of full-load cell power | 8.37% and 65.41% | 8.21% and 65.39% | `make check-power` |
| Power of the three workloads (typical corner, extracted; SRAMs estimated from the fakeram model) | full load 94.00 mW (cells 65.97, SRAMs 28.04), one antenna 71.20, idle 33.45 | full load 78.02 mW (cells 65.93, SRAMs 12.10), one antenna 55.96, idle 6.57 | `make check-power` |
| Release 1.1: idle total at most 10 mW; full load not above release 1.0's 94.07 mW | | idle 6.57 mW; full load 78.02 mW (`signoff` power_mw 105.02 mW less the 27 mW added for IR) | `make check-power`; `signoff`, goals |
| Port budgets, exceptions, constraints | `sdc`, `constrained`, `exceptions` pass | `sdc`, `constrained`, `exceptions` pass | `signoff` |
| Hand-off views equal a fresh build | `rebuilt` pass (`views/`) | `rebuilt` pass (`views/sram_gating/`) | `signoff` |
| Bench, mutants, coverage | bench passes on RTL and both netlists; mutants 29 of 30 and 17 of 20; 98.9% of lines, 98.8% of branches | same figures on the patched RTL, the same four survivors | `signoff` |
| Equivalence | `equiv` and `rtl` pass | `equiv` (against the patched RTL's synthesis) and `rtl` (against the patched RTL) pass | `signoff` |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
`.ci/run` installs the Debian packages it uses and checks that the other tools are present.

## Test command

```
make ci
```

It checks the model and that the committed cases equal the generator's output, runs
`signoff run signoff/belay_ssd.toml --only lock,design,bench,mutants,coverage`, and then runs the
light `ci` variant of the flow (LVT only, area-oriented mapping, placement without timing or
routability drive) through global placement. The placed design is held to the floorplan and scan
targets and to connected supply pins by `scripts/check_floorplan.tcl`, and `signoff run --early`
judges its constraints and taps. The timing of the `ci` variant is not judged; placed timing
comes from the full flow (`make place`, `make place-report`). Last, it applies release 1.1's patch
to a copy of the RTL (`make eco-rtl`) and runs `signoff run signoff/belay_ssd_sram_gating.toml
--only lock,design,bench` on it.

`make signoff` rebuilds release 1.0's layout from the checkout to GDS and runs its ECO stage,
then applies release 1.1's ECO to that result (`make eco-rtl`, `make eco-synth`, `make
sram-gating`), writes the hand-off views of both, runs `signoff` in full on both configurations
side by side (each on half the threads) and, beside them, every own check on both results, and
writes `build/signoff/summary.txt` with both verdicts. `SIGNOFF_RECORD=--record` and
`SIGNOFF_RECORD_GATING=--record` renew `runs/signoff.csv` for release 1.0 and 1.1. It runs
outside CI: release 1.0's part took about five hours from an empty folder (run signoff_02; 7.3
hours to its sign-off step on a host that lost 20% of its processor time, run release_02), and
detailed routing peaks at 47.7 GB with about 20 GB in swap, so a 48 GB machine needs a swap file
for it. Release 1.1's ECO adds about 50 to 60 minutes (synthesis of the patched copy 8, edit session 14,
route 14 to 21, final report and GDS 11) and routes within 18 GB (run sram_gating_02). `make handoff` writes the hand-off
views of a routed database to `build/handoff/`. `make hold-paths FLOW_VARIANT=NAME HOLD_CORNER=fast`
prints the worst hold paths of a routed variant by class (into and from the SRAMs, at clock gate
enables, between registers) and the SRAM clock arrivals; it judges nothing.

`eco/sram_gating.json`, the design description of the patched copy, is generated from
`design.json` by `eco/sram_gating_design.py`; `make eco-rtl` checks that the two agree.

Other targets: `make bench` (the twelve bench runs), `make isolation` (the disabled-antenna toggle
check), `make place`, `make floorplan-check`, `make early`, `make check-own` (the project's own
checks of the targets that `signoff` does not measure), `make sram-gating-check` (the ECO's
insertion and its checks without a route) and `make sram-gating-trial` (one gate inserted and
routed, for the route's memory).

`build/` holds every result and is never committed. Make it a link to a cache folder if you like.
