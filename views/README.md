# Hand-off views

The text views of the routed block of release 1.0, as `make handoff` writes them to
`build/handoff/` and copies them here. They were written from the final database of the ECO stage
in run release_01 and came out unchanged in the release run, run release_02, whose sign-off gave
SIGNOFF PASS. The views of release 1.1 (the SRAM clock gating ECO) are in `sram_gating/`.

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
