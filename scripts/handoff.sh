#!/usr/bin/env bash
# Hand-off views of the routed block
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
variant=${FLOW_VARIANT:-base}
threads=${THREADS:-4}
results=build/flow/results/asap7/belay_ssd/$variant
out=build/handoff
spef=${HANDOFF_SPEF:-$results/6_final.spef}

fail() {
  echo "handoff: $*" >&2
  echo "handoff: FAIL"
  exit 1
}

# Check the routed results
for file in "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v" "$spef"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# Write the timing views, one session for each corner
for corner in slow fast; do
  echo "handoff: timing view at the $corner corner"
  make --no-print-directory -f flow/flow.mk flow-run FLOW_VARIANT="$variant" NUM_CORES="$threads" CORNERS="$corner" \
    RUN_SCRIPT="$root/flow/handoff_views.tcl" RUN_LOG_NAME_STEM="handoff_$corner" \
    HANDOFF_DIR="$root/$out" HANDOFF_SPEF="$root/$spef" > "$out/views_$corner.log" 2>&1 \
    || fail "the $corner view failed, see $out/views_$corner.log"
  [ -s "$out/belay_ssd_$corner.lib" ] || fail "no Liberty model for $corner"
done
[ -s "$out/belay_ssd.lef" ] || fail "no LEF abstract"

# Copy the layout, netlist, parasitics and constraints
cp "$results/6_final.gds" "$out/belay_ssd.gds"
cp "$results/6_final.v" "$out/belay_ssd.v"
cp "$spef" "$out/belay_ssd.spef"
cp constraints/belay_ssd_func.sdc constraints/belay_ssd_shift.sdc "$out/"
rm -f "$out/views.sdc"
( cd "$out" && sha256sum belay_ssd.gds belay_ssd.lef belay_ssd_slow.lib belay_ssd_fast.lib belay_ssd.v belay_ssd.spef \
    belay_ssd_func.sdc belay_ssd_shift.sdc > SHA256SUMS )
echo "handoff: views in $out"
cat "$out/SHA256SUMS"
echo "handoff: PASS"
