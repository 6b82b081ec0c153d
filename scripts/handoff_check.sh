#!/usr/bin/env bash
# Read-back of the integration views
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

top_results=${HANDOFF_TOP_RESULTS:-build/orfs/mothwort_eq/results/asap7/mothwort_eq/base}
tile_results=${HANDOFF_TILE_RESULTS:-build/orfs/eq_tile/results/asap7/eq_tile/base}
tile_views=${HANDOFF_TILE_VIEWS:-build/views}
views=${HANDOFF_DIR:-build/handoff}
out=${HANDOFF_CHECK_DIR:-build/handoff_check}
threads=${HANDOFF_THREADS:-3}
tolerance=${HANDOFF_TOLERANCE:-3}
corners=${HANDOFF_CHECK_CORNERS:-SS FF}
time_limit=${HANDOFF_TIME_LIMIT:-30m}
config=$root/flow/mothwort_eq/config.mk
started=$SECONDS

step() {
  echo "handoff-check: $*"
}

fail() {
  echo "handoff-check: FAIL: $*" | tee -a "$out/summary.txt" >&2
  exit 1
}

# Check tools and inputs
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log "$out"/*.v "$out/summary.txt"
for tool in openroad sta make timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -x "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE names no Python with klayout"
for file in "$top_results"/6_final.{odb,gds} "$tile_results"/6_final.{odb,gds} "$tile_views"/eq_tile_{slow,typical,fast}.lib \
    "$views"/mothwort_eq.{gds,lef,v,spef} "$views"/eq_tile.{v,spef} "$views"/{mothwort_eq,eq_tile}.{func,shift}.{SS,TT,FF}.sdc \
    "$views"/mothwort_eq_{slow,typical,fast}{,_early}.lib; do
  [ -s "$file" ] || fail "cannot read $file"
done
views=$(realpath "$views")
out=$(realpath "$out")
step "views in $views, layout of $top_results and $tile_results"

# Read settings of the top's flow
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
setting() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" print-$1 2>/dev/null | sed -n "s/^$1: //p"
}
declare -A libraries=([SS]=$(setting WC_NLDM_LIB_FILES) [TT]=$(setting TC_NLDM_LIB_FILES) [FF]=$(setting BC_NLDM_LIB_FILES))
layer_map=$(setting KLAYOUT_TECH_FILE)
cell_gds=$(setting GDS_FILES | tr ' ' '\n' | grep "^$FLOW_HOME/platforms/" | tr '\n' ' ')
for corner in SS TT FF; do
  [ -n "${libraries[$corner]:-}" ] || fail "no libraries for corner $corner from $config"
done
[ -r "$layer_map" ] && [ -n "$cell_gds" ] || fail "no layer map or cell GDS from $config"

# Run one tool session with a time limit and a log of its own
session() {
  local name=$1 tool=$2
  shift 2
  step "$name"
  env "$@" CHECK_VIEWS="$views" CHECK_OUT="$out" CHECK_THREADS="$threads" \
    timeout "$time_limit" $tool -no_init -no_splash -threads "$threads" -exit "$root/scripts/handoff_check.tcl" \
    > "$out/$name.log" 2>&1 || fail "$name, see $out/$name.log"
  grep -E "^(Linked|Timed|Wrote) " "$out/$name.log" | sed 's/^/  /'
}

# Read the layout facts of the database and the abstract
session layout openroad CHECK_STEP=layout CHECK_ODB="$top_results/6_final.odb"

# Time each mode with the project's constraints and the resolved ones, one corner a session
declare -A roles=([SS]=slow [TT]=typical [FF]=fast)
for level in mothwort_eq eq_tile; do
  for mode in func shift; do
    for corner in $corners; do
      odb=$tile_results/6_final.odb
      libs=${libraries[$corner]}
      if [ $level = mothwort_eq ]; then
        odb=$top_results/6_final.odb
        libs="$libs $tile_views/eq_tile_${roles[$corner]}.lib"
      fi
      for which in source resolved; do
        sdc=$views/$level.$mode.$corner.sdc
        [ $which = source ] && sdc=$root/constraints/$level.$mode.sdc
        session ${which}_$level.$mode.$corner openroad CHECK_STEP=sdc CHECK_ODB="$odb" CHECK_LIBS="$libs" \
          CHECK_SPEF="$views/$level.spef" CHECK_SDC="$sdc" CHECK_FACTS="$out/${which}_$level.$mode.$corner.tsv"
      done
    done
  done
done

# Time the ports of each model and of both netlists flat
for corner in $corners; do
  session model_$corner sta CHECK_STEP=model CHECK_CORNER=$corner
  session flat_$corner sta CHECK_STEP=flat CHECK_CORNER=$corner CHECK_LIBS="${libraries[$corner]}"
done

# Compare the views with the layout and with flat timing
step "comparing"
status=0
"$PYTHON_EXE" scripts/handoff_check.py "$views" "$out" --top-gds "$top_results/6_final.gds" \
  --tile-gds "$tile_results/6_final.gds" --cell-gds $cell_gds --layer-map "$layer_map" \
  --corners "$corners" --tolerance "$tolerance" > "$out/compare.log" 2>&1 || status=1
{
  echo "Hand-off views in $views"
  echo "against $top_results and $tile_results, $(( (SECONDS - started) / 60 )) min $(( (SECONDS - started) % 60 )) s"
  echo
  cat "$out/compare.log"
} > "$out/summary.txt"
echo
cat "$out/summary.txt"
exit $status
