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
| 2.0 | not released | In development on `main`: release 1.1's function in `rtl/` with a core reset alone made safe, a new layout from synthesis, on a flow that routes within the machine's memory. |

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

Release 2.0 is not signed off, and no layout of its current RTL has been signed off.

The RTL now mends a core reset alone (`0d38200`): the core requests its configuration copy only
once the handshake's acknowledge has been low for 63 `clk` cycles, which holds while the `pclk`
period is at most 28 `clk` periods (25 ns), it takes the status snapshot only when its request
rises, and `result_valid` is 0 from the first cycle of a core reset. The `core_reset` bench run
sweeps these cases; its new checks fail on the RTL before the mend and pass after it, and the
function sign-off (`lock`, `design`, `bench`, `mutants`, `coverage`) passes (run bench_03).

The layout of this RTL was built by run [build_04](runs/build_04.rst) (commit `0d38200`, empty
build folder, 12 threads) up to global route, with 0 overflow. Run [build_05](runs/build_05.rst)
(commit `3f8d2e3`, whose synthesis gives the same netlist byte for byte) routed that database to
0 violations in 276 minutes on 12 threads, with a resident peak of 41.05 GB and no swap file,
which misses the 40 GB target by 1.05 GB. The extraction of the routed layout reads setup +15.1
ps at SS and hold +2.0 ps at FF in the flow's view. The timing ECO stage's edit passed its checks
(39 Vt swaps, 36 added cells, 73 changed nets), but its route session, which now reads the edit as a
database, crashed in the router's write of pin access points after routing the changed nets to
0 violations. A trial of the route session that first removes the stored access points passed
all of the session's checks (hold +10.2 ps at FF, no clock sink moved by more than 2 ps), and
`flow/eco_route.tcl` now does so, but `make eco` has not run end to end with it. There is no
complete ECO result, no views and no sign-off of the mended RTL.

The last sign-off figures of release 2.0 are from run [build_03](runs/build_03.rst) (commit
`7380972`, the RTL before the mend), in the table below. Its `make signoff` built the layout in
149 minutes with detailed routing at 0 violations and a peak of 39.88 GB with no swap file.
Judged without the timing ECO it gave SIGNOFF FAIL with 27 checks passing and every own check
passing. It failed `electrical` (39 scan-enable pins up to 0.347 ns against 0.32) and `rebuilt`
(`views/` still holds release 1.0's views).

Open:

- The timing ECO stage damaged the wiring of run build_03's layout in the DEF round trip of its
  route session, so that its result failed `routing`, `drc` and `lvs`. Reading the edit as a
  database (`d8a9491`) avoids the round trip, but its route session crashed on run build_05's
  layout in the router's write of access points (run build_05). The route session now removes the
  stored access points first, which passed the session's checks in a trial; sign-off's `routing`,
  `drc` and `lvs` have not read a result of it.
- No layout of the mended RTL has been through the timing ECO or sign-off, no views of release
  2.0 are committed, no release run has been made, and the integration notes give releases 1.0
  and 1.1 only.
- The detailed-route peak misses the 40 GB target: 41.05 GB resident in run build_05 (39.88 GB
  in run build_03, on the RTL before the mend).

## Targets and measured results

Release 1.1's figures come from its release run [release_04](runs/release_04.rst) (`--release`,
SIGNOFF PASS). Release 2.0's come from `make signoff` of run [build_03](runs/build_03.rst) at
commit `7380972`, on the layout without the timing ECO, which is not a sign-off of the release
(SIGNOFF FAIL), and from the RTL before the core reset mend. Release 1.0's figures are in the
release notes.

| Target (specification) | Release 1.1 | Release 2.0 (build_03, no ECO) | Where |
|---|---|---|---|
| Core clock 1105.92 MHz (904.2 ps), setup at SS with 5% OCV and 27 ps uncertainty | +21.5 ps in `func` at SS; `shift` +1,413.7 ps | +20.1 ps in `func` at SS; `shift` +1,296.1 ps | `signoff`, slack |
| Hold at SS, TT and FF, 8 ps uncertainty | +27.3, +13.2 and +0.2 ps | +29.6, +20.4 and +8.2 ps | `signoff`, slack |
| Slew at most 0.32 ns | 0 pins over (worst 0.295 ns) | **39 pins over** at SS (scan enables, worst 0.347 ns) | `signoff`, electrical |
| Clock tree: clock slew at TT at most 60 ps, port registers within 45.2 ps of the mean | 35.1 ps; pass | 41.3 ps; `clocks` passes | `signoff`, clocks |
| Routing on M2 to M7 | 0 violations; `routing`, `drc`, `lvs` pass | 0 violations; `routing`, `drc`, `lvs` pass | `signoff` |
| Static IR drop at most 3% per rail (release 2.0: at most 2%, each SRAM at its own power plus 3 mW) | 1.20% | 1.62% (11.35 mV) | `signoff`, ir |
| Detailed-route peak at most 40 GB with no swap (release 2.0) | 48.95 GB with 21.5 GB swap (release 1.0's route) | 39.88 GB, no swap file | flow log, run build_03 |
| Full-load occasion within 6,400 cycles | 5,992 cycles | 5,992 cycles | bench, `gatesim` |
| About 48,000 placed cells (plan, corrected in the specification) | 134,406 synthesized, 145,479 placed | 134,406 synthesized, 145,440 placed | `signoff`, size |
| 53% utilization, 2:1 core, die at most 54,700 um2 | die 54,608 um2 | die 54,608 um2, 52.16% | `signoff`, goals |
| Full scan, 16 chains; at least 90% of flops gated; SLVT at most 32% | pass | pass | own checks |
| Idle total at most 10 mW; full load at most 79.6 mW (release 2.0) | idle 6.57 mW, full load 78.02 mW | idle 6.78 mW, full load 77.71 mW | `make check-power` |
| Bench, mutants, coverage; equivalence | pass | pass | `signoff` |
| Hand-off views equal a fresh build | pass | **fail** (`views/` holds release 1.0's) | `signoff`, rebuilt |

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
