#!/usr/bin/env bash
# Top flat timing ECO: the sessions that choose its swaps (top_eco_flat.tcl)
#
# Hold at FF, then setup at SS, then a check of both at SS and of hold at FF,
# each a session of its own, on the top's final netlist and extraction and
# the tile's. The swaps go to FLAT_ECO_SWAPS, which top_eco_flat_apply.tcl
# then applies to the database.
set -euo pipefail

: "${TOP_RESULTS:?}" "${TILE_RESULTS:?}" "${TOP_LOGS:?}" "${FLAT_ECO_SWAPS:?}"
root=$(cd "$(dirname "$0")/../.." && pwd)
config=$root/flow/mothwort_eq/config.mk
export FLAT_ECO_TOP_NETLIST=$TOP_RESULTS/6_final.v
export FLAT_ECO_TOP_SPEF=$TOP_RESULTS/6_final.spef
export FLAT_ECO_TILE_NETLIST=$TILE_RESULTS/6_final.v
export FLAT_ECO_TILE_SPEF=$TILE_RESULTS/6_final.spef
export FLAT_ECO_SDC=${FLAT_ECO_SDC:-$root/constraints/mothwort_eq.func.sdc}
export FLAT_ECO_TILE_COUNT=${FLAT_ECO_TILE_COUNT:-16}
export FLAT_ECO_THREADS=${FLAT_ECO_THREADS:-8}
export FLAT_ECO_SETUP_MARGIN=${FLAT_ECO_SETUP_MARGIN:-5}
export FLAT_ECO_HOLD_MARGIN=${FLAT_ECO_HOLD_MARGIN:-2}
export FLAT_ECO_MAX_SWAPS=${FLAT_ECO_MAX_SWAPS:-40}
export FLAT_ECO_SWAPS
time_limit=${FLAT_ECO_TIME_LIMIT:-60m}

for file in "$FLAT_ECO_TOP_NETLIST" "$FLAT_ECO_TOP_SPEF" "$FLAT_ECO_TILE_NETLIST" "$FLAT_ECO_TILE_SPEF" "$FLAT_ECO_SDC"; do
  [ -r "$file" ] || { echo "Error: flat ECO: cannot read $file"; exit 1; }
done

# Read the corner's library list from the top's flow settings
setting() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" print-$1 2>/dev/null | sed -n "s/^$1: //p"
}
declare -A libraries=([SS]=$(setting WC_NLDM_LIB_FILES) [FF]=$(setting BC_NLDM_LIB_FILES))
[ -n "${libraries[SS]}" ] && [ -n "${libraries[FF]}" ] || { echo "Error: flat ECO: no library lists from $config"; exit 1; }

rm -f "$FLAT_ECO_SWAPS"
touch "$FLAT_ECO_SWAPS"
for session in hold:FF setup:SS check:SS check:FF; do
  IFS=: read -r step corner <<<"$session"
  log=$TOP_LOGS/6_0_eco_flat_${step}_$corner.log
  echo "Flat ECO: step $step at $corner, log in $log"
  status=0
  FLAT_ECO_STEP=$step FLAT_ECO_CORNER=$corner FLAT_ECO_LIBS=${libraries[$corner]} \
    timeout "$time_limit" sta -no_init -no_splash -threads "$FLAT_ECO_THREADS" -exit "$root/flow/scripts/top_eco_flat.tcl" \
    > "$log" 2>&1 || status=$?
  grep -E "^(Flat ECO|Before|After|Swap|Worst|No candidate|Error)" "$log" || true
  if [ $status -ne 0 ]; then
    [ $status -eq 124 ] && echo "Error: flat ECO: step $step at $corner stopped after $time_limit"
    echo "Error: flat ECO: step $step at $corner ended with status $status"
    exit 1
  fi
done
echo "Flat ECO: $(wc -l < "$FLAT_ECO_SWAPS") swaps in $FLAT_ECO_SWAPS"
