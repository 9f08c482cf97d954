#!/usr/bin/env bash
# Hand-off views of the routed block
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
variant=${FLOW_VARIANT:-base}
threads=${THREADS:-4}
results=build/flow/results/asap7/belay_ssd/$variant
out=${HANDOFF_OUT:-build/handoff}
views=${HANDOFF_VIEWS:-views}
spef=${HANDOFF_SPEF:-$results/6_final.spef}

fail() {
  echo "handoff: $*" >&2
  echo "handoff: FAIL"
  exit 1
}

# Run one OpenROAD session of the flow at one corner
session() {
  local name=$1 corner=$2 script=$3
  shift 3
  make --no-print-directory -f flow/flow.mk flow-run FLOW_VARIANT="$variant" NUM_CORES="$threads" CORNERS="$corner" \
    RUN_SCRIPT="$root/$script" RUN_LOG_NAME_STEM="handoff_$name" HANDOFF_DIR="$root/$out" \
    HANDOFF_SPEF="$root/$spef" "$@" > "$out/$name.log" 2>&1 \
    || fail "$name failed, see $out/$name.log"
}

# Check the routed results
for file in "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v" "$spef"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# Write the stand-alone constraints of both modes, then the timing view from them, at each corner
for corner in slow fast; do
  echo "handoff: constraints at the $corner corner"
  session "sdc_$corner" "$corner" flow/handoff_sdc.tcl \
    HANDOFF_SDCS="$root/constraints/belay_ssd_func.sdc $root/constraints/belay_ssd_shift.sdc"
  for mode in func shift; do
    [ -s "$out/belay_ssd_${mode}_$corner.sdc" ] || fail "no $mode constraints for $corner"
  done
  grep '^Arrival' "$out/sdc_$corner.log" | sed 's/^/handoff:   /'
  echo "handoff: timing view at the $corner corner"
  session "views_$corner" "$corner" flow/handoff_views.tcl
  [ -s "$out/belay_ssd_$corner.lib" ] || fail "no Liberty model for $corner"
done
[ -s "$out/belay_ssd.lef" ] || fail "no LEF abstract"
rm -f "$out/views.sdc"

# Copy the layout, netlist and parasitics
cp "$results/6_final.gds" "$out/belay_ssd.gds"
cp "$results/6_final.v" "$out/belay_ssd.v"
cp "$spef" "$out/belay_ssd.spef"
text_views=(belay_ssd.lef belay_ssd_slow.lib belay_ssd_fast.lib belay_ssd_func_slow.sdc belay_ssd_func_fast.sdc
  belay_ssd_shift_slow.sdc belay_ssd_shift_fast.sdc)
( cd "$out" && sha256sum belay_ssd.gds belay_ssd.v belay_ssd.spef "${text_views[@]}" > SHA256SUMS )
echo "handoff: views in $out"
cat "$out/SHA256SUMS"

# Copy the text views into the checkout, saying which ones changed
# HANDOFF_KEEP_VIEWS=1 leaves the committed views as they are, for a run that compares them with this build.
mkdir -p "$views"
for view in "${text_views[@]}"; do
  if cmp -s "$out/$view" "$views/$view"; then
    echo "handoff: $views/$view unchanged"
  elif [ "${HANDOFF_KEEP_VIEWS:-0}" = 1 ]; then
    echo "handoff: $views/$view differs from this build, left as committed"
  else
    cp "$out/$view" "$views/$view" || fail "could not copy $view into $views"
    echo "handoff: $views/$view renewed"
  fi
done
echo "handoff: PASS"
