#!/usr/bin/env bash
# Full sign-off run
# Rebuilds the layout from the checkout (stages already built from the same inputs are kept by make), runs
# signoff in full and, beside it, each own check, and writes a summary. Every step runs even when an earlier
# one failed, so that each reports; the summary lists what failed.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-8}
variant=${FLOW_VARIANT:-base}
out=build/signoff
logs=$out/logs
results=build/flow/results/asap7/belay_ssd/$variant
record=${SIGNOFF_RECORD:-}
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
}

# Layout from RTL to GDS
step flow make -f flow/flow.mk flow-finish FLOW_VARIANT="$variant" NUM_CORES="$threads"
step picture make -f flow/flow.mk flow-picture FLOW_VARIANT="$variant" NUM_CORES="$threads" \
  FLOW_PLACED="$root/$results/6_final.odb" FLOW_PICTURE="$root/build/flow_pictures/final_$variant"

# Sign-off in full, in both modes, beside the own checks, which read the same results
step signoff signoff run signoff/belay_ssd.toml -j "$threads" --out "$out/belay_ssd" $record &
signoff_pid=$!

# Own checks of the targets that signoff does not measure
step floorplan make -f flow/flow.mk floorplan-check FLOW_VARIANT="$variant" NUM_CORES="$threads" \
  FLOW_PLACED="$root/$results/6_final.odb"
step xprop make check-xprop
step gating make check-gating CHECK_RESULTS="$results" GATING_DESIGN="$results/6_final.odb"
step vt make check-vt CHECK_RESULTS="$results"
step power make check-power CHECK_RESULTS="$results" CHECK_THREADS=4
step scan make check-scan CHECK_RESULTS="$results" CHECK_THREADS=4
step isolation make isolation
wait $signoff_pid

# Summarize
python3 scripts/signoff_summary.py "$logs/steps.txt" "$out/belay_ssd/report.json" "$results" \
  | tee "$out/summary.txt"
