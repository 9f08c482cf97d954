# Belay-SSD

Belay-SSD is the SSS and PBCH-DMRS hypothesis detector of the cell searcher in an LTE/NR handset
modem. For each PSS candidate it tests every SSS cell-group hypothesis by non-coherent partial
correlation over 16 lanes, keeps the best three, and for NR picks the SSB index from the eight
PBCH-DMRS hypotheses and writes smoothed channel estimates and two phasors. It also carries the
FFT engine's 256-bit symbol bus through two register stages. The block is hardened flat on ASAP7
with OpenROAD-flow-scripts at 1105.92 MHz, with nine 256x64 SRAM macros.

![Final layout of runs signoff_03 and signoff_04](runs/signoff_03_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/index.rst).

## Status

The block is **not signed off**. The last full sign-off is run
[signoff_04](runs/signoff_03.rst) at commit `4815e96`, on the layout of run
[closure_01](runs/closure_01.rst) (RTL of `27e5e0b`): `make signoff` passed every step and
`signoff` gave **SIGNOFF OPEN**, with 29 checks passing and one open, `clocks`:

- Port skew of `clk`: 64 port registers at SS lie up to 98.1 ps from the mean clock arrival (at
  most 45.2 ps), and 50 at TT and FF.
- Clock slew at TT: 51 clock pins over 60 ps (worst 130.95 ps).

All of them lie below the tone-ingest input clock gate. The tree stage keeps that gate whole
because its enable comes from `tone_valid`; placement spread its 82 registers over 265 µm and put
its enable's logic 250 µm from the port, so the gate's subtree is deep and its leaves long. Of
five fixes tried on closure_01's databases (run record signoff_03, "Tree stage fix: attempts"),
four were rejected. The fifth is now in the flow: before the tree, `flow/ingest_move.tcl` gathers
the gate's registers beside it, and a late gate whose enable comes from a port is clocked from
higher up the tree. Judged on closure_01's placement, the tree stage reads +30.6 ps setup (was
+3.3), no clock pin over 60 ps of slew at SS (was 59) and the tone-ingest registers within 44.9 ps
of the mean arrival (was 140.4), and global route +31.6 ps with no overflow, all with placement
parasitics. Run [closure_02](runs/closure_02.rst) then took the current flow from an empty
build folder through global route in 60 minutes: tree stage +30.9 ps setup and +15.0 ps hold,
tone-ingest registers within 42.6 ps of the mean, no clock pin over 60 ps at SS; global route
0 overflow, +31.4 ps and +11.3 ps. The offset leaves 2.6 ps to the 45.2 ps limit at that
estimate, and no full run has judged the fix, so the miss stays in
[signoff/pending](signoff/pending).

Every class that run signoff_02 missed now passes in `signoff`: setup +20.8 ps at SS (was
-27.2), hold +9.2 ps at FF (was -0.5), no slew over 0.32 ns (was 167 pins), IR drop 0.93% and
0.91% (was 7.58% and 7.66%), and the RTL check. Run signoff_03, the same layout at `057b1ab`
before the views and pending rows were renewed, had the same figures.

How the runs were built: the build folder of a clean clone was seeded with closure_01's stage
results, whose inputs have the same content at the run's commit, and make kept them; the tree
stage, run again from the seeded placement, gave a byte-identical database. A build from an
empty folder does not repeat closure_01's layout bit for bit: two of the flow's sorts ordered
objects by address. They are fixed since (floorplan stage repeats byte for byte), so the next
full run starts from the floorplan. No `make signoff` from an empty build folder has run with the
current flow; run closure_02 took it from an empty folder through global route.

Closed: specification, interface and review documents; bit-exact model and cases; full RTL at 16
lanes, frozen at `22fe069` with the one recorded change since; the self-checking bench with mutants
and coverage in CI; constraints for both modes; floorplan, power grid (IR drop 0.93%), scan, routing
on M2 to M7, GDS, DRC and LVS; setup, hold and slew at every corner; `make signoff` to its end with
every own check passing; the ECO stage (a Vt-only round on this machine); `make handoff` with
stand-alone constraints and the views committed from the judged layout, which `signoff`'s
`rebuilt` check holds equal; power reports of the three workloads; integration notes.

