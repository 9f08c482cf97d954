# Hand-off views

The text views of the routed block, as `make handoff` writes them to `build/handoff/` and copies
them here. They were built from the final database of run signoff_03, whose layout is not
signed off: the clock tree below the tone-ingest input gate misses the clock slew and port skew
limits (signoff/pending). The ECO stage's result on that layout, two input buffers moved to a
slower Vt, gave byte-identical files.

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
