# Hand-off views

The text views of the routed block, as `make handoff` writes them to `build/handoff/` and copies
them here. The files here are release 2.0's, written from the final database of run build_06, the
timing ECO stage with the clock slew split on run build_05's routed layout of the RTL with the core
reset mend (commit `7ec1bdd`). The LEF abstract is equal to release 1.0's, since the die, pins and
obstructions did not change; the Liberty models and the stand-alone constraints are renewed.
Release 1.0's views are in `views/` at its release commit `7c73319`, and release 1.1's in
`views/sram_gating/` at `e344f13`.

| File | View | Written by |
|---|---|---|
| `belay_ssd.lef` | LEF abstract with pins and obstructions | `flow/handoff_views.tcl` |
| `belay_ssd_slow.lib`, `belay_ssd_fast.lib` | Liberty timing models at SS and FF | `flow/handoff_views.tcl` |
| `belay_ssd_func_slow.sdc`, `belay_ssd_func_fast.sdc` | stand-alone `func` constraints at SS and FF | `flow/handoff_sdc.tcl` |
| `belay_ssd_shift_slow.sdc`, `belay_ssd_shift_fast.sdc` | stand-alone `shift` constraints at SS and FF | `flow/handoff_sdc.tcl` |

`scripts/handoff.sh` runs both scripts, one OpenROAD session for each mode and corner, and says
which views changed. Commit the changed views with the run that made them, and name that run
here. Sign-off's `rebuilt` check compares these files with a fresh build. GDS, netlist and SPEF
are never committed.
