# Belay-SSD

Belay-SSD is the SSS and PBCH-DMRS hypothesis detector of the cell searcher in an LTE/NR handset
modem. For each PSS candidate it tests every SSS cell-group hypothesis by non-coherent partial
correlation over 16 lanes, keeps the best three, and for NR picks the SSB index from the eight
PBCH-DMRS hypotheses and writes smoothed channel estimates and two phasors. It also carries the
FFT engine's 256-bit symbol bus through two register stages. The block is hardened flat on ASAP7
with OpenROAD-flow-scripts at 1105.92 MHz, with nine 256x64 SRAM macros.

![Final layout of run signoff_02](runs/signoff_02_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/index.rst).

## Status

The block is **not signed off**. Run [signoff_02](runs/signoff_02.rst) rebuilt the design in a
clean checkout, with an empty build folder, to GDS (the flow's targets up to detailed routing, so
that the router could run on 12 threads, then `make signoff`), and ran `signoff` in full in both
modes with every own check beside it. Its verdict is SIGNOFF FAIL. Six checks have real misses, which stand in
[signoff/pending](signoff/pending) with their figures:

- setup at the slow corner misses by 27.2 ps on 28 endpoints, and hold at the fast corner by
  0.5 ps on one input;
- 167 pins exceed the 0.32 ns slew limit at the slow corner;
- static IR drop is 7.58% on VDD and 7.66% on VSS, against 3%;
- the RTL check finds 3,499 of 19,857 registers whose next states differ from the RTL or have no
  partner, which has not been analysed yet;
- two checks, structure and crossings, missed only for want of entries in the configuration, which
  now lists the ports and crossings (a rerun of those checks passes).

The other failures of that run are pending rows of signoff_01 that nothing failed under any more,
and which are now removed. Detailed routing converged with no violation and `routing`, `drc`,
`lvs`, `antenna`, `grid`, `placement`, `macros`, `equiv`, `gatesim`, `power`, `corners` and
`goals` pass. The own floorplan check failed in that run on a script fault, since mended; it
passes on the run's final database.

The ECO stage (`make -f flow/flow.mk eco`) repairs slew, setup and hold on the routed database's
extraction and routes the changed nets again. On the run's database its repair reached +6.1 ps
setup and +10.1 ps hold before routing, with 2,988 nets to route again. It was stopped in its
detailed route for lack of time, so it has no result yet, and `make signoff` does not call it yet.
`signoff run signoff/belay_ssd.toml -D variant=eco` judges its result.

The RTL is frozen at commit `22fe069` (the files under `rtl/` have not changed since). From here
an RTL change needs a reason from a report, a review or a failing test, recorded with the change
in [runs/index.rst](runs/index.rst).

Closed: specification, interface and review documents (review items R1 to R18, the last five with
directed tests); bit-exact model and cases; full RTL at 16 lanes; the self-checking bench with
mutants and coverage in CI; constraints for both modes; floorplan at the 53% outline, power grid,
scan stitching, a clock tree balanced below the clock gates, routing on M2 to M7 without
violations, GDS; `make signoff` from a clean checkout to its end; the project's own checks on the
final netlist (power ratios, gating, SLVT share, scan shift, four-state run, isolation,
floorplan).

`make handoff` ran on the final database of signoff_02 and wrote the LEF, the slow and fast
Liberty views, GDS, netlist, SPEF and constraints (runs/signoff_02.rst, "Hand-off views"). They
come from a layout that is not signed off.

Open: the timing, slew and IR drop misses above, the RTL check, and the ECO stage's first full
run.

## Targets and measured results

Figures come from run [signoff_02](runs/signoff_02.rst) (RTL of commit `22fe069`, flow of commit
`f72c1b1`, `signoff` and own checks at commit `3a200b0`) unless the last column names another
source. Bench, mutant and coverage figures come from that run's `signoff`; [bench_02](runs/bench_02.rst)
explains the mutant survivors.

| Target (specification) | Measured | Where |
|---|---|---|
| Core clock 1105.92 MHz (904.2 ps), setup at SS with 5% OCV and 27 ps uncertainty | -27.2 ps in `func` at SS on 28 endpoints (+137.5 ps at TT, +192.8 ps at FF); `shift` +1,335.6 ps | `signoff`, slack (open) |
| Hold at SS, TT and FF, 8 ps uncertainty | +8.4, +4.8 and -0.5 ps in both modes; the miss is one input, `tone_data[15]` | `signoff`, slack (open) |
| Slew at most 0.32 ns | 167 pins over at SS (worst 0.437 ns), 10 at TT, 15 at FF | `signoff`, electrical (open) |
| Clock tree | skew 81.9 ps and latency 403.3 ps on `clk` at SS; 94 clock gates split into 149 clones, 870 balancing buffers | `signoff`, clocks (pass) |
| Routing on M2 to M7 | global route 0 overflow; detailed route 0 violations after 8 passes; `routing`, `antenna`, `drc` (0 judged markers) and `lvs` pass | `signoff` |
| Static IR drop at most 3% per rail | 7.58% on VDD and 7.66% on VSS | `signoff`, ir (open) |
| Full-load occasion within 6,400 cycles | 5,992 cycles (`FIGURE occasion_cycles`) | bench `test=workload` |
| About 48,000 placed cells (plan) | 135,301 synthesized, 153,396 placed; planned size corrected (specification, "Size") | `signoff`, size |
| 53% utilization, 2:1 core | 52.8% of a 327.24 x 163.62 um core; die 54,608 um2 against the 54,700 um2 goal | `signoff`, goals; `make floorplan-check` |
| Nine 256x64 SRAMs, at least 6,320 um2 of macros | 6,320.2 um2, R0 and MY only | `make floorplan-check` |
| Pin sides, bus band, signal layers M2 to M7, supply pins on M9 | all pass on the final database | `make floorplan-check` |
| Full scan, 16 chains | 16 chains (15 of 1,248 or 1,249 flops on clk, 1 of 71 on pclk); every chain shifts through its length in the final netlist | `make floorplan-check`, `make check-scan` |
| At least 90% of flops behind clock gates | 98.97% | `make check-gating` |
| SLVT at most 32% of cells | 15.81% of 153,396 cells | `make check-vt` |
| Disabled antenna's datapath does not toggle | 0 toggles of 514 antenna-1 signals (RTL activity) | `make isolation` |
| No control output unknown after reset | pass (Icarus, four-state, RTL, first jobs with antenna 1 off) | `make check-xprop` |
| Idle at most 15%, one antenna at most 70% of full-load cell power | 8.66% idle and 64.81% one antenna, final netlist, extracted parasitics, typical corner | `make check-power` |
| Port budgets, exceptions, constraints | `sdc`, `constrained` and `exceptions` pass in both modes | `signoff` |
| Bench, mutants, coverage | 12 of 12 runs on RTL and on both netlists; mutants 29 of 30 and 17 of 20; 98.9% of lines and 98.8% of branches | `signoff` |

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
SIGNOFF_RECORD=--record` also renews `runs/signoff.csv`. It runs outside CI and takes about five
hours. Detailed routing alone took 2 hours 10 minutes on 12 threads in run signoff_02 and peaked
at 47.8 GB, so give a 48 GB machine some swap. `make handoff` writes the hand-off views of a routed database to `build/handoff/`.

Other targets: `make bench` (the twelve bench runs), `make isolation` (the disabled-antenna toggle
check), `make place`, `make floorplan-check`, `make early`, and `make check-own` (the project's own
checks of the targets that `signoff` does not measure).

`build/` holds every result and is never committed. Make it a link to a cache folder if you like.
