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
results, and gave the verdict. The release notes name `7c73319` as the release commit; the commits
after it change only documents and run records.

The layout is the current flow's: run closure_02 took an empty build folder through global route,
and run release_01 continued from its stage results through detailed route (0 violations), the ECO
stage, the views and sign-off signoff_06 (SIGNOFF PASS, written to `runs/signoff.csv` with
`--record`), after its first sign-off, signoff_05, had failed on two faults of the ECO stage, which
were fixed: its Vt swap through `repair_timing` left one cell's five nets without wiring, and two
pins stayed 2.5 and 11.7 ps over the slew limit at SS. The ECO stage now makes its swaps
directly, speeds up the drivers of pins near the slew limit and stops if any net has lost its
wiring. Run release_02 rebuilt the same layout from an empty folder, stage by stage with the same
figures.

Closed: specification, interface and review documents; bit-exact model and cases; full RTL at 16
lanes, frozen at `22fe069` with the one recorded change since; the self-checking bench with mutants
and coverage in CI; constraints for both modes; floorplan, power grid, scan, routing on M2 to M7,
GDS, DRC and LVS; setup, hold, slew and the clock tree at every corner; `make signoff` with every
own check passing; `make handoff` with stand-alone constraints and the views committed from the
signed-off layout, which `signoff`'s `rebuilt` check holds equal; power reports of the three
workloads, with `signoff`'s power and the own check's in agreement (0.1%) since both count the
workload's window; integration notes; the release run with `--release`.

Open, and known weaknesses:
- `make signoff` from an empty build folder does not finish within one eight-hour working session
  on a machine that loses processor time to its host: run release_02 needed about 7.3 hours to its
  sign-off step with 20% of the time lost, and the sign-off with `--release` 85 minutes more. On
  a machine without that loss it takes about five hours.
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

Figures come from the release run [release_02](runs/release_02.rst) (`make signoff` with
`--release` at commit `7c73319` from an empty build folder, on the ECO variant of its layout),
unless the last column names another source; each equals the recorded sign-off signoff_06's
(run [release_01](runs/release_01.rst)). [bench_02](runs/bench_02.rst) explains the mutant survivors.

| Target (specification) | Measured | Where |
|---|---|---|
| Core clock 1105.92 MHz (904.2 ps), setup at SS with 5% OCV and 27 ps uncertainty | +21.5 ps in `func` at SS (+157.9 ps at TT, +211.8 ps at FF); `shift` +1,413.7 ps | `signoff`, slack (pass) |
| Hold at SS, TT and FF, 8 ps uncertainty | +33.4, +21.0 and +9.5 ps in both modes | `signoff`, slack (pass) |
| Slew at most 0.32 ns | 0 pins over at SS, TT and FF (worst 0.295 ns at SS) | `signoff`, electrical (pass) |
| Clock tree: clock slew at TT at most 60 ps, port registers within 5% of the period (45.2 ps) from the mean | worst clock-pin slew 35.4 ps at TT; port registers of `clk` within 26.6, 20.1 and 16.9 ps at SS, TT and FF; skew 82.7 ps and latency 407.3 ps on `clk` at SS | `signoff`, clocks (pass) |
| Routing on M2 to M7 | 0 overflow; detailed route ends with 0 violations (33,877 after its first pass); `routing` (no open, short or rule violation), `drc` (0 judged markers on the 113 of 561 windows that `signoff` drew; 112,656 markers in 17 rules that stock blocks break too are not judged) and `lvs` pass | `signoff` |
| Static IR drop at most 3% per rail | 0.93% on VDD (6.5 mV) and 0.90% on VSS (6.3 mV) | `signoff`, ir (pass) |
| Full-load occasion within 6,400 cycles | 5,992 cycles (`FIGURE occasion_cycles`) | bench `test=workload` |
| About 48,000 placed cells (plan) | 134,864 synthesized, 145,470 placed; planned size corrected (specification, "Size") | `signoff`, size |
| 53% utilization, 2:1 core | 52.2% of a 327.24 x 163.62 um core; die 54,608 um2, at most 54,700 | `signoff`, goals; `make floorplan-check` |
| Nine 256x64 SRAMs, at least 6,320 um2 of macros | 6,320.2 um2, R0 and MY only | `make floorplan-check` |
| Pin sides, bus band, signal layers M2 to M7, supply pins on M9 | all pass on the final database | `make floorplan-check` |
| Full scan, 16 chains | 16 chains (15 of 1,278 or 1,279 flops on clk, 1 of 71 on pclk); every chain shifts through its length in the final netlist | `make floorplan-check`, `make check-scan` |
| At least 90% of flops behind clock gates | 99.01% | `make check-gating` |
| SLVT at most 32% of cells | 11.50% of 145,470 cells | `make check-vt` |
| Disabled antenna's datapath does not toggle | 0 toggles of antenna-1 signals (RTL activity) | `make isolation` |
| No control output unknown after reset | pass (Icarus, four-state, RTL, first jobs with antenna 1 off) | `make check-xprop` |
| Idle at most 15%, one antenna at most 70% of full-load cell power | 8.37% idle and 65.41% one antenna, final netlist, extracted parasitics, typical corner (94.0 mW full load, 28.0 mW of it in SRAMs; `signoff` reads 94.07 mW over the same window) | `make check-power` |
| Port budgets, exceptions, constraints | `sdc`, `constrained` and `exceptions` pass in both modes | `signoff` |
| Hand-off views equal a fresh build | `rebuilt` pass (LEF, Liberty at SS and FF, stand-alone constraints of both modes) | `signoff` |
| Bench, mutants, coverage | bench runs pass on RTL and on both netlists; mutants 29 of 30 and 17 of 20; 98.9% of lines and 98.8% of branches | `signoff` |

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
comes from the full flow (`make place`, `make place-report`).

`make signoff` rebuilds the layout from the checkout to GDS, runs `signoff` in full in both modes
and, beside it, every own check, and writes `build/signoff/summary.txt`; `make signoff
SIGNOFF_RECORD=--record` also renews `runs/signoff.csv`. After the base layout it runs the ECO
stage, writes the hand-off views and judges the ECO's result, or the base layout if the ECO
stopped, which its summary says. It runs outside CI and took about five hours in run signoff_02;
in run closure_01 detailed routing alone took 2 hours 35 minutes on 12 threads and peaked at
47.7 GB with about 20 GB in swap, so a 48 GB machine needs a swap file for it. With every stage
kept, as in run signoff_04, it takes about 75 minutes, most of it in `signoff`. `make handoff` writes the hand-off views of a routed database to `build/handoff/`.

Other targets: `make bench` (the twelve bench runs), `make isolation` (the disabled-antenna toggle
check), `make place`, `make floorplan-check`, `make early`, and `make check-own` (the project's own
checks of the targets that `signoff` does not measure).

`build/` holds every result and is never committed. Make it a link to a cache folder if you like.