Open:
- The clock tree below the tone-ingest input gate (above), in `signoff/pending`, until a full run
  with the fix in the flow judges it.
- Router memory: detailed routing peaks at the machine's 47 GB and needs about 20 GB of swap, so
  `make signoff` from an empty build folder needs a swap file on this 48 GB machine. Limiting the
  allocator's arenas made pin access ten times slower and was not pursued.
- The ECO stage cannot reroute nets on this machine: a repair that changes nets needs more memory
  for detailed routing than the machine has, so only Vt swaps are made.
- Detailed routing, sign-off and the own checks of run closure_02's layout.
- Release 1.0 (a run from an empty build folder, `make handoff`, `signoff run --release`).

## Targets and measured results

Figures come from run [signoff_04](runs/signoff_03.rst) (commit `4815e96`, layout of run
closure_01 with the ECO's two Vt swaps) unless the last column names another source. Bench,
mutant and coverage figures come from that run's `signoff`; [bench_02](runs/bench_02.rst) explains
the mutant survivors.

| Target (specification) | Measured | Where |
|---|---|---|
| Core clock 1105.92 MHz (904.2 ps), setup at SS with 5% OCV and 27 ps uncertainty | +20.8 ps in `func` at SS (+163.3 ps at TT, +217.2 ps at FF); `shift` +1,403 ps | `signoff`, slack (pass) |
| Hold at SS, TT and FF, 8 ps uncertainty | +30.2, +18.4 and +9.2 ps in both modes | `signoff`, slack (pass) |
| Slew at most 0.32 ns | 0 pins over at SS, TT and FF (worst 0.307 ns at FF) | `signoff`, electrical (pass) |
| Clock tree: clock slew at TT at most 60 ps, port registers within 5% of the period from the mean | 51 clock pins over (worst 130.95 ps); 64 port registers over at SS (worst 98.1 ps); skew 118.0 ps and latency 400.2 ps on `clk` at SS | `signoff`, clocks (open) |
| Routing on M2 to M7 | 0 overflow; detailed route 0 violations after 8 passes (run closure_01); `routing`, `drc` (0 judged markers on the 113 of 561 windows that `signoff` drew; 111,125 markers in 18 rules that stock blocks break too are not judged) and `lvs` pass | `signoff` |
| Static IR drop at most 3% per rail | 0.93% on VDD (6.5 mV) and 0.91% on VSS (6.4 mV) | `signoff`, ir (pass) |
| Full-load occasion within 6,400 cycles | 5,992 cycles (`FIGURE occasion_cycles`) | bench `test=workload` |
| About 48,000 placed cells (plan) | 134,864 synthesized, 145,179 placed; planned size corrected (specification, "Size") | `signoff`, size |
| 53% utilization, 2:1 core | 52.0% of a 327.24 x 163.62 um core; die 54,608 um2, at most 54,700 | `signoff`, goals; `make floorplan-check` |
| Nine 256x64 SRAMs, at least 6,320 um2 of macros | 6,320.2 um2, R0 and MY only | `make floorplan-check` |
| Pin sides, bus band, signal layers M2 to M7, supply pins on M9 | all pass on the final database | `make floorplan-check` |
| Full scan, 16 chains | 16 chains (15 of 1,278 or 1,279 flops on clk, 1 of 71 on pclk); every chain shifts through its length in the final netlist | `make floorplan-check`, `make check-scan` |
| At least 90% of flops behind clock gates | 99.01% | `make check-gating` |
| SLVT at most 32% of cells | 11.52% of 145,179 cells | `make check-vt` |
| Disabled antenna's datapath does not toggle | 0 toggles of antenna-1 signals (RTL activity) | `make isolation` |
| No control output unknown after reset | pass (Icarus, four-state, RTL, first jobs with antenna 1 off) | `make check-xprop` |
| Idle at most 15%, one antenna at most 70% of full-load cell power | 8.34% idle and 65.38% one antenna, final netlist, extracted parasitics, typical corner (93.9 mW full load, 28.0 mW of it in SRAMs) | `make check-power` |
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
