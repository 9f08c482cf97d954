# Belay-SSD

Belay-SSD is the SSS and PBCH-DMRS hypothesis detector of the cell searcher in an LTE/NR handset
modem. For each PSS candidate it tests every SSS cell-group hypothesis by non-coherent partial
correlation over 16 lanes, keeps the best three, and for NR picks the SSB index from the eight
PBCH-DMRS hypotheses and writes smoothed channel estimates and two phasors. It also carries the
FFT engine's 256-bit symbol bus through two register stages. The block is hardened flat on ASAP7
with OpenROAD-flow-scripts at 1105.92 MHz, with nine 256x64 SRAM macros.

![Placed layout of run signoff_01](runs/signoff_01_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/index.rst).

## Status

The block is **not signed off**. The first full run, [signoff_01](runs/signoff_01.rst), took the design through a
clock tree that is now balanced below the clock gates and through global routing with no
overflow, where setup (+0.3 ps) and hold (+12.1 ps) are met in `func` on global-route
parasitics. Its detailed routing filled the machine's memory and was stopped after the first
pass, so there is no routed database, GDS or full `signoff` result yet. Every check that needs
them stands in [signoff/pending](signoff/pending) with its reason.

The RTL is frozen at commit `22fe069` (the files under `rtl/` have not changed since). From here
an RTL change needs a reason from a report, a review or a failing test, recorded with the change
in [runs/index.rst](runs/index.rst).

Closed: specification, interface and review documents (review items R1 to R18, the last five with
directed tests); bit-exact model and cases; full RTL at 16 lanes; the self-checking bench with
mutants and coverage in CI; constraints for both modes; floorplan, power grid, scan stitching,
a clock tree balanced below the clock gates, and global routing without overflow; the project's
own checks, with the power-ratio check now tracing every pin. `make signoff` and `make handoff`
are written but have not yet run to their end.

Open: detailed routing, GDS and the full `signoff` run in both modes (with `make signoff` from
a clean checkout to its end), the IR drop, the power ratios and reports on the final netlist (the
post-tree netlist passes), `make handoff` on a routed database, and one shift-mode hold miss (-8.8 ps at global
route, on the first flop of the `pclk` scan chain). The next run routes with more of M2 to M4 kept
in reserve, on 8 threads (`make signoff` with its default `THREADS`), and takes the 53% outline
that signoff_01 measured.

## Targets and measured results

Figures come from run [signoff_01](runs/signoff_01.rst) (RTL of commit `22fe069`, flow of
commit `2ca0b09`) unless the last column names another source. Bench, mutant and coverage figures
come from `signoff run --only lock,design,bench,mutants,coverage` in the CI dry run of commit
`4eb86b2`; [bench_02](runs/bench_02.rst) explains the mutant survivors.

| Target (specification) | Measured | Where |
|---|---|---|
| Core clock 1105.92 MHz (904.2 ps), setup at SS with 5% OCV and 27 ps uncertainty | +0.3 ps in `func` at global route, on global-route parasitics; no extracted timing yet | signoff_01, global route |
| Hold at SS and FF, 8 ps uncertainty | +12.1 ps in `func` and -8.8 ps in `shift` at global route; 10,947 hold buffers at the tree and 661 at global route | signoff_01 |
| Clock tree | every group of flops between 439 and 497 ps at the slow corner, around a 456.9 ps target, before repair; 95 clock gates split into 137 clones, 883 balancing buffers | signoff_01, `flow/clock_balance.tcl` |
| Routing on M2 to M7 | global route: 0 overflow, 24.5% of resources; detailed route stopped after its first pass with 41,277 violations | signoff_01 |
| Full-load occasion within 6,400 cycles | 5,992 cycles (`FIGURE occasion_cycles`) | bench `test=workload` |
| About 48,000 placed cells (plan) | 133,671 synthesized, 159,849 at global route with taps; planned size corrected (specification, "Size") | signoff_01 |
| 53% utilization, 2:1 core | 51.1% of a 332.64 x 166.32 um core at global route; the 53% outline (326.56 x 163.28 um core, die 54,384 um2) is adopted for the next run and held as a goal | signoff_01 |
| Nine 256x64 SRAMs, at least 6,320 um2 of macros | 6,320.2 um2, R0 and MY only | `make floorplan-check` |
| Pin sides, bus band, signal layers M2 to M7, supply pins on M9 | all pass on the placed database | `make floorplan-check` |
| Full scan, 16 chains | 16 chains (15 of 1,248 or 1,249 flops on clk, 1 of 71 on pclk) | `make floorplan-check` |
| At least 90% of flops behind clock gates | 98.88% on the synthesized netlist of the previous synthesis | `scripts/check_gating.tcl` |
| SLVT at most 32% of cells | 9.3% placed (previous synthesis) | `scripts/check_vt.tcl` |
| Disabled antenna's datapath does not toggle | 0 toggles of 418 antenna-1 signals (RTL activity) | `make isolation` |
| No control output unknown after reset | pass (Icarus, four-state, RTL, first jobs with antenna 1 off) | `scripts/check_xprop.sh` |
| Idle at most 15%, one antenna at most 70% of full-load cell power | 7.97% idle and 64.94% one antenna on the post-tree netlist, placement parasitics; not yet on the final netlist | `make check-power` |
| Static IR drop at most 3% per rail | not measured (no routed database) | open |
| Port budgets, exceptions, constraints | `signoff --early` passes placement, exceptions, constrained, sdc | signoff_01, placed |
| Bench, mutants, coverage | 12 of 12 runs; mutants 29 of 30 and 17 of 20; 98.9% of lines and 98.8% of branches | `signoff run --only ...` |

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
SIGNOFF_RECORD=--record` also renews `runs/signoff.csv`. It runs outside CI and takes several
hours. `make handoff` writes the hand-off views of a routed database to `build/handoff/`.

Other targets: `make bench` (the twelve bench runs), `make isolation` (the disabled-antenna toggle
check), `make place`, `make floorplan-check`, `make early`, and `make check-own` (the project's own
checks of the targets that `signoff` does not measure).

`build/` holds every result and is never committed. Make it a link to a cache folder if you like.
