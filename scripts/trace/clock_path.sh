#!/usr/bin/env bash
# Clock paths to the tiles of one run
set -euo pipefail
cd "$(dirname "$0")/../.."

run=${1:?usage: scripts/trace/clock_path.sh U|W}
case $run in
  U) top_results=build/orfs/mothwort_eq/results/asap7/mothwort_eq/base; flat=build/flat_U ;;
  W) top_results=build/eco_drive/results/asap7/mothwort_eq/base; flat=build/flat ;;
  *) echo "Clock path FAIL: unknown run $run"; exit 1 ;;
esac
tile_results=build/orfs/eq_tile/results/asap7/eq_tile/base
export TRACE_OUT=${TRACE_OUT:-build/trace_clock/$run}
export TRACE_THREADS=${TRACE_THREADS:-4}
export TRACE_TOP_NETLIST=$top_results/6_final.v
export TRACE_TILE_NETLIST=$tile_results/6_final.v
export TRACE_TOP_SPEF=$flat/mothwort_eq.spef
export TRACE_TILE_SPEF=$flat/eq_tile.spef
export TRACE_SDC=constraints/mothwort_eq.func.sdc
export TRACE_REGISTER=${TRACE_REGISTER:-'soft_data[20]$_SDFFCE_PN0P_'}

# Stop on a missing input
for file in "$TRACE_TOP_NETLIST" "$TRACE_TILE_NETLIST" "$TRACE_TOP_SPEF" "$TRACE_TILE_SPEF" "$TRACE_SDC"; do
  [ -r "$file" ] || { echo "Clock path FAIL: cannot read $file"; exit 1; }
done

# Take the slow corner's libraries from the top's flow
config=$PWD/flow/mothwort_eq/config.mk
export TRACE_LIBS=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" print-WC_NLDM_LIB_FILES 2>/dev/null \
  | sed -n 's/^WC_NLDM_LIB_FILES: //p')
[ -n "$TRACE_LIBS" ] || { echo "Clock path FAIL: no SS libraries from $config"; exit 1; }

mkdir -p "$TRACE_OUT"
echo "== run $run: $TRACE_TOP_NETLIST with $TRACE_TOP_SPEF, output in $TRACE_OUT"
choom -n 1000 -- timeout 30m sta -no_init -no_splash -threads "$TRACE_THREADS" -exit scripts/trace/clock_path.tcl 2>&1 \
  | tee "$TRACE_OUT/clock_path.log" | grep -E "^(Read|Wrote|Traced|Error)"
