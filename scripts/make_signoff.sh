#!/usr/bin/env bash
# Full sign-off run of release 1.0 and release 1.1
# Rebuilds the layout from the checkout (stages already built from the same inputs are kept by make), runs
# the timing ECO stage on its final database, and judges that result as release 1.0. Then applies the SRAM
# clock gating ECO (release 1.1) to release 1.0's final database and judges it with its own configuration.
# Both sign-offs run beside the own checks of both results. Every step runs even when an earlier one failed,
# so that each reports; the summary lists what failed. Should the timing ECO stage fail, the base layout is
# judged as release 1.0 instead, and the summary says so.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-8}
out=build/signoff
logs=$out/logs
base=build/flow/results/asap7/belay_ssd/base
record=${SIGNOFF_RECORD:-}
record_gating=${SIGNOFF_RECORD_GATING:-}
gating=build/flow/results/asap7/belay_ssd/sram_gating
# The two sign-offs share the machine's threads
signoff_threads=$(( threads > 1 ? threads / 2 : 1 ))
mkdir -p "$logs"
: > "$logs/steps.txt"

# Run one step, logging its output and its exit code
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "make_signoff: $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  local rc=$?
  local minutes=$(( ($(date +%s) - start + 30) / 60 ))
  local status=PASS
  [ $rc -eq 0 ] || status=FAIL
  echo "$name $status $rc $minutes" >> "$logs/steps.txt"
  echo "make_signoff: $name: $status (exit $rc, $minutes min), log $logs/$name.log"
  tail -n 3 "$logs/$name.log"
  return $rc
}

# Layout from RTL to GDS, then the timing ECO on the routed database
step flow make -f flow/flow.mk flow-finish FLOW_VARIANT=base NUM_CORES="$threads"
if step eco make -f flow/flow.mk eco NUM_CORES="$threads"; then
  variant=eco
  note="the ECO stage's result (variant eco) is judged"
else
  variant=base
  note="the ECO stage failed (log $logs/eco.log), so the base layout is judged in its place"
fi
echo "make_signoff: $note"
results=build/flow/results/asap7/belay_ssd/$variant
step picture make -f flow/flow.mk flow-picture FLOW_VARIANT="$variant" NUM_CORES="$threads" \
  FLOW_PLACED="$root/$results/6_final.odb" FLOW_PICTURE="$root/build/flow_pictures/final_$variant"

# Hand-off views of the judged layout, which sign-off holds equal to the committed ones
step handoff env FLOW_VARIANT="$variant" HANDOFF_KEEP_VIEWS=1 THREADS=4 bash scripts/handoff.sh

# Release 1.1: patch and synthesize a copy of the RTL, gate the SRAM clocks on release 1.0's final database,
# write the picture and views of the result, and sign it off with its own configuration
step rel11_rtl make eco-rtl
step rel11_synth make eco-synth NUM_CORES=4
step rel11_eco make sram-gating
step rel11_picture make -f flow/flow.mk flow-picture FLOW_VARIANT=sram_gating NUM_CORES="$signoff_threads" \
  FLOW_PLACED="$root/$gating/6_final.odb" FLOW_PICTURE="$root/build/flow_pictures/final_sram_gating"
step rel11_handoff env FLOW_VARIANT=sram_gating HANDOFF_OUT=build/handoff_sram_gating HANDOFF_VIEWS=views/sram_gating \
  HANDOFF_KEEP_VIEWS=1 THREADS=4 bash scripts/handoff.sh
# Both sign-offs in full, in both modes, side by side and beside the own checks, which read the same results.
# The ECO runs first, so that its route has the memory to itself.
step signoff signoff run signoff/belay_ssd.toml -D variant="$variant" -j "$signoff_threads" --out "$out/belay_ssd" \
  $record &
signoff_pid=$!

step rel11_signoff signoff run signoff/belay_ssd_sram_gating.toml -j "$signoff_threads" \
  --out "$out/belay_ssd_sram_gating" $record_gating &
gating_signoff_pid=$!

# Own checks of the targets that signoff does not measure. The ECO keeps the scan chains of the base run.
step floorplan make -f flow/flow.mk floorplan-check FLOW_VARIANT="$variant" NUM_CORES="$threads" \
  FLOW_PLACED="$root/$results/6_final.odb"
step xprop make check-xprop
step gating make check-gating CHECK_RESULTS="$results" GATING_DESIGN="$results/6_final.odb"
step vt make check-vt CHECK_RESULTS="$results"
step power make check-power CHECK_RESULTS="$results" CHECK_THREADS=4
step scan make check-scan CHECK_RESULTS="$results" SCAN_CHAINS="$base/scan_chains.txt" CHECK_THREADS=4
step isolation make isolation

# Own checks of release 1.1, on the patched RTL and the ECO's result
step rel11_floorplan make -f flow/flow.mk floorplan-check FLOW_VARIANT=sram_gating NUM_CORES="$threads" \
  FLOW_PLACED="$root/$gating/6_final.odb"
step rel11_xprop bash scripts/check_xprop.sh build/eco/sram_gating
step rel11_gating make check-gating CHECK_RESULTS="$gating" GATING_DESIGN="$gating/6_final.odb"
step rel11_vt make check-vt CHECK_RESULTS="$gating"
step rel11_power env CHECK_RTL_ROOT=build/eco/sram_gating POWER_IDLE_TOTAL_MAX_MW=10 \
  POWER_OUT=build/checks/power_sram_gating make check-power CHECK_RESULTS="$gating" CHECK_THREADS=4
step rel11_scan make check-scan CHECK_RESULTS="$gating" SCAN_CHAINS="$base/scan_chains.txt" CHECK_THREADS=4
step rel11_isolation python3 scripts/check_isolation.py --rtl-root build/eco/sram_gating
wait $signoff_pid
wait $gating_signoff_pid

# Summarize, with the ECO's own route figures, since the flow's route logs describe the base run
{
  python3 scripts/signoff_summary.py "$logs/steps.txt" "$out/belay_ssd/report.json" "$results" \
    "$out/belay_ssd_sram_gating/report.json"
  rc=$?
  echo
  echo "make_signoff: $note"
  eco_log=build/flow/logs/asap7/belay_ssd/eco/5_4_eco.log
  if [ -f "$eco_log" ]; then
    grep -E "^eco: " "$eco_log"
    grep -E "Number of violations = " "$eco_log" | tail -n 1 | sed 's/^.*Number/eco detailed route: number/'
  fi
  gating_logs=build/flow/logs/asap7/belay_ssd/sram_gating
  for gating_log in "$gating_logs/5_5_sram_gating.log" "$gating_logs/5_5_sram_gating_route.log"; do
    [ -f "$gating_log" ] && grep -E "^eco: " "$gating_log" | grep -v "^eco:   " | cut -c1-200
  done
  if [ -f "$gating_logs/5_5_sram_gating_route.log" ]; then
    grep -E "Number of violations = " "$gating_logs/5_5_sram_gating_route.log" | tail -n 1 \
      | sed 's/^.*Number/sram_gating detailed route: number/'
  fi
  exit $rc
} | tee "$out/summary.txt"
