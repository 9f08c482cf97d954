# Belay-SSD

Belay-SSD is the SSS and PBCH-DMRS hypothesis detector of the cell searcher in an LTE/NR handset
modem. For each PSS candidate it tests every SSS cell-group hypothesis by non-coherent partial
correlation over 16 lanes, keeps the best three, and for NR picks the SSB index from the eight
PBCH-DMRS hypotheses and writes smoothed channel estimates and two phasors. It also carries the
FFT engine's 256-bit symbol bus through two register stages. The block is hardened flat on ASAP7
with OpenROAD-flow-scripts at 1105.92 MHz, with nine 256x64 SRAM macros whose clocks are gated by
their chip enables.

![Final layout of release 1.1 (run release_04)](runs/release_04_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the release notes with each release's history and
limitations in [doc/release_notes.rst](doc/release_notes.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/index.rst).

## Releases

| Release | Commit | Status |
|---|---|---|
| 1.0 | `7c73319` | Released and signed off (run release_02, `--release`, SIGNOFF PASS). The first full build. |
| 1.1 | `e344f13` | Released and signed off (run release_04, `--release`, SIGNOFF PASS). SRAM clock gating as a functional ECO on release 1.0's layout. |
| 2.0 | not released | Signed off on `main` (run [build_06](runs/build_06.rst) at `7ec1bdd`, SIGNOFF PASS), with the detailed-route peak over its 40 GB target. No release run (`--release`) and no release commit yet. Release 1.1's function in `rtl/` with a core reset alone made safe, a new layout from synthesis. |

Releases 1.0 and 1.1 share a fault of a core reset alone, mended in `rtl/` for release 2.0 (run
[bench_03](runs/bench_03.rst)): after two core resets close together, or one during an apply
job, the core can run on a configuration older than the shadow, STATUS can read 0, and
`result_valid` is 1 in the first cycle of the reset. With those releases, apply the configuration
again after every core reset and take no result word while `rst_n` is low.

Releases 1.0 and 1.1 are rebuilt from their release commits: check out the commit into an empty
folder and run `make signoff THREADS=12` there (release 1.1's commit builds both). Their detailed
route peaks at about 49 GB resident with about 21 GB in swap, so on a 48 GB machine they need a
swap file (for example `fallocate -l 40G /var/cache/swapfile`, `chmod 600`, `mkswap`, `swapon`),
and they take about five hours. Their views stay at their commits (`views/` of `7c73319`,
`views/sram_gating/` of `e344f13`).

## Release 2.0 status

Release 2.0 is signed off on `main` and not released. `make signoff`'s steps after the flow, run
on the layout of the current RTL at commit `7ec1bdd` (run [build_06](runs/build_06.rst)), gave
**SIGNOFF PASS** with 30 checks passing and every own check passing. Its figures are in the table
below. No release run (`signoff run --release` from an empty build folder) has been made.

The RTL mends a core reset alone (`0d38200`): the core requests its configuration copy only
once the handshake's acknowledge has been low for 63 `clk` cycles, which holds while the `pclk`
period is at most 28 `clk` periods (25 ns), it takes the status snapshot only when its request
rises, and `result_valid` is 0 from the first cycle of a core reset. The `core_reset` bench run
sweeps these cases; its new checks fail on the RTL before the mend and pass after it (run
bench_03), and the signed-off run passes `bench`, `gatesim`, `mutants` and `coverage` on it.

The `lte` bench run times runs of LTE candidates queued back to back against the time that the
specification gives them (run [bench_04](runs/bench_04.rst), on the same RTL): 614 cycles against
a limit of 624 for six candidates that run both stages, and 486 against 531 for three that run both
stages and three that stop after stage 1. Run build_06's sign-off ran the bench before this test;
`make ci` runs it, but `gatesim` has not yet run it on the synthesized and final netlists.

How the signed-off layout was made:

- Run [build_04](runs/build_04.rst) built the layout of this RTL from an empty build folder
  (`0d38200`, 12 threads) up to global route, with 0 overflow.
- Run [build_05](runs/build_05.rst) (`3f8d2e3`, whose synthesis gives the same netlist byte for
  byte) routed that database to 0 violations in 276 minutes on 12 threads, with a resident peak of
  41.05 GB and no swap file. Its timing ECO result first failed `drc` and `lvs`, because the ECO's
  route session wrote its database after extraction, which drops the patch rectangles at wire ends
  (mended in `64ffd4d`). Written before extraction, the result failed only `clocks`: five flops
  had a clock slew of up to 62.9 ps at TT against 60, from a leaf buffer 60 µm away.
- Run [build_06](runs/build_06.rst) (`f9c5ca4`) splits each clock net with a register clock pin
  over 60 ps at SS or FF by a buffer half way to those pins. On run build_05's routed database it
  split two nets (eight flops), routed 76 nets to 0 violations, and the result passed sign-off:
  clock slew 51.0 ps at TT, setup +8.5 ps at SS, hold +10.1 ps at FF.

The flow's commands are those of `make signoff`, but the signed-off result was not built by one
`make signoff` from an empty folder: the stages up to global route come from run build_04's
folder, the detailed route from run build_05's, and the timing ECO, views and sign-off from run
build_06's. A `make signoff` from an empty folder takes about six hours on this machine, most of
it in detailed routing.

Open:

- The detailed-route peak misses the 40 GB target: 41.05 GB resident in run build_05, with no
  swap file (39.88 GB in run build_03, on the RTL before the mend). The router's memory follows the
  die area that one batch of its workers covers, not its thread count (run route_memory_01), and
  no attempt to lower it on this layout has been made.
- No release run, and the integration notes give releases 1.0 and 1.1 only.
- Not simulated: a `pclk` period other than 10 ns, `LANES` = 24, a torn STATUS read.
- The LTE timing test of run bench_04 has not run in `gatesim` on the netlists.
- From random initial values (Verilator seed 999 of the `lte` run) the decision unit's RTL
  assertion "candidate pushed while a product is running" fires at 1 ns, before the synchronized
  core reset has a known value; the assertion is gated by that reset alone (run bench_04).
- The clock pins of four tone bank clock gates read 68 to 100 ps at TT; sign-off's clock slew
  limit counts register clock pins only (run build_06).

## Targets and measured results

Release 1.1's figures come from its release run [release_04](runs/release_04.rst) (`--release`,
SIGNOFF PASS). Release 2.0's come from run [build_06](runs/build_06.rst) at commit `7ec1bdd`
(SIGNOFF PASS, not a release run) and its own checks, and the route peak from run
[build_05](runs/build_05.rst). Release 1.0's figures are in the release notes.

| Target (specification) | Release 1.1 | Release 2.0 (build_06) | Where |
|---|---|---|---|
| Core clock 1105.92 MHz (904.2 ps), setup at SS with 5% OCV and 27 ps uncertainty | +21.5 ps in `func` at SS; `shift` +1,413.7 ps | +8.5 ps in `func` at SS; `shift` +1,476.5 ps | `signoff`, slack |
| Hold at SS, TT and FF, 8 ps uncertainty | +27.3, +13.2 and +0.2 ps | +30.4, +20.7 and +10.1 ps | `signoff`, slack |
| Slew at most 0.32 ns | 0 pins over (worst 0.295 ns) | 0 pins over (worst 0.300 ns) | `signoff`, electrical |
| Clock tree: clock slew at TT at most 60 ps, port registers within 45.2 ps of the mean | 35.1 ps; pass | 51.0 ps; `clocks` passes | `signoff`, clocks |
| Routing on M2 to M7 | 0 violations; `routing`, `drc`, `lvs` pass | 0 violations; `routing`, `drc`, `lvs` pass | `signoff` |
| Static IR drop at most 3% per rail (release 2.0: at most 2%, each SRAM at its own power plus 3 mW) | 1.20% | 1.53% (10.74 mV) | `signoff`, ir |
| Detailed-route peak at most 40 GB with no swap (release 2.0) | 48.95 GB with 21.5 GB swap (release 1.0's route) | **41.05 GB**, no swap file | flow log, run build_05 |
| Full-load occasion within 6,400 cycles | 5,992 cycles | 5,992 cycles | bench, `gatesim` |
| LTE candidate at 16 lanes: 96 cycles with both stages, 65 with stage 1 alone (specification, section "LTE SSS candidate") | not run | 614 of 624 and 486 of 531 cycles in two timed runs (run bench_04) | bench |
| About 48,000 placed cells (plan, corrected in the specification) | 134,406 synthesized, 145,479 placed | 134,822 synthesized, 146,839 placed | `signoff`, size |
| 53% utilization, 2:1 core, die at most 54,700 um2 | die 54,608 um2 | die 54,608 um2, 52.52% | `signoff`, goals |
| Full scan, 16 chains; at least 90% of flops gated; SLVT at most 32% | pass | pass (98.98% gated, 13.60% SLVT) | own checks |
| Idle total at most 10 mW; full load at most 79.6 mW (release 2.0) | idle 6.57 mW, full load 78.02 mW | idle 7.20 mW, full load 79.41 mW | `make check-power` |
| Bench, mutants, coverage; equivalence | pass | pass | `signoff` |
| Hand-off views equal a fresh build | pass | pass | `signoff`, rebuilt |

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
judges its constraints and taps. The timing of the `ci` variant is not judged.

`make signoff` builds the layout from the checkout to GDS, runs the timing ECO stage on the routed
database, writes the hand-off views, runs `signoff run signoff/belay_ssd.toml` in full beside every
own check, and writes `build/signoff/summary.txt`; `SIGNOFF_RECORD=--record` renews
`runs/signoff.csv`. The flow stops before detailed routing unless 40 GB of memory is free
(`flow/route_memory.tcl`), and routes on 12 threads whatever `THREADS` is. `make handoff` writes the
hand-off views of a routed database to `build/handoff/`. `make route-trial` measures the detailed
router's memory on a global-route database under a cap, `make hold-paths` prints the worst hold
paths of a routed variant by class, and `make check-own` runs the project's own checks of the
targets that `signoff` does not measure.

`build/` holds every result and is never committed. Make it a link to a cache folder if you like.
