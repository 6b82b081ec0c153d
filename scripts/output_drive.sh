#!/usr/bin/env bash
# Output drive of the top
set -euo pipefail
cd "$(dirname "$0")/.."

top_results=build/orfs/mothwort_eq/results/asap7/mothwort_eq/base
export DRIVE_OUT=${DRIVE_OUT:-build/output_drive}
export DRIVE_ODB=${DRIVE_ODB:-$top_results/6_final.odb}
export DRIVE_SPEF=${DRIVE_SPEF:-$(dirname "$DRIVE_ODB")/6_final.spef}
export DRIVE_SDC=${DRIVE_SDC:-constraints/mothwort_eq.func.sdc}
export DRIVE_TARGET_LOAD=${DRIVE_TARGET_LOAD:-10}
export DRIVE_TARGET_SLEW=${DRIVE_TARGET_SLEW:-100}
export DRIVE_BUDGET_LOADS=${DRIVE_BUDGET_LOADS:-soft_* 5 * 10}
export DRIVE_STAGE_CELLS=${DRIVE_STAGE_CELLS:-pin_drive* pin_repeater*}
views=${DRIVE_VIEWS:-build/views}
threads=${DRIVE_THREADS:-4}
parallel=${DRIVE_PARALLEL:-1}
max_transition=${DRIVE_MAX_TRANSITION:-320}
time_limit=${DRIVE_TIME_LIMIT:-30m}
config=$PWD/flow/mothwort_eq/config.mk
corners="SS TT FF"
mkdir -p "$DRIVE_OUT"
rm -f "$DRIVE_OUT"/*.summary "$DRIVE_OUT"/*.csv "$DRIVE_OUT"/*.status "$DRIVE_OUT"/*.seconds "$DRIVE_OUT"/summary.txt
started=$SECONDS

# Stop on a missing tool or input
fail() {
  echo "Output drive FAIL: $*" | tee -a "$DRIVE_OUT/summary.txt"
  exit 1
}
for tool in openroad make timeout awk; do
  command -v $tool >/dev/null || fail "no $tool on the path"
done
declare -A view_names=([SS]=slow [TT]=typical [FF]=fast)
for file in "$DRIVE_ODB" "$DRIVE_SPEF" "$DRIVE_SDC" "$views"/eq_tile_{slow,typical,fast}.lib; do
  [ -r "$file" ] || fail "cannot read $file"
done
[[ $parallel =~ ^[1-3]$ ]] || fail "DRIVE_PARALLEL is $parallel, not 1 to 3"
[[ $threads =~ ^[1-4]$ ]] || fail "DRIVE_THREADS is $threads, not 1 to 4"
export DRIVE_THREADS=$(( threads / parallel > 0 ? threads / parallel : 1 ))

# Read a setting of the top's flow
setting() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" print-$1 2>/dev/null | sed -n "s/^$1: //p"
}
declare -A libraries=(
  [SS]="$(setting WC_NLDM_LIB_FILES) $views/eq_tile_slow.lib"
  [TT]="$(setting TC_NLDM_LIB_FILES) $views/eq_tile_typical.lib"
  [FF]="$(setting BC_NLDM_LIB_FILES) $views/eq_tile_fast.lib"
)
for corner in $corners; do
  [ "$(wc -w <<<"${libraries[$corner]}")" -gt 1 ] || fail "no kit libraries for $corner from $config"
done

# Keep the flow's slew margin below the kit's limit inside the paths
slew_margin=$(setting SLEW_MARGIN)
[[ $slew_margin =~ ^[0-9]+$ ]] || fail "no SLEW_MARGIN from $config"
export DRIVE_INTERNAL_LIMIT=$(awk -v limit="$max_transition" -v margin="$slew_margin" 'BEGIN {printf "%g", limit * (1 - margin / 100)}')
echo "== $DRIVE_ODB with $DRIVE_SPEF, $DRIVE_TARGET_SLEW ps at $DRIVE_TARGET_LOAD fF, $DRIVE_INTERNAL_LIMIT ps in the drive stages ($max_transition ps less $slew_margin%)"

# Run one session with a time limit and a log of its own
run() {
  local session=$1
  local log=$DRIVE_OUT/$session.log
  local session_start=$SECONDS
  local status=0
  echo "== $session: openroad on $DRIVE_THREADS threads, log in $log"
  DRIVE_CORNER=${session%.*} DRIVE_LOADS=${session#*.} DRIVE_LIBS="${libraries[${session%.*}]}" \
    timeout "$time_limit" openroad -no_init -no_splash -exit scripts/output_drive.tcl 2>&1 \
    | tee "$log" | grep --line-buffered -E "^(pass|FAIL|info|Session|Error)" || status=${PIPESTATUS[0]}
  if [ $status -eq 124 ]; then
    echo "Error: stopped after the time limit of $time_limit" | tee -a "$log"
  fi
  echo $(( SECONDS - session_start )) >"$DRIVE_OUT/$session.seconds"
  echo $status >"$DRIVE_OUT/$session.status"
}

# Run each corner with the budget loads and with the target load, one load a session
sessions=""
for corner in $corners; do
  sessions+=" $corner.budget $corner.target"
done
for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n || true
  done
  run "$session" &
done
wait

# Gather each corner's lines, one for each port and load
# A port whose budget load is the target load keeps the line with its slacks.
# Both sessions must give it the same transition.
failed=()
merged=$DRIVE_OUT/output_drive.csv
echo "port,corner,load_ff,transition_ps,setup_ps,hold_ps,stage_slew_ps,stage_pin" >"$merged"
for corner in $corners; do
  for session in $corner.budget $corner.target; do
    if [ "$(cat "$DRIVE_OUT/$session.status" 2>/dev/null)" != 0 ]; then
      failed+=("$session")
    fi
  done
  budget=$DRIVE_OUT/$corner.budget.csv
  target=$DRIVE_OUT/$corner.target.csv
  if [ ! -s "$budget" ] || [ ! -s "$target" ]; then
    failed+=("$corner: no figures")
    continue
  fi
  awk -F, 'FNR == 1 {next} FILENAME == ARGV[1] {seen[$1 FS $3] = $4; print; next} !(($1 FS $3) in seen)' \
    "$budget" "$target" >>"$merged"
  counts=$(awk -F, -v corner="$corner" '
    FNR == 1 {next}
    FILENAME == ARGV[1] {budget++; key[$1 FS $3] = $4; next}
    {target++}
    ($1 FS $3) in key {shared++; difference = $4 - key[$1 FS $3]; if (difference < 0) difference = -difference; if (difference > worst) worst = difference}
    END {printf "%d %d %d %.1f", budget, target, shared, worst}' "$budget" "$target")
  read -r budget_rows target_rows shared difference <<<"$counts"
  {
    echo "info  lines $corner: $budget_rows outputs with the budget loads, $target_rows with $DRIVE_TARGET_LOAD fF"
    echo "info  lines $corner: $shared outputs have the target load as budget, transitions of both sessions differ by $difference ps at most"
  } >"$DRIVE_OUT/$corner.lines.summary"
  if [ "$budget_rows" -eq 0 ] || [ "$budget_rows" != "$target_rows" ] || awk -v d="$difference" 'BEGIN {exit !(d > 0.1)}'; then
    failed+=("$corner: sessions disagree")
  fi
done

# Report the sessions and the verdict
{
  echo "Output drive of mothwort_eq"
  echo
  echo "database  $DRIVE_ODB"
  echo "spef      $DRIVE_SPEF"
  echo "sdc       $DRIVE_SDC, tile views in $views"
  echo "limits    $DRIVE_TARGET_SLEW ps at the outputs with $DRIVE_TARGET_LOAD fF, $DRIVE_INTERNAL_LIMIT ps in the drive stages ($DRIVE_STAGE_CELLS and the driver before them)"
  echo "figures   $merged"
  echo "threads   $threads, $parallel sessions side by side, $(( (SECONDS - started) / 60 )) min $(( (SECONDS - started) % 60 )) s"
  for corner in $corners; do
    corner_seconds=0
    for session in $corner.budget $corner.target; do
      corner_seconds=$(( corner_seconds + $(cat "$DRIVE_OUT/$session.seconds" 2>/dev/null || echo 0) ))
    done
    echo
    echo "Corner $corner, $(( corner_seconds / 60 )) min $(( corner_seconds % 60 )) s"
    for session in $corner.budget $corner.target; do
      if [ -f "$DRIVE_OUT/$session.summary" ]; then
        cat "$DRIVE_OUT/$session.summary"
      fi
      if [[ " ${failed[*]} " == *" $session "* ]]; then
        grep -E "^Error" "$DRIVE_OUT/$session.log" 2>/dev/null | awk '!seen[$0]++' | head -n 5 | sed 's/^/FAIL  /' || true
        echo "FAIL  session $session did not pass, see $DRIVE_OUT/$session.log"
      fi
    done
    if [ -f "$DRIVE_OUT/$corner.lines.summary" ]; then
      cat "$DRIVE_OUT/$corner.lines.summary"
    fi
  done
  echo
  if [ ${#failed[@]} -eq 0 ]; then
    echo "Output drive PASS"
  else
    echo "Output drive FAIL: $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')"
  fi
} >"$DRIVE_OUT/summary.txt"
echo
cat "$DRIVE_OUT/summary.txt"
[ ${#failed[@]} -eq 0 ]
