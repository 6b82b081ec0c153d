#!/usr/bin/env bash
# Views for chip integration
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

top_results=${HANDOFF_TOP_RESULTS:-build/orfs/mothwort_eq/results/asap7/mothwort_eq/base}
tile_results=${HANDOFF_TILE_RESULTS:-build/orfs/eq_tile/results/asap7/eq_tile/base}
tile_views=${HANDOFF_TILE_VIEWS:-build/views}
out=${HANDOFF_DIR:-build/handoff}
export HANDOFF_THREADS=${HANDOFF_THREADS:-3}
time_limit=${HANDOFF_TIME_LIMIT:-30m}
config=$root/flow/mothwort_eq/config.mk
started=$SECONDS

step() {
  echo "handoff: $*"
}

fail() {
  echo "handoff: FAIL: $*" >&2
  exit 1
}

# Check tools and inputs
for tool in openroad sta make timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -x "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE names no Python with klayout"
for file in "$top_results"/6_final.{odb,v,gds} "$tile_results"/6_final.{odb,v,gds} \
    "$tile_views"/eq_tile_{slow,typical,fast}.lib; do
  [ -s "$file" ] || fail "cannot read $file"
done
top_results=$(realpath "$top_results")
tile_results=$(realpath "$tile_results")
tile_views=$(realpath "$tile_views")

# Start from an empty folder
rm -rf "$out"
mkdir -p "$out/logs"
out=$(realpath "$out")
logs=$out/logs
step "top from $top_results"
step "tile from $tile_results, its timing views from $tile_views"

# Read a setting of the top's flow
setting() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" print-$1 2>/dev/null | sed -n "s/^$1: //p"
}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export HANDOFF_LIBS_SS=$(setting WC_NLDM_LIB_FILES)
export HANDOFF_LIBS_TT=$(setting TC_NLDM_LIB_FILES)
export HANDOFF_LIBS_FF=$(setting BC_NLDM_LIB_FILES)
export HANDOFF_RCX_RULES=$(setting RCX_RULES)
[ -n "$HANDOFF_LIBS_SS" ] && [ -n "$HANDOFF_LIBS_TT" ] && [ -n "$HANDOFF_LIBS_FF" ] && [ -r "$HANDOFF_RCX_RULES" ] \
  || fail "no library lists or extraction rules from $config"
export HANDOFF_TILE_LIB_SS=$tile_views/eq_tile_slow.lib
export HANDOFF_TILE_LIB_TT=$tile_views/eq_tile_typical.lib
export HANDOFF_TILE_LIB_FF=$tile_views/eq_tile_fast.lib
export HANDOFF_OUT=$out

# Run one tool session with a time limit and a log of its own
session() {
  local name=$1 tool=$2
  shift 2
  step "$name"
  env "$@" timeout "$time_limit" $tool -no_init -no_splash -threads "$HANDOFF_THREADS" -exit \
    "$root/scripts/handoff.tcl" > "$logs/$name.log" 2>&1 \
    || fail "$name, see $logs/$name.log"
  grep -E "^(Linked|Wrote|Drew) " "$logs/$name.log" | sed 's/^/  /'
}

# Merge the tile's layout into the top's
step "GDS"
"$PYTHON_EXE" scripts/handoff_gds.py "$top_results/6_final.gds" "$tile_results/6_final.gds" \
  "$out/mothwort_eq.gds" > "$logs/gds.log" 2>&1 || fail "GDS merge, see $logs/gds.log"
sed 's/^/  /' "$logs/gds.log"

# Extract both levels
session extract_mothwort_eq openroad HANDOFF_STEP=extract HANDOFF_ODB="$top_results/6_final.odb" \
  HANDOFF_SPEF="$out/mothwort_eq.spef"
session extract_eq_tile openroad HANDOFF_STEP=extract HANDOFF_ODB="$tile_results/6_final.odb" \
  HANDOFF_SPEF="$out/eq_tile.spef"

# Resolve each mode's constraints on the built trees, one corner a session
for mode in func shift; do
  for corner in SS TT FF; do
    session sdc_mothwort_eq_${mode}_$corner openroad HANDOFF_STEP=sdc HANDOFF_CORNER=$corner \
      HANDOFF_ODB="$top_results/6_final.odb" HANDOFF_SPEF="$out/mothwort_eq.spef" HANDOFF_WITH_TILE=1 \
      HANDOFF_SDC_IN="$root/constraints/mothwort_eq.$mode.sdc" HANDOFF_SDC_OUT="$out/mothwort_eq.$mode.$corner.sdc"
    session sdc_eq_tile_${mode}_$corner openroad HANDOFF_STEP=sdc HANDOFF_CORNER=$corner \
      HANDOFF_ODB="$tile_results/6_final.odb" HANDOFF_SPEF="$out/eq_tile.spef" HANDOFF_WITH_TILE=0 \
      HANDOFF_SDC_IN="$root/constraints/eq_tile.$mode.sdc" HANDOFF_SDC_OUT="$out/eq_tile.$mode.$corner.sdc"
  done
done

# Write the top's abstract
session lef openroad HANDOFF_STEP=lef HANDOFF_ODB="$top_results/6_final.odb" HANDOFF_LEF="$out/mothwort_eq.lef"

# Copy the final netlists, scan chains included
step "netlists"
cp "$top_results/6_final.v" "$out/mothwort_eq.v"
cp "$tile_results/6_final.v" "$out/eq_tile.v"
echo "  Copied $out/mothwort_eq.v and $out/eq_tile.v"

# Write one timing model per corner, each in a session of its own
for view in SS:slow TT:typical FF:fast; do
  corner=${view%%:*}
  session model_$corner sta HANDOFF_STEP=model HANDOFF_CORNER=$corner \
    HANDOFF_SDC_IN="$out/mothwort_eq.func.$corner.sdc" HANDOFF_LIB="$out/mothwort_eq_${view#*:}.lib"
done

# Record the sources
{
  echo "top   $top_results"
  echo "tile  $tile_results"
  echo "views $tile_views"
  echo "made  $(git -C "$root" rev-parse --short HEAD)$(git -C "$root" diff --quiet HEAD -- scripts constraints || echo ' with local changes')"
} > "$out/source"
step "done in $(( (SECONDS - started) / 60 )) min $(( (SECONDS - started) % 60 )) s, views in $out"
