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

The block is **not signed off**. The last full sign-off is run [signoff_02](runs/signoff_02.rst)
(RTL of `22fe069`): SIGNOFF FAIL with real misses in setup (-27.2 ps at SS), hold (-0.5 ps at FF
on one input), slew (167 pins at SS), IR drop (7.58% and 7.66%) and the RTL check (3,499 of 19,857
registers). Run [closure_01](runs/closure_01.rst) then took each miss to its cause and judged the
fix on the saved database of the stage it touches. No full `make signoff` has run with these
fixes yet, so none of them is a sign-off figure:

- IR drop: the M8 and M9 meshes are now 2.0 µm at 6.0 µm and 3.0 µm at 8.0 µm, fed by the
  parent's bumps as 50 µm checkerboard with 16 µm pads. The project's own estimate
  (`scripts/estimate_ir.tcl`, which reproduced signoff_02's figures to 0.1 mV) reads 1.31% and
  1.59% on signoff_02's placement and power. Global route lost no signal capacity on M5 to M7.
- RTL check: synthesis keeps every register's name and flip-flop (`flow/synth_names.tcl`), and one
  RTL change removes the complex MAC's constant chunk registers (run index, "RTL freeze"). The
  check then proved 20,010 of 20,010 registers on the floorplan netlist, so its pending row was
  removed.
- Hold buffers: scan chains are now ordered along the built clock tree. On signoff_02's placement
  the tree stage's hold buffers fell from 11,218 to 2,400. Input ports get 15 ps more hold margin
  in the flow.
- Slew: repair runs 20% inside the limits at placement, after the tree and at global route, which
  left no pin over 0.32 ns at SS at the tree stage.
- Setup: the flow's estimate and the extraction differed by up to 35 ps per path on signoff_02's
  routed database; setup is repaired with a 30 ps margin at the tree and at global route.
- ECO stage: its repair and incremental global route now take 6 minutes on signoff_02's database
  (763 nets, +6.1 ps setup, +10.0 ps hold in its own view), but its detailed route needs more memory
  than this 48 GB machine has, so the stage stops before routing and `make signoff` then judges
  the base layout.

With all of these fixes the flow ran from a clean clone through detailed routing (run
closure_01, RTL of `27e5e0b`): the tree stage ended at +3.3 ps setup and +15.0 ps hold in the
flow's view with 3,144 hold buffers, global route had no overflow and +5.2 ps and +10.8 ps
re-timed, the rtl item passed on that netlist (20,011 of 20,011 registers), and detailed routing
converged to no violation and no antenna violation in eight passes (2 h 35 min on 12 threads).
The router still peaked at the machine's 47.7 GB with about 20 GB in swap. On the flow's own
extraction of that layout, with sign-off's constraints, setup reads +20.8 ps at SS and hold
+9.2 ps at FF with no slew miss at SS; `signoff` has not judged it yet.

The locked limits changed in this round: the IR drop check takes each SRAM at its own Liberty power
with nothing added, and the die area of at most 54,700 µm² is locked. The core outline is now
held at the one adopted at RTL freeze.

Closed: specification, interface and review documents; bit-exact model and cases; full RTL at 16
lanes, frozen at `22fe069` with the one recorded change since; the self-checking bench with mutants
and coverage in CI; constraints for both modes; floorplan, power grid, scan, clock tree, routing on
M2 to M7 and GDS (run signoff_02); `make signoff` from a clean checkout to its end; the own checks,
each with a `[[fault]]` entry that turns it from pass to fail; `make handoff` with stand-alone
constraints; power reports of the three workloads.

Open: a full `make signoff` from a clean checkout with these fixes, and each item in
[signoff/pending](signoff/pending) until that run shows it passing.

`make handoff` writes the hand-off views; the text views (LEF, Liberty at SS and FF, stand-alone
constraints of both modes) are committed in [views/](views/README.md) from signoff_02's final
database, and sign-off's `rebuilt` check holds them equal to a fresh build. They come from a
layout that is not signed off.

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
SIGNOFF_RECORD=--record` also renews `runs/signoff.csv`. After the base layout it runs the ECO
stage, writes the hand-off views and judges the ECO's result, or the base layout if the ECO
stopped, which its summary says. It runs outside CI and took about five hours in run signoff_02,
whose detailed routing alone took 2 hours 10 minutes on 12 threads and peaked at 47.8 GB, so a
48 GB machine needs some swap for it. `make handoff` writes the hand-off views of a routed database to `build/handoff/`.

Other targets: `make bench` (the twelve bench runs), `make isolation` (the disabled-antenna toggle
check), `make place`, `make floorplan-check`, `make early`, and `make check-own` (the project's own
checks of the targets that `signoff` does not measure).

`build/` holds every result and is never committed. Make it a link to a cache folder if you like.
